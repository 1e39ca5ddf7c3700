include = "signoff/spgemm_engine_13macro.limits.toml"
design = "design_13macro.json"

[files]
synth = "build/synth_13macro/spgemm_engine.v"
def = "build/13macro/flow/final.def"
gds = "build/13macro/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros of the kit, simulated by the project's own models
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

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
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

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

# Release 1.6 goals
# The 13-macro derivative keeps release 1.5's goals: setup keeps 3% of the period at SS and hold 5 ps at FF in
# both modes, power on the workload stays within 70 mW, and the cell area, spare cells included, within release
# 1.2's bound.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 70

[[goal]]
figure = "cell_area_um2"
max = 7836

# Stream stop faults of the bench
[[fault]]
name = "late_stop_landing"
patch = "signoff/faults/late_stop_landing.patch"
fails = "bench"

[[fault]]
name = "reopen_after_stop"
patch = "signoff/faults/reopen_after_stop.patch"
fails = "bench"

[[fault]]
name = "stop_rule_1_2"
patch = "signoff/faults/stop_rule_1_2.patch"
fails = "bench"
