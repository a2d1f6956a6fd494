// ============================================================================
// lmc_mem_fref.v : first-reference buffer memory wrapper
// ============================================================================

module lmc_mem_fref (
    input  wire         clk,
    input  wire         ren,
    input  wire [5:0]   raddr,
    output wire [63:0]  rdata,
    input  wire         wen,
    input  wire [5:0]   waddr,
    input  wire [63:0]  wdata
);

    fakeregfile_64x64 u_ram (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
