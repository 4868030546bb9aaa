# ============================================================================
# open.tcl : kit views, partition views and the saved stage
# ============================================================================

# Run-to-run repeatability needs a fixed thread count.
set_thread_count 8

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}

# Hold is repaired against the fast corner where its views are given. A
# block's timing views are written with one corner's views alone.
if {[info exists ::env(VIEW_LIBS)]} {
    foreach view $::env(VIEW_LIBS) {
        read_liberty $view
    }
} elseif {[info exists ::env(CELL_LIB_FAST)]} {
    define_corners slow fast
    read_liberty -corner slow $::env(CELL_LIB)
    foreach view $::env(MACRO_LIBS) {
        read_liberty -corner slow $view
    }
    read_liberty -corner fast $::env(CELL_LIB_FAST)
    foreach view $::env(MACRO_LIBS_FAST) {
        read_liberty -corner fast $view
    }
} else {
    read_liberty $::env(CELL_LIB)
    foreach view $::env(MACRO_LIBS) {
        read_liberty $view
    }
}

# Clock gates stay where synthesis put them, and the two-output flops would
# need an inverter once swapped for scan.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_*}

# ----------------------------------------------------------------------------
# Saved stage
# ----------------------------------------------------------------------------

set layout_dir $::env(LAYOUT_DIR)

if {[info exists ::env(FROM_STAGE)]} {
    read_db $layout_dir/$::env(FROM_STAGE).odb
}

proc save_stage {name} {
    write_db  $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# The legalizer pulls each member of a group into its region and pushes
# every other cell out, and the repairs put a new buffer into its driver's
# group wherever it stands. Either can move a cell across the die, so each
# cell first joins the group of the region that it stands in, or none.
proc legalize {args} {
    set block [ord::get_db_block]
    set boxes {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$boxes eq {}} {
        detailed_placement {*}$args
        return
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set home "NULL"
        foreach entry $boxes {
            lassign $entry group xmin ymin xmax ymax
            if {$x >= $xmin && $x < $xmax && $y >= $ymin && $y < $ymax} {
                set home $group
                break
            }
        }
        set current [$inst getGroup]
        if {$current eq $home} {
            continue
        }
        if {$current ne "NULL"} {
            $current removeInst $inst
        }
        if {$home ne "NULL"} {
            $home addInst $inst
        }
        incr moved
    }
    puts "legalize: $moved cells took the group of the region where they stand"
    detailed_placement {*}$args
}
