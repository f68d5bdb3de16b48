# ------------------------------------------------------------------------------
# views.tcl    Hand-off views of one corner
# ------------------------------------------------------------------------------

# One corner a session, so that each timing view gets its own corner's delays
set view_corner $::env(FLOW_CORNER)

source [file join [file dirname [info script]] setup.tcl]

read_stage 9_final
set views_dir $project_root/build/views
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set ::ocotillo_mode func
set ::clock_tree_built 1
read_sdc $project_root/constraints/ocotillo_func.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
# The timer reads extracted parasitics only back from a SPEF file
close [file tempfile spef_file .spef]
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# ------------------------------------------------------------------------------
# Timing model and abstract
# ------------------------------------------------------------------------------

write_timing_model -library_name ocotillo_$corner_suffix($view_corner,cell) \
  $views_dir/ocotillo_$corner_suffix($view_corner,cell).lib

# The kit's extraction rules hold one nominal model, so one SPEF serves
# every corner
if {$view_corner eq "typ"} {
  write_spef $views_dir/ocotillo.spef
  write_abstract_lef -bloat_occupied_layers $views_dir/ocotillo.lef
  write_verilog $views_dir/ocotillo.v
}
