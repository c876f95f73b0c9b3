# writes the die, every instance and every port of a database as boxes in microns, for layout_png.py
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "block" : "cell"}]
  set box [$inst getBBox]
  puts $out "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
    }
  }
}

# with CHANGE set to a metal-only change file, every instance that it takes or connects is drawn as a change box
if {[info exists ::env(CHANGE)] && $::env(CHANGE) ne ""} {
  set changed {}
  set file [open $::env(CHANGE)]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    switch -- [lindex $words 0] {
      take { lappend changed [lindex $words 1] }
      connect - disconnect { lappend changed [file dirname [lindex $words 1]] }
    }
  }
  close $file
  foreach name [lsort -unique $changed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts stderr "boxes: $name of $::env(CHANGE) is not in the database"
      exit 1
    }
    set box [$inst getBBox]
    puts $out "change [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
