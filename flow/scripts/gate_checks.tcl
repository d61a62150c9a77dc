# ============================================================================
# gate_checks.tcl: constraints, macros and supplies of a placed level
# ============================================================================

set failed 0
proc gate_result {name ok text} {
    upvar #0 failed failed
    puts [format "gate: %-24s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        set failed 1
    }
}

foreach lib $::env(GATE_LIBS) {
    read_liberty $lib
}
read_db $::env(GATE_ODB)

# The level's own SDC, so that a name that matches nothing shows in this log
read_sdc $::env(GATE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

with_output_to_variable setup_report { check_setup -verbose }
set problems [regexp -all -line {^Warning} $setup_report]
gate_result constrained [expr {$problems == 0}] "[string map {\n { }} [string trim $setup_report]]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend bad "[$inst getName] off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$inst getName] < [$other getName]
            && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
    }
}
gate_result macros [expr {[llength $macros] && ![llength $bad]}] "[llength $macros] macros [join $bad {, }]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
set example ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                incr open_pins
                if {$example eq ""} {
                    set example "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
}
gate_result supply_pins [expr {$open_pins == 0}] "$open_pins unconnected $example"

foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    gate_result "grid_$net" $ok [expr {$ok ? "" : $message}]
}

if {$failed} {
    exit 1
}
