.. ===========================================================================
.. power_recovery.rst  Power by unit and clock subtree, release 1.3
.. ===========================================================================

==============
Power recovery
==============

1 Baseline: release 1.3
=======================

Release 1.3 is ECO 1 on release 1.2's layout, and its power figures come
from the project's power check: a gate-level simulation of the bench's four
power workloads on the final netlist, whose activity is recorded as SAIF and
read by OpenSTA's ``report_power`` at TT with the extracted SPEF. Run R97
rebuilt release 1.3.1 (commit ``a5f5ae6``) from a fresh clone with an empty
build folder by ``make eco-final`` (3 minutes at four threads). Release
1.2's final DEF had R81's MD5 ``947718ffbb7b45e6e125b29326e4a5f4`` and the
ECO's final DEF had R87's ``e2b773e2c7133d4808164d754f365d11``. The power
check then ran in the same clone with ``make check-power-grades
LAYOUT_VARIANT=eco1`` (27 minutes), at the bench period of each grade
(689.6 ps and 667.2 ps). It passed at both grades::

   PASS  power_ratios  idle 2.6% (limit 15%), reader A 44.9% and reader B 53.6%
   (limit 60%) of 47.665 mW full load at TT, sample period 689.6 ps

   PASS  power_ratios  idle 2.5% (limit 15%), reader A 44.8% and reader B 53.9%
   (limit 60%) of 49.344 mW full load at TT, sample period 667.2 ps

Every gate-level run ended with ``failures 0``. The check's first start
stopped at once (``No rule to make target ... workload.result``), because
``make eco-final`` does not make ECO 1's patched sources, from which the
check's bench is read. ``make eco-sources`` was run in the clone, and the
check then ran as above. ``make signoff`` makes those sources through the
ECO's reference synthesis, so only a partial build meets this.

``checks/power_units.tcl`` then split each of the eight SAIF files by unit,
SRAM macro and clock subtree, on the layout files that the check wrote
(``6_final.v``, ``.spef`` and ``.def`` in ``build/checks_eco1/layout``).
Each run took 1.3 to 1.6 minutes at four threads. In every run the rows
sum to ``report_power``'s total within 0.0004 mW, and that total equals
the check's result file within 0.0001 mW. SRAM power rests on the kit's
typical-only macro models, so every SRAM figure below is an estimate.

1.1 Power by unit
-----------------

The power of each unit, SRAM macro and the clock network at grade 1450
(689.6 ps) in R97 is listed below in mW. A unit's row holds its logic and
registers, including the internal power of the registers' clock pins, and
the clock network row holds every buffer, inverter and clock gate of the
clock trees (section 1.3).

.. table:: Power by unit, grade 1450, run R97 (mW, TT)

   ============================  =========  ======  ========  ========
   Unit                          Full load    Idle  Reader A  Reader B
   ============================  =========  ======  ========  ========
   u_tr_a                            4.263   0.074     4.264     0.073
   u_tr_b                            4.391   0.072     0.071     4.389
   u_aligner side A                  0.412   0.002     0.422     0.002
   u_aligner side B                  0.470   0.002     0.002     0.470
   u_aligner, common part            4.352   0.028     0.622     3.097
   u_equalizer.u_half_a             11.759   0.110    11.887     0.109
   u_equalizer.u_half_b             13.087   0.111     0.114    11.362
   u_equalizer.u_output              1.040   0.003     0.818     0.477
   u_control                         0.189   0.187     0.187     0.185
   u_registers                       0.053   0.153     0.053     0.053
   top-level glue                    0.008   0.007     0.007     0.008
   clock network                     7.642   0.475     2.933     5.333
   ----------------------------  ---------  ------  --------  --------
   standard cells                   47.665   1.224    21.380    25.557
   ----------------------------  ---------  ------  --------  --------
   u_aligner.u_buffer_a.u_macro      7.944   0.129     7.944     0.129
   u_aligner.u_buffer_b.u_macro      7.944   0.129     0.129     7.944
   u_control.u_tapset_a.u_macro      4.030   4.030     4.030     4.030
   u_control.u_tapset_b.u_macro      4.030   4.030     4.030     4.030
   u_tr_a.u_table_0.u_macro          4.027   0.142     4.027     0.129
   u_tr_a.u_table_1.u_macro          4.029   0.142     4.029     0.129
   u_tr_b.u_table_0.u_macro          4.027   0.142     0.129     4.027
   u_tr_b.u_table_1.u_macro          4.029   0.142     0.129     4.029
   ----------------------------  ---------  ------  --------  --------
   SRAM macros                      40.061   8.887    24.447    24.447
   total                            87.727  10.111    45.827    50.004
   ============================  =========  ======  ========  ========

