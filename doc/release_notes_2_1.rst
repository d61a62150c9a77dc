.. ============================================================================
.. release_notes_2_1.rst: release 2.1, the band's carrier phase
.. ============================================================================

===============================
Landfall-CMC release 2.1 notes
===============================

Release 2.1 mends two faults of the band's carrier-phase measurement that
raised alarm records for satellites with no jump and no divergence, and
keeps the 143.22 MHz grade of release 2.0 (``core_clk`` at 6.982 ns). Both
levels are laid out again from synthesis with the grade's settings
(``ROUTED=rel20``). The release is tag ``v2.1``, with the benches changed
for it at commit e6a6a6c (section 2), where its ``make signoff`` ran. After
the tag, the chip's core ring changed to meet the kit's recommended rule
TM2.bR (commit 676b442, section 8); its ``make signoff`` ran there.
Run numbers refer to runs/README.rst, and the layout trials, the faults'
figures and the bench runs are recorded in runs/release_2_1.rst.

**Release 2.1 is not signed off in full.** Both levels meet timing at
6.982 ns at every corner and in both modes, and every check of the layout
passes, but sign-off gives SIGNOFF OPEN, not PASS: the locked benches
fail some runs for reasons of the benches, and the chip's power and IR
drop cannot be measured on the locked chip bench's workload. Section 6
lists every open item.

1 Function
==========

The changes are those of the specification, section 14.4, and the rules
are stated in its sections 4.1 to 4.5.

- Whole-cycle turn. Each channel's whole-cycle count gains a turn of -1,
  0 or +1 besides the carry out of bit 31, chosen from
  ``CARRIER_WORD[31:28]`` and ``IF_WORD[31:28]``, so the count follows the
  channel's frequency within 9/16 cycle a sample of ``IF_WORD``, as the
  nominal carrier does. A zero IF, and any IF with channel words on both
  sides of 0, then show no false step of a whole cycle when the epoch
  edge slips. The code NCO needs no turn, since the generator only moves
  forward.
- ``IF_WORD[31:28]`` reaches the channels with the NCO loads, by the
  hand-over rules of a written word, so a write to ``IF_WORD`` while
  channels run takes effect at one load for all of them.
- Dithered phase index. The mixer's table index is bits [10:8] of
  ``acc[31:21]`` + D - 128, with D the low byte of a 20-bit linear
  feedback shift register that steps with the sample count. Averaged over
  an epoch the mixer's phase then lies within 0.012 cycle of the phase
  that the monitor latches, at every frequency (0.074 cycle before), so a
  satellite near a multiple of fs/8 no longer shows false accelerations of
  up to 0.12 cycle. The table's own angle error still leaves up to about
  0.03 cycle in the open-loop second difference near fs/4 + 100 Hz, and
  the dither lowers the mix's mean coherent gain by 2.6%.
- ``CHIP_ID`` reads 0x434D4321, by the rule of the ports document,
  section 5.3.
- Texts on the SPI arming: the comment above the arming synchronizer and
  the chip sign-off's reason for ``rst_n`` now say that the arming
  synchronizer and ``spi_armed`` are released straight from the pad. No
  logic changes for them.
- The ten behaviours that the documents left open are stated (sections
  1.3, 4.2, 4.3, 4.5 and 5.1, and the ports document, sections 1.2, 2, 3
  and 5.3).

An independent review of the revision's documents, against the
requirements alone, found 13 cases (design review, section 6, rows N1
to N13: six errors, four ambiguities, three editorial), each fixed in the
documents.

2 Tests of the mend
===================

Two unit testbenches of the whole band, written from the specification,
run in ``make unit-carrier``, in CI and in ``make signoff``. Each fails on
release 2.0's RTL for its fault and passes on 2.1's, and fails on 2.1's
with a spoiled reference. Largest ``res_sd`` in 2\ :sup:`-12` cycle:

=================================================  =================  =================
Case                                               2.0 RTL            2.1 RTL
=================================================  =================  =================
zero IF, a channel at -9,990 Hz                    4,095 (fail)       1
IF 0xF8000000, words near 0                        up to 3,968        up to 131, within
                                                   (fail)             each bound
IF written live, 0 to 0xF8000000                   fail               pass
six satellites within 15 Hz of fs/4, in noise      20 to 392 (fail)   8 to 23
the same 320 kHz off the multiple                  9 to 18            11 to 23
=================================================  =================  =================

The benches of release 2.0 take three changes for the release
(specification, section 14.4). The band bench's case of a code error of
+1.0 chooses each sample at a zero carrier word for the table entry that
the dither gives its sample edge, so that the mixed values still
alternate and cancel. Its ``CODE_WORD`` sweep leaves out of the boundary
a point whose loop update equals the written base, which no read can
order, and still checks that point's read. The chip bench's model
expects ``CHIP_ID`` 0x434D4321 (eco/bench_2_1.patch, applied after the
1.3 patches). With them the band's run ``config`` and the chip's runs
``spi_frames`` and ``resets`` pass, in the bench and on both netlists.

