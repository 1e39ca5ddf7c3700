SpGEMM engine plan
==================

The SpGEMM engine is one of the 64 matrix-multiply engines of a sparse-tensor
accelerator. It multiplies tile-sparse BF16 matrices with FP32 accumulation,
C = A x B, on 16x16 tiles, and it sends every C tile dense. It is one flat block
on ASAP7 with 14 SRAM macros and 40,709 cells (first synthesis), timed at 900 MHz
(1,111 ps) at SS, 0.63 V, 100 C in releases 1.0 to 1.3 and at 1 GHz (1,000 ps) from
release 1.4 on. A 512-bit reduction bus of the mesh passes
through it from west to east, and a register ring on a 100 MHz clock of its own
carries its configuration and counters.

This plan is the specification of the design. What you see at the ports and
registers, the packet formats and the arithmetic are given in the Interface
specification. The Python reference model in model/ is the executable form of
both, and it writes the expected results of every test case in tests/cases/.

Operation
---------

A job multiplies one A tile-row with a sequence of B tile-columns. Each
tile-row and tile-column arrives as one AXI4-Stream packet with a 64-bit tile
bitmap over k, followed by each present tile's occupancy bitmap and its packed
nonzeros.

Ingest A writes the occupancy bitmaps, the packed values and a tile pointer
for each stored tile into the A memories. Up to four A tile-rows with J > 0 are
resident, so the next rows load while the current one is in use. When a row is
complete, ingest A hands the scheduler its i, J, error flag and a bitmap of the
tiles stored with at least one nonzero. Empty tiles, tiles cut by an early tlast
and tiles dropped for capacity are left out of that bitmap, because they cannot
give a product.

Ingest B takes the header of a B column only when the whole A row that it
pairs with is resident. The scheduler then gives it the AND of the row's bitmap
and the column's tile bitmap. Ingest B expands each matching tile into a free
dense B slot, skips the other tiles, and posts each expanded tile to the
scheduler as a pair and the end of the column as a token. Pairs therefore come
in ascending k. The scheduler takes one pair or token per cycle into a
two-entry queue, opens a C slot at the first event of each column and attaches
{error, i, j} to the token.

Nonzero issue keeps four queue entries. For each pair it reads the tile
pointer, fetches the occupancy bitmap and the value lines into one of two
buffers each, and sends every nonzero as two compute beats, columns 0 to 7 and
then 8 to 15 of dense B row kk, where kk is the column of the nonzero. Pairs of
one column follow each other without a bubble once their bitmaps are fetched.
A token passes issue in a cycle of its own, and the next pair is prepared only
when it leads the queue, one cycle after the token, so each column boundary
costs two cycles without a compute beat.

Each beat reads the accumulator half-row C[r][8h .. 8h+7] of its C slot, adds
eight products (one per lane) and writes the half-row back. When the token of a
column reaches the write stage, the drain reads the C slot and sends 32 beats
of FP32, untouched half-rows as zeros. A column with no matching pair passes only
its token, so its C tile is still sent. A row retires when its last token has
passed issue, and a row with J = 0 retires at its header.

Front timing
~~~~~~~~~~~~

Four behaviours of the front set the throughput on sparse data. They change
no result.

* Each stream input has an input register and one skid entry. tready is
  registered and computed as if a beat arrived in every cycle where it was
  high, so it never looks at tvalid. Each cycle for which the head beat is held
  with a beat behind it costs one cycle of tready, one cycle later.
* Ingest counts the set bits of an occupancy beat in two cycles, and ingest A
  checks the room for the tile in a third. An A occupancy beat therefore
  takes four cycles at the head of its stream and a B occupancy beat three.
* Ingest B has one event register towards the scheduler, so a B column with
  no matching tile can post its token only every second cycle.
* Issue prepares the next pair only when it leads the queue, one cycle after
  each token.

On the workload case the engine reaches 7.865 products per cycle
(+test=workload), against the 6.4 required.

Arithmetic
----------

The arithmetic rules are those of the Interface specification, Arithmetic.
In hardware, bf16_mul multiplies the two 8-bit significands into an exact
16-bit product and adds the exponents. It flushes subnormal inputs, turns an
exponent above the FP32 range into an infinity and one below 2^-126 into a zero,
and produces the canonical NaN. fp32_add is split over two pipeline stages
(alignment and add, then normalization and rounding to nearest even), and
flushes results below 2^-126 with the sign of the exact result. Because the
order of the adds into each C element is the issue order, k ascending and then
kk ascending, the result is deterministic and the model matches it bit for bit.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Modules
     - Function
   * - Ingest A
     - ingest_a, stream_input
     - Parses the A stream, writes occupancy bitmaps, values and tile
       pointers, handles the restart marker, malformed packets and capacity
   * - Ingest B
     - ingest_b, stream_input
     - Parses the B stream, allocates dense B slots and writes matching tiles
       as dense half-rows, one per cycle, into the macro that no beat reads in
       that cycle
   * - Intersection scheduler
     - isect_sched
     - Holds the resident rows, hands ingest B the matching tiles of each
       column, queues pairs and tokens one per cycle, allocates C slots and
       retires rows
   * - Nonzero issue
     - nz_issue
     - Fetches each pair's tile pointer, bitmap and value lines, pairs
       occupancy positions with packed values, one nonzero every two beats,
       presents the beat stream at stage I-1 and frees dense B slots
   * - Window datapath
     - window_dp, lane, bf16_mul, fp32_add
     - Eight lanes, each a BF16 multiply and a two-stage FP32 add
   * - Accumulators
     - acc_ctrl, rf_acc
     - Accumulator addressing, in-flight compares, forwarding select, written
       bits, drain reads
   * - Drain
     - drain
     - Queues the tokens, reads finished C slots and sends them through a
       four-entry beat buffer and the output register
   * - Reduction bus
     - rbus_pipe
     - Two register stages on clk, no other logic
   * - Register ring
     - ring_node, config_crossing, snapshot_crossing, event_counters
     - Ring node, CONTROL and SCRATCH, counters, configuration and snapshot
       crossings
   * - Wrappers
     - sram_256x128, sram_abmp, sram_tptr, rf_acc, clock_gate, sync_2ff,
       reset_sync
     - Every macro, clock gate and synchronizer is instantiated only through
       these

The top module is spgemm_engine. The front units (ingest, scheduler, issue and
the A, B and pointer memories) hand the back units one compute beat per cycle
at stage I-1, with its half, row, C slot and A value, or an end-of-column token
with the {error, i, j} of its C tile. The back never stalls this stream. It
returns slot_free with the slot number when the drain has read a whole C slot,
and the front never sends a beat to a slot before that.

Lane count
~~~~~~~~~~

LANES is 8. At eight lanes a compute beat is exactly one column half of one
nonzero, so each beat reads one dense B macro while ingest writes the other,
and lane e always takes column 8h + e from macro h. The requirements accept 6
to 10 lanes, but 7, 9 and 10 lanes straddle the column halves, so most beats
read both dense B macros and the 32 half-row writes of each matching B tile
only fit into stalls. At 10 lanes that gives 41 + 32 cycles per pair and at
most 5.6 products per cycle, below the 6.4 required. Six lanes would need a
window that crosses nonzeros, which is a different issue unit. Any lane count
other than 8 is therefore an architecture change with its own review. The
size that follows from LANES = 8 is given in `Size`_.

Accumulator loop
----------------

Consecutive beats use different banks, because the two beats of one nonzero
are h = 0 and then h = 1. The same half-row can therefore come back two beats
after it was read, when consecutive nonzeros share a row, and again at three
to five beats when bubbles or pair boundaries fall between them. The pipeline
covers every such distance by forwarding and never stalls.

========= ===================================================================
Cycle     Work
========= ===================================================================
I-1       Beat in the front's output registers (half, row, C slot, A value).
          Compare {half, slot, row} with the beats issued 2 to 5 cycles
          earlier, look up the written bit, register the read port inputs
I         Read dense B half-row h and accumulator bank h at {C slot, row},
          register the forwarding select
I+1       Register the macro outputs, pass the select to the lanes
I+2       BF16 multiply in every lane, load the addend register
I+3       FP32 add first stage, from the product and addend registers
I+4       FP32 add second stage into the sum register, set the written bit,
          register the write port inputs
I+5       Write the sum to bank h, load the first history register
I+6       Load the second history register from the first
========= ===================================================================

Read to write is five cycles, inside the limit of seven. A beat read at I
misses the writes of the beats issued two to five cycles earlier, since the
write of the beat five cycles earlier lands in the same cycle as the read.
Each lane loads its addend register at the end of I+2 from the first of these
that applies, youngest first:

#. the second adder stage output, which holds the sum of the beat issued two
   cycles earlier as it enters the sum register,
#. the sum register (three cycles earlier),
#. the first history register (four cycles earlier),
#. the second history register (five cycles earlier),
#. the bank data read at I, when the written bit is set,
#. +0.0 otherwise.

The compares are made at I-1 against the keys that the pipeline carries, and
the one-hot select is registered at I and again at I+1 and copied into every
lane at I+2, so the select fans out from registers. Stage I+3 starts from two
registers with no select in front of the adder. The loop from the addend
register through both adder stages and the select back into the addend
register closes in two cycles. A beat six or more cycles later reads the
macro after the write has landed, and no result relies on a read and a write
of one address in the same cycle.

A written bit for each {slot, row, bank} (256 flops) is cleared by reset and
when the drain frees a slot, and set at I+4, one cycle ahead of the macro
write, so that a lookup at I-1 six cycles later sees it. It replaces clearing
the macros, so the drain reads a slot without writing it, sends zeros for
untouched half-rows, and the macros' power-up contents never reach a result.

Drain
-----

The drain queues each token with its C slot and {error, i, j} as it leaves
issue, in an eight-entry queue, and starts on a slot when its token reaches
I+5. It reads the 32 half-rows in beat order through the read port of their
bank, in cycles where no compute beat owns that bank. The data arrives three
cycles after a read is granted, as +0.0 where the half-row was never written,
and goes into a four-entry beat buffer. A read is granted only while the
buffer has room for it and for every read in flight, so a stall at the output
never loses a beat.

The output register loads from the buffer when it is empty or when
m_axis_c_tready is high. m_axis_c_tready drives that load directly, through
the enables of tvalid, tlast and tuser, the enable of the clock gate of the
tdata register and the read pointer of the buffer, so the beat buffer is also
the skid buffer. One cycle after the last read of a slot is granted, the drain
pulses slot_free, which clears the slot's written bits and returns the C slot
to the scheduler.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 18 6 38 24

   * - Role
     - Macro
     - Count
     - Organization
     - Instances
   * - A values
     - fakeram_256x128
     - 2
     - Side by side as 256 lines of 16 values, one ingest beat writes both,
       circular over the resident rows
     - u_aval_ram_0, u_aval_ram_1
   * - A bitmaps
     - fakeram7_64x256
     - 1
     - One occupancy bitmap per present A tile, circular
     - u_abmp_ram
   * - Dense B rows
     - fakeram_256x128
     - 2
     - One per column half, 16 tile slots of 16 rows, circular
     - u_bden_ram_0, u_bden_ram_1
   * - Accumulators
     - fakeregfile_128x64 (1R1W)
     - 8
     - Two banks by column half, four macros of two FP32 columns each,
       address {C slot, row}, both ports on clk
     - u_acc_rf_0_0 to u_acc_rf_0_3, u_acc_rf_1_0 to u_acc_rf_1_3
   * - Tile pointers
     - fakeram7_256x34
     - 1
     - Indexed by {A row buffer, k}. Bits 8:0 hold the nonzero count, 16:9
       the first value line, 22:17 the bitmap slot and 23 the valid bit, and
       bits 33:24 are 0.
     - u_tptr_ram

