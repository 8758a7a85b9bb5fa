source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/rules.tcl

# RULE CHECK, ANTENNAS AND FILL AFTER A ROUND OF ROUTING
# Reads eco1_routed.odb. Routed nets with new rule check findings, with
# keep-outs for the held nets of those findings, or nets with antenna
# diodes go to the next round (eco1_routing.odb); a clean block gets its
# fill and is written as route.odb.
set block [open_stage $routed_db]

# What the checker finds now around every net routed so far, on one of
# those nets, and did not find before the first round, is new. The routed
# nets of each new finding are taken out for the next round; a held net of
# the finding keeps its wire and gets a keep-out (rules.tcl) over the
# finding, but for a short, whose nets are both taken out. A finding on
# held nets alone was there before, and one outside the first round's box
# counts as new.
set routed [read_list $routed_file]
set routed_keys [dict create]
foreach name $routed {
  dict set routed_keys $name 1
}
set check_box [nets_box $block $routed $check_margin]
if {![file exists $baseline_file]} {
  utl::error FLW 146 "No baseline rule check in $baseline_file."
}
set baseline [read_list $baseline_file]
set base_keys [dict create]
foreach item $baseline {
  dict set base_keys $item 1
}
set found [check_rules $block $check_box $reports/eco1_check.rpt]
set new {}
foreach item $found {
  lassign $item type layer names box blockage
  if {$blockage} {
    utl::error FLW 151 "The rule check found a blockage in a database that has none: [join $item { }]."
  }
  set ours 0
  foreach name $names {
    if {[dict exists $routed_keys $name]} {
      set ours 1
    }
  }
  if {$ours && ![dict exists $base_keys $item]} {
    lappend new $item
    utl::warn FLW 143 "Rule check: $type on $layer between [join $names { and }] at [join $box { }] um."
  }
}
set new_findings [llength $new]
lassign [sort_findings $block $new $routed_keys [read_list $keepout_file]] nets keepouts

utl::info FLW 144 "Rule check after routing: [llength $found] findings in [format {%.1f %.1f %.1f %.1f} {*}$check_box] um, $new_findings new."
if {$new_findings > 0} {
  if {[llength $nets] == 0} {
    utl::error FLW 145 "$new_findings new rule check findings, and none on a net that can be routed again."
  }
  write_list $keepout_file $keepouts
  next_round $block $nets check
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
      set changes [open $build/eco1_route_changes.txt a]
      puts $changes "added [$inst getName] [[$inst getMaster] getName]"
      close $changes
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
  next_round $block $nets antenna
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $build/route.odb