The same figures at grade 1500 (bench period 667.2 ps) are listed below.

.. table:: Power by unit, grade 1500, run R97 (mW, TT)

   ============================  =========  ======  ========  ========
   Unit                          Full load    Idle  Reader A  Reader B
   ============================  =========  ======  ========  ========
   u_tr_a                            4.409   0.075     4.398     0.074
   u_tr_b                            4.535   0.073     0.073     4.553
   u_aligner side A                  0.425   0.002     0.437     0.002
   u_aligner side B                  0.485   0.002     0.002     0.487
   u_aligner, common part            4.503   0.028     0.645     3.219
   u_equalizer.u_half_a             12.152   0.110    12.322     0.109
   u_equalizer.u_half_b             13.610   0.111     0.114    11.909
   u_equalizer.u_output              1.074   0.003     0.842     0.500
   u_control                         0.196   0.193     0.193     0.191
   u_registers                       0.054   0.154     0.054     0.054
   top-level glue                    0.008   0.007     0.008     0.008
   clock network                     7.894   0.488     3.029     5.509
   ----------------------------  ---------  ------  --------  --------
   standard cells                   49.344   1.248    22.115    26.615
   ----------------------------  ---------  ------  --------  --------
   u_aligner.u_buffer_a.u_macro      8.202   0.129     8.202     0.129
   u_aligner.u_buffer_b.u_macro      8.202   0.129     0.129     8.202
   u_control.u_tapset_a.u_macro      4.164   4.164     4.164     4.164
   u_control.u_tapset_b.u_macro      4.164   4.164     4.164     4.164
   u_tr_a.u_table_0.u_macro          4.156   0.142     4.156     0.129
   u_tr_a.u_table_1.u_macro          4.157   0.142     4.157     0.129
   u_tr_b.u_table_0.u_macro          4.156   0.142     0.129     4.156
   u_tr_b.u_table_1.u_macro          4.157   0.142     0.129     4.157
   ----------------------------  ---------  ------  --------  --------
   SRAM macros                      41.359   9.156    25.230    25.230
   total                            90.703  10.404    47.346    51.846
   ============================  =========  ======  ========  ========

At full load the two equalizer halves take 24.8 of the 47.7 mW of the
standard cells at grade 1450, the clock network 7.6 mW and the aligner's
common part 4.4 mW. Reader B alone draws 4.18 mW more standard-cell power
than reader A alone. Of that, 2.40 mW is the clock network and 2.48 mW the
aligner's common part (3.10 against 0.62 mW), less 0.53 mW in the
equalizer half and 0.34 mW in the output stage. The aligner's share was
not analysed in this run.

1.2 SRAM macros at idle
-----------------------

In idle the tap-set macros draw what they draw at full load, 4.030 mW each
at grade 1450 and 4.164 mW at grade 1500, of which 0.129 mW is leakage.
Their clock pins are not gated in release 1.3, and their Liberty charges
1.345 pJ on each rising and each falling edge of the clock pin whatever
the macro does, which gives 3.90 mW at 1.45 GHz. They make up 8.06 of the
8.89 mW that the macros draw in idle at grade 1450. The four tables draw
0.142 mW each in idle (0.013 mW of it internal) and the two elastic buffers
their leakage of 0.129 mW. The power check's ratios count standard cells
only, so this does not touch the idle target.

1.3 Clock network by subtree
----------------------------

Each clock cell is given to a subtree by the sinks that it reaches, and the
subtrees are split into parts as follows.

* Root: the eight unit gates, and the buffers whose sinks lie in more than
  one unit.
* Trunk: the cells of one unit from its unit gate, or from the root for an
  ungated unit, down to its group gates and registers.
