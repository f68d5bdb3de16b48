# ------------------------------------------------------------------------------
# clock_tree.tcl    Clock skew, insertion delay and clock-path slew
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 1

set database $::env(CHECK_DB)
set corner   $::env(CHECK_CORNER)
set mode     $::env(CHECK_MODE)
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$project_root/constraints/ocotillo_$mode.sdc"}]

set skew_clocks   {clk adc_clk link_clk hclk}

# Skew bound of the corner, from the specification's clock-tree table
set specification $project_root/doc/specification.rst
if {[info exists ::env(CHECK_SPECIFICATION)]} {
  set specification $::env(CHECK_SPECIFICATION)
}
set skew_bound_ns ""
set section ""
if {[file exists $specification]} {
  set text [open $specification]
  foreach line [split [read $text] "\n"] {
    if {[regexp {^[0-9]+\.([0-9]+)? [A-Z]} $line]} {
      set section $line
    }
    if {$section eq "2.4 Clock trees" && [regexp "^$corner +\\S+ +\\S+ +\\S+ +(\[0-9.\]+) *\$" $line -> bound]} {
      set skew_bound_ns $bound
    }
  }
  close $text
}
if {$skew_bound_ns eq ""} {
  puts "FAIL clock_tree  no skew bound for the $corner corner in $specification"
  exit 1
}

foreach input [list $database $sdc_file] {
  if {![file exists $input]} {
    puts "FAIL clock_tree  no input $input"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design, one corner
# ------------------------------------------------------------------------------

define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# The SDC's clock-path slew limit is caught on its way into the timer, so the
# limit is exactly the one that the mode's files set.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::clock_path_limit [lsearch -inline -regexp $args {^[0-9.]+$}]
  }
  uplevel 1 sdc_set_max_transition $args
}

set ::clock_tree_built 1
set ::ocotillo_mode $mode
read_sdc $sdc_file

# Tree skew is taken without the OCV derates, which timing sign-off applies
unset_timing_derate

# Extracted wires once routed, placement estimates before
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  # The timer reads extracted parasitics only back from a SPEF file
  close [file tempfile spef_file .spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  estimate_parasitics -placement
}
puts "$database, $corner corner, $mode mode, [expr {$routed ? "extracted" : "estimated"}] parasitics"

set failures 0

# The tree arrival of a sink is the one that follows the source's rising edge,
# which is the earlier of its two arrivals on an inverted branch as well
proc tree_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# ------------------------------------------------------------------------------
# Skew and insertion delay
# ------------------------------------------------------------------------------

# Registers that no clock reaches in this mode (the BIST collars in func) are
# counted, and timed in the mode that clocks them
if {$mode in {func bist}} {
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} {
      incr unclocked
      continue
    }
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macros" : "registers"}]
    foreach clock_name $clocks {
      lappend arrivals($clock_name,$kind) [tree_arrival $pin]
    }
  }

  puts [format "%-6s %-6s %-9s %-9s %6s %9s %9s %8s  %s" corner mode clock sinks count min_ns max_ns skew_ns verdict]
  foreach clock_name $skew_clocks {
    if {![info exists arrivals($clock_name,registers)]} {
      puts "FAIL clock_tree  no registers on $clock_name in $mode"
      incr failures
      continue
    }
    foreach kind {registers macros} {
      if {![info exists arrivals($clock_name,$kind)]} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}$arrivals($clock_name,$kind)]
      set latest   [tcl::mathfunc::max {*}$arrivals($clock_name,$kind)]
      set skew [expr {$latest - $earliest}]
      set verdict info
      if {$kind eq "registers"} {
        set verdict [expr {$skew <= $skew_bound_ns ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
          incr failures
        }
      }
      puts [format "%-6s %-6s %-9s %-9s %6d %9.3f %9.3f %8.3f  %s" $corner $mode \
        $clock_name $kind [llength $arrivals($clock_name,$kind)] $earliest $latest $skew $verdict]
    }
  }
  puts [format "register-tree skew bound %.2f ns, macros listed only, %d registers unclocked in %s" \
    $skew_bound_ns $unclocked $mode]
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

# Every core pin on a clock net: tree buffers, gates, muxes and clock pins
if {[info exists ::clock_path_limit]} {
  set tree_pins 0
  set over {}
  set worst_slew 0.0
  set worst_pin ""
  foreach clock [all_clocks] {
    foreach net [sta::find_clk_nets $clock] {
      set clock_net([$net getName]) 1
    }
  }
  foreach net [get_nets *] {
    if {![info exists clock_net([[sta::sta_to_db_net $net] getName])]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      # Pads and bond pads face the board's 10 pF, which the pad tables cover
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT COVER}} {
        continue
      }
      incr tree_pins
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $::clock_path_limit} {
        lappend over [format "%s %.3f" [get_full_name $pin] $slew]
      }
    }
  }
  if {!$tree_pins} {
    puts "FAIL clock_slew  no clock-tree pins found"
    incr failures
  } else {
    foreach line [lrange $over 0 19] {
      puts "  over: $line"
    }
    set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
    if {[llength $over]} {
      incr failures
    }
    puts [format "%s clock_slew  %s %s: %d clock-tree pins, worst %.3f ns at %s, limit %.3f ns, %d over" \
      $verdict $corner $mode $tree_pins $worst_slew $worst_pin $::clock_path_limit [llength $over]]
  }
} else {
  puts "PASS clock_slew  $corner $mode: the SDC sets no clock-path slew limit"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$mode in {func bist}} {
  puts [format "%s clock_tree  %s %s: register-tree skew against %.2f ns" \
    [expr {$failures ? "FAIL" : "PASS"}] $corner $mode $skew_bound_ns]
}
exit [expr {$failures ? 1 : 0}]
