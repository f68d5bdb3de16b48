# ------------------------------------------------------------------------------
# place.tcl    Global placement, repair and detailed placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_pdn
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set ::ocotillo_mode flow
read_sdc $sdc_flow

set_dont_use [concat $dont_use_cells $repair_dont_use]
set_routing_layers -signal [join $route_layers -]

# ------------------------------------------------------------------------------
# SRAM interface cells
# ------------------------------------------------------------------------------

# The read registers on A_DOUT and the cells that drive a macro's inputs are
# placed in rows along its pin edge and held through global placement, which
# then pulls their logic towards them. An SRAM read leaves about 0.6 ns for the
# wire to its register, and A_DOUT has a 64 fF limit.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set interface_cells {}

# An input net shared by several macros gets a buffer for each of them
set shared {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pins [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"
        || [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} {
      continue
    }
    set others 0
    set driven 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && [[$inst getMaster] isBlock]} {
        incr others
      }
      if {[$other isOutputSignal] && [[$inst getMaster] getType] eq "CORE"
          && ![string match *tie* [[$inst getMaster] getName]]} {
        set driven 1
      }
    }
    if {$others && $driven} {
      dict lappend pins [$net getName] [sta::find_pin [$macro getName]/[[$iterm getMTerm] getName]]
    }
  }
  lappend shared {*}[dict values $pins]
}
foreach pins $shared {
  insert_buffer -load_pins $pins -buffer_cell [expr {[llength $pins] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_2"}] \
    -buffer_name macro_input_buffer -net_name macro_input
}
set split_nets [llength $shared]
puts "SRAM interface: $split_nets buffers on input nets shared by macros"

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }

  # Interface cells and their pin positions
  set targets [dict create]
  set pin_y {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_y [$box yMin] [$box yMax]
    set others 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && [[$inst getMaster] isBlock]} {
        incr others
      }
    }
    if {$others || [llength [$net getBTerms]]} {
      continue
    }
    set output [expr {[$iterm getIoType] eq "OUTPUT"}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {$inst eq $macro || [$master getType] ne "CORE" || [string match *tie* [$master getName]]} {
        continue
      }
      if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
        dict lappend targets [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }

  # Rows beyond the halo, nearest first
  set macro_box [$macro getBBox]
  set pins_on_top [expr {[tcl::mathfunc::min {*}$pin_y] > ([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set row_y {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$macro_box xMin] || [$box xMax] < [$macro_box xMax]} {
      continue
    }
    if {$pins_on_top ? [$box yMin] >= [$macro_box yMax] + $halo : [$box yMax] <= [$macro_box yMin] - $halo} {
      lappend row_y [list [$box yMin] $row]
    }
  }
  set row_y [lsort -integer -index 0 -unique [expr {$pins_on_top ? "-increasing" : "-decreasing"}] $row_y]

  # Cells by pin position, dealt over as many rows as keep each 60% full
  set cells {}
  set width 0
  dict for {name pins} $targets {
    set inst [$block findInst $name]
    set center [expr {round(double([tcl::mathop::+ {*}$pins]) / [llength $pins])}]
    lappend cells [list $inst $center]
    incr width [[$inst getMaster] getWidth]
  }
  set cells [lsort -integer -index 1 $cells]
  set span [expr {[$macro_box xMax] - [$macro_box xMin]}]
  set row_count [expr {max(1, int(ceil($width / (0.6 * $span))))}]
  if {$row_count > [llength $row_y]} {
    puts "FAIL [$macro getName]: $row_count rows needed beside the pins"
    exit 1
  }
  for {set index 0} {$index < $row_count} {incr index} {
    set rows($index) {}
  }
  set index 0
  foreach cell $cells {
    lappend rows([expr {$index % $row_count}]) $cell
    incr index
  }

  # Left to right from each pin, then pushed back inside the macro's span
  for {set index 0} {$index < $row_count} {incr index} {
    lassign [lindex $row_y $index] y row
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set cursor [$macro_box xMin]
    set placed {}
    foreach cell $rows($index) {
      lassign $cell inst center
      set cell_width [[$inst getMaster] getWidth]
      set x [expr {$origin + round(($center - $cell_width / 2 - $origin) / double($site_width)) * $site_width}]
      set x [expr {max($x, $cursor)}]
      lappend placed [list $inst $x]
      set cursor [expr {$x + $cell_width}]
    }
    set limit [expr {$origin + (([$macro_box xMax] - $origin) / $site_width) * $site_width}]
    foreach cell [lreverse $placed] {
      lassign $cell inst x
      set x [expr {min($x, $limit - [[$inst getMaster] getWidth])}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend interface_cells $inst
      set limit $x
    }
    if {$limit < [$macro_box xMin]} {
      puts "FAIL [$macro getName]: interface cells overrun the macro's span"
      exit 1
    }
  }
  puts [format "SRAM interface: %-20s %3d cells in %d rows" [$macro getName] [llength $cells] $row_count]
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -density $place_density -routability_driven -timing_driven
foreach inst $interface_cells {
  $inst setPlacementStatus PLACED
}
write_stage 4_1_global
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design_all
if {$place_repair_timing} {
  repair_timing -setup -repair_tns 100 -max_passes $repair_timing_passes
}
global_connect

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
estimate_parasitics -placement

write_stage 4_place

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set failures {}

if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Scan inputs stay open until the chains are stitched
set report_dir $flow_dir/reports
file mkdir $report_dir
check_setup -verbose -unconstrained_endpoints > $report_dir/4_place_unconstrained.rpt
set unconstrained {}
foreach line [split [read [set report [open $report_dir/4_place_unconstrained.rpt]]] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {!$scan_stitched && $pin ne "" && [get_property $pin lib_pin_name] in {SCD SCE}
      && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    continue
  }
  # Forwarded clocks leave through their ports with no output delay
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_clocks -quiet [get_name $port]] ne ""} {
    continue
  }
  lappend unconstrained $name
}
close $report
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

set unsupplied {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unsupplied [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unsupplied]} {
  lappend failures "[llength $unsupplied] supply pins unconnected: [lrange $unsupplied 0 9]"
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $report_dir/4_place_grid_$net.rpt]} {
    lappend failures "power grid $net is not in one piece, see 4_place_grid_$net.rpt"
  }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 -corner $timing_corner \
  > $report_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 -corner fast > $report_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/4_place_electrical.rpt

# Worst setup path and failing endpoints of each unit at the slow corner
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
  -endpoint_path_count 1 -corner $timing_corner -slack_max 0.0]
set units [dict create]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $endpoint .] 0]
  if {![string match u_* $unit] || [string first . $endpoint] < 0} {
    set unit top
  }
  dict incr failing $unit
  if {![dict exists $units $unit]} {
    dict set units $unit [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] $endpoint]
  }
}
set summary [open $report_dir/4_place_units.rpt w]
puts $summary [format "%-24s %9s %9s  %s" unit failing worst_ns "worst path"]
dict for {unit worst} $units {
  lassign $worst slack startpoint endpoint
  puts $summary [format "%-24s %9d %9.3f  %s -> %s" $unit [dict get $failing $unit] $slack $startpoint $endpoint]
}
close $summary
puts [exec cat $report_dir/4_place_units.rpt]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
