.. ===========================================================================
.. runs.rst  Table of implementation runs
.. ===========================================================================

====
Runs
====

1 Table
=======

Every run of the flow that decided something is listed below, newest last.
The figures come from the flow's own reports at the stage reached (slow
corner, 5% OCV, 20 ps setup uncertainty, scan flops and clock gates in).
Runs before clock-tree synthesis use ideal clocks. A dash marks a figure the
stage does not give. Area is standard-cell area from the stage's database.

.. table:: Runs

   ====  ============  ====================================  =========  =========  ========  ========  =====  ========  =======
   Run   Stage         Change                                WNS (ps)   TNS (ns)   Hold      Overflow  DRC    Util (%)  Record
   ====  ============  ====================================  =========  =========  ========  ========  =====  ========  =======
   P1    placement     first full run, 151.2 um box          -106.9     -0.40      met       1.03x     \-     \-        P1-P10
   P2    placement     fences for readers and halves         -263.1     -90.1      met       10.5x     \-     \-        P1-P10
   P3    placement     sizing keeps the threshold            -135.5     -50.0      met       10.7x     \-     \-        P1-P10
   P4    placement     larger fences                         -171.4     -65.5      met       10.4x     \-     \-        P1-P10
   P5    placement     fences on the halves only             -141.0     -36.9      met       5.7x      \-     \-        P1-P10
   P6    placement     no fences                             -33.9      -2.33      met       1.02x     \-     \-        P1-P10
   P7    placement     macros face their logic               -87.9      -14.9      met       1.01x     \-     \-        P1-P10
   P8    placement     outline 151.74 / 67.77 um             -68.9      -4.01      met       1.01x     \-     \-        P1-P10
   P10   placement     M5 and M6 straps at 2.7 um            -41.4      -3.37      met       1.02x     \-     63.5      P1-P10
   P11   placement     synthesis 40 ps inside the margin     +4.9       0          met       \-        \-     \-        R11-R13
   R12   route         clock tree, routing, final            +12.9      0          met       77 tr     0      \-        R11-R13
   R13   route         buffer A off the inner corner         \-         \-         met       37 tr     0      \-        R11-R13
   P14   placement     TAPS_PER_READER = 16                  -127.9     -3.13      met       \-        \-     \-        R14-R16
   R15   final         placement density 0.60                +13.9      0          +9.0      31 tr     0      \-        R14-R16
   R16   final         outline from the 16-tap netlist       +9.9       0          -15.6     34 tr     0      62.2      R14-R16
   R17   final         routed repair, port registers         +14.8      0          +10.4     \-        0      \-        R17-R19
   R18   final         elastic buffer B turned to MY         +15.4      0          +3.1      10 tr     0      \-        R17-R19
   R19   final         every change above                    +19.6      0          +9.2      21 tr     0      62.2      R17-R19
   R20   final         port-register skew ECO                +10.9      0          +6.6      21 tr     0      62.2      R20
   R21   global route  keep-out at the inner corner          +6.3       0          +10.2     13 tr     \-     \-        R21-R28
   R22   global route  placer aims at 90% of capacity        +7.3       0          +10.0     9 tr      \-     62.2      R21-R28
   R23   global route  control region held to 75%            -26.4      -2.61      +4.1      379 tr    \-     \-        R21-R28
   R24   global route  M6 straps at the kit's 5.4 um         +10.5      0          +10.2     7 tr      \-     \-        R21-R28
   R25   global route  control region held to 90%            -43.4      -4.51      +3.7      1127 tr   \-     \-        R21-R28
   R26   global route  R24 without the corner keep-out       +10.4      0          +10.0     16 tr     \-     \-        R21-R28
   R27   global route  tap set A R180, M6 straps at 5.4 um   +11.1      0          +10.0     4 tr      \-     \-        R21-R28
   R28   final         placer aims at 85% of capacity        +12.1      0          -6.6      3 tr      0      62.2      R21-R28
   R29   final         routed repair reads the SDC afresh    +12.1      0          +9.9      3 tr      0      62.2      R21-R28
   R30   final         clean rebuild, rounded loop steps     +11.6      0          +4.8      3 tr      0      62.5      S22, R30-R34
   R31   final         clock tree copies gates for ports     +8.0       0          +4.4      3 tr      0      62.5      R30-R34
   R34   final         port-skew stage moves groups, twice   +10.8      0          +5.7      3 tr      0      62.5      R30-R34
   R35   final         clean rebuild with R31 and R34        +10.8      0          +5.7      3 tr      0      62.5      S24
   R36   final         chains end on mission port registers  +17.3      0          +9.5      1 tr      0      62.5      R30-R36
   R37   final         clean rebuild with R36                +17.3      0          +9.5      1 tr      0      62.5      S26
   R38   final         clean rebuild of the release sources  +17.3      0          +9.5      1 tr      0      62.5      S28
   R39   global route  release scripts on this machine       +7.7       0          +10.0     1 tr      \-     \-        R39-R62
   R40   global route  no M6 straps over the buffers         +8.6       0          +10.1     0 tr      \-     \-        R39-R62
   R41   final         no M6 over buffers and tap sets       +12.1      0          +9.0      0 tr      0      \-        R39-R62
   R42   global route  buffers 5 um lower                    +9.1       0          +10.1     3 tr      \-     \-        R39-R62
   R43   global route  R40 and R42                           +4.4       0          +10.1     1 tr      \-     \-        R39-R62
   R44   global route  R40, buffers 10 um lower              +9.3       0          +10.1     1 tr      \-     \-        R39-R62
   R45   global route  R40, placer target 0.80               +9.7       0          +10.1     0 tr      \-     \-        R39-R62
   R46   global route  R44, placer target 0.80               +12.4      0          +10.0     0 tr      \-     \-        R39-R62
   R47   global route  R43, placer target 0.80               +8.0       0          +10.0     3 tr      \-     \-        R39-R62
   R48   global route  buffers side by side                  +10.7      0          +10.0     3 tr      \-     \-        R39-R62
   R49   global route  R41 and R42                           +8.0       0          +10.1     2 tr      \-     \-        R39-R62
   R50   global route  R41, placer target 0.80               +10.7      0          +10.0     0 tr      \-     \-        R39-R62
   R51   global route  R41, M5 nets spread apart             +10.5      0          +10.0     0 tr      \-     \-        R39-R62
   R52   final         row-free bands, both notch edges      +16.0      0          +7.1      0 tr      0      \-        R39-R62
   R53   global route  R52, placer target 0.80               +10.3      0          +10.0     1 tr      \-     \-        R39-R62
   R54   global route  R52 and R42                           +13.3      0          +10.0     0 tr      \-     \-        R39-R62
   R55   global route  R53 and R42                           +11.1      0          +10.0     3 tr      \-     \-        R39-R62
   R56   final         R52, 4 um rows off all macros         +2.9       0          +6.4      0 tr      0      \-        R39-R62
   R57   final         4 um rows off all macros              +16.0      0          +9.2      4 tr      0      \-        R39-R62
   R58   final         R57, band on the notch top            +3.5       0          +10.3     1 tr      0      \-        R39-R62
   R59   final         4 um channels at the buffers          +1.5       0          +9.2      1 tr      0      \-        R39-R62
   R60   final         R59, band on the notch top            +12.5      0          +7.3      0 tr      0      \-        S30, R39-R62
   R61   final         clean rebuild with R60, cut off       \-         \-         \-        0 tr      0      62.5      R39-R62
   R62   final         clean rebuild with R60                +12.5      0          +7.3      0 tr      0      62.5      S32, R39-R62
   R63   final         release scripts at 666.6 ps           +11.4      0          +9.3      5 tr      0      \-        grade_1500
   R64   final         R63, fence for reader B               +9.4       0          +8.1      1 tr      0      \-        grade_1500
   R65   global route  R64, history gates a level up         \-         \-         \-        1 tr      \-     \-        grade_1500
   R66   final         R65, tree skew bound 50 ps            +6.5       0          +8.3      0 tr      0      \-        grade_1500
   R67   final         R65, tree skew bound 30 ps            +3.9       0          +9.2      0 tr      0      \-        grade_1500
   R68   final         R64, history gates on buffers         +4.9       0          +9.1      0 tr      0      \-        grade_1500
   R69   final         R68, lane gates balanced              +12.3      0          +8.7      0 tr      0      \-        grade_1500
   R70   global route  R69, scan flops resizable             \-         \-         \-        0 tr      \-     \-        grade_1500
   R71   final         R69, gates direct or on buffers       +14.2      0          +9.3      0 tr      0      \-        grade_1500
   R72   final         clean rebuild with R71                +14.2      0          +9.3      0 tr      0      63.5      S34, S35, grade_1500
   R73   placement     R71, fence top at 54 um               \-         \-         \-        \-        \-     \-        grade_1500
   R74   placement     R71, fence top at 58 um               \-         \-         \-        \-        \-     \-        grade_1500
   R75   final         R71, fence top at 51 um               +13.9      0          +8.0      5 tr      0      \-        grade_1500
   R76   final         R71, fence top at 48 um               -5.1       \-         +2.1      0 tr      0      \-        grade_1500
   R77   final         R71, output stage fenced              -23.6      \-         +0.5      5 tr      0      \-        grade_1500
   R78   placement     R77, fence top at 58 um               \-         \-         \-        \-        \-     \-        grade_1500
   R79   final         R77, reader B's loop fenced alone     +4.2       0          +3.1      3 tr      0      \-        grade_1500
   R80   final         reader B's loop fenced alone          +6.1       0          +4.3      4 tr      0      \-        grade_1500
   R82   ECO 1         detect of 0x80, sites by median       -14.9      \-         +9.3      \-        0      \-        eco1
   R83   ECO 1         sites by mean distance                -9.7       \-         +9.3      \-        0      \-        eco1
   R84   ECO 1         registers swapped first (trial)       +5.6       0          +9.3      \-        0      \-        eco1
   R85   ECO 1         swap margin 10 ps (final)             +12.3      0          +9.3      \-        0      \-        eco1
   R86   final         release 1.2 rebuilt, clean clone      +19.7      0          +9.2      0 tr      0      \-        eco1
   R87   ECO 1         release 1.3 in ``make signoff``       +17.5      0          +9.2      0 tr      0      \-        eco1
   R88   ECO 1         release 1.3 rebuilt, clean clone      \-         \-         \-        0 tr      0      \-        mutants
   R89   final         release 1.2 rebuilt, clean clone      \-         \-         \-        0 tr      0      \-        mutants
   R90   ECO 1         release 1.3.1 in ``make signoff``     +17.5      0          +9.2      0 tr      0      \-        mutants
   R91   final         release 1.2's own sign-off            +19.7      0          +9.2      0 tr      0      \-        mutants
   R92   ECO 1         CI pre-test, clean clone, empty HOME  \-         \-         \-        0 tr      0      \-        mutants
   R93   ECO 1         R90 again on a new machine            +17.5      0          +9.2      0 tr      0      \-        mutants
   R94   ECO 1         CI pre-test, cut off                  \-         \-         \-        \-        \-     \-        mutants
   R95   ECO 1         R93 again on a new machine            +17.5      0          +9.2      0 tr      0      \-        mutants
   R96   ECO 1         CI pre-test, clean clone, empty HOME  \-         \-         \-        0 tr      0      \-        mutants
   R97   ECO 1         release 1.3.1 rebuilt, baseline       \-         \-         \-        0 tr      \-     \-        power_recovery
   R98   final         tap-set gates, fed after the tree     -24.6      \-         -13.0     6 tr      \-     \-        power_recovery
   R99   final         unit gates ICGx4                      +12.1      0          +10.4     3 tr      \-     \-        power_recovery
   R100  final         no SRAM branch on the port's net      +13.6      0          +8.5      13 tr     \-     \-        power_recovery
   R101  final         reader B's region inclusive           +10.2      0          -17.9     5 tr      \-     \-        power_recovery
   R102  final         port groups not pulled early          +17.3      0          +8.7      2 tr      \-     \-        power_recovery
   R103  final         R102 in ``make signoff``, stopped     \-         \-         \-        \-        \-     \-        power_recovery
   R104  final         CI pre-test of R102, stopped          \-         \-         \-        \-        \-     \-        power_recovery
   R105  final         reader B's region removed             +18.2      0          +8.9      2 tr      \-     \-        power_recovery
   R106  final         R105 again in ``make signoff``        +18.2      0          +8.9      2 tr      0      63.4      power_recovery
   R107  final         CI pre-test, clean clone, empty HOME  \-         \-         \-        2 tr      0      \-        power_recovery
   R108  route         threshold recovery trial on R105      +11.3      0          +8.5      2 tr      \-     \-        power_recovery
   R109  final         threshold recovery in the chain       +16.4      0          +8.9      2 tr      \-     \-        power_recovery
   R110  final         R109 again in ``make signoff``        +16.4      0          +8.9      2 tr      0      63.4      power_recovery
   R111  final         CI pre-test, clean clone, empty HOME  \-         \-         \-        2 tr      0      \-        power_recovery
   R112  final         crossing mends, buffer A facing west  +13.1      0          +9.4      1 tr      0      63.2      crossing_repairs
   T1    final         R112 with a region for side A         +10.4      0          +5.9      20 tr     \-     \-        crossing_repairs
   R113  final         buffer A turned to face east          +13.7      0          +9.3      0 tr      0      63.2      crossing_repairs
   R114  final         R113 again in ``make signoff``        +16.0      0          +9.1      0 tr      0      63.2      crossing_repairs
   R115  final         CI pre-test, clean clone, empty HOME  \-         \-         \-        0 tr      0      \-        crossing_repairs
   ====  ============  ====================================  =========  =========  ========  ========  =====  ========  =======

