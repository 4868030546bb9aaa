# ============================================================================
# supplies.tcl : supply connections of every instance
# ============================================================================

# The macros' array supply shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

# ----------------------------------------------------------------------------
# Macro supply pins
# ----------------------------------------------------------------------------

# Runs of a macro's supply pin pairs on one layer, as {offset count} from the
# macro's origin to the power pin's centre. A pair is a power pin with a
# ground pin at the given distance, and a run steps by the given pitch. Where
# the pins stand upright in the macro they run east to west once it is
# turned, so these offsets count up from the turned macro's south edge.
proc supply_pin_runs {master_name layer pair_distance pitch} {
    set master [[ord::get_db] findMaster $master_name]
    set units  [[ord::get_db_tech] getDbUnitsPerMicron]
    set power  {}
    set ground {}
    set width  {}
    foreach mterm [$master getMTerms] {
        switch -- [$mterm getSigType] {
            POWER  { set side power }
            GROUND { set side ground }
            default { continue }
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                lappend $side [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend width [expr {([$box xMax] - [$box xMin]) / double($units)}]
            }
        }
    }
    set power  [lsort -integer -unique $power]
    set ground [lsort -integer -unique $ground]
    set step   [expr {round($pitch * $units)}]
    set apart  [expr {round($pair_distance * $units)}]

    set runs {}
    set start {}
    set last  {}
    set count 0
    foreach centre $power {
        if {[lsearch -integer -exact $ground [expr {$centre + $apart}]] < 0} {
            continue
        }
        if {$last ne {} && $centre < $last + $step} {
            continue
        }
        if {$last ne {} && $centre == $last + $step} {
            incr count
        } else {
            if {$count > 0} {
                lappend runs [list [expr {$start / double($units)}] $count]
            }
            set start $centre
            set count 1
        }
        set last $centre
    }
    if {$count > 0} {
        lappend runs [list [expr {$start / double($units)}] $count]
    }
    return [list [lindex [lsort -real -unique $width] end] $runs]
}