The wrapper instance may sit between the unit and the macro (for example
u_aval_ram_0/u_macro), and the layout scripts find macros by master and
hierarchical name. The kit's models of these macros are missing, have the wrong
ports or OR new data into old, so the project has its own model of each of the
four types in macros/. A write overwrites, contents are unknown at start, the
read data holds when not read, a single-port write cycle leaves the read data
unchanged, and a read of the address written in the same cycle of a 1R1W macro
returns X. Every macro input comes straight from a register and every output
goes straight into one. A wrapper's read data is the macro output, valid after
the second clk edge from the request and held until the next read. A request
with rd_en and wr_en both high reads and drops the write. rst clears only the
request registers, and the contents are kept. These rules hold for
sram_256x128, sram_abmp and sram_tptr, which register the request. rf_acc
has no request registers and no reset, and its two ports take their enables
straight from registers of acc_ctrl.

The capacity limits are 256 A value lines and 64 A bitmaps for all resident
rows together, 16 dense B tile slots and 8 C slots. A row that needs more than
256 value lines is cut as the Interface specification, Malformed packets and
capacity, states.

Clocks, resets and modes
------------------------

========== =============================== =============================================================
Name       Kind                            Value
========== =============================== =============================================================
clk        core clock                      1.000 ns in func (1.111 ns up to release 1.3), 10 ns in shift
ring_clk   ring clock, asynchronous to clk 10 ns in both modes
rst_n      core reset, active low          synchronized assertion and release
ring_rst_n ring reset, active low          synchronized assertion and release
func       mode                            scan_en = 0, test_mode = 0
shift      mode                            scan_en = 1, test_mode = 1
========== =============================== =============================================================

Each reset pin passes a two-flop synchronizer for assertion and release, and
one more flop delays the domain's reset behind the synchronizer output. The
synchronizer output clears the handshake output registers one edge before the
rest of the domain enters reset, so no port accepts a transfer while the logic
behind it is in reset, and nothing passes from a pin to an output without a
clock edge. ASAP7 has no scan flop with an asynchronous reset, so every
control flop resets synchronously. Datapath registers that a valid bit
qualifies take no reset, and neither do the 1,024 reduction-bus flops. Each
clock gate's enable on resetting registers is the functional enable OR the
reset. The data registers of the two crossings are the exception. They take no
reset and their gate enable leaves reset out, so their data stays stable
through a reset of either side.

The only crossings are the configuration handshake into the core, the
snapshot handshake out of it and the two reset synchronizers. CONTROL crosses
as its two defined bits, so the snapshot register is 130 bits wide in release
1.0 and 132 bits in release 1.1, which adds the two bits of STATUS. The reset
lengths, what a reset of one domain does to the other, and the restart marker
on the streams are given in the Interface specification, Resets. In test mode
the synchronizers pass the pins through.

Scan
----

Scan is full scan with mux-D flops (SDFH). SDFH has only a QN output, so every
flop inverts and a chain of odd length inverts from scan_in to scan_out. Clock
gates are ICGx1_ASAP7_75t_R cells inside clock_gate, with the test enable on
scan_en. No chain crosses a clock domain.

The chains are stitched in layout right after global placement, so scan_out is
tied to 0 in the RTL. The clk flops are grouped by the clock gate that clocks
them, with the ungated flops as one more group, because a link between flops
of different groups sees the skew between their branches and needs hold
cells. The gated groups are dealt whole to the 16 clk chains in the order of a
4 x 4 grid of regions, and the chains are then evened out to 722 or 723 flops
with ungated flops, so a gated group is split only where no ungated flop is
left. Inside a chain each group is ordered along a Hilbert curve, the ungated
flops first and then the nearest gated group each time. Each synchronizer
stays together, first stage then second, so no chain ends on a first stage.
The chain lengths below are those of release 1.2. The floorplan check fails if a chain enters a clock group twice. In release
1.2 the 17 chains cross a group boundary at 80 links, against 4,300 when they
were stitched by location alone (run scan-1).

====== ======== ========= ==================
Chain  Clock    Flops     End-to-end inverts
====== ======== ========= ==================
0-4    clk      723 each  yes
5-15   clk      722 each  no
16     ring_clk 250       no
====== ======== ========= ==================

The scan ports are scan_in[15:0] and scan_out[15:0] on clk and bit 16 on
ring_clk.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.3:1, wider than tall, sized at a starting
utilization of 52%, counted as standard-cell plus macro area over core area.
The scan flops replace the plain ones before placement, so their extra area
counts from the start. The areas below are those of the frozen RTL (commit
286aaee), as the floorplan stage measured them on its synthesized netlist.

================================================ ==========
Item                                             Area (um2)
================================================ ==========
Standard cells as synthesized                    6,216.6
Extra area of the scan flops                     860.3
4 x fakeram_256x128 (16.72 x 84.0 um)            5,617.9
1 x fakeram7_64x256 (33.25 x 46.8 um)            1,556.1
8 x fakeregfile_128x64 (8.36 x 33.6 um)          2,247.2
1 x fakeram7_256x34 (8.93 x 42.0 um)             375.1
Macros                                           9,796.2
Start area                                       16,873.1
Core at 52%                                      32,448
================================================ ==========

With a core margin of 2.16 um on each side, the die height h solves
(1.3 h - 4.32)(h - 4.32) = 32,448, which gives h = 161.8 um. The height is
rounded to 2.16 um (eight rows) and the width to 0.432 um (eight sites), so the
outline is fixed as follows.

============ ==================== ============
Outline      Width x height (um)  Area (um2)
============ ==================== ============
Die          210.816 x 162.000    34,152
Core         206.496 x 157.680    32,560
============ ==================== ============

The die is 1.301:1, and the start area fills 51.8% of the core. After
placement and repair the utilization is 52.5%, and 56.2% once the clock tree,
hold buffers and port buffers are in (rebuild of commit 5c7a7aa).

Zones
~~~~~

The two reduction-bus stages stand in vertical strips at one third and two
thirds of the die width (x = 70.3 and 140.5 um), each flop in the placement
row of its bit, so the three bus segments are about 70 um long. The strips
divide the core into three zones that follow the data flow. The channel widths
are from the first placement.

========= ===================================================================
Zone      Contents
========= ===================================================================
West      A values north-west, the two macros facing a channel of ingest
          logic (30.4 um), A bitmaps and tile pointers south-west around a
          channel of 21.6 um, ingest_a, isect_sched, nz_issue
Middle    The eight accumulator macros in two columns, bank 0 west and bank 1
          east, pins facing inward, the lanes in the 44.9 um channel between,
          13.0 um of drain space below the columns, C pins at the south
East      Dense B macros north-east, facing a channel of expansion logic
          (30.4 um), ingest_b
========= ===================================================================

Macro pins are on one edge on M4 and face the logic that uses them, with room
for the hold buffers on their inputs. Each pin is centred on an M4 track and
halfway between two M5 tracks, so the router reaches it along M4 from the
first M5 track outside the macro. A pin under an M5 track draws a via whose
M4 landing comes within 13 nm of the macro's supply rail beside the pin, where
the rule is 24 nm. The floorplan rounds each macro's origin to 0.432 um in x
and 2.16 um in y and then moves it onto this grid by less than one M5 pitch,
reading the track grids from the design. Macros block M1 to M4 only, so the
bus and other M5 to M7 wires pass over them. Each bank of accumulators is
4 x 33.6 = 134.4 um tall, which fits the 157.68 um core height with halos of
2.16 um. The placement script finds macros and flops by query of their
masters and names. The lanes are placed freely in the middle zone. A region
per lane pair beside its accumulator macros was tried in the first placement
and dropped, because it stretched the operand wires from the dense B macros
and crowded the pins of bank 1.

Pins
~~~~

Pitches are from the first placement.

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 26

   * - Edge
     - Ports
     - Layer
     - Pitch
   * - North, west half
     - s_axis_a_* (260 pins)
     - M5
     - about 0.39 um over 102 um
   * - North, east half
     - s_axis_b_* (260 pins)
     - M5
     - about 0.39 um over 102 um
   * - South, middle third
     - m_axis_c_* (292 pins) in two halves, clk at the centre
     - M5
     - about 0.23 um over 68 um
   * - South, west third
     - test_mode, scan_en, rst_n, scan_in, scan_out, within 18 um west of
       the stage 1 strip
     - M5
     -
   * - South, east third
     - ring_clk, ring_rst_n, ring_in_*, ring_out_*, within 18 um east of the
       stage 2 strip
     - M5
     -
   * - West
     - rbus_in[511:0]
     - M6
     - one placement row per bit, 157.4 um used
   * - East
     - rbus_out[511:0], bit n at the height of rbus_in[n]
     - M6
     - as west

Every fourth M6 track is reserved, which leaves 1,898 of the 2,531 M6 tracks
free. Bus bit n has its own placement row, bit 0 at y = 2.256 um and bit 511 at
y = 159.696 um, and its pins sit on the free M6 track nearest the centre of
that row, so each bit runs straight across on M6.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

The rules are applied by Tcl at build time on top of the installed kit, never
by editing it.

* Every fourth track of M6 and M7 is blocked across the die at floorplan,
  before the power grid, and stays free for chip-level routing.
* Clock trunk nets, from the root to the leaf buffers, get M6 to M7 as their
  layer range.
* Every master with five or more signal pins gets one site of placement
  padding on each side.

A script reports each rule on the routed database, and each report must show
zero violations. It takes as trunks the nets that only buffers and macro clock
gates load, as the clock-tree stage does when it gives them their layer range,
and it counts taps and end caps as neighbours for the padding; fillers and
decaps are not neighbours. ``make check-rules-faults`` shows it failing on a
copy with a trunk moved below M6 and on one with a padded cell against a tap. The hand-off LEF leaves the reserved tracks open in its M6
and M7 obstructions.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails on the rows, a pair of VDD and VSS straps on M5
every 2.56 um that also joins the macros' M4 supply pins, bundles of 0.12 um
straps on M8 every 5.12 um and 1.6 um straps on M9 every 10.24 um. M8 and M9
are the block's supply pins. The grid has no M6 or M7 straps. Each M5 to M8
riser is a single default via on each level, centred between two reserved
tracks, so that every M6 and M7 shape keeps the wide-metal spacing (72 nm) to
the reserved tracks. Signals are routed on M2 to M7.

The M5 pitch comes from the IR estimate against the 3% limit per rail, which
is this level's share, with the chip's share budgeted separately. With M5
straps every 5.12 um only one VDD strap crossed each bank 1 register file and
the drop there was 46.2 mV (7.3%). At 2.56 um every register file is crossed at
least twice. About 270 M2 to M5 vias could not be placed where an M5 strap
leaves a sliver of 44 nm beside a macro halo, and the neighbouring straps feed
those rails.

The M8 pitch comes from the risers. A riser is three single cuts in series
(V5, V6 and V7, 28.2 ohm in the sign-off model), and a register file draws
its whole current through the few risers around it. With M8 bundles every
10.24 um each riser at a bank 1 register file carried 0.45 mA, so the risers
alone took 12.8 mV and the M8 straps to the nearest M9 strap 4.8 mV of the
20.9 mV there. Bundles every 5.12 um double the risers and halve the drop to
10.7 mV (1.53%) on VSS and 9.3 mV (1.33%) on VDD, both at bank 1. Each M8
strap costs one of the three free M6 tracks between two reserved ones, where
its risers stand.

