# ============================================================================
# spoil_spef.tcl: scales the resistance of one net in a SPEF
# ============================================================================

lassign $argv input output target factor
set instance [file dirname $target]
set pin      [file tail $target]

set in  [open $input r]
set out [open $output w]
fconfigure $in  -buffersize 1048576
fconfigure $out -buffersize 1048576

set index   ""
set section ""
set on_net  0
set spoiled 0

# A net's connections come ahead of its resistances, so one pass serves
while {[gets $in line] >= 0} {
    # Instance names are escaped in the name map
    if {$index eq "" && [regexp {^\*(\d+) (\S+)$} $line -> number name]} {
        if {[string map {\\ ""} $name] eq $instance} {
            set index "*$number"
        }
    } elseif {[string match "\*D_NET *" $line]} {
        set section ""
        set on_net 0
    } elseif {[string match "\*CONN*" $line]} {
        set section conn
    } elseif {[string match "\*CAP*" $line]} {
        set section cap
    } elseif {[string match "\*RES*" $line]} {
        set section res
    } elseif {[string match "\*END*" $line]} {
        set section ""
    } elseif {$section eq "conn" && [lindex $line 0] eq "*I" && [lindex $line 1] eq "$index:$pin"} {
        set on_net 1
    } elseif {$section eq "res" && $on_net && [llength $line] == 4} {
        lassign $line number from to value
        set line "$number $from $to [expr {$value * $factor}]"
        incr spoiled
    }
    puts $out $line
}
close $in
close $out

if {$index eq ""} {
    puts stderr "spoil_spef: no instance $instance in $input"
    exit 1
}
if {$spoiled == 0} {
    puts stderr "spoil_spef: no resistance on the net of $target"
    exit 1
}
puts "spoil_spef: $spoiled resistances of the net of $target scaled by $factor"
