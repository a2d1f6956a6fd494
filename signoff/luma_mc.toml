# ============================================================================
# luma_mc.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/luma_mc.limits.toml"
design  = "design.json"
patience = 4

# The build folder of the run under sign-off (make signoff builds
# build/luma_mc); the layout is the ECO stage's output.
[vars]
build = "build/luma_mc"

[files]
synth = "$build/synth/1_synth.v"
odb   = "$build/eco/6_final.odb"
gds   = "$build/eco/6_final.gds"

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
