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

![Placed chip, run 6](runs/cmc_chip_placed.png)

The design is at its trial netlist: both levels are written at full size,
tested, constrained and placed on the designed floorplan. Clock trees,
routing, GDS and the whole sign-off follow. **It is not signed off.**

## Targets and measured results

The following table compares the specification's targets with the
figures measured so far. Timing is the slow corner (1.08 V, 125 C) with
5% OCV, estimated at placement with ideal clocks. Run numbers refer to
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func | 7.519 ns, slack >= 0 | band +0.18 ns, chip +0.29 ns (placed) | runs 5 and 6, b33dabe |
| Core clock, scan_shift | 40 ns | band +0.67 ns, chip +3.46 ns (placed) | runs 5 and 6, b33dabe |
| Band size | 17,000 cells | 39,823 cells at 6 channels (miss, listed) | run 5, b33dabe |
| Spine size | 13,000 cells | 15,637 cells | run 6, b33dabe |
| Channels per band | 8 planned, 6 to 10 accepted | 6, nearest 17,000 cells | run 1, ddf0ece |
| Channel result spacing | at most 8 core cycles | 8 | band bench workload, 5a4d73b |
| Partition utilization | 52% | outline sized at 52% after a 15% tree and repair allowance | run 5, b33dabe |
| Plain channel between bands | at most 40 um | 39.84 um | run 6, b33dabe |
| Band orientation | R0, MY, MX, R180 | R0, MY, MX, R180 | run 6, b33dabe |
| Insertion delay, skew | 6.0 ns, 0.7 / 0.6 ns | not measured (no clock tree yet) | |
| Hold buffers | under 8% of cell area | not measured (no clock tree yet) | |
| Static IR drop | 1.0% band, 2.0% top | not measured (no routing yet) | |
| DRC, LVS | clean | not run (no GDS yet) | |

## What is closed and what is open

Closed at this stage: the specification, interface and review table
([doc/](doc/)); the RTL of every unit of both levels with its SRAM, clock
gate, clock mux and synchronizer wrappers; both testbenches from the
specification (seven band runs, nine chip runs, all passing in Verilator
and in the simulator) with their reference models; constraints by level
and mode; the flow through detailed placement with the project's
floorplan, pin, macro, power-grid and scan hooks; CI.

Open items stand in [signoff/pending](signoff/pending) with their figures:
the band's size against the specification, the stages after placement at
both levels, and the chip's mutation score. The locked planned sizes
(34,000 and 26,000 cells) are twice the specification's 17,000 and 13,000;
project goals in the sign-off configurations hold the specification's
figures, and pending rows say so.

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
the chip's `signoff run --only lock,design,bench`, the band flow through
detailed placement with its gate checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
the equivalence check of the placed band netlist against the RTL, the
floorplan and scan check, `signoff run --early` on the placed band, and
`signoff run --early` on the synthesized chip. `.ci/run` installs the
system packages and calls it.

## Building

`make` rebuilds every result from the committed files into `build/`:
`make cmc_band-place cmc_band-timing cmc_band-views` for the band,
`make cmc_chip-place cmc_chip-timing` for the chip, and `<level>-picture`,
`<level>-check` and `<level>-early` for pictures, the floorplan check and
the early sign-off. `THREADS=N` sets the thread count of every step.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, ports and registers, review table, integration notes |
| `rtl/` | hand-written Verilog, one module per file |
| `model/`, `tb/`, `tests/` | reference models, testbenches, unit benches and test inputs |
| `designs/`, `signoff/` | sign-off design descriptions, configurations, locked limits, pending list |
| `flow/` | constraints, flow settings and hooks of each level |
| `scripts/` | CI driver and the floorplan check |
| `tools/` | tool command lines, synthesis script and tool notes |
| `runs/` | runs table, run records and layout pictures |
