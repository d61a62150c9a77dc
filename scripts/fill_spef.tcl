# ============================================================================
# fill_spef.tcl: parasitics of a routed level with its metal fill
# ============================================================================

proc fail {message} {
    puts "fill: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Design, as the flow's final report loads it
# ----------------------------------------------------------------------------

# The extraction splits wires by what it reads from the cells' Liberty, so
# both corners of the flow's final report are loaded to repeat its SPEF exactly
define_corners slow fast
foreach lib $::env(FILL_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FILL_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(FILL_ODB)
read_sdc $::env(FILL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
global_connect

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
puts "fill: [llength $obstructions] routing obstructions deleted"

set extract_options [list -ext_model_file $::env(FILL_RULES) {*}$::env(FILL_EXTRACT_OPTIONS)]
define_process_corner -ext_model_index 0 X

# ----------------------------------------------------------------------------
# Plain extraction
# ----------------------------------------------------------------------------

extract_parasitics {*}$extract_options
write_spef $::env(FILL_PLAIN_SPEF)

# ----------------------------------------------------------------------------
# Fill as special wires of the ground net
# ----------------------------------------------------------------------------

# Fill floats in silicon. Held at ground it adds the most capacitance it can.
# It joins the existing ground net, because a new net would renumber the
# SPEF's name map.
set ground [$block findNet $::env(FILL_NET)]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
    fail "no ground net $::env(FILL_NET)"
}
set swire [odb::dbSWire_create $ground ROUTED]

set start [clock milliseconds]
set source [open $::env(FILL_BOXES)]
set count 0
while {[gets $source line] >= 0} {
    if {[scan $line "%s %d %d %d %d" name x1 y1 x2 y2] != 5} {
        fail "unparsed fill line: $line"
    }
    if {![info exists layers($name)]} {
        set layers($name) [$tech findLayer $name]
        if {$layers($name) eq "NULL"} {
            fail "no layer $name"
        }
        set squares($name) 0
    }
    odb::dbSBox_create $swire $layers($name) $x1 $y1 $x2 $y2 STRIPE
    incr squares($name)
    incr count
}
close $source
foreach name [lsort [array names squares]] {
    puts [format "fill: %-10s %8d rectangles" $name $squares($name)]
}
puts [format "fill: %d rectangles loaded in %.1f s" $count [expr {([clock milliseconds] - $start) / 1000.0}]]

# ----------------------------------------------------------------------------
# Extraction with fill
# ----------------------------------------------------------------------------

extract_parasitics {*}$extract_options
write_spef $::env(FILL_SPEF)
puts "fill: wrote $::env(FILL_SPEF)"
