.. ============================================================================
.. routing.rst: clock trees, routing and sign-off of both levels
.. ============================================================================

=================================================
Runs 7 to 21: clock trees, routing and sign-off
=================================================

The band was taken from its placed database through the clock tree,
routing, antenna repair, fill cells and GDS, and signed off whole. The
chip followed on the band's routed views: clock tree, routing, a repair on
the extracted wires, fill cells and the kit's seal ring. Timing below is
sign-off's, with extracted parasitics, 5% OCV and the specification's
uncertainty, unless a line says otherwise.

1 Band (run 7)
==============

Run 7 built the band at commit 41c4d05 with eight threads and signed it
off whole (``signoff run signoff/cmc_band.toml --record``). Every check
passed except the project's goal on logic cells, so the verdict was
SIGNOFF OPEN. The figures are listed in the following table.

=====================================  ===================================
Item                                   Run 7
=====================================  ===================================
Logic cells (sign-off count)           37,844 (goal 25,500, open)
Placed cells, cell area                47,734, 857,578 um2
Die                                    1,453.44 x 1,462.86 um
Utilization (cells and macros)         50.1% of the core
Setup, func, slow                      +0.523 ns
Hold, func, fast                       +0.085 ns
Setup, scan_shift, slow                +0.825 ns
Hold, scan_shift, fast                 +0.074 ns
core_clk insertion (mean, slow)        2.27 ns
adc_clk insertion (mean, slow)         1.94 ns
Clock skew (sign-off figure)           0.161 ns
Hold buffers                           329 cells, 0.46% of cell area
Power (workload, typical)              13.8 mW
Static IR drop                         0.036% (VDD), 0.035% (VSS)
Router violations, DRC, LVS            0, 0 markers, clean
Lines and branches covered             99.5%, 99.0%
Mutants caught                         29 of 30, control 20 of 20
=====================================  ===================================

The sign-off's report excerpts:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed   (862 KLayout rules)
   PASS  lvs          11 of 11 items passed (139437 instances, 47915 nets, 183 ports)
   OPEN  goals        1 of 2 items passed
           fail logic_cells: 37844 (at most 25500)
   SIGNOFF OPEN cmc_band (not signed off): 28 passed; open: goals

