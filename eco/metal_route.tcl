# ------------------------------------------------------------------------------
# metal_route.tcl    Metal-only routing of the changed nets
# ------------------------------------------------------------------------------
# METAL_FROM=<rewired database without .odb/.def> METAL_NETS=<changed nets, one a line> STAGE_DIR=<work folder>
# [METAL_TO=<routed database without suffix, STAGE_DIR/m2_routed>] openroad -no_init -exit eco/metal_route.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

set script      [file normalize [info script]]
set helper      [file join [file dirname $script] metal_def.py]
set from        [file normalize $::env(METAL_FROM)]
set nets_file   [file normalize $::env(METAL_NETS)]
set to          [expr {[info exists ::env(METAL_TO)] ? [file normalize $::env(METAL_TO)] : "$flow_dir/m2_routed"}]
set route_threads 4
set report_dir  $flow_dir/reports
file mkdir $report_dir

# The routing session reads the DEF and the splice reads the database, each in
# a process of its own. The router is known to crash on held nets made special
# in a session that read the database.

set_thread_count $route_threads

proc read_net_names {path} {
  set names {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $file
  return $names
}

# Held wiring can leave a changed pin, or a rerouted net's old pin, no legal
# access. A routing pass of few iterations names the held nets in its
# remaining markers. Those signal nets (never a clock or supply net) are
# released, and the next pass routes them with the changed nets, up to three
# passes. The final
# list is written as m2_changed_nets.txt, which the wiring comparison takes.
if {![info exists ::env(METAL_STEP)]} {
  proc run_step {step iterations} {
    global script
    set start [clock seconds]
    set ::env(METAL_STEP) $step
    set ::env(METAL_ROUTE_ITERATIONS) $iterations
    set failed [catch {exec [info nameofexecutable] -no_init -exit $script >@ stdout 2>@ stderr}]
    puts [format "Metal: %s took %d s" $step [expr {[clock seconds] - $start}]]
    return $failed
  }

  set final_list $flow_dir/m2_changed_nets.txt
  file copy -force $nets_file $final_list
  set ::env(METAL_NETS) $final_list
  set passes {6 16 64}
  foreach iterations $passes {
    file delete -force $flow_dir/m2_release.txt
    if {![run_step route $iterations]} {
      break
    }
    if {$iterations == [lindex $passes end] || ![file exists $flow_dir/m2_release.txt]} {
      error "Metal: the routing pass of $iterations iterations failed and named no held net to release"
    }
    set released [read_net_names $flow_dir/m2_release.txt]
    puts "Metal: [llength $released] held nets released for the next pass: [join $released { }]"
    set file [open $final_list a]
    puts $file [join $released "\n"]
    close $file
  }
  if {[run_step splice 0]} {
    error "Metal: the splice failed"
  }
  exit
}

set changed [read_net_names $nets_file]
if {[llength $changed] == 0} {
  error "Metal: $nets_file names no net"
}

# ==============================================================================
# Routing session
# ==============================================================================

proc drc_count {report} {
  if {![file exists $report]} {
    error "Metal: the router wrote no DRC report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

proc route_changed {report} {
  global changed flow_dir
  detailed_route \
    -output_drc $report \
    -droute_end_iter $::env(METAL_ROUTE_ITERATIONS) \
    -verbose 1
  set markers [drc_count $report]
  puts "Metal: $markers DRC markers after detailed routing ([file tail $report])"
  if {$markers > 0} {
    set file [open $report]
    set text [read $file]
    close $file
    set release {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      if {$name in $changed || $name in $release} {
        continue
      }
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        error "Metal: a marker names $name, which is no signal net that can be released"
      }
      lappend release $name
    }
    if {[llength $release]} {
      set file [open $flow_dir/m2_release.txt w]
      puts $file [join $release "\n"]
      close $file
    }
    error "Metal: detailed routing left $markers DRC markers"
  }
}

if {$::env(METAL_STEP) eq "route"} {

  # ------------------------------------------------------------------------------
  # Held nets
  # ------------------------------------------------------------------------------

  # Every unchanged net becomes special with its own shapes, so that neither
  # router rips it up
  exec python3 $helper hold $from.def $nets_file --lef $tech_lef \
    --out $flow_dir/m2_hold.def --boxes $flow_dir/m2_hold_boxes.txt >@ stdout

  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $flow_dir/m2_hold.def
  set block [ord::get_db_block]

  set file [open $flow_dir/m2_hold_boxes.txt]
  set held 0
  set expected 0
  set found 0
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign [regexp -all -inline {\S+} $line] name count
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getWire] ne "NULL"} {
      error "Metal: held net $name is missing or not special"
    }
    set boxes 0
    foreach swire [$net getSWires] {
      incr boxes [llength [$swire getWires]]
    }
    if {$boxes != $count} {
      error "Metal: held net $name has $boxes special shapes for $count of its wiring"
    }
    incr held
    incr expected $count
    incr found $boxes
  }
  close $file
  puts "Metal: $held nets held with $found of $expected shapes"

  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
      error "Metal: changed net $name is missing, special or still wired"
    }
  }

  # ------------------------------------------------------------------------------
  # Tracks and layers
  # ------------------------------------------------------------------------------

  # Tracks come from the DEF and must be the flow's own
  foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      continue
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set pitch_x [ord::dbu_to_microns [expr {[lindex $xs 1] - [lindex $xs 0]}]]
    set pitch_y [ord::dbu_to_microns [expr {[lindex $ys 1] - [lindex $ys 0]}]]
    if {abs($pitch_x - $track_pitch_x) > 1e-6 || abs($pitch_y - $track_pitch_y) > 1e-6} {
      error "Metal: $layer tracks at $pitch_x x $pitch_y um, the flow's are $track_pitch_x x $track_pitch_y um"
    }
  }

  set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # ------------------------------------------------------------------------------
  # Global and detailed routing
  # ------------------------------------------------------------------------------

  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $report_dir/m2_grt_congestion.rpt -verbose

  # A metal-only change cannot add a diode, which is a base-layer cell. Antenna
  # violations are repaired by jumpers, which lift a segment to a higher layer
  # in the global routes ahead of detailed routing.
  repair_antennas -jumper_only -iterations $antenna_iterations -ratio_margin $antenna_margin

  route_changed $report_dir/m2_route_drc.rpt

  # ------------------------------------------------------------------------------
  # Antennas
  # ------------------------------------------------------------------------------

  # Only the changed nets are regular here, so the check sees them alone. The
  # jumper repair works on global routes and does nothing after detailed
  # routing, whose wires read longer than the global estimate. A round with a
  # violation therefore routes the changed nets again from global routing,
  # with a ratio margin 20 points wider each time.
  for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $report_dir/m2_antenna_$round.rpt]
    puts "Metal: $violations antenna violations in round $round"
    if {$violations == 0} {
      break
    }
    if {$round > $route_antenna_rounds} {
      error "Metal: antenna violations remain after $route_antenna_rounds jumper rounds"
    }
    foreach name $changed {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -congestion_iterations 50 -allow_congestion -verbose
    repair_antennas -jumper_only -iterations $antenna_iterations \
      -ratio_margin [expr {$antenna_margin + 20 * $round}]
    route_changed $report_dir/m2_route_drc_$round.rpt
  }

  foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "Metal: changed net $name was not routed"
    }
  }

  write_def $flow_dir/m2_scratch.def
  exec python3 $helper wires $flow_dir/m2_scratch.def $nets_file --out $flow_dir/m2_wires.txt >@ stdout
  exit
}

