// ============================================================================
// lmc_tcache.v : tile and side-record memories, capture registers
// ============================================================================

module lmc_tcache (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         m_rd_valid,
    input  wire         m_rd_ref,
    input  wire         m_rd_half,
    input  wire [7:0]   m_rd_addr0,
    input  wire [7:0]   m_rd_addr1,
    input  wire [14:0]  m_rd_tag,

    input  wire         p_rd_valid,
    input  wire         p_rd_ref,
    input  wire         p_rd_half,
    input  wire [7:0]   p_rd_addr0,
    input  wire [7:0]   p_rd_addr1,
    input  wire [14:0]  p_rd_tag,

    input  wire         r_rd_valid,
    input  wire         r_rd_ref,
    input  wire         r_rd_half,
    input  wire [7:0]   r_rd_addr,
    input  wire [2:0]   r_rd_tag,

    input  wire         t_wr_valid,
    input  wire         t_wr_ref,
    input  wire         t_wr_half,
    input  wire [7:0]   t_wr_addr,
    input  wire [63:0]  t_wr_data0,
    input  wire [63:0]  t_wr_data1,

    input  wire         s_wr_valid,
    input  wire         s_wr_ref,
    input  wire         s_wr_half,
    input  wire [7:0]   s_wr_addr,
    input  wire [33:0]  s_wr_data,

    output wire [511:0] tile_rdata,
    output wire [135:0] side_rdata,

    output reg          m_valid,
    output reg          m_ref,
    output reg          m_half,
    output reg  [14:0]  m_tag,

    output reg          p_valid,
    output reg          p_ref,
    output reg          p_half,
    output reg  [14:0]  p_tag,

    output reg          r_valid,
    output reg          r_ref,
    output reg          r_half,
    output reg  [2:0]   r_tag
);

    genvar i;

    // ------------------------------------------------------------------------
    // Tile memory inputs, loaded at edge R-1
    // ------------------------------------------------------------------------
    // Tile memory i = list * 4 + bank * 2 + half.

    wire [7:0]   tile_ce;
    wire [7:0]   tile_we;
    wire [63:0]  tile_addr;
    wire [511:0] tile_wdata;
    wire [511:0] tile_ram_rdata;

    generate
        for (i = 0; i < 8; i = i + 1) begin : gen_tile
            localparam [0:0] LIST = i / 4;
            localparam [0:0] BANK = (i / 2) % 2;
            localparam [0:0] HALF = i % 2;

            wire       m_hit  = m_rd_valid & (m_rd_ref == LIST) & (m_rd_half == HALF);
            wire       p_hit  = p_rd_valid & (p_rd_ref == LIST) & (p_rd_half == HALF);
            wire       w_hit  = t_wr_valid & (t_wr_ref == LIST) & (t_wr_half == HALF);
            wire [7:0] m_addr = BANK ? m_rd_addr1 : m_rd_addr0;
            wire [7:0] p_addr = BANK ? p_rd_addr1 : p_rd_addr0;

            reg        ce;
            reg        we;
            reg        read_done;
            reg [7:0]  addr;
            reg [63:0] wdata;
            reg [63:0] capture;
            wire       capture_clk;

            // Request decode
            always @(posedge clk) begin
                if (!rst_n) begin
                    ce        <= 1'b0;
                    we        <= 1'b0;
                    read_done <= 1'b0;
                end else begin
                    ce        <= m_hit | p_hit | w_hit;
                    we        <= w_hit;
                    read_done <= ce & ~we;
                end
            end

            always @(posedge clk) begin
                if (m_hit) begin
                    addr <= m_addr;
                end else if (p_hit) begin
                    addr <= p_addr;
                end else begin
                    addr <= t_wr_addr;
                end
                wdata <= BANK ? t_wr_data1 : t_wr_data0;
            end

            // The fill writes only FILLING halves and the prologue path reads the other list.
            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(w_hit && (m_hit || p_hit))) else $error("lmc_tcache: read and write on tile memory %0d", i);
                    assert (!(m_hit && p_hit)) else $error("lmc_tcache: main and prologue read on tile memory %0d", i);
                end
            end

            assign tile_ce[i]             = ce;
            assign tile_we[i]             = we;
            assign tile_addr[8*i +: 8]    = addr;
            assign tile_wdata[64*i +: 64] = wdata;

            // Capture registers, loaded at edge R+1
            lmc_icg u_capture_gate (
                .clk         (clk),
                .enable      (read_done | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                capture <= tile_ram_rdata[64*i +: 64];
            end

            assign tile_rdata[64*i +: 64] = capture;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Side-record memory inputs, loaded at edge R-1
    // ------------------------------------------------------------------------
    // Side-record memory j = list * 2 + half.

    wire [3:0]   side_ce;
    wire [3:0]   side_we;
    wire [31:0]  side_addr;
    wire [135:0] side_wdata;
    wire [135:0] side_ram_rdata;

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_side
            localparam [0:0] LIST = i / 2;
            localparam [0:0] HALF = i % 2;

            wire       r_hit = r_rd_valid & (r_rd_ref == LIST) & (r_rd_half == HALF);
            wire       w_hit = s_wr_valid & (s_wr_ref == LIST) & (s_wr_half == HALF);

            reg        ce;
            reg        we;
            reg        read_done;
            reg [7:0]  addr;
            reg [33:0] wdata;
            reg [33:0] capture;
            wire       capture_clk;

            // Request decode
            always @(posedge clk) begin
                if (!rst_n) begin
                    ce        <= 1'b0;
                    we        <= 1'b0;
                    read_done <= 1'b0;
                end else begin
                    ce        <= r_hit | w_hit;
                    we        <= w_hit;
                    read_done <= ce & ~we;
                end
            end

            always @(posedge clk) begin
                if (r_hit) begin
                    addr <= r_rd_addr;
                end else begin
                    addr <= s_wr_addr;
                end
                wdata <= s_wr_data;
            end

            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(w_hit && r_hit)) else $error("lmc_tcache: read and write on side memory %0d", i);
                end
            end

            assign side_ce[i]             = ce;
            assign side_we[i]             = we;
            assign side_addr[8*i +: 8]    = addr;
            assign side_wdata[34*i +: 34] = wdata;

            // Capture registers, loaded at edge R+1
            lmc_icg u_capture_gate (
                .clk         (clk),
                .enable      (read_done | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                capture <= side_ram_rdata[34*i +: 34];
            end

            assign side_rdata[34*i +: 34] = capture;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    lmc_mem_tile u_tile_l0_b0_p (.clk(clk), .ce(tile_ce[0]), .we(tile_we[0]), .addr(tile_addr[7:0]),   .wdata(tile_wdata[63:0]),    .rdata(tile_ram_rdata[63:0]));
    lmc_mem_tile u_tile_l0_b0_q (.clk(clk), .ce(tile_ce[1]), .we(tile_we[1]), .addr(tile_addr[15:8]),  .wdata(tile_wdata[127:64]),  .rdata(tile_ram_rdata[127:64]));
    lmc_mem_tile u_tile_l0_b1_p (.clk(clk), .ce(tile_ce[2]), .we(tile_we[2]), .addr(tile_addr[23:16]), .wdata(tile_wdata[191:128]), .rdata(tile_ram_rdata[191:128]));
    lmc_mem_tile u_tile_l0_b1_q (.clk(clk), .ce(tile_ce[3]), .we(tile_we[3]), .addr(tile_addr[31:24]), .wdata(tile_wdata[255:192]), .rdata(tile_ram_rdata[255:192]));
    lmc_mem_tile u_tile_l1_b0_p (.clk(clk), .ce(tile_ce[4]), .we(tile_we[4]), .addr(tile_addr[39:32]), .wdata(tile_wdata[319:256]), .rdata(tile_ram_rdata[319:256]));
    lmc_mem_tile u_tile_l1_b0_q (.clk(clk), .ce(tile_ce[5]), .we(tile_we[5]), .addr(tile_addr[47:40]), .wdata(tile_wdata[383:320]), .rdata(tile_ram_rdata[383:320]));
    lmc_mem_tile u_tile_l1_b1_p (.clk(clk), .ce(tile_ce[6]), .we(tile_we[6]), .addr(tile_addr[55:48]), .wdata(tile_wdata[447:384]), .rdata(tile_ram_rdata[447:384]));
    lmc_mem_tile u_tile_l1_b1_q (.clk(clk), .ce(tile_ce[7]), .we(tile_we[7]), .addr(tile_addr[63:56]), .wdata(tile_wdata[511:448]), .rdata(tile_ram_rdata[511:448]));

    lmc_mem_side u_side_l0_p (.clk(clk), .ce(side_ce[0]), .we(side_we[0]), .addr(side_addr[7:0]),   .wdata(side_wdata[33:0]),    .rdata(side_ram_rdata[33:0]));
    lmc_mem_side u_side_l0_q (.clk(clk), .ce(side_ce[1]), .we(side_we[1]), .addr(side_addr[15:8]),  .wdata(side_wdata[67:34]),   .rdata(side_ram_rdata[67:34]));
    lmc_mem_side u_side_l1_p (.clk(clk), .ce(side_ce[2]), .we(side_we[2]), .addr(side_addr[23:16]), .wdata(side_wdata[101:68]),  .rdata(side_ram_rdata[101:68]));
    lmc_mem_side u_side_l1_q (.clk(clk), .ce(side_ce[3]), .we(side_we[3]), .addr(side_addr[31:24]), .wdata(side_wdata[135:102]), .rdata(side_ram_rdata[135:102]));

    // ------------------------------------------------------------------------
    // Row bundles, delayed to edge R+1
    // ------------------------------------------------------------------------

    reg        m_valid_1;
    reg        m_valid_2;
    reg        p_valid_1;
    reg        p_valid_2;
    reg        r_valid_1;
    reg        r_valid_2;
    reg [16:0] m_info_1;
    reg [16:0] m_info_2;
    reg [16:0] p_info_1;
    reg [16:0] p_info_2;
    reg [4:0]  r_info_1;
    reg [4:0]  r_info_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_valid_1 <= 1'b0;
            m_valid_2 <= 1'b0;
            m_valid   <= 1'b0;
            p_valid_1 <= 1'b0;
            p_valid_2 <= 1'b0;
            p_valid   <= 1'b0;
            r_valid_1 <= 1'b0;
            r_valid_2 <= 1'b0;
            r_valid   <= 1'b0;
        end else begin
            m_valid_1 <= m_rd_valid;
            m_valid_2 <= m_valid_1;
            m_valid   <= m_valid_2;
            p_valid_1 <= p_rd_valid;
            p_valid_2 <= p_valid_1;
            p_valid   <= p_valid_2;
            r_valid_1 <= r_rd_valid;
            r_valid_2 <= r_valid_1;
            r_valid   <= r_valid_2;
        end
    end

    always @(posedge clk) begin
        m_info_1                <= {m_rd_ref, m_rd_half, m_rd_tag};
        m_info_2                <= m_info_1;
        {m_ref, m_half, m_tag}  <= m_info_2;
        p_info_1                <= {p_rd_ref, p_rd_half, p_rd_tag};
        p_info_2                <= p_info_1;
        {p_ref, p_half, p_tag}  <= p_info_2;
        r_info_1                <= {r_rd_ref, r_rd_half, r_rd_tag};
        r_info_2                <= r_info_1;
        {r_ref, r_half, r_tag}  <= r_info_2;
    end

endmodule
