source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/rules.tcl

# ONE ROUND OF DETAILED ROUTING
# The router keeps its own copy of the design from one run to the next in a
# session, and does not see nets that were held (below) in one run and are
# routed in the next (DRT-0218). Each round of routing therefore runs in a
# session of its own. It routes the nets without wires and writes
# eco1_routed.odb for check.tcl, or eco1_routing.odb with more nets to
# route when the router leaves violations or a pin without access. The
# keep-outs of eco1_keepouts.txt are blockages during routing only.
set first_round [expr {![file exists $routing]}]
set block [open_stage [expr {$first_round ? "$build/eco1_groute.odb" : $routing}]]
file delete $routing $routed_db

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

# The nets without wires are the ones this round routes.
set routed_now {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed_now [$net getName]
  }
}
write_list $routed_file [lsort -unique [concat [read_list $routed_file] $routed_now]]
utl::info FLW 131 "[llength $routed_now] nets to route."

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

# A violation that the router has not cleared in this many passes is left
# to the next round, with the held nets around it taken out.
set end_iterations 24
set drc_report $reports/route_drc.rpt
# The keep-outs of earlier rounds (rules.tcl) are routing blockages while
# the router runs.
set dbu [$block getDbUnitsPerMicron]
set blockages {}
foreach line [read_list $keepout_file] {
  lassign $line name x0 y0 x1 y1
  set layer [[$block getTech] findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 147 "Keep-out on unknown layer $name."
  }
  lappend blockages [odb::dbObstruction_create $block $layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
utl::info FLW 148 "[llength $blockages] keep-outs."
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $::end_iterations -verbose 1} message]
set log [utl::teeStringEnd]
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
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
  next_round $block $nets access
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  # As in check.tcl, by rules.tcl's sort_findings.
  set routed_keys [dict create]
  foreach name [read_list $routed_file] {
    dict set routed_keys $name 1
  }
  lassign [sort_findings $block [read_rules $drc_report] $routed_keys [read_list $keepout_file]] nets keepouts
  if {[llength $nets] == 0} {
    utl::error FLW 134 "$violations violations, and none on a net routed in this ECO."
  }
  utl::warn FLW 133 "$violations violations."
  write_list $keepout_file $keepouts
  next_round $block $nets violation
}

# Nets that the router rewired beyond the ones without wires.
set rerouted 0
set changes [open $build/eco1_route_changes.txt a]
foreach net [$block getNets] {
  set name [$net getName]
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  if {![$net isSpecial] && $old ne {} && $old ne [wiring $net]} {
    puts $changes "net $name router"
    incr rerouted
  }
}
close $changes
if {$rerouted} {
  utl::warn FLW 135 "The router rewired $rerouted held nets."
}

write_db $routed_db
