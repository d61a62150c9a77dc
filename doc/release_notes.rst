.. ============================================================================
.. release_notes.rst: release 1.0 of both levels
.. ============================================================================

===============================
Landfall-CMC release 1.0 notes
===============================

Release 1.0 holds the band partition ``cmc_band`` and the chip top
``cmc_chip`` of the four-band code-carrier coherency monitor, each routed
to GDS in IHP SG13G2 at a 7.519 ns core clock. The release commit is
5521326 (tag ``v1.0``). Both levels were built from a clean checkout of
that commit with an empty build folder by ``make signoff`` at the default
thread count of 8, and each level was then signed off again with
``signoff run signoff/<level>.toml --release``. Run numbers refer to
runs/README.rst.

1 Verdicts
==========

The verdicts of the release are given in the following table.

==========  ===========================  ================================  ===========================
Level       ``make signoff`` (recorded)  ``signoff run ... --release``     Layout
==========  ===========================  ================================  ===========================
cmc_band    SIGNOFF PASS, run 35         SIGNOFF PASS, run 37              band database of run 35
cmc_chip    SIGNOFF PASS, run 36         SIGNOFF PASS, run 38              chip database of run 36
==========  ===========================  ================================  ===========================

The routed databases of runs 35 and 36 are byte for byte those of run 30
(band ``6_final.odb`` MD5 c0e69168c0e461a194befbded7ec8859, chip
5fe69c2e25e9493e7a435bbdaa49f7e4), because the flow repeats exactly at a
fixed thread count, so every figure measured on run 30 also holds for the
release. The project's own checks, each with its failing bad input, ran
as steps of the same ``make signoff`` and passed (20 of 20 steps).

2 Figures
=========

The worst sign-off slack of each level, mode and corner is given in the
following table, in ns (runs 35 and 36, equal in runs 37 and 38).

==========  ==========  ===========  ==========  ===========  ==========
Level       Mode        Setup slow   Setup fast  Hold slow    Hold fast
==========  ==========  ===========  ==========  ===========  ==========
cmc_band    func        +0.363       +1.410      +0.171       +0.030
cmc_band    scan_shift  +0.831       +1.750      +0.143       +0.093
cmc_chip    func        +0.052       +3.114      +0.364       +0.127
cmc_chip    scan_shift  +1.606       +7.015      +0.383       +0.127
==========  ==========  ===========  ==========  ===========  ==========

The other figures of the release are listed in the README's table of
targets, and the integration figures in the Landfall-CMC integration
notes, section 11.

3 Hand-off contents
===================

``make handoff`` writes the hand-off folder of each level from the
signed-off databases, with a manifest of every file's size, MD5 digest,
source, writing step, checkout and sign-off run. Its files are listed in
the following table.

==========  =====================================================================
Level       Files
==========  =====================================================================
cmc_band    GDS, routed netlist, SPEF at nominal RC, LEF abstract, Liberty at the
            slow, typical and fast corners (each written in a session of its
            own), source SDC, resolved SDC of ``func``, ``scan_shift`` and the
            views' own mode, manifest
cmc_chip    GDS sealed and filled, routed netlist, SPEF at nominal RC, source SDC,
            resolved SDC of ``func`` and ``scan_shift``, manifest
==========  =====================================================================

The manifests of the release's hand-off folders are committed as
runs/handoff_cmc_band.txt and runs/handoff_cmc_chip.txt, and each lists
every file that sign-off read as equal to what it judged. The chip's
sealed and filled GDS of runs 36 and 38 (SHA-256 bda568b6...) came from a
fill whose tiles were inserted in the order that its threads finished,
so building it again gave other bytes with the same shapes and
instances in every one of its 454 cells (``scripts/gds_compare.py``).
The fill now inserts its tiles in a fixed order and is redone only when
its inputs change. The chip GDS of the hand-off was built so (MD5
f77ec36e42b88849b4dc78eac145b18b), and run 39 signed the chip off whole
on it, SIGNOFF PASS with the figures of run 36.

4 Known limitations
===================

The release has the following known limitations. Each is also listed in
the README with its state.

- The chip's DRC ran the kit's main rules and density, but not its extra
  rules, which take over an hour on one core at this size.
- Flat timing across the hierarchy leaves +0.003 ns of setup at the slow
  corner on a path inside ``u_band3``'s loop solver, where the band
  alone keeps +0.363 ns. The chip's tree delivers the band's clock with
  its own skew, so no setup margin is left there for the fill.
- With the chip's metal fill extracted and held at ground, flat timing
  misses setup at the slow corner in ``func`` by up to 0.092 ns on the
  loop solver's ``y[23]`` in every band copy (``make
  cmc_chip-fill-timing``, a listed miss). Floating fill adds less, so the
  true figure lies between +0.003 and -0.092 ns. No fill-aware SPEF is
  handed off.
- Each level is handed off with one SPEF at nominal RC, because the kit's
  flow platform holds one set of extraction rules. Sign-off scales its
  capacitance by 1.12 at the slow corner and 0.88 at the fast corner.
- One band mutant survives (bit 25 of the dump writer's sample count,
  which no bench run reaches in its time), and four chip mutants survive,
  each with its reason in runs/closure.rst, section 6.
- The chip's routed netlist is not proved equal to its RTL by the
  project's own equivalence check, because the pad cells of the dropped
  scan outputs have no partner. The sign-off's equivalence and RTL
  checks pass on it.
- The hold-buffer report's own timing sessions read the band's worst hold
  below zero at the slow corner on nominal parasitics (-0.029 ns in
  ``func``, -0.133 ns in ``scan_shift``), where sign-off reads +0.171 and
  +0.143 ns. The worst path there is an input port (``cfg_wdata[27]``
  into its pin register), whose register's clock arrives 0.46 ns after
  the mean arrival that the port budget counts from. Why sign-off reads
  those paths higher is not explained. Flat timing with the spine's real
  registers gives the band's input paths +0.226 ns at the fast corner.
- Sign-off does not see antenna breaks on nets that cross a band's edge,
  because the band's abstract carries no antenna areas. The flow puts a
  diode beside every band input and every gate that a band output
  drives. The chip GDS of run 36 was checked once with a stricter copy
  of the kit's antenna deck, written at run time, which counts a
  protection diode only where it sits on the net itself. It found no
  marker, in 36 minutes on two threads. The stricter deck was not seen
  to fail on a bad input, so it stands as a probe and not as a check.
