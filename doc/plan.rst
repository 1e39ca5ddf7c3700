SpGEMM engine plan
==================

The SpGEMM engine is one of the 64 matrix-multiply engines of a sparse-tensor
accelerator. It multiplies tile-sparse BF16 matrices with FP32 accumulation,
C = A x B, on 16x16 tiles, and it sends every C tile dense. It is one flat block
on ASAP7 with 14 SRAM macros and about 48,000 standard cells, timed at 900 MHz
(1,111 ps) at SS, 0.63 V, 100 C. A 512-bit reduction bus of the mesh passes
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
for each present tile into the A memories. Up to four A tile-rows are resident,
so the next rows load while the current one is in use. Ingest B parses each B
column, expands only the tiles that match the current A row into dense rows in
the dense B memories, and skips the others.

For each B column the intersection scheduler ANDs the two tile bitmaps and
queues the matching k in ascending order, one pair per cycle, each with its A
tile pointer, its dense B slot and the C slot of the tile. Behind the last pair
of every B column it queues an end-of-column token. Nonzero issue scans the A
occupancy bitmap of each pair and sends every nonzero as two compute beats,
columns 0 to 7 and then 8 to 15 of dense B row kk, where kk is the column of the
nonzero. There is no bubble between pairs.

Each beat reads the accumulator half-row C[r][8h .. 8h+7] of its C slot, adds
eight products (one per lane) and writes the half-row back. When the token of a
column reaches the write stage, the drain reads the C slot and sends 32 beats
of FP32, untouched half-rows as zeros. A column with no matching pair, or with
pairs whose A tile has no nonzero, passes only its token, so its C tile is still
sent. A row with J = 0 retires at its header.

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
     - ingest_a
     - Parses the A stream, writes occupancy bitmaps, values and tile
       pointers, handles the restart marker, malformed packets and capacity
   * - Ingest B
     - ingest_b
     - Parses the B stream and writes matching tiles as dense half-rows, one
       per cycle, into the macro that no beat reads in that cycle
   * - Intersection scheduler
     - isect_sched
     - ANDs the tile bitmaps, queues one pair per cycle and the end-of-column
       tokens, allocates dense B and C slots
   * - Nonzero issue
     - nz_issue
     - Pairs occupancy positions with packed values, one nonzero every two
       beats, and presents the beat stream at stage I-1
   * - Window datapath
     - window_dp, lane, bf16_mul, fp32_add
     - Eight lanes, each a BF16 multiply and a two-stage FP32 add
   * - Accumulators
     - acc_ctrl, rf_acc
     - Accumulator addressing, in-flight compares, forwarding select, written
       bits, drain reads
   * - Drain
     - drain
     - Reads finished C slots and sends them, with an output register and a
       skid buffer for backpressure
   * - Reduction bus
     - rbus_pipe
     - Two register stages on clk, no other logic
   * - Register ring
     - ring_node, event_counters
     - Ring node, CONTROL and SCRATCH, counters, configuration and snapshot
       crossings
   * - Wrappers
     - sram_aval, sram_abmp, sram_bden, sram_tptr, rf_acc, clock_gate,
       sync_2ff, reset_sync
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
first synthesis states the cell count at LANES = 8, and the planned size is
corrected to it rather than padded.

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
I-1       Beat registered at the front's output (half, row, C slot, A value)
I         Read dense B half-row h and accumulator bank h at {C slot, row},
          compare {bank, slot, row} with the beats issued 2 to 5 cycles
          earlier, read the written bit
I+1       Register the macro outputs
I+2       BF16 multiply in every lane
I+3       Forwarding select of the addend, FP32 add first stage
I+4       FP32 add second stage, sum registered
I+5       Write the sum to bank h, keep it in the first history register
========= ===================================================================

Read to write is five cycles, inside the limit of seven. A beat read at I
misses the writes that land in cycles I to I+3, which are those of the beats
issued two to five cycles earlier. The addend select at I+3 takes, youngest
first:

#. the sum register, which holds the sum of the beat issued two cycles earlier,
#. three history registers, holding the sums written one, two and three cycles
   earlier (beats issued three, four and five cycles earlier),
#. the macro data read at I, when the written bit is set,
#. +0.0 otherwise.

The compares are made at issue against the addresses that the pipeline
carries, and only the select falls in I+3, so the compare and the select each
stay within one cycle. The loop from the sum register through the select and
the adder back to the sum register closes in two cycles. A beat six or more
cycles later reads the macro after the write has landed, and no result relies
on a read and a write of one address in the same cycle.

