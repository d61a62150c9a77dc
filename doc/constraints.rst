.. ============================================================================
.. constraints.rst: timing exceptions and case analysis by level and mode
.. ============================================================================

================================
Landfall-CMC timing exceptions
================================

Each level has one constraint file for every mode, and the mode is chosen
by a variable. Sign-off sets ``SIGNOFF_MODE`` to ``func`` or
``scan_shift``. The layout flow sets nothing and runs in ``flow``, and the
band's timing views are written in ``view`` (``CMC_SDC_MODE``). The
hand-off carries each sign-off mode as its own resolved file
(``<level>_func.sdc``, ``<level>_scan_shift.sdc``) beside the source file,
whose comments hold the reasons given below. Clocks, uncertainty, derates
and port budgets follow the specification's sections 2 and 11 and are not
repeated here. No level has a clock group, a ``set_min_delay`` or a
disabled timing arc.

1 Band partition
================

The exceptions and case analysis of ``flow/cmc_band/cmc_band.sdc`` are
listed in the following table. A mode column marks where the line applies
(F ``func``, S ``scan_shift``, L ``flow``, V ``view``).

===  =========================================  ========  ==========================================  ==============================================
No.  Command                                    Modes     Matches                                     Reason
===  =========================================  ========  ==========================================  ==============================================
B1   ``set_case_analysis 0 test_mode``          F L V     the test clock multiplexer and clock gate   ``test_mode`` is static, so the sample tree
                                                          test enables                                carries ``adc_clk`` outside shift
B2   ``set_case_analysis 1 test_mode``          S         as B1                                       every flip-flop runs from ``core_clk``
B3   ``set_case_analysis 0 scan_en``            F         every scan multiplexer                      held in the sign-off modes; left free in the
                                                                                                      flow so that shift paths get hold repair
B4   ``set_case_analysis 1 scan_en``            S         every scan multiplexer                      as B3
B5   ``set_max_delay <period>                   all       ``rst_n`` to every clear pin                asserted asynchronously and released by the
     -ignore_clock_latency -from rst_n``                  (7.519 ns, 40 ns in S)                      reset synchronizers, so its arrival is bounded
                                                                                                      rather than timed against a clock
B6   ``set_false_path -hold -from rst_n``       all       as B5                                       hold is covered by the synchronizers' release
B7   ``set_max_delay 7.519 -ignore_clock_       F L V     ``core_clk`` to ``adc_clk``                 synchronizers, held data qualified by a
     latency``                                                                                        synchronized toggle, code configuration
                                                                                                      written while its channel is disabled; one
                                                                                                      core period bounds the skew between bits
B8   ``set_max_delay 7.519 -from scan_in[*]     F L V     ``scan_in`` to the SCD pins of sample       the band's own port budget already holds the
     -to adc_clk``                                        flip-flops                                  reference register's latency
B9   ``set_max_delay 7.519 -ignore_clock_       F L V     ``adc_clk`` to ``core_clk`` (bank_ready,    as B7
     latency``                                            clock-activity toggle, bank contents)
B10  ``set_false_path -hold``                   F L V     ``core_clk`` to ``adc_clk``                 the synchronizers' first stages take the
                                                                                                      crossing's hold risk
B11  ``set_false_path -hold``                   F L V     ``adc_clk`` to ``core_clk``                 as B10
===  =========================================  ========  ==========================================  ==============================================

B8 bounds a path that exists only in shift, since ``scan_en`` at 0 passes
every functional input. No exception of the band lies inside one clock,
so none needs a proof beyond its reason.

2 Chip top
==========

The exceptions and case analysis of ``flow/cmc_chip/cmc_chip.sdc`` are
listed in the following table, with the same mode letters.

===  =========================================  ========  ==========================================  ==============================================
No.  Command                                    Modes     Matches                                     Reason
===  =========================================  ========  ==========================================  ==============================================
C1   ``set_case_analysis 0`` on ``adc0_clk``    S         the four sample clock pads and the SPI      the test program holds them low in shift,
     to ``adc3_clk`` and ``spi_sck``                      clock pad                                   where the test multiplexers pass ``core_clk``