3 Layout
========

- Settings. Those of release 2.0 (its Liberty, constraints, floorplan,
  spares and repair settings), with one change: the band's scan chains
  start on a ``core_clk`` register (``SCAN_PORT_BRANCH_FIRST``), because
  the first layout's chain 0 began on the sample branch and the hold delay
  that its scan input needed in shift missed the input's func bound by
  0.253 ns. The grade's band constraints lose B8, which then matches no
  path.
- Band. 40,506 cells after synthesis (2.0: 40,119), 898,055 um2 of
  standard cells; chains of 3,733 and 3,734 flip-flops (2.0: 3,715).
- Chip. 16,024 cells after synthesis (2.0: 15,979), 388,868 um2 of
  standard cells (2.0: 399,188); chains 8 and 9 of 1,577 and 1,578
  flip-flops, as in 2.0.
- Spares. Band 39 clusters, 741 cells (1.24% of its cell area after the
  tree); spine 22 clusters, 418 cells (1.71%).

4 Verdicts
==========

The ``make signoff`` ran from an empty build folder in a clean clone of
commit e6a6a6c at 8 threads, with no step run again, and all 31 of its
steps passed (runs/make_signoff_2_1_benches.txt). Its layouts are byte
for byte those of the tag's first ``make signoff`` (runs 68 and 69, at
389e4c3), so every figure below is the same in both.

==========  ====================================================
Level       ``make signoff`` (recorded)
==========  ====================================================
cmc_band    SIGNOFF OPEN, run 70: 25 passed; open: bench,
            coverage, mutants, gatesim (the ``loop_start`` run)
cmc_chip    SIGNOFF OPEN, run 71: 23 passed;
            open: bench, coverage, mutants,
            gatesim (six runs and the sample clocks' periods),
            power, ir, levels
==========  ====================================================

Only SIGNOFF PASS counts as signed off, so neither level is. Every other check passed
at both levels, among them slack at every corner and in both modes,
electrical, clocks, crossings, sdc, equiv, rtl, routing, antenna, drc and
lvs, the grid, the placement and the locked die-area goals. The kit's
extra DRC rules pass on each level's own layout: in the band's sign-off,
and on the chip's GDS, 3 of 3 in 41 minutes (runs/extra_drc_2_1.txt). The chip's
electrical check, which release 2.0 left open on one spine register's
load, passes.

5 Figures beside 2.0
====================

Sign-off's figures, slow corner for setup and the worst corner for hold,
beside release 2.0's (runs 64 and 65); 2.1's are those of runs 70 and 71,
equal to runs 68 and 69:

==========  ==========  ==============  ==============  ==============  ==============
Level       Mode        Setup 2.0 (ns)  Setup 2.1 (ns)  Hold 2.0 (ns)   Hold 2.1 (ns)
==========  ==========  ==============  ==============  ==============  ==============
cmc_band    func        +0.188          +0.314          +0.079          +0.082
cmc_band    scan_shift  +0.754          +0.770          +0.079          +0.082
cmc_chip    func        +0.119          +0.385          +0.123          +0.127
cmc_chip    scan_shift  +1.229          +1.586          +0.123          +0.106
==========  ==========  ==============  ==============  ==============  ==============

The worst setup path of the band runs from the dump buffer's SRAM to
``u_dump_reader.stream_data[1]`` (+0.314 ns), and the chip's from
``u_clock_removal``'s queue count to ``s1_epoch[7]`` (+0.385 ns). The worst
hold paths are at the fast corner: a channel's ``corr_late_i`` to
``latch_late_i`` (+0.082 ns) and, in the chip, the SPI request toggle to
its synchronizer in ``scan_shift`` (+0.106 ns).

The project's checks in the same run (runs/make_signoff_2_1_benches.txt,
equal to runs/make_signoff_2_1.txt), beside 2.0's:

=====================================  ======================  ======================
Figure                                 2.0                     2.1
=====================================  ======================  ======================
flat setup / hold                      +0.195 / +0.079 ns      +0.334 / +0.083 ns
flat with fill, setup / hold           +0.074 / +0.077 ns      +0.185 / +0.064 ns
``core_clk`` skew chip-wide, slow      0.820 ns (over 0.7)     0.537 ns
``core_clk`` insertion, slow           4.87 ns (5.56 ns to     4.69 ns (5.44 ns to
                                       the lockup latches)     the lockup latches)
