# ------------------------------------------------------------------------------
# utilization.tcl    Core utilization of the final layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CHECK_DB)

if {![file exists $database]} {
  puts "FAIL utilization  no database $database"
  exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Fill and decap are left out, pads lie outside the core
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER" \
      && ![string match sg13g2_fill_* [$master getName]] \
      && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# The whole core, keep-out included
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "%-18s %12s" item area_um2]
puts [format "%-18s %12.0f  (%d cells)" "standard cells" $cell_area $cells]
puts [format "%-18s %12.0f  (%d macros)" macros $macro_area $macros]
puts [format "%-18s %12.0f" core $core_area]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lassign $utilization_band low high
set ok [expr {$percent >= $low && $percent <= $high}]
puts [format "%s utilization  %.2f%% of the core in %s (band %.1f to %.1f)" \
  [expr {$ok ? "PASS" : "FAIL"}] $percent [file tail $database] $low $high]
exit [expr {$ok ? 0 : 1}]
