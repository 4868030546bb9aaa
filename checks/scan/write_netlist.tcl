# ============================================================================
# write_netlist.tcl : scan-stitched netlist from a placed DEF
# ============================================================================

foreach view [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $view
}
read_def $::env(DEF)

write_verilog $::env(NETLIST)
