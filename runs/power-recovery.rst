Power and area recovery for release 1.2
=======================================

Release 1.2 is a new implementation of the release 1.1 function, built from the folded RTL. This record
starts with the breakdown of the release 1.1 layout, ranks the levers by what they can recover, and then
gives a before-and-after row for each lever that was taken.

Folded sources
--------------

rtl/, tb/ and design.json are release 1.0's with the two release 1.1 patches applied (commit 70f8a30).
Synthesis of the folded RTL gave a netlist byte-identical to that of the 1.1 patched copy, rebuilt at
e00c638. ``make bench`` on 70f8a30 (run ``bench-1.2``) passed all 12 bench runs (16 items), with 7.865
products per cycle and a reduction-bus latency of 2 cycles, 96.84% of lines and 93.88% of branches, and
mutants 27 of 30 and 19 of 20. The survivors are those of signoff-eco-3, control mutant 111 among them.

Breakdown of release 1.1
------------------------

The release 1.1 layout was rebuilt by ``make eco`` at commit e00c638 at 8 threads, and sign-off's power check
was run on it alone (run ``power-1.1``, ``signoff run signoff/spgemm_engine_eco.toml --only power``). It gave
power_mw = 108.29, the figure of signoff-eco-3. ``make power-breakdown`` then read that run's extraction, port
loads and workload activity (the bench's ``+test=workload`` run on the final netlist at TT) and split the
power by group (run ``breakdown-1.1``). Its instances add up to 75.294 mW, and the fixed macro estimate of the
specification (``power.macro_mw``, added to each macro instance) brings the total to 108.29 mW.

Register clock pins are the internal power that the registers draw with every data pin held still, which is
the energy of their clock edges. The rest of the register power is listed as data.

::

  group                                 internal switching   leakage     total  share
  macros, fixed estimate                                                33.000  30.5%
  macros, Liberty (clock pins, leakage)    53.464     0.044     1.805    55.313  51.1%
  clock network (buffers and gates)        1.543     2.809     0.005     4.357   4.0%
  register clock pins                      7.396     0.000     0.000     7.396   6.8%
  registers, data                          1.487     1.192     0.008     2.687   2.5%
  combinational logic                      1.529     3.776     0.024     5.330   4.9%
  hold cells                               0.050     0.162     0.000     0.212   0.2%
  total                                   65.468     7.984     1.843   108.294

  cell class                              cells   area um2  power mW
  function                                21922     2489.0     2.256
  inverters behind flops                   6278      285.3     1.013
  registers                               11807     4304.7    10.083
  hold cells                               2961      174.8     0.212
  repair and port buffers                  5155      397.4     2.060
  clock tree and gates                      894      162.1     4.357
  tie cells                                 527       23.1     0.000
  taps and fill                           96248    11715.7     0.000
  macros                                     14     9796.2    55.313
  standard cells without taps and fill    49544     7836.3    19.981

The standard cells without taps and fill are the 49,544 cells and 7,836.3 um2 of signoff-eco-3. Synthesis
gave 40,755 of them. The inverters behind flops are the inverters whose input is a register output; the
synthesized netlist had about 9,500, and placement and repair merged or resized the rest into other classes.

Four points decide the ranking.

- The macros' Liberty power is almost all clock-pin energy. Each macro clock pin (clk of the RAMs, wclk and
  rclk of the register files) costs 1.345 pJ on each edge, whatever its enables are, so every pin draws
  2.42 mW at 900 MHz even while the macro is idle. The fixed estimate cannot move.
- The workload uses the macros on a small share of cycles, as the activity of their enables shows.
- Standard-cell leakage at TT is 0.037 mW in all, so a swap to higher threshold voltage can recover at most
  that much power. It stays a lever for area only, through down-sizing.
- Hold cells draw 0.2% of the power, so moving them is a lever for area and cell count.

