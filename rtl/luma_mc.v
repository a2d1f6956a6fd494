// ============================================================================
// luma_mc.v : luma motion compensation and reconstruction block
// ============================================================================

module luma_mc (
    input  wire         clk,
    input  wire         cfg_clk,
    input  wire         rst_n,
    input  wire         cfg_rst_n,
    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,

    output wire         fetch_req_valid,
    input  wire         fetch_req_ready,
    output wire [43:0]  fetch_req_data,

    input  wire         fetch_rsp_valid,
    output wire         fetch_rsp_ready,
    input  wire [127:0] fetch_rsp_data,
    input  wire [3:0]   fetch_rsp_tag,

    input  wire         resid_valid,
    output wire         resid_ready,
    input  wire [35:0]  resid_data,

    output wire         pix_valid,
    output wire [31:0]  pix_data,
    output wire [15:0]  pix_pos,

    input  wire         cfg_req,
    input  wire         cfg_we,
    input  wire [7:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire [31:0]  cfg_rdata,
    output wire         cfg_ack
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire cfg_core_rst_n;

    lmc_rst_sync u_rst_sync_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_en   (scan_en),
        .rst_out_n (core_rst_n)
    );

    lmc_rst_sync u_rst_sync_cfg (
        .clk       (cfg_clk),
        .rst_in_n  (cfg_rst_n),
        .scan_en   (scan_en),
        .rst_out_n (cfg_core_rst_n)
    );

    // ------------------------------------------------------------------------
    // West port buffers
    // ------------------------------------------------------------------------

    wire         cmd_skid_ready;
    wire         cmd_int_valid;
    wire         cmd_int_ready;
    wire [63:0]  cmd_int_data;

    lmc_in_skid #(.WIDTH(64)) u_cmd_skid (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (cmd_valid),
        .in_ready  (cmd_skid_ready),
        .in_data   (cmd_data),
        .out_valid (cmd_int_valid),
        .out_ready (cmd_int_ready),
        .out_data  (cmd_int_data)
    );

    wire         req_int_valid;
    wire         req_int_ready;
    wire [43:0]  req_int_data;
    wire         req_skid_valid;

    lmc_skid #(.WIDTH(44)) u_fetch_req_skid (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (req_int_valid),
        .in_ready  (req_int_ready),
        .in_data   (req_int_data),
        .out_valid (req_skid_valid),
        .out_ready (fetch_req_ready),
        .out_data  (fetch_req_data)
    );

    wire         rsp_skid_ready;
    wire         rsp_int_valid;
    wire         rsp_int_ready;
    wire [131:0] rsp_int_bundle;

    lmc_in_skid #(.WIDTH(132)) u_fetch_rsp_skid (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (fetch_rsp_valid),
        .in_ready  (rsp_skid_ready),
        .in_data   ({fetch_rsp_tag, fetch_rsp_data}),
        .out_valid (rsp_int_valid),
        .out_ready (rsp_int_ready),
        .out_data  (rsp_int_bundle)
    );

    wire         resid_skid_ready;
    wire         resid_int_valid;
    wire         resid_int_ready;
    wire [35:0]  resid_int_data;

    lmc_in_skid #(.WIDTH(36)) u_resid_skid (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (resid_valid),
        .in_ready  (resid_skid_ready),
        .in_data   (resid_data),
        .out_valid (resid_int_valid),
        .out_ready (resid_int_ready),
        .out_data  (resid_int_data)
    );

    // Handshake outputs are cut at once by the raw reset pins.
    assign cmd_ready       = cmd_skid_ready & rst_n;
    assign fetch_req_valid = req_skid_valid & rst_n;
    assign fetch_rsp_ready = rsp_skid_ready & rst_n;
    assign resid_ready     = resid_skid_ready & rst_n;

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    wire         err_event;
    wire [3:0]   err_code;
    wire         seq_idle;
    wire         fill_busy;
    wire         fill_done;
    wire         fill_done_ref;
    wire         fill_done_half;
    wire         fill_count_event;
    wire         comb_pix_valid;
    wire [12:0]  pic_width;
    wire [12:0]  pic_height;
    wire         regs_cfg_ack;

    lmc_regs u_regs (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .cfg_clk    (cfg_clk),
        .cfg_rst_n  (cfg_core_rst_n),
        .scan_en    (scan_en),
        .cfg_req    (cfg_req),
        .cfg_we     (cfg_we),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata),
        .cfg_ack    (regs_cfg_ack),
        .err_event  (err_event),
        .err_code   (err_code),
        .idle       (seq_idle),
        .fill_busy  (fill_busy),
        .fill_done  (fill_count_event),
        .pix_valid  (comb_pix_valid),
        .pic_width  (pic_width),
        .pic_height (pic_height)
    );

    assign cfg_ack = regs_cfg_ack & cfg_rst_n;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    wire         rq_we;
    wire [5:0]   rq_addr;
    wire [35:0]  rq_data;
    wire         resid_pop;
    wire         fill_start;
    wire         fill_ref;
    wire         fill_half;
    wire [3:0]   fill_pic;
    wire [11:0]  fill_x0;
    wire [11:0]  fill_y0;
    wire         m_rd_valid;
    wire         m_rd_ref;
    wire         m_rd_half;
    wire [7:0]   m_rd_addr0;
    wire [7:0]   m_rd_addr1;
    wire [14:0]  m_rd_tag;
    wire         p_rd_valid;
    wire         p_rd_ref;
    wire         p_rd_half;
    wire [7:0]   p_rd_addr0;
    wire [7:0]   p_rd_addr1;
    wire [14:0]  p_rd_tag;
    wire         r_rd_valid;
    wire         r_rd_ref;
    wire         r_rd_half;
    wire [7:0]   r_rd_addr;
    wire [2:0]   r_rd_tag;
    wire         st_we;
    wire [2:0]   st_sid;
    wire [71:0]  st_data;

    lmc_seq u_seq (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .cmd_valid      (cmd_int_valid),
        .cmd_ready      (cmd_int_ready),
        .cmd_data       (cmd_int_data),
        .resid_valid    (resid_int_valid),
        .resid_ready    (resid_int_ready),
        .resid_data     (resid_int_data),
        .rq_we          (rq_we),
        .rq_addr        (rq_addr),
        .rq_data        (rq_data),
        .resid_pop      (resid_pop),
        .pic_width      (pic_width),
        .pic_height     (pic_height),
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
        .m_rd_valid     (m_rd_valid),
        .m_rd_ref       (m_rd_ref),
        .m_rd_half      (m_rd_half),
        .m_rd_addr0     (m_rd_addr0),
        .m_rd_addr1     (m_rd_addr1),
        .m_rd_tag       (m_rd_tag),
        .p_rd_valid     (p_rd_valid),
        .p_rd_ref       (p_rd_ref),
        .p_rd_half      (p_rd_half),
        .p_rd_addr0     (p_rd_addr0),
        .p_rd_addr1     (p_rd_addr1),
        .p_rd_tag       (p_rd_tag),
        .r_rd_valid     (r_rd_valid),
        .r_rd_ref       (r_rd_ref),
        .r_rd_half      (r_rd_half),
        .r_rd_addr      (r_rd_addr),
        .r_rd_tag       (r_rd_tag),
        .st_we          (st_we),
        .st_sid         (st_sid),
        .st_data        (st_data),
        .err_event      (err_event),
        .err_code       (err_code),
        .idle           (seq_idle)
    );

    // ------------------------------------------------------------------------
    // Tile fill
    // ------------------------------------------------------------------------

    wire         t_wr_valid;
    wire         t_wr_ref;
    wire         t_wr_half;
    wire [7:0]   t_wr_addr;
    wire [63:0]  t_wr_data0;
    wire [63:0]  t_wr_data1;
    wire         s_wr_valid;
    wire         s_wr_ref;
    wire         s_wr_half;
    wire [7:0]   s_wr_addr;
    wire [33:0]  s_wr_data;

    lmc_fill u_fill (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .fill_start       (fill_start),
        .fill_ref         (fill_ref),
        .fill_half        (fill_half),
        .fill_pic         (fill_pic),
        .fill_x0          (fill_x0),
        .fill_y0          (fill_y0),
        .fill_busy        (fill_busy),
        .fill_done        (fill_done),
        .fill_done_ref    (fill_done_ref),
        .fill_done_half   (fill_done_half),
        .req_valid        (req_int_valid),
        .req_ready        (req_int_ready),
        .req_data         (req_int_data),
        .rsp_valid        (rsp_int_valid),
        .rsp_ready        (rsp_int_ready),
        .rsp_data         (rsp_int_bundle[127:0]),
        .rsp_tag          (rsp_int_bundle[131:128]),
        .t_wr_valid       (t_wr_valid),
        .t_wr_ref         (t_wr_ref),
        .t_wr_half        (t_wr_half),
        .t_wr_addr        (t_wr_addr),
        .t_wr_data0       (t_wr_data0),
        .t_wr_data1       (t_wr_data1),
        .s_wr_valid       (s_wr_valid),
        .s_wr_ref         (s_wr_ref),
        .s_wr_half        (s_wr_half),
        .s_wr_addr        (s_wr_addr),
        .s_wr_data        (s_wr_data),
        .fill_count_event (fill_count_event)
    );

    // ------------------------------------------------------------------------
    // Tile cache
    // ------------------------------------------------------------------------

    wire [511:0] tile_rdata;
    wire [135:0] side_rdata;
    wire         m_valid;
    wire         m_ref;
    wire         m_half;
    wire [14:0]  m_tag;
    wire         p_valid;
    wire         p_ref;
    wire         p_half;
    wire [14:0]  p_tag;
    wire         r_valid;
    wire         r_ref;
    wire         r_half;
    wire [2:0]   r_tag;

    lmc_tcache u_tcache (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .m_rd_valid (m_rd_valid),
        .m_rd_ref   (m_rd_ref),
        .m_rd_half  (m_rd_half),
        .m_rd_addr0 (m_rd_addr0),
        .m_rd_addr1 (m_rd_addr1),
        .m_rd_tag   (m_rd_tag),
        .p_rd_valid (p_rd_valid),
        .p_rd_ref   (p_rd_ref),
        .p_rd_half  (p_rd_half),
        .p_rd_addr0 (p_rd_addr0),
        .p_rd_addr1 (p_rd_addr1),
        .p_rd_tag   (p_rd_tag),
        .r_rd_valid (r_rd_valid),
        .r_rd_ref   (r_rd_ref),
        .r_rd_half  (r_rd_half),
        .r_rd_addr  (r_rd_addr),
        .r_rd_tag   (r_rd_tag),
        .t_wr_valid (t_wr_valid),
        .t_wr_ref   (t_wr_ref),
        .t_wr_half  (t_wr_half),
        .t_wr_addr  (t_wr_addr),
        .t_wr_data0 (t_wr_data0),
        .t_wr_data1 (t_wr_data1),
        .s_wr_valid (s_wr_valid),
        .s_wr_ref   (s_wr_ref),
        .s_wr_half  (s_wr_half),
        .s_wr_addr  (s_wr_addr),
        .s_wr_data  (s_wr_data),
        .tile_rdata (tile_rdata),
        .side_rdata (side_rdata),
        .m_valid    (m_valid),
        .m_ref      (m_ref),
        .m_half     (m_half),
        .m_tag      (m_tag),
        .p_valid    (p_valid),
        .p_ref      (p_ref),
        .p_half     (p_half),
        .p_tag      (p_tag),
        .r_valid    (r_valid),
        .r_ref      (r_ref),
        .r_half     (r_half),
        .r_tag      (r_tag)
    );

    // ------------------------------------------------------------------------
    // datapath
    // ------------------------------------------------------------------------

    wire         main_valid;
    wire [2:0]   main_sid;
    wire         main_edge;
    wire         main_restore;
    wire         main_hist_pro;
    wire         main_emit;
    wire [3:0]   main_out;
    wire [3:0]   main_phase;
    wire [4:0]   main_col_base;
    wire [3:0]   main_col_lim;
    wire [47:0]  main_pixels;
    wire [9:0]   main_codes;
    wire [9:0]   main_scales;
    wire         pro_valid;
    wire         pro_edge;
    wire [47:0]  pro_pixels;
    wire [9:0]   pro_codes;
    wire [9:0]   pro_scales;
    wire         probe_emit;
    wire [2:0]   probe_sid;

    lmc_align u_align (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .tile_rdata    (tile_rdata),
        .side_rdata    (side_rdata),
        .m_valid       (m_valid),
        .m_ref         (m_ref),
        .m_half        (m_half),
        .m_tag         (m_tag),
        .p_valid       (p_valid),
        .p_ref         (p_ref),
        .p_half        (p_half),
        .p_tag         (p_tag),
        .r_valid       (r_valid),
        .r_ref         (r_ref),
        .r_half        (r_half),
        .r_tag         (r_tag),
        .st_we         (st_we),
        .st_sid        (st_sid),
        .st_data       (st_data),
        .main_valid    (main_valid),
        .main_sid      (main_sid),
        .main_edge     (main_edge),
        .main_restore  (main_restore),
        .main_hist_pro (main_hist_pro),
        .main_emit     (main_emit),
        .main_out      (main_out),
        .main_phase    (main_phase),
        .main_col_base (main_col_base),
        .main_col_lim  (main_col_lim),
        .main_pixels   (main_pixels),
        .main_codes    (main_codes),
        .main_scales   (main_scales),
        .pro_valid     (pro_valid),
        .pro_edge      (pro_edge),
        .pro_pixels    (pro_pixels),
        .pro_codes     (pro_codes),
        .pro_scales    (pro_scales),
        .probe_emit    (probe_emit),
        .probe_sid     (probe_sid)
    );

    wire         win_valid;
    wire [2:0]   win_sid;
    wire         win_emit;
    wire [3:0]   win_out;
    wire [3:0]   win_phase;
    wire [79:0]  win_segment;
    wire [35:0]  win_index;

    lmc_upsamp u_upsamp (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .main_valid    (main_valid),
        .main_sid      (main_sid),
        .main_edge     (main_edge),
        .main_restore  (main_restore),
        .main_hist_pro (main_hist_pro),
        .main_emit     (main_emit),
        .main_out      (main_out),
        .main_phase    (main_phase),
        .main_col_base (main_col_base),
        .main_col_lim  (main_col_lim),
        .main_pixels   (main_pixels),
        .main_codes    (main_codes),
        .main_scales   (main_scales),
        .pro_valid     (pro_valid),
        .pro_edge      (pro_edge),
        .pro_pixels    (pro_pixels),
        .pro_codes     (pro_codes),
        .pro_scales    (pro_scales),
        .win_valid     (win_valid),
        .win_sid       (win_sid),
        .win_emit      (win_emit),
        .win_out       (win_out),
        .win_phase     (win_phase),
        .win_segment   (win_segment),
        .win_index     (win_index)
    );

    wire         ahead_valid;
    wire [2:0]   ahead_sid;
    wire [3:0]   ahead_out;
    wire [31:0]  pred_samples;

    lmc_interp u_interp (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .win_valid    (win_valid),
        .win_sid      (win_sid),
        .win_emit     (win_emit),
        .win_out      (win_out),
        .win_phase    (win_phase),
        .win_segment  (win_segment),
        .win_index    (win_index),
        .ahead_valid  (ahead_valid),
        .ahead_sid    (ahead_sid),
        .ahead_out    (ahead_out),
        .pred_samples (pred_samples)
    );

    lmc_comb u_comb (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .ahead_valid  (ahead_valid),
        .ahead_sid    (ahead_sid),
        .ahead_out    (ahead_out),
        .pred_samples (pred_samples),
        .st_we        (st_we),
        .st_sid       (st_sid),
        .st_data      (st_data),
        .probe_emit   (probe_emit),
        .probe_sid    (probe_sid),
        .rq_we        (rq_we),
        .rq_addr      (rq_addr),
        .rq_data      (rq_data),
        .resid_pop    (resid_pop),
        .pix_valid    (comb_pix_valid),
        .pix_data     (pix_data),
        .pix_pos      (pix_pos)
    );

    // end of datapath

    // ------------------------------------------------------------------------
    // East port and scan
    // ------------------------------------------------------------------------

    assign pix_valid = comb_pix_valid & rst_n;

    // The flow stitches the chains; the RTL holds the ports only.
    assign scan_out = 9'b0;

endmodule
