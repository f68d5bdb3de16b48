# ------------------------------------------------------------------------------
# paths.tcl    Worst paths through the ECO logic at one corner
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

# Cells of the patch and the registers it added
set patch_file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $patch_file]]
close $patch_file
set pins {}
foreach entry [concat [dict get $patch cells] [dict get $patch added]] {
  set name [string map {[ \\[ ] \\]} [dict get $entry name]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Paths: no ECO cell $name in the database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

set corner [lindex $corners 0]
set report $flow_dir/reports/eco_paths_$corner.rpt
file mkdir $flow_dir/reports
set path_type [expr {$corner eq "fast" ? "min" : "max"}]
report_checks -path_delay $path_type -through $pins -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_worst_slack -$path_type -digits 3
report_checks -path_delay $path_type -through $pins -digits 3 -format end
