// ============================================================================
// lmc_skid.v : two-entry skid buffer for valid/ready channels
// ============================================================================

module lmc_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire in_fire    = in_valid & in_ready;
    wire out_open   = ~out_valid | out_ready;
    wire load_skid  = in_fire & ~out_open;
    wire skid_valid_next = load_skid | (skid_valid & ~out_open);

    // Occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            if (out_open) begin
                out_valid <= skid_valid | in_fire;
            end
            skid_valid <= skid_valid_next;
            in_ready   <= ~skid_valid_next;
        end
    end

    // Data
    always @(posedge clk) begin
        if (out_open) begin
            if (skid_valid) begin
                out_data <= skid_data;
            end else if (in_fire) begin
                out_data <= in_data;
            end
        end
        if (load_skid) begin
            skid_data <= in_data;
        end
    end

endmodule
