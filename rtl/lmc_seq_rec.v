// ============================================================================
// lmc_seq_rec.v : side-record read-ahead into the record sets
// ============================================================================

module lmc_seq_rec (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [87:0] slot_info,
    input  wire [3:0]  half_open,
    input  wire [1:0]  free_valid,
    input  wire [3:0]  free_set,
    output wire [7:0]  loaded,

    output reg         r_rd_valid,
    output reg         r_rd_ref,
    output reg         r_rd_half,
    output reg  [7:0]  r_rd_addr,
    output reg  [2:0]  r_rd_tag
);

    reg  [3:0]  set_loaded   [0:1];
    reg         active       [0:1];
    reg         slot_b       [0:1];
    reg  [1:0]  set_pointer  [0:1];
    reg  [2:0]  strip_number [0:1];
    reg         half         [0:1];
    reg  [3:0]  column       [0:1];
    reg  [3:0]  column_b     [0:1];
    reg  [3:0]  record_row   [0:1];
    reg  [3:0]  record_last  [0:1];
    reg         priority_list;

    assign loaded = {set_loaded[1], set_loaded[0]};

    // ------------------------------------------------------------------------
    // Next strip of each list
    // ------------------------------------------------------------------------

    reg  [1:0]  found;
    reg  [1:0]  found_slot [0:1];

    integer l;
    integer j;

    always @(*) begin
        for (l = 0; l < 2; l = l + 1) begin
            found[l]      = 1'b0;
            found_slot[l] = 2'd0;
            for (j = 3; j >= 0; j = j - 1) begin
                if (slot_info[22*j + 21] & (slot_info[22*j + 20] == l[0]) & (slot_info[22*j + 17 +: 3] == strip_number[l])) begin
                    found[l]      = 1'b1;
                    found_slot[l] = j[1:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read arbitration
    // ------------------------------------------------------------------------

    // A strip whose half is still filling holds its reader until the half
    // opens. Record B is always read in the cycle after record A, so a set
    // counts as loaded from the cycle after its A read: a row decided in the
    // B cycle is served by both reads. Between A reads the list with fewer
    // loaded sets goes first, since its next strip is nearer to waiting.
    wire [1:0]  request;
    wire [1:0]  pending_b;
    wire [2:0]  loaded_count [0:1];

    assign request[0]   = active[0] & (slot_b[0] | ~set_loaded[0][set_pointer[0]]) & half_open[{1'b0, half[0]}];
    assign request[1]   = active[1] & (slot_b[1] | ~set_loaded[1][set_pointer[1]]) & half_open[{1'b1, half[1]}];
    assign pending_b[0] = active[0] & slot_b[0];
    assign pending_b[1] = active[1] & slot_b[1];

    assign loaded_count[0] = {2'd0, set_loaded[0][0]} + {2'd0, set_loaded[0][1]} + {2'd0, set_loaded[0][2]} + {2'd0, set_loaded[0][3]};
    assign loaded_count[1] = {2'd0, set_loaded[1][0]} + {2'd0, set_loaded[1][1]} + {2'd0, set_loaded[1][2]} + {2'd0, set_loaded[1][3]};

    wire        fewer_0    = (loaded_count[0] < loaded_count[1]);
    wire        fewer_1    = (loaded_count[1] < loaded_count[0]);
    wire        both_list  = fewer_1 | (~fewer_0 & priority_list);
    wire        grant_any  = request[0] | request[1];
    wire        grant_list = pending_b[0] ? 1'b0 : (pending_b[1] | ((request[0] & request[1]) ? both_list : request[1]));

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(pending_b[0] && pending_b[1]))
                else $error("lmc_seq_rec: record B pending on both lists");
            assert ((!pending_b[0] || (grant_any && grant_list == 1'b0)) && (!pending_b[1] || (grant_any && grant_list == 1'b1)))
                else $error("lmc_seq_rec: record B not read in the cycle after record A");
        end
    end

    always @(posedge clk) begin
        if (~rst_n)
            r_rd_valid <= 1'b0;
        else
            r_rd_valid <= grant_any;
        if (grant_any) begin
            r_rd_ref  <= grant_list;
            r_rd_half <= half[grant_list];
            r_rd_addr <= {record_row[grant_list], slot_b[grant_list] ? column_b[grant_list] : column[grant_list]};
            r_rd_tag  <= {set_pointer[grant_list], slot_b[grant_list]};
        end
    end

    // ------------------------------------------------------------------------
    // Reader state per list
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (~rst_n) begin
            priority_list <= 1'b0;
            for (l = 0; l < 2; l = l + 1) begin
                set_loaded[l]   <= 4'd0;
                active[l]       <= 1'b0;
                slot_b[l]       <= 1'b0;
                set_pointer[l]  <= 2'd0;
                strip_number[l] <= 3'd0;
            end
        end
        else begin
            if (grant_any)
                priority_list <= ~grant_list;
            for (l = 0; l < 2; l = l + 1) begin
                if (~active[l] & found[l]) begin
                    active[l]       <= 1'b1;
                    slot_b[l]       <= 1'b0;
                    strip_number[l] <= strip_number[l] + 3'd1;
                    half[l]         <= slot_info[22*found_slot[l] + 16];
                    column[l]       <= slot_info[22*found_slot[l] + 12 +: 4];
                    column_b[l]     <= slot_info[22*found_slot[l] + 8 +: 4];
                    record_row[l]   <= slot_info[22*found_slot[l] + 4 +: 4];
                    record_last[l]  <= slot_info[22*found_slot[l] +: 4];
                end
                else if (grant_any & (grant_list == l[0])) begin
                    slot_b[l] <= ~slot_b[l];
                    if (~slot_b[l])
                        set_loaded[l][set_pointer[l]] <= 1'b1;
                    else begin
                        set_pointer[l] <= set_pointer[l] + 2'd1;
                        if (record_row[l] == record_last[l])
                            active[l] <= 1'b0;
                        else
                            record_row[l] <= record_row[l] + 4'd1;
                    end
                end
                if (free_valid[l])
                    set_loaded[l][free_set[2*l +: 2]] <= 1'b0;
            end
        end
    end

endmodule
