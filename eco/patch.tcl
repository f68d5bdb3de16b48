# ------------------------------------------------------------------------------
# patch.tcl    Netlist patch applied to the routed 1.0 database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] procs.tcl]
package require json

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set ::ocotillo_mode flow
read_sdc $sdc_flow

set_dont_use [concat $dont_use_cells $repair_dont_use]
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report_dir $flow_dir/reports
file mkdir $report_dir

set patch_file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $patch_file]]
close $patch_file

# ------------------------------------------------------------------------------
# Cells and connections
# ------------------------------------------------------------------------------

remove_fillers
set cells_before [cell_state]
set nets_before  [net_state]
set names [open $flow_dir/start_cells.txt w]
puts $names [join [lsort [dict keys $cells_before]] "\n"]
close $names
global_route -start_incremental

# Added registers become scan flops, as scan_replace made every other one
set new_insts {}
set added {}
foreach entry [dict get $patch added] {
  set master_name [string map {sg13g2_df sg13g2_sdf} [dict get $entry master]]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Patch: no scan flop $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name [dict get $entry name]]]
  dict for {pin nets} [dict get $entry outputs] {
    set bit 0
    foreach net_name $nets {
      [pin_iterm $inst $pin $bit] connect [named_net $net_name]
      incr bit
    }
  }
  lappend new_insts $inst
  lappend added $inst
}

foreach entry [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $entry master]]
  set inst [odb::dbInst_create $block $master [db_name [dict get $entry name]]]
  lappend new_insts $inst
}
foreach entry [dict get $patch cells] {
  set inst [$block findInst [db_name [dict get $entry name]]]
  dict for {pin reference} [dict get $entry pins] {
    if {[dict exists $reference open]} {
      continue
    }
    [pin_iterm $inst $pin 0] connect [reference_net $reference]
  }
}

# Rewired pins of 1.0 registers release their old nets
set released {}
set likes {}
foreach entry [dict get $patch connect] {
  set inst [find_inst [dict get $entry instance]]
  set iterm [pin_iterm $inst [dict get $entry pin] [dict get $entry bit]]
  if {[dict exists $entry like]} {
    lappend likes [list $inst $iterm [dict get $entry like]]
    continue
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend released $old
    $iterm disconnect
  }
  $iterm connect [reference_net [dict get $entry net]]
}
puts "Patch: [llength $added] registers and [expr {[llength $new_insts] - [llength $added]}] gates added"

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# Gates whose outputs drive nothing are removed, back from the released
# nets, with the antenna diodes on their nets
set removed 0
set removed_names {}
set stack $released
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[llength [signal_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [$net getSigType] eq "CLOCK" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]
      || [string match *df* $master] || [string match *dl* $master] || [string match *lgcp* $master]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      lappend removed_names [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  incr removed
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend stack {*}$inputs
}
puts "Patch: $removed dead 1.0 cells removed"
set names [open $flow_dir/removed_cells.txt w]
puts $names [join [lsort $removed_names] "\n"]
close $names

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it meets and
# is then moved to the mean of all its neighbours a few times, so that a cone
# gathers between its registers. The detailed placer takes each one to the
# nearest free sites while the 1.0 cells stay locked.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

set fixed_positions [dict create]
set positions [dict create]
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach other [neighbours $inst] {
    if {[$other getPlacementStatus] in {PLACED LOCKED FIRM}} {
      lassign [center $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    dict set positions $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
  if {![dict exists $positions $inst]} {
    dict set positions $inst $middle
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[dict exists $positions $other]} {
        lassign [dict get $positions $other] x y
      } else {
        lassign [center $other] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set positions $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock, reset and scan of the added registers
# ------------------------------------------------------------------------------

foreach item $likes {
  lassign $item inst iterm candidates
  set buffer [connect_near $iterm $candidates]
  if {$buffer ne ""} {
    lappend new_insts $buffer
  }
}
puts "Patch: $clock_leaves clock leaf buffers added"

trace_chains
foreach inst $added {
  insert_in_chain $inst
}

global_connect

# ------------------------------------------------------------------------------
# Legal placement and routing of the changed nets
# ------------------------------------------------------------------------------

legalize_new $cells_before
check_placement -verbose

set moved {}
foreach inst $new_insts {
  if {![dict exists $positions $inst]} {
    continue
  }
  lassign [dict get $positions $inst] x y
  lappend moved [expr {[distance [list $x $y] [center $inst]] / double($dbu)}]
}
puts [format "Patch: new cells placed up to %.1f um from their target, %.1f um on average" \
  [tcl::mathfunc::max {*}$moved] [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]]

write_stage e1_patch

# Spare cells go in after the ECO cells in the same session, so that one
# routing pass takes the changed nets of both
source [file join [file dirname [info script]] spares.tcl]
