# ------------------------------------------------------------------------------
# cts.tcl    Clock trees, timing repair and detailed placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set ::ocotillo_mode flow
read_sdc $sdc_flow

set_dont_use [concat $dont_use_cells $repair_dont_use]
set_routing_layers -signal [join $route_layers -]

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------

# Fanout repair strings the domain resets through a dozen buf_2 levels,
# which misses recovery by up to 0.8 ns. Each reset net with a large fanout
# is rebuilt as a tree of clusters of eight, split by location.
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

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

set reset_roots [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  while {[set driver [buffer_driver $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
  }
  dict set reset_roots [$net getName] $net
}

set reset_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_count 0
dict for {name root} $reset_roots {
  set loads {}
  set buffers {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] < 64} {
    continue
  }

  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # Falling-edge flops see the release half a period after it leaves the
  # synchronizer, so they hang on the root
  set sinks {}
  set direct {}
  foreach iterm $loads {
    set clock_pin [[$iterm getInst] findITerm CLK]
    set clock_driver ""
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      foreach other [[$clock_pin getNet] getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set clock_driver [[[$other getInst] getMaster] getName]
        }
      }
    }
    if {[string match sg13g2_inv_* $clock_driver]} {
      lappend direct $iterm
    } else {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set level 0
  while {[llength $sinks] > $cts_max_fanout} {
    set master [[ord::get_db] findMaster [lindex $reset_masters [expr {min($level, 2)}]]]
    set next {}
    foreach group [split_groups $sinks $cts_max_fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
      set buffer [odb::dbInst_create $block $master reset_buffer_$reset_count]
      set net [odb::dbNet_create $block reset_net_$reset_count]
      incr reset_count
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set sinks $next
    incr level
  }
  foreach item $sinks {
    [lindex $item 0] connect $root
  }
  foreach iterm $direct {
    $iterm connect $root
  }
  puts "Reset tree: $name, [llength $loads] loads, [llength $buffers] buffers replaced, $level levels"
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Large clock gates
# ------------------------------------------------------------------------------

# The tree builder hangs a gate's registers on a subtree of their own, and
# the correlator ring's gate with 495 registers came out one buffer level
# deeper than the free branches, its flops arriving last. A gate whose
# registers exceed the count or spread over more than the span limit is
# copied, one copy for each group split by location, so each subtree is as
# deep and as compact as the common 49-register gates.
proc split_span {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && $width + $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {[llength $items] / 2}]
  return [concat [split_span [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_span [lrange $sorted $cut end] $size $span]]
}

set gate_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *lgcp* [$master getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set groups [split_span $sinks $gate_sink_limit [expr {$gate_span_limit * $dbu}]]
  if {[llength $groups] == 1} {
    continue
  }
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block $master [$inst getName]_copy_$gate_copies]
    set net  [odb::dbNet_create $block [$gated_net getName]_copy_$gate_copies]
    incr gate_copies
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  set group [lindex $groups 0]
  set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
  $inst setLocation $x $y
  puts "CTS: [$inst getName] split into [llength $groups] gates for [llength $sinks] registers"
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers beside them. Their clock pins leave the net for
# the build and join a leaf of the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  set net "NULL"
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      lappend pins $iterm
    }
  }
  lappend macro_clocks [list $inst $net $pins]
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -repair_clock_nets

# A leaf qualifies when only buffers lie between it and the SRAM's own
# clock net, and it has room for two more pins under the fanout limit
proc reaches_net {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

foreach entry $macro_clocks {
  lassign $entry macro root pins
  if {$root eq "NULL"} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] - 1 + [llength $pins] > $cts_max_fanout} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {($best eq "" || $distance < $best_distance) && [reaches_net $net $root]} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf for [$macro getName]"
  }
  foreach iterm $pins {
    $iterm connect [[$best findITerm X] getNet]
  }
  puts [format "CTS: %s clocked from %s, %.1f um away" [$macro getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

# Ports are now timed against the clock arrivals at their registers and at
# the forwarded clock pins
set ::clock_tree_built 1
read_sdc $sdc_flow

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# The tree builder balances the branches behind a clock gate only coarsely,
# and they reached their flops about 0.6 ns before the free branches. Leaves
# far from their parent also come out early or late by up to 0.3 ns. Each
# group of registers on one gate or one leaf whose mean arrival lies a step
# or more ahead of the median register gets a buffer, ahead of the gate's
# clock pin or between the leaf and its registers, one round at a time.
proc gate_of {clock_pin} {
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch -glob -- [[$driver getMaster] getName] {
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        return $driver
      }
      sg13g2_buf_* {
        set net [[$driver findITerm A] getNet]
      }
      default {
        return ""
      }
    }
  }
  return ""
}

