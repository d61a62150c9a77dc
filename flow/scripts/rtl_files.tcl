# ============================================================================
# rtl_files.tcl: source files below a top module
# ============================================================================

lassign $argv top folder

set owner [dict create]
set text [dict create]
foreach path [lsort [glob -directory $folder *.v]] {
    set channel [open $path r]
    set body [regsub -all -line {//.*$} [read $channel] {}]
    close $channel
    dict set text $path $body
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $body] {
        dict set owner $name $path
    }
}

set found {}
set pending [list $top]
while {[llength $pending]} {
    set pending [lassign $pending module]
    if {![dict exists $owner $module]} {
        continue
    }
    set path [dict get $owner $module]
    if {$path in $found} {
        continue
    }
    lappend found $path
    foreach {match name} [regexp -all -inline -line {^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()} [dict get $text $path]] {
        if {[dict exists $owner $name]} {
            lappend pending $name
        }
    }
}
puts [join $found " "]
