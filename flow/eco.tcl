# ------------------------------------------------------------------------------
# eco.tcl    Routed-database repair at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set from  $::env(ECO_FROM)
set to    $::env(ECO_TO)
set check $::env(ECO_CHECK)

read_stage $from
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set ::clock_tree_built 1
if {[info exists ::env(ECO_MODE)]} {
  read_sdc $project_root/constraints/ocotillo_$::env(ECO_MODE).sdc
} else {
  set ::ocotillo_mode flow
  read_sdc $sdc_flow
}

set_dont_use [concat $dont_use_cells $repair_dont_use]
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report_dir $flow_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

read_spef $flow_dir/$from.spef

# The SRAM output tables end at 64 fF, which sign-off holds as their limit
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

puts "ECO: $check at [lindex $corners 0] from $from"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
free_test_mode
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${to}_before.rpt
hold_test_mode

# Pins over their limits, apart from the pads' bond side, which sign-off
# judges against the board load
set violations {}
set report [open $report_dir/${to}_before.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "*(VIOLATED)*" $line]} {
    set pin [lindex $line 0]
    if {![string match u_pad_*/pad $pin] && $pin ni $violations} {
      lappend violations $pin
    }
  }
}
close $report
puts "ECO: [llength $violations] pins over their slew, capacitance or fanout limit"

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {($groups / 2) * $size}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_groups [lrange $sorted $cut end] $size]]
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $state
}

remove_fillers
set cells_before [cell_state]
set nets_before  [net_state]
global_route -start_incremental

# A macro input gets a buffer beside it, since its limit is far tighter than
# a buffer's. Any other pin gets a strong buffer at its net's driver.
proc core_location {box} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin] + 5000), [$core xMax] - 5000)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 5000), [$core yMax] - 5000)}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set buffered_nets {}
foreach name $violations {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "ECO: no pin $name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net in $buffered_nets} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    puts "ECO: clock net [$net getName] left to the tree"
    continue
  }
  if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
    insert_buffer -load_pins [list $pin] -buffer_cell $eco_pin_buffer \
      -location [core_location [$iterm getBBox]] -buffer_name eco_pin_buffer -net_name eco_pin
    continue
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  insert_buffer -net [$net getName] -buffer_cell $eco_net_buffer \
    -location [core_location [$driver getBBox]] -buffer_name eco_net_buffer -net_name eco_net
  lappend buffered_nets $net
}

switch $check {
  setup {
    repair_design_all -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_timing_passes
  }
  hold {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  }
  clock {
    # The tree builder gave the subtrees of the copied ring gates a root
    # buffer with 16 leaves. A clock net over the fanout limit has its loads,
    # antenna diodes aside, split by location with a buffer for each group.
    set split_nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
          lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
        }
      }
      if {$driver eq "" || [llength $loads] <= $cts_max_fanout} {
        continue
      }
      foreach group [split_groups $loads $cts_max_fanout] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
        set buffer [odb::dbInst_create $block [$driver getMaster] clock_split_$split_nets]
        set branch [odb::dbNet_create $block clock_split_net_$split_nets]
        $branch setSigType CLOCK
        incr split_nets
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach item $group {
          [lindex $item 0] disconnect
          [lindex $item 0] connect $branch
        }
        [$buffer findITerm X] connect $branch
        [$buffer findITerm A] connect $net
      }
    }
    global_connect
    puts "ECO: $split_nets clock buffers on nets over the fanout limit"

    # Sign-off's extraction read a path through long wires 0.48 ns slower than
    # the flow's nominal rules did, so paths within that margin get larger
    # gates, without new buffers
    set eco_setup_margin 0.5
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -repair_tns 100 -max_passes $repair_timing_passes
  }
  default {
    error "unknown ECO check $check"
  }
}

# Unchanged cells stay where they are, so that only new and resized cells move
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
puts "ECO: [dict size $changed_cells] cells new, moved or resized, $rerouted nets to route"

global_route -end_incremental
global_connect

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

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

