==========================================
Release 1.3 metal-only ECO: work in progress
==========================================

Release 1.3 adds the alarm-pin mask (``ALARM_MASK`` at 0x0D) and the metal
revision in ``CHIP_ID[7:0]`` (0x13) to the routed 1.2 chip, using the spine's
spare cells and the metal layers only (``make cmc_chip-rel13``). This record
covers the runs made so far. Release 1.3 is not signed off.

Change and patch
================

The changed sinks were found with the cone comparison of the 1.2 and 1.3
netlists (``make rel13-cones``): the four pin registers, the four mask
registers, ``read_data[4:0]``, ``access_error`` and the four alarm pads'
driver chains. Every sink of ``chip_regs`` and ``alarm_log`` was proved
by the SMT solver, since random values did not reach the one-address
decodes of ``read_data[4]`` and ``access_error``.

The change at the register boundary is ``eco/patch_1_3.v``. It reads four
decodes that the 1.2 chip already has (``target_chip``, the decode state,
``reg_addr`` zero and ``reg_addr[5:4]`` zero), found by their values in a
simulation of the 1.2 netlist and proved with the whole layout by the
equivalence check. Synthesis onto the spare types gives 45 cells
(9 ``mux2_1``, 14 ``nand2_1``, 11 ``nor2_1``, 11 ``inv_2``) and the eight
registers are spare flip-flops. Synthesizing the same change with the
field in ``CONTROL[5:2]`` instead gave 57 gates against 59, before the
taps, so the free address costs two gates.

Spares used and left after the last run, by cluster (clusters not listed
are unused, 14 cells each besides their ties):

=======  ====  ====
Cluster  Used  Left
=======  ====  ====
4        2     12
5        6     8
6        10    4
7        9     5
8        9     5
9        6     8
17       2     12
18       3     11
19       4     10
20       2     12
=======  ====  ====

The stage also used 19 spare buffers for distance and fanout, counted apart
from the table. Every spare register joins scan chain 9 behind
``u_alarm_log.alarm[0]`` (chain 9 grows from 1,576 to 1,584) and takes a
clock leaf of the same tree depth as its nearest module register.

Runs
====

Each run below is the ECO chain followed by ``signoff run
signoff/cmc_chip_1_3.toml --only slack,electrical,clocks``.

====  ===========================================  ================  ======================
Run   Change                                       Slow func setup   Other fails
====  ===========================================  ================  ======================
A     nearest spare, no buffers                    -5.72 ns          clock slew 501 ps
B     spare buffers beyond 150 um, 6 far ones      -5.83 ns          hold -0.50 ns
C     decodes taken from the 1.2 chip (45 cells)   -2.54 ns          hold, slew
D     late inputs last, critical nets weighted     -1.29 ns          slew 2.55 ns
E     explicit enable multiplexers                 -3.66 ns          none
F     ``target_chip`` read from a light copy       -2.72 ns          none
====  ===========================================  ================  ======================

In run F, hold, slews, loads, clock slew and skew pass at every corner, and
7 endpoints miss slow setup, by 6.87 ns in all. The worst path runs from
``access_addr[11]`` through the 1.2 ``target_chip`` decode and six spare
gates, spread over clusters 6 to 9, to ``read_data[3]``. Its spare
``nor2_1`` drives 195 fF (2.49 ns slew) and the next ``nand2_1`` 133 fF,
because the spares of one cone lie up to 280 um apart. The spare buffers
near these drivers had already been taken by other nets.

Open
====

* Slow-corner setup on the ``read_data`` and pin paths (run F, -2.72 ns).
  The next step is to place the decode's cells in one or two clusters, to
  give each long net a spare buffer beside its driver, and to add setup
  rounds with spare buffers and inverters.
* The router's repair rerouted 466 nets that the change did not touch, so
  Metal2 to Metal5, Via1 to Via4, TopVia1 and TopMetal1 change. Metal1
  stays as released (mask compare of run C). Keeping the untouched wiring
  would need the held-net routing that the layout notes describe, and it
  has not been tried.
* The full sign-off, fill, seal ring, scan shift simulation and the
  release steps have not been run on a 1.3 layout.