A written bit for each {slot, row, bank} (256 flops) is cleared by reset and
when the drain takes a slot, and set by each write. It replaces clearing the
macros, so the drain reads a slot without writing it, sends zeros for
untouched half-rows, and the macros' power-up contents never reach a result.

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
     - Indexed by {A row buffer, k}, holding valid, bitmap slot, first value
       line and nonzero count
     - u_tptr_ram

The wrapper instance may sit between the unit and the macro (for example
u_aval_ram_0/u_macro), and the layout scripts find macros by master and
hierarchical name. The kit's models of these macros are missing, have the wrong
ports or OR new data into old, so the project has its own model of each of the
four types in macros/. A write overwrites, contents are unknown at start, the
read data holds when not read, a single-port write cycle leaves the read data
unchanged, and a read of the address written in the same cycle of a 1R1W macro
returns X. Every macro input comes straight from a register and every output
goes straight into one.

The capacity limits are 256 A value lines and 64 A bitmaps for all resident
rows together, 16 dense B tile slots and 8 C slots. A row that needs more than
256 value lines is cut as the Interface specification, Malformed packets and
capacity, states.

Clocks, resets and modes
------------------------

========== =============================== =========================================
Name       Kind                            Value
========== =============================== =========================================
clk        core clock                      1.111 ns in func, 10 ns in shift
ring_clk   ring clock, asynchronous to clk 10 ns in both modes
rst_n      core reset, active low          synchronized assertion and release
ring_rst_n ring reset, active low          synchronized assertion and release
func       mode                            scan_en = 0, test_mode = 0
shift      mode                            scan_en = 1, test_mode = 1
========== =============================== =========================================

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
snapshot handshake out of it and the two reset synchronizers. The reset
lengths, what a reset of one domain does to the other, and the restart marker
on the streams are given in the Interface specification, Resets. In test mode
the synchronizers pass the pins through.

Scan
----

Scan is full scan with mux-D flops (SDFH, which has only a QN output, so every
chain inverts between flops and the shift simulation expects that). Clock
gates are ICGx1_ASAP7_75t_R cells inside clock_gate, with the test enable on
scan_en. No chain crosses a clock domain.

========= ======== ====================== =====================
Chains    Clock    Flops                  Flops per chain
========= ======== ====================== =====================
16        clk      about 10,750           about 670, under 800
1         ring_clk about 250              about 250
========= ======== ====================== =====================

The scan ports are scan_in[15:0] and scan_out[15:0] on clk and bit 16 on
ring_clk. The chains are stitched in layout, so scan_out is tied to 0 in the
RTL.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.3:1, wider than tall, sized at a starting
utilization of 52%, counted as standard-cell plus macro area over core area.

================================================ ==========
Item                                             Area (um2)
================================================ ==========
4 x fakeram_256x128 (16.72 x 84.0 um)            5,618
1 x fakeram7_64x256 (33.25 x 46.8 um)            1,556
8 x fakeregfile_128x64 (8.36 x 33.6 um)          2,247
1 x fakeram7_256x34 (8.93 x 42.0 um)             375
Macros                                           9,796
48,000 cells at about 0.15 um2 with scan and     7,200
padding
Hold buffers, repeaters and clock tree           300
Placed area                                      17,296
Core at 52%                                      33,262
================================================ ==========

The core is therefore about 208 x 160 um. The cell area is an estimate. The
synthesized area replaces it when the first synthesis run is recorded, and
the outline is fixed at RTL freeze.

Zones
~~~~~

The two reduction-bus stages stand in vertical strips at one third and two
thirds of the width (x of about 69 and 139 um), each flop in the placement row
of its bit. The three bus segments are then about 69 um long. The strips
divide the core into three zones that follow the data flow.

========= ===================================================================
Zone      Contents
========= ===================================================================
West      A values north-west, the two macros facing a channel of ingest
          logic, A bitmaps and tile pointers south-west, ingest_a,
          isect_sched, nz_issue
Middle    The eight accumulator macros in two columns, bank 0 west and bank 1
          east, pins facing inward, the lanes in the channel between with lane
          pair m beside macro m of each bank, drain and C pins at the south
East      Dense B macros north-east, facing a channel of expansion logic,
          ingest_b
========= ===================================================================

Macro pins are on one edge on M4 and face the logic that uses them, with room
for the hold buffers on their inputs. Macros block M1 to M4 only, so the bus
and other M5 to M7 wires pass over them. Each bank of accumulators is 4 x 33.6
= 134.4 um tall, which fits the 160 um height with space for halos. The
placement script finds macros and flops by query of their masters and names,
and the first placement trial decides the exact positions.

