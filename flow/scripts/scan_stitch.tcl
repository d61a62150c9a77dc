# ============================================================================
# scan_stitch.tcl: chain the scan flip-flops by location
# ============================================================================

set stitch_block [ord::get_db_block]
set stitch_db    [ord::get_db]

set chain_ports {}
foreach pair $::env(SCAN_CHAINS) {
    lappend chain_ports [split $pair :]
}
set no_end_patterns {*sync_stage1*}
if {[info exists ::env(SCAN_NO_END)]} {
    set no_end_patterns $::env(SCAN_NO_END)
}
set stripe_height 20.0

# Clock root of a register: the input port or the test clock mux that heads its branch
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2* $master]} {
            return [$inst getName]
        }
        set input [$inst findITerm [expr {[string match *gcp* $master] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return deep
}

# A register whose clock passes an odd number of inverters takes the falling edge
proc scan_falling {inst} {
    set net [[$inst findITerm CLK] getNet]
    set falling 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $falling
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_mux2* $master]} {
            return $falling
        }
        if {[string match sg13g2_inv_* $master]} {
            set falling [expr {!$falling}]
        }
        set input [[$driver getInst] findITerm [expr {[string match *gcp* $master] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $falling
        }
        set net [$input getNet]
    }
    return $falling
}

proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$iterm getBlock] $name]
        $iterm connect $net
    }
    return $net
}

# Net of a scan port on the core side: through the pad cell where the port has one
proc scan_port_net {bterm core_pin} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
            return [[[$iterm getInst] findITerm $core_pin] getNet]
        }
    }
    return $net
}

proc scan_new_inst {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Flip-flops by clock branch
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$stitch_block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        dict lappend domains $root $inst
    }
}
if {![dict size $domains]} {
    utl::error FLW 911 "scan stitch: no scan flip-flops"
}

# Branches in order of falling mean height, so that the chains run north to south
set ranked {}
dict for {root insts} $domains {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
    }
    set behind_mux 0
    set root_inst [$stitch_block findInst $root]
    if {$root_inst ne "NULL" && [string match sg13g2_mux2* [[$root_inst getMaster] getName]]} {
        set behind_mux 1
    }
    lappend ranked [list [expr {$sum / [llength $insts]}] $root $behind_mux]
}
set ranked [lsort -real -decreasing -index 0 $ranked]

