# ------------------------------------------------------------------------------
# bist_sdf.tcl    SDF of the routed design at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 2

set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set corner   $::env(CHECK_CORNER)
set sdf_file $::env(CHECK_SDF)

foreach input [list $database $spef] {
  if {$input ne "" && ![file exists $input]} {
    puts "FAIL bist_sdf  no input $input"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design, one corner
# ------------------------------------------------------------------------------

define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $database

# The flow's own mode leaves scan_en and the BIST enable free, so that the
# SDF holds the arcs of both the host accesses and the BIST run
set ::clock_tree_built 1
set ::ocotillo_mode flow
read_sdc $project_root/constraints/ocotillo.sdc
unset_timing_derate

# The flow's SPEF is taken before the ECO, so the nets that the ECO changed
# have no parasitics in it. An empty CHECK_SPEF extracts the final database.
# The extraction stays in the database until it is read back as a SPEF.
if {$spef eq ""} {
  set spef [file rootname $sdf_file].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
}
read_spef $spef
report_parasitic_annotation

# ------------------------------------------------------------------------------
# SDF
# ------------------------------------------------------------------------------

file mkdir [file dirname $sdf_file]
file delete -force $sdf_file
write_sdf -divider / -include_typ -digits 4 -no_timestamp $sdf_file

if {![file exists $sdf_file] || [file size $sdf_file] == 0} {
  puts "FAIL bist_sdf  no SDF written to $sdf_file"
  exit 1
}
puts [format "PASS bist_sdf  %s corner, %.1f MB" $corner [expr {[file size $sdf_file] / 1.0e6}]]
