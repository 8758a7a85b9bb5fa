# Splits a list of load pins in two at the median of their longer spread.
proc split_loads {loads} {
  set points [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
  }]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc spread {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

proc load_groups {loads limit reach} {
  if {[llength $loads] == 1 || [llength $loads] <= $limit && [spread $loads] <= $reach} {
    return [list $loads]
  }
  lassign [split_loads $loads] first second
  concat [load_groups $first $limit $reach] [load_groups $second $limit $reach]
}

proc centre {loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# Each clock gate is cloned until every copy clocks at most $limit registers
# within $reach_um of each other, and each copy is placed at the centre of its
# registers.
# The gates then sit at the leaves of the tree: their clock arrives shortly
# before their registers' (which leaves the enable paths most of the cycle),
# and no branch runs out to a distant gate and back.
proc clone_clock_gates {block master limit reach_um} {
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  set copies 0
  foreach gate $gates {
    $gate swapMaster $master
    set clock_out [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$clock_out getITerms] {
      expr {[$iterm getInst] ne $gate ? $iterm : [continue]}
    }]
    set groups [load_groups $loads $limit $reach]
    lassign [centre [lindex $groups 0]] x y
    $gate setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name [$gate getName]_copy$index
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [centre $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  utl::info FLW 51 "[llength $gates] clock gates cloned into [expr {[llength $gates] + $copies}]."
}
