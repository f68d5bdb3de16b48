# ------------------------------------------------------------------------------
# procs.tcl    Database procedures shared by the ECO stages
# ------------------------------------------------------------------------------

# The database keeps the brackets of flat names escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "Patch: no instance $name in the database"
  }
  return $inst
}

proc pin_iterm {inst pin bit} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm "$pin\[$bit\]"]
  }
  if {$iterm eq "NULL"} {
    error "Patch: [$inst getName] has no pin $pin bit $bit"
  }
  return $iterm
}

proc named_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $name]]
  }
  return $net
}

set tie_count 0
proc reference_net {reference} {
  global tie_count tie_high_cell tie_low_cell
  set block [ord::get_db_block]
  if {[dict exists $reference net]} {
    return [named_net [dict get $reference net]]
  }
  if {[dict exists $reference const]} {
    lassign [expr {[dict get $reference const] ? $tie_high_cell : $tie_low_cell}] master pin
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_$tie_count]
    set net [odb::dbNet_create $block eco_tie_net_$tie_count]
    [$tie findITerm $pin] connect $net
    incr tie_count
    return $net
  }
  if {[dict exists $reference instance]} {
    set iterm [pin_iterm [find_inst [dict get $reference instance]] [dict get $reference pin] [dict get $reference bit]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
      $iterm connect $net
    }
    return $net
  }
  error "Patch: reference $reference names no net"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_loads {net} {
  global antenna_diode
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The detailed placer moves only cells that the 1.0 database did not hold
proc legalize_new {start} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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

# Chains are traced from their scan_in pads through SCD pins, buffers and
# lockup latches, as the scan shift check does
proc trace_chain {index} {
  global block
  foreach iterm [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm p2c]
    if {$core_pin ne "NULL"} {
      set net [$core_pin getNet]
    }
  }
  set flops {}
  set seen {}
  while {1} {
    set next ""
    set frontier [list $net]
    while {[llength $frontier] && $next eq ""} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        set other [$iterm getInst]
        set master [[$other getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [string match sg13g2_sdf* $master] && $other ni $seen} {
          set next $other
          break
        }
        if {$pin eq "A" && [string match sg13g2_buf* $master] || $pin eq "A" && [string match sg13g2_dlygate* $master]} {
          lappend frontier [[$other findITerm X] getNet]
        } elseif {$pin eq "A" && [string match sg13g2_inv* $master]} {
          lappend frontier [[$other findITerm Y] getNet]
        } elseif {$pin eq "D" && [string match sg13g2_dl* $master]} {
          lappend frontier [[$other findITerm Q] getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    lappend seen $next
    set net [[$next findITerm Q] getNet]
  }
  return $flops
}

# Name of the clock tree above a register's leaf
proc clock_tree_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![string match clknet_leaf_* [$net getName]]} {
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [regsub {^clknet_leaf_[0-9]+_} [$net getName] {}]
}

# A clock or reset pin takes the net of the nearest register that shares it
# in the patched netlist. A clock pin takes it only from a register of the
# tree that clocks most of them: the macro tree of the same clock arrives
# about 0.55 ns earlier at the slow corner, which breaks the register-tree
# skew bound. A clock leaf at the fanout limit is passed over, and where none
# within 100 um has room a leaf buffer is added beside the nearest one.
# Returns that buffer, if any.
set clock_leaves 0
set register_trees [dict create]
proc register_tree {candidates} {
  global register_trees
  set key [lindex $candidates 0]
  if {![dict exists $register_trees $key]} {
    set counts [dict create]
    foreach name $candidates {
      dict incr counts [clock_tree_name [find_inst $name]]
    }
    set tree ""
    set most 0
    dict for {name count} $counts {
      if {$count > $most} {
        set tree $name
        set most $count
      }
    }
    dict set register_trees $key $tree
  }
  return [dict get $register_trees $key]
}

proc connect_near {iterm candidates} {
  global block dbu cts_max_fanout clock_leaves
  set inst [$iterm getInst]
  set here [center $inst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "CLK"} {
    set tree [register_tree $candidates]
    set candidates [lmap name $candidates {
      expr {[clock_tree_name [find_inst $name]] eq $tree ? $name : [continue]}
    }]
  }
  set ranked {}
  foreach name $candidates {
    set other [find_inst $name]
    lappend ranked [list [distance $here [center $other]] $other]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set buffer ""
  set chosen ""
  if {$pin eq "CLK"} {
    foreach candidate $ranked {
      lassign $candidate span other
      if {$span > 100 * $dbu} {
        break
      }
      set net [[$other findITerm CLK] getNet]
      if {[llength [signal_loads $net]] < $cts_max_fanout} {
        set chosen $net
        break
      }
    }
    if {$chosen eq ""} {
      set nearest [[[lindex $ranked 0 1] findITerm CLK] getNet]
      set driver [[net_driver $nearest] getInst]
      set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_leaf_$clock_leaves]
      set chosen [odb::dbNet_create $block eco_clock_leaf_net_$clock_leaves]
      $chosen setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm X] connect $chosen
      lassign $here x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr clock_leaves
    }
  } else {
    set chosen [[[lindex $ranked 0 1] findITerm $pin] getNet]
  }
  $iterm connect $chosen
  return $buffer
}

set chain_count 4
proc trace_chains {} {
  global chain_count chain_flops
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_flops($chain) [trace_chain $chain]
    puts "ECO: chain $chain holds [llength $chain_flops($chain)] flops"
  }
}

# A register goes ahead of the nearest flop of the shortest chain that shares
# its clock tree and follows a flop, not a lockup latch
proc insert_in_chain {inst} {
  global chain_count chain_flops
  set shortest 0
  for {set chain 1} {$chain < $chain_count} {incr chain} {
    if {[llength $chain_flops($chain)] < [llength $chain_flops($shortest)]} {
      set shortest $chain
    }
  }
  set here [center $inst]
  set tree [clock_tree_name $inst]
  set best ""
  set best_span 0
  foreach flop $chain_flops($shortest) {
    if {[clock_tree_name $flop] ne $tree} {
      continue
    }
    set source [net_driver [[$flop findITerm SCD] getNet]]
    if {$source eq "" || ![string match sg13g2_sdf* [[[$source getInst] getMaster] getName]]} {
      continue
    }
    set span [distance $here [center $flop]]
    if {$best eq "" || $span < $best_span} {
      set best $flop
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "ECO: no place in chain $shortest for [$inst getName]"
  }
  set scan_input [$best findITerm SCD]
  set net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SCD] connect $net
  $scan_input connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  set position [lsearch -exact $chain_flops($shortest) $best]
  set chain_flops($shortest) [linsert $chain_flops($shortest) $position $inst]
  puts "ECO: [$inst getName] in chain $shortest ahead of [$best getName]"
}
