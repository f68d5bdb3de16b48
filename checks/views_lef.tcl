# ------------------------------------------------------------------------------
# views_lef.tcl    Abstract LEF view read back
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set lef_file $::env(VIEWS_DIR)/ocotillo.lef

proc fail {message} {
  puts "FAIL lef  $message"
  exit 1
}

if {![file isfile $lef_file] || [file size $lef_file] == 0} {
  fail "missing or empty $lef_file"
}

read_lef $tech_lef
if {[catch {read_lef $lef_file} message]} {
  fail "read_lef stopped: $message"
}

# ------------------------------------------------------------------------------
# Macro
# ------------------------------------------------------------------------------

set library [[ord::get_db] findLib [file rootname [file tail $lef_file]]]
if {$library eq "NULL"} {
  fail "no library from $lef_file"
}
set masters [lmap master [$library getMasters] {$master getName}]
if {$masters ne $design_top} {
  fail "macros [join $masters], expected $design_top alone"
}
set master [$library findMaster $design_top]

set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {$width != $die_size || $height != $die_size} {
  fail "size $width x $height um, expected the die of $die_size um"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pad slots name either a signal port or a supply pad type
set expected_signals {}
foreach side {west north east south} {
  foreach slot $pad_order($side) {
    if {![dict exists $supply_masters $slot]} {
      lappend expected_signals $slot
    }
  }
}
set expected_supplies [dict keys $supply_masters]

set signals  {}
set supplies {}
foreach mterm [$master getMTerms] {
  set layers {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr shapes
    }
  }
  set pin [list [$mterm getName] [lsort -unique $layers] $shapes [$mterm getIoType]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $pin
  } else {
    lappend signals $pin
  }
}

set signal_names [lsort [lmap pin $signals {lindex $pin 0}]]
set supply_names [lsort [lmap pin $supplies {lindex $pin 0}]]
if {$signal_names ne [lsort $expected_signals]} {
  fail "signal pins differ from the pad ring: [llength $signal_names] found, [llength $expected_signals] expected"
}
if {$supply_names ne [lsort $expected_supplies]} {
  fail "supply pins [join $supply_names], expected [join [lsort $expected_supplies]]"
}

# Pins counted by layer, to show where an integrator finds them
proc layer_summary {pins} {
  set count [dict create]
  foreach pin $pins {
    dict incr count [join [lindex $pin 1] +]
  }
  return [join [lmap {layer number} $count {format "%d on %s" $number $layer}] ", "]
}

set supply_shapes 0
foreach pin $supplies {
  incr supply_shapes [lindex $pin 2]
}
set supply_directions [lsort -unique [lmap pin $supplies {lindex $pin 3}]]

set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [[$box getTechLayer] getName]
}

puts [format "PASS lef  macro %s of class %s, %g x %g um, %d signal pins and %d supply pins" \
  $design_top [$master getType] $width $height [llength $signals] [llength $supplies]]
puts "note lef  signal pins [layer_summary $signals], supply pins [layer_summary $supplies] with $supply_shapes shapes, direction [join $supply_directions]"
puts "note lef  obstructions on [join [lsort -unique $obstructions] {, }]"
