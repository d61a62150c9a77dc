# Landfall-CMC

Landfall-CMC is a four-band GNSS code-carrier coherency monitor for
augmentation-system reference stations, built in IHP SG13G2 with a
143.22 MHz core clock (releases 2.0 and 2.1; 132.99 MHz in release 1.3). Each of four identical band partitions (`cmc_band`,
hardened once and placed four times) tracks six channels of its band (L1,
L2, L5 or E5b) from 2-bit samples, closes carrier and code loops, and keeps
a phase history. The chip top (`cmc_chip`) holds the pad ring, an SPI
register port, the spine that removes the receiver clock term, differences
each satellite across bands and tests code-carrier divergence, and three
SRAMs for the cross-band histories and the alarm log. Eleven SRAMs are
used in all.

![Routed chip, release 2.1](runs/cmc_chip_routed_2_1.png)

Release 2.1 (tag `v2.1`) mends the band's carrier-phase measurement and
keeps the 143.22 MHz grade of release 2.0 (`core_clk` at 6.982 ns, 14 x
10.23 MHz). Each channel's whole-cycle count now follows its frequency
within half a sample rate of `IF_WORD`, so a zero IF, or any IF with
channel words on both sides of 0, no longer raises false phase-jump and
divergence records, and the carrier phase index is dithered, so a
satellite near a multiple of fs/8 no longer shows false phase
accelerations of up to 0.12 cycle (specification, sections 4.1 and
14.4). `CHIP_ID` reads 0x434D4321. Both levels are laid out again from
synthesis with the grade's settings (`ROUTED=rel20`, the default), with
the constraints of `flow/grade_2_0/` and the kit's cell and pad Liberty
read by every stage. The band's outline, the chip's die, the pads and the
macro places are those of 1.x. Both levels meet timing at 6.982 ns at
every corner and in both modes, and every layout check of the sign-off
passes.

After the tag, the chip's core ring changed (commit 676b442). Its level
sides, on TopMetal2, are 13 um wide and 5 um apart, as the kit's
recommended rule TM2.bR asks of TopMetal2 lines wider than 5 um that run
side by side for over 50 um; at the tag they are 15 um wide and 3 um apart
and break the rule at two places (known issue below). Every cell, every
signal wire and every other mask is the tag's: only TopMetal2 and
TopVia2 differ (runs/core_ring_2_1.rst). The kit's DRC deck does not flag
two wide TopMetal2 lines facing each other, so the chip's sign-off also
runs the project's own deck for the rule
([signoff/decks/topmetal2_wide_space.drc](signoff/decks/topmetal2_wide_space.drc)),
tested on its own cases by `make tm2-space-cases`.

