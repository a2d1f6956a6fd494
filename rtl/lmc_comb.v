// ============================================================================
// lmc_comb.v : weighted prediction, residual add and east register
// ============================================================================

module lmc_comb (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          ahead_valid,
    input  wire [2:0]    ahead_sid,
    input  wire [3:0]    ahead_out,
    input  wire [31:0]   pred_samples,

    input  wire          st_we,
    input  wire [2:0]    st_sid,
    input  wire [71:0]   st_data,

    input  wire          probe_emit,
    input  wire [2:0]    probe_sid,

    input  wire          rq_we,
    input  wire [5:0]    rq_addr,
    input  wire [35:0]   rq_data,
    output reg           resid_pop,

    output reg           pix_valid,
    output reg  [31:0]   pix_data,
    output reg  [15:0]   pix_pos
);

    localparam MODE_FIRST  = 2'd1;
    localparam MODE_SECOND = 2'd2;

    // ========================================================================
    // Strip table, weighting and position part
    // ========================================================================
    // Bits 52..0 of an entry (mode, weight, offset, offset0, logwd, bufsel,
    // quad, row_base, mb_x, mb_y, resid_base).

    wire [423:0] strip_flat;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_strip
            wire       entry_clk;
            reg [52:0] entry;

            lmc_icg u_icg_entry (
                .clk         (clk),
                .enable      ((st_we & (st_sid == e)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= st_data[52:0];
            end

            assign strip_flat[53*e +: 53] = entry;
        end
    endgenerate

    wire [52:0]       ahead_entry = strip_flat[53*ahead_sid +: 53];
    wire [1:0]        mode        = ahead_entry[52:51];
    wire signed [8:0] weight      = ahead_entry[50:42];
    wire signed [7:0] offset      = ahead_entry[41:34];
    wire signed [7:0] offset0     = ahead_entry[33:26];
    wire [2:0]        logwd       = ahead_entry[25:23];
    wire              bufsel      = ahead_entry[22];
    wire [1:0]        quad        = ahead_entry[21:20];
    wire [3:0]        row_base    = ahead_entry[19:16];
    wire [7:0]        mb_x        = ahead_entry[15:8];
    wire [1:0]        mb_y        = ahead_entry[7:6];
    wire [5:0]        resid_base  = ahead_entry[5:0];

    // ========================================================================
    // Stage R+10: row control, first-reference read request
    // ========================================================================

    wire signed [8:0] offset_pair = offset0 + offset + 9'sd1;
    wire              pair        = (mode == MODE_SECOND);

    reg               ctrl_valid;
    reg  [1:0]        ctrl_mode;
    reg  signed [8:0] ctrl_weight;
    reg               ctrl_bufsel;
    reg  [3:0]        ctrl_shift;
    reg  [8:0]        ctrl_clip_mask;
    reg  [7:0]        ctrl_round;
    reg  [7:0]        ctrl_offset;
    reg  [5:0]        ctrl_entry;
    reg  [15:0]       ctrl_pos;

    reg               fref_ren0;
    reg               fref_ren1;
    reg  [5:0]        fref_raddr;

    wire              ctrl_clk;

    lmc_icg u_icg_ctrl (
        .clk         (clk),
        .enable      (ahead_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            ctrl_valid <= 1'b0;
            fref_ren0  <= 1'b0;
            fref_ren1  <= 1'b0;
        end else begin
            ctrl_valid <= ahead_valid;
            fref_ren0  <= ahead_valid & pair & ~bufsel;
            fref_ren1  <= ahead_valid & pair & bufsel;
        end
    end

    // a pair rounds at 2^L and shifts by L + 1; a single prediction
    // rounds at 2^(L-1) and shifts by L
    wire [3:0]        shift_in     = {1'b0, logwd} + {3'd0, pair};

    // bit i marks sum bit 8 + i, which lands at or above bit 8 after the shift
    wire [8:0]        clip_mask_in = 9'h1FF << shift_in;

    always @(posedge ctrl_clk) begin
        ctrl_mode      <= mode;
        ctrl_weight    <= weight;
        ctrl_bufsel    <= bufsel;
        ctrl_shift     <= shift_in;
        ctrl_clip_mask <= clip_mask_in;
        ctrl_round     <= pair ? (8'd1 << logwd) : ((8'd1 << logwd) >> 1);
        ctrl_offset    <= pair ? offset_pair[8:1] : offset;
        ctrl_entry     <= resid_base + {2'd0, ahead_out};
        ctrl_pos       <= {mb_x, mb_y, row_base + ahead_out, quad};
        fref_raddr     <= {quad, row_base + ahead_out};
    end

    // ========================================================================
    // Stage R+11: weight multiply in two halves
    // ========================================================================
    // The offset joins the rounding constant as offset << shift, so the
    // rounding shift of stage R+13 also adds it. The products of the low
    // and high four sample bits are added at R+12.

    reg  [51:0]       half_low;
    reg  [51:0]       half_high;
    reg               product_valid;
    reg               product_first;
    reg               product_pair;
    reg               product_bufsel;
    reg  [3:0]        product_shift;
    reg  [8:0]        product_clip_mask;
    reg  [17:0]       product_bias;
    reg  [5:0]        product_entry;
    reg  [15:0]       product_pos;

    wire [51:0]       low_in;
    wire [51:0]       high_in;
    wire signed [17:0] offset_wide = $signed(ctrl_offset);
    wire [17:0]       bias_in     = (offset_wide <<< ctrl_shift) | {10'd0, ctrl_round};

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_multiply
            wire signed [13:0] low  = $signed({1'b0, pred_samples[8*i     +: 4]}) * ctrl_weight;
            wire signed [13:0] high = $signed({1'b0, pred_samples[8*i + 4 +: 4]}) * ctrl_weight;

            assign low_in[13*i +: 13]  = low[12:0];
            assign high_in[13*i +: 13] = high[12:0];
        end
    endgenerate

    wire ctrl_first = ctrl_valid & (ctrl_mode == MODE_FIRST);
    wire ctrl_pixel = ctrl_valid & (ctrl_mode != MODE_FIRST);
    wire product_clk;

    lmc_icg u_icg_product (
        .clk         (clk),
        .enable      (ctrl_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
        end else begin
            product_valid <= ctrl_pixel;
            product_first <= ctrl_first;
        end
    end

    always @(posedge product_clk) begin
        half_low          <= low_in;
        half_high         <= high_in;
        product_pair      <= (ctrl_mode == MODE_SECOND);
        product_bufsel    <= ctrl_bufsel;
        product_shift     <= ctrl_shift;
        product_clip_mask <= ctrl_clip_mask;
        product_bias      <= bias_in;
        product_entry     <= ctrl_entry;
        product_pos       <= ctrl_pos;
    end

    // ========================================================================
    // First-reference buffers
    // ========================================================================

    reg         fref_wen0;
    reg         fref_wen1;
    reg  [5:0]  fref_waddr;
    reg  [63:0] fref_wdata;

    wire [63:0] fref_rdata0;
    wire [63:0] fref_rdata1;

    lmc_mem_fref u_fref_0 (
        .clk   (clk),
        .ren   (fref_ren0),
        .raddr (fref_raddr),
        .rdata (fref_rdata0),
        .wen   (fref_wen0),
        .waddr (fref_waddr),
        .wdata (fref_wdata)
    );

    lmc_mem_fref u_fref_1 (
        .clk   (clk),
        .ren   (fref_ren1),
        .raddr (fref_raddr),
        .rdata (fref_rdata1),
        .wen   (fref_wen1),
        .waddr (fref_waddr),
        .wdata (fref_wdata)
    );

    // ========================================================================
    // Stage R+12: own product; sum with the first-list product and bias
    // ========================================================================
    // The buffer read data enters only the last carry-save level.

    wire [63:0] fref_rdata = product_bufsel ? fref_rdata1 : fref_rdata0;
    wire [63:0] own_in;
    wire [71:0] sum_in;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_sum
            wire [17:0] low    = {{5{half_low[13*i + 12]}}, half_low[13*i +: 13]};
            wire [17:0] high   = {{1{half_high[13*i + 12]}}, half_high[13*i +: 13], 4'd0};
            wire [17:0] first  = product_pair ? {{2{fref_rdata[16*i + 15]}}, fref_rdata[16*i +: 16]} : 18'd0;
            wire [17:0] sum_1  = low ^ high ^ product_bias;
            wire [17:0] cry_1  = ((low & high) | (low & product_bias) | (high & product_bias)) << 1;
            wire [17:0] sum_2  = sum_1 ^ cry_1 ^ first;
            wire [17:0] cry_2  = ((sum_1 & cry_1) | (sum_1 & first) | (cry_1 & first)) << 1;
            wire [15:0] own    = low[15:0] + high[15:0];

            assign own_in[16*i +: 16] = own;
            assign sum_in[18*i +: 18] = sum_2 + cry_2;
        end
    endgenerate

    reg  [71:0] sum;
    reg         sum_valid;
    reg  [3:0]  sum_shift;
    reg  [8:0]  sum_clip_mask;
    reg         sum_resid_upper;
    reg  [15:0] sum_pos;

    reg         resid_ren0;
    reg         resid_ren1;
    reg  [4:0]  resid_raddr;

    wire        sum_clk;

    lmc_icg u_icg_sum (
        .clk         (clk),
        .enable      (product_valid | product_first | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid  <= 1'b0;
            resid_ren0 <= 1'b0;
            resid_ren1 <= 1'b0;
            resid_pop  <= 1'b0;
            fref_wen0  <= 1'b0;
            fref_wen1  <= 1'b0;
        end else begin
            sum_valid  <= product_valid;
            resid_ren0 <= product_valid & ~product_entry[5];
            resid_ren1 <= product_valid & product_entry[5];
            resid_pop  <= product_valid;
            fref_wen0  <= product_first & ~product_bufsel;
            fref_wen1  <= product_first & product_bufsel;
        end
    end

    always @(posedge sum_clk) begin
        sum             <= sum_in;
        sum_shift       <= product_shift;
        sum_clip_mask   <= product_clip_mask;
        sum_resid_upper <= product_entry[5];
        sum_pos         <= product_pos;
        resid_raddr     <= product_entry[4:0];
        fref_waddr      <= {product_pos[1:0], product_pos[5:2]};
        fref_wdata      <= own_in;
    end

    // ========================================================================
    // Residual FIFO
    // ========================================================================

    reg         resid_wen0;
    reg         resid_wen1;
    reg  [4:0]  resid_waddr;
    reg  [45:0] resid_wdata;

    wire [45:0] resid_rdata0;
    wire [45:0] resid_rdata1;
    wire        resid_write_clk;

    lmc_icg u_icg_resid_write (
        .clk         (clk),
        .enable      (rq_we | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (resid_write_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            resid_wen0 <= 1'b0;
            resid_wen1 <= 1'b0;
        end else begin
            resid_wen0 <= rq_we & ~rq_addr[5];
            resid_wen1 <= rq_we & rq_addr[5];
        end
    end

    always @(posedge resid_write_clk) begin
        resid_waddr <= rq_addr[4:0];
        resid_wdata <= {10'd0, rq_data};
    end

    lmc_mem_resid u_resid_0 (
        .clk   (clk),
        .ren   (resid_ren0),
        .raddr (resid_raddr),
        .rdata (resid_rdata0),
        .wen   (resid_wen0),
        .waddr (resid_waddr),
        .wdata (resid_wdata)
    );

    lmc_mem_resid u_resid_1 (
        .clk   (clk),
        .ren   (resid_ren1),
        .raddr (resid_raddr),
        .rdata (resid_rdata1),
        .wen   (resid_wen1),
        .waddr (resid_waddr),
        .wdata (resid_wdata)
    );

    // ========================================================================
    // Stage R+13: rounding shift and prediction clip
    // ========================================================================

    wire [31:0] prediction_in;

    // a non-negative sum saturates when a bit at or above 8 + shift is set
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_scale
            wire [17:0] value    = sum[18*i +: 18];
            wire [7:0]  shifted  = value[sum_shift +: 8];
            wire        overflow = |(value[16:8] & sum_clip_mask);

            assign prediction_in[8*i +: 8] = value[17] ? 8'd0 : (overflow ? 8'd255 : shifted);
        end
    endgenerate

    reg  [31:0] prediction;
    reg         prediction_valid;
    reg         prediction_resid_upper;
    reg  [15:0] prediction_pos;

    wire        prediction_clk;

    lmc_icg u_icg_prediction (
        .clk         (clk),
        .enable      (sum_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (prediction_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            prediction_valid <= 1'b0;
        end else begin
            prediction_valid <= sum_valid;
        end
    end

    always @(posedge prediction_clk) begin
        prediction             <= prediction_in;
        prediction_resid_upper <= sum_resid_upper;
        prediction_pos         <= sum_pos;
    end

    // ========================================================================
    // Stage R+14: residual add and east register
    // ========================================================================

    wire [45:0] resid_word = prediction_resid_upper ? resid_rdata1 : resid_rdata0;
    wire [31:0] pixel_in;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_residual
            wire signed [10:0] total = $signed({3'd0, prediction[8*i +: 8]}) + $signed(resid_word[9*i +: 9]);

            assign pixel_in[8*i +: 8] = total[10] ? 8'd0 : (total[9:8] != 2'd0 ? 8'd255 : total[7:0]);
        end
    endgenerate

    wire pix_clk;

    lmc_icg u_icg_pix (
        .clk         (clk),
        .enable      (prediction_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pix_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
        end else begin
            pix_valid <= prediction_valid;
        end
    end

    always @(posedge pix_clk) begin
        pix_data <= pixel_in;
        pix_pos  <= prediction_pos;
    end

    // ========================================================================
    // Assertions
    // ========================================================================
    // The written bits and the expected-beat shift register serve only the
    // assertions below; synthesis removes them with the assertions.

    reg [127:0] fref_written;

    always @(posedge clk) begin
        if (!rst_n) begin
            fref_written <= 128'd0;
        end else begin
            if (fref_ren0 | fref_ren1) begin
                assert (fref_written[{fref_ren1, fref_raddr}]) else $error("first-reference entry %0d of buffer %0d read before its first-pass write", fref_raddr, fref_ren1);
                fref_written[{fref_ren1, fref_raddr}] <= 1'b0;
            end
            if (fref_wen0 | fref_wen1) begin
                fref_written[{fref_wen1, fref_waddr}] <= 1'b1;
            end
        end
    end

    wire [1:0]  probe_mode  = strip_flat[53*probe_sid + 51 +: 2];
    reg  [12:0] expect_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            expect_beat <= 13'd0;
        end else begin
            expect_beat <= {expect_beat[11:0], probe_emit & (probe_mode != MODE_FIRST)};
            assert (pix_valid == expect_beat[12]) else $error("pix_valid %0d where the row bundle 13 cycles earlier expects %0d", pix_valid, expect_beat[12]);
        end
    end

endmodule
