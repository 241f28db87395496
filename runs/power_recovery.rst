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

2 Tap-set clock gates
=====================

Each tap-set macro is clocked through a ``clock_gate`` of its own inside
``tapset_ram``, enabled by the chip-enable register (``ram_enable_a`` or
``ram_enable_b``), with ``scan_en`` as its test enable. The bench and the
model are unchanged, and every bench run passed on the new RTL (S66:
``lock``, ``design`` and ``bench``, 16 of 16 items). A hand mutant that
ties the gate's enable low fails the bench's ``tapset`` run with 9,452
failures (first at 12,909 ns, a stored set read back as unknown), where the
RTL passes it.

The gate's clock pin is taken off the root net before the tree is built,
and after the tree the gate is moved beside its macro's clock pin, in the
place of the BUFx4f that release 1.3 put there, and fed from the net of the
register tree that brings the macro's clock pin nearest the mean register
arrival at FF less 40 ps. The runs that set this up are listed below, each
built at 666.6 ps in four threads, with the flow's own slack after the
port-skew stage (SS setup and FF hold, on its extraction).

.. table:: Runs of the tap-set gates and the clock tree (flow figures)

   ====  ==============================================  =========  ========  ==============================
   Run   Change                                          Setup      Hold      Result
   ====  ==============================================  =========  ========  ==============================
   R98   tap-set gates held out and fed after the tree   -24.6      -13.0     mean arrival 316 ps at SS;
                                                                              one ICGx1 unit gate took
                                                                              132 ps into its unit's tree
   R99   unit gates swapped to ICGx4                     +12.1      +10.4     tap set B's gate hung on the
                                                                              port's own net, 137 um away;
                                                                              whole tree 60 ps later
   R100  port's own net never a candidate, and a         +8.8       +8.9      S67, S68; reader B alone's
         candidate charged for delaying the mean                              clock 2.87 mW over reader A's
   R101  reader B's region made inclusive at the tree    +10.2      -17.9     port-skew stage broke hold
                                                                              moving 9 early ADC captures
   R102  port groups never pulled more than 10 ps        +10.0      +9.2      S69: clock-pin slew 66 ps at
         before the mean                                                      TT on 51 pins of reader B
   R105  reader B's region removed at the tree           +11.2      +8.5      S71: slack and clocks pass
   ====  ==============================================  =========  ========  ==============================

The first start of R98 held out every gate whose output reached a macro,
which took the unit gates of both readers and both aligner sides out of the
tree, and was stopped after the tree's repair read -1,182 ps. The rule is
now a gate whose output clocks macros alone, which holds the two tap-set
gates.

The FF hold report of the 528 input pins of both macros (``make
tapset-hold``, with sign-off's 5% OCV and the macros' 10% derate) on R105's
final database, whose DEF R106 rebuilt with the same SHA-256, reads::

   mean register arrival 138.1 ps
   clock u_control.u_tapset_a.u_macro/clk 126.2 ps (mean -11.9), driven by
     u_control.u_tapset_a.u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
   clock u_control.u_tapset_b.u_macro/clk 120.1 ps (mean -18.0), driven by
     u_control.u_tapset_b.u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
   PASS  tapset_hold  528 tap-set input pins at FF, worst hold slack 20.6 ps
     at u_control.u_tapset_a.u_macro/addr_in[0], 0 below 0 ps

The report was seen to fail when its bound was raised to 25 ps (4 pins
below it). The gates miss the aim of 40 ps before the mean: the macros sit
on the outer edges 40 to 120 um from any net of the root tree, and the
nets near enough to bring them earlier are the root's first levels, on
which a branch of that length delays the whole tree. Their hold needs no
buffer all the same, with 20.6 ps to spare at FF, where release 1.3's
buffered clocks gave -4.4 ps by the same report on R97 (sign-off, which
times the macro pins against their Liberty, passed both). Sign-off's hold
at FF on those pins (S69 on R102) was 18.7 ps at worst, and the gates'
enables kept 228.6 ps of setup at SS against the early edge.

