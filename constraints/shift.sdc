# ============================================================================
# shift.sdc : luma_mc scan shift mode, both clocks at 10 ns
# ============================================================================

set sdc_mode     shift
set sdc_revision base
source [file join [file dirname [file normalize [info script]]] common.sdc]
