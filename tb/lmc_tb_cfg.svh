// ============================================================================
// lmc_tb_cfg.svh : four-phase register port master and its checks
// ============================================================================

    // The master drives at the falling edge of cfg_clk and samples cfg_ack and
    // cfg_rdata at the rising edge. cfg_rst_n resets it: cfg_req drops at once.

    localparam int CFG_TIMEOUT = 400;

    // outcomes of one access
    localparam int CFG_DONE      = 0;
    localparam int CFG_CUT_EARLY = 1;
    localparam int CFG_CUT_ACKED = 2;

    int   cfg_accesses;
    logic cfg_ack_seen;
    bit   cfg_master_reset;

    initial begin
        cfg_req      = 1'b0;
        cfg_we       = 1'b0;
        cfg_addr     = 8'd0;
        cfg_wdata    = 32'd0;
        cfg_accesses = 0;
        cfg_ack_seen = 1'b0;
        cfg_master_reset = 1'b0;
    end

    // A master in reset drives no defined access: its pins take the values of
    // another write (SCRATCH, MASTER_RESET_WDATA), which the block must never
    // perform.
    localparam logic [31:0] MASTER_RESET_WDATA = 32'hBAD0_0BAD;

    always @(negedge cfg_rst_n) begin
        cfg_req          = 1'b0;
        cfg_master_reset = 1'b1;
        cfg_we           = 1'b1;
        cfg_addr         = REG_SCRATCH;
        cfg_wdata        = MASTER_RESET_WDATA;
        #0.005;
        if (cfg_ack !== 1'b0) begin
            fail("cfg_ack not low just after cfg_rst_n fell");
        end
    end

    // An acknowledge rises only while the master requests; a second one after
    // the master has dropped cfg_req is an error.
    always @(posedge cfg_clk) begin
        if (!cfg_rst_n && cfg_ack !== 1'b0) begin
            fail("cfg_ack high at a cfg_clk edge with cfg_rst_n low");
        end
        if (cfg_ack && !cfg_ack_seen && !cfg_req) begin
            fail($sformatf("cfg_ack rose with no request (last address %h)", cfg_addr));
        end
        cfg_ack_seen <= cfg_ack;
    end

    task automatic cfg_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int outcome);
        int waited;

        rdata   = 32'hXXXX_XXXX;
        outcome = CFG_DONE;

        // start only with cfg_rst_n high and cfg_ack seen low; a new access
        // starts at the first falling edge of cfg_clk that allows it
        waited = 0;
        @(negedge cfg_clk);
        while (!cfg_rst_n || cfg_ack_seen) begin
            waited = waited + 1;
            if (waited > CFG_TIMEOUT) begin
                fail($sformatf("cfg_ack stays high before an access to %h", addr));
            end
            @(negedge cfg_clk);
        end
        cfg_we           = we;
        cfg_addr         = addr;
        cfg_wdata        = wdata;
        cfg_req          = 1'b1;
        cfg_master_reset = 1'b0;

        // acknowledge
        waited = 0;
        forever begin
            @(posedge cfg_clk);
            if (!cfg_rst_n || cfg_master_reset) begin
                outcome = CFG_CUT_EARLY;
                return;
            end
            if (cfg_ack) begin
                rdata = cfg_rdata;
                break;
            end
            waited = waited + 1;
            if (waited > CFG_TIMEOUT) begin
                fail($sformatf("no cfg_ack for the %s of %h", we ? "write" : "read", addr));
            end
        end

        @(negedge cfg_clk);
        cfg_req = 1'b0;
        if (!cfg_rst_n || cfg_master_reset) begin
            outcome = CFG_CUT_ACKED;
            return;
        end

        // acknowledge falls
        waited = 0;
        forever begin
            @(posedge cfg_clk);
            if (!cfg_rst_n || cfg_master_reset) begin
                outcome = CFG_CUT_ACKED;
                return;
            end
            if (!cfg_ack) begin
                break;
            end
            waited = waited + 1;
            if (waited > CFG_TIMEOUT) begin
                fail($sformatf("cfg_ack does not fall after the access to %h", addr));
            end
        end
        cfg_accesses = cfg_accesses + 1;
    endtask

    task automatic cfg_write(input logic [7:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        int          outcome;
        cfg_access(1'b1, addr, wdata, unused, outcome);
        if (outcome != CFG_DONE) begin
            fail($sformatf("write of %h cut by cfg_rst_n", addr));
        end
    endtask

    task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
        int outcome;
        cfg_access(1'b0, addr, 32'd0, rdata, outcome);
        if (outcome != CFG_DONE) begin
            fail($sformatf("read of %h cut by cfg_rst_n", addr));
        end
    endtask

    task automatic cfg_expect(input logic [7:0] addr, input logic [31:0] want, input logic [31:0] mask,
                              input string what);
        logic [31:0] got;
        cfg_read(addr, got);
        if ((got & mask) !== (want & mask)) begin
            fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, got, want, mask));
        end
    endtask

    function automatic logic [31:0] pic_size_word(input int width, input int height);
        return {3'd0, 13'(height), 3'd0, 13'(width)};
    endfunction
