proc give_up {message} {
    puts "ERROR: $message"
    exit 2
}

set failed 0
set passed 0
proc rule {name problems {summary ""}} {
    if {[llength $problems] == 0} {
        puts [string trimright "PASS $name $summary"]
        incr ::passed
        return
    }
    if {[llength $problems] > 20} {
        set problems [concat [lrange $problems 0 19] [list "and [expr {[llength $problems] - 20}] more"]]
    }
    foreach problem $problems {
        puts "FAIL $name: $problem"
    }
    incr ::failed
}

# INPUTS
set repository [file dirname [file dirname [file normalize [info script]]]]
foreach name {DATABASE PLAN} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        give_up "$name must name an existing file"
    }
}
set recipe_file $repository/eco_flow/spare_recipe.tcl
if {[catch {source $recipe_file} message]} {
    give_up "cannot read $recipe_file: $message"
}
foreach name {spare_prefix recipe tie_master_name ties_per_cluster spare_bound} {
    if {![info exists $name]} {
        give_up "$recipe_file sets no $name"
    }
}
if {[catch {read_db $::env(DATABASE)} message]} {
    give_up "cannot read $::env(DATABASE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$::env(DATABASE) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

set kinds [dict create]
foreach {kind master count} $recipe {
    dict set kinds $kind [list $master $count]
}
dict set kinds tielo [list $tie_master_name $ties_per_cluster]

# PLAN
set number {(-?[0-9]+(?:\.[0-9]+)?)}
set problems {}
set clusters [dict create]
set planned_cells {}
set planned_nets {}
if {[catch {open $::env(PLAN)} handle]} {
    give_up "cannot read $::env(PLAN): $handle"
}
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp "^cluster (c\\d\\d) $number $number (\\d+)\$" $line -> tag x y served]} {
        if {[dict exists $clusters $tag]} {
            lappend problems "line $line_number plans $tag a second time"
        }
        dict set clusters $tag [list $x $y $served]
    } elseif {[regexp "^cell (c\\d\\d) (\\S+) (\\S+) $number $number (\\S+)\$" $line -> tag name master x y orient]} {
        if {![string match $spare_prefix${tag}_* $name]} {
            lappend problems "line $line_number puts $name in $tag"
        }
        lappend planned_cells [list $tag $name $master]
    } elseif {[regexp {^net (\S+)$} $line -> name]} {
        lappend planned_nets $name
    } else {
        lappend problems "line $line_number cannot be read: $line"
    }
}
close $handle
foreach cell $planned_cells {
    if {![dict exists $clusters [lindex $cell 0]]} {
        lappend problems "[lindex $cell 1] belongs to [lindex $cell 0], which the plan does not list"
    }
}
if {![dict size $clusters]} {
    lappend problems "no cluster planned in $::env(PLAN)"
}
rule plan $problems "([dict size $clusters] clusters, [llength $planned_cells] cells, [llength $planned_nets] nets)"

# PLANNED CELLS AND NETS
set problems {}
foreach cell $planned_cells {
    lassign $cell tag name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "$name is not in the database"
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend problems "$name is [[$inst getMaster] getName], planned $master"
    } elseif {![$inst isPlaced]} {
        lappend problems "$name is not placed"
    }
}
foreach name $planned_nets {
    if {[$block findNet $name] eq "NULL"} {
        lappend problems "net $name is not in the database"
    }
}
rule planned_cells $problems "([llength $planned_cells] cells, [llength $planned_nets] nets)"

# CLUSTER CONTENTS
# Spares are found by their prefix, so a spare that the plan does not list is
# judged as well.
set spares {}
set members [dict create]
set problems {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} {
        continue
    }
    if {![regexp {^(c\d\d)_([a-z0-9]+)_(\d+)$} [string range $name [string length $spare_prefix] end] -> tag kind index]} {
        lappend problems "$name is not named ${spare_prefix}cNN_KIND_INDEX"
        continue
    }
    lappend spares [list $inst $tag $kind]
    dict set members $tag $kind $index $inst
}
foreach tag [lsort [dict keys $members]] {
    if {![dict exists $clusters $tag]} {
        lappend problems "$tag is in the database but not in the plan"
    }
}
foreach tag [lsort [dict keys $clusters]] {
    set missing {}
    set wanted 0
    dict for {kind item} $kinds {
        lassign $item master count
        incr wanted $count
        for {set index 0} {$index < $count} {incr index} {
            set name $spare_prefix${tag}_${kind}_$index
            if {![dict exists $members $tag $kind $index]} {
                lappend missing $name
                continue
            }
            set found [[dict get $members $tag $kind $index] getMaster]
            if {[$found getName] ne $master} {
                lappend problems "$name is [$found getName], not $master"
            }
        }
    }
    if {[llength $missing]} {
        set more [expr {[llength $missing] > 4 ? " and [expr {[llength $missing] - 4}] more" : ""}]
        lappend problems "$tag lacks [llength $missing] of its $wanted cells: [join [lrange $missing 0 3] {, }]$more"
    }
    if {[dict exists $members $tag]} {
        dict for {kind indices} [dict get $members $tag] {
            set count [expr {[dict exists $kinds $kind] ? [lindex [dict get $kinds $kind] 1] : 0}]
            dict for {index inst} $indices {
                if {$index >= $count} {
                    lappend problems "[$inst getName] is beyond the recipe's $count of $kind"
                }
            }
        }
    }
}
rule cluster_contents $problems "([dict size $members] clusters of [join [lmap {kind item} $kinds {format "%d %s" [lindex $item 1] $kind}] {, }])"

