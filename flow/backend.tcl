# ============================================================================
# backend.tcl : shared procedures of the stages after placement
# ============================================================================
# Sourced after flow/common.tcl. Times are in the SDC's unit (ps).

set memory_clock_pins {clk wclk rclk}

# ----------------------------------------------------------------------------
# Constraints with a built tree
# ----------------------------------------------------------------------------

# The port budgets follow the tree (Requirements, Timing budgets): the SDC
# is read again once the tree exists and parasitics are set, and its
# at_mean_arrival then names a reference register. constraints is flow
# (functional, scan_en free), func or shift.
proc read_constraints_with_tree {{constraints flow}} {
    set ::clock_tree_built 1
    if {$constraints eq "flow"} {
        read_sdc constraints/func.sdc
        unset_case_analysis [get_ports scan_en]
        set_flow_limits
    } else {
        read_sdc constraints/$constraints.sdc
    }
    set_propagated_clock [all_clocks]
}

# Parasitics of a stage: placement or global_routing estimates, or
# extraction by the platform's rules, one SPEF read for each corner
proc set_parasitics {source {spef ""}} {
    switch $source {
        placement      { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extraction {
            if {$spef eq ""} {
                error "backend: extraction needs a SPEF path"
            }
            # A SPEF newer than the database is read again, not extracted.
            if {![file exists $spef] || [file mtime $spef] < $::loaded_odb_time} {
                define_process_corner -ext_model_index 0 X
                extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
                write_spef $spef
            }
            foreach corner {slow fast} {
                read_spef -corner $corner $spef
            }
        }
        default { error "backend: unknown parasitics source $source" }
    }
}

# A stage's database with parasitics, then its constraints with the tree
# Clock nets get estimated parasitics only once their clocks propagate.
proc load_built_stage {odb constraints parasitics {spef ""}} {
    load_stage $odb $constraints
    set ::loaded_odb_time [file mtime $odb]
    set_propagated_clock [all_clocks]
    set_parasitics $parasitics $spef
    read_constraints_with_tree $constraints
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# Each memory clock pin as {instance pin}, found from the macros' masters
proc memory_clock_iterms {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $::memory_clock_pins} {
                lappend found $iterm
            }
        }
    }
    if {[llength $found] == 0} {
        error "backend: no memory clock pins found"
    }
    return $found
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Mean register clock arrival at each corner, as the port budgets count it
# (the SDC's clock_arrival measure, macros left out), in ps
proc register_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "backend: clock $clock has no propagated register arrival"
    }
    set result {}
    dict for {corner seconds} $means {
        dict set result $corner [sta::time_sta_ui $seconds]
    }
    return $result
}

# Arrival of the rising clock at one pin, midway between early and late, per
# corner, in ps
proc pin_clock_arrival {pin_name clock} {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found $clock]} {
        error "backend: no $clock arrival at $pin_name"
    }
    set result {}
    dict for {corner seconds} [dict get $found $clock] {
        dict set result $corner [sta::time_sta_ui $seconds]
    }
    return $result
}

# Offset of each memory clock pin before the mean register arrival, per
# corner; prints a table and returns {pin {corner offset}}
proc memory_clock_offsets {{channel stdout}} {
    set means [register_mean_arrival clk]
    set result {}
    puts $channel [format "%-44s %10s %10s %10s %10s" "memory clock pin" "slow ps" "offset" "fast ps" "offset"]
    foreach iterm [memory_clock_iterms] {
        set name [iterm_name $iterm]
        set arrival [pin_clock_arrival $name clk]
        set slow [dict get $arrival slow]
        set fast [dict get $arrival fast]
        set slow_offset [expr {[dict get $means slow] - $slow}]
        set fast_offset [expr {[dict get $means fast] - $fast}]
        dict set result $name slow $slow_offset
        dict set result $name fast $fast_offset
        puts $channel [format "%-44s %10.1f %10.1f %10.1f %10.1f" $name $slow $slow_offset $fast $fast_offset]
    }
    puts $channel [format "%-44s %10.1f %10s %10.1f" "register mean" [dict get $means slow] "" [dict get $means fast]]
    return $result
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst and total slack of setup and hold at both corners, printed and
# written to a file
proc report_stage_slack {label path} {
    set channel [open $path w]
    foreach corner {slow fast} {
        foreach side {max min} {
            set worst [sta::worst_slack -corner $corner -$side]
            set total [sta::total_negative_slack -corner $corner -$side]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set line [format "%-12s %-5s %-5s worst %9.1f ps  total %11.1f ps" $label $corner $check $worst $total]
            puts $line
            puts $channel $line
        }
    }
    close $channel
}

proc report_clock_tree {path} {
    file delete $path
    foreach corner {slow fast} {
        set channel [open $path a]
        puts $channel "corner $corner"
        close $channel
        report_clock_latency -scenes $corner -digits 1 >> $path
        report_clock_skew -setup -scenes $corner -digits 1 >> $path
        report_clock_skew -hold  -scenes $corner -digits 1 >> $path
    }
    puts [exec cat $path]
}

proc report_worst_paths {prefix} {
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > ${prefix}setup_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap input_pins fanout} -digits 1 > ${prefix}hold_paths_fast.txt
    report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > ${prefix}hold_paths_slow.txt
}
