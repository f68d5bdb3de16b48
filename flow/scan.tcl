# ------------------------------------------------------------------------------
# scan.tcl    Scan chain stitching by placement order
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set ::ocotillo_mode flow
read_sdc $sdc_flow

set_dont_use [concat $dont_use_cells $repair_dont_use]
set_routing_layers -signal [join $route_layers -]

# ------------------------------------------------------------------------------
# Netlist procedures
# ------------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc pad_core_net {port pin} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
  }
  return [list $pad [[$pad findITerm $pin] getNet]]
}

# Functional clock source of a clock pin, found back through buffers,
# inverters, clock gates and the function side of the test muxes. The
# result names the source and the launching edge, and gives the net on
# which a lockup latch behind this flop is gated.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate_net $net
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] $inverted $gate_net]
    }
    set cell [$driver getInst]
    switch -glob -- [[$cell getMaster] getName] {
      sg13g2_buf_* {
        set net [[$cell findITerm A] getNet]
      }
      sg13g2_inv_* {
        set net [[$cell findITerm A] getNet]
        if {!$inverted} {
          set gate_net $net
        }
        set inverted [expr {!$inverted}]
      }
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set net [[$cell findITerm CLK] getNet]
      }
      sg13g2_mux2_* {
        set net [[$cell findITerm A0] getNet]
      }
      default {
        return [list [$cell getName] $inverted $gate_net]
      }
    }
  }
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]

# A synchronizer's two stages stay neighbours in the chain, so that the first
# stage feeds nothing but the second
set second_stage [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[string match *.stage1$* $name]} {
    set q_net [[$inst findITerm Q] getNet]
    foreach iterm [$q_net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
        dict set second_stage $name $load
      }
    }
    if {![dict exists $second_stage $name]} {
      error "synchronizer $name has no second stage"
    }
  }
}
set in_pair [dict create]
dict for {first second} $second_stage {
  dict set in_pair [$second getName] 1
}

# Units are single flops or synchronizer pairs, grouped by domain and edge
set domains [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $in_pair $name]} {
    continue
  }
  lassign [clock_domain $inst] source inverted gate_net
  set domain "$source [expr {$inverted ? "fall" : "rise"}]"
  set unit [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend unit [dict get $second_stage $name]
  }
  dict lappend domains $domain [list $unit {*}[location $inst]]
}

set main_domain ""
set main_size 0
dict for {domain units} $domains {
  set size 0
  foreach unit $units {
    incr size [llength [lindex $unit 0]]
  }
  puts [format "Scan: domain %-50s %6d flops" $domain $size]
  if {$size > $main_size} {
    set main_domain $domain
    set main_size $size
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set chain_count 4
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target($chain) [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set head($chain) {}
}

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength [lindex $unit 0]]
  }
  return $size
}

# Other clock domains lead the chains, so that each chain changes domain as
# seldom as possible. Falling-edge flops of the main clock stay among their
# neighbours in the main body instead, because the paths into and out of
# them have half a period.
set main_source [lindex $main_domain 0]
set main_units [dict get $domains $main_domain]
set small {}
dict for {domain units} $domains {
  if {$domain eq $main_domain} {
    continue
  }
  if {[lindex $domain 0] eq $main_source} {
    foreach unit $units {
      lappend main_units [list {*}$unit $domain]
    }
  } else {
    lappend small [list $domain [unit_size $units]]
  }
}
set small [lsort -integer -decreasing -index 1 $small]
foreach entry $small {
  lassign $entry domain size
  set best 0
  for {set chain 1} {$chain < $chain_count} {incr chain} {
    if {[unit_size [concat {*}[lmap group $head($chain) {lindex $group 1}]]] <
        [unit_size [concat {*}[lmap group $head($best) {lindex $group 1}]]]} {
      set best $chain
    }
  }
  set ordered [lsort -real -index 2 [dict get $domains $domain]]
  lappend head($best) [list $domain $ordered]
}

# The main domain is cut into strips from west to east, one a chain,
# sized so that every chain holds its share of the flops
set main_units [lsort -real -index 1 $main_units]
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wanted [expr {$target($chain) - [unit_size [concat {*}[lmap group $head($chain) {lindex $group 1}]]]}]
  set strip {}
  set size 0
  while {$size < $wanted && $position < [llength $main_units]} {
    set unit [lindex $main_units $position]
    lappend strip $unit
    incr size [llength [lindex $unit 0]]
    incr position
  }
  if {$chain == $chain_count - 1} {
    lappend strip {*}[lrange $main_units $position end]
  }
  set body($chain) $strip
}