=============================  ================  ===============================  =================
Macro (instances)              Clock pins        Cycles with an access            Idle clock power
=============================  ================  ===============================  =================
A bitmap RAM (1)               clk               2.4%                             2.36 mW
Tile pointer RAM (1)           clk               2.4%                             2.36 mW
A value RAMs (2)               clk               5.0%                             4.60 mW
Dense B RAMs (2)               clk               76.1%                            1.16 mW
Accumulator files (8)          rclk, wclk        50.2% read, 47.1% write          19.98 mW
=============================  ================  ===============================  =================

Levers ranked
-------------

====  ===================================  ===============  ===================  =======================================
Rank  Lever                                Power, at most   Area, at most        Basis in the breakdown
====  ===================================  ===============  ===================  =======================================
1     clock gate before each macro pin     30.5 mW          none (adds gates)    idle clock power in the table above
2     clock gating of register groups      part of 11.8 mW  none                 register clock pins and clock network
3     inverters behind flops               1.0 mW           285 um2              their class in the cell table
4     scan stitched within gate groups     0.1 mW           102 um2              1,729 of 2,961 hold cells serve scan
5     down-sizing on paths with slack      small            part of 2,886 um2    function and repair buffers
6     higher threshold voltage             0.04 mW          none                 standard-cell leakage at TT
====  ===================================  ===============  ===================  =======================================

The spare cells cost area. At about 1% of the cells (500 cells of small gates and scan flops) they take
about 50 to 80 um2, with no switching power and leakage near zero. The area goal of 7,836 um2 with spares
included therefore rests on levers 3 and 4, and the power goal of 102.9 mW (5.4 mW below release 1.1) on
lever 1, which the breakdown shows can recover several times that much. Lever 6 is not taken, because the
breakdown shows nothing to recover at the specification's typical corner.

Levers taken
------------

Each lever was judged on a full layout of its own, from the fresh implementation of the folded RTL with the
release 1.1 flow (run ``base-1.2``, commit 70f8a30: 108.47 mW, 7,895.3 um2, 49,750 cells, 2,762 hold cells).
That layout is 59 um2 larger than the release 1.1 ECO layout, which kept the 1.0 placement. Power is sign-off's
power check alone on each layout, and the hold cells are ``make hold-report``.

Down-sizing and threshold swaps on the routed database
  The repair stage on the routed database now gives the setup slack beyond 30 ps of the flow's own
  slow-corner timing back as area, with the scan_en and test_mode buffer trees held (trial ``recover-1`` on
  the base layout). It resized 3,876 cells (1,130 down, 2,382 threshold swaps, 364 up) and took the design
  area from 17,866 to 17,849 um2. It stops at the margin: the base layout starts at +23.8 ps in the flow's
  timing, so the worst paths were sized up to the margin while the rest gave area back. A first trial cut
  the scan_en tree to the smallest cells, which case analysis leaves untimed, and left 13 slew misses on SE
  pins after extraction; the trees are now held.

Inverters behind flops
  Synthesis freed the inverting gates of xp5 drive and up (trial ``synthinv-1``), so that gates read the QN
  output where they need the complement. The inverters behind flops fell from 6,537 to 4,883 at synthesis,
  the synthesized area from 15,869.1 to 15,421.8 um2 with the macros, and the standard-cell area after
  placement from 7,020.9 to 6,607.0 um2, with setup met at placement in both and both equivalence runs passed.
  Those that stay feed an output port (816), a macro pin (1,141) or the data pin of another register
  (1,933), which need the true value. The frozen outline now holds whatever the synthesized area.

Scan chains within clock-gate groups
  The chains follow the clock-gate groups (trial ``scan-1``, on the base netlist): 80 group-boundary links
  against 4,300, hold cells 1,456 against 2,762, of which 175 on scan inputs against 1,709. Four orderings
  were tried (serpentine in groups: 283 on scan inputs; Hilbert in groups: 175; Hilbert with the paths
  untangled: 173, but with a hold miss of 3.5 ps at three register-file inputs; ungated flops last: 186).
  152 of the 175 serve links inside the ungated group, between tree branches that split just below the
  root, whose order the stitch cannot know before the tree is built.

