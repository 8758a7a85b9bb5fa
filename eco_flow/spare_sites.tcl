# REGIONS
proc spare_regions {block} {
  set dbu [$block getDbUnitsPerMicron]
  set bottoms {}
  set tops {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
      set ::context_x [expr {[$box xMin] / double($dbu) - 15.0}]
      set ::context_y [expr {[$box yMin] / double($dbu) - 15.0}]
    } else {
      lappend bottoms [expr {[$box yMin] / double($dbu)}]
      lappend tops [expr {[$box yMax] / double($dbu)}]
    }
  }
  set ::sram_bottom [tcl::mathfunc::min {*}$bottoms]
  set ::sram_top [tcl::mathfunc::max {*}$tops]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set ::site_area [expr {[$site getWidth] * [$site getHeight] / double($dbu * $dbu)}]
}

# The context table corner is the area within 15 um of the 64x28 SRAM.
proc spare_region {x y} {
  if {$x >= $::context_x && $y >= $::context_y} {
    return "context table corner"
  } elseif {$y >= $::sram_top} {
    return "datapath band"
  } elseif {$y >= $::sram_bottom} {
    return "SRAM row channels"
  }
  return "drain band"
}

proc spare_logic_cell {inst} {
  return [expr {[$inst isPlaced] && [[$inst getMaster] getType] in {CORE CORE_TIELOW}}]
}

proc spare_unit {name} {
  if {[regexp {^(u_[^/]+)/} $name -> unit]} {
    return $unit
  } elseif {[regexp {^(clkbuf|clkload)} $name]} {
    return "clock_tree"
  }
  return "top_level"
}

proc spare_kind {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  switch -regexp -- $base {
    {^(INV|BUF|HB)} {return inv_buf}
    {^(NAND|NOR)} {return nand_nor}
    {^(AOI|OAI)} {return aoi_oai}
    {^(XOR|XNOR)} {return xor_xnor}
    {^(SDF|DFF|ASYNC)} {return flop}
    {^ICG} {return clock_gate}
    {^TIE} {return tie}
  }
  return other
}

proc spare_centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ROWS AND FREE RUNS
# Free runs in site indices per row, {start end} with end exclusive. Every
# placed instance and hard blockage takes its sites; fill and decaps too
# unless free_fill is set.
proc spare_free_runs {block {free_fill 0}} {
  set ::rows {}
  set taken [dict create]
  foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    lappend ::rows [list $x $y [$site getWidth] [$site getHeight] [$row getSiteCount] [$row getOrient]]
  }
  set ::row_height [lindex $::rows 0 3]
  set ::rows_y0 [lindex $::rows 0 1]
  foreach row $::rows {
    set ::rows_y0 [expr {min($::rows_y0, [lindex $row 1])}]
  }
  set ::row_of_y [dict create]
  set index 0
  foreach row $::rows {
    dict lappend ::row_of_y [lindex $row 1] $index
    dict set taken $index {}
    incr index
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ($free_fill && [[$inst getMaster] getType] eq "CORE_SPACER")} {
      continue
    }
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    set first [expr {max(0, ([$box yMin] - $::rows_y0) / $::row_height)}]
    set last [expr {([$box yMax] - 1 - $::rows_y0) / $::row_height}]
    for {set y_index $first} {$y_index <= $last} {incr y_index} {
      foreach row_index [spare_rows_at [expr {$::rows_y0 + $y_index * $::row_height}]] {
        lassign [lindex $::rows $row_index] x y width
        set start [expr {max(0, ([$box xMin] - $x) / $width)}]
        set end [expr {([$box xMax] - $x + $width - 1) / $width}]
        dict lappend taken $row_index [list $start $end]
      }
    }
  }
  set ::runs [dict create]
  dict for {row_index intervals} $taken {
    set count [lindex $::rows $row_index 4]
    set position 0
    set free {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval start end
      if {$start > $position} {
        lappend free [list $position [expr {min($start, $count)}]]
      }
      set position [expr {max($position, $end)}]
    }
    if {$position < $count} {
      lappend free [list $position $count]
    }
    dict set ::runs $row_index $free
  }
}