================================== ====================================
Item                               First placement (estimate)
================================== ====================================
Worst IR drop at SS                15.4 mV (2.44%)
Average IR drop at SS              1.7 mV
Macro power used                   55 mW, from the typical-only views
================================== ====================================

The figures are estimates, because the macro power comes from the
typical-only Liberty views (55 mW, where the requirements give 33 mW in all),
the activity is the default one, and the sign-off IR check has not been run.

.. figure:: images/supply_grid.png
   :width: 100%

   The M8 (horizontal) and M9 (vertical) straps of VDD and VSS on the final
   layout of run signoff-1.2, drawn by ``make supply-picture``. The M5 straps and
   the rails are too fine to show at this scale. Your grid must join the M9
   straps, and the Integration notes give the pins as the LEF shows them.

.. figure:: images/ir_drop.png
   :width: 100%

   Static drop on the final layout of run signoff-1.2 (0.84% on VDD near the
   bank 0 accumulators and 0.66% on VSS at bank 1), drawn by ``make ir-map``
   from sign-off's IR check. Release 1.0 had 1.53% on VSS and 1.33% on VDD
   (run signoff-5), before the memory clocks were gated. The figures rest on
   the typical-only macro views and are estimates.

Clock
~~~~~

clk enters at the south centre. Its trunk is routed on M6 and M7 with a
non-default rule of double spacing, and the leaf nets use the lower layers. The targets are 80 ps of skew and 350 ps of insertion delay at SS, the
latter to balance with the neighbours' bus flops. Macro clock pins hang on the
register tree. ring_clk has a small tree of its own in the south-east corner.

Budgets
-------

Size
~~~~

The planned size of about 48,000 cells is corrected to the 40,709 cells of the
first synthesis at LANES = 8 (40,695 standard cells and 14 macros), and
nothing is added to reach 48,000. Eight is the only lane count that the
architecture supports without a window that crosses nonzeros, and six lanes
would be further from 48,000 (see `Lane count`_).

===================== ===================================================
Item                  Value
===================== ===================================================
Cells at synthesis    40,709 (first synthesis)
Flops                 11,801 (first synthesis), of which 1,024 are the
                      reduction bus, 256 the written bits and 512 the two
                      history registers of the lanes
Clock gates           79 ICGx1_ASAP7_75t_R (first synthesis)
Cells in layout       44,077 logic cells after placement and repair (first
                      placement), plus about 2,000 hold buffers on macro
                      inputs and the clock tree to come
SLVT                  7.0% at synthesis, 5.6% after placement, limit 28%
Power                 macros 33 mW, logic and clock about 30 mW
===================== ===================================================

Synthesis keeps every register as written, with its own polarity, and the
kit's flop has only a QN output, so about 9,500 of the cells (9,510 at the
first synthesis) are inverters behind flops. The first synthesis gives these
figures by unit. Cells of submodules count with their unit.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 34

   * - Unit
     - Cells
     - Flops
     - Plan
   * - Window datapath (u_window_dp, 8 lanes)
     - 13,068
     - 1,913
     - lanes 20,000
   * - Nonzero issue (u_nz_issue)
     - 4,317
     - 1,662
     - scheduler and issue 4,000
   * - Intersection scheduler (u_isect_sched)
     - 1,536
     - 557
     - with issue
   * - Drain (u_drain)
     - 4,123
     - 1,907
     - 1,500
   * - Ingest B (u_ingest_b)
     - 3,622
     - 1,262
     - ingest with B expansion 6,000
   * - Ingest A (u_ingest_a)
     - 3,316
     - 1,229
     - with ingest B
   * - Accumulators (u_acc_ctrl with the 8 rf_acc wrappers)
     - 1,934
     - 867
     - 5,000
   * - Reduction bus (u_rbus_pipe)
     - 1,536
     - 1,024
     - 1,024 flops
   * - Ring node and crossings (u_ring_node)
     - 928
     - 386
     - ring and counters 2,500
   * - Counters (u_event_counters)
     - 565
     - 128
     - with the ring
   * - Memory wrappers (6 wrappers, with their macros)
     - 1,804
     - 860
     -
   * - Reset synchronizers
     - 11
     - 6
     -
   * - Top level (port buffers, logic moved across module borders)
     - 3,949
     - 0
     -
   * - Total
     - 40,709
     - 11,801
     - about 48,000

The lanes came out smaller than planned. The drain is larger, because the
beat buffer, the output register and the token queue hold about 1,900 flops.
The front holds more registers than planned, chiefly the input register and
skid entry of each stream, the B occupancy shift register and the two bitmap
and two value-line buffers of issue.

Timing
~~~~~~

The logic budget per stage at SS follows from the clock period.

================================== ========
Item                               ps
================================== ========
Period                             1,111
Setup uncertainty                  -33
Clock skew                         -80
Clock derate                       about -30
Setup time                         -32
Left before derate                 936
After 5% data derate (/1.05)       891
Clock to QN                        about -100
Logic per stage                    about 790
================================== ========

That is about 800 ps, or about 29 levels of NAND2xp5 at 27 ps. The
two-cycle accumulator loop gets about 1,600 ps. The fakeram Liberty files are
typical only, so their figures are estimates and their instances carry a 10%
derate. Kit cells slow by 1.4 to 1.5 times from TT to SS, so the modelled
218 ps macro access may be nearer 330 ps at SS, which still fits one stage
because every macro output goes straight into a register. In the first
placement setup closes at SS with ideal clocks after repair, with a worst slack
of +43.1 ps on the 32-bit C_TILES counter.

The port budgets count from the mean clock arrival at the block's registers.

=================== ======= ====================================================
Interface           Outside Inside
=================== ======= ====================================================
A and B inputs      500 ps  578 ps of wire and buffering to the first register
C output            445 ps  633 ps from the output register to the pin
m_axis_c_tready     445 ps  1,111 - 445 - 33 = 633 ps to the load enables and
                            clock gate of the output register and the read
                            pointer of the beat buffer
Reduction bus       610 ps  468 ps for the 69 um segment at each edge
Ring ports          5 ns    5 ns
Scan ports (shift)  5 ns    5 ns
=================== ======= ====================================================

Every port is driven by BUFx4_ASAP7_75t_R and loaded with 5 fF. The stream
data, valid and last inputs meet a register with no logic between, and the
tready outputs come straight from registers. rbus_in and rbus_out connect only
to the two stages. Macro inputs need 50 ps of hold at every corner, which the
hold buffers counted above provide.

Verification
------------

The reference model is checked on its own with ``python3 -m pytest
model/test_model.py``. The checks compare products and sums with hand-picked
values, compare sums and products in the normal range with IEEE single
precision in numpy, compare the whole engine on a random job with a float32
loop in issue order, and cover the restart marker, J = 0, early and missing
tlast and the capacity boundary. ``python3 model/gen_cases.py`` writes every
case from a fixed seed, and a model test checks that the committed files of
case fp_cancel equal its output.

The self-checking testbench drives the A and B beats of a case, compares every
C beat bit for bit and measures throughput. Handshake gaps, reset timing and
ring traffic are random from its seed, while the tile data comes from the case
files, so a reseeded run checks the same answers. All runs together stay under
40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it covers
   * - +test=workload
     - The workload case (5 A rows x 8 B columns, 64 k-tiles, about 20,000
       compute cycles) with no gaps. It prints FIGURE lanes, FIGURE
       products_per_cycle and FIGURE rbus_latency_cycles, drives random
       reduction-bus data every cycle, and gives the activity for power.
   * - +test=backpressure +seed=1
     - The workload case with random gaps on both inputs, random
       m_axis_c_tready with single-cycle drops included, and random
       ring_in_ready.
   * - +test=backpressure +seed=2 +case=revisit +a_gap=0 +b_gap=60
       +c_drop=10
     - The revisit case with back-to-back A rows and long B gaps, which
       leave bubbles between beats of the same half-row.
   * - +test=backpressure +seed=9 +case=slot_reuse +c_drop=45 +c_stall=300
     - The slot_reuse case with heavy C backpressure and long C stalls.
   * - +test=directed
     - The cases restart, dense, empty, fp_special, revisit, slot_reuse,
       capacity, malformed, fp_align, fp_round_overflow and b_ahead in one
       job with no gaps, with the counters checked after every case.
   * - +test=directed +seed=3 +backpressure
     - The same cases with random gaps on both inputs and random C drops.
   * - +test=core_reset +seed=4, +test=core_reset +seed=10
     - Core resets at the minimum length in mid-packet during the workload,
       with random bus data running through them, a beat offered in the first
       cycle after each, and a case replayed from its start.
   * - +test=ring_reset +seed=5
     - Ring resets in mid-request, in mid-reply and while STREAM_EN = 0 holds
       the streams, then readback and a job.
   * - +test=both_resets +seed=6
     - Both resets at their minimum lengths from a random start state, in
       each half ring cycle of a configuration transfer and across counter
       snapshot transfers, then readback and a job.
   * - +test=ring +seed=7
     - Reads and writes of every register, pass-through of other nodes'
       messages, back-to-back requests, cut messages and stray bytes,
       COUNT_EN and STREAM_EN, the counters after a case, and both resets in
       test mode.
   * - +test=config_cut +seed=8
     - CONTROL writes cut by a core reset in each half ring cycle of the
       configuration handshake, and writes during a handshake. From release
       1.5 its stops in traffic play case folder lines_wait_traffic, which
       holds every case that they can play, the six cases of the pool that
       the bench draws from included. Its last case begins with a row that
       fills every value line ahead of a one-tile row, and one more stop
       lands there with the A input waiting for lines.

Sign-off takes twelve runs of the bench at most, and all twelve are in use.
``make bench-extra`` plays one more run of the same bench,
+test=backpressure +seed=19 +case=fp_cancel, in the project's simulator, and
CI runs it for both design files. Case fp_cancel ends each C element in a sum
that cancels by two bits or more, with the exact result at each biased
exponent from -1 to 34 (results from 2^-128 up to the binade of 2^-93, across
the flush threshold): pairs that cancel by 2 to 8 bits, and triples whose
last add leaves up to 21 leading zeros, each scenario in every lane. ``make
bench-extra-faults`` plants a fault of the FP32 add's flush compare (the
leading-zero count 32 too large) in a copy of the RTL and needs the run to end
in BENCH FAIL (run cancel-1); the twelve runs pass with that fault (run
cancel-2). Sign-off's coverage and mutant checks do not count this run.

A four-state run of the simulator checks that no control output is unknown
after reset, m_axis_c_tlast and m_axis_c_tuser included. A scan shift
simulation of the placed netlist shifts a walking one, zeros and random bits
through every chain and checks each chain's length and inversion.
The first synthesis run, the placement trials, the clock-tree and routing
bring-up and the sign-off runs each have a record in runs/.

RTL freeze
----------

The RTL is frozen at commit 286aaee, which gated the reset pins with test_mode
in a cell of their own after the first sign-off run's crossing check. The
frozen RTL synthesizes to 40,070 cells. Every later change to rtl/ needs a
reason from a report, a review finding or a failing test, and a change that
alters the architecture gets the same review as the plan.

One such change followed. The equivalence report found an unknown index and an
unknown constant in the RTL, so seven registers and selects now have a defined
value in every case, and a review of the repository merged the input skid and
head logic of the two ingest units into stream_input and the two 256x128 SRAM
wrappers into sram_256x128. Neither alters the architecture, and the RTL now
synthesizes to 40,004 cells (run synth-2, in the closure record of runs/).

