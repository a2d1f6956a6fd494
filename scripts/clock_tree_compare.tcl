# ============================================================================
# clock_tree_compare.tcl : clock tree of the base against revision B
# ============================================================================
# CLOCK_COMPARE_STEP=record loads one database (CLOCK_COMPARE_ODB) with its
# SPEF and SDC at one corner (SS or FF) and writes CLOCK_COMPARE_RECORD:
# every clock buffer and gate with master and place, and every sink with
# its clock arrival. One corner is loaded per session, so that no corner's
# latency mixes with another's. CLOCK_COMPARE_STEP=compare reads the four
# records and writes CLOCK_COMPARE_REPORT; any difference in the tree's
# cells or sinks fails it.

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_tree_compare: $name is not set"
    }
    return $::env($name)
}

# ----------------------------------------------------------------------------
# Record of one database at one corner
# ----------------------------------------------------------------------------

proc record_tree {} {
    set odb    [required_env CLOCK_COMPARE_ODB]
    set spef   [required_env CLOCK_COMPARE_SPEF]
    set sdc    [required_env CLOCK_COMPARE_SDC]
    set corner [required_env CLOCK_COMPARE_CORNER]
    set output [required_env CLOCK_COMPARE_RECORD]
    if {$corner ni {SS FF}} {
        error "clock_tree_compare: corner $corner is neither SS nor FF"
    }
    require_file $odb
    require_file $spef

    define_corners $corner
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
    read_db $odb
    apply_settings $sdc
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $spef
    read_constraints_with_tree $sdc

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set network [record_clock_network]
    set channel [open $output w]
    puts $channel [list source $odb $sdc $corner]
    dict for {name entry} [dict get $network cells] {
        lassign $entry master x y orient
        puts $channel [list cell $name $master [format "%.3f" [expr {$x / double($dbu)}]] [format "%.3f" [expr {$y / double($dbu)}]] $orient]
    }

    # Clock arrival at every sink, midway between early and late, in ps
    sta::worst_slack_cmd max
    dict for {pin entry} [dict get $network sinks] {
        lassign $entry net clock
        set master [[[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]] getMaster]
        if {[$master isBlock]} {
            set kind memory
        } elseif {[$master isSequential]} {
            set kind register
        } else {
            set kind other
        }
        set arrival [pin_clock_arrival $pin $clock]
        puts $channel [list sink $pin $net $clock $kind [format "%.2f" [dict get $arrival $corner]]]
    }
    close $channel
    puts "clock_tree_compare: [dict size [dict get $network cells]] tree cells and\
        [dict size [dict get $network sinks]] sinks of $odb at $corner, written to $output"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

proc read_record {path} {
    if {![file exists $path]} {
        error "clock_tree_compare: missing record $path"
    }
    set record [dict create cells {} sinks {} arrivals {}]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            source  { dict set record source [lrange $line 1 end] }
            cell    { dict set record cells [lindex $line 1] [lrange $line 2 end] }
            sink    {
                dict set record sinks [lindex $line 1] [lrange $line 2 4]
                dict set record arrivals [lindex $line 1] [lindex $line 5]
            }
            default { error "clock_tree_compare: unread line in $path: $line" }
        }
    }
    close $channel
    if {![dict exists $record source] || ![dict size [dict get $record cells]] || ![dict size [dict get $record sinks]]} {
        error "clock_tree_compare: $path holds no source, clock cell or sink"
    }
    return $record
}

proc statistics {values} {
    set count [llength $values]
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $count $least $mean $most [expr {$most - $least}]]
}

# Arrivals of one clock's sinks of one kind
proc sink_times {record clock kind} {
    set times {}
    dict for {pin entry} [dict get $record sinks] {
        lassign $entry net name sink_kind
        if {$name eq $clock && $sink_kind eq $kind} {
            lappend times [dict get $record arrivals $pin]
        }
    }
    return $times
}

# Names in either dict whose entries differ or are missing from one
proc differences {old new} {
    set names {}
    foreach name [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
        if {![dict exists $old $name] || ![dict exists $new $name] || [dict get $old $name] ne [dict get $new $name]} {
            lappend names $name
        }
    }
    return $names
}

