# ------------------------------------------------------------------------------
# final.tcl    Final database, DEF, netlist and reports
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 8_skew
set block [ord::get_db_block]

global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Signal port terminals
# ------------------------------------------------------------------------------

# Each bond pad is a stack from Metal2 to TopMetal2. Signal ports take its
# Metal5 shape as their terminal, so that no signal net is drawn above the
# routing layers, and supply ports keep TopMetal2.
set terminal_layer [[ord::get_db_tech] findLayer [lindex $route_layers end]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    set terminal [odb::dbBPin_create $bterm]
    foreach box [lsort -unique $boxes] {
      odb::dbBox_create $terminal $terminal_layer {*}$box
    }
    $terminal setPlacementStatus FIRM
  }
}

write_stage 9_final
write_def $flow_dir/9_final.def
write_verilog $flow_dir/9_final.v

# Die size and keep-out corner for the GDS stream, in um
set die  [$block getDieArea]
set core [$block getCoreArea]
set outline [open $flow_dir/9_final.outline w]
puts $outline [format "%.3f %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die dx]] \
  [expr {[ord::dbu_to_microns [$core xMax]] - $keepout_size}] \
  [expr {[ord::dbu_to_microns [$core yMax]] - $keepout_size}] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
close $outline

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the writes above
source $platform_dir/setRC.tcl
set ::ocotillo_mode flow
set ::clock_tree_built 1
read_sdc $sdc_flow

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
# The timer reads extracted parasitics only back from a SPEF file
close [file tempfile spef_file .spef]
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

set report_dir $flow_dir/reports
file mkdir $report_dir

report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -corner slow > $report_dir/9_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -corner fast > $report_dir/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_final_electrical.rpt
