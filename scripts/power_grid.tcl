set folder $::env(GRID_DIR)
set volts $::env(GRID_VOLTS)

foreach file [concat $::env(GRID_LEFS) $::env(GRID_DEF) [dict values $::env(GRID_SOURCES)] \
  [lmap case $::env(GRID_CASES) { string cat $folder/$case.power }]] {
  if {![file readable $file]} {
    error "power grid: no $file"
  }
}

# The layout is read from its DEF with the kit's LEFs, so that the layers take the LEF's resistances. The
# final database holds the values of the wire estimates, ten times as high on Metal1.
foreach lef $::env(GRID_LEFS) {
  read_lef $lef
}
read_def $::env(GRID_DEF)
set block [ord::get_db_block]

# supply nets
set nets {}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER {
      dict set nets [$net getName] $volts
    }
    GROUND {
      dict set nets [$net getName] 0
    }
  }
}

# taps for every supply net, or none, which feeds each net over its pins
set sources $::env(GRID_SOURCES)
if {[dict size $sources] && [lsort [dict keys $sources]] ne [lsort [dict keys $nets]]} {
  error "power grid: sources for [dict keys $sources], supply nets [dict keys $nets]"
}
dict for {name level} $nets {
  set_pdnsim_net_voltage -net $name -voltage $level
}

# each case: every instance takes the power of its file, and only fill cells go without
foreach case $::env(GRID_CASES) {
  set power {}
  set file [open $folder/$case.power]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name watts
    dict set power $name $watts
  }
  close $file

  set powered 0
  set fill 0
  set total 0.0
  foreach instance [$block getInsts] {
    set name [string map {\\ {}} [$instance getName]]
    if {[dict exists $power $name]} {
      set watts [dict get $power $name]
      dict unset power $name
      incr powered
    } elseif {[[$instance getMaster] getType] eq "CORE_SPACER"} {
      set watts 0
      incr fill
    } else {
      error "power grid: $case: no power for $name ([[$instance getMaster] getName])"
    }
    set_pdnsim_inst_power -inst [$instance getName] -power $watts
    set total [expr {$total + $watts}]
  }
  if {[dict size $power]} {
    error "power grid: $case: [dict size $power] instances of the power file are not in the layout, such as\
      [lindex [dict keys $power] 0]"
  }

  dict for {name level} $nets {
    set options [list -net $name -voltage_file $folder/$case.$name.voltage.csv -error_file $folder/$case.$name.faults]
    if {[dict exists $sources $name]} {
      lappend options -vsrc [dict get $sources $name]
    }
    file delete $folder/$case.$name.voltage.csv $folder/$case.$name.faults
    analyze_power_grid {*}$options
    if {[file exists $folder/$case.$name.faults]} {
      error "power grid: $case: $name is not connected, see $folder/$case.$name.faults"
    }
  }

  set file [open $folder/$case.applied w]
  puts $file "powered $powered"
  puts $file "fill $fill"
  puts $file "power_w $total"
  close $file
}
