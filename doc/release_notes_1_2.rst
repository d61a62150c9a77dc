.. ============================================================================
.. release_notes_1_2.rst: release 1.2 of both levels
.. ============================================================================

===============================
Landfall-CMC release 1.2 notes
===============================

Release 1.2 adds latched alarm pins, as a functional ECO on the routed
chip of release 1.1, and spare cells in both levels, so that the next
change can be made in metal alone. No target of the specification
changed. The RTL change and the bench change are patches in ``eco/``
that make applies to a copy, and ``rtl/``, ``tb/`` and ``model/`` keep the
1.0 sources, so releases 1.0 and 1.1 rebuild to their digests. The
release commit is 7ecd32e (tag ``v1.2``). Run numbers refer to
runs/README.rst, and the ECO is recorded in runs/eco_1_2.rst.

1 Function
==========

``CONTROL[1]`` is ``alarm_latch`` and resets to 0. While it is 1 a pin is
set at each epoch update if that epoch's result sets it, or if it was
already set and no clear is pending for it. Writing 1 to a bit of
``ALARM`` (now ro/w1c) requests a clear, which takes effect at the next
update, so the pins still change at most once per update. While
``alarm_latch`` is 0 the chip behaves as in release 1.1. The outcome of
every case where a write meets an update or a reset is tabled in
Landfall-CMC ports, registers and formats, section 6.1, and revision 1.2
of the specification lists the change (section 14).

The revision was reviewed by working each case of the outcome table
through the documents alone. The review found 19 faults (3 errors, 14
ambiguities, 2 editorial); each is fixed in the documents and listed with
the test that covers it, or the statement that none does, in the design
review, section 3.

2 Verification
==============

- Reference model and chip bench (``eco/bench_1_2.patch``): the run
  ``+test=alarm_latch`` works every row of the outcome table, sweeps a
  clear over ten offsets and ``alarm_latch`` over four in each direction
  around the update (each sweep switches from taken to deferred at one
  offset, the same in all three), and runs 20 random epochs; every run
  that the model checks also checks, from the first update, that the pins
  show the epoch's own result while ``alarm_latch`` is 0. The new run
  fails on the 1.1 RTL.
- Unit bench (``tests/unit/alarm_latch_tb.sv``): ``chip_regs`` and
  ``alarm_log`` at their ports against a cycle-level reference, with
  clears from U - 8 to U + 8, ``alarm_latch`` from U - 4 to U + 4, the
  first cycle after reset, several clears, a clear of a pin not set and
  400 random segments. It fails on a spoiled reference.
- The 1.1 bench on the patched RTL passes 8 of its 9 runs. ``spi_frames``
  fails, as revision 1.2 makes it: it writes all ones to ``CONTROL`` and
  expects the reserved bit 1 to read 0, which revision 1.2 defines. The
  patched bench expects 3. This miss is listed, not hidden.
- Coverage 99.6% of lines and 98.5% of branches; no changed line of
  ``alarm_log`` or ``chip_regs`` is uncovered. Mutants: 27 of 30 (control
  19 of 20) over all modules, and 27 of 30 (control 16 of 20) drawn in the
  changed modules alone (``signoff/cmc_chip_1_2_mutants.toml``); each of
  the five mutants drawn on changed lines was caught.

3 Layout
========

