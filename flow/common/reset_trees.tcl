# ============================================================================
# reset_trees.tcl : planned buffer trees on the reset nets
# ============================================================================

# Sinks split across their wider spread until each group fits under one
# buffer. Each cut leaves whole groups on its first side, so that all groups
# but one are full.
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set groups [expr {([llength $sorted] + $size - 1) / $size}]
    set cut    [expr {($groups + 1) / 2 * $size}]
    return [concat [split_sinks [lrange $sorted 0 $cut-1] $size] \
                   [split_sinks [lrange $sorted $cut end] $size]]
}

# Nets that drive more reset pins than two levels of buffers take. The tie
# nets of flops without a reset are left out, since each of their pins gets
# a tie cell of its own.
proc reset_nets {size} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set resets 0
        set tied 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                incr resets
            }
            if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$resets > $size * $size && !$tied} {
            lappend nets $net
        }
    }
    return $nets
}

# The reset nets are kept from the timed placement's own buffering, so that
# their trees are planned on that placement rather than on its buffers.
proc hold_reset_nets {size} {
    set nets [reset_nets $size]
    foreach net $nets {
        set_dont_touch [get_nets [$net getName]]
    }
    return $nets
}

# Each reset net is given a tree from its driver: the sinks are grouped by
# place, a buffer is put at the centre of each group, and the buffers are
# grouped again until the driver's own load fits. Each level takes the next
# buffer of the list, the last one serving every level above. A tree built
# so has log8 levels of one buffer each, where repair alone strung up to
# forty buffers in a chain. The tree's buffers are kept from repair, which
# may still add repeaters on its nets.
proc plan_reset_trees {nets buffers size} {
    set units [[ord::get_db_block] getDefUnits]
    foreach net $nets {
        set name [$net getName]
        unset_dont_touch [get_nets $name]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [$iterm getBBox]
            lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
        }
        set count [llength $sinks]
        set level 0
        set tree {}
        while {[llength $sinks] > $size} {
            incr level
            set buffer [lindex $buffers [expr {min($level, [llength $buffers]) - 1}]]
            set next {}
            foreach group [split_sinks $sinks $size] {
                set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
                set inst [insert_buffer -load_pins [lmap sink $group {lindex $sink 0}] \
                    -buffer_cell $buffer -location [list $x $y] \
                    -buffer_name reset_tree -net_name reset_tree]
                lappend tree $inst
                lappend next [list "[get_full_name $inst]/A" $x $y]
            }
            set sinks $next
        }
        foreach inst $tree {
            set_dont_touch $inst
        }
        puts "reset tree: $name, $count sinks, $level levels, [llength $tree] buffers"
    }
}