Release 1.1 ECO
---------------

Release 1.1 stops each stream input at its next packet boundary when
STREAM_EN = 0 lands, and adds the STATUS register and ID revision 0x02
(Interface specification, Stopping the inputs). The change was asked for after
release 1.0, so it was built as an ECO on the release 1.0 database, from
commit e00c638. For release 1.2 both patches were folded into rtl/, tb/ and
design.json, byte for byte, and the folded RTL synthesizes to the netlist of
the 1.1 patched copy. This section describes the ECO as it was made.

The RTL change and the bench change were patches, which ``make
eco-sources`` applies to a copy of the sources under build/eco/src. The copy
is synthesized with the same script, and an equivalence run of the two
synthesized netlists, register by register, names the registers whose logic
changed. The changed registers are the tready registers of both inputs and
four bits of the ring node's message register, and six registers are new: the
packet register of each input and the two STATUS bits on each side of the
snapshot crossing. The ECO stages in eco/ then work on the release 1.0
database, with every 1.0 cell held in place.

* import copies the logic cone of each changed or new register input from the
  patched netlist, back to registers, macros and port buffers, creates the new
  registers as scan flops on the clock leaf net of a register with the same
  clock, moves each changed input onto its new cone, sweeps the old logic
  that then drives nothing, stitches each new register into the chain of its
  clock neighbour right after it, and legalizes the new cells alone.
* repair fixes slew, setup and hold with the 1.0 cells locked and held, so
  that it can only add cells and size its own.
* route puts back the 1.0 fill where no new cell stands, fills the rest,
  routes the open nets and brings the clock trunks back to M6 and M7.

The ECO's sign-off configuration has the same limits, a frozen table that
keeps the ports, pins, pin order, outline, clock tree and placement of the
1.0 final layout, and the ECO's own goals: no 1.0 cell moved and at most 400
cells added. The new registers are the only added clock sinks and the swept
cells the only removed ones, and both are listed under the frozen table's
exceptions. In run stop-2, the chains that take new registers are chain 2, 12 and 14 on clk
(724 flops in chain 12, 723 in chains 2 and 14) and chain 16 on ring_clk (250
flops). The record of the ECO is in runs/.

The patched bench keeps the 12 runs, checks ID revision 0x02 and STATUS, and
adds a port monitor to every run: once STREAM_EN = 0 has surely landed, an
input between packets must have tready low and take no beat. The directed
runs gain the pointer_race case, whose tile-pointer writes meet issue reads.
Eight runs go on, after their own test and both resets at their minimum
lengths, with one stop scenario each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run of the patched bench
     - Stop scenario
   * - +test=backpressure +seed=1 +stop=boundary
     - A sweep of the write against a packet, until the next header and the
       tlast beat have fallen before, in and after the landing cycle on both
       inputs, with the landing cycle found from a probe input between
       packets.
   * - +test=backpressure +seed=2 ... +stop=skid
     - Each input held by the engine with its skid entry full while the
       value lands.
   * - +test=backpressure +seed=9 ... +stop=restart
     - The stop during the tuser restart after a core reset.
   * - +test=directed +stop=malformed
     - Packets with tlast early and with tlast missing on both inputs.
   * - +test=directed +seed=3 +backpressure +stop=toggle
     - STREAM_EN = 0 then 1 before the boundary, a second stop, and values
       written back to back.
   * - +test=core_reset +seed=4 +stop=held
     - A stop that cannot complete, with STATUS 0x1 and then 0x2, ended by
       STREAM_EN = 1.
   * - +test=core_reset +seed=10 +stop=core_reset
     - A core reset during a stop, with a beat offered in the first cycle
       after it.
   * - +test=ring_reset +seed=5 +stop=ring_reset
     - A ring reset during a stop, with reads of ID and STATUS waiting at
       the first edge after it.


Release 1.2 recovery
--------------------

Release 1.2 is a new implementation of the release 1.1 function from the
folded RTL, with the same ports, outline, pin order and targets. Its goals come
from the breakdown of the release 1.1 layout in the power recovery record
(runs/, run breakdown-1.1), which splits 108.29 mW on the workload at TT as
follows.

======================================== ========= ==============================
Group                                    mW        Lever
======================================== ========= ==============================
Macros, fixed estimate of the limits     33.0      none
Macros, clock-pin energy and leakage     55.3      clock gate before each pin
Clock network                            4.4       gating, shorter tree
Register clock pins                      7.4       gating of register groups
Registers, data                          2.7       none
Combinational logic                      5.3       inverters, down-sizing
Hold cells                               0.2       scan order
======================================== ========= ==============================

Each macro clock pin draws 1.345 pJ on each edge whether or not the macro is
enabled, and the workload enables the A bitmap and tile pointer RAMs on 2.4% of
cycles, the A value RAMs on 5.0%, the dense B RAMs on 76% and the accumulator
files on about half. Gating the macro clocks can therefore recover up to
30.5 mW, several times the 5.4 mW that the power goal asks for. Standard-cell
leakage at TT is 0.04 mW, so no threshold-voltage swap is planned.

=========================== ================ =====================================
Goal                        Bound            Basis
=========================== ================ =====================================
power_mw                    at most 102.9    5% below release 1.1 on the workload
cell_area_um2               at most 7,836    release 1.1, spare cells included
Hold cells                  at most 1,500    1,729 of 2,961 served scan inputs
Hold cells on scan inputs   at most 100      chains within clock-gate groups
=========================== ================ =====================================

The area goal rests on the inverters behind flops (285 um2 on the 1.1 layout)
and on the hold cells of scan links (about 100 um2), against about 50 to 80 um2
of spare cells and the new clock gates. The power and area goals are in the
sign-off configuration, and ``make hold-report`` checks the two hold-cell
bounds.

On the release layout (run signoff-1.2) the power is 67.47 mW and the cell
area 7,451.1 um2 with the spares, so both goals are met. The hold cells are
1,692, of which 288 serve scan inputs, so both hold-cell bounds are missed. The
power recovery record in runs/ gives each lever's run.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Each macro clock pin passes a clock gate of its own inside the macro wrapper
(22 gates, clock_gate with the kit's ICG and scan_en as test enable, so shift
mode clocks the macros as before). The block's ports, registers, pipeline
timing, scan and reset structure are unchanged, and the C stream is the same
in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Wrapper or unit
     - Rule
     - Why the outputs are unchanged
   * - sram_256x128, sram_abmp, sram_tptr
     - The macro clock is gated by the registered chip enable (ce_q), which
       still drives the macro's own enable.
     - The macro acts on an edge only with its chip enable high, and the
       gate passes exactly those edges. Read data holds in both cases.
   * - rf_acc
     - The write clock is gated by write_enable and the read clock by
       read_enable, both straight from registers of acc_ctrl.
     - Each port acts only on edges where its enable is high.
   * - acc_ctrl, reads
     - A beat raises its bank's read enable only when its half-row is
       written and no beat issued 2 to 5 cycles earlier has the same key
       ({half, C slot, row}). A drain read raises it only for a written
       half-row. The drain grant is unchanged, so a beat still owns its bank.
     - The lanes take bank data only through select 0 or 1, which needs the
       same condition, and the drain sends +0.0 for an unwritten half-row.
   * - acc_ctrl, writes
     - The write of a beat is dropped when a beat with the same key was
       issued 2 to 5 cycles after it (at I+4, the beats at I+2, I+1, I and
       I-1). The written bit is still set at I+4.
     - The younger beat writes the key later, a beat that reads the key
       between the two writes is 2 to 5 cycles younger than it and forwards
       from the pipeline, the drain reads a slot only after the column's
       token has passed I+5, and a core reset clears every written bit.

On the workload (run activity-1) the A bitmap and tile pointer RAMs are
clocked in 503 of 21,212 cycles, the A value RAMs in 1,055, the dense B RAMs in 16,143, and each
register file port in 5,099 (10,639 reads and 9,999 writes per bank before
the rules). The rules also remove every read and write of one register file
address in the same cycle, which the macro model turns into an unknown read.

In layout each gate takes the place of the clock buffer that the macro pin had
before: it hangs on the register tree two levels above the leaf that clocks
most of the macro's input registers, beside the macro's clock pin, and is
sized to ICGx8DC, whose delay and slew into the 25 fF pin are close to those of
the BUFx8 it replaces. The ICGx1 of the RTL would give 230 ps of slew there
(trials of run macrogate-1).

Spare cells
~~~~~~~~~~~

The block carries 38 groups of spare cells for metal-only ECOs, 494 cells in
all. The figures of this section are those of run spare-1, and the group
places are the same in the release layout (run release-1.2). Each group holds eleven gates, one scan flop and one tie cell, all RVT.
Every input of a group is on the tie cell of the group and every output is
open, so the spares switch nothing until an ECO wires them. The groups are
fixed in the rows right after global placement, and legalization moves the
logic off them. Every later stage sees them as fixed cells, so a metal-only
change finds them where this section lists them.

Group content
^^^^^^^^^^^^^

A small ECO most often inverts, gates or selects a signal, so inverters and
two-input gates make up most of a group. The kit has no mux cell, so AO22x1
with one of the group's inverters on the select serves as a two-input mux.
One flop a group covers a new state bit or a retimed stage. The cells are
RVT, the flavour of least leakage that the flow uses, and every master name
ends in ``_ASAP7_75t_R``.

========= ========== ============ ===========================================
Master    Per group  Area (um2)   Use in an ECO
========= ========== ============ ===========================================
INVx2     2          0.117        polarity, the select of the AO22x1 mux
BUFx2     1          0.073        drive, a short delay
NAND2x1   2          0.175        gating, small functions
NOR2x1    2          0.175
AOI22x1   1          0.146        and-or logic in one stage
OAI22x1   1          0.146
XOR2x1    1          0.175        compare, parity
AO22x1    1          0.131        two-input mux
SDFHx1    1          0.365        state bit, pipeline stage
TIELOx1   1          0.044        holds every input of the group low
Group     13         1.545
========= ========== ============ ===========================================

The budget is 1% of the cells. A placed and routed layout has about 49,500
cells, which gives 495 spares, and 38 groups of 13 give 494.

Spread and spacing
^^^^^^^^^^^^^^^^^^

The free standard-cell area, the core outside the macro halos, is
19,601 um2, or 516 um2 a group, which a square grid would cover at a pitch of
22.7 um. The channels between the macros are of uneven width, so the groups
are not on a grid. The placement stage spreads the group centres over the
free area, sampled every 2.16 um. It starts from a farthest-point spread from
the core centre, which gives the count exactly. Ten rounds then move each
centre to the mean of the area nearest to it, and twenty more move each
centre halfway towards the point that shortens the longest distance to its
area. A centre must stand where both rows of its group fit, within half a
sample pitch, and at least 4.32 um outside every macro halo, where the macro
pins take their hold buffers. Where a bus stage strip passes between two
macros, such as x = 68 to 72.5 um beside bank 0, the rows leave no run as
long as a group, so no group stands there.

All distances below are Manhattan, to the middle of a group.

============================================== =================
Distance                                        um
============================================== =================
Nearest group, from every free point            at most 31.6
Nearest group, from 95% of the free area        at most 21.3
Nearest group, on average                       12.2
Nearest other group                             17.3 to 36.7
Nearest other group, on average                 23.7
============================================== =================

At 21.3 um, the wire to a spare adds about 3.7 fF at the flow's 0.173 fF/um,
which costs an INVx2 about 12 ps at SS, or 1% of the clk period. The points
that lie furthest from a group are in the north of the stage 1 strip
(x = 68.4 um, y = 122 um), where only the bus flops stand.