Memory clock gating
  The access counts behind this lever come from run ``activity-1``: the bench's workload run (21,212 clk
  cycles) in an instrumented copy of the RTL that counted the cycles with each macro enable, the register-file
  reads whose data a beat takes, and the writes that a younger beat replaces before any read. The copy was
  not kept. Each A bitmap and tile pointer RAM had an access in 503 cycles, each A value RAM in 1,055, each
  dense B RAM in 16,143, and each accumulator bank 10,639 reads and 9,999 writes, of which 5,540 reads took no
  bank data and 4,900 writes were replaced unread. With the access rules each register-file port is clocked in
  5,099 cycles. Each macro clock pin now passes a gate of its own, enabled only on access cycles, and the accumulator control
  drops the register-file reads and writes whose data is never used (SpGEMM engine plan, Memory clock gating;
  Design review, R12-1 to R12-10). The gates alone, on the base netlist with the release 1.1 flow otherwise
  (trial ``macrogate-1``), took the power from 108.47 to 78.05 mW and the macros' Liberty power from 55.31 to
  24.93 mW, with 947 hold cells on macro inputs against 925 before. With the access rules as well, the macros' Liberty
  power on the release layout is 15.31 mW, of which 13.47 mW is clock-pin energy. A first trial of the gates
  with their RVT cell clocked the RAMs about 10 ps later and took 1,232 hold cells at macro inputs; the LVT
  ICGx8DC brought them back. Raising the register-file gates one net further up the tree halved those hold
  cells but cost 13 ps of setup, so the gates hang where the macro buffers stood.

Spare cells
  The 494 spare cells cost 58.7 um2 and 56 nW of leakage, and moved the hold repair and the clock tree by a
  few cells and picoseconds (trial ``spare-1``, on the base netlist: 7,872.3 against 7,944.5 um2 by the flow's
  count, 2,762 against 2,719 hold cells).

Area recovery on the routed database, taken out
  On the full layout (run ``int-1``), the recovery resized 2,390 cells, and routing their nets again left 27
  clock-trunk wires below M6 after five rounds of clearing and the slow-corner setup at -49.1 ps, on a path
  whose capture clock took a detoured trunk. It was taken out (run ``int-2``, the layout of ``signoff-1.2``),
  since it gave 17 um2 and the goals do not need it. This is where the size recovery stopped. No threshold
  swap is taken either, because the breakdown shows 0.04 mW of standard-cell leakage at TT.

================================  ==========  ==========  ===========  ===========  ==============
Run                               Power mW    Cells       Area um2     Hold cells   On scan inputs
================================  ==========  ==========  ===========  ===========  ==============
release 1.1 (power-1.1)           108.29      49,544      7,836.3      2,961        1,729
base-1.2                          108.47      49,750      7,895.3      2,762        1,709
inv-1 (inverters and down-size)   107.98      49,762      7,453.5      2,285        1,153
scan-1 (chains, base netlist)     n/a         n/a         n/a          1,456        175
macrogate-1 (gates, base)         78.05       n/a         n/a          3,256        n/a
signoff-1.2 (release layout)      67.47       48,832      7,451.1      1,692        288
================================  ==========  ==========  ===========  ===========  ==============

Release 1.2 by group
--------------------

``make power-breakdown`` on the sign-off run of the release layout (signoff-1.2, commit c6ad973) gives this
split. The power goal (at most 102.9 mW) and the area goal (at most 7,836 um2 with the 58.7 um2 of spares) are
met with 35.43 mW and 384.9 um2 in hand. The hold-cell goals are not: 1,692 hold cells against 1,500 and 288 on
scan inputs against 100.

