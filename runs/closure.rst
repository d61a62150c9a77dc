.. ============================================================================
.. closure.rst: sign-off misses burnt down by class
.. ============================================================================

================================
Landfall-CMC closure (runs 23-)
================================

The first full pass left the band OPEN on its cell count and the chip
FAIL (run 22). This record takes the misses by class, each with the
report lines before and after and the run that showed the change.

1 Chip DRC and LVS with the corrected seal ring (run 23)
========================================================

Run 23 ran sign-off's DRC and LVS alone (``signoff run
signoff/cmc_chip.toml --only drc,lvs``) on run 21's layout, sealed with
the corrected seal ring recipe of commit 27eff26 and filled by the
project's fill. The kit's seal ring script takes its width along y, and
the recipe had given it the die's width, so the ring of run 22 was drawn
4,120.2 um wide and 3,792.96 um tall on a die 3,792.96 um wide. Its north
side ran at y = 3,760.76 um, across the core ring and the cells at the
core's north edge, and its east side lay outside the die.

Every DRC class and every LVS item of run 22 lay on that ring or on
nets that it shorted. The following table compares the two runs.

==========================================  ===============================  =========
Item                                        Run 22                           Run 23
==========================================  ===============================  =========
Seal.l, Seal.b (ten layers)                 199, 25 each                     0
TV2.a, TM2.b, TM2.bR, TM1.b, V1.a           32, 19, 3, 1, 1                  0
Density (AFil.g, AFil.g2, M1Fil.h, M2Fil.h)  global Activ under 35%, 1-2     0
                                            windows
LVS opens and shorts                        adc1_clk root, VDD/VSS/IOVDD     0 opens, 0 shorts
LVS devices outside the netlist's cells     device layers at the north edge  0
LVS wires on the north pad fillers' Metal1  16                               0
Compared instances                          .                                101,690
==========================================  ===============================  =========

The markers of run 22's pad supply class stood in a row at y = 3,756 to
3,761 um, where the turned ring's north side crossed the core ring's
TopMetal1 and TopMetal2, and the root buffer of ``adc1_clk`` (2,666.40,
3,755.43) sat under the same side, so the ring's Metal1 to TopMetal1
stack opened and shorted its pins. The ring's metal touched the core
ring and the pad ring's supply rails, which joined VDD, VSS and IOVDD
into one net; LVS reported that short at an arbitrary device of it, the
antenna diode ``ANTENNA_1`` in the spine. With the density measured over
the die and not over 4,120.2 x 4,120.2 um, global Activ is 38.4%.

The sign-off's output for run 23::

    FAIL  drc          3 of 4 items passed, 2215 s
            fail pending/*: nothing fails under the pending row cmc_chip:drc: remove the row
    FAIL  lvs          27 of 28 items passed, 966 s
            fail pending/*: nothing fails under the pending row cmc_chip:lvs: remove the row

Both pending rows were therefore removed. The kit's extra rules were not
run (``[decks] extra_rules = false`` in the chip's configuration, as the
sign-off requires above 10,000 cells, because they run on one core for
over an hour on this die). The pads' own views already block Metal1 to
TopMetal1 over each pad and filler, and the item on the north fillers'
Metal1 is gone with the ring corrected; which wires LVS had joined to
them was not traced further. The floorplan now also places routing obstructions on Metal1 to
Metal5 over the whole ring on every side, outside the pads' 2 um pin
strip, so that no wire or repair cell can enter it by any later change.
