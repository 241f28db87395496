.. ===========================================================================
.. inner_corner.rst  Runs R21 to R28, congestion at the inner corner
.. ===========================================================================

==========================================
Inner-corner congestion, runs R21 to R28
==========================================

1 Cause
=======

The global route of R20 ended with 21 tracks of overflow after its repair,
every overflowing edge having free tracks in a neighbouring layer. The
congestion report and the route guides place them in three spots, listed
below with the layers that the guides use on the overflowing edges.

.. table:: Overflow of R20 after repair, by place

   ===================  ==============================  =====  ======  ===================
   Place                Gcells (um)                     Edges  Tracks  Layers on the edges
   ===================  ==============================  =====  ======  ===================
   Inner corner         x 68.4 to 69.5, y 68.4 to 73.5  7      8       M2, M4 and M6
   Elastic buffer A     x 88.9 to 97.5, y 91.8 to 95.8  10     10      M6 only
   Control region       x 87 to 99, y 130 to 135        3      3       M2 and M4
   ===================  ==============================  =====  ======  ===================

The worst edge lies in the first gcell above the notch beside the corner,
which the notch obstruction already cuts. It carried 14 tracks against a
capacity of 12.

Of the 145 nets that cross the overflowing corner edges, 83 run between the
west and the south arm, 24 between the west arm and the body, 37 have every
pin within 8 um of the corner and 7 are clock nets. The nets between the arms
are mostly reader B's own. Its loop filter and accumulator were placed in the
west arm, its phase detector across the corner and its lanes and tables in
the south arm, so the table addresses, the register bank's table writes and
the detector's internal nets all turn the corner. The 5 um windows next to
the corner were filled to 76% to 79% of their area, against 62% to 65%
elsewhere in the body. About 210 hold buffers lay within 10 um of the
corner, most of them on scan-in paths between flops of different units, and
the ten unit clock gates stood 4 um from the root pin.

Over elastic buffer A only M6 runs east and west, since the macro blocks M1
to M4. The M6 straps at 2.7 um take a third of M6 there, which leaves about
five tracks per gcell row against the seven to ten that the tap-set words and
the register bank need between the control logic on either side of the
buffer. The control region carries both tap-set words between the two pin
edges and is near its capacity in every run.

2 Fix
=====

The change kept (R22) is in three scripts. The floorplan places a hard
blockage of 5.4 um squares on each side of the inner corner, in the body and
at the end of each arm, and cuts the rows there, so that no cell, tap or end
cap lies in it. The unit gates are set in two rows 1 um beyond the keep-out
instead of 4 um from the root pin. The placer aims at 90% of the routing
capacity (GLOBAL_PLACEMENT_ARGS) instead of all of it. The keep-out size is
a flow setting of its own (INNER_CORNER_KEEPOUT), and the blockages, rows and
gates are found from the outline and by query, so the change does not depend
on cell positions of this netlist.

The keep-out cleared the corner and, with the register bank moved away from
it, the area over buffer A as well. The register bank went north into the
control region, whose overflow rose from 3 to 13 tracks (R21), and the
placer's target brought it to 9 (R22). The trials that followed are listed
below, each from R20's netlist and judged at global route.

