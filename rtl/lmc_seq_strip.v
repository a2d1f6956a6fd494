// ============================================================================
// lmc_seq_strip.v : issue queue and strip generator
// ============================================================================

module lmc_seq_strip (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [12:0] width_max,
    input  wire [12:0] height_max,

    input  wire        iq_push,
    input  wire        iq_discard,
    input  wire [6:0]  iq_count,
    input  wire        iq_list,
    input  wire        iq_half,
    input  wire [1:0]  iq_mode,
    input  wire [1:0]  iq_wcode,
    input  wire [1:0]  iq_hcode,
    input  wire [1:0]  iq_xoff,
    input  wire [1:0]  iq_yoff,
    input  wire [13:0] iq_ix,
    input  wire [13:0] iq_iy,
    input  wire [1:0]  iq_xf,
    input  wire [1:0]  iq_yf,
    input  wire [8:0]  iq_weight,
    input  wire [7:0]  iq_offset,
    input  wire [2:0]  iq_logwd,
    input  wire [7:0]  iq_mb_x,
    input  wire [1:0]  iq_mb_y,
    input  wire        iq_bufsel,
    input  wire [12:0] iq_x0,
    input  wire [12:0] iq_y0,
    output wire        iq_space,

    output reg         sq_push,
    output reg         sq_discard,
    output reg  [6:0]  sq_count,
    output reg         sq_list,
    output reg         sq_half,
    output reg  [2:0]  sq_sid,
    output reg  [1:0]  sq_mode,
    output reg  [4:0]  sq_rows,
    output reg         sq_frac,
    output reg  [4:0]  sq_nlast,
    output reg         sq_last,
    output reg  [2:0]  sq_k0,
    output reg  [1:0]  sq_k1,
    output reg  [3:0]  sq_cc,
    output reg  [3:0]  sq_ccb,
    output reg  [3:0]  sq_rr_first,
    output reg  [3:0]  sq_rr_last,
    output reg  [4:0]  sq_top,
    output reg  [5:0]  sq_line,
    output reg         sq_bottom,
    output reg         sq_edge,
    output reg  [5:0]  sq_lm2,
    output reg         sq_lm2_valid,
    output reg         sq_split,
    output reg  [65:0] sq_info,
    input  wire        sq_space,

    output wire        strip_idle
);

    localparam [2:0] G_IDLE = 3'd0;
    localparam [2:0] G_LOAD = 3'd1;
    localparam [2:0] G_1    = 3'd2;
    localparam [2:0] G_2    = 3'd3;
    localparam [2:0] G_3    = 3'd4;
    localparam [2:0] G_PUSH = 3'd5;

    function [12:0] clamp_to;
        input [13:0] value;
        input [12:0] limit;
        begin
            if (value[13])
                clamp_to = 13'd0;
            else if (value[12:0] > limit)
                clamp_to = limit;
            else
                clamp_to = value[12:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Issue queue
    // ------------------------------------------------------------------------

    reg         q_discard [0:7];
    reg  [6:0]  q_count   [0:7];
    reg         q_list    [0:7];
    reg         q_half    [0:7];
    reg  [1:0]  q_mode    [0:7];
    reg  [1:0]  q_wcode   [0:7];
    reg  [1:0]  q_hcode   [0:7];
    reg  [1:0]  q_xoff    [0:7];
    reg  [1:0]  q_yoff    [0:7];
    reg  [13:0] q_ix      [0:7];
    reg  [13:0] q_iy      [0:7];
    reg  [1:0]  q_xf      [0:7];
    reg  [1:0]  q_yf      [0:7];
    reg  [8:0]  q_weight  [0:7];
    reg  [7:0]  q_offset  [0:7];
    reg  [2:0]  q_logwd   [0:7];
    reg  [7:0]  q_mb_x    [0:7];
    reg  [1:0]  q_mb_y    [0:7];
    reg         q_bufsel  [0:7];
    reg  [12:0] q_x0      [0:7];
    reg  [12:0] q_y0      [0:7];

    reg  [2:0]  q_head;
    reg  [2:0]  q_tail;
    reg  [3:0]  q_used;

    wire [1:0]  q_pop;
    wire [2:0]  q_next = q_head + 3'd1;

    // A push in flight is counted, so the space flag may come from registers.
    assign iq_space = (q_used + {3'd0, iq_push}) < 4'd8;

    always @(posedge clk) begin
        if (iq_push) begin
            q_discard[q_tail] <= iq_discard;
            q_count[q_tail]   <= iq_count;
            q_list[q_tail]    <= iq_list;
            q_half[q_tail]    <= iq_half;
            q_mode[q_tail]    <= iq_mode;
            q_wcode[q_tail]   <= iq_wcode;
            q_hcode[q_tail]   <= iq_hcode;
            q_xoff[q_tail]    <= iq_xoff;
            q_yoff[q_tail]    <= iq_yoff;
            q_ix[q_tail]      <= iq_ix;
            q_iy[q_tail]      <= iq_iy;
            q_xf[q_tail]      <= iq_xf;
            q_yf[q_tail]      <= iq_yf;
            q_weight[q_tail]  <= iq_weight;
            q_offset[q_tail]  <= iq_offset;
            q_logwd[q_tail]   <= iq_logwd;
            q_mb_x[q_tail]    <= iq_mb_x;
            q_mb_y[q_tail]    <= iq_mb_y;
            q_bufsel[q_tail]  <= iq_bufsel;
            q_x0[q_tail]      <= iq_x0;
            q_y0[q_tail]      <= iq_y0;
        end
    end

    always @(posedge clk) begin
        if (~rst_n) begin
            q_head <= 3'd0;
            q_tail <= 3'd0;
            q_used <= 4'd0;
        end
        else begin
            if (iq_push)
                q_tail <= q_tail + 3'd1;
            q_head <= q_head + {1'b0, q_pop};
            q_used <= q_used + {3'd0, iq_push} - {2'd0, q_pop};
        end
    end

    // ------------------------------------------------------------------------
    // Strip walk over one command or pair
    // ------------------------------------------------------------------------

    reg  [2:0]  state;
    reg         pair;
    reg         side;
    reg  [1:0]  strip;
    reg  [2:0]  sid;

    wire        head_is_discard = q_discard[q_head];
    wire        head_is_first   = (q_mode[q_head] == 2'd1);
    wire        head_ready      = (q_used != 4'd0) & (~head_is_first | (q_used > 4'd1));
    wire [2:0]  source          = (pair & side) ? q_next : q_head;

    // Command of the strip
    reg         e_list;
    reg         e_half;
    reg  [1:0]  e_mode;
    reg  [1:0]  e_wcode;
    reg  [1:0]  e_hcode;
    reg  [1:0]  e_xoff;
    reg  [1:0]  e_yoff;
    reg  [13:0] e_ix;
    reg  [13:0] e_iy;
    reg  [1:0]  e_xf;
    reg  [1:0]  e_yf;
    reg  [8:0]  e_weight;
    reg  [7:0]  e_offset;
    reg  [7:0]  e_offset0;
    reg  [2:0]  e_logwd;
    reg  [7:0]  e_mb_x;
    reg  [1:0]  e_mb_y;
    reg         e_bufsel;
    reg  [12:0] e_x0;
    reg  [12:0] e_y0;

    always @(posedge clk) begin
        if (state == G_LOAD) begin
            e_list    <= q_list[source];
            e_half    <= q_half[source];
            e_mode    <= q_mode[source];
            e_wcode   <= q_wcode[source];
            e_hcode   <= q_hcode[source];
            e_xoff    <= q_xoff[source];
            e_yoff    <= q_yoff[source];
            e_ix      <= q_ix[source];
            e_iy      <= q_iy[source];
            e_xf      <= q_xf[source];
            e_yf      <= q_yf[source];
            e_weight  <= q_weight[source];
            e_offset  <= q_offset[source];
            e_offset0 <= pair ? q_offset[q_head] : 8'd0;
            e_logwd   <= q_logwd[source];
            e_mb_x    <= q_mb_x[source];
            e_mb_y    <= q_mb_y[source];
            e_bufsel  <= q_bufsel[source];
            e_x0      <= q_x0[source];
            e_y0      <= q_y0[source];
        end
    end

    wire        e_frac   = (e_yf != 2'd0);
    wire [4:0]  e_height = 5'd16 >> e_hcode;
    wire [1:0]  e_strips = (2'd3 >> e_wcode);

    // Step 1: strip column and row range
    reg  [13:0] col_first;
    reg  [13:0] row_first;
    reg  [13:0] row_last;

    always @(posedge clk) begin
        if (state == G_1) begin
            col_first <= e_ix + {10'd0, strip, 2'd0} - 14'd2;
            row_first <= e_iy - (e_frac ? 14'd3 : 14'd1);
            row_last  <= e_iy + {9'd0, e_height} + (e_frac ? 14'd3 : 14'd0);
        end
    end

    // Step 2: clamps
    reg  [12:0] col_clamped;
    reg  [12:0] row_first_clamped;
    reg  [12:0] row_last_clamped;
    reg  [4:0]  col_base;
    reg  [4:0]  top_rows;

    wire [13:0] row_first_neg = 14'd0 - row_first;
    wire        col_over      = ~col_first[13] & (col_first[12:0] > width_max);
    wire        col_far_left  = col_first[13] & (col_first < 14'h3FF7);

    always @(posedge clk) begin
        if (state == G_2) begin
            col_clamped       <= clamp_to(col_first, width_max);
            row_first_clamped <= clamp_to(row_first, height_max);
            row_last_clamped  <= clamp_to(row_last, height_max);
            if (col_far_left)
                col_base <= 5'h17;
            else if (col_first[13])
                col_base <= col_first[4:0];
            else if (col_over)
                col_base <= 5'd1;
            else
                col_base <= {4'd0, col_first[0]};
            if (~row_first[13])
                top_rows <= 5'd0;
            else if (row_first_neg > 14'd31)
                top_rows <= 5'd31;
            else
                top_rows <= row_first_neg[4:0];
        end
    end

    // Step 3: memory positions and edge flags
    reg  [5:0]  stored_offset;
    reg  [1:0]  record_phase;
    reg  [3:0]  col_limit;
    reg  [5:0]  line_first;
    reg  [5:0]  line_last;
    reg         at_bottom;
    reg         at_top;
    reg  [5:0]  line_before_bottom;
    reg         line_before_bottom_valid;

    wire [12:0] col_span         = width_max - {col_clamped[12:1], 1'b0};
    wire [13:0] bottom_minus_one = {1'b0, height_max} - 14'd1 - {1'b0, e_y0};

    always @(posedge clk) begin
        if (state == G_3) begin
            stored_offset            <= {col_clamped[6:4] - e_x0[6:4], col_clamped[3:1]};
            record_phase             <= col_clamped[2:1];
            col_limit                <= (col_span > 13'd15) ? 4'd15 : col_span[3:0];
            line_first               <= row_first_clamped[5:0] - e_y0[5:0];
            line_last                <= row_last_clamped[5:0] - e_y0[5:0];
            at_bottom                <= (row_first_clamped == height_max);
            at_top                   <= (row_first_clamped == 13'd0);
            line_before_bottom       <= bottom_minus_one[5:0];
            line_before_bottom_valid <= ~bottom_minus_one[13] & (bottom_minus_one[12:6] == 7'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Strip queue push
    // ------------------------------------------------------------------------

    wire        last_strip = (strip == e_strips);
    wire        push_go    = (state == G_PUSH) & sq_space;
    wire        discard_go = (state == G_IDLE) & head_ready & head_is_discard & sq_space;
    wire        cmd_done   = push_go & last_strip & (~pair | side);
    wire [2:0]  word_first = stored_offset[5:3];
    wire [3:0]  record_col = stored_offset[5:2];
    wire [3:0]  word_first_plus = {1'b0, word_first} + 4'd1;

    assign q_pop = discard_go ? 2'd1 : (cmd_done ? (pair ? 2'd2 : 2'd1) : 2'd0);

    always @(posedge clk) begin
        if (~rst_n)
            sq_push <= 1'b0;
        else
            sq_push <= push_go | discard_go;
        if (discard_go) begin
            sq_discard <= 1'b1;
            sq_count   <= q_count[q_head];
        end
        else if (push_go) begin
            sq_discard   <= 1'b0;
            sq_count     <= 7'd0;
            sq_list      <= e_list;
            sq_half      <= e_half;
            sq_sid       <= sid;
            sq_mode      <= e_mode;
            sq_rows      <= e_height;
            sq_frac      <= e_frac;
            sq_nlast     <= e_height + (e_frac ? 5'd6 : 5'd1);
            sq_last      <= last_strip;
            sq_k0        <= word_first_plus[3:1];
            sq_k1        <= word_first[2:1];
            sq_cc        <= record_col;
            sq_ccb       <= (record_col == 4'd15) ? 4'd15 : record_col + 4'd1;
            sq_rr_first  <= line_first[5:2];
            sq_rr_last   <= line_last[5:2];
            sq_top       <= top_rows;
            sq_line      <= line_first;
            sq_bottom    <= at_bottom;
            sq_edge      <= at_top | at_bottom;
            sq_lm2       <= line_before_bottom;
            sq_lm2_valid <= line_before_bottom_valid;
            sq_split     <= (top_rows == 5'd0) & ~at_bottom & (line_first[1:0] == 2'd3);
            sq_info      <= {word_first[0], stored_offset[2:0], record_phase, col_base, col_limit,
                             e_xf, e_yf, e_mode, e_weight, e_offset, e_offset0, e_logwd, e_bufsel,
                             e_xoff + strip, e_yoff, 2'd0, e_mb_x, e_mb_y};
        end
    end

    always @(posedge clk) begin
        if (~rst_n) begin
            state <= G_IDLE;
            pair  <= 1'b0;
            side  <= 1'b0;
            strip <= 2'd0;
            sid   <= 3'd0;
        end
        else begin
            case (state)
                G_IDLE: begin
                    if (head_ready & ~head_is_discard) begin
                        pair  <= head_is_first;
                        side  <= 1'b0;
                        strip <= 2'd0;
                        state <= G_LOAD;
                    end
                end
                G_LOAD: begin
                    state <= G_1;
                end
                G_1: begin
                    state <= G_2;
                end
                G_2: begin
                    state <= G_3;
                end
                G_3: begin
                    state <= G_PUSH;
                end
                G_PUSH: begin
                    if (push_go) begin
                        sid <= sid + 3'd1;
                        if (cmd_done)
                            state <= G_IDLE;
                        else begin
                            if (pair & ~side)
                                side <= 1'b1;
                            else begin
                                side  <= 1'b0;
                                strip <= strip + 2'd1;
                            end
                            state <= G_LOAD;
                        end
                    end
                end
                default: begin
                    state <= G_IDLE;
                end
            endcase
        end
    end

    assign strip_idle = (state == G_IDLE) & (q_used == 4'd0);

endmodule
