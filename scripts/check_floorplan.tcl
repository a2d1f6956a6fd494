# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan plan
# ============================================================================
# INPUT is a placed or routed database. One line a check, PASS or FAIL with
# its figure; the exit status is 1 when any check fails. A missing input or
# a flow setting that can't be read stops the script with an error.

if {![info exists ::env(INPUT)] || ![file isfile $::env(INPUT)]} {
    error "check_floorplan: INPUT names no database ([expr {[info exists ::env(INPUT)] ? $::env(INPUT) : {unset}}])"
}
read_db $::env(INPUT)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0

proc report {name passed figure} {
    if {!$passed} {
        incr ::failures
    }
    puts [format "%-4s  %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A number set by "set NAME VALUE" in a flow script
proc flow_setting {script name} {
    set channel [open $script]
    set text [read $channel]
    close $channel
    if {![regexp -line "^\\s*set\\s+$name\\s+(\\S+)\\s*$" $text -> value] || ![string is double -strict $value]} {
        error "check_floorplan: no numeric setting $name in $script"
    }
    return $value
}

proc shorten {items} {
    if {![llength $items]} {
        return none
    }
    if {[llength $items] > 4} {
        return "[join [lrange $items 0 3] {, }], ... ([llength $items])"
    }
    return [join $items {, }]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set utilization_target [flow_setting flow/floorplan.tcl utilization]
set slot_setting       [flow_setting flow/floorplan.tcl slot]
set halo_floorplan     [flow_setting flow/floorplan.tcl halo]
set halo_rows          [flow_setting flow/pdn.tcl halo]

report utilization_goal [expr {abs($utilization_target - 0.52) < 1e-6}] \
    "floorplan sizes the die for $utilization_target routed (plan 0.52)"
report slot_setting [expr {$slot_setting >= 16.0}] "floorplan slot $slot_setting um (at least 16)"
report halo_setting [expr {$halo_floorplan == $halo_rows && $halo_rows > 0.0}] \
    "floorplan halo $halo_floorplan um, tap and row halo $halo_rows um"
set halo [expr {round($halo_rows * $dbu)}]

# ----------------------------------------------------------------------------
# Die and utilization
# ----------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
report die_aspect [expr {abs($aspect / 2.0 - 1.0) <= 0.03}] \
    [format "%s x %s um, %.3f:1 west-east (2:1 within 3%%)" [um [$die dx]] [um [$die dy]] $aspect]

# Utilization as utilization.tcl reports it. After placement the clock
# tree, hold buffers and repair only add cells, so the placed figure must
# not pass 52%. The floorplan plans 20 to 40% growth for everything after
# synthesis; below the lower bound even 40% more placed standard cell area
# leaves the routed design short of 52%.
set growth_limit 1.40
if {[catch {exec [info nameofexecutable] -exit -no_init scripts/utilization.tcl 2>@1} output]
        || ![regexp -line {^utilization_pct\s+([0-9.]+)} $output -> utilization]
        || ![regexp -line {^core_area_um2\s+([0-9.]+)} $output -> core_area]
        || ![regexp -line {^tap_area_um2\s+([0-9.]+)} $output -> tap_area]
        || ![regexp -line {^macro_area_um2\s+([0-9.]+)} $output -> macro_area]} {
    report utilization 0 "utilization.tcl gave no figures: [lindex [split [string trim $output] \n] end]"
} else {
    set fixed [expr {100.0 * ($macro_area + $tap_area) / $core_area}]
    set low   [expr {$fixed + (52.0 - $fixed) / $growth_limit}]
    set high  52.0
    set needed [expr {(52.0 - $fixed) / ($utilization - $fixed)}]
    # A routed database (any signal net with wires) is held to the
    # specification's 52% itself, to the whole percent: from 51.5 up to
    # but not including 52.5%.
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        report utilization [expr {$utilization >= 51.5 && $utilization < 52.5}] \
            [format "%.2f%% routed (52%% to the whole percent: 51.50 .. 52.49%%)" $utilization]
    } else {
        report utilization [expr {$utilization >= $low && $utilization <= $high}] \
            [format "%.2f%% placed (band %.2f .. %.2f%%), 52%% routed needs %.2fx standard cell area" \
                $utilization $low $high $needed]
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}

proc macro {pattern} {
    set found [lsearch -all -inline -glob [dict keys $::macros] $pattern]
    if {[llength $found] != 1} {
        error "check_floorplan: [llength $found] macros match $pattern"
    }
    return [dict get $::macros [lindex $found 0]]
}

set outside  {}
set off_grid {}
set overlap  {}
set site     [[lindex [$block getRows] 0] getSite]
foreach {name inst} $macros {
    set box [corners [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {![$inst isPlaced] || $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend outside $name
    }
    if {($x0 - [$core xMin]) % [$site getWidth] || ($y0 - [$core yMin]) % [$site getHeight]} {
        lappend off_grid $name
    }
    foreach {other_name other} $macros {
        if {$other_name > $name && [overlaps $box [corners [$other getBBox]]]} {
            lappend overlap "$name/$other_name"
        }
    }
}
set count [dict size $macros]
report macro_core [expr {$count == 16 && ![llength $outside]}] "$count macros, outside the core: [shorten $outside]"
report macro_grid [expr {![llength $off_grid]}] \
    "site [um [$site getWidth]] x [um [$site getHeight]] um, off the grid: [shorten $off_grid]"
report macro_overlap [expr {![llength $overlap]}] "overlapping pairs: [shorten $overlap]"

# Keep-out: no standard cell within the halo around a macro
set keepouts {}
foreach {name inst} $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [corners [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
report macro_keepout [expr {![llength $intruders]}] \
    "[um $halo] um halo, standard cells inside: [shorten $intruders]"

# Rows: list 0 north, list 1 south. Facing pairs: west memory, east memory.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set wrong_row {}
foreach list {0 1} {
    foreach pattern [list *u_tile_l${list}_* *u_side_l${list}_*] {
        foreach name [lsearch -all -inline -glob [dict keys $macros] $pattern] {
            set box [[dict get $macros $name] getBBox]
            if {($list == 0 && [$box yMin] < $core_middle) || ($list == 1 && [$box yMax] > $core_middle)} {
                lappend wrong_row $name
            }
        }
    }
}
report macro_rows [expr {![llength $wrong_row]}] "list 0 north, list 1 south, in the wrong row: [shorten $wrong_row]"

# Mean x of a macro's signal pins, in its own placed box
proc pin_centre {inst} {
    set sum 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
            incr pins
        }
    }
    return [expr {$sum / double($pins)}]
}

set pair_patterns {
    {u_tile_l%d_b0_p u_tile_l%d_b1_p}
    {u_tile_l%d_b0_q u_tile_l%d_b1_q}
    {u_side_l%d_p    u_side_l%d_q}
}
set slots       {}
set slot_faults {}
set orient_faults {}
foreach list {0 1} {
    if {$list == 0} {
        set orientations {MY R0}
    } else {
        set orientations {R180 MX}
    }
    foreach pair $pair_patterns {
        set west [macro "*[format [lindex $pair 0] $list]*"]
        set east [macro "*[format [lindex $pair 1] $list]*"]
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set gap [expr {[$east_box xMin] - [$west_box xMax]}]
        lappend slots [um $gap]
        if {$gap < 16 * $dbu || [$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
            lappend slot_faults "[$west getName]/[$east getName]"
        }
        foreach inst [list $west $east] orientation $orientations side {east west} {
            set box [$inst getBBox]
            set centre [pin_centre $inst]
            set pins_east [expr {$centre > ([$box xMin] + [$box xMax]) / 2.0}]
            if {[$inst getOrient] ne $orientation || $pins_east != ($side eq "east")} {
                lappend orient_faults "[$inst getName] [$inst getOrient]"
            }
        }
    }
}
report macro_slots [expr {![llength $slot_faults]}] \
    "slots [join $slots { }] um (at least 16), pairs not facing: [shorten $slot_faults]"
report macro_orientation [expr {![llength $orient_faults]}] \
    "west MY (north) or R180 (south), pins toward the slot, faults: [shorten $orient_faults]"

# First-reference buffers and residual FIFO east of the memory field
set field_east 0
foreach name [lsearch -all -inline -regexp [dict keys $macros] {u_(tile|side)_l}] {
    set field_east [expr {max($field_east, [[[dict get $macros $name] getBBox] xMax])}]
}
set misplaced {}
set datapath_macros [lsearch -all -inline -regexp [dict keys $macros] {u_(fref|resid)_}]
foreach name $datapath_macros {
    if {[[[dict get $macros $name] getBBox] xMin] < $field_east + $halo} {
        lappend misplaced $name
    }
}
report macro_datapath [expr {[llength $datapath_macros] == 4 && ![llength $misplaced]}] \
    "[llength $datapath_macros] buffers east of x [um [expr {$field_east + $halo}]] um, west of it: [shorten $misplaced]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# First matching rule wins, so the south clocks and resets come before cfg_*.
set pin_rules {
    south M5 {clk cfg_clk rst_n cfg_rst_n scan_en scan_in* scan_out*}
    west  M4 {cmd_* fetch_req_* fetch_rsp_* resid_*}
    east  M4 {pix_*}
    north M5 {cfg_*}
}

proc pin_rule {name} {
    foreach {edge layer patterns} $::pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return [list $edge $layer]
            }
        }
    }
    return {}
}

proc pin_edge {box} {
    global die
    if {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    }
    return inside
}

set pin_faults {}
set pin_counts {west 0 east 0 north 0 south 0}
set resid_top   {}
set west_bottom {}
set resid_bottom {}
set west_top    {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set rule [pin_rule $name]
    if {![llength $rule]} {
        lappend pin_faults "$name (no side)"
        continue
    }
    lassign $rule edge layer
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend pin_faults "$name (not placed)"
        continue
    }
    foreach box $boxes {
        set found "[pin_edge $box] [[$box getTechLayer] getName]"
        if {$found ne "$edge $layer"} {
            lappend pin_faults "$name ($found, not $edge $layer)"
            break
        }
        if {$edge eq "west"} {
            if {[string match resid_* $name]} {
                lappend resid_top [$box yMax]
                lappend resid_bottom [$box yMin]
            } else {
                lappend west_bottom [$box yMin]
                lappend west_top [$box yMax]
            }
        }
    }
    dict incr pin_counts $edge
}
report pin_sides [expr {![llength $pin_faults]}] \
    "west [dict get $pin_counts west], east [dict get $pin_counts east], north [dict get $pin_counts north], south [dict get $pin_counts south]; faults: [shorten $pin_faults]"
# The residual bus is at the south end of the west edge in the base
# revision and at its north end in revision B (CHECK_REVISION=revb).
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
if {$revision ni {base revb}} {
    error "check_floorplan: unknown CHECK_REVISION $revision"
}
if {[llength $resid_top] && [llength $west_bottom]} {
    if {$revision eq "base"} {
        set resid_high [tcl::mathfunc::max {*}$resid_top]
        set other_low  [tcl::mathfunc::min {*}$west_bottom]
        report pin_resid_south [expr {$resid_high < $other_low}] \
            "resid_* up to y [um $resid_high] um, other west pins from y [um $other_low] um"
    } else {
        set resid_low  [tcl::mathfunc::min {*}$resid_bottom]
        set other_high [tcl::mathfunc::max {*}$west_top]
        report pin_resid_north [expr {$resid_low > $other_high}] \
            "resid_* from y [um $resid_low] um, other west pins up to y [um $other_high] um"
    }
} else {
    report pin_resid_$revision 0 "no resid_* or no other west pins found"
}

# Each bus runs from bit 0 in steps of one bit: north to south on the west
# and east edges, west to east on the north and south edges.
set buses {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
        continue
    }
    set edge [pin_edge $box]
    if {$edge in {west east}} {
        set along [expr {-[$box yMin]}]
    } else {
        set along [$box xMin]
    }
    dict lappend buses $bus [list $bit $along]
}
set order_faults {}
dict for {bus bits} $buses {
    set previous ""
    foreach entry [lsort -integer -index 0 $bits] {
        lassign $entry bit along
        if {$previous ne "" && $along <= $previous} {
            lappend order_faults "$bus\[$bit\]"
            break
        }
        set previous $along
    }
}
report pin_order [expr {[dict size $buses] > 0 && ![llength $order_faults]}] \
    "[dict size $buses] buses, out of bit order: [shorten $order_faults]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set buffer_pattern {^(BUF|INV|HB)}

# Clock port that drives a flip-flop, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp $::buffer_pattern $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return $master
        }
    }
    return unconnected
}

