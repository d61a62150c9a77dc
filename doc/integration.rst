.. ============================================================================
.. integration.rst: placing the band partition in the chip
.. ============================================================================

=================================
Landfall-CMC integration notes
=================================

The band partition ``cmc_band`` is hardened once and placed four times in
``cmc_chip`` (``u_band0`` to ``u_band3``). It routes Metal1 to Metal5
inside its outline and presents its supplies as TopMetal1 straps. The
chip top places it as a macro from its abstract and timing views and
provides its clocks, resets, power and the registered partner of every
port. Sections cited are those of the Landfall-CMC specification unless
another document is named.

1 Views
=======

The views of the hardened band are built by make from the band's routed
database, and ``make handoff`` collects them with the chip's own in one
folder a level (``build/handoff/cmc_band``, ``build/handoff/cmc_chip``),
each with a manifest of sizes, digests, the checkout and the sign-off
run. None of them is committed. They are listed in the following table.

=======================  ================================================================
View                     Use at the chip
=======================  ================================================================
GDS                      merged into the chip's GDS for DRC and LVS; the chip's own GDS
                         is handed off sealed and filled
LEF abstract             outline, pins, supply pins and routing blockages for placement
                         and routing
Liberty, slow corner     timing model at 1.08 V and 125 C for setup and hold
Liberty, fast corner     timing model for hold
Liberty, typical corner  timing model for power and clock slew
gate-level netlist       gate-level simulation, equivalence and flat timing
SPEF                     parasitics for flat timing, at nominal RC (section 10.1)
SDC                      the source file of every mode, and one resolved file for each
                         of ``func`` and ``scan_shift``
=======================  ================================================================

Each timing view is written in a session of its own, from constraints
without driving cells on the inputs, which would otherwise count into
every arc. The exceptions and case analysis of both levels are listed in
Landfall-CMC timing exceptions. The band's outline, set at first
synthesis (see runs/), is 1,452.96 x 1,462.86 um in the abstract of
run 35. ``CHANNELS`` is the
module's own default and is read from ``BAND_INFO``, so the chip never
overrides it.

2 Pins
======

2.1 Signal pins
---------------

The pins lie on two edges of the band's R0 view, as in the following
table. The ports themselves are given in Landfall-CMC ports, registers
and formats, section 1.

=====================  =====================================================================
Edge                   Pins
=====================  =====================================================================
north                  ``adc_clk``, ``adc_i[1:0]``, ``adc_q[1:0]``, ``scan_in[1:0]``,
                       ``scan_out[1:0]``
south, east end        ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``epoch_strobe``,
                       ``epoch_number``, ``cfg_*``, ``res_*``, ``soft_reset``, ``held``
=====================  =====================================================================

In the chip the north edge of every band faces its own pads and the
south edge faces the spine, and the east ends of the four south edges
meet near the die centre.

2.2 Supply pins
---------------

``VDD`` and ``VSS`` are TopMetal1 straps across the whole band, joined
inside it to Metal5 straps and the Metal1 rails. The chip's TopMetal2
straps cross them and connect to every strap. The drop inside the band
is held to its share of the static IR-drop limit, and the chip must keep
the drop from the pads to these pins within the rest (section 10).

3 Placement
===========

The four instances are placed with the positions and orientations of
section 8.2. Each orientation keeps the band's north edge on its own pad
edge, and no other orientation is used. The placement of the routed chip
is given in the following table, with lower-left corners in die
coordinates (chip DEF of run 36).

========  ===========  ======================  ================================
Instance  Orientation  Lower-left (um)         ``core_clk`` pin (um)
========  ===========  ======================  ================================
u_band0   R0           422.88, 2,233.98        1,306.1, 2,234.3
u_band1   MY           1,915.68, 2,233.98      2,485.4, 2,234.3
u_band2   MX           422.88, 423.36          1,306.1, 1,885.9
u_band3   R180         1,915.68, 423.36        2,485.4, 1,885.9
========  ===========  ======================  ================================

The band's pins are all on Metal4 and sit at the outline's edge. The 9
sample and scan pins lie on the north edge between x = 614 and 1,017 um,
and the 172 core-side pins on the south edge between x = 799 and 1,423 um
(R0 view, pin centres in the abstract of run 35). The following rules hold at the chip.

