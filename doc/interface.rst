.. ============================================================================
.. interface.rst: ports, registers and formats of both levels
.. ============================================================================

==========================================
Landfall-CMC ports, registers and formats
==========================================

Landfall-CMC is built at two levels. The band partition ``cmc_band`` is
hardened once and placed four times (``u_band0`` to ``u_band3``), and the
chip ``cmc_chip`` holds the pad ring, the spine logic and four band
instances. This document gives what is seen at the ports and registers of
both levels. Numbers that verification needs are given here or in the
specification, once. Bit 0 is the least significant bit, all multi-bit
values are two's complement where they are called signed, and all
arithmetic on phases is modulo 2\ :sup:`32` unless a width is stated.

1 Band partition ports
======================

Every input of ``cmc_band`` is registered beside its pin, and every output
comes straight from a register. The ports are listed in the following
table.

=========================  =====  ==========  =========================================================
Port                       Dir    Clock       Meaning
=========================  =====  ==========  =========================================================
``core_clk``               in     .           core clock, 132.99 MHz, 143.22 MHz in the 2.0 grade
``adc_clk``                in     .           sample clock of this band, 40.92 MHz
``rst_n``                  in     async       chip reset, active low, asserted asynchronously
``adc_i[1:0]``             in     adc_clk     in-phase sample, sign and magnitude
``adc_q[1:0]``             in     adc_clk     quadrature sample, sign and magnitude
``test_mode``              in     static      1 in ``scan_shift``, 0 in ``func``
``scan_en``                in     core_clk    scan shift enable
``scan_in[1:0]``           in     core_clk    scan chain inputs
``scan_out[1:0]``          out    core_clk    scan chain outputs (0 until the chains are stitched)
``epoch_strobe``           in     core_clk    one-cycle pulse that starts an epoch
``epoch_number[7:0]``      in     core_clk    number of that epoch, 0 to 249, valid with the strobe
``cfg_valid``              in     core_clk    register access request
``cfg_write``              in     core_clk    1 write, 0 read
``cfg_addr[9:0]``          in     core_clk    band register address (section 3)
``cfg_wdata[31:0]``        in     core_clk    write data
``cfg_ready``              out    core_clk    one-cycle pulse that completes the access
``cfg_rdata[31:0]``        out    core_clk    read data, valid with ``cfg_ready``
``cfg_error``              out    core_clk    access refused, valid with ``cfg_ready``
``res_valid``              out    core_clk    one-cycle pulse, one result word
``res_channel[3:0]``       out    core_clk    channel of the result
``res_epoch[7:0]``         out    core_clk    epoch number of the result
``res_sd[23:0]``           out    core_clk    second difference of carrier phase, signed, 2\ :sup:`-12` cycle
``res_cmc[31:0]``          out    core_clk    code-minus-carrier, modulo 2\ :sup:`32`, 2\ :sup:`-12` cycle
``res_depth[4:0]``         out    core_clk    history depth, 0 to 25
``res_flags[4:0]``         out    core_clk    result flags (section 1.2)
``soft_reset``             in     core_clk    holds the band in reset while 1
``held``                   out    core_clk    the band is in reset in either of its domains
=========================  =====  ==========  =========================================================

1.1 Configuration port
----------------------

The spine raises ``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable and keeps them stable until it sees ``cfg_ready``.
The band answers with ``cfg_ready`` high for exactly one cycle, at most 8
``core_clk`` cycles after the cycle in which ``cfg_valid`` rises, and with
``cfg_rdata`` and ``cfg_error`` valid in that cycle. The spine drops
``cfg_valid`` in the cycle after ``cfg_ready`` and raises it again no
earlier than the cycle after that. An access to an address that the band
does not implement, or to a channel register above ``CHANNELS - 1``, is
answered with ``cfg_error`` = 1 and ``cfg_rdata`` = 0, and a write to it
changes nothing. A write to a read-only register is answered with
``cfg_error`` = 1. Reserved bits read as 0.

1.2 Result port
---------------

For each epoch the band sends one result for every channel, enabled or
not, in channel order 0 to ``CHANNELS - 1``. Consecutive results of one
epoch are exactly 8 ``core_clk`` cycles apart. The flags are listed in the
following table.

=====  ==============  ===============================================================
Bit    Name            Set when
=====  ==============  ===============================================================
0      enabled         the channel ran from the epoch edge's own sample on
1      sd_valid        enabled and ``res_depth`` is 3 or more
2      carrier_lock    enabled and abs(IP) > 2 abs(QP) for this epoch's prompt correlators
3      code_lock       enabled and abs(IP) + abs(QP) >= ``LOCK_THRESHOLD``
4      loop_closed     the channel's ``LOOP_CLOSE`` bit was 1 for this epoch
=====  ==============  ===============================================================

