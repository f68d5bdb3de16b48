# ------------------------------------------------------------------------------
# spares.tcl    Spare cells for later metal-only changes
# ------------------------------------------------------------------------------

# Sourced by patch.tcl once the ECO cells are placed, in its session, which
# holds the patch, the 1.0 state of cells and nets, and the incremental global
# route

# Registers of the clk tree and their reset nets, from the patch
foreach entry [dict get $patch connect] {
  if {[dict exists $entry like]} {
    set like([dict get $entry pin]) [dict get $entry like]
  }
}
foreach pin {CLK RESET_B} {
  if {![info exists like($pin)]} {
    error "Spares: the patch names no registers that share $pin"
  }
}

# ------------------------------------------------------------------------------
# Budget
# ------------------------------------------------------------------------------

# Utilization counts cells and macros over the whole core, as the floorplan
# check does
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER"
      && ![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]])} {
    set used [expr {$used + [master_area $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set spare_utilization 54.0
set spare_budget 6000.0
set room [expr {$core_area * $spare_utilization / 100.0 - $used}]
set budget [expr {min($spare_budget, $room)}]
puts [format "Spares: %.2f%% used, %.0f um2 under %.0f%%, budget %.0f um2" \
  [expr {100.0 * $used / $core_area}] $room $spare_utilization $budget]

# A group is one of each gate below with a tie cell, and every fourth group
# also has a scan flop
set spare_gates {
  sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1
}
set spare_flop  sg13g2_sdfrbpq_1
set flop_every  4
set tie_master  [[ord::get_db] findMaster [lindex $tie_low_cell 0]]
set tie_pin     [lindex $tie_low_cell 1]

set group_area [master_area $tie_master]
foreach name $spare_gates {
  set group_area [expr {$group_area + [master_area [[ord::get_db] findMaster $name]]}]
}
set group_area [expr {$group_area + [master_area [[ord::get_db] findMaster $spare_flop]] / $flop_every}]
set group_count [expr {int($budget / $group_area)}]
if {$group_count < 1} {
  error "Spares: no room for a spare group"
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# Groups follow the logic density: every n-th logic cell of the 1.0 design,
# in name order, anchors a group, unless it lies within the macro interface
# rows, 40 um from a macro
set macro_clearance [expr {40 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
      [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
  }
}

proc near_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [string match sg13g2_* [$master getName]] && [$master getType] eq "CORE"
      && ![string match sg13g2_fill* [$master getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend logic [$inst getName]
  }
}
set logic [lsort $logic]
set step [expr {[llength $logic] / $group_count}]
set anchors {}
set index 0
while {[llength $anchors] < $group_count && $index < [llength $logic]} {
  lassign [center [$block findInst [lindex $logic $index]]] x y
  if {![near_macro $x $y]} {
    lappend anchors [list $x $y]
    set index [expr {$index + $step}]
  } else {
    incr index
  }
}
puts "Spares: [llength $anchors] groups of [format %.0f $group_area] um2"

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set placed_before_spares [cell_state]

set spares {}
set flops {}
set group 0
foreach anchor $anchors {
  lassign $anchor x y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm $tie_pin] connect $low
  set members [list $tie]
  foreach name $spare_gates {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] spare_${group}_[regsub {^sg13g2_} $name {}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
  }
  if {$group % $flop_every == 0} {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop] spare_${group}_flop]
    [$flop findITerm D] connect $low
    set output [odb::dbNet_create $block spare_${group}_q]
    [$flop findITerm Q] connect $output
    lappend members $flop
    lappend flops $flop
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend spares {*}$members
  incr group
}

# Spare flops are scan flops of the clk tree, so that the chains and the
# clock tree keep every register
set new_insts $spares
foreach flop $flops {
  foreach pin {CLK RESET_B} {
    set buffer [connect_near [$flop findITerm $pin] $like($pin)]
    if {$buffer ne ""} {
      lappend new_insts $buffer
    }
  }
}
trace_chains
foreach flop $flops {
  insert_in_chain $flop
}
global_connect

# Gates and ties keep their places and inputs through later repair
foreach inst $spares {
  if {$inst ni $flops} {
    $inst setDoNotTouch 1
  }
}

legalize_new $placed_before_spares
check_placement -verbose

set area 0.0
set list [open $flow_dir/spares.txt w]
foreach inst $spares {
  set area [expr {$area + [master_area [$inst getMaster]]}]
  lassign [$inst getLocation] x y
  puts $list [format "%-28s %-18s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $list
puts [format "Spares: %d cells, %d of them flops, %.0f um2, utilization %.2f%%" [llength $spares] \
  [llength $flops] $area [expr {100.0 * ($used + $area) / $core_area}]]

# ------------------------------------------------------------------------------
# Routing of the nets that the patch and the spares changed
# ------------------------------------------------------------------------------

set nets_after [net_state]
set rerouted 0
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "ECO: $rerouted nets to route"

global_route -end_incremental
global_connect

filler_placement $fill_cells
global_connect
detailed_route \
  -output_drc $report_dir/eco_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

for {set round 1} {$round <= $route_antenna_rounds} {incr round} {
  if {[check_antennas -report_file $report_dir/eco_route_antenna_$round.rpt] == 0} {
    break
  }
  remove_fillers
  set placed [cell_state]
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  legalize_new $placed
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc $report_dir/eco_route_drc_$round.rpt \
    -droute_end_iter 64 \
    -verbose 1
}

write_stage $::env(ECO_TO)
exit
