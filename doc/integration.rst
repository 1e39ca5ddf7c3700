Integration notes
=================

The SpGEMM engine is a flat hard block of 210.816 x 162.000 um on ASAP7 (190.944 x 146.880 um in the compact
releases 1.5 and 1.6), placed at each of the 64 engine sites of the sparse-tensor accelerator. It holds 14 memory
macros (13 in release 1.6) and about 48,000 placed cells. From release 1.4 the core
clock clk runs at 1,000 ps in functional mode (func), against 1,111 ps in releases 1.0 to 1.3, and at 10 ns in
scan shift mode (shift), and the ring clock ring_clk runs at 10 ns in both. This page tells you what the top level must provide and what it receives. The ports, packet
formats, register map and reset rules are in the Interface specification.

Changes in release 1.6
----------------------

Release 1.6 is the 13-macro derivative of release 1.5. The A values sit in one fakeram7_256x256 and the tile
pointers in one fakeram7_256x32, and the function, cycle behaviour, clocks, modes, corners and port budgets are
those of release 1.5. It fits the compact engine site in place of release 1.5. For the top level it changes the
following.

* Nothing at the pins. The outline, every pin (name, direction, edge, layer, shape and position), the pin order,
  the supply straps and the reserved tracks are release 1.5's. ``make check-pins OUTLINE=13macro`` compares the
  pin order byte for byte and all 2,047 pin shapes with the abstract of release 1.5 in the release run
  (release-1.6).
* The macro instances, for the chip's memory test, which puts one collar on each:

  ===================================  ===================  ===============  ====================================
  Instance                             Master               Size (um)        Contents
  ===================================  ===================  ===============  ====================================
  u_aval_ram.u_macro                   fakeram7_256x256     33.25 x 84.0     A values, 256 lines of 256 bits
  u_abmp_ram.u_macro                   fakeram7_64x256      33.25 x 46.8     A bitmaps
  u_tptr_ram.u_macro                   fakeram7_256x32      8.36 x 42.0      tile pointers, bits 23:0 used
  u_bden_ram_0.u_macro, u_bden_ram_1   fakeram_256x128      16.72 x 84.0     dense B rows, one per column half
  u_acc_ctrl.u_acc_rf_B_M.u_macro      fakeregfile_128x64   8.36 x 33.6      accumulators, banks B 0 and 1,
                                                                             M 0 to 3
  ===================================  ===================  ===============  ====================================

  Thirteen macros take 9,756.3 um2 (release 1.5: 14 macros, 9,796.2 um2). Each is clocked through its own clock
  gate inside the block, opened only in cycles with an access and by scan_en, as in earlier releases.
* Power, timing and the clock tree, beside release 1.5:

  ======================================  ======================  ======================
  Figure                                  Release 1.5             Release 1.6
  ======================================  ======================  ======================
  Power on the workload at TT             60.50 mW                61.25 mW
  Static drop, worst rail                 0.49%                   0.47%
  Setup at SS, hold at FF                 +52.1 ps, +7.1 ps       +89.7 ps, +6.9 ps
  Clock insertion delay at SS, FF         280.6, 180.3 ps         329.9, 202.6 ps
  Clock skew at SS, FF, all sinks         53.8, 45.5 ps           75.1, 50.9 ps
  Hold delay cells, on scan inputs        2,299, 53               868, 46
  ======================================  ======================  ======================

  The release 1.6 figures are from run signoff-1.6 (SIGNOFF PASS on the release layout, 13macro-3) and ``make
  check-targets`` and ``make hold-report`` on that layout, the release 1.5 figures from run signoff-1.5 and the
  same checks on its layout (compact-11, the skew counted over its 22 macro clock pins as well in run
  targets-1.5c). The tree is bounded more tightly (25 ps against 50 ps)
  and the A value and dense B macros are clocked ahead of their input registers, so the insertion delay is about
  50 ps longer at SS. Your top must read the 1.6 timing models at sites that hold release 1.6. The scan chains
  are stitched by clock leaf as in release 1.5, and patterns must come from the chain table of the 13-macro build
  (``build/13macro/flow/scan_chains.tsv``).
* The ID register reads 0x53470208, as in releases 1.1 to 1.5, so software cannot tell release 1.6 from 1.5 by a
  register. They behave the same at every port.
