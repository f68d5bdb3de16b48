# ------------------------------------------------------------------------------
# metal_rewire.tcl    Spare cells rewired on the routed 1.1 database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] procs.tcl]
package require json

read_db $::env(METAL_START)
set block [ord::get_db_block]

set change_file [open $::env(METAL_CHANGE)]
set change [json::json2dict [read $change_file]]
close $change_file

proc existing_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "Rewire: no net $name in the database"
  }
  return $net
}

set counts_before [llength [$block getInsts]]
set changed {}

# ------------------------------------------------------------------------------
# Spare outputs on new nets
# ------------------------------------------------------------------------------

foreach entry [dict get $change spares] {
  set inst [find_inst [dict get $entry instance]]
  if {[[$inst getMaster] getName] ne [dict get $entry master]} {
    error "Rewire: [dict get $entry instance] is [[$inst getMaster] getName], not [dict get $entry master]"
  }
  set output [pin_iterm $inst [dict get $entry output_pin] 0]
  if {[$output getNet] ne "NULL"} {
    error "Rewire: output of spare [dict get $entry instance] is already connected"
  }
  set net [$block findNet [db_name [dict get $entry output_net]]]
  if {$net ne "NULL"} {
    error "Rewire: net [dict get $entry output_net] exists already"
  }
  odb::dbNet_create $block [db_name [dict get $entry output_net]]
}

# ------------------------------------------------------------------------------
# Spare inputs from their tie net to signal nets
# ------------------------------------------------------------------------------

# A used spare leaves dont_touch before its pins move
foreach entry [dict get $change spares] {
  set inst [find_inst [dict get $entry instance]]
  $inst setDoNotTouch false
  dict for {pin net_name} [dict get $entry inputs] {
    set iterm [pin_iterm $inst $pin 0]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || [$tie getName] ne [dict get $entry tie]} {
      error "Rewire: [dict get $entry instance]/$pin is not on its tie net [dict get $entry tie]"
    }
    $iterm disconnect
    set net [existing_net $net_name]
    $iterm connect $net
    dict set changed [$tie getName] 1
    dict set changed [$net getName] 1
  }
  set net [existing_net [dict get $entry output_net]]
  [pin_iterm $inst [dict get $entry output_pin] 0] connect $net
  dict set changed [$net getName] 1
}

# ------------------------------------------------------------------------------
# Changed register pins
# ------------------------------------------------------------------------------

foreach entry [dict get $change pins] {
  set inst [find_inst [dict get $entry instance]]
  set iterm [pin_iterm $inst [dict get $entry pin] [dict get $entry bit]]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [db_name [dict get $entry old_net]]} {
    error "Rewire: [dict get $entry instance]/[dict get $entry pin] is not on [dict get $entry old_net]"
  }
  $iterm disconnect
  set net [existing_net [dict get $entry new_net]]
  $iterm connect $net
  dict set changed [$old getName] 1
  dict set changed [$net getName] 1
}

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

if {[llength [$block getInsts]] != $counts_before} {
  error "Rewire: the instance count changed"
}
foreach entry [dict get $change spares] {
  set inst [find_inst [dict get $entry instance]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "Rewire: [dict get $entry instance]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

set names [lsort [dict keys $changed]]
set list [open $::env(METAL_NETS) w]
puts $list [join $names "\n"]
close $list
puts "Rewire: [llength [dict get $change spares]] spares, [llength [dict get $change pins]] register pins, [llength $names] changed nets"

write_db $::env(METAL_TO).odb
write_def $::env(METAL_TO).def
