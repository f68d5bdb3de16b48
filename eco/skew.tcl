# ------------------------------------------------------------------------------
# skew.tcl    clk tree edits on the routed database, from a written edit list
# ------------------------------------------------------------------------------
#
# The edit list (SKEW_EDITS) holds one edit a line, '#' starts a comment:
#
#   remove   CELL              a tree buffer leaves the tree: its loads move to
#                              the net that drives it, and it is deleted
#   reparent CELL NET          the clock input of a tree cell moves to NET
#   move     CELL X_UM Y_UM    a tree cell is placed again near (X, Y), then
#                              legalized
#   delay    CELL COUNT        COUNT delay buffers in series ahead of the clock
#                              input of a tree cell, beside it
#
# Every cell and net named must exist, and every cell be a buffer or clock
# gate, or the stage stops. Only the changed cells move, and only nets whose
# pins changed or whose cells moved are routed again.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] procs.tcl]

set from  $::env(ECO_FROM)
set to    $::env(ECO_TO)
set edits $::env(SKEW_EDITS)

read_stage $from
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set ::ocotillo_mode flow
read_sdc $sdc_flow

set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report_dir $flow_dir/reports
file mkdir $report_dir

set delay_cell sg13g2_buf_1
set tree_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_*lgcp_*}

proc tree_cell {name} {
  global tree_masters
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "Skew: no cell $name"
  }
  set master [[$inst getMaster] getName]
  if {![llength [lmap pattern $tree_masters {if {[string match $pattern $master]} {set pattern} else continue}]]} {
    error "Skew: $name ($master) is no tree buffer or clock gate"
  }
  if {[clock_input $inst] eq "NULL"} {
    error "Skew: $name has no connected clock input"
  }
  return $inst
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

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "Skew: no net $name"
  }
  return $net
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
set cells_before [cell_state]
set nets_before  [net_state]
global_route -start_incremental

set moved {}
set delay_count 0
set list [open $edits]
set line_number 0
foreach line [split [read $list] "\n"] {
  incr line_number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  lassign $words edit name
  switch -- $edit {
    remove {
      if {[llength $words] != 2} {
        error "Skew: $edits line $line_number: remove CELL"
      }
      set inst [tree_cell $name]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        error "Skew: $name is no buffer"
      }
      set input [[clock_input $inst] getNet]
      set output [[clock_output $inst] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      puts "Skew: removed $name"
    }
    reparent {
      if {[llength $words] != 3} {
        error "Skew: $edits line $line_number: reparent CELL NET"
      }
      set inst [tree_cell $name]
      set net [clock_net [lindex $words 2]]
      set iterm [clock_input $inst]
      $iterm disconnect
      $iterm connect $net
      puts "Skew: $name now driven by [lindex $words 2]"
    }
    move {
      if {[llength $words] != 4} {
        error "Skew: $edits line $line_number: move CELL X_UM Y_UM"
      }
      set inst [tree_cell $name]
      $inst setLocation [ord::microns_to_dbu [lindex $words 2]] [ord::microns_to_dbu [lindex $words 3]]
      $inst setPlacementStatus PLACED
      lappend moved $name
      puts "Skew: $name placed near [lindex $words 2] [lindex $words 3]"
    }
    delay {
      if {[llength $words] != 3 || ![string is integer -strict [lindex $words 2]] || [lindex $words 2] < 1} {
        error "Skew: $edits line $line_number: delay CELL COUNT"
      }
      set inst [tree_cell $name]
      set location [$inst getLocation]
      for {set i 0} {$i < [lindex $words 2]} {incr i} {
        set iterm [clock_input $inst]
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] ${to}_delay_$delay_count]
        if {$buffer eq "NULL"} {
          error "Skew: no delay buffer ${to}_delay_$delay_count"
        }
        set buffer_net [odb::dbNet_create $block ${to}_delay_net_$delay_count]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $iterm disconnect
        $iterm connect $buffer_net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        incr delay_count
      }
      puts "Skew: [lindex $words 2] delay buffers ahead of $name"
    }
    default {
      error "Skew: $edits line $line_number: unknown edit $edit"
    }
  }
}
close $list
global_connect

# Unchanged cells stay where they are, so that only new and moved cells move
set locked {}
dict for {name state} [cell_state] {
  set inst [$block findInst $name]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
foreach name $moved {
  set inst [$block findInst $name]
  puts "Skew: $name legalized at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]"
}

# A net is routed again when its pins or their cells changed
set cells_after [cell_state]
set nets_after  [net_state]
set changed_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
dict for {name pins} $nets_after {
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$touched} {
    foreach pin $pins {
      if {[dict exists $changed_cells [lindex $pin 0]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "Skew: [dict size $changed_cells] cells new or moved, $rerouted nets to route"

global_route -end_incremental
global_connect

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

if {$rerouted == 0} {
  error "Skew: $edits changed no net"
}

filler_placement $fill_cells
global_connect
detailed_route \
  -output_drc $report_dir/${to}_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

for {set round 1} {$round <= $route_antenna_rounds} {incr round} {
  if {[check_antennas -report_file $report_dir/${to}_antenna_$round.rpt] == 0} {
    break
  }
  remove_fillers
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc $report_dir/${to}_drc_$round.rpt \
    -droute_end_iter 64 \
    -verbose 1
}

write_stage $to
