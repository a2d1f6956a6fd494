# Limits of the luma motion compensation and reconstruction block, from its
# specification. Times in ns, loads in fF. Port budgets count from the mean
# clock arrival at the registers; the register port's are a share of cfg_clk.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x34 = 1.2
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_32x46 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fetch_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.337]
output_ns = [0.0, 0.337]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.295]
output_ns = [0.0, 0.295]

[[timing.port]]
name = "resid_*"
modes = ["func"]
input_ns = [0.0, 0.295]
output_ns = [0.0, 0.295]

[[timing.port]]
name = "fetch_req_*"
modes = ["func"]
input_ns = [0.0, 0.379]
output_ns = [0.0, 0.379]

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 0.337]

[[timing.port]]
name = "cfg_req"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "cfg_we"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "cfg_ack"
modes = ["func"]
output_pct = [0.0, 50.0]


[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[goal]]
figure = "bench_mb_cycles"
max = 170

# Outline at RTL freeze: the 2:1 die on the row grid nearest 52% utilization
# (standard cells with taps and the 16 memories over the core), 265.68 x 132.84 um.
[[goal]]
figure = "die_area_um2"
max = 35300