proc compare_trees {} {
    set output [required_env CLOCK_COMPARE_REPORT]
    foreach key {BASE_SS BASE_FF REVB_SS REVB_FF} {
        dict set records $key [read_record [required_env CLOCK_COMPARE_$key]]
    }
    set faults {}

    # Both corners of one database must give the same structure.
    foreach revision {BASE REVB} {
        foreach part {cells sinks} {
            set names [differences [dict get $records ${revision}_SS $part] [dict get $records ${revision}_FF $part]]
            if {[llength $names]} {
                lappend faults "[dict get $::tags $revision]: the SS and FF records differ in [llength $names] $part"
            }
        }
    }
    set base [dict get $records BASE_SS]
    set revb [dict get $records REVB_SS]
    set base_cells [dict get $base cells]
    set revb_cells [dict get $revb cells]
    set base_sinks [dict get $base sinks]
    set revb_sinks [dict get $revb sinks]
    foreach name [differences $base_cells $revb_cells] {
        set old [expr {[dict exists $base_cells $name] ? [dict get $base_cells $name] : "none"}]
        set new [expr {[dict exists $revb_cells $name] ? [dict get $revb_cells $name] : "none"}]
        lappend faults "cell $name: $old in $::start_label, $new in $::change_label"
    }
    foreach name [differences $base_sinks $revb_sinks] {
        set old [expr {[dict exists $base_sinks $name] ? [dict get $base_sinks $name] : "none"}]
        set new [expr {[dict exists $revb_sinks $name] ? [dict get $revb_sinks $name] : "none"}]
        lappend faults "sink $name: $old in $::start_label, $new in $::change_label"
    }

    # Largest change of a sink's arrival at each corner
    set largest {SS {0.0 -} FF {0.0 -}}
    foreach corner {SS FF} {
        set old [dict get $records BASE_$corner arrivals]
        set new [dict get $records REVB_$corner arrivals]
        dict for {pin time} $old {
            if {[dict exists $new $pin]} {
                set delta [expr {[dict get $new $pin] - $time}]
                if {abs($delta) > abs([lindex [dict get $largest $corner] 0])} {
                    dict set largest $corner [list $delta $pin]
                }
            }
        }
    }

    set channel [open $output w]
    puts $channel "Clock tree of $::start_label against $::change_label"
    foreach line [split $::source_note \n] {
        puts $channel $line
    }
    puts $channel ""
    foreach key {BASE_SS BASE_FF REVB_SS REVB_FF} {
        puts $channel [format "%-14s %s" [record_tag $key] [dict get $records $key source]]
    }
    puts $channel ""
    puts $channel "Clock latency at the sinks in ps; skew is the spread of the register arrivals"
    puts $channel [format "%-8s %-9s %-5s %-9s %7s %9s %9s %9s %9s" clock sinks corner revision count "min" "mean" "max" skew]
    foreach clock {clk cfg_clk} {
        foreach kind {register memory other} {
            foreach corner {SS FF} {
                foreach revision {BASE REVB} {
                    set times [sink_times [dict get $records ${revision}_$corner] $clock $kind]
                    if {![llength $times]} {
                        if {$kind eq "register"} {
                            lappend faults "[dict get $::tags $revision] $corner: $clock reaches no register"
                        }
                        continue
                    }
                    lassign [statistics $times] count least mean most spread
                    puts $channel [format "%-8s %-9s %-5s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind $corner \
                        [dict get $::tags $revision] $count $least $mean $most $spread]
                }
            }
        }
    }
    puts $channel ""
    puts $channel [format "clock buffers and gates  %6d in %s, %6d in %s" [dict size $base_cells] $::start_label [dict size $revb_cells] $::change_label]
    puts $channel [format "clock sinks              %6d in %s, %6d in %s" [dict size $base_sinks] $::start_label [dict size $revb_sinks] $::change_label]
    foreach corner {SS FF} {
        lassign [dict get $largest $corner] delta pin
        puts $channel [format "largest arrival change   %+6.2f ps at %s (%s)" $delta $corner $pin]
    }
    puts $channel ""
    if {[llength $faults]} {
        puts $channel "FAIL: [llength $faults] differences"
        foreach text $faults {
            puts $channel "  $text"
        }
    } else {
        puts $channel "PASS: every clock buffer, gate and sink as in $::start_label, with the same master, place and net"
    }

    puts $channel ""
    puts $channel "Clock buffers and gates: name, then master, x and y in um and orientation in $::start_label and in $::change_label"
    foreach name [lsort -dictionary [concat [dict keys $base_cells] [dict keys $revb_cells]]] {
        if {[info exists listed($name)]} {
            continue
        }
        set listed($name) 1
        set line [format "  %-44s" $name]
        foreach cells [list $base_cells $revb_cells] {
            set entry [expr {[dict exists $cells $name] ? [dict get $cells $name] : {- - - -}}]
            append line [format "  %-20s %9s %9s %-4s" {*}$entry]
        }
        puts $channel $line
    }
    puts $channel ""
    puts $channel "Sinks: pin, clock, kind, arrival in ps ($::start_label SS, $::change_label SS, $::start_label FF, $::change_label FF)"
    dict for {pin entry} $base_sinks {
        lassign $entry net clock kind
        set times {}
        foreach key {BASE_SS REVB_SS BASE_FF REVB_FF} {
            set arrivals [dict get $records $key arrivals]
            lappend times [expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : "-"}]
        }
        puts $channel [format "  %-48s %-8s %-9s %9s %9s %9s %9s" $pin $clock $kind {*}$times]
    }
    close $channel
    puts "clock_tree_compare: [llength $faults] differences, report $output"
    if {[llength $faults]} {
        error "clock_tree_compare: the clock tree differs ($output)"
    }
}

# Names of the two databases in the report, and the note on where the
# records come from: revision B against the base unless CLOCK_COMPARE_START,
# CLOCK_COMPARE_CHANGE and CLOCK_COMPARE_NOTE say otherwise.
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set start_label  [env_or CLOCK_COMPARE_START "the base"]
set change_label [env_or CLOCK_COMPARE_CHANGE "revision B"]
# Short names for the table's revision column and the record lines
set tags [dict create BASE [env_or CLOCK_COMPARE_START_TAG base] REVB [env_or CLOCK_COMPARE_CHANGE_TAG revb]]
proc record_tag {key} {
    lassign [split $key _] revision corner
    return "[dict get $::tags $revision]_$corner"
}
set source_note  [env_or CLOCK_COMPARE_NOTE "Generated by scripts/clock_tree_compare.tcl (make revb): one corner per session, each database\nwith its own extraction (flow/revb_extract.tcl). Arrivals are midway between early and late."]

switch [required_env CLOCK_COMPARE_STEP] {
    record  {
        source flow/common.tcl
        source flow/backend.tcl
        source flow/revb_common.tcl
        record_tree
    }
    compare { compare_trees }
    default { error "clock_tree_compare: unknown CLOCK_COMPARE_STEP '$::env(CLOCK_COMPARE_STEP)'" }
}
