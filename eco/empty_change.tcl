# ============================================================================
# empty_change.tcl : the empty change for the metal-only method
# ============================================================================
# A change script that changes nothing. make metal_eco_empty runs the
# metal-only method with it on the base's final database: no net may be
# routed again, and every net's wiring and every cell must equal the
# start's (design review, review of the plan for release 1.1, finding
# S1).