- The plain channels between bands 0 and 1 and between bands 2 and 3 are
  at most 40 um wide (39.84 um as placed).
- A 60 um channel between the partitions and the core ring carries the
  ``core_clk`` trunk, reset and scan wiring. Soft blockages keep placed
  cells out of the ring channels and the plain channels.
- Standard-cell rows stop 10 um short of every partition and SRAM, which
  is the keep-out round each macro.
- The abstract blocks Metal1 to TopMetal1 over the whole band. Chip
  signals route around the partitions, through the channels and the spine,
  and only power crosses them, on TopMetal2.
- The spine between the north and south pairs is 347.76 um tall. Its
  interface registers sit in the strips beside the SRAM row, each facing
  the south-edge pins of its band.

The band's supply pins are its TopMetal1 straps (2.2 um wide on a
50.4 um pitch, 28 for ``VDD`` and 29 for ``VSS``), which sit on Metal5
straps (1.2 um on 75.6 um) and the Metal1 rails, and on Metal5 straps
over its SRAMs. The chip's TopMetal2 straps (10 um on 75.6 um) cross the
band and are joined to its TopMetal1 straps by a macro grid that adds
only the vias between the two layers.

4 Clocks and resets at the boundary
===================================

4.1 Clocks
----------

``core_clk`` enters each band at its south-edge pin near the die centre,
and the band's own tree runs on from there. The latency of that tree is
given by the band's Liberty view. The chip builds the spine's tree with
the same latency, so that registers on both sides of the boundary meet
within the core skew limit of section 9. The insertion gap must be closed
by the trees and not by hold buffers.

``adc_clk`` enters at the north edge and is driven from the band's
``adcN_clk`` pad alone. The band carries it to its own test clock
multiplexer near its centre, so the chip adds no multiplexer for the
sample clocks. In ``scan_shift`` the band's sample domain runs from the
band's ``core_clk`` pin.

4.2 Resets
----------

``rst_n`` is the raw pad reset. The chip must not synchronize it for the
band, because the band holds its own reset synchronizers in both
domains and bypasses them in ``scan_shift``. It is asserted
asynchronously with the minimum length of section 3.1.

``soft_reset`` comes from ``SOFT_RESET[b]`` through a spine register, and
``held`` goes back to a spine register. The chip uses ``held`` alone to
decide whether a band is addressed and whether it takes part in an
epoch, and answers every access to a held band itself (Landfall-CMC
ports, registers and formats, section 5.2). The band's clock-activity
hold needs nothing from the chip beyond this.

``test_mode`` is static in each mode. ``scan_en`` is driven through a
buffer tree of its own in each level.

5 Ports
=======

Every band port is registered beside its pin, and the chip must register
every partner in the spine. A boundary path then holds one flip-flop,
pin buffering and wire on each side, and it is timed flat across the
hierarchy (section 11.4). The rules for each interface are given in the
following table.

==================  ===========================================================================
Interface           Rule at the chip
==================  ===========================================================================
``epoch_``          one-cycle strobe with its number, from ``epoch_timer`` to all four bands,
                    spaced by ``EPOCH_PERIOD`` (section 1.3)
``cfg_``            one access at a time, with the handshake of Landfall-CMC ports, registers
                    and formats, section 1.1, and never to a held band
``res_``            every result is taken, because the port has no ready. All four bands can
                    deliver in the same cycle, one result every 8 cycles each
``soft_reset``      registered level from ``SOFT_RESET[b]``
``held``            registered in the spine, read by ``chip_regs`` and ``clock_removal``
==================  ===========================================================================

6 Scan
======

Each band holds two chains, from ``scan_in[1:0]`` to ``scan_out[1:0]``,
ordered and closed inside the band with their lockup latches. The chip
connects band b's pins to the pads ``scan_in[2b+1:2b]`` and
``scan_out[2b+1:2b]`` on that band's edge, with no flip-flop between pad
and pin, so no chain crosses a level. In ``scan_shift`` the chip drives
``core_clk`` at 40 ns, holds ``test_mode`` and ``scan_en`` at 1 and
asserts no reset but ``rst_n``. The chain lengths are figure M13 of
section 11.

7 What the chip provides
========================

The chip provides the following to each band instance.