When ``sd_valid`` is 0, ``res_sd`` is 0. When ``enabled`` is 0, ``res_sd``,
``res_cmc`` and ``res_depth`` are 0.

2 Chip ports
============

The chip has 52 signal pads, listed in the following table. Every input
pad is a ``sg13g2_IOPadIn`` and every output pad a ``sg13g2_IOPadOut16mA``
(``spi_miso`` uses ``sg13g2_IOPadOut30mA`` for the 10 pF board load).

===================  =====  ========  =============  ======================================================
Pad                  Dir    Edge      Clock          Meaning
===================  =====  ========  =============  ======================================================
``core_clk``         in     west      .              core clock, southwest corner
``rst_n``            in     west      async          chip reset, southwest corner
``test_mode``        in     west      static         scan mode select
``scan_en``          in     west      core_clk       scan shift enable
``scan_in[9:0]``     in     n/s/w     core_clk       ``[2b+1:2b]`` band b, ``[9:8]`` spine (west)
``scan_out[9:0]``    out    n/s/w     core_clk       as ``scan_in``
``adcN_clk``         in     n/s       .              sample clock of band N (N = 0 to 3)
``adcN_i[1:0]``      in     n/s       adcN_clk       in-phase samples of band N
``adcN_q[1:0]``      in     n/s       adcN_clk       quadrature samples of band N
``spi_sck``          in     east      .              SPI clock, mode 0, at most 25 MHz
``spi_cs_n``         in     east      async          SPI chip select, active low
``spi_mosi``         in     east      spi_sck        SPI data in, sampled on the rising edge
``spi_miso``         out    east      spi_sck        SPI data out, launched on the falling edge
``alarm[3:0]``       out    east      core_clk       registered alarm pins (section 6)
===================  =====  ========  =============  ======================================================

Bands 0 and 1 have their pads on the north edge and bands 2 and 3 on the
south edge. ``spi_miso`` is driven 0 while ``spi_cs_n`` is high, and in
every bit of a frame but the 32 data bits of a read.

3 Band registers
================

Band registers are 32 bits wide and addressed by word. Addresses with
``cfg_addr[9:8]`` = 0 are band-wide, and addresses with ``cfg_addr[9:8]``
= 1 hold channel ``cfg_addr[7:4]`` at register ``cfg_addr[3:0]``. The
band-wide registers are listed in the following table.

=======  ===================  ====  ============  ======================================================
Addr     Name                 Acc   Reset         Content
=======  ===================  ====  ============  ======================================================
0x000    ``BAND_INFO``        ro    .             [3:0] ``CHANNELS``, [15:8] version 0x01
0x001    ``IF_WORD``          rw    0             nominal carrier word, 2\ :sup:`-32` cycle per sample
0x002    ``CHIP_WORD``        rw    0             nominal code word, 2\ :sup:`-32` chip per sample
0x003    ``CODE_RATIO``       rw    0             [15:0] carrier cycles per chip (1540, 1200, 115, 118)
0x004    ``PLL_GAIN``         rw    0             [15:0] proportional gain, [31:16] integral gain, unsigned
0x005    ``DLL_GAIN``         rw    0             [15:0] proportional gain, [31:16] integral gain, unsigned
0x006    ``G1_TAPS``          rw    0             [26:0] feedback taps of register G1
0x007    ``G1_INIT``          rw    0             [26:0] start state of G1
0x008    ``G1_OUTPUT``        rw    0             [26:0] output taps of G1
0x009    ``G1_LENGTH``        rw    0             [13:0] chips after which G1 returns to its start state
0x00A    ``G2_TAPS``          rw    0             [26:0] feedback taps of register G2
0x00B    ``CODE_LENGTH``      rw    0             [13:0] code length in chips
0x00C    ``CHANNEL_ENABLE``   rw    0             [CHANNELS-1:0] channel enables
0x00D    ``LOOP_CLOSE``       rw    0             [CHANNELS-1:0] 1: the loop engine steers the channel
0x00E    ``LOCK_THRESHOLD``   rw    0             [19:0] prompt envelope threshold of ``code_lock``
0x00F    ``LATCH_COUNT``      ro    0             sample count latched for the last processed epoch
=======  ===================  ====  ============  ======================================================

The channel registers are listed in the following table.

