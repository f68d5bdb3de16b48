# ------------------------------------------------------------------------------
# views_spef.tcl    Parasitics read back onto the full netlist
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set netlist_file $::env(VIEWS_DIR)/ocotillo.v
set spef_file    $::env(VIEWS_DIR)/ocotillo.spef

proc fail {message} {
  puts "FAIL spef  $message"
  exit 1
}

foreach file [list $netlist_file $spef_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[catch {read_verilog $netlist_file; link_design $design_top} message]} {
  fail "[file tail $netlist_file] did not link: $message"
}
if {[catch {read_spef $spef_file} message]} {
  fail "read_spef stopped: $message"
}

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# Every net and instance that the SPEF names must be in the netlist. The
# reader only warns about a stray name, so the file is walked here as well.
set name_map [dict create]
set spef_nets 0
set missing_nets {}
set missing_instances {}
set spef [open $spef_file]
set section ""
while {[gets $spef line] >= 0} {
  if {[string index $line 0] eq "*" && [regexp {^\*([A-Z_]+)} $line -> keyword]} {
    set section $keyword
  }
  switch -- $section {
    NAME_MAP {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set name_map $index [regsub -all {\\(.)} $name {\1}]
      }
    }
    D_NET {
      regexp {^\*D_NET \*(\d+) } $line -> index
      incr spef_nets
      if {[sta::find_net [dict get $name_map $index]] eq "NULL"} {
        lappend missing_nets [dict get $name_map $index]
      }
    }
    I {
      regexp {^\*I \*(\d+):} $line -> index
      if {[sta::find_instance [dict get $name_map $index]] eq "NULL"} {
        lappend missing_instances [dict get $name_map $index]
      }
    }
  }
}
close $spef

if {$spef_nets == 0} {
  fail "no *D_NET in [file tail $spef_file]"
}
if {$missing_nets ne "" || $missing_instances ne ""} {
  fail "[llength $missing_nets] nets and [llength $missing_instances] instance pins of the SPEF are not in the netlist, first [lindex [concat $missing_nets $missing_instances] 0]"
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated_count]} {
  fail "no count in the parasitic annotation report"
}

# Unannotated drivers fall into pad nets, which join a port to its pad by
# abutment, outputs that drive no net, and the rest
set port_names [lmap port [get_ports *] {get_name $port}]
set pad_nets 0
set dangling 0
set others {}
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$name in $port_names} {
    incr pad_nets
  } elseif {$pin eq "NULL"} {
    lappend others $name
  } elseif {[$pin net] eq "NULL"} {
    incr dangling
  } elseif {[get_name [$pin net]] in $port_names} {
    incr pad_nets
  } else {
    lappend others $name
  }
}

set driven_nets 0
foreach net [get_nets *] {
  if {[llength [sta::net_driver_pins $net]] > 0} {
    incr driven_nets
  }
}
set annotated [expr {$driven_nets - $pad_nets - [llength $others]}]
if {$annotated <= 0} {
  fail "no net annotated"
}
if {$others ne ""} {
  fail "[llength $others] driven nets without parasitics, first [lindex $others 0]"
}

puts "PASS spef  [file tail $spef_file] on [file tail $netlist_file]: $spef_nets nets, every name found, $annotated of $driven_nets driven nets annotated"
puts "note spef  $unannotated_count unannotated drivers: $pad_nets on pad nets without wires and $dangling outputs that drive no net"
