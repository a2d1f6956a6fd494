# ============================================================================
# spare_break.tcl : a bad input for the spare rules of check_floorplan
# ============================================================================
# From a copy of a database with spare groups: removes every cell of group
# spare_g00 and its tie net, clears dont_touch on the tie net of
# spare_g01, and moves one input of spare_g02_nand20 onto the tie net of
# spare_g03. check_floorplan must then fail 'spare_groups' (one group
# short) and 'spare_ties' (a tie net without dont_touch, an input off its
# group's tie).
#   SOURCE_ODB=build/luma_mc/place/3_3_place.odb BAD_ODB=/tmp/bad.odb \
#     openroad -exit -no_init tests/floorplan/spare_break.tcl
#   INPUT=/tmp/bad.odb openroad -exit -no_init scripts/check_floorplan.tcl

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

proc must {object what} {
    if {$object eq "NULL" || $object eq ""} {
        error "spare_break: $what not found"
    }
    return $object
}

# odb refuses to change dont_touch objects: the flags are cleared first
# and set again where the bad input keeps them.
[must [$block findNet spare_g00_tie_lo] "net spare_g00_tie_lo"] setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_g00_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "spare_break: no cells of spare_g00"
}
odb::dbNet_destroy [$block findNet spare_g00_tie_lo]

[must [$block findNet spare_g01_tie_lo] "net spare_g01_tie_lo"] setDoNotTouch 0

set gate [must [$block findInst spare_g02_nand20] "instance spare_g02_nand20"]
set from [must [$block findNet spare_g02_tie_lo] "net spare_g02_tie_lo"]
set to   [must [$block findNet spare_g03_tie_lo] "net spare_g03_tie_lo"]
foreach object [list $gate $from $to] {
    $object setDoNotTouch 0
}
set pin  [must [$gate findITerm A] "pin spare_g02_nand20/A"]
$pin disconnect
$pin connect $to
foreach object [list $gate $from $to] {
    $object setDoNotTouch 1
}

puts "spare_break: removed $removed cells of spare_g00, cleared dont_touch on spare_g01_tie_lo, moved spare_g02_nand20/A to spare_g03_tie_lo"
write_db $::env(BAD_ODB)