Placement
^^^^^^^^^

Each group fills two rows, about 3.2 um wide. The row of the centre holds
INVx2, NAND2x1, AOI22x1, TIELOx1, SDFHx1 and NOR2x1 in that order, and the
row above holds BUFx2, NAND2x1, OAI22x1, XOR2x1, AO22x1, NOR2x1 and INVx2.
Neighbours in a group are one site apart, and each row keeps one free site to
any tap, end cap, bus flop or other group. Both rows begin and end with a
cell of fewer than five signal pins, so the padding rule asks nothing of the
cells that legalization puts beside a group. The cells stand on legal sites
in the orientation of their row, never under a macro or its halo, and are
fixed (FIXED in the DEF).

The groups go in after global placement and before legalization. Two
builds with the groups fixed before global placement, with and without the
halo clearance, failed in the ingest channel, where the clock trunks could
not be brought back up to M6 and M7. One ended with 14 violations of the
trunk rule, and in the other the ECO stage stopped with 4,423 router
violations. With the groups added after global placement, the routing and
ECO stages left no trunk wire below M6.

A cell is named ``spare_GG_KIND_N``, so ``spare_07_nand2_1`` is the second
NAND2x1 of group 7, and a group's tie net is ``spare_GG_tie``. The names hold
no brackets. The gates and tie cells are marked dont_touch, because the
repair steps of layout otherwise rebuild or remove cells that drive nothing.
The flops are not marked, because the tree builder stops on a dont_touch
flop. Repair left all 38 in place.

Ties and the spare flop's clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every input of a group is on the group's tie net, 29 pins within about
3 um driven by one TIELOx1. CLK, D, SE and SI of the flop are on the same
net, so the flop's clock is held low until an ECO needs it. This is safe for
the clock tree and for sign-off for these reasons.

* The flop is no sink of clk or ring_clk, so the tree builder neither buffers
  nor balances it, and the trees carry no load for the spares.
* With CLK low the master latch follows D, which is low, and the slave holds,
  so QN never switches. QN is open, so its power-up value reaches nothing.
* No path starts or ends at the flop, because its data input is constant and
  its output drives nothing, so it adds no timing check and no crossing.
* SE and SI are low, so the flop is in no scan chain. The chain stitching and
  the floorplan check pass over every cell whose name starts with
  ``spare_``.

The setup report of the placement stage lists the 38 spare clock pins as
unclocked, which is expected. Sign-off's clocks and constrained checks pass
with them, and so do both equivalence checks and the scan shift simulations,
because the spares drive nothing.

The tie net of each group is longer in pins than the repair steps aim for,
and they report the 38 tie cells and leave them as they are, because the
cells are dont_touch.

Using a spare in an ECO
^^^^^^^^^^^^^^^^^^^^^^^

The first use is release 1.3: a stop of the stream inputs that completes in
ordinary traffic (Interface specification, Stopping the inputs), made as a
metal-only ECO on these groups (Release 1.3 ECO).

You take the inputs that the change needs off the tie net, connect them and
the output to the new nets, and route the changed nets. The base layers do
not change. For the flop, you move CLK from the tie net to the clk leaf net
nearest to the group (the tree report lists the leaf buffers) and connect SE
to scan_en. Then you either stitch SI and QN into the chain that passes
nearest and update the chain table, or leave SI tied and the flop outside
scan, which loses its coverage. Time the result at both corners, since the
new sink adds a load to its leaf net. The ECO writes the pins that it has
connected, and the spare check of the ECO layout takes that list, so the
spare table of the placement stage stays as it is.

Where they stand
^^^^^^^^^^^^^^^^

Each group holds 13 cells. The corners are those of the box around both
rows of the group.

===== ====== ======================== ========================
Group Zone   Lower left x, y (um)     Upper right x, y (um)
===== ====== ======================== ========================
0     middle 75.114, 7.560            78.300, 8.100
1     middle 120.474, 7.560           123.660, 8.100
2     east   150.714, 9.720           153.900, 10.260
3     east   196.074, 11.880          199.260, 12.420
4     west   42.714, 14.040           45.900, 14.580
5     east   174.474, 18.360          177.660, 18.900
6     middle 94.554, 20.520           97.740, 21.060
7     east   144.234, 33.480          147.420, 34.020
8     east   198.234, 35.640          201.420, 36.180
9     west   42.714, 37.800           45.900, 38.340
10    middle 116.154, 42.120          119.340, 42.660
11    east   170.154, 48.600          173.340, 49.140
12    middle 88.074, 50.760           91.260, 51.300
13    west   66.312, 55.080           69.498, 55.620
14    west   8.154, 61.560            11.340, 62.100
15    west   27.594, 61.560           30.780, 62.100
16    east   144.234, 61.560          147.420, 62.100
17    east   198.234, 61.560          201.420, 62.100
18    west   48.870, 65.880           52.380, 66.420
19    middle 103.194, 70.200          106.380, 70.740
20    east   172.314, 78.840          175.500, 79.380
21    middle 118.314, 81.000          121.500, 81.540
22    west   31.914, 85.320           35.100, 85.860
23    middle 88.074, 91.800           91.260, 92.340
24    middle 118.314, 98.280          121.500, 98.820
25    west   34.074, 100.440          37.260, 100.980
26    east   176.634, 100.440         179.820, 100.980
27    middle 88.074, 111.240          91.260, 111.780
28    west   31.914, 117.720          35.100, 118.260
29    middle 118.314, 117.720         121.500, 118.260
30    east   174.474, 124.200         177.660, 124.740
31    middle 88.074, 132.840          91.260, 133.380
32    west   34.074, 135.000          37.260, 135.540
33    middle 118.314, 135.000         121.500, 135.540
34    east   174.474, 147.960         177.660, 148.500
35    middle 88.074, 150.120          91.260, 150.660
36    west   31.914, 152.280          35.100, 152.820
37    middle 118.314, 152.280         121.500, 152.820
===== ====== ======================== ========================

The west zone holds 11 groups, the middle zone 15 and the east zone 12. The
placement stage writes this table to ``reports/spare_groups.rpt`` and every
cell with its place to ``spares.tsv`` in the flow's build folder.

Cost
^^^^

==================================== ================================
Item                                 Spares
==================================== ================================
Cells                                494, 1.0% of 49,996 placed cells
Area                                 58.7 um2, 0.74% of 7,969.2 um2
Leakage at TT                        55.9 nW, 0.14% of 41.4 uW
==================================== ================================

The cell count and area are those that sign-off reports for the routed
layout, spares included. The leakage is the timer's at the typical corner
with the tied input states, against that of all standard cells. The spares
count towards the cell area of the release goals.

The table below compares two builds of the same sources (run spare-1), without and with
the spares. The spares moved the hold repair and the clock tree by a few
cells and picoseconds, and every target of ``make check-targets`` still
passes.

================================= =============== ===============
Figure                            Without spares  With spares
================================= =============== ===============
Cells (no fill, decap or tap)     49,223          49,431
Cell area (um2)                   7,872.3         7,944.5
Hold cells                        2,762           2,719
Setup WNS at SS (ps)              23.8            25.6
Worst hold at FF (ps)             6.2             6.2
Clock skew at SS (ps)             41.9            43.2
Insertion delay at SS (ps)        275.0           276.9
Routed wire length (um)           506,494         499,847
Trunk wires below M6 to clear     3               0
================================= =============== ===============

Checks
^^^^^^

``make check-spares`` reads the routed DEF and compares every spare with the
table of the placement stage: master, place, orientation and fixed status,
every input on its group's tie net, every output open, the supply pins on
VDD and VSS, and no cell under a macro halo. It also writes the cost above to
``reports/spare_cost.rpt``. It ends with exit 1 on any difference, on a
missing input and on a layout without spares. The rule reports of
``make check-rules`` cover the padding beside the groups. Sign-off's
placement, routing, structure and LVS checks pass with the spares in the
layout, and the structure check needs no entry for them in the sign-off
configuration.

Release 1.3 ECO
---------------

Release 1.3 makes a stop of the inputs complete in ordinary traffic
(Interface specification, Stopping the inputs). It is a metal-only change of
the release 1.2 layout: 26 of the 494 spare cells are connected (run metal-8, judged by signoff-1.3), and only
wires and vias change. The RTL change is the patch
``eco/patches/10-stream-stop-rtl.patch``, which ``make eco-sources`` applies
to a copy of the sources, so that rtl/ keeps building release 1.2.

What the change needs
~~~~~~~~~~~~~~~~~~~~~

The patched copy is synthesized with the same script, and an equivalence run
of the two synthesized netlists (``make eco-plan``) names the points that
differ: the next state of the tready register of each input, and a new
register, the flag that holds A closed for good. The two STATUS bits of the
snapshot register change with it, since they now read that flag. Each new
function is written on nets of the release 1.2 database, so that the spares
need no other change of the start layout.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Register input
     - New function
     - Nets of the start layout used
   * - A tready register, D
     - old D, or one more A packet: a B header waits, the A input holds no
       beat, tready was low, no row has just finished, no reset, landed
     - old D, B header and state, column offer, A held-beat flag, row
       finished, reset and landed
   * - B tready register, D
     - old D, or one more B packet: a column is offered, the B input holds
       no beat, tready was low, no reset, landed
     - old D, column offer, B held-beat flag, reset and landed
   * - A closed for good, D (new)
     - core reset, or STREAM_EN = 0 and the flag set, or both inputs closed
       with no beat held by B
     - STREAM_EN, both closed flags, B held-beat flag, core reset
   * - STATUS A_CLOSED, D
     - the flag while STREAM_EN = 0
     - STREAM_EN
   * - STATUS B_CLOSED, D
     - the flag, B closed, no beat held by A, no row just finished, no
       column offered
     - B closed, A held-beat flag, row finished, column offer

The netlist of the change, ``eco/patches/10-stream-stop.gates``, maps these
functions onto the spare types. It names each gate, its type and its pins,
where a pin takes a new net, a net of the start database or the net on a
start cell's pin, and it lists the four register inputs that move to new
nets. Two of the nets that the change reads lie on the path into the B skid
clock gate, the B held-beat flag and the column offer, so the change takes
them through buffers of its own at their drivers, and the column offer takes
a second buffer on its way south to the STATUS logic. The two closed flags are
read after their last inverters, which stand in the south.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Logic
     - Type
     - Cells
     - Groups used
   * - Buffers of the B flag and the column offer
     - BUFx2
     - 3
     - 24, 29, 31
   * - B header waiting, one more A packet
     - NAND2x1, NOR2x1
     - 7
     - 23, 24, 25, 33
   * - One more B packet
     - NAND2x1, NOR2x1
     - 3
     - 29
   * - OR into both tready registers
     - AO22x1
     - 2
     - 25, 33
   * - A closed for good
     - NAND2x1, NOR2x1, OAI22x1, SDFHx1
     - 5
     - 7, 10, 16
   * - STATUS bits
     - NOR2x1, NAND2x1, INVx2
     - 6
     - 2, 7, 10, 13

In all, 8 NAND2x1, 10 NOR2x1, 1 INVx2, 3 BUFx2, 2 AO22x1, 1 OAI22x1 and 1
SDFHx1 in 11 of the 38 groups, and 468 spares stay free. The AOI22x1 and
XOR2x1 cells are not needed. The stage
takes, for each gate, the nearest free spare of its type to the drivers that
it reads and to the register inputs that it drives. The gates that meet the
flag from the north stand by the STATUS registers, which the netlist states
with an anchor, and so do the last gates of B_CLOSED, where the B-closed flag
arrives last, and the buffer and the header gate by the drivers that they
read. The farthest spare lies 25.0 um from its anchor, about the 23.7 um
between neighbouring groups.

