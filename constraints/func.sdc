# ============================================================================
# func.sdc : luma_mc functional mode, clk at 842 ps
# ============================================================================

set sdc_mode     func
set sdc_revision base
source [file join [file dirname [file normalize [info script]]] common.sdc]
