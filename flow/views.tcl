# ------------------------------------------------------------------------------
# views.tcl    Hand-off views of one corner or one mode
# ------------------------------------------------------------------------------

# One corner a session, so that each timing view gets its own corner's delays
set view_corner $::env(FLOW_CORNER)

source [file join [file dirname [info script]] setup.tcl]

read_stage 9_final
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? [file normalize $::env(VIEWS_DIR)] : "$project_root/build/views"}]
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

# The timer writes each mode back with the clock tree built and every name
# resolved, so the hand-off file sources nothing and needs no flow variable.
# read_sdc only adds to the constraints already held, so the BIST and shift
# modes take a session each and stop after their file.
set view_mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set ::ocotillo_mode $view_mode
set ::clock_tree_built 1
read_sdc $project_root/constraints/ocotillo_$view_mode.sdc

# The clk period is 1000/134.4 ns. At the default four digits the adc_clk
# edge seven periods on comes 0.2 ps late, which shows in the timing
# reports, and six digits keep it within 2 fs.
if {$view_corner eq "typ"} {
  write_sdc -no_timestamp -digits 6 $views_dir/ocotillo_$view_mode.sdc
}
if {$view_mode ne "func"} {
  exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform_dir/setRC.tcl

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

# Fill, decap, antenna diodes, pad fillers, corners and bond pads carry no
# logic, so the logic netlist leaves them out. The kit has no tap cells.
set physical_cells [list {*}$fill_cells $antenna_diode {*}$io_fillers sg13g2_Corner bondpad_70x70]

# The kit's extraction rules hold one nominal model, so one SPEF serves
# every corner
if {$view_corner eq "typ"} {
  write_spef $views_dir/ocotillo.spef
  write_abstract_lef -bloat_occupied_layers $views_dir/ocotillo.lef
  write_verilog $views_dir/ocotillo.v
  write_verilog -remove_cells $physical_cells $views_dir/ocotillo_logic.v
}