Density was not checked at the band, whose GDS is filled at the chip.
The mutant left alive (bit 25 of the dump writer's sample count) needs
2\ :sup:`25` samples, 0.82 s of sample clock, which no bench run reaches.

2 Chip (runs 8 to 12)
=====================

The chip's first routed run (run 8) routed clean but missed timing at the
slow corner. The next four runs each removed one cause, as the following
table shows.

=====  ======================================  ===============  ==============  =======================
Run    Change                                  Setup (ns)       Hold (ns)       Electrical
=====  ======================================  ===============  ==============  =======================
8      first routed chip                       -0.699           -0.101          15 output pads over
9      shift window 8 to 12 ns, pad pins       -7.933           +0.046          clean
10     scan inputs budgeted in shift only      -1.869           +0.084          18 pins over
11     repair on the routed wires              -0.070           +0.087          clean
12     tree of drive 4 and up, setup margin    +0.265           +0.080          clean
=====  ======================================  ===============  ==============  =======================

Run 8. Hold repair in ``scan_shift`` had put 3 ns of delay cells on
``spi_mosi``, because the scan inputs and ``spi_mosi`` were budgeted 2 ns
after the ``core_clk`` pad edge while the spine's registers see that edge
4 ns later. The delay cells sit on the functional path and cost it its
setup room.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.69851 ns, spi_mosi to u_spi_slave.mosi_shift[0]/D
       hold6521/X (sg13g2_dlygate4sd3_1) ... hold6550/X: five delay cells, 3.1 ns

Run 9 gave the tester's drive window in shift as 8 to 12 ns after the
``core_clk`` pad edge (section 11.2 of the specification), which needs no
hold delay, and listed the 15 output pads' board pins under
``[[timing.macro_pin]]``. The window applied in ``func`` too, where the
scan inputs miss the core period by 7.9 ns. Run 10 budgets them in
``scan_shift`` alone and bounds them by the crossing bound in ``func``.

Run 10 showed two more causes. Chain 9 ended on a falling-edge SPI output
register, which leaves the scan output half a cycle, and detailed routing
took some nets round the SRAM row, several times longer than their global
routes, beyond their slew and load limits.

.. code-block:: text

   fail output_setup/scan_shift/slow_1p08V_125C: -1.8689 ns, u_spi_slave.miso_shift[27]/Q to scan_out[9]
   fail slew/func/slow_1p08V_125C: 16 pins over; worst _14173_/C 3.025 ns (at most 2.507)

Run 11 bars falling-edge registers from a chain's end and repairs slew,
load and timing on the extracted wires after detailed routing
(``flow/scripts/route_eco.tcl``), routing again only the nets whose pins
changed. Setup was still 0.07 ns short: the session's own extraction read
the spine's long paths 0.14 ns better than sign-off, and its flow
constraints read them better again.

Run 12 raised the repair's setup margin to 0.5 ns and built the tree from
buffers and inverters of drive 4 and up. With weak inverters the builder
had made delay chains that came out 0.3 ns slower after routing than it
planned, so band 1's ``core_clk`` pin arrived 0.33 ns after the other
bands' and the chip-wide core skew read 1.014 ns. Run 12's figures are
listed in the following table.

=====================================  ===================================
Item                                   Run 12
=====================================  ===================================
Spine cells (placed), cell area        20,880, 361,849 um2
Die, core                              3,792.96 x 4,120.20 um, 3,067.20 x 3,394.44 um
Setup, func, slow                      +0.265 ns
Hold, func, fast                       +0.080 ns
Setup, scan_shift, slow                +1.642 ns
Hold, scan_shift, fast                 +0.111 ns
Router violations                      0
Hold buffers                           1,043 cells, 3.39% of cell area
=====================================  ===================================

3 Project checks on the routed chip (run 12)
============================================

The project's own scripts ran on run 12's netlists and parasitics with the
band's routed netlist and parasitics for each copy. Their figures are
listed in the following table.

=========================================  ==================  =========  ======
Check                                      Figure              Limit      Result
=========================================  ==================  =========  ======
Flat setup, func, slow                     +0.157 ns           0          pass
Flat hold, func, slow / fast               +0.163 / +0.029 ns  0          pass
Flat setup, scan_shift, slow               +1.599 ns           0          pass
Flat hold, scan_shift, slow / fast         +0.163 / +0.029 ns  0          pass
core_clk insertion, slow                   4.531 ns            6.0 ns     pass
core_clk insertion to lockup latches       5.259 ns (shift)    6.0 ns     pass
adcN_clk insertion, slow                   2.356 ns            6.0 ns     pass
core_clk skew, func and shift, slow        0.622 ns            0.7 ns     pass
core_clk skew, func and shift, fast        0.277 / 0.292 ns    0.7 ns     pass
adcN_clk skew, slow / fast                 0.182 / 0.115 ns    0.6 ns     pass
Hold buffers, chip / band                  3.39% / 0.46%       8%         pass
Scan shift, ten chains, spi_cs_n high      3,712 / 1,571 /     exact      pass
                                           1,568 cycles
Four-state, RTL and routed netlists        no unknown output   none       pass
=========================================  ==================  =========  ======

The skew is the spread of the nominal clock arrivals over every register,
SRAM and latch clock pin of the clock, in the spine and in all four bands.
Before run 12 it read 1.014 ns at the slow corner (spine 3.669 to 4.008 ns,
bands 4.006 to 4.683 ns), which is the figure that made the change. The
flat timing re-applies the band's own crossing bounds to each copy,
because the chip's constraints do not hold them. Chain 9 shifts in 1,568
cycles for its 1,571 registers and one lockup latch, because each of its
33 falling-edge registers passes its bit on in the same cycle.

4 Chip floorplan fix and the clock network in repair (runs 13 to 21)
====================================================================

The chip floorplan check, once it held the chip, found the north bands
22.68 um from the core edge against the 60 um ring channel: the macro
stage had sized the spine again after the scan swap had grown its cells.
Run 13 placed them from the floorplan's own core. The floorplan moved, and
the runs after it each tried one cause, as the following table shows.

=====  ==========================================  ==========  ===========  ==========  ================================
Run    Change                                      Setup (ns)  Hold (ns)    Skew (ns)   Other misses
=====  ==========================================  ==========  ===========  ==========  ================================
13     north ring channel 60 um                    +0.683      -0.036       0.641       clock slew 310 ps on 9 pins
14     repair holds the clock network              +0.263      -0.010       0.641       clock slew 365 ps on 10 pins
15     leaf clusters under 60 um                   +0.033      +0.080       0.723       one SRAM enable slew
16     clusters under 100 um, registers free       +0.057      -0.415       0.854       load on 6 repair buffers
17     registers held in place only                +0.145      -0.382       0.851       load on 4 repair buffers
18     long clock wires buffered                   -3.501      -1.231       2.990       tree latency 8 to 11 ns
19     leaf clusters split at 60 um                +0.154      -0.046       1.364       slew on 2 pins
20     leaf clusters split across the SRAM row     .           .            .           detailed route left 565 markers
21     run 14's settings again                     +0.263      -0.010       0.641       clock slew 365 ps on 10 pins
=====  ==========================================  ==========  ===========  ==========  ================================

Skew is the chip-wide core_clk figure of the skew script at the slow
corner. Run 14 showed that registers which the repair after routing moves
or sizes come out late: with them free (runs 16 and 17) 94 to 109
endpoints missed hold by up to 0.41 ns. A leaf cluster of run 13's tree
spans the spine's SRAM row and is routed round it, which gives its ten
registers a clock slew of 365 ps at the typical corner against 150 ps.
Smaller clusters or split leaves moved the SRAM and band clock pins and
broke the skew limit, and buffering long clock wires rebuilt the tree
far too late. Run 21 is therefore run 14 rebuilt, and it repeated run
14's figures exactly. Its two misses stand in signoff/pending: one hold
path of 0.010 ns at the fast corner, whose capture register is on that
leaf, and the leaf's clock slew.

The project checks on run 21 gave the same flat timing as run 12 within
20 ps (worst hold +0.025 ns at the fast corner), a core_clk skew of 0.641
ns, hold buffers of 3.89%, a clean floorplan check, and all ten chains
shifting. The four-state run on the routed netlists failed: scan_out[8]
now carries ``u_crossband_check.lane[3][10]``, which holds an unwritten
history word, unknown in 796 of 38,535 judged cycles, while its lane is
not valid. The alarm pins and ``spi_miso`` were never unknown.

5 Whole sign-off of the chip (run 22)
=====================================

Run 22 signed off run 21's chip whole (``signoff run
signoff/cmc_chip.toml --record``, configuration at commit cc3ae53), with
the band by its run of the same GDS. Its verdict was SIGNOFF FAIL. The
checks are listed in the following table, with the configuration changes
that followed and the partial runs that show them.