===========================  ================================================================
Item                         Requirement
===========================  ================================================================
position and orientation     section 8.2, channels as in section 3 above
``core_clk``                 spine tree balanced to the band's latency, skew within section 9
``adc_clk``                  its own pad, nothing else on the net
``rst_n``                    raw from its pad, not synchronized
``test_mode``, ``scan_en``   static level and own buffer tree
port partners                a register in the spine for every port
``cfg_`` accesses            none while ``held`` is 1
results                      accepted at full rate from all four bands at once
power                        TopMetal2 straps joined to every TopMetal1 supply strap, drop
                             within the chip's share of the IR-drop limit
scan                         pads on the band's own edge, no flip-flop between pad and pin
===========================  ================================================================

8 Clocks, budgets and test mode at the boundary
===============================================

8.1 Clock arrival
-----------------

``core_clk`` reaches the four band pins from the trunk that runs up the
plain channel between bands 2 and 3 to the die centre. The arrival at
each band pin, the insertion to the registers of every level and the
chip-wide skew are figures M1 to M4 of section 11, in both modes. The
chip's tree is balanced so that the band's own tree, which starts at the
pin, lands its registers among the spine's. ``adc_clk`` reaches each band
pin a few hundred picoseconds after its pad (M2), and the band's tree
runs on from there to its test multiplexer.

8.2 Port budgets
----------------

The band's constraints keep 2.5 ns of each core period inside the band
for one register, a pin buffer and wire. The rest, 5.019 ns, is the input
delay and output delay that the band's views assume, counted from the
mean clock arrival at the band's registers, with 0.1 ns (input) and
0.0 ns (output) as the hold side. The sample inputs keep 11.5 ns (max)
and 1.0 ns (min) after the band's sample clock, which is tighter on both
sides than the chip's pad budget of 11.0 and 2.0 ns. What the spine gives the boundary paths, timed
flat across the hierarchy, is figure M5.

The timing views are written from the band's routed netlist with its
SPEF, one corner a session. They agree with the band's layout within
0.006 ns at the slow corner and 0.004 ns at the fast corner on 18 port
paths (M6), against a tolerance of 0.025 ns. Boundary timing of the
release is judged by the flat timing of both netlists, and the view
check (``make cmc_band-view-check``) must pass again whenever the views
are written anew.

8.3 Test mode
-------------

For scan shift the chip holds ``test_mode`` and ``scan_en`` at 1, runs
``core_clk`` at 40 ns, holds the sample clocks, the sample inputs and
``spi_sck`` low and ``spi_cs_n`` high, and asserts no reset but
``rst_n``. The tester's drive and strobe windows are given in the
specification, section 11.2. Each band's two chains run between its
``scan_in`` and ``scan_out`` pins on its north edge, and the chain
lengths are figure M13.

9 Reset sequence
================

The minimum length of every reset is given in the specification, section
3.3. At power-up ``rst_n`` is held low for at least 100 ns with
``core_clk`` and the sample clocks running, and is released. The reset
synchronizers of each domain release their registers two clock edges
later, and ``held`` of each band falls once both of its domains are out
of reset (specification, section 3.1). The
SPI frame logic is armed once ``spi_cs_n`` has been seen high after the
release, so the first frame starts with a falling ``spi_cs_n``. A soft
reset of one band lasts from the SPI write that sets it to the write that
clears it, at least one write frame. The assertion of ``rst_n`` reaches
every clear pin within its 15 ns bound (M11).

10 Pads
=======

10.1 SPI and alarm timing
-------------------------

The SPI and alarm pads are timed against the budgets of the
specification, section 11.2. ``spi_miso`` is valid at its pad well
within the 12 ns after the falling ``spi_sck`` edge, ``spi_mosi`` keeps
setup room beyond its 16 ns input delay, and the alarm pins reach their
pads within the two core cycles that they are given. The figures are M10.

10.2 Parasitics
---------------

The flow platform holds one extraction rules file, so the SPEF of each
level is extracted once, at nominal RC. Sign-off scales its capacitance
by 1.12 for the slow corner and by 0.88 for the fast one. Flat timing and
the figures of section 11 that say "flat" use the nominal SPEF.

11 Known risks and measured figures
===================================

11.1 Risks
----------

