# ------------------------------------------------------------------------------
# metal_image.tcl    Picture of the 1.2 database with its used spares marked
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
package require json

read_db $flow_dir/9_final.odb

set change_file [open $::env(METAL_CHANGE)]
set change [json::json2dict [read $change_file]]
close $change_file

set die [[ord::get_db_block] getDieArea]
set size [ord::dbu_to_microns [$die dx]]
gui::fit
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Spares left unused in the second highlight colour, the used ones in the first
select -type Inst -name spare_* -highlight 1
foreach entry [dict get $change spares] {
  select -type Inst -name [dict get $entry instance] -highlight 0
}
save_image -area [list 0 0 $size $size] -width 800 $::env(IMAGE_FILE)
exit
