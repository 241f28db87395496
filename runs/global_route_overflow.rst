.. ===========================================================================
.. global_route_overflow.rst  Runs R39 to R62, the last track of overflow
.. ===========================================================================

==================================================
Global-route overflow, runs R39 to R62
==================================================

Every run below starts from the same synthesized netlist (the release
sources, TAPS_PER_READER = 16) and was built with four threads. Trials were
judged at global route; R41, R52, R56, R57, R58, R59 and R60 were also
taken through the routed repair and the port-skew stage. "First route" is
the router's overflow in tracks at the end of its own rounds, "after repair"
the overflow that the incremental routes after the timing repair leave, which
is what detailed routing receives. Setup and hold are the last rows of the
repair at global route, at both corners. The router's congestion report is
not written again when a later incremental route ends with no overflow: it
keeps the earlier markers (the router says so in its log; see the tool notes
in ``tools/``). The figures after repair are therefore read from the router's
log, not from the report.

1 Before
========

R39 is the scripts of release 1.0 (commit b671875) rebuilt on this machine to global
route. Its first route ends with 6 tracks, and the repair's incremental route
leaves 1, on the horizontal edge between the gcells at x 88.92 to 89.49 and
89.49 to 90.06 um, y 92.34 to 92.91 um, which carried 8 wires against a
capacity of 7. That is the pin edge of elastic buffer A (x 89.12 to 97.48,
y 74.16 to 102.16), the place that R37 and R38 left.

2 Cause
=======

The macros block M1 to M4, so a wire that crosses an elastic buffer from
west to east has only M6 above it: 7 tracks in a 0.57 um gcell row with the
router's reserve, and fewer in the rows of an M6 strap pair. In R39, 261
route guides crossed the middle of buffer A, and 19 of its 43 gcell rows were
full. The crossing nets are of no one unit: the register bank's sample side,
which the placer spreads over x 34 to 109 um, and equalizer half B's taps each
lie on both sides of the buffer, and many are long buffered nets between the
register port on the north edge and the tables of both readers.

Two further places were full in the trials, and the last track moved between
them and the buffer from one trial to the next:

* The rows along the notch's top edge west of the corner. The wires between
  the west arm and the rest of the block, most of them the register bank's
  table data of both readers, run east there in the first rows above the
  notch. Where rows are, the grid's M2 to M5 vias at each M5 strap pair (every
  2.7 um) take part of the horizontal tracks: a gcell edge there had a
  capacity of 18 tracks where one in the corner square, which has no rows,
  had 27.
* The control region between the tap sets, where both write words run.

3 Trials
========

.. table:: Trials at global route

   ====  ==========================================  ======  ======  ======  ======  ======  =================
   Run   Change from R39                             First   First   After   Setup   Hold    Tightest place
                                                     route   route   repair  (ps)    (ps)    (share of what
                                                     start   end                             detailed routing
                                                                                             can fill)
   ====  ==========================================  ======  ======  ======  ======  ======  =================
   R39   none (release scripts)                      8721    6       1       +7.7    +10.0   buffer A, 112%
   R40   no M6 straps over the elastic buffers       7876    2       0       +8.6    +10.1   buffer A, 107%
   R41   no M6 straps over the buffers and tap sets  8050    1       0       +7.8    +10.0   buffer A, 106%
   R42   buffers lowered 5 um, to the notch's top    9741    8       3       +9.1    +10.1   tap set A, 109%
   R43   R40 and R42                                 9334    6       1       +4.4    +10.1   tap set A, 106%
   R44   R40, buffers lowered 10 um                  8578    2       1       +9.3    +10.1   buffer A, 109%
   R45   R40, placer's routability target 0.80       8599    1       0       +9.7    +10.1   buffer A, 106%
   R46   R44, placer's routability target 0.80       8393    2       0       +12.4   +10.0   buffer A, 110%
   R47   R43, placer's routability target 0.80       8708    3       3       +8.0    +10.0   tap set A, 108%
   R48   buffers side by side                        9172    4       3       +10.7   +10.0   buffer B, 105%
   R49   R41 and R42                                 7204    5       2       +8.0    +10.1   tap set A, 102%
   R50   R41, placer's routability target 0.80       8361    2       0       +10.7   +10.0   buffer A, 105%
   R51   R41, VDD and VSS M5 straps spread apart     8725    4       0       +10.5   +10.0   buffer A, 106%
   R52   bands without rows along both notch edges   7498    1       0       +12.2   +10.0   buffer A, 104%
   R53   R52, placer's routability target 0.80       7730    1       1       +10.3   +10.0   buffer A, 106%
   R54   R52 and R42                                 7909    7       0       +13.3   +10.0   buffer A, 115%
   R55   R53 and R42                                 8050    9       3       +11.1   +10.0   buffer A, 115%
   R56   R52, rows 4 um off every macro's top        8991    0       0       +4.6    +10.1   buffer A, 107%
         and bottom
   R57   rows 4 um off every macro's top and         10604   13      4       +13.8   +10.2   tap set A, 110%
         bottom
   R58   R57 and the band along the notch's          11437   2       1       +10.9   +10.1   buffer A, 107%
         top edge
   R59   bands without rows 4 um above and           8821    3       1       +8.0    +10.1   buffer A, 107%
         below the elastic buffers only
   R60   R59 and the band along the notch's          7789    2       0       +10.1   +10.1   buffer A, 108%
         top edge
   ====  ==========================================  ======  ======  ======  ======  ======  =================

