source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/rules.tcl
source [file dirname [info script]]/spare_sites.tcl
source [file dirname [info script]]/spare_recipe.tcl

# ONE ROUND OF ROUTING THE TIE NETS
# Each round runs in a session of its own, since the router keeps its copy
# of the design between runs (eco_flow/route.tcl). It routes the tie nets
# without wires and writes spare_routed.odb for spare_check.tcl, or
# spare_routing.odb with cells moved for the next round.
set routing $build/spare_routing.odb
set routed_db $build/spare_routed.odb
set refused_file $build/spare_refused.txt
set plan_file $build/spare_plan.txt
set block [open_stage [expr {[file exists $routing] ? $routing : "$build/spare_place.odb"}]]
file delete $routing $routed_db

proc next_spare_round {block names reason} {
  spare_move $block $names $::refused_file $::plan_file
  set handle [open $::build/spare_rounds.txt a]
  foreach name [lsort -unique $names] {
    puts $handle "moved $name $reason"
  }
  close $handle
  write_db $::routing
  exit
}

# Wiring of every net before routing, to prove that only tie nets change
set before [dict create]
set routed_now {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[string match $spare_prefix* [$net getName]]} {
    if {[$net getWire] eq "NULL"} {
      lappend routed_now [$net getName]
    }
  } else {
    dict set before [$net getName] [wiring $net]
  }
}
utl::info FLW 171 "[llength $routed_now] tie nets to route."

# DETAILED ROUTING
# Release nets without wires (one pin each) are held too, or the router
# gives their port pins stubs.
set held [spare_hold_nets $block]
set pinned {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![string match $spare_prefix* [$net getName]]} {
    $net setSpecial
    lappend pinned $net
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
utl::info FLW 172 "[llength $held] nets held."
set drc_report $reports/spare_route_drc.rpt
set_routing_layers -signal M2-M3
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1} message]
set log [utl::teeStringEnd]
spare_release_nets $held
foreach net $pinned {
  $net clearSpecial
}

# A pin that the router cannot reach moves its cell.
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {[llength $pins] == 0} {
    error $message
  }
  set names {}
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || ![string match $spare_prefix* [[$iterm getInst] getName]]} {
      error "No access point for $pin, which is not a spare's: $message"
    }
    lappend names [[$iterm getInst] getName]
  }
  next_spare_round $block $names access
}

# A violation that the router leaves moves the spare nearest to it.
if {[drt::detailed_route_num_drvs] > 0} {
  set names {}
  foreach item [spare_read_rules $drc_report] {
    lassign $item type layer nets box blockage
    set culprit [spare_culprit $block $nets $box]
    if {$culprit eq ""} {
      utl::error FLW 173 "Router violation away from the spares: [join $item { }]."
    }
    lappend names $culprit
  }
  next_spare_round $block $names violation
}

set changed {}
dict for {name old} $before {
  if {$old ne [wiring [$block findNet $name]]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  utl::error FLW 174 "The router rewired [llength $changed] release nets: [lrange $changed 0 9]."
}
write_db $routed_db