- Changed cones. ``scripts/eco_cones.py`` compared the 1.0 netlist, which
  the 1.1 layout implements, with the patched RTL's synthesis, sink by
  sink, by random simulation and, where the sources differed, by the SMT
  solver z3: 10 register pins changed (the four alarm registers, the
  ``CONTROL`` read bit and the five new registers' data inputs), and 194
  cells of their new cones were copied into the 1.1 chip database.
- Scan. The five new registers join chain 9 behind
  ``u_alarm_log.alarm[0]``, which grows from 1,571 to 1,576 flip-flops, so
  full scan holds and the longest chain, and the shift time, is unchanged.
- Spares. 45 clusters (855 cells, 1.44% of the cell area) in the band and
  24 (456 cells, 1.75%) in the spine, denser near the register files, the
  alarm logic and the loop engine; inputs tied, outputs open, clocks tied
  low and resets high, off the scan chains.
- Timing rounds as in 1.1, with the kit's Liberty, every start cell held
  in place and size: the copied cones were sized (slow setup from -2.55
  to +0.10 ns in the rounds' view), and the three nets that the global
  router lengthened around the new nets were buffered.
- Sign-off configurations ``signoff/cmc_band_1_2.toml`` and
  ``signoff/cmc_chip_1_2.toml`` include the same locked limits and hold the
  ECO to the 1.1 database (``[frozen]``). The band keeps ports, pins, pin
  order, outline, clock tree, logic and placement, the spares excepted.
  The chip keeps ports, pins, pin order, outline and placement; its 41
  excepted cells are the 1.1 cones of the changed pins, removed. Its
  ``equiv`` reads the patched RTL's synthesis and its ``rtl`` check the
  patched RTL.

4 Verdicts
==========

==========  ================================  ================================
Level       ``make signoff`` (recorded)       ``signoff run ... --release``
==========  ================================  ================================
cmc_band    SIGNOFF PASS, run 52              SIGNOFF PASS, run 54
cmc_chip    SIGNOFF PASS, run 53              SIGNOFF PASS, run 55
==========  ================================  ================================

One ``make signoff`` from a clean checkout of 7ecd32e with an empty build
folder, at 8 threads, rebuilt release 1.0 to its recorded digests (band
and chip routed databases, band GDS, sealed and filled chip GDS), rebuilt
release 1.1 from it to its own (band c0535c0f9654c2186be5d47671098d51,
chip 25e30427e0bafb8393ef4c9de7422f2d, chip GDS
8ad84d7440771a0bacc52722ce46d275), each with a digest changed in one
digit that failed as it must, applied the 1.2 ECOs, signed both levels off
whole and ran the project's checks on the 1.2 layouts, each with its
failing bad input: 30 of 30 steps passed in 99 minutes (summary in
runs/make_signoff_1_2.txt). The 1.2 databases came out byte for byte
those of the trial runs 49 and 51 (band ``6_final.odb`` MD5
f7875730b27be11bd8cd1eca267e1b2a, chip c27be25c60edde52604c99f8197ecf52).
CI on a clean checkout of 7ecd32e passed 7 of 7 steps in 27 minutes,
beside the release's ``make signoff``.

The ``--release`` runs are excerpted in runs/release_signoff_1_2.txt.
``make handoff`` then wrote both levels' hand-off folders from the
release checkout; their manifests, which name every file by its path in
the checkout or under ``$FLOW_HOME`` and ``$PDK_ROOT``, are committed as
runs/handoff_cmc_band_1_2.txt and runs/handoff_cmc_chip_1_2.txt.

5 Figures before and after
==========================

Sign-off, ns, slow corner for setup, worst corner for hold, with the
kit's Liberty (1.1: runs 45 and 46; 1.2: runs 52 and 53):

==========  ==========  ===========  ===========  ===========  ===========
Level       Mode        Setup 1.1    Setup 1.2    Hold 1.1     Hold 1.2
==========  ==========  ===========  ===========  ===========  ===========
cmc_band    func        +0.254       +0.246       +0.040       +0.040
cmc_band    scan_shift  +0.841       +0.826       +0.016       +0.019
cmc_chip    func        +0.141       +0.153       +0.071       +0.071
cmc_chip    scan_shift  +1.373       +1.372       +0.071       +0.071
==========  ==========  ===========  ===========  ===========  ===========

The project's checks, each from its release's ``make signoff``:

=============================================  ===============  ===============
Figure                                         1.1              1.2
=============================================  ===============  ===============
flat, slow func setup, ns                      +0.270           +0.270
flat, worst hold (fast scan_shift), ns         +0.019           +0.019
fill-aware flat, slow func setup, ns           +0.137           +0.137
fill-aware flat, slow scan_shift setup, ns     +1.286           +1.285
core_clk insertion, slow, ns                   4.605            4.609
core_clk skew, slow / fast, ns                 0.420 / 0.221    0.424 / 0.223
sample clock skew, slow / fast, ns             0.186 / 0.101    0.186 / 0.101
hold buffers, band / chip                      0.43% / 4.50%    0.42% / 4.36%
clock-pin slew, typical, band / chip           63 / 65 ps       63 / 96 ps
spare cells, band / spine                      none             855 / 456
scan chain 9, flip-flops                       1,571            1,576
cells, band / spine (logic cells)              37,716 / 14,875  37,716 / 14,980
=============================================  ===============  ===============

The chip's clock-pin slew at the typical corner rose from 65 to 96 ps
(limit 150 ps); its cause, which may be the leaf that took the five new
registers, was not traced.
The hold-buffer share of the chip fell because the spares and new cells
add to its cell area.

6 The kit's extra DRC rules
===========================

``make cmc_chip-rel12-extra-drc`` ran the chip's decks with the kit's
extra rules on the 1.2 chip GDS, as a variant of
``signoff/cmc_chip_1_2.toml``, with nothing else running on the machine
(run 56, after the release runs). It passed (``drc`` 3 of 3 items) in 35
minutes, with at most 17.3 GB in use on the whole machine and 3.6 GB in
its largest part. In the decks' own reports the extra rules' parts found
no marker but one, whose 1,725 markers of minimum metal area (M2.d to
M5.d) sign-off counted to black boxes, as it did the 956 markers where a
bond pad meets its I/O cell; no marker was counted against the chip's own
layout, and none was changed. The band inside the chip is a black box whose own
sign-off runs without the extra rules (``[decks] extra_rules = false``),
so the extra rules have no result for the band's own layout. The
release's sign-off keeps that setting, with its reason. The excerpt is
runs/extra_drc_1_2.txt.

7 Known limitations
===================

- The cases ``CONTROL[0]`` cleared near the update and a read decoded in
  the update cycle are specified but not tested on their own; the
  clock-activity hold during a held alarm is not tested (design review,
  section 3).
- The 1.1 bench's ``spi_frames`` fails on the patched RTL, as above.
- Cone detection by random values is not a proof that a cone with equal
  values on equal sources is unchanged; sign-off's equivalence check of
  the finished layout against the patched netlist is.
- The mutant survivors and the chip's routed equivalence stand as in
  release 1.1 (README).
