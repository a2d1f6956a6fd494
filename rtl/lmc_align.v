// ============================================================================
// lmc_align.v : bank select, stored-pixel shift and record-code select
// ============================================================================

module lmc_align (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire [511:0]  tile_rdata,
    input  wire [135:0]  side_rdata,
    input  wire          m_valid,
    input  wire          m_ref,
    input  wire          m_half,
    input  wire [14:0]   m_tag,
    input  wire          p_valid,
    input  wire          p_ref,
    input  wire          p_half,
    input  wire [14:0]   p_tag,
    input  wire          r_valid,
    input  wire          r_ref,
    input  wire          r_half,
    input  wire [2:0]    r_tag,
    input  wire          st_we,
    input  wire [2:0]    st_sid,
    input  wire [71:0]   st_data,

    output reg           main_valid,
    output reg  [2:0]    main_sid,
    output reg           main_edge,
    output reg           main_restore,
    output reg           main_hist_pro,
    output reg           main_emit,
    output reg  [3:0]    main_out,
    output reg  [3:0]    main_phase,
    output reg  [4:0]    main_col_base,
    output reg  [3:0]    main_col_lim,
    output reg  [47:0]   main_pixels,
    output reg  [9:0]    main_codes,
    output reg  [9:0]    main_scales,

    output reg           pro_valid,
    output reg           pro_edge,
    output reg  [47:0]   pro_pixels,
    output reg  [9:0]    pro_codes,
    output reg  [9:0]    pro_scales,

    output wire          probe_emit,
    output wire [2:0]    probe_sid
);

    // ========================================================================
    // Strip table, alignment part
    // ========================================================================
    // Bits 71..53 of an entry (swap, shift, ipar, col_base, col_lim, xf, yf).
    // The weighting and position fields are kept by lmc_comb.

    wire [151:0] strip_flat;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_strip
            wire       entry_clk;
            reg [18:0] entry;

            lmc_icg u_icg_entry (
                .clk         (clk),
                .enable      ((st_we & (st_sid == e)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= st_data[71:53];
            end

            assign strip_flat[19*e +: 19] = entry;
        end
    endgenerate

    // ========================================================================
    // Record sets, one per (list, set, slot)
    // ========================================================================

    wire [33:0]  record_in = r_half ? side_rdata[34*(2*r_ref + 1) +: 34] : side_rdata[34*(2*r_ref) +: 34];
    wire [543:0] record_flat;

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_record
            wire       record_clk;
            reg [33:0] record;

            lmc_icg u_icg_record (
                .clk         (clk),
                .enable      ((r_valid & ({r_ref, r_tag} == s)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            always @(posedge record_clk) begin
                record <= record_in;
            end

            assign record_flat[34*s +: 34] = record;
        end
    endgenerate

    // ========================================================================
    // Stage R+2: (reference, half) select, strip and record-set decode
    // ========================================================================
    // The strip fields are looked up from the incoming sid so that stage
    // R+3 only shifts and selects. The record sets themselves are read at
    // R+3: a set may load at edge R+2 of its first row.

    wire [18:0] main_entry_in = strip_flat[19*m_tag[14:12] +: 19];
    wire [18:0] pro_entry_in  = strip_flat[19*p_tag[14:12] +: 19];

    reg         main2_valid;
    reg  [14:0] main2_tag;
    reg  [2:0]  main2_set;
    reg  [3:0]  main2_rotate;
    reg  [1:0]  main2_ipar;
    reg  [4:0]  main2_use_b;
    reg  [12:0] main2_fields;
    reg  [63:0] main2_bank0;
    reg  [63:0] main2_bank1;

    reg         pro2_valid;
    reg         pro2_edge;
    reg  [2:0]  pro2_set;
    reg  [1:0]  pro2_rir;
    reg  [3:0]  pro2_rotate;
    reg  [1:0]  pro2_ipar;
    reg  [4:0]  pro2_use_b;
    reg  [63:0] pro2_bank0;
    reg  [63:0] pro2_bank1;

    // dropped pixel k belongs to record B once ipar + k reaches 4
    reg  [4:0]  main_use_b_in;
    reg  [4:0]  pro_use_b_in;
    integer     k;

    always @(*) begin
        for (k = 0; k < 5; k = k + 1) begin
            main_use_b_in[k] = ({1'b0, main_entry_in[14:13]} + k >= 4);
            pro_use_b_in[k]  = ({1'b0, pro_entry_in[14:13]} + k >= 4);
        end
    end

    wire        main2_clk;
    wire        pro2_clk;

    lmc_icg u_icg_main2 (
        .clk         (clk),
        .enable      (m_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (main2_clk)
    );

    lmc_icg u_icg_pro2 (
        .clk         (clk),
        .enable      (p_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pro2_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            main2_valid <= 1'b0;
            pro2_valid  <= 1'b0;
        end else begin
            main2_valid <= m_valid;
            pro2_valid  <= p_valid;
        end
    end

    always @(posedge clk) begin
        main2_tag <= m_tag;
        pro2_edge <= p_tag[7];
    end

    // rotate = {swap, shift}: first stored pixel within {bank1, bank0}
    always @(posedge main2_clk) begin
        main2_set    <= {m_ref, m_tag[11:10]};
        main2_rotate <= main_entry_in[18:15];
        main2_ipar   <= main_entry_in[14:13];
        main2_use_b  <= main_use_b_in;
        main2_fields <= main_entry_in[12:0];
        main2_bank0  <= tile_rdata[64*{m_ref, 1'b0, m_half} +: 64];
        main2_bank1  <= tile_rdata[64*{m_ref, 1'b1, m_half} +: 64];
    end

    always @(posedge pro2_clk) begin
        pro2_set    <= {p_ref, p_tag[11:10]};
        pro2_rir    <= p_tag[9:8];
        pro2_rotate <= pro_entry_in[18:15];
        pro2_ipar   <= pro_entry_in[14:13];
        pro2_use_b  <= pro_use_b_in;
        pro2_bank0  <= tile_rdata[64*{p_ref, 1'b0, p_half} +: 64];
        pro2_bank1  <= tile_rdata[64*{p_ref, 1'b1, p_half} +: 64];
    end

    // ========================================================================
    // Stage R+3: pixel rotate, code and scale select
    // ========================================================================

    // main path
    wire [255:0] main_words     = {main2_bank1, main2_bank0, main2_bank1, main2_bank0};
    wire [67:0]  main_records   = record_flat[68*main2_set +: 68];
    wire [7:0]   main_row_a     = main_records[8*main2_tag[9:8] +: 8];
    wire [7:0]   main_row_b     = main_records[34 + 8*main2_tag[9:8] +: 8];
    wire [15:0]  main_row_codes = {main_row_b, main_row_a};
    wire [1:0]   main_scale_a   = main_records[33:32];
    wire [1:0]   main_scale_b   = main_records[67:66];
    reg  [9:0]   main_scale_sel;

    // prologue path
    wire [255:0] pro_words      = {pro2_bank1, pro2_bank0, pro2_bank1, pro2_bank0};
    wire [67:0]  pro_records    = record_flat[68*pro2_set +: 68];
    wire [7:0]   pro_row_a      = pro_records[8*pro2_rir +: 8];
    wire [7:0]   pro_row_b      = pro_records[34 + 8*pro2_rir +: 8];
    wire [15:0]  pro_row_codes  = {pro_row_b, pro_row_a};
    wire [1:0]   pro_scale_a    = pro_records[33:32];
    wire [1:0]   pro_scale_b    = pro_records[67:66];
    reg  [9:0]   pro_scale_sel;

    integer m;

    always @(*) begin
        for (m = 0; m < 5; m = m + 1) begin
            main_scale_sel[2*m +: 2] = main2_use_b[m] ? main_scale_b : main_scale_a;
            pro_scale_sel[2*m +: 2]  = pro2_use_b[m] ? pro_scale_b : pro_scale_a;
        end
    end

    wire main3_clk;
    wire pro3_clk;

    lmc_icg u_icg_main3 (
        .clk         (clk),
        .enable      (main2_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (main3_clk)
    );

    lmc_icg u_icg_pro3 (
        .clk         (clk),
        .enable      (pro2_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pro3_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            pro_valid  <= 1'b0;
        end else begin
            main_valid <= main2_valid;
            pro_valid  <= pro2_valid;
        end
    end

    always @(posedge clk) begin
        main_sid      <= main2_tag[14:12];
        main_edge     <= main2_tag[7];
        main_restore  <= main2_tag[6];
        main_hist_pro <= main2_tag[5];
        main_emit     <= main2_tag[4];
        main_out      <= main2_tag[3:0];
        pro_edge      <= pro2_edge;
    end

    always @(posedge main3_clk) begin
        main_phase    <= main2_fields[3:0];
        main_col_base <= main2_fields[12:8];
        main_col_lim  <= main2_fields[7:4];
        main_pixels   <= main_words[8*main2_rotate +: 48];
        main_codes    <= main_row_codes[2*main2_ipar +: 10];
        main_scales   <= main_scale_sel;
    end

    always @(posedge pro3_clk) begin
        pro_pixels <= pro_words[8*pro2_rotate +: 48];
        pro_codes  <= pro_row_codes[2*pro2_ipar +: 10];
        pro_scales <= pro_scale_sel;
    end

    // ========================================================================
    // Latency probe for the assertion in lmc_comb
    // ========================================================================

    assign probe_emit = m_valid & m_tag[4];
    assign probe_sid  = m_tag[14:12];

endmodule
