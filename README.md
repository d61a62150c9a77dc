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

![Routed chip](runs/cmc_chip_routed.png)

Release 1.0 is commit 5521326 (tag `v1.0`). From a clean checkout of
that commit with an empty build folder, `make signoff` built both levels
to GDS and gave SIGNOFF PASS on the band (run 35) and then on the chip
(run 36), and every project check after them passed. Both levels then
gave SIGNOFF PASS again with `--release` (band run 37, chip run 38), and
the chip's hand-off GDS, rebuilt with a repeatable fill, in run 39.
Only SIGNOFF PASS counts as signed off. One project check fails and is
listed as a miss: timed flat with the chip's metal fill extracted and
held at ground, slow-corner setup is missed by up to 0.092 ns inside each
band's loop solver (section below). The release notes are in
[doc/release_notes.rst](doc/release_notes.rst), the runs are listed in
[runs/README.rst](runs/README.rst), and the closure of the first pass's
misses is recorded in [runs/closure.rst](runs/closure.rst). The RTL was
frozen at commit 5007722 and changed once after it, for a failing check
and a probe (section below).

## Targets and measured results

The following table compares the specification's targets with the
measured figures. Timing is sign-off's, on extracted parasitics with 5%
OCV, at the slow corner (1.08 V, 125 C) for setup and the worst corner for
hold. Run numbers refer to [runs/README.rst](runs/README.rst). Runs 35
and 36 are the release's `make signoff` (recorded), runs 37 and 38 its
`--release` runs on the same databases, which are byte for byte those of
run 30.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func, band | 7.519 ns, slack >= 0 | setup +0.363 ns, hold +0.030 ns | runs 35 and 37, 5521326 |
| Core clock, func, chip | 7.519 ns, slack >= 0 | setup +0.052 ns, hold +0.127 ns | runs 36 and 38, 5521326 |
| Core clock, scan_shift | 40 ns | band setup +0.831 ns, hold +0.093 ns; chip setup +1.606 ns, hold +0.127 ns | runs 35 to 38, 5521326 |
| Flat timing across the hierarchy | slack >= 0, both modes, slow and fast | worst setup +0.003 ns (slow func), worst hold +0.019 ns (fast scan_shift) | run 36, 5521326 |
| Insertion delay from each clock pad | at most 6.0 ns | core_clk 4.60 ns (5.22 ns to the lockup latches in shift), sample clocks 2.37 ns (3.17 ns to their lockup latches), spi_sck 2.61 ns | run 36, 5521326 |
| Skew, core_clk chip-wide, both modes | at most 0.7 ns | 0.419 ns in both modes (slow), 0.221 ns (fast) | run 36, 5521326 |
| Skew, each sample clock | at most 0.6 ns | 0.186 ns (slow), 0.101 ns (fast) | run 36, 5521326 |
| Clock-pin slew, typical | at most 150 ps | band 60 ps, chip 60 ps | runs 35 to 38, 5521326 |
| Hold buffers | under 8% of cell area | band 0.41%, chip 4.50%, at both corners and modes | run 36, 5521326 |
| Band size | 17,000 cells estimated, 38,000 planned at 6 channels | 37,716 logic cells (39,742 after synthesis) | runs 35 and 37, 5521326 |
| Spine size | 13,000 cells | 14,875 logic cells (15,910 after synthesis) | runs 36 and 38, 5521326 |
| Channels per band | 8 planned, 6 to 10 accepted | 6, nearest the estimate | run 1, ddf0ece |
| Channel result spacing | at most 8 core cycles | 8 | band bench, runs 35 and 37 |
| Partition utilization | 52% | outline sized at 52%; 49.8% after routing | runs 35 and 37, 5521326 |
| Band outline, chip die | at most 2,126,200 and 15,627,800 um2 | 2,125,477 and 15,623,798 um2 | runs 35 to 38, 5521326 |
| Plain channel between bands | at most 40 um | 39.84 um | run 36, 5521326 |
| Band orientation | R0, MY, MX, R180 | R0, MY, MX, R180 | run 36, 5521326 |
| Static IR drop | 1.0% band, 2.0% top | band 0.037%, chip 0.49% | runs 35 to 38, 5521326 |
| DRC, LVS | clean | band clean; chip DRC 0 markers (the kit's extra rules not run, above 10,000 cells), LVS clean (101,919 instances) | runs 35 to 38, 5521326 |
| Coverage, lines and branches | at least 90% | band 99.5% / 99.0%, chip 99.6% / 98.4% | runs 35 to 38, 5521326 |
| Mutants caught | sign-off's bars | band 29 of 30 (control 20 of 20), chip 90% (control 95%) | runs 35 to 38, 5521326 |
| Power (typical, workload) | none | band 13.7 mW, chip 72.0 mW with the bands | runs 35 to 38, 5521326 |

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

Nothing stands in [signoff/pending](signoff/pending), and nothing is open
at either level of the sign-off. Open outside it: the kit's extra DRC
rules were not run on the chip (over an hour on one core, and a release
of over 10,000 cells leaves them out), and the weaknesses listed
below.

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
| Flat timing across the hierarchy leaves +0.003 ns of setup at the slow corner on a band-internal path (`u_band3/u_loop` solver), where the band's sign-off reads +0.363 ns: the flat run reads that path's data delay 0.30 ns longer (6.43 against 6.13 ns) and its clocks 0.05 ns worse | passes; the cause of the data-delay difference was not isolated, and no margin is left for the fill |
| The chip's routed netlist is not proved equal to its RTL by the project's equivalence check (pad cells of the dropped scan outputs have no partner) | sign-off's own equivalence and RTL checks cover it |
| With the chip's metal fill extracted and held at ground, flat timing misses setup at the slow corner in `func` by 0.092 ns on the loop solver's `y[23]` in every band copy (+0.003 ns without fill); hold improves | listed miss: `make cmc_chip-fill-timing` fails and stays in `make signoff`. Floating fill adds less, so the true figure lies between +0.003 and -0.092 ns; the flat timing's data delay on that path is also 0.30 ns longer than the band sign-off's (integration notes, section 12) |
| The hold-buffer report's own timing sessions read the band's worst hold at -0.029 ns (slow func) and -0.133 ns (slow scan_shift) on nominal parasitics, where sign-off reads +0.171 and +0.143 ns | the worst path there is an input port (``cfg_wdata[27]`` into its pin register, slow func), whose register's clock arrives 0.46 ns after the mean arrival that the port budget counts from; why sign-off's port paths read higher is not explained. Flat timing, which puts the spine's real register in place of the budget, gives the band's input paths +0.226 ns at the fast corner (integration notes, M5). The report's slack column is for information, and sign-off's figure is the one that counts |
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
system packages and calls it. A clean checkout of the release commit 5521326
passed it (6 of 6 steps) in 17 min 49 s with four threads and four
sign-off jobs, beside other runs.

## Building

`make` rebuilds every result from the committed files into `build/`.
`make signoff` builds both levels to GDS, signs each off whole, the band
first, and then runs the project's own checks with their failing bad
inputs. Single steps: `<level>-place`, `<level>-route`, `<level>-handoff`
(GDS, DEF, netlist, SPEF, SDC and, for the band, LEF and one Liberty view
a corner), `cmc_chip-gds` (seal ring and fill), `<level>-check`,
`<level>-check-routed`, `<level>-hold`, `scan-shift`, `four-state`,
`cmc_chip-flat-timing`, `cmc_chip-skew`, `cmc_chip-figures` (the
integration notes' figures), `cmc_chip-fill-timing` (flat timing with the
fill extracted; fails, a listed miss), `cmc_band-view-check` and
`hold-report` (runs/hold_buffers.rst). `make signoff` now ends with one
failed step, `cmc_chip-fill-timing`; the release's run was made before
that step was added. `make handoff` gathers the hand-off
views of both levels, with a manifest, into `build/handoff/`.
`THREADS=N` sets the thread count of every step (default 8, the count the
signed-off layouts were built at; layouts repeat exactly only at a fixed
count).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, review table, timing exceptions, integration notes, release notes |
| `rtl/` | hand-written Verilog, one module per file |
| `model/`, `tb/`, `tests/` | reference models, testbenches, unit benches and test inputs |
| `designs/`, `signoff/` | sign-off design descriptions, configurations, locked limits, pending list |
| `flow/` | constraints, flow settings and hooks of each level |
| `scripts/` | CI driver, floorplan check, scan trace, flat timing and skew scripts |
| `tools/` | tool command lines, synthesis script and tool notes |
| `runs/` | runs table, run records and layout pictures |
