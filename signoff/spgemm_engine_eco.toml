include = "signoff/spgemm_engine.limits.toml"
design = "build/eco/design.json"

# Release 1.3: the stop that completes in ordinary traffic, as a metal-only ECO on the spare cells of release 1.2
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

# The ECO changes only metal and vias of the release 1.2 layout
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: the spare cells of release 1.2 are rewired in place and only the nets whose pins change are routed again"

# Targets of the ECO
# 26 nets are new (one for each spare output) and 29 start nets change pins: the inputs that the spares join, the
# four register inputs that move, the tie nets of the groups used, the clock leaf, scan enable and scan link of the
# spare flop (SpGEMM engine plan, Release 1.3 ECO).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 55

# Stop rule of release 1.3
# The fault patches the source copy that the ECO's design description names.
[[fault]]
name = "stop_rule_1_2"
build = "patch -p1 -d build/eco/src -i ../../../signoff/faults/stop_rule_1_2.patch"
fails = "bench"