proc spare_rows_at {y} {
  if {[dict exists $::row_of_y $y]} {
    return [dict get $::row_of_y $y]
  }
  return {}
}

# Free sites by region, with fill and decaps counted as free, and the runs
# long enough for the widest spare (26 sites).
proc spare_free_sites {block} {
  spare_free_runs $block 1
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  foreach region {"datapath band" "context table corner" "SRAM row channels" "drain band"} {
    dict set counts $region {0 0 0}
  }
  set index 0
  foreach row $::rows {
    lassign $row x y width height count
    set y_um [expr {($y + $height / 2.0) / $dbu}]
    set split [expr {round(ceil(($::context_x * $dbu - $x) / double($width)))}]
    foreach part [list [list 0 $split] [list $split $count]] {
      lassign $part from to
      set from [expr {max(0, $from)}]
      set to [expr {min($count, $to)}]
      if {$to <= $from} {
        continue
      }
      set region [spare_region [expr {($x + ($from + $to) / 2.0 * $width) / $dbu}] $y_um]
      lassign [dict get $counts $region] sites free runs
      incr sites [expr {$to - $from}]
      foreach run [dict get $::runs $index] {
        lassign $run start end
        set start [expr {max($start, $from)}]
        set end [expr {min($end, $to)}]
        if {$end > $start} {
          incr free [expr {$end - $start}]
          if {$end - $start >= 26} {
            incr runs
          }
        }
      }
      dict set counts $region [list $sites $free $runs]
    }
    incr index
  }
  return $counts
}

# CLUSTER CENTRES
# Returns {x y served} in um for each cluster, sorted by y and then x.
proc spare_centres {block columns lattice_rows bound} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set pitch_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / $columns}]
  set pitch_y [expr {([$core yMax] - [$core yMin]) / double($dbu) / $lattice_rows}]

  set cells {}
  foreach inst [$block getInsts] {
    if {[spare_logic_cell $inst]} {
      lappend cells [spare_centre_of $inst]
    }
  }

  # Nearest lattice point, then the centroid of what each one serves
  set sums [dict create]
  foreach cell $cells {
    lassign $cell x y
    set column [expr {min($columns - 1, max(0, int(floor(($x - $x0) / $pitch_x))))}]
    set row [expr {min($lattice_rows - 1, max(0, int(floor(($y - $y0) / $pitch_y))))}]
    set key [expr {$row * $columns + $column}]
    if {![dict exists $sums $key]} {
      dict set sums $key {0 0.0 0.0}
    }
    lassign [dict get $sums $key] count sum_x sum_y
    dict set sums $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  set centres [dict create]
  dict for {key sum} $sums {
    lassign $sum count sum_x sum_y
    dict set centres $key [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # Nearest centre of every cell
  set nearest {}
  foreach cell $cells {
    lappend nearest [spare_nearest $cell $centres]
  }

  # Drop the clusters that serve fewest cells while the bound holds
  set served [dict create]
  set members [dict create]
  set index 0
  foreach item $nearest {
    dict incr served [lindex $item 0]
    dict lappend members [lindex $item 0] $index
    incr index
  }
  set order [lsort -integer -index 1 [lmap key [lsort -integer [dict keys $centres]] {
    list $key [expr {[dict exists $served $key] ? [dict get $served $key] : 0}]
  }]]
  foreach item $order {
    set key [lindex $item 0]
    set others [dict remove $centres $key]
    set moved {}
    set fits 1
    foreach index [expr {[dict exists $members $key] ? [dict get $members $key] : {}}] {
      set other [spare_nearest [lindex $cells $index] $others]
      if {[lindex $other 1] > $bound} {
        set fits 0
        break
      }
      lappend moved $index $other
    }
    if {$fits} {
      set centres $others
      foreach {index other} $moved {
        lset nearest $index $other
        dict lappend members [lindex $other 0] $index
      }
    }
  }

  set worst 0.0
  set served [dict create]
  foreach item $nearest {
    dict incr served [lindex $item 0]
    set worst [expr {max($worst, [lindex $item 1])}]
  }
  if {$worst > $bound} {
    utl::error FLW 162 [format "A cell lies %.1f um from its nearest cluster, over the %.1f um planned." $worst $bound]
  }
  utl::info FLW 163 [format "%d clusters, every logic cell within %.1f um of one." [dict size $centres] $worst]
  set result {}
  dict for {key centre} $centres {
    lappend result [list {*}$centre [dict get $served $key]]
  }
  return [lsort -real -index 1 [lsort -real -index 0 $result]]
}

proc spare_nearest {cell centres} {
  lassign $cell x y
  set best ""
  dict for {key centre} $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_key $key
    }
  }
  return [list $best_key $best]
}

