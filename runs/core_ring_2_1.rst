.. ============================================================================
.. core_ring_2_1.rst: the chip's core ring and the kit's rule TM2.bR
.. ============================================================================

==========================================================
Release 2.1's chip: the core ring and rule TM2.bR
==========================================================

The SG13G2 design rules recommend (TopMetal2, rule TM2.bR) 5.0 um at
least between two TopMetal2 lines where one of them is wider than 5.0 um
and the two run side by side for more than 50.0 um. Release 2.1's chip
broke it in two places, which the chip's sign-off did not show. This
record gives the finding, the project's own deck for the rule, the
changed ring and the chip laid out again with it. The runs of the
working checkout named here are not recorded runs; the recorded ones are
runs 72 and 73 (README.rst).

1 The finding
=============

The core ring's level sides are drawn on TopMetal2 and its upright sides
on TopMetal1 (flow/cmc_chip/grid.tcl). In release 2.1's chip GDS (md5
55753721, the bytes of runs 69 and 71, rebuilt in the working checkout
from commit 56ddc0e) each level side was 15 um wide, and the two sides
stood 3.0 um apart along 3,104 um of the north and of the south edge:

========  =============================  =============================
Edge      Outer side (y, um)             Inner side (y, um)
========  =============================  =============================
south     325.88 to 340.88               343.88 to 358.88
north     3,779.32 to 3,794.32           3,761.32 to 3,776.32
========  =============================  =============================

The project's deck (section 2) gives two markers there, centred at
(1896.00, 342.38) and (1896.00, 3777.82), the places named in the
finding. Every tagged release, from v1.0 to v2.1, draws the ring with the
same settings (``-widths 15.0 -spacings 3.0`` at each tag), so each
release's chip GDS has the same two breaks; the deck was run on release
2.1's GDS alone.

The kit's own deck checks TM2.bR only among its recommended rules. Run
by hand on the same GDS with them turned on (``run_drc.py --table
topmetal2``, recommended rules enabled, 96 s), it executed TM2.bR and
reported no marker. On the test cases of section 2 it flags only the wide
line beside a 2 um line, and none of the four cases where both lines are
wider than 5.0 um, which is the ring's case.

2 The project's deck
====================

``signoff/decks/topmetal2_wide_space.drc`` checks the rule as the design
rules state it: drawn TopMetal2 (134/0, not fill), the parts wider than
5.0 um found by shrinking and growing by 2.5 um, facing edges closer than
5.0 um whose projection on each other is longer than 50.0 um, with
neither line shielding the other (``transparent``). The chip's sign-off
configuration (``signoff/cmc_chip_2_0.toml``) runs it among its decks
(``decks.own``), so its items are ``own/topmetal2_wide_space/TM2.bR``.

``make tm2-space-cases`` draws eleven cases and compares each case's
marker count with the rule's:

===================================================  ========  ======
Case                                                 Expected  Found
===================================================  ========  ======
two wide lines 3.0 apart, run 200                    1         1
two wide lines 5.0 apart, run 200                    0         0
two wide lines 4.9 apart, run 200                    1         1
wide and 2.0 um lines 3.0 apart, run 200             1         1
two 4.0 um lines 3.0 apart, run 200                  0         0
two 5.0 um lines 3.0 apart, run 200                  0         0
two wide lines 3.0 apart, run 40                     0         0
two wide lines 3.0 apart, run 51                     1         1
two wide level lines 3.0 apart, run 200              1         1
the core ring's level sides, 14.0 wide, 5.0 apart    0         0
a wide line beside fill 1.0 away                     0         0
===================================================  ========  ======

The five cases that break the rule are the deck's bad inputs. Two spoiled
copies of the deck were seen to fail the step: without ``transparent`` it
missed four of the five (all but the wide line beside a narrow one), and
with a space of 3.0 um it missed all five. On the chip GDS of release
2.1 the deck gives the two markers of section 1 (10 s); on the chip with
the new ring, none.

3 A first change, not kept
==========================

The first change made the level sides 14.0 um wide and 5.0 um apart, 4 um
off the core (commit b970a19). The deck found no marker on its GDS. But
the inner net's TopMetal1 ring sides and straps end on the inner level
side's outer edge, which moved 1 um towards the core, so TopMetal1 changed
and the chip's placement, clock tree and routing came out different from
release 2.1's. Its ``make signoff`` from an empty build folder, in a clean
clone of 5514dc2 at 8 threads with no step run again, passed 31 of its 32
steps in 133 min 40 s, beside other runs:

