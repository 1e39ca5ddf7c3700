Runs
====

Each row is a run that decided something. Setup and hold are the worst slacks, setup at SS and hold at FF,
from the flow's own timing unless the row says sign-off. Area is the standard-cell area without taps,
fill and macros, or the design area where the row says so. runs/signoff.csv holds the figures that the
sign-off command's record check compares, written by `signoff run --record`.

=============  =========  ====================  ==========  ========  ==========  ============  =====  ================  ===========================
Run            Commit     Stage reached         WNS (ps)    TNS (ps)  Hold (ps)   Overflow      DRC    Area (um2)        Record
=============  =========  ====================  ==========  ========  ==========  ============  =====  ================  ===========================
synth-1        working    synthesis             +3.6        0         n/a         n/a           n/a    6,070             synth-first.rst
place-1        working    placement             -67.7       -89.1     n/a         none          n/a    n/a               place-trials.rst
place-2        working    placement             -78.9       -6,072    n/a         none          n/a    n/a               place-trials.rst
place-3        working    placement             +35.6       0         n/a         none          n/a    n/a               place-trials.rst
place-4        working    placement             -48.4       -62.1     n/a         none          n/a    n/a               place-trials.rst
place-5        working    placement             +35.1       0         n/a         none          n/a    n/a               place-trials.rst
place-6        working    placement             +43.1       0         +5.1 (SS)   none          n/a    17,331 (design)   place-trials.rst
ci-1           542f3be    global placement      0 (met)     0         n/a         none          n/a    17,341 (design)   this table
route-1        working    detailed route        +48.1       0         +8.5        none          0      18,370 (design)   route-first.rst
signoff-1      d494369    sign-off, FAIL        +85.5 (so)  0         +8.7 (so)   none          0      8,436             signoff-first.rst
signoff-2      5c7a7aa    sign-off, FAIL        +72.2 (so)  0         +6.5 (so)   none          0      8,354             signoff-first.rst
eco-1          c578cce    ECO after routing     +28.1       0         +12.6       none          0      n/a               eco-first.rst
signoff-3      c578cce    sign-off, PASS        +36.2 (so)  0         +7.9 (so)   none          0      8,345             eco-first.rst
signoff-4      1c3cf06    make signoff, PASS    +36.2 (so)  0         +7.9 (so)   none          0      8,345             this table
grid-1         working    ECO after routing     +33.3       0         +10.0       none          0      18,282 (design)   pin-grid-ir.rst
bench-2        working    bench and mutants     n/a         n/a       n/a         n/a           n/a    n/a               closure.rst
cts-1          working    ECO after routing     +26.3       0         +13.2       none          n/a    n/a               closure.rst
cts-2          working    ECO after routing     +32.0       0         +9.7        none          n/a    n/a               closure.rst
cts-3          working    ECO after routing     +47.6       0         +8.0        none          n/a    n/a               closure.rst
cts-4          working    clock tree            n/a         n/a       n/a         n/a           n/a    n/a               closure.rst
cts-5          working    ECO after routing     +22.6       0         +5.4        none          n/a    n/a               closure.rst
cts-6          working    timing checks, PASS   +46.4 (so)  0         +3.5 (so)   none          0      7,853             closure.rst
route-2        2e57864    ECO after routing     +33.3       0         +10.0       none          0      n/a               closure.rst
synth-2        c9c1541    synthesis             +6.8        0         n/a         n/a           n/a    n/a               closure.rst
route-3        c173c4e    ECO route, stopped    +19.9       0         +10.2       none          22702  n/a               closure.rst
route-4        working    detailed route        +19.9       0         +11.1       none          0      n/a               closure.rst
eco-2          9c5e22b    ECO after routing     +31.0       0         +7.0        none          0      n/a               closure.rst
timing-1       9c5e22b    timing checks, PASS   +52.2 (so)  0         +6.2 (so)   none          n/a    n/a               closure.rst
signoff-5      9c5e22b    sign-off, PASS        +52.2 (so)  0         +6.2 (so)   none          0      7,812             closure.rst
signoff-6      b49acb9    make signoff, PASS    +52.2 (so)  0         +6.2 (so)   none          0      7,812             this table
hold-1         bde0548    hold report           n/a         n/a       +12.6       n/a           n/a    n/a               closure.rst
hold-2         9c5e22b    hold report           n/a         n/a       +7.0        n/a           n/a    n/a               closure.rst
release-1.0    39a6fc4    make release, PASS    +52.2 (so)  0         +6.2 (so)   none          0      7,812             release-1.0.rst
stop-1         c8ab9fa    ECO, first layout     +31.0       0         +7.0        none          0      n/a               eco-stream-stop.rst
signoff-eco-1  c8ab9fa    sign-off part, FAIL   n/a         n/a       n/a         none          n/a    n/a               eco-stream-stop.rst
stop-2         441101f    ECO after fixes       +31.0       0         +7.0        none          0      7,836             eco-stream-stop.rst
signoff-eco-2  441101f    sign-off part, PASS   +52.0 (so)  0         +6.2 (so)   none          0      7,836             eco-stream-stop.rst
signoff-eco-3  9ab12cc    ECO sign-off, PASS    +52.0 (so)  0         +6.2 (so)   none          0      7,836             eco-stream-stop.rst
release-1.1    e00c638    make release, PASS    +52.0 (so)  0         +6.2 (so)   none          0      7,836             release-1.1.rst
bench-1.2      70f8a30    bench on folded RTL   n/a         n/a       n/a         n/a           n/a    n/a               power-recovery.rst
power-1.1      e00c638    power check, 108.29   n/a         n/a       n/a         none          n/a    7,836             power-recovery.rst
breakdown-1.1  e00c638    power by group        n/a         n/a       n/a         none          n/a    7,836             power-recovery.rst
base-1.2       70f8a30    GDS, folded RTL       +23.8       0         +6.2        none          0      7,895             power-recovery.rst
faults-1       working    faults check, PASS    n/a         n/a       n/a         n/a           n/a    n/a               bench-faults.rst
mutant-111     working    proof, differs        n/a         n/a       n/a         n/a           n/a    n/a               mutants.rst
recover-1      working    ECO stage on base     +29.9       0         +7.5        none          0      n/a               power-recovery.rst
synthinv-1     working    placement             0 (met)     0         n/a         none          n/a    6,607 (placed)    power-recovery.rst
inv-1          dead0aa    GDS, power 107.98     +25.9       0         +6.5        none          0      7,454             power-recovery.rst
scan-1         working    GDS, sign-off slack   +36.5 (so)  0         +6.6 (so)   none          0      n/a               power-recovery.rst
activity-1     working    workload counts       n/a         n/a       n/a         n/a           n/a    n/a               power-recovery.rst
review-1.2     working    review probes, PASS   n/a         n/a       n/a         n/a           n/a    n/a               design_review.rst
spare-1        working    GDS, sign-off part    +25.6       0         +6.2        none          0      7,945             power-recovery.rst
macrogate-1    working    GDS, power 78.05      +42.6 (so)  0         +0.8 (so)   none          0      n/a               power-recovery.rst
int-1          9b1f249    GDS, setup missed     -49.1       -71.4     +7.7        none          0      n/a               power-recovery.rst
int-2          c6ad973    GDS, all levers       +24.6       0         +8.4        none          0      7,451             power-recovery.rst
signoff-1.2    c6ad973    sign-off, PASS        +35.8 (so)  0         +8.4 (so)   none          0      7,451             power-recovery.rst
release-1.2    c27d824    make release, PASS    +35.8 (so)  0         +8.4 (so)   none          0      7,451             release-1.2.rst
fourstate-1    746c481    four-state bench      n/a         n/a       n/a         n/a           n/a    n/a               design_review.rst
gatecheck-1    746c481    macro gate check      n/a         n/a       n/a         n/a           n/a    n/a               design_review.rst
cases-1        746c481    cases and distances   n/a         n/a       n/a         n/a           n/a    n/a               mutants.rst
review-1.3     4d485b6    review benches        n/a         n/a       n/a         n/a           n/a    n/a               design_review.rst
metal-1        working    ECO, full route       -11.4       -11.4     +8.4        none          0      7,451             metal-eco.rst
metal-2        working    ECO, full route       +21.9       0         +8.4        none          0      7,451             metal-eco.rst
metal-3        working    ECO, held route       -87.6       -87.6     +8.4        none          0      7,451             metal-eco.rst
metal-4        working    ECO, held route       +24.6       0         +8.4        none          0      7,451             metal-eco.rst
equiv-eco-1    5ff7001    ECO equivalence       n/a         n/a       n/a         n/a           n/a    n/a               metal-eco.rst
metal-5        416c8b6    ECO, held route       -17.6       -17.6     +8.4        none          0      7,451             metal-eco.rst
metal-6        working    ECO, held route       +24.6       0         +8.4        none          0      7,451             metal-eco.rst
metal-7        working    ECO, held route       +24.4       0         +8.4        none          0      7,451             metal-eco.rst
metal-8        e7c8beb    ECO, held route       +24.1       0         +8.4        none          0      7,451             metal-eco.rst
eco-check-1    e7c8beb    ECO sign-off, layout  +35.1 (so)  0         +8.4 (so)   none          0      7,451             metal-eco.rst
gatesim-1.3    working    ECO bench, gate sim   n/a         n/a       n/a         n/a           n/a    n/a               metal-eco.rst
mutant-1.3     5ff7001    mutant proofs         n/a         n/a       n/a         n/a           n/a    n/a               mutants.rst
signoff-1.3    1f84f03    ECO sign-off, PASS    +35.1 (so)  0         +8.4 (so)   none          0      7,451             metal-eco.rst
release-1.3    1ca4515    make release, PASS    +35.1 (so)  0         +8.4 (so)   none          0      7,451             release-1.3.rst
fold-1.4       702e0ba    bench and mutants     n/a         n/a       n/a         n/a           n/a    n/a               speed-grade.rst
budget-1.3     7a68afb    timing at 1 GHz       -86.9       -7,127    n/a         n/a           n/a    n/a               speed-grade.rst
budget-place   7a68afb    placement             +44.5       0         n/a         none          n/a    n/a               speed-grade.rst
speed-1        7a68afb    ECO after routing     +40.1       0         +10.9       none          n/a    n/a               speed-grade.rst
speed-2        d446d2e    ECO after routing     +39.6       0         +10.9       none          0      7,464             speed-grade.rst
timing-1ghz-1  d446d2e    timing checks, PASS   +49.6 (so)  0         +10.7 (so)  none          n/a    n/a               speed-grade.rst
budget-route   d446d2e    timing at 1 GHz       +39.6       0         n/a         none          n/a    n/a               speed-grade.rst
bench-1ghz-1   5eed718    bench at 1 GHz        n/a         n/a       n/a         n/a           n/a    n/a               speed-grade.rst
power-1ghz-1   d446d2e    power and IR, PASS    n/a         n/a       n/a         n/a           n/a    n/a               speed-grade.rst
case-19-1      working    bench and mutant      n/a         n/a       n/a         n/a           n/a    n/a               mutants.rst
mutant-1.4     702e0ba    mutant proofs         n/a         n/a       n/a         n/a           n/a    n/a               mutants.rst
speed-3        working    ECO after routing     +15.8       0         +10.6       none          0      n/a               speed-grade.rst
timing-1ghz-2  working    timing checks, PASS   +25.3 (so)  0         +10.0 (so)  none          n/a    n/a               speed-grade.rst
speed-4        8bdf6d6    routing check, FAIL   +42.6 (so)  0         +10.0 (so)  none          2,580  n/a               speed-grade.rst
speed-5        working    ECO route, FAIL       +35.5       0         +10.6       none          2,049  n/a               speed-grade.rst
speed-6        working    ECO route, FAIL       n/a         n/a       n/a         none          3      n/a               speed-grade.rst
signoff-1.4a   8bdf6d6    sign-off, FAIL        n/a         n/a       n/a         none          n/a    n/a               speed-grade.rst
speed-7        ecda064    ECO after routing     +39.6       0         +10.9       none          0      7,464             speed-grade.rst
signoff-1.4b   ecda064    sign-off, FAIL        n/a         n/a       n/a         none          1      n/a               speed-grade.rst
drc-1          9545a2a    DRC, routing, LVS     n/a         n/a       n/a         none          0      n/a               speed-grade.rst
signoff-1.4    9545a2a    sign-off, PASS        +49.6 (so)  0         +10.7 (so)  none          0      7,489             speed-grade.rst
release-1.4    3536357    make release, PASS    +49.6 (so)  0         +10.7 (so)  none          0      7,489             release-1.4.rst
outline-1      db99b83    ECO after routing     +39.6       0         +10.9       none          0      7,464             compact.rst
compact-place  1ca85eb    placement             +31.8       0         n/a         58 edges      n/a    n/a               compact.rst
compact-1      1ca85eb    ECO after routing     +8.3        0         +10.5       none          n/a    n/a               compact.rst
budget-c1      1ca85eb    timing budget         +8.3        0         n/a         n/a           n/a    n/a               compact.rst
compact-2      working    ECO after routing     +49.7       0         +7.6        none          3      n/a               compact.rst
compact-3      e7fc342    ECO after routing     +61.6 (so)  0         +7.6 (so)   none          0      7,482             compact.rst
review-1.5     e7fc342    review                n/a         n/a       n/a         n/a           n/a    n/a               design_review.rst
compact-4      working    ECO after routing     +34.7       0         -1.1        none          0      n/a               compact.rst
routeclean-1   working    DRC, routing, LVS     +39.7       0         +10.9       none          0      n/a               compact.rst
standard-2     e993775    ECO after routing     +39.7       0         +10.9       none          0      n/a               compact.rst
compact-5      working    ECO after routing     +34.9       0         +9.6        none          0      n/a               compact.rst
compact-6      cefb100    ECO after routing     +30.6       0         +9.9        none          0      7,500             compact.rst
compact-7      working    routing, stopped      +28.8 grt    0         -8.0 grt    none          n/a    n/a               compact.rst
compact-8      working    ECO route, FAIL       +30.8       0         +7.8        none          n/a    n/a               compact.rst
compact-9      cefb100    ECO after routing     +30.6       0         +9.9        none          0      7,500             compact.rst
budget-c9      cefb100    timing budget         +22.7       0         n/a         n/a           n/a    n/a               compact.rst
stop19-1       75be8a7    bench and mutants     n/a         n/a       n/a         n/a           n/a    n/a               mutants.rst
pins-fail-1    b53d243    pin check, FAIL       n/a         n/a       n/a         n/a           n/a    n/a               compact.rst
compact-9-ly   cefb100    DRC, LVS, power, IR   n/a         n/a       n/a         none          2      n/a               compact.rst
compact-10     723d712    ECO after routing     +30.6       0         +10.0       none          0      7,500             compact.rst
signoff-std    31f89aa    sign-off, PASS        +49.6 (so)  0         +10.7 (so)  none          0      7,489             compact.rst
signoff-1.5a   723d712    sign-off, FAIL        +52.1 (so)  0         +6.5 (so)   none          0      7,524             compact.rst
compact-11     363a2fd    ECO after routing     +30.6       0         +10.0       none          0      n/a               compact.rst
signoff-c11    363a2fd    slack, electrical     +52.1 (so)  0         +7.1 (so)   none          n/a    7,525             compact.rst
rtl-1.5        7ca3a72    four-state, gates     n/a         n/a       n/a         n/a           n/a    n/a               compact.rst
signoff-1.5    5195460    sign-off, PASS        +52.1 (so)  0         +7.1 (so)   none          0      7,525             compact.rst
porthold-1     76a09f8    hold cells at ports   n/a         n/a       n/a         n/a           n/a    n/a               compact.rst
release-1.5    9151bf9    make release, PASS    +52.1 (so)  0         +7.1 (so)   none          0      7,525             release-1.5.rst
trace-1.6      76a09f8    hold trace, 1.5       n/a         n/a       n/a         n/a           n/a    n/a               derivative-13macro.rst
review-1.6     6342e27    plan review           n/a         n/a       n/a         n/a           n/a    n/a               derivative-13macro.rst
rtl-1.6        working    bench and mutants     n/a         n/a       n/a         n/a           n/a    n/a               derivative-13macro.rst
hold16-1       working    routing               +43.7       0         +5.8        none          0      n/a               derivative-13macro.rst
hold16-2       working    routing               +78.9       0         +3.7        none          0      n/a               derivative-13macro.rst
hold16-3       working    ECO after routing     +44.4       0         +2.9        none          0      7,461             derivative-13macro.rst
hold16-4       working    routing, stopped      +45.9 dr    0         -5.3 dr     none          2,255  n/a               derivative-13macro.rst
hold16-5       working    routing               +75.3       0         +7.8        none          0      n/a               derivative-13macro.rst
hold16-6       working    ECO after routing     +74.7       0         +7.3        none          0      7,520             derivative-13macro.rst
hold16-7       working    tree, stopped         n/a         n/a       n/a         n/a           n/a    n/a               derivative-13macro.rst
regress-1.6    4e9dcc6    ECO after routing     +30.6       0         +10.0       none          0      n/a               derivative-13macro.rst
targets-1.5c   4e9dcc6    target checks         n/a         n/a       n/a         n/a           n/a    n/a               derivative-13macro.rst
13macro-1      4e9dcc6    ECO after routing     +74.7       0         +7.3        none          0      7,520             derivative-13macro.rst
budget-16      4e9dcc6    timing budget         +31.9       0         n/a         n/a           n/a    n/a               derivative-13macro.rst
pins-fail-2    working    pin check, FAIL       n/a         n/a       n/a         n/a           n/a    n/a               derivative-13macro.rst
fplan-fail-1   4e9dcc6    floorplan, FAIL       n/a         n/a       n/a         n/a           n/a    n/a               derivative-13macro.rst
signoff-1.6a   1de6085    sign-off, FAIL        +89.6 (so)  0         +6.9 (so)   none          2      7,545             derivative-13macro.rst
13macro-2      1de6085    ECO after routing     +74.7       0         +7.3        none          6      n/a               derivative-13macro.rst
drc16b         1de6085    DRC, routing, LVS     n/a         n/a       n/a         n/a           6      n/a               derivative-13macro.rst
lastfix-1      working    ECO after routing     n/a         n/a       n/a         none          6      n/a               derivative-13macro.rst
lastfix-2      working    ECO after routing     n/a         n/a       n/a         none          0      n/a               derivative-13macro.rst
lastfix-3      working    ECO after routing     n/a         n/a       n/a         none          6      n/a               derivative-13macro.rst
lastfix-4      working    ECO after routing     n/a         n/a       n/a         none          0      n/a               derivative-13macro.rst
13macro-3      93354a9    ECO after routing     +74.7       0         +7.3        none          0      7,520             derivative-13macro.rst
drc16c         93354a9    DRC, routing, LVS     n/a         n/a       n/a         n/a           0      n/a               derivative-13macro.rst
signoff-1.6    93354a9    sign-off, PASS        +89.7 (so)  0         +6.9 (so)   none          0      7,545             derivative-13macro.rst
release-1.6    56305cd    make release, PASS    +89.7 (so)  0         +6.9 (so)   none          0      7,545             release-1.6.rst
twelfth-1      af44046    bench run, PASS       n/a         n/a       n/a         n/a           n/a    n/a               checks-1.6b.rst
cases-fail-1   working    model test, FAIL      n/a         n/a       n/a         n/a           n/a    n/a               checks-1.6b.rst
rules-1.6b     e960dbb    rule check, PASS      n/a         n/a       n/a         n/a           0      n/a               checks-1.6b.rst
rules-1.4b     3536357    rule check, PASS      n/a         n/a       n/a         n/a           0      n/a               checks-1.6b.rst
rulefaults-1   5c4bfac    rule check, FAIL      n/a         n/a       n/a         n/a           n/a    n/a               checks-1.6b.rst
bounds-1.6b    81847f2    RTL count             n/a         n/a       n/a         n/a           n/a    n/a               checks-1.6b.rst
bounds-1.6c    d826955    RTL count, probe      n/a         n/a       n/a         n/a           n/a    n/a               checks-1.6b.rst
cancel-1       d09708f    bench run, fault      n/a         n/a       n/a         n/a           n/a    n/a               fp-cancel.rst
cancel-2       working    12 runs with fault    n/a         n/a       n/a         n/a           n/a    n/a               fp-cancel.rst
cancel-3       working    sign-off bench, copy  n/a         n/a       n/a         n/a           n/a    n/a               fp-cancel.rst
cancel-4       working    bench run, faults     n/a         n/a       n/a         n/a           n/a    n/a               fp-cancel.rst
cancel-5       d09708f    model probe           n/a         n/a       n/a         n/a           n/a    n/a               fp-cancel.rst
cancel-6       d09708f    model probe           n/a         n/a       n/a         n/a           n/a    n/a               fp-cancel.rst
xbench-1       working    sign-off bench        n/a         n/a       n/a         n/a           n/a    n/a               fp-cancel.rst
cancel-err-1   working    checks, error paths   n/a         n/a       n/a         n/a           n/a    n/a               fp-cancel.rst
ci-cancel-1    d09708f    make ci, PASS         n/a         n/a       n/a         n/a           n/a    n/a               fp-cancel.rst
cases-fail-2   working    model test, FAIL      n/a         n/a       n/a         n/a           n/a    n/a               fp-cancel.rst
signoff-1.6b   e960dbb    sign-off, PASS        +89.7 (so)  0         +6.9 (so)   none          0      7,545             checks-1.6b.rst
release-1.6b   df6f076    make release, PASS    +89.7 (so)  0         +6.9 (so)   none          0      7,545             checks-1.6b.rst
=============  =========  ====================  ==========  ========  ==========  ============  =====  ================  ===========================