# Clock group of a flip-flop: the clock gate above it, through buffers, or
# the clock port for a free register
proc clock_group {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "free [$bterm getName]"
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return "gate [$driver getName]"
        } elseif {[regexp $::buffer_pattern $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return $master
        }
    }
    return unconnected
}

# Scan inputs and scan_out ports that a net reaches through buffers
proc chain_successors {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp $::buffer_pattern $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Synchronizer first stages: the first register of every lmc_sync
set json [open design.json]
set rtl_files [regexp -all -inline {[^"]+\.s?v(?=")} [read $json]]
close $json
set sync_instances 0
foreach file $rtl_files {
    set channel [open $file]
    incr sync_instances [regexp -all -line {^\s*lmc_sync\s+\w+} [read $channel]]
    close $channel
}
set first_stages {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [regexp {(^|[./])stage1$} [$inst getName]]} {
        dict set first_stages $inst 1
    }
}

set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 cfg_clk}
set chain_of    {}
set chain_faults {}
set clock_faults {}
set end_faults   {}
set group_faults {}
set group_runs   {}
set lengths      {}
dict for {index clock} $chain_clocks {
    set run_group  ""
    set left_groups {}
    set runs 0
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$index\] missing"
        continue
    }
    set net    [$port getNet]
    set length 0
    set last   NULL
    while {1} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $index cut after $length flip-flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$index\]"} {
                lappend chain_faults "chain $index ends at $item"
            }
            break
        }
        if {[dict exists $chain_of $item]} {
            lappend chain_faults "chain $index meets chain [dict get $chain_of $item] at [$item getName]"
            break
        }
        dict set chain_of $item $index
        incr length
        set last $item
        # A chain takes each clock group in one run: a shift hop leaves a
        # group at most once, and never comes back to it.
        set group [clock_group [$item findITerm CLK]]
        if {$group ne $run_group} {
            if {[dict exists $left_groups $group]} {
                lappend group_faults "chain $index enters $group again at [$item getName]"
            }
            if {$run_group ne ""} {
                dict set left_groups $run_group 1
            }
            set run_group $group
            incr runs
        }
        set flop_clock [clock_port [$item findITerm CLK]]
        if {$flop_clock ne $clock} {
            lappend clock_faults "[$item getName] on $flop_clock in chain $index"
        }
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $index stops at [$item getName]"
            break
        }
    }
    lappend lengths $length
    lappend group_runs $runs
    if {$last ne "NULL" && [dict exists $first_stages $last]} {
        lappend end_faults "chain $index ends on [$last getName]"
    }
}
report scan_chains [expr {![llength $chain_faults]}] "[llength $lengths] chains of [join $lengths { }]; faults: [shorten $chain_faults]"
report scan_groups [expr {![llength $group_faults]}] "clock group runs per chain [join $group_runs { }]; [llength $group_faults] re-entries: [shorten $group_faults]"
report scan_clocks [expr {![llength $clock_faults]}] "chains 0-7 on clk, 8 on cfg_clk; faults: [shorten $clock_faults]"

