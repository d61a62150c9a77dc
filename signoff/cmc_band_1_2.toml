# ============================================================================
# cmc_band_1_2.toml: sign-off configuration of the band partition, release 1.2
# ============================================================================
#
# The band with the spare cells of release 1.2 (eco/release_1_2.mk) on its
# routed layout of release 1.1, judged against the same locked limits, with
# the kit's own cell Liberty at every corner.

include = "signoff/cmc_band.limits.toml"
design  = "designs/cmc_band.json"

[files]
synth = "build/cmc_band/synth/netlist.v"
def   = "build/cmc_band/rel12/handoff/cmc_band.def"
gds   = "build/cmc_band/rel12/handoff/cmc_band.gds"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The cells are timed with the kit's Liberty (revision 0.1.4), the files that
# synthesis, the timing views and the project's flat timing read, rather
# than the layout flow platform's older copies (revision 0.1.3), which are
# up to 0.38 ns faster on the loop solver's paths
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# ----------------------------------------------------------------------------
# The ECO against release 1.1
# ----------------------------------------------------------------------------

# Spare cells only: the start cells keep their places, sizes and
# connections, the clock tree and the logic are those of release 1.1, and
# the spares, which are new cells on tie nets of their own, are the one
# exception
[frozen]
start  = "build/cmc_band/eco/handoff/cmc_band.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["spare_*"]
reason = "release 1.2 adds spare cells to the routed band of release 1.1, and nothing else; the spares are added cells, named spare_*, on their own tie nets"

# GOALS