"working" marks a run on files that were still being edited, which cannot be rebuilt from a commit.
"(so)" marks sign-off's figures, with its own extraction at every corner. ci-1 is the CI target run on a
fresh clone (12 minutes 22 seconds); its placement met setup at SS with no negative slack.

signoff-4 is `make signoff` on a fresh clone of 1c3cf06 (28 minutes at 8 threads): CI's checks, the layout
from the RTL to GDS, the views, the rule and target checks, equivalence and scan shift of the routed
netlist, then the whole sign-off with its record compared against runs/signoff.csv. Its DEF and netlist equal
signoff-3's line for line, because every stage runs at a pinned thread count.

route-3 and route-4 left clock-trunk detours below M6 (26 and 20), and route-3's ECO route was stopped at
22,702 violations. signoff-5 wrote runs/signoff.csv with `--record`. signoff-6 is `make signoff` on a fresh
clone of b49acb9 (25 minutes at 8 threads), SIGNOFF PASS with 29 checks passed, the record compared within
its 2%, and frozen, antenna, rebuilt, levels and faults not applicable. Its final DEF and netlist equal
signoff-5's byte for byte.

bench-2 is the bench, coverage and mutant run on the RTL without unknowns (12 runs, 96.8% lines, 94.0%
branches, 27 of 30 and 19 of 20 mutants). cts-1 to cts-6 are the hold trials on the bde0548 netlist, and
route-2 is the grid and pin changes with the shared stage procedures on that netlist, which left no trunk
detour. timing-1 is `--only slack,clocks,electrical` on the layout that signoff-5 then judged. hold-1 and
hold-2 are `make hold-report` on a rebuild of bde0548 and on signoff-5's layout (8,150 and 2,958 hold cells),
with the flow's own hold at FF.

