// ============================================================================
// lmc_in_skid.v : input port register and three-entry skid buffer
// ============================================================================
// Every input pin of a valid/ready channel goes straight into a flip-flop
// (the port register), so that the port budget covers only the wire from
// the pin; no gate lies between a pin and its register. The ready is a
// register output too. A beat accepted at the port is seen in the port
// register one cycle later and written into a three-entry buffer at the
// next edge. The ready is raised only where the buffer holds room for the
// beat in the port register and for one more, which keeps the channel at
// one beat a cycle while the reader takes one a cycle:
//
//   ready at the next edge = (entries after this edge + ready now) <= 2
//
// The buffer is a shift register: entry 0 is the output register, and a
// read moves entries 1 and 2 down by one.

module lmc_in_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    // The valid and data pins are captured at every edge. The ready that
    // the sender saw in the same cycle is kept beside them, and only the
    // pair marks an accepted beat; the ready copy is reset.
    reg             port_valid;
    reg             port_ready;
    reg [WIDTH-1:0] port_data;

    always @(posedge clk) begin
        port_valid <= in_valid;
        port_data  <= in_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            port_ready <= 1'b0;
        end else begin
            port_ready <= in_ready;
        end
    end

    wire push = port_valid & port_ready;

    // ------------------------------------------------------------------------
    // Three-entry buffer
    // ------------------------------------------------------------------------

    reg             valid0;
    reg             valid1;
    reg             valid2;
    reg [WIDTH-1:0] data0;
    reg [WIDTH-1:0] data1;
    reg [WIDTH-1:0] data2;

    wire pop = valid0 & out_ready;

    // Entries after this edge, as a count of 0 to 3
    wire [1:0] count      = {1'b0, valid0} + {1'b0, valid1} + {1'b0, valid2};
    wire [2:0] count_next = {1'b0, count} - {2'b0, pop} + {2'b0, push};

    wire ready_next = ({1'b0, count_next} + {3'b0, in_ready}) <= 4'd2;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid0   <= 1'b0;
            valid1   <= 1'b0;
            valid2   <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            valid0   <= count_next >= 3'd1;
            valid1   <= count_next >= 3'd2;
            valid2   <= count_next >= 3'd3;
            in_ready <= ready_next;
        end
    end

    // An entry is loaded when it is read out or empty: from the entry above
    // it after a read, else from the port register. An empty entry that
    // takes no beat loads a value that its cleared valid bit hides.
    always @(posedge clk) begin
        if (pop | ~valid0) begin
            if (valid1) begin
                data0 <= data1;
            end else begin
                data0 <= port_data;
            end
        end
        if (pop | ~valid1) begin
            if (pop & valid2) begin
                data1 <= data2;
            end else begin
                data1 <= port_data;
            end
        end
        if (pop | ~valid2) begin
            data2 <= port_data;
        end
    end

    assign out_valid = valid0;
    assign out_data  = data0;

endmodule
