.. ============================================================================
.. design_review.rst: faults found in the plan, and their fixes
.. ============================================================================

===========================
Landfall-CMC design review
===========================

The plan of Landfall-CMC was reviewed before design work began, and a
second review of the plan followed. Each review worked concrete cases
through the plan (area and pin counts, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards)
and kept only faults that a failing case could show. Every fault below
was fixed in the plan, and the fix stands in the Landfall-CMC
specification. Sections cited are those of that specification unless
another document is named.

The last column names the bench run, assertion or project script that
covers each case. It says where the case is tested, not that the test
has passed. Results are kept in runs/.

1 First review
==============

The first review found the cases in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The SPI frame logic was released by a synchronizer clocked by
       ``spi_sck``. SCK runs only inside frames, so the first two rising
       edges of the first frame after ``rst_n`` only clocked the
       synchronizer. Two command bits were lost and the frame was
       misdecoded.
     - The frame logic is reset asynchronously and released by the
       falling ``spi_cs_n``, and the release is timed as recovery against
       ``spi_sck`` (section 3.1, refined by S5).
     - Chip run ``spi_frames`` (write and read in the first frame after
       ``rst_n`` and after a frame cut short). Recovery check of the
       sign-off timing.
   * - R2
     - serious
     - A stopped sample clock asserted no reset. The spine waited out its
       timeout every epoch and divided by a zero channel count. On restart
       an odd number of pending epoch toggles latched the band 0.4 ms off
       the epoch grid, with stale history behind it.
     - A clock-activity detector in each band holds the band in reset
       while its sample clock is absent and reports it as ``held``. A band
       with no valid channel takes no part in the clock term (sections 3.1
       and 5.2).
     - Chip run ``clock_stop``. Band run ``resets`` (stopped ``adc_clk``).
   * - R3
     - serious
     - An 8-bit binary epoch number addressed the 25-slot histories by
       epoch modulo 25. Because 256 is not a multiple of 25, epoch 256
       reused slot 0 after six epochs and gave a false second difference
       every 256 ms.
     - The epoch number counts modulo 250 (section 1.3).
     - Band run ``wrap`` (more than 300 epochs).
   * - R4
     - serious
     - A band held in soft reset could not answer a configuration access,
       because its port registers were in reset. The access never
       completed and the SPI read returned stale data. The spine also
       treated the band as active about four cycles before it left reset.
     - ``chip_regs`` answers an access to a held band itself with an
       error, and uses ``held``, formed from the band's synchronized
       resets, for addressing and evaluation (section 3.2, and
       Landfall-CMC ports, registers and formats, section 5.2).
     - Chip run ``held_access``.
   * - R5
     - serious
     - ``spi_cs_n`` high also reset the SPI frame flip-flops in
       ``scan_shift``, so the spine chain through them shifted out a
       constant 0.
     - In ``scan_shift`` only ``rst_n`` resets anything. The soft,
       clock-activity and ``spi_cs_n`` resets are gated off by
       ``test_mode`` (sections 3.1 and 12).
     - Scan shift simulation through every chain, with ``spi_cs_n`` held
       high.
   * - R6
     - serious
     - The epoch latch lands on the first sample edge after a
       synchronizer, so it wanders by one sample between epochs. Phases
       taken relative to the nominal rates by epoch index stepped
       code-minus-carrier by 0.025 chip (7.3 m at L1) at each slip and put
       about 0.1 cycle of jitter into the second difference.
     - The band latches a free-running sample count with the phases, and
       the nominal phases are formed from the latched count (sections 4.3
       and 4.5).
     - Band run ``slip``.
   * - R7
     - serious
     - The histories have no reset. The first epochs after a reset read
       unwritten words, which fed the clock term, raised false alarms and
       drove X onto ``alarm[3:0]``.
     - A history depth for each channel, saturating at 25, travels with
       every result, and a value is used only once the depth covers the
       epochs that it reads (sections 4.5 and 5.1).
     - Band runs ``resets`` and ``restart``. Chip run ``after_reset``.
       Four-state simulation.
   * - R8
     - serious
     - A mean clock term spread one satellite's jump over its band. A
       0.8-cycle jump among 8 channels moved the other seven by 0.1 cycle
       and flagged them all at a sub-cycle threshold.
     - The clock term is the median of the band's valid second
       differences (section 5.2).
     - Chip run ``median``.
   * - R9
     - serious
     - The code-minus-carrier change needed two reads of single-port
       history B per slot, which the six-cycle path from history read to
       alarm flag could not hold.
     - The change is read and tested as each band result arrives, in the
       collect step, so each history is read once per slot on its way to
       a flag (sections 5.1 and 5.4).
     - RTL assertion that each history read reaches its flag within 6
       core cycles, exercised by the chip bench. Flat timing.
   * - R10
     - serious
     - With the test clock multiplexer at the partition's outer edge, the
       ``core_clk`` path to the sample-domain flip-flops in
       ``scan_shift`` was about 0.5 ns longer than to the core-domain
       ones. Chip-wide core skew in that mode exceeded 0.7 ns.
     - The multiplexer sits at the root of the sample tree near the
       partition's centre, with its ``core_clk`` branch length-matched
       (sections 2.2 and 9).
     - Skew script on the routed chip in ``func`` and ``scan_shift``.
   * - R11
     - minor
     - The plan gave 0.85 ns of SRAM input hold, but data and mask pins
       need 1.06 ns at the slow corner, which takes two delay cells per
       written data pin.
     - Figures corrected, and masks tied to write every bit where whole
       words are written (sections 6 and 11.4).
     - Hold-buffer area report per level at both corners.

