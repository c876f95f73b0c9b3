set load_from $::env(ECO_BASE)/final.odb
source flow/scripts/load_corners.tcl
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_BASE)/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

set spare_name [expr {[info exists ::env(SPARE)] ? $::env(SPARE) : ""}]
if {$spare_name eq ""} {
  foreach inst [$block getInsts] {
    if {[regexp {^spare_.+_buf$} [$inst getName]]} {
      set spare_name [$inst getName]
      break
    }
  }
}
set spare [$block findInst $spare_name]
if {$spare_name eq "" || $spare eq "NULL"} {
  error "trial_change: no spare buffer in $load_from"
}
set spare_box [$spare getBBox]
set spare_x [expr {([$spare_box xMin] + [$spare_box xMax]) / 2}]
set spare_y [expr {([$spare_box yMin] + [$spare_box yMax]) / 2}]
set setup_room [expr {[info exists ::env(SETUP_ROOM)] ? $::env(SETUP_ROOM) : 300.0}]
set reach [ord::microns_to_dbu 20.0]

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A change that keeps the function: the spare buffer drives all loads of the nearest net that has one driver,
# one to four loads, no port, clock or scan pin, and SETUP_ROOM ps of setup slack at its driver. An unclocked
# driver reads an infinite slack and is passed over too.
set best ""
set best_distance $reach
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
      || [string match spare_* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  set usable 1
  set distance 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    if {![[$inst getMaster] isCore] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
        || [$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK SE SI}} {
      set usable 0
      break
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
    set box [$inst getBBox]
    set distance [expr {max($distance, abs(([$box xMin] + [$box xMax]) / 2 - $spare_x) \
      + abs(([$box yMin] + [$box yMax]) / 2 - $spare_y))}]
  }
  if {!$usable || $driver eq "" || [llength $loads] < 1 || [llength $loads] > 4 || $distance >= $best_distance} {
    continue
  }
  set slack [get_property [get_pins [pin_name $driver]] slack_max]
  if {$slack < $setup_room || $slack > 1e6} {
    continue
  }
  set best $net
  set best_distance $distance
  set best_slack $slack
}
if {$best eq ""} {
  error "trial_change: no net within 20 um of $spare_name with $setup_room ps of setup slack"
}

set new_net eco_[string map {/ _ . _ [ _ ] _ \\ _} [$best getName]]
set summary "$spare_name into [$best getName], all pins within [format %.1f [ord::dbu_to_microns $best_distance]] um\
  of the spare, setup slack [format %.1f $best_slack] ps at its driver"
set change [open $::env(CHANGE_OUT) w]
puts $change "# written by tests/cases/metal_eco/trial_change.tcl from $load_from: $summary"
puts $change "take $spare_name"
puts $change "create_net $new_net"
foreach iterm [$best getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
    puts $change "disconnect [pin_name $iterm]"
    puts $change "connect [pin_name $iterm] $new_net"
  }
}
puts $change "connect $spare_name/A [$best getName]"
puts $change "connect $spare_name/Y $new_net"
close $change
puts "trial_change: $summary"