::

  group                                 internal switching   leakage     total  share
  macros, fixed estimate                                                33.000  48.9%
  macros, Liberty (clock pins, leakage)    13.469     0.035     1.805    15.309  22.7%
  clock network (buffers and gates)        1.620     2.600     0.007     4.227   6.3%
  register clock pins                      7.271     0.000     0.000     7.271  10.8%
  registers, data                          1.478     1.141     0.008     2.626   3.9%
  combinational logic                      1.131     3.744     0.015     4.890   7.2%
  hold cells                               0.034     0.108     0.000     0.142   0.2%
  total                                   25.003     7.627     1.834    67.465

  cell class                              cells   area um2  power mW
  function                                23946     2185.0     1.793
  inverters behind flops                   4517      214.0     1.042
  registers                               11845     4323.2     9.897
  hold cells                               1692      105.8     0.142
  repair and port buffers                  5483      420.4     2.055
  clock tree and gates                      784      177.9     4.227
  tie cells                                 565       24.7     0.000
  taps and fill                           96861    12100.8     0.000
  macros                                     14     9796.2    15.309
  standard cells without taps and fill    48832     7451.1    19.156

The spare cells count in their classes: the 38 flops among the registers, the 38 tie cells among the tie
cells, and the 418 gates under function. On the release layout the hold cells on scan inputs are 288, more
than the 175 of scan-1 on the base netlist. The gated macros and the new placement moved the tree, and the
register-to-register class grew from 53 to 387 cells, most of them inside ingest_a and between the lanes and
the accumulators (table below). That was not looked into further in this release, for lack of time before the
release run.

The hold cells of the release layout by class (``make hold-report`` on the signoff-1.2 layout, which
release-1.2 rebuilt byte for byte)::

  Class                                       Cells  Area um2   Ends  Skew median ps       p10 to p90
  fakeram_256x128 inputs                        619      40.9    488             6.3    -0.8 to  28.5
  register to register (functional mode)        387      24.3    294            48.2    32.3 to  61.4
  scan input of a flop (functional mode)        288      17.3    198            31.9    19.8 to  48.0
  fakeregfile_128x64 inputs                     210      12.3    205            17.2     4.7 to  28.8
  s_axis_b inputs                                62       3.6     62           156.8   156.4 to 157.4
  rbus_in inputs                                 48       2.8     48           178.5   178.2 to 178.9
  fakeram7_256x34 inputs                         27       1.6     26             3.4     2.2 to   3.7
  s_axis_a inputs                                24       1.4     24           154.1   152.9 to 154.4
  scan_in inputs                                 22       1.3     12           153.0   148.5 to 156.0
  ring_in inputs                                  4       0.2      4            95.5    95.5 to  95.5
  untimed, port                                   1       0.1      1
  Total                                        1692     105.8
  hold_classes: FAIL 1692 hold cells, at most 1500
  hold_classes: FAIL 288 hold cells on scan inputs, at most 100

Against the base layout (441 cells at the A value and dense B RAM inputs, 53 between registers), the gated
RAMs' inputs took 619 and the paths between registers 387. The macro gate adds its delay ahead of the RAM
clock, and the tree of the new placement grew the skew at register ends to 32 to 61 ps.

What failed on the way
----------------------

- The area recovery first cut the scan_en tree to the smallest cells and left 13 slew misses on SE pins
  after extraction (recover-1), and on the full layout it disturbed the clock trunks (int-1). It was taken out.
- Freeing all inverting xp cells, xp33 included, added 353 cells after placement and lost 71.6 ps at
  synthesis, so only xp5 and up were freed.
- Two builds with the spare groups fixed before global placement could not clear the clock trunks in the
  ingest channel (14 trunk-rule violations in one, 4,423 router violations in the other).
- Macro gates of RVT cells clocked the RAMs late, and register-file gates hung one net higher cost 13 ps of
  setup (macrogate trials).
- Stitching the chains with the ungated flops last, or with the paths untangled, gave no fewer hold cells on
  scan inputs (186 and 173) and the second missed hold by 3.5 ps at three register-file inputs.
