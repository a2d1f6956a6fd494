// ============================================================================
// scan_flush_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    // CHAINS, CHAIN_LENGTHS and CHAIN_INVERTS, from scripts/scan_chains.py
    `include "chains.svh"

    localparam real    SHIFT_PERIOD = 10.0;
    localparam integer PATTERN_BITS = 64;
    localparam integer TAIL_BITS    = 16;
    localparam integer REPORT_LIMIT = 4;

    // ========================================================================
    // Ports
    // ========================================================================

    reg          clk;
    reg          cfg_clk;
    reg          rst_n;
    reg          cfg_rst_n;
    reg          scan_en;
    reg  [8:0]   scan_in;
    wire [8:0]   scan_out;

    wire         cmd_ready;
    wire         fetch_req_valid;
    wire [43:0]  fetch_req_data;
    wire         fetch_rsp_ready;
    wire         resid_ready;
    wire         pix_valid;
    wire [31:0]  pix_data;
    wire [15:0]  pix_pos;
    wire [31:0]  cfg_rdata;
    wire         cfg_ack;

    luma_mc dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_clk         (cfg_clk),
        .cfg_rst_n       (cfg_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .cmd_valid       (1'b0),
        .cmd_ready       (cmd_ready),
        .cmd_data        (64'd0),
        .fetch_req_valid (fetch_req_valid),
        .fetch_req_ready (1'b0),
        .fetch_req_data  (fetch_req_data),
        .fetch_rsp_valid (1'b0),
        .fetch_rsp_ready (fetch_rsp_ready),
        .fetch_rsp_data  (128'd0),
        .fetch_rsp_tag   (4'd0),
        .resid_valid     (1'b0),
        .resid_ready     (resid_ready),
        .resid_data      (36'd0),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data),
        .pix_pos         (pix_pos),
        .cfg_req         (1'b0),
        .cfg_we          (1'b0),
        .cfg_addr        (8'd0),
        .cfg_wdata       (32'd0),
        .cfg_rdata       (cfg_rdata),
        .cfg_ack         (cfg_ack)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // Both clocks shift in phase at the shift period.
    initial begin
        clk     = 1'b0;
        cfg_clk = 1'b0;
        forever begin
            #(SHIFT_PERIOD / 2);
            clk     = ~clk;
            cfg_clk = ~cfg_clk;
        end
    end

    // ========================================================================
    // Pattern
    // ========================================================================

    // 0011 repeated, then one 1 that walks through zeros. Every flip-flop
    // passes both values and the one marks each chain's exact length.
    integer longest;
    integer walk_start;
    integer cycles;

    function automatic pattern_bit(input integer cycle);
        if (cycle < 0) begin
            pattern_bit = 1'bx;
        end else if (cycle < walk_start) begin
            pattern_bit = (cycle >> 1) & 1;
        end else begin
            pattern_bit = (cycle == walk_start);
        end
    endfunction

    function automatic integer chain_length(input integer chain);
        chain_length = CHAIN_LENGTHS[16 * chain +: 16];
    endfunction

    // ========================================================================
    // Shift and check
    // ========================================================================

    integer cycle;
    integer chain;
    integer checked    [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer ones_seen  [0:CHAINS-1];
    integer failures;
    reg     expected;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_length(chain) > longest) begin
                longest = chain_length(chain);
            end
            checked[chain]    = 0;
            mismatches[chain] = 0;
            ones_seen[chain]  = 0;
        end
        walk_start = PATTERN_BITS;
        cycles     = longest + PATTERN_BITS + 1 + TAIL_BITS;

        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
        scan_en   = 1'b1;
        scan_in   = 9'd0;

        // Each step samples scan_out and drives scan_in at the falling edge
        // before rising edge number cycle.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_length(chain)) begin
                    expected = pattern_bit(cycle - chain_length(chain)) ^ CHAIN_INVERTS[chain];
                    checked[chain] = checked[chain] + 1;
                    if (cycle - chain_length(chain) >= walk_start && (scan_out[chain] ^ CHAIN_INVERTS[chain]) === 1'b1) begin
                        ones_seen[chain] = ones_seen[chain] + 1;
                    end
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (mismatches[chain] <= REPORT_LIMIT) begin
                            $display("scan_flush: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                        end
                    end
                end
                scan_in[chain] = pattern_bit(cycle);
            end
        end

        // Report
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan_flush: chain %0d length %0d inverts %0d: %0d bits checked, %0d mismatches, walking one seen %0d times",
                     chain, chain_length(chain), CHAIN_INVERTS[chain], checked[chain], mismatches[chain], ones_seen[chain]);
            if (mismatches[chain] != 0 || ones_seen[chain] != 1 || checked[chain] == 0) begin
                failures = failures + 1;
            end
        end
        if (failures != 0) begin
            $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
        $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
        $finish;
    end

endmodule
