.. ============================================================================
.. specification.rst: Landfall-CMC datasheet and processing rules
.. ============================================================================

==========================
Landfall-CMC specification
==========================

.. This draft holds the processing rules that the RTL and the reference
.. model share. Ports, registers and formats are in doc/interface.rst.

4 Band processing
=================

4.1 Samples and carrier mixing
------------------------------

A 2-bit sample is sign and magnitude: bit 1 is the sign (1 negative) and
bit 0 the magnitude, so the codes 00, 01, 10 and 11 stand for +1, +3, -1
and -3. The carrier NCO holds a 32-bit phase accumulator ``acc`` and a
20-bit whole-cycle count. In every sample of an enabled channel ``acc``
gains ``CARRIER_WORD`` and the carry out of bit 31 increments the
whole-cycle count. The carrier phase index is ``acc[31:29]``, which
selects cos and sin from the following table.

=====  ===  ===  ===  ===  ===  ===  ===  ===
index  0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
cos    2    1    -1   -2   -2   -1   1    2
sin    1    2    2    1    -1   -2   -2   -1
=====  ===  ===  ===  ===  ===  ===  ===  ===

The mixed sample is I = i cos + q sin and Q = q cos - i sin, each within
plus and minus 9.

4.2 Code generator and replicas
-------------------------------

The code NCO holds a 32-bit accumulator and a 20-bit chip count. In every
sample it gains ``CODE_WORD``, and a carry out of bit 31 ends the current
chip: the chip count increments and the code generator advances one chip.
A half-chip tick is a sample in which bit 31 of the accumulator changes
(carry or 0 to 1).

The generator has two 27-bit Fibonacci registers G1 and G2. On each chip
every register shifts one place toward bit 26 and takes into bit 0 the
parity of (register AND taps). The chip value is parity(G1 AND
``G1_OUTPUT``) XOR parity(G2 AND ``G2_OUTPUT``), with 0 standing for +1 and
1 for -1. A chip position counter runs from 0 to ``CODE_LENGTH`` - 1. When
it wraps, G1 takes ``G1_INIT`` and G2 takes the channel's ``G2_INIT``.
Independently, G1 takes ``G1_INIT`` whenever ``G1_LENGTH`` chips have
passed since it last took it. At enable both registers hold their start
states and the position is 0.

The early replica is the current chip value. The prompt replica is the
early one delayed by one half-chip tick, and the late replica by two. At
enable the prompt and late replicas are +1.

4.3 Correlators and the epoch latch
-----------------------------------

In every sample of an enabled channel the six 20-bit correlators gain
I and Q times the early, prompt and late replicas (IE, QE, IP, QP, IL,
QL), modulo 2\ :sup:`20`.

The epoch strobe is carried to ``adc_clk`` by a toggle and a two-stage
synchronizer. The first sample edge at which the synchronized toggle is
seen to change is the epoch edge. At that edge each channel's correlators,
its carrier phase {whole cycles [19:0], ``acc[31:20]``} and its code phase
{chip count [19:0], code accumulator [31:20]} are latched as they stood
before the edge's own sample, and the band's free-running 32-bit sample
count is latched likewise. The edge's sample is the first of the new
epoch, so the correlators restart with its products.

New NCO words are carried by a second toggle. They take effect at the
first sample edge at which its synchronized copy is seen to change, from
that edge's sample on. The loop engine flips this toggle once per epoch,
after it has updated the last channel, and ``band_regs`` flips it after
every write to a ``CARRIER_WORD`` or ``CODE_WORD``.

4.4 Loop engine
---------------

For every enabled channel whose ``LOOP_CLOSE`` bit is 1 the loop engine
forms two discriminators from the channel's latched correlators.

- Phase error: atan(QP / IP) / 2 pi, in 2\ :sup:`-16` cycle, signed 16
  bits, within plus and minus 0.25 cycle. It is 0 when IP and QP are both
  0, and plus or minus 0.25 cycle (the sign of QP) when only IP is 0. The
  implementation may differ from the exact value by at most 2\ :sup:`-10`
  cycle.
- Code error: (E - L) / (E + L) in 2\ :sup:`-15`, signed 16 bits, where E
  = max(abs(IE), abs(QE)) + floor(min(abs(IE), abs(QE)) / 2) and L is
  formed alike from IL and QL. It is 0 when E + L is 0. The quotient is
  rounded toward zero.

The second-order filters then update the words as follows, each product
being signed and 32 bits wide and each sum modulo 2\ :sup:`32`.

- carrier integral += ``PLL_GAIN[31:16]`` x phase error
- ``CARRIER_WORD`` = carrier base + carrier integral + ``PLL_GAIN[15:0]`` x phase error
- code integral += ``DLL_GAIN[31:16]`` x code error
- ``CODE_WORD`` = code base + code integral + ``DLL_GAIN[15:0]`` x code error

The base is the value last written over the configuration port.

4.5 Phase monitor
-----------------