**Release 2.1 is not signed off in full.** Its `make signoff` from an
empty build folder gave SIGNOFF OPEN at both levels, not SIGNOFF PASS
(runs 72 and 73, commit 676b442, with the new core ring; runs 70 and 71
at commit e6a6a6c judged the tag's layouts).
The benches fail some runs at the grade's clock for reasons of the
benches: the band's `loop_start` at 3.5 core cycles a sample, and six
chip runs whose sample clocks and SPI counts are tied to 7.519 ns. Their
netlist runs, coverage and mutants, and the chip's power and IR drop,
which need the chip bench's workload, stand open. Each item is in
[signoff/pending](signoff/pending) with its cause. Every other bench
run passes, in the bench and on both netlists, with the benches' changes
for 2.1 (specification, section 14.4). The unit benches of the carrier
turn and dither (`make unit-carrier`) and the grade's own benches
(`make grade-loop-start`, `make grade-chip`) cover the new rules and the
bench cases at the grade's clocks where they can. Release notes:
[doc/release_notes_2_1.rst](doc/release_notes_2_1.rst); layout record:
[runs/release_2_1.rst](runs/release_2_1.rst).

Release 2.0 (tag `v2.0`, commit 9447d93) is the same grade with release
1.3's function. Releases 1.0 to 1.3 rebuild their layouts from the RTL
before release 2.1's change of the band, so their flows, ECO scripts and
patches, which stay in `eco/`, run at tag `v2.0`: there `make signoff
ROUTED=rel13` from an empty build folder rebuilt releases 1.0 to 1.3 to
their digests and gave SIGNOFF PASS on both 1.3 configurations (runs 62
and 63, at commit d08aa10, runs/make_signoff_1_3_clean.txt). At later
commits the Makefile stops any `ROUTED` but `rel20`.

## Targets and measured results

The following table compares the specification's targets with the
figures of release 2.1 (runs 72 and 73, `make signoff` of commit 676b442 from an
empty build folder, and the project's checks in the same run; the
cells, signal wires and figures are those of runs 70 and 71 at the tag), with
release 2.0's beside them (runs 64 and 65). Timing is sign-off's, on
extracted parasitics with 5% OCV and the kit's cell Liberty, at the slow
corner (1.08 V, 125 C) for setup and the worst corner for hold. A target
marked open stands in [signoff/pending](signoff/pending).

| Target | Specification | 2.1 (6.982 ns) | 2.0 (6.982 ns) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | band and chip SIGNOFF OPEN (runs 72 and 73) | band and chip SIGNOFF OPEN (runs 64, 65) |
| Core clock, func, band | slack >= 0 | setup +0.314 ns, hold +0.082 ns | +0.188, +0.079 ns |
| Core clock, func, chip | slack >= 0 | setup +0.385 ns, hold +0.127 ns (+0.106 ns in scan_shift) | +0.119, +0.123 ns |
| Core clock, scan_shift | 40 ns | band setup +0.770, chip +1.586 ns | +0.754, +1.229 ns |
| Flat timing across the hierarchy, with and without fill | slack >= 0 | +0.334 / +0.083 ns; with fill +0.185 / +0.064 ns | +0.195 / +0.079 ns; with fill +0.074 / +0.077 ns |
| Insertion delay from each clock pad | at most 6.0 ns | core_clk 4.69 ns (5.44 to the lockup latches in shift), sample clocks 2.68, spi_sck 1.12 ns | core_clk 4.87 ns (5.56 to the lockup latches in shift), sample clocks 2.58, spi_sck 1.47 ns |
| Skew, core_clk chip-wide | at most 0.7 ns | 0.537 ns (slow), 0.163 ns (fast) | 0.820 ns (slow): open |
| Skew, each sample clock | at most 0.6 ns | 0.145 ns | 0.141 ns |
| Clock-pin slew, typical | at most 150 ps | band 69 ps, chip 75 ps | 71, 65 ps |
| Hold buffers | under 8% of cell area | band 1.98%, chip 4.35% (runs/hold_buffers_2_0.rst) | band 1.60%, chip 5.00% |
| Static IR drop | 1.0% band, 2.0% top | band 0.039%; chip not measured (open: no workload at the grade's clocks) | 0.042%; chip not measured |
| Electrical (slew, load, fanout) | Liberty's and the SDC's | both levels pass | chip: one register at 323 fF of 300 fF (open) |
| Band outline, chip die | at most 2,126,200 and 15,627,800 um2 | 2,125,477 and 15,623,798 um2 (1.x's floorplan kept) | same |
| DRC, LVS | clean | both levels clean (the band with the kit's extra rules), the chip's drc with the project's TM2.bR deck (0 markers); chip's own layout with the kit's extra rules: drc pass, 3 of 3, on the tag's GDS (runs/extra_drc_2_1.txt), not run again on the new one, whose masks differ only on TopMetal2, its fill and TopVia2 | both clean; chip with the kit's extra rules 3 of 3 |
| Coverage and mutants | sign-off's bars | not measured (open): bench runs fail at each level (the band's `loop_start`, six chip runs) | not measured (open) |
| Carrier turn and dither (own unit benches) | no false record; s(e) well below 0.071 cycle | zero IF: largest s(e) 1 in 2^-12 cycle (before the mend 4,095); fs/4 within 15 Hz: 8 to 23 (before 20 to 392) | not met (the faults) |
| Channel result spacing | at most 8 core cycles | 8 | 8 |
| Spare cells | 1 to 2% of cell area | band 741 (1.24%), spine 418 (1.71%), after the tree | band 798 (1.35%), spine 475 (1.92%) |
| Power (typical, workload) | none | band 14.83 mW; chip not measured | 15.03 mW; chip not measured |

## RTL freeze

The RTL was frozen at commit 5007722, the last commit that changed `rtl/`
before the first full pass. At the freeze the band's outline at 52%
utilization is 1,453.44 x 1,462.86 um (2.126 mm2) and the chip's die is
3,792.96 x 4,120.20 um (15.63 mm2), and both now stand as area goals of
the sign-off. After the freeze the RTL changed once (commit 7768280), for
two reasons given in runs/closure.rst, section 5: the four-state check of
the routed chip failed on a lane register that loaded unwritten SRAM
words, and a probe showed a loop-engine update tearing a restarted
channel's start word. Both levels were carried through the flow again
from synthesis.

Release 1.2 changes the RTL of `chip_regs`, `alarm_log` and the chip top
by `eco/rtl_1_2.patch` alone, and release 1.3 by `eco/rtl_1_3.patch` after
it, each applied to a copy. Release 2.1 changes the band in `rtl/` itself
(`track_channel`, `band_regs`, `cmc_band` and the new `carrier_dither`)
and the chip's `CHIP_ID` by `eco/rtl_2_1.patch` after the other two, so
`rtl/` holds release 2.1's band and the spine of releases 1.0 and 1.1, and
`rel21-sources` writes the copy that the chip's synthesis reads.

## What is closed and what is open

Release 2.1 closed the two faults of the band's carrier phase with a
test for each that fails on release 2.0's RTL and passes on 2.1's
(`make unit-carrier`, each also failing on a spoiled reference); the
specification, the ports document and the band model for the new rules,
with their review (design review, section 6, rows N1 to N13); the two
texts on the SPI arming; the ten behaviours that the documents left open;
both levels laid out again with timing met at every corner and in both
modes and every layout check passing; the chip-wide skew and the spine
register's load, which 2.0 left open, now pass on the new layout; the
band bench's `config` and the chip bench's `spi_frames` and `resets`
pass, in the bench and on both netlists, with the benches' changes for
2.1; and, after the tag, the chip's core ring, which now meets the kit's
recommended rule TM2.bR, with the project's deck for that rule in the
chip's sign-off. Open in 2.1, each in [signoff/pending](signoff/pending): the bench
runs named above and what rests on them, and the chip's power and IR
drop. The GDS of every tagged release breaks TM2.bR (known issue in the
table below), and further weaknesses of 2.1 are listed there.

Release 2.0 closed: specification revision 2.0 with its review (design
review, section 5, rows R1 to R7); the grade's flow variant with one
Liberty at every stage and the period taken from one file; both levels
laid out again with 1.x's floorplan, timing met at 6.982 ns at every
corner and in both modes, DRC, LVS, routing, antennas, the band's IR drop
and every other layout check of the sign-off passing; the spares
reweighed; the grade's own benches; the project's checks on the 2.0
layouts but the chip-wide skew; and release 1.3's open items (the
exception by name, the 1.3 digests, the mask compare's bad case, the
spine count, a 1.3 `make signoff` from an empty folder with no step run
again). Open in 2.0: the locked benches' runs at 6.982 ns and what
rests on them (netlist runs, coverage, mutants, the chip's power and IR
drop), which stay open in 2.1, and the chip-wide `core_clk` skew at the
slow corner (0.820 ns) and one spine register's load (323 fF of 300 fF),
which pass on the 2.1 layout. The items below are those of releases 1.0
to 1.3.

Closed: the specification, interface and review table ([doc/](doc/));
the RTL of every unit of both levels; both testbenches from the
specification, with their reference models; constraints by level and
mode, with the table of exceptions ([doc/constraints.rst](doc/constraints.rst));
the flow from synthesis to GDS at both levels, with scan, clock trees,
routing, repair on the routed wires, fill, the seal ring and the hand-off
views; the project's own checks (scan shift simulation with its shift
count, four-state simulation, flat timing, insertion and skew, hold-buffer
share, floorplan and scan check, routed equivalence of the band, the band
view check), each seen to fail on a bad input; CI.

Release 1.3 closed its function and the metal-only ECO: revision 1.3 of
the specification with its outcome table (ports, registers and formats,
section 6.2) and review (design review, section 4), the model, the chip
bench's `alarm_mask` and `cases_1_2` runs and the unit bench, the ECO on
the spine's spares with no cell added, moved, removed or resized, the
chip's 1.3 sign-off, the project's checks on the 1.3 layout, and three
items that 1.2 left open: the kit's extra DRC rules on the band's own
layout (0 markers, runs/extra_drc_1_3.txt), the four untested 1.2 cases
(chip run `cases_1_2`, but for the cut-off part of the clock-activity
hold, listed below), and the cause of the 1.2 chip's clock-pin slew rise
(runs/clock_slew_1_2.txt; not fixed, since a spare buffer was estimated
to make it worse). Open from 1.3, and listed in its release notes: the
router moved unchanged nets, so TopVia1 and TopMetal1 change although the
changed nets keep to Metal2 to Metal5; the chip's slow-corner setup
margin is +0.033 ns; the 1.2 bench's `spi_frames` and `resets` runs fail
on the 1.3 RTL, as revision 1.3 makes them (the new `CHIP_ID`, and 0x0D
no longer setting `access_error`).

Release 1.2 closed its function and spares: revision 1.2 of the
specification with its outcome table and review (design review, section
3), the model, the chip bench's `alarm_latch` run and the unit bench, the
functional ECO and the spares, both levels' 1.2 sign-off, and the
project's checks on the 1.2 layouts. The 1.1 bench's `spi_frames` run
fails on the patched RTL, because it expects the reserved `CONTROL[1]` to
read 0, which revision 1.2 defines (the patched bench expects it).

Release 1.1 closed two of the three items that 1.0 left: the two
unexplained readings (both the Liberty revision, runs/timing_causes.rst)
and the fill margin (an ECO at the cause, runs/eco_1_1.rst; the
fill-aware check passes at both corners and in both modes). The kit's
extra DRC rules were started on the 1.1 chip GDS as a variant of the chip's ECO configuration
(run 44), but their one large part was stopped by the machine's memory
limit (28 GB, with other runs beside it) after 90 minutes, so no result of
the extra rules stands; the variant's other parts reported 0 markers.
That item stayed open in 1.1; 1.2 and 1.3 closed it (above). Nothing stands in
[signoff/pending](signoff/pending), and nothing is open at either level
of the sign-off. Open outside it: the weaknesses listed below.

The first estimate of the band (17,000 cells) assumed 1,250 cells a
channel, and synthesis measured about 3,650. The planned size is
corrected to 38,000 cells at six channels (specification, section 1.1),
the chip's to about 165,000 cells; no function was cut and none was
added. Weaknesses found by probes and reasoning are
listed in the following table.

| Weakness | State |
|---|---|
| The band's dump-writer sample count above bit 24 is reached by no bench run (2^25 samples would take about 100 s of simulation a run) | open; band mutant survivor; a unit bench checks the headers past 2^25 samples, which the sign-off does not count |
| Four chip mutants survive: two registers whose missing reset no port can show, an idle history read, and the enable hold that only the band bench reaches | listed with reasons in runs/closure.rst, section 6 |
| The restart hold's clearing on ``channel_running`` cannot be told apart at the band's ports from clearing at any strobe | the band bench's ``loop_start`` run reaches every case of the interface's table |
| The four-state RTL run cannot see the scan outputs, which are tied off before stitching | the routed-netlist run is the one that counts, and it passes |
| Release 1.0's flat timing left +0.003 ns of setup at the slow corner on the band's loop solver, where the band's sign-off read +0.363 ns | closed in 1.1: the difference was the Liberty revision (the flat check reads the kit's files, 1.0's sign-off the flow platform's older copies), runs/timing_causes.rst; flat setup is +0.270 ns on the 1.1 layouts |
| The chip's routed netlist is not proved equal to its RTL by the project's equivalence check (pad cells of the dropped scan outputs have no partner) | sign-off's own equivalence and RTL checks cover it |
| Release 1.0 missed setup by 0.092 ns at the slow corner with the chip's metal fill extracted and held at ground | closed in 1.1 by the ECO: +0.137 ns with fill (+0.270 ns without); grounded fill bounds floating fill from above |
| Release 1.0's hold report read the band's input hold at -0.029 ns where sign-off read +0.171 ns | explained: the Liberty revision (runs/timing_causes.rst, section 3). In 1.1 the sessions read sign-off's extraction of each corner and show sign-off's figure beside their own; the band's agree within 1 ps except slow `scan_shift` (12 ps lower: the router's copy of sign-off's port-budget helper picks another register at the mean arrival), and the chip's read 0.03 to 0.16 ns above sign-off (0.162 ns at slow `scan_shift`), which times the bands through their views; that difference was not traced, and sign-off's figure is the one that counts |
| The ECO rounds see sign-off's parasitics through the router's extractor (via resistance and capacitance scaled as sign-off does), which reads 0.05 to 0.1 ns more setup loss than sign-off's own extraction | the rounds aim at margins that allow for it; sign-off's figures are the ones that count |
| Release 1.0's own sign-off configurations time the cells with the flow platform's Liberty, as 1.0 was signed off | kept as released, so that `make signoff ROUTED=base` repeats release 1.0; release 1.1 is judged by `signoff/<level>_eco.toml` |
| The band's hand-off carries one nominal SPEF, because the kit's flow platform has one set of extraction rules | sign-off scales it by 1.12 and 0.88 at the slow and fast corners |
| The chip GDS that runs 36 and 38 judged came from a fill whose tiles were inserted in the order its threads finished, so a rebuild gave other bytes | fixed after the release: tiles go in a fixed order and the GDS is rebuilt only when its inputs change; the hand-off's chip GDS, built so, has the same shapes and instances in every cell as the judged one (`scripts/gds_compare.py`) and was signed off whole in run 39 (SIGNOFF PASS) |
| The chip bench checks that the pins show the epoch's own result with `alarm_latch` at 0 only in the runs that the model checks (not in `workload`, `held_access`, `resets`) | listed; the unit bench checks every cycle against its reference |
| The ECO's cone search finds changed cones by 256 random values, and by z3 only where the sources differ; equal values on equal sources prove nothing | sign-off's equivalence check of the finished 1.2 layout against the patched RTL's synthesis passed, which is the proof |
| The 1.2 chip's rounds read setup through the router's extractor, 0.05 to 0.1 ns pessimistic, and the global router rerouted nets around the new nets (1,349 nets rerouted in all, three of them lengthened until a round buffered them) | sign-off's electrical and timing checks pass on the result |
| Spare flip-flops have their clocks tied low, so the timer reports them as unclocked registers, and the scan trace, floorplan check and skew script count them apart by their names (`spare_*`) | sign-off's `constrained` check passes with them; the scan trace and the floorplan check still fail on their broken-chain bad inputs, and a non-spare sink with no clock still fails the skew script |
| Sign-off does not see antenna breaks on nets across a band's edge (the band's abstract has no antenna areas) | diodes beside every band input and every gate a band output drives; a stricter copy of the kit's antenna deck found no marker on the chip GDS of run 36, run once as a probe, not seen to fail on a bad input |
| The 1.3 ECO's router moved 445 unchanged nets to make room for the 179 changed ones (624 rerouted in all), so TopVia1 and TopMetal1 change; held-net routing, which would keep them, was not tried | open; sign-off's `[frozen]` table holds TopVia2, TopMetal2 and every base layer, and the GDS mask compare shows Metal1 unchanged (runs/eco_1_3.rst) |
| Sign-off's frozen check counts the Metal1 pad of each new Via1 as a Metal1 change, though each lies inside the pin it lands on, so Metal1 is not in the 1.3 configuration's frozen layers | the project's mask compare of the 1.2 and 1.3 GDS (`make rel13-layers`) finds Metal1 equal (XOR 0 um2), and fails on a copy with one Metal1 shape moved (`rel13-layers-bad`) |
| The 1.3 chip's slow-corner setup margin is +0.033 ns; one 1.2 net across the SRAM gap was lengthened by the router and needed a round with spare inverters | sign-off passes; a further change through that gap needs its own round |
| The cut-off part of the clock-activity hold during a held alarm (an epoch ended by timeout) is not forced by the chip bench, which cannot time the hold against the band's last result | listed in design review row L9 |
| The chip's first 1.3 `make signoff` from an empty build failed its sign-off step on a missing prerequisite (the 1.3 RTL's synthesis); the fixed step passed when run again in the same build folder | closed: `make signoff ROUTED=rel13` from an empty folder at d08aa10 passed 37 of 37 steps with no step run again (runs 62, 63) |
| The hold-report sessions of the 2.0 chip, with one Liberty, read 0.03 to 0.09 ns above sign-off in `scan_shift` and 0.048 ns below it at slow `func` (fast `func` equal) | not traced; sign-off's figure is the one that counts (runs/hold_buffers_2_0.rst) |
| The `make signoff` of 2.0 rebuilds the chip's route once more after its sign-off step, because a later step's phony band hand-off rewrites the band's views with the same bytes and newer dates | the rebuilt chip database has the same MD5 (5a7cc947) as the one sign-off judged |
| 2.1: the dithered table's own angle error (0.0113 cycle) sweeps slowly for a carrier near a multiple of fs/4, which leaves up to about 0.03 cycle in the second difference open loop at about 100 Hz from the multiple with 1 ms epochs (specification, section 4.1) | open; no bench runs that window, and a finer table or a warped index would cut it |
| 2.1: a channel's start turn is not observable at the ports, because the load after every epoch takes the turn again and a wrong first turn would leave only a constant offset | by reasoning (design review, row N7); no test |
| 2.1: a write to `IF_WORD` during a channel's start or in the loop window between the stream header and the last update is not run by any bench | listed; the unit bench runs a write while channels run |
| 2.1: the dither bench's bound (150 in 2^-12 cycle) rests on its own model of the proportional loop and of the noise, and it runs one seed | listed; the earlier RTL reads up to 392 on the same run |
| 2.1: in the band bench's `CODE_WORD` sweep a loop update that equals the written base cannot be told from a winning write, so that point is left out of the write-against-update boundary (one point at each of seeds 1 and 3) | listed; the model still checks that point's read, and the boundary rests on the other points (offsets 18 and 19 at seeds 1 to 3) |
| 2.1: the band bench's `loop_start` run (tb/band_loop_start_run.svh, `loaded_cmc`) sums the carrier phase with the unsigned channel word, which holds only for a turn of 0 | listed; its words lie near `IF_WORD`, so the turn is 0 in every case it runs; the file is locked and unchanged |
| 2.1: the chip-wide `core_clk` skew fell from 0.820 to 0.537 ns at the slow corner with the tree's settings unchanged; the cause (the band's new views and placement) was not traced | the skew check passes; the figure is the run's |
| Known issue of every tagged release (v1.0 to v2.1): the chip's core ring has TopMetal2 sides 15 um wide and 3.0 um apart along the north and south edges, which breaks the kit's recommended rule TM2.bR: `cmc_chip_2_0:drc:rule/TM2.bR`, 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1896.00, 342.38) and (1896.00, 3777.82) in cmc_chip | found by the project's deck on release 2.1's GDS (the other tags draw the same ring and were not run); fixed after tag v2.1 by commit 676b442 (runs/core_ring_2_1.rst), which no tag carries |
| The kit's DRC deck, with its recommended rules, gives no TM2.bR marker where both lines are wider than 5 um: on the project's cases it flags only a wide line beside a 2 um one, and on release 2.1's chip GDS it found neither of the ring's two breaks, so the sign-off did not show them | the chip's sign-off runs the project's own deck for the rule (`decks.own`), tested on eleven cases by `make tm2-space-cases`; the kit's other rules were not probed for the same gap |

