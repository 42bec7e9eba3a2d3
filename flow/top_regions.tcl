set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_BLOCKAGE_HALO) * $dbu)}]

# the lanes' outline and the spine between their rows
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set lanes_west [$core xMax]
set lanes_east [$core xMin]
set spine_south [$core yMin]
set spine_north [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  set lanes_west [expr {min($lanes_west, [$box xMin])}]
  set lanes_east [expr {max($lanes_east, [$box xMax])}]
  if {[$box yMax] <= $middle} {
    set spine_south [expr {max($spine_south, [$box yMax])}]
  } else {
    set spine_north [expr {min($spine_north, [$box yMin])}]
  }
}

# the instances under the hierarchy prefixes, and their area
proc members {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach prefix $prefixes {
      if {[string match "$prefix.*" [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    error "no instance lies under $prefixes"
  }
  return $found
}

proc area {insts} {
  set sum 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set sum [expr {$sum + double([$master getWidth]) * [$master getHeight]}]
  }
  return $sum
}

proc region {name boxes insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set microns [lmap box $boxes { lmap value $box { ord::dbu_to_microns $value } }]
  puts "region $name: [llength $insts] instances in [join $microns {, }]"
}

# each unnamed gate joins the part whose registers it feeds, where they all belong to one
proc join_cones {parts} {
  set owner {}
  dict for {part insts} $parts {
    foreach inst $insts {
      dict set owner $inst $part
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $owner $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set found {}
    set seen [list $inst]
    set front [list $inst]
    while {[llength $front] && [llength $found] < 2} {
      set next {}
      foreach gate $front {
        foreach iterm [$gate getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach sink [[$iterm getNet] getITerms] {
            set load [$sink getInst]
            if {$load in $seen} {
              continue
            }
            lappend seen $load
            if {[dict exists $owner $load]} {
              set found [lsort -unique [concat $found [dict get $owner $load]]]
            } elseif {![[$load getMaster] isBlock]} {
              lappend next $load
            }
          }
        }
      }
      set front $next
    }
    if {[llength $found] == 1} {
      dict lappend parts [lindex $found 0] $inst
    }
  }
  return $parts
}

set parts [join_cones [dict create \
  control [members $::env(CONTROL_INSTANCES)] \
  ingress [members $::env(INGRESS_INSTANCES)] \
  egress [members $::env(EGRESS_INSTANCES)]]]

# control at the spine's west end, in a square against the lanes at the region density
set control [dict get $parts control]
set side [expr {round(sqrt([area $control] / $::env(REGION_DENSITY)))}]
set centre [expr {($spine_south + $spine_north) / 2}]
set control_box [list [expr {$lanes_west - $halo - $side}] [expr {$centre - $side / 2}] \
  [expr {$lanes_west - $halo}] [expr {$centre + $side / 2}]]
region control [list $control_box] $control

# ingress and egress banks fill their zones north and south of the band at the spine's height, which
# stays free for the logic that no region holds
set band_south [expr {min($spine_south, [lindex $control_box 1])}]
set band_north [expr {max($spine_north, [lindex $control_box 3])}]
region ingress [list \
  [list [$core xMin] $band_north [expr {$lanes_west - $halo}] [$core yMax]] \
  [list [$core xMin] [$core yMin] [expr {$lanes_west - $halo}] $band_south]] \
  [dict get $parts ingress]
region egress [list \
  [list [expr {$lanes_east + $halo}] $band_north [$core xMax] [$core yMax]] \
  [list [expr {$lanes_east + $halo}] [$core yMin] [$core xMax] $band_south]] \
  [dict get $parts egress]