stop-1 and stop-2 are the ECO stages of release 1.1 on the release 1.0 database (``make eco``), with the
flow's own timing of the extracted ECO layout. signoff-eco-1 and signoff-eco-2 are sign-off runs of the ECO
configuration with every check but the bench, coverage, mutants, gate simulation and goals: the first was
stopped after its parasitics, electrical, LVS and routing checks had failed, and the second passed all 24
checks that it ran. signoff-eco-3 is the whole ECO sign-off with ``--record``, which wrote the ECO's rows of
runs/signoff.csv.

bench-1.2 is ``make bench`` (lock, design, bench, coverage, mutants) on the folded RTL of release 1.2. power-1.1
is sign-off's power check alone on the release 1.1 layout rebuilt at e00c638, and breakdown-1.1 is
``make power-breakdown`` on that run.
base-1.2 is the folded RTL through the release 1.1 flow to GDS, with its power (108.47 mW) from sign-off's power
check alone. faults-1 is ``signoff run --only faults`` with the two stop faults of the bench, and mutant-111 the
proof and witness of control mutant 111.
recover-1 is the repair stage with the area recovery on the base-1.2 routed database. synthinv-1 is the
synthesis with the freed inverting gates taken to placement, and inv-1 that synthesis with the recovery to GDS
on the frozen outline, with sign-off's power check. scan-1 is the stitching within clock-gate groups on the base
netlist, to GDS, with sign-off's slack check.
spare-1 is the spare cells on the base netlist, with sign-off's placement, routing, structure, LVS, clocks and
constrained checks. macrogate-1 is the macro clock gates alone on the base netlist, with sign-off's slack,
clocks and power checks. int-1 is the first layout with every lever, whose area recovery disturbed the clock
trunks, and int-2 the same without it. signoff-1.2 is ``signoff run --record`` on the int-2 layout, which wrote
the rows of runs/signoff.csv for release 1.2.
release-1.2 is ``make release`` on a fresh clone of c27d824, whose layout is byte-identical to signoff-1.2's.

