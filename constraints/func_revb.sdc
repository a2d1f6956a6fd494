# ============================================================================
# func_revb.sdc : luma_mc revision B, functional mode, clk at 842 ps
# ============================================================================

set sdc_mode     func
set sdc_revision revb
source [file join [file dirname [file normalize [info script]]] common.sdc]
