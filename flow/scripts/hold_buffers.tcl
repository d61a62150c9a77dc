# ============================================================================
# hold_buffers.tcl: hold-buffer area of a routed level
# ============================================================================

foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_ODB)

# The port budgets count from the mean clock arrival, which needs the wires, and
# the loads that the constraints set are timed only once the wires are read again
read_spef $::env(HOLD_SPEF)
set SIGNOFF_MODE $::env(HOLD_MODE)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)

set corner $::env(HOLD_CORNER)
set limit  $::env(HOLD_LIMIT_PCT)

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

# Fill cells, macros and the pad ring are no standard-cell logic, so they
# stay out of the base
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set hold_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match $::env(HOLD_PATTERN) [$inst getName]]} {
        lappend hold_cells [list [$inst getName] $area]
    }
}
if {$cell_count == 0} {
    puts "hold: FAIL no standard cells in $::env(HOLD_ODB)"
    exit 1
}

# ----------------------------------------------------------------------------
# Hold buffers at this corner
# ----------------------------------------------------------------------------

# A buffer is needed at this corner where the hold slack behind it is less
# than its own delay
set hold_area   0.0
set needed      0
set needed_area 0.0
foreach entry $hold_cells {
    lassign $entry name area
    set hold_area [expr {$hold_area + $area}]
    set input  [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
    set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    set slack  [get_property $output slack_min]
    set late   [get_property $output arrival_min]
    set early  [get_property $input arrival_min]

    # A buffer on paths that this mode does not time has infinite slack
    if {[catch {expr {$late - $early}} delay] || [catch {expr {$slack < $delay}} short]} continue
    if {$short} {
        incr needed
        set needed_area [expr {$needed_area + $area}]
    }
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold: %s %s, standard cells %d, %.0f um2" $corner $SIGNOFF_MODE $cell_count $cell_area]
puts [format "hold: %s %s, hold buffers %d, %.0f um2, %.2f%% (limit %g%%)" \
    $corner $SIGNOFF_MODE [llength $hold_cells] $hold_area $share $limit]
puts [format "hold: %s %s, needed at this corner %d, %.0f um2, %.2f%%" \
    $corner $SIGNOFF_MODE $needed $needed_area [expr {100.0 * $needed_area / $cell_area}]]
with_output_to_variable worst { report_worst_slack -min -digits 3 }
if {![regexp {worst slack min (\S+)} $worst -> worst_slack]} {
    puts "hold: FAIL no hold slack reported"
    exit 1
}
# HOLD_PARASITICS names the SPEF that was read (the hand-off SPEF by default)
set parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : "nominal parasitics"}]
puts "hold: $corner $SIGNOFF_MODE, worst hold slack $worst_slack ns on $parasitics"

if {$share > $limit} {
    puts "hold: FAIL $corner $SIGNOFF_MODE hold buffers over the limit"
    exit 1
}
puts "hold: PASS $corner $SIGNOFF_MODE"
