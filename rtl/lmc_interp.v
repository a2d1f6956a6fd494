// ============================================================================
// lmc_interp.v : six-tap and quarter-sample interpolation
// ============================================================================

module lmc_interp (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          win_valid,
    input  wire [2:0]    win_sid,
    input  wire          win_emit,
    input  wire [3:0]    win_out,
    input  wire [3:0]    win_phase,
    input  wire [79:0]   win_segment,
    input  wire [35:0]   win_index,

    output reg           ahead_valid,
    output reg  [2:0]    ahead_sid,
    output reg  [3:0]    ahead_out,
    output reg  [31:0]   pred_samples
);

    // ========================================================================
    // Carry-save helpers
    // ========================================================================

    function [19:0] csa_sum;
        input [19:0] x;
        input [19:0] y;
        input [19:0] z;
        csa_sum = x ^ y ^ z;
    endfunction

    function [19:0] csa_carry;
        input [19:0] x;
        input [19:0] y;
        input [19:0] z;
        csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // ========================================================================
    // Stage R+6: column clamp, horizontal six-tap reduced to three vectors
    // ========================================================================

    reg  [71:0] win_columns;
    integer     c;

    always @(*) begin
        for (c = 0; c < 9; c = c + 1) begin
            win_columns[8*c +: 8] = win_segment[8*win_index[4*c +: 4] +: 8];
        end
    end

    // b1 = (E + J) - 5 (F + I) + 20 (G + H). The two negated terms are
    // inverted and their two ones added back in the constant.

    wire [179:0] tap_vectors;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_horizontal
            wire [19:0] outer = {12'd0, win_columns[8*i      +: 8]} + {12'd0, win_columns[8*i + 40 +: 8]};
            wire [19:0] inner = {12'd0, win_columns[8*i + 8  +: 8]} + {12'd0, win_columns[8*i + 32 +: 8]};
            wire [19:0] near  = {12'd0, win_columns[8*i + 16 +: 8]} + {12'd0, win_columns[8*i + 24 +: 8]};
            wire [19:0] sum_a   = csa_sum(outer, ~(inner << 2), ~inner);
            wire [19:0] carry_a = csa_carry(outer, ~(inner << 2), ~inner);
            wire [19:0] sum_b   = csa_sum(near << 4, near << 2, 20'd2);
            wire [19:0] carry_b = csa_carry(near << 4, near << 2, 20'd2);

            assign tap_vectors[45*i      +: 15] = csa_sum(sum_a, carry_a, sum_b);
            assign tap_vectors[45*i + 15 +: 15] = csa_carry(sum_a, carry_a, sum_b);
            assign tap_vectors[45*i + 30 +: 15] = carry_b;
        end
    endgenerate

    reg          tap_valid;
    reg          tap_emit;
    reg  [2:0]   tap_sid;
    reg  [3:0]   tap_out;
    reg  [3:0]   tap_phase;
    reg  [179:0] tap_sums;
    reg  [39:0]  tap_columns;

    wire         tap_clk;

    lmc_icg u_icg_tap (
        .clk         (clk),
        .enable      (win_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
        end else begin
            tap_valid <= win_valid;
        end
    end

    always @(posedge clk) begin
        tap_emit  <= win_emit;
        tap_sid   <= win_sid;
        tap_out   <= win_out;
        tap_phase <= win_phase;
    end

    always @(posedge tap_clk) begin
        tap_sums    <= tap_vectors;
        tap_columns <= win_columns[55:16];
    end

    // ========================================================================
    // Stage R+7: b1 and the delay lines
    // ========================================================================
    // Each delay line entry holds the integer columns 2..6 of a restored
    // row and its four unrounded horizontal sums b1. Entry 0 is the newest
    // row; the lines shift only when a restored row arrives.

    wire [59:0] row_b1;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_b1
            wire [19:0] sum   = {5'd0, tap_sums[45*i      +: 15]};
            wire [19:0] carry = {5'd0, tap_sums[45*i + 15 +: 15]};
            wire [19:0] third = {5'd0, tap_sums[45*i + 30 +: 15]};
            wire [14:0] b1    = csa_sum(sum, carry, third) + csa_carry(sum, carry, third);

            assign row_b1[15*i +: 15] = b1;
        end
    endgenerate

    reg  [99:0] line [0:5];

    reg         line_valid;
    reg  [2:0]  line_sid;
    reg  [3:0]  line_out;
    reg  [3:0]  line_phase;
    reg         line_integer;

    wire        line_clk;
    integer     a;

    lmc_icg u_icg_line (
        .clk         (clk),
        .enable      (tap_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always @(posedge line_clk) begin
        line[0] <= {row_b1, tap_columns};
        for (a = 1; a < 6; a = a + 1) begin
            line[a] <= line[a-1];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
        end else begin
            line_valid <= tap_valid & tap_emit;
        end
    end

    always @(posedge clk) begin
        line_sid   <= tap_sid;
        line_out   <= tap_out;
        line_phase   <= tap_phase;
        line_integer <= (tap_phase[1:0] == 2'd0);
    end

    // ========================================================================
    // Stage R+8: vertical pair sums reduced to three vectors
    // ========================================================================
    // A fractional vertical phase takes row y from entry 3 and row y+1
    // from entry 2; an integer one takes row y from the newest entry.

    wire [99:0] row_y       = line_integer ? line[0] : line[3];
    wire [99:0] row_below   = line[2];

    wire [299:0] column_vectors;
    wire [239:0] centre_vectors;

    // Eleven operands per sum: the six taps (two of them times 4 and 1,
    // negated by inversion, two times 16 and 4), and a constant holding
    // the rounding term and the four ones of the inversions. Four
    // carry-save levels leave three vectors.

    // h1 + 16 of columns 2..6
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_vertical
            wire [19:0] tap_0 = {12'd0, line[5][8*i +: 8]};
            wire [19:0] tap_1 = {12'd0, line[4][8*i +: 8]};
            wire [19:0] tap_2 = {12'd0, line[3][8*i +: 8]};
            wire [19:0] tap_3 = {12'd0, line[2][8*i +: 8]};
            wire [19:0] tap_4 = {12'd0, line[1][8*i +: 8]};
            wire [19:0] tap_5 = {12'd0, line[0][8*i +: 8]};

            wire [19:0] s1_0 = csa_sum(tap_0, tap_5, ~(tap_1 << 2));
            wire [19:0] c1_0 = csa_carry(tap_0, tap_5, ~(tap_1 << 2));
            wire [19:0] s1_1 = csa_sum(~tap_1, ~(tap_4 << 2), ~tap_4);
            wire [19:0] c1_1 = csa_carry(~tap_1, ~(tap_4 << 2), ~tap_4);
            wire [19:0] s1_2 = csa_sum(tap_2 << 4, tap_2 << 2, tap_3 << 4);
            wire [19:0] c1_2 = csa_carry(tap_2 << 4, tap_2 << 2, tap_3 << 4);
            wire [19:0] s2_0 = csa_sum(s1_0, c1_0, s1_1);
            wire [19:0] c2_0 = csa_carry(s1_0, c1_0, s1_1);
            wire [19:0] s2_1 = csa_sum(c1_1, s1_2, c1_2);
            wire [19:0] c2_1 = csa_carry(c1_1, s1_2, c1_2);
            wire [19:0] s3_0 = csa_sum(s2_0, c2_0, s2_1);
            wire [19:0] c3_0 = csa_carry(s2_0, c2_0, s2_1);
            wire [19:0] s3_1 = csa_sum(c2_1, tap_3 << 2, 20'd20);
            wire [19:0] c3_1 = csa_carry(c2_1, tap_3 << 2, 20'd20);

            assign column_vectors[60*i      +: 20] = csa_sum(s3_0, c3_0, s3_1);
            assign column_vectors[60*i + 20 +: 20] = csa_carry(s3_0, c3_0, s3_1);
            assign column_vectors[60*i + 40 +: 20] = c3_1;
        end
    endgenerate

    // j1 + 512 of the four output columns
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_centre
            wire [19:0] tap_0 = {{5{line[5][40 + 15*i + 14]}}, line[5][40 + 15*i +: 15]};
            wire [19:0] tap_1 = {{5{line[4][40 + 15*i + 14]}}, line[4][40 + 15*i +: 15]};
            wire [19:0] tap_2 = {{5{line[3][40 + 15*i + 14]}}, line[3][40 + 15*i +: 15]};
            wire [19:0] tap_3 = {{5{line[2][40 + 15*i + 14]}}, line[2][40 + 15*i +: 15]};
            wire [19:0] tap_4 = {{5{line[1][40 + 15*i + 14]}}, line[1][40 + 15*i +: 15]};
            wire [19:0] tap_5 = {{5{line[0][40 + 15*i + 14]}}, line[0][40 + 15*i +: 15]};

            wire [19:0] s1_0 = csa_sum(tap_0, tap_5, ~(tap_1 << 2));
            wire [19:0] c1_0 = csa_carry(tap_0, tap_5, ~(tap_1 << 2));
            wire [19:0] s1_1 = csa_sum(~tap_1, ~(tap_4 << 2), ~tap_4);
            wire [19:0] c1_1 = csa_carry(~tap_1, ~(tap_4 << 2), ~tap_4);
            wire [19:0] s1_2 = csa_sum(tap_2 << 4, tap_2 << 2, tap_3 << 4);
            wire [19:0] c1_2 = csa_carry(tap_2 << 4, tap_2 << 2, tap_3 << 4);
            wire [19:0] s2_0 = csa_sum(s1_0, c1_0, s1_1);
            wire [19:0] c2_0 = csa_carry(s1_0, c1_0, s1_1);
            wire [19:0] s2_1 = csa_sum(c1_1, s1_2, c1_2);
            wire [19:0] c2_1 = csa_carry(c1_1, s1_2, c1_2);
            wire [19:0] s3_0 = csa_sum(s2_0, c2_0, s2_1);
            wire [19:0] c3_0 = csa_carry(s2_0, c2_0, s2_1);
            wire [19:0] s3_1 = csa_sum(c2_1, tap_3 << 2, 20'd516);
            wire [19:0] c3_1 = csa_carry(c2_1, tap_3 << 2, 20'd516);

            assign centre_vectors[60*i      +: 20] = csa_sum(s3_0, c3_0, s3_1);
            assign centre_vectors[60*i + 20 +: 20] = csa_carry(s3_0, c3_0, s3_1);
            assign centre_vectors[60*i + 40 +: 20] = c3_1;
        end
    endgenerate

    reg          vert_valid;
    reg  [2:0]   vert_sid;
    reg  [3:0]   vert_out;
    reg  [3:0]   vert_phase;
    reg  [299:0] vert_columns;
    reg  [239:0] vert_centre;
    reg  [59:0]  vert_b1;
    reg  [59:0]  vert_s1;
    reg  [39:0]  vert_g;
    reg  [31:0]  vert_m;

    wire         vert_clk;

    lmc_icg u_icg_vert (
        .clk         (clk),
        .enable      (line_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (vert_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            vert_valid <= 1'b0;
        end else begin
            vert_valid <= line_valid;
        end
    end

    always @(posedge clk) begin
        vert_sid   <= line_sid;
        vert_out   <= line_out;
        vert_phase <= line_phase;
    end

    always @(posedge vert_clk) begin
        vert_columns <= column_vectors;
        vert_centre  <= centre_vectors;
        vert_b1      <= row_y[99:40];
        vert_s1      <= row_below[99:40];
        vert_g       <= row_y[39:0];
        vert_m       <= row_below[31:0];
    end

    // ========================================================================
    // Stage R+9: final additions of h1 and j1, b and s rounded
    // ========================================================================

    wire [49:0] sum_h;
    wire [39:0] sum_j;
    wire [31:0] round_b;
    wire [31:0] round_s;

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_add_h
            wire [19:0] sum   = vert_columns[60*i      +: 20];
            wire [19:0] carry = vert_columns[60*i + 20 +: 20];
            wire [19:0] third = vert_columns[60*i + 40 +: 20];
            wire [14:0] h1    = csa_sum(sum, carry, third) + csa_carry(sum, carry, third);

            assign sum_h[10*i +: 10] = h1[14:5];
        end

        for (i = 0; i < 4; i = i + 1) begin : g_add_j
            wire [19:0] sum   = vert_centre[60*i      +: 20];
            wire [19:0] carry = vert_centre[60*i + 20 +: 20];
            wire [19:0] third = vert_centre[60*i + 40 +: 20];
            wire [19:0] j1    = csa_sum(sum, carry, third) + csa_carry(sum, carry, third);

            assign sum_j[10*i +: 10] = j1[19:10];
        end

        for (i = 0; i < 4; i = i + 1) begin : g_round
            wire signed [14:0] b_sum = $signed(vert_b1[15*i +: 15]) + 15'sd16;
            wire signed [14:0] s_sum = $signed(vert_s1[15*i +: 15]) + 15'sd16;
            wire signed [9:0]  b_val = b_sum[14:5];
            wire signed [9:0]  s_val = s_sum[14:5];

            assign round_b[8*i +: 8] = b_val[9] ? 8'd0 : (b_val[8] ? 8'd255 : b_val[7:0]);
            assign round_s[8*i +: 8] = s_val[9] ? 8'd0 : (s_val[8] ? 8'd255 : s_val[7:0]);
        end
    endgenerate

    // average operands as one-hot selects: first of G, H, b, h, m, j, M
    // and second of G, b, h, m, j, s
    reg  [6:0]   first_select;
    reg  [5:0]   second_select;

    always @(*) begin
        case (vert_phase)
            4'b00_00: first_select = 7'b0000001;
            4'b01_00: first_select = 7'b0000001;
            4'b10_00: first_select = 7'b0000100;
            4'b11_00: first_select = 7'b0000010;
            4'b00_01: first_select = 7'b0000001;
            4'b01_01: first_select = 7'b0000100;
            4'b10_01: first_select = 7'b0000100;
            4'b11_01: first_select = 7'b0000100;
            4'b00_10: first_select = 7'b0001000;
            4'b01_10: first_select = 7'b0001000;
            4'b10_10: first_select = 7'b0100000;
            4'b11_10: first_select = 7'b0100000;
            4'b00_11: first_select = 7'b1000000;
            4'b01_11: first_select = 7'b0001000;
            4'b10_11: first_select = 7'b0100000;
            default:  first_select = 7'b0010000;
        endcase
    end

    always @(*) begin
        case (vert_phase)
            4'b00_00: second_select = 6'b000001;
            4'b01_00: second_select = 6'b000010;
            4'b10_00: second_select = 6'b000010;
            4'b11_00: second_select = 6'b000010;
            4'b00_01: second_select = 6'b000100;
            4'b01_01: second_select = 6'b000100;
            4'b10_01: second_select = 6'b010000;
            4'b11_01: second_select = 6'b001000;
            4'b00_10: second_select = 6'b000100;
            4'b01_10: second_select = 6'b010000;
            4'b10_10: second_select = 6'b010000;
            4'b11_10: second_select = 6'b001000;
            4'b00_11: second_select = 6'b000100;
            default:  second_select = 6'b100000;
        endcase
    end

    reg          full_valid;
    reg  [6:0]   full_first;
    reg  [5:0]   full_second;
    reg  [49:0]  full_h_sum;
    reg  [39:0]  full_j_sum;
    reg  [31:0]  full_b;
    reg  [31:0]  full_s;
    reg  [39:0]  full_g;
    reg  [31:0]  full_m;

    wire         full_clk;

    lmc_icg u_icg_full (
        .clk         (clk),
        .enable      (vert_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (full_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            full_valid  <= 1'b0;
            ahead_valid <= 1'b0;
        end else begin
            full_valid  <= vert_valid;
            ahead_valid <= vert_valid;
        end
    end

    always @(posedge clk) begin
        full_first  <= first_select;
        full_second <= second_select;
        ahead_sid  <= vert_sid;
        ahead_out  <= vert_out;
    end

    always @(posedge full_clk) begin
        full_h_sum <= sum_h;
        full_j_sum <= sum_j;
        full_b     <= round_b;
        full_s     <= round_s;
        full_g     <= vert_g;
        full_m     <= vert_m;
    end

    // ========================================================================
    // Stage R+10: clipping of h and j, quarter-sample average
    // ========================================================================

    wire [39:0] full_h;
    wire [31:0] full_j;

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_clip_h
            wire signed [9:0] h_val = full_h_sum[10*i +: 10];

            assign full_h[8*i +: 8] = h_val[9] ? 8'd0 : (h_val[8] ? 8'd255 : h_val[7:0]);
        end

        for (i = 0; i < 4; i = i + 1) begin : g_clip_j
            wire signed [9:0] j_val = full_j_sum[10*i +: 10];

            assign full_j[8*i +: 8] = j_val[9] ? 8'd0 : (j_val[8] ? 8'd255 : j_val[7:0]);
        end
    endgenerate

    // ========================================================================
    reg  [31:0] first_term;
    reg  [31:0] second_term;
    integer     p;

    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            first_term[8*p +: 8]  = ({8{full_first[0]}}  & full_g[8*p +: 8])
                                  | ({8{full_first[1]}}  & full_g[8*p + 8 +: 8])
                                  | ({8{full_first[2]}}  & full_b[8*p +: 8])
                                  | ({8{full_first[3]}}  & full_h[8*p +: 8])
                                  | ({8{full_first[4]}}  & full_h[8*p + 8 +: 8])
                                  | ({8{full_first[5]}}  & full_j[8*p +: 8])
                                  | ({8{full_first[6]}}  & full_m[8*p +: 8]);
            second_term[8*p +: 8] = ({8{full_second[0]}} & full_g[8*p +: 8])
                                  | ({8{full_second[1]}} & full_b[8*p +: 8])
                                  | ({8{full_second[2]}} & full_h[8*p +: 8])
                                  | ({8{full_second[3]}} & full_h[8*p + 8 +: 8])
                                  | ({8{full_second[4]}} & full_j[8*p +: 8])
                                  | ({8{full_second[5]}} & full_s[8*p +: 8]);
        end
    end

    wire [31:0] average;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_average
            wire [8:0] pair_sum = {1'b0, first_term[8*i +: 8]} + {1'b0, second_term[8*i +: 8]} + 9'd1;

            assign average[8*i +: 8] = pair_sum[8:1];
        end
    endgenerate

    wire pred_clk;

    lmc_icg u_icg_pred (
        .clk         (clk),
        .enable      (full_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pred_clk)
    );

    always @(posedge pred_clk) begin
        pred_samples <= average;
    end

endmodule
