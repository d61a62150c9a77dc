.. ============================================================================
.. placement.rst: placed band and chip on the designed floorplan
.. ============================================================================

=====================================
Runs 2 to 6: placement of both levels
=====================================

The band was placed from its synthesized netlist on the floorplan of the
specification's section 8: outline at 52% utilization after an allowance
for scan, tree and repair, dump buffer at the west edge with its pins
facing south, phase history in the southwest corner mirrored, sample and
scan pins on the north edge, core-side pins at the east end of the south
edge. Scan flip-flops were swapped in after the floorplan and stitched by
location into two chains after the first global placement. The chip was
then placed with the band's abstract and timing views written from the
placed band, four copies in R0, MY, MX and R180 around the spine.

1 Band (runs 2 and 5)
=====================

Run 2 (commit 9e88252) placed 39,632 cells with the slow corner met in
both modes. Run 5 repeated it after the band's NCO word hand-over was
changed to wait for a load in flight (commit b5f6f69) and the sample
inputs were given the core ports' budget in scan_shift (commit 7aba882).
Its figures are listed in the following table.

===============================  =============================
Item                             Run 5
===============================  =============================
Cells after synthesis            39,823
Flip-flops                       7,424
Core                             1,444.80 x 1,447.74 um
Die                              1,453.44 x 1,462.86 um
Setup, func                      +0.18 ns (crossing bound)
Setup, func, core_clk            +0.35 ns
Setup, scan_shift (40 ns)        +0.67 ns
Hold, ideal clocks               -0.64 ns (repaired after the tree)
===============================  =============================

The worst func path is a crossing bound: the static code configuration
(``u_regs`` G1 output taps) through the chip-value parity into a
correlator, 7.01 ns against the 7.519 ns bound. The worst core_clk path is
the phase monitor's ratio multiplier stage at +0.35 ns.

2 Chip (runs 3, 4 and 6)
========================

Run 3 placed the chip on run 2's views and failed in both modes. The
report gave these lines.

.. code-block:: text

   u_alarm_log.queue[3][20]$_DFFE_PP0P_/RESET_B    7.20    8.17   -0.97 (VIOLATED)
   u_band0/scan_in[0] (cmc_band)                   96.61  102.71   -6.10 (VIOLATED)

The first is the assertion of ``rst_n`` through the spine's reset net,
held to one core period. The shortest ``rst_n`` pulse is 100 ns, so the
bound only has to keep the assertion well inside it, and it is now 15 ns.
The second is the band view's scan arc from ``scan_in`` into a sample
flip-flop, which the chip timed as an unbounded crossing from ``core_clk``
to ``adc0_clk``. In func the scan multiplexers pass their functional
inputs, so the path is bounded like a crossing with one core period. A
false path was tried first and failed the early sign-off (no bound on a
crossing). Run 4 (commit f4678c8) met both modes, and the early sign-off
passed its constraint checks.

Run 6 repeated the chip on run 5's views. Its figures are listed in the
following table.

===============================  =============================
Item                             Run 6
===============================  =============================
Spine cells after synthesis      15,637
Die                              3,792.96 x 4,120.20 um
Core                             3,067.20 x 3,394.44 um
Setup, func                      +0.29 ns (median rank stage)
Setup, scan_shift (40 ns)        +3.46 ns
Hold, ideal clocks               -0.71 ns (repaired after the tree)
===============================  =============================

The die is larger than the plan's 3,180 x 3,660 um because it follows the
band outline of run 5.

3 Not run or unchecked
======================

No clock tree, routing or GDS exists for either level yet, so hold,
clock skew and insertion, IR drop, DRC and LVS are not judged. The band's
timing views are written from the placed band with ideal clocks. The
output pads drive the 10 pF board load with slews beyond the pads' own
Liberty limit, which the electrical check will judge at sign-off.
