include = "signoff/spgemm_engine.limits.toml"
design = "build/eco/design.json"

# Release 1.1: the stream stop at packet boundaries as an ECO on the release 1.0 layout
[files]
synth = "build/eco/src/build/synth/spgemm_engine.v"
def = "build/eco/src/build/flow/final.def"
gds = "build/eco/src/build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros of the kit, simulated by the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains after global placement"

# Reset pins into their synchronizers
# In shift mode the pins pass straight through to the registers, so these entries hold in func only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.sync_meta_q"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized for assertion and release on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.sync_meta_q"]
modes = ["func"]
reason = "asynchronous ring reset pin, synchronized for assertion and release on ring_clk"

# Handshake requests and acknowledges between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_config_crossing.core_acknowledge_q", "u_ring_node.u_config_crossing.core_need_q", "u_ring_node.u_config_crossing.ring_request_q", "u_ring_node.u_snapshot_crossing.core_request_q", "u_ring_node.u_snapshot_crossing.ring_acknowledge_q"]
reason = "four-phase request and acknowledge of the configuration and snapshot handshakes, each through a two-flop synchronizer"

# Handshake data held stable while the request is up
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_snapshot_crossing.core_data_q"]
to = ["u_ring_node.u_snapshot_crossing.ring_data_q"]
reason = "counter snapshot, loaded only while request and synchronized acknowledge are low and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config_crossing.ring_data_q", "u_ring_node.u_config_crossing.ring_answer_q"]
reason = "configuration word and its answer bit, held while the request is up and taken on the synchronized request"

# The ECO keeps every release 1.0 cell in its place
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Written by scripts/eco_except.py from the change table of the ECO's import stage
except = [
  "u_ingest_a.u_input.packet_open_q$_SDFF_PP0_",
  "u_ingest_b.u_input.packet_open_q$_SDFF_PP0_",
  "u_ring_node.u_snapshot_crossing.core_data_q[130]$_DFF_P_",
  "u_ring_node.u_snapshot_crossing.core_data_q[131]$_DFF_P_",
  "u_ring_node.u_snapshot_crossing.ring_data_q[130]$_DFF_P_",
  "u_ring_node.u_snapshot_crossing.ring_data_q[131]$_DFF_P_",
  "_11311_",
  "rebuffer2128",
  "rebuffer3503",
  "rebuffer3504",
  "u_ingest_a.u_input._1629_",
  "u_ingest_b.u_input._1603_",
  "u_ring_node._0611_",
  "u_ring_node._0612_",
  "u_ring_node._0614_",
  "u_ring_node._0615_",
  "u_ring_node._0616_",
  "u_ring_node._0617_",
  "u_ring_node._0618_",
  "u_ring_node._0619_",
  "u_ring_node._0620_",
  "u_ring_node._0621_",
  "u_ring_node._0622_",
  "u_ring_node._0623_",
  "u_ring_node._0647_",
  "u_ring_node._0648_",
  "u_ring_node._0649_",
  "u_ring_node._0650_",
  "u_ring_node._0651_",
  "u_ring_node._0652_",
  "u_ring_node._0653_",
  "u_ring_node._0654_",
]
reason = "the six registers of the change are new clock sinks on existing leaf nets, and the cells listed after them formed the old logic of the changed register inputs, which drives nothing once the new logic is in"

# Targets of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400
