// ============================================================================
// lmc_seq_issue.v : strip queue, row issue and residual accounting
// ============================================================================

module lmc_seq_issue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sq_push,
    input  wire        sq_discard,
    input  wire [6:0]  sq_count,
    input  wire        sq_list,
    input  wire        sq_half,
    input  wire [2:0]  sq_sid,
    input  wire [1:0]  sq_mode,
    input  wire [4:0]  sq_rows,
    input  wire        sq_frac,
    input  wire [4:0]  sq_nlast,
    input  wire        sq_last,
    input  wire [2:0]  sq_k0,
    input  wire [1:0]  sq_k1,
    input  wire [3:0]  sq_cc,
    input  wire [3:0]  sq_ccb,
    input  wire [3:0]  sq_rr_first,
    input  wire [3:0]  sq_rr_last,
    input  wire [4:0]  sq_top,
    input  wire [5:0]  sq_line,
    input  wire        sq_bottom,
    input  wire        sq_edge,
    input  wire [5:0]  sq_lm2,
    input  wire        sq_lm2_valid,
    input  wire        sq_split,
    input  wire [65:0] sq_info,
    output wire        sq_space,

    input  wire [3:0]  half_open,

    output wire [87:0] slot_info,
    input  wire [7:0]  loaded,
    output reg  [1:0]  free_valid,
    output reg  [3:0]  free_set,

    input  wire        resid_valid,
    output wire        resid_ready,
    input  wire [35:0] resid_data,
    output reg         rq_we,
    output reg  [5:0]  rq_addr,
    output reg  [35:0] rq_data,
    input  wire        resid_pop,

    output reg         m_rd_valid,
    output reg         m_rd_ref,
    output reg         m_rd_half,
    output reg  [7:0]  m_rd_addr0,
    output reg  [7:0]  m_rd_addr1,
    output reg  [14:0] m_rd_tag,
    output reg         p_rd_valid,
    output reg         p_rd_ref,
    output reg         p_rd_half,
    output reg  [7:0]  p_rd_addr0,
    output reg  [7:0]  p_rd_addr1,
    output reg  [14:0] p_rd_tag,

    output reg         st_we,
    output reg  [2:0]  st_sid,
    output reg  [71:0] st_data,

    output reg         release_valid,
    output reg  [1:0]  release_index,

    output wire        issue_idle
);

    // Row walk state {top[4:0], line[5:0], bottom, edge}: top counts the rows
    // still above the picture, bottom marks the clamp at row H-1.
    function [12:0] walk_next;
        input [12:0] walk;
        input [5:0]  line_before_bottom;
        input        line_before_bottom_valid;
        reg   [4:0]  top;
        reg   [5:0]  line;
        reg          bottom;
        reg          stay;
        reg          bottom_next;
        begin
            top         = walk[12:8];
            line        = walk[7:2];
            bottom      = walk[1];
            stay        = (top != 5'd0) | bottom;
            bottom_next = bottom | (~stay & line_before_bottom_valid & (line == line_before_bottom));
            walk_next   = {top - {4'd0, (top != 5'd0)}, stay ? line : line + 6'd1, bottom_next, (top != 5'd0) | bottom_next};
        end
    endfunction

    function group_end;
        input [12:0] walk;
        begin
            group_end = (walk[12:8] == 5'd0) & ~walk[1] & (walk[3:2] == 2'd3);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Strip queue
    // ------------------------------------------------------------------------

    reg  [3:0]  s_valid;
    reg         s_discard [0:3];
    reg  [6:0]  s_count   [0:3];
    reg         s_list    [0:3];
    reg         s_half    [0:3];
    reg  [2:0]  s_sid     [0:3];
    reg  [2:0]  s_lseq    [0:3];
    reg  [1:0]  s_mode    [0:3];
    reg  [4:0]  s_rows    [0:3];
    reg         s_frac    [0:3];
    reg  [4:0]  s_nlast   [0:3];
    reg         s_last    [0:3];
    reg  [2:0]  s_k0      [0:3];
    reg  [1:0]  s_k1      [0:3];
    reg  [3:0]  s_cc      [0:3];
    reg  [3:0]  s_ccb     [0:3];
    reg  [3:0]  s_rr_first[0:3];
    reg  [3:0]  s_rr_last [0:3];
    reg  [12:0] s_walk    [0:3];
    reg  [5:0]  s_lm2     [0:3];
    reg         s_lm2_valid [0:3];
    reg         s_split   [0:3];
    reg  [65:0] s_info    [0:3];

    reg  [1:0]  sq_head;
    reg  [1:0]  sq_tail;
    reg  [2:0]  sq_used;
    reg  [2:0]  lseq_count [0:1];

    wire        sq_pop;

    assign sq_space = (sq_used + {2'd0, sq_push}) < 3'd4;

    always @(posedge clk) begin
        if (sq_push) begin
            s_discard[sq_tail]   <= sq_discard;
            s_count[sq_tail]     <= sq_count;
            s_list[sq_tail]      <= sq_list;
            s_half[sq_tail]      <= sq_half;
            s_sid[sq_tail]       <= sq_sid;
            s_lseq[sq_tail]      <= lseq_count[sq_list];
            s_mode[sq_tail]      <= sq_mode;
            s_rows[sq_tail]      <= sq_rows;
            s_frac[sq_tail]      <= sq_frac;
            s_nlast[sq_tail]     <= sq_nlast;
            s_last[sq_tail]      <= sq_last;
            s_k0[sq_tail]        <= sq_k0;
            s_k1[sq_tail]        <= sq_k1;
            s_cc[sq_tail]        <= sq_cc;
            s_ccb[sq_tail]       <= sq_ccb;
            s_rr_first[sq_tail]  <= sq_rr_first;
            s_rr_last[sq_tail]   <= sq_rr_last;
            s_walk[sq_tail]      <= {sq_top, sq_line, sq_bottom, sq_edge};
            s_lm2[sq_tail]       <= sq_lm2;
            s_lm2_valid[sq_tail] <= sq_lm2_valid;
            s_split[sq_tail]     <= sq_split;
            s_info[sq_tail]      <= sq_info;
        end
    end

    always @(posedge clk) begin
        if (~rst_n) begin
            s_valid       <= 4'd0;
            sq_head       <= 2'd0;
            sq_tail       <= 2'd0;
            sq_used       <= 3'd0;
            lseq_count[0] <= 3'd0;
            lseq_count[1] <= 3'd0;
        end
        else begin
            if (sq_push) begin
                sq_tail          <= sq_tail + 2'd1;
                s_valid[sq_tail] <= 1'b1;
                if (~sq_discard)
                    lseq_count[sq_list] <= lseq_count[sq_list] + 3'd1;
            end
            if (sq_pop) begin
                sq_head          <= sq_head + 2'd1;
                s_valid[sq_head] <= 1'b0;
            end
            sq_used <= sq_used + {2'd0, sq_push} - {2'd0, sq_pop};
        end
    end

    genvar gj;
    generate
        for (gj = 0; gj < 4; gj = gj + 1) begin : g_slot
            assign slot_info[22*gj +: 22] = {s_valid[gj] & ~s_discard[gj], s_list[gj], s_lseq[gj], s_half[gj],
                                             s_cc[gj], s_ccb[gj], s_rr_first[gj], s_rr_last[gj]};
        end
    endgenerate

    // Head of the strip queue
    wire        h_valid     = (sq_used != 3'd0);
    wire        h_discard   = s_discard[sq_head];
    wire [6:0]  h_count     = s_count[sq_head];
    wire        h_list      = s_list[sq_head];
    wire        h_half      = s_half[sq_head];
    wire [2:0]  h_sid       = s_sid[sq_head];
    wire [1:0]  h_mode      = s_mode[sq_head];
    wire [4:0]  h_rows      = s_rows[sq_head];
    wire [12:0] h_walk      = s_walk[sq_head];
    wire [5:0]  h_lm2       = s_lm2[sq_head];
    wire        h_lm2_valid = s_lm2_valid[sq_head];
    wire        h_split     = s_split[sq_head];
    wire [2:0]  h_k0        = s_k0[sq_head];
    wire [1:0]  h_k1        = s_k1[sq_head];

    // ------------------------------------------------------------------------
    // Residual FIFO write side and beat counts
    // ------------------------------------------------------------------------

    reg  [5:0]  write_pointer;
    reg  [5:0]  claim_pointer;
    reg  [6:0]  unclaimed;
    reg  [6:0]  occupancy;
    reg  [6:0]  pending_pop;

    wire        accept = resid_valid & resid_ready;

    assign resid_ready = ~occupancy[6];

    // ------------------------------------------------------------------------
    // Row issue
    // ------------------------------------------------------------------------

    reg         cur_valid;
    reg         cur_list;
    reg         cur_half;
    reg  [2:0]  cur_sid;
    reg  [4:0]  cur_nlast;
    reg  [4:0]  cur_npre;
    reg         cur_last;
    reg         cur_frac;
    reg         cur_pro;
    reg  [2:0]  cur_k0;
    reg  [1:0]  cur_k1;
    reg  [5:0]  cur_lm2;
    reg         cur_lm2_valid;
    reg  [4:0]  main_row;
    reg  [12:0] main_walk;
    reg         pro_phase;
    reg  [12:0] pro_walk;
    reg  [1:0]  set_pointer [0:1];

    wire [1:0]  cur_set       = set_pointer[cur_list];
    wire [1:0]  h_set         = set_pointer[h_list];
    wire [1:0]  h_set_next    = h_set + 2'd1;
    wire        cur_loaded    = loaded[{cur_list, cur_set}];
    wire        h_loaded      = loaded[{h_list, h_set}];
    wire        h_next_loaded = loaded[{h_list, h_set_next}];

    wire        main_go    = cur_valid & cur_loaded;
    wire        main_last  = (main_row == cur_nlast);
    wire        main_pre   = (main_row == cur_npre);
    wire        main_end   = main_last | group_end(main_walk);
    wire        h_strip    = h_valid & ~h_discard;
    wire        h_emits    = (h_mode != 2'd1);
    wire        h_resid_ok = ~h_emits | (unclaimed >= {2'd0, h_rows});
    wire        h_start_ok = h_strip & half_open[{h_list, h_half}] & h_resid_ok & h_loaded & (~h_split | h_next_loaded);
    wire        pro_start  = main_go & main_pre & ~pro_phase & h_start_ok & (h_list != cur_list);
    wire        pro_finish = main_go & main_last & pro_phase;
    wire        idle_start = ~cur_valid & h_start_ok;
    wire        discard_go = h_valid & h_discard & (pending_pop == 7'd0) & (unclaimed >= h_count);
    wire        start      = pro_start | idle_start;
    wire        claim_go   = start & h_emits;

    assign sq_pop = pro_finish | idle_start | discard_go;

    wire [6:0]  claim_amount   = claim_go ? {2'd0, h_rows} : 7'd0;
    wire [6:0]  discard_amount = discard_go ? h_count : 7'd0;

    always @(posedge clk) begin
        if (~rst_n) begin
            write_pointer <= 6'd0;
            claim_pointer <= 6'd0;
            unclaimed     <= 7'd0;
            occupancy     <= 7'd0;
            pending_pop   <= 7'd0;
            rq_we         <= 1'b0;
        end
        else begin
            rq_we <= accept;
            if (accept)
                write_pointer <= write_pointer + 6'd1;
            claim_pointer <= claim_pointer + claim_amount[5:0] + discard_amount[5:0];
            unclaimed     <= unclaimed + {6'd0, accept} - claim_amount - discard_amount;
            occupancy     <= occupancy + {6'd0, accept} - {6'd0, resid_pop} - discard_amount;
            pending_pop   <= pending_pop + claim_amount - {6'd0, resid_pop};
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            rq_addr <= write_pointer;
            rq_data <= resid_data;
        end
    end

    // Strip state
    always @(posedge clk) begin
        if (~rst_n) begin
            cur_valid      <= 1'b0;
            pro_phase      <= 1'b0;
            set_pointer[0] <= 2'd0;
            set_pointer[1] <= 2'd0;
        end
        else begin
            if (pro_start) begin
                pro_phase <= 1'b1;
                pro_walk  <= walk_next(h_walk, h_lm2, h_lm2_valid);
            end
            if (pro_finish | idle_start) begin
                cur_valid     <= 1'b1;
                cur_list      <= h_list;
                cur_half      <= h_half;
                cur_sid       <= h_sid;
                cur_nlast     <= s_nlast[sq_head];
                cur_npre      <= s_nlast[sq_head] - 5'd1;
                cur_last      <= s_last[sq_head];
                cur_frac      <= s_frac[sq_head];
                cur_k0        <= h_k0;
                cur_k1        <= h_k1;
                cur_lm2       <= h_lm2;
                cur_lm2_valid <= h_lm2_valid;
            end
            if (pro_finish) begin
                pro_phase <= 1'b0;
                cur_pro   <= 1'b1;
                main_row  <= 5'd2;
                main_walk <= walk_next(pro_walk, h_lm2, h_lm2_valid);
            end
            else if (idle_start) begin
                cur_pro   <= 1'b0;
                main_row  <= 5'd1;
                main_walk <= walk_next(h_walk, h_lm2, h_lm2_valid);
            end
            else if (main_go) begin
                if (main_last)
                    cur_valid <= 1'b0;
                main_row  <= main_row + 5'd1;
                main_walk <= walk_next(main_walk, cur_lm2, cur_lm2_valid);
            end

            // Record sets released by the last row of their group
            if (main_go & main_end)
                set_pointer[cur_list] <= cur_set + 2'd1;
            if ((start & h_split) | (pro_finish & group_end(pro_walk)))
                set_pointer[h_list] <= h_set + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (~rst_n) begin
            free_valid <= 2'd0;
        end
        else begin
            free_valid[0] <= (main_go & main_end & ~cur_list) | (((start & h_split) | (pro_finish & group_end(pro_walk))) & ~h_list);
            free_valid[1] <= (main_go & main_end & cur_list) | (((start & h_split) | (pro_finish & group_end(pro_walk))) & h_list);
        end
        free_set[1:0] <= (main_go & ~cur_list) ? cur_set : h_set;
        free_set[3:2] <= (main_go & cur_list) ? cur_set : h_set;
    end

    // ------------------------------------------------------------------------
    // Read requests and strip table
    // ------------------------------------------------------------------------

    wire [4:0]  emit_first = cur_frac ? 5'd7 : 5'd2;
    wire [4:0]  out_row    = main_row - emit_first;
    wire        main_emit  = (main_row >= emit_first);
    wire [5:0]  m_line     = idle_start ? h_walk[7:2] : main_walk[7:2];
    wire [2:0]  m_k0       = idle_start ? h_k0 : cur_k0;
    wire [1:0]  m_k1       = idle_start ? h_k1 : cur_k1;
    wire [12:0] p_walk     = pro_start ? h_walk : pro_walk;

    always @(posedge clk) begin
        if (~rst_n) begin
            m_rd_valid    <= 1'b0;
            p_rd_valid    <= 1'b0;
            st_we         <= 1'b0;
            release_valid <= 1'b0;
        end
        else begin
            m_rd_valid    <= main_go | idle_start;
            p_rd_valid    <= pro_start | pro_finish;
            st_we         <= start;
            release_valid <= main_go & main_last & cur_last;
        end
    end

    always @(posedge clk) begin
        if (main_go | idle_start) begin
            m_rd_ref   <= idle_start ? h_list : cur_list;
            m_rd_half  <= idle_start ? h_half : cur_half;
            m_rd_addr0 <= {m_line, 2'd0} + {5'd0, m_k0};
            m_rd_addr1 <= {m_line, m_k1};
        end
        if (idle_start)
            m_rd_tag <= {h_sid, h_set, h_walk[3:2], h_walk[0], 1'b0, 1'b0, 1'b0, 4'd0};
        else if (main_go)
            m_rd_tag <= {cur_sid, cur_set, main_walk[3:2], main_walk[0], (main_row >= 5'd2), cur_pro & (main_row == 5'd2), main_emit, main_emit ? out_row[3:0] : 4'd0};
        if (pro_start | pro_finish) begin
            p_rd_ref   <= h_list;
            p_rd_half  <= h_half;
            p_rd_addr0 <= {p_walk[7:2], 2'd0} + {5'd0, h_k0};
            p_rd_addr1 <= {p_walk[7:2], h_k1};
            p_rd_tag   <= {h_sid, h_set, p_walk[3:2], p_walk[0], 1'b0, 1'b0, 1'b0, 4'd0};
        end
        if (start) begin
            st_sid  <= h_sid;
            st_data <= {s_info[sq_head], claim_pointer};
        end
        if (main_go & main_last)
            release_index <= {cur_list, cur_half};
    end

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------

    // Rows still in the datapath keep the block busy until their beats leave.
    reg  [4:0]  drain;

    always @(posedge clk) begin
        if (~rst_n)
            drain <= 5'd0;
        else if (main_go | idle_start | pro_start | pro_finish)
            drain <= 5'd20;
        else if (drain != 5'd0)
            drain <= drain - 5'd1;
    end

    assign issue_idle = ~h_valid & ~cur_valid & (drain == 5'd0);

endmodule
