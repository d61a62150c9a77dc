# ============================================================================
# pad_ring.tcl: pad ring, corners, fillers and bond pads
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# Shared with the procs below, so global: the hook runs inside a proc
set ::pad_width 80.0
set ::corner_end [expr {$chip::io_offset + $chip::pad_depth}]

# ============================================================================
# Pad supplies
# ============================================================================

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ============================================================================
# Pad rows
# ============================================================================

make_fake_io_site -name IOLibSite  -width 1 -height $chip::pad_depth
make_fake_io_site -name IOLibCSite -width $chip::pad_depth -height $chip::pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $chip::io_offset

# ============================================================================
# Pad lookup
# ============================================================================

# Pads by the name after u_pad_ (port, port_bit, or side_supply)
set ::pads [dict create]
foreach inst [chip::instances_of sg13g2_IOPad*] {
    if {[regexp {u_pad_([A-Za-z0-9_]+)$} [$inst getName] -> key]} {
        dict set ::pads $key $inst
    }
}

proc pad_named {key} {
    if {![dict exists $::pads $key]} {
        error "no pad u_pad_$key"
    }
    dict get $::pads $key
}

# Signal pads wired to band b alone, each with the place of its partition
# pin along the edge (x on north and south, y on east and west). Clock,
# reset and test pads also reach the band but serve the whole chip.
proc band_pads {band axis} {
    set band_inst [chip::band_instance $band]
    set found {}
    dict for {key inst} $::pads {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [$iterm getMTerm] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] eq "pad"} continue
            set others [lsearch -all -inline -not [$net getITerms] $iterm]
            if {[llength $others] != 1 || [[lindex $others 0] getInst] ne $band_inst} continue
            set pin [[[lindex $others 0] getMTerm] getName]
            lassign [chip::band_pin_point $band $pin] x y
            lappend found [list $key [expr {$axis eq "x" ? $x : $y}]]
        }
    }
    lsort -real -index 1 $found
}

# ============================================================================
# Placement along one edge
# ============================================================================

# Items run from the edge's low end to its high end. A group {signal
# {key ..} centre} abuts its pads around the centre; a run {supply {key ..}}
# spreads its pads evenly over the room that the groups leave, so that a
# filler separates every supply pad from its neighbours.
proc place_edge {row items} {
    set low  $::corner_end
    set high [expr {($row in {IO_NORTH IO_SOUTH} ? $chip::die_width : $chip::die_height) - $::corner_end}]

    # Groups first, kept inside the edge and apart from each other
    set starts {}
    set previous_end $low
    foreach item $items {
        lassign $item kind keys centre
        if {$kind ne "signal"} {
            lappend starts {}
            continue
        }
        set width [expr {[llength $keys] * $::pad_width}]
        set start [expr {round($centre - $width / 2.0)}]
        set start [expr {min(max($start, $previous_end), $high - $width)}]
        lappend starts $start
        set previous_end [expr {$start + $width}]
    }

    # Supply runs between the groups
    set index 0
    foreach item $items {
        lassign $item kind keys
        if {$kind eq "signal"} {
            set position [lindex $starts $index]
            foreach key $keys {
                place_pad -row $row -location [expr {$position + $::pad_width / 2.0}] [[pad_named $key] getName]
                set position [expr {$position + $::pad_width}]
            }
        } else {
            set room_low $low
            for {set i [expr {$index - 1}]} {$i >= 0} {incr i -1} {
                if {[lindex $starts $i] ne ""} {
                    set room_low [expr {[lindex $starts $i] + [llength [lindex $items $i 1]] * $::pad_width}]
                    break
                }
            }
            set room_high $high
            for {set i [expr {$index + 1}]} {$i < [llength $items]} {incr i} {
                if {[lindex $starts $i] ne ""} {
                    set room_high [lindex $starts $i]
                    break
                }
            }
            set count [llength $keys]
            set spacing [expr {($room_high - $room_low - $count * $::pad_width) / ($count + 1)}]
            if {$spacing < 1.0} {
                error "$row: no room for supply pads $keys between $room_low and $room_high"
            }
            set k 1
            foreach key $keys {
                set start [expr {round($room_low + $k * $spacing + ($k - 1) * $::pad_width)}]
                place_pad -row $row -location [expr {$start + $::pad_width / 2.0}] [[pad_named $key] getName]
                incr k
            }
        }
        incr index
    }
}

