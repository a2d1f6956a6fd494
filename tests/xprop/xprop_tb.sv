// ============================================================================
// xprop_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

    localparam real    CLK_PERIOD     = 0.842;
    localparam real    CFG_CLK_PERIOD = 10.0;
    localparam integer RESET_CYCLES   = 4;
    localparam integer SETTLE_CYCLES  = 4;
    localparam integer IDLE_CYCLES    = 200;
    localparam integer ACK_TIMEOUT    = 100;
    localparam integer REPORT_LIMIT   = 8;

    // ========================================================================
    // Ports
    // ========================================================================

    reg          clk;
    reg          cfg_clk;
    reg          rst_n;
    reg          cfg_rst_n;

    reg          cmd_valid;
    reg  [63:0]  cmd_data;
    reg          fetch_req_ready;
    reg          fetch_rsp_valid;
    reg  [127:0] fetch_rsp_data;
    reg  [3:0]   fetch_rsp_tag;
    reg          resid_valid;
    reg  [35:0]  resid_data;
    reg          cfg_req;
    reg          cfg_we;
    reg  [7:0]   cfg_addr;
    reg  [31:0]  cfg_wdata;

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
    wire [8:0]   scan_out;

    luma_mc dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_clk         (cfg_clk),
        .cfg_rst_n       (cfg_rst_n),
        .scan_en         (1'b0),
        .scan_in         (9'd0),
        .scan_out        (scan_out),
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
        .cfg_ack         (cfg_ack)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    // The register port clock starts a quarter period late, so that its
    // edges do not line up with clk.
    initial begin
        cfg_clk = 1'b0;
        #(CFG_CLK_PERIOD / 4);
        forever #(CFG_CLK_PERIOD / 2) cfg_clk = ~cfg_clk;
    end

    // ========================================================================
    // Monitors
    // ========================================================================

    // Checks start once both synchronizers have released; cfg_rdata is
    // checked from the first read on.
    reg     check_control;
    reg     check_rdata;
    integer control_checks;
    integer control_unknown;
    integer rdata_checks;
    integer rdata_unknown;

    wire [5:0] control = {cmd_ready, fetch_req_valid, fetch_rsp_ready, resid_ready, pix_valid, cfg_ack};

    always @(posedge clk or posedge cfg_clk) begin
        if (check_control) begin
            control_checks = control_checks + 1;
            if (^control === 1'bx) begin
                control_unknown = control_unknown + 1;
                if (control_unknown <= REPORT_LIMIT) begin
                    $display("xprop: %0t ps: unknown control output, cmd_ready %b fetch_req_valid %b fetch_rsp_ready %b resid_ready %b pix_valid %b cfg_ack %b",
                             $time, cmd_ready, fetch_req_valid, fetch_rsp_ready, resid_ready, pix_valid, cfg_ack);
                end
            end
        end
        if (check_rdata) begin
            rdata_checks = rdata_checks + 1;
            if (^cfg_rdata === 1'bx) begin
                rdata_unknown = rdata_unknown + 1;
                if (rdata_unknown <= REPORT_LIMIT) begin
                    $display("xprop: %0t ps: cfg_rdata %h", $time, cfg_rdata);
                end
            end
        end
    end

    // ========================================================================
    // Register read
    // ========================================================================

    integer wait_cycles;
    integer read_failures;

    task automatic register_read(input [7:0] address);
        begin
            @(posedge cfg_clk);
            cfg_we   <= 1'b0;
            cfg_addr <= address;
            cfg_req  <= 1'b1;
            wait_cycles = 0;
            while (cfg_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT) begin
                @(posedge cfg_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (cfg_ack !== 1'b1) begin
                $display("xprop: read of 0x%02h: no cfg_ack within %0d cfg_clk cycles (cfg_ack %b)", address, ACK_TIMEOUT, cfg_ack);
                read_failures = read_failures + 1;
            end else begin
                $display("xprop: read of 0x%02h returns %h", address, cfg_rdata);
                check_rdata = 1'b1;
            end
            cfg_req <= 1'b0;
            wait_cycles = 0;
            while (cfg_ack !== 1'b0 && wait_cycles < ACK_TIMEOUT) begin
                @(posedge cfg_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (cfg_ack !== 1'b0) begin
                $display("xprop: read of 0x%02h: cfg_ack stays %b", address, cfg_ack);
                read_failures = read_failures + 1;
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    integer failures;

    initial begin
        check_control   = 1'b0;
        check_rdata     = 1'b0;
        control_checks  = 0;
        control_unknown = 0;
        rdata_checks    = 0;
        rdata_unknown   = 0;
        read_failures   = 0;

        // Inputs defined, both resets asserted from time zero
        rst_n           = 1'b0;
        cfg_rst_n       = 1'b0;
        cmd_valid       = 1'b0;
        cmd_data        = 64'd0;
        fetch_req_ready = 1'b0;
        fetch_rsp_valid = 1'b0;
        fetch_rsp_data  = 128'd0;
        fetch_rsp_tag   = 4'd0;
        resid_valid     = 1'b0;
        resid_data      = 36'd0;
        cfg_req         = 1'b0;
        cfg_we          = 1'b0;
        cfg_addr        = 8'd0;
        cfg_wdata       = 32'd0;

        repeat (RESET_CYCLES) @(posedge cfg_clk);
        @(negedge clk);
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;

        // Two synchronizer stages and margin in the slower domain
        repeat (SETTLE_CYCLES) @(posedge cfg_clk);
        check_control = 1'b1;
        $display("xprop: resets released, checks from %0t ps", $time);

        register_read(8'h00);
        register_read(8'h01);
        register_read(8'h02);

        // Idle traffic: no valid, every ready given
        fetch_req_ready = 1'b1;
        repeat (IDLE_CYCLES) @(posedge clk);
        register_read(8'h00);
        repeat (IDLE_CYCLES) @(posedge clk);

        failures = control_unknown + rdata_unknown + read_failures;
        $display("xprop: %0d control samples, %0d unknown; %0d cfg_rdata samples, %0d unknown; %0d failed reads",
                 control_checks, control_unknown, rdata_checks, rdata_unknown, read_failures);
        if (failures != 0 || control_checks == 0 || rdata_checks == 0) begin
            $display("XPROP FAIL");
            $fatal(1);
        end
        $display("XPROP PASS");
        $finish;
    end

endmodule
