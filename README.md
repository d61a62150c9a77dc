# Landfall-CMC

Landfall-CMC is a four-band GNSS code-carrier coherency monitor for
augmentation-system reference stations, built in IHP SG13G2 with a
132.99 MHz core clock. Each of four identical band partitions (`cmc_band`,
hardened once and placed four times) tracks six channels of its band (L1,
L2, L5 or E5b) from 2-bit samples, closes carrier and code loops, and keeps
a phase history. The chip top (`cmc_chip`) holds the pad ring, an SPI
register port, the spine that removes the receiver clock term, differences
each satellite across bands and tests code-carrier divergence, and three
SRAMs for the cross-band histories and the alarm log. Eleven SRAMs are
used in all.

![Routed chip, release 1.1](runs/cmc_chip_routed_1_1.png)

Release 1.1 is commit 9d14284 (tag `v1.1`), a timing ECO on the routed
databases of release 1.0 (commit 5521326, tag `v1.0`). From a clean
checkout of that commit with an empty build folder, `make signoff`
rebuilt release 1.0 to its own digests, applied the ECO (`eco/`) and gave
SIGNOFF PASS on the band's ECO configuration (run 45) and then on the
chip's (run 46), and every project check after them passed, the flat
timing with the chip's metal fill included. Both levels then gave SIGNOFF
PASS again with `--release` (band run 47, chip run 48). Only SIGNOFF PASS
counts as signed off.

Release 1.1 times every level with the kit's own cell Liberty. Release
1.0's sign-off had read the layout flow platform's older copies of the
same cells, while the project's flat timing, fill check and hold report
read the kit's; that difference was the whole of the two readings that
1.0 left unexplained (runs/timing_causes.rst). With the kit's Liberty the
1.0 layouts missed setup and hold at sign-off, and the ECO (band: 19
cells added, 29 resized; chip: 8 resized) closes them with the fill's
margin (runs/eco_1_1.rst). The release notes are in
[doc/release_notes_1_1.rst](doc/release_notes_1_1.rst) and, for 1.0,
[doc/release_notes.rst](doc/release_notes.rst); the runs are listed in
[runs/README.rst](runs/README.rst), and the closure of the first pass's
misses is recorded in [runs/closure.rst](runs/closure.rst). The RTL was
frozen at commit 5007722 and changed once after it, for a failing check
and a probe (section below). Release 1.1 changed no RTL, constraint or
script that builds the 1.0 databases; of the flow's scripts only the
hold report's changed, to name the parasitics that it reads.

## Targets and measured results

The following table compares the specification's targets with the
measured figures. Timing is sign-off's, on extracted parasitics with 5%
OCV and the kit's cell Liberty, at the slow corner (1.08 V, 125 C) for
setup and the worst corner for hold. Run numbers refer to
[runs/README.rst](runs/README.rst). Runs 45 and 46 are release 1.1's
`make signoff` (recorded), runs 47 and 48 its `--release` runs on the same
databases; the project's checks ran in the same `make signoff` on the
ECO'd layouts. Release 1.0's figures are in its release notes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func, band | 7.519 ns, slack >= 0 | setup +0.254 ns, hold +0.040 ns | runs 45 and 47, 9d14284 |
| Core clock, func, chip | 7.519 ns, slack >= 0 | setup +0.141 ns, hold +0.071 ns | runs 46 and 48, 9d14284 |
| Core clock, scan_shift | 40 ns | band setup +0.841 ns, hold +0.016 ns; chip setup +1.373 ns, hold +0.071 ns | runs 45 to 48, 9d14284 |
| Flat timing across the hierarchy | slack >= 0, both modes, slow and fast | worst setup +0.270 ns (slow func), worst hold +0.019 ns (fast scan_shift); with the metal fill held at ground +0.137 ns and +0.034 ns | run 46's `make signoff`, 9d14284 |
| Insertion delay from each clock pad | at most 6.0 ns | core_clk 4.61 ns (5.22 ns to the lockup latches in shift), sample clocks 2.37 ns (3.17 ns to their lockup latches), spi_sck 2.61 ns | run 46's `make signoff`, 9d14284 |
| Skew, core_clk chip-wide, both modes | at most 0.7 ns | 0.420 ns in both modes (slow), 0.221 ns (fast) | run 46's `make signoff`, 9d14284 |
| Skew, each sample clock | at most 0.6 ns | 0.186 ns (slow), 0.101 ns (fast) | run 46's `make signoff`, 9d14284 |
| Clock-pin slew, typical | at most 150 ps | band 63 ps, chip 65 ps | runs 45 to 48, 9d14284 |
| Hold buffers | under 8% of cell area | band 0.43%, chip 4.50%, at both corners and modes | run 46's `make signoff`, 9d14284 |
| Band size | 17,000 cells estimated, 38,000 planned at 6 channels | 37,716 logic cells (39,742 after synthesis; the ECO added 19 hold buffers) | runs 45 and 47, 9d14284 |
| Spine size | 13,000 cells | 14,875 logic cells (15,910 after synthesis) | runs 46 and 48, 9d14284 |
| Channels per band | 8 planned, 6 to 10 accepted | 6, nearest the estimate | run 1, ddf0ece |
| Channel result spacing | at most 8 core cycles | 8 | band bench, runs 45 and 47 |
| Partition utilization | 52% | outline sized at 52%; 49.8% after routing (1.0) | runs 35 and 37, 5521326 |
| Band outline, chip die | at most 2,126,200 and 15,627,800 um2 | 2,125,477 and 15,623,798 um2 | runs 45 to 48, 9d14284 |
| Plain channel between bands | at most 40 um | 39.84 um | run 36, 5521326 |
| Band orientation | R0, MY, MX, R180 | R0, MY, MX, R180 | run 36, 5521326 |
| Static IR drop | 1.0% band, 2.0% top | band 0.037%, chip 0.50% | runs 45 to 48, 9d14284 |
| DRC, LVS | clean | band clean; chip DRC 0 markers, LVS clean (101,919 instances); the kit's extra rules on the 1.1 chip GDS: not completed (run 44, its extra-rules part stopped by the machine's memory limit at 28 GB; its main-rule, well and density parts reported 0 markers) | runs 44 to 48, 9d14284 |
| Coverage, lines and branches | at least 90% | band 99.5% / 99.0%, chip 99.6% / 98.4% | runs 45 to 48, 9d14284 |
| Mutants caught | sign-off's bars | band 29 of 30 (control 20 of 20), chip 90% (control 95%) | runs 45 to 48, 9d14284 |
| Power (typical, workload) | none | band 13.9 mW, chip 73.2 mW with the bands | runs 45 to 48, 9d14284 |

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

