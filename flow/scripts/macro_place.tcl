# ============================================================================
# macro_place.tcl: place SRAMs by master name and rule
# ============================================================================

set macro_block [ord::get_db_block]
set macro_halo  [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 10.0}]
set dbu         [$macro_block getDbUnitsPerMicron]

set core [$macro_block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

set first_row  [lindex [$macro_block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]

proc macro_snap {value origin step} {
    expr {$origin + int(round(double($value - $origin) / $step)) * $step}
}

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------

# One {master anchor orientation} rule per macro
foreach rule $::env(MACRO_RULES) {
    lassign $rule pattern anchor orient

    set found {}
    foreach inst [$macro_block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 921 "macro place: [llength $found] instances of $pattern, one expected"
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]

    # Width and height as placed
    if {$orient in {R90 R270 MXR90 MYR90}} {
        set width  [$master getHeight]
        set height [$master getWidth]
    } else {
        set width  [$master getWidth]
        set height [$master getHeight]
    }

    switch -- $anchor {
        west_middle  {
            set x $core_lx
            set y [expr {$core_ly + ($core_uy - $core_ly - $height) / 2}]
        }
        east_middle  {
            set x [expr {$core_ux - $width}]
            set y [expr {$core_ly + ($core_uy - $core_ly - $height) / 2}]
        }
        southwest    {
            set x $core_lx
            set y $core_ly
        }
        southeast    {
            set x [expr {$core_ux - $width}]
            set y $core_ly
        }
        northwest    {
            set x $core_lx
            set y [expr {$core_uy - $height}]
        }
        northeast    {
            set x [expr {$core_ux - $width}]
            set y [expr {$core_uy - $height}]
        }
        default {
            utl::error FLW 922 "macro place: unknown anchor $anchor"
        }
    }
    set x [macro_snap $x $core_lx $site_width]
    set y [macro_snap $y $core_ly $row_height]

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    # Keep-out ring, clipped to the core
    set box [$inst getBBox]
    set margin [expr {int($macro_halo * $dbu)}]
    set blockage [odb::dbBlockage_create $macro_block \
        [expr {max($core_lx, [$box xMin] - $margin)}] \
        [expr {max($core_ly, [$box yMin] - $margin)}] \
        [expr {min($core_ux, [$box xMax] + $margin)}] \
        [expr {min($core_uy, [$box yMax] + $margin)}]]

    utl::info FLW 923 [format "macro place: %s (%s) %s at %.2f %.2f" \
        [$inst getName] [$master getName] $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