* The hand-off set is the same list of views in ``build/13macro/views/``, with the manifest in
  ``build/13macro/release/manifest.csv``. The set to use is that of run release-1.6b (commit df6f076), whose rule
  reports come from the rule check that takes the clock trunks as the clock-tree stage does, the nets that carry
  a macro clock gate included, and counts taps and end caps as padding neighbours; each shows zero violations.
  It differs from the set of run release-1.6 only in those three reports, the date fields of the GDS headers and
  the release report, and was signed off again in run signoff-1.6b with the same figures.

Changes in release 1.5
----------------------

Release 1.5 is the compact derivative of release 1.4: the same RTL, function, clocks, modes, corners, port
budgets, pin edges and pin order, laid out again in a die of 190.944 x 146.880 um (28,046 um2, 18% less than
34,152 um2). It is a separate hand-off for engine sites with the smaller tile, and release 1.4 stays the
standard outline. For the top level it changes the following.

* The outline and every pin position. The pins keep their edges, layers and release 1.0 order, and every signal
  pin keeps its 0.5 um stub and shape size (``make check-pins OUTLINE=compact``). The positions follow the same
  spreading rule at the new width and height (pin order of the views of runs compact-10 and compact-11):

  ==================  ==================================================  =====  ==========================  =========
  Edge                Ports                                               Layer  Extent (um)                 Pitch (um)
  ==================  ==================================================  =====  ==========================  =========
  North, west half    s_axis_a_* (260)                                    M5     x 2.316 to 94.284           0.355
  North, east half    s_axis_b_* (260)                                    M5     x 96.636 to 188.604         0.355
  South               test_mode, scan_en, rst_n, scan_in, scan_out        M5     x 43.884 to 61.404          0.487
  South               m_axis_c_* (292), with clk at x 95.484              M5     x 63.756 to 127.212         0.218
  South               ring_clk, ring_rst_n, ring_in_*, ring_out_*         M5     x 129.660 to 146.940        0.751
  West                rbus_in[511:0], one placement row per bit           M6     y 2.256 to 144.592          0.279
  East                rbus_out[511:0], at the height of rbus_in           M6     y 2.256 to 144.592          0.279
  ==================  ==================================================  =====  ==========================  =========

* The reduction bus keeps bit n at one height on both edges. The bus stages stand at x = 63.6 and 127.3 um, so
  the segments inside the block are 63.6 um from the west pin to the first stage, between the stages and from
  the second stage to the east pin (70.3 um in release 1.4), and each segment between two abutted engines is
  the sum of the two edge segments. The 610 ps budget outside the block is unchanged.
* The supply straps keep their layers, widths and pitches, with offsets counted from the new core edge: bundles
  of two 0.12 um M8 straps every 5.12 um and 1.6 um M9 straps every 10.24 um, 149 strap shapes in the LEF.
  The reserved tracks are 574 of M6 and 746 of M7.
* Power, timing and the scan chains, beside release 1.4:

  ======================================  ======================  ======================
  Figure                                  Release 1.4             Release 1.5
  ======================================  ======================  ======================
  Power on the workload at TT             60.84 mW                60.50 mW
  Static drop, worst rail                 0.80%                   0.49%
  Setup at SS, hold at FF                 +49.6 ps, +10.7 ps      +52.1 ps, +7.1 ps
  Clock insertion delay at SS, FF         289.0, 177.3 ps         280.6, 180.3 ps
  Clock skew at SS, FF                    37.7, 29.8 ps           53.8, 45.5 ps
  ======================================  ======================  ======================

  The release 1.5 figures are from run signoff-1.5 (SIGNOFF PASS on the release layout, compact-11) and, for the
  clock tree, ``make check-targets`` on that layout. The port budgets are those of release 1.4, and the timing models of release 1.5 are written from its own
  layout, so your top must read the 1.5 models at compact sites. The scan chains are stitched again by clock
  leaf after the tree, so their order differs from release 1.4, and patterns must come from the chain table of
  the compact build (``build/compact/flow/scan_chains.tsv``).
* The ID register reads 0x53470208, as in releases 1.1 to 1.4. The outline of a site tells you which release
  it holds.

Changes in release 1.4
----------------------

Release 1.4 is the 1 GHz speed grade: the release 1.3 function, cycle for cycle, laid out again for a core clock
of 1,000 ps at SS. The outline, every pin (name, layer, shape, position and order), the supply pins and the
reserved tracks are those of release 1.0 (``make check-pins`` in the release run). For the top level it changes
the following.

* The timing models are written at the 1 GHz constraints. The port budgets stay in picoseconds, so the models
  give each port the same external delay as before against a shorter period, and the top must meet them at
  1,000 ps.