* Lane gates: each group gate, with the cells below it and the cells that
  feed that gate alone (the lane gates' own buffers). The group gates of
  the controller and the register unit hang from the root.
* History gates: the same for the 14 clock gates of the equalizer history.
* SRAM buffers: each macro's own clock buffer.

A register below a unit gate counts with that gate's unit, so reader A's
and reader B's delay lines, whose registers are named in the aligner's
common part, count with the side whose gate clocks them. Switching power is
charged to the cell that drives the net, so a cell's row includes its
output net's wire and pin load. The clock wire is the routed length of the
nets that the cells drive, summed segment by segment from the final DEF.
The figures of grade 1450 are listed below in mW.

.. table:: Clock network by subtree, grade 1450, run R97 (mW, TT)

   ===================================  =====  =========  =========  =====  ========  ========
   Subtree, part                        Cells  Wire (um)  Full load   Idle  Reader A  Reader B
   ===================================  =====  =========  =========  =====  ========  ========
   root, unit gates                         8         65      0.030  0.005     0.024     0.014
   root, shared buffers                    23       1029      0.304  0.294     0.303     0.296
   u_tr_a, trunk                           61       1280      0.638  0.001     0.638     0.000
   u_tr_a, lane gates                      14         73      0.051  0.000     0.051     0.000
   u_tr_a, SRAM buffers                     2          9      0.043  0.000     0.043     0.000
   u_tr_b, trunk                          204       8020      2.426  0.002     0.001     2.426
   u_tr_b, lane gates                      13        182      0.054  0.000     0.000     0.054
   u_tr_b, SRAM buffers                     2         25      0.044  0.000     0.000     0.044
   u_aligner side A, trunk                 38        848      0.209  0.000     0.209     0.000
   u_aligner side A, lane gates             8         20      0.016  0.000     0.016     0.000
   u_aligner side A, SRAM buffers           1          5      0.039  0.000     0.039     0.000
   u_aligner side B, trunk                 62       1620      0.546  0.000     0.000     0.498
   u_aligner side B, lane gates            13         11      0.048  0.000     0.000     0.047
   u_aligner side B, SRAM buffers           1          5      0.039  0.000     0.000     0.039
   u_aligner, common part, trunk           11        316      0.090  0.000     0.090     0.090
   u_aligner, common part, lane gates       1          1      0.002  0.000     0.002     0.002
   u_equalizer.u_half_a, trunk             63       2366      1.125  0.000     1.125     0.000
   u_equalizer.u_half_a, lane gates        31         31      0.079  0.000     0.079     0.000
   u_equalizer.u_half_a, history gates     11          7      0.036  0.000     0.036     0.000
   u_equalizer.u_half_b, trunk            133       3662      1.417  0.015     0.015     1.417
   u_equalizer.u_half_b, lane gates        36         37      0.098  0.000     0.000     0.098
   u_equalizer.u_half_b, history gates     13         11      0.047  0.000     0.000     0.047
   u_equalizer.u_output, trunk             18        335      0.148  0.000     0.148     0.148
   u_equalizer.u_output, lane gates         6          6      0.016  0.000     0.016     0.016
   u_control, trunk                        11        672      0.044  0.044     0.044     0.044
   u_control, lane gates                    1          0      0.001  0.001     0.001     0.001
   u_control, SRAM buffers                  2          9      0.043  0.043     0.043     0.043
   u_registers, trunk                      27       1067      0.006  0.065     0.006     0.006
   u_registers, lane gates                  2          2      0.001  0.001     0.001     0.001
   top-level glue, trunk                    2          3      0.002  0.002     0.002     0.002
   -----------------------------------  -----  ---------  ---------  -----  --------  --------
   clock network                                              7.642  0.475     2.933     5.333
   ===================================  =====  =========  =========  =====  ========  ========

The figures of grade 1500 are listed below in mW.

.. table:: Clock network by subtree, grade 1500, run R97 (mW, TT)

   ===================================  =====  =========  =========  =====  ========  ========
   Subtree, part                        Cells  Wire (um)  Full load   Idle  Reader A  Reader B
   ===================================  =====  =========  =========  =====  ========  ========
   root, unit gates                         8         65      0.031  0.005     0.025     0.015
   root, shared buffers                    23       1029      0.315  0.304     0.313     0.306
   u_tr_a, trunk                           61       1280      0.659  0.001     0.659     0.000
   u_tr_a, lane gates                      14         73      0.053  0.000     0.053     0.000
   u_tr_a, SRAM buffers                     2          9      0.044  0.000     0.044     0.000
   u_tr_b, trunk                          204       8020      2.506  0.002     0.001     2.506
   u_tr_b, lane gates                      13        182      0.056  0.000     0.000     0.056
   u_tr_b, SRAM buffers                     2         25      0.045  0.000     0.000     0.045
   u_aligner side A, trunk                 38        848      0.215  0.000     0.215     0.000
   u_aligner side A, lane gates             8         20      0.016  0.000     0.016     0.000
   u_aligner side A, SRAM buffers           1          5      0.041  0.000     0.041     0.000
   u_aligner side B, trunk                 62       1620      0.564  0.000     0.000     0.515
   u_aligner side B, lane gates            13         11      0.050  0.000     0.000     0.049
   u_aligner side B, SRAM buffers           1          5      0.040  0.000     0.000     0.040
   u_aligner, common part, trunk           11        316      0.093  0.000     0.093     0.093
   u_aligner, common part, lane gates       1          1      0.003  0.000     0.003     0.003
   u_equalizer.u_half_a, trunk             63       2366      1.162  0.000     1.162     0.000
   u_equalizer.u_half_a, lane gates        31         31      0.082  0.000     0.082     0.000
   u_equalizer.u_half_a, history gates     11          7      0.037  0.000     0.037     0.000
   u_equalizer.u_half_b, trunk            133       3662      1.463  0.016     0.016     1.463
   u_equalizer.u_half_b, lane gates        36         37      0.101  0.000     0.000     0.101
   u_equalizer.u_half_b, history gates     13         11      0.048  0.000     0.000     0.048
   u_equalizer.u_output, trunk             18        335      0.153  0.000     0.153     0.153
   u_equalizer.u_output, lane gates         6          6      0.016  0.000     0.016     0.016
   u_control, trunk                        11        672      0.045  0.045     0.045     0.045
   u_control, lane gates                    1          0      0.001  0.001     0.001     0.001
   u_control, SRAM buffers                  2          9      0.044  0.044     0.044     0.044
   u_registers, trunk                      27       1067      0.006  0.065     0.006     0.006
   u_registers, lane gates                  2          2      0.001  0.001     0.001     0.001
   top-level glue, trunk                    2          3      0.002  0.002     0.002     0.002
   -----------------------------------  -----  ---------  ---------  -----  --------  --------
   clock network                                              7.894  0.488     3.029     5.509
   ===================================  =====  =========  =========  =====  ========  ========

1.4 Clock subtrees of the readers
---------------------------------

Each reader's clock is its three unit gates (timing recovery, aligner side,
equalizer half) and every cell below them. The figures of each are listed
below. The cells and gates include the unit gate, and levels count the
cells from the clk_sample port to a register. A leaf net is a clock net that reaches registers or
macros, and its reach is the mean distance from its driver to them, by
cell origin. Power is that of the reader's own one-reader run (reader_a or
reader_b).

