# Registers at the lane's pins are held to a band along the pin edge during global placement. Without it
# the placer pulls an input's register toward its loads, up to 500 um from the pin in the denser compact
# lane, and the pin's net then crosses the lane beside the macros.
set block [ord::get_db_block]
set core [$block getCoreArea]
set registers {}
set pins_west [$core xMax]
set pins_east [$core xMin]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set wanted [expr {[$bterm getIoType] eq "INPUT" ? "D" : "Q"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq $wanted} {
      lappend registers $inst
    }
  }
  set box [$bterm getBBox]
  set pins_west [expr {min($pins_west, [$box xMin])}]
  set pins_east [expr {max($pins_east, [$box xMax])}]
}
set registers [lsort -unique $registers]

# the band's height from the registers' area at the region density, in whole rows
set area 0.0
foreach inst $registers {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [expr {$pins_east - $pins_west}]
set rows [expr {int(ceil($area / $::env(PIN_REGISTER_DENSITY) / $width / $row_height))}]
set band [list $pins_west [$core yMin] $pins_east [expr {[$core yMin] + $rows * $row_height}]]

set region [odb::dbRegion_create $block pin_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$band
set group [odb::dbGroup_create $region pin_registers]
foreach inst $registers {
  $group addInst $inst
}
puts "region pin_registers: [llength $registers] registers in $rows rows, [lmap value $band { ord::dbu_to_microns $value }]"
