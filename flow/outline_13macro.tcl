# 13-macro derivative

# Outline and arrangement of release 1.5
source [file join [file dirname [info script]] outline_compact.tcl]

# Memories of the derivative
# The A values sit in one fakeram7_256x256 and the tile pointers in one fakeram7_256x32, so the derivative has a
# netlist of its own.
set netlist_file $project_dir/build/synth_13macro/spgemm_engine.v
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64}

# Cells moved by the final stage
# Sign-off's DRC found V0.M1.AUX.3 at (37.18, 53.87) and (45.77, 36.58) um (run signoff-1.6a), where the router's
# M1 joins a pin of these cells off the width of the cell's V0, as in releases 1.4 and 1.5. The site to the west
# of each is fill, so each cell moves one site west and its nets are routed again from new access points. Moved
# together, at any of ten pairs of offsets, the two left the trunk pass with 6 violations in the lanes, and each
# alone left none, so the second moves once the first is routed (runs lastfix-1 to lastfix-4).
set last_fix_moves {
  {u_nz_issue._07311_ -54 0}
}
set last_fix_moves_late {
  {u_nz_issue._07378_ -54 0}
}

# Bound the tree's skew more tightly
# The compact tree's root stands beside the clock pin, so the C output registers on the south edge are clocked
# early and the stream input registers on the north edge late, and with the reference on the wires both port
# classes took delay cells. A bound of 25 ps took the hold cells from 1,926 to 858 at the routing stage (runs
# hold16-2 and hold16-3).
set clock_max_skew 25

# Clock the A value and dense B macros one tree level higher
# Their gates share the nets of the north-tier register-file gates, which made the SRAM clock pins arrive about
# 9 ps after their input registers in release 1.5 and cost 710 delay cells (run trace-1.6). One level higher the
# A value clock pin came 42 ps before the earliest register at SS, past the skew target of 80 ps, so its gate is
# clocked through a BUFx12f, which gives back about 11 ps at FF (runs hold16-3 and hold16-6).
set macro_gate_levels {default 2 fakeram7_256x256 3 fakeram_256x128 3}
set macro_gate_buffers {fakeram7_256x256 BUFx12f_ASAP7_75t_L}

# Pick the port reference on the stage's wires
# Picked without wires, the reference of release 1.5 was a register clocked 26 ps after the mean, and the paths
# to the output ports took 802 delay cells (run trace-1.6).
set port_reference_on_wires 1