## What is closed and what is open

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

Release 1.1 closed two of the three items that 1.0 left: the two
unexplained readings (both the Liberty revision, runs/timing_causes.rst)
and the fill margin (an ECO at the cause, runs/eco_1_1.rst; the
fill-aware check passes at both corners and in both modes). The kit's
extra DRC rules were started on the 1.1 chip GDS as a variant of the chip's ECO configuration
(run 44), but their one large part was stopped by the machine's memory
limit (28 GB, with other runs beside it) after 90 minutes, so no result of
the extra rules stands; the variant's other parts reported 0 markers.
That item is open. Nothing stands in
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
| Sign-off does not see antenna breaks on nets across a band's edge (the band's abstract has no antenna areas) | diodes beside every band input and every gate a band output drives; a stricter copy of the kit's antenna deck found no marker on the chip GDS of run 36, run once as a probe, not seen to fail on a bad input |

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
phase-monitor and dump-writer unit benches (and their failing spoiled cases), the band's and
the chip's `signoff run --only lock,design,bench,coverage,mutants`, the band flow
through detailed placement with its gate checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
the equivalence check of the placed band netlist against the RTL, the
floorplan and scan check, `signoff run --early` on the placed band, and
`signoff run --early` on the synthesized chip. `.ci/run` installs the
system packages and calls it. A clean checkout of the release commit
9d14284 passed it (6 of 6 steps) in 18 min 49 s with four threads and
four sign-off jobs and an empty HOME, beside other runs (release 1.0's,
5521326: 17 min 49 s).

## Building

`make` rebuilds every result from the committed files into `build/`.
`make signoff` builds release 1.0's layouts to GDS and checks them
against the release's digests (`eco-base-check`, with a wrong digest that
must fail), runs the ECO on them (`eco/eco.mk`), signs each ECO'd level
off whole with its own configuration, the band first, and then runs the
project's own checks, with their failing bad inputs, on the ECO'd
layouts. `make signoff ROUTED=base` runs release 1.0's sign-off and
checks instead; `ROUTED` also chooses the layouts that every single check
and `make handoff` read (default `eco`). Single steps: `<level>-place`,
`<level>-route`, `<level>-handoff` (1.0's GDS, DEF, netlist, SPEF, SDC
and, for the band, LEF and one Liberty view a corner), `cmc_chip-gds`
(seal ring and fill), `<level>-eco` (the ECO'd database),
`<level>-eco-handoff` (its views), `cmc_chip-eco-gds`,
`<level>-eco-signoff`, `cmc_chip-eco-extra-drc` (the kit's extra DRC
rules on the 1.1 chip, over an hour), `<level>-check`,
`<level>-eco-check-routed`, `<level>-eco-hold`, `scan-shift`,
`four-state`, `cmc_chip-flat-timing`, `cmc_chip-skew`, `cmc_chip-figures`
(the integration notes' figures), `cmc_chip-fill-timing` (flat timing
with the fill extracted), `cmc_band-view-check` and `hold-report`
(runs/hold_buffers.rst). `make handoff` gathers the hand-off views of
both levels, with a manifest, into `build/handoff/`. `THREADS=N` sets the
thread count of every step (default 8, the count the signed-off layouts
were built at; layouts repeat exactly only at a fixed count, and a step
stamped with another count is redone).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, review table, timing exceptions, integration notes, release notes |
| `rtl/` | hand-written Verilog, one module per file |
| `model/`, `tb/`, `tests/` | reference models, testbenches, unit benches and test inputs |
| `designs/`, `signoff/` | sign-off design descriptions, configurations, locked limits, pending list |
| `flow/` | constraints, flow settings and hooks of each level |
| `eco/` | release 1.1's ECO: its rounds, make steps and the digests of release 1.0 |
| `scripts/` | CI driver, floorplan check, scan trace, flat timing and skew scripts |
| `tools/` | tool command lines, synthesis script and tool notes |
| `runs/` | runs table, run records and layout pictures |
