# ============================================================================
# spares.tcl : spare-cell modules with tied inputs
# ============================================================================

# Each region holds columns x rows modules, one at the centre of each part of
# its box. A module's cells take legal sites on up to five rows of the part
# around that centre, at least 36 sites wide, and are fixed there, so that
# the legalizer moves the logic off them, or are left placed for
# settle_spares to move into free sites. Every input goes to a tie-low net of
# at most spare_tie_fanout loads, and every output stays open, so that a metal
# change frees a cell by cutting its pins off the tie net. The gates and ties
# are dont_touch. The flops are not, since the clock tree builder stops on a
# dont_touch flop; their pins are tied like the rest, so the tree and the
# scan chains never see them. A module in a fenced region joins its group.
proc place_spares {regions module tie_master tie_fanout {status FIRM}} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set units  [$block getDbUnitsPerMicron]
    set min_width [expr {round(17.28 * $units)}]

    # Rows by their y, for the orientation of each
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        dict set rows $row_y [list $row_x [$row getOrient]]
        set site_width  [[$row getSite] getWidth]
        set site_height [[$row getSite] getHeight]
    }
    set row_ys [lsort -integer -unique [dict keys $rows]]

    set masters {}
    foreach {name count} $module {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend masters $master
        }
    }
    set tie [$db findMaster $tie_master]
    foreach mterm [$tie getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set tie_output [$mterm getName]
        }
    }

    # Fenced regions, for the group of each module
    set fences {}
    foreach group [$block getGroups] {
        set fence [$group getRegion]
        if {$fence eq "NULL"} continue
        foreach box [$fence getBoundaries] {
            lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set modules 0
    foreach {region x0 y0 x1 y1 columns rows_of_modules} $regions {
        set part_width  [expr {($x1 - $x0) / $columns}]
        set part_height [expr {($y1 - $y0) / $rows_of_modules}]
        for {set r 0} {$r < $rows_of_modules} {incr r} {
            for {set c 0} {$c < $columns} {incr c} {
                set prefix spare_${region}_[expr {$r * $columns + $c}]
                set centre_x [expr {round(($x0 + ($c + 0.5) * $part_width) * $units)}]
                set centre_y [expr {round(($y0 + ($r + 0.5) * $part_height) * $units)}]

                # Cells
                set cells {}
                set n 0
                foreach master $masters {
                    lappend cells [odb::dbInst_create $block $master ${prefix}_$n]
                    incr n
                }
                set inputs {}
                foreach inst $cells {
                    foreach mterm [[$inst getMaster] getMTerms] {
                        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                            lappend inputs [$inst findITerm [$mterm getName]]
                        }
                    }
                }

                # Ties, whose nets take other names than the cells, since a
                # netlist reader stops on a net and a cell of one name
                set ties {}
                for {set k 0} {$k * $tie_fanout < [llength $inputs]} {incr k} {
                    set inst [odb::dbInst_create $block $tie ${prefix}_tie$k]
                    set net  [odb::dbNet_create $block ${prefix}_low$k]
                    [$inst findITerm $tie_output] connect $net
                    foreach iterm [lrange $inputs [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
                        $iterm connect $net
                    }
                    $net setDoNotTouch 1
                    lappend ties $inst
                }

                # Rows of the part around its centre, at most five, filled
                # west to east within the cluster's width
                set part_rows {}
                foreach row_y $row_ys {
                    if {$row_y >= round(($y0 + $r * $part_height) * $units) &&
                        $row_y + $site_height <= round(($y0 + ($r + 1) * $part_height) * $units)} {
                        lappend part_rows $row_y
                    }
                }
                set row_count [expr {min(5, max(1, [llength $part_rows]))}]
                set first [expr {max(0, ([llength $part_rows] - $row_count) / 2)}]
                set cluster_rows [lrange $part_rows $first [expr {$first + $row_count - 1}]]
                set total 0
                foreach inst [concat $cells $ties] {
                    incr total [[$inst getMaster] getWidth]
                }
                set cluster_width [expr {max($min_width, (($total / $row_count + $site_width - 1) / $site_width + 2) * $site_width)}]

                set index 0
                set x {}
                foreach inst [concat $cells $ties] {
                    set width [[$inst getMaster] getWidth]
                    lassign [dict get $rows [lindex $cluster_rows $index]] row_x orient
                    if {$x eq {}} {
                        set left [expr {$row_x + (($centre_x - $cluster_width / 2 - $row_x) / $site_width) * $site_width}]
                        set x $left
                    }
                    if {$x + $width > $left + $cluster_width && $index < [llength $cluster_rows] - 1} {
                        incr index
                        lassign [dict get $rows [lindex $cluster_rows $index]] row_x orient
                        set x $left
                    }
                    $inst setOrient $orient
                    $inst setLocation $x [lindex $cluster_rows $index]
                    $inst setPlacementStatus $status
                    foreach fence $fences {
                        lassign $fence group fence_x0 fence_y0 fence_x1 fence_y1
                        if {$x >= $fence_x0 && $x < $fence_x1 &&
                            [lindex $cluster_rows $index] >= $fence_y0 && [lindex $cluster_rows $index] < $fence_y1} {
                            $group addInst $inst
                        }
                    }
                    incr x $width
                    if {![string match *dfrbp* [[$inst getMaster] getName]]} {
                        $inst setDoNotTouch 1
                    }
                }
                incr modules
            }
        }
    }
    puts "spares: $modules modules placed"
}

# The legalizer moves the spares alone, into free sites near their places,
# with every other cell locked where the placement left it.
proc settle_spares {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# The regions of a plan whose names match, or do not match, a list
proc spare_regions_of {regions names {keep 1}} {
    set chosen {}
    foreach {region x0 y0 x1 y1 columns rows} $regions {
        if {([lsearch -exact $names $region] >= 0) == $keep} {
            lappend chosen $region $x0 $y0 $x1 $y1 $columns $rows
        }
    }
    return $chosen
}