# RELEASE WIRING ON M1, V1 AND M2
# Signal wires only: the rails on M1 and M2 lie at the row edges, where no
# cell has a shape of its own.
proc spare_wiring_index {block} {
  array unset ::wiring
  foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M2"} {
      set tracks [$grid getGridY]
      set ::m2_track_origin [lindex $tracks 0]
      set ::m2_track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    }
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [string match $::spare_prefix* [$net getName]]} {
      continue
    }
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
          foreach box [$via getBoxes] {
            spare_index_box [[$box getTechLayer] getName] [expr {[$point getX] + [$box xMin]}] \
              [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]
          }
        } else {
          spare_index_box [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
}

# Indexed by row of the site grid and by bucket of 1 um in x.
set spare_bucket 1000

proc spare_index_box {layer x0 y0 x1 y1} {
  if {$layer ni {M1 V1 M2}} {
    return
  }
  set first [expr {($y0 - $::rows_y0) / $::row_height}]
  set last [expr {($y1 - $::rows_y0) / $::row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    for {set bucket [expr {$x0 / $::spare_bucket}]} {$bucket <= $x1 / $::spare_bucket} {incr bucket} {
      lappend ::wiring($index,$bucket) [list $layer $x0 $y0 $x1 $y1]
    }
  }
}

# Shapes of a master on M1, V1 and M2 for an orientation, from its origin.
proc spare_master_shapes {master orient} {
  set key [$master getName]/$orient
  if {[info exists ::master_shapes($key)]} {
    return $::master_shapes($key)
  }
  set height [$master getHeight]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2}} {
      continue
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$orient eq "MX"} {
      set y0 [expr {$height - [$box yMax]}]
      set y1 [expr {$height - [$box yMin]}]
    }
    lappend shapes [list [$layer getName] [$box xMin] $y0 [$box xMax] $y1]
  }
  set ::master_shapes($key) $shapes
  return $shapes
}

# Whether a master placed at x y in a row clears the release's wiring on
# M1, V1 and M2, with margins for the spacing rules in x and y: along a
# layer's direction for its line ends, across it less than one track, since
# a shape on the next track is legal (M1 is vertical, M2 horizontal, both on
# a 36 nm pitch).
set spare_margin {M1 {10 40} V1 {20 20} M2 {40 10}}