The spare flop takes its clock from ``clknet_leaf_175_clk``, the leaf of the
nearest register on the clk tree, its scan enable from that register, and
joins chain 15 right after it, so chain 15 grows from 722 to 723 flops and
scan stays full. The chain table of the ECO layout records the new order.

Nets routed again
~~~~~~~~~~~~~~~~~

A net is routed again when its pins change. That gives 26 new nets, one for
each spare output, and 29 nets of the start layout: 11 nets that the gates
read, the four old register inputs (all four are read by the new gates as
well), the tie nets of the 11 groups, and the clock leaf, the scan enable and
the scan link of the flop. The ECO's sign-off configuration takes the sum,
55, as its bound on rerouted nets, next to no cell added, removed or moved.

The router cleans the patches of every net that it loads and lets other wires
move aside, and a first route of the ECO changed 7,852 nets that way and broke
the slew limit on a neighbour by 4 ps. The routing stage therefore reads the
rewired layout from its DEF, holds every other net as special wiring with its
own shapes, and routes the 55 nets alone. ``scripts/def_splice.py`` then puts
their new wiring into the rewired DEF, so that every other net keeps its
wiring byte for byte.

Stages
~~~~~~

``make eco-layout`` runs three stages on the start database, with the netlist
of the change as their input.

* spares connects the chosen spares, moves the register inputs, clocks and
  stitches the flop, writes the used pins, the chain table and the list of
  touched nets, and routes the touched nets globally.
* spare_route holds every other net and routes the touched ones in detail.
* spare_final splices the routed nets into the DEF, saves the database and the
  netlist, and times the extracted layout.

``make eco-check-spares`` compares every spare with the placement table of
release 1.2, as ``make check-spares`` does, but takes the pins that the ECO
lists as connected, and still wants every other input of a used spare on its
tie net.

Release 1.4 speed grade
-----------------------

Release 1.4 is the release 1.3 function laid out again at a core clock of
1,000 ps at SS. The two stop patches of release 1.3 are folded into rtl/ and
tb/, which now equal the patched copy byte for byte, and the patches leave
eco/. Every other figure of the specification is unchanged, and so are the
floorplan, the macro positions, the pins and the spare-cell groups of release
1.2. The timing budget that decided this is in runs/speed-grade.rst.

Stage budget
~~~~~~~~~~~~

================================== ========
Item                               ps
================================== ========
Period                             1,000
Setup uncertainty                  -33
Clock skew                         -80
Clock derate                       about -30
Setup time                         -32
Left before derate                 825
After 5% data derate (/1.05)       786
Clock to QN                        about -100
Logic per stage                    about 690
================================== ========

Synthesis still raises the uncertainty by 110 ps while it builds the netlist,
so each stage is mapped for about 690 ps of logic. The port budgets that are
fixed in picoseconds leave less inside the block.

=================== ======= ====================================================
Interface           Outside Inside at 1,000 ps
=================== ======= ====================================================
A and B inputs      500 ps  467 ps to the first register
C output            445 ps  522 ps from the output register to the pin
m_axis_c_tready     445 ps  522 ps to the load enables of the output register
Reduction bus       610 ps  357 ps for the segment at each edge
Ring ports          5 ns    5 ns
Scan ports (shift)  5 ns    5 ns
=================== ======= ====================================================

Levers
~~~~~~

The release 1.3 layout misses 1 GHz by 86.9 ps on 263 endpoints (run budget-1.3), with cells
taking 92 to 97% of every failing path and wires under 7 ps. The folded RTL,
synthesized and placed at 1,000 ps, meets the clock by 44.5 ps (run budget-place) before the
tree. The plan therefore keeps the RTL and the floorplan and relies on the
flow's own repairs, in this order:

* Synthesis maps for the 1,000 ps stage with all three thresholds.
* Placement, the clock tree stage and the routing stage size the cells of
  failing paths and choose their threshold. The repairs also give cells back
  to a slower threshold where a path has room.
* The clock tree is built as in release 1.2 and judged by its skew on the
  worst paths. A lane path launched two buffer levels below its capture gate
  showed 48 ps of skew in release 1.3.

No macro moves, because no path into or out of a macro comes within 100 ps of
failing in either budget run, and no RTL stage is added.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells enter at synthesis, which maps with LVT, RVT and SLVT at SS and
stops above 28% SLVT, and at each repair of the layout stages. They stand on
the lane multipliers and adders, the accumulator forwarding select and the
ingest counters, which are the classes of the budget. In run speed-2 the share was 11.1% of
the synthesized cells, 8.0% after placement and 7.6% after the clock tree, and
``make check-targets`` holds the final layout to 28% (8.0% in run speed-2).

Spare cells and hold
~~~~~~~~~~~~~~~~~~~~

The 494 spare cells are placed again in 38 fixed groups, as in release 1.2,
so that release 1.4 can take a metal-only change. The hold cells are held to
release 1.2's bounds of 1,500 and 100 on scan inputs. At 1 GHz the first
layout (run speed-2) held 1,180 hold cells, 197 of them on scan inputs, most
on links between clock branches that part just below the root, which the
stitch after global placement cannot know.

A restitch of the ungated flops by clock leaf after the tree (commit 8bdf6d6)
met both bounds, with 970 hold cells and 29 on scan inputs, but every build
with it kept less setup than the goal: +25.3 ps at sign-off (runs restitch-3 and
timing-1ghz-2), against 30 ps.
Three repairs of that setup failed the routing: sizing in the final stage and
threshold swaps in the final stage each left 2,000 to 2,600 M1 violations that
the router could not close, and a 45 ps setup margin on the global routes
failed the final stage. The release layout therefore keeps the stitch after
global placement, and misses the bound on scan inputs with 197 cells (total
1,180, within its bound). runs/speed-grade.rst gives the runs.

Compact derivative
------------------

Release 1.5 lays the release 1.4 engine out again in an outline about 18%
smaller, so that the chip's next member can give each engine a smaller tile.
The RTL, the function, the clocks, modes, corners, OCV, uncertainty and port
budgets, the pin edges and the pin order are release 1.4's. The outline, the
floorplan, the pin positions, the power grid and the layout change. The
standard outline of release 1.4 keeps building from the same scripts, because
the outline is one setting of the flow (``OUTLINE=compact`` or
``OUTLINE=standard``, default standard), with a build folder and a sign-off
configuration for each.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The compact outline keeps the ratio of 1.3:1, the core margin of 2.16 um and
the grids of the standard one.

============ ==================== ============ ===================================
Outline      Width x height (um)  Area (um2)   Rows and sites
============ ==================== ============ ===================================
Die          190.944 x 146.880    28,046.3     442 x 0.432 um by 68 x 2.16 um
Core         186.624 x 142.560    26,605.1     528 rows of 0.27 um, 3,456 sites
============ ==================== ============ ===================================

Counted the plan's way on the release 1.4 synthesized netlist with scan
(standard cells 5,863.9 um2, scan flops 860.8 um2 more, macros 9,796.2 um2),
the start area of 16,520.9 um2 fills 62.1% of the core (floorplan report of run
compact-place). The release 1.0 start
area of 16,873.1 um2 would fill 63.4%. Computed from the macro table below, the
macros and their halos take 12,848.6 um2 of the core, which leaves 13,756.5 um2 for standard cells
(19,615.9 um2 in the standard outline). The start cells fill 48.9% of it, and
release 1.4's final cell area of 7,488.7 um2 (run signoff-1.4) would fill
54.4%, against 38.2% in the standard outline.

============ ============================ ============================
Zone         Free rows, standard (um2)    Free rows, compact (um2)
============ ============================ ============================
West         4,570.6                      2,681.3
Strip 1      n/a                          757.6
Middle       6,606.7                      4,548.4
Strip 2      n/a                          906.0
East         6,799.3                      4,863.2
============ ============================ ============================

The west zone loses most, since the A macros keep their size. In the release
1.4 layout the cells west of the first strip take 2,027.7 um2, the middle
3,209.7 um2 and the east 2,251.3 um2 (the final database of run signoff-1.4,
counted without fill, decap and taps). In the compact outline the ingest and issue logic
therefore spreads across the first strip into the middle zone, and the lanes
toward the east zone, where the rows are least full. Placement runs at the
density of release 1.4 (0.62), which the whole core allows.

Macro positions
~~~~~~~~~~~~~~~

The strips stand at one third and two thirds of the new width (x = 63.648 and
127.296 um). Macros keep 4.32 um (halo and clearance) from a strip, so the west
and east zones are 57.168 um wide and the middle zone 55.008 um. Positions are
rounded as in release 1.0 (0.432 um in x, 2.16 um in y) and then moved by less
than one M5 pitch onto the routing grid of their pins.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 14 14 32

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
     - Upper right (um)
     - Where and why
   * - u_aval_ram_0
     - fakeram_256x128
     - MY
     - 2.160, 60.480
     - 18.880, 144.480
     - A values, north-west under the A pins, pins east into the ingest channel
   * - u_aval_ram_1
     - fakeram_256x128
     - R0
     - 42.768, 60.480
     - 59.488, 144.480
     - A values, facing u_aval_ram_0 across the ingest channel
   * - u_abmp_ram
     - fakeram7_64x256
     - MY
     - 2.160, 2.160
     - 35.410, 48.960
     - A bitmaps, south-west below the A values, pins east into the pointer channel
   * - u_tptr_ram
     - fakeram7_256x34
     - R0
     - 50.544, 2.160
     - 59.474, 44.160
     - tile pointers, beside the scheduler and the issue logic at the first strip
   * - u_acc_rf_0_0
     - fakeregfile_128x64
     - MY
     - 67.824, 110.160
     - 76.184, 143.760
     - north tier, lane pair 0, bank 0
   * - u_acc_rf_1_0
     - fakeregfile_128x64
     - R0
     - 85.968, 110.160
     - 94.328, 143.760
     - north tier, lane pair 0, bank 1
   * - u_acc_rf_0_1
     - fakeregfile_128x64
     - MY
     - 96.336, 110.160
     - 104.696, 143.760
     - north tier, lane pair 1, bank 0
   * - u_acc_rf_1_1
     - fakeregfile_128x64
     - R0
     - 114.480, 110.160
     - 122.840, 143.760
     - north tier, lane pair 1, bank 1
   * - u_acc_rf_0_2
     - fakeregfile_128x64
     - MY
     - 67.824, 15.120
     - 76.184, 48.720
     - south tier, lane pair 2, bank 0
   * - u_acc_rf_1_2
     - fakeregfile_128x64
     - R0
     - 85.968, 15.120
     - 94.328, 48.720
     - south tier, lane pair 2, bank 1
   * - u_acc_rf_0_3
     - fakeregfile_128x64
     - MY
     - 96.336, 15.120
     - 104.696, 48.720
     - south tier, lane pair 3, bank 0
   * - u_acc_rf_1_3
     - fakeregfile_128x64
     - R0
     - 114.480, 15.120
     - 122.840, 48.720
     - south tier, lane pair 3, bank 1
   * - u_bden_ram_0
     - fakeram_256x128
     - MY
     - 131.760, 60.480
     - 148.480, 144.480
     - dense B, north-east under the B pins, pins east into the expansion channel
   * - u_bden_ram_1
     - fakeram_256x128
     - R0
     - 171.936, 60.480
     - 188.656, 144.480
     - dense B, facing u_bden_ram_0 across the expansion channel

