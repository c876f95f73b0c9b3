# a scratch copy of a routed level with one cell moved by four sites, and one with a cell added
read_db $::env(BASE)/final.odb
set block [ord::get_db_block]
set out $::env(WORK)

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match FILLER* [$master getName]] && ![string match TAP* [$master getName]]} {
    break
  }
}
set location [$inst getLocation]
set x [lindex $location 0]
set y [lindex $location 1]
$inst setLocation [expr {$x + 4 * [[$master getSite] getWidth]}] $y
puts "moved_cell: [$inst getName] ([$master getName]) moved from $location to [$inst getLocation]"
write_def $out/moved.def
$inst setLocation $x $y

set added [odb::dbInst_create $block $master eco_added_cell]
$added setLocation $x [expr {$y + 2 * [$master getHeight]}]
$added setPlacementStatus PLACED
puts "moved_cell: eco_added_cell ([$master getName]) added at [$added getLocation]"
write_def $out/added.def
