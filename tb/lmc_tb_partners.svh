// ============================================================================
// lmc_tb_partners.svh : clk-domain partners, east checker and reset checks
// ============================================================================

    // Partners work on internal state at the rising edge and drive their pins
    // at the falling edge, so that no pin of the design changes at its own
    // sampling edge, gated or not.

    longint last_progress;

    // east checker state, also read by the fetch responder
    int     exp_next;
    int     beats_seen;
    longint last_beat_cycle;
    longint beat_cycle [0:EXPECT_MAX-1];

    // ========================================================================
    // Command source
    // ========================================================================

    int          cmd_next;
    int          cmd_end;
    int          cmd_gap_pct;
    int          cmds_taken;
    logic        cmd_valid_q;
    logic [63:0] cmd_data_q;
    logic        cmd_is_inject;
    int          inject_at     [0:INJECT_MAX-1];
    logic [63:0] inject_data   [0:INJECT_MAX-1];
    int          inject_count;
    int          inject_next;
    bit          cmd_pace;
    int          pace_mb;
    longint      cmd_taken_cycle [0:CMD_MAX-1];

    initial begin
        cmd_pace      = 1'b0;
        pace_mb       = 0;
        cmd_next      = 0;
        cmd_end       = 0;
        cmd_gap_pct   = 0;
        cmds_taken    = 0;
        cmd_valid_q   = 1'b0;
        cmd_data_q    = 64'd0;
        cmd_is_inject = 1'b0;
        inject_count  = 0;
        inject_next   = 0;
        cmd_valid     = 1'b0;
        cmd_data      = 64'd0;
        last_progress = 0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid_q = 1'b0;
        end
        else begin
            if (cmd_valid && cmd_ready) begin
                if (cmd_is_inject) begin
                    inject_next = inject_next + 1;
                end
                else begin
                    if (cmd_data_q[63:62] == 2'b00) begin
                        pace_mb = pace_mb + 1;
                    end
                    cmd_taken_cycle[cmd_next] = cycle;
                    cmd_next = cmd_next + 1;
                end
                cmds_taken    = cmds_taken + 1;
                cmd_valid_q   = 1'b0;
                last_progress = cycle;
            end
            if (!cmd_valid_q && $urandom_range(99) >= cmd_gap_pct) begin
                if (inject_next < inject_count && inject_at[inject_next] == cmd_next) begin
                    cmd_valid_q   = 1'b1;
                    cmd_data_q    = inject_data[inject_next];
                    cmd_is_inject = 1'b1;
                end
                else if (cmd_next < cmd_end && !pace_hold()) begin
                    cmd_valid_q   = 1'b1;
                    cmd_data_q    = cmds[cmd_next];
                    cmd_is_inject = 1'b0;
                end
            end
        end
    end

    always @(negedge clk) begin
        cmd_valid <= cmd_valid_q;
        cmd_data  <= cmd_data_q;
    end

    // With pacing, a macroblock header waits until every beat before its
    // macroblock has left, so no half is reserved when its partitions are
    // checked.
    function automatic bit pace_hold();
        return cmd_pace && cmds[cmd_next][63:62] == 2'b00 && exp_next < mb_first_beat(pace_mb);
    endfunction

    // ========================================================================
    // Residual source
    // ========================================================================

    int          resid_next;
    int          resid_end;
    int          resid_gap_pct;
    int          resid_hold_pct;
    int          resid_hold_min;
    int          resid_hold_max;
    longint      resid_hold_until;
    logic        resid_valid_q;
    logic [35:0] resid_data_q;

    initial begin
        resid_next       = 0;
        resid_end        = 0;
        resid_gap_pct    = 0;
        resid_hold_pct   = 0;
        resid_hold_min   = 0;
        resid_hold_max   = 0;
        resid_hold_until = 0;
        resid_valid_q    = 1'b0;
        resid_data_q     = 36'd0;
        resid_valid      = 1'b0;
        resid_data       = 36'd0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            resid_valid_q = 1'b0;
        end
        else begin
            if (resid_valid && resid_ready) begin
                resid_next    = resid_next + 1;
                resid_valid_q = 1'b0;
                last_progress = cycle;
                if ($urandom_range(99) < resid_hold_pct) begin
                    resid_hold_until = cycle + longint'($urandom_range(resid_hold_max, resid_hold_min));
                end
            end
            if (!resid_valid_q && cycle >= resid_hold_until && $urandom_range(99) >= resid_gap_pct) begin
                if (resid_next < resid_end) begin
                    resid_valid_q = 1'b1;
                    resid_data_q  = resids[resid_next];
                end
            end
        end
    end

    always @(negedge clk) begin
        resid_valid <= resid_valid_q;
        resid_data  <= resid_data_q;
    end

    // ========================================================================
    // Fetch responder
    // ========================================================================

    int           fetch_latency;
    int           fetch_latency_spread;
    int           fetch_late_fill;
    int           fetch_late_latency;
    bit           fetch_out_of_order;
    int           fetch_gap_pct;
    int           fetch_backpressure_pct;
    int           fetch_requests;
    int           fetch_beats;
    int           fetch_fills;
    int           fills_done;
    int           fills_beside_output;
    int           fill_beats_left;
    bit           fill_issued;
    int           fetch_max_outstanding;
    longint       fetch_sequence;

    logic         tag_busy   [0:15];
    logic         tag_kind   [0:15];
    logic [3:0]   tag_store  [0:15];
    int           tag_y      [0:15];
    int           tag_x0     [0:15];
    longint       tag_due    [0:15];
    longint       tag_order  [0:15];
    int           tag_beat   [0:15];

    int           fill_index;
    longint       fill_first_request [0:FILL_PLAN_MAX-1];
    longint       fill_last_beat     [0:FILL_PLAN_MAX-1];
    logic [3:0]   fill_store;
    int           fill_x0;
    int           fill_y0;

    logic         req_ready_q;
    logic         rsp_valid_q;
    logic [127:0] rsp_data_q;
    logic [3:0]   rsp_tag_q;

    initial begin
        fetch_latency          = 40;
        fetch_latency_spread   = 0;
        fetch_late_fill        = -1;
        fetch_late_latency     = 300;
        fetch_out_of_order     = 1'b0;
        fetch_gap_pct          = 0;
        fetch_backpressure_pct = 0;
        fetch_requests         = 0;
        fetch_beats            = 0;
        fetch_fills            = 0;
        fills_done             = 0;
        fills_beside_output    = 0;
        fill_beats_left        = 0;
        fill_issued            = 1'b0;
        fetch_max_outstanding  = 0;
        fetch_sequence         = 0;
        fill_index             = 0;
        fill_store             = 4'd0;
        fill_x0                = 0;
        fill_y0                = 0;
        req_ready_q            = 1'b0;
        rsp_valid_q            = 1'b0;
        rsp_data_q             = 128'd0;
        rsp_tag_q              = 4'd0;
        for (int t = 0; t < 16; t++) begin
            tag_busy[t] = 1'b0;
        end
        fetch_req_ready = 1'b0;
        fetch_rsp_valid = 1'b0;
        fetch_rsp_data  = 128'd0;
        fetch_rsp_tag   = 4'd0;
    end

    // Addresses outside the stored tables answer with arbitrary data, which the
    // design must never use.
    function automatic logic [7:0] stored_pixel(input logic [3:0] store, input int y, input int i);
        if (y < 0 || y >= 128 || i < 0 || i >= 2048) begin
            return 8'($urandom);
        end
        return stored[(int'(pic_map[store]) * 128 + y) * 2048 + i];
    endfunction

    function automatic logic [33:0] side_record(input logic [3:0] store, input int rr, input int rc);
        if (rr < 0 || rr >= 32 || rc < 0 || rc >= 512) begin
            return {$urandom, $urandom};
        end
        return records[(int'(pic_map[store]) * 32 + rr) * 512 + rc];
    endfunction

    function automatic logic [127:0] fetch_beat(input int t, input int k);
        logic [127:0] data;
        data = {$urandom, $urandom, $urandom, $urandom};
        if (!tag_kind[t]) begin
            for (int n = 0; n < 16; n++) begin
                data[8*n +: 8] = stored_pixel(tag_store[t], tag_y[t], tag_x0[t] / 2 + 16 * k + n);
            end
        end
        else begin
            for (int j = 0; j < 3; j++) begin
                if (k < 5 || j == 0) begin
                    data[34*j +: 34] = side_record(tag_store[t], tag_y[t] / 4, tag_x0[t] / 8 + 3 * k + j);
                end
            end
        end
        return data;
    endfunction

    // With no reservation held at any check, the hit rule and the
    // least-recently-used rule alone decide the fills (plan, sections 3.2
    // and 3.3), and the reference model's list of fills is exact.
    bit fill_plan_check;

    initial begin
        fill_plan_check = 1'b0;
    end

    task automatic check_fill_plan();
        logic [31:0] want;
        if (fetch_fills >= predicted_fills) begin
            fail($sformatf("fill %0d (store %0d x0 %0d y0 %0d) beyond the %0d fills of the model", fetch_fills,
                           fill_store, fill_x0, fill_y0, predicted_fills));
        end
        want = fill_plan[fetch_fills];
        if (fill_store != want[27:24] || fill_x0 != int'(want[23:12]) || fill_y0 != int'(want[11:0])) begin
            fail($sformatf("fill %0d is store %0d x0 %0d y0 %0d, the model fills store %0d x0 %0d y0 %0d", fetch_fills,
                           fill_store, fill_x0, fill_y0, want[27:24], want[23:12], want[11:0]));
        end
    endtask

    // Requests of a fill come in the order of the plan: for each group of
    // four rows, the four pixel lines and then the record row.
    task automatic check_fill_order(input logic kind, input logic [3:0] store, input int y, input int x0);
        int group;
        int step;
        int want_y;
        if (fill_index == 0) begin
            if (fill_issued) begin
                fail($sformatf("fill %0d starts while fill %0d still has %0d beats to return",
                               fetch_fills, fetch_fills - 1, fill_beats_left));
            end
            if (kind) begin
                fail($sformatf("fill %0d starts with a record row", fetch_fills));
            end
            if (y % 4 != 0) begin
                fail($sformatf("fill %0d origin row %0d is not a multiple of 4", fetch_fills, y));
            end
            fill_store = store;
            fill_x0    = x0;
            fill_y0    = y;
            if (fetch_fills < FILL_PLAN_MAX) begin
                fill_first_request[fetch_fills] = cycle;
            end
            if (fill_plan_check) begin
                check_fill_plan();
            end
        end
        group  = fill_index / 5;
        step   = fill_index % 5;
        want_y = fill_y0 + 4 * group + ((step < 4) ? step : 0);
        if (kind != (step == 4) || y != want_y || x0 != fill_x0 || store != fill_store) begin
            fail($sformatf("fill %0d request %0d is kind %0d store %0d y %0d x0 %0d, expected kind %0d store %0d y %0d x0 %0d",
                           fetch_fills, fill_index, kind, store, y, x0, (step == 4), fill_store, want_y, fill_x0));
        end
        fill_index      = fill_index + 1;
        fill_beats_left = fill_beats_left + (kind ? 6 : 4);
        if (fill_index == 80) begin
            fill_index  = 0;
            fill_issued = 1'b1;
            fetch_fills = fetch_fills + 1;
        end
    endtask

    task automatic take_request(input logic [43:0] request);
        int t;
        int latency;
        int outstanding;
        t = int'(request[43:40]);
        if (request[10:0] != 11'd0) begin
            fail($sformatf("fetch request %h has nonzero bits [10:0]", request));
        end
        if (request[22:11] % 16 != 0) begin
            fail($sformatf("fetch request %h has x0 %0d, not a multiple of 16", request, request[22:11]));
        end
        if (request[39] && request[34:23] % 4 != 0) begin
            fail($sformatf("record request %h has y %0d, not a multiple of 4", request, request[34:23]));
        end
        if (tag_busy[t]) begin
            fail($sformatf("fetch request %h reuses tag %0d before its last beat was taken", request, t));
        end
        check_fill_order(request[39], request[38:35], int'(request[34:23]), int'(request[22:11]));

        latency = fetch_latency;
        if (fetch_latency_spread > 0) begin
            latency = latency + int'($urandom_range(fetch_latency_spread));
        end
        if (fetch_fills == fetch_late_fill) begin
            latency = fetch_late_latency;
        end
        tag_busy[t]    = 1'b1;
        tag_kind[t]    = request[39];
        tag_store[t]   = request[38:35];
        tag_y[t]       = int'(request[34:23]);
        tag_x0[t]      = int'(request[22:11]);
        tag_due[t]     = cycle + longint'(latency);
        tag_order[t]   = fetch_sequence;
        tag_beat[t]    = 0;
        fetch_sequence = fetch_sequence + 1;
        fetch_requests = fetch_requests + 1;

        outstanding = 0;
        for (int i = 0; i < 16; i++) begin
            outstanding = outstanding + int'(tag_busy[i]);
        end
        if (outstanding > fetch_max_outstanding) begin
            fetch_max_outstanding = outstanding;
        end
    endtask

    // In order: the oldest request once it is due. Out of order: any due tag,
    // drawn again for every beat, so that tags interleave.
    function automatic int pick_tag();
        int chosen;
        int due_count;
        int draw;
        chosen = -1;
        if (!fetch_out_of_order) begin
            for (int t = 0; t < 16; t++) begin
                if (tag_busy[t] && (chosen < 0 || tag_order[t] < tag_order[chosen])) begin
                    chosen = t;
                end
            end
            if (chosen >= 0 && tag_due[chosen] > cycle) begin
                chosen = -1;
            end
            return chosen;
        end
        due_count = 0;
        for (int t = 0; t < 16; t++) begin
            if (tag_busy[t] && tag_due[t] <= cycle) begin
                due_count = due_count + 1;
            end
        end
        if (due_count == 0) begin
            return -1;
        end
        draw = int'($urandom_range(due_count - 1));
        for (int t = 0; t < 16; t++) begin
            if (tag_busy[t] && tag_due[t] <= cycle) begin
                if (draw == 0 && chosen < 0) begin
                    chosen = t;
                end
                draw = draw - 1;
            end
        end
        return chosen;
    endfunction

    always @(posedge clk) begin
        int t;
        if (!rst_n) begin
            req_ready_q     = 1'b0;
            rsp_valid_q     = 1'b0;
            fill_index      = 0;
            fill_issued     = 1'b0;
            fill_beats_left = 0;
            for (int i = 0; i < 16; i++) begin
                tag_busy[i] = 1'b0;
            end
        end
        else begin
            if (fetch_req_valid && fetch_req_ready) begin
                take_request(fetch_req_data);
                last_progress = cycle;
            end
            if (fetch_rsp_valid && fetch_rsp_ready) begin
                t = int'(rsp_tag_q);
                tag_beat[t] = tag_beat[t] + 1;
                if (tag_beat[t] == (tag_kind[t] ? 6 : 4)) begin
                    tag_busy[t] = 1'b0;
                end
                fetch_beats     = fetch_beats + 1;
                fill_beats_left = fill_beats_left - 1;
                if (fill_issued && fill_beats_left == 0) begin
                    if (fills_done < FILL_PLAN_MAX) begin
                        fill_last_beat[fills_done] = cycle;
                    end
                    fill_issued = 1'b0;
                    fills_done  = fills_done + 1;
                    if (beats_seen > 0 && cycle - last_beat_cycle <= 4) begin
                        fills_beside_output = fills_beside_output + 1;
                    end
                end
                rsp_valid_q   = 1'b0;
                last_progress = cycle;
            end
            if (!rsp_valid_q && $urandom_range(99) >= fetch_gap_pct) begin
                t = pick_tag();
                if (t >= 0) begin
                    rsp_valid_q = 1'b1;
                    rsp_tag_q   = 4'(t);
                    rsp_data_q  = fetch_beat(t, tag_beat[t]);
                end
            end
            req_ready_q = ($urandom_range(99) >= fetch_backpressure_pct);
        end
    end

    always @(negedge clk) begin
        fetch_req_ready <= req_ready_q;
        fetch_rsp_valid <= rsp_valid_q;
        fetch_rsp_data  <= rsp_data_q;
        fetch_rsp_tag   <= rsp_tag_q;
    end

    // ========================================================================
    // East checker
    // ========================================================================

    // In the size_race run, from beat race_first_beat on, each beat must be
    // the one of expect_beats (the case's height) or of expect_before (the
    // first height), and a macroblock must follow one height for all its
    // beats. The checker notes the height that each macroblock follows and
    // the first beat that matches neither; the run judges them once its
    // rounds are over, so that a round that stops is reported as such.
    localparam int HEIGHT_UNKNOWN = 0;
    localparam int HEIGHT_CASE    = 1;
    localparam int HEIGHT_FIRST   = 2;
    localparam int HEIGHT_MIXED   = 3;
    localparam int HEIGHT_NEITHER = 4;

    bit    race_check;
    int    race_first_beat;
    int    race_mb;
    int    race_height [0:MB_MAX-1];
    int    race_neither;
    string race_neither_text;

    initial begin
        exp_next        = 0;
        beats_seen      = 0;
        last_beat_cycle = 0;
        race_check      = 1'b0;
        race_first_beat = 0;
        race_mb         = -1;
        race_neither    = 0;
    end

    function automatic string beat_text(input logic [47:0] beat);
        return $sformatf("%h (mb_x %0d mb_y %0d row %0d group %0d pixels %h)",
                         beat, beat[47:40], beat[39:38], beat[37:34], beat[33:32], beat[31:0]);
    endfunction

    always @(posedge clk) begin
        logic [47:0] got;
        if (pix_valid) begin
            got = {pix_pos, pix_data};
            if (exp_next >= n_expected) begin
                fail($sformatf("beat %0d beyond the %0d expected: got %s", exp_next, n_expected, beat_text(got)));
            end
            if (race_check && exp_next >= race_first_beat) begin
                check_raced_beat(got);
            end
            else if (got !== expect_beats[exp_next]) begin
                fail($sformatf("beat %0d mismatch: expected %s, got %s",
                               exp_next, beat_text(expect_beats[exp_next]), beat_text(got)));
            end
            beat_cycle[exp_next] = cycle;
            last_beat_cycle      = cycle;
            exp_next      = exp_next + 1;
            beats_seen    = beats_seen + 1;
            last_progress = cycle;
        end
    end

    task automatic check_raced_beat(input logic [47:0] got);
        int mb;
        bit as_case;
        bit as_first;
        mb = mb_of_beat(exp_next);
        if (mb != race_mb) begin
            race_mb         = mb;
            race_height[mb] = HEIGHT_UNKNOWN;
        end
        as_case  = (got === expect_beats[exp_next]);
        as_first = (got === expect_before[exp_next]);
        if (!as_case && !as_first) begin
            if (race_neither == 0) begin
                race_neither_text = $sformatf("beat %0d of macroblock %0d: expected %s at the case's height or %s at the first height, got %s",
                                              exp_next, mb, beat_text(expect_beats[exp_next]),
                                              beat_text(expect_before[exp_next]), beat_text(got));
            end
            race_neither    = race_neither + 1;
            race_height[mb] = HEIGHT_NEITHER;
        end
        if (race_height[mb] == HEIGHT_NEITHER) begin
            return;
        end
        if (as_case && !as_first) begin
            if (race_height[mb] == HEIGHT_FIRST || race_height[mb] == HEIGHT_MIXED) begin
                race_height[mb] = HEIGHT_MIXED;
            end
            else begin
                race_height[mb] = HEIGHT_CASE;
            end
        end
        if (as_first && !as_case) begin
            if (race_height[mb] == HEIGHT_CASE || race_height[mb] == HEIGHT_MIXED) begin
                race_height[mb] = HEIGHT_MIXED;
            end
            else begin
                race_height[mb] = HEIGHT_FIRST;
            end
        end
    endtask

    // ========================================================================
    // Reset checks
    // ========================================================================

    // No handshake completes at an edge where rst_n is low, and the readies
    // and outgoing valids stay low until two clk edges after rst_n rises.
    int edges_after_rise;

    initial begin
        edges_after_rise = 2;
    end

    task automatic check_quiet(input string when);
        if (cmd_ready !== 1'b0 || fetch_rsp_ready !== 1'b0 || resid_ready !== 1'b0 ||
            fetch_req_valid !== 1'b0 || pix_valid !== 1'b0) begin
            fail($sformatf("%s: cmd_ready %b fetch_rsp_ready %b resid_ready %b fetch_req_valid %b pix_valid %b",
                           when, cmd_ready, fetch_rsp_ready, resid_ready, fetch_req_valid, pix_valid));
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            if ((cmd_valid && cmd_ready) || (fetch_req_valid && fetch_req_ready) ||
                (fetch_rsp_valid && fetch_rsp_ready) || (resid_valid && resid_ready) || pix_valid) begin
                fail("handshake completed at a clk edge with rst_n low");
            end
            check_quiet("clk edge with rst_n low");
            edges_after_rise = 0;
        end
        else if (edges_after_rise < 2) begin
            check_quiet($sformatf("clk edge %0d after rst_n rose", edges_after_rise + 1));
            edges_after_rise = edges_after_rise + 1;
        end
    end

    always @(negedge rst_n) begin
        #0.005;
        check_quiet("just after rst_n fell");
    end

    // ========================================================================
    // Progress watchdog
    // ========================================================================

    longint watchdog_cycles;
    bit     traffic_active;

    initial begin
        watchdog_cycles = 20000;
        traffic_active  = 1'b0;
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
    end

    always @(posedge clk) begin
        if (traffic_active && cycle - last_progress > watchdog_cycles) begin
            fail($sformatf("no progress for %0d cycles: commands %0d/%0d, residual %0d/%0d, beats %0d/%0d, requests %0d, tags busy %0d",
                           watchdog_cycles, cmd_next, n_cmds, resid_next, n_resids, exp_next, n_expected,
                           fetch_requests, busy_tags()));
        end
    end

    function automatic int busy_tags();
        int count;
        count = 0;
        for (int t = 0; t < 16; t++) begin
            count = count + int'(tag_busy[t]);
        end
        return count;
    endfunction
