# ------------------------------------------------------------------------------
# repair.tcl    Repair of the ECO cells on extracted parasitics
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] procs.tcl]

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

# One corner a session, as in the flow: with both loaded, a generated clock's
# latency mixes them and repair chases misses that sign-off does not see.
# Setup repair at the slow corner reads the heavier wires of the third 1.0
# round, since sign-off's slow corner read a new read-data path 0.55 ns slower
# than the nominal wires did. Hold repair at the fast corner reads the nominal
# wires.
if {$check eq "setup"} {
  read_spef $flow_dir/${from}_margin.spef
} else {
  read_spef $flow_dir/$from.spef
}
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

# ------------------------------------------------------------------------------
# Scope
# ------------------------------------------------------------------------------

# Nets of the 1.0 database that meet no ECO cell stay as they are, so that
# repair buffers and sizes only along the ECO's nets. Setup repair may resize
# a 1.0 cell on a path through the ECO logic, which is then listed among the
# exceptions of the frozen check.
set start_cells [dict create]
set names [open $flow_dir/start_cells.txt]
foreach name [split [read $names] "\n"] {
  if {$name ne ""} {
    dict set start_cells $name 1
  }
}
close $names

set free_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set free_nets [$net getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $free_nets [$net getName]] || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "ECO: [llength $held_nets] nets held, [dict size $free_nets] nets free"

puts "ECO: $check repair at $corners from $from"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
free_test_mode
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${to}_before.rpt
hold_test_mode

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
set cells_before [cell_state]
set nets_before  [net_state]
global_route -start_incremental

# Pin swaps, clones and buffer removal would rewire held 1.0 nets, so only
# sizing and buffering are used
if {$check eq "setup"} {
  repair_design_all -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_timing_passes \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

foreach net $held_nets {
  $net setDoNotTouch 0
}

# Hold repair adds delay buffers and leaves every 1.0 cell at its 1.0 size.
# The 1.0 cells that setup repair resized are listed for the frozen check.
set restored 0
set resized {}
dict for {name state} $cells_before {
  if {![dict exists $start_cells $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $state 0]} {
    continue
  }
  if {$check eq "setup"} {
    lappend resized $name
  } else {
    $inst swapMaster [[ord::get_db] findMaster [lindex $state 0]]
    incr restored
  }
}
set list [open $flow_dir/${to}_resized.txt w]
puts $list [join $resized "\n"]
close $list
puts "ECO: [llength $resized] 1.0 cells resized by setup repair"
puts "ECO: $restored 1.0 cells given their 1.0 size back"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Only new and resized cells move
set locked {}
dict for {name state} [cell_state] {
  set inst [$block findInst $name]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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

# A round that changed nothing keeps the routed database as it is
if {$rerouted == 0} {
  filler_placement $fill_cells
  global_connect
  write_stage $to
  exit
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
  legalize_new $start_cells
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc $report_dir/${to}_drc_$round.rpt \
    -droute_end_iter 64 \
    -verbose 1
}

write_stage $to