set flops         0
set reset_flops   0
set off_chain     {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    incr flops
    if {[string match DFFASRHQN* $master]} {
        incr reset_flops
    } elseif {![dict exists $chain_of $inst]} {
        lappend off_chain [$inst getName]
    }
}
report scan_coverage [expr {$reset_flops == 4 && ![llength $off_chain]}] \
    "[dict size $chain_of] of $flops flip-flops on one chain each, $reset_flops reset synchronizer flip-flops kept off (4); on no chain: [shorten $off_chain]"
report scan_sync_ends [expr {[dict size $first_stages] == $sync_instances && $sync_instances > 0 && ![llength $end_faults]}] \
    "[dict size $first_stages] synchronizer first stages ($sync_instances lmc_sync in the RTL), chain ends on them: [shorten $end_faults]"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups spare_gNN of place_spares.tcl: the planned number of groups, each
# with the planned gates and one tie cell; every logic cell within reach of
# a group; the gates, tie cells and tie nets dont_touch, and the inputs of
# every unused gate on its own group's tie net. A gate that a metal-only
# change has used (its output connected) is counted, not held to its tie.
set planned_groups [flow_setting flow/place_spares.tcl planned_groups]
set spare_reach    15.0
set spare_text     [read [set channel [open flow/place_spares.tcl]]]
close $channel
if {![regexp {set group_cells \{([^\}]*)\}} $spare_text -> group_cells] || [llength $group_cells] % 3} {
    error "check_floorplan: no group_cells list in flow/place_spares.tcl"
}
set planned_members {}
foreach {master_name kind count} $group_cells {
    for {set i 0} {$i < $count} {incr i} {
        dict set planned_members $kind$i $master_name
    }
}
if {![regexp -line {^set tie_master\s+(\S+)\s*$} $spare_text -> tie_master]} {
    error "check_floorplan: no tie_master in flow/place_spares.tcl"
}
dict set planned_members tie $tie_master

