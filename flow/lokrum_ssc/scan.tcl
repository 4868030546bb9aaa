# ============================================================================
# scan.tcl : lokrum_ssc scan flop swap and chain stitching
# ============================================================================

# The caller sets scan_step: swap after the floorplan, stitch after a first
# global placement.
source [file dirname [file normalize [info script]]]/../common/scan.tcl

switch $scan_step {
    swap {
        swap_scan_flops $flop_masters $scan_master $scan_inverter scan_en
    }
    stitch {
        stitch_scan_chains $scan_plan $scan_master $scan_buffer $sync_first_stages $scan_strip
    }
    default {
        error "scan: unknown step $scan_step"
    }
}
