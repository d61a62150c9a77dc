# ============================================================================
# topmetal2_wide_space.drc: TopMetal2 space beside wide lines
# ============================================================================
#
# The SG13G2 design rules recommend (rule TM2.bR) that two TopMetal2 shapes
# stand at least 5.0 um apart where one of them is wider than 5.0 um and the
# two run side by side for more than 50.0 um. The kit's deck runs TM2.bR in
# the sign-off but flags no two lines that are both wider than 5.0 um, so the
# chip's sign-off configuration runs this script as one of its own decks
# (decks.own), with $input, $top_cell and $report set. By hand:
#
#   klayout -b -r signoff/decks/topmetal2_wide_space.drc \
#       -rd input=GDS -rd top_cell=TOP -rd report=REPORT.lyrdb
#
# Only drawn TopMetal2 (134/0) counts; fill (134/22) does not. The chip
# holds no inductor, which the kit's rule leaves out of the wide lines.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)

min_space_um = 5.0
wide_um      = 5.0
min_run_um   = 50.0

top_metal2 = input(134, 0).merged

# Parts of the metal wider than wide_um: a shape that shrinks by half that
# width on each side and grows back keeps only them
wide_parts = top_metal2.sized(-wide_um / 2.0).sized(wide_um / 2.0)

# Facing edges closer than min_space_um whose projection on each other is
# longer than min_run_um. Transparent: a shape between the two does not hide
# them, since it would stand closer than min_space_um itself. A pair of wide
# lines is found from each side; the marker of one place is the merged area
# of its edge pairs.
close = top_metal2.separation(wide_parts, min_space_um.um, projection, transparent,
                              projection_limits(min_run_um.um + 0.001.um, nil))
close.polygons.merged.output("TM2.bR",
    "TopMetal2 space beside a line wider than #{wide_um} um, over a run of more " \
    "than #{min_run_um} um: #{min_space_um} um at least")