fourstate-1 is the 12 bench runs of release 1.2 in the four-state simulator, with a probe of the ring outputs
and resets (Design review, R12-10). gatecheck-1 is ``make macro-gate`` on rtl/ and on a copy with one gate
enable tied to 1. cases-1 is the key_distance and capacity_marker cases with ``make key-distance`` on the 12
runs of release 1.2 and on the new cases, and the bench on capacity_marker with and without control mutant 111.
review-1.3 is the independent review's benches on the RTL patch of release 1.3 (Design review, Review of the
release 1.3 stop). metal-1 to metal-8 are ``make eco-layout`` on the release 1.2 database with the spare netlists
of runs/metal-eco.rst, WNS and hold from the flow's extraction; equiv-eco-1 is the direct equivalence of the
metal-4 netlist against the patched RTL, which found no relation, and the two-step proof that replaced it.
eco-check-1 is sign-off on the ECO configuration without the bench, coverage, mutants, gate simulation, faults
and record, and gatesim-1.3 is its bench and gate simulation with the bench patch of release 1.3, both on the
metal-8 layout. signoff-1.3 is ``signoff run --record`` on the ECO configuration, which wrote the ECO's rows of
runs/signoff.csv (SIGNOFF PASS, 30 passed). mutant-1.3 is ``make mutant-proof`` on the three older survivors in
the patched copy, at module and top level, none of which gave a proof. release-1.3 is ``make release`` on a fresh clone of 1ca4515,
whose layouts are byte-identical to those that signoff-1.3 judged.
activity-1 is the workload run of the bench in an instrumented copy of the RTL that counted the macro accesses
and the accumulator accesses whose data is unused; the copy was not kept. review-1.2 is the independent
review's bench, synthesis, equivalence, gate-simulation and mutant runs on the memory clock gating and its
differential simulations of old against new RTL (Design review, Review of the memory clock gating).

