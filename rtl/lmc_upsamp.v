// ============================================================================
// lmc_upsamp.v : dropped-pixel restoration and column clamp
// ============================================================================

module lmc_upsamp (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          main_valid,
    input  wire [2:0]    main_sid,
    input  wire          main_edge,
    input  wire          main_restore,
    input  wire          main_hist_pro,
    input  wire          main_emit,
    input  wire [3:0]    main_out,
    input  wire [3:0]    main_phase,
    input  wire [4:0]    main_col_base,
    input  wire [3:0]    main_col_lim,
    input  wire [47:0]   main_pixels,
    input  wire [9:0]    main_codes,
    input  wire [9:0]    main_scales,

    input  wire          pro_valid,
    input  wire          pro_edge,
    input  wire [47:0]   pro_pixels,
    input  wire [9:0]    pro_codes,
    input  wire [9:0]    pro_scales,

    output reg           win_valid,
    output reg  [2:0]    win_sid,
    output reg           win_emit,
    output reg  [3:0]    win_out,
    output reg  [3:0]    win_phase,
    output reg  [79:0]   win_segment,
    output reg  [35:0]   win_index
);

    // ========================================================================
    // Row histories
    // ========================================================================
    // The newer row of each history keeps its codes, scales and edge flag
    // because it becomes the middle row of the next restored row.

    reg  [47:0] hist_old_pixels;
    reg  [47:0] hist_new_pixels;
    reg  [9:0]  hist_new_codes;
    reg  [9:0]  hist_new_scales;
    reg         hist_new_edge;

    reg  [47:0] pro_old_pixels;
    reg  [47:0] pro_new_pixels;
    reg  [9:0]  pro_new_codes;
    reg  [9:0]  pro_new_scales;
    reg         pro_new_edge;

    wire        hist_clk;
    wire        pro_hist_clk;

    lmc_icg u_icg_hist (
        .clk         (clk),
        .enable      (main_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (hist_clk)
    );

    lmc_icg u_icg_pro_hist (
        .clk         (clk),
        .enable      (pro_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pro_hist_clk)
    );

    // the first restored row of a strip with a prologue-path prologue
    // continues the main history from the prologue's second row
    always @(posedge hist_clk) begin
        hist_old_pixels <= main_hist_pro ? pro_new_pixels : hist_new_pixels;
        hist_new_pixels <= main_pixels;
        hist_new_codes  <= main_codes;
        hist_new_scales <= main_scales;
        hist_new_edge   <= main_edge;
    end

    always @(posedge pro_hist_clk) begin
        pro_old_pixels <= pro_new_pixels;
        pro_new_pixels <= pro_pixels;
        pro_new_codes  <= pro_codes;
        pro_new_scales <= pro_scales;
        pro_new_edge   <= pro_edge;
    end

    // ========================================================================
    // Stage R+4: gradients and the three candidate values
    // ========================================================================

    wire [47:0] up_pixels  = main_hist_pro ? pro_old_pixels : hist_old_pixels;
    wire [47:0] mid_pixels = main_hist_pro ? pro_new_pixels : hist_new_pixels;
    wire [9:0]  mid_codes  = main_hist_pro ? pro_new_codes  : hist_new_codes;
    wire [9:0]  mid_scales = main_hist_pro ? pro_new_scales : hist_new_scales;
    wire        mid_edge   = main_hist_pro ? pro_new_edge   : hist_new_edge;

    // column W-1 is dropped pixel col_lim / 2 when col_lim is odd and below 11
    wire        right_edge       = main_col_lim[0] & (main_col_lim < 4'd11);
    wire [2:0]  right_edge_pixel = main_col_lim[3:1];

    // clip255(((left + right + 1) >> 1) + residual) as one three-operand sum
    function [7:0] restored;
        input [7:0] left;
        input [7:0] right;
        input [5:0] residual;
        reg   [10:0] total;
        begin
            total    = {3'b000, left} + {3'b000, right} + {{4{residual[5]}}, residual, 1'b1};
            restored = total[10] ? 8'd0 : (total[9] ? 8'd255 : total[8:1]);
        end
    endfunction

    wire [119:0] pair_values;
    wire [119:0] gradients;
    wire [4:0]   forced;
    wire [29:0]  residuals;

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : g_dropped
            wire [7:0] mid_left   = mid_pixels[8*k +: 8];
            wire [7:0] mid_right  = mid_pixels[8*k + 8 +: 8];
            wire [7:0] up_left    = up_pixels[8*k +: 8];
            wire [7:0] up_right   = up_pixels[8*k + 8 +: 8];
            wire [7:0] down_left  = main_pixels[8*k +: 8];
            wire [7:0] down_right = main_pixels[8*k + 8 +: 8];

            // absolute differences, both signs at once
            wire [8:0] diff_h     = {1'b0, mid_left}   - {1'b0, mid_right};
            wire [8:0] diff_d     = {1'b0, up_left}    - {1'b0, down_right};
            wire [8:0] diff_a     = {1'b0, up_right}   - {1'b0, down_left};
            wire [7:0] negated_h  = mid_right  - mid_left;
            wire [7:0] negated_d  = down_right - up_left;
            wire [7:0] negated_a  = down_left  - up_right;
            wire [7:0] grad_h     = diff_h[8] ? negated_h : diff_h[7:0];
            wire [7:0] grad_d     = diff_d[8] ? negated_d : diff_d[7:0];
            wire [7:0] grad_a     = diff_a[8] ? negated_a : diff_a[7:0];

            // the three candidate values, restored and clipped
            wire       at_right = right_edge & (right_edge_pixel == k);
            wire [5:0] residual = residuals[6*k +: 6];
            wire [7:0] value_h  = restored(mid_left, at_right ? mid_left : mid_right, residual);
            wire [7:0] value_d  = restored(up_left, down_right, residual);
            wire [7:0] value_a  = restored(up_right, down_left, residual);

            assign pair_values[24*k +: 24] = {value_a, value_d, value_h};
            assign gradients[24*k +: 24]   = {grad_a, grad_d, grad_h};
            assign forced[k]               = mid_edge | at_right;

            // residual (2 * code - 3) * 2^scale
            wire [1:0]        code  = mid_codes[2*k +: 2];
            wire [1:0]        scale = mid_scales[2*k +: 2];
            wire signed [5:0] odd   = $signed({3'b000, code, 1'b1}) - 6'sd4;

            assign residuals[6*k +: 6] = odd <<< scale;
        end
    endgenerate

    // clamp indices of the nine window columns
    reg  [35:0]       clamp_index;
    reg  signed [5:0] column;
    integer           j;

    always @(*) begin
        for (j = 0; j < 9; j = j + 1) begin
            column = $signed({main_col_base[4], main_col_base}) + j;
            if (column < 0) begin
                clamp_index[4*j +: 4] = 4'd0;
            end else if (column[3:0] > main_col_lim) begin
                clamp_index[4*j +: 4] = main_col_lim;
            end else begin
                clamp_index[4*j +: 4] = column[3:0];
            end
        end
    end

    reg         rest4_valid;
    reg  [2:0]  rest4_sid;
    reg         rest4_emit;
    reg  [3:0]  rest4_out;
    reg  [3:0]  rest4_phase;
    reg  [119:0] rest4_values;
    reg  [119:0] rest4_gradients;
    reg  [4:0]   rest4_forced;
    reg  [39:0] rest4_stored;
    reg  [35:0] rest4_index;

    wire        restore_row = main_valid & main_restore;
    wire        rest4_clk;

    lmc_icg u_icg_rest4 (
        .clk         (clk),
        .enable      (restore_row | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rest4_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            rest4_valid <= 1'b0;
        end else begin
            rest4_valid <= restore_row;
        end
    end

    always @(posedge clk) begin
        rest4_sid   <= main_sid;
        rest4_emit  <= main_emit;
        rest4_out   <= main_out;
        rest4_phase <= main_phase;
    end

    always @(posedge rest4_clk) begin
        rest4_values    <= pair_values;
        rest4_gradients <= gradients;
        rest4_forced    <= forced;
        rest4_stored    <= mid_pixels[39:0];
        rest4_index     <= clamp_index;
    end

    // ========================================================================
    // Stage R+5: direction choice
    // ========================================================================
    // The column clamp selects from this segment in lmc_interp.

    wire [79:0] segment;

    generate
        for (k = 0; k < 5; k = k + 1) begin : g_restore
            wire [7:0] grad_h = rest4_gradients[24*k      +: 8];
            wire [7:0] grad_d = rest4_gradients[24*k + 8  +: 8];
            wire [7:0] grad_a = rest4_gradients[24*k + 16 +: 8];

            // ties: horizontal, then diagonal, then antidiagonal
            wire       take_h = rest4_forced[k] | ((grad_h <= grad_d) & (grad_h <= grad_a));
            wire       take_d = grad_d <= grad_a;

            assign segment[16*k +: 8]     = rest4_stored[8*k +: 8];
            assign segment[16*k + 8 +: 8] = take_h ? rest4_values[24*k +: 8] : (take_d ? rest4_values[24*k + 8 +: 8] : rest4_values[24*k + 16 +: 8]);
        end
    endgenerate

    wire win_clk;

    lmc_icg u_icg_win (
        .clk         (clk),
        .enable      (rest4_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (win_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            win_valid <= 1'b0;
        end else begin
            win_valid <= rest4_valid;
        end
    end

    always @(posedge clk) begin
        win_sid   <= rest4_sid;
        win_emit  <= rest4_emit;
        win_out   <= rest4_out;
        win_phase <= rest4_phase;
    end

    always @(posedge win_clk) begin
        win_segment <= segment;
        win_index   <= rest4_index;
    end

endmodule
