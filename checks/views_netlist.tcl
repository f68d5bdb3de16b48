# ------------------------------------------------------------------------------
# views_netlist.tcl    Logic netlist linked and compared with the full one
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set full_file  $::env(VIEWS_DIR)/ocotillo.v
set logic_file $::env(VIEWS_DIR)/ocotillo_logic.v

proc fail {message} {
  puts "FAIL netlist  $message"
  exit 1
}

foreach file [list $full_file $logic_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

# ------------------------------------------------------------------------------
# Logic netlist
# ------------------------------------------------------------------------------

foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[catch {read_verilog $logic_file; link_design $design_top} message]} {
  fail "[file tail $logic_file] did not link: $message"
}
set block [ord::get_db_block]

set logic_count [dict create]
foreach inst [$block getInsts] {
  dict incr logic_count [[$inst getMaster] getName]
}
foreach master [dict keys $logic_count] {
  if {[sta::find_liberty_cell $master] eq "NULL"} {
    fail "[file tail $logic_file] holds $master, which has no timing model"
  }
}
set logic_ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]

# ------------------------------------------------------------------------------
# Full netlist, counted from its text
# ------------------------------------------------------------------------------

set full_count [dict create]
set full_ports {}
set netlist [open $full_file]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend full_ports $name
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend full_ports "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master]
            && $master ne "module"} {
    dict incr full_count $master
  }
}
close $netlist

if {[lsort $full_ports] ne $logic_ports} {
  fail "ports differ: [llength $full_ports] in [file tail $full_file], [llength $logic_ports] in [file tail $logic_file]"
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Physical-only masters by their LEF class, independent of the flow's lists
set physical_classes {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP.*|PAD_SPACER|COVER.*)$}

set physical [dict create]
set full_total 0
dict for {master count} $full_count {
  incr full_total $count
  set lef_master [[ord::get_db] findMaster $master]
  if {$lef_master eq "NULL"} {
    fail "[file tail $full_file] holds $master, which no LEF defines"
  }
  set class [$lef_master getType]
  set logic [expr {[dict exists $logic_count $master] ? [dict get $logic_count $master] : 0}]
  if {[regexp $physical_classes $class]} {
    if {$logic != 0} {
      fail "[file tail $logic_file] keeps $logic instances of the physical-only $master"
    }
    dict incr physical $class $count
  } elseif {$logic != $count} {
    fail "$master has $count instances in [file tail $full_file] and $logic in [file tail $logic_file]"
  }
}
dict for {master count} $logic_count {
  if {![dict exists $full_count $master]} {
    fail "[file tail $logic_file] holds $master, which [file tail $full_file] does not"
  }
}
if {[dict size $physical] == 0} {
  fail "[file tail $full_file] holds no physical-only cells"
}

set logic_total [tcl::mathop::+ {*}[dict values $logic_count]]
puts [format "PASS netlist  %s links at the slow corner with %d instances and %d ports, every master with a timing model" \
  [file tail $logic_file] $logic_total [llength $logic_ports]]
puts [format "PASS netlist_physical  %s holds %d instances, %d of them physical-only (%s), which %s leaves out" \
  [file tail $full_file] $full_total [expr {$full_total - $logic_total}] \
  [join [lmap {class count} $physical {format "%d %s" $count $class}] ", "] [file tail $logic_file]]
