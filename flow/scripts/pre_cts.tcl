# ============================================================================
# pre_cts.tcl: sample tree root at the partition centre
# ============================================================================

# The test clock multiplexer is the one cell on the sample clock port's net.
# It heads the sample tree and is moved to the core centre, so that its
# scan-mode core_clk branch is as long as the branches of the core tree.
set tree_block [ord::get_db_block]
set sample_port [$tree_block findBTerm adc_clk]
if {$sample_port eq "NULL"} {
    utl::error FLW 931 "pre_cts: no adc_clk port"
}

set roots [lmap iterm [[$sample_port getNet] getITerms] { $iterm getInst }]
if {[llength $roots] != 1} {
    utl::error FLW 932 "pre_cts: adc_clk reaches [llength $roots] cells, one test multiplexer expected"
}
set root [lindex $roots 0]

set core [$tree_block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
$root setLocation $centre_x $centre_y
$root setPlacementStatus PLACED
detailed_placement

lassign [$root getLocation] root_x root_y
set dbu [$tree_block getDbUnitsPerMicron]
puts "pre_cts: [$root getName] at [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] um"