C2   ``set_case_analysis 0 test_mode``          F L       every test multiplexer and test enable      static test select, 1 in shift only
C3   ``set_case_analysis 1 test_mode``          S         as C2                                       as C2
C4   ``set_case_analysis 0 scan_en``            F         every scan multiplexer                      held in the sign-off modes, free in the flow
                                                                                                      so that shift paths get hold repair
C5   ``set_case_analysis 1 scan_en``            S         every scan multiplexer                      as C4
C6   ``set_case_analysis 0`` on                 S         the 16 sample input pads                    held low by the test program; the band's view
     ``adc*_i[*]``, ``adc*_q[*]``                                                                     checks them only against its stopped
                                                                                                      ``adc_clk``
C7   ``set_case_analysis 1 spi_cs_n``           S         the frame logic's reset gating              held high by the test program, as in the scan
                                                                                                      shift simulation; a redundant term of the
                                                                                                      gating survives synthesis
C8   ``set_multicycle_path 2 -setup             F L       ``u_alarm_log`` alarm registers to          see below
     -to alarm[*]``                                       ``alarm[3:0]``
C9   ``set_multicycle_path 1 -hold              F L       as C8                                       keeps hold at the launch edge
     -to alarm[*]``
C10  ``set_max_delay 7.519 -ignore_clock_       F L       ``scan_in[9:0]`` to the first register of   ``scan_en`` is 0, so no register takes
     latency -from scan_in[*]``                           each chain                                  ``scan_in``; the band's view keeps its scan
                                                                                                      arcs, which are bounded like a crossing
C11  ``set_false_path -to scan_out[*]``         F L       last register of each chain to              the 40 ns shift budget means nothing at the
                                                          ``scan_out[9:0]``                           core period; timed in ``scan_shift``
C12  ``set_max_delay 15.0 -ignore_clock_        all       ``rst_n`` pad to every clear pin            the shortest ``rst_n`` pulse is 100 ns and its
     latency -from rst_n``                                                                            assertion must reach every clear pin well
                                                                                                      within it
C13  ``set_false_path -hold -from rst_n``       all       as C12                                      hold is covered by the synchronizers' release
C14  ``set_max_delay 7.519 -ignore_clock_       F L       ``spi_sck`` to ``core_clk`` (frame toggle,  synchronizers and qualified registers; one
     latency``                                            held command and data, chip-select arming)  core period bounds the skew between bits
C15  ``set_max_delay 7.519 -ignore_clock_       F L       ``core_clk`` to ``spi_sck`` (read-data      as C14
     latency``                                            toggle, held read data)
C16  ``set_false_path -hold``                   F L       ``spi_sck`` to ``core_clk``                 the synchronizers' first stages take the hold
                                                                                                      risk
C17  ``set_false_path -hold``                   F L       ``core_clk`` to ``spi_sck``                 as C16
===  =========================================  ========  ==========================================  ==============================================

C8 and C9 are the only exception inside one clock at either level. The
alarm register loads once per epoch, and an epoch is 2,048 cycles at
least (Landfall-CMC ports, registers and formats, section 5.3). The chip
testbench asserts this at the pins: its monitor of ``alarm`` in
``tb/cmc_chip_tb.sv`` fails whenever the pins change twice within 1,024
core cycles while the outputs are judged, in every run of the chip bench.
Two cycles are therefore safe by a wide margin. The output pad takes
about 4.5 ns into the board load at the slow corner, which is why one
cycle is not enough.

3 Flow-only constraints
=======================

The chip's layout flow adds two constraints after the clock tree is built
(``flow/cmc_chip/flow_constraints.tcl``). They are not part of any
sign-off mode and are not handed off. They are listed in the following
table.

===  =========================================  ========  ==========================================  ==============================================
No.  Command                                    Modes     Matches                                     Reason
===  =========================================  ========  ==========================================  ==============================================
L1   ``set_false_path -from scan_en``           L only    ``scan_en`` to about 3,100 scan enables     held still in both sign-off modes and free in
                                                                                                      the flow only to expose shift paths; its own
                                                                                                      paths have no budget and asked for 1.8 ns of
                                                                                                      hold delay on each
