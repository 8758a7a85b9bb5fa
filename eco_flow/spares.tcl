source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/spare_sites.tcl
source [file dirname [info script]]/spare_recipe.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set block [open_stage $::env(RELEASE_ODB)]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

set tie_master [$db findMaster $tie_master_name]

# MEASURE BEFORE THE CHANGE
spare_regions $block
set handle [open $reports/spare_measure.txt w]
puts $handle "# Release database: $::env(RELEASE_ODB)"
puts $handle "# FREE SITES (fill and decaps count as free)"
puts $handle [format "%-22s %9s %9s %11s %11s %9s" region sites free free_um2 runs_26 utilization]
dict for {region counts} [spare_free_sites $block] {
  lassign $counts sites free runs
  if {$sites == 0} {
    puts $handle [format "%-22s %9d  (no rows)" $region 0]
    continue
  }
  puts $handle [format "%-22s %9d %9d %11.1f %11d %8.1f%%" $region $sites $free \
    [expr {$free * $::site_area}] $runs [expr {100.0 * ($sites - $free) / $sites}]]
}
puts $handle ""
puts $handle "# LOGIC CELLS BY UNIT AND KIND"
set kinds {inv_buf nand_nor aoi_oai xor_xnor flop clock_gate other tie}
puts $handle [format "%-14s %s %7s" unit [join [lmap kind $kinds {format %9s $kind}] ""] total]
set table [dict create]
foreach inst [$block getInsts] {
  if {![spare_logic_cell $inst]} {
    continue
  }
  dict incr table [list [spare_unit [$inst getName]] [spare_kind [[$inst getMaster] getName]]]
}
set units [lsort -unique [lmap key [dict keys $table] {lindex $key 0}]]
foreach unit [concat $units all] {
  set row {}
  set total 0
  foreach kind $kinds {
    set count 0
    dict for {key value} $table {
      if {($unit eq "all" || [lindex $key 0] eq $unit) && [lindex $key 1] eq $kind} {
        incr count $value
      }
    }
    lappend row [format %9d $count]
    incr total $count
  }
  puts $handle [format "%-14s %s %7d" $unit [join $row ""] $total]
}
close $handle

utl::info FLW 165 "Measured after [expr {[clock seconds] - $started}] s."

# CLUSTER CENTRES
# A lattice over the core, 8 columns by 10 rows (21.2 x 21.6 um), so that no
# point of the core lies farther than 15.3 um from a lattice point. Each
# lattice point that is nearest to some standard cell gets a cluster at the
# centroid of those cells, which brings it to where the logic is. A cluster
# that serves few cells is dropped where every cell that it served still has
# another within plan_bound; the check's bound (check_spares.tcl) is 2 um
# more, for the spread of a cluster around its centre.
set lattice_columns 8
set lattice_rows 10
set plan_bound 18.0
set centres [spare_centres $block $lattice_columns $lattice_rows $plan_bound]
utl::info FLW 160 "[llength $centres] clusters planned after [expr {[clock seconds] - $started}] s."

# REMOVE FILL
remove_fillers

# PLACE THE CLUSTERS
# Every cell of the release keeps its place. Ties go nearest the centre,
# then the spares, widest first, each on the free site nearest the centre
# that clears the release's wiring (spare_sites.tcl).
spare_free_runs $block
spare_wiring_index $block
utl::info FLW 166 "Wiring indexed after [expr {[clock seconds] - $started}] s."
set width_order [lsort -integer -decreasing -index 1 [lmap {kind master_name count} $recipe {
  list $kind [[$db findMaster $master_name] getWidth] $master_name $count
}]]
set placed {}
set cluster 0
foreach centre $centres {
  set tag [format c%02d $cluster]
  set cluster_cells {}
  for {set index 0} {$index < $ties_per_cluster} {incr index} {
    set name ${spare_prefix}${tag}_tielo_$index
    lappend cluster_cells [spare_place $block $name $tie_master $centre]
  }
  foreach item $width_order {
    lassign $item kind width master_name count
    for {set index 0} {$index < $count} {incr index} {
      set name ${spare_prefix}${tag}_${kind}_$index
      lappend cluster_cells [spare_place $block $name [$db findMaster $master_name] $centre]
    }
  }
  lappend placed [list $tag $centre $cluster_cells]
  incr cluster
}