SRAM power at idle fell from 8.89 mW (R97) to 1.09 mW, and the tap-set
macros draw 0.13 mW each at full load, against 4.03 mW (S68, S70).

3 Reader B's clock network
==========================

Section 1.5 traces reader B's extra 2.4 mW to its placement region, which
kept the tree's buffers outside reader B's registers. From R105 on the
region is removed once placement is done, before the tree is built, and
both readers' trunks are built alike: three leaf nets of 32 sinks under
one more buffer, where R97 had 153 leaf nets and 211 buffers under
reader B's unit gate against 42 and 69 under reader A's. The subtree table
of R106 follows from the power check.

.. table:: Clock network in the one-reader workloads, power check (mW, TT)

   =====  =========================  ==============  ==============  ======
   Grade  Layout                     Reader A alone  Reader B alone  Gap
   =====  =========================  ==============  ==============  ======
   1450   release 1.3 (R97)          2.933           5.333           +2.40
   1450   R100 (region in place)     2.906           5.775           +2.87
   1450   R102 (region inclusive)    2.742           3.712           +0.97
   1450   R106 (region removed)      2.798           3.329           +0.53
   1500   R106 (region removed)      2.890           3.439           +0.55
   =====  =========================  ==============  ==============  ======

The gap is 0.53 mW at grade 1450 and 0.55 mW at grade 1500, just over the
goal of 0.5 mW. The remainder was not analysed in this work.

4 Size and threshold recovery
=============================

``flow/power_recovery.tcl`` runs on the routed, repaired database that goes
to the fill cells. It extracts the wires with the kit's rules, reads the
mission-mode constraints at 666.6 ps with sign-off's 5% OCV and the
macros' 10% derate, and times SS, FF and TT together. SLVT cells whose
every path has more than the margin M of setup slack go back to their LVT
twins (same footprint, no wire changes) in batches of 256, most slack
first. After each batch every timing end must keep M, or what it had if
less, hold must keep 5 ps at every corner, and no slew or capacitance limit
may be newly broken; a batch that breaks setup loses its cells on the
failing paths, which are then tried alone. Clock-tree cells, clock gates,
port registers and dont_touch cells are left alone, and the ends of port
paths keep their own slack. The stage extracts again at the end, checks
every bound, and writes the database only on PASS.

