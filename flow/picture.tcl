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

save_image -resolution 1.0 $::env(PICTURE)