The grid's M6 straps over the elastic buffers carry the buffers' supply. R41,
without them, was routed and taken to the final database, and sign-off's
drop alone was run on it (``signoff run signoff/maggiore_tr.toml --only ir``,
S29): 8.49% on VDD and 7.98% on VSS at elastic buffer B, against the limit
of 3%, and against 1.68% and 1.56% in S26 on R37. The straps therefore stay, and R40,
R41, R43 to R47 and R49 to R51 were not taken further.

Lowering the buffers (R42, R43) freed the rows above them, but the placer
then split equalizer half A between the body and the west arm's north-west
corner, and the wires of half A crossed tap set A instead. R51 spread each
net's M5 straps half a pitch apart: the via columns then stood in twice as
many gcell columns, and the router's M4 capacity fell by 3%.

Five trials that ended with no overflow or near it were routed, and the
routed repair and the port-skew stage were run on them. Their own extraction
gives the figures below, the port skew being the stage's worst port register
at SS against the mean register arrival, before and after its moves (the
stage aims at 28 ps, and sign-off's limit is 34.48 ps).

.. table:: Routed trials (flow extraction)

   ====  ========  ===========  ===========  ===========  ===========
   Run   After     Setup after  Hold after   Port skew    Port skew
         repair    routed       routed       before (ps)  after (ps)
         (tracks)  repair (ps)  repair (ps)
   ====  ========  ===========  ===========  ===========  ===========
   R52   0         +16.0        +8.6         58.4         36.4
   R56   0         +2.9         +9.7         112.6        97.8
   R57   4         +16.0        +9.2         24.7         24.7
   R58   1         +3.5         +10.3        45.6         26.8
   R59   1         +1.5         +10.4        38.6         20.6
   R60   0         +12.0        +10.1        40.0         21.6
   ====  ========  ===========  ===========  ===========  ===========

The band along the notch's right edge, in the south arm (R52, R56), lies
where reader B's clock reaches its ADC capture registers, history and lanes
from the root at the corner. Reader B's port registers then came 70 to 110 ps
late at SS (R56), more than the port-skew stage could move. R60 keeps the
band along the notch's top edge only.

4 Fix
=====

R60 is committed. Two scripts change, each with its reason in the script:

* ``flow/macros.tcl``: above and below each elastic buffer, a band without
  rows, 4 um high (BUFFER_CHANNEL) and as wide as the buffer and its 4 um side
  halo, with a placement blockage. It holds no cells and so none of the
  grid's M2 to M5 vias, and its tracks on M2, M4 and M6 take the wires that go
  round the buffer instead of over it. The platform's halo leaves 2 um.
* ``flow/floorplan.tcl``: a band without rows along the notch's top edge,
  2.16 um high and from 21.6 um west of the corner to the corner square
  (INNER_CORNER_BAND), which ends short of the ADC pins. The row cut that both
  scripts use moved to ``flow/rows.tcl``.

The committed scripts, built from synthesis in a fresh build folder, gave the
same floorplan database and route guides as R60. Sign-off's slack, clocks,
electrical, ir and routing groups were run on R60's final database
(``signoff run signoff/maggiore_tr.toml --only ...``, S30) and all passed:
setup +12.5 ps at SS, hold +7.3 ps at FF, port skew 24.1 ps at SS, clock
skew 110.2 ps, clock slew 42.9 ps at TT, static drop 1.69% on VDD and 1.57%
on VSS, 412,644 um of wire.

5 Result
========

R61 was ``make signoff`` from a fresh clone of the commit with the fix. Its
flow and own checks ran to the end, with the same final DEF as R60 (MD5
6f69cc0f9420753ee19f86d8f0b67da9), but the machine was shut down during its
sign-off run S31, and its build folder was lost with the machine. R62 is the
same target from a fresh clone of the same commit on the next machine. Its
final DEF is again R60's, and its figures are in ``runs/clean_signoff.rst``,
section 6.

6 Open
======

* The last track moved with every change of the floorplan in these trials,
  and the trials that end with none (R40, R41, R45, R46, R50 to R52, R54,
  R56, R60) differ by little from those that end with one to four. No overflow
  is a result of this netlist and these scripts at four threads, not a margin:
  a later change of the RTL or the floorplan may bring a track back, and the
  buffer A crossing is the tightest place of every trial but five.
* The router's first route of R60 still ends its own rounds with 2 tracks,
  and its repair's incremental routes take them to none.
* The R41 drop was run on a trial layout only.
