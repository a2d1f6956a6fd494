// ============================================================================
// lmc_tb_case.svh : case tables read from the reference model's files
// ============================================================================

    string case_dir;

    logic [31:0]  params        [0:15];
    logic [7:0]   stored        [0:STORED_SIZE-1];
    logic [33:0]  records       [0:RECORD_SIZE-1];
    logic [63:0]  cmds          [0:CMD_MAX-1];
    logic [35:0]  resids        [0:RESID_MAX-1];
    logic [47:0]  expect_beats  [0:EXPECT_MAX-1];
    logic [47:0]  expect_before [0:EXPECT_MAX-1];
    logic [95:0]  mbidx         [0:MB_MAX-1];
    logic [31:0]  sched         [0:EXPECT_MAX-1];
    logic [31:0]  error_events  [0:1023];
    logic [1:0]   pic_map       [0:15];
    logic [31:0]  fill_plan     [0:FILL_PLAN_MAX-1];
    logic [3:0]   mb_misses     [0:MB_MAX-1];

    int pic_width;
    int pic_height;
    int n_cmds;
    int n_resids;
    int n_expected;
    int n_mbs;
    int window_first;
    int window_last;
    int switch_index;
    int switch_beat;
    int n_errors;
    int predicted_fills;

    // params.hex words 0 to 13; all ones in words 10, 11 and 13 means none
    localparam int          PARAM_WORDS  = 14;
    localparam logic [31:0] PARAM_ABSENT = 32'hDEAD_BEEF;
    localparam logic [31:0] PARAM_NONE   = 32'hFFFF_FFFF;

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic read_required(input string name, output string path);
        path = {case_dir, "/", name};
        if (!file_exists(path)) begin
            fail($sformatf("missing case file %s", path));
        end
    endtask

    // Macroblock index fields
    function automatic int mb_first_cmd(input int mb);
        if (mb >= n_mbs) begin
            return n_cmds;
        end
        return int'(mbidx[mb][95:64]);
    endfunction

    function automatic int mb_first_resid(input int mb);
        if (mb >= n_mbs) begin
            return n_resids;
        end
        return int'(mbidx[mb][63:32]);
    endfunction

    function automatic int mb_first_beat(input int mb);
        if (mb >= n_mbs) begin
            return n_expected;
        end
        return int'(mbidx[mb][31:0]);
    endfunction

    // Macroblock that holds expected beat index (the last one starting at or before it)
    function automatic int mb_of_beat(input int index);
        int mb;
        mb = 0;
        for (int m = 0; m < n_mbs; m++) begin
            if (mb_first_beat(m) <= index) begin
                mb = m;
            end
        end
        return mb;
    endfunction

    // Store s of a command is served from content slot map[2s+1:2s].
    task automatic set_store_map(input logic [31:0] map);
        for (int s = 0; s < 16; s++) begin
            pic_map[s] = map[2*s +: 2];
        end
    endtask

    // error_events holds {command index, code}; injected commands come on top
    function automatic int first_error_code();
        if (n_errors == 0) begin
            return 0;
        end
        return int'(error_events[0][3:0]);
    endfunction

    function automatic int first_error_command();
        if (n_errors == 0) begin
            return -1;
        end
        return int'(error_events[0][31:4]);
    endfunction

    task automatic load_case(input string name);
        string path;

        case_dir = {"tests/cases/", name};
        if ($value$plusargs("cases=%s", path)) begin
            case_dir = {path, "/", name};
        end

        // clear every table, since a file sets only the words it lists
        for (int i = 0; i < 16; i++) begin
            params[i] = PARAM_ABSENT;
        end
        for (int i = 0; i < 1024; i++) begin
            error_events[i] = 32'd0;
        end
        for (int i = 0; i < STORED_SIZE; i++) begin
            stored[i] = 8'd0;
        end
        for (int i = 0; i < RECORD_SIZE; i++) begin
            records[i] = 34'd0;
        end
        for (int i = 0; i < CMD_MAX; i++) begin
            cmds[i] = 64'd0;
        end
        for (int i = 0; i < RESID_MAX; i++) begin
            resids[i] = 36'd0;
        end
        for (int i = 0; i < EXPECT_MAX; i++) begin
            expect_beats[i] = 48'd0;
            sched[i]        = 32'd0;
        end
        for (int i = 0; i < MB_MAX; i++) begin
            mbidx[i] = 96'd0;
        end

        read_required("params.hex", path);
        $readmemh(path, params);
        for (int i = 0; i < PARAM_WORDS; i++) begin
            if (params[i] === PARAM_ABSENT) begin
                fail($sformatf("%s has no word %0d", path, i));
            end
        end
        pic_width    = int'(params[0]);
        pic_height   = int'(params[1]);
        n_cmds       = int'(params[2]);
        n_resids     = int'(params[3]);
        n_expected   = int'(params[4]);
        n_mbs        = int'(params[5]);
        window_first = int'(params[6]);
        window_last  = int'(params[7]);
        switch_index = (params[10] == PARAM_NONE) ? -1 : int'(params[10]);
        switch_beat  = (params[11] == PARAM_NONE) ? -1 : int'(params[11]);
        n_errors     = int'(params[12]);
        predicted_fills = (params[13] == PARAM_NONE) ? -1 : int'(params[13]);
        set_store_map(params[8]);
        if (n_cmds > CMD_MAX || n_resids > RESID_MAX || n_expected > EXPECT_MAX || n_mbs > MB_MAX ||
            n_errors > 1024) begin
            fail($sformatf("case %s exceeds the bench tables", name));
        end
        if (n_cmds == 0 || n_mbs == 0) begin
            fail($sformatf("case %s has no commands", name));
        end

        read_required("stored.hex", path);
        $readmemh(path, stored);
        read_required("records.hex", path);
        $readmemh(path, records);
        read_required("cmds.hex", path);
        $readmemh(path, cmds);
        read_required("expect.hex", path);
        $readmemh(path, expect_beats);
        read_required("mbidx.hex", path);
        $readmemh(path, mbidx);
        if (n_resids > 0) begin
            read_required("resid.hex", path);
            $readmemh(path, resids);
        end

        if (n_errors > 0) begin
            read_required("errors.hex", path);
            $readmemh(path, error_events);
        end

        $display("case %s: %0d x %0d, %0d commands, %0d residual beats, %0d beats, %0d macroblocks",
                 name, pic_width, pic_height, n_cmds, n_resids, n_expected, n_mbs);
    endtask

    // expect_before.hex: the beats with every command at the first picture
    // height (params word 14), for the size_race run
    task automatic load_expect_before();
        string path;
        for (int i = 0; i < EXPECT_MAX; i++) begin
            expect_before[i] = 48'd0;
        end
        read_required("expect_before.hex", path);
        $readmemh(path, expect_before);
    endtask

    task automatic load_schedule();
        string path;
        read_required("sched.hex", path);
        $readmemh(path, sched);
    endtask

    // fills.hex: {store[3:0], x0[11:0], y0[11:0]} of each fill in order
    task automatic load_fill_plan();
        string path;
        if (predicted_fills < 0 || predicted_fills > FILL_PLAN_MAX) begin
            fail($sformatf("case %s has no exact fill count", test_name));
        end
        for (int i = 0; i < FILL_PLAN_MAX; i++) begin
            fill_plan[i] = 32'hFFFF_FFFF;
        end
        read_required("fills.hex", path);
        $readmemh(path, fill_plan);
        for (int i = 0; i < predicted_fills; i++) begin
            if (fill_plan[i] === 32'hFFFF_FFFF) begin
                fail($sformatf("%s has %0d of %0d fills", path, i, predicted_fills));
            end
        end
    endtask

    // misses.hex: for each macroblock, bit l set when list l needs a new
    // window there (the model's fills, which fills.hex lists in order)
    task automatic load_misses();
        string path;
        for (int i = 0; i < MB_MAX; i++) begin
            mb_misses[i] = 4'hF;
        end
        read_required("misses.hex", path);
        $readmemh(path, mb_misses);
        for (int i = 0; i < n_mbs; i++) begin
            if (mb_misses[i] > 4'd3) begin
                fail($sformatf("%s has no word %0d of %0d, or a word above 3", path, i, n_mbs));
            end
        end
    endtask