# Within a strip the chain runs north through the western half and back
# south through the eastern half, row by row in alternate directions, so
# that it starts and ends near the scan pads on the south side
set row_height 40.0
proc serpentine {units upward} {
  global row_height
  set rows [dict create]
  foreach unit $units {
    dict lappend rows [expr {int(floor([lindex $unit 2] / $row_height))}] $unit
  }
  set order [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach row $order {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend result {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $result
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set xs [lsort -real [lmap unit $body($chain) {lindex $unit 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $body($chain) {
    if {[lindex $unit 1] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set sequence($chain) {}
  foreach group $head($chain) {
    lassign $group domain units
    foreach unit $units {
      foreach inst [lindex $unit 0] {
        lappend sequence($chain) [list $inst $domain]
      }
    }
  }
  foreach unit [concat [serpentine $west 1] [serpentine $east 0]] {
    set domain [expr {[llength $unit] > 3 ? [lindex $unit 3] : $main_domain}]
    foreach inst [lindex $unit 0] {
      lappend sequence($chain) [list $inst $domain]
    }
  }
}

# A chain must not end on the first stage of a synchronizer, which the
# pairing already rules out
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $sequence($chain) end 0]
  if {[dict exists $second_stage [$last getName]]} {
    error "chain $chain ends on synchronizer stage [$last getName]"
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tiehi_master [[ord::get_db] findMaster sg13g2_tiehi]

lassign [pad_core_net scan_en p2c] scan_en_pad scan_en_net
foreach inst $flops {
  [$inst findITerm SCE] connect $scan_en_net
}

# Between clock domains the lockup latch is open while the launching clock
# is low, so a rising-edge launch waits half a period. Between the edges of
# one clock it is open in the half period before the capturing edge, so
# it passes the launch at once and holds it past the capture.
proc add_lockup {chain index data_net gate_net near} {
  global block latch_master tiehi_master
  set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$index]
  set tie   [odb::dbInst_create $block $tiehi_master scan_lockup_tie_${chain}_$index]
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set high_net [odb::dbNet_create $block scan_lockup_high_${chain}_$index]
  set out_net  [odb::dbNet_create $block scan_lockup_out_${chain}_$index]
  [$tie findITerm L_HI] connect $high_net
  [$latch findITerm RESET_B] connect $high_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $gate_net
  [$latch findITerm Q] connect $out_net
  return $out_net
}

set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode_net [lindex [pad_core_net test_mode p2c] 1]

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [pad_core_net "scan_in\[$chain\]" p2c] in_pad net
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_core_$chain]
    [$in_pad findITerm p2c] connect $net
  }
  set previous_domain ""
  set previous_inst ""
  set index 0
  foreach entry $sequence($chain) {
    lassign $entry inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      if {[lindex $domain 0] eq [lindex $previous_domain 0]} {
        set gate_net [[$inst findITerm CLK] getNet]
      } else {
        set gate_net [lindex [clock_domain $previous_inst] 2]
      }
      set net [add_lockup $chain $index $net $gate_net $previous_inst]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set q_pin [$inst findITerm Q]
    set net [$q_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_$index]
      $q_pin connect $net
    }
    set previous_domain $domain
    set previous_inst $inst
    incr index
  }

  # The RTL ties scan_out low at the pad. The chain end replaces the tie
  # through an AND with test_mode, because the last flop of a chain may
  # have no reset and scan_out must be known in functional operation.
  lassign [pad_core_net "scan_out\[$chain\]" c2p] out_pad tie_net
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  lassign [$previous_inst getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block scan_out_core_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated_net
  [$out_pad findITerm c2p] disconnect
  [$out_pad findITerm c2p] connect $gated_net
  set tie_driver [net_driver $tie_net]
  if {$tie_driver ne "" && [llength [$tie_net getITerms]] == 1} {
    set tie_cell [$tie_driver getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie_net
  }
  puts [format "Scan: chain %d, %d flops, from %s" $chain $index [[lindex $sequence($chain) 0 0] getName]]
}
puts "Scan: $lockups lockup latches"

global_connect

# ------------------------------------------------------------------------------
# test_mode tree
# ------------------------------------------------------------------------------

# The pad's core pin is limited to 1.2 ns and its loads lie all over the die.
# Loads within 200 um of each other share a buffer at their centre, and a
# strong buffer just inside the core edge drives those and the single loads.
# Design repair then buffers the long wires.
set test_mode_loads {}
foreach iterm [$test_mode_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend test_mode_loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
  }
}
set group_index 0
while {[llength $test_mode_loads]} {
  lassign [lindex $test_mode_loads 0] pin x0 y0
  set group {}
  set rest {}
  foreach load $test_mode_loads {
    lassign $load pin x y
    if {abs($x - $x0) + abs($y - $y0) <= 200 * $dbu} {
      lappend group $load
    } else {
      lappend rest $load
    }
  }
  set test_mode_loads $rest
  if {[llength $group] < 2} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
  insert_buffer -load_pins [get_pins [lmap load $group {lindex $load 0}]] -buffer_cell sg13g2_buf_2 \
    -location [list $x $y] -buffer_name test_mode_group_$group_index -net_name test_mode_group_$group_index
  incr group_index
}

set pad_box [[[$block findInst u_pad_test_mode] findITerm p2c] getBBox]
set core_box [$block getCoreArea]
set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core_box xMin] + 5 * $dbu), [$core_box xMax] - 5 * $dbu)}]
set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core_box yMin] + 5 * $dbu), [$core_box yMax] - 5 * $dbu)}]
insert_buffer -net [$test_mode_net getName] -buffer_cell sg13g2_buf_8 \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name test_mode_root -net_name test_mode_tree
puts "Scan: test_mode tree of $group_index group buffers and a root buffer"

# ------------------------------------------------------------------------------
# Scan enable tree and legal placement
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design_all
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 5_scan

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
