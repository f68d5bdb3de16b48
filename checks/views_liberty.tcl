# ------------------------------------------------------------------------------
# views_liberty.tcl    Timing models of the three corners read back
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
file mkdir $check_dir

proc fail {message} {
  puts "FAIL liberty  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# Ports of the chip: pad slots that are not supply pads, and the supplies
set expected_pins [dict keys $supply_masters]
foreach side {west north east south} {
  foreach slot $pad_order($side) {
    if {![dict exists $supply_masters $slot]} {
      lappend expected_pins $slot
    }
  }
}

define_corners {*}$corners
foreach corner $corners {
  set library ocotillo_$corner_suffix($corner,cell)
  set lib_file $views_dir/$library.lib
  if {![file isfile $lib_file] || [file size $lib_file] == 0} {
    fail "missing or empty $lib_file"
  }
  if {[catch {read_liberty -corner $corner $lib_file} message]} {
    fail "read_liberty of $library.lib stopped: $message"
  }
  set liberty [sta::find_liberty $library]
  if {$liberty eq "NULL"} {
    fail "$library.lib does not hold a library named $library"
  }
  set cell [$liberty find_liberty_cell $design_top]
  if {$cell eq "NULL"} {
    fail "no cell $design_top in $library.lib"
  }

  set pins {}
  set ports {}
  set port_iterator [$cell liberty_port_iterator]
  while {[$port_iterator has_next]} {
    set port [$port_iterator next]
    set range {}
    if {[$port is_bus]} {
      set bits {}
      set member_iterator [$port member_iterator]
      while {[$member_iterator has_next]} {
        set member [[$member_iterator next] name]
        lappend pins $member
        regexp {\[(\d+)\]$} $member -> bit
        lappend bits $bit
      }
      $member_iterator finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    } else {
      lappend pins [$port name]
    }
    lappend ports [list [$port name] [sta::liberty_port_direction $port] $range]
  }
  $port_iterator finish
  if {[lsort $pins] ne [lsort $expected_pins]} {
    fail "$library.lib has [llength $pins] pins, expected the [llength $expected_pins] ports of the pad ring"
  }

  # Arc sets by role, and the pins that no arc reaches
  set roles [dict create]
  set arc_count 0
  set timed_pins {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    incr arc_count [llength [$arc_set timing_arcs]]
    lappend timed_pins [[$arc_set to] name]
  }
  if {$arc_count == 0} {
    fail "$library.lib has no timing arcs"
  }
  set untimed {}
  foreach pin $pins {
    if {$pin ni $timed_pins} {
      lappend untimed $pin
    }
  }

  set role_summary [join [lmap {role number} $roles {format "%d %s" $number $role}] ", "]
  puts [format "PASS liberty_%s  %s.lib, cell %s with %d pins, %d arcs in %d sets (%s)" \
    $corner $library $design_top [llength $pins] $arc_count [llength [$cell timing_arc_sets]] $role_summary]
}
puts "note liberty  pins without an arc: [join [lsort $untimed]]"

# ------------------------------------------------------------------------------
# Corners compared on one instance of the model
# ------------------------------------------------------------------------------

# OpenROAD links a netlist against LEF masters only, so the abstract is read too
set lef_file $views_dir/ocotillo.lef
if {![file isfile $lef_file]} {
  fail "missing $lef_file, needed to place the model in a netlist"
}
read_lef $tech_lef
if {[catch {read_lef $lef_file} message]} {
  fail "read_lef of [file tail $lef_file] stopped: $message"
}

# The model's pins need nets, because the delay calculator skips a bare pin
set wrapper_file $check_dir/liberty_wrapper.v
set wrapper [open $wrapper_file w]
set port_names [lmap port $ports {lindex $port 0}]
puts $wrapper "module views_wrapper ([join $port_names {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $wrapper "  $direction $range$name;"
}
puts $wrapper "  $design_top u_chip ([join [lmap name $port_names {format .%s(%s) $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
if {[catch {link_design views_wrapper} message]} {
  fail "the model did not link: $message"
}
set ::sta_report_default_digits 4

# report_edges gives min:max of each corner, in the order the corners were defined
proc corner_delays {from to role} {
  sta::redirect_string_begin
  report_edges -from u_chip/$from -to u_chip/$to
  set report [sta::redirect_string_end]
  set delays {}
  set in_role 0
  foreach line [split $report "\n"] {
    if {[regexp {^\S} $line]} {
      set in_role [string match "* $role" $line]
    } elseif {$in_role && [regexp {^\s+\S+ -> \S+ ([-0-9.:]+)$} $line -> values]} {
      lappend delays [lmap {min max} [split $values :] {set max}]
    }
  }
  return $delays
}

set model [[sta::find_liberty ocotillo_$corner_suffix([lindex $corners 0],cell)] find_liberty_cell $design_top]
set compared 0
set example {}
foreach arc_set [$model timing_arc_sets] {
  if {[$arc_set role] ne "setup"} {
    continue
  }
  set from [[$arc_set from] name]
  set to   [[$arc_set to] name]
  foreach delays [corner_delays $from $to setup] {
    if {[llength $delays] != [llength $corners]} {
      fail "setup arc $from to $to has [llength $delays] corner values"
    }
    foreach corner $corners value $delays {
      set delay($corner) $value
    }
    # The setup values of rst_n are negative, so magnitudes are compared
    if {!(abs($delay(slow)) > abs($delay(typ)) && abs($delay(typ)) > abs($delay(fast)))} {
      fail "setup of $to to $from does not shrink from slow to typ to fast: $delays ns"
    }
    if {$example eq ""} {
      set example "$to to $from $delay(slow) / $delay(typ) / $delay(fast) ns"
    }
    incr compared
  }
}
if {$compared == 0} {
  fail "no setup arc to compare the corners on"
}
puts "PASS liberty_corners  $compared setup values shrink from slow to typ to fast, $example at slow / typ / fast"

# Clock-to-output arcs of the model start and end on the same output pin
set loops {}
foreach arc_set [$model timing_arc_sets] {
  if {[$arc_set role] eq "Reg Clk to Q" && [$arc_set from] ne "NULL" && [[$arc_set from] name] eq [[$arc_set to] name]} {
    lappend loops [[$arc_set to] name]
  }
}
if {$loops ne ""} {
  puts "note liberty  clock-to-output arcs only from [join [lsort -unique $loops] { and }] to themselves, which the timer disables as loops"
}