Overflow for placement runs is the placer's routing estimate of the top 1%
of tiles, as a ratio of demand to capacity. For routed runs it is the
global router's overflow in tracks (every such edge still had free tracks
in a neighbouring layer). Slack of R82 to R85 is the ECO script's own
extraction of the changed database, at SS with clk_sample at 666.6 ps and
at FF, and R86 and R87 give sign-off's at grade 1500. Slack of R15, R19, R20, R28 to R30 and R34 to R38 is sign-off's (func SS setup,
FF hold). Slack of R16 to R18 is the flow's own extraction of the final
database. Slack of R21 to R27 is the last row of the repair at global
route, at both corners. R28 also misses hold at SS (-18.9 ps) on input port
paths. Slack of R31 is the port-skew stage's own extraction. Overflow of R36 to R38
is after the repair's incremental route; their first pass left 6 tracks.
Runs R39 to R62 start from the synthesized netlist of the release sources.
Their overflow is after the repair's incremental routes, read from the
router's log. Slack of R39, R40, R42 to R51 and R53 to R55 is the last row
of the repair at global route; of R41, R52 and R56 to R59 the routed
repair's own extraction (setup) and the port-skew stage's (hold); of R60
and R62 sign-off's (S30, S32). R61 ran ``make signoff`` to the same final
DEF as R60, and the machine was shut down during its sign-off run S31; R62
repeated it. R12 and R13 were run at 14 taps. Runs R63 to R72 are built
at the 666.6 ps sample period of speed grade 1500. Their slack is the
flow's own extraction of the final database (``make timing``), at 666.6
ps, and their overflow is after the repair (the first pass is given in the
record). R72 is R71 built again by ``make signoff`` in a fresh clone, with
the same final DEF. R73 to R80 tried to bring the west arm under 70% after
placement; R73, R74 and R78 were judged at placement only.
R88 to R93 rebuilt the layouts of releases 1.2 and 1.3 in fresh clones
for release 1.3.1, whose design files are release 1.3's; each gave R81's
and R87's final DEFs, and the slack of R90, R91 and R93 is sign-off's at
grade 1500. The machine was shut down while R90 built its views, after
its two sign-off runs had passed, and its build and logs went with it. R93
repeated R90 on a new machine, from a fresh clone of the same commit with
an empty build folder, and ended with exit 0 in 120 minutes, with the same
final DEFs and sign-off figures. That machine was shut down in turn while
the release runs S59 and S60 ran on R93's build and the CI pre-test R94
ran beside them; none of the three gave a verdict, and R93's build went
with it. R95 repeated R93 on the next machine, from a fresh clone of
commit ``2b4cf5c``, whose design files are those of ``a5e2c3c``, with an
empty build folder, and ended with exit 0 in 125 minutes, with the same
final DEFs and sign-off figures. R96 is the CI pre-test of the same commit.
R97 to R107 are release 1.4's power recovery (``runs/power_recovery.rst``),
built at 666.6 ps from the sources with ECO 1's clamp and the tap-set
gates. Their overflow is the router's after the repair, read from its log
(GRT-9010), and their first pass left 4 to 13 tracks. Slack of R98, R99
and R101 is the port-skew stage's own extraction; of R100, R102 and R105
sign-off's at grade 1500 (S67, S69, S71); of R106 sign-off's (S73). R103
and R104 were stopped when S69 found the clock-pin slews of R102's layout
over the limit. R106 rebuilt R105's final DEF with the same SHA-256. Slack
of R108 is the recovery stage's own extraction; of R109 sign-off's (S76),
built in a scratch copy with the stage in the chain; and R110 rebuilt
R109's final DEF, with the same SHA-256, from commit ``605fa7e``.
R112 to R115 are release 1.5's crossing repairs (``runs/crossing_repairs.rst``),
built at 666.6 ps from the mended RTL. Their overflow is the router's after
its first pass; the repair's routes left none. Slack of R112, T1 and R113
is the flow's own extraction of the final database (``make timing``) at
666.6 ps, and of R114 sign-off's at grade 1500 (S86). T1 is a trial of
R112 with a placement region for reader A's side of the aligner. R114
rebuilt R113's final DEF, with the same SHA-256, from a fresh clone of
commit ``d621bc1``; a first start of it from ``aadcd64`` was stopped when
S81 showed that the reset-check fault patch no longer applied.