proc spare_clear {master orient x y} {
  set y_index [expr {($y - $::rows_y0) / $::row_height}]
  foreach shape [spare_master_shapes $master $orient] {
    lassign $shape layer a0 b0 a1 b1
    lassign [dict get $::spare_margin $layer] margin_x margin_y
    set a0 [expr {$x + $a0 - $margin_x}]
    set a1 [expr {$x + $a1 + $margin_x}]
    set b0 [expr {$y + $b0 - $margin_y}]
    set b1 [expr {$y + $b1 + $margin_y}]
    if {[spare_wired $y_index [list $layer] $a0 $b0 $a1 $b1]} {
      return 0
    }
  }

  # A release wire on the next M2 track that ends diagonally near an M2
  # shape of the master breaks the corner spacing rule (the first complete
  # run met one at a flop's obstruction).
  foreach shape [spare_master_shapes $master $orient] {
    lassign $shape layer a0 b0 a1 b1
    if {$layer eq "M2" && [spare_corner $y_index [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]} {
      return 0
    }
  }

  # Each tied pin needs two M2 tracks across it that are free of release
  # wiring, where the router can drop a via onto it, or one where the pin
  # spans only one. With none required, the first complete run left shorts
  # at the spares' pins.
  foreach pin [spare_tied_pins $master $orient] {
    set tracks {}
    set free {}
    foreach rect $pin {
      lassign $rect a0 b0 a1 b1
      for {set track [expr {$::m2_track_origin + $::m2_track_step * int(ceil(($y + $b0 + 9 - $::m2_track_origin) / double($::m2_track_step)))}]} \
          {$track <= $y + $b1 - 9} {incr track $::m2_track_step} {
        lappend tracks $track
        if {![spare_wired $y_index {M2 V1} [expr {$x + $a0 - 40}] [expr {$track - 10}] [expr {$x + $a1 + 40}] [expr {$track + 10}]]} {
          lappend free $track
        }
      }
    }
    if {[llength [lsort -unique $free]] < min(2, [llength [lsort -unique $tracks]])} {
      return 0
    }
  }
  return 1
}

proc spare_corner {y_index a0 b0 a1 b1} {
  foreach index [list [expr {$y_index - 1}] $y_index [expr {$y_index + 1}]] {
    for {set bucket [expr {($a0 - 60) / $::spare_bucket}]} {$bucket <= ($a1 + 60) / $::spare_bucket} {incr bucket} {
      if {![info exists ::wiring($index,$bucket)]} {
        continue
      }
      foreach wire $::wiring($index,$bucket) {
        lassign $wire other c0 d0 c1 d1
        if {$other ne "M2" || $d0 >= $b1 + 40 || $d1 <= $b0 - 40} {
          continue
        }
        set gap [expr {max($c0 - $a1, $a0 - $c1)}]
        if {$gap > 0 && $gap < 60} {
          return 1
        }
      }
    }
  }
  return 0
}

proc spare_wired {y_index layers a0 b0 a1 b1} {
  foreach index [list [expr {$y_index - 1}] $y_index [expr {$y_index + 1}]] {
    for {set bucket [expr {$a0 / $::spare_bucket}]} {$bucket <= $a1 / $::spare_bucket} {incr bucket} {
      if {![info exists ::wiring($index,$bucket)]} {
        continue
      }
      foreach wire $::wiring($index,$bucket) {
        lassign $wire other c0 d0 c1 d1
        if {$other in $layers && $c0 < $a1 && $c1 > $a0 && $d0 < $b1 && $d1 > $b0} {
          return 1
        }
      }
    }
  }
  return 0
}

# M1 shapes of the pins that a tie net reaches, a spare's inputs and a tie
# cell's output, one list of boxes a pin.
proc spare_tied_pins {master orient} {
  set key [$master getName]/$orient
  if {[info exists ::tied_pins($key)]} {
    return $::tied_pins($key)
  }
  set height [$master getHeight]
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] ne "INPUT" && ![string match TIE* [$master getName]]} {
      continue
    }
    set pin {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} {
          continue
        }
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient eq "MX"} {
          set y0 [expr {$height - [$box yMax]}]
          set y1 [expr {$height - [$box yMin]}]
        }
        lappend pin [list [$box xMin] $y0 [$box xMax] $y1]
      }
    }
    lappend shapes $pin
  }
  set ::tied_pins($key) $shapes
  return $shapes
}

# PLACE ONE CELL
# The free site nearest the centre where the master fits and clears the
# wiring, searched within a radius that doubles until one is found. Sites
# refused in an earlier round (::refused, name to {row site} pairs) are
# skipped.
proc spare_place {block name master centre} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $centre cx cy
  set cx [expr {$cx * $dbu}]
  set cy [expr {$cy * $dbu}]
  set refused [expr {[info exists ::refused] && [dict exists $::refused $name] ? [dict get $::refused $name] : {}}]
  set sites_wide [expr {[$master getWidth] / [lindex $::rows 0 2]}]
  for {set radius [expr {6 * $dbu}]} {$radius < 100 * $dbu} {set radius [expr {2 * $radius}]} {
    set candidates {}
    dict for {row_index free} $::runs {
      lassign [lindex $::rows $row_index] x y width height count orient
      set dy [expr {$y + $height / 2.0 - $cy}]
      if {abs($dy) > $radius} {
        continue
      }
      foreach run $free {
        lassign $run start end
        set low [expr {max($start, int(floor(($cx - $radius - $x) / $width)))}]
        set high [expr {min($end - $sites_wide, int(ceil(($cx + $radius - $x) / $width)))}]
        for {set site $low} {$site <= $high} {incr site} {
          set dx [expr {$x + ($site + $sites_wide / 2.0) * $width - $cx}]
          lappend candidates [list [expr {hypot($dx, $dy)}] $row_index $site]
        }
      }
    }
    foreach candidate [lsort -real -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
      lassign $candidate distance row_index site
      if {$distance > $radius || [list $row_index $site] in $refused} {
        continue
      }
      lassign [lindex $::rows $row_index] x y width height count orient
      set left [expr {$x + $site * $width}]
      if {![spare_clear $master $orient $left $y]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block $master $name]
      }
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      spare_take $row_index $site [expr {$site + $sites_wide}]
      return $inst
    }
  }
  utl::error FLW 164 "No free site for $name ([$master getName])."
}

