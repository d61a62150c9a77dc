.. ============================================================================
.. release_notes_1_3.rst: release 1.3 of the chip, metal only
.. ============================================================================

===============================
Landfall-CMC release 1.3 notes
===============================

Release 1.3 adds an alarm-pin mask and the metal revision in ``CHIP_ID``,
as a metal-only ECO on the routed chip of release 1.2: every base layer
and every cell of the 1.2 chip stays as released, and the new function is
built from the spine's spare cells by wiring alone. The band is that of
release 1.2. No target of the specification changed. The release is tag
``v1.3``; its sign-off runs were made at commits 4b55a58 and 187061e, and
later commits change only records, documents and the list of CI steps. The RTL and bench
changes are patches (``eco/rtl_1_3.patch``, ``eco/bench_1_3.patch``)
applied after those of 1.2, so ``rtl/``, ``tb/`` and ``model/`` keep the
1.0 sources and releases 1.0 to 1.2 rebuild to their digests. Run
numbers refer to runs/README.rst, and the ECO is recorded in
runs/eco_1_3.rst.

1 Function
==========

``ALARM_MASK`` at 0x0D (bits [3:0], rw, reset 0 by ``rst_n`` only): a 1
in bit i holds alarm pin i at 0 from the next epoch update on; a 0 lets
the pin show what release 1.2 shows. The mask changes neither the
evaluation nor the alarm log nor ``LOG_COUNT``. ``ALARM`` reads the
unmasked alarm state, so station software keeps seeing, logging and
clearing a masked band's alarms; the pin is ``ALARM & ~ALARM_MASK`` as of
the last update. The pins are registers of their own, loaded only at the
update, so they change at most once per epoch. A free address was chosen
over ``CONTROL[5:2]`` because 1.2 software may write all ones to
``CONTROL`` (review row L15) and would then mask every pin; it costs two
gates more (59 against 57 before the taps). ``CHIP_ID`` reads 0x434D4313:
``CHIP_ID[7:0]`` is the metal revision, 0x1N for release 1.N made by a
metal-only change; releases 1.0 to 1.2 read 0x01. With the mask at 0 the
chip's ports behave as in release 1.2, apart from reads of 0x0D and
``CHIP_ID``. The outcome of every case named by the change (a mask written
in U-1, in U and after U; a held pin masked and unmasked; a clear of a
masked pin; a mask written while ``CONTROL[0]`` is 0; ``rst_n`` and
``SOFT_RESET``; a read of ``ALARM`` while a pin is masked; 1.2 software
writing all ones to ``CONTROL``) is tabled in Landfall-CMC ports,
registers and formats, section 6.2, and revision 1.3 of the specification
lists the change (sections 5.3, 8.4, 12, 13.1 and 14.2).

An independent review of revision 1.3 against the requirements and the
1.2 documents found 12 faults (4 errors, 6 ambiguities, 2 editorial),
each fixed and listed with its case and test in the design review,
section 4 (rows M1 to M12). The serious ones: full scan (the new
registers join a chain, M1), the mask-0 equivalence that excludes chain 9's
length (M2), the pins against ``ALARM & ~ALARM_MASK`` between a write and
the update (M3) and 1.2 software that probes 0x0D (M4).

2 Verification
==============

- Model and chip bench (``eco/bench_1_3.patch``): the run ``alarm_mask``
  covers every row of the outcome table, writes the mask at every decode
  offset from U-5 to U+4 with ``alarm_latch`` at 0 and at 1, and runs 20
  random epochs with random masks; every run that the model checks
  requires a masked pin to stay 0 and an unmasked pin to match release
  1.2's. The run ``cases_1_2`` tests the four cases of 1.2 that had no
  run: ``CONTROL[0]`` cleared from U-3 to U+1, ``ALARM`` read in U-1, U
  and U+1, ones written to ``ALARM[31:4]`` and the clock-activity hold
  during a held alarm (not its cut-off part, which the bench cannot time;
  listed below). Both new runs fail on the 1.2 RTL.
- Unit bench (``tests/unit/alarm_mask_tb.sv``, ``make unit-alarm-mask``):
  ``chip_regs`` and ``alarm_log`` against a cycle reference, with the
  table's cases at exact cycles and 400 random segments; it fails on a
  spoiled reference.
- The 1.2 bench on the 1.3 RTL passes 10 of its 12 runs: ``spi_frames``
  and ``resets`` fail, as revision 1.3 makes them, on the new ``CHIP_ID``
  and on 0x0D no longer setting ``access_error``. These misses are
  listed, not hidden.
