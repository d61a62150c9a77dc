# ============================================================================
# view_check.tcl: band port paths through its view or its layout
# ============================================================================

foreach lib $::env(VIEW_CHECK_LIBS) {
    read_liberty $lib
}
set side   $::env(VIEW_CHECK_SIDE)
set corner $::env(VIEW_CHECK_CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$side eq "view"} {
    # A wrapper with the band's own port names holds one instance of the view,
    # so that the band's constraints read unchanged
    set cell [lindex [get_lib_cells */cmc_band] 0]
    set widths {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set top [expr {[dict exists $widths $base] ? max($bit, [lindex [dict get $widths $base] 1]) : $bit}]
            dict set widths $base [list $direction $top]
        } else {
            dict set widths $name [list $direction -1]
        }
    }
    set declarations {}
    set connections {}
    dict for {name entry} $widths {
        lassign $entry direction top
        set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
        lappend declarations "    $direction $range$name;"
        lappend connections "        .$name\($name\)"
    }
    set wrapper $::env(VIEW_CHECK_WRAPPER)
    set channel [open $wrapper w]
    puts $channel "module band_view_wrapper ([join [dict keys $widths] {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "    cmc_band u_band (\n[join $connections ",\n"]\n    );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design band_view_wrapper
} else {
    read_verilog $::env(VIEW_CHECK_NETLIST)
    link_design cmc_band
    read_spef $::env(VIEW_CHECK_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The tree is not declared built, so the band's budgets count from the clock
# edge at its pin on both sides, as the chip sees the view
set SIGNOFF_MODE func
read_sdc $::env(VIEW_CHECK_SDC)
set_propagated_clock [all_clocks]
if {$side ne "view"} {
    read_spef $::env(VIEW_CHECK_SPEF)
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

set output [open $::env(VIEW_CHECK_OUT) w]
foreach port $::env(VIEW_CHECK_PORTS) {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
        set ends {setup max -from hold min -from}
    } else {
        set ends {output_max max -to output_min min -to}
    }
    foreach {kind delay side_flag} $ends {
        set paths [find_timing_paths $side_flag $object -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts "view: FAIL $side $corner $port $kind has no timed path"
            exit 1
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set arrival [get_property $path arrival]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $output [format "%s %s %.4f %.4f %s" $port $kind $slack $arrival $endpoint]
        puts [format "view: %s %s %-16s %-10s slack %8.4f arrival %8.4f at %s" \
            $side $corner $port $kind $slack $arrival $endpoint]
    }
}
close $output
