.. ============================================================================
.. release_2_1.rst: release 2.1, carrier phase, layouts and verdicts
.. ============================================================================

==========================================
Release 2.1: the band's carrier phase
==========================================

Release 2.1 mends two faults of the band's carrier-phase measurement
(specification, sections 4.1 and 14.4) and lays both levels out again at
the 143.22 MHz grade of revision 2.0, with its settings. The trials below
were made in the working checkout at 8 threads, with the layout flow's
folders under ``build/rel20/``, each judged by ``signoff run --only
corners,parasitics,slack,electrical,clocks`` in an output folder of its
own. They are not recorded runs; the release's runs are listed in
README.rst.

1 The two faults
================

The carrier NCO counted whole cycles by the carry out of bit 31 alone,
so a channel word just below 2\ :sup:`32` at a zero IF gained about one
whole cycle a sample against the nominal carrier. The one-sample wander
of the epoch edge then showed as a second difference of a whole cycle.
The mixer took its phase from ``acc[31:29]`` while the monitor reports
``acc``, and near a multiple of fs/8 the offset between them stayed the
same through an epoch and walked between epochs. The mend adds a turn to
the whole-cycle count and dithers the table index (specification,
section 4.1). A model of the NCO, the table and a proportional loop in
noise, run before the RTL was changed, gave the largest second
difference at fs/4 + 0 to 14 Hz as 95 to 353 in 2\ :sup:`-12` cycle
undithered and 6 to 52 dithered, against 21 to 44 at 320 kHz from the
grid.

The unit benches of the band (``make unit-carrier``) were written from
the specification and run on both RTLs. Largest ``res_sd`` per channel,
in 2\ :sup:`-12` cycle:

===========================================  =============================  ==========================
Case                                         Before the mend                After
===========================================  =============================  ==========================
zero IF, channel 0 at -9,990 Hz              4,095 (bound 4): fail          1 (bound 4)
IF 0xF8000000, words near 0                  3,965 to 3,968: fail           125 to 131, within bounds
IF 0x80000000, words on both sides of 2^31   within bounds                  within bounds
turn edges at fs/4                           ``res_cmc`` steps: fail        within bounds
``IF_WORD`` written live, 0 to 0xF8000000    fail                           within bounds
fs/4, six satellites within 15 Hz, in noise  20 to 392 (bound 150): fail    8 to 23
fs/4 + 320 kHz, control                      9 to 18                        11 to 23
===========================================  =============================  ==========================

Both benches fail with their spoiled references on the mended RTL.

2 The band's first layout
=========================

The first layout of the mended RTL met every check of the trial but one.
Sign-off's func setup at the slow corner missed by 0.253 ns on one path::

    fail setup/func/slow_1p08V_125C: -0.25272 ns (at least 0), scan_in[0] to
         g_channel[4].u_channel.corr_early_q[16]$_DFF_PP0_/SCD

The path is ``scan_in[0]``, an input buffer and two hold delay cells
(``sg13g2_dlygate4sd3_1``, 0.611 ns, and ``sg13g2_dlygate4sd1_1``,
0.253 ns) into the SCD pin of the first register of chain 0. That
register is on the sample branch, because the stitch took the branches
in order of their mean height and the sample branch came first. In
``func`` the path is a crossing from the port's ``core_clk`` budget into
``adc_clk``, bounded by one core period (B8 of Landfall-CMC timing
exceptions). In ``scan_shift`` the band's own constraints give
``scan_in`` a minimum input delay of 0.1 ns, and the late sample tree
then asks for the two delay cells, which the func bound cannot carry.
Release 2.0 had met the same bound by about 0.2 ns on its placement.

The fix takes the cause away rather than the delay: with
``SCAN_PORT_BRANCH_FIRST`` the stitch puts the branches behind a test
clock multiplexer last, so both chains start on ``core_clk`` registers.
Chain 0 holds 3,733 ``core_clk`` flip-flops; chain 1 holds the other 203,
a lockup latch, the 3,531 of the sample branch, a second latch and one
``core_clk`` register at its end. No scan input reaches the sample domain,
so B8 matches nothing and leaves the grade's band file.

=================================  ==================  ==================
Band, 6.982 ns                     First layout        After the fix
=================================  ==================  ==================
func setup, slow                   -0.253 ns           +0.315 ns
hold, worst corner                 +0.082 ns           +0.082 ns
slack items                        38 of 39            39 of 39
electrical, clocks                 pass                pass
=================================  ==================  ==================

The band's worst setup path after the fix runs from the dump buffer's
SRAM to ``u_dump_reader.stream_data[1]`` (+0.315 ns).

3 The chip
==========

The chip's layout from the new band views met every timing check of the
trial at once: setup +0.385 ns (``u_clock_removal``'s queue count to
``s1_epoch``), hold +0.106 ns, slack 48 of 48 items, clocks 13 of 13.
Electrical failed only on its pending row, because the spine register
``u_chip_regs.band_cfg_addr[6]``, which drove 323 fF against 300 fF in
release 2.0, no longer breaks its limit, so the row was removed. The
project's skew check passed too: ``core_clk`` chip-wide 0.537 ns at the
slow corner in both modes (limit 0.7 ns; 0.820 ns in 2.0), with the
spine's registers from 3.93 ns and the bands' up to 4.47 ns, and 0.163 ns
at the fast corner. That row was removed as well. The tree's settings are
those of 2.0; the band's new views, whose ``core_clk`` latency differs
from 2.0's, are the only change at the chip's clock inputs, and the
cause of the smaller skew was not traced further.

4 The locked benches
====================