2 Second review
===============

The second review found the cases in the following table. Each fix was
taken into the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - The 32-bit sample count wraps every 105 s. Nominal phases formed as
       word times count jumped at the wrap and raised false
       code-minus-carrier alarms on every channel.
     - The nominal phases accumulate the word times the count step
       modulo 2\ :sup:`32` (section 4.5).
     - Unit testbench of the phase monitor across the count wrap
       (tests/unit/phase_monitor_wrap_tb.sv), because the wrap takes 105 s
       of samples.
   * - S2
     - serious
     - With one or two valid channels the median removed or misplaced a
       jump.
     - Below three valid lanes a band takes the clock term of the
       lowest-numbered band with at least three. With none, the phase test
       is unavailable and a type 3 record is raised. An even count takes
       the mean of the two middle values, rounded toward minus infinity
       (section 5.2).
     - Chip run ``median``.
   * - S3
     - serious
     - Raising ``spi_cs_n`` cleared the frame toggle and the held command
       and data before the core had taken them. The write was lost, and a
       second request was created.
     - ``spi_cs_n`` resets only the bit counter and shift state. The
       toggles and the held command and data are reset by ``rst_n`` alone
       (section 3.1).
     - Chip run ``spi_frames``.
   * - S4
     - serious
     - The code-minus-carrier test started at depth N and read a stale
       slot.
     - The test starts at depth N + 1, with N limited to 1 to 24
       (section 5.1, and Landfall-CMC ports, registers and formats,
       section 5.3).
     - Chip run ``cmc_depth``.
   * - S5
     - serious
     - Releasing ``rst_n`` during an SPI frame started the decoder in
       mid-frame, and the rest of the frame could write a register.
     - The frame logic is armed only after ``spi_cs_n`` has been seen high
       after ``rst_n`` (section 3.1).
     - Chip run ``spi_frames`` (``rst_n`` released at every bit of a
       frame).

3 Review of revision 1.2
========================