proc clock_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# A tree level that fans out over a long way, as into the pin channels of the
# macro stacks, reaches its far leaves up to 0.3 ns late through the clock
# wire's resistance. The late leaves of one parent get a strong buffer at
# their centre, so that the long wire carries one load.
estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    lappend leaves [list $inst [clock_arrival [sta::find_pin [$inst getName]/X]]]
  }
}
set leaf_median [lindex [lsort -real [lmap leaf $leaves {lindex $leaf 1}]] [expr {[llength $leaves] / 2}]]
array unset late_leaves
foreach leaf $leaves {
  lassign $leaf inst arrival
  if {$arrival - $leaf_median >= $late_leaf_margin} {
    lappend late_leaves([[[$inst findITerm A] getNet] getName]) $inst
  }
}
set repeaters 0
set late_count 0
foreach parent [array names late_leaves] {
  set group $late_leaves($parent)
  incr late_count [llength $group]
  set x [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [$inst getLocation] 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [$inst getLocation] 1}]] / [llength $group]}]
  insert_buffer -load_pins [lmap inst $group {sta::find_pin [$inst getName]/A}] -buffer_cell $cts_root_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters
  incr repeaters
}
puts "Balance: $late_count late leaves behind $repeaters repeaters"

estimate_parasitics -placement
set balance_count 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  array unset branch_pins
  array unset branch_arrivals
  set all {}
  foreach pin [all_registers -clock_pins] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set clock_pin [sta::sta_to_db_pin $pin]
    if {[[[$clock_pin getInst] getMaster] isBlock]} {
      continue
    }
    set gate [gate_of $clock_pin]
    if {$gate ne ""} {
      set key [list gate [$gate getName]]
    } else {
      set key ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set key [list leaf [[$iterm getInst] getName]]
        }
      }
    }
    set arrival [clock_arrival $pin]
    lappend all $arrival
    if {$key ne ""} {
      lappend branch_pins($key) $pin
      lappend branch_arrivals($key) $arrival
    }
  }
  # The target stays at the first round's median, which later rounds would
  # otherwise push upwards
  if {$round == 1} {
    set all [lsort -real $all]
    set target [lindex $all [expr {[llength $all] / 2}]]
  }
  set delayed_gates 0
  set delayed_leaves 0
  foreach key [array names branch_pins] {
    set mean [expr {[tcl::mathop::+ {*}$branch_arrivals($key)] / [llength $branch_arrivals($key)]}]
    if {$target - $mean < $balance_step} {
      continue
    }
    lassign $key kind name
    set driver [$block findInst $name]
    set location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}]
    if {$kind eq "gate"} {
      insert_buffer -load_pins [list $name/CLK] -buffer_cell $balance_buffer \
        -location $location -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
      incr delayed_gates
    } else {
      insert_buffer -load_pins $branch_pins($key) -buffer_cell $balance_buffer \
        -location $location -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
      incr delayed_leaves
    }
    incr balance_count
  }
  puts [format "Balance: round %d, target %.3f ns from %d registers, %d gates and %d leaves delayed" \
    $round $target [llength $all] $delayed_gates $delayed_leaves]
  if {$delayed_gates + $delayed_leaves == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement

# ------------------------------------------------------------------------------
# Flag pad delay cells
# ------------------------------------------------------------------------------

# The flags leave on another pad than adc_sclk and start about 0.06 ns short
# of hold against it at the fast corner. One delay cell ahead of each pad
# covers that, with 40 ns of setup budget left.
foreach port [get_ports $flag_delay_ports] {
  set port_name [get_full_name $port]
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    set pad [$iterm getInst]
  }
  set net [[$pad findITerm c2p] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  insert_buffer -net [$net getName] -buffer_cell $flag_delay_cell \
    -location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}] \
    -buffer_name flag_delay_[regsub -all {[][]} $port_name _] \
    -net_name flag_delayed_[regsub -all {[][]} $port_name _]
}

estimate_parasitics -placement
repair_design_all
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage 6_1_tree

report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
