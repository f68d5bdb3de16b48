# ------------------------------------------------------------------------------
# views_timing.tcl    One mode timed on the netlist, SPEF and SDC
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set mode      $::env(VIEWS_MODE)
set role      $::env(VIEWS_ROLE)

# The view role reads the hand-off SDC, the reference role the project's own
# constraints, and each leaves a record of what the timer made of them
if {$role eq "view"} {
  set step     timing_$mode
  set sdc_file $views_dir/ocotillo_$mode.sdc
} else {
  set step     reference_$mode
  set sdc_file $::env(VIEWS_CONSTRAINTS)/ocotillo_$mode.sdc
}
set record_file $check_dir/${role}_$mode

proc fail {message} {
  puts "FAIL $::step  $message"
  exit 1
}

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

foreach file [list $views_dir/ocotillo.v $views_dir/ocotillo.spef $sdc_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[catch {read_verilog $views_dir/ocotillo.v; link_design $design_top} message]} {
  fail "ocotillo.v did not link: $message"
}
if {[catch {read_spef $views_dir/ocotillo.spef} message]} {
  fail "read_spef stopped: $message"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if {$role eq "view"} {
  set sdc_text [file_text $sdc_file]
  foreach pattern {{(?n)^\s*source\s} {info\s+script} {::ocotillo_mode} {clock_tree_built}} {
    if {[regexp $pattern $sdc_text match]} {
      fail "[file tail $sdc_file] does not stand alone, it holds \"[string trim $match]\""
    }
  }
} else {
  set ::ocotillo_mode    $mode
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc of [file tail $sdc_file] stopped: $message"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set ::sta_report_default_digits 4
file mkdir $check_dir
write_sdc -no_timestamp $record_file.sdc

sta::redirect_string_begin
check_setup
set setup_report [sta::redirect_string_end]

sta::redirect_string_begin
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay min_max -group_path_count 1 -format end
set timing_report [sta::redirect_string_end]

set record [open $record_file.timing w]
puts $record $setup_report
puts $record $timing_report
close $record

if {![regexp {worst slack max (\S+)} $timing_report -> setup_slack]
    || ![regexp {worst slack min (\S+)} $timing_report -> hold_slack]} {
  fail "no worst slack in the timing report"
}

if {$role ne "view"} {
  puts "PASS $step  project constraints of $mode timed, worst setup $setup_slack ns, hold $hold_slack ns"
  exit
}

puts [format "PASS %s  %s read on its own with ocotillo.v and ocotillo.spef at slow, worst setup %s ns (%d endpoints failing), hold %s ns (%d failing)" \
  $step [file tail $sdc_file] $setup_slack [sta::endpoint_violation_count max] $hold_slack [sta::endpoint_violation_count min]]
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    puts "note $step  check_setup: $warning"
  }
}

# ------------------------------------------------------------------------------
# Against the project's constraints
# ------------------------------------------------------------------------------

# The hand-off SDC must give the timer what the project's constraints give
# it. Its values are rounded to six digits, so reported times may differ by
# a unit in the fourth decimal.
set step sdc_$mode
set reference_file $check_dir/reference_$mode
set tolerance 0.0005
foreach suffix {sdc timing} {
  if {![file isfile $reference_file.$suffix]} {
    fail "no reference record $reference_file.$suffix"
  }
  set view_lines      [split [file_text $record_file.$suffix] "\n"]
  set reference_lines [split [file_text $reference_file.$suffix] "\n"]
  foreach view_line $view_lines reference_line $reference_lines {
    set view_words      [regexp -all -inline {\S+} $view_line]
    set reference_words [regexp -all -inline {\S+} $reference_line]
    set same [expr {[llength $view_words] == [llength $reference_words]}]
    foreach view_word $view_words reference_word $reference_words {
      if {$view_word ne $reference_word && !([string is double -strict $view_word]
          && [string is double -strict $reference_word] && abs($view_word - $reference_word) <= $tolerance)} {
        set same 0
      }
    }
    if {!$same} {
      fail "the timer's $suffix record differs from the project's constraints: \"$view_line\" against \"$reference_line\""
    }
  }
}

set written [file_text $record_file.sdc]
set counts {}
foreach {label pattern} {
  clocks             {^create_clock }
  {generated clocks} {^create_generated_clock }
  propagated         {^set_propagated_clock }
  {case values}      {^set_case_analysis }
  {IO delays}        {^set_(input|output)_delay }
  {false paths}      {^set_false_path }
  multicycles        {^set_multicycle_path }
  {max/min delays}   {^set_(max|min)_delay }
} {
  lappend counts "$label [regexp -all -line $pattern $written]"
}
puts "PASS $step  same constraints and timing as the project's ocotillo_$mode.sdc: [join $counts {, }]"
