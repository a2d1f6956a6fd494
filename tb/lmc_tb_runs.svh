// ============================================================================
// lmc_tb_runs.svh : run sequences selected by +test
// ============================================================================

    // Commands the bench adds to a case
    localparam logic [63:0] CMD_RESERVED    = 64'hC000_0000_0000_0000;
    localparam logic [63:0] CMD_NEW_PICTURE = 64'h8000_0000_0000_0000;
    localparam logic [63:0] CMD_PARTITION   = {2'b01, 2'd0, 1'b0, 4'd0, 2'd0, 2'd0, 2'd0, 2'd0,
                                               14'd0, 12'd0, 9'd1, 8'd0, 3'd0, 1'b0};

    // Counts since the last rst_n, for BEAT_COUNT and FILL_COUNT
    int  beats_at_reset;
    int  fills_at_reset;
    int  restart_beat;
    int  restart_mb;
    bit  pic_size_pending;
    int  outcome_unused;

    // ========================================================================
    // Common steps
    // ========================================================================

    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Reset edges fall between clock edges, at a fraction of the period.
    task automatic clk_offset(input real fraction);
        @(posedge clk);
        #(period_ns * fraction);
    endtask

    task automatic power_on();
        rst_n     = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (3) @(posedge cfg_clk);
        #2.7;
        cfg_rst_n = 1'b1;
        wait_clk(16);
        clk_offset(0.37);
        rst_n = 1'b1;
        beats_at_reset = beats_seen;
        fills_at_reset = fills_done;
        wait_clk(4);
        repeat (3) @(posedge cfg_clk);
    endtask

    task automatic write_picture_size();
        cfg_write(REG_PIC_SIZE, pic_size_word(pic_width, pic_height));
        cfg_expect(REG_PIC_SIZE, pic_size_word(pic_width, pic_height), 32'h1FFF_1FFF, "PIC_SIZE after write");
    endtask

    task automatic start_traffic();
        last_progress  = cycle;
        traffic_active = 1'b1;
        cmd_end        = n_cmds;
        resid_end      = n_resids;
        if (switch_index >= 0) begin
            cmd_end = switch_index;
            fork
                switch_content();
            join_none
        end
    endtask

    // The command that switches the store map goes out once every beat before
    // it has left and no fetch request is outstanding; then the content changes.
    task automatic switch_content();
        while (cmd_next < switch_index || exp_next < switch_beat || busy_tags() != 0 || fill_index != 0 ||
               fill_issued) begin
            @(posedge clk);
        end
        set_store_map(params[9]);
        $display("store map switched before command %0d, after beat %0d", switch_index, exp_next);
        cmd_end = n_cmds;
    endtask

    function automatic bit traffic_done();
        return exp_next >= n_expected && cmd_next >= n_cmds && inject_next >= inject_count &&
               resid_next >= n_resids;
    endfunction

    task automatic wait_idle();
        logic [31:0] status;
        int          reads;
        while (!traffic_done()) begin
            @(posedge clk);
        end
        reads = 0;
        forever begin
            cfg_read(REG_STATUS, status);
            if (status[STATUS_IDLE]) begin
                break;
            end
            reads = reads + 1;
            if (reads > 200) begin
                fail($sformatf("STATUS.idle stays 0 after the last beat (STATUS %h)", status));
            end
        end
        if (status[STATUS_FILL_BUSY]) begin
            fail($sformatf("STATUS.fill_busy is 1 while idle (STATUS %h)", status));
        end
        if (busy_tags() != 0 || fill_index != 0 || fill_issued) begin
            fail($sformatf("idle with %0d tags outstanding, fill request %0d, fill issued %b",
                           busy_tags(), fill_index, fill_issued));
        end

        // any further beat fails in the east checker
        wait_clk(200);
        traffic_active = 1'b0;
    endtask

    // error events of commands from index first on
    function automatic int errors_from(input int first);
        int count;
        count = 0;
        for (int i = 0; i < n_errors; i++) begin
            if (int'(error_events[i][31:4]) >= first) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    task automatic check_counters(input int errors);
        cfg_expect(REG_BEAT_COUNT, 32'(beats_seen - beats_at_reset), 32'hFFFF_FFFF, "BEAT_COUNT");
        cfg_expect(REG_FILL_COUNT, 32'(fills_done - fills_at_reset), 32'hFFFF_FFFF, "FILL_COUNT");
        cfg_expect(REG_ERR_COUNT, 32'(errors), 32'hFFFF_FFFF, "ERR_COUNT");
        $display("counters: %0d beats, %0d fills (%0d beside output), %0d errors, %0d requests, %0d response beats, at most %0d tags outstanding",
                 beats_seen - beats_at_reset, fills_done - fills_at_reset, fills_beside_output, errors, fetch_requests,
                 fetch_beats, fetch_max_outstanding);
    endtask

    // for runs without a reset after power-on
    task automatic check_case_totals();
        logic [31:0] want;
        check_counters(n_errors);
        // Which half a miss replaces depends on the reservations at that cycle, so
        // the model's count of fills is an estimate; FILL_COUNT is held to the
        // fills seen at the fetch port instead.
        if (predicted_fills >= 0) begin
            $display("fills: %0d, stall-free estimate of the model %0d", fills_done, predicted_fills);
        end
        want = {22'd0, 1'b0, 1'b1, 4'(first_error_code()), 3'd0, 1'(n_errors > 0)};
        cfg_expect(REG_STATUS, want, 32'h0000_03F1, "STATUS after the case");
    endtask

    task automatic run_plain();
        power_on();
        write_picture_size();
        start_traffic();
        wait_idle();
        check_case_totals();
    endtask

    // ========================================================================
    // Core reset with the partners, restart from a macroblock boundary
    // ========================================================================

    // rst_n falls, the partners are reset at the next clk edge and rewound to
    // the first macroblock whose beats are not all out, or to macroblock
    // restart_at when it is given.
    task automatic core_reset(input real low_ns, input int restart_at = -1);
        int mb;
        rst_n = 1'b0;
        @(posedge clk);
        #0.1;
        mb = (restart_at >= 0) ? restart_at : mb_of_beat(exp_next);
        $display("rst_n low at %0.3f ns for %0.1f ns: beat %0d, restart at macroblock %0d", $realtime, low_ns,
                 exp_next, mb);
        cmd_next    = mb_first_cmd(mb);
        resid_next  = mb_first_resid(mb);
        exp_next    = mb_first_beat(mb);
        restart_beat = exp_next;
        restart_mb   = mb;
        if (switch_index >= 0) begin
            fail("a core reset in a case with a store map switch");
        end
        inject_next = 0;
        while (inject_next < inject_count && inject_at[inject_next] < cmd_next) begin
            inject_next = inject_next + 1;
        end
        resid_hold_until = 0;

        // a picture size other than the reset value is written again first
        pic_size_present();
        #(low_ns - 0.1 - period_ns);
        if (rst_n) begin
            fail("rst_n released by another thread");
        end
        rst_n = 1'b1;
        beats_at_reset = beats_seen;
        fills_at_reset = fills_done;
        last_progress  = cycle;
    endtask

    // With a picture size other than the reset value, a new-picture command,
    // which uses no size, is the access in the first cycle after rst_n; the
    // case's commands follow once PIC_SIZE is written again.
    task automatic pic_size_present();
        pic_size_pending = (pic_size_word(pic_width, pic_height) != PIC_SIZE_RESET);
        if (pic_size_pending) begin
            inject_at[0]   = cmd_next;
            inject_data[0] = CMD_NEW_PICTURE;
            inject_count   = 1;
            inject_next    = 0;
            cmd_end        = cmd_next;
        end
        else begin
            cmd_end = n_cmds;
        end
    endtask

    // traffic makes progress between two resets
    task automatic wait_beats_after_restart(input int count);
        while (exp_next < restart_beat + count && !traffic_done()) begin
            @(posedge clk);
        end
    endtask

    task automatic resume_after_reset();
        if (pic_size_pending) begin
            write_picture_size();
            pic_size_pending = 1'b0;
            cmd_end          = n_cmds;
        end
    endtask

    // ========================================================================
    // workload
    // ========================================================================

    task automatic run_workload();
        int     first_beat;
        int     last_beat;
        int     window_end;
        longint span;
        longint want;
        longint got;

        load_schedule();
        if (window_first < 0 || window_last <= window_first || window_last >= n_mbs) begin
            fail($sformatf("figure window %0d .. %0d outside the %0d macroblocks", window_first, window_last, n_mbs));
        end
        run_plain();

        // a fill ahead completes while the strips of earlier commands run
        if (fills_beside_output == 0) begin
            fail("no fill completed while beats were leaving");
        end

        // figure first, so that a schedule mismatch still shows it
        first_beat = mb_first_beat(window_first);
        window_end = mb_first_beat(window_last + 1);
        last_beat  = mb_first_beat(window_first + 1) - 1;
        span       = beat_cycle[window_end - 1] - beat_cycle[last_beat];
        if (span % (window_last - window_first) == 0) begin
            $display("FIGURE mb_cycles %0d", span / (window_last - window_first));
        end
        else begin
            $display("FIGURE mb_cycles %0.2f", real'(span) / real'(window_last - window_first));
        end

        // output cycles against the schedule, relative to the first beat of the window
        for (int i = first_beat; i < window_end; i++) begin
            want = longint'(signed'(sched[i]));
            got  = beat_cycle[i] - beat_cycle[first_beat];
            if (got != want) begin
                fail($sformatf("beat %0d leaves at cycle %0d of the window, the schedule says %0d", i, got, want));
            end
        end
    endtask

    // ========================================================================
    // raster
    // ========================================================================

    // Bi-predicted 16x16 macroblocks in raster order along one macroblock
    // row, each list needing a new window about every seven macroblocks.
    // Partners as in the workload run: fetch ready at once, latency 40 in
    // request order, residual one beat a cycle, commands without gaps. The
    // fills must be the model's (fills.hex), so that misses.hex names the
    // macroblocks at which each list changes windows. The run prints, on
    // lines starting with "raster:", the cycles a macroblock over the
    // figure window (last output beat to last output beat), the worst
    // macroblock, the average over the macroblocks at which both lists
    // change windows, and for each fill the cycles of its command, its
    // requests and its last response beat against the cycle in which its
    // first strip would start: the macroblock before it reads its last
    // stored row 14 cycles before its last beat leaves, and a list 1
    // strip follows the list 0 strip of 21 cycles. A fill's first request
    // leaves a few cycles after the check step meets the miss, unless the
    // check step waits for the fill engine. The figures are measurements;
    // the run checks the beats, the fills and the counters only. The run
    // raster_pair is the same on case raster_pair, in which both lists
    // change windows at the same macroblocks.
    localparam int RASTER_EAST_DELAY   = 14;
    localparam int RASTER_STRIP_CYCLES = 21;

    function automatic int mb_last_beat(input int mb);
        return mb_first_beat(mb + 1) - 1;
    endfunction

    function automatic longint mb_cycles(input int mb);
        return beat_cycle[mb_last_beat(mb)] - beat_cycle[mb_last_beat(mb - 1)];
    endfunction

    task automatic run_raster();
        int     fill;
        int     command;
        int     worst;
        int     both_count;
        longint both_sum;
        longint span;
        longint due;

        load_fill_plan();
        load_misses();
        if (window_first < 1 || window_last <= window_first || window_last >= n_mbs) begin
            fail($sformatf("figure window %0d .. %0d outside the %0d macroblocks", window_first, window_last, n_mbs));
        end
        fill_plan_check = 1'b1;
        // +fetch_out_of_order answers the outstanding requests in random tag order
        if ($test$plusargs("fetch_out_of_order")) begin
            fetch_out_of_order = 1'b1;
        end
        run_plain();
        if (fills_done != predicted_fills) begin
            fail($sformatf("%0d fills, the model fills %0d", fills_done, predicted_fills));
        end

        span = beat_cycle[mb_last_beat(window_last)] - beat_cycle[mb_last_beat(window_first)];
        $display("raster: %0.2f cycles a macroblock over macroblocks %0d to %0d (%0d cycles from the last beat of macroblock %0d to that of macroblock %0d)",
                 real'(span) / real'(window_last - window_first), window_first + 1, window_last, span, window_first,
                 window_last);
        worst      = window_first + 1;
        both_count = 0;
        both_sum   = 0;
        for (int mb = window_first + 1; mb <= window_last; mb++) begin
            if (mb_cycles(mb) > mb_cycles(worst)) begin
                worst = mb;
            end
            if (mb_misses[mb] == 4'd3) begin
                both_count = both_count + 1;
                both_sum   = both_sum + mb_cycles(mb);
            end
        end
        $display("raster: worst macroblock %0d (mb_x %0d), %0d cycles, new windows on lists %s",
                 worst, cmds[mb_first_cmd(worst)][61:54], mb_cycles(worst), misses_text(mb_misses[worst]));
        if (both_count > 0) begin
            $display("raster: %0.2f cycles a macroblock over the %0d macroblocks at which both lists change windows",
                     real'(both_sum) / real'(both_count), both_count);
        end
        else begin
            $display("raster: no macroblock of %0d to %0d at which both lists change windows", window_first + 1,
                     window_last);
        end

        // fills in order: by macroblock, list 0 before list 1
        fill = 0;
        for (int mb = 0; mb < n_mbs; mb++) begin
            for (int l = 0; l < 2; l++) begin
                if (mb_misses[mb][l]) begin
                    command = mb_first_cmd(mb) + 1 + l;
                    if (mb == 0) begin
                        $display("raster: fill %0d list %0d macroblock 0: first request at cycle %0d, last beat %0d cycles later",
                                 fill, l, fill_first_request[fill], fill_last_beat[fill] - fill_first_request[fill]);
                    end
                    else begin
                        due = beat_cycle[mb_last_beat(mb - 1)] - RASTER_EAST_DELAY + RASTER_STRIP_CYCLES * l;
                        $display("raster: fill %0d list %0d macroblock %0d (%0d cycles): command taken %0d cycles before its strip is due, first request %0d before, last beat %0d after (fill %0d cycles)",
                                 fill, l, mb, mb_cycles(mb), due - cmd_taken_cycle[command],
                                 due - fill_first_request[fill], fill_last_beat[fill] - due,
                                 fill_last_beat[fill] - fill_first_request[fill]);
                    end
                    fill = fill + 1;
                end
            end
        end
    endtask

    function automatic string misses_text(input logic [3:0] mask);
        case (mask)
            4'd0:    return "none";
            4'd1:    return "0";
            4'd2:    return "1";
            default: return "0 and 1";
        endcase
    endfunction

    // ========================================================================
    // lists
    // ========================================================================

    // The run's first part is case lists with fetch responses out of order.
    // Its second and third parts hold the block to serving the two lists
    // alike (plan, section 4.2): case mirror runs with the workload run's
    // partners, then again with every partition's list exchanged (command
    // bit 59), which changes no beat (the reference model gives the same
    // beats). Each beat must leave at the same cycle, counted from the
    // cycle in which the first command is taken.
    longint mirror_cycle [0:EXPECT_MAX-1];

    task automatic exchange_lists();
        for (int i = 0; i < n_cmds; i++) begin
            if (cmds[i][63:62] == 2'b01) begin
                cmds[i][59] = ~cmds[i][59];
            end
        end
    endtask

    task automatic run_lists();
        int     late;
        int     early;
        int     first_moved;
        longint got;

        fetch_out_of_order = 1'b1;
        fetch_gap_pct      = 5;
        run_plain();

        fetch_out_of_order = 1'b0;
        fetch_gap_pct      = 0;
        next_case("mirror");
        run_plain();
        for (int i = 0; i < n_expected; i++) begin
            mirror_cycle[i] = beat_cycle[i] - cmd_taken_cycle[0];
        end

        next_case("mirror");
        exchange_lists();
        run_plain();
        late        = 0;
        early       = 0;
        first_moved = -1;
        for (int i = 0; i < n_expected; i++) begin
            got = beat_cycle[i] - cmd_taken_cycle[0];
            if (got > mirror_cycle[i]) begin
                late = late + 1;
            end
            if (got < mirror_cycle[i]) begin
                early = early + 1;
            end
            if (got != mirror_cycle[i] && first_moved < 0) begin
                first_moved = i;
            end
        end
        if (first_moved >= 0) begin
            fail($sformatf("mirror: with the lists exchanged %0d of %0d beats leave later and %0d earlier; beat %0d at cycle %0d, as given at %0d",
                           late, n_expected, early, first_moved, beat_cycle[first_moved] - cmd_taken_cycle[0],
                           mirror_cycle[first_moved]));
        end
        $display("mirror: with the lists exchanged each of the %0d beats leaves at the same cycle, the last %0d cycles after the first command",
                 n_expected, mirror_cycle[n_expected - 1]);
    endtask

    // ========================================================================
    // fills
    // ========================================================================

    task automatic run_fills();
        fetch_out_of_order     = 1'b1;
        fetch_gap_pct          = 25;
        fetch_backpressure_pct = 30;
        fetch_latency          = 20;
        fetch_latency_spread   = 80;
        fetch_late_fill        = 1;
        fetch_late_latency     = 300;
        run_plain();
        if (fills_done < 2) begin
            fail($sformatf("case fills gives %0d fills, the late fill needs at least 2", fills_done));
        end
    endtask

    // ========================================================================
    // order
    // ========================================================================

    task automatic run_order();
        load_fill_plan();
        cmd_pace        = 1'b1;
        fill_plan_check = 1'b1;
        run_plain();
        if (fills_done != predicted_fills) begin
            fail($sformatf("%0d fills, the model fills %0d", fills_done, predicted_fills));
        end
    endtask

    // ========================================================================
    // resid
    // ========================================================================

    // The partners go back to the start of another case. A run that takes two
    // cases calls this once the first is idle; its next power_on, which
    // follows between two clk edges, resets the design.
    task automatic next_case(input string name);
        load_case(name);
        cmd_next         = 0;
        cmd_end          = 0;
        resid_next       = 0;
        resid_end        = 0;
        resid_hold_until = 0;
        exp_next         = 0;
        inject_count     = 0;
        inject_next      = 0;
        restart_beat     = 0;
        restart_mb       = 0;
        clk_offset(0.37);
    endtask

    // The run's first part is the discard case from power-up (run_discard),
    // its second the resid case.
    task automatic run_resid();
        next_case("discard");
        run_discard();
        next_case("resid");
        resid_gap_pct  = 20;
        resid_hold_pct = 3;
        resid_hold_min = 40;
        resid_hold_max = 400;
        cmd_gap_pct    = 10;
        power_on();
        write_picture_size();

        // the first macroblocks' commands wait for their residual
        cmd_end        = n_cmds;
        last_progress  = cycle;
        traffic_active = 1'b1;
        wait_clk(600);
        if (exp_next != 0) begin
            fail("beats left before any residual beat was sent");
        end
        resid_end = n_resids;
        wait_idle();
        check_case_totals();
    endtask

    // ========================================================================
    // discard
    // ========================================================================

    // Every residual beat up to index last is taken and STATUS.idle reads 1,
    // each within a bound; a discard that never completes fails here.
    task automatic discards_complete(input int last, input string part);
        logic [31:0] status;
        longint      start;
        start = cycle;
        while (resid_next < last) begin
            if (cycle - start > 2000) begin
                fail($sformatf("discard %s: %0d of %0d residual beats taken, resid_ready %b",
                               part, resid_next, last, resid_ready));
            end
            @(posedge clk);
        end
        for (int reads = 0; reads <= 50; reads++) begin
            cfg_read(REG_STATUS, status);
            if (status[STATUS_IDLE]) begin
                break;
            end
            if (reads == 50) begin
                fail($sformatf("discard %s: STATUS.idle stays 0 after the residual beats (STATUS %h)",
                               part, status));
            end
        end
        $display("discard %s: %0d residual beats taken, STATUS %h", part, resid_next, status);
    endtask

    // A pair whose first fill has started and whose second waits for the fill
    // engine is cut by rst_n; the run goes on with the headers after it.
    task automatic cut_pair(input int pair_mb, input int after_request, input int low_cycles);
        while (cmd_next < mb_first_cmd(pair_mb + 1)) begin
            @(posedge clk);
        end
        while (!(fetch_req_valid && fetch_req_ready)) begin
            @(posedge clk);
        end
        wait_clk(after_request);
        clk_offset(0.29);
        core_reset(real'(low_cycles) * period_ns, pair_mb + 1);
        resume_after_reset();
    endtask

    task automatic run_discard();
        cmd_gap_pct   = 0;
        resid_gap_pct = 0;
        power_on();
        write_picture_size();
        last_progress  = cycle;
        traffic_active = 1'b1;

        // part A: macroblocks 0 to 2 without partitions after power-up
        cmd_end   = mb_first_cmd(3) - 1;
        resid_end = mb_first_resid(3);
        discards_complete(resid_end, "after power-up");

        // part B: the pair of macroblock 3 cut by rst_n, then macroblocks 4 to 6
        cmd_end   = mb_first_cmd(4);
        resid_end = mb_first_resid(4);
        cut_pair(3, 60, 4);
        cmd_end   = mb_first_cmd(7) - 1;
        resid_end = mb_first_resid(7);
        discards_complete(resid_end, "after rst_n between a pair's commands, three headers");

        // part C: the pair of macroblock 7 cut later and longer, then
        // macroblocks 8 to 12, the last closed by a new-picture command
        cmd_end   = mb_first_cmd(8);
        resid_end = mb_first_resid(8);
        cut_pair(7, 200, 17);
        cmd_end   = n_cmds;
        resid_end = n_resids;
        wait_idle();
        if (exp_next != n_expected) begin
            fail($sformatf("discard: expected beat %0d next, %0d expected in all", exp_next, n_expected));
        end
    endtask

    // ========================================================================
    // reset_core
    // ========================================================================

    // One register access raced against an rst_n pulse that falls cut_ns
    // after cfg_req rises.
    task automatic cut_by_core_reset(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                                     input real cut_ns, input real low_ns, output logic [31:0] rdata);
        int outcome;
        fork
            cfg_access(we, addr, wdata, rdata, outcome);
            begin
                @(posedge cfg_req);
                #(cut_ns);
                core_reset(low_ns);
            end
        join
        if (outcome != CFG_DONE) begin
            fail("register access cut by cfg_rst_n in the core reset run");
        end
        resume_after_reset();
    endtask

    task automatic run_reset_core();
        logic [31:0] data;
        real         cuts [0:3];

        cuts[0] = 1.0;
        cuts[1] = 6.3;
        cuts[2] = 9.1;
        cuts[3] = 17.6;
        cmd_gap_pct   = 10;
        resid_gap_pct = 10;
        fetch_gap_pct = 10;
        power_on();
        write_picture_size();
        start_traffic();

        // rst_n alone in mid-traffic
        while (exp_next < mb_first_beat(1) + 20 && !traffic_done()) begin
            @(posedge clk);
        end
        clk_offset(0.41);
        core_reset(7.0 * period_ns);
        resume_after_reset();

        // reads of ID cut in each window return ID
        for (int i = 0; i < 4; i++) begin
            wait_beats_after_restart(24);
            cut_by_core_reset(1'b0, REG_ID, 32'd0, cuts[i], 9.0 * period_ns, data);
            if (data !== ID_VALUE) begin
                fail($sformatf("read of ID cut by rst_n %0.1f ns after cfg_req returns %h", cuts[i], data));
            end
        end

        // reads of SCRATCH cut in each window return the old value or the reset value
        for (int i = 0; i < 4; i++) begin
            wait_beats_after_restart(24);
            cfg_write(REG_SCRATCH, 32'h3C3C_0000 + 32'(i));
            cut_by_core_reset(1'b0, REG_SCRATCH, 32'd0, cuts[i], 9.0 * period_ns, data);
            if (data !== 32'h3C3C_0000 + 32'(i) && data !== 32'd0) begin
                fail($sformatf("read of SCRATCH cut by rst_n %0.1f ns after cfg_req returns %h", cuts[i], data));
            end
            $display("SCRATCH read cut at %0.1f ns returns %h", cuts[i], data);
        end

        // writes of SCRATCH cut in each window leave the new value or the reset value
        for (int i = 0; i < 4; i++) begin
            wait_beats_after_restart(24);
            cut_by_core_reset(1'b1, REG_SCRATCH, 32'h5A00_0000 + 32'(i), cuts[i], 9.0 * period_ns, data);
            cfg_read(REG_SCRATCH, data);
            if (data !== 32'h5A00_0000 + 32'(i) && data !== 32'd0) begin
                fail($sformatf("write of SCRATCH cut by rst_n %0.1f ns after cfg_req leaves %h", cuts[i], data));
            end
            $display("SCRATCH write cut at %0.1f ns leaves %h", cuts[i], data);
        end

        // requests raised while rst_n is low are served after it
        wait_beats_after_restart(24);
        fork
            cfg_access(1'b0, REG_PIC_SIZE, 32'd0, data, outcome_unused);
            begin
                clk_offset(0.23);
                core_reset(60.0);
            end
        join
        if (data !== PIC_SIZE_RESET) begin
            fail($sformatf("read of PIC_SIZE held across rst_n returns %h, expected the reset value", data));
        end
        resume_after_reset();
        wait_beats_after_restart(24);
        fork
            cfg_access(1'b1, REG_SCRATCH, 32'h0F0F_5A5A, data, outcome_unused);
            begin
                clk_offset(0.62);
                core_reset(60.0);
            end
        join
        resume_after_reset();
        cfg_expect(REG_SCRATCH, 32'h0F0F_5A5A, 32'hFFFF_FFFF, "write held across rst_n");

        wait_idle();
        check_counters(errors_from(mb_first_cmd(restart_mb)));

        // writes held back by rst_n and then cut by cfg_rst_n
        for (int step = 0; step < 8; step++) begin
            cut_held_write(step);
        end
    endtask

    // A SCRATCH write that rst_n holds back is cut by cfg_rst_n 2 ns after
    // its request is registered toward clk (the second cfg_clk edge after
    // cfg_req rises); rst_n then rises 2.6 ns before to 0.2 ns after the
    // next cfg_clk edge, in steps of 0.4 ns. SCRATCH then holds the write's
    // data, or its reset value if the write was not performed; the master's
    // pins change in its reset.
    task automatic cut_held_write(input int step);
        logic [31:0] new_data;
        logic [31:0] data;
        int          outcome;
        new_data = 32'h1357_0000 + 32'(step);
        clk_offset(0.41);
        rst_n = 1'b0;
        fork
            cfg_access(1'b1, REG_SCRATCH, new_data, data, outcome);
            begin
                @(posedge cfg_req);
                @(posedge cfg_clk);
                @(posedge cfg_clk);
                #2.0;
                cfg_rst_n = 1'b0;
                #(5.4 + 0.4 * real'(step));
                rst_n = 1'b1;
                #30.0;
                cfg_rst_n = 1'b1;
            end
        join
        if (outcome == CFG_DONE) begin
            fail("a write held by rst_n completed before cfg_rst_n");
        end
        cfg_read(REG_SCRATCH, data);
        if (data !== new_data && data !== 32'd0) begin
            fail($sformatf("write held by rst_n and cut by cfg_rst_n (step %0d) leaves SCRATCH %h", step, data));
        end
        $display("write held by rst_n, cut by cfg_rst_n (step %0d): SCRATCH %h", step, data);
    endtask

    // ========================================================================
    // reset_cfg
    // ========================================================================

    // cfg_rst_n pulse; window 0 before the request is registered, 1 after it
    // is registered, 2 after cfg_ack is seen, 3 after cfg_req falls
    task automatic cfg_reset_in_window(input int window, input bit short_pulse);
        case (window)
            0: begin
                @(posedge cfg_req);
                #1.0;
            end
            1: begin
                @(posedge cfg_req);
                @(posedge cfg_clk);
                #(1.5 + 0.9 * $urandom_range(3));
            end
            2: begin
                @(posedge cfg_clk iff cfg_ack);
                #1.0;
            end
            default: begin
                @(negedge cfg_req);
                #0.7;
            end
        endcase
        cfg_rst_n = 1'b0;
        if (short_pulse) begin
            #1.3;
        end
        else begin
            #(20.0 + 0.37 * $urandom_range(20));
        end
        cfg_rst_n = 1'b1;
    endtask

    task automatic run_reset_cfg();
        logic [31:0] data;
        logic [31:0] scratch_now;
        logic [31:0] old_value;
        logic [31:0] new_value;
        int          outcome;

        cmd_gap_pct   = 5;
        resid_gap_pct = 5;
        power_on();
        write_picture_size();
        start_traffic();
        wait_clk(300);

        for (int pass = 0; pass < 8; pass++) begin
            int window;
            bit short_pulse;
            window      = pass % 4;
            short_pulse = (pass >= 4);

            // write cut, then read back as the first access after the reset
            old_value = 32'h1234_0000 + 32'(window);
            new_value = 32'h8765_0000 + 32'(window);
            cfg_write(REG_SCRATCH, old_value);
            cfg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID before a cut write");
            fork
                cfg_access(1'b1, REG_SCRATCH, new_value, data, outcome);
                cfg_reset_in_window(window, short_pulse);
            join
            if (outcome == CFG_DONE) begin
                fail($sformatf("write in window %0d completed before cfg_rst_n", window));
            end
            cfg_read(REG_SCRATCH, scratch_now);
            case (window)
                0: begin
                    if (scratch_now !== old_value) begin
                        fail($sformatf("write cut before its request was registered leaves SCRATCH %h", scratch_now));
                    end
                end
                1: begin
                    if (scratch_now !== old_value && scratch_now !== new_value) begin
                        fail($sformatf("write cut after its request was registered leaves SCRATCH %h", scratch_now));
                    end
                end
                default: begin
                    if (scratch_now !== new_value) begin
                        fail($sformatf("write cut in window %0d after its acknowledge leaves SCRATCH %h", window,
                                       scratch_now));
                    end
                end
            endcase
            $display("cfg_rst_n (%s) in window %0d of a write: SCRATCH %h", short_pulse ? "1.3 ns" : "long", window,
                     scratch_now);
            wait_clk(100);

            // read cut; the next read, of another register, must not take its data
            fork
                cfg_access(1'b0, REG_SCRATCH, 32'd0, data, outcome);
                cfg_reset_in_window(window, short_pulse);
            join
            if (outcome == CFG_DONE) begin
                fail($sformatf("read in window %0d completed before cfg_rst_n", window));
            end
            if (outcome == CFG_CUT_ACKED && data !== scratch_now) begin
                fail($sformatf("read acknowledged before cfg_rst_n in window %0d returns %h, expected %h", window,
                               data, scratch_now));
            end
            cfg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("first read after a read cut in window %0d", window));
            cfg_expect(REG_SCRATCH, scratch_now, 32'hFFFF_FFFF, "SCRATCH after a read cut");
            wait_clk(100);
        end

        wait_idle();
        check_case_totals();
    endtask

    // ========================================================================
    // regs
    // ========================================================================

    task automatic wait_commands_taken();
        while (cmd_next < cmd_end || inject_next < inject_count) begin
            @(posedge clk);
        end
        wait_clk(40);
    endtask

    // A STATUS error clear meets an error event. Each trial clears ERR_COUNT
    // and STATUS.err, then writes 1 to STATUS and sends a reserved command
    // (error 1) timed so that its error event reaches the register file
    // `offset` clk cycles from the cycle in which the write takes effect;
    // the next trial moves the event one cycle later. The write takes effect
    // a fixed number of clk edges after the second rising cfg_clk edge after
    // cfg_req rises, and the command path has a fixed latency while the block
    // is idle, so the events step through the write's cycle exactly once.
    // An event before that cycle is cleared (ERR_COUNT 0, STATUS.err 0); one
    // in that cycle or after it stays (ERR_COUNT 1, STATUS.err 1, code 1).
    // The first trial that leaves ERR_COUNT at 1 is therefore the one whose
    // event falls in the write's own cycle. The bench cannot see that cycle
    // itself, so it requires both outcomes in the window with one change
    // between them, and ERR_COUNT equal to STATUS.err in every trial.
    // CLEAR_EVENT_LATENCY (clk edges from the one at which the command source
    // takes a new injection to the one at which its error event reaches the
    // register file) was measured on this design with a wider window; it
    // only centres the window, and the change falls at offset 0.
    localparam int CLEAR_SWEEP_FIRST   = -6;
    localparam int CLEAR_SWEEP_LAST    = 6;
    localparam int CLEAR_EVENT_LATENCY = 8;

    task automatic clear_trial(input int offset, output logic [31:0] count, output logic [31:0] status);
        real p2_ns;
        int  write_edge;
        int  inject_edge;

        cfg_write(REG_ERR_COUNT, 32'h0000_0000);
        cfg_write(REG_STATUS, 32'h0000_0001);
        cfg_expect(REG_ERR_COUNT, 32'd0,         32'hFFFF_FFFF, "ERR_COUNT before a clear trial");
        cfg_expect(REG_STATUS,    32'h0000_0100, 32'h0000_00F1, "STATUS before a clear trial");
        if (inject_count >= INJECT_MAX) begin
            fail("clear sweep: no free injection slot");
        end
        inject_at[inject_count]   = cmd_next;
        inject_data[inject_count] = CMD_RESERVED;
        fork
            cfg_write(REG_STATUS, 32'h0000_0001);
            begin
                // cfg_req rises at a falling cfg_clk edge; the port registers
                // it at the next rising edge and starts the access at the one
                // after (p2). Edges are counted from the first clk edge after
                // cfg_req rises (edge 0); the write takes effect at the third
                // clk edge after p2. clk and cfg_clk edges never coincide.
                @(posedge cfg_req);
                p2_ns = $realtime + 15.0;
                @(posedge clk);
                write_edge  = $rtoi($ceil((p2_ns - $realtime) / period_ns)) + 2;
                inject_edge = write_edge + offset - CLEAR_EVENT_LATENCY;
                if (inject_edge < 0) begin
                    fail($sformatf("clear sweep: offset %0d needs the command before cfg_req rises", offset));
                end
                repeat (inject_edge) @(posedge clk);
                @(negedge clk);
                inject_count = inject_count + 1;
            end
        join
        wait_commands_taken();
        cfg_read(REG_ERR_COUNT, count);
        cfg_read(REG_STATUS, status);
    endtask

    task automatic run_clear_sweep();
        logic [31:0] count;
        logic [31:0] status;
        int          first_kept;
        int          last_cleared;

        first_kept   = CLEAR_SWEEP_LAST + 1;
        last_cleared = CLEAR_SWEEP_FIRST - 1;
        for (int offset = CLEAR_SWEEP_FIRST; offset <= CLEAR_SWEEP_LAST; offset++) begin
            clear_trial(offset, count, status);
            $display("clear sweep: offset %0d, ERR_COUNT %0d, STATUS %h", offset, count, status);
            if (count == 32'd0 && (status & 32'h0000_00F1) == 32'h0000_0000) begin
                last_cleared = offset;
            end
            else if (count == 32'd1 && (status & 32'h0000_00F1) == 32'h0000_0011) begin
                if (first_kept > CLEAR_SWEEP_LAST) begin
                    first_kept = offset;
                end
            end
            else begin
                fail($sformatf("clear sweep: an error event %0d cycles from a STATUS error clear leaves ERR_COUNT %h and STATUS %h; ERR_COUNT must equal STATUS.err",
                               offset, count, status));
            end
        end
        if (last_cleared < CLEAR_SWEEP_FIRST || first_kept > CLEAR_SWEEP_LAST || last_cleared + 1 != first_kept) begin
            fail($sformatf("clear sweep: events cleared up to offset %0d and kept from offset %0d, in a window of %0d to %0d; the window must hold one change",
                           last_cleared, first_kept, CLEAR_SWEEP_FIRST, CLEAR_SWEEP_LAST));
        end
        $display("clear sweep: an error event in the cycle of a STATUS error clear (offset %0d) leaves ERR_COUNT at 1", first_kept);
    endtask

    task automatic run_regs();
        logic [31:0] data;
        logic [31:0] previous;
        int          errors;
        int          seen_before;
        bit          busy_seen;
        int          outcome;

        power_on();

        // reset values
        cfg_expect(REG_ID,         ID_VALUE,       32'hFFFF_FFFF, "ID reset value");
        cfg_expect(REG_PIC_SIZE,   PIC_SIZE_RESET, 32'hFFFF_FFFF, "PIC_SIZE reset value");
        cfg_expect(REG_STATUS,     32'h0000_0100,  32'hFFFF_FFFF, "STATUS after reset");
        cfg_expect(REG_ERR_COUNT,  32'd0,          32'hFFFF_FFFF, "ERR_COUNT reset value");
        cfg_expect(REG_BEAT_COUNT, 32'd0,          32'hFFFF_FFFF, "BEAT_COUNT reset value");
        cfg_expect(REG_FILL_COUNT, 32'd0,          32'hFFFF_FFFF, "FILL_COUNT reset value");
        cfg_expect(REG_SCRATCH,    32'd0,          32'hFFFF_FFFF, "SCRATCH reset value");
        cfg_expect(8'h07,          32'd0,          32'hFFFF_FFFF, "unlisted address 07");
        cfg_expect(8'h80,          32'd0,          32'hFFFF_FFFF, "unlisted address 80");
        cfg_expect(8'hFF,          32'd0,          32'hFFFF_FFFF, "unlisted address FF");

        // read-write
        cfg_write(REG_SCRATCH, 32'hFFFF_FFFF);
        cfg_expect(REG_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH ones");
        cfg_write(REG_SCRATCH, 32'hA5A5_5A5A);
        cfg_expect(REG_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "SCRATCH A5A55A5A");
        cfg_write(REG_SCRATCH, 32'h5A5A_A5A5);
        cfg_expect(REG_SCRATCH, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "SCRATCH 5A5AA5A5");
        cfg_write(REG_PIC_SIZE, pic_size_word(4094, 8190));
        cfg_expect(REG_PIC_SIZE, pic_size_word(4094, 8190), 32'h1FFF_1FFF, "PIC_SIZE 4094 x 8190");
        cfg_write(REG_PIC_SIZE, pic_size_word(2, 1));
        cfg_expect(REG_PIC_SIZE, pic_size_word(2, 1), 32'h1FFF_1FFF, "PIC_SIZE 2 x 1");
        cfg_write(REG_PIC_SIZE, 32'hFFFF_FFFF);
        cfg_expect(REG_PIC_SIZE, 32'h1FFF_1FFE, 32'h1FFF_1FFF, "PIC_SIZE ones, bit 0 not stored");

        // read-only and unlisted addresses ignore writes
        cfg_write(REG_ID, 32'h0000_0000);
        cfg_write(8'h07, 32'hFFFF_FFFF);
        cfg_write(8'hFF, 32'hFFFF_FFFF);
        cfg_write(REG_STATUS, 32'hFFFF_FFFE);
        cfg_expect(REG_ID,      ID_VALUE,      32'hFFFF_FFFF, "ID after a write");
        cfg_expect(8'h07,       32'd0,         32'hFFFF_FFFF, "unlisted address 07 after a write");
        cfg_expect(8'hFF,       32'd0,         32'hFFFF_FFFF, "unlisted address FF after a write");
        cfg_expect(REG_STATUS,  32'h0000_0100, 32'hFFFF_FFFF, "STATUS after writing its read-only bits");
        cfg_expect(REG_SCRATCH, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "SCRATCH after writes elsewhere");

        // errors: a partition before the first header (8), then a reserved kind (1)
        write_picture_size();
        inject_at[0]   = 0;
        inject_data[0] = CMD_PARTITION;
        inject_count   = 1;
        traffic_active = 1'b1;
        last_progress  = cycle;
        wait_commands_taken();
        cfg_expect(REG_STATUS,    32'h0000_0181, 32'hFFFF_FFFF, "STATUS after a partition before any header");
        cfg_expect(REG_ERR_COUNT, 32'd1,         32'hFFFF_FFFF, "ERR_COUNT after one error");
        inject_at[1]   = 0;
        inject_data[1] = CMD_RESERVED;
        inject_count   = 2;
        wait_commands_taken();
        cfg_expect(REG_STATUS,    32'h0000_0181, 32'hFFFF_FFFF, "STATUS keeps the first error code");
        cfg_expect(REG_ERR_COUNT, 32'd2,         32'hFFFF_FFFF, "ERR_COUNT after two errors");
        cfg_write(REG_STATUS, 32'h0000_0000);
        cfg_expect(REG_STATUS,    32'h0000_0181, 32'hFFFF_FFFF, "STATUS.err after writing 0");
        cfg_expect(REG_ERR_COUNT, 32'd2,         32'hFFFF_FFFF, "ERR_COUNT after writing 0 to STATUS");
        cfg_write(REG_STATUS, 32'h0000_0001);
        cfg_expect(REG_STATUS,    32'h0000_0100, 32'hFFFF_FFFF, "STATUS after clearing err");
        cfg_expect(REG_ERR_COUNT, 32'd0,         32'hFFFF_FFFF, "ERR_COUNT after clearing STATUS.err");
        inject_at[2]   = 0;
        inject_data[2] = CMD_RESERVED;
        inject_count   = 3;
        wait_commands_taken();
        cfg_expect(REG_STATUS,    32'h0000_0111, 32'hFFFF_FFFF, "STATUS after a reserved command");
        cfg_write(REG_ERR_COUNT, 32'h0000_0000);
        cfg_expect(REG_ERR_COUNT, 32'd0,         32'hFFFF_FFFF, "ERR_COUNT after a write");
        cfg_write(REG_STATUS, 32'h0000_0001);

        // traffic with a reserved command before the second header and a late first fill
        errors = n_errors;
        if (n_mbs > 1) begin
            inject_at[3]   = mb_first_cmd(1);
            inject_data[3] = CMD_RESERVED;
            inject_count   = 4;
            errors         = errors + 1;
        end
        fetch_late_fill    = 0;
        fetch_late_latency = 300;
        cmd_end            = n_cmds;

        // commands wait for residual: not idle
        wait_clk(500);
        cfg_read(REG_STATUS, data);
        if (data[STATUS_IDLE]) begin
            fail($sformatf("STATUS.idle is 1 with commands waiting for residual (STATUS %h)", data));
        end
        busy_seen = data[STATUS_FILL_BUSY];
        resid_end = n_resids;

        // BEAT_COUNT never runs ahead of the port and never falls behind it
        previous = 0;
        while (!traffic_done()) begin
            seen_before = beats_seen - beats_at_reset;
            cfg_read(REG_BEAT_COUNT, data);
            if (int'(data) < seen_before - 2 || int'(data) > beats_seen - beats_at_reset || data < previous) begin
                fail($sformatf("BEAT_COUNT reads %0d with %0d to %0d beats out, %0d before", data, seen_before,
                               beats_seen - beats_at_reset, previous));
            end
            previous = data;
            if (!busy_seen) begin
                cfg_read(REG_STATUS, data);
                busy_seen = data[STATUS_FILL_BUSY];
            end
        end
        if (!busy_seen) begin
            fail("STATUS.fill_busy never read 1 during a fill of 300 cycles latency");
        end
        wait_idle();
        check_counters(errors);
        if (n_errors > 0 && (n_mbs == 1 || first_error_command() < mb_first_cmd(1))) begin
            data = {22'd0, 1'b0, 1'b1, 4'(first_error_code()), 3'd0, 1'b1};
        end
        else begin
            data = 32'h0000_0111;
        end
        cfg_expect(REG_STATUS, data, 32'h0000_03F1, "STATUS after the traffic");

        // counters clear on write
        cfg_write(REG_BEAT_COUNT, 32'h0000_0001);
        cfg_write(REG_FILL_COUNT, 32'hFFFF_FFFF);
        cfg_write(REG_ERR_COUNT,  32'h0000_0000);
        cfg_expect(REG_BEAT_COUNT, 32'd0, 32'hFFFF_FFFF, "BEAT_COUNT after a write");
        cfg_expect(REG_FILL_COUNT, 32'd0, 32'hFFFF_FFFF, "FILL_COUNT after a write");
        cfg_expect(REG_ERR_COUNT,  32'd0, 32'hFFFF_FFFF, "ERR_COUNT after a write");

        // a STATUS error clear and an error event near it
        run_clear_sweep();

        // rst_n low from 2 ns after an acknowledge for 10 ns
        cfg_write(REG_SCRATCH, 32'h6B6B_1E1E);
        fork
            cfg_access(1'b0, REG_SCRATCH, 32'd0, data, outcome);
            begin
                @(posedge cfg_clk iff cfg_ack);
                #2.0;
                rst_n = 1'b0;
                #10.0;
                rst_n = 1'b1;
            end
        join
        if (outcome != CFG_DONE || data !== 32'h6B6B_1E1E) begin
            fail($sformatf("read acknowledged before rst_n returns %h", data));
        end
        cfg_expect(REG_SCRATCH,  32'd0,          32'hFFFF_FFFF, "first read after rst_n cut an acknowledge");
        cfg_expect(REG_ID,       ID_VALUE,       32'hFFFF_FFFF, "ID after rst_n cut an acknowledge");
        cfg_expect(REG_PIC_SIZE, PIC_SIZE_RESET, 32'hFFFF_FFFF, "PIC_SIZE after rst_n");
        cfg_expect(REG_STATUS,   32'h0000_0100,  32'hFFFF_FFFF, "STATUS after rst_n");
        traffic_active = 1'b0;
    endtask

    // ========================================================================
    // size_race
    // ========================================================================

    // PIC_SIZE is written while STATUS.idle is 1, and the next commands follow
    // before the new size has reached the clk domain. A command in flight when
    // the size changes may use either value (interface, section 6.2); each
    // must still complete. Round 0 fills one window per list at the first
    // height. In each later round the write of the case's height starts
    // right after a STATUS read that shows idle, and the round's commands are
    // released at the falling clk edge after the delay-th rising edge that
    // follows the rise of cfg_req: delay is the round number minus one plus
    // +race_offset (0 if not given), or +race_delay in every round. Each round must deliver all its beats and
    // show STATUS.idle within race_bound cycles of its commands. Once it is
    // idle, the first height is written again. After the last round, every
    // raced beat must match one of the two heights and every raced
    // macroblock, one command, must follow one height for all its beats.

    // Clk cycles in one cfg_clk period, rounded up
    function automatic int cfg_period_cycles();
        return int'($ceil(10.0 / period_ns));
    endfunction

    // Bound on a raced round, from the release of its commands to the end of
    // the STATUS read that shows idle. Each raced macroblock is one 16x16
    // single that hits in the tiles: four strips of at most Hp + 7 = 23
    // cycles each (plan, section 4.2), and its last beat leaves 14 cycles
    // after its last row is read (plan, section 5.1). The bound doubles that
    // for the command path, the record reader and the residual FIFO, and adds
    // two STATUS reads of at most 8 cfg_clk periods each.
    function automatic int race_bound(input int macroblocks);
        return 2 * (macroblocks * 4 * 23 + 14) + 2 * 8 * cfg_period_cycles();
    endfunction

    task automatic race_idle(input int round, input int end_mb, input int round_mbs, input longint released,
                             input int bound);
        logic [31:0] status;
        forever begin
            if (cycle - released > longint'(bound)) begin
                fail($sformatf("round %0d not complete within %0d cycles of its commands: commands %0d/%0d, residual %0d/%0d, beats %0d/%0d (%0d of the round's %0d), requests %0d, tags busy %0d",
                               round, bound, cmd_next, mb_first_cmd(end_mb), resid_next, mb_first_resid(end_mb),
                               exp_next, mb_first_beat(end_mb), exp_next - mb_first_beat(end_mb - round_mbs),
                               mb_first_beat(end_mb) - mb_first_beat(end_mb - round_mbs), fetch_requests, busy_tags()));
            end
            if (exp_next >= mb_first_beat(end_mb)) begin
                cfg_read(REG_STATUS, status);
                if (status[STATUS_IDLE]) begin
                    break;
                end
            end
            else begin
                @(posedge clk);
            end
        end
        if (cycle - released > longint'(bound)) begin
            fail($sformatf("round %0d shows STATUS.idle %0d cycles after its commands, the bound is %0d",
                           round, cycle - released, bound));
        end
    endtask

    task automatic run_size_race();
        int          height_first;
        int          round_mbs;
        int          rounds;
        int          delay;
        int          bound;
        int          end_mb;
        bit          fixed_delay;
        int          offset;
        longint      write_start;
        longint      write_acked;
        longint      released;
        logic [31:0] status;
        string       heights;
        int          mixed;

        if (params[14] === PARAM_ABSENT || params[15] === PARAM_ABSENT) begin
            fail("case has no first height and round size (params words 14 and 15)");
        end
        height_first = int'(params[14]);
        round_mbs    = int'(params[15]);
        if (round_mbs < 1 || n_mbs % round_mbs != 0 || n_mbs / round_mbs < 2) begin
            fail($sformatf("%0d macroblocks do not make rounds of %0d", n_mbs, round_mbs));
        end
        rounds      = n_mbs / round_mbs;
        mixed       = 0;
        fixed_delay = $value$plusargs("race_delay=%d", delay);
        if (!$value$plusargs("race_offset=%d", offset)) begin
            offset = 0;
        end
        bound       = race_bound(round_mbs);
        load_expect_before();
        power_on();
        cfg_write(REG_PIC_SIZE, pic_size_word(pic_width, height_first));
        cfg_expect(REG_PIC_SIZE, pic_size_word(pic_width, height_first), 32'h1FFF_1FFF, "PIC_SIZE first height");

        // round 0: the tiles are filled at the first height
        last_progress  = cycle;
        traffic_active = 1'b1;
        cmd_end        = mb_first_cmd(round_mbs);
        resid_end      = mb_first_resid(round_mbs);
        while (exp_next < mb_first_beat(round_mbs)) begin
            @(posedge clk);
        end
        forever begin
            cfg_read(REG_STATUS, status);
            if (status[STATUS_IDLE]) begin
                break;
            end
        end
        race_first_beat = mb_first_beat(round_mbs);
        race_check      = 1'b1;
        $display("size_race: %0d x %0d first, %0d x %0d raced, %0d rounds of %0d macroblocks, bound %0d cycles a round",
                 pic_width, height_first, pic_width, pic_height, rounds - 1, round_mbs, bound);

        for (int round = 1; round < rounds; round++) begin
            if (!fixed_delay) begin
                delay = offset + round - 1;
            end
            end_mb = (round + 1) * round_mbs;
            cfg_read(REG_STATUS, status);
            if (!status[STATUS_IDLE]) begin
                fail($sformatf("round %0d: STATUS.idle is 0 before the write (STATUS %h)", round, status));
            end
            fork
                begin
                    cfg_write(REG_PIC_SIZE, pic_size_word(pic_width, pic_height));
                end
                begin
                    @(posedge cfg_req);
                    write_start = cycle;
                    wait_clk(delay);
                    @(negedge clk);
                    released  = cycle;
                    cmd_end   = mb_first_cmd(end_mb);
                    resid_end = mb_first_resid(end_mb);
                end
                begin
                    @(posedge cfg_clk iff cfg_ack);
                    write_acked = cycle;
                end
            join
            race_idle(round, end_mb, round_mbs, released, bound);
            heights = "";
            for (int mb = round * round_mbs; mb < end_mb; mb++) begin
                if (race_height[mb] == HEIGHT_FIRST) begin
                    heights = {heights, $sformatf(" %0d", height_first)};
                end
                else if (race_height[mb] == HEIGHT_CASE) begin
                    heights = {heights, $sformatf(" %0d", pic_height)};
                end
                else if (race_height[mb] == HEIGHT_MIXED) begin
                    heights = {heights, " mixed"};
                    mixed   = mixed + 1;
                end
                else if (race_height[mb] == HEIGHT_NEITHER) begin
                    heights = {heights, " neither"};
                end
                else begin
                    heights = {heights, " either"};
                end
            end
            $display("size_race round %0d: write from cycle %0d, acknowledged at cycle %0d, commands from cycle %0d (delay %0d); %0d beats, idle %0d cycles after the commands; heights used:%s",
                     round, write_start, write_acked, released, delay,
                     mb_first_beat(end_mb) - mb_first_beat(round * round_mbs), cycle - released, heights);
            cfg_expect(REG_PIC_SIZE, pic_size_word(pic_width, pic_height), 32'h1FFF_1FFF, "PIC_SIZE after the raced write");
            cfg_write(REG_PIC_SIZE, pic_size_word(pic_width, height_first));
        end

        // every round completed; each raced command uses one height for all
        // its beats
        if (race_neither > 0) begin
            fail($sformatf("%0d raced beats match neither height, the first: %s", race_neither, race_neither_text));
        end
        if (mixed > 0) begin
            fail($sformatf("%0d raced macroblocks mix beats of both heights", mixed));
        end
        wait_idle();
        check_case_totals();
    endtask

    // ========================================================================
    // Test selection
    // ========================================================================

    int seed;

    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        load_case(test_name);

        case (test_name)
            "workload":   run_workload();
            "shapes": begin
                cmd_gap_pct   = 20;
                resid_gap_pct = 10;
                run_plain();
            end
            "edges": begin
                fetch_gap_pct          = 10;
                fetch_backpressure_pct = 10;
                run_plain();
            end
            "weights": begin
                cmd_gap_pct   = 5;
                resid_gap_pct = 5;
                run_plain();
            end
            "lists":      run_lists();
            "order":      run_order();
            "fills":      run_fills();
            "resid":      run_resid();
            "reset_core": run_reset_core();
            "reset_cfg":  run_reset_cfg();
            "regs":       run_regs();
            "size_race":  run_size_race();
            "raster":      run_raster();
            "raster_pair": run_raster();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase

        $display("BENCH PASS");
        $finish;
    end

    // hard limit on simulated time
    initial begin : watchdog
        longint limit_cycles;
        limit_cycles = 400000;
        void'($value$plusargs("max_cycles=%d", limit_cycles));
        wait (cycle >= limit_cycles);
        fail($sformatf("watchdog: run exceeds %0d cycles", limit_cycles));
    end