utl::info FLW 167 "Clusters placed after [expr {[clock seconds] - $started}] s."

# TIE NETS
# Each input takes the tie net of the cluster's nearest tie cell, so that a
# fix frees it by cutting its branch of that net.
foreach item $placed {
  lassign $item tag centre cluster_cells
  set ties {}
  foreach inst $cluster_cells {
    if {[$inst getMaster] eq $tie_master} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L] connect $net
      lappend ties $inst $net
    }
  }
  foreach inst $cluster_cells {
    if {[$inst getMaster] eq $tie_master} {
      continue
    }
    lassign [spare_centre_of $inst] x y
    set best ""
    foreach {tie net} $ties {
      lassign [spare_centre_of $tie] tx ty
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set tie_net $net
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm connect $tie_net
      }
    }
  }
}
global_connect

# GUIDES OF THE TIE NETS
set tie_nets {}
foreach item $placed {
  lassign $item tag centre cluster_cells
  foreach inst $cluster_cells {
    if {[$inst getMaster] eq $tie_master} {
      set net [[$inst findITerm L] getNet]
      spare_guides $net
      lappend tie_nets [$net getName]
    }
  }
}

# PLAN AND PLACEMENT REPORT
set handle [open $build/spare_plan.txt w]
foreach item $placed {
  lassign $item tag centre cluster_cells
  lassign $centre x y served
  puts $handle [format "cluster %s %.3f %.3f %d" $tag $x $y $served]
}
foreach item $placed {
  lassign $item tag centre cluster_cells
  foreach inst $cluster_cells {
    lassign [$inst getLocation] x y
    puts $handle [format "cell %s %s %s %.3f %.3f %s" $tag [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
}
foreach name $tie_nets {
  puts $handle "net $name"
}
close $handle

# Boxes of the baseline rule check: each cluster's cells grown by 6 um, so
# that a cell moved in a later round and its tie net stay inside.
set baseline_margin 6.0
set handle [open $build/spare_boxes.txt w]
foreach item $placed {
  lassign $item tag centre cluster_cells
  set xs {}
  set ys {}
  foreach inst $cluster_cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $tag \
    [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $baseline_margin}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $baseline_margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $baseline_margin}] \
    [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $baseline_margin}]]
}
close $handle
utl::info FLW 161 "[llength $placed] clusters, [llength [concat {*}[lmap item $placed {lindex $item 2}]]] cells, [llength $tie_nets] tie nets."

# LEAKAGE OF THE SPARES
# At SS and 100 C, from the slow corner's libraries, for the ECO's leakage
# and power goals.
set scene [sta::find_scene slow]
set leakage [dict create]
foreach cell [get_cells $spare_prefix*] {
  set master [get_property $cell ref_name]
  if {![dict exists $leakage $master]} {
    dict set leakage $master {0 0.0}
  }
  lassign [dict get $leakage $master] count sum
  dict set leakage $master [list [incr count] [expr {$sum + [lindex [sta::instance_power $cell $scene] 2]}]]
}
set handle [open $reports/spare_leakage.txt w]
set total 0.0
foreach master [lsort [dict keys $leakage]] {
  lassign [dict get $leakage $master] count sum
  puts $handle [format "%-24s %4d %10.3f uW" $master $count [expr {$sum * 1e6}]]
  set total [expr {$total + $sum}]
}
puts $handle [format "%-24s %4s %10.3f uW" total "" [expr {$total * 1e6}]]
close $handle
utl::info FLW 168 [format "Leakage of the spares at SS: %.4f mW." [expr {$total * 1e3}]]

write_db $build/spare_place.odb
