# ============================================================================
# luma_mc_eco2.toml : sign-off configuration of eco2, CR2 on eco1
# ============================================================================

include  = "signoff/luma_mc.limits.toml"
name     = "luma_mc-$variant"
design   = "$cr2_src/design.json"
patience = 4

# eco2 is change request CR2 made by metal only on eco1's final
# database (CR1 on the base).
# Its RTL, bench, model and documents are the patched copy that make
# cr2-src writes (eco/cr1 and then eco/cr2 applied to the frozen sources),
# and its synthesis is that copy's, the reference for equivalence (make
# cr2-synth). The bench adds the size_race run to the project's eleven.
[vars]
variant = "eco2"
build   = "build/luma_mc"
cr2_src = "build/cr2/src"

[files]
synth = "build/cr2/synth/1_synth.v"
odb   = "$build/$variant/6_final.odb"
gds   = "$build/$variant/6_final.gds"

# Every cell of eco1 stays where it is, the fill included; CR2 takes
# spare cells that are already placed and changes only wires and vias. The
# netlist and its logic change, so neither is kept. The goals below count
# from eco1's database, the start of this change.
[frozen]
start  = "$build/eco1/6_final.odb"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline"]
reason = "CR2 is a metal-only change on eco1's final database: spare cells (the plan, section 8.6) take the new logic, and no cell is added, removed, moved or resized"

# Metal-only change
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets that CR2 changes: the delta of eco/cr2_metal (11 nets: four
# new and seven existing nets that gain or lose a pin) and the tie nets of
# the spare groups that give its gates (three). Only these may be routed
# again.
[[goal]]
figure = "nets_rerouted"
max    = 14

[[macro]]
name  = "fakeram_256x64"
model = ["$cr2_src/tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["$cr2_src/tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["$cr2_src/tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["$cr2_src/tb/models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through lmc_rst_sync in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "scan_en bypasses both reset synchronizers in shift mode so that the chains hold their data"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_request", "u_regs.core_ack"]
reason = "four-phase register-port handshake, one lmc_sync in each direction"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.port_we", "u_regs.port_addr", "u_regs.port_wdata"]
reason = "held by the four-phase protocol from cfg_req until cfg_ack; read in clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
reason = "loaded in clk before core_ack rises; captured in cfg_clk only at the edge where the synchronized acknowledge is first seen"

[[allow]]
what   = "constant_output"
names  = ["fetch_req_data[0]", "fetch_req_data[1]", "fetch_req_data[2]", "fetch_req_data[3]", "fetch_req_data[4]", "fetch_req_data[5]", "fetch_req_data[6]", "fetch_req_data[7]", "fetch_req_data[8]", "fetch_req_data[9]", "fetch_req_data[10]", "fetch_req_data[11]", "fetch_req_data[12]", "fetch_req_data[13]", "fetch_req_data[14]"]
reason = "the fetch request format holds bits [10:0] at zero and x0 is a multiple of 16, so bits [14:11] are zero too (interface, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["cmd_data[0]"]
reason = "bit 0 of every command is ignored by the command format (interface, section 2.1)"

# Register bits that synthesis removed. The first group holds a constant
# once written: window and tag limits are a multiple of 16 (columns) or 4
# (rows) plus that multiple less one, and the picture's last column and
# row are odd because width and height are multiples of 16, so the
# column limit and every copy of it down to the upsampler end in a one.
# The second group reaches no output: the low three bits of each partial
# sum of the vertical filter feed only result bits that are dropped.
[[retimed]]
registers = ["u_seq.u_check.new_xmax[0]", "u_seq.u_check.new_xmax[1]", "u_seq.u_check.new_xmax[2]", "u_seq.u_check.new_xmax[3]",
             "u_seq.u_check.tag_xmax[*][0]", "u_seq.u_check.tag_xmax[*][1]", "u_seq.u_check.tag_xmax[*][2]", "u_seq.u_check.tag_xmax[*][3]",
             "u_seq.u_check.new_ymax[0]", "u_seq.u_check.new_ymax[1]",
             "u_seq.u_check.tag_ymax[*][0]", "u_seq.u_check.tag_ymax[*][1]",
             "u_seq.u_check.xhi[0]", "u_seq.u_check.yhi[0]", "u_seq.u_check.yhi[1]",
             "u_seq.u_check.clamp_bottom[0]", "u_seq.u_check.clamp_bottom[1]",
             "u_seq.u_strip.row_last_clamped[0]", "u_seq.u_strip.row_last_clamped[1]",
             "u_seq.u_strip.col_limit[0]", "u_seq.sq_info[51]", "u_seq.u_issue.s_info[*][51]", "st_data[57]",
             "u_align.g_strip[*].entry[4]", "u_align.main2_fields[4]", "main_col_lim[0]"]
reason = "constant bits of the window, tag and column limits, replaced by their value in synthesis"

[[retimed]]
registers = ["u_interp.g_add_h[*].sum[0]", "u_interp.g_add_h[*].sum[1]", "u_interp.g_add_h[*].sum[2]",
             "u_interp.g_add_j[*].sum[0]", "u_interp.g_add_j[*].sum[1]", "u_interp.g_add_j[*].sum[2]"]
reason = "low partial-sum bits of the vertical filter that reach no output, removed in synthesis"

# The low bits of the window's left edge reach no output either: every
# tag's x0 is a multiple of 16, so the hit compare reads xlo[13:4] only.
# The synthesis of the patched copy removes them (12,160 flip-flops); the
# base's synthesis, from which the layout is made, keeps them (12,166).
[[retimed]]
registers = ["u_seq.u_check.clamp_left[1]", "u_seq.u_check.clamp_left[2]", "u_seq.u_check.clamp_left[3]",
             "u_seq.u_check.xlo[1]", "u_seq.u_check.xlo[2]", "u_seq.u_check.xlo[3]"]
reason = "low bits of the window's left edge, which reach no output since tag x0 is a multiple of 16, removed in the synthesis of the patched copy"
