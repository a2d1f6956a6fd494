# ============================================================================
# luma_mc_revb.toml : sign-off configuration of revision B
# ============================================================================

include  = "signoff/luma_mc.limits.toml"
name     = "luma_mc-$variant"
design   = "design.json"
patience = 4

# Revision B is the ECO stage on the base's routed database (make revb);
# build names the run's build folder, as in the base's configuration.
[vars]
variant = "revb"
build   = "build/luma_mc"

[files]
synth = "$build/synth/1_synth.v"
odb   = "$build/revb/6_final.odb"
gds   = "$build/revb/6_final.gds"

# The ECO keeps the netlist equivalent (sizes and buffers only), the ports,
# the clock tree and the outline, and moves no cell of the base: new cells
# alone are legalized, so the memories keep their places and orientations.
# The residual pins move, so their shapes and the west edge's order are
# not kept.
[frozen]
start  = "$build/eco/6_final.odb"
keep   = ["logic", "ports", "clock_tree", "outline", "placement"]
reason = "revision B changes port budgets and the residual pins only (Requirements, Revision B)"

# Revision B's port budgets (Requirements, Revision B). For each key the
# first matching entry binds, and the locked limits' fetch_rsp_* and pix_*
# entries (0.337 ns, mode func) come first: on mode func these entries
# would not bind (a revision B run with the base budgets in its functional
# SDC passed the sdc check). They are therefore tied to a mode of their own,
# func_revb, which reads the same functional SDC as func; a run with the
# mode named func_revb failed the base budgets (input_delay and
# output_delay at 0.438 and 0.421 ns) and passed the revision B SDC.
[[timing.port]]
name      = "fetch_rsp_*"
modes     = ["func_revb"]
input_ns  = [0.0, 0.438]
output_ns = [0.0, 0.438]

[[timing.port]]
name      = "pix_*"
modes     = ["func_revb"]
output_ns = [0.0, 0.421]

# The rest of the functional mode's entries, repeated for the mode
# func_revb with the locked limits' values, so that every clock and port of
# that mode is held as in func.
[[timing.clock]]
name           = "clk"
modes          = ["func_revb"]
period_ns      = 0.842
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func_revb"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name      = "cmd_*"
modes     = ["func_revb"]
input_ns  = [0.0, 0.295]
output_ns = [0.0, 0.295]

[[timing.port]]
name      = "resid_*"
modes     = ["func_revb"]
input_ns  = [0.0, 0.295]
output_ns = [0.0, 0.295]

[[timing.port]]
name      = "fetch_req_*"
modes     = ["func_revb"]
input_ns  = [0.0, 0.379]
output_ns = [0.0, 0.379]

[[timing.port]]
name      = "cfg_req"
modes     = ["func_revb"]
input_pct = [0.0, 50.0]

[[timing.port]]
name      = "cfg_we"
modes     = ["func_revb"]
input_pct = [0.0, 50.0]

[[timing.port]]
name      = "cfg_addr*"
modes     = ["func_revb"]
input_pct = [0.0, 50.0]

[[timing.port]]
name      = "cfg_wdata*"
modes     = ["func_revb"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = "cfg_rdata*"
modes      = ["func_revb"]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "cfg_ack"
modes      = ["func_revb"]
output_pct = [0.0, 50.0]

# At most 4% of the base's cells added, resized or moved (Requirements,
# Revision B), counted from the frozen check's figures against the base's
# count of placed cells.
[[goal]]
figure = "revb_touched_share"
value  = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 0.04

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc  = ["constraints/func_revb.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_revb.sdc"]

# The functional mode again, under the name that revision B's port budget
# entries are tied to
[[mode]]
name = "func_revb"
sdc  = ["constraints/func_revb.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func", "func_revb"]
reason = "asynchronous assertion, release through lmc_rst_sync in each domain (func_revb is the functional mode under revision B's port budgets)"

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
# (rows) plus that multiple less one, and the picture's last column is
# odd because the width is even, so the column limit and every copy of it
# down to the upsampler end in a one. The second group changes with the
# picture height, which may be any value, and reaches no output: the low
# two bits of the bottom clamp feed yhi, which is compared only with
# tag_ymax, whose low two bits are always 1, and row_last_clamped, of
# whose difference line_last only bits [5:2] are used. The third group
# reaches no output either: the low three bits of each partial sum of the
# vertical filter feed only result bits that are dropped.
[[retimed]]
registers = ["u_seq.u_check.new_xmax[0]", "u_seq.u_check.new_xmax[1]", "u_seq.u_check.new_xmax[2]", "u_seq.u_check.new_xmax[3]",
             "u_seq.u_check.tag_xmax[*][0]", "u_seq.u_check.tag_xmax[*][1]", "u_seq.u_check.tag_xmax[*][2]", "u_seq.u_check.tag_xmax[*][3]",
             "u_seq.u_check.new_ymax[0]", "u_seq.u_check.new_ymax[1]",
             "u_seq.u_check.tag_ymax[*][0]", "u_seq.u_check.tag_ymax[*][1]",
             "u_seq.u_check.xhi[0]",
             "u_seq.u_strip.col_limit[0]", "u_seq.sq_info[51]", "u_seq.u_issue.s_info[*][51]", "st_data[57]",
             "u_align.g_strip[*].entry[4]", "u_align.main2_fields[4]", "main_col_lim[0]"]
reason = "constant bits of the window, tag and column limits, replaced by their value in synthesis"

[[retimed]]
registers = ["u_seq.u_check.clamp_bottom[0]", "u_seq.u_check.clamp_bottom[1]",
             "u_seq.u_check.yhi[0]", "u_seq.u_check.yhi[1]",
             "u_seq.u_strip.row_last_clamped[0]", "u_seq.u_strip.row_last_clamped[1]"]
reason = "low bits of the bottom clamp and of the row limits derived from it, which change with the picture height and reach no output, removed in synthesis"

[[retimed]]
registers = ["u_interp.g_add_h[*].sum[0]", "u_interp.g_add_h[*].sum[1]", "u_interp.g_add_h[*].sum[2]",
             "u_interp.g_add_j[*].sum[0]", "u_interp.g_add_j[*].sum[1]", "u_interp.g_add_j[*].sum[2]"]
reason = "low partial-sum bits of the vertical filter that reach no output, removed in synthesis"
