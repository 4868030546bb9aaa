# ============================================================================
# parasitics.tcl : routed parasitics from the open extractor
# ============================================================================

# The routed DEF goes to the open extractor with the kit's rules, as in
# sign-off. Each corner reads its own copy of the SPEF, whose capacitance
# unit carries that corner's scale.
proc extract_routes {name} {
    set ::env(EXTRACT_DEF)  $::layout_dir/$name.def
    set ::env(EXTRACT_SPEF) $::layout_dir/$name.spef
    write_def $::env(EXTRACT_DEF)
    exec {*}$::env(EXTRACTOR) -exit -no_init -log $::layout_dir/$name.extract.log \
        $::level_dir/extract.tcl < /dev/null >& /dev/null

    set source [open $::env(EXTRACT_SPEF)]
    set text [read $source]
    close $source
    foreach {corner scale} $::wire_cap_scales {
        set spef $::layout_dir/$name.$corner.spef
        set sink [open $spef w]
        puts -nonewline $sink [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $sink
        read_spef -corner $corner $spef
    }
}