The specification's known risks are listed in the following table with
the figure that covers each.

=========================================  ======  ===========================================================
Risk                                       Figure  State
=========================================  ======  ===========================================================
northeast band farthest from the clock     M1,     its pin is 4,215 um from the ``core_clk`` pad, the farthest
pad                                        M14     of the four, yet its pin arrival is within 35 ps of the
                                                   others' and its registers land among the spine's
insertion gap on band-to-spine paths       M3,     every band's registers arrive within the spine's spread
                                           M5      (core skew 0.419 ns); boundary paths pass flat at both
                                                   corners, the least by +0.226 ns of hold
insertion gap on scan paths between        M3,     no chain crosses a level; in shift the band's lockup
levels                                     M13     latches take the late falling edge at 5.22 ns, within 6.0 ns
setup taken by fast-corner hold repair     M9      the worst slow-corner setup path through a hold buffer keeps
                                                   +0.511 ns, of which its one buffer takes 0.386 ns
SRAM pin hold at both corners              M7      every SRAM input meets hold at both corners, the band's
                                                   dump data pins by the least (+0.033 ns fast)
the dump buffer's sample-side write        M8      write port on ``adc_clk`` meets hold at the fast corner by
                                                   +0.033 ns on its data pins, and has over 21 ns of setup
history read to alarm flag, at most 6      M12     held by RTL assertions in every bench run
cycles
=========================================  ======  ===========================================================

11.2 Figures
------------

Every measured figure of these notes is given once, in the following
table, with the run that it was measured on. Run numbers refer to
runs/README.rst. Runs 35 and 36 are the band and chip of the release's
``make signoff`` at commit 5521326, whose routed databases are byte for
byte those of run 30. "Flat" is the project's flat timing of both routed
netlists with their nominal SPEF (``make cmc_chip-flat-timing``),
"figures" its figure script (``make cmc_chip-figures``), "skew" the
insertion and skew script (``make cmc_chip-skew``), and "sign-off" the
sign-off command's report. Times are in ns at the slow corner unless the
fast corner is named, and the four bands give the same value unless they
are listed.

====  ===================================================  ===========================================================  ======================
No.   Item                                                 Figure                                                       Source
====  ===================================================  ===========================================================  ======================
M1    ``core_clk`` arrival at the band pins (max, min)     slow: u_band0 1.824 / 1.425, u_band1 1.823 / 1.428,          figures, run 36,
                                                           u_band2 1.826 / 1.428, u_band3 1.858 / 1.457; fast:          both modes alike
                                                           0.884, 0.878, 0.877, 0.893 (max)
M2    ``adc_clk`` arrival at the band pins                 slow 0.283 to 0.284 (u_band3 0.252), fast 0.127 (u_band3     figures, run 36
                                                           0.111); held low in ``scan_shift``
M3    ``core_clk`` register arrival and skew               slow: spine 4.091 to 4.385, bands 3.966 to 4.297             skew, run 36
                                                           (u_band1 3.966 to 4.250), skew 0.419 in both modes,
                                                           largest insertion 4.604, 5.223 to the lockup latches in
                                                           shift; fast: skew 0.221 in both modes
M4    sample clock insertion and skew                      slow 2.368, skew 0.186; fast 1.039, skew 0.101               skew, run 36
M5    boundary paths, worst over the four bands            setup slow +2.459 (into u_band0), +1.668 (out of u_band0);   flat, run 36
                                                           hold fast +0.226 (into u_band1), +0.293 (out of u_band3)
M6    band views against the routed netlist, 18 port       0.0060 (slow) and 0.0040 (fast), against 0.025; a fast       view check, run 35
      paths                                                view read at the slow corner fails by 2.187
M7    SRAM inputs, worst pin                               hold slow: band dump data +0.113, band history data          figures, run 36
                                                           +0.153, spine history A data +0.271, history B mask
                                                           +0.254, log data +0.380; hold fast: band dump +0.033,
                                                           band history +0.077, history A +0.121, history B +0.112,
                                                           log +0.149; setup slow at least +4.016 (history A mask)
M8    dump buffer write port (``adc_clk``)                 setup slow +21.646; hold fast +0.033 (data), +0.090          figures, run 36
                                                           (address), +0.268 (enable)
