.. ============================================================================
.. timing_causes.rst: why flat timing and the hold report disagreed with sign-off
.. ============================================================================

====================================================
Flat timing and hold report against sign-off (1.0)
====================================================

Release 1.0 left two readings of the project unexplained: flat timing read the
band's loop solver path (``u_loop.g_lane[0].u_solver.step[2]`` to ``y[23]``)
0.30 ns slower than the band's sign-off, and the hold-buffer report's sessions
read the band's input hold at ``cfg_wdata[27]`` -0.029 ns (slow ``func``) where
sign-off read +0.171 ns. This record compares both paths stage by stage on the
release layouts (rebuilt, byte for byte those of runs 35, 36 and 39), names
the cause, and gives the figures after the change that release 1.1 made.

1 What was run
==============

- ``scripts/path_sessions.tcl`` in the router's timer, one corner a session,
  slow corner (1.08 V, 125 C), mode ``func``: the band alone from its 1.0
  routed database with the band's constraints (as sign-off times it), and the
  chip flat with its four bands linked by ``scripts/flat_design.tcl`` (as the
  project's flat timing, skew and fill checks time it). Each report lists slew,
  load and delay at every pin; ``scripts/path_compare.py`` sets two of them side
  by side.
- Liberty: the kit's standard-cell files (``$PDK_ROOT/ihp-sg13g2/libs.ref/
  sg13g2_stdcell/lib``, revision 0.1.4), which synthesis, the band's timing
  views, flat timing and the hold report read; and the layout flow platform's
  copies (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), which the
  layout flow repairs with and sign-off reads by default.
- Parasitics: the band's hand-off SPEF (nominal, the layout flow's final
  report) and sign-off's own slow-corner extraction (via resistance of the
  technology LEF, capacitance times 1.12), from a ``signoff run --only slack``
  of the 1.0 band.
- ``signoff run --only slack,electrical`` of both 1.0 levels with the kit's
  Liberty named at every corner (a configuration variant, not committed),
  for what sign-off reads with those files.

Not compared: derates (5% early and late in both constraint sets, equal),
clock uncertainty (equal), and the SRAM views (the same files in every session).

2 Loop solver path
==================

2.1 Slack by session
--------------------

