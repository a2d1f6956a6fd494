// ============================================================================
// lmc_seq.v : block sequencer
// ============================================================================

module lmc_seq (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        cmd_valid,
    output wire        cmd_ready,
    input  wire [63:0] cmd_data,

    input  wire        resid_valid,
    output wire        resid_ready,
    input  wire [35:0] resid_data,
    output wire        rq_we,
    output wire [5:0]  rq_addr,
    output wire [35:0] rq_data,
    input  wire        resid_pop,

    input  wire [12:0] pic_width,
    input  wire [12:0] pic_height,

    output wire        fill_start,
    output wire        fill_ref,
    output wire        fill_half,
    output wire [3:0]  fill_pic,
    output wire [11:0] fill_x0,
    output wire [11:0] fill_y0,
    input  wire        fill_busy,
    input  wire        fill_done,
    input  wire        fill_done_ref,
    input  wire        fill_done_half,

    output wire        m_rd_valid,
    output wire        m_rd_ref,
    output wire        m_rd_half,
    output wire [7:0]  m_rd_addr0,
    output wire [7:0]  m_rd_addr1,
    output wire [14:0] m_rd_tag,
    output wire        p_rd_valid,
    output wire        p_rd_ref,
    output wire        p_rd_half,
    output wire [7:0]  p_rd_addr0,
    output wire [7:0]  p_rd_addr1,
    output wire [14:0] p_rd_tag,
    output wire        r_rd_valid,
    output wire        r_rd_ref,
    output wire        r_rd_half,
    output wire [7:0]  r_rd_addr,
    output wire [2:0]  r_rd_tag,

    output wire        st_we,
    output wire [2:0]  st_sid,
    output wire [71:0] st_data,

    output wire        err_event,
    output wire [3:0]  err_code,
    output reg         idle
);

    // ------------------------------------------------------------------------
    // Picture limits
    // ------------------------------------------------------------------------

    reg  [12:0] width_max;
    reg  [12:0] height_max;

    always @(posedge clk) begin
        width_max  <= pic_width - 13'd1;
        height_max <= pic_height - 13'd1;
    end

    // ------------------------------------------------------------------------
    // Command queue
    // ------------------------------------------------------------------------

    reg  [63:0] queue [0:15];
    reg  [3:0]  queue_head;
    reg  [3:0]  queue_tail;
    reg  [4:0]  queue_used;

    wire        queue_pop;
    wire        queue_push = cmd_valid & cmd_ready;

    assign cmd_ready = ~queue_used[4];

    always @(posedge clk) begin
        if (queue_push)
            queue[queue_tail] <= cmd_data;
    end

    always @(posedge clk) begin
        if (~rst_n) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_used <= 5'd0;
        end
        else begin
            if (queue_push)
                queue_tail <= queue_tail + 4'd1;
            if (queue_pop)
                queue_head <= queue_head + 4'd1;
            queue_used <= queue_used + {4'd0, queue_push} - {4'd0, queue_pop};
        end
    end

    // ------------------------------------------------------------------------
    // Check step
    // ------------------------------------------------------------------------

    wire [3:0]  read_mark;
    wire        release_valid;
    wire [1:0]  release_index;
    wire [3:0]  half_ready;
    wire        check_idle;

    wire        iq_space;
    wire        iq_push;
    wire        iq_discard;
    wire [6:0]  iq_count;
    wire        iq_list;
    wire        iq_half;
    wire [1:0]  iq_mode;
    wire [1:0]  iq_wcode;
    wire [1:0]  iq_hcode;
    wire [1:0]  iq_xoff;
    wire [1:0]  iq_yoff;
    wire [13:0] iq_ix;
    wire [13:0] iq_iy;
    wire [1:0]  iq_xf;
    wire [1:0]  iq_yf;
    wire [8:0]  iq_weight;
    wire [7:0]  iq_offset;
    wire [2:0]  iq_logwd;
    wire [7:0]  iq_mb_x;
    wire [1:0]  iq_mb_y;
    wire        iq_bufsel;
    wire [12:0] iq_x0;
    wire [12:0] iq_y0;

    lmc_seq_check u_check (
        .clk            (clk),
        .rst_n          (rst_n),
        .head_valid     (queue_used != 5'd0),
        .head_data      (queue[queue_head]),
        .head_pop       (queue_pop),
        .width_max      (width_max),
        .height_max     (height_max),
        .fill_start     (fill_start),
        .fill_ref       (fill_ref),
        .fill_half      (fill_half),
        .fill_pic       (fill_pic),
        .fill_x0        (fill_x0),
        .fill_y0        (fill_y0),
        .fill_busy      (fill_busy),
        .fill_done      (fill_done),
        .fill_done_ref  (fill_done_ref),
        .fill_done_half (fill_done_half),
        .read_mark      (read_mark),
        .release_valid  (release_valid),
        .release_index  (release_index),
        .half_ready     (half_ready),
        .iq_space       (iq_space),
        .iq_push        (iq_push),
        .iq_discard     (iq_discard),
        .iq_count       (iq_count),
        .iq_list        (iq_list),
        .iq_half        (iq_half),
        .iq_mode        (iq_mode),
        .iq_wcode       (iq_wcode),
        .iq_hcode       (iq_hcode),
        .iq_xoff        (iq_xoff),
        .iq_yoff        (iq_yoff),
        .iq_ix          (iq_ix),
        .iq_iy          (iq_iy),
        .iq_xf          (iq_xf),
        .iq_yf          (iq_yf),
        .iq_weight      (iq_weight),
        .iq_offset      (iq_offset),
        .iq_logwd       (iq_logwd),
        .iq_mb_x        (iq_mb_x),
        .iq_mb_y        (iq_mb_y),
        .iq_bufsel      (iq_bufsel),
        .iq_x0          (iq_x0),
        .iq_y0          (iq_y0),
        .err_event      (err_event),
        .err_code       (err_code),
        .check_idle     (check_idle)
    );

    // ------------------------------------------------------------------------
    // Strip generator
    // ------------------------------------------------------------------------

    wire        sq_space;
    wire        sq_push;
    wire        sq_discard;
    wire [6:0]  sq_count;
    wire        sq_list;
    wire        sq_half;
    wire [2:0]  sq_sid;
    wire [1:0]  sq_mode;
    wire [4:0]  sq_rows;
    wire        sq_frac;
    wire [4:0]  sq_nlast;
    wire        sq_last;
    wire [2:0]  sq_k0;
    wire [1:0]  sq_k1;
    wire [3:0]  sq_cc;
    wire [3:0]  sq_ccb;
    wire [3:0]  sq_rr_first;
    wire [3:0]  sq_rr_last;
    wire [4:0]  sq_top;
    wire [5:0]  sq_line;
    wire        sq_bottom;
    wire        sq_edge;
    wire [5:0]  sq_lm2;
    wire        sq_lm2_valid;
    wire        sq_split;
    wire [65:0] sq_info;
    wire        strip_idle;

    lmc_seq_strip u_strip (
        .clk          (clk),
        .rst_n        (rst_n),
        .width_max    (width_max),
        .height_max   (height_max),
        .iq_push      (iq_push),
        .iq_discard   (iq_discard),
        .iq_count     (iq_count),
        .iq_list      (iq_list),
        .iq_half      (iq_half),
        .iq_mode      (iq_mode),
        .iq_wcode     (iq_wcode),
        .iq_hcode     (iq_hcode),
        .iq_xoff      (iq_xoff),
        .iq_yoff      (iq_yoff),
        .iq_ix        (iq_ix),
        .iq_iy        (iq_iy),
        .iq_xf        (iq_xf),
        .iq_yf        (iq_yf),
        .iq_weight    (iq_weight),
        .iq_offset    (iq_offset),
        .iq_logwd     (iq_logwd),
        .iq_mb_x      (iq_mb_x),
        .iq_mb_y      (iq_mb_y),
        .iq_bufsel    (iq_bufsel),
        .iq_x0        (iq_x0),
        .iq_y0        (iq_y0),
        .iq_space     (iq_space),
        .sq_push      (sq_push),
        .sq_discard   (sq_discard),
        .sq_count     (sq_count),
        .sq_list      (sq_list),
        .sq_half      (sq_half),
        .sq_sid       (sq_sid),
        .sq_mode      (sq_mode),
        .sq_rows      (sq_rows),
        .sq_frac      (sq_frac),
        .sq_nlast     (sq_nlast),
        .sq_last      (sq_last),
        .sq_k0        (sq_k0),
        .sq_k1        (sq_k1),
        .sq_cc        (sq_cc),
        .sq_ccb       (sq_ccb),
        .sq_rr_first  (sq_rr_first),
        .sq_rr_last   (sq_rr_last),
        .sq_top       (sq_top),
        .sq_line      (sq_line),
        .sq_bottom    (sq_bottom),
        .sq_edge      (sq_edge),
        .sq_lm2       (sq_lm2),
        .sq_lm2_valid (sq_lm2_valid),
        .sq_split     (sq_split),
        .sq_info      (sq_info),
        .sq_space     (sq_space),
        .strip_idle   (strip_idle)
    );

    // ------------------------------------------------------------------------
    // Row issue and record reads
    // ------------------------------------------------------------------------

    // The last fill write reaches the memory at the edge that ends the
    // fill_done cycle; a read decided in that cycle samples the memory two
    // edges later, so the half is open for reads one cycle before READY.
    wire [3:0]  fill_done_mark = fill_done ? (4'd1 << {fill_done_ref, fill_done_half}) : 4'd0;
    wire [3:0]  half_open      = half_ready | fill_done_mark;

    wire [87:0] slot_info;
    wire [7:0]  loaded;
    wire [1:0]  free_valid;
    wire [3:0]  free_set;
    wire        issue_idle;

    lmc_seq_issue u_issue (
        .clk           (clk),
        .rst_n         (rst_n),
        .sq_push       (sq_push),
        .sq_discard    (sq_discard),
        .sq_count      (sq_count),
        .sq_list       (sq_list),
        .sq_half       (sq_half),
        .sq_sid        (sq_sid),
        .sq_mode       (sq_mode),
        .sq_rows       (sq_rows),
        .sq_frac       (sq_frac),
        .sq_nlast      (sq_nlast),
        .sq_last       (sq_last),
        .sq_k0         (sq_k0),
        .sq_k1         (sq_k1),
        .sq_cc         (sq_cc),
        .sq_ccb        (sq_ccb),
        .sq_rr_first   (sq_rr_first),
        .sq_rr_last    (sq_rr_last),
        .sq_top        (sq_top),
        .sq_line       (sq_line),
        .sq_bottom     (sq_bottom),
        .sq_edge       (sq_edge),
        .sq_lm2        (sq_lm2),
        .sq_lm2_valid  (sq_lm2_valid),
        .sq_split      (sq_split),
        .sq_info       (sq_info),
        .sq_space      (sq_space),
        .half_open     (half_open),
        .slot_info     (slot_info),
        .loaded        (loaded),
        .free_valid    (free_valid),
        .free_set      (free_set),
        .resid_valid   (resid_valid),
        .resid_ready   (resid_ready),
        .resid_data    (resid_data),
        .rq_we         (rq_we),
        .rq_addr       (rq_addr),
        .rq_data       (rq_data),
        .resid_pop     (resid_pop),
        .m_rd_valid    (m_rd_valid),
        .m_rd_ref      (m_rd_ref),
        .m_rd_half     (m_rd_half),
        .m_rd_addr0    (m_rd_addr0),
        .m_rd_addr1    (m_rd_addr1),
        .m_rd_tag      (m_rd_tag),
        .p_rd_valid    (p_rd_valid),
        .p_rd_ref      (p_rd_ref),
        .p_rd_half     (p_rd_half),
        .p_rd_addr0    (p_rd_addr0),
        .p_rd_addr1    (p_rd_addr1),
        .p_rd_tag      (p_rd_tag),
        .st_we         (st_we),
        .st_sid        (st_sid),
        .st_data       (st_data),
        .release_valid (release_valid),
        .release_index (release_index),
        .issue_idle    (issue_idle)
    );

    lmc_seq_rec u_rec (
        .clk        (clk),
        .rst_n      (rst_n),
        .slot_info  (slot_info),
        .half_open  (half_open),
        .free_valid (free_valid),
        .free_set   (free_set),
        .loaded     (loaded),
        .r_rd_valid (r_rd_valid),
        .r_rd_ref   (r_rd_ref),
        .r_rd_half  (r_rd_half),
        .r_rd_addr  (r_rd_addr),
        .r_rd_tag   (r_rd_tag)
    );

    // ------------------------------------------------------------------------
    // Halves read in this cycle
    // ------------------------------------------------------------------------

    wire [3:0]  main_mark   = m_rd_valid ? (4'd1 << {m_rd_ref, m_rd_half}) : 4'd0;
    wire [3:0]  pro_mark    = p_rd_valid ? (4'd1 << {p_rd_ref, p_rd_half}) : 4'd0;
    wire [3:0]  record_mark = r_rd_valid ? (4'd1 << {r_rd_ref, r_rd_half}) : 4'd0;

    assign read_mark = main_mark | pro_mark | record_mark;

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (~rst_n)
            idle <= 1'b0;
        else
            idle <= (queue_used == 5'd0) & check_idle & strip_idle & issue_idle & (half_ready == 4'hF) & ~fill_busy;
    end

    // ------------------------------------------------------------------------
    // Fill and read exclusion
    // ------------------------------------------------------------------------

    // A half between fill_start and fill_done is never read, and a fill never
    // starts into a half that had a read request in the last two cycles.
    reg  [3:0]  fill_open;
    reg  [3:0]  read_recent;

    wire [1:0]  fill_index = {fill_ref, fill_half};

    always @(posedge clk) begin
        if (~rst_n) begin
            fill_open   <= 4'd0;
            read_recent <= 4'd0;
        end
        else begin
            read_recent <= read_mark;
            if (fill_done)
                fill_open[{fill_done_ref, fill_done_half}] <= 1'b0;
            if (fill_start)
                fill_open[fill_index] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert ((read_mark & fill_open) == 4'd0)
                else $error("lmc_seq: read request into a half that is being filled");
            if (fill_start) begin
                assert (((read_mark | read_recent) & (4'd1 << fill_index)) == 4'd0)
                    else $error("lmc_seq: fill started into a half with a read in flight");
            end
        end
    end

endmodule
