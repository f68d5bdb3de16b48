# ------------------------------------------------------------------------------
# eco_margin.tcl    Last routed round: clock hoists and per-pin buffers
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set from $::env(ECO_FROM)
set to   $::env(ECO_TO)

read_stage $from
set block [ord::get_db_block]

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

# ------------------------------------------------------------------------------
# Late clock branches on the nominal extraction
# ------------------------------------------------------------------------------

read_spef $flow_dir/$from.spef
puts "ECO: clock hoists and per-pin buffers at [lindex $corners 0] from $from"

proc clock_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads apart from antenna diodes
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc driver_arrival {net} {
  set driver [net_driver $net]
  return [clock_arrival [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  lappend register_arrivals [list $iterm [clock_arrival $pin]]
}
set earliest [tcl::mathfunc::min {*}[lmap item $register_arrivals {lindex $item 1}]]

# The channel leaves of the delay-line stack hang below a late-leaf repeater,
# and two correlator gates below a leaf buffer. Their wires make up most of
# their delay, so they stay late at the fast corner, where the cells of the
# other branches have sped up twice as much. A register later than the
# earliest by more than half the slow corner's bound moves the nearest gate or
# repeater above it one or two tree levels up, as far as its lateness needs.
set hoist_late 0.22
set hoist_levels 2
set hoist_points [dict create]
foreach item $register_arrivals {
  lassign $item iterm arrival
  set excess [expr {$arrival - $earliest - $hoist_late}]
  if {$excess <= 0} {
    continue
  }
  set net [$iterm getNet]
  set point ""
  while {$net ne "NULL" && [set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_clock_gate $inst] || [string match clock_repeater_* [$inst getName]]} {
      set point [$inst getName]
      break
    }
    if {![is_clock_buffer $inst]} {
      break
    }
    set net [[clock_input $inst] getNet]
  }
  if {$point eq ""} {
    puts "ECO: no gate or repeater above [[$iterm getInst] getName]"
    continue
  }
  if {![dict exists $hoist_points $point] || [dict get $hoist_points $point] < $excess} {
    dict set hoist_points $point $excess
  }
}

set hoists {}
dict for {name excess} $hoist_points {
  set inst  [$block findInst $name]
  set start [[clock_input $inst] getNet]
  set target $start
  for {set level 1} {$level <= $hoist_levels} {incr level} {
    set driver [[net_driver $target] getInst]
    if {![is_clock_buffer $driver]} {
      break
    }
    set target [[clock_input $driver] getNet]
    if {[driver_arrival $start] - [driver_arrival $target] >= $excess} {
      break
    }
  }
  if {$target ne $start} {
    lappend hoists [list $inst $start $target]
    puts [format "ECO: hoist %s from %s to %s, %.3f ns late" $name [$start getName] [$target getName] $excess]
  }
}

# ------------------------------------------------------------------------------
# Slew and capacitance on heavier wires
# ------------------------------------------------------------------------------

read_spef $flow_dir/${from}_margin.spef

# The SRAM output tables end at 64 fF, which sign-off holds as their limit
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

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
puts "ECO: [llength $violations] pins over their slew, capacitance or fanout limit on heavier wires"

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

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

# Hoists, then the buffers left without loads above the old branch
set removed 0
foreach hoist $hoists {
  lassign $hoist inst start target
  set input [clock_input $inst]
  $input disconnect
  $input connect $target
  set net $start
  while {[llength [net_loads $net]] == 0} {
    set driver [[net_driver $net] getInst]
    if {![is_clock_buffer $driver]} {
      break
    }
    set above [[clock_input $driver] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}
puts "ECO: [llength $hoists] clock branches hoisted, $removed clock buffers removed"

# A macro input gets a buffer beside it, since its limit is far tighter than
# a buffer's. Any other pin gets a strong buffer at its net's driver.
proc core_location {box} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin] + 5000), [$core xMax] - 5000)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 5000), [$core yMax] - 5000)}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set buffered_nets {}
set pin_buffers 0
set net_buffers 0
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
      -location [core_location [$iterm getBBox]] -buffer_name eco_margin_pin_buffer -net_name eco_margin_pin
    incr pin_buffers
    continue
  }
  set driver [net_driver $net]
  insert_buffer -net [$net getName] -buffer_cell $eco_net_buffer \
    -location [core_location [$driver getBBox]] -buffer_name eco_margin_net_buffer -net_name eco_margin_net
  lappend buffered_nets $net
  incr net_buffers
}
puts "ECO: $pin_buffers buffers beside macro pins, $net_buffers at net drivers"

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