## Tools

The sign-off is the installed `signoff` command, which the project needs
and never wraps: only SIGNOFF PASS counts as signed off. The flow also
needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2
kit (`$PDK_ROOT`), Verilator, KLayout and Tcl. Synthesis, place and
route, simulation and equivalence checking use the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
which tool runs each step; their command lines live in `tools/`.

## Test command

    make ci

runs every CI step and ends with one summary line: the tool check, the
phase-monitor, dump-writer, carrier turn and dither, alarm-latch and
alarm-mask unit benches and
the grade's own benches (`grade-loop-start`, `grade-chip`), the
TopMetal2 deck's test cases (`tm2-space-cases`), the band's
and the chip's `signoff run --only lock,design,bench,coverage,mutants` on
the grade's configurations (SIGNOFF OPEN, with the benches' listed
misses), the band's flow through detailed placement with its gate
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), the equivalence check of the placed band
netlist against the RTL, the floorplan and scan check, `signoff run
--early` on the placed band, and `signoff run --early` on the synthesized
chip. `.ci/run` installs the system packages and calls it. The chip's
bench needs the band's routed netlist, so CI builds the band's layout.
A clean checkout of commit 676b442, the tree of the `make signoff` with
the new core ring (runs 72 and 73), passed CI (9 of 9 steps) in 16 min
40 s with four threads, four sign-off jobs and an empty HOME, beside that
`make signoff`, and a clean checkout of 775fc17, which adds the ring
picture's target, passed 9 of 9 in 22 min 46 s, beside its project
checks.