M9    hold buffers and their slow-corner cost              chip 1,429 cells, 4.50%, 220 needed at slow; band 270        hold-buffer report,
                                                           cells, 0.41%, 162 needed at slow; worst slow setup through   figures, run 36
                                                           a hold buffer +0.511, of which the buffer takes 0.386
M10   SPI and alarm pads                                   ``spi_miso`` valid 7.901 after the falling edge, slack       figures, run 36
                                                           +3.499 (earliest 2.878 at fast); ``spi_mosi`` setup
                                                           +2.975; ``spi_cs_n`` recovery +14.786, removal +0.535
                                                           (fast); ``alarm`` at its pad 12.552 after the clock edge,
                                                           slack +2.286, and no earlier than 3.877 (fast)
M11   ``rst_n`` to every clear pin (32,868 pins)           assertion 10.582, release 10.248 (slack +4.444), bound 15    figures, run 36
M12   history read to alarm flag                           history A 6 cycles (``rtl/crossband_check.v``, the read      chip bench, run 36
                                                           reaches ``flag_load`` in cycle 6, asserted there), history
                                                           B 4 cycles (``rtl/clock_removal.v``); no assertion fails
M13   scan chain lengths                                   bands 3,715 cycles each, spine 1,571 and 1,571 cycles        scan shift simulation,
                                                           (33 falling-edge registers at the head of chain 9), every    run 36
                                                           chain shifting exactly its register count
M14   clock pad to band pin distance (Manhattan, um)       ``core_clk``: u_band0 3,036, u_band1 4,215, u_band2 2,687,   figures, run 36
                                                           u_band3 3,866; each ``adcN_clk``: 447, 366, 447, 367
M15   sign-off slack of the chip                           setup func +0.052 (slow), hold func +0.127 (fast)            sign-off, runs 36
                                                                                                                        and 38
M16   fill coupling, fill held at ground                   setup slow func +0.003 to -0.092 (loop solver ``y[23]`` in   fill timing, run 36,
                                                           every band copy), hold fast +0.019 to +0.034; wire           section 12
                                                           capacitance +7.0% (chip), +14.9% (each band)
====  ===================================================  ===========================================================  ======================

The rule of the constraints on ``rst_n`` bounds its release, because the
timer checks a clear pin only where it lets go. The assertion is measured
separately by the figure script, with a measuring-only maximum delay on
the falling edge to every clear pin.

12 What was not run
===================

The chip's DRC runs the kit's main rules and density but not its extra
rules, which take over an hour on this die and which a release of over
10,000 cells also leaves out. The band's DRC ran without density, because
the band's GDS is filled only at the chip.

Sign-off's antenna check cannot see a net that crosses a band's edge,
because the band's abstract carries no antenna areas. The chip's flow
puts a protection diode beside every band input and beside every gate
that a band output drives. The chip GDS of run 36 was checked once with
a stricter copy of the kit's antenna deck, written at run time, which
counts a diode only where it sits on the net itself, and no marker was
found. That run was not repeated on a bad input.

No SPEF of the hand-off holds the fill, because both levels are
extracted before the chip's fill is drawn. Its effect was measured by an
extraction with the fill in the database (``make cmc_chip-fill-timing``,
``scripts/fill_extract.py`` and ``scripts/fill_spef.tcl``). The metal
fill squares of the filled chip GDS (datatype 22, Metal1 to TopMetal2)
are loaded into copies of the routed databases as shapes of the grounded
``VSS`` net: 2,816,730 rectangles into the chip, and into each band copy
the squares over it (and up to 5 um beyond its edge), moved into the
band's own coordinates by the copy's orientation. The router's extractor
then runs with the platform's rules, and its plain extraction is first
checked to equal the hand-off SPEF byte for byte. A single square placed
under a Metal3 wire raised that net by 0.094 fF, against about 0.08 fF
from the rules' tables, and a square beside a wire raised it by 0.077
fF. Holding the fill at ground gives the most capacitance that it can
add, so the figures below bound floating fill from above for setup.

The fill raises the total wire capacitance by 7.0% in the chip (402.5 to
430.8 pF) and by 14.9% in each band copy (330.9 to about 380.3 pF). The
worst slack of the chip timed flat, before and after, is given in the
following table, in ns.

