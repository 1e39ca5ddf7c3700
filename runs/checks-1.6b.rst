Rule check and stop-case folders
================================

Three checks that the release rested on checked less than their rules or passed on a random draw: the clock-trunk
report left out the trunk nets that carry a macro clock gate, the padding report never took a tap or end cap as a
neighbour, and the twelfth bench run of ``design.json`` played a case that its folder might lack. This record
holds the runs that mended and judged them and the second hand-off of release 1.6 with the mended rule reports.
The layouts are unchanged: main builds the release 1.6, release 1.5 and signoff-std layouts byte for byte.

Twelfth bench run in the project's simulator (twelfth-1)
---------------------------------------------------------

The config_cut run's stops in traffic play stream_stop, pointer_race, one case drawn from the pool {slot_reuse,
revisit, dense, empty, fp_align, fp_special} and key_distance. The draw takes its number from the bench's random
stream after every earlier use, so each simulator draws its own case, and folder ``lines_wait_traffic`` held only
fp_special and slot_reuse of the pool (``lines_wait``, the folder of the survivor-19 witness run, only
slot_reuse). The run was made with ``make key-distance`` and the run's arguments, ``KEY_DISTANCE_ARGS="+test=config_cut
+seed=8 +ring_ns=7.9 +ring_vary +cases=tests/cases/lines_wait_traffic +stops=25"``, at 4 threads.

