Integration notes
=================

The SpGEMM engine is delivered as a hard block of 210.816 x 162.000 um for the 64 engine sites of the
sparse-tensor accelerator. This page tells you what the top level must provide and what it gets. The ports,
packet formats, register map and reset rules are in the Interface specification.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the routed database of the same run that gives
``build/flow/final.gds``.

======================================  ===================================================================
File                                    Use
======================================  ===================================================================
``spgemm_engine.lef``                   abstract for placement and routing at the top
``spgemm_engine_ss.lib``, ``_tt``,      timing models at SS, TT and FF, each written in a session of its
``_ff``                                 own
``spgemm_engine.sdc``                   the functional constraints as timed at SS
``spgemm_engine.v``                     the routed netlist without fill cells
``spgemm_engine.spef``                  the extracted parasitics
``pin_order.csv``                       every signal port with its edge, layer and position
``build/flow/final.gds``                the layout, with the 14 memory macros as empty cells of their names
``build/flow/reports/rule_*.rpt``       the three manufacturability rule reports
======================================  ===================================================================

The memory macros have no drawn layout in this kit. The top level must merge their layout, when one exists,
under the same cell names.

Floorplan at the top
--------------------

The block is wider than tall (1.3:1). A and B enter on the north edge (A in the west half, B in the east
half). C, the ring, the test ports, the resets and both clocks leave or enter on the south edge, with clk at
the centre of that edge. rbus_in enters on the west edge and rbus_out leaves on the east edge, with bit n at
the same height on both edges and on M6, so neighbouring engines abut bit for bit.

Signals use M1 to M7, and VDD and VSS are M8 and M9 straps over the whole block. Every fourth track of M6 and
M7 is kept free across the block for chip-level routing. The LEF leaves these tracks open in its M6 and M7
obstructions, and its M5 to M7 obstructions are marked as minimum-width metal, so that the router at the top
can use the open tracks with minimum spacing.

Clocks and timing
-----------------

The core clock (clk, 1,111 ps) must reach the block with the insertion delay the block's tree was built for
(275 ps at SS, 169 ps at FF in the first routed run), so that the reduction-bus flops of neighbouring engines
stay balanced. The ring clock (ring_clk, 10 ns) is asynchronous to clk.

The port budgets count from the mean clock arrival at the block's registers: 500 ps outside the block on the
A and B streams, 445 ps on the C stream, 610 ps on the reduction bus, and half the ring period on the ring
ports. Inputs are driven by BUFx4_ASAP7_75t_R and each output is loaded with 5 fF.

The reduction bus passes through exactly two register stages on clk and never resets, so the far neighbours
hold the other flops of each 610 ps segment.

Resets and test
---------------

Both resets must stay low for their minimum lengths with both clocks running (Interface specification,
Resets). After a core reset the A and B sources must set tuser on the first header they send. In scan mode
(test_mode = 1) the reset pins reach the registers directly. The 17 scan chains run from scan_in[n] to
scan_out[n]: chains 0 to 15 on clk and chain 16 on ring_clk, with the lengths and polarities listed in
``build/flow/scan_chains.tsv``.
