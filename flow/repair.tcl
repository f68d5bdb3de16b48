# ------------------------------------------------------------------------------
# repair.tcl    Timing repair at one corner
# ------------------------------------------------------------------------------

# Each repair session loads one corner, because a generated clock's latency
# mixes the corners of a session that holds several, which shows the
# forwarded-clock ports and the divided clocks misses of several ns that
# sign-off never sees

source [file join [file dirname [info script]] setup.tcl]

set from  $::env(REPAIR_FROM)
set to    $::env(REPAIR_TO)
set check $::env(REPAIR_CHECK)

read_stage $from
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

# The shift mode times paths that the flow constraints leave to other clocks
# (ADC inputs on refclk, the FIFO pointers between merged domains)
if {[info exists ::env(REPAIR_MODE)]} {
  read_sdc $project_root/constraints/ocotillo_$::env(REPAIR_MODE).sdc
} else {
  set ::ocotillo_mode flow
  read_sdc $sdc_flow
}

set_dont_use [concat $dont_use_cells $repair_dont_use]
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]

# Past global routing the routes are rebuilt around the changes
set routed [expr {[info exists ::env(REPAIR_ROUTED)] && $::env(REPAIR_ROUTED)}]
if {$routed} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # A fresh global route is quicker than making the saved guides whole
  # again where antenna jumpers cut them
  global_route -congestion_iterations 50 -allow_congestion
  global_route -start_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "Repair of $check at [lindex $corners 0]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {$check eq "setup"} {
  if {$routed} {
    repair_design_all -slew_margin $slew_margin -cap_margin $cap_margin
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_timing_passes
} else {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}

detailed_placement
global_connect
if {$routed} {
  global_route -end_incremental
  if {[info exists ::env(REPAIR_ANTENNAS)] && $::env(REPAIR_ANTENNAS)} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    check_antennas -report_file $flow_dir/reports/${to}_antenna.rpt
  }
  estimate_parasitics -global_routing
  write_guides $flow_dir/$to.guide
} else {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_stage $to