fold-1.4 is ``make bench`` (lock, design, bench, coverage, mutants) on the folded RTL of release 1.3 at 900 MHz.
budget-1.3 is ``make timing-budget`` on the routed release 1.3 layout at 1,000 ps (its final DEF and the flow's
extraction), budget-place the same on the folded RTL synthesized and placed at 1,000 ps with ideal clocks, and
budget-route the same on the speed-2 layout. speed-1 and speed-2 are the flow at 1,000 ps to the final stage before
and after the change to the clock-trunk pass, and timing-1ghz-1 is ``signoff run --only
slack,clocks,electrical,sdc,parasitics,constrained`` on the speed-2 layout.
bench-1ghz-1 is ``signoff run --only lock,design,bench`` on the 1 GHz configuration (all 12 runs at 1.0 ns), and
power-1ghz-1 ``--only power,ir`` on the speed-2 layout: 60.84 mW on the workload at TT and 0.80% static drop.
case-19-1 is the lines_wait run with and without mutant 19, and mutant-1.4 the top-level proofs of the isect_sched
and slot_room survivors (4 threads, 1,800 s a direction, no answer).
with the setup repair of the final stage, and timing-1ghz-2 is ``signoff run --only slack,electrical`` on speed-4.
The restitch trials that led to them (restitch-1 and restitch-2) ran on a working copy and have no row of their
own.
speed-3 to speed-6 are the flow at 1 GHz with the chains stitched again by clock leaf after the tree
(restitch-3, whose trials restitch-1 and restitch-2 ran on a working copy and have no row of their own), without
a setup repair, with sizing or threshold swaps in the final stage, and with a 45 ps setup margin on the global
routes. timing-1ghz-2 is ``signoff run --only slack,electrical`` on speed-3, and speed-4's sign-off figures come
from ``--only slack,electrical`` and ``--only lvs,routing,placement``. speed-7 is the release layout.
signoff-1.4 is ``signoff run --record`` on the release 1.4 layout (14 jobs), SIGNOFF PASS with 29 checks passed
and frozen, antenna, rebuilt, levels and record not applicable; it wrote the spgemm_engine_1ghz rows of
runs/signoff.csv.
release-1.4 is ``make release`` on a fresh clone of 3536357, whose placed and final DEF equal signoff-1.4's.
signoff-1.4a and signoff-1.4b are ``signoff run --record`` on the speed-4 layout and on the first release layout,
stopped after LVS (one short) and DRC (one V0.M1.AUX.3 marker) had failed; neither wrote a record.

