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

2 Chip clock tree and the routed repair (runs 24, 27 and 28)
============================================================

Run 22's two timing misses came from one leaf of the spine's tree. Its
buffer stood north of the SRAM row (2,371.68, 2,131.92) and four of its
eight registers south of it, among them ``cmc_record_valid``, so the leaf
wire ran round the east end of ``u_history_b`` through the 60 um gap, about
800 um. Sign-off read::

    slew/func/typ_1p20V_25C  fail  365.24 ps (at most 150), u_clock_removal.history_b_wdata[32]$_DFF_PP0_/CLK; 10 of 3143 pins over
    hold/func/fast_1p32V_m40C       -0.010 ns, u_clock_removal.s6_counts to u_clock_removal.cmc_record_valid

Earlier attempts (runs 15 to 20) bounded or split the clusters and moved
SRAM and band clock pins with them, which broke skew. The tree is now
built as before and then mended: ``flow/cmc_chip/leaf_sides.tcl`` finds
every leaf whose registers lie across a macro from its buffer (both
within the macro's x span, on opposite sides), and moves those registers
to a new leaf buffer of the same cell at their centre. The new buffer is
fed from the nearest tree net of the same level, polarity and root on
their side, so their latency stays that of their neighbours. Macro clock
pins stay where the tree put them. On run 22's netlist 14 leaves held 35
such registers (run 24, judged at global route); on the current netlist
12 leaves held 23 (run 27), and a probe of the built tree then found none.

Run 27 met the clock slew and the hold path but sign-off found one output
over its load at the slow corner (``max_cap6735/X`` 320.3 fF against 300
fF). The repair on the routed wires had added that buffer north of the
SRAM row for a net to the south, and the router then took its wire round
the row. The repair now runs a second round on the wires of the first
(run 28), which buffered 4 nets more and added 30 hold buffers. Sign-off's
slack, clocks and electrical checks (``--only``) compare as follows.

==============================  ===============  ================  ================
Item                            Run 22           Run 27            Run 28
==============================  ===============  ================  ================
Setup, func, slow               +0.263 ns        +0.012 ns         +0.098 ns
Hold, worst corner              -0.010 ns        +0.124 ns         +0.134 ns
Clock-pin slew, typical         365 ps, 10 over  pass              59 ps, 0 over
Capacitance, slow               pass             1 pin over        pass
==============================  ===============  ================  ================

The setup figure fell from run 22 because the band's timing views now
carry the band's routed wires (section 3), and the worst path is now
inside ``u_chip_regs`` (``access_addr[3]`` to ``read_data[8]``). The
project's own checks on run 27 read a chip-wide ``core_clk`` skew of
0.607 ns (limit 0.7 ns) in both modes at the slow corner, 0.285 ns at the
fast one, insertion 4.84 ns (5.08 to 5.33 ns to the lockup latches), the
sample clocks' skew 0.186 ns, and flat timing with worst setup +0.003 ns
(slow func) and worst hold +0.019 ns (fast scan_shift).

3 Band views with their wires and the band's run (runs 25 and 26)
================================================================

The band's Liberty views were written in a session that extracted the
routed wires, but that extraction never reached the timer, so the views
carried no wire delay. Timed through them, the band's clock to output
came out up to 0.957 ns early at the slow corner (``res_sd[0]``) and
0.378 ns at the fast one, against the band's routed netlist with its SPEF.
The chip's tree, repair and sign-off read the band by these views. Each
corner's view is now written from the routed SPEF, in a session of its
own and from constraints without the clock port's driving cell, and the
view check (``make cmc_band-view-check``) compares 18 port paths both ways
at the slow and the fast corner: the worst difference fell to 0.0098 ns
(slow) and 0.0095 ns (fast), within its 0.025 ns tolerance. The check
fails on the fast view read at the slow corner (1.94 ns).

Run 25 rebuilt the band with the RTL changes of section 5 (39,742 cells
after synthesis, 37,716 by sign-off's count of the 76,000 allowed). Run
26 signed it off whole without recording. Every check passed but
``record``, which compares a run with the last recorded figures::

    FAIL  record       13 of 16 items passed, 0 s
            fail excepted_endpoints: 17171, recorded as 17159 (within 0.02)
            fail setup_slack_ns: 0.36292, recorded as 0.52321 (within 0.15)
            fail wire_length_um: 2.2994e+06, recorded as 2.3484e+06 (within 4.7e+04)

The figures moved with the RTL change, as the record check is meant to
show; a recorded run takes them up. Run 26 read setup +0.363 ns and hold
+0.030 ns, DRC and LVS clean, IR drop and power (13.7 mW) within limits,
and mutants with the one survivor of section 6.

4 Scan chains and the four-state run (run 28)
=============================================

Chain 9 of run 21 shifted 1,569 cycles for 1,571 registers and a lockup
latch, because its 33 falling-edge SPI registers stood after rising-edge
ones in three places. The stitch now puts a chain's falling-edge
registers first, places lockup latches only between branches on the same
edge, and stops on a rising-to-falling step. With the falling-edge
registers at the head, a bit driven after the rising edge would reach
them half a cycle later and the chain would still shift one cycle short,
so the tester now drives ``scan_in`` and ``scan_en`` 8 to 12 ns after the
falling edge (specification section 11.2). The trace and the shift bench
fail when a chain's shift count differs from its register count, and a
band netlist with one register moved to the falling edge fails both.
On run 28's routed netlists every chain shifts exactly its length::

    chip trace: chain 8: 1571 flip-flops (0 on the falling edge), 0 lockup latches, 1571 shift cycles, not inverted
    chip trace: chain 9: 1571 flip-flops (33 on the falling edge), 1 lockup latches, 1571 shift cycles, not inverted
    chain 9  1571 registers  traced 1571 cycles  follows after 1571  0 unknown  0 mismatches  PASS
    scan shift: 10 chains PASS, 3915 cycles shifted

The band chains hold 3,715 registers each after the RTL change.

The four-state run on run 21's routed netlists had failed on
``scan_out[8]``, the last register of its chain being
``u_crossband_check.lane[3][10]``, which loaded the history SRAM's output
every cycle and so held an unwritten word while its lane was not valid.
The lane registers and the median's read word (``median_select``, which
had the same load) now take only their slot's valid lanes when the read
data arrives (RTL change, section 5). On run 28's routed netlists::

    four-state: 38535 cycles from cycle 31, no unknown control output PASS

5 RTL changes after the freeze
==============================

Two reasons from this closure changed the RTL frozen at commit 5007722,
both in commit 7768280, and both levels were carried through the flow
again (runs 25 and 27).

- The failing four-state check (section 4): the cross-band check's lane
  registers and the median's read word load only their slot's valid
  lanes, when the read data arrives (``rtl/crossband_check.v``,
  ``rtl/median_select.v``).
- A probe of a loop-engine update against a channel start: an update of
  a restarted, loop-closed channel could change a word register while
  the sample side took its start words, and the channel then started
  from a torn word in 10 of 43 trials. ``band_regs`` now drops the loop
  engine's updates of a channel from the cycle its enable bit reads 1
  until the first epoch strobe after the core side has seen the channel
  running, because until then they are formed from the correlators of
  its earlier run (``rtl/band_regs.v``, ``rtl/band_ctrl.v``,
  ``rtl/cmc_band.v``). The outcome of an update one cycle before, in and
  one cycle after the start is stated in the interface document, section
  3, and the probe failed on the old RTL (137 errors) and passed on the
  new.

The chip bench passed 17 of 17 runs and the band bench 11 of 11 after
the changes (``--only lock,design,bench``).

6 Mutant survivors
==================

The band's survivor is bit 25 of the dump writer's sample count
(``rtl/dump_writer.v``). A bench run reaches it only after 2\ :sup:`25`
samples. A run that clocks the samples at 12 ps with the channels off was
written and checks ``LATCH_COUNT`` against its own count (it fails with
bit 20 stuck), but it took 127 s for 37.7 million samples on the RTL and
about 2.5 times that on a netlist, against the bench's 20 s a run, so it
was not added. A unit testbench of the dump writer
(``tests/unit/dump_writer_count_tb.sv``, in ``make unit-tests``) checks the
headers at 1,000, 0x1FFFFFF and 0x20000C8 samples and fails on that
mutation; it does not count for the sign-off, so the mutant stays a
survivor. Bits 26 to 31 are reached by no test.

The chip's survivors and the reason no test through the chip's ports can
reach them are given in the following table. The restart hold of section
5 brought a new survivor (``restart_hold`` never cleared in band 3), which
the chip's twin-channel check now kills after it was extended to band 3.

====  ========================================  ==================================================================
No.   Mutation                                  Why no chip-port test reaches it
====  ========================================  ==================================================================
7     ``u_band2.cfg_addr_q`` never reset        it loads ``cfg_addr`` on every edge, in reset or not, and every
                                                reader is reset alike or acts only with ``cfg_valid_q``, which is
                                                reset and loaded on the same edges
14    ``u_late_sync.sync_stage2`` never reset   stage 1 is reset, and one core edge inside any reset (at least
                                                13) brings stage 2 to 0; its reader is held by the same reset
19    ``u_history_b.en`` stuck at 1             in test mode the access is still off (``en & ~test_mode``); in
                                                func it adds only reads in idle cycles, whose data no result takes
97    ``~running_sync`` stuck at 0 (band 1)     needs a channel word written inside a start span of at most about
                                                130 core cycles, while SPI accesses are at least about 260 core
                                                cycles apart; the band bench's ``restart`` run kills it
====  ========================================  ==================================================================

7 Whole chip sign-off on run 28 (run 29)
========================================

Run 29 signed the chip off whole on run 28 (configuration at commit
a9ad2a4, not recorded). Timing, clocks, electrical, LVS, gatesim (18 of
18), bench, coverage, mutants, power (72.8 mW), IR and equivalence passed.
It failed as follows, and the fixes went into commit 7f27fb1 and d33371c::

    FAIL  antenna      0 of 1 items passed
            fail nets: 11 nets break an antenna rule: _04421_ on Metal3 at _17141_/B (ratio 218.49, at most 200.00), net1046 on Metal3 at hold6077/A (ratio 216.48, ...
    FAIL  crossings    9 of 11 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_spi_slave.edge_count[1] (spi_sck) to scan_out[9] (core_clk)
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/TopMetal1: 3 ... _00211_ at 2444.480 2062.405 um, _13422_ at 2439.920 2068.705 um, net4483 at 2444.480 2006.115 um
    FAIL  drc          3 of 4 items passed
            fail rule/TM1.b: 6 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (2444.48, 2062.40) ...
    FAIL  levels       0 of 1 items passed (the band's run 26 had failed its record check)

- Antenna: the nets that the repair on the routed wires routed again had
  not been through the flow's antenna rounds. Up to three rounds of
  antenna repair with a margin of 10% now follow the repair.
- Crossings: with the falling-edge registers first, chain 9 ended on an
  SPI register, so ``scan_out[9]`` followed ``spi_sck`` in func. A chain
  no longer ends on a register clocked through a test clock multiplexer.
- Routing and DRC: the TopMetal1 markers over the history SRAM were left
  by the repair's own routing, after the marker repair had run. The
  marker repair now also runs on the repair's report. The six TM1.b
  markers of the DRC deck are the same three places.

8 Both levels signed off (runs 30, 31 and 34)
=============================================

Run 30 rebuilt the band and the chip with every change above (commit
7f27fb1): chains ending on ``core_clk`` registers, antenna rounds and the
marker repair after the routed repair. Sign-off's crossings, antenna,
routing, structure, slack, clocks and electrical checks passed on it
(``--only``). Run 31 signed the band off whole and recorded its figures,
and run 34 the chip, with run 31 as its level check. Two chip runs
between them (32 and 33) were stopped: run 32 had reached LVS before run
31 had written its report, and under run 33 a project check rebuilt the
band's hand-off folder, whose views the chip's run reads. The hand-off
files came back byte for byte (the band's GDS and DEF digests equal those
that run 31 judged) before run 34 started.

::

    SIGNOFF PASS cmc_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cmc_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst slack of each level, mode and corner is given in the following
table, in ns.

==========  ==========  ===========  ==========  ===========  ==========
Level       Mode        Setup slow   Setup fast  Hold slow    Hold fast
==========  ==========  ===========  ==========  ===========  ==========
cmc_band    func        +0.363       +1.410      +0.171       +0.030
cmc_band    scan_shift  +0.831       +1.750      +0.143       +0.093
cmc_chip    func        +0.052       +3.114      +0.364       +0.127
cmc_chip    scan_shift  +1.606       +7.015      +0.383       +0.127
==========  ==========  ===========  ==========  ===========  ==========

The chip's DRC found 0 markers with the kit's extra rules off and its LVS
compared 101,919 instances clean. Clock-pin slew is 60 ps at both levels.
The project's checks on run 30 passed: flat timing (worst setup +0.003 ns
at slow func, inside a band as the chip's tree delivers its clock; worst
hold +0.019 ns at fast scan_shift), ``core_clk`` skew 0.419 ns in both
modes at slow and 0.221 ns at fast, the sample clocks' 0.186 and 0.101
ns, insertion 4.60 ns (5.22 ns to the lockup latches in shift), hold
buffers 0.41% of the band's cell area and 4.50% of the chip's, the scan
shift simulation (every chain shifting exactly its length), the
four-state run, the band view check, and each check's bad input. The
slow-corner setup that fast-corner hold repair takes was not isolated in
a run of its own. The hand-off folders, the check-routed floorplan
checks and the band's routed equivalence were not rerun on run 30; they
are steps of ``make signoff``, whose one clean run from an empty build
folder is still to be made.

9 The clean run and the release runs (runs 35 to 38)
====================================================

A clean clone of commit 5521326, whose only change since run 34 pins the
default thread count at 8 (the count of every signed-off layout), was
built into an empty build folder by one ``make signoff``. The band's
flow and its whole sign-off (run 35, recorded) took 21 minutes, the
chip's flow, seal ring and fill and its whole sign-off (run 36,
recorded) 43 minutes, and the 18 project steps after them about ten
minutes::

    ci: cmc_band-signoff passed in 1276 s
    ci: cmc_chip-signoff passed in 2554 s
    ...
    ci: 20 passed, 0 failed

The routed databases came out byte for byte those of run 30 (band
``6_final.odb`` MD5 c0e69168c0e461a194befbded7ec8859, chip
5fe69c2e25e9493e7a435bbdaa49f7e4), and every figure of runs 35 and 36
equals that of runs 31 and 34, so ``runs/signoff.csv`` did not change.
The project's checks gave the figures of section 8 again, and the
routed checks that had not been rerun on run 30 passed: the band's
routed equivalence (equivalent), the floorplan and scan checks of both
routed levels with their bad inputs, and the hand-off folders. Both
levels were then signed off with ``--release`` on the same databases::

    SIGNOFF PASS cmc_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cmc_chip: 31 passed; not applicable: frozen, rebuilt, faults

The setup that fast-corner hold repair takes at the slow corner, left
open in section 8, is now measured by ``make cmc_chip-figures`` on the
chip of run 36: the worst slow-corner setup path through a hold buffer
(``u_chip_regs.access_addr[10]`` to ``u_chip_regs.read_data[7]``) keeps
+0.511 ns, and its one hold buffer takes 0.386 ns of its 5.984 ns data
delay.

The sign-off refuses ``--release`` together with ``--record``, because a
release compares its figures with the record, so runs 37 and 38 were
not recorded.

After the release, ``make handoff`` made the chip's sealed and filled GDS
again, and its bytes differed from those that runs 36 and 38 had judged
(SHA-256 bda568b6...), although ``scripts/gds_compare.py`` found the same
shapes and instances in all 454 cells. The fill had inserted its tiles
in the order that its eight threads finished them. It now inserts them
in tile order (two fills of the same sealed GDS at eight threads gave
equal bytes), and the GDS step runs again only when its inputs change in
content. Run 39 signed off the chip whole on the GDS made so (MD5
f77ec36e42b88849b4dc78eac145b18b), with the same figures as run 36::

    SIGNOFF PASS cmc_chip: 31 passed; not applicable: frozen, rebuilt, faults

The hand-off folders were then written by ``make handoff``, and their
manifests show every file that sign-off read as equal to what it judged
(runs/handoff_cmc_band.txt, runs/handoff_cmc_chip.txt).

