# ------------------------------------------------------------------------------
# floorplan.tcl    Die, pad ring, macros, keep-out and scan flops
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_verilog $synth_netlist
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

set cell_area  0.0
set flop_area  0.0
set flop_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_*df* [$master getName]]} {
      set flop_area [expr {$flop_area + $area}]
      incr flop_count
    }
  }
}

set scanned_area [expr {$cell_area - $flop_area + $flop_count * $scan_flop_area}]
set planned_cell_area [expr {$scanned_area * (1.0 + $growth_to_place) * (1.0 + $growth_after_place)}]

initialize_floorplan \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_size - $core_margin}] [expr {$die_size - $core_margin}]] \
  -site CoreSite

# The core as snapped to the site and row grid
set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set core_area_um2 [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

puts [format "Floorplan: synthesized cells %.0f um2 (%d flops), planned cells %.0f um2, macros %.0f um2" \
  $cell_area $flop_count $planned_cell_area $macro_area]
set planned_utilization [expr {100.0 * ($planned_cell_area + $macro_area) / $core_area_um2}]
puts [format "Floorplan: die %.2f um square, core %.2f x %.2f um at (%.2f, %.2f), planned utilization %.1f%%" \
  $die_size [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $core_left $core_bottom \
  $planned_utilization]

# The outline is frozen, so a netlist that no longer fits it stops here
lassign $utilization_band low high
if {$planned_utilization < $low || $planned_utilization > $high} {
  puts [format "FAIL planned utilization %.1f%% at the frozen die lies outside %.0f to %.0f%%" \
    $planned_utilization $low $high]
  exit 1
}

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# The platform's own tracks miss the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macros are found by the wrapper instance that holds them
proc macro_instance {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $prefix.* [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $prefix"
}

proc place_on_grid {inst x y orientation} {
  global track_pitch_x track_pitch_y
  place_macro -macro_name [$inst getName] \
    -location [list [snap_down $x $track_pitch_x] [snap_down $y $track_pitch_y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# North row, pins south, ending 40 um west of the keep-out
set x [expr {$core_right - $keepout_size - $macro_gap_north}]
set north_gaps {}
foreach prefix [lreverse $north_row] {
  set inst [macro_instance $prefix]
  set width  [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [expr {$x - $width}]
  place_on_grid $inst $x [expr {$core_top - $height}] R0

  lappend north_gaps [expr {$x + $width}] [expr {$x + $width + $macro_gap_north}]
  set north_row_bottom [expr {$core_top - $height}]
  set x [expr {$x - $macro_gap_north}]
}

# Corner stacks, mirrored so that the pins face north into the channels
foreach {stack edge} [list $southwest_stack west $southeast_stack east] {
  set y $core_bottom
  foreach prefix $stack {
    set inst [macro_instance $prefix]
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {$edge eq "west" ? $core_left : $core_right - $width}]
    place_on_grid $inst $x $y MX
    set y [expr {$y + $height + $macro_channel}]
  }
}

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

set io_offset  [expr {$sealring_width + $bondpad_size}]
set row_start  [expr {$io_offset + $pad_height}]
set row_length [expr {$die_size - 2 * $row_start}]

make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset $io_offset

# Signal pads are found through the port that they drive or receive
proc signal_pad {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port_name has no pad cell"
}

# Supply pads go to the side that their name holds, or else in name order
set supply_pool [dict create]
foreach {kind master} $supply_masters {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  dict set supply_pool $kind [lsort -dictionary $names]
}

proc supply_pad {kind side} {
  global supply_pool
  set names [dict get $supply_pool $kind]
  if {![llength $names]} {
    error "too few $kind pads for the pad order"
  }
  set index [lsearch -glob $names *$side*]
  if {$index < 0} {
    set index 0
  }
  dict set supply_pool $kind [lreplace $names $index $index]
  return [lindex $names $index]
}

proc pad_instance {slot side} {
  global supply_masters
  if {[dict exists $supply_masters $slot]} {
    return [supply_pad $slot $side]
  }
  return [signal_pad $slot]
}

# Lower edges of the pads along a row, spread evenly
proc spread_pads {count start length} {
  global pad_width
  set pitch [expr {double($length) / $count}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {round($start + $index * $pitch + ($pitch - $pad_width) / 2.0)}]
  }
  return $positions
}

foreach side {west north south} {
  set positions($side) [spread_pads 16 $row_start $row_length]
}

# East side: the link pads abut, centred between the band stack and the
# keep-out, and the supply pads share out the two ends of the row
set band_stack_top [microns [[[macro_instance [lindex $southeast_stack end]] getBBox] yMax]]
set keepout_bottom [expr {$core_top - $keepout_size}]
set supply_slots   [lmap slot $pad_order(east) {expr {[dict exists $supply_masters $slot] ? 1 : 0}}]
set below [lsearch $supply_slots 0]
set link_count [llength [lsearch -all $supply_slots 0]]
set above [expr {[llength $supply_slots] - $below - $link_count}]
set link_start [expr {round(($band_stack_top + $keepout_bottom - $link_count * $pad_width) / 2.0)}]
set link_end   [expr {$link_start + $link_count * $pad_width}]
set positions(east) [spread_pads $below $row_start [expr {$link_start - $row_start}]]
for {set index 0} {$index < $link_count} {incr index} {
  lappend positions(east) [expr {$link_start + $index * $pad_width}]
}
lappend positions(east) {*}[spread_pads $above $link_end [expr {$die_size - $row_start - $link_end}]]

foreach side {west north east south} {
  set row IO_[string toupper $side]
  foreach slot $pad_order($side) position $positions($side) {
    place_pad -row $row -location $position [pad_instance $slot $side]
  }
}

dict for {kind names} $supply_pool {
  if {[llength $names]} {
    error "$kind pads left over after the pad order: $names"
  }
}

place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment

# Abutment makes one net of each ring supply, which takes the supply's name
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_Corner"} {
    foreach {pin name} {vdd VDD vss VSS iovdd IOVDD iovss IOVSS} {
      [[$inst findITerm $pin] getNet] rename $name
    }
    break
  }
}

# The timer's names of the pads, without the escapes of the database's
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [string map {\\ ""} [$inst getName]]
  }
}
place_bondpad -bond bondpad_70x70 $pad_cells -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The process monitor corner holds no cell and no metal on any layer
set keepout [list \
  [expr {round(($core_right - $keepout_size) * $dbu)}] \
  [expr {round(($core_top - $keepout_size) * $dbu)}] \
  [expr {round($core_right * $dbu)}] \
  [expr {round($core_top * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {GatPoly Cont}} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# Rows leave the macros with a halo and the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces in the 40 um gaps of the north row would carry rails that meet
# no strap, so those pieces are removed
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $north_row_bottom - $macro_halo} {
    continue
  }
  foreach {gap_left gap_right} $north_gaps {
    if {[microns [$box xMin]] >= $gap_left - $macro_halo && [microns [$box xMax]] <= $gap_right + $macro_halo} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Netlist cleanup and scan flops
# ------------------------------------------------------------------------------

# The generated clocks start at the clock buffers of the wrappers, which no
# buffer removal may take out
set clock_buffers {}
foreach inst [$block getInsts] {
  if {[string match *.u_cell [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend clock_buffers $inst
  }
}
remove_buffers

foreach {cell port} [list {*}$tie_high_cell {*}$tie_low_cell] {
  set lib_name [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $lib_name/$cell/$port
}

# Scan flops go in before any supply connection, after which scan_replace
# crashes on IHP
scan_replace

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground

# global_connect skips cells marked do not touch
foreach inst $clock_buffers {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $clock_buffers {
  $inst setDoNotTouch 1
}

write_stage 2_floorplan
