# ------------------------------------------------------------------------------
# clock_arrivals.tcl    clk register arrivals of a routed stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(ARRIVAL_STAGE)
read_stage $stage

source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set ::ocotillo_mode flow
read_sdc $sdc_flow
read_spef $flow_dir/$stage.spef
unset_timing_derate

set arrivals [open $flow_dir/$stage.[lindex $corners 0]_clock w]
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    puts $arrivals [list [get_full_name $pin] \
      [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
  }
}
close $arrivals
