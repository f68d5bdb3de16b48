# ------------------------------------------------------------------------------
# corner_report.tcl    Timing of one stage, mode and corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_cts"}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [lindex $corners 0]

read_stage $stage
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $project_root/constraints/ocotillo_$mode.sdc

if {[string match 8_* $stage] || [string match 9_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  # The timer reads extracted parasitics only back from a SPEF file
  close [file tempfile spef_file .spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} elseif {$stage eq "7_grt"} {
  read_guides $flow_dir/7_grt.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report_dir $flow_dir/reports
file mkdir $report_dir
set prefix $report_dir/${stage}_${mode}_$corner

puts "Timing of $stage, mode $mode, corner $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3 > $prefix.setup_end.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end -digits 3 > $prefix.hold_end.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $prefix.hold.rpt
report_checks -path_delay min_max -to [get_ports {adc_conv detect* bist_* lvalid ldata*}] \
  -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $prefix.ports.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# ------------------------------------------------------------------------------
# Worst register-to-register setup
# ------------------------------------------------------------------------------

# Paths that start or end at a lockup latch borrow by design, and macro and
# port paths have budgets of their own, so the worst path between two
# edge-triggered flops is reported apart
proc flop_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  set name [get_property $cell ref_name]
  if {[string match RM_* $name] || [string match *dl* $name] || [string match *lgcp* $name]} {
    return 0
  }
  foreach other [get_pins -of_objects $cell] {
    if {[get_property $other is_register_clock]} {
      return 1
    }
  }
  return 0
}

set flop_path ""
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {[flop_pin [get_property $path startpoint]] && [flop_pin $endpoint]
      && [get_property $endpoint lib_pin_name] in {D SCD SCE}} {
    set flop_path $path
    break
  }
}
set summary [open $prefix.flop_setup.rpt w]
if {$flop_path eq ""} {
  puts $summary "FAIL no flop-to-flop path among the 2,000 worst endpoints"
} else {
  puts $summary [format "worst flop-to-flop setup %s %s: %.3f ns, %s -> %s" $mode $corner \
    [get_property $flop_path slack] [get_full_name [get_property $flop_path startpoint]] \
    [get_full_name [get_property $flop_path endpoint]]]
}
close $summary
puts [exec cat $prefix.flop_setup.rpt]
