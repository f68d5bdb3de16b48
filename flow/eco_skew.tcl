# ------------------------------------------------------------------------------
# eco_skew.tcl    Routed clk tree balance at the fast corner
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

set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report_dir $flow_dir/reports
file mkdir $report_dir

read_spef $flow_dir/$from.spef
unset_timing_derate
puts "ECO: clk tree balance at [lindex $corners 0] from $from"

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# The slow corner's arrivals come from its own session. Here they follow the
# change at the fast corner, scaled by the ratio of a buffer's delay at the
# two corners, which overstates a change in wire delay.
set slow_ratio 2.4
set slow_base [dict create]
set fast_base [dict create]
set base [open $flow_dir/$from.slow_clock]
foreach line [split [string trim [read $base]] "\n"] {
  dict set slow_base [lindex $line 0] [lindex $line 1]
}
close $base

proc fast_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc slow_arrival {pin} {
  global slow_base fast_base slow_ratio
  set name [get_full_name $pin]
  if {![dict exists $slow_base $name]} {
    error "ECO: no slow-corner arrival for $name"
  }
  return [expr {[dict get $slow_base $name] + $slow_ratio * ([fast_arrival $pin] - [dict get $fast_base $name])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_*lgcp_* $master] || [string match sg13g2_buf_* $master]
                || [string match sg13g2_inv_* $master]}]
}

proc clk_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc widen {spans name arrivals} {
  upvar $spans span_dict
  if {[dict exists $span_dict $name]} {
    set span_dict [dict replace $span_dict $name [lmap old [dict get $span_dict $name] new $arrivals bound {min max min max} {
      expr {$bound eq "min" ? min($old, $new) : max($old, $new)}
    }]]
  } else {
    dict set span_dict $name $arrivals
  }
}

# Earliest and latest register below each clock net of the clk trees, at the
# fast corner and at the slow corner
proc subtree_spans {} {
  set spans [dict create]
  foreach pin [clk_register_pins] {
    set fast [fast_arrival $pin]
    set slow [slow_arrival $pin]
    set arrivals [list $fast $fast $slow $slow]
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      widen spans [$net getName] $arrivals
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
        break
      }
      set inst [$driver getInst]
      set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
    }
  }
  return $spans
}

proc span_bounds {spans} {
  set values [dict values $spans]
  return [list [tcl::mathfunc::min {*}[lmap span $values {lindex $span 0}]] \
    [tcl::mathfunc::max {*}[lmap span $values {lindex $span 1}]] \
    [tcl::mathfunc::min {*}[lmap span $values {lindex $span 2}]] \
    [tcl::mathfunc::max {*}[lmap span $values {lindex $span 3}]]]
}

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

# A branch that clocks a macro or feeds a clock mux or divider is never
# delayed as a whole, so that the macros and the generated clocks keep their
# place against the port and macro budgets
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict set register_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
}

proc pure_branch {net} {
  global register_pins antenna_diode pure_nets
  set name [$net getName]
  if {[dict exists $pure_nets $name]} {
    return [dict get $pure_nets $name]
  }
  set pure 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $antenna_diode
        || [dict exists $register_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
      continue
    }
    # The tree builder's dummy loads drive nothing
    set output [net_driver_of_inst $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {![is_tree_cell $inst] || ![pure_branch [$output getNet]]} {
      set pure 0
      break
    }
  }
  dict set pure_nets $name $pure
  return $pure
}

# ------------------------------------------------------------------------------
# Delay on the early branches
# ------------------------------------------------------------------------------

# The read registers in the pin channels of the delay-line stack hang at the
# end of long clock wires, which keep their delay at the fast corner while
# the cells of every other branch speed up by half, so they arrive last
# there. Rather than pull them in, the branches that arrive early at the fast
# corner take a small buffer ahead of them, from the top of the tree down. A
# branch whose earliest register is more than fast_goal ahead of the latest
# is delayed as a whole when its latest register stays clear of the latest at
# the fast corner and within slow_goal of the earliest at the slow corner,
# where the buffer adds about twice as much. A buffer that overshoots either
# corner is put back, and its branch is left to its sub-branches. A macro
# keeps its clock, so a leaf that clocks one delays only its registers.
set fast_goal     0.13
set slow_goal     0.40
set delay_cell    sg13g2_buf_1
set fast_step     0.05
set slow_step     [expr {$slow_ratio * $fast_step}]
set delay_passes  6

set register_pins [dict create]
foreach pin [clk_register_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set register_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}