- Coverage 99.58% of lines and 98.46% of branches; ``alarm_log`` 87 of 87
  lines and 42 of 42 branches, ``chip_regs`` 163 of 163 lines and 58 of
  59 branches (the uncovered branch is unchanged since 1.2). Mutants drawn
  in the changed modules: 27 of 30 (seed 1), 29 of 30 (seed 2); three
  survivors were killed by better tests, and the causes of the others,
  read from the lines, are in the bench record (no proof).

3 Layout
========

- Change. ``make rel13-cones`` compared the 1.2 and 1.3 netlists; every
  sink of ``chip_regs`` and ``alarm_log`` was proved by the SMT solver.
  The change (``eco/patch_1_3.v``) reads four 1.2 decodes and buffered
  copies of the address, and forces the read-data bits at inputs of their
  last 1.2 gates that have slack, with the late decodes entering last.
- Spares. 58 gates and 8 flip-flops of the spine's spares, and 17 further
  spare buffers and inverters for distance and for one setup repair; no
  cell is added, removed, moved or resized (sign-off's goals, all 0).
  Clusters 4 to 6 keep three cells each. The spares used and left by
  cluster are tabled in runs/eco_1_3.rst, and runs/cmc_chip_spares_1_3.png
  shows them.
- Registers. The mask and pin registers take clock leaves of the same
  tree depth as their modules' registers and join scan chain 9, which
  grows from 1,576 to 1,584 flip-flops (full scan; the longest chain, and
  so the shift time, is unchanged). The clock tree's sign-off exceptions
  are the spare flip-flops by name.
- Masks. The changed nets keep to Metal2 to Metal5, but the router moved
  unchanged nets to make room (624 nets rerouted in all), so the changed
  masks are Via1 to Via4, Metal2 to Metal5, TopVia1 and TopMetal1. Only
  these metals are filled again; the seal ring and every other layer are
  1.2's.
- Timing rounds with the kit's Liberty: one setup round with spare
  buffers or inverter pairs, and three hold rounds with spare buffers,
  which found nothing to mend.

4 Verdicts
==========

==========  ================================  ================================
Level       ``make signoff`` (recorded)       ``signoff run ... --release``
==========  ================================  ================================
cmc_band    SIGNOFF PASS, run 57 (1.2         SIGNOFF PASS, run 60
            configuration, band unchanged)
cmc_chip    SIGNOFF PASS, run 59              SIGNOFF PASS, run 61
==========  ================================  ================================

One ``make signoff`` from a clean checkout of 4b55a58 with an empty build
folder, at 8 threads, rebuilt release 1.0 to its recorded digests, release
1.1 to its own, and release 1.2 to its own (band and chip routed
databases, band GDS, sealed and filled chip GDS: ``eco/release_1_2.md5``),
each with a digest changed in one digit that failed as it must, applied
the 1.3 ECO, signed the band off whole with its 1.2 configuration (run 57)
and ran the project's checks on the 1.3 chip and the 1.2 band, each with
its failing bad input: 32 of 33 steps passed in 107 minutes. The chip's
sign-off step failed (run 58): it did not build the 1.3 RTL's synthesis,
which ``equiv``, ``size`` and ``gatesim`` read, so those three could not
run; the other 28 checks passed. Commit 187061e makes the step build it
(through the cone comparison), and the step, run again in the same build
folder, gave SIGNOFF PASS (run 59). So the release's verdict does not come
from a single run from an empty folder; this is listed as a known
limitation. The summary is runs/make_signoff_1_3.txt, and the
``--release`` runs are excerpted in runs/release_signoff_1_3.txt.
CI on a clean checkout of 5a6b671 (the 1.3 bench in place of the 1.2
one) passed 6 of 6 steps in 26 minutes 20 seconds with nothing else
running. ``make handoff`` then wrote both levels' hand-off folders; their
manifests, in paths relative to the checkout, ``$FLOW_HOME`` and
``$PDK_ROOT``, are committed as runs/handoff_cmc_band_1_3.txt and
runs/handoff_cmc_chip_1_3.txt.

5 Figures before and after
==========================

Sign-off, ns, slow corner for setup, worst corner for hold, with the
kit's Liberty (1.2: runs 52 and 53; 1.3: runs 57 and 59):

==========  ==========  ===========  ===========  ===========  ===========
Level       Mode        Setup 1.2    Setup 1.3    Hold 1.2     Hold 1.3
==========  ==========  ===========  ===========  ===========  ===========
cmc_band    func        +0.246       +0.246       +0.040       +0.040
cmc_band    scan_shift  +0.826       +0.826       +0.019       +0.019
cmc_chip    func        +0.153       +0.033       +0.071       +0.071
cmc_chip    scan_shift  +1.372       +1.374       +0.071       +0.071
==========  ==========  ===========  ===========  ===========  ===========

The band's figures are those of the same database, judged again.

The project's checks, each from its release's ``make signoff``:

=============================================  ===============  ===============
Figure                                         1.2              1.3
=============================================  ===============  ===============
flat, slow func setup, ns                      +0.270           +0.270
flat, worst hold (fast scan_shift), ns         +0.019           +0.019
fill-aware flat, slow func setup, ns           +0.137           +0.137
fill-aware flat, slow scan_shift setup, ns     +1.285           +1.287
core_clk insertion, slow, ns                   4.609            4.610
core_clk skew, slow / fast, ns                 0.424 / 0.223    0.427 / 0.223
sample clock skew, slow / fast, ns             0.186 / 0.101    0.186 / 0.101
hold buffers, band / chip                      0.42% / 4.36%    0.42% / 4.36%
clock-pin slew, typical, band / chip           63 / 96 ps       63 / 97 ps
spine spares used / left                       none / 456       83 / 373
scan chain 9, flip-flops                       1,576            1,584
cells, band / spine (logic cells)              37,716 / 14,980  37,716 / 14,977
nets rerouted by the chip's change             1,349            624
=============================================  ===============  ===============

The flat figures are set by paths inside the bands, which 1.3 does not
change. The chip's own slow setup falls from +0.153 to +0.033 ns: its
worst 1.3 path is a 1.2 read path that the router lengthened across the
SRAM gap and a setup round mended with two spare inverters. Sign-off counts
three logic cells fewer in the spine although the ECO adds and removes no
cell; the cause of that count's difference was not traced.

6 The kit's extra DRC rules on the band
=======================================

The 1,725 minimum-metal-area markers (extra5) that sign-off dropped from
the 1.2 chip's run 56 all lie in the band instances (u_band0 to u_band3:
652, 681, 702 and 682), none in an SRAM, a pad cell or the chip's own
layout. The band's own layout, run with the kit's extra rules as a
variant of its 1.2 configuration, passed ``drc`` with 0 markers in all
nine reports (19 min 46 s); so the chip-level markers come from the
decks' copy of the band as a black box, and the band stays at 1.2. The
excerpt is runs/extra_drc_1_3.txt.

