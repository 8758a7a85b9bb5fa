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
  # By name: the handles' order follows memory addresses. Sorted by handle,
  # the nets were taken out in another order in two builds of commit
  # 4ee295c, whose routed databases then differed in their bytes.
  foreach name [lsort -unique [lmap net $nets {$net getName}]] {
    set net [$block findNet $name]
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
# placement stage, in a session of its own on release 1.0's database
# (baseline.tcl), and each round's check in a session of its own. The
# baseline's box is the changed nets' box grown by 10 um more than the
# rounds' 2 um, as the rounds' box grows with the nets taken out.
set routed_file $build/eco1_routed_nets.txt
set baseline_file $build/eco1_check_baseline.txt
set box_file $build/eco1_check_box.txt
set check_margin 2.0
set baseline_margin 10.0

# KEEP-OUTS
# A finding between a net routed in this ECO and a held net is cleared by
# routing the ECO's net again with a routing blockage on that layer over the
# finding's box, grown by keepout_margin on each side; the held net keeps its
# wire. A short is the exception: the router reports it against a held wire
# when that wire lies over the only access to a pin (attempt 3's first
# rounds kept two such shorts with the keep-outs in place), so both nets of
# a short are taken out. So is a held net whose keep-out lies across a
# routed net's way to its pin (the router reports the routed net against
# the blockage): its keep-out goes, and both nets are routed again. The router keeps every wire off the blockage, so the new corner or
# line end ends at least that far from the held shape in x or y, which is
# more than the 0.020 um corner spacing and the 0.031 um end-of-line
# extension of M2 and M3. One line per keep-out in eco1_keepouts.txt:
# layer x0 y0 x1 y1 in um and the held nets. route.tcl makes the blockages before routing and
# removes them before it writes a database, so none is left in route.odb.
set keepout_file $build/eco1_keepouts.txt
set keepout_margin 0.032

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

# Runs drt::check_drc on a box in um and returns its violations (read_rules).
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
  return [read_rules $report]
}

# Reads a violation report of the router or its checker and returns its
# violations as {type layer {net ...} {x0 y0 x1 y1} blockage}, the nets
# sorted, and blockage 1 when a routing blockage is one of the sources.
proc read_rules {report} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set violations {}
  set type {}
  set nets {}
  set blockage 0
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
      set blockage 0
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets {}
      set blockage 0
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        } elseif {$source eq "obstruction:"} {
          set blockage 1
        } else {
          utl::error FLW 149 "Unread source $source in $report."
        }
      }
      set nets [lsort -unique $nets]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> a b c d layer]} {
      lappend violations [list $type $layer $nets [list $a $b $c $d] $blockage]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 138 "Unread line in $report: $line"
    }
  }
  return $violations
}

# A keep-out line for a finding's box on its layer: layer x0 y0 x1 y1 in um
# and the held nets it keeps the routed ones from.
proc keepout {layer box held} {
  lassign $box x0 y0 x1 y1
  return [format {%s %.4f %.4f %.4f %.4f %s} $layer \
    [expr {$x0 - $::keepout_margin}] [expr {$y0 - $::keepout_margin}] \
    [expr {$x1 + $::keepout_margin}] [expr {$y1 + $::keepout_margin}] [lsort -unique $held]]
}

# Sorts findings (read_rules) on the nets routed in this ECO (routed_keys)
# into the nets to take out for the next round, and updates the keep-out
# lines:
# - a finding against a keep-out (the router had to pass it to reach a pin)
#   drops the keep-outs over it on its layer; their held nets are taken out
#   with the finding's nets, and the router then sees them as its own;
# - both nets of a short are taken out;
# - otherwise the routed nets are taken out, and the held ones get a
#   keep-out over the finding; if that keep-out is there already, the same
#   finding came back with it in place, and the held nets are taken out
#   too, in place of the keep-out.
# A finding on held nets alone is the caller's to skip. Returns
# {nets keepouts}.
proc sort_findings {block findings routed_keys keepouts} {
  set nets {}
  foreach item $findings {
    lassign $item type layer names box blockage
    set names_out {}
    set held {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {$blockage || $type eq "Short" || [dict exists $routed_keys $name]} {
        lappend nets $net
      } else {
        lappend held $name
      }
    }
    if {$blockage} {
      lassign $box x0 y0 x1 y1
      set kept {}
      foreach line $keepouts {
        lassign $line other a0 b0 a1 b1
        if {$other eq $layer && $a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} {
          foreach name [lrange $line 5 end] {
            lappend nets [$block findNet $name]
          }
        } else {
          lappend kept $line
        }
      }
      if {[llength $kept] == [llength $keepouts]} {
        utl::error FLW 150 "$type on $layer at [join $box { }] um against a blockage that is no keep-out."
      }
      set keepouts $kept
    } elseif {[llength $held] > 0 && $type ne "Short"} {
      set line [keepout $layer $box $held]
      if {$line in $keepouts} {
        # The same finding again, with its keep-out in place: the held
        # wire is what breaks the rule (it meets a pin of a new cell), so
        # it is routed again and the keep-out goes.
        set keepouts [lsearch -all -inline -not -exact $keepouts $line]
        foreach name $held {
          lappend nets [$block findNet $name]
        }
      } else {
        lappend keepouts $line
      }
    }
  }
  return [list $nets [lsort -unique $keepouts]]
}