.. table:: Clock subtrees of the readers, run R97

   ===========================  =====  =====  ======  ======  ======  ======  ========  ========
   Figure                        tr A   tr B  side A  side B  half A  half B  reader A  reader B
   ===========================  =====  =====  ======  ======  ======  ======  ========  ========
   Clock cells                     78    220      48      77     106     183       232       480
   Buffers                         69    211      40      67      67     144       176       422
   Clock gates                      9      9       8      10      39      39        56        58
   Levels to the deepest sink       8      9       8       8       8       8         8         9
   Clock wire (um)               1390   8228     905    1637    2406    3711      4701     13576
   Leaf nets                       42    153      30      44      50      95       122       292
   Mean leaf reach (um)           4.1   31.1     4.3     5.2     6.5     6.3       5.4      12.3
   Power, own run, 1450 (mW)    0.740  2.526   0.270   0.587   1.244   1.564     2.254     4.678
   Power, own run, 1500 (mW)    0.765  2.609   0.279   0.607   1.284   1.616     2.328     4.832
   Power, full load, 1450 (mW)  0.740  2.526   0.270   0.637   1.244   1.564     2.254     4.727
   ===========================  =====  =====  ======  ======  ======  ======  ========  ========

The buffers of each reader's subtree are listed below by size.

.. table:: Clock buffers by size, run R97

   =======  ======  ======  ========  ========
   Buffer   u_tr_a  u_tr_b  reader A  reader B
   =======  ======  ======  ========  ========
   BUFx2        10       8        19        71
   BUFx3        11      16        17        34
   BUFx4         5       8        16        14
   BUFx4f        7      22        14        42
   BUFx5         1      15         3        20
   BUFx6f       26      53        55       104
   BUFx8         5       8         9        17
   BUFx10        0      23        23        44
   BUFx12        1       5         5        10
   BUFx12f       3      24        13        35
   BUFx16f       0      16         2        17
   BUFx24        0      13         0        14
   -------  ------  ------  --------  --------
   all          69     211       176       422
   =======  ======  ======  ========  ========

1.5 Cause of reader B's extra clock power
-----------------------------------------

Reader B's clock subtree draws 4.678 mW in its own run at grade 1450,
against 2.254 mW for reader A's in its run, 2.42 mW more (2.50 mW at grade
1500). The whole clock network differs by 2.40 mW (5.333 against 2.933
mW). Of the 2.42 mW, 1.79 mW is reader B's timing recovery, and nearly all
of that is its trunk (2.426 mW against 0.638 mW). The lane gates (0.054
against 0.051 mW) and the history gates with their own buffers (0.047
against 0.036 mW) differ by 3 and 11 uW only, so the lane gates hung
higher in the tree and the history gates' buffers are not the cause.

