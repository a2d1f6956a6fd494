# ============================================================================
# common.tcl : libraries, corners and settings of every flow stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(FLOW_BUILD)
set macro_names  {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64 fakeregfile_32x46}
set vt_tags      {L R SL}

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc corner_libraries {process} {
    global platform_dir vt_tags macro_names
    set lib $platform_dir/lib/NLDM
    set files {}
    foreach vt $vt_tags {
        lappend files $lib/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        lappend files $lib/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
        lappend files $lib/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    # The memories have one typical view, used at both corners.
    foreach macro $macro_names {
        lappend files $lib/$macro.lib
    }
    return $files
}

proc read_physical_libraries {} {
    global platform_dir vt_tags macro_names
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_names {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# Slow corner (SS, 0.63 V, 100 C) and fast corner (FF); the flow repairs at both.
proc read_timing_libraries {} {
    define_corners slow fast
    foreach file [corner_libraries SS] {
        read_liberty -corner slow $file
    }
    foreach file [corner_libraries FF] {
        read_liberty -corner fast $file
    }
}

# ----------------------------------------------------------------------------
# Stage start and end
# ----------------------------------------------------------------------------

proc require_file {path} {
    if {![file exists $path]} {
        error "missing input $path"
    }
}

# Loads a stage's database with the flow's constraints, or with those of a
# sign-off mode (func, shift) for reports.
proc load_stage {odb {constraints flow}} {
    require_file $odb
    read_timing_libraries
    read_db $odb
    apply_settings $constraints
}

proc apply_settings {{constraints flow}} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0

    # Clock wires are estimated on M5, where the tree is routed.
    set_wire_rc -clock -layer M5

    # Signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry power only.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25

    set_dont_use [flow_dont_use]

    # The flow times the functional mode with scan_en left free: shift paths
    # then get hold repair, and the clock gates, whose test enable is
    # scan_en, pass their clocks.
    if {$constraints eq "flow"} {
        read_sdc constraints/func.sdc
        unset_case_analysis [get_ports scan_en]
        set_flow_limits
    } else {
        read_sdc constraints/$constraints.sdc
    }
}

# The flow's own design rule beyond the Liberty limits: at most 32 loads a
# net, so that repair splits wide nets that span the die. On r10 a
# placement buffer drove 73 loads and its net's slew reached 0.331 ns at
# sign-off against 0.32, while the repair's estimate had met the limit.
proc set_flow_limits {} {
    set_max_fanout 32 [current_design]
}

# Cells that the stages may not use: the list given to synthesis, except
# that the positive-edge scan flip-flops (SDFH*), which synthesis must not
# map, may be sized once the scan stage has put them in. On r10 a scan
# flip-flop's QN on a long net, which repair could only buffer, broke the
# slew limit at sign-off (0.372 ns at 0.32).
proc flow_dont_use {} {
    set cells {}
    foreach pattern $::env(FLOW_DONT_USE) {
        if {$pattern eq "SDF*"} {
            lappend cells SDFL*
        } else {
            lappend cells $pattern
        }
    }
    return $cells
}

proc save_stage {odb} {
    file mkdir [file dirname $odb]
    write_db $odb
    write_verilog [file rootname $odb].v
    puts "saved $odb"
}
