# ============================================================================
# integration_figures.tcl: integration figures of the chip timed flat
# ============================================================================

set check figures
source [file join [file dirname [info script]] flat_design.tcl]

set prefix "figures: $corner $SIGNOFF_MODE"
set failed 0

proc figure {text} {
    global prefix
    puts "$prefix $text"
}

proc miss {text} {
    global corner SIGNOFF_MODE failed
    puts "figures: FAIL $corner $SIGNOFF_MODE $text"
    set failed 1
}

# A value is a figure only when it is a finite number
proc found {value} {
    expr {[string is double -strict $value] && abs($value) < 1e12}
}

# Numbers are printed only when found, so that a reader never parses a
# line that the timer left empty
proc ns {value} {
    if {![found $value]} {
        miss "value not reported: '$value'"
        return none
    }
    format %.3f $value
}

proc signed {value} {
    if {![found $value]} {
        miss "value not reported: '$value'"
        return none
    }
    format %+.3f $value
}

proc instance_name {pin} {
    regsub {/[^/]+$} [get_full_name $pin] {} name
    return $name
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return none
    }
    return [get_name $clock]
}

# Logic value that case analysis leaves on a leaf pin: 0, 1 or X
proc held_value {pin} {
    return [sta::pin_sim_logic_value $pin]
}

proc port_held_value {name} {
    return [held_value [sta::get_port_pin [get_ports $name]]]
}

proc end_arrival {path_end} {
    get_property [lindex [get_property $path_end points] end] arrival
}

# Worst path of the given check roles, or empty. Paths under a maximum delay
# count only where roles holds "bounded".
proc worst_path {roles args} {
    set worst {}
    foreach path_end [find_timing_paths {*}$args -group_path_count 10 -endpoint_path_count 1] {
        if {[$path_end check_role] ni $roles} continue
        if {[$path_end is_path_delay] && "bounded" ni $roles} continue
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Clock arrival at the band pins (M1, M2)
# ----------------------------------------------------------------------------

foreach band $bands {
    set name [get_full_name $band]
    foreach {number pin_name} {M1 core_clk M2 adc_clk} {
        set pin [get_pins -quiet $name/$pin_name]
        if {[llength $pin] != 1} {
            miss "$number no pin $name/$pin_name"
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]

        # The shift constraints hold the sample clocks low, so their pins see
        # no clock. That is accepted only where the pin is seen held.
        if {[llength $clocks] == 0} {
            set values {}
            foreach load [get_pins -quiet -of_objects [get_nets -quiet $name/$pin_name]] {
                lappend values [held_value $load]
            }
            set values [lsort -unique $values]
            if {$SIGNOFF_MODE eq "scan_shift" && [llength $values] == 1 && $values ne "X"} {
                figure "$number $name/$pin_name held $values, no clock in this mode"
            } else {
                miss "$number no clock at $name/$pin_name"
            }
            continue
        }
        if {[llength $clocks] != 1} {
            miss "$number clocks $clocks at $name/$pin_name"
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![found $late] || ![found $early]} {
            miss "$number no arrival at $name/$pin_name"
            continue
        }
        figure "$number $name/$pin_name clock $clocks rise max [ns $late] min [ns $early]"
    }
}

# ----------------------------------------------------------------------------
# SRAM input pins (M7)
# ----------------------------------------------------------------------------

set expected_srams {u_history_a.u_sram u_history_b.u_sram u_alarm_log_ram.u_sram}
foreach band $bands {
    lappend expected_srams [get_full_name $band]/u_dump_ram.u_sram [get_full_name $band]/u_history_ram.u_sram
}
set placed_srams [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $cell}]
foreach name $placed_srams {
    if {$name ni $expected_srams} {
        miss "M7 SRAM $name is none of the expected instances"
    }
}

# Worst slack over the SRAM input pins whose names match pattern, clock
# pins left out: a list of slack and pin, or empty
proc worst_pin {cell property pattern} {
    set worst {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {[string match *CLK $port] || ![string match $pattern $port]} continue
        set slack [get_property $pin $property]
        if {![found $slack]} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $port]
        }
    }
    return $worst
}

