# ============================================================================
# synth.tcl : luma_mc mapping to asap7, run by ORFS do-yosys
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set lib_args {}
foreach lib $::env(LIB_FILES) {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# Processes to cells, module by module
yosys proc

# Each tile and side-record memory has its own write-data register beside
# it. Registers of one bank hold the same value, and merging them would
# leave one register driving four memories along an edge.
setattr -set keep 1 lmc_tcache\$*/w:*wdata %ci1 lmc_tcache\$*/t:\$dff %i

# Register arrays to flip-flops ahead of the generic passes, without
# widening their ports: a widened array renames its registers (two 3-bit
# words become one 6-bit word), and the RTL match then finds no partner.
flatten
opt_expr
opt_clean
opt_mem
opt_mem_priority
opt_mem_feedback
memory_dff
opt_clean
memory_share -nowiden
memory_collect
memory_map
opt_clean

# Generic synthesis. State machines keep the encoding of the RTL.
synth -flatten -nofsm -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS) \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -nofsm -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge
techmap -map $::env(LATCH_MAP_FILE)

# Flip-flops keep the names of the registers that they hold. Synchronous
# resets are turned into logic first, since that step makes new cells.
dfflibmap -prepare {*}$lib_args {*}$dont_use_args
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
dfflibmap -map-only {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Gate mapping
set constraints $::env(OBJECTS_DIR)/abc.constr
file mkdir $::env(OBJECTS_DIR)
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_IN_FF)"
close $channel
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Checks and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
