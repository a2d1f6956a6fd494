# ============================================================================
# common.sdc : luma_mc clocks, port budgets and exceptions
# ============================================================================
# Sourced by func.sdc and shift.sdc (base revision) and by func_revb.sdc and
# shift_revb.sdc (revision B), which set sdc_mode and sdc_revision. Units
# are ps and fF.

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000.0

if {$sdc_mode eq "func"} {
    set clk_period     842.0
    set cfg_clk_period 10000.0
} elseif {$sdc_mode eq "shift"} {
    set clk_period     $shift_period
    set cfg_clk_period $shift_period
} else {
    error "common.sdc: unknown sdc_mode '$sdc_mode'"
}

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
    # Functional operation holds scan enable low.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Scan enable stays high while the chains shift.
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they take 10% at every corner.
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64 fakeregfile_32x46} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A timing model of the block for the top level is written without the
# input drivers (sdc_port_drivers = 0): the model would otherwise count
# the clock pin's driver into every arc, and the top has its own drivers.
if {![info exists sdc_port_drivers]} {
    set sdc_port_drivers 1
}
if {$sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set cfg_clock  [at_mean_arrival cfg_clk]

# The port revision (base or revb) is set by the mode's file ahead of this
# one; revision B gives the fetch response inputs and the pixel outputs
# larger budgets (Requirements, Revision B) and keeps every other figure.
if {![info exists sdc_revision]} {
    set sdc_revision base
}
if {$sdc_revision eq "base"} {
    set fetch_rsp_budget 337.0
    set pix_budget       337.0
} elseif {$sdc_revision eq "revb"} {
    set fetch_rsp_budget 438.0
    set pix_budget       421.0
} else {
    error "common.sdc: unknown sdc_revision '$sdc_revision'"
}

if {$sdc_mode eq "func"} {
    # Valid/ready channels and pixels
    set channel_budget [list \
        cmd_*        295.0 \
        resid_*      295.0 \
        fetch_rsp_*  $fetch_rsp_budget \
        fetch_req_*  379.0 \
        pix_*        $pix_budget]
    dict for {pattern budget} $channel_budget {
        set inputs  [get_ports $pattern -filter "direction == input"]
        set outputs [get_ports $pattern -filter "direction == output"]
        if {[llength $inputs]} {
            set_input_delay {*}$core_clock -max $budget $inputs
            set_input_delay {*}$core_clock -min 0.0     $inputs
        }
        if {[llength $outputs]} {
            set_output_delay {*}$core_clock -max $budget $outputs
            set_output_delay {*}$core_clock -min 0.0     $outputs
        }
    }

    # Register port
    set cfg_budget [expr {0.5 * $cfg_clk_period}]
    set_input_delay  {*}$cfg_clock -max $cfg_budget [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
    set_input_delay  {*}$cfg_clock -min 0.0         [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
    set_output_delay {*}$cfg_clock -max $cfg_budget [get_ports {cfg_rdata* cfg_ack}]
    set_output_delay {*}$cfg_clock -min 0.0         [get_ports {cfg_rdata* cfg_ack}]
}

# Scan chains 0 to 7 shift on clk and chain 8 on cfg_clk, with half a shift
# period at their ports.
set shift_budget [expr {0.5 * $shift_period}]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {$sdc_mode eq "shift"} {
    set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
    set_input_delay  {*}$core_clock -max $shift_budget $scan_core_in
    set_input_delay  {*}$core_clock -min 0.0           $scan_core_in
    set_output_delay {*}$core_clock -max $shift_budget $scan_core_out
    set_output_delay {*}$core_clock -min 0.0           $scan_core_out
    set_input_delay  {*}$cfg_clock  -max $shift_budget [get_ports {scan_in[8]}]
    set_input_delay  {*}$cfg_clock  -min 0.0           [get_ports {scan_in[8]}]
    set_output_delay {*}$cfg_clock  -max $shift_budget [get_ports {scan_out[8]}]
    set_output_delay {*}$cfg_clock  -min 0.0           [get_ports {scan_out[8]}]
}

# ----------------------------------------------------------------------------
# Ports outside their mode
# ----------------------------------------------------------------------------

# The specification budgets the functional ports in functional mode and the
# scan ports in shift mode only. Outside its mode a port carries no data
# that is captured, so it is bounded at half a shift period from or to the
# pin, with no hold check.
set clock_ports   [get_ports {clk cfg_clk}]
set control_ports [get_ports {rst_n cfg_rst_n scan_en}]
set data_inputs   {}
foreach port [all_inputs] {
    if {$port ni $clock_ports && $port ni $control_ports && $port ni $scan_inputs} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {$port ni $scan_outputs} {
        lappend data_outputs $port
    }
}
if {$sdc_mode eq "func"} {
    set idle_inputs  $scan_inputs
    set idle_outputs $scan_outputs
} else {
    set idle_inputs  $data_inputs
    set idle_outputs $data_outputs
}

# Idle inputs: a bound to the first register
set_max_delay $shift_budget -ignore_clock_latency -from $idle_inputs

# Idle inputs: no hold check, since nothing is captured from them
set_false_path -hold -from $idle_inputs

# Idle outputs: a bound from the last register
set_max_delay $shift_budget -ignore_clock_latency -to $idle_outputs

# Idle outputs: no hold check, since nothing outside captures them
set_false_path -hold -to $idle_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The register port's request, address and write data are held by the
# four-phase handshake and read in clk only after a two-flop synchronizer of
# the request. One clk period bounds their skew against it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# The read data and acknowledge return the same way, under the same bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# No hold check between the asynchronous clocks: the synchronizers take any
# arrival, and the held words change only while their qualifier is low.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Same for the way back to cfg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously at lmc_rst_sync and at the gates on the
# readies and valids, and is released through the synchronizer. One clk
# period bounds the pin to those cells.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# cfg_rst_n likewise, at its synchronizer and the cfg_ack gate, within one
# cfg_clk period.
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]

# Release is synchronized, so the raw reset pins need no hold check.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
