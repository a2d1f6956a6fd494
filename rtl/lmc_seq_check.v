// ============================================================================
// lmc_seq_check.v : command check, tile tags and half reservations
// ============================================================================

module lmc_seq_check (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        head_valid,
    input  wire [63:0] head_data,
    output wire        head_pop,

    input  wire [12:0] width_max,
    input  wire [12:0] height_max,

    output reg         fill_start,
    output reg         fill_ref,
    output reg         fill_half,
    output reg  [3:0]  fill_pic,
    output reg  [11:0] fill_x0,
    output reg  [11:0] fill_y0,
    input  wire        fill_busy,
    input  wire        fill_done,
    input  wire        fill_done_ref,
    input  wire        fill_done_half,

    input  wire [3:0]  read_mark,
    input  wire        release_valid,
    input  wire [1:0]  release_index,
    output wire [3:0]  half_ready,

    input  wire        iq_space,
    output reg         iq_push,
    output reg         iq_discard,
    output reg  [6:0]  iq_count,
    output reg         iq_list,
    output reg         iq_half,
    output reg  [1:0]  iq_mode,
    output reg  [1:0]  iq_wcode,
    output reg  [1:0]  iq_hcode,
    output reg  [1:0]  iq_xoff,
    output reg  [1:0]  iq_yoff,
    output reg  [13:0] iq_ix,
    output reg  [13:0] iq_iy,
    output reg  [1:0]  iq_xf,
    output reg  [1:0]  iq_yf,
    output reg  [8:0]  iq_weight,
    output reg  [7:0]  iq_offset,
    output reg  [2:0]  iq_logwd,
    output reg  [7:0]  iq_mb_x,
    output reg  [1:0]  iq_mb_y,
    output reg         iq_bufsel,
    output reg  [12:0] iq_x0,
    output reg  [12:0] iq_y0,

    output reg         err_event,
    output reg  [3:0]  err_code,
    output wire        check_idle
);

    localparam [3:0] S_IDLE   = 4'd0;
    localparam [3:0] S_DEC    = 4'd1;
    localparam [3:0] S_ACT    = 4'd2;
    localparam [3:0] S_W1     = 4'd3;
    localparam [3:0] S_W2     = 4'd4;
    localparam [3:0] S_W3     = 4'd5;
    localparam [3:0] S_W4     = 4'd6;
    localparam [3:0] S_DECIDE = 4'd7;

    localparam [1:0] KIND_HEADER    = 2'd0;
    localparam [1:0] KIND_PARTITION = 2'd1;
    localparam [1:0] KIND_PICTURE   = 2'd2;

    localparam [1:0] ROLE_SINGLE = 2'd0;
    localparam [1:0] ROLE_FIRST  = 2'd1;
    localparam [1:0] ROLE_SECOND = 2'd2;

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

    reg  [3:0]  state;
    reg  [63:0] command;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    wire [1:0]  c_kind   = command[63:62];
    wire [1:0]  c_role   = command[61:60];
    wire        c_list   = command[59];
    wire [3:0]  c_pic    = command[58:55];
    wire [1:0]  c_wcode  = command[54:53];
    wire [1:0]  c_hcode  = command[52:51];
    wire [1:0]  c_xoff   = command[50:49];
    wire [1:0]  c_yoff   = command[48:47];
    wire [13:0] c_mvx    = command[46:33];
    wire [11:0] c_mvy    = command[32:21];
    wire [8:0]  c_weight = command[20:12];

    reg         mb_open;
    reg  [7:0]  mb_x;
    reg  [7:0]  mb_y;
    reg         bufsel;
    reg  [6:0]  taken;

    reg         hold_valid;
    reg         hold_list;
    reg  [3:0]  hold_pic;
    reg  [1:0]  hold_wcode;
    reg  [1:0]  hold_hcode;
    reg  [1:0]  hold_xoff;
    reg  [1:0]  hold_yoff;
    reg  [13:0] hold_ix;
    reg  [13:0] hold_iy;
    reg  [1:0]  hold_xf;
    reg  [1:0]  hold_yf;
    reg  [8:0]  hold_weight;
    reg  [7:0]  hold_offset;
    reg  [2:0]  hold_logwd;

    wire [2:0]  c_wquads   = 3'd4 >> c_wcode;
    wire [2:0]  c_hquads   = 3'd4 >> c_hcode;
    wire [2:0]  c_code_sum = {1'b0, c_wcode} + {1'b0, c_hcode};
    wire [6:0]  c_beats    = 7'd64 >> c_code_sum;
    wire [7:0]  c_taken    = {1'b0, taken} + {1'b0, c_beats};

    wire        c_bad_size   = (c_wcode == 2'd3) | (c_hcode == 2'd3);
    wire        c_bad_reach  = ({1'b0, c_xoff} + c_wquads > 3'd4) | ({1'b0, c_yoff} + c_hquads > 3'd4);
    wire        c_bad_role   = (c_role == 2'd3);
    wire        c_mismatch   = (hold_list == c_list) | (hold_wcode != c_wcode) | (hold_hcode != c_hcode) | (hold_xoff != c_xoff) | (hold_yoff != c_yoff);
    wire        c_bad_pair   = (c_role == ROLE_SECOND) & (~hold_valid | c_mismatch);
    wire        c_bad_weight = (~c_weight[8] & c_weight[7] & (|c_weight[6:0])) | (c_weight[8] & ~c_weight[7]);
    wire        c_bad_beats  = (c_role != ROLE_FIRST) & (c_taken > 8'd64);

    reg  [3:0]  c_error;

    always @(*) begin
        c_error = 4'd0;
        if (c_kind == 2'd3)
            c_error = 4'd1;
        else if (c_kind == KIND_PARTITION) begin
            if (c_bad_size)
                c_error = 4'd2;
            else if (c_bad_reach)
                c_error = 4'd3;
            else if (c_bad_role)
                c_error = 4'd4;
            else if (c_bad_pair)
                c_error = 4'd5;
            else if (c_bad_weight)
                c_error = 4'd6;
            else if (c_bad_beats)
                c_error = 4'd7;
            else if (~mb_open)
                c_error = 4'd8;
        end
    end

    // Partition position
    wire [13:0] c_px = {2'b00, mb_x, c_xoff, 2'b00};
    wire [13:0] c_py = {2'b00, mb_y, c_yoff, 2'b00};
    wire [13:0] c_ix = c_px + {{2{c_mvx[13]}}, c_mvx[13:2]};
    wire [13:0] c_iy = c_py + {{4{c_mvy[11]}}, c_mvy[11:2]};

    // Decoded command
    reg  [1:0]  d_kind;
    reg  [1:0]  d_role;
    reg  [3:0]  d_error;
    reg         d_list;
    reg  [3:0]  d_pic;
    reg  [1:0]  d_wcode;
    reg  [1:0]  d_hcode;
    reg  [1:0]  d_xoff;
    reg  [1:0]  d_yoff;
    reg  [13:0] d_ix;
    reg  [13:0] d_iy;
    reg  [1:0]  d_xf;
    reg  [1:0]  d_yf;
    reg  [8:0]  d_weight;
    reg  [7:0]  d_offset;
    reg  [2:0]  d_logwd;
    reg  [6:0]  d_beats;
    reg  [7:0]  d_mb_x;
    reg  [7:0]  d_mb_y;

    always @(posedge clk) begin
        if (state == S_DEC) begin
            d_kind   <= c_kind;
            d_role   <= c_role;
            d_error  <= c_error;
            d_list   <= c_list;
            d_pic    <= c_pic;
            d_wcode  <= c_wcode;
            d_hcode  <= c_hcode;
            d_xoff   <= c_xoff;
            d_yoff   <= c_yoff;
            d_ix     <= c_ix;
            d_iy     <= c_iy;
            d_xf     <= c_mvx[1:0];
            d_yf     <= c_mvy[1:0];
            d_weight <= c_weight;
            d_offset <= command[11:4];
            d_logwd  <= command[3:1];
            d_beats  <= c_beats;
            d_mb_x   <= command[61:54];
            d_mb_y   <= command[53:46];
        end
    end

    // ------------------------------------------------------------------------
    // Action on the decoded command
    // ------------------------------------------------------------------------

    wire        d_partition = (d_kind == KIND_PARTITION);
    wire        d_second    = d_partition & (d_role == ROLE_SECOND);
    wire        d_closes_mb = (d_kind == KIND_HEADER) | (d_kind == KIND_PICTURE);
    wire        d_remainder = mb_open & (taken != 7'd64);
    wire [6:0]  remainder   = 7'd64 - taken;

    wire        act_break   = hold_valid & ~d_second;
    wire        act_error   = ~act_break & (d_error != 4'd0);
    wire        act_close   = ~act_break & ~act_error & d_closes_mb;
    wire        act_close_go = act_close & (~d_remainder | iq_space);
    wire        act_hold    = ~act_break & ~act_error & d_partition & (d_role == ROLE_FIRST);
    wire        act_single  = ~act_break & ~act_error & d_partition & (d_role == ROLE_SINGLE);
    wire        act_pair    = ~act_break & ~act_error & d_second;

    // Window source registers
    reg         w_list;
    reg  [3:0]  w_pic;
    reg  [1:0]  w_role;
    reg  [1:0]  w_wcode;
    reg  [1:0]  w_hcode;
    reg  [1:0]  w_xoff;
    reg  [1:0]  w_yoff;
    reg  [13:0] w_ix;
    reg  [13:0] w_iy;
    reg  [1:0]  w_xf;
    reg  [1:0]  w_yf;
    reg  [8:0]  w_weight;
    reg  [7:0]  w_offset;
    reg  [2:0]  w_logwd;
    reg         pair_next;

    wire        decide_go;
    wire        load_from_hold = (state == S_ACT) & act_pair;
    wire        load_from_dec  = ((state == S_ACT) & act_single) | ((state == S_DECIDE) & decide_go & pair_next);

    always @(posedge clk) begin
        if (load_from_hold) begin
            w_list   <= hold_list;
            w_pic    <= hold_pic;
            w_role   <= ROLE_FIRST;
            w_wcode  <= hold_wcode;
            w_hcode  <= hold_hcode;
            w_xoff   <= hold_xoff;
            w_yoff   <= hold_yoff;
            w_ix     <= hold_ix;
            w_iy     <= hold_iy;
            w_xf     <= hold_xf;
            w_yf     <= hold_yf;
            w_weight <= hold_weight;
            w_offset <= hold_offset;
            w_logwd  <= hold_logwd;
        end
        else if (load_from_dec) begin
            w_list   <= d_list;
            w_pic    <= d_pic;
            w_role   <= d_role;
            w_wcode  <= d_wcode;
            w_hcode  <= d_hcode;
            w_xoff   <= d_xoff;
            w_yoff   <= d_yoff;
            w_ix     <= d_ix;
            w_iy     <= d_iy;
            w_xf     <= d_xf;
            w_yf     <= d_yf;
            w_weight <= d_weight;
            w_offset <= d_offset;
            w_logwd  <= d_logwd;
        end
    end

    // Held first of pair
    always @(posedge clk) begin
        if ((state == S_ACT) & act_hold) begin
            hold_list   <= d_list;
            hold_pic    <= d_pic;
            hold_wcode  <= d_wcode;
            hold_hcode  <= d_hcode;
            hold_xoff   <= d_xoff;
            hold_yoff   <= d_yoff;
            hold_ix     <= d_ix;
            hold_iy     <= d_iy;
            hold_xf     <= d_xf;
            hold_yf     <= d_yf;
            hold_weight <= d_weight;
            hold_offset <= d_offset;
            hold_logwd  <= d_logwd;
        end
    end

    // ------------------------------------------------------------------------
    // Window of the partition
    // ------------------------------------------------------------------------

    wire [4:0]  w_width  = 5'd16 >> w_wcode;
    wire [4:0]  w_height = 5'd16 >> w_hcode;

    reg  [13:0] win_left;
    reg  [13:0] win_right;
    reg  [13:0] win_top;
    reg  [13:0] win_bottom;
    reg  [12:0] clamp_left;
    reg  [12:0] clamp_right;
    reg  [12:0] clamp_top;
    reg  [12:0] clamp_bottom;
    reg  [13:0] xlo;
    reg  [13:0] xhi;
    reg  [13:0] ylo;
    reg  [13:0] yhi;
    reg  [13:0] new_x0;
    reg  [13:0] new_xmax;
    reg  [13:0] new_y0;
    reg  [13:0] new_ymax;
    reg  [1:0]  hit;

    reg  [3:0]  tag_valid;
    reg  [3:0]  tag_pic   [0:3];
    reg  [13:0] tag_x0    [0:3];
    reg  [13:0] tag_xmax  [0:3];
    reg  [13:0] tag_y0    [0:3];
    reg  [13:0] tag_ymax  [0:3];

    wire [1:0]  half_p = {w_list, 1'b0};
    wire [1:0]  half_q = {w_list, 1'b1};

    wire        hit_p = tag_valid[half_p] & (tag_pic[half_p] == w_pic) & (tag_x0[half_p] <= xlo) & (xhi <= tag_xmax[half_p]) & (tag_y0[half_p] <= ylo) & (yhi <= tag_ymax[half_p]);
    wire        hit_q = tag_valid[half_q] & (tag_pic[half_q] == w_pic) & (tag_x0[half_q] <= xlo) & (xhi <= tag_xmax[half_q]) & (tag_y0[half_q] <= ylo) & (yhi <= tag_ymax[half_q]);

    always @(posedge clk) begin
        if (state == S_W1) begin
            win_left   <= w_ix - 14'd2;
            win_right  <= w_ix + {9'd0, w_width} - 14'd6;
            win_top    <= w_iy - 14'd3;
            win_bottom <= w_iy + {9'd0, w_height} + 14'd3;
        end
        if (state == S_W2) begin
            clamp_left   <= clamp_to(win_left, width_max);
            clamp_right  <= clamp_to(win_right, width_max);
            clamp_top    <= clamp_to(win_top, height_max);
            clamp_bottom <= clamp_to(win_bottom, height_max);
        end
        if (state == S_W3) begin
            xlo      <= {1'b0, clamp_left[12:1], 1'b0};
            xhi      <= {1'b0, clamp_right[12:1], 1'b0} + 14'd11;
            ylo      <= {1'b0, clamp_top};
            yhi      <= {1'b0, clamp_bottom};
            new_x0   <= {1'b0, clamp_left[12:4], 4'd0};
            new_xmax <= {1'b0, clamp_left[12:4], 4'd0} + 14'd127;
            new_y0   <= {1'b0, clamp_top[12:2], 2'd0};
            new_ymax <= {1'b0, clamp_top[12:2], 2'd0} + 14'd63;
        end
        if (state == S_W4) begin
            hit <= {hit_q, hit_p};
        end
    end

    // ------------------------------------------------------------------------
    // Half states, reservations and fill start
    // ------------------------------------------------------------------------

    reg  [3:0]  filling;
    reg  [4:0]  res_count [0:3];
    reg  [1:0]  read_busy [0:3];
    reg  [1:0]  lru;

    wire [3:0]  half_free;

    genvar gi;
    generate
        for (gi = 0; gi < 4; gi = gi + 1) begin : g_free
            assign half_free[gi] = (res_count[gi] == 5'd0) & ~filling[gi] & (read_busy[gi] == 2'd0);
        end
    endgenerate

    assign half_ready = ~filling;

    wire        free_p    = half_free[half_p];
    wire        free_q    = half_free[half_q];
    wire        fill_idle = ~fill_busy & (filling == 4'd0);
    wire        any_hit   = hit[0] | hit[1];
    wire        hit_half  = ~(hit[0] & (~hit[1] | half_ready[half_p]));
    wire        fill_half_pick = (free_p & free_q) ? lru[w_list] : ~free_p;
    wire        fill_go   = ~any_hit & fill_idle & (free_p | free_q);

    assign decide_go = (state == S_DECIDE) & iq_space & (any_hit | fill_go);

    wire        chosen_half  = any_hit ? hit_half : fill_half_pick;
    wire [1:0]  chosen_index = {w_list, chosen_half};
    wire        fill_now     = decide_go & ~any_hit;

    integer i;

    always @(posedge clk) begin
        if (~rst_n) begin
            tag_valid <= 4'd0;
            filling   <= 4'd0;
            lru       <= 2'd0;
            for (i = 0; i < 4; i = i + 1) begin
                res_count[i] <= 5'd0;
                read_busy[i] <= 2'd0;
            end
        end
        else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (read_mark[i])
                    read_busy[i] <= 2'd3;
                else if (read_busy[i] != 2'd0)
                    read_busy[i] <= read_busy[i] - 2'd1;
                if (decide_go & (chosen_index == i[1:0]) & ~(release_valid & (release_index == i[1:0])))
                    res_count[i] <= res_count[i] + 5'd1;
                else if (~(decide_go & (chosen_index == i[1:0])) & release_valid & (release_index == i[1:0]))
                    res_count[i] <= res_count[i] - 5'd1;
            end
            if (fill_done)
                filling[{fill_done_ref, fill_done_half}] <= 1'b0;
            if (fill_now) begin
                filling[chosen_index]   <= 1'b1;
                tag_valid[chosen_index] <= 1'b1;
            end
            if (decide_go)
                lru[w_list] <= ~chosen_half;
            if ((state == S_ACT) & act_close_go & (d_kind == KIND_PICTURE))
                tag_valid <= 4'd0;
        end
    end

    always @(posedge clk) begin
        if (fill_now) begin
            tag_pic[chosen_index]  <= w_pic;
            tag_x0[chosen_index]   <= new_x0;
            tag_xmax[chosen_index] <= new_xmax;
            tag_y0[chosen_index]   <= new_y0;
            tag_ymax[chosen_index] <= new_ymax;
        end
    end

    always @(posedge clk) begin
        if (~rst_n)
            fill_start <= 1'b0;
        else
            fill_start <= fill_now;
        if (fill_now) begin
            fill_ref  <= w_list;
            fill_half <= chosen_half;
            fill_pic  <= w_pic;
            fill_x0   <= new_x0[11:0];
            fill_y0   <= new_y0[11:0];
        end
    end

    always @(posedge clk) begin
        if (rst_n & fill_now) begin
            assert (res_count[chosen_index] == 5'd0 && !filling[chosen_index] && read_busy[chosen_index] == 2'd0 && !read_mark[chosen_index])
                else $error("lmc_seq_check: fill started into a reserved, filling or read half %0d", chosen_index);
        end
    end

    // ------------------------------------------------------------------------
    // Issue queue push
    // ------------------------------------------------------------------------

    wire        push_discard = (state == S_ACT) & act_close_go & d_remainder;

    always @(posedge clk) begin
        if (~rst_n)
            iq_push <= 1'b0;
        else
            iq_push <= decide_go | push_discard;
        if (push_discard) begin
            iq_discard <= 1'b1;
            iq_count   <= remainder;
            iq_mode    <= ROLE_SINGLE;
        end
        else if (decide_go) begin
            iq_discard <= 1'b0;
            iq_count   <= 7'd0;
            iq_list    <= w_list;
            iq_half    <= chosen_half;
            iq_mode    <= w_role;
            iq_wcode   <= w_wcode;
            iq_hcode   <= w_hcode;
            iq_xoff    <= w_xoff;
            iq_yoff    <= w_yoff;
            iq_ix      <= w_ix;
            iq_iy      <= w_iy;
            iq_xf      <= w_xf;
            iq_yf      <= w_yf;
            iq_weight  <= w_weight;
            iq_offset  <= w_offset;
            iq_logwd   <= w_logwd;
            iq_mb_x    <= mb_x;
            iq_mb_y    <= mb_y[1:0];
            iq_bufsel  <= bufsel;
            iq_x0      <= any_hit ? tag_x0[chosen_index][12:0] : new_x0[12:0];
            iq_y0      <= any_hit ? tag_y0[chosen_index][12:0] : new_y0[12:0];
        end
    end

    // ------------------------------------------------------------------------
    // Sequence and macroblock accounting
    // ------------------------------------------------------------------------

    assign head_pop   = (state == S_IDLE) & head_valid;
    assign check_idle = (state == S_IDLE) & ~hold_valid;

    always @(posedge clk) begin
        if (head_pop)
            command <= head_data;
    end

    always @(posedge clk) begin
        if (~rst_n) begin
            state      <= S_IDLE;
            mb_open    <= 1'b0;
            mb_x       <= 8'd0;
            mb_y       <= 8'd0;
            bufsel     <= 1'b1;
            taken      <= 7'd0;
            hold_valid <= 1'b0;
            pair_next  <= 1'b0;
            err_event  <= 1'b0;
            err_code   <= 4'd0;
        end
        else begin
            err_event <= 1'b0;
            case (state)
                S_IDLE: begin
                    if (head_valid)
                        state <= S_DEC;
                end
                S_DEC: begin
                    state <= S_ACT;
                end
                S_ACT: begin
                    if (act_break) begin
                        hold_valid <= 1'b0;
                        err_event  <= 1'b1;
                        err_code   <= 4'd5;
                    end
                    else if (act_error) begin
                        hold_valid <= 1'b0;
                        err_event  <= 1'b1;
                        err_code   <= d_error;
                        state      <= S_IDLE;
                    end
                    else if (act_close) begin
                        if (act_close_go) begin
                            if (d_kind == KIND_HEADER) begin
                                mb_open <= 1'b1;
                                mb_x    <= d_mb_x;
                                mb_y    <= d_mb_y;
                                bufsel  <= ~bufsel;
                            end
                            else
                                mb_open <= 1'b0;
                            taken <= 7'd0;
                            state <= S_IDLE;
                        end
                    end
                    else if (act_hold) begin
                        hold_valid <= 1'b1;
                        state      <= S_IDLE;
                    end
                    else if (act_single) begin
                        taken     <= taken + d_beats;
                        pair_next <= 1'b0;
                        state     <= S_W1;
                    end
                    else if (act_pair) begin
                        hold_valid <= 1'b0;
                        taken      <= taken + d_beats;
                        pair_next  <= 1'b1;
                        state      <= S_W1;
                    end
                end
                S_W1: begin
                    state <= S_W2;
                end
                S_W2: begin
                    state <= S_W3;
                end
                S_W3: begin
                    state <= S_W4;
                end
                S_W4: begin
                    state <= S_DECIDE;
                end
                S_DECIDE: begin
                    if (decide_go) begin
                        if (pair_next) begin
                            pair_next <= 1'b0;
                            state     <= S_W1;
                        end
                        else
                            state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

endmodule
