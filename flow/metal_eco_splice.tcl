# ============================================================================
# metal_eco_splice.tcl : metal-only change, step 3 - the splice
# ============================================================================
# Builds the changed nets' wires from the routing session's text
# (metal_eco_route.tcl) into the patched database, in which they have none,
# and writes the change's final views: 6_final.odb, 6_final.def and
# 6_final.v, as the flow's final stages write them. Every other net keeps
# the wire that it had in the revision's final database.
#
# Fill: the flow's fill is fill cells (no metal fill), placed before the
# base's final views; a metal-only change adds, moves and removes none,
# and the router kept the new wires clear of their shapes, as of every
# other cell's. No fill changes.
#
# The router's own checker (drt::check_drc) is not run on the spliced
# database: over the whole die of the block (a copy of the routed database
# route/5_2_route.odb of the first release 1.1 flow run, 68,000 nets), it
# stopped on a memory allocation at 15.7 GB with 3 threads; its -box option
# reported none of five known markers for boxes that held them on the
# test design. The new wires' check is the routing session's (no marker
# against the held wiring, metal_eco_route.tcl); sign-off's routing and
# drc checks judge the whole layout.
#
# Environment:
#   METAL_ECO_WORK   folder of the change's working files: reads
#                    patched.odb, changed_nets.txt and wires.txt; writes
#                    splice.txt
#   METAL_ECO_DIR    folder of the final views

source flow/common.tcl
source flow/views.tcl
source flow/metal_eco_wires.tcl

foreach name {METAL_ECO_WORK METAL_ECO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        metal_eco::fail "$name is not set"
    }
}
set work_dir $::env(METAL_ECO_WORK)
set eco_dir  $::env(METAL_ECO_DIR)
require_file $work_dir/patched.odb
set changed_names [metal_eco::read_net_list $work_dir/changed_nets.txt]
lassign [metal_eco::read_wires $work_dir/wires.txt] wires via_defs

# Liberty for the netlist's cell list (physical_only_masters)
read_timing_libraries
read_db $work_dir/patched.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# The routing session routed exactly the changed nets that exist.
set expected {}
foreach name $changed_names {
    if {[$block findNet $name] ne "NULL"} {
        lappend expected $name
    }
}
if {[lsort $expected] ne [lsort [dict keys $wires]]} {
    metal_eco::fail "wires.txt holds nets [lsort [dict keys $wires]], the changed nets are [lsort $expected]"
}

set built 0
dict for {name lines} $wires {
    set net [$block findNet $name]
    if {![llength $lines]} {
        # A net of one terminal has no wire.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            metal_eco::fail "changed net $name has no wire in wires.txt"
        }
        continue
    }
    metal_eco::build_wire $net $lines $via_defs
    # The built wire reads back as the routing session wrote it.
    if {[metal_eco::wire_lines [$net getWire]] ne $lines} {
        metal_eco::fail "the wire built for $name differs from its text"
    }
    incr built
}
puts "metal_eco: $built wires spliced into [dict size $wires] changed nets"

if {![design_is_routed]} {
    metal_eco::fail "nets are left unrouted after the splice"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

file mkdir $eco_dir
write_final_views $eco_dir

set channel [open $work_dir/splice.txt w]
puts $channel "wires_spliced $built"
puts $channel "final $eco_dir/6_final.odb"
close $channel