2 Sign-off runs
===============

The whole sign-off runs (``signoff run signoff/maggiore_tr.toml``, and
from S34 on also ``signoff/maggiore_tr_1500.toml`` for grade 1500) are
listed below with the layout each judged.

.. table:: Sign-off runs

   ====  ======  ===========================================================
   Run   Layout  Verdict and misses
   ====  ======  ===========================================================
   S15   R15     25 checks passed; port skew at SS 57.6 ps failed
   S17   R17     port skew at SS 87.4 ps and clock slew at TT 204 ps failed
   S19   R19     24 checks passed; port skew at SS 45.4 ps, rtl (folded
                 filter registers) and a stale pending row failed
   S20   R20     28 checks passed; only the pending row of the record,
                 which this run wrote, failed
   S21   R20     SIGNOFF PASS, 29 checks passed and 5 not applicable
   S22   R30     27 checks passed; port skew at SS 108.1 ps, mutants 25 of
                 30 and three faults that could not start failed
                 (``make signoff`` in a fresh clone, record clean_signoff)
   S24   R35     28 checks passed; mutants 25 of 30 and the slip run in
                 gate-level simulation from two random starts failed
                 (``make signoff`` in a fresh clone, record clean_signoff)
   S25   R36     partial (clocks, slack): port skew 27.1 ps at SS, passed
                 (record port_skew_scan_ends)
   S26   R37     28 checks passed; mutants 25 of 30 failed, the analysis
                 of one survivor stopped at its CPU limit; figures
                 recorded (record clean_signoff)
   S27   R37     SIGNOFF PASS at a release, 30 checks passed and 4 not
                 applicable, mutants 26 of 30 (record release_1_0)
   S28   R38     SIGNOFF PASS, 30 checks passed and 4 not applicable, in
                 one ``make signoff`` from a fresh clone (record
                 clean_signoff)
   S29   R41     partial (ir): static drop 8.49% on VDD and 7.98% on VSS
                 failed, with no M6 straps over the elastic buffers
                 (record global_route_overflow)
   S30   R60     partial (slack, clocks, electrical, ir, routing): all
                 passed, port skew 24.1 ps at SS (record
                 global_route_overflow)
   S31   R61     cut off by the machine's shutdown after 13 checks had
                 passed; its reports were lost with the machine
   S32   R62     SIGNOFF PASS, 28 checks passed and 6 not applicable, in
                 one ``make signoff`` from a fresh clone (60 minutes from
                 13:31, sign-off 40 of them); figures recorded (record
                 clean_signoff)
   S33   R62     SIGNOFF PASS at a release, 30 checks passed and 4 not
                 applicable, mutants 26 of 30, every figure equal to the
                 record of S32 (record clean_signoff)
   S34   R72     grade 1450: 28 checks passed, faults failed (the pin
                 check's fault needs the floorplan check to pass on a
                 clean copy, which the west arm's share failed); figures
                 recorded (record grade_1500)
   S35   R72     grade 1500: as S34, figures recorded (record grade_1500)
   S36   R72     grade 1450 release, from a clone of ``0db876b``: SIGNOFF
                 PASS, 30 checks passed and 4 not applicable, faults 7 of
                 7, mutants 26 of 30, 18 of 18 figures equal to the record
                 of S34, 19:30 to 20:42 (record grade_1500)
   S37   R81     grade 1450 in ``make signoff``: SIGNOFF PASS, 29 checks
                 passed and 5 not applicable; figures equal to S34's
                 (record grade_1500)
   S38   R81     grade 1500 in ``make signoff``: SIGNOFF PASS, 29 checks
                 passed and 5 not applicable; figures equal to S35's
                 (record grade_1500)
   S39   R72     grade 1500 release, from a clone of ``13765b7``: SIGNOFF
                 PASS, 30 checks passed and 4 not applicable, faults 7 of
                 7, mutants 26 of 30, 18 of 18 figures equal to the record
                 of S35, 20:09 to 21:07 (record grade_1500)
   S40   R86     grade 1450 on release 1.2's layout in ``make
                 signoff-release-1.2``: SIGNOFF PASS, 30 checks passed and
                 4 not applicable, figures equal to the record (record
                 eco1)
   S41   R86     grade 1500, as S40: SIGNOFF PASS, 30 checks passed and 4
                 not applicable (record eco1)
   S42   R87     ECO 1 at grade 1450 in ``make signoff``: SIGNOFF PASS, 30
                 checks passed (frozen included) and 4 not applicable;
                 figures recorded (record eco1)
   S43   R87     ECO 1 at grade 1500, as S42: SIGNOFF PASS, 30 checks
                 passed and 4 not applicable; figures recorded (record
                 eco1)
   S44   R87     ECO 1 at grade 1450, release, from a clone of
                 ``2290a4a``: SIGNOFF PASS, 31 checks
                 passed and 3 not applicable, faults 8 of 8, 19 of 19
                 figures equal to the record of S42, in 68 minutes
                 (record eco1)
   S45   R87     ECO 1 at grade 1500, release, from a clone of
                 ``e6cf6a0``: SIGNOFF PASS, 31 checks
                 passed and 3 not applicable, faults 8 of 8, 19 of 19
                 figures equal to the record of S43, in 66 minutes
                 (record eco1)
   S46   \-      mutants of ``maggiore_tr`` on release 1.3's bench: 26 of
                 30 with 21 set aside, 18 of 20 (record mutants)
   S47   \-      ``make ci-mutants``, the four configurations on release
                 1.3's bench: as S46 in each (record mutants)
   S48   \-      as S47 with the hold and reset checks and the typed clamp
                 table: as S46 in each (record mutants)
   S49   \-      as S47 on release 1.3.1's bench: as S46 in each (record
                 mutants)
   S50   R92     mutant step of the CI pre-test: as S49 (record mutants)
   S51   R90     ECO 1 at grade 1450 in ``make signoff``, release 1.3.1:
                 SIGNOFF PASS, 30 checks passed and 4 not applicable;
                 figures recorded, equal to S42's (record mutants)
   S52   R90     ECO 1 at grade 1500, as S51: SIGNOFF PASS, 30 checks passed and 4 not applicable;
                 figures recorded, equal to S43's (record mutants)
   S53   R91     grade 1450 on release 1.2's layout in ``make
                 signoff-release-1.2``: SIGNOFF PASS, 30 checks passed and
                 4 not applicable, 18 of 18 figures equal to the record
                 (record mutants)
   S54   R91     grade 1500, as S53: SIGNOFF PASS, 30 checks passed and 4
                 not applicable (record mutants)
   S55   R90     ECO 1 at grade 1450, release, from a clone of
                 ``a5e2c3c`` on R90's build: no verdict, since the
                 machine was shut down during the run (record mutants)
   S56   R90     ECO 1 at grade 1500, release, as S55: no verdict, for
                 the same reason (record mutants)
   S57   R93     ECO 1 at grade 1450 in ``make signoff``, as S51:
                 SIGNOFF PASS, 30 checks passed and 4 not applicable;
                 figures recorded, equal to S51's (record mutants)
   S58   R93     ECO 1 at grade 1500, as S57: SIGNOFF PASS, 30 checks
                 passed and 4 not applicable; figures recorded, equal to
                 S52's (record mutants)
   S59   R93     ECO 1 at grade 1450, release, from a clone of
                 ``a5e2c3c`` on R93's build: no verdict, since the
                 machine was shut down during the run (record mutants)
   S60   R93     ECO 1 at grade 1500, release, as S59: no verdict, for
                 the same reason (record mutants)
   S61   R95     ECO 1 at grade 1450 in ``make signoff``, as S57:
                 SIGNOFF PASS, 30 checks passed and 4 not applicable;
                 figures recorded, equal to S57's (record mutants)
   S62   R95     ECO 1 at grade 1500, as S61: SIGNOFF PASS, 30 checks
                 passed and 4 not applicable; figures recorded, equal to
                 S58's (record mutants)
   S63   R96     mutant step of the CI pre-test: as S49 (record mutants)
   S64   R95     ECO 1 at grade 1450, release, from a clone of
                 ``2b4cf5c`` on R95's build: SIGNOFF PASS, 31 checks
                 passed and 3 not applicable, faults 8 of 8, record 19
                 of 19 items passed, in 77 minutes
                 (record mutants)
   S65   R95     ECO 1 at grade 1500, release, as S64: SIGNOFF PASS, 31
                 checks passed and 3 not applicable, faults 8 of 8, record
                 19 of 19 items passed, in 77 minutes
                 (record mutants)
   S66   RTL     lock, design and bench of the RTL with the tap-set gates:
                 16 of 16 bench items passed (record power_recovery)
   S67   R100    slack, electrical and clocks at grade 1500: pass, setup
                 +13.6 ps, hold +8.5 ps (record power_recovery)
   S68   R100    power and IR at grade 1450: 96.25 mW (record
                 power_recovery)
   S69   R102    slack, electrical and clocks at grade 1500: slack passes
                 (+17.3, +8.7 ps), clocks fails on a clock-pin slew of
                 66.1 ps at TT on 51 pins of reader B (record power_recovery)
   S70   R102    power at grade 1450: 93.96 mW (record power_recovery)
   S71   R105    slack and clocks at grade 1500: pass, setup +18.2 ps, hold
                 +8.9 ps (record power_recovery)
   S72   R106    grade 1450 in ``make signoff`` with ``--record``: SIGNOFF
                 FAIL, 27 checks passed, goals failed on power_mw 93.483
                 (at most 93) (record power_recovery)
   S73   R106    grade 1500 in the same run: SIGNOFF FAIL, 27 checks
                 passed, goals failed on power_mw 95.975 (at most 95.5)
                 (record power_recovery)
   S74   R107    mutant step of the CI pre-test: 26 of 30 and 18 of 20 at
                 both grades, survivors as S72 and S73 (record
                 power_recovery)
   S75   R109    power at grade 1450: 92.50 mW (record power_recovery)
   S76   R109    slack and power at grade 1500: setup +16.4 ps, hold +8.9
                 ps, 94.97 mW (record power_recovery)
   S77   R110    grade 1450 in ``make signoff`` with ``--record``: SIGNOFF
                 PASS, 28 checks passed, 6 not applicable, power 92.50 mW
                 (record power_recovery)
   S78   R110    grade 1500 in the same run: SIGNOFF PASS, 28 checks
                 passed, 6 not applicable, setup +16.4 ps, power 94.96 mW
                 (record power_recovery)
   S79   R111    mutant step of the CI pre-test: 26 of 30 and 18 of 20 at
                 both grades, survivors as S72 and S73 (record
                 power_recovery)
   S80   R112    slack, clocks and power at grade 1500: pass, setup +16.7
                 ps, hold +9.3 ps, 94.94 mW (record crossing_repairs)
   S81   R113    grade 1500 with release 1.4's bench: SIGNOFF FAIL, 27
                 checks passed, crossings failed on the reset synchronizers
                 in scan_shift, faults on the reset-check patch, record on
                 the endpoint and exception counts (record
                 crossing_repairs)
   S82   R113    crossings at grade 1500 with the reset entries in both
                 modes: pass, 10 of 10 (record crossing_repairs)
   S83   RTL     lock, design, bench and coverage at grade 1450 with the
                 crossing tests: pass (record crossing_repairs)
   S84   RTL     mutants at grade 1450 with the crossing tests: 26 of 30
                 and 18 of 20, survivors as S72 (record crossing_repairs)
   S85   R114    grade 1450 in ``make signoff`` with ``--record``: SIGNOFF
                 PASS, 29 checks passed, 5 not applicable, setup +39.0 ps,
                 power 92.06 mW (record crossing_repairs)
   S86   R114    grade 1500 in the same run: SIGNOFF PASS, 29 checks
                 passed, 5 not applicable, setup +16.0 ps, power 94.56 mW
                 (record crossing_repairs)
   S87   R115    mutant step of the CI pre-test: 26 of 30 and 18 of 20 at
                 both grades, survivors as S72 and S73 (record
                 crossing_repairs)
   ====  ======  ===========================================================