Revision 1.2 adds latched alarm pins. Its specification and plan were reviewed
by working each case of the outcome table (Landfall-CMC ports, registers
and formats, section 6.1) through the documents alone, cycle by cycle,
against the reset rules, the SPI timing and the register rules. The
review found the cases in the following table, and each fix stands in
the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - ambiguity
     - The update cycle and the decode cycle of a write were not tied to
       anything at a port, so a bench at the pads could not place a clear
       at an exact offset from the update.
     - U is defined by ``pins_update`` and the clock gate's edge, and the
       cases at exact cycles are verified at the ports of ``chip_regs``
       and ``alarm_log`` (Landfall-CMC ports, registers and formats,
       section 6.1).
     - Unit testbench ``alarm_latch_tb``; chip run ``alarm_latch``
       through the pins.
   * - L2
     - ambiguity
     - U + 1 was read as the time at the pads, which the output budget of
       two core cycles does not give.
     - U + 1 refers to the alarm registers; the pads follow within the
       output budget of the chip constraints.
     - Sign-off timing of ``alarm*``; chip run ``alarm_latch``.
   * - L3
     - ambiguity
     - A read of ``ALARM`` decoded in the update cycle had no outcome.
     - A read returns the value held in its decode cycle, so a read in U
       returns the pins before the update.
     - Unit testbench alarm_latch_tb checks every read against its cycle-
       level reference; since release 1.3 the chip run ``cases_1_2``
       reads ``ALARM`` decoded in U - 1, U and U + 1 (4, 4, 0).
   * - L4
     - ambiguity
     - The rows for a clear and for ``alarm_latch`` written in U said
       that a set pin is held, which contradicts the rule when an earlier
       clear of that pin is pending.
     - Both rows now hold a pin only when no earlier clear of it is
       pending.
     - Unit testbench ``alarm_latch_tb`` (clear before U and again in U).
   * - L5
     - error
     - The statement that the chip behaves as in revision 1.1 with
       ``alarm_latch`` at 0 was untrue between a 1 to 0 write and the
       next update, when latched pins still hold.
     - The statement holds after ``rst_n`` and from the first update made
       with ``alarm_latch`` at 0 (section 14).
     - Chip run ``alarm_latch``; the pin check of every chip run.
   * - L6
     - ambiguity
     - The 0 to 1 row spoke of a clear written since, which left a clear
       pending across 1 to 0 to 1 undecided.
     - Only an update ends a pending clear, and writes of ``alarm_latch``
       neither make nor end one.
     - Unit testbench ``alarm_latch_tb``.
   * - L7
     - ambiguity
     - Setting ``alarm_latch`` rewrites ``CONTROL[0]``, and the
       evaluation depth was said to restart when ``CONTROL[0]`` is set.
     - The depth restarts only when ``CONTROL[0]`` changes from 0 to 1
       (section 5.1), which the 1.1 RTL already does.
     - Not tested by a run of its own: the chip run alarm_latch writes
       CONTROL with the evaluation running but does not check the depth.
   * - L8
     - ambiguity
     - ``CONTROL[0]`` cleared near the update had no outcome for that
       update or for pending clears.
     - A write decoded in U - 1 or U leaves the update at U; one decoded
       in U - 2 or earlier stops the evaluation before it, and the pins
       and pending clears hold.
     - Chip run ``cases_1_2`` (release 1.3): ``CONTROL[0]`` cleared by
       writes decoded from U - 3 to U + 1 with a pin held and its clear
       pending; the update at U is made from U - 1 on. The decode offsets
       are placed relative to the measured clear switch, not absolutely
       (the unit benches place them absolutely).
   * - L9
     - ambiguity
     - The soft-reset row did not say what happens to the epoch whose
       results from band b are cut off.
     - That epoch ends by timeout and sets pin 3, which is then held; the
       clock-activity hold acts the same.
     - Chip run alarm_latch (soft reset during a held alarm); chip run
       ``cases_1_2`` (release 1.3): the clock-activity hold of band 1
       during a held alarm with a clear pending. The cut-off epoch that
       ends by timeout is not forced: the bench cannot time the hold
       against the band's last result (the divided clock's phase is not
       visible at a port), and its model has no timeout path.
   * - L10
     - error
     - The row for an access after ``held`` falls said that the pins are
       as before the reset, although updates go on during it.
     - The pins and pending clears follow the updates made during the
       reset.
     - Chip run ``alarm_latch``.
   * - L11
     - ambiguity
     - The first cycle after ``rst_n`` was not defined, and no run named
       the ports at which it is tested.
     - It is the first cycle in which the synchronized reset of
       ``chip_regs`` is deasserted, tested at that module's ports.
     - Unit testbench ``alarm_latch_tb``.
   * - L12
     - editorial
     - The earliest SPI access was given as 48 SCK periods after arming,
       but a read is issued at the 16th edge.
     - Corrected to the 16th rising edge.
     - Document only.
   * - L13
     - ambiguity
     - The assertion that the pins change at most once per epoch does not
       hold across an ``rst_n`` assertion or an epoch ended at the next
       strobe.
     - The rule is one change per update, and a reset assertion clears the
       pins at once (Landfall-CMC ports, registers and formats, section
       6.1).
     - Chip bench assertion on ``alarm[3:0]``.
   * - L14
     - ambiguity
     - A result set between software's read of ``ALARM`` and its clear
       can be cleared at the next update without having been read.
     - The race is stated, and the procedure that loses no alarm (clear
       the bits read as 1, then read ``LOG_DATA``) is given.
     - Document only; the log is unchanged from revision 1.1.
   * - L15
     - ambiguity
     - Reserved bits of ``CONTROL`` and ``ALARM`` and the effect on 1.1
       software writing ``CONTROL[1]`` were not stated.
     - Reserved bits read 0 and writes to them change nothing; software
       that wrote 1 to ``CONTROL[1]`` turns latching on.
     - Chip run spi_frames (CONTROL written with all ones reads 3); chip
       run ``cases_1_2`` (release 1.3): ones written to ``ALARM[31:4]``
       clear nothing and read 0.
   * - L16
     - ambiguity
     - Software had no way to tell revision 1.2 from 1.1.
     - ``CHIP_ID`` is unchanged; software writes ``CONTROL[1]`` and reads
       it back.
     - Chip run ``alarm_latch`` (``CONTROL`` read back).
   * - L17
     - editorial
     - The revision table left out the ``alarm_latch`` condition on
       clears, and the read row said still set for a pin that may be 0.
     - Both reworded.
     - Document only.
   * - L18
     - error
     - The revision table cited a section 8.4 on spare cells that did not
       exist.
     - Section 8.4 was added with the spare-cell plan.
     - Document only.
   * - L19
     - ambiguity
     - The bench table did not list the offsets, both switch directions
       and several cases of the outcome table.
     - The cases at exact cycles are listed for the unit testbench, and
       the chip run's row names both directions.
     - Unit testbench ``alarm_latch_tb``; chip run ``alarm_latch``.