# The SRAM wrappers hold every memory enable low in shift, and the kit's
# input checks apply only while the port is enabled. The figures are then
# absent, which is accepted only where every enable is seen held low.
proc held_off {cell pattern} {
    global SIGNOFF_MODE
    if {$SIGNOFF_MODE ne "scan_shift"} {
        return 0
    }
    set enables 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {![string match $pattern [get_property $pin lib_pin_name]]} continue
        if {[held_value $pin] ne "0"} {
            return 0
        }
        incr enables
    }
    expr {$enables > 0}
}

foreach name $expected_srams {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        miss "M7 no SRAM $name"
        continue
    }
    if {[held_off $cell ?_MEN]} {
        figure "M7 $name enables held 0, no input check in this mode"
        continue
    }
    foreach {side property} {hold slack_min setup slack_max} {
        set worst [worst_pin $cell $property *]
        if {$worst eq ""} {
            miss "M7 $name no timed input pin for $side"
            continue
        }
        lassign $worst slack port
        figure "M7 $name $side worst [signed $slack] at $port"
    }
}

# ----------------------------------------------------------------------------
# Dump buffer write port (M8)
# ----------------------------------------------------------------------------

foreach band $bands {
    set name [get_full_name $band]/u_dump_ram.u_sram
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        miss "M8 no SRAM $name"
        continue
    }
    if {[held_off $cell A_MEN]} {
        figure "M8 $name port A enable held 0, no input check in this mode"
        continue
    }
    set clock_pin [get_pins -quiet $name/A_CLK]
    set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        miss "M8 $name/A_CLK reached by clocks {$clocks}"
        continue
    }
    foreach {side property class pattern} {
        setup slack_max all     A_*
        hold  slack_min data    A_DIN*
        hold  slack_min address A_ADDR*
        hold  slack_min enable  A_?EN
    } {
        set worst [worst_pin $cell $property $pattern]
        if {$worst eq ""} {
            miss "M8 $name port A $class no timed pin for $side"
            continue
        }
        lassign $worst slack port
        figure "M8 $name port A clock $clocks $side $class worst [signed $slack] at $port"
    }
}

# ----------------------------------------------------------------------------
# Setup through hold buffers (M9)
# ----------------------------------------------------------------------------

# The flow names its hold buffers hold<N> in every level
set hold_outputs {}
foreach cell [get_cells -hierarchical -filter "name =~ hold*"] {
    if {![regexp {^hold[0-9]+$} [get_property $cell name]]} continue
    set hold_cell([get_full_name $cell]) 1
    lappend hold_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
}
if {[llength $hold_outputs] == 0} {
    miss "M9 no hold buffers"
} else {
    # Crossings under a maximum delay are left out, because their bound is
    # no clock period that a hold buffer could take from
    set path_end [worst_path {setup {output setup}} -through $hold_outputs -path_delay max]
    if {$path_end eq ""} {
        miss "M9 no setup path through a hold buffer"
    } else {
        set points [get_property $path_end points]
        set hold_delay 0.0
        set buffers {}
        set previous ""
        foreach point $points {
            set pin [get_property $point pin]
            set instance [instance_name $pin]
            if {$previous ne "" && [info exists hold_cell($instance)]
                && [get_property $pin direction] eq "output"} {
                set hold_delay [expr {$hold_delay + [get_property $point arrival] - [get_property $previous arrival]}]
                lappend buffers $instance
            }
            set previous $point
        }
        set data_delay [expr {[end_arrival $path_end] - [get_property [lindex $points 0] arrival]}]
        figure "M9 hold path setup worst [signed [get_property $path_end slack]]\
            group [$path_end path_group_name] from [get_full_name [get_property $path_end startpoint]]\
            to [get_full_name [get_property $path_end endpoint]] data delay [ns $data_delay]\
            hold buffers [llength $buffers] take [ns $hold_delay] ([join $buffers ,])"
    }
}

# ----------------------------------------------------------------------------
# SPI and alarm pads (M10)
# ----------------------------------------------------------------------------

# Registers that launch on the falling edge of their clock
foreach cell [all_registers -fall_clock [all_clocks] -cells] {
    set falling_register([get_full_name $cell]) 1
}