- band: SIGNOFF OPEN, 25 passed, as in run 70 (the band is unchanged);
- chip: SIGNOFF OPEN, 23 passed, the same items open as in run 71, drc 4
  of 4 with the project's deck among them; setup +0.228 ns, hold
  +0.113 ns; hold buffers 4.13% of the chip's cell area;
- failed: ``cmc_chip-skew``. The chip-wide ``core_clk`` skew at the slow
  corner read 0.663 ns in ``func`` and 0.700 ns in ``scan_shift``, from
  ``u_spi_slave.request_wdata[12]`` (3.862 ns) to
  ``u_band2/u_regs.cfg_rdata[12]`` (4.563 ns), against the
  specification's bound of 0.7 ns; release 2.1's layout reads 0.537 ns.

These two sign-off runs are not recorded (runs/signoff.csv does not hold
them), and the change was not kept.

4 The ring as built
===================

The level sides are now 13.0 um wide and 5.0 um apart, 6 um off the core
(commit 676b442), so their outer edges lie 19 um and 37 um off the core,
as with 15 um sides, and every TopMetal1 ring side and strap ends where it
did. The upright sides keep 15.0 um and 3.0 um, 4 um off the core. In the
working checkout at 8 threads, the chip was laid out again from the
power-grid stage:

- the routed netlist is byte for byte release 2.1's, and the final DEF's
  COMPONENTS and NETS sections have the same MD5 as release 2.1's, so
  every cell and every signal wire is where it was;
- the final DEF differs only in supply wiring on TopMetal1 and TopMetal2
  (367 lines): the level sides, the TopVia2 arrays where TopMetal1 crosses
  them (now 13 um tall), two supply-pad connections near the corners,
  moved by about 2 um, and one more on the east edge at y = 365.8 um;
- the project's mask compare of the two chip GDS (``scripts/gds_layers.py``,
  2 min) finds every mask equal but TopVia2 (XOR 342 um2), drawn
  TopMetal2 (XOR 25,958 um2) and TopMetal2 fill (XOR 483 um2); TopMetal1
  is equal (XOR 0 um2);
- the project's deck gives no marker on the new chip GDS (md5 f5c74789),
  and the kit's deck, table topmetal2 with its recommended rules, reports
  no violation of any rule of that table.

The cells and signal wires are unchanged; the layout flow's own SPEF
differs from the tag's on a few nets near the ring (118 lines, in the
third or fourth digit of a capacitance). Section 5 gives the sign-off of
the result, whose figures equal those of runs 70 and 71.

5 Sign-off of the new ring
==========================

``make signoff`` ran from an empty build folder in a clean clone of
676b442 at 8 threads and 12 sign-off jobs, with no step run again, and
all 32 of its steps passed in 148 min 27 s, beside CI runs
(make_signoff_2_1_ring.txt, runs 72 and 73):

==========  ==========================================================
Level       Verdict
==========  ==========================================================
cmc_band    SIGNOFF OPEN, run 72: 25 passed; open: bench, coverage,
            mutants, gatesim (the ``loop_start`` run), as in run 70
cmc_chip    SIGNOFF OPEN, run 73: 23 passed; open: bench, coverage,
            mutants, gatesim, power, ir, levels, as in run 71. drc: 4 of
            4 items, ``own/topmetal2_wide_space`` among them (no marker),
            with the kit's main rules and density; lvs 27 of 27
==========  ==========================================================

The band's GDS is byte for byte that of runs 68 and 70 (465a5366). The
chip's routed database is 30193526 and its GDS f5c74789. Every figure
that sign-off wrote to signoff.csv equals run 71's (setup +0.385 ns, hold
+0.106 ns, 388,868 um2 of standard cells), so the file is unchanged, and
the project's checks give release 2.1's figures: chip-wide ``core_clk``
skew 0.537 ns at the slow corner, flat hold +0.083 ns, fill-aware setup
+0.185 ns and hold +0.064 ns, hold buffers 1.98% and 4.35%. The
kit's extra DRC rules, which passed on the tag's chip GDS (3 of 3,
extra_drc_2_1.txt), were not run again on the new one; its masks differ
from the tag's only on TopMetal2, its fill and TopVia2.