.. table:: Trials at global route (slack from the repair's last row)

   ====  ====================================  ===========  =============  ==========  ========  =========
   Run   Change                                First route  After repair   Setup WNS   TNS (ns)  Hold (ps)
                                               (tracks)     (corner,       (ps)
                                                            buffer A,
                                                            control)
   ====  ====================================  ===========  =============  ==========  ========  =========
   R20   as committed                          26           21 (8, 10, 3)  +12.3       0         +10.0
   R21   keep-out 5.4 um, gates beyond it      34           13 (0, 0, 13)  +6.3        0         +10.2
   R22   R21 and placer target 0.9             28           9 (0, 0, 9)    +7.3        0         +10.0
   R23   R22 and control region held to 75%    188          379            -26.4       -2.61     +4.1
   R24   R22 and M6 straps at 5.4 um           10           7 (0, 0, 7)    +10.5       0         +10.2
   R25   R24 and control region held to 90%    1193         1127           -43.4       -4.51     +3.7
   R26   R24 without the keep-out              14           16 (13, 1, 2)  +10.4       0         +10.0
   ====  ====================================  ===========  =============  ==========  ========  =========

A partial blockage over the control region (R23, R25) raised the density at
which the rest was placed from 0.625 to 0.651 and 0.634 and pushed the
region's logic towards the elastic buffers and the inner corner, where
overflow and slack collapsed, even with the region held to 90%.

M6 straps at the kit's 5.4 um pitch (R24) added 23% of M6 capacity and took
2 tracks off the control region, but raised the drop that the flow's own
analysis estimates (default activity, 298 mW, on R22's placement) from 5.4%
to 6.8% on VDD and from 6.1% to 7.5% on VSS. Sign-off's drop was not run for
it, so the grid stays as it is. R26 shows that without the keep-out the
corner overflows again (13 tracks) even with the wider M6 pitch.

3 Result
========

The figures of R20 and R22 are compared below. Overflow by layer is that of
the first route, before repair, as the router reports it. Cells and
utilization are counted over the L without taps and end caps.

.. table:: Before and after at global route

   ======================================  ==========  ==========
   Figure                                  R20         R22
   ======================================  ==========  ==========
   First route overflow, M2 / M3 / M4      5 / 1 / 9   12 / 1 / 13
   First route overflow, M5 / M6 / M7      1 / 10 / 0  0 / 2 / 0
   Overflow after repair (tracks)          21          9
   of which within 12 um of the corner     8           0
   of which over elastic buffer A          10          0
   of which in the control region          3           9
   Setup WNS after the tree (ps)           +4.8        -3.8
   Setup TNS after the tree (ns)           0           -0.004
   Hold after the tree (ps)                +10.0       +4.2
   Setup WNS at global route (ps)          +12.3       +7.3
   Setup TNS at global route (ns)          0           0
   Hold at global route (ps)               +10.0       +10.0
   Hold buffers at global route            901         988
   Standard cells at global route          54,557      53,687
   Cell area at global route (um2)         7,673       7,634
   Utilization over the L, floorplan       62.2%       62.2%
   Utilization over the L, placed          63.2%       63.3%
   West arm, placed                        66.2%       66.4%
   South arm, placed                       59.7%       60.2%
   Body, placed                            63.6%       63.3%
   ======================================  ==========  ==========

The floorplan check passes at both stages on R22 (14 and 17 rules). Setup at
global route is met in R22 with 5 ps less slack than in R20, and hold is the
same.

4 Control region (R27, R28)
===========================

The 9 tracks that R22 left were all on horizontal edges between the tap
sets, in two bands of rows, y 105 to 115 and y 127 to 131. Both tap sets
stood upright, so their identical pin maps put the two read words (the
lowest 12.3 um of each pin edge, y 106.6 to 118.8) on the same rows, and
the two write words (y 126.1 to 138.3) likewise. Every M4 track of a band is
a pin, and the words keep to their rows on the way to the tap-word and
register read multiplexers and the write multiplexers, which the placer puts
near x = 100 um, 37 um from tap set A's pin edge and 15 um from B's. Across
x = 90.3 um, between y 100 and 135, the route guides of R22 hold 1,092 nets:
251 read-word and 193 write-word nets, 236 of reader B's equalizer half, 309
driven from the top level (most of them repair buffers) and the register
bank's 72. The gcell rows above the
write words were half used.

Tap set A is now placed R180, which keeps its pins on the east edge and
turns its pin map upside down. Its read word leaves from y 141.1 to 153.3
and runs along the top of the region, where the other words leave room, and
its write word (y 121.6 to 133.8) overlaps B's by 7.7 um instead of 12.2.
The read paths out of both tap sets keep about 350 ps of setup, so the
longer vertical run down to the multiplexers costs nothing. The M6 straps
return to the kit's 5.4 um pitch (R24's grid), which frees a strap pair in
every two over the region. Sign-off read 0.71% static drop on R20's grid
at 2.7 um against the limit of 3%. The flow's own estimate, with default
activity and feed points, reads several times sign-off's figure, and on
R22's placement it rose by a factor of 1.26 with the wider pitch. Sign-off
read 0.93% on R28 (6.5 mV on VDD, at elastic buffer B). These two changes
make R27.

The 4 tracks of R27 lay where the two write words overlap and the write
multiplexers of tap set A sit (x 77 to 98, y 124.8 to 130). The placer's
routability target then went from 0.9 to 0.85 (R28), which left 3 tracks on
two horizontal edges and one vertical edge of a single spot among those
multiplexers, at x 95.2 to 96.3 and y 122.0 to 124.3.

.. table:: Horizontal nets across x = 90.3 um by band of rows (mean / most per gcell row)

   ===============================  ==========  ==========  ==========
   Rows (um)                        R22         R27         R28
   ===============================  ==========  ==========  ==========
   100 to 119, read words of R22    19.2 / 29   15.2 / 22   14.8 / 23
   119 to 126                       15.6 / 22   18.2 / 23   18.2 / 22
   126 to 139, write words of R22   20.1 / 27   17.1 / 27   16.1 / 25
   139 to 153.4                     9.3 / 31    13.9 / 19   13.0 / 19
   ===============================  ==========  ==========  ==========

The trials are listed below, each from R20's netlist and judged at global
route, with the figures of the repair's last row.

.. table:: Trials at global route

   ====  ====================================  ===========  ==========  =========  ========  =========
   Run   Change                                First route  After       Setup WNS  TNS (ns)  Hold (ps)
                                               (tracks)     repair      (ps)
                                                            (tracks)
   ====  ====================================  ===========  ==========  =========  ========  =========
   R22   as in section 2                       28           9           +7.3       0         +10.0
   R27   R22, tap set A R180, M6 at 5.4 um     4            4           +11.1      0         +10.0
   R28   R27 and placer target 0.85            3            3           +7.2       0         +10.0
   ====  ====================================  ===========  ==========  =========  ========  =========

5 Result
========

The figures of R20, R22 and R28 at global route are compared below. Overflow
by layer is that of the first route, before repair.

.. table:: Before and after at global route

   ======================================  ==========  ===========  ==========
   Figure                                  R20         R22          R28
   ======================================  ==========  ===========  ==========
   First route overflow, M2 / M3 / M4      5 / 1 / 9   12 / 1 / 13  2 / 1 / 0
   First route overflow, M5 / M6 / M7      1 / 10 / 0  0 / 2 / 0    0 / 0 / 0
   Overflow after repair (tracks)          21          9            3
   of which within 12 um of the corner     8           0            0
   of which over elastic buffer A          10          0            0
   of which in the control region          3           9            3
   Setup WNS after the tree (ps)           +4.8        -3.8         +2.6
   Hold after the tree (ps)                +10.0       +4.2         +10.0
   Setup WNS at global route (ps)          +12.3       +7.3         +7.2
   Setup TNS at global route (ns)          0           0            0
   Hold at global route (ps)               +10.0       +10.0        +10.0
   Hold buffers at global route            901         988          908
   Standard cells at global route          54,557      53,687       53,440
   Cell area at global route (um2)         7,673       7,634        7,560
   Utilization over the L, placed          63.2%       63.3%        63.3%
   West arm, placed                        66.2%       66.4%        66.4%
   South arm, placed                       59.7%       60.2%        60.4%
   Body, placed                            63.6%       63.3%        63.2%
   ======================================  ==========  ===========  ==========

R28 was routed with 3 tracks of overflow left. The detailed router's
violations fell from 999 over its passes to 339, 102, 54 and 0.
The routed repair, the port-skew stage and the final database followed as
in R20, and sign-off's slack, clocks, electrical and routing groups were run
on it (``signoff run signoff/maggiore_tr.toml -j 8 --only
slack,clocks,electrical,routing --out /var/cache/mg-flow/so_route``) with
the drop alone after it (``--only ir --out /var/cache/mg-flow/so_ir``).

.. table:: Sign-off figures of the routed layout

   ============================  ====================  ====================
   Figure                        R20                   R28
   ============================  ====================  ====================
   Setup, func SS (ps)           +10.9                 +12.1
   Hold, FF (ps)                 +6.6                  -6.6
   Hold, SS / TT (ps)            +17.3 / +10.4         -18.9 / -13.1
   Hold endpoints missed         0                     18 of 13,599
   Port skew, SS (ps)            26.3                  27.0
   Clock latency / skew (ps)     \-                     235.1 / 107.6
   Clock slew (ps)               \-                     43.6
   Router violations             0                     0
   Wire length (um)              408,785               390,514
   Static IR drop, VDD / VSS     0.71% (worst rail)    0.93% / 0.86%
   Electrical, clocks, routing   passed                passed
   ============================  ====================  ====================

Every hold miss is on an input port path into a port register: scan_in[14]
to u_tr_a.history[71] (-18.9 ps at SS), scan_in[7] to
u_tr_a.u_lane_0.product[0][3], and adc_a_data and adc_b_data into their
capture registers. On the worst one the register is clocked 55 ps at SS
after the reference pin near the mean arrival from which the port budgets
count. The port-skew stage, which reads the constraints again on the routed
tree, printed the miss (hold slack -14.5 ps before its moves and -14.2 ps
after). The routed repair times the ports against the constraints as
written at global route and read +9.0 ps, so it did not repair them.

6 Hold at the input ports (R29)
===============================

The routed repair now reads the mode's SDC afresh on the routed database,
with the clock tree built, so that the input budgets count from the mean
arrival of the routed tree, as sign-off's do. R29 reran the routing stages
of R28 with that change. The repair added the hold buffers on the input
paths, and the port-skew stage then moved 6 registers with 2 buffers. The
figures below are from ``signoff run signoff/maggiore_tr.toml -j 8 --only
slack,clocks,electrical,routing`` on R29.

.. table:: Sign-off figures of R28 and R29

   ============================  ====================  ====================
   Figure                        R28                   R29
   ============================  ====================  ====================
   Setup, func SS (ps)           +12.1                 +12.1
   Hold, func FF (ps)            -6.6                  +9.9
   Hold, func SS (ps)            -18.9                 +22.7
   Port skew, SS (ps)            27.0                  27.0
   Clock skew (ps)               107.6                 107.6
   Router violations             0                     0
   ============================  ====================  ====================

7 Open and not run
==================

Global route still ends with 3 tracks of overflow in R28, among tap set A's
write multiplexers, where the two write words still share 7.7 um of rows.
Separating them fully needs one tap set lower than the outer edge allows
(the floorplan rules hold both within 2 um of it) or a write path that
reaches tap set A at fewer points, which is a change to the control unit.
A cell-free band wider than the rows' 4 um in front of the pin edges was
not tried, because no overflowing edge lay within 14 um of a pin edge. The
register port pins were not moved, because none of the overflowing edges
carried their nets.

Sign-off's hold failed on R28 as listed in section 5 and passed on R29
(section 6). The whole sign-off run, the own checks other
than the floorplan check and the hand-off views were not run on R28 or
R29. They run on the clean rebuild of the committed files, which also
takes in the RTL changes of the step rounding. The
floorplan check passes at both stages (14 and 17 rules).

All runs were made with eight threads. R22 was built again with the
committed four and gave the same route guides and figures. R28 was built
again from synthesis to the final database with four threads and the
scripts as they now stand. The global-route and final databases, the route
guides, the final DEF and the netlist were identical to those of the run
with eight, so the sign-off figures above hold for it.
