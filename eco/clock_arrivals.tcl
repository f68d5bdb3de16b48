# ------------------------------------------------------------------------------
# clock_arrivals.tcl    clk register arrivals and their tree paths, one corner
# ------------------------------------------------------------------------------
#
# Writes STAGE_clock_CORNER.tsv in the stage folder: for each register clock
# pin on clk (macros marked), its tree arrival and the tree cells from its
# leaf up to the clock pad, each with the arrival at its output. The arrival
# is taken as the project's clock-tree check takes it: extracted wires, no
# OCV derates, the earlier of rise and fall after the source's rising edge.
# One corner a session, as the check and sign-off load them. The bist mode
# is read, since it clocks every register of the func mode and the BIST
# collars as well; the clock-tree check judges both modes. The edit lists
# of the first two rounds were read from func-mode tables, which lack the
# collars, and the third round's from bist-mode tables.

source [file join [file dirname [info script]] .. flow setup.tcl]

set stage  $::env(CLOCK_STAGE)
set corner $::env(FLOW_CORNER)
read_stage $stage
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set ::ocotillo_mode bist
read_sdc $project_root/constraints/ocotillo_bist.sdc
unset_timing_derate

# The timer reads extracted parasitics only back from a SPEF file
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set spef_file $flow_dir/${stage}_clock_$corner.spef
write_spef $spef_file
read_spef $spef_file

proc tree_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set output [open $flow_dir/${stage}_clock_$corner.tsv w]
puts $output "# kind\tpin\tarrival_ns\tpath (cell|master|output arrival ns|net driven) from the leaf up"
set count 0
foreach pin [all_registers -clock_pins] {
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "M" : "R"}]
  set net [$iterm getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      lappend path "PORT|-|0|[$net getName]"
      break
    }
    set inst [$driver getInst]
    set out [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
    lappend path [format "%s|%s|%.4f|%s" [$inst getName] [[$inst getMaster] getName] [tree_arrival $out] [$net getName]]
    set input [clock_input $inst]
    if {$input eq "NULL" || [llength $path] > 60} {
      break
    }
    set net [$input getNet]
  }
  puts $output [join [list $kind [get_full_name $pin] [format %.4f [tree_arrival $pin]] {*}$path] "\t"]
  incr count
}
close $output
if {$count == 0} {
  puts "ERROR: no clk register pins in $stage"
  exit 1
}
puts "Clock arrivals: $count clk sinks of $stage at $corner"