# A branch that feeds a clock mux, a divider's clock or a macro is never
# delayed as a whole
proc pure_branch {net} {
  global register_pins antenna_diode pure_nets
  set name [$net getName]
  if {[dict exists $pure_nets $name]} {
    return [dict get $pure_nets $name]
  }
  set pure 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $antenna_diode
        || [dict exists $register_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
      continue
    }

    # The tree builder's dummy loads drive nothing
    set output [net_driver_of_inst $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {![is_tree_cell $inst] || ![pure_branch [$output getNet]]} {
      set pure 0
      break
    }
  }
  dict set pure_nets $name $pure
  return $pure
}

proc fits {span} {
  global fast_goal fast_step slow_step fast_limit slow_limit goal
  lassign $span early_fast late_fast early_slow late_slow
  return [expr {$early_fast < $goal && $late_fast + $fast_step <= $fast_limit
                && $late_slow + $slow_step <= $slow_limit}]
}

proc overshoots {span} {
  global fast_limit slow_limit
  return [expr {[lindex $span 1] > $fast_limit || [lindex $span 3] > $slow_limit}]
}

proc register_span {iterms} {
  set fast {}
  set slow {}
  foreach iterm $iterms {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend fast [fast_arrival $pin]
    lappend slow [slow_arrival $pin]
  }
  return [list [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]]
}

proc delay_pins {iterms} {
  global delay_cell
  set box [[lindex $iterms 0] getBBox]
  set pins [lmap iterm $iterms {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -load_pins $pins -buffer_cell $delay_cell \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name clock_delay -net_name clock_delay_net
  return [[net_driver [[lindex $iterms 0] getNet]] getInst]
}

proc put_back {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

foreach pin [clk_register_pins] {
  dict set fast_base [get_full_name $pin] [fast_arrival $pin]
}
set spans [subtree_spans]
lassign [span_bounds $spans] earliest_fast fast_limit earliest_slow latest_slow
set slow_limit [expr {$earliest_slow + $slow_goal}]
puts [format "ECO: registers from %.3f to %.3f ns at fast, %.3f to %.3f ns at slow" \
  $earliest_fast $fast_limit $earliest_slow $latest_slow]
set delayed 0
set blocked [dict create]
for {set pass 1} {$pass <= $delay_passes} {incr pass} {
  set goal [expr {$fast_limit - $fast_goal}]
  set pure_nets [dict create]

  # Top of the tree first, so that a whole early branch takes one buffer
  set queue [list [$block findNet clk]]
  set inserts {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $register_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
        lappend registers $iterm
        continue
      }
      if {![is_tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      set output [net_driver_of_inst $inst]
      if {$output eq "NULL" || [set below [$output getNet]] eq "NULL"} {
        continue
      }
      if {![dict exists $spans [$below getName]]} {
        continue
      }
      set span [dict get $spans [$below getName]]
      if {[fits $span] && [pure_branch $below] && ![dict exists $blocked [$below getName]]} {
        lappend inserts [list [list $iterm] [$below getName]]
      } elseif {[lindex $span 0] < $goal} {
        lappend queue $below
      }
    }

    # Registers that share a leaf with a macro
    if {[llength $registers] && ![pure_branch $net] && ![dict exists $blocked [$net getName]/registers]
        && [fits [register_span $registers]]} {
      lappend inserts [list $registers [$net getName]/registers]
    }
  }
  if {![llength $inserts]} {
    break
  }
  set buffers {}
  foreach insert $inserts {
    lassign $insert iterms branch
    lappend buffers [list [delay_pins $iterms] $branch [lindex $iterms 0]]
  }

  set spans [subtree_spans]
  set undone 0
  foreach item $buffers {
    lassign $item buffer branch iterm
    if {[string match */registers $branch]} {
      set loads {}
      foreach load [[[$buffer findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      set span [register_span $loads]
    } else {
      set span [dict get $spans $branch]
    }
    if {![overshoots $span]} {
      incr delayed
      continue
    }
    put_back $buffer
    dict set blocked $branch 1
    incr undone
  }
  if {$undone} {
    set spans [subtree_spans]
  }
  lassign [span_bounds $spans] earliest_fast latest_fast earliest_slow latest_slow
  puts [format "ECO: pass %d delays %d branches and puts %d back, registers from %.3f to %.3f ns at fast, %.3f to %.3f ns at slow" \
    $pass [expr {[llength $inserts] - $undone}] $undone $earliest_fast $latest_fast $earliest_slow $latest_slow]
}
puts "ECO: $delayed delay buffers"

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