The cause is reader B's placement region. u_tr_b is held by an exclusive
fence in the south arm (x 69.12 to 105.51 um, y 1.08 to 63.72 um), which
keeps every cell that is not of u_tr_b out, and the tree builder's buffers
join no group. The tree's buffers for reader B's registers therefore stand
outside the fence around its 672 sinks, and every leaf net reaches in from
there. ``power_units.tcl`` reports 8 of the subtree's 220 clock cells
inside the region (its group gates) against 670 of its 672 sinks (the
other two are the tables). A query of R97's final DEF puts the 211
buffers in the rows along the fence's north edge (104, y 63.72 to 66 um),
above reader B's tables (16, x 106 to 113 um) and east of the tables (91,
x 128 to 131 um). The trunk thus has 153 leaf nets with a mean reach of
31.1 um, against 42 nets and 4.1 um in reader A's, 8.2 mm of clock wire
against 1.4 mm, and 211 buffers against 69, 29 of them BUFx16f and BUFx24,
of which reader A has none. The subtree also goes one level deeper (9
against 8).

Reader B's aligner side (0.32 mW more) and equalizer half (0.32 mW more)
make up the rest. Their sinks are spread wider than reader A's (aligner
side B's gate sits at x 134 um, y 35 um in the south arm, and the placer
splits equalizer half B between the west arm and the body), which
gives 44 and 95 leaf nets against 30 and 50. This layout follows from the
same fence (specification, section 8.2). Letting the tree's buffers of
u_tr_b into its fence was not tried in this run.

1.6 Method and checks
---------------------

Registers and logic are given to a unit by their instance name. The
aligner is split into side A (``u_aligner.u_side_a``), side B and the
common part, and each SRAM macro has a row of its own. Of the 12,850 cells
with top-level names (the repair's buffers and rebuilt logic, the
synthesized inverters at unit boundaries and the port buffers), 12,589 are
given the unit that drives all their inputs or, failing that, the unit of
all their loads. The other 261, with the reset synchronizers and the
enable logic of the unit gates, are top-level glue. Cells without a
Liberty view (fill, decaps, taps) are left out, since they draw no power
in the report.

The script annotates the SAIF as the power check does and fails with a
``FAIL  power_units`` line and exit code 1 on a missing input, an activity
file that it cannot read or that covers less than 95% of the nets, a clock
cell or SRAM with no power, rows that miss ``report_power``'s total by more
than 0.01 mW, or a total that misses the check's result file by more than
0.01 mW. It was run on bad inputs made from grade 1450's idle SAIF in R97,
and failed each time::

   FAIL  power_units  idle: activity line not understood:
   (u_equalizer\.u_half_b\.u_groups\._06605_ (T0 11996914)

   FAIL  power_units  idle: activity found for 52.6% of the nets only

   FAIL  power_units  idle: .../faults/missing.saif missing

   FAIL  power_units  idle: total 10.1109 mW against the power check's
   87.7265 mW

The first is the file cut at half its bytes, the second at half its lines,
the third a missing file, and the fourth the idle activity checked against
the full-load result. The totals are the power check's and were not
compared with sign-off's figure of 103.6 mW at full load.

The breakdown of one workload is run from a checkout with the check's
layout and activity files in place, shown here for reader B at grade 1450::

   files() { make -s -f checks/checks.mk --eval "show: ; @echo \$($1)" show; }
   layout=build/checks_eco1/layout/6_final
   power=build/checks_eco1/power/1450/6_final
   POWER_WORKLOAD=reader_b POWER_NETLIST=$layout.v POWER_SPEF=$layout.spef \
   POWER_DEF=$layout.def POWER_ACTIVITY=$power/reader_b.saif \
   POWER_REFERENCE=$power/reader_b.result POWER_UNITS=$power/reader_b.units \
   POWER_TOP=maggiore_tr POWER_SCOPE=tb/dut POWER_CORNER=TT \
   POWER_SDC=constraints/maggiore_tr_func.sdc SAMPLE_PERIOD=689.6 \
   POWER_LEFS="$(files CHECK_LEFS)" POWER_LIBS="$(files CHECK_TYPICAL_LIBS)" \
   openroad -no_init -threads 4 -exit checks/power_units.tcl

``SAMPLE_PERIOD`` is the grade's clk_sample period (666.6 ps for grade
1500), ``POWER_DEF`` defaults to the netlist's name with ``.def``, and
``POWER_REFERENCE`` is optional.
