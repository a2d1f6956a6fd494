// ============================================================================
// lmc_fill.v : fill engine, fetch requests and tile writes
// ============================================================================

module lmc_fill (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         fill_start,
    input  wire         fill_ref,
    input  wire         fill_half,
    input  wire [3:0]   fill_pic,
    input  wire [11:0]  fill_x0,
    input  wire [11:0]  fill_y0,
    output reg          fill_busy,
    output reg          fill_done,
    output wire         fill_done_ref,
    output wire         fill_done_half,

    output reg          req_valid,
    input  wire         req_ready,
    output reg  [43:0]  req_data,

    input  wire         rsp_valid,
    output reg          rsp_ready,
    input  wire [127:0] rsp_data,
    input  wire [3:0]   rsp_tag,

    output reg          t_wr_valid,
    output wire         t_wr_ref,
    output wire         t_wr_half,
    output reg  [7:0]   t_wr_addr,
    output reg  [63:0]  t_wr_data0,
    output reg  [63:0]  t_wr_data1,

    output reg          s_wr_valid,
    output wire         s_wr_ref,
    output wire         s_wr_half,
    output reg  [7:0]   s_wr_addr,
    output reg  [33:0]  s_wr_data,

    output wire         fill_count_event
);

    // A fill is 64 pixel lines of 4 beats and 16 record rows of 16 records.
    localparam [9:0] FILL_WRITES = 10'd512;

    integer k;

    // ------------------------------------------------------------------------
    // Fill parameters
    // ------------------------------------------------------------------------

    reg        target_ref;
    reg        target_half;
    reg [3:0]  target_pic;
    reg [11:0] target_x0;
    reg [9:0]  target_y0_quad;

    always @(posedge clk) begin
        if (fill_start) begin
            target_ref     <= fill_ref;
            target_half    <= fill_half;
            target_pic     <= fill_pic;
            target_x0      <= fill_x0;
            target_y0_quad <= fill_y0[11:2];
        end
    end

    assign t_wr_ref       = target_ref;
    assign t_wr_half      = target_half;
    assign s_wr_ref       = target_ref;
    assign s_wr_half      = target_half;
    assign fill_done_ref  = target_ref;
    assign fill_done_half = target_half;

    // ------------------------------------------------------------------------
    // Tag table
    // ------------------------------------------------------------------------
    // A pixel line entry holds its line (0..63), a record entry its record row.

    reg [15:0] tag_busy;
    reg        tag_kind  [0:15];
    reg [5:0]  tag_index [0:15];
    reg [2:0]  tag_beat  [0:15];

    reg        free_found;
    reg [3:0]  free_tag;

    // Lowest free tag
    always @(*) begin
        free_found = 1'b0;
        free_tag   = 4'd0;
        for (k = 15; k >= 0; k = k - 1) begin
            if (!tag_busy[k]) begin
                free_found = 1'b1;
                free_tag   = k[3:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request issue
    // ------------------------------------------------------------------------
    // Each group r issues lines 4r .. 4r+3 (line_step 0..3), then record row r (line_step 4).

    reg       requests_left;
    reg [3:0] req_group;
    reg [2:0] req_step;

    wire        req_is_record = req_step[2];
    wire [9:0]  req_y_quad    = target_y0_quad + {6'd0, req_group};
    wire [11:0] req_y         = {req_y_quad, req_is_record ? 2'b00 : req_step[1:0]};
    wire [5:0]  req_index     = req_is_record ? {2'b00, req_group} : {req_group, req_step[1:0]};
    wire        req_load      = fill_busy & requests_left & free_found & (~req_valid | req_ready);
    wire        last_request  = (req_group == 4'd15) & req_is_record;

    always @(posedge clk) begin
        if (!rst_n) begin
            requests_left <= 1'b0;
            req_valid     <= 1'b0;
        end else begin
            if (fill_start) begin
                requests_left <= 1'b1;
            end else if (req_load & last_request) begin
                requests_left <= 1'b0;
            end

            if (req_load) begin
                req_valid <= 1'b1;
            end else if (req_ready) begin
                req_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (fill_start) begin
            req_group <= 4'd0;
            req_step  <= 3'd0;
        end else if (req_load) begin
            if (req_is_record) begin
                req_group <= req_group + 4'd1;
                req_step  <= 3'd0;
            end else begin
                req_step  <= req_step + 3'd1;
            end
        end

        if (req_load) begin
            req_data <= {free_tag, req_is_record, target_pic, req_y, target_x0, 11'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Response beats
    // ------------------------------------------------------------------------

    wire       beat_taken   = rsp_valid & rsp_ready;
    wire       beat_kind    = tag_kind[rsp_tag];
    wire [5:0] beat_index   = tag_index[rsp_tag];
    wire [2:0] beat_number  = tag_beat[rsp_tag];
    wire       beat_accept  = beat_taken & tag_busy[rsp_tag];
    wire       beat_last    = beat_kind ? (beat_number == 3'd5) : (beat_number == 3'd3);
    wire       pixel_accept = beat_accept & ~beat_kind;
    wire       record_accept = beat_accept & beat_kind;

    // Tag busy bits
    always @(posedge clk) begin
        if (!rst_n) begin
            tag_busy <= 16'd0;
        end else begin
            if (req_load) begin
                tag_busy[free_tag] <= 1'b1;
            end
            if (beat_accept & beat_last) begin
                tag_busy[rsp_tag] <= 1'b0;
            end
        end
    end

    // Tag entries
    always @(posedge clk) begin
        if (req_load) begin
            tag_kind[free_tag]  <= req_is_record;
            tag_index[free_tag] <= req_index;
            tag_beat[free_tag]  <= 3'd0;
        end
        if (beat_accept) begin
            tag_beat[rsp_tag] <= beat_number + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Tile writes
    // ------------------------------------------------------------------------

    wire write_clk;

    lmc_icg u_write_gate (
        .clk         (clk),
        .enable      (beat_taken | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        t_wr_addr  <= {beat_index, beat_number[1:0]};
        t_wr_data0 <= rsp_data[63:0];
        t_wr_data1 <= rsp_data[127:64];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            t_wr_valid <= 1'b0;
        end else begin
            t_wr_valid <= pixel_accept;
        end
    end

    // ------------------------------------------------------------------------
    // Record queue
    // ------------------------------------------------------------------------
    // Beat k of a record row carries records 3k .. 3k+2; beat 5 carries record 15 alone.
    // Sixteen entries hold most of a record row (18 records in 6 beats), so the
    // row drains one record a cycle while the next four pixel lines arrive.

    reg  [7:0]  queue_addr [0:15];
    reg  [33:0] queue_data [0:15];
    reg  [3:0]  queue_write;
    reg  [3:0]  queue_read;
    reg  [4:0]  queue_count;

    wire [1:0]  push_count  = record_accept ? ((beat_number == 3'd5) ? 2'd1 : 2'd3) : 2'd0;
    wire        pop         = (queue_count != 5'd0);
    wire [4:0]  queue_count_next = queue_count + {3'd0, push_count} - {4'd0, pop};
    wire [3:0]  column_base = {beat_number, 1'b0} + {1'b0, beat_number};

    genvar entry;

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : gen_queue
            wire [3:0] position = entry;
            wire [3:0] slot     = position - queue_write;

            always @(posedge clk) begin
                if (slot < {2'b00, push_count}) begin
                    queue_addr[entry] <= {beat_index[3:0], column_base + {2'b00, slot[1:0]}};
                    queue_data[entry] <= rsp_data[34*slot[1:0] +: 34];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 4'd0;
            queue_read  <= 4'd0;
            queue_count <= 5'd0;
            rsp_ready   <= 1'b0;
            s_wr_valid  <= 1'b0;
        end else begin
            queue_write <= queue_write + {2'b00, push_count};
            queue_read  <= queue_read + {3'd0, pop};
            queue_count <= queue_count_next;
            rsp_ready   <= (queue_count_next <= 5'd13);
            s_wr_valid  <= pop;
        end
    end

    always @(posedge clk) begin
        s_wr_addr <= queue_addr[queue_read];
        s_wr_data <= queue_data[queue_read];
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (queue_count_next <= 5'd16) else $error("lmc_fill: record queue overflow");
            assert (!(fill_start && fill_busy)) else $error("lmc_fill: fill_start while a fill runs");
        end
    end

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------

    reg  [9:0] writes_left;
    wire [1:0] writes_now = {1'b0, t_wr_valid} + {1'b0, s_wr_valid};
    wire       done_next  = fill_busy & (writes_now != 2'd0) & (writes_left == {8'd0, writes_now});

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_busy   <= 1'b0;
            fill_done   <= 1'b0;
            writes_left <= 10'd0;
        end else begin
            fill_done <= done_next;
            if (fill_start) begin
                fill_busy   <= 1'b1;
                writes_left <= FILL_WRITES;
            end else begin
                writes_left <= writes_left - {8'd0, writes_now};
                if (done_next) begin
                    fill_busy <= 1'b0;
                end
            end
        end
    end

    assign fill_count_event = fill_done;

endmodule