proc spare_take {row_index start end} {
  set free {}
  foreach run [dict get $::runs $row_index] {
    lassign $run a b
    if {$b <= $start || $a >= $end} {
      lappend free $run
      continue
    }
    if {$a < $start} {
      lappend free [list $a $start]
    }
    if {$b > $end} {
      lappend free [list $end $b]
    }
  }
  dict set ::runs $row_index $free
}

# GUIDES OF A TIE NET
# The tie nets are routed on M2 and M3 alone, so that M4 and above stay as
# the release's. Each gets guides in place of a global route, which would
# spread them over every routing layer: its pins' gcells on M1, and the box
# of those gcells, one gcell larger all round, on M2 and M3. The gcells are
# the release's global routing grid.
set spare_gcell 570

proc spare_guides {net} {
  set tech [[ord::get_db] getTech]
  set gcell $::spare_gcell
  $net clearGuides
  set pin_cells {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    for {set x [expr {[$box xMin] / $gcell}]} {$x <= ([$box xMax] - 1) / $gcell} {incr x} {
      for {set y [expr {[$box yMin] / $gcell}]} {$y <= ([$box yMax] - 1) / $gcell} {incr y} {
        lappend pin_cells [list $x $y]
      }
    }
  }
  set pin_cells [lsort -unique $pin_cells]
  foreach cell $pin_cells {
    lassign $cell x y
    set guide [odb::dbGuide_create $net [$tech findLayer M1] [$tech findLayer M2] \
      [odb::new_Rect [expr {$x * $gcell}] [expr {$y * $gcell}] [expr {($x + 1) * $gcell}] [expr {($y + 1) * $gcell}]] 0]
    $guide setIsConnectedToTerm 1
  }
  set xs [lmap cell $pin_cells {lindex $cell 0}]
  set ys [lmap cell $pin_cells {lindex $cell 1}]
  set rect [odb::new_Rect [expr {([tcl::mathfunc::min {*}$xs] - 1) * $gcell}] [expr {([tcl::mathfunc::min {*}$ys] - 1) * $gcell}] \
    [expr {([tcl::mathfunc::max {*}$xs] + 2) * $gcell}] [expr {([tcl::mathfunc::max {*}$ys] + 2) * $gcell}]]
  odb::dbGuide_create $net [$tech findLayer M2] [$tech findLayer M2] $rect 0
  odb::dbGuide_create $net [$tech findLayer M2] [$tech findLayer M3] $rect 0
  odb::dbGuide_create $net [$tech findLayer M3] [$tech findLayer M3] $rect 0
}