===========  ======  ======================================================================
Check        Run 22  After it
===========  ======  ======================================================================
structure    fail    lockup latches listed under ``[[allow]]``; passes (--only)
crossings    fail    SPI synchronizers, qualified data, resets and scan named; passes
                     (--only); the reset, scan and chip-select entries are taken on their
                     reasons and not verified
gatesim      fail    the band simulated by its routed netlist; 18 of 18 pass (--only)
slack        open    hold -0.010 ns on one path at the fast corner
clocks       open    clock slew 365 ps at the typical corner on 10 registers
lvs          fail    the same 4 items on the sealed GDS without fill (--only)
drc          fail    485 markers counted, see below
others       pass    lock, size, design, placement, antenna, bench, parasitics, grid,
                     electrical, equiv, corners, constrained, sdc, exceptions, coverage,
                     macros, routing, power, ir, rtl, mutants
===========  ======  ======================================================================

The gate-level runs of the chip bench failed from random starts with the
band simulated by its RTL. A band whose reset synchronizer's last stage
started at 0 saw no falling reset edge, so its clock-gated ``code_base``
registers (``rtl/band_regs.v``) kept their random start values, which the
level-sensitive clear pins of a netlist do reset. With the band's routed
netlist as its model every run passes.

Of the back end's 3,132 markers sign-off counts 485: the kit's seal ring
against the pad ring (Seal.l 199, Seal.b 25 on each of ten layers), the
pad ring's supply wiring (TV2.a 32, TM2.b 19, TM2.bR 3, TM1.b 1, V1.a 1)
and density below its minimum in global Activ (AFil.g, 35%) and in one or
two 800 um windows of Activ, Metal1 and Metal2. The rest lie inside black
boxes, among them the 956 Pad.fR markers of the kit's bond pads, which
sign-off notes and does not count. The chip's power with its four bands
is 72.5 mW on the workload at the typical corner, its static drop 0.50%,
and its coverage 99.6% of lines and 98.4% of branches. LVS fails alike with and
without fill: wires touch the Metal1 inside the north pad ring's filler
cells, the ``adc1_clk`` pad net and its tree root are opened and shorted at
the root buffer near the north core edge, VDD, VSS and IOVDD meet at one
antenna diode, and device layers lie over cells at the core's north edge.
These are the open work of the pad ring and fill.
