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
# The router's own checker (drt::check_drc) then runs on the spliced
# database over the box of the new wiring with 5 um around it. The routing
# session sees the held wiring as special wires, and on eco1 (r15) it
# reported no marker where sign-off's routing check, on the spliced
# database, found three corner-spacing markers between new and held wires;
# the same checker on r15's spliced database over such a box found all
# three in 15 s. A marker that names a changed net, within the wiring's box
# and 1 um around it (markers at the checked box's edge come from shapes
# that the box cuts), is written to check.txt and added to avoid.txt, from
# which the next routing attempt blocks its place (metal_eco_route.tcl);
# with none, the file 'clean' is written. Over the whole die the checker
# stopped on a memory allocation at 15.7 GB with 3 threads; sign-off's
# routing and drc checks judge the whole layout.
#
# Environment:
#   METAL_ECO_WORK   folder of the change's working files: reads
#                    patched.odb, changed_nets.txt and wires.txt; writes
#                    splice.txt, check.txt and check.rpt, appends to
#                    avoid.txt, and writes clean when no marker names a
#                    changed net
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

# ----------------------------------------------------------------------------
# The router's checker on the new wiring
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set x0 {}
dict for {name lines} $wires {
    foreach shape [metal_eco::wire_shapes $block $lines] {
        if {[lindex $shape 0] eq "rect"} {
            lassign [lrange $shape 2 5] sx0 sy0 sx1 sy1
        } else {
            lassign [lrange $shape 2 3] sx0 sy0
            set sx1 $sx0
            set sy1 $sy0
        }
        if {$x0 eq ""} {
            lassign [list $sx0 $sy0 $sx1 $sy1] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, $sx0)}]
            set y0 [expr {min($y0, $sy0)}]
            set x1 [expr {max($x1, $sx1)}]
            set y1 [expr {max($y1, $sy1)}]
        }
    }
}

set check_file $work_dir/check.txt
set channel [open $check_file w]
if {$x0 eq ""} {
    puts $channel "markers_on_changed_nets 0"
    puts $channel "checked none: no new wire"
    close $channel
    close [open $work_dir/clean w]
    puts "metal_eco: no new wire to check"
} else {

    set margin [expr {round(5.0 * $dbu)}]
    set judged [expr {round(1.0 * $dbu)}]
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set started [clock milliseconds]
    drt::check_drc -box $box -output_file $work_dir/check.rpt -marker_name metal_eco_check
    set category [$block findMarkerCategory metal_eco_check]
    if {$category eq "NULL"} {
        metal_eco::fail "the router's checker left no marker category"
    }
    set all [$category getMarkerCount]
    puts [format "metal_eco: checker over %.1f x %.1f um in %.1f s: %d markers" \
        [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}] \
        [expr {([clock milliseconds] - $started) / 1000.0}] $all]

    # The report: 'violation type: RULE', then 'srcs: net:A net:B ...', then
    # 'bbox = (X0, Y0) - (X1, Y1) on Layer L'. Every entry is read.
    require_file $work_dir/check.rpt
    set rule   {}
    set srcs   {}
    set found  {}
    set read   0
    set report [open $work_dir/check.rpt]
    foreach line [split [read $report] \n] {
        set line [string trim $line]
        if {[regexp {^violation type: (.*)$} $line -> rule]} {
            set srcs {}
        } elseif {[regexp {^srcs: (.*)$} $line -> text]} {
            set srcs {}
            foreach word [split $text] {
                if {[string match net:* $word]} {
                    lappend srcs [string range $word 4 end]
                }
            }
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> mx0 my0 mx1 my1 layer]} {
            incr read
            set names {}
            foreach src $srcs {
                # Net names in the report carry the database's escapes.
                set name [string map {\\ {}} $src]
                if {$name in $changed_names || $src in $changed_names} {
                    lappend names $src
                }
            }
            set inside [expr {$mx1 * $dbu >= $x0 - $judged && $mx0 * $dbu <= $x1 + $judged \
                           && $my1 * $dbu >= $y0 - $judged && $my0 * $dbu <= $y1 + $judged}]
            if {[llength $names] && $inside} {
                lappend found [list $layer $mx0 $my0 $mx1 $my1 $rule $srcs]
            }
        } elseif {$line ne ""} {
            metal_eco::fail "unread line in $work_dir/check.rpt: $line"
        }
    }
    close $report
    if {$read != $all} {
        metal_eco::fail "the checker counts $all markers, its report $read"
    }

    puts $channel "markers_in_box $all"
    puts $channel "markers_on_changed_nets [llength $found]"
    foreach marker $found {
        puts $channel "marker [join $marker { }]"
    }
    close $channel
    if {[llength $found]} {
        set avoid [open $work_dir/avoid.txt a]
        foreach marker $found {
            puts $avoid [join [lrange $marker 0 4] { }]
        }
        close $avoid
        puts "metal_eco: [llength $found] markers name a changed net ($check_file); their places go to avoid.txt"
    } else {
        close [open $work_dir/clean w]
        puts "metal_eco: no marker names a changed net"
    }
}