L2   ``set_max_delay <period> -ignore_clock_    L only    ``scan_in[9:0]`` to the first register of   the flow would otherwise time it against the
     latency -from scan_in[*]``                           each chain (the period of ``core_clk``,     late tree
                                                          7.519 ns)
===  =========================================  ========  ==========================================  ==============================================

The hold repair for shift (``flow/cmc_chip/shift_hold.tcl``) reads the
chip's own constraints in ``scan_shift`` and adds nothing of its own.

4 The 143.22 MHz grade
======================

The grade of revision 2.0 (Landfall-CMC specification, section 14.3) has
constraint files of its own in ``flow/grade_2_0/``. ``clocks.sdc`` holds
the four periods, and ``cmc_band.sdc`` and ``cmc_chip.sdc`` read it and
take every bound of one core period from it. Their exceptions and case
analysis are otherwise those of sections 1 and 2, with the same modes,
matches and reasons. The lines whose bound is one core period are listed
with both values in the following table.

===  ==========================================  ========  ==========  ============  ==========================================
No.  Matches                                     Modes     1.3 (ns)    2.0 (ns)      Set in the grade by
===  ==========================================  ========  ==========  ============  ==========================================
B5   ``rst_n`` to every clear pin                all       7.519, 40   6.982, 40     ``flow/grade_2_0/cmc_band.sdc``
                                                           in S        in S
B7   ``core_clk`` to ``adc_clk``                 F L V     7.519       6.982         ``flow/grade_2_0/cmc_band.sdc``
B8   ``scan_in`` to the SCD pins of sample       F L V     7.519       none from     ``flow/grade_2_0/cmc_band.sdc``
     flip-flops                                                        release 2.1
B9   ``adc_clk`` to ``core_clk``                 F L V     7.519       6.982         ``flow/grade_2_0/cmc_band.sdc``
C10  ``scan_in[9:0]`` to the first register of   F L       7.519       6.982         ``flow/grade_2_0/cmc_chip.sdc``
     each chain
C14  ``spi_sck`` to ``core_clk``                 F L       7.519       6.982         ``flow/grade_2_0/cmc_chip.sdc``
C15  ``core_clk`` to ``spi_sck``                 F L       7.519       6.982         ``flow/grade_2_0/cmc_chip.sdc``
L2   ``scan_in[9:0]`` to the first register of   L only    7.519       6.982         ``flow/cmc_chip/flow_constraints.tcl``,
     each chain                                                                      shared with release 1.3
===  ==========================================  ========  ==========  ============  ==========================================

From release 2.1 both band chains start on a ``core_clk`` register
(Landfall-CMC specification, section 12), so no scan input reaches the
sample domain and the grade's band file has no B8, which would match no
path.

Two other figures follow the period. The alarm pins' two cycles of C8
give 13.964 ns in place of 15.038 ns, and the band's port delays of
section 1 leave 2.5 ns inside the band and give the spine 4.482 ns in
place of 5.019 ns. The flat timing takes its copies of B7 and B9 from the
period of ``core_clk`` that the chip's file sets, so it follows the
grade. L2 is the one bound of the grade that neither file sets. The flow
file that holds it is shared with release 1.3 and reads the period of
``core_clk`` from the constraints that the flow has loaded, which in the
grade's chip flow are ``flow/grade_2_0/cmc_chip.sdc``, so L2 equals C10
in both grades.

5 Open points
=============

The comments of both constraint files agree with the tables above. The
points that the comments cannot settle are listed below.

- The flat timing of the chip (``scripts/flat_design.tcl``) applies B7,
  B9, B10 and B11 again to every band copy, because the chip's file does
  not hold the band's crossings. These four lines are therefore a third
  place where the band's crossing bounds are written, and a change to the
  band's file must be repeated there.
- The band's timing views are written in ``view``, which is ``func``
  without driving cells and with ``scan_en`` free. The view writer leaves
  out every exception with ``-to`` (B7 to B9), so in release 1.3 the
  view's arc from ``scan_in`` into the sample domain is timed without B8.
  That is tighter than the band's own file, and the chip bounds the same
  arc again by C10. From release 2.1 the arc ends on a ``core_clk``
  register.
