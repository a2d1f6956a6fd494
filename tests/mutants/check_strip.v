// ============================================================================
// check_strip.v : check step and strip generator, as wired in lmc_seq
// ============================================================================
// Proof context for mutants of the two modules (tests/mutants/prove.py).
// The issue queue signals run between them as in lmc_seq; every other
// input is free, so a proof here holds in lmc_seq too.

module check_strip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        head_valid,
    input  wire [63:0] head_data,
    output wire        head_pop,
    input  wire [12:0] width_max,
    input  wire [12:0] height_max,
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
    input  wire [3:0]  read_mark,
    input  wire        release_valid,
    input  wire [1:0]  release_index,
    output wire [3:0]  half_ready,
    output wire        err_event,
    output wire [3:0]  err_code,
    output wire        check_idle,
    output wire        sq_push,
    output wire        sq_discard,
    output wire [6:0]  sq_count,
    output wire        sq_list,
    output wire        sq_half,
    output wire [2:0]  sq_sid,
    output wire [1:0]  sq_mode,
    output wire [4:0]  sq_rows,
    output wire        sq_frac,
    output wire [4:0]  sq_nlast,
    output wire        sq_last,
    output wire [2:0]  sq_k0,
    output wire [1:0]  sq_k1,
    output wire [3:0]  sq_cc,
    output wire [3:0]  sq_ccb,
    output wire [3:0]  sq_rr_first,
    output wire [3:0]  sq_rr_last,
    output wire [4:0]  sq_top,
    output wire [5:0]  sq_line,
    output wire        sq_bottom,
    output wire        sq_edge,
    output wire [5:0]  sq_lm2,
    output wire        sq_lm2_valid,
    output wire        sq_split,
    output wire [65:0] sq_info,
    input  wire        sq_space,
    output wire        strip_idle
);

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
        .clk           (clk),
        .rst_n         (rst_n),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_pop      (head_pop),
        .width_max     (width_max),
        .height_max    (height_max),
        .fill_start    (fill_start),
        .fill_ref      (fill_ref),
        .fill_half     (fill_half),
        .fill_pic      (fill_pic),
        .fill_x0       (fill_x0),
        .fill_y0       (fill_y0),
        .fill_busy     (fill_busy),
        .fill_done     (fill_done),
        .fill_done_ref (fill_done_ref),
        .fill_done_half(fill_done_half),
        .read_mark     (read_mark),
        .release_valid (release_valid),
        .release_index (release_index),
        .half_ready    (half_ready),
        .iq_space      (iq_space),
        .iq_push       (iq_push),
        .iq_discard    (iq_discard),
        .iq_count      (iq_count),
        .iq_list       (iq_list),
        .iq_half       (iq_half),
        .iq_mode       (iq_mode),
        .iq_wcode      (iq_wcode),
        .iq_hcode      (iq_hcode),
        .iq_xoff       (iq_xoff),
        .iq_yoff       (iq_yoff),
        .iq_ix         (iq_ix),
        .iq_iy         (iq_iy),
        .iq_xf         (iq_xf),
        .iq_yf         (iq_yf),
        .iq_weight     (iq_weight),
        .iq_offset     (iq_offset),
        .iq_logwd      (iq_logwd),
        .iq_mb_x       (iq_mb_x),
        .iq_mb_y       (iq_mb_y),
        .iq_bufsel     (iq_bufsel),
        .iq_x0         (iq_x0),
        .iq_y0         (iq_y0),
        .err_event     (err_event),
        .err_code      (err_code),
        .check_idle    (check_idle)
    );

    lmc_seq_strip u_strip (
        .clk           (clk),
        .rst_n         (rst_n),
        .width_max     (width_max),
        .height_max    (height_max),
        .iq_push       (iq_push),
        .iq_discard    (iq_discard),
        .iq_count      (iq_count),
        .iq_list       (iq_list),
        .iq_half       (iq_half),
        .iq_mode       (iq_mode),
        .iq_wcode      (iq_wcode),
        .iq_hcode      (iq_hcode),
        .iq_xoff       (iq_xoff),
        .iq_yoff       (iq_yoff),
        .iq_ix         (iq_ix),
        .iq_iy         (iq_iy),
        .iq_xf         (iq_xf),
        .iq_yf         (iq_yf),
        .iq_weight     (iq_weight),
        .iq_offset     (iq_offset),
        .iq_logwd      (iq_logwd),
        .iq_mb_x       (iq_mb_x),
        .iq_mb_y       (iq_mb_y),
        .iq_bufsel     (iq_bufsel),
        .iq_x0         (iq_x0),
        .iq_y0         (iq_y0),
        .iq_space      (iq_space),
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
        .strip_idle    (strip_idle)
    );

endmodule