Once per epoch the monitor takes the latched sample count n(e) from the
header and forms the count step d = n(e) - n(e-1) modulo 2\ :sup:`32`,
with n(-1) = 0 after a band reset. It accumulates the nominal phases as
52-bit values: nominal carrier += ``IF_WORD`` x d and nominal code +=
``CHIP_WORD`` x d, each product taken modulo 2\ :sup:`52`. Accumulating
the step keeps the nominal phases continuous when the sample count wraps
every 105 s. For channel k it then forms the following, all modulo
2\ :sup:`32` in 2\ :sup:`-12` cycle or chip.

- relative carrier phase c(e) = carrier phase - nominal carrier [51:20]
- relative code phase p(e) = code phase - nominal code [51:20]
- code-minus-carrier m(e) = ``CODE_RATIO`` x p(e) - c(e)
- second difference s(e) = c(e) - 2 c(e-1) + c(e-2), saturated to 24 bits signed

c(e) and m(e) are written to the phase history at slot (e mod 25), and
c(e-1) and c(e-2) are read from it. The history depth of a channel is 0
while it is disabled and after a band reset, and grows by one with each
epoch result of the enabled channel, saturating at 25. A second
difference is formed only when the depth, the current epoch included, is
3 or more. Otherwise ``res_sd`` is 0 and the history is not read.

5 Chip processing
=================

5.1 Collect step
----------------

Slot k is channel k of every band that ``SLOT_CONFIG[k]`` names. A result
counts for the evaluation of its epoch when its band was not held at the
epoch strobe, the band is in the slot's band mask and the result is
enabled. As each result arrives, ``clock_removal`` does the following.

- It scales the second difference to L1 cycles: a = saturate16((``res_sd``
  x ``BAND_SCALE[b]``) >> 14), with the shift arithmetic, and writes a into
  band b's lane (bits 16b+15 to 16b) of history A at 10 x (e mod 25) + k,
  through the bit mask. The lane is valid for the epoch when the result's
  ``sd_valid`` is 1.
- It reads band b's lane of history B at 10 x ((e - N) mod 25) + k, with N
  = ``CMC_DEPTH``, and forms the change ``res_cmc[19:4]`` - lane, modulo
  2\ :sup:`16` and signed. When the result's depth is N + 1 or more and
  abs(change) > ``CMC_THRESHOLD``, a type 2 record is raised. It then
  writes ``res_cmc[19:4]`` into band b's lane at 10 x (e mod 25) + k.

5.2 Clock term
--------------

When every band that was not held at the epoch strobe has delivered all
``CHANNELS`` results of the epoch, or 4,096 cycles after the strobe, or at
the next strobe, whichever comes first, the clock term of each band is the
median of its valid lanes of the epoch. For an even count it is the mean
of the two middle values, rounded toward minus infinity. A band with fewer
than three valid lanes takes the clock term of the lowest-numbered band
that has at least three. When no band has three, the phase test is
unavailable for the epoch and a type 3 record is raised. A timeout also
raises a type 3 record.

5.3 Cross-band check
--------------------

For k = 0 to ``CHANNELS`` - 1, ``crossband_check`` reads slot k of history
A, subtracts each band's clock term from its lane (17 bits), and raises a
type 0 record for each valid lane whose corrected value exceeds
``SD_THRESHOLD`` in magnitude. For each pair in ``SLOT_CONFIG[k]`` whose
two lanes are valid it forms the difference of the corrected values and
raises a type 1 record when its magnitude exceeds ``XB_THRESHOLD``. From
the history read address to the registered flag this takes 6 cycles. The
alarm pins are updated after slot ``CHANNELS`` - 1.

3 Resets
========

The following rules fix what each reset does alone. All resets are
asserted asynchronously and released synchronously, through two-stage
reset synchronizers, except the SPI frame logic.

- ``rst_n`` resets the whole chip. Its minimum length is 100 ns.
- ``SOFT_RESET[b]`` holds band b in reset on both of its clocks through
  the band's ``soft_reset`` port, from the cycle after the write until a
  later write clears it.
- The clock-activity detector of a band divides ``adc_clk`` by 8 in the
  sample domain, synchronizes the divided clock into ``core_clk`` and
  holds the band in reset when no edge of it has been seen for 64
  ``core_clk`` cycles. It releases the hold after 4 edges have been seen
  with no gap of 64 cycles. The divider is reset only by ``rst_n``.
- ``held`` is 1 while the synchronized reset of either band domain is
  asserted, and for the same cycle in which ``soft_reset`` or the
  clock-activity hold rises.
- The SPI frame logic (bit counter and shift registers) is reset while
  ``spi_cs_n`` is high or while it is not armed. It is armed in
  ``core_clk`` once ``rst_n`` has been released and ``spi_cs_n`` has been
  seen high through a two-stage synchronizer, so a frame that was running
  when ``rst_n`` was released is ignored to its end. The frame toggle,
  the held command and data and the read-data toggle are reset by
  ``rst_n`` alone, so raising ``spi_cs_n`` never cancels or repeats a
  completed frame's access.
- In ``scan_shift`` (``test_mode`` = 1) the reset synchronizers are
  bypassed, and the soft, clock-activity and ``spi_cs_n`` resets are gated
  off, so only ``rst_n`` resets anything.
