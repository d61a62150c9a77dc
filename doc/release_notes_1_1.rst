.. ============================================================================
.. release_notes_1_1.rst: release 1.1 of both levels
.. ============================================================================

===============================
Landfall-CMC release 1.1 notes
===============================

Release 1.1 is a timing ECO on the routed databases of release 1.0
(``doc/release_notes.rst``): it gives the metal fill its setup margin and
times every level with the kit's own cell Liberty. No target of the
specification changed, and the RTL, constraints and flow scripts of 1.0
are as released, so that the layout flow rebuilds the 1.0 databases byte
for byte. The release commit is 9d14284 (tag ``v1.1``). Run numbers
refer to runs/README.rst; the ECO is recorded in runs/eco_1_1.rst and the
causes in runs/timing_causes.rst.

1 What changed and why
======================

- Cause. Release 1.0's sign-off timed the cells with the layout flow
  platform's copies of the kit's Liberty (revision 0.1.3), while
  synthesis, the band's timing views and the project's flat, fill and
  hold checks read the kit's own files (revision 0.1.4). Revision 0.1.4
  is slower on the loop solver's cells (``a21oi``, ``a22oi``, ``o21ai``)
  and gives input capacitance as a range, which widens early and late
  clock arrivals. That was the whole 0.37 ns between flat timing and the
  band's sign-off on the loop solver, and the whole 0.20 ns between the
  hold report and sign-off at ``cfg_wdata[27]``. With the kit's files
  sign-off itself missed on the 1.0 layouts: band setup -0.014 ns, band
  hold -0.158 ns, chip setup -0.183 ns (runs 40 and 41).
- Fix. Both levels' ECO sign-off configurations (``signoff/cmc_band_eco.toml``,
  ``signoff/cmc_chip_eco.toml``) name the kit's Liberty at every corner,
  include the same locked limits, hold the ECO to the 1.0 layout
  (``[frozen]``: ports, pins, pin order, outline, clock tree, logic) and
  bound its size (goals on cells added, removed, resized and moved, and
  nets rerouted). ``eco/eco.mk`` runs five timing rounds on each level's
  1.0 database, each at one corner and in one mode with sign-off's
  parasitics, and routes only what changed. The fill is as released.
- ECO size: band 19 cells added (hold buffers), 29 resized, 6 moved, 119
  nets rerouted; chip 8 cells resized, 3 moved, 192 nets rerouted.
- The hold report's sessions now read sign-off's own extraction of each
  corner and show sign-off's figure beside their own.
- The hand-off manifests name files by their path in the checkout or
  under ``$FLOW_HOME`` and ``$PDK_ROOT``.

2 Verdicts
==========

==========  ================================  ================================
Level       ``make signoff`` (recorded)       ``signoff run ... --release``
==========  ================================  ================================
cmc_band    SIGNOFF PASS, run 45              SIGNOFF PASS, run 47
cmc_chip    SIGNOFF PASS, run 46              SIGNOFF PASS, run 48
==========  ================================  ================================

One ``make signoff`` from a clean checkout of 9d14284 with an empty build
folder, at 8 threads, rebuilt release 1.0 to its recorded digests (band
and chip routed databases, band GDS, sealed and filled chip GDS), applied
the ECO, signed both levels off whole and ran the project's checks on the
ECO'd layouts, each with its failing bad input: 26 of 26 steps passed in
86 minutes (summary in runs/make_signoff_1_1.txt). The ECO'd databases
came out byte for byte those of the runs that judged the ECO before it
(band ``6_final.odb`` MD5 c0535c0f9654c2186be5d47671098d51, chip
25e30427e0bafb8393ef4c9de7422f2d). CI on a clean checkout of 9d14284
passed 6 of 6 steps in 18 min 49 s.

The ``--release`` runs are excerpted in runs/release_signoff_1_1.txt.
``make handoff`` then wrote both levels' hand-off folders from the
release checkout; their manifests, which name every file by its path in
the checkout or under ``$FLOW_HOME`` and ``$PDK_ROOT``, are committed as
runs/handoff_cmc_band_1_1.txt and runs/handoff_cmc_chip_1_1.txt, and list
every file that sign-off read as equal to what it judged.

3 Figures before and after
==========================

Sign-off, ns, slow corner for setup, worst corner for hold, all with the
kit's Liberty (1.0 layouts: runs 40 and 41; 1.1: the release runs):

==========  ==========  ===========  ===========  ===========  ===========
Level       Mode        Setup 1.0    Setup 1.1    Hold 1.0     Hold 1.1
==========  ==========  ===========  ===========  ===========  ===========
cmc_band    func        -0.014       +0.254       -0.029       +0.040
cmc_band    scan_shift  +0.858       +0.841       -0.158       +0.016
cmc_chip    func        -0.183       +0.141       +0.072       +0.071
cmc_chip    scan_shift  +1.389       +1.373       +0.072       +0.071
==========  ==========  ===========  ===========  ===========  ===========

Release 1.0's own sign-off, with the platform's Liberty, read band setup
+0.363 ns and chip setup +0.052 ns (runs 35 and 36).

The project's checks, 1.0 against 1.1:

=============================================  ==============  ==============
Figure                                         1.0             1.1
=============================================  ==============  ==============
flat, slow func setup, ns                      +0.003          +0.270
flat, worst hold (fast scan_shift), ns         +0.019          +0.019
fill-aware flat, slow func setup, ns           -0.092 (miss)   +0.137
fill-aware flat, slow scan_shift setup, ns     +1.285          +1.286
core_clk insertion, slow, ns                   4.604           4.605
core_clk skew, slow / fast, ns                 0.419 / 0.221   0.420 / 0.221
sample clock skew, slow / fast, ns             0.186 / 0.101   0.186 / 0.101
hold buffers, band / chip                      0.41% / 4.50%   0.43% / 4.50%
clock-pin slew, typical, band / chip           60 / 60 ps      63 / 65 ps
=============================================  ==============  ==============

4 The kit's extra DRC rules
===========================

``make cmc_chip-eco-extra-drc`` ran the chip's decks with the kit's
extra rules on the 1.1 chip GDS, as a variant of ``signoff/cmc_chip_eco.toml``
(run 44). The main rules, the wells and density reported 0 markers; the
extra rules' own part grew to 28 GB and was stopped by the machine's
memory limit after 90 minutes, beside other runs, so it reported nothing.
The extra rules have no result in this release; the item is open. The
release's sign-off keeps its own setting (``extra_rules = false``). A
first start on the 1.0 chip GDS was stopped the same way.

5 Known limitations
===================

- The band's scan-shift hold in the hold report's session reads 12 ps
  below sign-off at the slow corner: the layout tool's copy of sign-off's
  port-budget helper picks another register at the mean clock arrival.
  The chip's sessions read hold 0.03 to 0.16 ns above sign-off (0.162 ns
  at slow ``scan_shift``), which times the bands through their views;
  that difference was not traced, and sign-off's figure is the one that
  counts (runs/hold_buffers.rst).
- One nominal SPEF per level is handed off; sign-off scales it by 1.12
  and 0.88.
- The mutant survivors and the chip's routed equivalence stand as in
  release 1.0 (README).
- The metal fill's effect is measured with the fill held at ground, which
  bounds floating fill from above.