# Centre of a band's pad group and the pads in the order of its pins
proc band_group {band axis} {
    set found [band_pads $band $axis]
    if {[llength $found] == 0} {
        error "no pads wired to band $band"
    }
    set keys [lmap pair $found { lindex $pair 0 }]
    set sum 0.0
    foreach pair $found {
        set sum [expr {$sum + [lindex $pair 1]}]
    }
    list signal $keys [expr {$sum / [llength $found]}]
}

set spine_centre [expr {($chip::spine_lly + $chip::spine_ury) / 2.0}]

# ============================================================================
# Edges
# ============================================================================

# North, west to east: bands 0 and 1 face their partitions
place_edge IO_NORTH [list \
    {supply {north_vdd0 north_vss0}} \
    [band_group 0 x] \
    {supply {north_iovdd north_iovss}} \
    [band_group 1 x] \
    {supply {north_vdd1 north_vss1}}]

# South, west to east: bands 2 and 3
place_edge IO_SOUTH [list \
    {supply {south_vdd0 south_vss0}} \
    [band_group 2 x] \
    {supply {south_iovdd south_iovss}} \
    [band_group 3 x] \
    {supply {south_vdd1 south_vss1}}]

# East, south to north: SPI and alarm pads beside the spine's east end
place_edge IO_EAST [list \
    {supply {east_vdd0 east_vss0 east_iovdd}} \
    [list signal {alarm_0 alarm_1 alarm_2 alarm_3 spi_miso spi_mosi spi_sck spi_cs_n} $spine_centre] \
    {supply {east_iovss east_vdd1 east_vss1}}]

# West, south to north: clock and reset in the southwest corner, test pads
# beside the spine's west end
place_edge IO_WEST [list \
    [list signal {core_clk rst_n} 0.0] \
    {supply {west_vdd0 west_vss0 west_iovdd}} \
    [list signal {test_mode scan_en scan_in_8 scan_in_9 scan_out_8 scan_out_9} $spine_centre] \
    {supply {west_iovss west_vdd1 west_vss1}}]

# ============================================================================
# Corners, fillers and bond pads
# ============================================================================

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}

connect_by_abutment

set pad_names [lmap inst [dict values $::pads] { $inst getName }]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] $pad_names

# Chip pins on the pads' own pad pins
set pad_pins {}
foreach inst [dict values $::pads] {
    set iterm [$inst findITerm pad]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pad_pins "[$inst getName]/pad"
    }
}
place_io_terminals $pad_pins

remove_io_rows

# ============================================================================
# Routing obstructions over the ring
# ============================================================================

# The pad cells' own views block Metal1 to TopMetal1, but fillers, corners
# and the gaps between cells are covered here as well, on every side, so that
# no signal wire or repair cell enters the ring. The 2 um next to the core
# stays open for the pads' core-side pins. The supply connections from the
# core ring run on TopMetal1 and TopMetal2, which stay open.
set ring_depth [expr {$::corner_end - 2.0}]
set ring_boxes [list \
    [list 0.0 0.0 $chip::die_width $ring_depth] \
    [list 0.0 [expr {$chip::die_height - $ring_depth}] $chip::die_width $chip::die_height] \
    [list 0.0 0.0 $ring_depth $chip::die_height] \
    [list [expr {$chip::die_width - $ring_depth}] 0.0 $chip::die_width $chip::die_height]]
set ring_block [ord::get_db_block]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    foreach box $ring_boxes {
        lassign $box x1 y1 x2 y2
        odb::dbObstruction_create $ring_block $layer \
            [chip::to_dbu $x1] [chip::to_dbu $y1] [chip::to_dbu $x2] [chip::to_dbu $y2]
    }
}
