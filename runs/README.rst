.. ============================================================================
.. README.rst: table of the runs that decided something
.. ============================================================================

=================
Landfall-CMC runs
=================

Every run that decided something is listed in the following table, with
the record that explains it. Timing is the slow corner (1.08 V, 125 C)
with 5% OCV and the specification's uncertainty. Up to run 6 it is
estimated from placement with ideal clocks, so hold figures there are not
judged; from run 7 on it is sign-off's on extracted parasitics, with hold
taken as the worst over all corners. A dot stands for "not reached". Areas
are the placed standard-cell and macro area reported by the flow up to
run 6, and the sign-off's standard-cell area after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - ddf0ece
     - band
     - synthesis at 6, 8 and 10 channels
     - +0.19 / +0.21 / +0.26 (estimate)
     - 0
     - .
     - .
     - .
     - 39,180 / 46,227 / 53,798 cells
     - first_synthesis.rst
   * - 2
     - 9e88252
     - band, 6 channels
     - detailed placement
     - func +0.18, shift met
     - 0
     - .
     - .
     - .
     - 859,061 um2
     - placement.rst
   * - 3
     - 9e88252
     - chip on run 2's views
     - detailed placement
     - func -6.12, shift -1.74
     - -180.50 / -831.65
     - .
     - .
     - .
     - 8,968,502 um2
     - placement.rst
   * - 4
     - f4678c8
     - chip, bounds mended
     - detailed placement
     - func +0.55, shift +5.25
     - 0
     - -0.70
     - .
     - .
     - 8,968,502 um2
     - placement.rst
   * - 5
     - see placement.rst
     - band, 6 channels
     - detailed placement
     - func +0.18, shift +0.67
     - 0
     - -0.64
     - .
     - .
     - 1,005,263 um2
     - placement.rst
   * - 6
     - see placement.rst
     - chip on run 5's views
     - detailed placement
     - func +0.29, shift +3.46
     - 0
     - -0.71
     - .
     - .
     - 9,071,274 um2
     - placement.rst
   * - 7
     - 41c4d05
     - band
     - GDS, sign-off
     - func +0.523, shift +0.825
     - 0
     - +0.074
     - 0
     - 0
     - 857,578 um2
     - routing.rst
   * - 8
     - f006d44
     - chip on run 7's views
     - GDS
     - func -0.699
     - -3.226
     - -0.101
     - 0
     - 0
     - .
     - routing.rst
   * - 9
     - f006d44
     - chip
     - GDS
     - func -7.933
     - -157.6
     - +0.046
     - 0
     - 0
     - .
     - routing.rst
   * - 10
     - f006d44
     - chip
     - GDS
     - shift -1.869
     - -1.869
     - +0.084
     - 0
     - 0
     - 367,020 um2
     - routing.rst
   * - 11
     - f006d44
     - chip
     - GDS
     - func -0.070
     - -0.271
     - +0.087
     - 0
     - 0
     - 360,686 um2
     - routing.rst
   * - 12
     - 6d1082b
     - chip
     - GDS, sign-off timing
     - func +0.265, shift +1.642
     - 0
     - +0.080
     - 0
     - 0
     - 361,849 um2
     - routing.rst
   * - 13
     - 6d1082b + floorplan fix
     - chip
     - GDS
     - func +0.683
     - 0
     - -0.036
     - 0
     - 0
     - 371,840 um2
     - routing.rst
   * - 14
     - 6d1082b + repair holds clock network
     - chip
     - GDS
     - func +0.263
     - 0
     - -0.010
     - 0
     - 0
     - 371,910 um2
     - routing.rst
   * - 15
     - as 14, clusters under 60 um
     - chip
     - GDS
     - func +0.033
     - 0
     - +0.080
     - 0
     - 0
     - 372,460 um2
     - routing.rst
   * - 16
     - as 15 at 100 um, registers free
     - chip
     - GDS
     - func +0.057
     - 0
     - -0.415
     - 0
     - 0
     - 372,650 um2
     - routing.rst
   * - 17
     - as 16, registers held in place
     - chip
     - GDS
     - func +0.145
     - 0
     - -0.382
     - 0
     - 0
     - 372,980 um2
     - routing.rst
   * - 18
     - as 14, long clock wires buffered
     - chip
     - GDS
     - shift -3.501
     - .
     - -1.231
     - 0
     - 0
     - 410,830 um2
     - routing.rst
   * - 19
     - as 14, leaves split at 60 um
     - chip
     - GDS
     - func +0.154
     - 0
     - -0.046
     - 0
     - 0
     - 369,680 um2
     - routing.rst
   * - 20
     - as 14, leaves split across the row
     - chip
     - detailed route (565 markers)
     - .
     - .
     - .
     - 0
     - 565
     - .
     - routing.rst
   * - 21
     - 33639ef
     - chip
     - GDS, fill, sign-off
     - func +0.263
     - 0
     - -0.010
     - 0
     - 0
     - 371,910 um2
     - routing.rst
   * - 22
     - cc3ae53
     - chip, run 21 signed off whole
     - sign-off FAIL
     - func +0.263
     - 0
     - -0.010
     - 0
     - 3,132 markers
     - 371,910 um2
     - routing.rst
   * - 23
     - 27eff26
     - chip, run 21 sealed right
     - DRC and LVS only
     - .
     - .
     - .
     - 0
     - 0 (LVS clean)
     - .
     - closure.rst
   * - 24
     - c8b6833
     - chip, leaves kept off the SRAM row
     - global route
     - (0.88 at the tree)
     - 0
     - (0.09 at the tree)
     - .
     - .
     - .
     - closure.rst
   * - 25
     - 7768280
     - band, RTL changes
     - GDS
     - .
     - .
     - .
     - 0
     - 0
     - 851,800 um2
     - .
   * - 26
     - 7768280
     - band, run 25 signed off whole
     - sign-off FAIL (record only)
     - func +0.363
     - 0
     - +0.030
     - 0
     - 0
     - 851,800 um2
     - closure.rst
   * - 27
     - 872c057
     - chip, new RTL and band views
     - GDS, --only slack
     - func +0.012
     - 0
     - +0.124
     - 10
     - 1 cap pin
     - 368,130 um2
     - .
   * - 28
     - a9ad2a4
     - chip, repair in two rounds
     - GDS, --only slack
     - func +0.098
     - 0
     - +0.134
     - 10
     - 0
     - 368,130 um2
     - .
   * - 29
     - a9ad2a4
     - chip, run 28 signed off whole
     - sign-off FAIL
     - func +0.098
     - 0
     - +0.134
     - 10
     - 6 TM1.b
     - 368,130 um2
     - closure.rst
   * - 30
     - 7f27fb1
     - band and chip, chain ends, antennas
     - GDS, --only
     - func +0.052
     - 0
     - +0.127
     - 10
     - .
     - .
     - closure.rst
   * - 31
     - 7f27fb1
     - band, run 30 signed off whole, recorded
     - SIGNOFF PASS
     - func +0.363
     - 0
     - +0.030
     - 0
     - 0
     - 851,805 um2
     - closure.rst
   * - 32
     - 7f27fb1
     - chip, run 30 whole, started before run 31 ended
     - stopped (LVS found no band report yet)
     - .
     - .
     - .
     - .
     - .
     - .
     - closure.rst
   * - 33
     - 7f27fb1
     - chip, run 30 whole, again
     - stopped (band views rewritten under it)
     - .
     - .
     - .
     - .
     - .
     - .
     - closure.rst
   * - 34
     - 7f27fb1
     - chip, run 30 signed off whole, recorded
     - SIGNOFF PASS
     - func +0.052
     - 0
     - +0.127
     - 10
     - 0
     - 371,117 um2
     - closure.rst
   * - 35
     - 5521326
     - band, clean checkout, ``make signoff``, recorded
     - SIGNOFF PASS
     - func +0.363
     - 0
     - +0.030
     - 0
     - 0
     - 851,805 um2
     - closure.rst
   * - 36
     - 5521326
     - chip, same ``make signoff``, recorded
     - SIGNOFF PASS
     - func +0.052
     - 0
     - +0.127
     - 10
     - 0
     - 371,117 um2
     - closure.rst
   * - 37
     - 5521326
     - band, run 35's database, ``--release``
     - SIGNOFF PASS
     - func +0.363
     - 0
     - +0.030
     - 0
     - 0
     - 851,805 um2
     - closure.rst
   * - 38
     - 5521326
     - chip, run 36's database, ``--release``
     - SIGNOFF PASS
     - func +0.052
     - 0
     - +0.127
     - 10
     - 0
     - 371,117 um2
     - closure.rst
   * - 39
     - 4ddc10c
     - chip, run 36's layout with the repeatable fill's GDS
     - SIGNOFF PASS
     - func +0.052
     - 0
     - +0.127
     - 10
     - 0
     - 371,117 um2
     - closure.rst
   * - 40
     - a755390
     - band, release layout, the kit's Liberty, ``--only slack,electrical`` (probe)
     - PARTIAL, slack failed
     - func -0.014
     - -0.014
     - -0.158
     - 0
     - .
     - 851,805 um2
     - timing_causes.rst
   * - 41
     - a755390
     - chip, release layout, the kit's Liberty, ``--only slack,electrical`` (probe)
     - PARTIAL, slack failed
     - func -0.183
     - -0.653
     - +0.072
     - 10
     - .
     - 371,117 um2
     - timing_causes.rst
   * - 42
     - 3787ba5
     - band, 1.1 ECO, whole sign-off, not recorded
     - all passed but the record
     - func +0.254
     - 0
     - +0.016
     - 0
     - 0
     - 852,011 um2
     - eco_1_1.rst
   * - 43
     - 3787ba5
     - chip, 1.1 ECO, whole sign-off, not recorded
     - all passed but levels and record (the band run it read was run 42)
     - func +0.141
     - 0
     - +0.071
     - 10
     - 0
     - 371,166 um2
     - eco_1_1.rst
   * - 44
     - 5ebee3c
     - chip, 1.1 GDS, the kit's extra DRC rules, ``--only drc`` (variant)
     - extra-rules part stopped (out of memory), not completed
     - .
     - .
     - .
     - .
     - 0 in the parts that ran
     - .
     - eco_1_1.rst
   * - 45
     - 9d14284
     - band, 1.1 ECO, clean ``make signoff`` (recorded)
     - SIGNOFF PASS
     - func +0.254
     - 0
     - +0.016
     - 0
     - 0
     - 852,011 um2
     - eco_1_1.rst
   * - 46
     - 9d14284
     - chip, 1.1 ECO, clean ``make signoff`` (recorded)
     - SIGNOFF PASS
     - func +0.141
     - 0
     - +0.071
     - 10
     - 0
     - 371,166 um2
     - eco_1_1.rst
   * - 47
     - 9d14284
     - band, run 45's database, ``--release``
     - SIGNOFF PASS
     - func +0.254
     - 0
     - +0.016
     - 0
     - 0
     - 852,011 um2
     - eco_1_1.rst
   * - 48
     - 9d14284
     - chip, run 46's database, ``--release``
     - SIGNOFF PASS
     - func +0.141
     - 0
     - +0.071
     - 10
     - 0
     - 371,166 um2
     - eco_1_1.rst
   * - 49
     - 2068d08
     - band, 1.2 spares on the 1.1 layout, whole sign-off (trial)
     - every check passed but ``record`` (no row yet)
     - func +0.246
     - 0
     - +0.019
     - 0
     - 0
     - 864,259 um2
     - eco_1_2.rst
   * - 50
     - 2068d08
     - chip, 1.2 functional ECO and spares, all but ``drc`` (trial)
     - FAIL: bench (1.1 bench), electrical (3 lengthened nets), frozen (exception names), lvs and levels (band not yet signed off)
     - func +0.154
     - 0
     - +0.071
     - .
     - .
     - 381,740 um2
     - eco_1_2.rst
   * - 51
     - 2ca2d63
     - chip, 1.2 with the ``design`` round, all but the bench checks (trial)
     - every check passed but ``levels`` (band run 49 not recorded)
     - func +0.153
     - 0
     - +0.071
     - .
     - 0
     - 381,938 um2
     - eco_1_2.rst
   * - 52
     - 7ecd32e
     - band, 1.2, clean ``make signoff`` (recorded)
     - SIGNOFF PASS
     - func +0.246
     - 0
     - +0.019
     - 0
     - 0
     - 864,259 um2
     - eco_1_2.rst
   * - 53
     - 7ecd32e
     - chip, 1.2, clean ``make signoff`` (recorded)
     - SIGNOFF PASS
     - func +0.153
     - 0
     - +0.071
     - .
     - 0
     - 381,938 um2
     - eco_1_2.rst
   * - 54
     - 7ecd32e
     - band, run 52's database, ``--release``
     - SIGNOFF PASS
     - func +0.246
     - 0
     - +0.019
     - 0
     - 0
     - 864,259 um2
     - eco_1_2.rst
   * - 55
     - 7ecd32e
     - chip, run 53's database, ``--release``
     - SIGNOFF PASS
     - func +0.153
     - 0
     - +0.071
     - .
     - 0
     - 381,938 um2
     - eco_1_2.rst
   * - 56
     - a224dd4
     - chip, 1.2 GDS, the kit's extra DRC rules, ``--only drc`` (variant), alone
     - PASS (``drc``), 35 min, peak 17.3 GB
     - .
     - .
     - .
     - .
     - 0 counted
     - .
     - extra_drc_1_2.txt
   * - 57
     - 4b55a58
     - band, 1.2 configuration, release 1.3's ``make signoff``
     - SIGNOFF PASS
     - func +0.246
     - 0
     - +0.019
     - 0
     - 0
     - 864,259 um2
     - eco_1_3.rst
   * - 58
     - 4b55a58
     - chip, 1.3 (run M layout), release 1.3's ``make signoff``
     - SIGNOFF FAIL: ``equiv``, ``size``, ``gatesim`` found no 1.3 synthesis netlist; the other 28 checks passed
     - func +0.033
     - 0
     - +0.071
     - .
     - 0
     - 381,938 um2
     - eco_1_3.rst
   * - 59
     - 187061e
     - chip, 1.3, the step again with the netlist built, same build folder
     - SIGNOFF PASS
     - func +0.033
     - 0
     - +0.071
     - .
     - 0
     - 381,938 um2
     - eco_1_3.rst
   * - 60
     - 4b55a58
     - band, run 57's database, ``--release``
     - SIGNOFF PASS
     - func +0.246
     - 0
     - +0.019
     - 0
     - 0
     - 864,259 um2
     - eco_1_3.rst
   * - 61
     - 187061e
     - chip, run 59's database, ``--release``
     - SIGNOFF PASS
     - func +0.033
     - 0
     - +0.071
     - .
     - 0
     - 381,938 um2
     - eco_1_3.rst
   * - 62
     - d08aa10
     - band, release 1.2 configuration, ``make signoff ROUTED=rel13`` from an empty folder
     - SIGNOFF PASS
     - func +0.246
     - 0
     - +0.040
     - .
     - 0
     - 864,259 um2
     - make_signoff_1_3_clean.txt
   * - 63
     - d08aa10
     - chip 1.3, same ``make signoff``
     - SIGNOFF PASS
     - func +0.033
     - 0
     - +0.071
     - .
     - 0
     - 381,938 um2
     - make_signoff_1_3_clean.txt
   * - 64
     - 1e59ef8
     - band 2.0, ``make signoff`` from an empty folder
     - SIGNOFF OPEN
     - func +0.188
     - 0
     - +0.079
     - 0
     - 0
     - 888,305 um2
     - grade_2_0.rst
   * - 65
     - 1e59ef8
     - chip 2.0, same ``make signoff``
     - SIGNOFF OPEN
     - func +0.119
     - 0
     - +0.123
     - 0
     - 0
     - 399,188 um2
     - grade_2_0.rst
   * - 66
     - 1e59ef8
     - band 2.0, run 64's bytes, ``--release``
     - SIGNOFF FAIL (open items)
     - func +0.188
     - 0
     - +0.079
     - 0
     - 0
     - 888,305 um2
     - release_signoff_2_0.txt
   * - 67
     - 1e59ef8
     - chip 2.0, run 65's bytes, ``--release``
     - SIGNOFF FAIL (open items, no record row)
     - func +0.119
     - 0
     - +0.123
     - 0
     - 0
     - 399,188 um2
     - release_signoff_2_0.txt
   * - 68
     - 389e4c3
     - band 2.1, ``make signoff`` from an empty folder
     - SIGNOFF OPEN
     - func +0.314
     - 0
     - +0.082
     - 0
     - 0
     - 898,055 um2
     - release_2_1.rst
   * - 69
     - 389e4c3
     - chip 2.1, same ``make signoff``
     - SIGNOFF OPEN
     - func +0.385
     - 0
     - +0.106
     - 0
     - 0
     - 388,868 um2
     - release_2_1.rst
   * - 70
     - e6a6a6c
     - band 2.1, benches changed for the release, ``make signoff`` from an empty folder
     - SIGNOFF OPEN
     - func +0.314
     - 0
     - +0.082
     - 0
     - 0
     - 898,055 um2
     - release_2_1.rst
   * - 71
     - e6a6a6c
     - chip 2.1, same ``make signoff``
     - SIGNOFF OPEN
     - func +0.385
     - 0
     - +0.106
     - 0
     - 0
     - 388,868 um2
     - release_2_1.rst
   * - 72
     - 676b442
     - band 2.1, ``make signoff`` from an empty folder with the chip's new core ring
     - SIGNOFF OPEN
     - func +0.314
     - 0
     - +0.082
     - 0
     - 0
     - 898,055 um2
     - core_ring_2_1.rst
   * - 73
     - 676b442
     - chip 2.1 with the new core ring (TopMetal2 sides 13 um, 5 um apart), same ``make signoff``
     - SIGNOFF OPEN
     - func +0.385
     - 0
     - +0.106
     - 0
     - 0
     - 388,868 um2
     - core_ring_2_1.rst