# HELD NETS
# As in ECO 1's rounds: while the router runs, every net that keeps its wire
# is special wiring with the same shapes, so that it routes only the nets
# without wires. The held nets get their own wires and guides back after.
proc spare_hold_nets {block} {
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

proc spare_release_nets {held} {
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

# MOVE SPARES
# A spare or tie cell whose pin the router cannot reach, or whose tie net
# breaks a rule against a release wire, goes to the next free site, and its
# site is refused from then on (spare_refused.txt). The release's nets keep
# their wires: only the tie nets of the moved cells are routed again.
proc spare_read_plan {file} {
  set centres [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "cluster"} {
      dict set centres [lindex $line 1] [lrange $line 2 3]
    }
  }
  close $handle
  return $centres
}

proc spare_move {block names refused_file plan_file} {
  set ::refused [dict create]
  foreach line [read_list $refused_file] {
    lassign $line name row_index site
    dict lappend ::refused $name [list $row_index $site]
  }
  spare_free_runs $block
  spare_wiring_index $block
  set centres [spare_read_plan $plan_file]
  set nets {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set row_index [lindex [spare_rows_at $y] 0]
    set site [expr {($x - [lindex $::rows $row_index 0]) / [lindex $::rows $row_index 2]}]
    dict lappend ::refused $name [list $row_index $site]
    set lines [read_list $refused_file]
    lappend lines [list $name $row_index $site]
    write_list $refused_file $lines
    regexp "^${::spare_prefix}(c\\d+)_" $name -> tag
    spare_place $block $name [$inst getMaster] [dict get $centres $tag]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    utl::warn FLW 170 "$name moved from row $row_index site $site to [$inst getLocation]."
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    spare_guides $net
  }
}

# The new cells on the nets of a finding, or under it, nearest its box. A
# cell that an earlier round moved already gives way to the next nearest
# within reach: in run 22 one finding beside a tie net stood through four
# rounds that each moved the same inverter again.
proc spare_moved_before {} {
  set names {}
  if {[file exists $::build/spare_rounds.txt]} {
    foreach line [split [read_list_text $::build/spare_rounds.txt] "\n"] {
      if {[lindex $line 0] eq "moved"} {
        lappend names [lindex $line 1]
      }
    }
  }
  return $names
}
proc read_list_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}
proc spare_culprit {block names box} {
  set moved [spare_moved_before]
  set fresh [spare_nearest_culprit $block $names $box $moved]
  if {$fresh ne ""} {
    return $fresh
  }
  return [spare_nearest_culprit $block $names $box {}]
}
proc spare_nearest_culprit {block names box moved} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  foreach name $names {
    if {[string match inst:$::spare_prefix* $name]} {
      return [string range $name 5 end]
    }
  }
  set candidates {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [string match $::spare_prefix* $name]} {
      foreach iterm [$net getITerms] {
        lappend candidates [$iterm getInst]
      }
    }
  }
  if {[llength $candidates] == 0} {
    foreach inst [$block getInsts] {
      if {[string match $::spare_prefix* [$inst getName]]} {
        lappend candidates $inst
      }
    }
  }
  set best ""
  foreach inst $candidates {
    if {[$inst getName] in $moved} { continue }
    set cell [$inst getBBox]
    set dx [expr {max(0.0, max([$cell xMin] / double($dbu) - $x1, $x0 - [$cell xMax] / double($dbu)))}]
    set dy [expr {max(0.0, max([$cell yMin] / double($dbu) - $y1, $y0 - [$cell yMax] / double($dbu)))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set culprit [$inst getName]
    }
  }
  if {$best eq "" || $best > 2.0} {
    return ""
  }
  return $culprit
}

# RULE CHECK IN A BOX
# As rules.tcl's check_rules, but a source may also be a cell (inst:NAME),
# whose shapes a spare brings: it is kept among the names as inst:NAME.
proc spare_check_rules {block box report} {
  set dbu [$block getDbUnitsPerMicron]
  file delete $report
  lassign $box x0 y0 x1 y1
  drt::check_drc -box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] -output_file $report
  if {![file exists $report]} {
    return {}
  }
  return [spare_read_rules $report]
}

proc spare_read_rules {report} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set violations {}
  set type {}
  set names {}
  set blockage 0
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set names {}
      set blockage 0
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set names {}
      set blockage 0
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend names [string range $source 4 end]
        } elseif {[string match inst:* $source]} {
          lappend names $source
        } elseif {$source eq "obstruction:"} {
          set blockage 1
        } else {
          utl::error FLW 189 "Unread source $source in $report."
        }
      }
      set names [lsort -unique $names]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> a b c d layer]} {
      lappend violations [list $type $layer $names [list $a $b $c $d] $blockage]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 190 "Unread line in $report: $line"
    }
  }
  return $violations
}