7 The 1.2 clock-pin slew
========================

The chip's clock-pin slew at the typical corner rose from 65 ps (1.1) to
96 ps (1.2). The 1.2 ECO placed ``clear_pending[0..3]`` 110 to 185 um
from the buffer of clock leaf 70 (its wire from 38.8 to 293.9 um, 6.6 to
55 fF) and ``alarm_latch`` 143 um from the buffer of leaf 27 (55 to
94.7 ps). A spare ``buf_2`` on those leaves was estimated to make the slew
worse (117 to 152 ps), so it was not fitted; the slew stays under the
150 ps limit. The record is runs/clock_slew_1_2.txt.

8 Known limitations
===================

- The router rerouted unchanged nets, so TopVia1 and TopMetal1 change
  although the changed nets keep to Metal2 to Metal5; the held-net routing
  that would keep them was not tried.
- Slow-corner setup of the chip is +0.033 ns (run 59): the margin of the
  1.3 layout is thin.
- Release 1.3's ``make signoff`` from an empty folder failed the chip's
  sign-off step on a missing prerequisite; the verdict comes from that
  step run again in the same build folder (run 59), not from a second run
  from an empty folder.
- Sign-off's frozen check counts the Metal1 pads of new Via1 cuts as
  Metal1 changes, so Metal1 is not among the configuration's frozen
  layers; the project's mask compare of the two GDS files shows the
  Metal1 mask equal (XOR 0 um2), and that compare was run once, not seen
  to fail on a bad input.
- The cut-off part of the clock-activity-hold row (an epoch that ends by
  timeout) is not forced from the chip bench: the bench cannot time the
  hold against the band's last result.
- The 1.2 bench's ``spi_frames`` and ``resets`` fail on the 1.3 RTL, as
  above.