## Building

`make` rebuilds every result from the committed files into `build/`.
`ROUTED` chooses the release whose layouts the targets build and read:
`rel20`, the 143.22 MHz grade, which builds release 2.1, is the only value
that runs at this commit, and `rel13`, `rel12`, `eco` (1.1) and `base`
(1.0) run at tag `v2.0`. `THREADS=N` sets the thread count of every step (default
8, the count of every signed-off layout; layouts repeat exactly only at a
fixed count, and a step stamped with another count is redone).

`make signoff` builds release 2.1 (the band from `rtl/`, the chip from
`rtl/` with `eco/rtl_1_2.patch`, `eco/rtl_1_3.patch` and
`eco/rtl_2_1.patch` applied to a copy, whose chip bench and model take
`eco/bench_1_2.patch`, `eco/bench_1_3.patch` and `eco/bench_2_1.patch`)
to GDS at both levels, in folders of its own under `build/rel20/`, with the
constraints of `flow/grade_2_0/` and the kit's Liberty at every stage. It
signs the band and then the chip off with `signoff/cmc_band_2_0.toml` and
`signoff/cmc_chip_2_0.toml` (recorded; the chip's drc runs the project's
TM2.bR deck as well), and runs every project check on
the layouts, each with its failing bad input: the TopMetal2 deck's
test cases, routed equivalence of
the band, floorplan and scan checks, scan shift, four-state, flat timing,
insertion and skew, fill-aware flat timing, the band view check, the
integration figures, hold buffers (`runs/hold_buffers_2_0.rst`), the unit
benches, the carrier benches (`unit-carrier`) and the grade's own benches
(`grade-loop-start`, `grade-chip`).