The band bench's run ``config`` fails on the 2.1 RTL for two reasons of
the bench, both listed in signoff/pending::

    ERROR at cycle 106690: CODE_WORD sweep: update seen at offset 18 after a winning write at 3
    ERROR at cycle 112525: no epoch with IL = QL = 0 and IE not 0

The model prints ``CODE_WORD 1: the update equals the written base
3333273e, so the read tells neither`` at the first: the loop's update at
offset 3 had a code error of 0, so the read value equals the written base
and the bench takes it for a winning write. Seeds 2 and 3 pass the sweep.
The second is the bench's check of a code error of +1.0, which needs
alternating samples at a zero carrier word to cancel over an epoch on one
table entry; the dither alternates entries 7 and 0 there. Every other
check of the run and every other band run passes.

The chip bench expects ``CHIP_ID`` 0x434D4313. Its runs ``spi_frames``
and ``resets`` fail on that value alone: built from a scratch copy of the
patched bench and model with the expected value set to 0x434D4321, both
pass (BENCH PASS). ``alarm_mask`` and ``cases_1_2`` fail on it too, beside
their reasons of the grade (specification, section 14.3.8). Section 6
gives the runs with the benches changed for the release.

5 The release's sign-off
========================

``make signoff`` ran from an empty build folder in a clean clone of
389e4c3 at 8 threads in 101 minutes, with no step run again
(make_signoff_2_1.txt). Both levels gave SIGNOFF OPEN on the items of
signoff/pending alone: the band 25 checks passed (run 68), the chip 23
(run 69), its electrical check now among them. Of the 31 steps 30 passed.

=====================================  ==================  ==================
Figure                                 2.0 (runs 64, 65)   2.1 (runs 68, 69)
=====================================  ==================  ==================
band setup, func, slow                 +0.188 ns           +0.314 ns
band hold, worst corner                +0.079 ns           +0.082 ns
chip setup, func, slow                 +0.119 ns           +0.385 ns
chip setup, scan_shift, slow           +1.229 ns           +1.586 ns
chip hold, worst corner                +0.123 ns           +0.106 ns
flat setup / hold                      +0.195 / +0.079 ns  +0.334 / +0.083 ns
flat with fill, setup / hold           +0.074 / +0.077 ns  +0.185 / +0.064 ns
``core_clk`` skew chip-wide, slow      0.820 ns            0.537 ns
hold buffers, band / chip              1.60% / 5.00%       1.98% / 4.35%
band power, IR drop                    15.03 mW, 0.042%    14.83 mW, 0.039%
=====================================  ==================  ==================

The one failed step was ``cmc_chip-skew-bad``. Its spoiled band net, scaled
by 25,000, delayed 64 sinks by more than half a sample period on the new
band, so the skew check took them for inverted sinks and stopped on its
own sanity check before the insertion and skew lines that the bad check
looks for::

    clock: FAIL slow func 64 sink arrivals not read or outside one period

The check did fail on the bad input, but not in the way its target
requires. Scaled by 1,000 (commit 343a183) the sinks arrive about 5 ns
late, and both bad checks fail as they must (adc insertion 7.8 ns, skew
5.1 ns, flat hold -5.9 ns), run again in the same build folder after the
release's run.

Not run for this release: the ``--release`` sign-off runs, which would
fail on the same open items; the kit's extra DRC rules on the band, which
its own sign-off runs, are in it, and those on the chip's GDS passed 3
of 3 in 41 minutes (extra_drc_2_1.txt).

6 The benches changed for the release
=====================================

The band bench (tb/cmc_band_tb.sv) and the chip bench's model (by
eco/bench_2_1.patch) took the changes of specification section 14.4
after the release's tag; nothing else changed.

The band bench's run ``config`` at 6.982 ns in the simulator, with the
kit's memory models, before the sign-off:

=====  ======================  ============================  ==================
Seed   Code error of +1.0 met  ``CODE_WORD`` points left out  Boundary (offsets)
=====  ======================  ============================  ==================
1      6 times                 1 (base 3333273e)             18 / 19
2      3 times                 0                             18 / 19
3      6 times                 1 (base 3333412a)             18 / 19
=====  ======================  ============================  ==================

Each check was seen to fail on a bad input, in scratch copies: with the
data offset one sample off, the code-error case is met 0 times and the
run fails (``no epoch with IL = QL = 0 and IE not 0``); with every sweep
point marked as untold, it fails with ``CODE_WORD sweep never crossed the
loop engine update``.

``signoff run --only bench,gatesim`` of the band and ``--only bench`` and
``--only gatesim`` of the chip, each with its own output folder in the
working checkout, then showed ``config``, ``spi_frames`` and ``resets``
passing in the bench and on both netlists from every start, and
``alarm_mask`` and ``cases_1_2`` failing only on the clear sweep
(``clear of pin 2: the sweep from -2 to 1 did not cross the update``),
after their ``CHIP_ID`` reads passed. The sign-off flagged the pending
rows that no longer failed, and they were removed.

``make signoff`` then ran from an empty build folder in a clean clone of
e6a6a6c at 8 threads and 12 sign-off jobs, in 88 minutes, with no step
run again: 31 of 31 steps passed (make_signoff_2_1_benches.txt). Both
levels gave SIGNOFF OPEN on the items of signoff/pending alone, the band
with 25 checks passed (run 70) and the chip with 23 (run 71). The band's
one failing run is ``loop_start``; the chip's are the six runs and four
sample-clock items of release 2.0. The layouts are byte for byte those
of runs 68 and 69 (band GDS 465a5366, chip database ef1d62c7, chip GDS
55753721), and every timing, area, hold-buffer and band power figure
equals theirs.
