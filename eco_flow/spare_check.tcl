source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/rules.tcl
source [file dirname [info script]]/spare_sites.tcl
source [file dirname [info script]]/spare_recipe.tcl

# RULE CHECK, ANTENNAS AND FILL AFTER A ROUND
# The router's checker runs on a box around each cluster, its cells and the
# guides of its tie nets grown by check_margin, and what it finds there that the baseline on
# the recovered database (spare_baseline.tcl) did not is new. One box over
# every cluster would be the whole die. A new finding moves the spare
# nearest to it; a clean block gets its fill and becomes route.odb.
set routing $build/spare_routing.odb
set routed_db $build/spare_routed.odb
set refused_file $build/spare_refused.txt
set plan_file $build/spare_plan.txt
set block [open_stage $routed_db]
set dbu [$block getDbUnitsPerMicron]

proc cluster_boxes {block margin} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "^${::spare_prefix}(c\\d+)_" [$inst getName] -> tag]} {
      continue
    }
    set shapes [list [$inst getBBox]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        foreach guide [$net getGuides] {
          lappend shapes [$guide getBox]
        }
      }
    }
    foreach box $shapes {
      set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $boxes $tag]} {
        lassign [dict get $boxes $tag] a0 b0 a1 b1
        lassign $box c0 d0 c1 d1
        set box [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
      }
      dict set boxes $tag $box
    }
  }
  dict for {tag box} $boxes {
    lassign $box x0 y0 x1 y1
    dict set boxes $tag [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
      [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]
  }
  return $boxes
}

set baseline [dict create]
foreach line [read_list $build/spare_baseline.txt] {
  dict set baseline [lindex $line 0] [lrange $line 1 end]
}
if {[dict size $baseline] == 0} {
  utl::error FLW 175 "No baseline rule check in $build/spare_baseline.txt."
}
set base_keys [dict create]
foreach item [read_list $build/spare_baseline_findings.txt] {
  dict set base_keys $item 1
}

set new {}
set total 0
dict for {tag box} [cluster_boxes $block $check_margin] {
  lassign $box x0 y0 x1 y1
  lassign [dict get $baseline $tag] b0 c0 b1 c1
  if {$x0 < $b0 || $y0 < $c0 || $x1 > $b1 || $y1 > $c1} {
    utl::error FLW 176 "Cluster $tag spreads to [join $box { }] um, beyond its baseline box [join [dict get $baseline $tag] { }]."
  }
  foreach item [spare_check_rules $block $box $reports/spare_check_$tag.rpt] {
    incr total
    if {![dict exists $base_keys $item]} {
      lappend new $item
      utl::warn FLW 177 "Rule check in $tag: [join $item { }]."
    }
  }
}
utl::info FLW 178 "Rule check after routing: $total findings in [dict size $baseline] cluster boxes, [llength $new] new."
set handle [open $build/spare_rounds.txt a]
puts $handle "check $total findings [llength $new] new"
close $handle

if {[llength $new]} {
  set names {}
  foreach item $new {
    lassign $item type layer nets box blockage
    set culprit [spare_culprit $block $nets $box]
    if {$culprit eq ""} {
      utl::error FLW 179 "New finding away from the spares: [join $item { }]."
    }
    lappend names $culprit
  }
  spare_move $block $names $refused_file $plan_file
  set handle [open $build/spare_rounds.txt a]
  foreach name [lsort -unique $names] {
    puts $handle "moved $name check"
  }
  close $handle
  write_db $routing
  exit
}

# ANTENNAS
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
  utl::error FLW 180 "Antenna violations after routing the tie nets: $reports/antenna.rpt."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $build/route.odb