=======  ===================  ====  ============  ======================================================
Offset   Name                 Acc   Reset         Content
=======  ===================  ====  ============  ======================================================
0x0      ``CARRIER_WORD``     rw    0             carrier NCO word, 2\ :sup:`-32` cycle per sample
0x1      ``CODE_WORD``        rw    0             code NCO word, 2\ :sup:`-32` chip per sample
0x2      ``G2_INIT``          rw    0             [26:0] start state of G2 for this channel
0x3      ``G2_OUTPUT``        rw    0             [26:0] output taps of G2 for this channel
=======  ===================  ====  ============  ======================================================

A write to ``CARRIER_WORD`` or ``CODE_WORD`` sets the word that the
channel's NCO uses and clears that loop's integral state, so the word is
the loop's new base. A read returns the word in use, as last updated by
the loop engine or by a write. When a write and the loop engine's update
of the same word fall in one cycle, the write wins and that update is
lost. ``IF_WORD[31:28]`` also sets each channel's turn of whole carrier
cycles (Landfall-CMC specification, section 4.1). A write to ``IF_WORD``
marks those bits pending, and they move and start an NCO load once no
load is in flight and no channel of the band is starting, so every
running channel takes them at that load and a channel that starts later
takes them with its start words (Landfall-CMC specification, section
4.3). The nominal carrier takes the new ``IF_WORD`` from the next stream
header. The code configuration (``G1_*``, ``G2_*``, ``CODE_LENGTH`` and a
channel's ``G2_INIT`` and ``G2_OUTPUT``) is read by the sample domain
without a handshake. It must be written only while the channels that use
it are disabled. A ``CODE_LENGTH`` or ``G1_LENGTH`` of 0, the reset value,
acts as 16,384 chips.

A channel is restarted by clearing its enable bit and setting it again in
a later write. While a channel is disabled its sample-domain logic is
clock-gated and its history depth is 0. On enable it starts from code
chip 0 with zero NCO phases, zero correlators and its loop's integral
state cleared. A restart without a new write starts from the word in
use, which the loop engine may have updated since the last write, and not
from the base.

The start of a channel begins in the first cycle in which its enable bit
reads 1, which is the cycle before ``cfg_ready`` of the write that sets
the bit. It ends in the last cycle before the core side sees the channel
running. The enable is passed to the sample domain once no word written
to that channel is pending and its earlier run has stopped. The channel
takes its start words at the third ``adc_clk`` edge after that, and the
core side sees it running two ``core_clk`` edges after that sample edge.
The words taken at the start follow the write rules of the Landfall-CMC
specification, section 4.3.

The start and the epoch toggle cross to the sample clock separately. When
they arrive within about one sample period of each other, either epoch
can be the channel's first whole one, and the order is free. The
``enabled`` flag of a result means that the channel ran from the epoch
edge's own sample on.

The loop engine's updates of a restarted channel are dropped from the
first cycle of the start until the first epoch strobe after the start
has ended, because until then they are formed from the correlators of
the channel's earlier run. The outcome of an update near the start is
given in the following table.

===================================  ========  ===========================================
Loop update of the channel           Outcome   Words the channel runs with
===================================  ========  ===========================================
one cycle before the start           dropped   its start words
in any cycle of the start            dropped   its start words
one cycle after the start            dropped   its start words
after the next epoch strobe          lands     the update's words from the next NCO load
===================================  ========  ===========================================

An update one cycle before the start finds the bit still clear, and the
loop engine never updates a disabled channel. The channel keeps its start
words, and its integral state stays cleared, until the loop engine updates
it from correlators of its own. The first such update follows the first
epoch for which the channel was enabled throughout. No word register
changes while the sample side takes the start words.

4 Band data formats
===================

4.1 Dump buffer
---------------

The dump buffer is a 256 x 32 two-port SRAM in two banks of 128 words.
Bank 0 is written first after reset, and the banks alternate from epoch
to epoch. The layout of a bank is given in the following table.

===================  =====================================================
Word                 Content
===================  =====================================================
0                    header, the sample count latched at the epoch edge
1 + 8k + 0           IE of channel k, 20 bits sign-extended
1 + 8k + 1           QE
1 + 8k + 2           IP
1 + 8k + 3           QP
1 + 8k + 4           IL
1 + 8k + 5           QL
1 + 8k + 6           carrier phase: [31:12] whole cycles modulo 2\ :sup:`20`, [11:0] fraction
1 + 8k + 7           code phase: [31:12] whole chips modulo 2\ :sup:`20`, [11:0] fraction
===================  =====================================================

4.2 Phase history
-----------------

The phase history is a 256 x 64 single-port SRAM. Epoch e of channel k is
kept at address 10 x (e mod 25) + k, as {relative carrier phase [63:32],
code-minus-carrier [31:0]}, both in 2\ :sup:`-12` cycle.

5 Chip registers
================

5.1 SPI frames
--------------

The SPI port works in mode 0 (clock idle low, MOSI sampled on the rising
edge of ``spi_sck``, MISO launched on the falling edge), most significant
bit first. A frame starts with ``spi_cs_n`` falling, at least half an SCK
period before the first rising edge, and ends with ``spi_cs_n`` rising at
least half an SCK period after the last falling edge. ``spi_cs_n`` stays
high for at least one SCK period (40 ns at 25 MHz) between frames. The
frame formats are given in the following table.

========  ========================================================================  ==========
Frame     Bits on MOSI, then MISO                                                   SCK edges
========  ========================================================================  ==========
write     command (bit 15 = 0, bits 14:0 address), 32 data bits on MOSI             48
read      command (bit 15 = 1, bits 14:0 address), 8 idle clocks, 32 data on MISO   56
========  ========================================================================  ==========

A read is issued at the 16th rising edge of its frame, and a write at the
48th. A write frame with fewer than 48 rising edges, and a frame with
fewer than 16, are discarded and make no access. A read frame cut short
after its 16th rising edge has made its access, and its data is lost.
Extra edges after a complete frame are ignored, and MISO is then 0. Each
complete frame makes exactly one access. A read whose data has not
returned to the SPI logic by the falling edge after the 24th rising edge
returns 0xFFFFFFFF and sets ``STATUS.late_read``.

5.2 Address map
---------------

The 15-bit SPI address space is decoded as in the following table.

=================  =====================================================
Address            Target
=================  =====================================================
0x0000 to 0x003F   chip registers (section 5.3)
0x4000 + 0x400 b   band b register space, band address = address [9:0]
+ (0 to 0x3FF)
other              refused: read data 0, ``STATUS.access_error`` set
=================  =====================================================

An access to band b while its ``held`` status is 1, or in the cycle in
which the spine sees ``held`` rise, is answered by ``chip_regs`` itself
with read data 0 and ``STATUS.access_error`` set, and the band's port sees
no request. An access that starts in the first cycle after ``held`` falls
is passed to the band. An access refused by the band (``cfg_error``) also
sets ``STATUS.access_error``.

5.3 Chip registers
------------------

The chip registers are listed in the following table.

=======  ====================  ====  ==========  ==========================================================
Addr     Name                  Acc   Reset       Content
=======  ====================  ====  ==========  ==========================================================
0x00     ``CHIP_ID``           ro    .           0x434D4321, [7:0] metal revision
0x01     ``CONTROL``           rw    0           [0] evaluation enable, [1] ``alarm_latch`` (section 6.1)
0x02     ``EPOCH_PERIOD``      rw    132990      [23:0] epoch period in core cycles, at least 2048
0x03     ``SOFT_RESET``        rw    0           [3:0] band soft resets, 1 holds the band
0x04     ``STATUS``            ro/   0           [3:0] held, [8] access_error (w1c), [9] late_read (w1c),
                               w1c               [10] log_overflow (w1c)
0x05     ``EPOCH_COUNT``       ro    0           [7:0] number of the last epoch strobe
0x06     ``CMC_DEPTH``         rw    10          [4:0] N, epochs back for the code-minus-carrier test, 1 to 24
0x07     ``CMC_THRESHOLD``     rw    0xFFFF      [15:0] code-minus-carrier change threshold, 2\ :sup:`-8` cycle
0x08     ``SD_THRESHOLD``      rw    0xFFFF      [15:0] corrected second difference threshold, 2\ :sup:`-12` cycle
0x09     ``XB_THRESHOLD``      rw    0xFFFF      [15:0] cross-band difference threshold, 2\ :sup:`-12` cycle
0x0A     ``LOG_COUNT``         ro    0           [8:0] records held in the alarm log
0x0B     ``LOG_DATA``          ro    0           oldest alarm record; the read removes it (0 when empty)
0x0C     ``ALARM``             ro/   0           [3:0] alarm state, a 1 written requests a clear of that
                               w1c               bit (section 6.1)
0x0D     ``ALARM_MASK``        rw    0           [3:0] ``alarm_mask``, a 1 holds that alarm pin at 0
                                                 (section 6.2)
0x10+b   ``BAND_SCALE[b]``     rw    16384       [15:0] band b frequency ratio to L1, unsigned, 2\ :sup:`-14`
0x20+k   ``SLOT_CONFIG[k]``    rw    0           slot k = 0 to 9: [3:0] bands that track it, [9:4] pairs tested
=======  ====================  ====  ==========  ==========================================================

An address from 0x00 to 0x3F that the table does not list is refused like
an address outside the map (read data 0, ``STATUS.access_error`` set, a
write changes nothing). A write to a read-only register changes nothing
and is not refused, except that ``STATUS`` clears the bits written as 1
and ``ALARM`` requests a clear of the alarm-state bits written as 1 while
``CONTROL.alarm_latch`` is 1 (section 6.1). Releases 1.0 to 1.2 do not
implement 0x0D, so there an access to it reads 0 and sets
``STATUS.access_error``. From release 1.3 it is ``ALARM_MASK``, and no
access to it sets ``access_error``.
A write of 0 or of a value above 24 to ``CMC_DEPTH`` is stored as 1 or 24.
A write below 2048 to ``EPOCH_PERIOD`` is stored as 2048. Each clamp acts
on the field, [4:0] of ``CMC_DEPTH`` and [23:0] of ``EPOCH_PERIOD``, and
the other bits of the write are ignored, so a write of 0x20 to
``CMC_DEPTH`` stores 1. A write to ``EPOCH_PERIOD`` also sets the length
of the running epoch, and an epoch that has already counted the new
period ends at once. The pair bits of
``SLOT_CONFIG`` are, from bit 4 up, the band pairs (0,1), (0,2), (0,3),
(1,2), (1,3) and (2,3).

``CHIP_ID[31:8]`` is 0x434D43 ("CMC" in ASCII) in every release.
``CHIP_ID[7:0]`` is the metal revision. Releases 1.0 to 1.2 read 0x01,
the value of their base layers. From release 1.3 it holds the release's
major number in the high nibble and its minor number (0 to 15) in the
low nibble, so release 1.3 reads 0x13. Every later release sets it by the
same rule, whether it changes the metal layers alone or the base layers
too, and keeps ``ALARM_MASK``. The 143.22 MHz grade of revision 2.0 is
the one exception. It keeps the function of release 1.3 cycle for cycle
and reads 0x434D4313 as release 1.3 does, so no register tells the two
grades apart (Landfall-CMC specification, section 14.3).
Software that compares all 32 bits with 0x434D4301, the value of
releases 1.0 to 1.2, refuses release 1.3, so a check of the chip
compares ``CHIP_ID[31:8]`` alone. Software tells the releases apart as
follows.

- ``CHIP_ID[7:0]`` = 0x01: release 1.0, 1.1 or 1.2. Release 1.2 is told
  from the earlier ones by writing 1 to ``CONTROL[1]`` and reading it
  back (section 6.1).
- ``CHIP_ID[7:0]`` = 0x13 or higher: ``ALARM_MASK`` is present.
- ``CHIP_ID[7:0]`` = 0x21 or higher: the bands count whole carrier cycles
  with the turn and dither the carrier phase index (Landfall-CMC
  specification, section 4.1), so a zero IF is measured correctly.

6 Alarm records and pins
========================

An alarm record is 32 bits, laid out as in the following table.

========  ==========================================================
Bits      Field
========  ==========================================================
31:24     epoch number
23:20     slot (15 for a record that concerns no slot)
19:18     type: 0 phase jump, 1 cross-band, 2 code-minus-carrier, 3 evaluation incomplete
17:15     source: the band for types 0 and 2, the pair index for type 1, 0 for type 3
14:0      tested value, saturated to 15 bits signed, in the unit of its threshold
========  ==========================================================

The alarm log holds 256 records in arrival order. A record that arrives
while 256 are held is dropped and sets ``STATUS.log_overflow``. A log
write and an SPI read of ``LOG_DATA`` in the same cycle are both served,
the write first.

The alarm state holds one bit for each alarm pin and is read from
``ALARM``. It is updated once per epoch, after the last slot of the epoch
is evaluated, as in the following table, and holds its value until the
next update. Each pin shows its bit of the alarm state from the same
update unless ``ALARM_MASK`` masks it (section 6.2).

=======  ==========================================================
Bit      Set for an epoch in which
=======  ==========================================================
0        a corrected second difference exceeded ``SD_THRESHOLD``
1        a cross-band difference exceeded ``XB_THRESHOLD``
2        a code-minus-carrier change exceeded ``CMC_THRESHOLD``
3        the evaluation was incomplete (timeout or phase test unavailable)
=======  ==========================================================

6.1 Latched alarm pins
----------------------

A station computer that polls the pins more slowly than the epoch can
miss an alarm that is set for a single epoch. With
``CONTROL.alarm_latch`` at 1, each pin is held once it is set, until
software clears it. After ``rst_n``, and from the first update made with
``alarm_latch`` at 0, the alarm state, ``ALARM`` and the log behave as in
revision 1.1, and a write to ``ALARM`` changes nothing.

In revision 1.2 the pins are the alarm state itself. From release 1.3 the
rules of this section act on the alarm state, and the pins show it
through ``ALARM_MASK`` (section 6.2). In the rules and the outcome table
of this section, pin i therefore means bit i of the alarm state, which
pad ``alarm[i]`` shows while bit i of ``ALARM_MASK`` is 0. Elsewhere the
pins are the pads and the pin registers that drive them.

The update cycle U is the ``core_clk`` cycle in which ``alarm_log`` takes
an epoch's result for the alarm state and the pin registers. It is the
cycle after the evaluation logic's edge that raised ``pins_update``, and
that edge passes the clock gate only while ``CONTROL[0]`` is 1. The alarm
state and the pin registers hold the new value from U + 1, and the pads
follow the pin registers within the output budget of the chip
constraints. A write takes effect in the cycle in which ``chip_regs``
decodes it, and a register that it sets holds the new value from the
next cycle. A read decoded in a cycle returns the value held in
that cycle. At each update the pins are formed from the values held in
cycle U, as follows.

- With ``alarm_latch`` at 0, pin i is the epoch's result for pin i.
- With ``alarm_latch`` at 1, pin i is set if the epoch's result sets it,
  or if it was already set and no clear is pending for it.

Writing 1 to bit i of ``ALARM`` while ``alarm_latch`` is 1 makes a clear
of pin i pending. The clear takes effect at the next update, not at once,
so the pins still change at most once per update. Every update ends the
clears that were pending in its cycle, and a clear decoded in the update
cycle itself is pending for the following update. Only an update ends a
pending clear, and writes of ``alarm_latch`` neither make nor end one.
Several clears of one pin before an update act as one. A clear of a pin
that is not set is taken like any other, and the pin then follows the
epoch's result. Bits [31:4] of ``ALARM`` and [31:2] of ``CONTROL`` read
0, and writes to them change nothing. The alarm log and its records do not
depend on ``alarm_latch``.

The outcome in each case where a write can meet an update or a reset is
given in the following table.

================================================  =========================================================
Case                                              Outcome
================================================  =========================================================
clear of pin i decoded in cycle U - 1             taken at U: from U + 1 pin i shows the epoch's result
clear of pin i decoded in cycle U                 not taken at U, where pin i is held if it was set and no
                                                  earlier clear of it is pending; taken at the next update
clear decoded while ``alarm_latch`` is 0          ignored, nothing becomes pending, no ``access_error``
``alarm_latch`` written 1 to 0 between updates    pins hold until the next update, which shows the epoch's
                                                  result and ends the pending clears
``alarm_latch`` written 1 to 0 in cycle U         the update at U holds set pins that have no pending
                                                  clear; the next update shows its epoch's result
``alarm_latch`` written 0 to 1 between updates    the next update holds each pin that the last update set,
                                                  unless a clear is pending for it
``alarm_latch`` written 0 to 1 in cycle U         the update at U shows the epoch's result; holding starts
                                                  at the next update
``ALARM`` read while a clear is pending           [3:0] the alarm state as held; the pending clear is not
                                                  shown
``ALARM`` read decoded in cycle U                 the alarm state held in U, before the update
``CONTROL`` read                                  [1] ``alarm_latch``, [0] evaluation enable
``CONTROL[0]`` cleared by a write decoded in U -  the update at U is made, since the edge that raised
1 or U                                            ``pins_update`` had passed; pending clears end there
``CONTROL[0]`` cleared in U - 2 or earlier        the evaluation stops before the update, so the pins and
                                                  pending clears hold until the evaluation runs again
``rst_n`` during a held alarm                     pins, ``alarm_latch`` and pending clears are cleared at
                                                  once
``SOFT_RESET[b]`` or the clock-activity hold      pins, ``alarm_latch`` and pending clears are not reset and
during a held alarm                               follow the updates made during the reset; an epoch whose
                                                  band b results were cut off ends by timeout and sets pin
                                                  3, which is then held
access in the first cycle after the reset of      as in any other cycle: ``alarm_latch`` is 0, so a write
``chip_regs`` is released                         to ``ALARM`` changes nothing, and a write to ``CONTROL``
                                                  takes effect
access in the first cycle after ``held`` of band  as in any other cycle, since the chip registers are not
b falls                                           held
================================================  =========================================================

The first cycle after the reset is the first ``core_clk`` cycle in which
the synchronized reset of ``chip_regs`` is deasserted. Through the SPI port
no access can be decoded in the first cycles after ``rst_n`` is released,
because the SPI logic is armed only once ``spi_cs_n`` has been seen high
(Landfall-CMC specification, section 3.1), and a read is issued only at
the 16th rising edge of its frame. U is not visible at the pads when no
pad changes. The cases at exact cycles are therefore verified by a unit
testbench at the ports of ``chip_regs`` and ``alarm_log``, and the chip
testbench checks the same rules through ``ALARM`` and, with
``ALARM_MASK`` at 0, through the pads.

A result that an update sets between a read of ``ALARM`` and the clear
that software writes for it can be cleared at the next update without
having been read from ``ALARM``. Its record is always in the alarm log, so
software that clears the bits it read as 1 and then reads ``LOG_DATA``
loses no alarm. Software detects revision 1.2 by writing 1 to
``CONTROL[1]`` and reading it back, since revision 1.1 reads 0 there.
Release 1.3 and later are told by ``CHIP_ID[7:0]`` (section 5.3).
Software written for revision 1.1 that writes 1 to ``CONTROL[1]`` turns on
the latching.

6.2 Alarm-pin mask
------------------

Release 1.3 adds ``ALARM_MASK``, with bit i masking alarm pin i. A pin
whose mask bit is 1 in the cycle of an update is 0 from the cycle after
that update, while its bit of the alarm state goes on exactly as in
section 6.1. The mask keeps the station receiver from acting on the alarm
pins, for example while an antenna is serviced. ``ALARM_MASK[3:0]`` is
read/write and reset to 0 by ``rst_n``. ``SOFT_RESET`` and the
clock-activity hold do not change it. Bits [31:4] read 0, and writes to
them change nothing.

``ALARM`` reads the alarm state and not the pins. Station software must
go on seeing, logging and clearing an alarm while its pin is masked, and
a read of the pins would hide it. From the first update after the last
write of ``ALARM_MASK``, pin i shows ``ALARM[i]`` AND NOT
``ALARM_MASK[i]``. Between a mask write and that update the pins still
show the alarm state through the mask held at the last update, which a
read of ``ALARM_MASK`` no longer returns.

The mask sits at the free address 0x0D rather than in the reserved bits
``CONTROL[5:2]``. Software written for revision 1.2 may write all ones to
``CONTROL``. The reserved bits ignore such a write, and ``CONTROL[1]``
turns latching on (section 6.1). In ``CONTROL[5:2]`` the mask would take
the same write and silence every alarm pin, whereas software that writes
only the registers of revision 1.2 never writes 0x0D. Software that also
writes unlisted addresses, for example to see them refused, writes the
mask there and gets no ``access_error``. The address takes two more
logic gates from the spare cells than the field in ``CONTROL`` would, for
the decode of one more address and the change to ``access_error``
(Landfall-CMC specification, section 8.4).

Each pin is driven by a register of its own in ``alarm_log``
(``alarm_pin``), which is loaded only at an update. At the update in
cycle U, pin i takes bit i of the new alarm state AND NOT bit i of
``ALARM_MASK`` as held in cycle U, and shows it from U + 1, so the pins
still change at most once per update. A write of ``ALARM_MASK`` takes
effect in its decode cycle, and the register holds the new value from the
next cycle, as for every chip register (section 6.1). A mask write
decoded in any cycle from the previous update cycle to U - 1 therefore
acts at the update in U, and one decoded in U or after it acts at the
next update. Clearing a mask bit follows the same rule. U is not visible
at the pins when no pin changes, so the cases at exact cycles refer to
the ports of ``chip_regs`` (``alarm_mask``) and ``alarm_log`` (``alarm``
for the alarm state and ``alarm_pin`` for the pins), where U and the
decode cycle are defined as in section 6.1.

The outcome in each case where a mask write can meet an update, a clear,
a reset or older software is given in the following table. U is the
cycle of an update and U' the cycle of the next one, and pin i is the
register that drives pad ``alarm[i]``.

================================================  =========================================================
Case                                              Outcome
================================================  =========================================================
bit i of ``ALARM_MASK`` set by a write decoded    taken at U: pin i is 0 from U + 1, and ``ALARM[i]``
in U - 1                                          follows the alarm state as in section 6.1
bit i of ``ALARM_MASK`` set by a write decoded    not taken at U: from U + 1 pin i shows bit i of the alarm
in U                                              state as updated at U; pin i is 0 from U' + 1
bit i of ``ALARM_MASK`` set by a write decoded    pin i keeps the value taken at U through U' and is 0 from
in U + 1 to U' - 1                                U' + 1
bit i of ``ALARM_MASK`` cleared by a write        taken at U: from U + 1 pin i shows bit i of the alarm
decoded in U - 1                                  state as updated at U
bit i of ``ALARM_MASK`` cleared by a write        not taken at U: pin i stays 0 through U'; from U' + 1 it
decoded in U                                      shows bit i of the alarm state as updated at U'
bit i of ``ALARM_MASK`` cleared by a write        pin i stays 0 through U'; from U' + 1 it shows bit i of
decoded in U + 1 to U' - 1                        the alarm state as updated at U'
``ALARM_MASK`` read                               [3:0] the mask held in the decode cycle, [31:4] 0; a
                                                  write is read back from its decode cycle + 1
``ALARM`` and ``ALARM_MASK`` read after a mask    ``ALARM_MASK`` returns the new mask, while pin i still
write and before the next update                  shows bit i of the alarm state through the mask held at
                                                  the last update
held alarm (``alarm_latch`` 1, bit i of the       bit i stays held and ``ALARM[i]`` reads 1; pin i is 0
alarm state held at 1) masked                     from the first update made with mask bit i at 1
the same held alarm unmasked                      from the first update made with mask bit i at 0, pin i
                                                  shows bit i of the alarm state again, which is 1 while
                                                  the alarm is still held
clear of bit i, and mask bit i cleared, both      both taken at U': from U' + 1 pin i shows the epoch's
decoded in U to U' - 1, ``alarm_latch`` 1         result at U', and no alarm held while the pin was
                                                  masked reaches it
the same, with the clear of bit i decoded in U'   the clear is not taken at U', so pin i shows the held 1
                                                  from U' + 1 and the clear is taken at the update after U'
1 written to ``ALARM[i]`` while pin i is masked   acts on bit i of the alarm state as in section 6.1
and ``alarm_latch`` is 1                          (pending, taken at the next update), and ``ALARM[i]``
                                                  shows the effect; pin i stays 0 while masked
1 written to ``ALARM[i]`` while pin i is masked   ignored as in section 6.1, nothing becomes pending, no
and ``alarm_latch`` is 0                          ``access_error``; ``ALARM[i]`` shows each epoch's result
                                                  and pin i stays 0
``ALARM`` read while pin i is masked              [3:0] the alarm state without the mask, so ``ALARM[i]``
                                                  can read 1 while pin i is 0
``ALARM_MASK`` written while ``CONTROL[0]`` is 0  the register is written and read back from the decode
and the evaluation has stopped (``CONTROL[0]``    cycle + 1, no ``access_error``; no update is made, so the
cleared two or more cycles before the update)     pins and the alarm state hold; the first update after
                                                  ``CONTROL[0]`` is set again uses the mask held in its
                                                  cycle
``rst_n``                                         mask, pin registers, alarm state, pending clears and
                                                  ``alarm_latch`` are cleared at once; the pins are 0 and
                                                  ``ALARM_MASK`` reads 0
``SOFT_RESET[b]`` or the clock-activity hold      mask and pin registers are not reset; the pins follow the
                                                  updates made during the reset, each with the mask held in
                                                  its update cycle; an epoch whose band b results were cut
                                                  off ends by timeout and sets bit 3 of the alarm state,
                                                  which pin 3 shows unless masked
access to ``ALARM_MASK`` in the first cycle       as in any other cycle: a write takes effect and a read
after the reset of ``chip_regs`` is released      returns 0
any access to chip address 0x0D                   served as ``ALARM_MASK``, ``STATUS.access_error`` is not
                                                  set; a write changes [3:0] alone
``CHIP_ID`` read                                  0x434D4321; software that compares all 32 bits with
                                                  0x434D4301 refuses the chip (section 5.3)
software written for revision 1.2 writes          as in revision 1.2: ``CONTROL`` reads 3 (evaluation and
0xFFFFFFFF to ``CONTROL``                         latching on), ``ALARM_MASK`` stays 0 and the pins behave
                                                  as in revision 1.2
software written for revision 1.2 writes 0x0D     the write sets ``ALARM_MASK[3:0]`` without
(refused in revision 1.2)                         ``access_error``; from the first update after it the
                                                  pins whose bits it set are 0, until an update follows
                                                  a write of 0 there
``ALARM_MASK`` at 0, after ``rst_n`` or from the  in release 1.3, every port behaves exactly as in
first update made with it at 0                    revision 1.2, apart from an access to 0x0D (read as
                                                  ``ALARM_MASK``, no ``access_error``), a read of
                                                  ``CHIP_ID``, whose bits [7:0] read 0x13, and in
                                                  ``scan_shift`` the length of chain 9 (Landfall-CMC
                                                  specification, section 12); release 2.1 differs from
                                                  1.3 further by the band's carrier-phase measurement
                                                  and ``CHIP_ID[7:0]`` = 0x21 (Landfall-CMC
                                                  specification, section 14.4)
================================================  =========================================================