4 Revision 1.3
==============

Revision 1.3 adds the alarm-pin mask and the metal revision in
``CHIP_ID``, and a review of its documents against the requirements and
the rules of revision 1.2 found the cases in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - error
     - Sections 8.4, 12 and 14 kept the eight new registers off the scan
       chains and said that full scan leaves them out, against the
       requirement of full scan. Section 8.4 also dropped the rule of
       revision 1.2 that a spare taken into use takes the scan enable of
       its neighbours and joins the nearest chain.
     - The eight registers join chain 9 behind ``u_alarm_log.alarm[0]``,
       which grows from 1,576 to 1,584 flip-flops. The rule of revision
       1.2 is restored, and only spares that are not in use stay off the
       chains (sections 8.4, 12 and 14.2).
     - Scan shift simulation through every chain, with chain 9 at 1,584.
   * - M2
     - error
     - Section 14.2 and the last row of the mask's outcome table said
       that every pin and port behaves as in revision 1.2 while
       ``ALARM_MASK`` is 0. In ``scan_shift`` chain 9 is 8 flip-flops
       longer, so ``scan_out[9]`` does not.
     - The length of chain 9 in ``scan_shift`` is named as a difference
       (section 14.2, and Landfall-CMC ports, registers and formats,
       section 6.2).
     - Chip run cases_1_2; scan shift simulation.
   * - M3
     - error
     - Section 6.2 of the interface said that software knows what the
       pins show because it wrote the mask and can read it back. Between
       a mask write and the next update the pins still use the earlier
       mask, which ``ALARM_MASK`` no longer returns, so a bench that
       predicts the pins from the two reads fails.
     - From the first update after the last mask write the pins are
       ``ALARM`` AND NOT ``ALARM_MASK``, and a row gives the reads
       between a mask write and that update.
     - Unit bench alarm_mask.
   * - M4
     - error
     - Section 6.2 said that software written for revision 1.2 never
       writes 0x0D. The 1.2 documents refuse 0x0D, so such software may
       write it to see it refused. The write then sets the mask, silences
       those pins from the next update and sets no ``access_error``, and
       the table had no row for it.
     - The claim is limited to software that writes only the registers of
       revision 1.2, and a row gives the outcome of a 1.2 write to 0x0D.
     - Chip run alarm_mask (accesses to 0x0D); chip run cases_1_2.
   * - M5
     - ambiguity
     - The specification (sections 5.3 and 14.2) said that a masked pin
       is 0 from the next update, which for a write decoded in U reads as
       U, where the interface gives U'. The interface's "after the
       previous update" left a write decoded in the previous update
       cycle itself undecided, and "0 from that update on" did not say
       from U + 1.
     - A mask write acts at the first update after its decode cycle,
       every write from the previous update cycle to U - 1 acts at U, and
       a masked pin is 0 from the cycle after that update.
     - Unit bench alarm_mask.
   * - M6
     - ambiguity
     - Interface section 6.1 made pin i mean bit i of the alarm state in
       the whole section, which also rewrote the sentences where a pin is
       the pad: the pads were said to follow the alarm registers, U was
       the cycle of the result "for the pins", and the chip testbench was
       to check the latching rules through the pins, which a mask hides.
     - The meaning holds in the rules and the table alone. U is the cycle
       in which the alarm state and the pin registers take the result,
       the pads follow the pin registers, and the chip testbench checks
       the rules through ``ALARM`` and, with ``ALARM_MASK`` at 0, the
       pads.
     - Chip run cases_1_2; chip run alarm_mask.
   * - M7
     - ambiguity
     - The ``CHIP_ID[7:0]`` rule put the release number in the nibbles
       yet gave 0x01 for releases 1.0 to 1.2, left a release that changes
       the base layers and a minor number above 15 undefined, and relied
       on "0x13 or higher" for the mask without saying that later
       releases keep it. Software that compares all 32 bits with the
       0x434D4301 of revision 1.2 refuses the chip, and no row said so.
     - The nibble rule holds from release 1.3 for every later release,
       whichever layers it changes, with minor numbers 0 to 15, and every
       later release keeps ``ALARM_MASK``. A chip check compares
       ``CHIP_ID[31:8]`` alone, and the ``CHIP_ID`` row says what a full
       compare does (Landfall-CMC ports, registers and formats, section
       5.3).
     - Chip run alarm_mask (``CHIP_ID`` read); the rule for later releases
       is document only.
   * - M8
     - ambiguity
     - The table showed a held alarm reaching the pin when it is
       unmasked, but not how software unmasks without passing on an
       alarm held only while masked, nor the outcome when the clear and
       the unmask meet the same update.
     - Two rows: a clear and the unmask both decoded from U to U' - 1
       are both taken at U', so the pin shows the epoch's result; a clear
       decoded in U' itself is not taken there, and the pin shows the
       held 1 until the next update.
     - Unit bench alarm_mask.
   * - M9
     - ambiguity
     - The used spares keep their ``spare_*`` names, and section 8.4 says
       that a sign-off exception ``spare_*`` matches every object that
       the spares add. Nothing said whether such exceptions and the
       spare counts still cover the eight functional registers, so they
       could be left unclocked, untimed or outside the chain count.
     - An exception or count that names ``spare_*`` leaves out the spares
       taken into use, which are treated as functional registers
       (section 8.4).
     - Document only.
   * - M10
     - ambiguity
     - The bench tables of section 13.1 named no run for the mask's
       outcome table or for the claim that release 1.3 behaves as
       revision 1.2 with the mask at 0.
     - Chip runs ``alarm_mask`` and ``cases_1_2`` are listed, and a unit
       testbench of ``chip_regs`` and ``alarm_log`` checks each case of
       the mask's table at exact cycles (section 13.1).
     - Chip run alarm_mask; chip run cases_1_2; unit bench alarm_mask.
   * - M11
     - editorial
     - Section 8.4 gives 59 and 57 gates from a synthesis that names no
       run, and cites an ECO record of release 1.3 that runs/ does not
       yet hold.
     - None in the documents: the ECO record of release 1.3, with the
       run that gave these figures, is to be written with the ECO.
     - Document only.
   * - M12
     - editorial
     - Two lines of interface section 6.2 were not wrapped, the mask's
       purpose was worded loosely, and the row for a mask written with
       the evaluation stopped cited a cycle U - 2 of an update that is
       not made.
     - Lines rewrapped, the purpose reworded, and the row speaks of
       ``CONTROL[0]`` cleared two or more cycles before the update.
     - Document only.