# Launch edge of a path from a register, from its clock's waveform: a list
# of edge name and time
proc launch_edge {path_end} {
    global falling_register
    set clock [$path_end source_clk]
    set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]
    set register [instance_name [get_property $path_end startpoint]]
    if {[info exists falling_register($register)]} {
        return [list fall [lindex $waveform 1]]
    }
    return [list rise [lindex $waveform 0]]
}

# Outputs launched by a register: arrival after the launch edge and slack
set alarm_ports [lsort [lmap port [get_ports -quiet {alarm[*]}] {get_full_name $port}]]
if {[llength $alarm_ports] == 0} {
    miss "M10 no alarm ports"
}
foreach port_name [concat spi_miso $alarm_ports] {
    foreach {side min_max role} {setup max {output setup} hold min {output hold}} {
        set path_end [worst_path [list $role] -to [get_ports $port_name] -path_delay $min_max]
        if {$path_end eq ""} {
            miss "M10 $port_name no $side path"
            continue
        }
        set clock [clock_name [$path_end source_clk]]
        lassign [launch_edge $path_end] edge time
        set arrival [expr {[end_arrival $path_end] - $time}]
        figure "M10 $port_name $side clock $clock $edge edge arrival [ns $arrival]\
            slack [signed [get_property $path_end slack]] from [get_full_name [get_property $path_end startpoint]]"
    }
}

# Inputs: worst check at a register behind the pad
foreach {port_name figures_of} {
    spi_mosi {setup max setup hold min hold}
    spi_cs_n {recovery max recovery removal min removal}
} {
    set held [port_held_value $port_name]
    if {$held ne "X"} {
        if {$SIGNOFF_MODE eq "scan_shift"} {
            figure "M10 $port_name held $held, not timed in this mode"
        } else {
            miss "M10 $port_name held $held"
        }
        continue
    }
    foreach {side min_max role} $figures_of {
        set path_end [worst_path [list $role] -from [get_ports $port_name] -path_delay $min_max]
        if {$path_end eq ""} {
            miss "M10 $port_name no $side path"
            continue
        }
        figure "M10 $port_name $side clock [clock_name [$path_end target_clk]] worst\
            [signed [get_property $path_end slack]] at [get_full_name [get_property $path_end endpoint]]"
    }
}

# ----------------------------------------------------------------------------
# Reset assertion (M11)
# ----------------------------------------------------------------------------

set assertion_bound 15.0

set clear_pins {}
foreach register [all_registers -cells] {
    foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
            lappend clear_pins $pin
        }
    }
}
if {[llength $clear_pins] == 0} {
    miss "M11 no asynchronous clear pins"
}

# Release: the constraints' own bound, a recovery check
set path_end [worst_path {recovery bounded} -from [get_ports rst_n] -to $clear_pins -path_delay max]
if {$path_end eq ""} {
    miss "M11 no rst_n release path"
} else {
    figure "M11 rst_n release arrival [ns [end_arrival $path_end]] slack [signed [get_property $path_end slack]]\
        at [get_full_name [get_property $path_end endpoint]]"
}

# The recovery check times the rising edge alone. The falling edge, which
# asserts the reset, meets no check at a clear pin, so every clear pin is
# made a path end for it here. This comes last because it adds an exception.
set_max_delay $assertion_bound -ignore_clock_latency -fall_from [get_ports rst_n] -to $clear_pins
set path_end {}
foreach candidate [find_timing_paths -fall_from [get_ports rst_n] -to $clear_pins -path_delay max \
    -group_path_count 1 -endpoint_path_count 1] {
    if {$path_end eq "" || [end_arrival $candidate] > [end_arrival $path_end]} {
        set path_end $candidate
    }
}
if {$path_end eq ""} {
    miss "M11 no rst_n assertion path"
} else {
    set arrival [end_arrival $path_end]
    set result [expr {$arrival > $assertion_bound ? "over" : "within"}]
    figure "M11 rst_n assertion arrival [ns $arrival] at [get_full_name [get_property $path_end endpoint]]\
        bound [ns $assertion_bound] $result, [llength $clear_pins] clear pins"
    if {$result eq "over"} {
        miss "M11 rst_n assertion over the specification's bound"
    }
}

if {$failed} {
    puts "figures: FAIL $corner $SIGNOFF_MODE"
    exit 1
}
puts "figures: PASS $corner $SIGNOFF_MODE"
