# ------------------------------------------------------------------------------
# setup.tcl    Libraries, corners and parasitics for OpenROAD
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
file mkdir $flow_dir

# Corners. A report of one corner alone loads only that corner, because a
# generated clock's latency mixes corners in a session that holds several.
if {[info exists ::env(FLOW_CORNER)]} {
  set corners $::env(FLOW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Physical views, only for a session that starts from the netlist
proc read_physical_views {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

# Stage databases
proc stage_database {name} {
  global flow_dir
  return $flow_dir/$name.odb
}

proc read_stage {name} {
  read_db [stage_database $name]
}

proc write_stage {name} {
  write_db [stage_database $name]
}

# ------------------------------------------------------------------------------
# Design repair of the test_mode net
# ------------------------------------------------------------------------------

# Case analysis hides a constant net from design repair, and test_mode spans
# the die from its pad to the clock muxes, the reset bypass and the scan_out
# gates. Its case value is lifted around each repair_design of the flow mode.
proc free_test_mode {} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_pins u_pad_test_mode/p2c]
}

proc hold_test_mode {} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_pins u_pad_test_mode/p2c]
}

proc repair_design_all {args} {
  free_test_mode
  repair_design {*}$args
  hold_test_mode
}