============================================  ==========  ==============  ========
Session                                       Liberty     Parasitics      Slack ns
============================================  ==========  ==============  ========
band sign-off, run 35 (openroad)              0.1.3       sign-off slow   +0.3629
band alone                                    0.1.3       sign-off slow   +0.3623
band alone                                    0.1.3       hand-off        +0.3753
chip flat                                     0.1.3       hand-off        +0.3753
chip flat, bands on sign-off's SPEF           0.1.3       sign-off slow   +0.3623
band alone                                    0.1.4       sign-off slow   -0.0149
band sign-off with the kit's Liberty (probe)  0.1.4       sign-off slow   -0.0144
chip flat (the project's flat check)          0.1.4       hand-off        +0.0027
============================================  ==========  ==============  ========

With the same Liberty and parasitics, the flat session and the band alone give
the same path to the picosecond (table 2.2), and the router's timer gives
sign-off's slack within 0.6 ps. The whole difference is the Liberty revision.

2.2 Band alone against flat, same Liberty (0.1.3) and SPEF
----------------------------------------------------------

================================================  ================  =========  =========  ==========  ==========  =======
Pin                                               Cell              Slew band  Slew flat  Delay band  Delay flat  Change 
================================================  ================  =========  =========  ==========  ==========  =======
_loop.g_lane[0].u_solver.step[2]$_DFFE_PP0P_/CLK  sg13g2_sdfrbpq_2  0.0621     0.0621     0.0000      0.0000      +0.0000
u_loop.g_lane[0].u_solver.step[2]$_DFFE_PP0P_/Q   sg13g2_sdfrbpq_2  0.1042     0.1042     0.4338      0.4338      +0.0000
rebuffer12285/Y                                   sg13g2_inv_1      0.1993     0.1993     0.2172      0.2172      +0.0000
_38118_/X                                         sg13g2_and2_1     0.1270     0.1270     0.2769      0.2769      +0.0000
fanout9397/X                                      sg13g2_buf_1      0.1802     0.1802     0.2577      0.2577      +0.0000
_54749_/Y                                         sg13g2_a22oi_1    0.1125     0.1125     0.1412      0.1412      +0.0000
_54750_/Y                                         sg13g2_o21ai_1    0.2360     0.2360     0.1465      0.1465      +0.0000
_54751_/Y                                         sg13g2_nand2_1    0.0940     0.0940     0.1364      0.1364      +0.0000
_54752_/Y                                         sg13g2_o21ai_1    0.1739     0.1739     0.1108      0.1108      +0.0000
_54769_/Y                                         sg13g2_nand2_1    0.0810     0.0810     0.1215      0.1215      +0.0000
_54774_/Y                                         sg13g2_o21ai_1    0.1544     0.1544     0.0896      0.0896      +0.0000
_54775_/Y                                         sg13g2_xnor2_1    0.1465     0.1465     0.2006      0.2006      +0.0000
_54777_/Y                                         sg13g2_nand2_1    0.1067     0.1067     0.1303      0.1303      +0.0000
_54792_/X                                         sg13g2_a21o_1     0.0699     0.0699     0.2257      0.2257      +0.0000
_54804_/Y                                         sg13g2_a21oi_1    0.1516     0.1516     0.1721      0.1721      +0.0000
_54835_/Y                                         sg13g2_a21oi_1    0.1265     0.1265     0.1772      0.1772      +0.0000
_54842_/Y                                         sg13g2_nand2_1    0.0574     0.0574     0.0857      0.0857      +0.0000
_54843_/Y                                         sg13g2_nand2_1    0.1324     0.1324     0.1465      0.1465      +0.0000
_54869_/X                                         sg13g2_a21o_1     0.0650     0.0650     0.2314      0.2314      +0.0000
_54878_/Y                                         sg13g2_a21oi_1    0.1552     0.1552     0.1718      0.1718      +0.0000
_54918_/Y                                         sg13g2_a21oi_1    0.1305     0.1305     0.1866      0.1866      +0.0000
_54940_/Y                                         sg13g2_a21oi_1    0.1539     0.1539     0.1934      0.1934      +0.0000
_54958_/X                                         sg13g2_a21o_1     0.0908     0.0908     0.2520      0.2520      +0.0000
_55035_/Y                                         sg13g2_a21oi_1    0.1188     0.1188     0.1534      0.1534      +0.0000
_55042_/Y                                         sg13g2_a21oi_1    0.1339     0.1339     0.1717      0.1717      +0.0000
_55050_/Y                                         sg13g2_a21oi_1    0.1517     0.1517     0.2007      0.2007      +0.0000
_55080_/Y                                         sg13g2_a22oi_1    0.1420     0.1420     0.1842      0.1842      +0.0000
_55081_/Y                                         sg13g2_inv_2      0.0756     0.0756     0.1107      0.1107      +0.0000
_55104_/Y                                         sg13g2_a21oi_1    0.1555     0.1555     0.1745      0.1745      +0.0000
_55119_/Y                                         sg13g2_a21oi_1    0.1365     0.1365     0.1926      0.1926      +0.0000
_55131_/Y                                         sg13g2_a21oi_1    0.1994     0.1994     0.2375      0.2375      +0.0000
_55141_/Y                                         sg13g2_a21oi_2    0.1019     0.1019     0.1620      0.1620      +0.0000
_55207_/Y                                         sg13g2_a22oi_1    0.1793     0.1793     0.1979      0.1979      +0.0000
_55219_/Y                                         sg13g2_o21ai_1    0.0847     0.0847     0.1172      0.1172      +0.0000
_55220_/Y                                         sg13g2_nand2_1    0.0850     0.0850     0.1017      0.1017      +0.0000
_55224_/Y                                         sg13g2_a21oi_1    0.0940     0.0940     0.1319      0.1319      +0.0000
_55225_/Y                                         sg13g2_xnor2_1    0.0767     0.0767     0.1711      0.1711      +0.0000
_55227_/Y                                         sg13g2_o21ai_1    0.1241     0.1241     0.1472      0.1472      +0.0000
u_loop.g_lane[0].u_solver.y[23]$_DFFE_PP0P_/D     sg13g2_sdfrbpq_1  0.1241     0.1241     0.0000      0.0000      +0.0000
data path                                                                                 6.5592      6.5592      +0.0000
slack                                                                                     +0.3753     +0.3753     +0.0000
================================================  ================  =========  =========  ==========  ==========  =======

2.3 Flat, Liberty 0.1.3 against 0.1.4 (hand-off SPEF)
-----------------------------------------------------

================================================  ================  ==========  ==========  ===========  ===========  =======
Pin                                               Cell              Slew 0.1.3  Slew 0.1.4  Delay 0.1.3  Delay 0.1.4  Change 
================================================  ================  ==========  ==========  ===========  ===========  =======
_loop.g_lane[0].u_solver.step[2]$_DFFE_PP0P_/CLK  sg13g2_sdfrbpq_2  0.0621      0.0651      0.0000       0.0000       +0.0000
u_loop.g_lane[0].u_solver.step[2]$_DFFE_PP0P_/Q   sg13g2_sdfrbpq_2  0.1042      0.1083      0.4338       0.4401       +0.0063
rebuffer12285/Y                                   sg13g2_inv_1      0.1993      0.2119      0.2172       0.2289       +0.0117
_38118_/X                                         sg13g2_and2_1     0.1270      0.1322      0.2769       0.2853       +0.0084
fanout9397/X                                      sg13g2_buf_1      0.1802      0.1889      0.2577       0.2662       +0.0085
_54749_/Y                                         sg13g2_a22oi_1    0.1125      0.1162      0.1412       0.1457       +0.0045
_54750_/Y                                         sg13g2_o21ai_1    0.2360      0.2461      0.1465       0.1525       +0.0060
_54751_/Y                                         sg13g2_nand2_1    0.0940      0.0979      0.1364       0.1413       +0.0049
_54752_/Y                                         sg13g2_o21ai_1    0.1739      0.1811      0.1108       0.1156       +0.0048
_54769_/Y                                         sg13g2_nand2_1    0.0810      0.0841      0.1215       0.1255       +0.0040
_54774_/Y                                         sg13g2_o21ai_1    0.1544      0.1656      0.0896       0.0955       +0.0059
_54775_/Y                                         sg13g2_xnor2_1    0.1465      0.1549      0.2006       0.2079       +0.0073
_54777_/Y                                         sg13g2_nand2_1    0.1067      0.1080      0.1303       0.1371       +0.0068
_54792_/X                                         sg13g2_a21o_1     0.0699      0.0746      0.2257       0.2308       +0.0051
_54804_/Y                                         sg13g2_a21oi_1    0.1516      0.1631      0.1721       0.1834       +0.0113
_54835_/Y                                         sg13g2_a21oi_1    0.1265      0.1359      0.1772       0.1895       +0.0123
_54842_/Y                                         sg13g2_nand2_1    0.0574      0.0606      0.0857       0.0897       +0.0040
_54843_/Y                                         sg13g2_nand2_1    0.1324      0.1437      0.1465       0.1573       +0.0108
_54869_/X                                         sg13g2_a21o_1     0.0650      0.0676      0.2314       0.2385       +0.0071
_54878_/Y                                         sg13g2_a21oi_1    0.1552      0.1668      0.1718       0.1821       +0.0103
_54918_/Y                                         sg13g2_a21oi_1    0.1305      0.1407      0.1866       0.2000       +0.0134
_54940_/Y                                         sg13g2_a21oi_1    0.1539      0.1651      0.1934       0.2059       +0.0125
_54958_/X                                         sg13g2_a21o_1     0.0908      0.0959      0.2520       0.2613       +0.0093
_55035_/Y                                         sg13g2_a21oi_1    0.1188      0.1273      0.1534       0.1631       +0.0097
_55042_/Y                                         sg13g2_a21oi_1    0.1339      0.1389      0.1717       0.1784       +0.0067
_55050_/Y                                         sg13g2_a21oi_1    0.1517      0.1623      0.2007       0.2122       +0.0115
_55080_/Y                                         sg13g2_a22oi_1    0.1420      0.1504      0.1842       0.1949       +0.0107
_55081_/Y                                         sg13g2_inv_2      0.0756      0.0805      0.1107       0.1172       +0.0065
_55104_/Y                                         sg13g2_a21oi_1    0.1555      0.1660      0.1745       0.1849       +0.0104
_55119_/Y                                         sg13g2_a21oi_1    0.1365      0.1494      0.1926       0.2083       +0.0157
_55131_/Y                                         sg13g2_a21oi_1    0.1994      0.2178      0.2375       0.2575       +0.0200
_55141_/Y                                         sg13g2_a21oi_2    0.1019      0.1081      0.1620       0.1711       +0.0091
_55207_/Y                                         sg13g2_a22oi_1    0.1793      0.1910      0.1979       0.2101       +0.0122
_55219_/Y                                         sg13g2_o21ai_1    0.0847      0.0896      0.1172       0.1227       +0.0055
_55220_/Y                                         sg13g2_nand2_1    0.0850      0.0909      0.1017       0.1084       +0.0067
_55224_/Y                                         sg13g2_a21oi_1    0.0940      0.0992      0.1319       0.1390       +0.0071
_55225_/Y                                         sg13g2_xnor2_1    0.0767      0.0795      0.1711       0.1746       +0.0035
_55227_/Y                                         sg13g2_o21ai_1    0.1241      0.1283      0.1472       0.1509       +0.0037
u_loop.g_lane[0].u_solver.y[23]$_DFFE_PP0P_/D     sg13g2_sdfrbpq_1  0.1241      0.1283      0.0000       0.0000       +0.0000
data path                                                                                   6.5592       6.8734       +0.3142
slack                                                                                       +0.3753      +0.0027      -0.3726
================================================  ================  ==========  ==========  ===========  ===========  =======

Every stage is slower with revision 0.1.4: the cells whose tables the kit
re-characterized (``a21oi_1`` +10 to +20 ps, ``a22oi_1``, ``o21ai_1``) most, the
others by the higher input capacitance that 0.1.4 gives as a range (a late
maximum above 0.1.3's single value), which loads every driver and slows every
slew. The data path is 0.314 ns longer; with the launch and capture clocks
and the setup time the slack is 0.373 ns lower. The cells whose tables differ
between the two revisions are ``a21oi_1``, ``a21oi_2``, ``a22oi_1``,
``dfrbpq_1``, ``dfrbpq_2``, ``nand4_1``, ``nor4_2``, ``o21ai_1``, ``sdfrbp_1``,
``sdfrbp_2`` and ``sdfrbpq_2`` (up to 29% on a table entry); input capacitance
ranges differ on most cells.

2.4 Cause and what sign-off promised
------------------------------------

The project's flat timing read the band rightly for the Liberty it names; the
band's sign-off timed the band with an older revision of the same cells.
Release 1.0 therefore promised the chip, through the band's sign-off, a setup
margin of +0.363 ns on the loop solver that the kit's current Liberty does not
give: with it the band's own sign-off misses setup by 0.014 ns (1 endpoint),
input hold by 0.029 ns at slow ``func`` (5 endpoints) and scan-input hold by
0.158 ns at slow ``scan_shift`` (16 endpoints), and the chip's spine misses
setup by 0.183 ns (8 endpoints, ``u_clock_removal``). The band's timing views,
which the chip's sign-off reads, were already written with 0.1.4, so the chip
judged the band's boundary with the kit's Liberty and its inside with the
flow's: its port budgets held on the views, and the 0.1.3 margin inside the
band was the one that the chip did not get.

No script of the flat timing was wrong, so none was changed. Release 1.1 makes
the kit's files the one Liberty of every timing reading: both ECO sign-off
configurations name them at every corner (``signoff/cmc_band_eco.toml``,
``signoff/cmc_chip_eco.toml``), and the ECO repairs what they read.

3 Hold report at ``cfg_wdata[27]``
==================================

Input delay ``-min 0.1`` counts from the early clock arrival at the reference
register that the constraints pick at the mean arrival; hold is checked
against the late arrival at the capturing register.

======================================  ==============  ==============  ==============  ==============
Figure, ns                              0.1.3 nominal   0.1.3 sign-off  0.1.4 nominal   0.1.4 sign-off
======================================  ==============  ==============  ==============  ==============
reference register, early arrival       2.2821          2.3388          2.1582          2.2129
data arrival at the register            2.5496          2.6141          2.4225          2.4850
capture clock, late, with uncertainty   2.6040          2.6637          2.6710          2.7330
hold time                               -0.2210         -0.2205         -0.2199         -0.2194
slack                                   +0.1666         +0.1710         -0.0285         -0.0286
======================================  ==============  ==============  ==============  ==============

The parasitics move the slack by under 5 ps; the Liberty by 0.20 ns. With
0.1.4's capacitance ranges, early and late clock arrivals lie further apart
(the reference register: 2.16 to 2.64 ns, against 2.28 to 2.52 ns with 0.1.3),
so the budget's start moves earlier and the capture later. The hold report's
sessions read the kit's Liberty and sign-off the flow's copies: that was the
whole difference. In release 1.1 both read the kit's files, and the report's
sessions then differ from sign-off only by the nominal parasitics, which
section 4 gives.

4 After the change
==================

Release 1.1's figures on the ECO'd layouts are in ``runs/README.rst`` (the
1.1 runs) and ``runs/eco_1_1.rst``.
