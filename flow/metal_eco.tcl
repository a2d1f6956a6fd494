# ============================================================================
# metal_eco.tcl : metal-only change, step 1 - the patch
# ============================================================================
# Reads a revision's final database, sources the change script, and writes
# the patched database and its DEF, in which the changed nets have no
# wires. A metal-only change connects spare cells, which are placed and
# whose inputs are tied to their group's tie net, to existing or new nets:
# it takes spare inputs off their tie net, connects them to existing or
# new nets, and moves load pins of existing nets to new nets. No cell is
# added, removed, moved or resized; the step stops if one is.
#
# The changed nets are found, not declared: every net's terminals are
# recorded before the change script and compared after it. A changed net
# is a net whose terminals differ, a new net, or a removed net. Only these
# nets lose their wires here and get new ones (metal_eco_route.tcl); every
# other net keeps its wiring as it is.
#
# Environment:
#   METAL_ECO_START  the revision's final database (input, left as it is)
#   METAL_ECO_WORK   folder of the change's working files
#   CHANGE_TCL       the change script; it may be empty
# Outputs in METAL_ECO_WORK: patched.odb, patched.def, changed_nets.txt,
# patch.txt (the change's record).

source flow/common.tcl
source flow/metal_eco_wires.tcl

foreach name {METAL_ECO_START METAL_ECO_WORK CHANGE_TCL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        metal_eco::fail "$name is not set"
    }
}
set start_odb  $::env(METAL_ECO_START)
set work_dir   $::env(METAL_ECO_WORK)
set change_tcl $::env(CHANGE_TCL)
require_file $start_odb
require_file $change_tcl
file mkdir $work_dir

read_db $start_odb
set block [ord::get_db_block]

set terminals_before [metal_eco::net_terminals $block]
set cells_before     [metal_eco::cell_places $block]
set special_before   {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        lappend special_before [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

puts "metal_eco: change script $change_tcl"
set started [clock milliseconds]
source $change_tcl
puts "metal_eco: change script done in [expr {([clock milliseconds] - $started) / 1000.0}] s"

set terminals_after [metal_eco::net_terminals $block]
set cells_after     [metal_eco::cell_places $block]

# No cell is added, removed, moved, turned or resized.
set cell_changes [metal_eco::cell_differences $cells_before $cells_after]
if {[llength $cell_changes]} {
    foreach line $cell_changes {
        puts "metal_eco: cell $line"
    }
    metal_eco::fail "the change script altered [llength $cell_changes] cells; a metal-only change keeps every cell"
}

set changed [metal_eco::changed_nets $terminals_before $terminals_after]

# A changed net is a signal net: supply and special nets are not routed
# by this method.
foreach entry $changed {
    lassign $entry name kind
    if {$name in $special_before} {
        metal_eco::fail "the change script altered special net $name"
    }
    if {$kind ne "removed"} {
        set net [$block findNet $name]
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            metal_eco::fail "changed net $name is a supply or special net"
        }
    }
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set destroyed 0
foreach entry $changed {
    lassign $entry name kind
    if {$kind eq "removed"} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}

# Record: one line a changed net, with its kind and its terminals after
# the change (before it, for a removed net)
set channel [open $work_dir/changed_nets.txt w]
puts $channel "# Nets whose terminals the change script altered (metal_eco.tcl):"
puts $channel "# name, kind (pins, new or removed), terminals after the change"
foreach entry $changed {
    lassign $entry name kind
    set terms [expr {$kind eq "removed" ? [dict get $terminals_before $name] : [dict get $terminals_after $name]}]
    puts $channel [list $name $kind $terms]
}
close $channel

set channel [open $work_dir/patch.txt w]
puts $channel "start $start_odb"
puts $channel "change_script $change_tcl"
puts $channel "cells [dict size $cells_after], none altered"
puts $channel "nets_changed [llength $changed]"
puts $channel "wires_destroyed $destroyed"
foreach entry $changed {
    lassign $entry name kind
    if {$kind eq "pins"} {
        set before [dict get $terminals_before $name]
        set after  [dict get $terminals_after $name]
        set gone  {}
        set added {}
        foreach term $before {
            if {$term ni $after} {
                lappend gone $term
            }
        }
        foreach term $after {
            if {$term ni $before} {
                lappend added $term
            }
        }
        puts $channel [list net $name pins_removed $gone pins_added $added]
    } else {
        puts $channel [list net $name $kind]
    }
}
close $channel

puts "metal_eco: [llength $changed] changed nets, $destroyed wires destroyed ($work_dir/changed_nets.txt)"

# ----------------------------------------------------------------------------
# Patched database and its DEF
# ----------------------------------------------------------------------------

write_db  $work_dir/patched.odb
write_def $work_dir/patched.def
puts "metal_eco: saved $work_dir/patched.odb and $work_dir/patched.def"