Pins
~~~~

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
     - 0.4 um over 104 um
   * - North, east half
     - s_axis_b_* (260 pins)
     - M5
     - 0.4 um over 104 um
   * - South, middle third
     - m_axis_c_* (292 pins), clk at the centre
     - M5
     - 0.192 um (4 tracks), 56 um used
   * - South, west third
     - test_mode, scan_en, scan_in, scan_out
     - M5
     -
   * - South, east third
     - ring_in_*, ring_out_*, ring_clk, ring_rst_n, rst_n
     - M5
     -
   * - West
     - rbus_in[511:0]
     - M6
     - 0.256 um (4 tracks), 131 um used
   * - East
     - rbus_out[511:0], bit n at the height of rbus_in[n]
     - M6
     - as west

M6 has 2,500 tracks over the 160 um height, and 1,875 remain after every
fourth track is reserved. The bus pins sit every fourth track on tracks outside
the reserved set, so each bit runs straight across on M6.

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
zero violations. The hand-off LEF leaves the reserved tracks open in its M6
and M7 obstructions.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails, M5 straps that also cross the macros' M4
supply pins, and M8 and M9 straps as the block's supply pins. Signals use M1 to
M7 only. Via stacks and straps keep off the reserved M6 and M7 tracks. The
strap pitch and width come from IR runs against the 3% limit per rail, with
the macros' power as the requirements state (33 mW in all) and about 30 mW
estimated for logic and clock. 3% of 0.7 V is 21 mV at TT. The limit is this
level's share, and the chip's share is budgeted separately.

Clock
~~~~~

clk enters at the south centre. Its trunk is routed on M6 and M7 with a
non-default rule of double width and spacing, and the leaf nets use the lower
layers. The targets are 80 ps of skew and 350 ps of insertion delay at SS, the
latter to balance with the neighbours' bus flops. Macro clock pins hang on the
register tree. ring_clk has a small tree of its own in the south-east corner.

Budgets
-------

Size
~~~~

===================== ===================================================
Item                  Plan
===================== ===================================================
Cells at synthesis    about 48,000: lanes 20,000, ingest with B expansion
                      6,000, scheduler and issue 4,000, accumulator control,
                      forwarding history and written bits 5,000, drain 1,500,
                      reduction bus 1,024 flops, ring and counters 2,500,
                      pipeline registers the rest
Cells in layout       about 2,000 hold buffers on macro inputs, plus
                      repeaters and the clock tree
Flops                 about 11,000, of which 1,024 are the reduction bus and
                      about 800 the forwarding history
SLVT                  at most 28% of cells, LVT and RVT elsewhere
Power                 macros 33 mW, logic and clock about 30 mW
===================== ===================================================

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
because every macro output goes straight into a register.

The port budgets count from the mean clock arrival at the block's registers.

=================== ======= ====================================================
Interface           Outside Inside
=================== ======= ====================================================
A and B inputs      500 ps  578 ps of wire and buffering to the first register
C output            445 ps  633 ps from the output register to the pin
m_axis_c_tready     445 ps  1,111 - 445 - 33 = 633 ps to the load enables of the
                            output register and the skid buffer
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
case from a fixed seed.

The self-checking testbench drives the A and B beats of a case, compares every
C beat bit for bit and measures throughput. Handshake gaps, reset timing and
ring traffic are random from its seed, while the tile data comes from the case
files, so a reseeded run checks the same answers. All runs together stay under
40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - +test=workload
     - The workload case (5 A rows x 8 B columns, 64 k-tiles, about 20,000
       compute cycles). It prints FIGURE lanes, FIGURE products_per_cycle and
       FIGURE rbus_latency_cycles, drives random reduction-bus data every
       cycle, and gives the activity for power.
   * - +test=backpressure
     - The workload and revisit cases with random gaps on both inputs and
       random m_axis_c_tready, single-cycle drops included.
   * - +test=directed
     - The cases dense, empty, fp_special, revisit, slot_reuse, capacity,
       malformed and restart.
   * - +test=core_reset
     - A core reset at its minimum length in mid-traffic, with random bus
       data running through it, an access in the first cycle after it, and
       the case replayed from its start.
   * - +test=ring_reset
     - A ring reset in mid-message and in each cycle of both handshakes, a
       byte offered in the first cycle after it, then readback.
   * - +test=both_resets
     - Both resets together at their minimum lengths from a random start
       state and in each cycle of both crossing handshakes, then a readback
       and a job.
   * - +test=ring
     - Reads and writes of every register, hop counts, framing errors,
       unmapped addresses, and the counters after a case against the model.
   * - +test=config_cut
     - CONTROL writes cut by a core reset in each cycle of the configuration
       handshake, and writes during a handshake.

A four-state run of the simulator checks that no control output is unknown
after reset. A scan shift simulation passes a pattern through every chain.
The first synthesis run, the first placement trial and the first routed run
each have a record in runs/.