sample clock skew                      0.141 ns                0.145 ns
hold buffers, band and chip            1.60%, 5.00%            1.98%, 4.35%
band power, typical, workload          15.03 mW                14.83 mW
band static IR drop                    0.042%                  0.039%
clock-pin slew, typical, band, chip    71, 65 ps               69, 75 ps
band standard-cell area                888,305 um2             898,055 um2
chip standard-cell area                399,188 um2             388,868 um2
=====================================  ======================  ======================

The chip's power and IR drop are not measured, as in 2.0 (section 6).

6 Open items
============

Each stands in ``signoff/pending`` with its cause, or is listed here.

- Band bench ``loop_start`` at 6.982 ns, as in 2.0, with its netlist
  runs; coverage and mutants, which need every run to pass.
- Chip bench at 6.982 ns: the six runs and four sample-clock items of
  2.0, with their netlist runs, coverage and mutants. ``alarm_mask`` and
  ``cases_1_2`` read ``CHIP_ID`` as expected and fail on the clear sweep
  alone.
- The chip's power and IR drop at the grade's workload, as in 2.0.
- Open from 1.3 and unchanged: the cut-off part of the clock-activity
  hold during a held alarm is not forced by the chip bench.
- Known issue of the tag's chip GDS, as of every earlier tag: the core
  ring's TopMetal2 sides are 15 um wide and 3.0 um apart and break the
  kit's recommended rule TM2.bR, ``cmc_chip_2_0:drc:rule/TM2.bR``, 2 of
  'Min. space beside a line wider than 5.0 um, over a run of more than
  50.0 um, is 5.0 um' at (1896.00, 342.38) and (1896.00, 3777.82) in
  cmc_chip. Fixed after the tag (section 8); no tag carries the fix.
- Weaknesses of 2.1, listed in the README: the residual 0.03 cycle near
  fs/4 + 100 Hz, which no bench runs; a start turn that the ports cannot
  show; ``IF_WORD`` writes during a start or in the loop window, which no
  bench runs; the dither bench's single seed and its own loop model; the
  band bench's ``CODE_WORD`` sweep point whose update equals the written
  base, which no read can order and the boundary leaves out.

7 Hand-off and CI
=================

``make handoff`` in the clean clone of 676b442, after its ``make
signoff``, wrote both levels' folders (``build/rel20/handoff/``), with
manifests in relative paths (runs/handoff_cmc_band_2_1.txt,
runs/handoff_cmc_chip_2_1.txt): band GDS 465a5366, chip routed database
30193526 and chip GDS f5c74789, the bytes that runs 72 and 73 judged. The
tag's chip, with the old core ring, is database ef1d62c7 and GDS 55753721
(runs 70 and 71). The manifests show the clone as dirty by
``runs/hold_buffers_2_0.rst``, which the run writes and the repository
commits. CI passed on clean checkouts of e6a6a6c (8 of 8 steps, 13 min
20 s) and 1347ee6 (8 of 8, 9 min 33 s) at the tag's layouts, and of
676b442 (9 of 9, 16 min 40 s, beside its ``make signoff``) and 775fc17
(9 of 9, 22 min 46 s) with the new core ring, each with four threads,
four sign-off jobs and an empty HOME.

8 The core ring after the tag
=============================

The kit's recommended rule TM2.bR asks for 5.0 um between TopMetal2 lines
that run side by side for more than 50 um where one is wider than 5.0 um.
The tag's core ring has TopMetal2 sides 15 um wide and 3.0 um apart along
the north and south edges, which breaks it in two places. The kit's DRC
deck, with its recommended rules, flags no pair of lines that are both
wider than 5.0 um, so the sign-off did not show the breaks.

- Ring. Commit 676b442 makes the TopMetal2 sides 13 um wide and 5.0 um
  apart, 6 um off the core, with their outer edges where they were. The
  TopMetal1 sides and straps are unchanged, and so are the routed netlist,
  every cell and every signal wire. Only drawn TopMetal2, its fill and
  TopVia2 differ from the tag's GDS (the project's mask compare).
- Check. The chip's sign-off configuration runs the project's deck
  ``signoff/decks/topmetal2_wide_space.drc`` among its decks. ``make
  tm2-space-cases`` runs it on eleven cases, five of which break the rule,
  and fails on any wrong count. On the tag's chip GDS the deck gives the
  two markers; on the new one, none.
- Verdicts. The ``make signoff`` of 676b442 from an empty build folder
  in a clean clone (runs 72 and 73, runs/make_signoff_2_1_ring.txt)
  gave the band SIGNOFF OPEN with 25 checks passed, and the chip SIGNOFF
  OPEN with 23 passed, the same items open as in runs 70 and 71. The
  chip's drc passed 4 of 4 items, the project's deck among them, and its
  timing, area and hold-buffer figures are those of section 5. The kit's
  extra DRC rules were not run again on the new chip GDS.