# The scan inputs are timed on core_clk, so where SCAN_PORT_BRANCH_FIRST is
# set the branches behind a test clock multiplexer go last, and every chain
# starts on a register of the port's own clock. A scan input into such a
# branch would be a crossing in func, bounded with the core period, and the
# hold delay that it needs in shift would then miss that bound.
if {[info exists ::env(SCAN_PORT_BRANCH_FIRST)] && $::env(SCAN_PORT_BRANCH_FIRST)} {
    set ranked [lsort -integer -index 2 $ranked]
}
set ordered {}
set stripe [expr {int($stripe_height * [$stitch_block getDbUnitsPerMicron])}]
foreach entry $ranked {
    set root [lindex $entry 1]
    set keyed {}
    foreach inst [dict get $domains $root] {
        lassign [$inst getLocation] x y
        set row [expr {-$y / $stripe}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2] $root
    }
    utl::info FLW 912 "scan stitch: branch $root, [llength [dict get $domains $root]] flip-flops"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set total [expr {[llength $ordered] / 2}]
set chain_count [llength $chain_ports]
set tie_index 0
set lockup_count 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chain_ports $chain] in_name out_name
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $ordered [expr {2 * $first}] [expr {2 * $last + 1}]]

    # Falling-edge registers lead the chain. A falling-edge register behind a
    # rising-edge one takes the bit that the rising one took half a cycle
    # before, so the chain would hold one bit less than it has registers.
    set falling_members {}
    set rising_members {}
    foreach {inst root} $members {
        if {[scan_falling $inst]} {
            lappend falling_members $inst $root
        } else {
            lappend rising_members $inst $root
        }
    }
    set members [concat $falling_members $rising_members]

    # A chain may not end on a synchronizer's first stage, nor on a falling-edge
    # register, which would leave its scan output half a cycle: the last register
    # that may end it moves to the end
    for {set tail [expr {[llength $members] - 2}]} {$tail >= 0} {incr tail -2} {
        set barred [scan_falling [lindex $members $tail]]

        # The tester strobes the scan outputs on core_clk, so the last register
        # is one that takes its clock from no test clock multiplexer, which
        # would make the scan output a crossing in func
        set end_root [$stitch_block findInst [lindex $members [expr {$tail + 1}]]]
        if {$end_root ne "NULL" && [string match sg13g2_mux2* [[$end_root getMaster] getName]]} {
            set barred 1
        }
        foreach pattern $no_end_patterns {
            if {[string match $pattern [[lindex $members $tail] getName]]} {
                set barred 1
            }
        }
        if {!$barred} {
            break
        }
    }
    if {$tail < 0} {
        utl::error FLW 916 "scan stitch: chain $in_name has no register that may end it"
    }
    set pair [lrange $members $tail [expr {$tail + 1}]]
    set members [concat [lreplace $members $tail [expr {$tail + 1}]] $pair]

    set in_term [$stitch_block findBTerm $in_name]
    set out_term [$stitch_block findBTerm $out_name]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        utl::error FLW 913 "scan stitch: no port $in_name or $out_name"
    }

    # Scan input
    set previous_net [scan_port_net $in_term p2c]
    set previous_root ""
    set previous_clock ""
    set previous_inst ""
    set previous_falling 0
    set chain_lockups 0
    foreach {inst root} $members {
        set scan_in [$inst findITerm SCD]
        set falling [scan_falling $inst]
        if {$previous_inst ne "" && $falling && !$previous_falling} {
            utl::error FLW 917 "scan stitch: chain $in_name passes from rising to falling edge at [$inst getName]"
        }

        # Lockup latch where the chain passes to another clock branch on the
        # same edge. It is open while the previous register's clock pin is low,
        # so the bit moves on half a cycle after its launch and the skew between
        # the branches cannot race it. A falling to rising step gets none,
        # because its half cycle already covers the skew and a latch on that
        # clock would open at the edge where the next register captures.
        if {$previous_root ne "" && $root ne $previous_root && $falling == $previous_falling} {
            lassign [$previous_inst getLocation] x y
            set latch [scan_new_inst sg13g2_dllrq_1 scan_lockup_$lockup_count $x $y]
            set tie [scan_new_inst sg13g2_tiehi scan_lockup_tie_$lockup_count $x $y]
            set tie_net [odb::dbNet_create $stitch_block scan_lockup_high_$lockup_count]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect $previous_clock
            set previous_net [odb::dbNet_create $stitch_block scan_lockup_q_$lockup_count]
            [$latch findITerm Q] connect $previous_net
            incr lockup_count
            incr chain_lockups
        }

        $scan_in connect $previous_net
        set previous_net [scan_net_of [$inst findITerm Q] "scan_q_[$inst getId]"]
        set previous_root $root
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_inst $inst
        set previous_falling $falling
    }

    # Scan output: the constant driver of the port goes, a buffer joins the last register
    set out_net [scan_port_net $out_term c2p]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
    }
    lassign [$previous_inst getLocation] x y
    set buffer [scan_new_inst sg13g2_buf_2 scan_out_buffer_$chain $x $y]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net

    utl::info FLW 914 "scan stitch: chain $in_name -> $out_name, [expr {[llength $members] / 2}] flip-flops, [expr {[llength $falling_members] / 2}] on the falling edge first, $chain_lockups lockup latches"
}
# New latches, ties and buffers join the supply nets
global_connect
utl::info FLW 915 "scan stitch: $lockup_count lockup latches"