The margin was read on release 1.2's routed database of R97, where
sign-off's setup slack at grade 1500 fell up to 2.5 ps below this
extraction on internal ends (reader A's lane 0 multipliers). With M = 10
ps the stage kept 10.0 ps on its own figures, and sign-off read 7.86 ps,
short of the own goal of 10 ps. M is therefore 10 ps, plus 2.5 ps, plus
1.5 ps for the spread of that gap after the swaps, so 14 ps. On that
database the stage returned 10,298 cells to LVT (SLVT 29.3% to 11.2%), and
sign-off read +12.34 ps of setup at grade 1500 and +35.34 ps at grade 1450
after it, with hold at FF unchanged at +9.22 ps. It was seen to fail: 408
SLVT cells on the 50 worst paths swapped after its trials gave -92.87 ps
at the final check, which failed the run with exit 1 and wrote no
database, and the same cells passed off as slack-rich before the trials
were taken back by the batch check (35 of 384 stayed in LVT).

Downsizing was tried and is not in the stage. Every smaller drive that the
flow allows has another width and other pins, so each change needs its
nets routed again. Of 6,182 candidates at M = 10 ps, 3,584 were downsized
and their 6,812 nets routed again without violation, but the router also
moved 669 untouched nets and 9 clock nets, among them the clk_sample root,
the end slacks moved by -17 to +27 ps, and the worst fell to 5.9 ps on a
path with no resized cell. The gain over the threshold swaps was 0.3% of
the power at TT, which does not pay for that. The layout tool's own power
recovery in its timing repair resized 3,931 cells and then took the whole
repair back as saving no area.

On release 1.4's routed database (R105, whose DEF R106 rebuilt), ``make
recovery-trial`` (run R108, 2 minutes 23 seconds at four threads) gave::

   Power recovery before: SLVT 15982 of 55999 cells (28.54%)
   Power recovery before: worst setup 11.16 ps (SS), worst hold 8.53 ps
     (FF 8.53, TT 14.04, SS 22.31)
   Power recovery: SLVT to LVT, 15934 candidates, 9613 kept, 8375 tried
     alone, 20 fell to the margin before their trial, 139 s
   Power recovery: refused: setup 6321, hold 0, slew 0, other 0
   Power recovery after: SLVT 6369 of 55999 cells (11.37%)
   Power recovery after: worst setup 11.27 ps (SS), worst hold 8.53 ps
   Power recovery after: TT leakage 1.1427 mW (standard cells 0.1115),
     total 370.713 mW (internal 212.745, switching 156.825)
   Power recovery PASS

With the default activity at TT the internal power fell 4.0% (221.5 to
212.7 mW) and the standard cells' leakage 39%. R109 then built the layout
with the stage in the flow's chain, in a scratch copy, and sign-off read
92.50 mW at full load at grade 1450 (S75) and 94.97 mW at grade 1500, with
setup +16.4 ps and hold +8.9 ps there (S76), both power goals met. The
stage joined the flow in commit ``605fa7e``, and R106 and its sign-off
runs are without it.

5 Results of release 1.4's layout
=================================

R106 built the layout in ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone of commit ``f8b018f`` with an empty build folder, to the same
final DEF as R105 (SHA-256 ``8a46ec13...``), and signed it off at both
grades (S72, S73). Each run failed its own goal on full-load power and
passed every other check::

   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 93.483 (at most 93)
   SIGNOFF FAIL maggiore_tr (not signed off): 27 passed; failed: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels, record

   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 95.975 (at most 95.5)
   SIGNOFF FAIL maggiore_tr_1500 (not signed off): 27 passed; failed:
   goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

Sign-off's figures are listed below against release 1.3's (S57 and S58 on
R93).

.. table:: Sign-off figures, release 1.3 and release 1.4

   ================================  ===============  ===============  ===============  ===============
   Figure                            1450, rel. 1.3   1450, R106       1500, rel. 1.3   1500, R106
   ================================  ===============  ===============  ===============  ===============
   full-load power (mW)              103.6            93.48            106.4            95.98
   standard cells (mW)               47.7             44.98            \-               46.44
   sequential / combinational        14.5 / 25.5      14.55 / 24.99    \-               15.03 / 25.78
   clock network (mW)                7.6              5.44             \-               5.62
   SRAM, Liberty and 2 mW a macro    56.1             48.50            \-               49.54
   setup at SS (ps)                  +40.5            +41.2            +17.5            +18.2
   hold at FF (ps)                   +9.2             +8.9             +9.2             +8.9
   port skew, clk_sample, SS (ps)    24.1             19.8             24.1             19.8
   clock skew (ps)                   80.7             68.9             80.7             68.9
   IR drop, VDD                      1.69%            1.69%            1.74%            1.74%
   ================================  ===============  ===============  ===============  ===============

Release 1.3's standard-cell split is the one that the plan gives for grade
1450. Its worst path at grade 1500 in S73 runs from
``u_equalizer.u_half_b.u_history.g_gate[1].slice[57]`` into the group
adders (+18.2 ps), and its worst hold at FF from ``u_tr_a.history[1]`` to a
scan input (+8.9 ps), as in S69 and S71.

The power check of R106 gives the figures below, by unit and workload at
grade 1450.

.. table:: Power by unit at grade 1450, release 1.3 (R97) and release 1.4 (R106), mW at TT

   ==============================  =============  =============  =============  =============
   Unit                                Full load           Idle       Reader A       Reader B
   Run                                R97   R106     R97   R106     R97   R106     R97   R106
   ==============================  =============  =============  =============  =============
   u_tr_a                           4.263  4.229   0.074  0.073   4.264  4.230   0.073  0.071
   u_tr_b                           4.391  4.204   0.072  0.064   0.071  0.063   4.389  4.203
   u_aligner.u_side_a               0.412  0.406   0.002  0.002   0.422  0.414   0.002  0.002
   u_aligner.u_side_b               0.470  0.437   0.002  0.002   0.002  0.002   0.470  0.437
   u_aligner.rest                   4.352  4.192   0.028  0.027   0.622  0.639   3.097  2.944
   u_equalizer.u_half_a            11.759 11.627   0.110  0.103  11.887 11.761   0.109  0.102
   u_equalizer.u_half_b            13.087 13.347   0.111  0.111   0.114  0.113  11.362 11.591
   u_equalizer.u_output             1.040  1.076   0.003  0.004   0.818  0.810   0.477  0.509
   u_control                        0.189  0.192   0.187  0.187   0.187  0.188   0.185  0.184
   u_registers                      0.053  0.052   0.153  0.152   0.053  0.052   0.053  0.052
   other                            0.008  0.007   0.007  0.007   0.007  0.007   0.008  0.007
   clock tree and gates             4.513  3.591   0.267  0.216   1.858  1.799   3.024  2.129
   SRAM macros                     40.061 32.260   8.887  1.088  24.447 16.645  24.447 16.645
   ==============================  =============  =============  =============  =============

The tap-set gates take 7.80 mW off the SRAM macros in every workload. The
clock tree and gates lose 0.92 mW at full load and 0.90 mW with reader B
alone, where reader B's subtree is now built among its registers. Reader B
alone's standard cells fall from 25.55 to 23.44 mW, reader A alone's stay
at 21.37 and 21.09 mW. The equalizer's half B draws 0.26 mW more at full
load, with its trunk of 92 buffers against half A's 72.

6 Release 1.4 with the threshold recovery
=========================================

R110 built the layout in ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone of commit ``605fa7e`` with an empty build folder, with the
threshold recovery in the chain, to the same final DEF as R109 (SHA-256
``468e4d91...``). The recovery returned 9,613 of 15,934 SLVT candidates to
LVT and refused 6,321 on setup, none on hold, slew or capacitance, and kept
11.3 ps of setup and 8.5 ps of hold at FF by its own extraction. Sign-off
gave::

   SIGNOFF PASS maggiore_tr: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, record

   SIGNOFF PASS maggiore_tr_1500: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, record

The figures that the recovery moved are listed below against R106.

.. table:: R106 and R110 (threshold recovery), sign-off and own power check

   ====================================  ===============  ===============  ===============  ===============
   Figure                                1450, R106       1450, R110       1500, R106       1500, R110
   ====================================  ===============  ===============  ===============  ===============
   full-load power, sign-off (mW)        93.48            92.50            95.98            94.97
   standard cells, sign-off (mW)         44.98            44.00            46.44            45.43
   standard cells, own check (mW)        45.34            44.35            46.96            45.94
   reader B alone's clock over A's (mW)  +0.53            +0.53            +0.55            +0.55
   setup at SS (ps)                      +41.2            +39.4            +18.2            +16.4
   hold at FF (ps)                       +8.9             +8.9             +8.9             +8.9
   SLVT share                            28.5%            11.4%            same layout      same layout
   ====================================  ===============  ===============  ===============  ===============

The full-load power goals are met at both grades. The own goals on the
standard cells are missed by 0.05 and 0.04 mW, and the recovery does not
touch the clock tree, so reader B's clock network keeps its gap.

7 What failed or was not checked
================================

* Without the threshold recovery (R106) full-load power missed its goal at
  both grades by 0.48 mW; with it (R110) the goal is met.
* The standard cells miss their goal by 0.05 mW at grade 1450 and 0.04 mW
  at grade 1500 (own check, R110), and reader B's clock network its goal
  by 0.03 and 0.05 mW.
* The global route leaves 4 tracks of overflow after its first pass and 2
  after the repair (router log, R106), against 0 in release 1.2's route.
* The RTL changes of step 4 of the plan (data that toggles while its valid
  is low, glitching in the multiplier arrays) were not made. Sign-off's
  activity has no cell delays, so glitching is not in its figure.
* The release runs were not made.

