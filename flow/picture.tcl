# ============================================================================
# picture.tcl : PNG of a layout stage from its DEF
# ============================================================================

foreach view $::env(LEFS) {
    read_lef $view
}
read_def $::env(DEF)

# The batch viewer has no display controls, so the supply wiring and pins
# are dropped from the copy in memory to show the cells, except in the
# grid's own picture.
if {![string match *_pdn.def $::env(DEF)]} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# A window {x0 y0 x1 y1} in microns, where one is given, shows a part of the
# die in detail.
if {[info exists ::env(AREA)]} {
    save_image -area $::env(AREA) -width 1600 $::env(PICTURE)
} else {
    save_image -resolution 1.0 $::env(PICTURE)
}
