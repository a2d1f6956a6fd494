# ============================================================================
# metal_eco_bad_cell.tcl : a bad input for the metal-only comparison
# ============================================================================
# Writes a copy of a metal-only change's final database with one spare cell
# moved one site to the east, so that make metal-eco-negative can see
# flow/metal_eco_compare.tcl fail on a moved cell. The cell is the first
# spare cell by name whose master has a site; its name and both places
# are written to BAD_CELL_NOTE.
#
# Environment:
#   BAD_CELL_INPUT   the change's final database
#   BAD_CELL_OUTPUT  the copy with one cell moved
#   BAD_CELL_NOTE    a text file: cell, master, place before and after

source flow/common.tcl

foreach name {BAD_CELL_INPUT BAD_CELL_OUTPUT BAD_CELL_NOTE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "metal_eco_bad_cell: $name is not set"
    }
}
require_file $::env(BAD_CELL_INPUT)
read_db $::env(BAD_CELL_INPUT)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]] && [[$inst getMaster] getSite] ne "NULL"} {
        lappend spares [$inst getName]
    }
}
if {![llength $spares]} {
    error "metal_eco_bad_cell: the database has no spare cell"
}
set name [lindex [lsort -dictionary $spares] 0]
set inst [$block findInst $name]
set width [[[$inst getMaster] getSite] getWidth]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $width}] $y
$inst setPlacementStatus $status

set channel [open $::env(BAD_CELL_NOTE) w]
puts $channel "$name [[$inst getMaster] getName] moved from ($x, $y) to ([expr {$x + $width}], $y) dbu"
close $channel
write_db $::env(BAD_CELL_OUTPUT)
puts "metal_eco_bad_cell: $name moved one site ($width dbu) east, saved $::env(BAD_CELL_OUTPUT)"
