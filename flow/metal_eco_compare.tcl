# ============================================================================
# metal_eco_compare.tcl : metal-only change, step 4 - what it changed
# ============================================================================
# Compares the change's final database with the revision's final database
# (two databases in one session) and writes the change's report:
# - the changed nets, with the layers that each one's new wire uses;
# - every net's wiring (routed wire decoded opcode by opcode, and special
#   wires box by box) in both databases: a net other than the changed
#   ones whose wiring differs is listed, and fails the step;
# - every cell (master, place, orientation, status; fill and taps too):
#   one that differs fails the step;
# - the routing session's figures (metal_eco_route.tcl).
# This comparison is the project's own measure of what the change kept;
# the sign-off command's frozen check judges it.
#
# Environment:
#   METAL_ECO_START  the revision's final database
#   METAL_ECO_DIR    folder of the change's final views (6_final.odb)
#   METAL_ECO_WORK   folder of the change's working files: reads
#                    changed_nets.txt, route.txt and held.txt; writes
#                    report.txt

source flow/common.tcl
source flow/metal_eco_wires.tcl

foreach name {METAL_ECO_START METAL_ECO_DIR METAL_ECO_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        metal_eco::fail "$name is not set"
    }
}
set start_odb $::env(METAL_ECO_START)
set eco_odb   $::env(METAL_ECO_DIR)/6_final.odb
set work_dir  $::env(METAL_ECO_WORK)
require_file $start_odb
require_file $eco_odb
require_file $work_dir/route.txt
require_file $work_dir/held.txt
set changed_names [metal_eco::read_net_list $work_dir/changed_nets.txt]

read_db $start_odb
set start_block [ord::get_db_block]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $eco_odb
set eco_block [[$eco_db getChip] getBlock]

set report {}
proc say {line} {
    global report
    lappend report $line
    puts "metal_eco: $line"
}
set failures 0

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

say "start $start_odb"
say "eco $eco_odb"
say ""
say "changed nets [llength $changed_names]"
foreach name $changed_names {
    set net [$eco_block findNet $name]
    if {$net eq "NULL"} {
        say "  $name removed"
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        say [format "  %-40s no wire (%d terminals)" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
        continue
    }
    set lines  [metal_eco::wire_lines $wire]
    set layers [metal_eco::wire_layers $eco_block $lines]
    set length {}
    dict for {layer dbu} [metal_eco::wire_lengths $eco_block $lines] {
        lappend length [format "%s %.3f" $layer [expr {$dbu / double([$eco_block getDbUnitsPerMicron])}]]
    }
    say [format "  %-30s layers %s; um by layer: %s" $name $layers [join $length ", "]]
}

# ----------------------------------------------------------------------------
# Wiring of every net
# ----------------------------------------------------------------------------

set started [clock milliseconds]
set names {}
foreach net [$start_block getNets] {
    dict set names [$net getName] 1
}
foreach net [$eco_block getNets] {
    dict set names [$net getName] 1
}
set compared  0
set same      0
set expected  0
set unexpected {}
foreach name [dict keys $names] {
    set before [$start_block findNet $name]
    set after  [$eco_block findNet $name]
    set text_before [expr {$before eq "NULL" ? "absent" : [metal_eco::net_wiring $before]}]
    set text_after  [expr {$after  eq "NULL" ? "absent" : [metal_eco::net_wiring $after]}]
    incr compared
    if {$text_before eq $text_after} {
        incr same
    } elseif {$name in $changed_names} {
        incr expected
    } else {
        lappend unexpected $name
    }
}
say ""
say [format "nets compared %d (in %.1f s): same wiring %d, changed nets with new wiring %d, other nets with other wiring %d" \
    $compared [expr {([clock milliseconds] - $started) / 1000.0}] $same $expected [llength $unexpected]]
foreach name $unexpected {
    say "  differs: $name"
}
if {[llength $unexpected]} {
    incr failures
}
say "nets with other wiring [expr {$expected + [llength $unexpected]}] (changed nets [llength $changed_names])"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set cell_changes [metal_eco::cell_differences [metal_eco::cell_places $start_block] [metal_eco::cell_places $eco_block]]
say ""
say "cells [llength [$eco_block getInsts]], differing [llength $cell_changes] (fill and taps included)"
foreach line $cell_changes {
    say "  $line"
}
if {[llength $cell_changes]} {
    incr failures
}

# The held wiring against the patched wiring (metal_eco_held.py)
set channel [open $work_dir/held.txt]
set held_result [lindex [split [string trim [read $channel]] \n] end]
close $channel
say ""
say "held wiring against patched wiring (metal_eco_held.py): $held_result"
if {$held_result ne "differences 0"} {
    incr failures
}

# The routing session's own figures
set channel [open $work_dir/route.txt]
say ""
say "routing session:"
foreach line [split [string trim [read $channel]] \n] {
    say "  $line"
}
close $channel

# The router's checker on the spliced wiring (metal_eco_splice.tcl), and
# the places that earlier attempts blocked
require_file $work_dir/check.txt
set channel [open $work_dir/check.txt]
say ""
say "checker on the spliced wiring, last attempt:"
foreach line [split [string trim [read $channel]] \n] {
    say "  $line"
}
close $channel
set avoided {}
if {[file exists $work_dir/avoid.txt]} {
    set channel [open $work_dir/avoid.txt]
    set avoided [split [string trim [read $channel]] \n]
    close $channel
}
say "places blocked for the last attempt after earlier checks: [llength $avoided]"
foreach line $avoided {
    say "  $line"
}
if {![file exists $work_dir/clean]} {
    say "FAIL: markers on changed nets remain after the last attempt"
    incr failures
}

say ""
say [expr {$failures ? "result: FAIL ($failures checks)" : "result: pass"}]
set channel [open $work_dir/report.txt w]
puts $channel "# Metal-only change: changed nets and what it kept (metal_eco_compare.tcl)"
foreach line $report {
    puts $channel $line
}
close $channel
if {$failures} {
    metal_eco::fail "$failures checks failed ($work_dir/report.txt)"
}
