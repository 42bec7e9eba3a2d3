# groups of at most $size loads, cut in halves across their longer side
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

# a tree of buffers from a port to all its loads, each driver with at most $size of them
proc buffer_tree {port size master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]} }] first second
  set input [expr {[[$master findMTerm $first] getIoType] eq "INPUT" ? $first : $second}]
  set output [expr {$input eq $first ? $second : $first}]
  set root [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $size} {
    set next {}
    set index 0
    foreach group [split_loads $loads $size] {
      set name "${port}_tree${level}_$index"
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm $output] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm $input] connect $root
      lappend next [list [$buffer findITerm $input] $x $y]
      incr index
      incr buffers
    }
    set loads $next
    incr level
  }
  puts "buffer tree on $port: $buffers buffers in $level levels"
}
