# ------------------------------------------------------------------------------
# metal_paths.tcl    Worst paths through the rewired spares at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
package require json

read_stage 9_final
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $project_root/constraints/ocotillo_func.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
close [file tempfile spef_file .spef]
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# Outputs of the used spares
set change_file [open $::env(METAL_CHANGE)]
set change [json::json2dict [read $change_file]]
close $change_file
set pins {}
foreach entry [dict get $change spares] {
  set inst [$block findInst [dict get $entry instance]]
  if {$inst eq "NULL"} {
    error "Paths: no spare [dict get $entry instance] in the database"
  }
  lappend pins [get_pins "[$inst getName]/[dict get $entry output_pin]"]
}

set corner [lindex $corners 0]
set path_type [expr {$corner eq "fast" ? "min" : "max"}]
file mkdir $flow_dir/reports
set report $flow_dir/reports/metal_paths_$corner.rpt
report_checks -path_delay $path_type -through $pins -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
puts "nominal wires, $corner:"
report_checks -path_delay $path_type -through $pins -group_path_count 10 -digits 3 -format end