The positions above are computed from the rule. The floorplan's own, after the
move onto the pin grid, differ by up to 24 nm, and the rounding to 0.432 um
leaves the macros beside the first strip 4.17 to 4.20 um from it instead of
4.32 um (review row C15-9). The rows between their halos and the strip are
4.03 um long, with a tap at each end, and hold the stage flops.

In release 1.4 each accumulator bank is a column of four register files, 4 x
33.6 um with three halos between them and 13 um of drain space below. With two
halos between neighbours that column is 147.4 um tall and does not fit the
142.56 um core. Flush with halos overlapping it would fit by 1.7 um, but then
it is a wall across the whole height of the middle zone, with no drain space
and no channel. The compact floorplan instead puts the eight register files in
two tiers. Lane pair m uses macro m of both banks (columns 8h + 2m and
8h + 2m + 1 of bank h), so macro m of bank 0 and macro m of bank 1 face each
other across a pin channel, as the two columns faced each other across the
lane channel in release 1.4. Pairs 0 and 1 form the north tier, pairs 2 and 3
the south tier, and the two pairs of a tier stand back to back, one halo
apart. The lanes and the accumulator control fill the band of 61.4 um between
the tiers, and the drain keeps 12.96 um below the south tier above the C pins.

The channel at each macro edge, with the halos of 2.16 um inside it:

================================== ======== ========= ===============================================
Channel                            Width    Rows      Pin edges that face it
================================== ======== ========= ===============================================
Ingest (A values)                  23.9 um  19.6 um   2 x 128 data and address pins of the A values
Between A values and A bitmaps     11.5 um  7.2 um    none, vertical wiring of the west column
Pointer (A bitmaps, tile pointers) 15.1 um  10.8 um   bitmap and pointer pins
Accumulator pair (four)            9.7 um   5.4 um    two register files, 2 x 212 pins with supply
Between back-to-back pairs         2.2 um   none      none
Lane band                          61.4 um  57.1 um   the north and south ends of the pair channels
Drain                              13.0 um  10.8 um   none, C output registers above the C pins
Expansion (dense B)                23.5 um  19.1 um   2 x 128 data and address pins of the dense B
================================== ======== ========= ===============================================

A pair channel keeps 100 sites of rows, enough for the read and write
registers of its two register files (each macro input comes straight from a
register and each output goes straight into one) and their hold buffers, with
the one-site padding of masters with five or more pins. Each M4 pin is reached
from the first M5 track outside the macro, inside the halo, which holds 45 M5
tracks. M6 and M7 pass over the register files, which block M1 to M4 only, so
the reserved M6 and M7 tracks (every fourth) run unbroken over every channel
and macro, as in release 1.4. In a pair channel 38 of the 151 M7 tracks are
reserved. The lane logic that does not fit a pair channel stands in the lane
band at its mouth, within about 35 um of both of its macros.

Reduction bus
~~~~~~~~~~~~~

The two bus stages stand in strips at x = 63.648 and 127.296 um, each flop in
the placement row of its bit, so the three segments are each 63.6 um long
(70.3 um in release 1.4). The 512 bits take 512 of the 528 rows, so bit n sits
in row floor((n + 0.5) x 528 / 512), about 0.278 um apart. The west and east
pins of a bit sit on the free M6 track nearest the centre of that row, at the
same height, so abutted engines connect straight across, as in release 1.0.

Pins
~~~~

The pins stay on their edges, in the release 1.0 order and on the same
layers, with the shapes of release 1.0. Their positions follow the same
spreading rule at the new width and height. The groups below are the ones that
``make check-pins OUTLINE=compact`` checks, from the same table.

.. csv-table::
   :file: pin_groups_compact.csv
   :header-rows: 1

Pitches are the mean spacing. Each pin sits on the M5 track (0.048 um) or the
free M6 track nearest its place, so the spacing of neighbours varies by one
track. The 512-bit bus is at about 0.28 um a pin on each side edge (0.31 um in
release 1.4), which leaves three or four M6 tracks per pin, one of them
reserved at times.

Power grid
~~~~~~~~~~

The grid keeps the layers, widths and pitches of release 1.4: rails on M1 and
M2, VDD and VSS straps on M5 every 2.56 um, bundles of two M8 straps every
5.12 um and 1.6 um M9 straps every 10.24 um, offsets counted from the core
edge. On the compact core that gives 73 M5 strap pairs, 28 M8 bundles and 18
VDD and 19 VSS M9 straps (81, 31, 20 and 21 in release 1.4). The M8 bundles are what feed
the register files, through single-cut risers: every register file stays
crossed by six bundles (33.6 um / 5.12 um), as in release 1.4, and every M5
strap pair crosses a register file at most 2.56 um from its edge, so each file
sees three strap pairs. The A and B SRAMs are crossed by 16 bundles.

The drop in release 1.4 was 0.80% (run power-1ghz-1). The block is fed over
its M9 straps at the same pitches, so the paths are as long as before, and the
drop follows the power density: the same 61 mW over 18% less area gives about
0.80% x 1.22 = 1.0% for an even load, well inside the 3% limit. The power-grid
analyzer of the review (run review-1.5) put the compact layout below the
standard one, with the stream input registers as the worst places. Sign-off's
IR check on the compact layout gives the figure.

Timing by path class
~~~~~~~~~~~~~~~~~~~~

Wires took under 7 ps of any failing path in release 1.3's budget at 1 GHz,
and lengths scale with the outline's side (0.91). The change is expected
mostly where the density rises.

===================================== =========================== =====================================================
Class                                 Release 1.4 (budget-route)  Expected in the compact outline
===================================== =========================== =====================================================
Lane multiply and FP32 add            +39.6 ps                    within 5 ps, cell-bound, lanes in the band between
                                                                  the tiers
Reduction bus                         +44.1 ps                    2 to 3 ps better, segments 63.6 um instead of 70.3 um
Ingest                                +44.9 ps                    5 to 15 ps worse, west zone rows 41% fewer, logic
                                                                  spread across the first strip
Accumulator forwarding                +46.2 ps                    up to 5 ps worse, select fans out to lanes now
                                                                  placed around two tiers
Ports                                 +52.4 ps                    within 5 ps, pins 0.355 um apart instead of 0.39 um
Scheduler                             +86.7 ps                    within 10 ps
Macro access                          over 100 ps                 the drain reads the north tier about 95 um from the
                                                                  C registers, 15 to 25 ps more wire, still over
                                                                  100 ps
===================================== =========================== =====================================================

Each idea is judged at placement or global route with ``make timing-budget``
by these classes, and the layout is routed in detail only with no overflow and
setup within 20 ps of the goal. At placement (run compact-place) the classes
read lane +40.7 ps, accumulator forwarding +70.8 ps, scheduler +53.8 ps,
ingest +31.8 ps and ports +60.5 ps, against +44.5 ps worst in release 1.4.
Ingest lost 25 ps, more than expected, and the scheduler gained.

Scan stitch and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact outline stitches the ungated scan flops again by clock leaf in the
clock tree stage from its first layout (setting ``scan_restitch_by_leaf``),
and the scan inputs get the delay cell at the port that the stream inputs
have. In release 1.4 this met both hold-cell bounds (970 and 29, bounds 1,500
and 100) and cost about 24 ps of setup through repair and routing of a
different placement (+49.6 ps against +25.3 ps at sign-off). The compact layout
is therefore judged at global route with the restitch in place, and goes to
detailed routing only with at least +20 ps of setup after the repair there.
Release 1.4 had +26.8 ps at that point and +49.6 ps at sign-off. The standard outline keeps release 1.4's
stitch after global placement, so that it gives release 1.4's layout.

Layout of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair on the global routes stops at zero slack. In the first compact
layout (run compact-1) it left +4.8 ps from -3.5 ps, where the standard
outline reaches +26.8 ps from -4.0 ps (run outline-1), and the routed layout kept +8.3 ps on
the flow's extraction, with 46.6 ps of clock skew against the worst lane path
(``make timing-budget`` on the routed layout, run budget-c1).
The compact outline therefore repairs setup to a 25 ps margin in the tree and
routing stages (setting ``setup_repair_options``), which took the tree stage to
+49.8 ps and the routed layout to +49.7 ps (run compact-3). The cell move of
the standard layout's final stage is a setting of that outline, since it left
three M1 opens in the compact one (run compact-2).

The spare groups keep 6.48 um between centres (review row C15-1). In the
compact layout (run compact-9) every free point lies within 46.1 um of a group,
95% of it within 26.7 um and 12.9 um on average, and the nearest other group
is 6.5 to 41.0 um away. The far points are the north ends of the pair
channels, where no group fits beside the macro halos.

Routing stage
~~~~~~~~~~~~~

The routing stage now ends with no router violation in both outlines. Its
last router call, which routes back the nets taken up for the clock trunks,
stopped after three rounds with 3,283 violations in release 1.4 (2,557 M1
spacing and 712 M1 corner spacing): short M1 patches at cell pins left by its
closing pass, real geometry that a check of the saved database also found
(run routeclean-1). The final stage's first call started from them and
cleared them, so the final layout was clean and the routing stage's was not.
A second call over the full layer range, made only where the router's
violation markers remain, now clears them in the routing stage, and the final
stage's call gets the same treatment. The final stage owes nothing to the
routing stage any more. The change moves 388 of 51,949 nets of the standard
layout, which therefore has its own sign-off run (signoff-std).

No threshold swap was needed on the compact routed database, so the router
failure after the swap of run speed-5 was not traced.

Hold cells
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 10 34

   * - Run
     - Layout
     - Hold cells
     - On scan inputs
     - Result
   * - compact-3
     - stitch after global placement
     - 1,478
     - about 211
     - counted by the review, not by make hold-report
   * - compact-4
     - restitch by leaf
     - 1,224
     - 21
     - final hold -1.1 ps at FF, one trunk wire left below M6
   * - compact-6, compact-10, compact-11
     - restitch, routing fix, spare spacing
     - 2,299
     - 53
     - the release layout (compact-11)
   * - compact-7
     - stitch after global placement on that placement
     - n/a
     - n/a
     - routing stage stopped at hold -8.0 ps after the global-route repair
   * - compact-8
     - delay cell at the C and scan output ports
     - n/a
     - n/a
     - final stage stopped on 71 slew misses at the delay cells (373 ps against 320 ps)

The restitch meets the bound on scan inputs (53 against 100), but the total
of 2,299 misses the bound of 1,500. Of these, 810 serve paths to output ports
(802 to m_axis_c and rbus_out in func mode, 8 to scan_out in shift mode),
710 the inputs of the A and B SRAMs, 387 the register files and 335 paths
between registers. The same flow on the earlier placement of run compact-4
needed 1,224, so most of the rise comes with the new placement of the spare
groups and the clock tree built on it. The output-port cells come from clock
skew against the port budget's reference (run porthold-1): the C output
registers and the second bus stage are clocked about 117 to 122 ps after the
clock pin at FF, while the register nearest the mean arrival, from which the
port budgets count, is clocked at 180 ps (standard layout: 134 to 140 ps
against 156 ps). Delaying those registers' clocks would move most of the
cells onto their inputs, whose hold slack is +28 ps at the median for the C
registers, and would leave the total above the bound. The goal stays open
with its best releasable figure.

13-macro derivative
-------------------

