# ------------------------------------------------------------------------------
# image.tcl    Picture of the ECO database with its new cells marked
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $flow_dir/9_final.odb

set die [[ord::get_db_block] getDieArea]
set size [ord::dbu_to_microns [$die dx]]
gui::fit
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# ECO cells and the added registers in the first highlight colour, spares in
# the second
select -type Inst -name eco_* -highlight 0
select -type Inst -name u_preamble_correlator.held* -highlight 0
select -type Inst -name u_preamble_correlator.tilt* -highlight 0
select -type Inst -name spare_* -highlight 1
save_image -area [list 0 0 $size $size] -width 800 $::env(IMAGE_FILE)
exit
