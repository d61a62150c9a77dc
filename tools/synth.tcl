# ============================================================================
# synth.tcl: gatesyn synthesis of one level
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top      [setting SYNTH_TOP]
set netlist  [setting SYNTH_NETLIST]
set report   [setting SYNTH_REPORT]
set stages   [setting SYNTH_STAGES]
set sdc      [setting SYNTH_SDC]
set threads  [setting SYNTH_THREADS 4]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, since the first file sets the units
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lef [setting SYNTH_LEF] {
    read_lef $lef
}

# Pads, scan flops, latches and tri-states stay out: scan flops are swapped in after the
# floorplan, and every flip-flop chosen here has a scan twin
set barred {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
}
if {[info exists ::env(SYNTH_DONT_USE)]} {
    lappend barred {*}$::env(SYNTH_DONT_USE)
}
set_dont_use -quiet $barred

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set rtl_options [list -top $top]
if {[info exists ::env(SYNTH_INCLUDE)]} {
    foreach dir $::env(SYNTH_INCLUDE) {
        lappend rtl_options -include $dir
    }
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        lappend rtl_options -blackbox $box
    }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity so that sign-off and equivalence pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

file mkdir $stages
synthesize -stages $stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $netlist
report_cell_usage -flat > $report
report_design_area >> $report
report_wns >> $report
report_tns >> $report
report_estimate -path_count 4 >> $report