==========  ==========  =================  =================
Corner      Mode        Setup              Hold
==========  ==========  =================  =================
slow        func        +0.003 to -0.092   +0.113 to +0.177
slow        scan_shift  +1.502 to +1.285   +0.138 to +0.177
fast        func        +3.042 to +3.047   +0.033 to +0.034
fast        scan_shift  +6.986 to +6.902   +0.019 to +0.034
==========  ==========  =================  =================

With the fill held at ground, setup at the slow corner in ``func`` is
missed by up to 0.092 ns on the loop solver's ``y[23]`` in every band
copy (u_band0 -0.092, u_band1 -0.091, u_band2 -0.090, u_band3 -0.088
ns, total -0.361 ns). The 37 data nets of that path grow from 95.7 to
105.1 fF (+9.8%) and its data delay by 0.095 ns, while the launch and
capture clocks grow by 0.274 and 0.247 ns and nearly cancel. In
``scan_shift`` the ``spi_miso`` pad net loses 0.217 ns and keeps +1.285
ns. Hold improves at every corner. The insertion of ``core_clk`` grows
from 4.604 to 4.817 ns at the slow corner and its skew falls from 0.419
to 0.381 ns. The check is kept as it fails, as a listed miss.

Two points bound the miss. Floating fill adds less capacitance than
grounded fill, so the true figure lies between +0.003 and -0.092 ns. And
the flat timing runs on the flow's nominal SPEF and reads this path's
data delay 0.30 ns longer than the band's sign-off does (6.43 ns from
the launch register's output to the capture pin, against 6.13 ns in
run 35, where the band alone keeps +0.363 ns). The cause of that
difference was not isolated. The
front-end fill (Activ and GatPoly) is left out, because the extraction
rules hold no front-end layers, and chip wires near a band edge still
never see band wires, as in the plain extraction. No fill-aware SPEF is
handed off.

13 Release 1.1
==============

Release 1.1 is a timing ECO on the routed layouts of release 1.0; the
integrator's view changes as follows (Landfall-CMC release 1.1 notes).

- Cell timing. Every timing reading of 1.1, sign-off included, uses the
  kit's own standard-cell Liberty (revision 0.1.4 of the files under
  ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``). Release 1.0's
  sign-off read the layout flow platform's copies (revision 0.1.3), which
  are up to 0.38 ns faster on the loop solver's paths. That difference,
  not the flat timing, was the 0.30 ns of data delay left unexplained in
  section 12. An integrator should time the chip with the kit's files.