At a2dd7ba, 14-macro build (the log's path shortened)::

  41496.500 ns ERROR case files missing in tests/cases/lines_wait_traffic/fp_align/
  BENCH FAIL
  key_distance: FAIL (simulator exit 0, log .../sim.log)

At af44046, where ``model/gen_cases.py`` writes all six pool cases into both folders from the seeds of the
top-level cases (the new files are byte-identical to those; no other case file changed), the 14-macro build::

  41496.500 ns stop_traffic: loaded case fp_align: 9 A, 477 B, 288 C beats, 9216 products, 1 A rows, 0 malformed packets
  60120.500 ns stop_traffic: case fp_align starts with 4 stops in its traffic
  62086.500 ns stop_traffic: case fp_align: 288 C beats compared
  79531.500 ns stop_traffic: case key_distance starts with 3 stops in its traffic
  106235.092 ns stop_traffic: stops in traffic: 0 errors
  BENCH PASS
  key_distance: drops follow the rule of distances 2 to 5
  key_distance: PASS

and the 13-macro build (``OUTLINE=13macro``, design file ``design_13macro.json``): BENCH PASS, key_distance: PASS,
33,558 beats with the same distance table.

Mutant 19 (``scripts/mutants/spgemm_engine_326.patch``) planted in a copy of the RTL at af44046
(``KEY_DISTANCE_RTL`` set to the copy), 14-macro build::

  84441.000 ns ERROR stop 17: B took 98 columns (98 begun) while the accepted A rows ask for 99
  BENCH FAIL

Stop 17 falls in the fifth play (stream_stop), not in the lines-wait rows where the sign-off simulator catches the
mutant, so in the project's simulator the kill does not rest on that one stop. In the sign-off simulator the draw
is unchanged and so is the figure (27 of 30, run signoff-1.6b).

Case folder test (cases-fail-1)
-------------------------------------

``model/test_model.py`` gained ``test_stop_traffic_case_folders``: it reads the pool and the play list of the
stops in traffic from ``tb/spgemm_tb.sv`` and fails where the case folder of any run of ``design.json`` or
``design_13macro.json`` lacks one of their four files. Run on the folders of a2dd7ba, before the generator was
run, it failed for both design files with 16 missing files each, the first
``+test=config_cut: tests/cases/lines_wait_traffic/revisit/a.hex``. After the folders were completed all 55 model
tests passed (``make model-test``).

Mended rule check (rules-1.6b)
------------------------------

``scripts/check_rules.tcl`` at 5c4bfac and e960dbb: the trunk walk finds the macro clock gates as the drivers of
the macro clock pins and counts them as tree cells, as the clock-tree stage that gives the trunk rule does, and it
fails on a net that carries the trunk rule but is not a trunk of its walk; the padding check counts every cell in
the rows but spacers, fillers and decaps, the taps and end caps included. ``make check-rules`` on the layouts that
main builds (final DEF SHA-256 in brackets; each equal to that of the run named), report paths shortened::

  13-macro, release 1.6 (f3e2a1d5fc63e646..., signoff-1.6 and release-1.6)
  check_rules: reserved_tracks: 0 violations, 51147 nets and 1900 pins checked against every fourth track of M6 and M7
  check_rules: clock_trunks: 0 violations, 191 trunk nets (19 of the 21 macro clock gates hang on 5 of them; 191 nets
    on the rule clock_trunk) with 7600.6 um on M6-M7, 305.1 um below it in jogs up to 1.0 um or within 3.0 um of their pins
  check_rules: cell_padding: 0 violations, 24783 cells with 5 or more signal pins need 1 free site on each side,
    among neighbours of type 4392 CORE_WELLTAP, 47786 CORE, 50 CORE_TIELOW, 513 CORE_TIEHIGH

  compact, release 1.5 (3842c3c6f3d1aa8f..., signoff-1.5 and release-1.5)
  check_rules: reserved_tracks: 0 violations, 52790 nets and 1900 pins checked against every fourth track of M6 and M7
  check_rules: clock_trunks: 0 violations, 140 trunk nets (6 of the 22 macro clock gates hang on 1 of them; 140 nets
    on the rule clock_trunk) with 6230.1 um on M6-M7, 241.0 um below it in jogs up to 1.0 um or within 3.0 um of their pins
  check_rules: cell_padding: 0 violations, 24774 cells with 5 or more signal pins need 1 free site on each side,
    among neighbours of type 4870 CORE_WELLTAP, 49440 CORE, 52 CORE_TIELOW, 513 CORE_TIEHIGH

  standard (191d48dd4fcb3219..., signoff-std)
  check_rules: reserved_tracks: 0 violations, 51951 nets and 1900 pins checked against every fourth track of M6 and M7
  check_rules: clock_trunks: 0 violations, 122 trunk nets (8 of the 22 macro clock gates hang on 4 of them; 122 nets
    on the rule clock_trunk) with 6231.7 um on M6-M7, 242.4 um below it in jogs up to 1.0 um or within 3.0 um of their pins
  check_rules: cell_padding: 0 violations, 24774 cells with 5 or more signal pins need 1 free site on each side,
    among neighbours of type 5970 CORE_WELLTAP, 48601 CORE, 52 CORE_TIELOW, 513 CORE_TIEHIGH

The check before the change reported 186 trunk nets with 7,229.5 um on M6 and M7 on the 13-macro layout. The five
more nets are the four upper nets that carry macro clock gates next to buffers (clknet_5_0__f_clk,
clknet_4_1_0_clk, clknet_4_3__f_clk and clknet_5_20_0_clk, with 4, 4, 6 and 4 gates) and the net from
macro_clock_buffer_0 to the A value gate. The two gates of the dense B memories hang on clknet_leaf_19_clk, which also clocks register clock gates,
so that net is a leaf by both definitions. Every net on the trunk rule is a trunk of the walk in all three
layouts.

The standard layout of signoff-std differs from release 1.4's in 388 routed nets, so release 1.4 was rebuilt from
its own commit (rules-1.4b: ``make gds THREADS=8`` on a fresh clone of 3536357, final DEF 975451926b41a694... and
netlist d6540932c2deab21..., equal to those of signoff-1.4 and release-1.4), and the check of e960dbb, copied
into that clone beside its own, was run on it::

  check_rules: reserved_tracks: 0 violations, 51951 nets and 1900 pins checked against every fourth track of M6 and M7
  check_rules: clock_trunks: 0 violations, 122 trunk nets (8 of the 22 macro clock gates hang on 4 of them; 122 nets
    on the rule clock_trunk) with 6231.7 um on M6-M7, 242.4 um below it in jogs up to 1.0 um or within 3.0 um of their pins
  check_rules: cell_padding: 0 violations, 24774 cells with 5 or more signal pins need 1 free site on each side,
    among neighbours of type 5970 CORE_WELLTAP, 48601 CORE, 52 CORE_TIELOW, 513 CORE_TIEHIGH

Broken copies (rulefaults-1)
----------------------------

``make check-rules-faults OUTLINE=13macro`` runs ``scripts/rule_faults.tcl`` on the release layout, which writes
two copies: in one the 38 M6 and M7 wires of clknet_4_1_0_clk, which carries four macro clock gates and four
buffers, are moved to M4 and M5; in the other the register ``u_event_counters.errors[24]``, a cell with five or more signal pins, is moved 4.860 um west,
against the tap on its left. The target passes only when the check fails on each copy and names the net or the
pair::

  rule_faults: trunk.def has 38 M6 and M7 wires of net clknet_4_1_0_clk moved to M4 and M5
  rule_faults: padding.def has cell u_event_counters.errors\[24\]$_SDFFE_PP0P_ moved 4.860 um west against tap TAP_TAPCELL_ROW_0_3_4149
  check_rules: clock_trunks: 18 violations, 191 trunk nets ...                         (trunk.def)
  net clknet_4_1_0_clk has 10.776 um on M5 at 66.628 131.204 66.652 141.980, 12.928 um from its nearest pin
  check_rules: cell_padding: 1 violations, 24783 cells ...                             (padding.def)
  TAP_TAPCELL_ROW_0_3_4149 and u_event_counters.errors\[24\]$_SDFFE_PP0P_ are 0.000 um apart in the row at y 2.160
  rule faults: PASS, the check failed on both broken copies and named the fault

The check of a2dd7ba, run on the same two copies, passed both with 0 violations in all three reports (186 trunk
nets), which is the gap that the change closes.

Configuration and snapshot bounds (bounds-1.6b)
-----------------------------------------------

The Interface specification's bounds on the configuration landing and the snapshot age (commit 81847f2) come
from a count of clock edges through ``rtl/config_crossing.sv`` and ``rtl/snapshot_crossing.sv``, not from a
simulation. R is the ring_clk period, c the clk period, and the count assumes 4c < R (1.000 ns against 10 ns). A
two-flop crossing into ring_clk acts at most 3R after its input changes (first sampling edge within R, then the
second flop and the acting edge), and 4R when the first stage resolves a stage late; into clk, 3c and 4c.

- Write landing. Worst case: the write executes (CONTROL takes the value, edge X) at the edge at which the ring
  side loads the previous value, so dirty stays set. Request at X+R; core takes the old value, acknowledge by
  R+3c; ring sees it at X+3R, drops the request at X+4R; core drops the acknowledge by 4R+3c; ring sees that at
  X+6R, loads the new value at X+7R, raises the request at X+8R; the core takes it by X+8R+3c. Late stages: +R for
  each of the two ring-side acknowledge crossings and +c for the last core-side request crossing, so 10R+4c.
- Snapshot age. The core loads the snapshot at clk edge e0 and raises its request; the ring takes it at T1 <= e0+3R
  (4R late); the core drops its request by T1+3c, the ring drops its acknowledge at T1+3R (4R late), the core
  loads the next snapshot by T1+3R+3c, and the ring takes it at T2 = T1+6R (8R with both crossings late). A read
  executed before T2 returns the values of e0, so the age is at most 9R (12R late); the specification states
  12R plus one clk period.
- STATUS rule. The first byte of the write done leaves at least one edge after X, so from that edge the landing
  is at most 9R+4c and a read then returns values at most 12R+c old: 21R+5c, 21.5 periods at the functional clocks,
  within the 22 that the specification keeps.
- Core reset. The ring side can load a dirty value without the core's request at the edge at which that request
  reaches its synchronizer output, at most c+2R after the core leaves reset (3R late); that transfer is
  acknowledged and dropped and a second handshake brings the answer, 8R+3c later: 10.4 periods, 13.5 with the
  three crossings on that path late, stated as at most 14.

No simulation injects late synchronizer stages, and the locked bench runs without them, so these bounds rest on
the count alone. The write count missed one case, a write executed after a core reset before the configuration
has landed, which can need a second whole handshake; bounds-1.6c below counts it.

Configuration bounds after a core reset (bounds-1.6c)
-----------------------------------------------------

The write count of bounds-1.6b took a write that waits for at most one whole handshake. It missed a write
executed after a core reset, before the configuration has landed, that the ring side loads in the ring cycle
before the core's request for the configuration reaches its synchronizer output (``core_need_sync``). That load
carries no answer flag (``ring_answer_q`` = 0), so the core acknowledges the transfer and drops it, as it must
for a value not loaded in answer to its request (``core_land`` needs ``ring_answer_q``), and the value lands only
after a second whole handshake. The count through ``rtl/config_crossing.sv``, with R, c and the crossing rules
of bounds-1.6b:

- Write after a core reset. After the core leaves reset the ring side is idle or holds a handshake open through
  the reset; the load that follows an open handshake answers the request, because the core raises its
  acknowledge and its request at the same clk edge. So the write executes (edge X) with the ring side idle, and
  the ring side loads it at X+R without the answer flag when the request reaches the ring side at or after X+R
  (at most c+2R after the core leaves reset, 3R late). Request at X+2R; the core drops the transfer and
  acknowledges by X+2R+3c; the ring sees the acknowledge at X+4R and drops the request at X+5R; the acknowledge
  falls by X+5R+3c, the ring sees that at X+7R, loads the value again at X+8R, now in answer, and raises the
  request at X+9R; the core lands the value by X+9R+3c. Late stages: +R for each of the two ring-side
  acknowledge crossings and +c for the last core-side request crossing, so 11R+4c. Every other write keeps the
  bound of bounds-1.6b, 10R+4c (8R+3c with no late stage). The window of write times that gives the second
  handshake is about one ring_clk period wide.
- STATUS rule. From the edge that sends the first byte of the write done, at least X+R, the landing is at most
  10R+4c and a read returns values at most 12R+c old: 22R+5c, 22.5 periods at the functional clocks, so the
  specification's wait is now 23 ring_clk periods. For every other write the sum stays 21R+5c (21.5 periods).
- Core reset with no write. The core raises its request at its first edge out of reset; the ring side sees it
  within 2R (3R late), loads in answer at the next edge, raises the request one edge later, and the core lands
  the value 2c to 3c after that (4c late): from about 3.2R to 5.4R, stated as 3 to 6 periods.
- Ring reset alone. The node leaves reset with the master copy dirty and the ring side idle, which is a write
  executed at that edge, so the write bound holds from it.
- The locked bench's stop runs read STATUS from 22 periods after the write done. The only write that needs the
  23rd period is one executed after a core reset before any configuration has landed. STATUS then reads 0x3 from
  the reset on (``a_final_q`` is set in reset and the core's copy of CONTROL is 0), and a landing of
  STREAM_EN = 0 keeps both inputs closed, so a read from 22 periods shows 0x3 either way and the bench's rule
  that the bits only rise during a stop is not affected. This is a reading of the RTL, not a run.

A probe simulation, run in the project's simulator and not part of the repository, put ``rtl/config_crossing.sv``
and ``rtl/sync_2ff.sv`` of c834258 (the RTL that the count reads; no RTL changed since) in a bench of its own at
clk 1.000 ns and ring_clk 10 ns, at ten clk phases 0.1 ns apart. With 0x2 in force in the core it reset the core
for 64 clk periods, released it at delays 1 ns apart, and had the node execute a write of 0x3 from three ring
edges before to five after the core left reset; it reset the core with no write; without a core reset it wrote
0x3 0 to 16 ring edges after a write of 0x1, and reset the ring side alone 0 to 16 edges after a write of 0x1. Landing times, from the edge at which the node executed the write::

  no late stage (20 release delays per phase):
    write after the core reset  at most 93.0 ns (9R+3c); the second handshake came for one write time in each
                                release delay (a window one ring edge wide), and every other write after the
                                reset landed within 8R+3c
    write during the core reset at most 92.0 ns after the core left reset
    other writes                at most 82.9 ns (8R+3c)
  late stages drawn at random (each input change of a synchronizer one edge later with probability 1/2):
    write after the core reset  at most 114.0 ns (11R+4c), 200 release delays per phase
    write during the core reset at most 113.0 ns after the core left reset (bound 14 periods)
    other writes                at most 104.0 ns (10R+4c), 400 writes at five phases
    ring reset alone            at most 24.0 ns after the node left reset (ring logic reset for 7 ring edges,
                                0 to 16 edges after a write; 400 resets at three phases)
  core reset with no write (200 resets at each of three phases, release delays 1 ns apart):
    no late stage               33.0 to 42.0 ns after the core left reset
    late stages at random       33.0 to 53.0 ns after the core left reset (specification: 3 to 6 periods)

Excerpts of the probe's logs (clk phase 0.45 ns; worst_post is the worst landing of a write executed after the
core left reset, worst_normal that of the case named by the run, worst_exit the time from the core leaving reset
to the landing of a write made after it too, so it is no bound of the specification)::

  no late stage      SUMMARY offset=0.45 worst_post=93.0 worst_exit=112.0 worst_normal=82.9 post=130 over85=20
                     post d=0 k=-1 exit=1903.0 write=1905.0 land=1998.0 after write 93.0
  late, after reset  SUMMARY offset=0.45 worst_post=114.0 worst_exit=143.0 worst_normal=83.9 post=1298 over85=535
                     post d=2 k=-1 exit=12675.0 write=12675.0 land=12789.0 after write 114.0
  late, other writes SUMMARY offset=0.45 worst_post=0.0 worst_exit=0.0 worst_normal=104.0 post=0 over85=0
  late, ring reset   SUMMARY offset=0.45 worst_post=0.0 worst_exit=0.0 worst_normal=24.0 post=0 over85=0
  no late, no write  plainreset n=0 land after exit 36.0

The probe's late model delays the synchronizer's output by one edge; it does not model metastability itself.
The snapshot crossing was not probed, and no test in the repository checks the late cases.

Sign-off and hand-off
---------------------

Before sign-off, ``make gds views check-rules check-spares check-targets equiv-final scan-shift-final check-pins
OUTLINE=13macro THREADS=4`` at e960dbb rebuilt nothing of the layout (final DEF f3e2a1d5fc63e646...) and wrote the
three rule reports of the views again with the mended check; every check passed (spares 494, targets 10 of 10
with skew 75.1 / 50.9 ps and insertion 329.9 / 202.6 ps, equivalence and scan shift of the routed netlist, 2,047
pin shapes equal to release 1.5's).

signoff-1.6b is ``signoff run signoff/spgemm_engine_13macro.toml --record -j 14`` on that build at e960dbb (39
minutes, 17:32 to 18:11 UTC on 2026-12-25)::

  PASS  slack        36 of 36 items passed, 130 s
  PASS  bench        16 of 16 items passed, 710 s
  PASS  coverage     3 of 3 items passed, 817 s
  PASS  ir           2 of 2 items passed, 909 s
  PASS  drc          3 of 3 items passed, 926 s
  PASS  mutants      2 of 2 items passed, 1258 s
  PASS  faults       3 of 3 items passed, 724 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spgemm_engine_13macro: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +89.7 ps at SS, hold +6.9 ps at FF, power 61.25 mW, cell area 7,544.9 um2, static drop 0.47%, lines 96.9%
and branches 93.9%, mutants 27 of 30 and 19 of 20, the three stream-stop faults caught. The 17 figures that it
wrote to runs/signoff.csv equal those of signoff-1.6, so the file did not change. The sign-off simulator drew
slot_reuse for the config_cut run's pool play, as before, and caught mutant 19 in that run (mutants.csv row 19,
"caught", run config_cut).

release-1.6b is ``make release OUTLINE=13macro THREADS=8 SIGNOFF_JOBS=14`` on a fresh clone of df6f076 with an
empty build folder (66 minutes, 3,970 s, 18:13 to 19:19 UTC on 2026-12-25, exit 0). It ran what release-1.6 ran
(``runs/release-1.6.rst``), the model tests now 55, and ended::

  check_rules: clock_trunks: 0 violations, 191 trunk nets (19 of the 21 macro clock gates hang on 5 of them; ...)
  check_rules: cell_padding: 0 violations, 24783 cells ... among neighbours of type 4392 CORE_WELLTAP, ...
  check_rules: 0 violations in all
  check_targets: 10 passed, 0 failed
  equiv: PASS, 13macro_final equals the RTL
  scan_shift: all 17 chains passed
  lef_pins: PASS 2047 pin shapes equal to reference/release-1.5/lef_pins.csv, in the same order
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spgemm_engine_13macro: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  manifest: build/13macro/release/manifest.csv written, 18 files

The placed and final DEF and the final netlist equal release-1.6's (f3e2a1d5fc63e646..., 4fa8273f98d10408...,
c12a7eb13a947d9c...). Of the 18 files of the manifest, the LEF, netlist, pin order, SPEF, SDC and Liberty files
carry the same SHA-256 as in release-1.6. The three rule reports are new (the mended check's summaries, and the
clone's path in their first line). The GDS differs from release-1.6's and from main's build only in the date
fields: a record-by-record comparison with main's build found 8,779,163 records in each and differences only in
the library header and the 319 structure headers, which carry the date of writing. The release report differs
with its run. The manifest (commit df6f076, tree clean)::

  file,bytes,sha256 (first 16 digits)
  build/13macro/views/spgemm_engine.gds,84871370,985357a652a41657
  build/13macro/views/spgemm_engine.lef,431788,cf1b29c516604539
  build/13macro/views/spgemm_engine.v,10211447,c12a7eb13a947d9c
  build/13macro/views/pin_order.csv,85926,675d95bbaad5ee08
  build/13macro/views/spgemm_engine_ss.spef,68271768,cb3c3fffb5ee5575
  build/13macro/views/spgemm_engine_tt.spef,68271768,cb3c3fffb5ee5575
  build/13macro/views/spgemm_engine_ff.spef,68271768,cb3c3fffb5ee5575
  build/13macro/views/spgemm_engine_func.sdc,914872,44474f6964cbf517
  build/13macro/views/spgemm_engine_shift.sdc,996378,67c8c677fcf1aa76
  build/13macro/views/spgemm_engine_func_ss.lib,5272471,b9a6cce9978ecc06
  build/13macro/views/spgemm_engine_func_tt.lib,5231420,85238da8f8749a46
  build/13macro/views/spgemm_engine_func_ff.lib,5157972,3609370bff25824a
  build/13macro/views/spgemm_engine_shift_ss.lib,2793378,8725edba7ea52335
  build/13macro/views/spgemm_engine_shift_ff.lib,2715203,aa044e08ead142a3
  build/13macro/views/rule_reserved_tracks.rpt,153,5e9b44b972af13d2
  build/13macro/views/rule_clock_trunks.rpt,272,7ee6de70171c3fee
  build/13macro/views/rule_cell_padding.rpt,236,6c09bcaaf410149b
  build/13macro/release/signoff/report.json,67743,cc5d3ac173461bf9

Not run
-------

The layouts of releases 1.5 and 1.4 pass the mended check (rules-1.6b, rules-1.4b), but neither release was
handed off again, so their hand-off sets keep the rule reports of the older check. The
bounds that the Interface specification now gives for the configuration landing and the snapshot age come from a
count through the RTL of both crossings (bounds-1.6b, bounds-1.6c); only the probe of bounds-1.6c, which is not
part of the repository, injected late synchronizer stages, and only into the configuration crossing.
