# Shared by the routing rounds of ECO 1 (route.tcl, check.tcl) and by the
# baseline rule check of place.tcl. Each file sources flow/load.tcl first.
set build $::env(BUILD_DIR)
set reports $build/reports
set routing $build/eco1_routing.odb
set routed_db $build/eco1_routed.odb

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

# The nets that a round takes out are routed in the next round, from
# eco1_routing.odb, each named in eco1_route_changes.txt with the reason.
proc next_round {block nets reason} {
  set changes [open $::build/eco1_route_changes.txt a]
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $changes "net [$net getName] $reason"
  }
  close $changes
  write_db $::routing
  exit
}

# RULE CHECK AROUND THE ROUTED NETS
# The router judges its new wires against the held ones as it does against
# the power grid, and so misses corner spacing and even shorts between them
# that the sign-off's routing check finds (the first complete run of this
# stage left 23 corner spacing violations and 2 shorts on M2 and M3, all
# between a routed net and a held one, with the router at 0). The router's
# own checker, drt::check_drc, run on the released wires, sees them. It is
# run on the area of every net routed in this ECO so far, and what it finds
# there that it did not find before the first round is the ECO's.
#
# The checker loads the database into the router when it first runs, and
# the router then works on that copy: a check before detailed_route in one
# session made it reroute the whole block. So the baseline is taken in the
# placement session, and each round's check in a session of its own.
set routed_file $build/eco1_routed_nets.txt
set baseline_file $build/eco1_check_baseline.txt
set check_margin 2.0

proc read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set items [split [string trim [read $handle]] "\n"]
  close $handle
  return $items
}

proc write_list {file items} {
  set handle [open $file w]
  puts $handle [join $items "\n"]
  close $handle
}

# The box around the guides and wires of the named nets, in um, with the margin.
proc nets_box {block names margin} {
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 137 "No guide or pin for the nets to check."
  }
  return [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $margin}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $margin}] \
    [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $margin}]]
}

# Runs drt::check_drc on a box in um and returns its violations as
# {type layer {net ...} {x0 y0 x1 y1}}, the nets sorted.
proc check_rules {block box report} {
  set dbu [$block getDbUnitsPerMicron]
  file delete $report
  lassign $box x0 y0 x1 y1
  drt::check_drc -box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] -output_file $report
  if {![file exists $report]} {
    # The checker writes no file when it finds nothing.
    return {}
  }
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set violations {}
  set type {}
  set nets {}
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      set nets [lsort -unique $nets]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> a b c d layer]} {
      lappend violations [list $type $layer $nets [list $a $b $c $d]]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 138 "Unread line in $report: $line"
    }
  }
  return $violations
}

