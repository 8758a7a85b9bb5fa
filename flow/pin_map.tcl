set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views
read_db $build/final.odb

# PIN SHAPES
# One row for each shape, placed by its centre from the die's lower-left
# corner. The width runs along the edge and the length into the die. The
# supply straps touch no edge, and for them the width is the narrow side.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set rank {west 0 east 1 south 2 north 3 interior 4}
set rows {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set partner ""
  if {[regexp {^chain_(in|out)_(.+)$} $name -> side rest]} {
    set partner chain_[expr {$side eq "in" ? "out" : "in"}]_$rest
    if {[$block findBTerm $partner] eq "NULL"} {
      utl::error FLW 38 "$name has no partner pin $partner."
    }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      if {[$box xMin] <= [$die xMin]} {
        lassign [list west $y $dy $dx] edge along width length
      } elseif {[$box xMax] >= [$die xMax]} {
        lassign [list east $y $dy $dx] edge along width length
      } elseif {[$box yMin] <= [$die yMin]} {
        lassign [list south $x $dx $dy] edge along width length
      } elseif {[$box yMax] >= [$die yMax]} {
        lassign [list north $x $dx $dy] edge along width length
      } else {
        lassign [list interior $x [expr {min($dx, $dy)}] [expr {max($dx, $dy)}]] edge along width length
      }
      lappend rows [list [dict get $rank $edge] $along $name [string tolower [$term getIoType]] \
        $edge [[$box getTechLayer] getName] {*}[lmap value [list $x $y $width $length] {
          format %.3f [expr {$value / $scale}]
        }] $partner]
    }
  }
}

# PIN MAP
# Rows run along each edge in turn, west and east from the bottom, south and
# north from the left.
set rows [lsort -dictionary -index 2 $rows]
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set handle [open $views/glasseye_chn_pins.csv w]
puts $handle "pin,direction,edge,layer,x_um,y_um,width_um,length_um,partner"
foreach row $rows {
  puts $handle [join [lrange $row 2 end] ,]
}
close $handle
utl::info FLW 39 "Pin map of [llength [$block getBTerms]] pins in [llength $rows] shapes written to $views/glasseye_chn_pins.csv."