Runs 8 to 11 were made with the chip's layout settings of the time, which
were committed with run 12's (commit 6d1082b). The placed layouts of runs
5 and 6 are shown in cmc_band_placed.png and cmc_chip_placed.png, the
routed layouts of runs 35 (band) and 36 (chip), byte for byte those of
run 30, in cmc_band_routed.png and cmc_chip_routed.png.

Runs 40 and 41 time the release 1.0 layouts with the kit's Liberty named at
every corner, in configuration variants that were not committed. Before
run 44, the kit's extra rules were started once on the 1.0 chip GDS and
stopped with two of its parts reported (0 markers in those two), after
the machine's memory limit had already stopped another of its parts and to
free memory for run 43; that run stands as a probe only. The routed layout of
release 1.1 is shown in cmc_chip_routed_1_1.png.

A first ``--release`` run of the chip, started while the last steps of the
release's ``make signoff`` were still running, read no band Liberty view
of the typical corner for most of its checks (SIGNOFF ERROR): a later step
of that ``make signoff`` wrote the band's ECO views again, with the same
bytes, while it read them. Run 48 is the ``--release`` run started after
``make signoff`` had ended, on the same files.

Runs 49 to 51 are trials of release 1.2 in the working checkout, with
their own output folders; runs 52 and 53 are the release's clean ``make
signoff``, and 54 and 55 its ``--release`` runs, in the release
checkout. The routed chip of release 1.2 is shown in
cmc_chip_routed_1_2.png.