At tag `v2.0`, `make signoff ROUTED=rel13` rebuilds releases 1.0, 1.1 and 1.2 to their
own digests (`eco-base-check`, `rel11-check`, `rel12-check`, each with a
wrong digest that must fail), applies the metal-only ECO of release 1.3
to the 1.2 chip and checks the 1.3 chip database and GDS against their
digests (`rel13-check`, with its bad case), signs off the band's 1.2
configuration and the 1.3 chip, runs the project's checks on those
layouts, and compares the masks of the 1.2 and 1.3 chip GDS
(`rel13-layers`, with a moved Metal1 shape that must fail). `ROUTED=rel12`,
`eco` and `base` run the sign-off of releases 1.2, 1.1 and 1.0.

Single steps of the chosen release: `<level>-synth`, `<level>-place`,
`<level>-timing` (placed slow-corner timing in each mode), `<level>-cts`,
`<level>-grt`, `<level>-route`, `<level>-handoff` (GDS, DEF, netlist,
SPEF, constraints and, for the band, LEF and one Liberty view a corner,
each corner in a session of its own), `cmc_chip-gds` (seal ring and
fill), `<level>-signoff`, `<level>-extra-drc` (the kit's extra DRC rules
on the level's own layout), `<level>-check-routed`, `<level>-hold`,
`scan-shift`, `four-state`, `cmc_chip-flat-timing`, `cmc_chip-skew`,
`cmc_chip-figures` (the integration notes' figures), `cmc_chip-ring-picture`
(the core ring's corner on its upper metals),
`cmc_chip-fill-timing`, `cmc_band-view-check` and `hold-report`. Release
1.x's own steps are named `<level>-rel12-...`, `cmc_chip-rel13-...`,
`rel12-...` and `rel13-...` (eco/release_1_2.mk, eco/release_1_3.mk).
`make handoff` gathers the hand-off views of both levels of the chosen
release, with a manifest, into `build/rel20/handoff/` (`build/handoff/`
for 1.x).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, review table, timing exceptions, integration notes, release notes |
| `rtl/` | hand-written Verilog, one module per file |
| `model/`, `tb/`, `tests/` | reference models, testbenches, unit benches and test inputs |
| `designs/`, `signoff/` | sign-off design descriptions, configurations, locked limits, pending list |
| `flow/` | constraints, flow settings and hooks of each level |
| `eco/` | the ECOs and patches of releases 1.1 to 1.3 (run at tag `v2.0`), release 2.1's `CHIP_ID` patches of the chip and the chip bench's model and its sources, and the spare-cell script |
| `scripts/` | CI driver, floorplan check, scan trace, flat timing and skew scripts |
| `tools/` | tool command lines, synthesis script and tool notes |
| `runs/` | runs table, run records and layout pictures |