- Views. The band's LEF, Liberty views, netlist, SPEF and GDS are written
  again from the ECO'd band; ports, pin shapes and order, the outline and
  the clock tree are those of 1.0 (sign-off's ``[frozen]`` check), so the
  figures of sections 1 to 10 stand.
- Fill. Timed flat with the fill held at ground, the 1.1 chip keeps
  +0.137 ns of setup at the slow corner in ``func`` (+0.270 ns without
  fill) and +1.286 ns in ``scan_shift``; hold is at least +0.034 ns at
  the fast corner with fill. The fill-aware check passes at both corners
  and in both modes.
- The figures of section 11 are from the 1.0 layout. ``make
  cmc_chip-figures`` wrote them again on the 1.1 layouts in the release
  run of 1.1; its output is committed as runs/integration_figures_1_1.txt.

14 Release 1.2
==============

Release 1.2 adds latched alarm pins (Landfall-CMC ports, registers and
formats, section 6.1) and spare cells in both levels (Landfall-CMC
specification, section 8.4). The integrator's view changes as follows
(Landfall-CMC release 1.2 notes).

- Registers. ``CONTROL[1]`` is ``alarm_latch`` (reset 0), and ``ALARM``
  is ro/w1c. While ``alarm_latch`` is 0 the pins, ``ALARM`` and the log
  behave as in release 1.1. Software that wrote 1 to the reserved
  ``CONTROL[1]`` of release 1.1 turns latching on.
- Band views. The band's LEF is unchanged from 1.1 but for its dates, and
  its ports, pin shapes and order, outline, clock tree, logic and the
  place of every 1.1 cell are those of 1.1 (sign-off's ``[frozen]``
  check). Its 90 spare flip-flops have their clock pins tied low, so a
  timing view reports no arc through them.
- Scan. Chain 9 holds 1,576 flip-flops (1,571 in 1.1); the other nine
  chains are unchanged (3,715 in each band chain, 1,571 in chain 8). The
  longest chain, and so the shift time, is unchanged. Spare flip-flops are
  on no chain.
- Cells. The band holds 855 spare cells (1.44% of its cell area) and the
  spine 456 (1.75%), in clusters near the register files, the alarm logic
  and the loop engine. A metal-only change can take them into use.
- The figures of section 11 are from the 1.0 layout; ``make
  cmc_chip-figures`` writes them on the 1.2 layouts, and the release run
  of 1.2 committed its output as runs/integration_figures_1_2.txt.

15 Release 1.3
==============

Release 1.3 adds the alarm-pin mask (``ALARM_MASK`` at 0x0D) and the
metal revision in ``CHIP_ID[7:0]`` (Landfall-CMC ports, registers and
formats, sections 5.3 and 6.2) as a metal-only change of the chip: every
base layer of the 1.2 chip stays as released (Landfall-CMC release 1.3
notes).

- Registers. ``ALARM_MASK`` (0x0D, rw, reset 0 by ``rst_n`` only): a 1 in
  bit i holds alarm pin i at 0 from the next epoch update on. ``ALARM``
  still reads the unmasked state. ``CHIP_ID`` reads 0x434D4313; releases
  1.0 to 1.2 read 0x434D4301. With the mask at 0 the ports behave as in
  release 1.2.
- Band. The band is that of release 1.2, byte for byte: its views, LEF and
  GDS are unchanged.
- Chip layout. No cell is added, removed, moved or resized; the change
  uses 58 of the spine's spare gates, 8 spare flip-flops and 17 further
  spare buffers and inverters. The changed masks are Via1 to Via4, Metal2
  to Metal5, TopVia1 and TopMetal1, filled again; the other masks and the
  seal ring are those of 1.2.
- Scan. The eight new registers join chain 9, which holds 1,584
  flip-flops (1,576 in 1.2); the other nine chains are unchanged (3,715 in
  each band chain, 1,571 in chain 8). The longest chain, and so the shift
  time, is unchanged.
- The figures of section 11 are from the 1.0 layout; ``make
  cmc_chip-figures`` writes them on the 1.3 layout, and the release run of
  1.3 committed its output as runs/integration_figures_1_3.txt.

16 Release 2.0, the 143.22 MHz grade
====================================

Release 2.0 runs ``core_clk`` at 6.982 ns (143.22 MHz) with the function
of release 1.3, cycle for cycle. Both levels are laid out again from
synthesis, with the kit's cell and pad Liberty at every stage, so every
view of the band is new and a chip of the grade must be built from the
grade's views alone (``make handoff`` writes them into
``build/rel20/handoff/``). Views of release 1.x must not be mixed with
them. The figures below come from ``make cmc_chip-figures``,
``make cmc_chip-skew``, ``make cmc_chip-flat-timing`` and
``make cmc_band-view-check`` in the grade's ``make signoff`` (runs 64 and
65, runs/make_signoff_2_0.txt, runs/integration_figures_2_0.txt).

- Outline and floorplan. The band's outline (1,452.96 x 1,462.86 um), its
  pins and supply pins, the four orientations, the 40 um channels, the
  pads and the macro places are those of release 1.x.
- Port budgets. The band still keeps 2.5 ns of each core period, so the
  input and output delays that its views assume are 4.482 ns (5.019 ns in
  1.x), counted from the mean clock arrival at the band's registers. The
  constraints are ``flow/grade_2_0/cmc_band.sdc`` and
  ``flow/grade_2_0/cmc_chip.sdc``, which take every one-period bound from
  ``flow/grade_2_0/clocks.sdc``; the hand-off folder carries that file
  beside the constraints.
- Views. The band's slow and fast views agree with its routed layout
  within 0.016 ns and 0.013 ns on the view check's port paths.
- Clock arrival at the band pins (slow corner): 1.58 to 2.12 ns for
  ``core_clk``. Insertion from the pads at the slow corner: ``core_clk``
  4.87 ns (5.56 ns to the lockup latches in shift), sample clocks 2.58 ns,
  ``spi_sck`` 1.47 ns, all within 6.0 ns.