Runs 57 to 61 are release 1.3's, in a clean checkout with its own build
folder: 57 and 58 its ``make signoff`` from an empty folder, 59 the chip's
sign-off step run again after its missing prerequisite was added, 60 and
61 the ``--release`` runs (started while run 59 ran, with their own output
folders). The ECO's trials A to M, each judged by ``signoff run --only
slack,electrical,clocks``, and a whole sign-off of run M's layout in the
working checkout (all checks passed but ``levels``, which found an older
band trial's report, and ``record``, which was not asked for) are in
eco_1_3.rst. The routed chip of release 1.3 is shown in
cmc_chip_routed_1_3.png, and its spine's spares in cmc_chip_spares_1_3.png.

Runs 62 and 63 are release 1.3's ``make signoff ROUTED=rel13`` from an
empty build folder in a clean checkout of d08aa10, with no step run again
(make_signoff_1_3_clean.txt). Runs 64 and 65 are release 2.0's ``make
signoff`` from an empty build folder in a clean checkout of 1e59ef8, and
66 and 67 its ``--release`` runs in the working checkout on the same
bytes (equal MD5 of both levels' routed databases and GDS); run 67 started
before run 65 had written the chip's row of signoff.csv, so its record
check had no row. The grade's trials, none of them recorded, are in
grade_2_0.rst. The routed band and chip of release 2.0 are shown in
cmc_band_routed_2_0.png and cmc_chip_routed_2_0.png.

Runs 68 and 69 are release 2.1's ``make signoff`` from an empty build
folder in a clean checkout of 389e4c3, with no step run again
(make_signoff_2_1.txt). Its trials in the working checkout, the first
band layout among them, which missed func setup by 0.253 ns on a scan
input, are in release_2_1.rst, none of them recorded. The routed band and
chip of release 2.1 are shown in cmc_band_routed_2_1.png and
cmc_chip_routed_2_1.png.

Runs 70 and 71 are release 2.1's ``make signoff`` from an empty build
folder in a clean checkout of e6a6a6c, with the benches changed for the
release and no step run again (make_signoff_2_1_benches.txt). Its
layouts are byte for byte those of runs 68 and 69 (equal MD5 of the band
GDS and of the chip's routed database and GDS), and so are its timing
and area figures and the band's power and IR drop.

Runs 72 and 73 are release 2.1's ``make signoff`` from an empty build
folder in a clean checkout of 676b442, with no step run again
(make_signoff_2_1_ring.txt). The chip's core ring has TopMetal2 sides
13 um wide and 5 um apart there, for the kit's rule TM2.bR, and the
chip's drc runs the project's deck for that rule. The band's GDS and the
chip's cells and signal wires are those of runs 70 and 71; only the
chip's TopMetal2, its fill and TopVia2 differ (core_ring_2_1.rst, with a
first change whose ``make signoff`` failed the skew check and which was
not kept). The ring's corner is shown in cmc_chip_ring_2_1.png, and at
the tag in cmc_chip_ring_2_1_tag.png; cmc_chip_routed_2_1.png, drawn
again from the new DEF without the supply grid, is unchanged.