outline-1 is the standard outline built from an empty folder at the commit that made the outline a parameter; its
DEF and netlists equal release 1.4's. compact-place to compact-10 are the compact layouts of release 1.5
(runs/compact.rst), "grt" marking figures after the repair on the global routes where the routing stage stopped.
review-1.5 is the independent review of the compact plan. routeclean-1 traced the routing stage's violations on a
copy of the release 1.4 build, and standard-2 rebuilt the standard outline with the fix. compact-9-ly is
``signoff run --only drc,lvs,routing,antenna,power,ir`` on compact-9, which found two V0.M1.AUX.3 markers that
compact-10 then moved away. stop19-1 is the bench, coverage and mutant run with the lines_wait stop in the twelve
runs. signoff-std is ``signoff run --record`` on the standard outline after the routing-stage change (10 jobs, 46
minutes), SIGNOFF PASS with 29 checks passed; it rewrote the spgemm_engine_1ghz rows of runs/signoff.csv.
signoff-1.5a is ``signoff run --record`` on the compact-10 layout, SIGNOFF FAIL on port_buffers alone; its figures
were not kept in runs/signoff.csv. compact-11 is the layout with the two inputs buffered. signoff-1.5 is
``signoff run --record`` on compact-11 (14 jobs, 34 minutes), SIGNOFF PASS with 29 checks passed; it wrote the
spgemm_engine_compact rows of runs/signoff.csv. release-1.5 is ``make release OUTLINE=compact`` on a fresh clone of 9151bf9,
whose placed and final DEF equal signoff-1.5's. porthold-1 traced the hold cells on output-port paths of compact-11 in the timer and
with ``make hold-report``, which times those paths since that run.
budget-c1 and budget-c9 are ``make timing-budget`` on the routed DEF and SPEF of compact-1 and compact-9 (classes in
runs/compact.rst). signoff-c11 is ``signoff run --only electrical,slack,placement,routing`` on compact-11. rtl-1.5
is ``make four-state macro-gate`` and ``make key-distance`` on the release 1.5 RTL, which is release 1.4's.
trace-1.6 traced release 1.5's SRAM-input and output-port hold cells on the final databases of compact-11 and
signoff-std, with the scripts of 76a09f8. review-1.6 is the independent review of the plan's section 13-macro
derivative. rtl-1.6 is the bench, coverage and mutant runs of both builds and the RTL checks of the derivative,
run in a working copy with the content of af5c5ef. hold16-1 to hold16-6 are the tree and routing stages of the
derivative on one placement with the settings tried for its hold cells, "dr" marking figures after detailed
routing where the routing stage was stopped. regress-1.6 rebuilt the compact and standard layouts with the common
scripts of 4e9dcc6 (the compact figures shown, both placed and final DEF equal to those signed off). 13macro-1 is
the derivative's layout. pins-fail-2 and fplan-fail-1 show the pin check and the floorplan check failing on a
moved pin and a turned macro.
signoff-1.6a is ``signoff run --record`` on 13macro-1, SIGNOFF FAIL on two V0.M1.AUX.3 markers alone; it wrote
rows of runs/signoff.csv that signoff-1.6 wrote again. 13macro-2 moved both cells in one final-stage round and
left 6 router violations, which drc16b (``signoff run --only drc,routing,lvs``) confirmed. lastfix-1 to lastfix-4
are final-stage trials on copies of that routing stage (DRC column: router violations left). 13macro-3 is the
release layout with the second move in a round of its own, and drc16c its DRC, routing and LVS check.
signoff-1.6 is ``signoff run --record`` on 13macro-3 (14 jobs, 36 minutes), SIGNOFF PASS with 29 checks passed;
it wrote the spgemm_engine_13macro rows of runs/signoff.csv.
release-1.6 is ``make release OUTLINE=13macro`` on a fresh clone of 56305cd, whose placed and final DEF equal
signoff-1.6's.
hold16-7 is the tree stage with a skew bound of 20 ps, which built the tree of hold16-3 and was stopped.
targets-1.5c is ``make check-targets OUTLINE=compact`` with the macro clock pins counted, on release 1.5's layout.
budget-16 is ``make timing-budget BUDGET_SLACK_MAX=100`` on the placements of 13macro-1 and of the compact layout
(the 13-macro figure shown).
twelfth-1 is the twelfth bench run of design.json in the project's simulator (``make key-distance`` with its
arguments): at a2dd7ba it stopped on a missing case, at af44046 it passed for both builds, and with mutant 19
planted it failed. cases-fail-1 is the case folder model test run on the folders of a2dd7ba, where it failed.
rules-1.6b is the mended rule check on the 13-macro, compact and standard layouts that main builds (DRC column:
rule violations), and rulefaults-1 is ``make check-rules-faults OUTLINE=13macro``, where the check failed on both
broken copies as it should. signoff-1.6b is ``signoff run --record`` on the release 1.6 layout with the mended rule
reports in its views (14 jobs, 39 minutes), SIGNOFF PASS with 29 checks passed and runs/signoff.csv unchanged.
release-1.6b is ``make release OUTLINE=13macro`` on a fresh clone of df6f076, whose placed and final DEF and
netlist equal release-1.6's; its manifest differs in the three rule reports, the GDS date fields and the report.
rules-1.4b is release 1.4 rebuilt on a fresh clone of 3536357 (the same DEF and netlist as signoff-1.4), judged
by the rule check of e960dbb.
bounds-1.6b is the count of clock edges through the two crossings behind the Interface specification's bounds on
the configuration landing and the snapshot age; it is a count of the RTL, not a simulation.
bounds-1.6c is the count of the second handshake that a write executed after a core reset, before the
configuration has landed, can need (one case that bounds-1.6b missed), behind the Interface specification's
bounds of d826955 and of the landing after a core reset with no write, with a probe simulation of the
configuration crossing at c834258's RTL that is not part of the repository.
cancel-1 to cancel-6 and cases-fail-2 are the runs behind case fp_cancel and ``make bench-extra-faults``: the run
that plays the case, failing on the fault of the FP32 add's flush compare for both design files (cancel-1); the
twelve runs of design.json passing with that fault in both simulators (cancel-2); the case in sign-off's simulator
on copies whose design.json plays it instead of run +test=ring (cancel-3); three more faults of the same line,
which the first version of the case missed twice (cancel-4); a model of the fault on every case (cancel-5); a count
of the one-bit losses at the bottom exponents in every case (cancel-6); and the case-file model test on a changed
copy (cases-fail-2). xbench-1 is the sign-off bench with the run as an ``[[extra_bench]]``, which the bench check
did not play; cancel-err-1 shows ``make bench-extra-faults`` stopping as an error on a broken and on a stray patch,
and the case generator refusing bad scenarios. ci-cancel-1 is ``.ci/run`` on a fresh clone of d09708f.
