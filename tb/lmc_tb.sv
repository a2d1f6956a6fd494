// ============================================================================
// lmc_tb.sv : self-checking top-level testbench of luma_mc
// ============================================================================

`timescale 1ns/1ps

module lmc_tb;

    // ========================================================================
    // Sizes of the case tables
    // ========================================================================

    localparam int STORED_SIZE   = 4 * 128 * 2048;
    localparam int RECORD_SIZE   = 4 * 32 * 512;
    localparam int CMD_MAX       = 16384;
    localparam int RESID_MAX     = 65536;
    localparam int EXPECT_MAX    = 65536;
    localparam int MB_MAX        = 1024;
    localparam int INJECT_MAX    = 32;
    localparam int FILL_PLAN_MAX = 256;

    // Register map
    localparam logic [7:0] REG_ID         = 8'h00;
    localparam logic [7:0] REG_PIC_SIZE   = 8'h01;
    localparam logic [7:0] REG_STATUS     = 8'h02;
    localparam logic [7:0] REG_ERR_COUNT  = 8'h03;
    localparam logic [7:0] REG_BEAT_COUNT = 8'h04;
    localparam logic [7:0] REG_FILL_COUNT = 8'h05;
    localparam logic [7:0] REG_SCRATCH    = 8'h06;

    localparam logic [31:0] ID_VALUE       = 32'h4C4D_0103;
    localparam logic [31:0] PIC_SIZE_RESET = 32'h0870_0F00;

    localparam int STATUS_ERR       = 0;
    localparam int STATUS_IDLE      = 8;
    localparam int STATUS_FILL_BUSY = 9;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real    period_ns;
    real    clk_high_ns;
    real    clk_low_ns;
    logic   clk;
    logic   cfg_clk;
    logic   rst_n;
    logic   cfg_rst_n;
    longint cycle;

    initial begin
        clk       = 1'b0;
        rst_n     = 1'b0;
        cfg_rst_n = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.842;
        end
        clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
        clk_low_ns  = period_ns - clk_high_ns;
        forever begin
            #(clk_low_ns);
            clk = 1'b1;
            #(clk_high_ns);
            clk = 1'b0;
        end
    end

    // cfg_clk starts off the clk grid so that the two domains drift
    initial begin
        cfg_clk = 1'b0;
        #3.3;
        forever begin
            #5.0;
            cfg_clk = 1'b1;
            #5.0;
            cfg_clk = 1'b0;
        end
    end

    initial begin
        cycle = 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ========================================================================
    // Ports of the design
    // ========================================================================

    logic          cmd_valid;
    logic          cmd_ready;
    logic [63:0]   cmd_data;
    logic          fetch_req_valid;
    logic          fetch_req_ready;
    logic [43:0]   fetch_req_data;
    logic          fetch_rsp_valid;
    logic          fetch_rsp_ready;
    logic [127:0]  fetch_rsp_data;
    logic [3:0]    fetch_rsp_tag;
    logic          resid_valid;
    logic          resid_ready;
    logic [35:0]   resid_data;
    logic          pix_valid;
    logic [31:0]   pix_data;
    logic [15:0]   pix_pos;
    logic          cfg_req;
    logic          cfg_we;
    logic [7:0]    cfg_addr;
    logic [31:0]   cfg_wdata;
    logic [31:0]   cfg_rdata;
    logic          cfg_ack;
    logic          scan_en;
    logic [8:0]    scan_in;
    logic [8:0]    scan_out;

    assign scan_en = 1'b0;
    assign scan_in = 9'd0;

    luma_mc dut (
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_data        (cmd_data),
        .fetch_req_valid (fetch_req_valid),
        .fetch_req_ready (fetch_req_ready),
        .fetch_req_data  (fetch_req_data),
        .fetch_rsp_valid (fetch_rsp_valid),
        .fetch_rsp_ready (fetch_rsp_ready),
        .fetch_rsp_data  (fetch_rsp_data),
        .fetch_rsp_tag   (fetch_rsp_tag),
        .resid_valid     (resid_valid),
        .resid_ready     (resid_ready),
        .resid_data      (resid_data),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data),
        .pix_pos         (pix_pos),
        .cfg_req         (cfg_req),
        .cfg_we          (cfg_we),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .cfg_ack         (cfg_ack),
        .clk             (clk),
        .cfg_clk         (cfg_clk),
        .rst_n           (rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Failure
    // ========================================================================

    string test_name;

    task automatic fail(input string message);
        $display("BENCH FAIL %s: %s (time %0.3f ns, cycle %0d)", test_name, message, $realtime, cycle);
        $fatal(1, "bench failure");
    endtask

    `include "lmc_tb_case.svh"
    `include "lmc_tb_partners.svh"
    `include "lmc_tb_cfg.svh"
    `include "lmc_tb_runs.svh"

endmodule