set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_(.+)$} [$inst getName] -> group member]} {
        dict set spare_groups $group $member $inst
    }
}
set group_faults {}
set tie_faults   {}
set used_gates   {}
set group_boxes  {}
dict for {group members} $spare_groups {
    if {[lsort [dict keys $members]] ne [lsort [dict keys $planned_members]]} {
        lappend group_faults "$group ([dict size $members] cells)"
        continue
    }
    set box {}
    dict for {member inst} $members {
        if {[[$inst getMaster] getName] ne [dict get $planned_members $member]} {
            lappend group_faults "$group $member [[$inst getMaster] getName]"
        }
        if {![$inst isDoNotTouch]} {
            lappend tie_faults "[$inst getName] not dont_touch"
        }
        set b [$inst getBBox]
        if {$box eq {}} {
            set box [corners $b]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
                [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
        }
    }
    lappend group_boxes $box
    set tie_net [[[dict get $members tie] findITerm L] getNet]
    if {$tie_net eq "NULL" || [$tie_net getName] ne "${group}_tie_lo"} {
        lappend tie_faults "$group tie drives no ${group}_tie_lo"
        continue
    }
    if {![$tie_net isDoNotTouch]} {
        lappend tie_faults "[$tie_net getName] not dont_touch"
    }
    dict for {member inst} $members {
        if {$member eq "tie"} {
            continue
        }
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {$used} {
            lappend used_gates [$inst getName]
            continue
        }
        foreach iterm $inputs {
            if {[$iterm getNet] ne $tie_net} {
                lappend tie_faults "[$inst getName]/[[$iterm getMTerm] getName] off its tie"
            }
        }
    }
}
report spare_groups [expr {[dict size $spare_groups] == $planned_groups && ![llength $group_faults]}] \
    "[dict size $spare_groups] groups (plan $planned_groups) of [dict size $planned_members] cells; faults: [shorten $group_faults]"
report spare_ties [expr {[dict size $spare_groups] > 0 && ![llength $tie_faults]}] \
    "gates, tie cells and tie nets dont_touch, unused inputs tied in their group, [llength $used_gates] gates used; faults: [shorten $tie_faults]"

# The greatest distance from the centre of a logic cell (not a spare, tap,
# filler, decap or macro) to the nearest group's box
set farthest 0.0
set farthest_name none
if {[llength $group_boxes]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name] || [string match spare_g* [$inst getName]]} {
            continue
        }
        set b [$inst getBBox]
        set cx [expr {([$b xMin] + [$b xMax]) / 2.0}]
        set cy [expr {([$b yMin] + [$b yMax]) / 2.0}]
        set nearest {}
        foreach box $group_boxes {
            lassign $box x0 y0 x1 y1
            set dx [expr {$cx < $x0 ? $x0 - $cx : ($cx > $x1 ? $cx - $x1 : 0.0)}]
            set dy [expr {$cy < $y0 ? $y0 - $cy : ($cy > $y1 ? $cy - $y1 : 0.0)}]
            set d2 [expr {$dx * $dx + $dy * $dy}]
            if {$nearest eq {} || $d2 < $nearest} {
                set nearest $d2
            }
        }
        set distance [expr {sqrt($nearest) / $dbu}]
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_name [$inst getName]
        }
    }
}
report spare_reach [expr {[llength $group_boxes] > 0 && $farthest <= $spare_reach}] \
    [format "farthest logic cell %.2f um from a group (at most %.1f): %s" $farthest $spare_reach $farthest_name]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The range that set_routing_layers stores in the database