5 Revision 2.0
==============

Revision 2.0 adds the 143.22 MHz grade of release 1.3. Its documents
were reviewed against the requirements and the rules of release 1.3 by
working the new core period through the counts, timeouts, budgets,
resets, crossings and mode changes of the specification, by recomputing
every derived figure of section 14.3 and of Landfall-CMC timing
exceptions, section 4, and by reading trial sign-off runs of the grade,
which are not recorded runs. The review found the cases in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - error
     - Section 14.3 said that the grade is verified by both benches with
       ``+period_ns=6.982``. The chip bench derives its sample clocks
       from the core period (four sample periods in 13 core periods), so
       at 6.982 ns they run at 22.69 ns and its crossings land as in
       release 1.3. It also counts SPI frames in core cycles taken at
       7.519 ns (a write decoded 255 cycles after its frame starts, two
       write frames 273 cycles apart), which a 40 ns SCK no longer meets.
       A trial of the sign-off's bench check on the 2.0 chip
       configuration passed 10 of 20 items: ``clock/adc0_clk`` to
       ``clock/adc3_clk`` failed (22.69 ns applied against 24.437 ns),
       ``clock_stop``, ``median`` and ``cmc_depth`` failed on a word jump
       held 88 samples instead of 84 (``LOG_DATA`` read 0x0F100DC0
       against 0x0F100D20 in ``clock_stop``), and ``alarm_latch``,
       ``alarm_mask`` and ``cases_1_2`` failed because their sweeps did
       not cross the update.
     - None in the locked bench. Section 14.3.8 gives the clocks that each
       bench runs at 6.982 ns and lists these items and runs as misses of
       the grade, which is not signed off while they stand. The alarm
       cases at exact cycles stay covered by the unit testbenches of
       ``chip_regs`` and ``alarm_log``, which count core cycles alone.
     - Sign-off check bench of the 2.0 chip configuration (fails as
       above, listed misses). Own check ``make grade-chip``, run
       ``registers``: every chip register read and written over SPI at
       6.982 ns with the four sample clocks free at 24.437 ns and SCK at
       40 ns, the decode cycle of each access observed, fails on a
       spoiled record (``grade-chip-bad``). Not covered by it: the word
       jumps of ``clock_stop``, ``median`` and ``cmc_depth``, the clear
       sweep of ``alarm_latch`` across the update, and a compare with the
       chip model (listed in section 14.3.8).
   * - R2
     - error
     - At ``+period_ns=6.982`` the band bench keeps its sample clock at
       24.437 ns, which is 3.5 core periods. The loop engine's update and
       the end of a channel start both follow sample edges by fixed
       counts of core cycles, and at this ratio they never fall one cycle
       apart in simulation. The run ``loop_start`` then fails with "no
       loop update one cycle after a start" (trial band sign-off). The
       same bench reached the case 3 times at 7.519 and 7.10 ns, twice at
       6.90 ns and never from 6.975 to 7.000 ns (trial runs of the bench's
       build at those periods). In silicon the case can still occur where
       a synchronizer takes one more core edge.
     - None in the locked bench. Section 14.3.8 lists the run as a miss
       of the grade, and the outcome row of Landfall-CMC ports, registers
       and formats, section 3, stands.
     - Band run ``loop_start`` (fails at 6.982 ns, listed miss). Own
       check ``make grade-loop-start``: ``band_ctrl``, ``band_regs``,
       eight ``track_channel`` copies and ``loop_engine`` at 6.982 ns and
       24.437 ns, the read stream driven by the testbench in a core cycle
       of its choosing, so that every case of the update against the
       start is reached (one cycle after the start 3 times in 28
       trials), each outcome checked, and a spoiled reference that lets
       the update land fails (``grade-loop-start-bad``). The dump path and
       the ``bank_ready`` crossing are not in it.
   * - R3
     - error
     - Sections 4 and 5 of Landfall-CMC timing exceptions said that the
       shared flow file holds L2 at 7.519 ns in the grade, 0.537 ns
       looser than C10. The file sets L2 from the period of ``core_clk``
       in the constraints that the flow has loaded, and the grade's chip
       flow loads ``flow/grade_2_0/cmc_chip.sdc`` there, so L2 is
       6.982 ns, equal to C10. The command in section 3 still showed a
       fixed 7.519.
     - L2's rows and the paragraph of section 4 give the period, and the
       open point of section 5 is removed.
     - Document only.
   * - R4
     - error
     - The outcome table of section 14.3.2 said that every register reads
       as on a chip with 1 ms epochs. With ``EPOCH_PERIOD`` at 132,990 on
       the grade, ``LATCH_COUNT`` steps by 37,997 or 37,998 samples an
       epoch against 40,920, as the row for the dumps and section 14.3.7
       say, so the row contradicted them.
     - The row names ``LATCH_COUNT`` as the exception.
     - Every band run, which reads ``LATCH_COUNT`` each epoch and checks
       its step against the strobe spacing times the core period over the
       sample period, at 6.982 ns in the grade's sign-off.
   * - R5
     - ambiguity
     - Section 14.3.2 had software clear ``CONTROL[0]`` for the write of
       ``EPOCH_PERIOD`` without saying when. Cleared 100 cycles after a
       strobe, before the band results of that epoch arrive, the
       evaluation clock stops with the epoch open and no result counted.
       Set again after the third strobe, the epoch runs on, ends by
       timeout as incomplete, and raises type 3 records with the old
       epoch number and bit 3 of the alarm state, with no fault in the
       signals.
     - The section asks for the clear between evaluations, as section 5.2
       does, and gives the outcome of a clear inside the collect step.
     - Own check ``make grade-chip``, run ``control_clear``: at 6.982 ns,
       with every channel enabled, ``CONTROL[0]`` cleared between
       evaluations (no record, no alarm) and 101 cycles after a strobe
       (the frozen epoch ends by timeout with its two type 3 records and
       bit 3), ``EPOCH_PERIOD`` written to 143,220 and the bit set after
       the third strobe; a spoiled record fails (``grade-chip-bad``).
   * - R6
     - editorial
     - Section 14.3.5 gave its MTBF table at tau = 97 ps, but the figures
       follow from tau = 96.6 ps. At 97 ps the divided clock-activity
       crossing of the grade gives exp(5.86 / 0.097) / (0.11 ns x
       143.22 MHz x 10.23 MHz) = 1.07 x 10\ :sup:`21` s, or 3.4 x
       10\ :sup:`13` years, against 4.3 x 10\ :sup:`13` in the table, and
       every figure of both grades was about 25% high.
     - The table is recomputed at 97 ps. The factor of about 280 between
       the grades, the cross-check at 108 ps and the conclusions stand.
     - Document only.
   * - R7
     - editorial
     - The band's port table in Landfall-CMC ports, registers and formats,
       section 1, gave ``core_clk`` as 132.99 MHz alone, so a band bench
       written from it for the grade runs at 7.519 ns.
     - The row gives both grades.
     - Document only.