- Skew. ``core_clk`` chip-wide is 0.820 ns at the slow corner and 0.312 ns
  at the fast corner: the spine's registers arrive at 3.82 to 4.30 ns and
  the bands' at 4.35 to 4.64 ns. The slow figure is over the 0.7 ns of the
  specification, and the grade lists it as open. Each sample clock's skew
  is 0.141 ns (slow), and ``spi_sck``'s 0.104 ns.
- Flat timing of the chip and its four bands: worst setup +0.195 ns (slow,
  ``func``), worst hold +0.079 ns (fast, ``func``); with the metal fill
  extracted, +0.074 ns and +0.077 ns.
- Scan. The chains are stitched anew: 3,715 flip-flops in each band chain,
  1,577 in chain 8 and 1,578 in chain 9 (1.3: 1,571 and 1,584). The
  longest chain, and so the shift time, is unchanged. The tester's
  patterns are those of the grade's netlists.
- Spares. The band carries 42 clusters (798 cells, 1.35% of its cell area
  after the tree), the spine 25 (475 cells, 1.92%), three to a tile beside
  the register file and the alarm registers (runs/grade_2_0.rst, section 3).
- Software. ``EPOCH_PERIOD`` must be written with 143,220 before
  ``CONTROL[0]`` is set, since its reset value gives 0.929 ms epochs at the
  grade's clock. ``CHIP_ID`` reads 0x434D4313 as in release 1.3, so the
  grade is told apart by the part's marking and the board's clock, not by
  a register (specification, section 14.3.7).

17 Release 2.1, the band's carrier phase
========================================

Release 2.1 keeps the grade of release 2.0 and changes the band's
carrier-phase measurement (specification, sections 4.1 and 14.4). Both
levels are laid out again from synthesis, so every view of the band is
new, and a chip must be built from release 2.1's views alone (``make
handoff`` writes them into ``build/rel20/handoff/``). The band's outline,
pins, supply pins and port budgets are those of release 2.0. The figures
below come from the release's ``make signoff`` (runs 68 and 69,
runs/make_signoff_2_1.txt, runs/integration_figures_2_1.txt).

- Software. ``CHIP_ID`` reads 0x434D4321. ``IF_WORD`` may be 0 or take
  any value with channel words on either side of it. A write to
  ``IF_WORD`` reaches the channels' turns at one NCO load and the nominal
  carrier at the next stream header, so the second differences of the
  epoch that the write falls in, and of the two after it, carry the
  change; software that changes ``IF_WORD`` while tracking should clear
  ``CONTROL[0]`` around it as for the ``EPOCH_PERIOD`` write
  (specification, section 14.3.2). The dither lowers the mean coherent
  gain by 2.6%, so a ``LOCK_THRESHOLD`` set at the edge of a signal's
  envelope may need 2.6% less.
- Scan. Both band chains start on a ``core_clk`` register: chain 2b holds
  3,733 ``core_clk`` flip-flops, and chain 2b + 1 the other 203, the 3,531
  of the sample branch between two lockup latches and one ``core_clk``
  register at its end (3,734 in all). The chip's chains 8 and 9 are
  stitched anew. The tester's patterns are those of release 2.1's
  netlists.
- Clock arrival at the band pins (slow corner): 1.46 to 1.92 ns for
  ``core_clk``. Insertion from the pads at the slow corner: ``core_clk``
  4.69 ns (5.44 ns to the lockup latches in shift), sample clocks 2.68 ns,
  ``spi_sck`` 1.12 ns, all within 6.0 ns.
- Skew. ``core_clk`` chip-wide is 0.537 ns at the slow corner and 0.163 ns
  at the fast corner, within the 0.7 ns of the specification (2.0: 0.820
  ns at slow); the spine's registers arrive from 3.93 ns and the bands'
  up to 4.47 ns. Each sample clock's skew is 0.145 ns (slow).
- Flat timing of the chip and its four bands: worst setup +0.334 ns (slow,
  ``func``), worst hold +0.083 ns (fast); with the metal fill extracted,
  +0.185 ns and +0.064 ns.
- Electrical. Every net of the chip meets its load limit, so the spine
  register that drove 323 fF in release 2.0 no longer stands open.