set top_layer [$tech findLayer M7]
set top_level [$top_layer getRoutingLevel]
set low_level [$block getMinRoutingLayer]
set high_level [$block getMaxRoutingLayer]
if {$low_level < 1 || $high_level < $low_level} {
    report routing_layers 0 "database holds no signal layer range ($low_level .. $high_level)"
} else {
    set low_name  [[$tech findRoutingLayer $low_level] getName]
    set high_name [[$tech findRoutingLayer $high_level] getName]
    report routing_layers [expr {$high_level <= $top_level}] \
        "database signal range $low_name-$high_name (within M1-M7)"
}

# Signal wires, block pins and cell pins, none above M7
proc above_top {layer} {
    return [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $::top_level}]
}

set high_shapes {}
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[above_top [$box getTechLayer]]} {
                    lappend high_shapes "pin [$bterm getName]"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {[above_top $layer]} {
            lappend high_shapes "wire [$net getName]"
            break
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[above_top [$box getTechLayer]]} {
                    lappend high_shapes "cell pin [$master getName]/[$mterm getName]"
                }
            }
        }
    }
}
report signal_layers [expr {![llength $high_shapes]}] \
    "$wired routed signal nets, [dict size $masters] cell kinds; above M7: [shorten [lsort -unique $high_shapes]]"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
