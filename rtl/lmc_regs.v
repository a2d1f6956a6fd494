// ============================================================================
// lmc_regs.v : register port handshake and register file
// ============================================================================

module lmc_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        scan_en,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg  [31:0] cfg_rdata,
    output reg         cfg_ack,

    input  wire        err_event,
    input  wire [3:0]  err_code,
    input  wire        idle,
    input  wire        fill_busy,
    input  wire        fill_done,
    input  wire        pix_valid,

    output wire [12:0] pic_width,
    output wire [12:0] pic_height
);

    localparam [7:0] ADDR_ID         = 8'h00;
    localparam [7:0] ADDR_PIC_SIZE   = 8'h01;
    localparam [7:0] ADDR_STATUS     = 8'h02;
    localparam [7:0] ADDR_ERR_COUNT  = 8'h03;
    localparam [7:0] ADDR_BEAT_COUNT = 8'h04;
    localparam [7:0] ADDR_FILL_COUNT = 8'h05;
    localparam [7:0] ADDR_SCRATCH    = 8'h06;

    localparam [31:0] BLOCK_ID       = 32'h4C4D0103;
    localparam [11:0] RESET_WIDTH    = 12'd1920;
    localparam [12:0] RESET_HEIGHT   = 13'd2160;

    localparam [2:0] STATE_START0 = 3'd0;
    localparam [2:0] STATE_START1 = 3'd1;
    localparam [2:0] STATE_DRAIN  = 3'd2;
    localparam [2:0] STATE_IDLE   = 3'd3;
    localparam [2:0] STATE_REQ    = 3'd4;
    localparam [2:0] STATE_ACK    = 3'd5;

    // ========================================================================
    // cfg_clk domain
    // ========================================================================

    // Port registers and the handshake state
    reg  [2:0] state;
    reg        port_req;
    reg        port_we;
    reg [7:0]  port_addr;
    reg [31:0] port_wdata;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            port_req <= 1'b0;
        end else begin
            port_req <= cfg_req;
        end
    end

    // The access fields follow the pins only in STATE_IDLE, so that they hold
    // the request's values from its start to its acknowledge, and through a
    // cfg_rst_n that cuts it (state is STATE_START0 during the reset).
    always @(posedge cfg_clk) begin
        if (state == STATE_IDLE) begin
            port_we    <= cfg_we;
            port_addr  <= cfg_addr;
            port_wdata <= cfg_wdata;
        end
    end

    // Handshake
    // After a reset the acknowledge synchronizer is ignored for two cycles, because
    // its reset value says nothing about the clk domain.
    reg         core_request;
    wire        core_ack_seen;
    reg         core_ack;
    reg  [31:0] core_rdata;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            state        <= STATE_START0;
            core_request <= 1'b0;
            cfg_ack      <= 1'b0;
        end else begin
            case (state)
                STATE_START0 : begin
                    state <= STATE_START1;
                end
                STATE_START1 : begin
                    state <= STATE_DRAIN;
                end
                STATE_DRAIN : begin
                    if (!core_ack_seen) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_IDLE : begin
                    if (port_req) begin
                        state        <= STATE_REQ;
                        core_request <= 1'b1;
                    end
                end
                STATE_REQ : begin
                    if (core_ack_seen) begin
                        state        <= STATE_ACK;
                        core_request <= 1'b0;
                        cfg_ack      <= 1'b1;
                    end
                end
                STATE_ACK : begin
                    if (!port_req) begin
                        state   <= STATE_DRAIN;
                        cfg_ack <= 1'b0;
                    end
                end
                default : begin
                    state <= STATE_START0;
                end
            endcase
        end
    end

    always @(posedge cfg_clk) begin
        if ((state == STATE_REQ) & core_ack_seen) begin
            cfg_rdata <= core_rdata;
        end
    end

    lmc_sync u_ack_sync (
        .clk      (cfg_clk),
        .rst_n    (cfg_rst_n),
        .async_in (core_ack),
        .sync_out (core_ack_seen)
    );

    // ========================================================================
    // clk domain
    // ========================================================================

    // Access
    // The request synchronizer and core_ack are not reset by rst_n. A request that
    // the clk domain served before a core reset is then acknowledged with the data
    // captured before the reset and is not served again; a request not yet served
    // waits for the end of the reset. Both settle while cfg_rst_n holds the request low.
    // port_we, port_addr and port_wdata hold the request's values while the
    // synchronized request is high and the access is not yet acknowledged:
    // they load only in STATE_IDLE.
    wire core_request_seen;

    lmc_sync u_request_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (core_request),
        .sync_out (core_request_seen)
    );

    wire access = core_request_seen & ~core_ack & rst_n;
    wire write  = access & port_we;

    // A PIC_SIZE write waits, unacknowledged, for a cycle in which idle
    // (STATUS.idle) is 1 (interface, section 6.2). The sequencer then held
    // no command in the cycle before; a command taken from the queue from
    // this cycle on reads the picture limits in its check step's clamp, at
    // least four cycles later, when they hold the new size (lmc_seq
    // registers them one cycle after this file).
    wire size_wait = port_we & (port_addr == ADDR_PIC_SIZE) & ~idle;

    always @(posedge clk) begin
        core_ack <= core_request_seen & (core_ack | (rst_n & ~size_wait));
    end

    wire write_pic_size    = write & (port_addr == ADDR_PIC_SIZE) & idle;
    wire write_status      = write & (port_addr == ADDR_STATUS);
    wire write_err_count   = write & (port_addr == ADDR_ERR_COUNT);
    wire write_beat_count  = write & (port_addr == ADDR_BEAT_COUNT);
    wire write_fill_count  = write & (port_addr == ADDR_FILL_COUNT);
    wire write_scratch     = write & (port_addr == ADDR_SCRATCH);

    // Written registers
    wire        file_clk;
    reg  [11:0] width_half;
    reg  [12:0] height;
    reg  [31:0] scratch;

    lmc_icg u_file_gate (
        .clk         (clk),
        .enable      (write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (file_clk)
    );

    always @(posedge file_clk) begin
        if (!rst_n) begin
            width_half <= RESET_WIDTH;
            height     <= RESET_HEIGHT;
            scratch    <= 32'd0;
        end else begin
            if (write_pic_size) begin
                width_half <= port_wdata[12:1];
                height     <= port_wdata[28:16];
            end
            if (write_scratch) begin
                scratch <= port_wdata;
            end
        end
    end

    assign pic_width  = {width_half, 1'b0};
    assign pic_height = height;

    // Status
    // A clear and a new error in one cycle leave err set with the new code.
    reg       err;
    reg [3:0] err_first;
    wire      err_clear = write_status & port_wdata[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            err       <= 1'b0;
            err_first <= 4'd0;
        end else if (err_event) begin
            err <= 1'b1;
            if (!err || err_clear) begin
                err_first <= err_code;
            end
        end else if (err_clear) begin
            err       <= 1'b0;
            err_first <= 4'd0;
        end
    end

    // Counters
    // A clear and an increment in one cycle leave the counter at 1.
    // The STATUS error clear clears ERR_COUNT too.
    reg [31:0] err_count;
    reg [31:0] beat_count;
    reg [31:0] fill_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            err_count  <= 32'd0;
            beat_count <= 32'd0;
            fill_count <= 32'd0;
        end else begin
            if (write_err_count | err_clear) begin
                err_count <= {31'd0, err_event};
            end else if (err_event) begin
                err_count <= err_count + 32'd1;
            end

            if (write_beat_count) begin
                beat_count <= {31'd0, pix_valid};
            end else if (pix_valid) begin
                beat_count <= beat_count + 32'd1;
            end

            if (write_fill_count) begin
                fill_count <= {31'd0, fill_done};
            end else if (fill_done) begin
                fill_count <= fill_count + 32'd1;
            end
        end
    end

    // Read data, kept through rst_n
    reg [31:0] read_value;

    always @(*) begin
        case (port_addr)
            ADDR_ID         : read_value = BLOCK_ID;
            ADDR_PIC_SIZE   : read_value = {3'd0, height, 3'd0, width_half, 1'b0};
            ADDR_STATUS     : read_value = {22'd0, fill_busy, idle, err_first, 3'd0, err};
            ADDR_ERR_COUNT  : read_value = err_count;
            ADDR_BEAT_COUNT : read_value = beat_count;
            ADDR_FILL_COUNT : read_value = fill_count;
            ADDR_SCRATCH    : read_value = scratch;
            default         : read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (access) begin
            core_rdata <= read_value;
        end
    end

endmodule