* Power on the workload at TT rises with the clock, to about 61 mW, and the static drop is about 0.8%
  (runs power-1ghz-1 and signoff-1.4). Both are estimates from typical-only macro views.
* The clock tree is new. Insertion delay and skew at SS and FF are those of ``make check-targets`` in run
  signoff-1.4, and your tree must take the 1.4 models.
* The scan chains are stitched after global placement of the new layout, so their order changes, and patterns
  must come from the chain table of the 1.4 build (``build/flow/scan_chains.tsv``). Chain 5 holds 723 flops and
  chain 15 holds 722 (table below).
* The ID register still reads 0x53470208, as in releases 1.1 to 1.3, because the locked bench checks it. Software
  cannot tell release 1.4 from 1.3, or either from 1.2, by a register. Releases 1.3 and 1.4 behave the same at
  every port, so a driver needs to tell only 1.2 from the later ones, which it does by waiting for STATUS 0x3
  with a time limit (Interface specification, Stopping the inputs). The speed grade of a part is known from its
  bin, not from the engine.

Changes in release 1.3
----------------------

Release 1.3 is a metal-only ECO on the release 1.2 layout: 25 of its spare cells are connected and only wires
and vias change, so every cell, the fill, the outline, every pin and the pin order are those of release 1.2
(sign-off's frozen check on the base layers, ``make eco-check-pins`` against release 1.0). For the top level
it changes the following.

* A stop of the inputs (STREAM_EN = 0) now completes in ordinary traffic. During a stop an input may take one
  more whole packet between packets when the other input needs it, so tready can rise between packets until
  STATUS reads 0x3. STATUS reads 0x0, then 0x1, then 0x3, and B_CLOSED is never set without A_CLOSED. The
  Interface specification (Stopping the inputs) gives the rules and the bound on the time to 0x3.
* The ID register still reads 0x53470208, as in releases 1.1 and 1.2. A driver that must also work with those
  waits for STATUS 0x3 with a time limit, as the specification describes.
* Scan chain 15 holds one more flop (723), the spare flop that now holds the stop. Chain lengths are in the table
  below.
* The timing models are written again from the ECO layout. Insertion delay and skew move by 0.1 ps at most
  (283.7 and 171.6 ps, 60.3 and 40.2 ps at SS and FF, ``make eco-check-targets`` in run release-1.3), and the port
  budgets are unchanged.

Changes in release 1.2
----------------------

Release 1.2 is a new implementation of the release 1.1 function, built from the RTL with the 1.1 change
folded in. Its ports, register map and behaviour at the ports are those of release 1.1, cycle for cycle. For the
top level it changes the following.

* The outline, every pin (name, layer, shape, position and order), the supply pins and the reserved tracks
  are those of release 1.0. ``make check-pins`` compares the 1.2 LEF pin shapes and pin order with the 1.0
  files kept in the repository, and ``make release`` runs it.
* Each memory macro is clocked through a clock gate of its own, only on the cycles where it is read or
  written. Power on the workload at TT falls from 108.29 to 67.47 mW, and the static drop from 1.53% to
  0.84% (run signoff-1.2).
* The scan chains are stitched within clock-gate groups, so their lengths and order change (table below).
* 494 spare cells in 38 fixed groups stand in the rows for metal-only changes. They are tied off and drive
  nothing, and the SpGEMM engine plan (Spare cells) lists where they stand.
* The clock tree is new. Its insertion delay and skew are in Clocks and timing below, and your tree must
  take the 1.2 models (run release-1.2).

Changes in release 1.1
----------------------

Release 1.1 is an ECO on the release 1.0 layout, which adds a stop of the stream inputs at packet boundaries
(Interface specification, Stopping the inputs). For the top level it changes the following, and nothing else.

* The outline, every pin (name, layer, shape, position and order), the supply pins and the reserved tracks
  are those of release 1.0. ``make eco-check-abstract`` compares the release 1.1 abstract with the 1.0 pin
  order and the 1.0 routed pins, so a top built on the 1.0 LEF needs no change of floorplan or routing.
* The timing models change only where the new logic reaches a port. s_axis_a_tvalid, s_axis_a_tlast,
  s_axis_b_tvalid and s_axis_b_tlast now also feed the tready registers, through the port buffers that they
  had before, and the port budgets are unchanged. Take the 1.1 models (run signoff-eco-3).
* The ID register reads 0x53470208 (revision 0x02), and a STATUS register at 0x04 shows which inputs are
  closed. Identify the engine by bits 31:16, because a driver that compares the whole ID rejects 1.1.
* In release 1.1 a stop completes only while the C output keeps taking beats and when no packet waits for
  data of the other input, which release 1.3 changes (above). A ring reset sets CONTROL back to 0x3 and so
  abandons a stop.
* Chains 2 and 14 are one flop longer (723) and chain 12 two flops longer (724), and chain 16 on ring_clk
  now has 250 flops. Shift patterns for the chains must use the new lengths.

At commit e00c638, ``make release`` writes the 1.1 set into ``build/eco/views/`` with ``build/release/manifest.csv``,
and the 1.0 set into ``build/views/`` with ``build/release/manifest-1.0.csv``.

Hand-off views
--------------

Release 1.0 is the set of views below, all made from the routed database of one run. ``make views`` writes them
into the views folder of the outline's build, ``build/standard/views/`` or ``build/compact/views/`` since release
1.5 (``build/views/`` at the commits of releases 1.0 to 1.4), and checks them. ``make release`` builds everything
from a clean checkout, runs the project's checks and the sign-off with its release bars, and then writes the
manifest, ``build/compact/release/manifest.csv`` for release 1.5 (run release-1.5) and
``build/13macro/release/manifest.csv`` for release 1.6 (run release-1.6b; ``build/release/manifest.csv`` at the
earlier release commits). The
manifest gives the size and SHA-256 of every file with the commit it was built from and whether the tree had
local changes. It is written only when the release run has passed and the DEF and netlist that it judged are
still those of the build.

==================================  =====================================================================
File                                Contents and how it is made
==================================  =====================================================================
``spgemm_engine.gds``               the layout merged with the cells' GDS, copied from the GDS stage
``spgemm_engine.lef``               the abstract, written from the routed database by the views script
``spgemm_engine_func_ss.lib``,      timing models of functional mode at SS, TT and FF, one session a
``_func_tt.lib``, ``_func_ff.lib``  corner
``spgemm_engine_shift_ss.lib``,     timing models of shift mode at SS and FF
``_shift_ff.lib``
``spgemm_engine_func.sdc``,         the constraints of each mode as read at SS after the clock tree, with
``spgemm_engine_shift.sdc``         every port budget written against a register clock pin
``spgemm_engine.v``                 the routed netlist without fill and decap cells
``spgemm_engine_ss.spef``,          the parasitics of the final extraction, one file a corner
``_tt.spef``, ``_ff.spef``
``pin_order.csv``                   every signal port with its direction, edge, layer and centre
``rule_reserved_tracks.rpt``,       the manufacturability rule reports on the routed DEF, each with zero
``rule_clock_trunks.rpt``,          violations
``rule_cell_padding.rpt``
==================================  =====================================================================

The kit has one set of extraction rules, so the three SPEF files hold the same values. They are given under
corner names so that your corner setup can read one file each.

Each timing model is written in a session with one corner loaded, because a session with several corners gives
every model the slow clock-to-output. The models are written from the mode's constraints without the
``set_driving_cell`` line, since the model would otherwise count the driver of the clock port into every arc
and show hold as better than it is. Your own drivers apply through the models' slew tables.

Shift mode has models at SS and FF only. Its setup is closest at SS and its hold at FF, and at 10 ns a typical
model would add nothing that you must close.

``make views`` checks what it writes in two steps. The first reads the abstract and the models back. The LEF
must have the die size and every port with its direction, every reserved track must be open, and no pin may lie
closer than the minimum spacing to an obstruction. Every model must load with every signal port. The second
reads the LEF into an empty database with the technology LEF alone. It compares every pin's name, direction,
shape, layer, edge and centre with ``pin_order.csv`` and with the pins of the routed DEF, checks the order of
``pin_order.csv`` along each edge, and checks that VDD and VSS lie on M8 and M9 and cover every supply pin of the
DEF. A mismatch or a missing pin fails either step.

Placing the block
-----------------

The block is wider than tall (1.3:1). Every signal pin is a 0.5 um stub at the die edge. Engines abut east to
west on the reduction bus, which enters on the west edge and leaves on the east edge with bit n at the same
height on both edges, so neighbouring engines connect bit for bit without routing.

==================  ==================================================  =====  ==========================
Edge                Ports                                               Layer  Extent (um)
==================  ==================================================  =====  ==========================
North, west half    s_axis_a_* (260)                                    M5     x 2.364 to 104.220
North, east half    s_axis_b_* (260)                                    M5     x 106.620 to 208.476
South               test_mode, scan_en, rst_n, scan_in, scan_out        M5     x 50.508 to 68.028
South               m_axis_c_* (292), with clk at x 105.420             M5     x 70.380 to 140.412
South               ring_clk, ring_rst_n, ring_in_*, ring_out_*         M5     x 142.908 to 160.188
West                rbus_in[511:0], one placement row per bit           M6     y 2.256 to 159.696
East                rbus_out[511:0], at the height of rbus_in           M6     y 2.256 to 159.696
==================  ==================================================  =====  ==========================

The block routes its signals on M2 to M7. Every fourth track of M6 and M7 is kept free across the whole block
for your routing, which is 633 tracks of M6 and 824 of M7 (read back from the LEF in run release-1.0). The LEF
leaves these tracks open in its M6 and M7 obstructions and covers M1 to M4 completely. Its M5 to M7 obstructions
are marked as minimum-width metal, so your router can use the open tracks at minimum spacing.

VDD and VSS are the block's M8 and M9 straps, which the LEF gives as pin shapes: bundles of two 0.12 um straps
on M8 every 5.12 um, and 1.6 um straps on M9 every 10.24 um. Your grid must join the M9 straps. The block has no
supply pins below M8.

The 14 memory macros have no drawn layout in this kit, so the GDS holds them as empty cells of their own names
(4 fakeram_256x128, 1 fakeram7_64x256, 8 fakeregfile_128x64 and 1 fakeram7_256x34). They were black boxes in the
block's DRC and LVS. You must merge their layout at the top under the same cell names, once it exists, and run
DRC and LVS over them there.

Clocks and timing
-----------------

clk enters at the centre of the south edge. In release 1.2 the block's tree gives an insertion delay of 283.6 ps
at SS and 171.5 ps at FF from the clk pin to the latest register, register arrivals from 199.9 to 260.2 ps at
SS and from 117.5 to 157.7 ps at FF, and 60.4 ps (SS) and 40.2 ps (FF) of skew (``make check-targets`` on the
layout of run signoff-1.2, limit 350 ps for the insertion and 80 ps for the skew). Sign-off gives a mean arrival
at the ports' registers of 230.6 ps at SS and 137.3 ps at FF. Release 1.1 had 271.4 and 169.5 ps of insertion
and 36.0 and 30.6 ps of skew. The timing models carry this delay as the clock tree path of clk. Your clock tree must treat the
clk pin as a sink with that delay, so that the block's registers are clocked together with your flops that
talk to them.

The reduction bus passes through exactly two register stages, and each bus segment between two engines is
timed as 610 ps outside each of them. Give every engine's clk pin the same arrival, within your own skew
budget. The engines are identical, so their bus flops are then clocked together and each segment keeps the
budget that the block was closed against. The bus flops have no reset.

ring_clk enters at the south-east and has a small tree of its own. It is asynchronous to clk, and the block
synchronizes everything that crosses between them.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's registers and gives the time outside the block.
The written SDC files name one register clock pin as the reference of each budget, so you can read them without
the helper that the source constraints use.

==============================  ==========  ============  ============  ==============
Ports                           Clock       Outside, max  Outside, min  Mode
==============================  ==========  ============  ============  ==============
s_axis_a_*, s_axis_b_*          clk         500 ps        0             func
m_axis_c_*                      clk         445 ps        0             func
rbus_in, rbus_out               clk         610 ps        0             func
ring_in_*, ring_out_*           ring_clk    5,000 ps      0             func and shift
scan_in[15:0], scan_out[15:0]   clk         5,000 ps      0             shift
scan_in[16], scan_out[16]       ring_clk    5,000 ps      0             shift
==============================  ==========  ============  ============  ==============

Inputs were timed with a BUFx4_ASAP7_75t_R driver and every port with a 5 fF load. Clock uncertainty is 33 ps
for setup and 8 ps for hold, with 5% derates on cells and wires and 10% on the memory macros.

Hold was closed with a minimum delay of 0 at every input and output. Data that you send may therefore change no
earlier than the mean clock arrival at the block's registers, and a flop of yours that captures a block output
must need no hold time after that arrival. The stream and reduction-bus inputs pass a delay cell
(HB4xp67_ASAP7_75t_R) at the port, which takes up the spread of the registers' clock arrival behind the mean.

Resets
~~~~~~

Both resets are asynchronous and active low, and each passes a two-flop synchronizer. They must stay low for
their minimum lengths with both clocks running at their functional rates.

=============  ==================================================
Pin            Minimum time low
=============  ==================================================
rst_n          64 clk periods and 5 ring_clk periods
ring_rst_n     8 ring_clk periods
=============  ==================================================

After a core reset, and after power-up, each input stream discards beats until one with tuser = 1, which it takes
as a header. Your A and B sources must set tuser on the first packet that each sends after the reset, and restart
at a row boundary, because the first A row after the reset pairs with the first B column after it. The stream
inputs stay closed until the configuration has come over from the ring side, which takes 3 to 6 ring_clk periods
after the core leaves reset, or at most 14 when a handshake was open through the reset or the ring side loads a
dirty value without the core's request as that request reaches it, with the edges that metastable synchronizer
stages add (counted in runs bounds-1.6b and bounds-1.6c). The Interface specification, Resets, gives the full behaviour of each reset.

Configuration ring
~~~~~~~~~~~~~~~~~~

The engines form a chain on ring_clk. Connect ring_out_valid, ring_out_first and ring_out_data of each engine to
ring_in_valid, ring_in_first and ring_in_data of the next, and that engine's ring_out_ready back to
ring_in_ready. A byte moves on a ring_clk edge where valid and ready are both high. A message is exactly six
bytes, and the first flag is high on its first byte only. A node stores a whole message before it sends it on,
so its ring_out_ready stays low from the edge that takes the last byte until the edge that sends the last byte.
A first byte that arrives inside a message drops the part already taken, and a byte without the first flag is
dropped while no message is open.

Test
----

In shift mode you hold test_mode and scan_en at 1. test_mode passes both reset pins straight to the registers,
and scan_en forces every clock gate open and links every flop into a chain. In functional mode you hold
test_mode, scan_en and every scan_in low, because the functional constraints assume these values.

The 17 chains run from scan_in[n] to scan_out[n]. Every scan flop has only an inverting output, so a chain of
odd length inverts from end to end. The lengths below are those of the routed netlist, which the scan shift
simulation of ``make release`` checks by shifting a single one through each chain (runs release-1.0,
release-1.1, release-1.2, release-1.3 and release-1.4). In release 1.2 the chains hold other flops in another
order than before, release 1.3 adds one flop to chain 15, and release 1.4 stitches them on its own placement,
so patterns must come from the chain table of the release's own build (``scan_chains.tsv``).

=============  ==========  ===========  ===========  ===========  ===========  ===========  ================
Chain          Clock       Flops, 1.0   Flops, 1.1   Flops, 1.2   Flops, 1.3   Flops, 1.4   Inverts in 1.4
=============  ==========  ===========  ===========  ===========  ===========  ===========  ================
0              clk         723          723          723          723          723          yes
1, 3, 4        clk         722          722          723          723          723          yes
2              clk         722          723          723          723          723          yes
5              clk         722          722          722          722          723          yes
6 to 11, 13    clk         722          722          722          722          722          no
12             clk         722          724          722          722          722          no
14             clk         722          723          722          722          722          no
15             clk         722          722          722          723          722          no
16             ring_clk    248          250          250          250          250          no
=============  ==========  ===========  ===========  ===========  ===========  ===========  ================

No ATPG has been run, so the fault coverage of the chains is not known.

Power
-----

The block's static IR drop in release 1.2 is 0.84% (5.9 mV) on the worst rail against its limit of 3% of the
supply, from the workload's power at TT (run signoff-1.2). Release 1.1 had 1.53% (10.7 mV, VSS). The
3% is the block's share of the chip's budget, and your grid and bumps have their own share on top of it. The
figure is an estimate, because the macro power comes from the typical-only views plus the power that the
specification gives for IR analysis.

Estimates and limits
--------------------

The memory macros have typical Liberty views only. Their delays carry a 10% derate at every corner, so every
timing figure on a macro path is an estimate, at SS and FF and in the models.

The timing models leave out path exceptions with -through or -to. The scan outputs in functional mode and the
stream and bus outputs in shift mode therefore appear in the models as timed paths, although the block's
constraints cut them, which makes the models stricter than the block's own timing there.

The abstract has not been used in a top-level route, and the models have not been compared with flat timing of
the block inside a top. The block's hold margin at FF is small (+8.4 ps in run signoff-1.2), so time the paths
between neighbouring engines flat where you can.
