# Scan chains are stitched by location once global placement has placed the
# flops: eight balanced chains in clk, one in cfg_clk. Each clk chain takes a
# vertical stripe of the core and runs down its west half and up its east half,
# so that it starts and ends at the north edge, where the test pins are.

# The clock port that reaches a register's CLK pin, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 40 "The clock of [[$iterm getInst] getName] comes from no port."
}

proc flop_location {flop} {
  set box [$flop getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in a band of rows, alternating east and west from row band to row band.
proc serpentine {flops descending band} {
  set keyed {}
  foreach flop $flops {
    lassign [flop_location $flop] x y
    lappend keyed [list [expr {int($y / $band)}] $x $flop]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set ordered {}
  set rows [dict create]
  foreach item $keyed {
    dict lappend rows [lindex $item 0] $item
  }
  set flip 0
  foreach row [lsort -integer $order [dict keys $rows]] {
    set items [lsort -real -index 1 [expr {$flip ? "-decreasing" : "-increasing"}] [dict get $rows $row]]
    foreach item $items {
      lappend ordered [lindex $item 2]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# A chain that ends on a synchronizer's first stage would show a metastable
# flop at scan_out, so such a flop changes places with the nearest earlier one.
proc keep_synchronizers_inside {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match */first_stage* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index != $last} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

proc stitch_scan_chains {block report_file} {
  set band [expr {2.7 * [$block getDbUnitsPerMicron]}]
  set domains [dict create clk {} cfg_clk {}]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set root [clock_root [$inst findITerm CLK]]
      if {![dict exists $domains $root]} {
        utl::error FLW 41 "Scan flop [$inst getName] is clocked from $root."
      }
      dict lappend domains $root $inst
    }
  }

  # Chains 0 to 7: stripes of equal flop count from west to east.
  set clk_flops [lsort -command {apply {{a b} {
    expr {[lindex [flop_location $a] 0] - [lindex [flop_location $b] 0]}
  }}} [dict get $domains clk]]
  set count [llength $clk_flops]
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set next [expr {($chain + 1) * $count / 8}]
    set stripe [lrange $clk_flops $first [expr {$next - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set west [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1 $band]
    set east [serpentine [lrange $stripe $half end] 0 $band]
    lappend chains [keep_synchronizers_inside [concat $west $east]]
  }
  # Chain 8: every cfg_clk flop, from north to south.
  lappend chains [keep_synchronizers_inside [serpentine [dict get $domains cfg_clk] 1 $band]]

  set report [open $report_file w]
  puts $report "# chain scan_in scan_out clock flops, then one flop a line from scan_in to scan_out"
  set index 0
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach flop $chain {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $net
      }
    }
    # The RTL ties scan_out low: its driver now takes the last flop's output,
    # and a tie cell left without a load goes.
    set out_net [$scan_out getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      set tie [$driver getInst]
      $driver disconnect
      $scan_out disconnect
      $scan_out connect $net
      odb::dbInst_destroy $tie
    } elseif {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
      foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
          set tie [$iterm getInst]
          odb::dbInst_destroy $tie
          break
        }
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    } else {
      utl::error FLW 42 "scan_out\[$index\] has no tie or buffer driver to take over."
    }
    set clock [expr {$index < 8 ? "clk" : "cfg_clk"}]
    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $chain]"
    foreach flop $chain {
      puts $report [$flop getName]
    }
    incr index
  }
  close $report
  utl::info FLW 43 "Stitched [llength $chains] scan chains: [join [lmap chain $chains {llength $chain}] {, }] flops."
}

# Reads the chain list that stitch_scan_chains wrote: a list of {clock flops}.
proc read_scan_chains {block chain_file} {
  set chains {}
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[string match "chain *" $line]} {
      lappend chains [list [lindex $line 4] {}]
      continue
    }
    set flop [$block findInst $line]
    if {$flop eq "NULL"} {
      utl::error FLW 44 "Scan flop $line is not in the design."
    }
    lset chains end 1 [concat [lindex $chains end 1] [list $flop]]
  }
  close $handle
  return $chains
}

# The load on a chain's last net that leads to scan_out: the port itself or
# the first buffer towards it.
proc scan_out_load {net port} {
  if {[$port getNet] eq $net} {
    return $port
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [scan_out_load $output $port] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

# Once the tree is built, each chain is ordered again so that the flops on one
# clock leaf follow each other. Only the hops between leaves then see the skew
# of the tree, which keeps the shift paths' hold buffers down. Leaves follow
# the mean of their flops' places in the location order.
proc restitch_by_clock_leaf {block placed_chain_file chain_file} {
  set chains [read_scan_chains $block $placed_chain_file]
  set index 0
  set report [open $chain_file w]
  puts $report "# chain scan_in scan_out clock flops, then one flop a line from scan_in to scan_out"
  foreach chain $chains {
    lassign $chain clock flops
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set last_net [[[lindex $flops end] findITerm QN] getNet]
    set out_load [scan_out_load $last_net $scan_out]
    if {$out_load eq ""} {
      utl::error FLW 45 "Chain $index does not reach scan_out\[$index\]."
    }

    set leaves [dict create]
    set position 0
    foreach flop $flops {
      dict lappend leaves [[$flop findITerm CLK] getNet] [list $position $flop]
      incr position
    }
    set ranked {}
    dict for {leaf members} $leaves {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }
    set ordered {}
    foreach leaf [lsort -real -index 0 $ranked] {
      foreach member [lindex $leaf 1] {
        lappend ordered [lindex $member 1]
      }
    }
    set ordered [keep_synchronizers_inside $ordered]

    set net $first_net
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $out_load disconnect
    $out_load connect $net

    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $ordered]"
    foreach flop $ordered {
      puts $report [$flop getName]
    }
    incr index
  }
  close $report
  utl::info FLW 46 "Ordered [llength $chains] scan chains again by clock leaf."
}
