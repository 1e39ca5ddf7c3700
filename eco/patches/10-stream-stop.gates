# Spare-cell netlist of the release 1.3 stop, on the release 1.2 routed database
# Each gate line names the gate, its spare type and its pins. A pin takes a new net of the change (new:NAME), a net
# of the start database (net:NAME), or a net on a start cell's pin (pin:INSTANCE/PIN). Spare inputs not named keep
# their tie. A rewire line moves a start cell's input pin onto a new net. A flop line names the RTL register that
# the flop holds, and the stage takes its clock leaf, scan enable and place in a scan chain from the nearest
# register on the clk tree. An anchor puts a cell by the start cell that it names.

# Copies of the B input's held-beat flag and of the column offer
# Both lie on the path into the B skid clock gate, so the new loads hang on buffers at their drivers. The header
# gate stands by the weak gate that drives its first input.
gate held_b       buf   Y=new:b_held          A=net:_04587_
gate open_col     buf   Y=new:col_open_n      A=net:_04579_  anchor=_07808_

# B header that waits for its A row: head valid, header or marked header, no column offered
gate wait_header  nand2 Y=new:wait_header_n   A=net:_04585_  B=new:col_open_n  anchor=_07814_
gate wait_state   nor2  Y=new:wait_state      A=new:wait_header_n  B=net:_04567_
gate wait_b       nand2 Y=new:b_waiting_n     A=new:wait_state  B=new:b_held

# One more A packet: B waits, A holds no beat, ready was low, no row has just finished, no reset, landed
gate more_a_busy  nand2 Y=new:a_busy          A=net:_04631_  B=pin:u_ingest_a.u_input.ready_q$_SDFF_PP0_/QN
gate more_a_free  nor2  Y=new:a_free          A=new:a_busy  B=net:net5030
gate more_a_row   nand2 Y=new:a_blocked       A=new:a_free  B=pin:u_ingest_a.row_done$_SDFF_PP0_/QN
gate more_a       nor2  Y=new:a_more          A=new:a_blocked  B=new:b_waiting_n
gate ready_a      ao22  Y=new:a_ready_d       A1=net:\u_ingest_a.u_input._1229_  A2=net:\u_ingest_a.u_input._1229_  B1=new:a_more  B2=new:a_more
rewire u_ingest_a.u_input.ready_q$_SDFF_PP0_/D new:a_ready_d

# One more B packet: a column is offered, B holds no beat, ready was low, no reset, landed
gate more_b_free  nor2  Y=new:b_free          A=new:b_held  B=new:col_open_n
gate more_b_ready nand2 Y=new:b_blocked       A=new:b_free  B=pin:u_ingest_b.u_input.ready_q$_SDFF_PP0_/QN
gate more_b       nor2  Y=new:b_more          A=new:b_blocked  B=net:net5030
gate ready_b      ao22  Y=new:b_ready_d       A1=net:\u_ingest_b.u_input._1166_  A2=net:\u_ingest_b.u_input._1166_  B1=new:b_more  B2=new:b_more
rewire u_ingest_b.u_input.ready_q$_SDFF_PP0_/D new:b_ready_d

# A closed for good: set in reset, held while STREAM_EN = 0, set when both inputs are closed and B holds no beat
# Both closed flags are taken after their last inverters, which stand in the south, and the gates stand by the
# STATUS registers.
gate final_both   nand2 Y=new:final_both_n    A=net:net4232  B=net:net1595
gate final_hold   nor2  Y=new:final_hold      A=net:_04658_  B=new:a_final_n
gate final_keep   nor2  Y=new:final_keep_n    A=net:_04780_  B=new:final_hold
gate final_next   oai22 Y=new:final_d         A1=new:final_keep_n  A2=new:final_keep_n  B1=new:final_both_n  B2=new:b_held
flop a_final      sdfh  D=new:final_d  QN=new:a_final_n  register=a_final_q  anchor=u_ring_node.u_snapshot_crossing.core_data_q[130]$_DFF_P_

# STATUS bits
# B closed arrives last, so it meets the rest at the final gate by the register.
gate status_a     nor2  Y=new:status_a        A=new:a_final_n  B=net:_04658_
rewire u_ring_node.u_snapshot_crossing.core_data_q[130]$_DFF_P_/D new:status_a
gate status_b_a   nand2 Y=new:a_pending       A=net:_04631_  B=pin:u_ingest_a.row_done$_SDFF_PP0_/QN
gate status_b_idle nor2 Y=new:final_a_idle    A=new:a_final_n  B=new:a_pending
gate open_col_far buf   Y=new:col_open_far    A=new:col_open_n
gate status_b_col nand2 Y=new:status_b_n      A=new:final_a_idle  B=new:col_open_far  anchor=u_ring_node.u_snapshot_crossing.core_data_q[131]$_DFF_P_
gate open_b       inv   Y=new:b_open          A=net:net1595
gate status_b     nor2  Y=new:status_b        A=new:status_b_n  B=new:b_open  anchor=u_ring_node.u_snapshot_crossing.core_data_q[131]$_DFF_P_
rewire u_ring_node.u_snapshot_crossing.core_data_q[131]$_DFF_P_/D new:status_b
