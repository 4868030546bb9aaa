# ============================================================================
# decaps.tcl : decoupling cells guided by the drop map
# ============================================================================

# The power grid's drop map guides where the cells go, so every instance is
# joined to its supplies first. They go in ahead of a detailed route, which
# then keeps its wires clear of their Metal1 (M1.b).
proc insert_decaps {target cells} {
    global level_dir
    source $level_dir/../common/supplies.tcl
    analyze_power_grid -net VDD
    insert_decap -target_cap $target -cells $cells -net VDD
    global_connect
    check_placement
}
