.. ============================================================================
.. eco_1_2.rst: release 1.2 functional ECO and spare cells
.. ============================================================================

=====================================
Release 1.2 functional ECO and spares
=====================================

Release 1.2 adds latched alarm pins (Landfall-CMC ports, registers and
formats, section 6.1) as an ECO on the routed chip of release 1.1, and
spare cells to both levels (Landfall-CMC specification, section 8.4). The
RTL change is ``eco/rtl_1_2.patch``, applied to a copy of ``rtl/`` by
``make rel12-sources``. The stages are those of ``eco/release_1_2.mk``, at
8 threads.

1 Changed cones
===============

The patched RTL is synthesized with the chip's own script and settings
(``rel12-synth``: 16,045 cells against the 1.0 netlist's 15,941). The
1.1 layout still implements the 1.0 netlist, sizes and buffers aside, so
``scripts/eco_cones.py`` compares the two synthesized netlists sink by
sink. A sink is a register or macro input or an output port, and its cone
is the logic back to register, macro and pad outputs, whose names
synthesis keeps. Each cone is simulated on 256 random values of its
sources, the same in both netlists. The cones of four sinks gave equal
values but read different sources, and those were given to the SMT
solver z3.

=========================================  ========================================================
Finding                                    Sinks
=========================================  ========================================================
sinks compared                             10,474
values differ                              ``u_alarm_log.alarm[3:0]`` D
other sources, proved different by z3      ``u_chip_regs.read_data[1]`` D (the ``CONTROL[1]`` read,
                                           whose decode random values never reach)
other sources, proved equal by z3          ``issued_last``, ``s1_valid`` (``clock_removal``),
                                           ``next_number[2]`` (``epoch_timer``)
registers only in the patched netlist      ``u_alarm_log.clear_pending[3:0]``, ``u_chip_regs.alarm_latch``
=========================================  ========================================================

The five changed register inputs and the data inputs of the five new
registers take copies of their cones from the patched netlist, 194 cells
in all. The new registers are the scan flip-flop ``sg13g2_sdfrbpq_1`` on
the clock, reset and scan enable nets of a register of their module with
which they share them in the patched netlist. The z3 run is the check
that can say "different": it did so for ``read_data[1]``. Equal values on
equal sources do not prove a cone unchanged; the sign-off's equivalence
check of the finished layout against the patched netlist does that.

2 Functional ECO on the chip
============================

``eco/functional_eco.tcl`` builds the cones in the 1.1 chip database,
moves the changed pins onto them, removes the 41 cells of the 1.1 cones
that then drive nothing, and gives the seven source nets that the new
loads took over a fanout of 8 a buffer each. The new registers join scan
chain 9 behind ``u_alarm_log.alarm[0]``, on its clock leaf, so the chain
grows from 1,571 to 1,576 flip-flops. That chain is not the longest (the
bands' chains have 3,715), so the test time does not change, and every
register stays on a chain, as the specification's full scan requires.
Each new cell starts at the mean place of the cells on its nets and is
legalized into free sites with every start cell held (largest move 151
um). The 322 nets whose pins changed are routed again; one that the
router left with a marker is routed again below TopMetal1, and none is
left.

3 Spare cells
=============

``eco/spare_cells.tcl`` places clusters of 19 cells on a grid, finer
near the register files, the alarm logic and the loop engine, into free
sites with every start cell held, ties their inputs and routes the tie
nets.

=====================  =============  =============
Figure                 Band           Chip spine
=====================  =============  =============
clusters               45             24
spare cells            855            456
spare flip-flops       90             48
area                   12,247 um2     6,532 um2
share of cell area     1.44%          1.75%
router markers         0              0
start cells moved      0              0
=====================  =============  =============

4 Timing rounds
===============

The chip's rounds are those of release 1.1 (``eco/eco_round.tcl``), with
every start cell held in place and size, so only the copied cones and the
cells that a round adds are placed and sized. The copied cones come from
synthesis unsized, and the ``read_data[1]`` path (18 cells from the
address register) missed slow setup by 2.55 ns in the rounds' view before
the first round. The global router also rerouted nets around the new
nets' congestion, and three of them came out 1.5 to 3 times longer (an
SRAM output at 142 fF against its 64 fF limit among them), which
sign-off's electrical check failed in the first trial. A round marked
``design`` buffers only the nets over a limit; ``repair_design`` on every
net had also buffered 4,463 nets against coupling in a trial.

======================================  ======================================================
Round                                   Result (the rounds' view of sign-off's parasitics)
======================================  ======================================================
slow ``scan_shift``, hold 0.03          nothing to do (hold +0.321 ns)
slow ``func``, setup 0.10, hold 0.03    setup -2.548 to +0.102 ns: 193 cells added, 36 of the
                                        copied cells resized and 33 moved
slow ``func``, design                   ``_00559_``, ``_06771_``, ``net1124``: 12 buffers
fast ``func``, hold 0.02                nothing to do (hold +0.069 ns)
fast ``scan_shift``, hold 0.02          nothing to do
slow ``func``, setup 0.10               nothing to do (setup +0.102 ns)
======================================  ======================================================

The band's spares change no timed path and the band has no rounds.

5 Sign-off
==========

The band's trial (run 49) passed every check but ``record``, which had
no row for the new configuration yet. The chip's first trial (run 50)
failed the bench checks, since the bench patch was not yet applied, the
electrical check on the three lengthened nets (a 3.14 ns slew against
2.51 ns, and 402 and 142 fF loads against 300 and 64 fF), ``frozen`` on
exception names that match no change (added cells are not changes), and
``lvs`` and ``levels``, since the band had no finished run. With the
``design`` round and the exceptions cut to the 41 removed cells, the
second trial (run 51) passed every check it ran but ``levels`` (the
band's run 49 was not recorded); its DRC took 46 minutes.

The clean ``make signoff`` of 7ecd32e then gave SIGNOFF PASS at both
levels (runs 52 and 53, recorded) on databases byte for byte those of
runs 49 and 51, and the ``--release`` runs passed on the same databases
(runs 54 and 55).

===========================  ====================  ====================
Figure (sign-off)            Band, run 52          Chip, run 53
===========================  ====================  ====================
cells added / removed        855 / 0               867 / 41
cells resized / moved        0 / 0                 0 / 0
nets rerouted                456                   1,349
setup, slow func             +0.246 ns             +0.153 ns
hold, worst                  +0.019 ns             +0.071 ns
equivalence                  the 1.0 netlist       the patched netlist
===========================  ====================  ====================

The kit's extra DRC rules ran on the 1.2 chip GDS afterwards with the
machine to itself (run 56, runs/extra_drc_1_2.txt): PASS at the chip
level in 35 minutes, at most 17.3 GB in use; the band's own layout is
judged without them (release notes, section 6).
