# ============================================================================
# shift_revb.sdc : luma_mc revision B, shift mode, both clocks at 10 ns
# ============================================================================

set sdc_mode     shift
set sdc_revision revb
source [file join [file dirname [file normalize [info script]]] common.sdc]
