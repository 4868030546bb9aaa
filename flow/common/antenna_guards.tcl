# ============================================================================
# antenna_guards.tcl : diodes at the partitions' pins
# ============================================================================

# The partition's abstract states no antenna areas, so the router cannot see
# a gate inside it at the end of a top wire, nor a driver inside it that
# protects a top gate. A diode is put beside each input pin of every
# partition, just outside its edge, and beside each top gate that a
# partition output drives.
proc guard_partition_pins {partition_master diode_master} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set diode  [$db findMaster $diode_master]
    set units  [$block getDbUnitsPerMicron]
    set reach  [expr {round(8.0 * $units)}]
    set count  0

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

            if {[$iterm isInputSignal]} {
                # Beside the pin, outside the partition on its nearer edge
                lassign [$iterm getAvgXY] found x y
                if {!$found} continue
                if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
                    set y [expr {[$box yMax] + $reach}]
                } else {
                    set y [expr {[$box yMin] - $reach}]
                }
                set targets [list [list $x $y]]
            } else {
                set targets {}
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [$load getInst] eq $inst} continue
                    if {[[[$load getInst] getMaster] getName] eq $partition_master} continue
                    lassign [[$load getInst] getLocation] x y
                    lappend targets [list $x $y]
                }
            }

            foreach target $targets {
                set guard [odb::dbInst_create $block $diode "antenna_guard_$count"]
                [$guard findITerm A] connect $net
                $guard setLocation {*}$target
                $guard setPlacementStatus PLACED
                incr count
            }
        }
    }
    puts "antenna: $count diodes at the pins of $partition_master"

    global_connect
    legalize
    check_placement
}