Release 1.6 is the compact engine of release 1.5 with two memories changed, so
that a chip whose memory test puts one collar on every macro instance needs
fewer of them. The A values move from two fakeram_256x128 into one
fakeram7_256x256, and the tile pointers from the fakeram7_256x34 into the
fakeram7_256x32, which holds the 24 bits that are used. Function, cycle
behaviour, clocks, modes, corners, port budgets, outline and every pin are
those of release 1.5, so the chip's compact slot takes either release.

Memories
~~~~~~~~

============== ============================ ==================== =============== ========== =========
Role           Instance                     Master               Size (um)       Area (um2) Count
============== ============================ ==================== =============== ========== =========
A values       u_aval_ram                   fakeram7_256x256     33.25 x 84.0    2,793.0    1
A bitmaps      u_abmp_ram                   fakeram7_64x256      33.25 x 46.8    1,556.1    1
Tile pointers  u_tptr_ram                   fakeram7_256x32      8.36 x 42.0     351.1      1
Dense B        u_bden_ram_0, u_bden_ram_1   fakeram_256x128      16.72 x 84.0    1,404.5    2
Accumulators   u_acc_ctrl.u_acc_rf_N_M      fakeregfile_128x64   8.36 x 33.6     280.9      8
============== ============================ ==================== =============== ========== =========

The 13 macros take 9,756.3 um2 against 9,796.2 um2 in release 1.5. The
kit's views give the two new masters the timing of the others: 218 ps from
clock to read data, and 50 ps of setup and hold on every input.

The derivative is the build setting ``OUTLINE=13macro``. Its design file,
``design_13macro.json``, is written from ``design.json`` by
``scripts/derivative_design.py`` and differs in three entries: the file list
reads ``rtl/mem13/sram_tptr.sv`` instead of ``rtl/sram_tptr.sv`` and adds
``rtl/mem13/sram_aval.sv``, the define ``SPGEMM_AVAL_ONE_MACRO`` selects the
single A value wrapper in the top level, and the macro list names the new
masters. The wrapper ``sram_aval`` registers the request and gates the macro
clock as ``sram_256x128`` does, for the whole 256-bit line. The tile pointer
wrapper keeps its ports, stores bits 31:0 and returns 0 in bits 33:32, which
ingest A never sets (bits 33:24 are 0 in every pointer it writes). The
14-macro build reads neither file nor the define, so releases 1.4 and 1.5
synthesize as before. The project's models of the new masters,
``macros/fakeram7_256x256.sv`` and ``macros/fakeram7_256x32.sv``, keep the
rules of the other four: a write overwrites the word, the memory is unknown
at start, the read data holds between reads, and a write cycle leaves the
read data unchanged.

Macro positions
~~~~~~~~~~~~~~~

Every macro but the A value one keeps its release 1.5 position. The
floorplan script finds the A value macros by instance name, so one macro or a
pair is placed by the same stage.

The fakeram7_256x256 stands at the north end of the west zone, against the
core's west edge, turned MY so that its pins face east. Ingest A writes it
from the A pins above it, and the issue stage reads it into two 256-bit line
buffers that feed the lanes in the middle zone, so both its writer and its
reader lie east of the pin edge. Its 523 signal pins sit every 0.144 um
(every third M4 track) along 83.7 um of one edge, twice the density of a
fakeram_256x128 edge (0.288 um). In release 1.5 the pair's 532 signal pins
faced each other across a channel of 19.4 um of rows. The derivative turns
its 522 to one edge, and the rows east of its halo run 21.8 um
to the zone's edge and on into the first strip, because the second macro's
halo is gone. That gives about 400 um2 more rows beside the A values, where
the 256 write-data registers and the 512 line-buffer registers stand.

Each pin is left along its own M4 track through the 2.16 um halo to an M5
track, and M4 carries no other wire there, so one M4 track in three carries a
pin. The halo holds 34 free M5 tracks beside an M5 strap pair, and the first
strap pair in the rows cuts 175 of the escape tracks with its via stacks, so
those nets turn onto M5 within 1.4 um (review row M16-1). The reserved M6 and
M7 tracks lie above the escapes and do not cut them. The registers at the
edge are padded one site on each side like every cell with five or more
signal pins, so their pins stay reachable from M2 and M3. The A bitmap macro
of release 1.5 already has the same width, position, orientation and strap
positions with 521 pins on every M4 track, and it routed with no violation
(run compact-11, review row M16-1).

The fakeram7_256x32 keeps the place of the fakeram7_256x34 at the east end of
the pointer channel, pins turned west towards the A bitmaps and the
scheduler, and it is 0.57 um narrower. The floorplan check holds each
derivative's macro masters, count, halos, orientation and pin grid.

Counted the plan's way on the derivative's synthesized netlist with scan
(standard cells 5,840.5 um2, scan flops 859.8 um2 more, macros 9,756.3 um2),
the start area of 16,456.7 um2 fills 61.9% of the core (floorplan report of
run 13macro-1), against 62.1% for release 1.5's netlist (run compact-place)
and the window of 61.4 to 65.4% that the checks hold.

The reduction-bus inputs whose rows cross the A value band had their port
delay cells in release 1.5 where the fakeram7_256x256 and its halo now stand,
303 of them (review row M16-8, counted on run compact-11). These cells move
east of the halo, so those ports drive about
37.6 um of M6 instead of about 21 um, and the bus input class is read at
placement with the port class (review row M16-8).

Power grid
~~~~~~~~~~

The grid is release 1.5's. Its M5 strap pairs every 2.56 um cross the
33.25 um macro about 13 times, as many as crossed the two 16.72 um macros
together, and the macro's M4 rails join each of them. The locked limits give
the fakeram7_256x256 8 mW, the sum of the two macros that it replaces, drawn
at nearly the same place (its centre lies about 12 um west of the pair's).
The load on the M8 and M9 straps is therefore unchanged, and the drop inside
the macro's rails is that of a 256x128 per unit width, about 1 mV (0.14%) at
the macro (review row M16-7). Sign-off measured 0.49% static drop in release
1.5 (run signoff-1.5), at the stream input registers. About 4,900 cells that
stood where the new macro goes, among them 512 write-data registers clocked
in every cycle, move about 16 um east beside those registers, which may raise
the worst drop by up to about a tenth of a point, well inside the limit of 3%.

Macro clock schedule
~~~~~~~~~~~~~~~~~~~~

Every macro input comes straight from a register and must hold 50 ps. A
register gives about 35 to 45 ps from clock to output at FF, so with the 8 ps
uncertainty a macro clocked with its input registers misses hold by about
15 ps on most inputs, and each such input takes a delay cell. The input setup
allows the macro clock to come early, since every macro input has over 600 ps
of setup slack at SS, and the read path gains what the macro clock gains. The
limit is the skew target of 80 ps over every clock sink, macro clock pins
included (53.8 ps at SS in release 1.5, counted over the registers and the 22
macro clock pins in run targets-1.5c).

Release 1.5's hold cells were traced on its layout against the standard one
(run trace-1.6). Every macro clock gate hangs two tree levels above its leaf
in both, and the leaf is the right one. In the compact outline the SRAM gates
share their nets with the gates of the north-tier register files, which the
tiers put beside them. Those nets carry 11 to 13 loads over about 57 x 45 um
instead of 4 or 5, and the gate's clock comes 14 to 20 ps later than in the
standard layout. The SRAM clock pins end 9 to 20 ps after their input
registers at the median, and 497 of 552 SRAM input ends fail without a delay
cell. One level higher, the four SRAM pins come 11 to 23 ps ahead of their
input registers on the same layout, every SRAM input meets hold without a
cell, and setup at SS gains 7 ps on the flow's estimate. Two levels higher is
the root net, which lost 9 ps of setup and broke hold elsewhere, and a level
count alone cannot reach the north-tier register files, whose gates are late
through 70 to 85 um of wire (review row M16-3). The derivative therefore hangs
the A value and dense B gates three levels above the leaf and keeps two for
the others (setting ``macro_gate_levels``, by master).

The port budgets count from the register nearest the mean clock arrival,
which the SDC picks as it is read. The routing and final stages read the SDC
from their database before any wire is estimated, so in release 1.5 the pick
rested on no wires. It fell on a lane register behind a weak clock gate, 26 ps
after the mean on the real wires, and the 802 delay cells on the paths to the
C and reduction-bus output ports came from that pick (run trace-1.6). Picked
on the final wires, the reference is clocked 30.6 ps after the C registers
and 26.6 ps after the second bus stage, and every output port meets hold
without a delay cell. The derivative reads the SDC again once each stage has
its wires (setting ``port_reference_on_wires``). Releases 1.4 and 1.5 keep
their layouts, so the setting is off for them.

Expected timing and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The A value write path (write-data register to macro pin) and read path
(macro to line buffer) keep their logic and have over 600 ps of slack at SS
(review row M16-2, from the kit's typical-only macro views). The longest wire
of the class is the read address, about 85 um or 15 to 20 ps. Ingest, which lost 25 ps at
the compact placement (run compact-place), gains the wider channel. Other classes are expected
within 5 ps of release 1.5 (+52.1 ps at sign-off, run signoff-1.5).

===================================== ===================== ================================
Hold class                            Release 1.5           Expected in the derivative
===================================== ===================== ================================
Register to output port               810                   under 50, reference on wires
SRAM inputs (A, B, tile pointers)     714                   under 50, gates one level higher
Register file inputs                  387                   about 387
Register to register                  335                   about 335
Scan inputs                           53                    about 50
Total                                 2,299                 about 800, bound 1,500
===================================== ===================== ================================

The release 1.5 column is the hold report of run compact-11, and the expected
figures are counts of run trace-1.6 on that layout with a 0 ps margin, while the routing
stage repairs hold to +5 ps, so the derivative is judged by the hold report
at the tree stage and at global route before it is routed in detail. Picked on
the wires, the reference also moves the port budgets by about 28 ps, which
trades setup on the paths to the output ports (+28.5 ps on the flow's
estimate, run trace-1.6) for setup on the paths from the input ports.

A goal that three well-founded attempts miss stays listed with its best
figure and its cause.

Layout of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

Six tree and routing trials on one placement decided the settings (runs hold16-1 to hold16-6). With the SRAM
gates one level higher and the reference on the wires, the SRAM and output-port classes emptied, but the input
ports then took 1,038 cells, because the compact tree clocks the stream input registers on the north edge late
and the C registers on the south edge early. A skew bound of 25 ps instead of 50 ps pulled both towards the mean
and brought the total to 858. The A value clock pin then came 42 ps before the earliest register at SS, and the
skew over all sinks reached 87.2 ps, so its gate is clocked through a BUFx12f, which keeps it about 11 ps ahead of its
input registers at FF and the skew at 75.1 ps (run hold16-6, and the same in run 13macro-3). The tighter tree is
about 50 ps longer (329.9 ps at SS against the limit of 350 ps, ``make check-targets`` on run 13macro-3). The release 1.5 column below is the hold report of
run compact-11.

=========================== ============ ================================
Hold class                  Release 1.5  Release 1.6 (run 13macro-3)
=========================== ============ ================================
Register to output port     810          0
SRAM inputs                 714          73
Register file inputs        387          473
Register to register        335          179
Input ports                 n/a          97
Scan inputs                 53           46
Total                       2,299        868
=========================== ============ ================================

The register files keep their late clocks, since a level more cannot reach their gates (review row M16-3). The
final stage moves two cells one site west for the V0.M1.AUX.3 rule, as in releases 1.4 and 1.5, the second in a
round of its own after the first is routed (runs lastfix-1 to lastfix-4).
