source [file dirname [info script]]/../flow/load.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

# The router keeps its own copy of the design from one run to the next in a
# session, and does not see nets that were held (below) in one run and are
# routed in the next (DRT-0218). Each round of routing therefore runs in a
# session of its own, and ends with route.odb or with eco1_routing.odb and
# more nets to route in the next round.
set routing $build/eco1_routing.odb
set block [open_stage [expr {[file exists $routing] ? $routing : "$build/eco1_groute.odb"}]]
file delete $routing
set changes [open $build/eco1_route_changes.txt a]

proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

proc take_out_wire {net reason} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $::changes "net [$net getName] $reason"
}

proc next_round {nets reason} {
  foreach net [lsort -unique $nets] {
    take_out_wire $net $reason
  }
  close $::changes
  write_db $::routing
  exit
}

# HELD NETS
# Given the release's wires, the router reroutes the whole block: its first
# pass took 22 minutes and the wiring of most nets changed. Every net that
# keeps its wire is therefore held as special wiring, with the same shapes,
# while the router runs, and it only routes the nets without wires. The
# held nets get their own wires and guides back afterwards.
proc hold_nets {block} {
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special_wire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    set guides {}
    foreach guide [lreverse [$net getGuides]] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special_wire $guides]
  }
  return $held
}

proc release_nets {held} {
  foreach item $held {
    lassign $item net wire special_wire guides
    odb::dbSWire_destroy $special_wire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $term
    }
  }
}

# Wiring of every net before routing, to find what the router changed.
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [wiring $net]
  }
}

# DETAILED ROUTING
set held [hold_nets $block]
# The router's write-back of access points crashed (dbITerm::setAccessPoint)
# or stopped with DRT-0300 while the held pins kept the release's points.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
utl::info FLW 132 "[llength $held] nets held."

set drc_report $reports/route_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set log [utl::teeStringEnd]
release_nets $held

# A pin can lack an access point (DRT-1231), or a new wire can break a rule
# against a held one. The nets on the cells around that pin, or the held
# nets of each violation, are then routed in the next round.
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {[llength $pins] == 0} {
    error $message
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set nets {}
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error $message
    }
    set box [[$iterm getInst] getBBox]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] > [$box xMin] - $margin && [$other xMin] < [$box xMax] + $margin
          && [$other yMax] > [$box yMin] - $margin && [$other yMin] < [$box yMax] + $margin} {
        foreach other_iterm [$inst getITerms] {
          set net [$other_iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            lappend nets $net
          }
        }
      }
    }
    utl::warn FLW 130 "No access point for $pin."
  }
  if {[llength $nets] == 0} {
    error $message
  }
  next_round $nets access
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  set nets {}
  set handle [open $drc_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  close $handle
  if {[llength $nets] == 0} {
    utl::error FLW 134 "$violations violations, and none on a net that can be routed again."
  }
  utl::warn FLW 133 "$violations violations."
  next_round $nets violation
}

# Nets that the router rewired beyond the ones without wires.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  if {![$net isSpecial] && $old ne {} && $old ne [wiring $net]} {
    puts $changes "net $name router"
    incr rerouted
  }
}
if {$rerouted} {
  utl::warn FLW 135 "The router rewired $rerouted held nets."
}

# ANTENNAS
# Diodes go in with every other cell locked, and the nets they join are
# routed in the next round.
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
  set locked {}
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      puts $changes "added [$inst getName] [[$inst getMaster] getName]"
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 136 "repair_antennas added no diode for the violations in $reports/antenna.rpt."
  }
  next_round $nets antenna
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

close $changes
write_db $build/route.odb
