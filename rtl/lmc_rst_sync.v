// ============================================================================
// lmc_rst_sync.v : reset synchronizer, asynchronous assert
// ============================================================================

module lmc_rst_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_en,
    output wire rst_out_n
);

    reg stage1_n;
    reg stage2_n;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    // Shift mode bypasses the synchronizer so that the chains hold their data.
    assign rst_out_n = stage2_n | scan_en;

endmodule