# ==============================================================================
# Splice into the database
# ==============================================================================

if {$::env(METAL_STEP) ne "splice"} {
  error "Metal: unknown step $::env(METAL_STEP)"
}

read_db $from.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN [$bterm getName]"
  }
  return [lsort $pins]
}

# Each DEF path becomes a path of the new wire, as read_def would encode it
proc splice_net {name pins paths} {
  global block tech
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "Metal: changed net $name is missing or special in the database"
  }
  if {[net_pins $net] ne [lsort $pins]} {
    error "Metal: $name connects other pins in the database than in the routed DEF"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set rule [$net getNonDefaultRule]
  set length 0
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign [lindex $path 0] layer_name status taper
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "Metal: no layer $layer_name"
    }
    if {$rule ne "NULL" && !$taper} {
      $encoder newPath $layer $status [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer $status
    }
    set last {}
    foreach item [lrange $path 1 end] {
      set values [lrange $item 1 end]
      switch [lindex $item 0] {
        point {
          if {[llength $last]} {
            incr length [expr {abs([lindex $values 0] - [lindex $last 0]) + abs([lindex $values 1] - [lindex $last 1])}]
          }
          set last $values
          $encoder addPoint {*}$values
        }
        via {
          set via [$tech findVia [lindex $values 0]]
          if {$via eq "NULL"} {
            error "Metal: $name uses via $values, which the technology lacks"
          }
          $encoder addTechVia $via
        }
        rect {
          $encoder addRect {*}$values
        }
      }
    }
  }
  $encoder end
  return $length
}

set file [open $flow_dir/m2_wires.txt]
set routed {}
set name ""
# Names keep their backslashes, so lines are split by regexp, never read as lists
while {[gets $file line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    net   { set name [lindex $fields 1]; set pins {}; set paths {} }
    pin   { lappend pins [join [lrange $fields 1 end] " "] }
    path  { lappend paths [list [lrange $fields 1 end]] }
    point - via - rect {
      lset paths end [concat [lindex $paths end] [list $fields]]
    }
    end {
      set wire_length($name) [splice_net $name $pins $paths]
      lappend routed $name
    }
    default {
      if {![string match #* $line]} {
        error "Metal: unparsed line '$line' in m2_wires.txt"
      }
    }
  }
}
close $file

if {[lsort $routed] ne [lsort $changed]} {
  error "Metal: the routed wiring covers [llength $routed] of [llength $changed] changed nets"
}

# ------------------------------------------------------------------------------
# Checks on the spliced database
# ------------------------------------------------------------------------------

puts [format "%-40s %10s" "Changed net" "Wire (um)"]
foreach name $changed {
  puts [format "%-40s %10.2f" $name [expr {double($wire_length($name)) / [$block getDbUnitsPerMicron]}]]
}

# Every other net is the start's own, so the whole design must be clean
set violations [check_antennas -report_file $report_dir/m2_routed_antenna.rpt]
if {$violations > 0} {
  error "Metal: $violations antenna violations in the spliced database"
}

write_db $to.odb
write_def $to.def

exec python3 $helper same $flow_dir/m2_scratch.def $to.def $nets_file >@ stdout