6 Revision 2.1
==============

Revision 2.1 changes the band's carrier-phase measurement (Landfall-CMC
specification, section 14.4). Its documents were reviewed against the
requirements alone, without the RTL, the model or the run records, by
working the turn at and around its edges, ``IF_WORD`` at 0, just below
2\ :sup:`32`, at 2\ :sup:`31` and at fs/4, writes to ``IF_WORD`` while
channels run and start, the dither near multiples of fs/8, fs/16 and
fs/4, the slip of the epoch edge, the code NCO, the resets and the scan
rule through the two documents, and by recomputing their figures with
short scripts: the period of the dither register, the 9/16 cycle range,
the 0.012 and 0.074 cycle bounds over every start value and dither
alignment, and the register count. The turn's uniqueness, the range, the
mixer bound, the dither's period, the code NCO's claim and the slip
figure at 10 kHz were found sound. The review found the cases in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - error
     - Section 4.3 listed only the loop engine and the writes of
       ``CARRIER_WORD`` and ``CODE_WORD`` as flipping the load toggle,
       while the ports document had a write to ``IF_WORD`` start a load.
       With ``IF_WORD`` 0, a channel at 0xFFFE6600 (turn -1) and the
       loops open, a write of 0xFFFF0000 (turn 0) would under section 4.3
       wait for some other load, and the count would trail the nominal by
       about a cycle a sample until one came. The cycle in which the
       monitor reads ``IF_WORD`` was not given either.
     - Section 4.3 has the moved bits flip the toggle, as a written word
       does, with the loop window's rule, says that a channel started
       while they are pending starts with the bits moved last, and gives
       the stream header as the cycle in which the monitor takes
       ``IF_WORD`` and ``CHIP_WORD``. The ports document says the same.
     - Own check ``make unit-carrier``, case "IF written live": six
       running channels across a write of ``IF_WORD`` from 0 to
       0xF8000000, each channel's ``res_sd`` within its offset bound two
       epochs after the write; a copy of the reference whose turn ignores
       the write fails.
   * - N2
     - error
     - The last row of the outcome table of ports section 6.2 still said
       that with ``ALARM_MASK`` at 0 every port behaves as in revision 1.2
       apart from 0x0D, ``CHIP_ID[7:0]`` = 0x13 and chain 9, which is
       false of release 2.1.
     - The row is limited to release 1.3 and names the band's change and
       0x21 for release 2.1.
     - Document only.
   * - N3
     - error
     - Section 14.4 gave 41 added band registers, which is 2 x 8 + 25. The
       band has six channels (section 1.1), so the count is 37.
     - The row gives 2 x ``CHANNELS`` + 25, 37 at six channels.
     - Document only.
   * - N4
     - error
     - The reason of the new scan start rule in section 12 rested on the
       hold delay that a scan input needs in shift, while section 11.2
       says that the tester's window needs none. Both hold: the chip's
       pads are driven 8 to 12 ns after the falling edge, while the
       band's own constraints give its scan inputs a minimum input delay
       of 0.1 ns.
     - The rule now names the band's own port budget and its 0.1 ns
       minimum as the cause, and says that the chip's pads need no such
       delay.
     - Sign-off slack of the band in both modes (all items pass on the
       2.1 layout). The first layout of the 2.1 RTL, whose chain 0 began
       on the sample branch, missed func setup by 0.253 ns on
       ``scan_in[0]`` to an SCD pin (record runs/release_2_1.rst).
   * - N5
     - error
     - With both band chains starting and ending on ``core_clk``
       registers, the chain that holds the sample branch runs core,
       sample, core, against "within each edge the flip-flops are ordered
       by functional domain".
     - The rule allows the one ``core_clk`` register that the end rule
       moves to a chain's end, with a lockup latch at each pass.
     - Own check ``make scan-shift``: every chain shifts exactly as many
       cycles as it has flip-flops on the routed netlists.
   * - N6
     - error
     - Section 14.4 said that the revision keeps the benches of 2.0 and
       named no miss and no test of the new rules. The locked band bench's
       run ``config`` fails on the 2.1 RTL, and the locked chip bench
       expects ``CHIP_ID`` 0x434D4313.
     - Section 14.4 states the benches' changes for the revision and the
       runs that still miss with their reasons, and section 13.1 names
       the two unit testbenches of the turn and the dither.
     - Band run ``config`` and chip runs ``spi_frames`` and ``resets``,
       with their netlist runs. Listed misses in signoff/pending. Own
       check ``make unit-carrier``.
   * - N7
     - ambiguity
     - The turn at a channel's start, the bits that a restart takes and
       the reset values of the turn, the ``IF_WORD[31:28]`` copy and its
       pending mark were not stated, so a channel started after a word
       write with the loops open could be read as running with a turn of
       0 until a load.
     - Section 4.1 says that the turn is taken with the start words and
       at every load, from the copy that the loads carry, and which
       resets clear the copy, its mark and the turns.
     - Not covered by a test. The loop engine starts a load after every
       epoch, so a wrong start turn would last only the channel's partial
       first epoch, which no result counts, and would leave a constant
       offset in c(e) and m(e), which no second difference or change over
       N epochs shows.
   * - N8
     - ambiguity
     - The consequence of the 0.012 cycle bound for second differences
       was not given. Near a multiple of fs/4 the error swings with
       ``acc`` and, open loop with 1 ms epochs, leaves up to 0.029 cycle
       in s(e) at about fs/4 + 100 Hz, while the bound alone allows 0.048.
     - Section 4.1 gives the largest open-loop figure, about 0.03 cycle
       (0.027 in the project's own computation), and says that a closed
       loop passes a share of it.
     - Own check ``make unit-carrier``, dither bench: six satellites
       within 15 Hz of fs/4 in noise with proportional loops read 8 to 23
       in 2\ :sup:`-12` cycle. The window at about 100 Hz from the
       multiple is not run by any bench.
   * - N9
     - ambiguity
     - Section 14.4 claimed the results of revision 2.0 for words with a
       turn of 0 away from multiples of 1/8 cycle a sample. Revision 2.0
       also errs near multiples of fs/16 and fs/32, and the dither lowers
       the mix's mean coherent gain by 2.6% (10.6% at a step edge), which
       moves ``code_lock`` against a fixed threshold.
     - The claim is dropped. Section 4.1 gives the gain figures and
       section 14.4 says what changes against revision 2.0.
     - Document only.
   * - N10
     - ambiguity
     - The crossing table of section 7 did not name the copy of
       ``IF_WORD[31:28]``.
     - Its NCO words row names it.
     - Sign-off crossings of the band (its list names the copy).
   * - N11
     - editorial
     - Section 4.5 gave 2.4 x 10\ :sup:`-4` cycle at 10 kHz for a slip,
       while an edge that slips and slips back in consecutive epochs puts
       twice that into s(e).
     - Both figures are given.
     - Document only.
   * - N12
     - editorial
     - Section 4.1 compared the mixer's phase with the phase that the
       monitor reports, which is latched once an epoch, where the bound
       holds for each sample's own {whole cycles, ``acc``}.
     - The sentence compares each sample's phase.
     - Document only.
   * - N13
     - editorial
     - Section 4.1 called 0.012 cycle the table's own angle error, which
       is 0.0113 cycle; the dither adds less than 0.0005.
     - The sentence gives both parts.
     - Document only.
