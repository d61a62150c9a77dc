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

Both levels are routed to GDS and run through the whole sign-off. The
band's sign-off is OPEN on one item, its cell count against the
specification. The chip's is FAIL (run 22): timing, power, IR, equivalence, coverage and mutants pass, one hold path of 0.010 ns and one leaf's clock slew are open, and DRC and LVS fail on the pad ring, the seal ring and the fill density. **Neither level is signed
off** (only SIGNOFF PASS counts). The RTL is frozen at commit 5007722
(section below).

## Targets and measured results

The following table compares the specification's targets with the
measured figures. Timing is sign-off's, on extracted parasitics with 5%
OCV, at the slow corner (1.08 V, 125 C) for setup and the worst corner for
hold. Run numbers refer to [runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func, band | 7.519 ns, slack >= 0 | setup +0.523 ns, hold +0.074 ns | run 7, 41c4d05 |
| Core clock, func, chip | 7.519 ns, slack >= 0 | setup +0.263 ns, hold -0.010 ns on one path (open, listed) | run 21/22, 33639ef |
| Core clock, scan_shift | 40 ns | band +0.825 ns, chip +1.64 ns | runs 7 and 21/22 |
| Flat timing across the hierarchy | slack >= 0, both modes, slow and fast | worst setup +0.157 ns, worst hold +0.025 ns | run 21/22, 33639ef |
| Insertion delay from each clock pad | at most 6.0 ns | core_clk 4.49 ns (5.20 ns to the lockup latches in shift), sample clocks 2.36 ns (3.12 ns to their lockup latches), spi_sck 2.26 ns | run 21/22, 33639ef |
| Skew, core_clk chip-wide, both modes | at most 0.7 ns | 0.641 ns in both modes (slow), 0.29 ns (fast) | run 21/22, 33639ef |
| Skew, each sample clock | at most 0.6 ns | 0.182 ns (slow), 0.115 ns (fast) | run 21/22, 33639ef |
| Hold buffers | under 8% of cell area | band 0.46%, chip 3.89% | runs 7 and 21/22 |
| Band size | 17,000 cells | 37,844 logic cells at 6 channels (miss, listed) | run 7, 41c4d05 |
| Spine size | 13,000 cells | 15,594 cells after synthesis | run 21/22, 33639ef |
| Channels per band | 8 planned, 6 to 10 accepted | 6, nearest 17,000 cells | run 1, ddf0ece |
| Channel result spacing | at most 8 core cycles | 8 | band bench, run 7 |
| Partition utilization | 52% | outline sized at 52%; 50.1% after routing | run 7, 41c4d05 |
| Plain channel between bands | at most 40 um | 39.84 um | run 21/22, 33639ef |
| Band orientation | R0, MY, MX, R180 | R0, MY, MX, R180 | run 21/22, 33639ef |
| Static IR drop | 1.0% band, 2.0% top | band 0.036%, chip 0.50% | runs 7 and 21/22 |
| DRC, LVS | clean | band clean, chip DRC 485 markers (seal ring, pad ring supply wiring, fill density), LVS 4 items fail, all listed | runs 7 and 21/22 |
| Coverage, lines and branches | at least 90% | band 99.5% / 99.0%, chip 99.6% / 98.4% | runs 7 and 21/22 |
| Power (typical, workload) | none | band 13.8 mW, chip 72.5 mW with the bands | runs 7 and 21/22 |

## RTL freeze

The RTL is frozen at commit 5007722, the last commit that changed `rtl/`.
At the freeze the band's outline at 52% utilization is 1,453.44 x
1,462.86 um (2.126 mm2) and the chip's die is 3,792.96 x 4,120.20 um
(15.63 mm2). After the freeze an RTL change needs a reason from a report,
a review or a failing test.

## What is closed and what is open

Closed: the specification, interface and review table ([doc/](doc/));
the RTL of every unit of both levels; both testbenches from the
specification, with their reference models; constraints by level and
mode; the flow from synthesis to GDS at both levels, with scan, clock
trees, routing, repair on the routed wires, fill cells, the seal ring and
the hand-off views; the project's own checks (scan shift simulation,
four-state simulation, flat timing, insertion and skew, hold-buffer
share, floorplan and scan check, routed equivalence of the band), each
seen to fail on a bad input; CI.

Open items stand in [signoff/pending](signoff/pending) with their
figures. The locked planned sizes (34,000 and 26,000 cells) are twice the
specification's 17,000 and 13,000; project goals in the sign-off
configurations hold the specification's figures, and pending rows say so.
Weaknesses found by probes and reasoning are listed in the following
table.

| Weakness | State |
|---|---|
| A loop-engine update that lands while a channel is starting writes the word registers directly, so the restarted channel can take a torn start word until the loop's own load a few samples later | open; the specification does not define the case, and no bench run reaches it |
| The band's dump-writer sample count above bit 24 is tested by no bench (2^25 samples) | open; mutant survivor of the band |
| Four chip mutants survive: two registers whose missing reset no output can show, an idle history read, and the enable hold that only the band bench can reach | listed in runs/routing.rst |
| The four-state RTL run does not see unknowns that reach branch conditions; the routed-netlist run does | the netlist run is the one that counts |
| Chain 9 mixes 33 falling-edge registers with rising-edge ones; it shifts in 1,568 cycles for 1,571 registers and one lockup latch | tester count taken from the scan shift simulation |
| The chip's routed netlist is not proved equal to its RTL by the project's equivalence check (pad cells of the dropped scan outputs have no partner); sign-off's own equivalence and RTL checks cover it | open |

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
phase-monitor unit bench (and its failing spoiled case), the band's and
the chip's `signoff run --only lock,design,bench,mutants`, the band flow
through detailed placement with its gate checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
the equivalence check of the placed band netlist against the RTL, the
floorplan and scan check, `signoff run --early` on the placed band, and
`signoff run --early` on the synthesized chip. `.ci/run` installs the
system packages and calls it. A clean checkout passed it in 13 min 47 s.

## Building

`make` rebuilds every result from the committed files into `build/`.
`make signoff` builds both levels to GDS, signs each off whole, the band
first, and then runs the project's own checks with their failing bad
inputs. Single steps: `<level>-place`, `<level>-route`, `<level>-handoff`
(GDS, DEF, netlist, SPEF, SDC and, for the band, LEF and one Liberty view
a corner), `cmc_chip-gds` (seal ring and fill), `<level>-check`,
`<level>-check-routed`, `<level>-hold`, `scan-shift`, `four-state`,
`cmc_chip-flat-timing` and `cmc_chip-skew`. `THREADS=N` sets the thread
count of every step.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, review table, integration notes |
| `rtl/` | hand-written Verilog, one module per file |
| `model/`, `tb/`, `tests/` | reference models, testbenches, unit benches and test inputs |
| `designs/`, `signoff/` | sign-off design descriptions, configurations, locked limits, pending list |
| `flow/` | constraints, flow settings and hooks of each level |
| `scripts/` | CI driver, floorplan check, scan trace, flat timing and skew scripts |
| `tools/` | tool command lines, synthesis script and tool notes |
| `runs/` | runs table, run records and layout pictures |
