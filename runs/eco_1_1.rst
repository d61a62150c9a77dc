.. ============================================================================
.. eco_1_1.rst: release 1.1, the timing ECO for the chip's metal fill
.. ============================================================================

==========================================
Release 1.1: timing ECO for the metal fill
==========================================

Release 1.0 (commit 5521326) gave SIGNOFF PASS at both levels, but flat
timing with the chip's metal fill extracted and held at ground missed
slow-corner ``func`` setup by up to 0.092 ns on the band's loop solver.
This record gives where that margin went, the fix chosen, the ECO that
made it and its figures. Run numbers refer to runs/README.rst.

1 Where the margin came from
============================

``runs/timing_causes.rst`` compares the loop solver path stage by stage in
the band's own session and flat. With the same Liberty and parasitics the
two give the same path to the picosecond; the 0.37 ns between them is the
Liberty revision. Sign-off and the layout flow time the cells with the
flow platform's copies (revision 0.1.3); synthesis, the band's timing
views, flat timing, the fill check and the hold report read the kit's own
files (revision 0.1.4), which are slower on the solver's cells and give
input capacitance as a range. The three candidates of the plan were judged
so:

- The flat timing's own reading: right for the Liberty it names; no script
  of it was changed.
- The fill: it adds 15% of wire capacitance to each band copy and 7% to
  the chip, and costs the solver path 0.10 to 0.13 ns. The fill's spacing
  from signal wires is not the cause: the path misses without fill too
  once the band is timed with the kit's files at sign-off's parasitics
  (-0.014 ns, run 40). The fill was left as released.
- The band's cells on the loop solver's paths, and the spine's on
  ``u_clock_removal``: timed with the kit's Liberty they miss at sign-off
  (band setup -0.014 ns and hold -0.158 ns, run 40; chip setup -0.183 ns,
  run 41). This is where the margin is made.

The kit's Liberty is taken as the one that rules: it is the kit's current
characterization of the cells, and the views that the chip's sign-off
reads were already written with it. Both ECO sign-off configurations name
it at every corner (``[[corner]] lib``), so sign-off, the flat checks and
the hold report now read one set of cell timing.

2 The ECO
=========

``eco/eco.mk`` starts from the 1.0 routed databases, which the layout flow
rebuilds from the unchanged 1.0 sources byte for byte
(``make eco-base-check`` compares their digests with the release's, and
fails on a digest changed in one digit). ``eco/eco_round.tcl`` runs five
rounds on each level, each in a session of its own at one corner and in
one mode: hold at the slow corner in ``scan_shift``, setup and hold at
slow in ``func``, hold at fast in ``func`` and in ``scan_shift``, and setup
at slow in ``func`` again. Each round extracts the wires as sign-off does
(the technology LEF's via resistance, capacitance times 1.12 at slow and
0.88 at fast), reads the constraints after the extraction so that the
port budgets count from the same register as sign-off's, holds registers,
latches, clock gates and tree cells in place and size, repairs, legalizes
and routes again only the nets whose pins changed or moved, repairs
antennas on them and puts the fillers back. The layout flow's own final
report and GDS merge then write the ECO'd level (flow variant ``eco``).

Setup is repaired to 0.15 ns in the band and 0.10 ns in the chip, held in
the round's own view of sign-off's parasitics, which reads 0.05 to 0.1 ns
below sign-off. In the band that covers every path within 0.25 ns of the
worst, well beyond the 0.1 ns that the fill takes; in the chip a round
aiming at 0.15 ns buffered 582 nets, so the chip aims at 0.10. Slew and
load are not repaired in the rounds: sign-off's electrical check passes
both 1.0 levels with the kit's Liberty, and in trial rounds repair_design
buffered 2,910 of the chip's nets.

ECO figures, as sign-off measures them against the 1.0 DEF (``[frozen]``
with ports, pins, pin order, outline, clock tree and logic kept):

==========  ===========  =============  =============  ===========  =============
Level       Cells added  Cells removed  Cells resized  Cells moved  Nets rerouted
==========  ===========  =============  =============  ===========  =============
cmc_band    19           0              29             6            119
cmc_chip    0            0              8              3            192
==========  ===========  =============  =============  ===========  =============

The band's 19 added cells are hold buffers on scan-input and port paths;
the resized cells lie on the loop solver's and the registers' code word
paths. Rerouted nets include the neighbours that the router moved. Run
twice, at 8 and at 2 threads, the ECO gave the same bytes in every
database, view and GDS.

3 Figures before and after
==========================

Sign-off timing with the kit's Liberty, ns, worst over the items:

==========================  ==================  ==================
Figure                      1.0 layout          1.1 layout
==========================  ==================  ==================
band setup, slow func       -0.014 (run 40)     +0.254 (run 42)
band hold, slow func        -0.029 (run 40)     +0.092 (run 42)
band hold, slow scan_shift  -0.158 (run 40)     +0.017 (run 42)
band hold, worst            -0.158 (run 40)     +0.016 (run 42)
chip setup, slow func       -0.183 (run 41)     +0.141 (run 43)
chip hold, worst            +0.072 (run 41)     +0.071 (run 43)
==========================  ==================  ==================

The project's checks on the 1.1 layouts (the same figures as in the
release's recorded run, section 5):

==============================================  ===================  ==================
Figure                                          1.0                  1.1
==============================================  ===================  ==================
flat, slow func setup                           +0.003               +0.270
flat, worst hold (fast scan_shift)              +0.019               +0.019
fill-aware flat, slow func setup                -0.092 (miss)        +0.137
fill-aware flat, slow scan_shift setup          +1.285               +1.286
fill-aware flat, worst hold                     improves             +0.034 (fast)
core_clk insertion, slow                        4.604                4.605
core_clk skew, slow / fast                      0.419 / 0.221        0.420 / 0.221
sample clock skew, slow                         0.186                0.186
hold buffers, band / chip                       0.41% / 4.50%        0.43% / 4.50%
band clock-pin slew, typical                    60 ps                63 ps
==============================================  ===================  ==================

The 1.0 column of the project's checks is release 1.0's record (runs 36
and 39, with the kit's Liberty as those checks read it).

4 The kit's extra DRC rules
===========================

Run 44 (``make cmc_chip-eco-extra-drc``) ran the chip's decks with the
kit's extra rules on the 1.1 chip GDS. The main rules, wells and density
reported 0 markers. The extra rules' part grew to 28 GB and was stopped by
the machine's memory limit after 90 minutes, beside the release's own
runs, and reported nothing, so the extra rules have no result: the item
is open, not passed.

5 Release run
==============

The release figures come from one clean ``make signoff`` of the release
commit; they are given in runs/README.rst and the release notes.