# TIE NETS
# A spare input must sit on the net of a tie cell of its own cluster, and
# that net must reach no pin outside the cluster, so that a fix which takes
# one cluster's spare never disturbs another.
set problems {}
set tied 0
set tie_nets [dict create]
foreach item $spares {
    lassign $item inst tag kind
    if {$kind ne "tielo"} {
        continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend problems "[$inst getName] drives no net"
    } elseif {[[$output getNet] getName] ne "[$inst getName]_net"} {
        lappend problems "[$inst getName] drives [[$output getNet] getName], not [$inst getName]_net"
    }
}
foreach item $spares {
    lassign $item inst tag kind
    if {$kind eq "tielo"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "$pin is on no net"
            continue
        }
        set drivers {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            }
        }
        if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
            lappend problems "$pin is on [$net getName], which has [llength $drivers] drivers and [llength [$net getBTerms]] ports"
            continue
        }
        set driver [lindex $drivers 0]
        if {![string match $spare_prefix${tag}_tielo_* [$driver getName]] || [[$driver getMaster] getName] ne $tie_master_name} {
            lappend problems "$pin is on [$net getName], driven by [$driver getName] ([[$driver getMaster] getName]), not by a tie cell of $tag"
            continue
        }
        dict set tie_nets [$net getName] $tag
        incr tied
    }
}
dict for {name tag} $tie_nets {
    set net [$block findNet $name]
    foreach other [$net getITerms] {
        if {![string match $spare_prefix${tag}_* [[$other getInst] getName]]} {
            lappend problems "$name of $tag reaches [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
    }
}
if {!$tied && ![llength $problems]} {
    lappend problems "no spare input found"
}
rule tie_inputs $problems "($tied inputs on [dict size $tie_nets] tie nets)"

# OPEN OUTPUTS
set problems {}
set open 0
foreach item $spares {
    lassign $item inst tag kind
    if {$kind eq "tielo"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] in {OUTPUT INOUT} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            if {[$iterm getNet] ne "NULL"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
            } else {
                incr open
            }
        }
    }
}
if {!$open && ![llength $problems]} {
    lappend problems "no spare output found"
}
rule open_outputs $problems "($open outputs open)"

# DISTANCE TO THE NEAREST CLUSTER
# A cluster's centre is the centroid of its placed spare and tie cells, as
# they stand in the database, not as planned.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set sums [dict create]
foreach item $spares {
    lassign $item inst tag kind
    if {![$inst isPlaced]} {
        continue
    }
    lassign [centre_of $inst] x y
    if {![dict exists $sums $tag]} {
        dict set sums $tag {0 0.0 0.0}
    }
    lassign [dict get $sums $tag] count sum_x sum_y
    dict set sums $tag [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set centres {}
dict for {tag sum} $sums {
    lassign $sum count sum_x sum_y
    lappend centres [list $tag [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set problems {}
set far {}
set unplaced {}
set cells 0
set worst -1.0
set worst_cell ""
set worst_tag ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIELOW} || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced "[$inst getName] is not placed"
        continue
    }
    incr cells
    if {![llength $centres]} {
        continue
    }
    lassign [centre_of $inst] x y
    set best ""
    foreach centre $centres {
        lassign $centre tag centre_x centre_y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set best_tag $tag
        }
    }
    if {$best > $worst} {
        set worst $best
        set worst_cell [$inst getName]
        set worst_tag $best_tag
    }
    if {$best > $spare_bound} {
        lappend far [list [$inst getName] $best $best_tag]
    }
}
foreach item [lsort -real -decreasing -index 1 $far] {
    lassign $item name distance tag
    lappend problems [format "%s is %.2f um from %s, its nearest cluster, over %.1f um" $name $distance $tag $spare_bound]
}
if {![llength $centres]} {
    lappend problems "no cluster is placed"
}
if {!$cells} {
    lappend problems "no standard logic cell is placed"
}
rule spare_distance [concat $problems $unplaced] [format "(largest %.2f um, from %s to %s; %d logic cells, %d clusters, at most %.1f um)" \
    $worst $worst_cell $worst_tag $cells [llength $centres] $spare_bound]

# RESULT
puts "spare check: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
