// Self-checking testbench of the top mdet_top
`timescale 1ns / 1ps

module mdet_top_tb;

    // Bench constants
    localparam int    GRAM_LINES      = 2944;
    localparam int    RE_LINES        = 3552;
    localparam int    INSTANCES       = 8;
    localparam real   RING_PERIOD_NS  = 8.0;
    localparam int    LATENCY_LIMIT   = 188;
    localparam int    SYMBOL_LIMIT    = 42535;
    localparam int    SLOT_LIMIT      = 552960;
    localparam int    RING_TIMEOUT    = 400;
    localparam int    MAX_ERRORS      = 20;

    // Reset release to first transfer: two synchronizer flops, two enable
    // synchronizer flops, the ready flop and the transfer edge, plus two
    // cycles of margin for a registered input stage.
    localparam int    ACCEPT_BOUND    = 8;

    // Ready bound: every matrix adds READY_BOUND cycles of correction to its
    // instance, counted from its last beat at the pins. A result is due one
    // take wait and one latency after the latest of its RE's transfer, the
    // previous result of its instance and the time by which that instance's
    // matrices are corrected, plus a margin for the spines.
    localparam int    READY_BOUND     = 2500;
    localparam int    TAKE_WAIT       = 84;
    localparam int    PATH_MARGIN     = 64;

    // An instance that holds this many REs may have a full RE buffer, which
    // stalls the ingress spine for every instance
    localparam int    CROWD_LIMIT     = 60;

    // Ring addresses, top node (hop 0) and partitions (hops 1 to 8)
    localparam logic [7:0] REG_SCRATCH = 8'h00;
    localparam logic [7:0] REG_CONTROL = 8'h01;
    localparam logic [7:0] REG_LAMBDA  = 8'h02;
    localparam logic [7:0] REG_RECOUNT = 8'h04;
    localparam logic [7:0] REG_MXCOUNT = 8'h05;
    localparam logic [7:0] REG_DROPS   = 8'h06;
    localparam logic [7:0] REG_ERRORS  = 8'h07;
    localparam logic [7:0] REG_PART_ERRORS = 8'h06;

    localparam logic [1:0] ST_REQUEST = 2'd0;
    localparam logic [1:0] ST_DONE    = 2'd1;
    localparam logic [1:0] ST_UNAVAIL = 2'd2;
    localparam logic [1:0] ST_NOREG   = 2'd3;

    // DUT pins
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [8:0]   scan_in = '0;
    wire  [8:0]   scan_out;

    logic         gram_valid = 1'b0;
    wire          gram_ready;
    logic [127:0] gram_data = '0;
    logic [5:0]   gram_grp = '0;
    logic [3:0]   gram_beat = '0;
    logic [1:0]   gram_slot = '0;

    logic         re_valid = 1'b0;
    wire          re_ready;
    logic [255:0] re_data = '0;
    logic [11:0]  re_sc = '0;
    logic [3:0]   re_sym = '0;
    logic [1:0]   re_slot = '0;

    wire          det_valid;
    logic         det_ready = 1'b0;
    wire  [255:0] det_data;
    wire  [95:0]  det_sinr;
    wire  [11:0]  det_sc;
    wire  [3:0]   det_sym;
    wire  [1:0]   det_slot;

    logic         ring_in_valid = 1'b0;
    logic [15:0]  ring_in_data = '0;
    wire          ring_out_valid;
    wire  [15:0]  ring_out_data;

    mdet_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .gram_valid     (gram_valid),
        .gram_ready     (gram_ready),
        .gram_data      (gram_data),
        .gram_grp       (gram_grp),
        .gram_beat      (gram_beat),
        .gram_slot      (gram_slot),
        .re_valid       (re_valid),
        .re_ready       (re_ready),
        .re_data        (re_data),
        .re_sc          (re_sc),
        .re_sym         (re_sym),
        .re_slot        (re_slot),
        .det_valid      (det_valid),
        .det_ready      (det_ready),
        .det_data       (det_data),
        .det_sinr       (det_sinr),
        .det_sc         (det_sc),
        .det_sym        (det_sym),
        .det_slot       (det_slot),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Test vectors
    logic [139:0] gram_mem       [GRAM_LINES];
    logic [287:0] re_mem         [RE_LINES];
    logic [383:0] det_mem        [RE_LINES];
    logic [139:0] error_gram_mem [32];
    logic [287:0] error_re_mem   [4];
    logic [383:0] error_det_mem  [4];
    logic [139:0] weak_gram_mem  [128];
    logic [287:0] weak_re_mem    [16];
    logic [383:0] weak_det_mem   [16];
    logic [23:0]  lambda_mem     [1];
    logic [23:0]  lambda_value;

    // Run state
    string  test_name = "workload";
    string  case_name = "";
    string  case_now = "";
    int     cases_run = 0;
    int     seed = 1;
    real    clk_period_ns = 0.904;
    int     error_count = 0;
    longint cycle = 0;
    longint ring_cycle = 0;
    longint watchdog_cycles = 200000;

    // Stream entries
    typedef struct {
        logic [127:0] data;
        logic [5:0]   grp;
        logic [3:0]   beat;
        logic [1:0]   slot;
        int           gap;
    } gram_entry_t;

    typedef struct {
        bit           mark;
        logic [255:0] data;
        logic [5:0]   grp;
        logic [11:0]  sc;
        logic [3:0]   sym;
        logic [1:0]   slot;
        bit           expect_result;
        logic [383:0] expected;
        int           gap;
    } re_entry_t;

    typedef struct {
        int           key;
        int           unit;
        logic [383:0] expected;
        longint       sent;
        bit           timed;
        bit           held;
        longint       results_before;
        longint       stalls_before;
    } expect_t;

    typedef struct {
        logic [1:0] slot;
        logic [5:0] grp;
        logic [3:0] beat;
        longint     at;
    } gram_log_t;

    gram_entry_t gram_queue [$];
    re_entry_t   re_queue [$];
    gram_entry_t gram_now;
    re_entry_t   re_now;
    expect_t     expect_queue [$];
    gram_log_t   gram_log [$];
    longint      marker_log [$];
    int          marker_slot_log [$];
    longint      result_cycles [$];
    int          latency_log [$];
    int          latency_instance_log [$];
    longint      re_sent_cycle [int];

    // Driver and monitor controls
    int     gram_gap_max = 0;
    int     re_gap_max = 0;
    int     gram_gap_fixed = 0;
    int     re_gap_fixed = 0;
    int     det_stall_percent = 0;
    bit     gram_hold = 1'b0;
    bit     re_hold = 1'b0;
    bit     inputs_closed = 1'b0;
    int     gram_idle = 0;
    int     re_idle = 0;
    bit     gram_ready_seen = 1'b0;
    bit     re_ready_seen = 1'b0;
    bit     det_valid_seen = 1'b0;
    bit     det_ready_seen = 1'b0;
    logic [369:0] det_held;
    longint gram_transfers = 0;
    longint re_transfers = 0;
    longint results = 0;
    longint gram_last_cycle = -1;
    longint re_last_cycle = -1;
    longint re_first_offer = -1;

    // Reset state, counted in edges of each clock since the pin changed
    bit     rst_n_request = 1'b0;
    bit     ring_rst_n_request = 1'b0;
    int     rst_low_edges = 0;
    int     rst_high_edges = 0;
    int     ring_low_edges = 0;
    int     ring_high_edges = 0;
    longint rst_rise_cycle = -1;
    longint ring_rise_cycle = -1;
    bit     flushed = 1'b0;

    // Ready bound state. An RE sent while an earlier one waits at the RE
    // head of the ingress spine for its matrix is timed from the latest
    // matrix that let such an RE go. An RE sent behind one that the top
    // drops after a wait, or behind one held at its instance for good, is
    // not timed.
    typedef struct {
        longint sent;
        int     slot;
        int     group;
        bit     dropped;
    } hold_t;

    longint ready_by [INSTANCES] = '{default: 0};
    longint result_last [INSTANCES] = '{default: 0};
    bit     part_enabled [INSTANCES] = '{default: 1'b0};
    longint closed_from [INSTANCES] = '{default: 0};
    longint closed_last [INSTANCES] = '{default: 0};
    int     outstanding [INSTANCES] = '{default: 0};
    longint stuck_since [INSTANCES] = '{default: -1};
    longint matrix_log [INSTANCES][$];
    hold_t  holds [$];
    bit     mask_seen [4][46];
    int     gram_last_slot = -1;
    int     re_last_slot = -1;
    int     order_group = -1;
    int     order_slot = 0;
    int     order_next = 0;
    longint head_release = 0;
    longint crowded_last = -1;
    longint stall_cycles = 0;
    longint det_offer = 0;
    longint result_at [int];
    int     ready_checked = 0;
    longint ready_margin = -1;
    int     ready_unchecked = 0;
    bit     matrices_loaded = 1'b0;

    // Ring master state
    logic [15:0] ring_tx [$];
    logic [15:0] ring_rx [$];
    longint      ring_rx_at [$];
    bit          ring_outstanding = 1'b0;
    bit          ring_done = 1'b0;

    //------------------------------------------------------------------
    // Reporting

    function automatic void fail(string message);
        error_count++;
        $display("cycle %0d ERROR: %s", cycle, message);
        if (error_count >= MAX_ERRORS) begin
            $display("BENCH FAIL: %0d errors in run %s", error_count, run_label());
            $finish;
        end
    endfunction

    function automatic string run_label();
        if (case_now == "")
            return test_name;
        return {test_name, ", case ", case_now};
    endfunction

    task automatic finish_bench();
        repeat (4) @(posedge clk);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in run %s", error_count, run_label());
        $finish;
    endtask

    //------------------------------------------------------------------
    // Clocks

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 0.904;
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    // Offset the ring clock so that its edges never meet the core clock's
    initial begin
        #(0.3);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            rst_low_edges <= 0;
            rst_high_edges <= rst_high_edges + 1;
        end else begin
            rst_low_edges <= rst_low_edges + 1;
            rst_high_edges <= 0;
        end
    end

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
        if (ring_rst_n) begin
            ring_low_edges <= 0;
            ring_high_edges <= ring_high_edges + 1;
        end else begin
            ring_low_edges <= ring_low_edges + 1;
            ring_high_edges <= 0;
        end
    end

    // Watchdog
    always @(posedge clk) begin
        if (cycle > watchdog_cycles) begin
            $display("cycle %0d ERROR: watchdog", cycle);
            $display("BENCH FAIL: watchdog in run %s", run_label());
            $finish;
        end
    end

    //------------------------------------------------------------------
    // Tags and vectors

    function automatic int tag_key(logic [1:0] slot, logic [3:0] sym, logic [11:0] sc);
        return int'({slot, sym, sc});
    endfunction

    function automatic string tag_text(int key);
        return $sformatf("slot %0d sym %0d sc %0d", key[17:16], key[15:12], key[11:0]);
    endfunction

    function automatic int instance_of(logic [11:0] sc);
        return (INSTANCES == 1) ? 0 : (int'(sc) / 72) % 8;
    endfunction

    function automatic int group_size(int group);
        return (group == 45) ? 36 : 72;
    endfunction

    // Line of re.mem and det.mem for RE k of a group in a slot count
    function automatic int re_line(int slot, int group, int k);
        if (slot == 0)
            return 72 * group + k;
        return 3276 + (slot - 1) * 92 + 2 * group + k;
    endfunction

    task automatic load_vectors();
        $readmemh("tests/cases/gram.mem", gram_mem);
        $readmemh("tests/cases/re.mem", re_mem);
        $readmemh("tests/cases/det.mem", det_mem);
        $readmemh("tests/cases/error_gram.mem", error_gram_mem);
        $readmemh("tests/cases/error_re.mem", error_re_mem);
        $readmemh("tests/cases/error_det.mem", error_det_mem);
        $readmemh("tests/cases/weak_gram.mem", weak_gram_mem);
        $readmemh("tests/cases/weak_re.mem", weak_re_mem);
        $readmemh("tests/cases/weak_det.mem", weak_det_mem);
        $readmemh("tests/cases/lambda.mem", lambda_mem);
        lambda_value = lambda_mem[0];

        // A missing or short file leaves zeros, which these checks catch
        for (int i = 0; i < GRAM_LINES; i++)
            if (gram_mem[i][139:128] !== {2'(i / 736), 6'((i / 16) % 46), 4'(i % 16)})
                fail($sformatf("gram.mem line %0d has tag %h", i, gram_mem[i][139:128]));
        for (int i = 0; i < RE_LINES; i++) begin
            if (det_mem[i][369:352] !== re_mem[i][273:256])
                fail($sformatf("det.mem line %0d tag differs from re.mem", i));
            if (i < 3276 && re_mem[i][273:256] !== {2'd0, 4'd0, 12'(i)})
                fail($sformatf("re.mem line %0d is not sc %0d of symbol 0", i, i));
            if (i >= 3276 && re_mem[i][267:256] !== 12'(72 * (((i - 3276) % 92) / 2)
                                                      + (((i - 3276) % 2) == 0 ? 5 : 30)))
                fail($sformatf("re.mem line %0d has sc %0d", i, re_mem[i][267:256]));
        end
        for (int i = 0; i < 32; i++)
            if (error_gram_mem[i][139:128] !== {2'd0, 6'(i / 16), 4'(i % 16)})
                fail($sformatf("error_gram.mem line %0d has tag %h", i, error_gram_mem[i][139:128]));
        for (int i = 0; i < 4; i++)
            if (error_det_mem[i][369:352] !== error_re_mem[i][273:256] || error_re_mem[i][267:256] >= 144)
                fail($sformatf("error_re.mem or error_det.mem line %0d is malformed", i));
        for (int i = 0; i < 128; i++)
            if (weak_gram_mem[i][139:128] !== {2'd0, 6'(i / 16), 4'(i % 16)})
                fail($sformatf("weak_gram.mem line %0d has tag %h", i, weak_gram_mem[i][139:128]));
        for (int i = 0; i < 16; i++)
            if (weak_re_mem[i][273:256] !== {2'd0, 4'd2, 12'(72 * (i / 2) + ((i % 2) == 0 ? 5 : 30))}
                || weak_det_mem[i][369:352] !== weak_re_mem[i][273:256])
                fail($sformatf("weak_re.mem or weak_det.mem line %0d is malformed", i));
        if (lambda_value == 0)
            fail("lambda.mem holds no value");
        if (error_count != 0)
            finish_bench();
    endtask

    //------------------------------------------------------------------
    // Per-cycle work on the core clock. Inputs change and outputs are read at
    // the falling edge, so every value is stable around the rising edge.

    always @(negedge clk) begin
        if (rst_n_request && !rst_n)
            rst_rise_cycle = cycle;
        rst_n = rst_n_request;
        core_step();
    end

    // Outputs must be quiet from the third edge after the pin falls until
    // the second edge after it rises.
    function automatic bit core_quiet();
        return (rst_low_edges >= 3) || (rst_n && rst_high_edges <= 2);
    endfunction

    task automatic core_step();
        // Transfers at the rising edge just passed
        if (gram_valid && gram_ready_seen) begin
            gram_log.push_back('{gram_now.slot, gram_now.grp, gram_now.beat, cycle});
            track_gram(gram_now.slot, int'(gram_now.grp), int'(gram_now.beat));
            gram_transfers++;
            gram_last_cycle = cycle;
            gram_valid = 1'b0;
            gram_idle = 0;
        end
        if (re_valid && re_ready_seen) begin
            accept_re(re_now);
            re_transfers++;
            re_last_cycle = cycle;
            re_valid = 1'b0;
            re_idle = 0;
        end
        if (det_valid_seen && det_ready_seen)
            take_result(det_held);
        if (det_valid_seen && !det_ready_seen)
            stall_cycles++;
        foreach (outstanding[i]) begin
            if (outstanding[i] >= CROWD_LIMIT)
                crowded_last = cycle;
            if (!part_enabled[i])
                closed_last[i] = cycle;
        end

        // Outputs held while stalled
        if (det_valid_seen && !det_ready_seen && !core_quiet() && rst_n) begin
            if (!det_valid)
                fail("det_valid fell before its result was taken");
            else if ({det_slot, det_sym, det_sc, det_sinr, det_data} !== det_held)
                fail("det outputs changed while det_ready was low");
        end

        // Ports quiet in reset
        if (core_quiet()) begin
            if (gram_ready) fail("gram_ready high while the core is in reset");
            if (re_ready)   fail("re_ready high while the core is in reset");
            if (det_valid)  fail("det_valid high while the core is in reset");
        end
        if (inputs_closed && rst_n) begin
            if (gram_ready) fail("gram_ready high while the inputs must be closed");
            if (re_ready)   fail("re_ready high while the inputs must be closed");
        end

        // Work accepted before a core reset is lost once the reset has acted
        if (!rst_n) begin
            gram_valid = 1'b0;
            re_valid = 1'b0;
            gram_queue.delete();
            re_queue.delete();
            if (rst_low_edges >= 3 && !flushed) begin
                expect_queue.delete();
                clear_ready_model();
                flushed = 1'b1;
            end
        end else begin
            flushed = 1'b0;
        end

        // Gram driver
        if (!gram_valid) begin
            gram_idle++;
            if (rst_n && !gram_hold && gram_queue.size() != 0 && gram_idle > gram_queue[0].gap) begin
                gram_now = gram_queue.pop_front();
                gram_data = gram_now.data;
                gram_grp = gram_now.grp[$bits(gram_grp)-1:0];
                gram_beat = gram_now.beat;
                gram_slot = gram_now.slot;
                gram_valid = 1'b1;
            end else begin
                gram_data = {4{$urandom}};
                gram_beat = 4'($urandom);
            end
        end

        // RE driver
        if (!re_valid) begin
            re_idle++;
            if (rst_n && !re_hold && re_queue.size() != 0 && re_idle > re_queue[0].gap) begin
                re_now = re_queue.pop_front();
                present_re(re_now);
                re_valid = 1'b1;
                if (re_first_offer < 0)
                    re_first_offer = cycle + 1;
            end else begin
                re_data = {8{$urandom}};
                re_sc = 12'($urandom);
            end
        end

        // Result stalls
        if (det_stall_percent > 0)
            det_ready = ($urandom_range(99) >= det_stall_percent);
        else
            det_ready = 1'b1;

        // A result is offered from the edge after it first shows
        if (det_valid && rst_n && !(det_valid_seen && !det_ready_seen))
            det_offer = cycle + 1;

        gram_ready_seen = gram_ready;
        re_ready_seen = re_ready;
        det_valid_seen = det_valid && rst_n;
        det_ready_seen = det_ready;
        det_held = {det_slot, det_sym, det_sc, det_sinr, det_data};
    endtask

    task automatic present_re(re_entry_t entry);
        re_data = entry.data;
        re_sc = entry.sc;
        re_sym = entry.sym;
        re_slot = entry.slot;
    endtask

    task automatic accept_re(re_entry_t entry);
        int key;
        expect_t item;
        if (entry.mark) begin
            marker_log.push_back(cycle);
            marker_slot_log.push_back(entry.slot);
            return;
        end

        // The top also clears the mask of each count that the RE stream leaves
        if (re_last_slot >= 0 && int'(entry.slot) != re_last_slot)
            for (int g = 0; g < 46; g++)
                mask_seen[re_last_slot][g] = 1'b0;
        re_last_slot = int'(entry.slot);
        if (!entry.expect_result) begin
            // Dropped at the RE head, at once or after a wait
            if (entry.sc < 12'd3276) begin
                holds.push_back('{cycle, int'(entry.slot), int'(entry.sc) / 72, 1'b1});
                stuck_since[instance_of(entry.sc)] = cycle;
            end
            return;
        end
        key = tag_key(entry.slot, entry.sym, entry.sc);
        item.key = key;
        item.unit = instance_of(entry.sc);
        item.expected = entry.expected;
        item.sent = cycle;
        item.timed = stuck_since[item.unit] < 0;
        item.held = holds.size() != 0;
        foreach (holds[i])
            if (holds[i].dropped)
                item.timed = 1'b0;
        item.results_before = results;
        item.stalls_before = stall_cycles;
        expect_queue.push_back(item);
        re_sent_cycle[key] = cycle;
        outstanding[item.unit]++;
        if (!mask_seen[entry.slot][int'(entry.sc) / 72])
            holds.push_back('{cycle, int'(entry.slot), int'(entry.sc) / 72, 1'b0});
    endtask

    task automatic take_result(logic [369:0] result);
        int key;
        int index;
        int position;
        expect_t head;
        key = tag_key(result[369:368], result[367:364], result[363:352]);
        index = instance_of(result[363:352]);
        results++;
        result_cycles.push_back(cycle);
        // The oldest expected result of the same instance is due
        position = -1;
        foreach (expect_queue[i])
            if (expect_queue[i].unit == index) begin
                position = i;
                break;
            end
        if (position < 0) begin
            fail($sformatf("unexpected result %s", tag_text(key)));
            return;
        end
        head = expect_queue[position];
        expect_queue.delete(position);
        if (head.key != key) begin
            fail($sformatf("result %s arrived where %s was due", tag_text(key), tag_text(head.key)));
            return;
        end
        result_at[key] = cycle;
        check_ready(head);
        if (result[351:256] !== head.expected[351:256])
            fail($sformatf("result %s: det_sinr %h, expected %h", tag_text(key),
                           result[351:256], head.expected[351:256]));
        if (result[255:0] !== head.expected[255:0])
            fail($sformatf("result %s: det_data %h, expected %h", tag_text(key),
                           result[255:0], head.expected[255:0]));
        if (re_sent_cycle.exists(key)) begin
            latency_log.push_back(int'(cycle - re_sent_cycle[key]));
            latency_instance_log.push_back(index);
        end
    endtask

    //------------------------------------------------------------------
    // Ready bound

    function automatic void clear_ready_model();
        foreach (ready_by[i]) begin
            ready_by[i] = 0;
            result_last[i] = cycle;
            outstanding[i] = 0;
            stuck_since[i] = -1;
            matrix_log[i].delete();
        end
        holds.delete();
        head_release = 0;
        foreach (mask_seen[s, g])
            mask_seen[s][g] = 1'b0;
        gram_last_slot = -1;
        re_last_slot = -1;
        order_group = -1;
    endfunction

    // Mirrors the top's matrix order check: beats 0 to 15 of one group and
    // slot count in a row, beats of groups out of range left aside
    function automatic void track_gram(logic [1:0] slot, int group, int beat);
        if (int'(slot) != gram_last_slot) begin
            for (int g = 0; g < 46; g++)
                mask_seen[slot][g] = 1'b0;
            gram_last_slot = int'(slot);
        end
        if (group >= 46)
            return;
        if (beat == 0) begin
            order_group = group;
            order_slot = int'(slot);
            order_next = 1;
        end else if (group == order_group && int'(slot) == order_slot && beat == order_next) begin
            order_next++;
        end else begin
            order_group = -1;
        end
        if (beat == 15 && order_group == group) begin
            matrix_in(group % 8, int'(slot), group);
            order_group = -1;
        end
    endfunction

    // A matrix for a closed instance waits in the spine, and its correction
    // is counted when the instance opens again.
    function automatic void matrix_in(int unit, int slot, int group);
        matrix_log[unit].push_back(cycle);
        if (part_enabled[unit]) begin
            if (ready_by[unit] < cycle)
                ready_by[unit] = cycle;
            ready_by[unit] += READY_BOUND;
        end
        matrices_loaded = 1'b1;
        mask_seen[slot][group] = 1'b1;
        for (int i = holds.size() - 1; i >= 0; i--)
            if (!holds[i].dropped && holds[i].slot == slot && holds[i].group == group) begin
                holds.delete(i);
                head_release = cycle;
            end
    endfunction

    function automatic void part_closing(int unit);
        if (part_enabled[unit])
            closed_from[unit] = cycle;
        part_enabled[unit] = 1'b0;
    endfunction

    // Matrices that reached the spine up to PATH_MARGIN cycles before the
    // instance closed may still be waiting there
    function automatic void part_opened(int unit);
        int late = 0;
        if (part_enabled[unit])
            return;
        part_enabled[unit] = 1'b1;
        foreach (matrix_log[unit][i])
            if (matrix_log[unit][i] >= closed_from[unit] - PATH_MARGIN)
                late++;
        if (ready_by[unit] < cycle)
            ready_by[unit] = cycle;
        ready_by[unit] += late * READY_BOUND;
    endfunction

    function automatic void check_ready(expect_t item);
        longint start;
        longint bound;
        outstanding[item.unit]--;
        if (item.timed && crowded_last < item.sent && closed_last[item.unit] < item.sent) begin
            start = item.sent;
            if (item.held && head_release > start)
                start = head_release;
            if (result_last[item.unit] > start)
                start = result_last[item.unit];
            if (ready_by[item.unit] > start)
                start = ready_by[item.unit];
            bound = start + LATENCY_LIMIT + TAKE_WAIT + PATH_MARGIN
                    + (results - 1 - item.results_before) + (stall_cycles - item.stalls_before);
            if (det_offer > bound)
                fail($sformatf("result %s offered %0d cycles after its ready bound: instance %0d had its matrices corrected by cycle %0d at the latest, and its RE was sent at cycle %0d",
                               tag_text(item.key), det_offer - bound, item.unit, ready_by[item.unit], item.sent));
            if (ready_margin < 0 || bound - det_offer < ready_margin)
                ready_margin = bound - det_offer;
            ready_checked++;
        end else begin
            ready_unchecked++;
        end
        result_last[item.unit] = cycle;

        // Whatever was sent ahead of this RE has left the RE head
        for (int i = holds.size() - 1; i >= 0; i--)
            if (holds[i].sent < item.sent) begin
                holds.delete(i);
                head_release = cycle;
            end
        if (stuck_since[item.unit] >= 0 && stuck_since[item.unit] < item.sent)
            stuck_since[item.unit] = -1;
    endfunction

    //------------------------------------------------------------------
    // Stimulus

    function automatic int next_gap(int limit, int fixed);
        if (fixed != 0)
            return fixed;
        if (limit == 0)
            return 0;
        return ($urandom_range(3) == 0) ? $urandom_range(limit) : 0;
    endfunction

    task automatic send_gram_line(logic [139:0] line, int group, int slot);
        gram_queue.push_back('{line[127:0], 6'(group), line[131:128], 2'(slot), next_gap(gram_gap_max, gram_gap_fixed)});
    endtask

    task automatic send_beats(int slot, int group, int first, int last);
        for (int beat = first; beat <= last; beat++)
            send_gram_line(gram_mem[(slot * 46 + group) * 16 + beat], group, slot);
    endtask

    task automatic send_matrix(int slot, int group);
        send_beats(slot, group, 0, 15);
    endtask

    task automatic send_matrices(int slot, int first, int last);
        for (int group = first; group <= last; group++)
            send_matrix(slot, group);
    endtask

    // An RE that must come back, or one that must not
    task automatic send_re_from(logic [287:0] re_line_value, logic [383:0] det_line_value, bit expect_result);
        re_entry_t entry;
        entry.mark = 1'b0;
        entry.data = re_line_value[255:0];
        entry.grp = '0;
        entry.sc = re_line_value[267:256];
        entry.sym = re_line_value[271:268];
        entry.slot = re_line_value[273:272];
        entry.expect_result = expect_result;
        entry.expected = det_line_value;
        entry.gap = next_gap(re_gap_max, re_gap_fixed);
        re_queue.push_back(entry);
    endtask

    task automatic send_re(int line);
        send_re_from(re_mem[line], det_mem[line], 1'b1);
    endtask

    task automatic send_re_dropped(int line);
        send_re_from(re_mem[line], det_mem[line], 1'b0);
    endtask

    // Vectors of one slot count sent under another. A result depends only on
    // the matrix, the RE and lambda, so the det line holds with the count of
    // its tag changed, as long as the RE and its matrix move together.
    task automatic send_matrix_as(int line_slot, int group, int slot);
        for (int beat = 0; beat < 16; beat++)
            send_gram_line(gram_mem[(line_slot * 46 + group) * 16 + beat], group, slot);
    endtask

    task automatic send_re_as(int line, int slot);
        send_re_from({re_mem[line][287:274], 2'(slot), re_mem[line][271:0]},
                     {det_mem[line][383:370], 2'(slot), det_mem[line][367:0]}, 1'b1);
    endtask

    //------------------------------------------------------------------
    // Waits

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_inputs_drained(int timeout, string what);
        int waited = 0;
        while (gram_queue.size() != 0 || re_queue.size() != 0 || gram_valid || re_valid) begin
            @(posedge clk);
            if (++waited > timeout) begin
                fail($sformatf("inputs not taken after %0d cycles (%s): %0d Gram beats and %0d REs left",
                               timeout, what, gram_queue.size() + gram_valid, re_queue.size() + re_valid));
                finish_bench();
            end
        end
    endtask

    function automatic int expected_left();
        return expect_queue.size();
    endfunction

    function automatic string oldest_missing();
        if (expect_queue.size() == 0)
            return "none";
        return $sformatf("%s of instance %0d", tag_text(expect_queue[0].key), expect_queue[0].unit);
    endfunction

    task automatic wait_results(int timeout, string what);
        wait_inputs_drained(timeout, what);
        for (int waited = 0; expected_left() != 0; waited++) begin
            @(posedge clk);
            if (waited > timeout) begin
                fail($sformatf("%0d results missing after %0d cycles (%s), the oldest %s", expected_left(),
                               timeout, what, oldest_missing()));
                finish_bench();
            end
        end
    endtask

    task automatic wait_gram_transfers(longint count, int timeout, string what);
        for (int waited = 0; gram_transfers < count; waited++) begin
            @(posedge clk);
            if (waited > timeout) begin
                fail($sformatf("Gram beat %0d not taken after %0d cycles (%s)", count, timeout, what));
                finish_bench();
            end
        end
    endtask

    task automatic wait_re_transfers(longint count, int timeout, string what);
        for (int waited = 0; re_transfers < count; waited++) begin
            @(posedge clk);
            if (waited > timeout) begin
                fail($sformatf("RE beat %0d not taken after %0d cycles (%s)", count, timeout, what));
                finish_bench();
            end
        end
    endtask

    task automatic wait_results_only(int timeout, string what);
        for (int waited = 0; expected_left() != 0; waited++) begin
            @(posedge clk);
            if (waited > timeout) begin
                fail($sformatf("%0d results missing after %0d cycles (%s), the oldest %s", expected_left(),
                               timeout, what, oldest_missing()));
                finish_bench();
            end
        end
    endtask

    // As wait_results, but a hang fails and lets the case go on to its
    // counters, which then show what the design did. The missing results are
    // named, up to eight.
    task automatic wait_results_named(int timeout, string what);
        string missing;
        for (int waited = 0; expected_left() != 0 || gram_queue.size() != 0 || re_queue.size() != 0
                             || gram_valid || re_valid; waited++) begin
            @(posedge clk);
            if (waited > timeout) begin
                missing = "";
                foreach (expect_queue[i])
                    if (i < 8)
                        missing = {missing, (i == 0) ? "" : "; ", tag_text(expect_queue[i].key),
                                   $sformatf(" of instance %0d", expect_queue[i].unit)};
                fail($sformatf("hang: %0d results missing, %0d Gram beats and %0d REs not taken, %0d cycles after the wait began, the last result at cycle %0d (%s): %s",
                               expected_left(), gram_queue.size() + gram_valid, re_queue.size() + re_valid,
                               timeout, (result_cycles.size() == 0) ? -1 : result_cycles[result_cycles.size() - 1],
                               what, missing));
                return;
            end
        end
    endtask

    task automatic case_took(longint started);
        $display("case %s took %0d cycles (cycle %0d to %0d)", case_now, cycle - started, started, cycle);
    endtask

    // Until every matrix sent so far is surely corrected
    task automatic wait_corrected();
        longint latest = 0;
        foreach (ready_by[i])
            if (ready_by[i] > latest)
                latest = ready_by[i];
        while (cycle < latest) @(posedge clk);
    endtask

    // The Gram transfer after number first must lie within ACCEPT_BOUND of the rise
    task automatic check_first_accept(longint first, longint rise, string what);
        int index;
        index = gram_log.size() - int'(gram_transfers - first);
        if (index < 0 || index >= gram_log.size()) begin
            fail($sformatf("no record of the first %s after reset", what));
            return;
        end
        if (gram_log[index].at - rise > ACCEPT_BOUND)
            fail($sformatf("first %s after reset taken %0d cycles after the pin rose", what,
                           gram_log[index].at - rise));
    endtask

    //------------------------------------------------------------------
    // Resets

    task automatic core_reset_pulse(int low_cycles);
        @(posedge clk);
        rst_n_request = 1'b0;
        repeat (low_cycles + 1) @(posedge clk);
        rst_n_request = 1'b1;
    endtask

    task automatic ring_reset_assert();
        @(posedge ring_clk);
        ring_rst_n_request = 1'b0;
        for (int i = 0; i < INSTANCES; i++)
            part_closing(i);
    endtask

    task automatic ring_reset_release();
        @(posedge ring_clk);
        ring_rst_n_request = 1'b1;
    endtask

    task automatic start_bench();
        rst_n_request = 1'b0;
        ring_rst_n_request = 1'b0;
        load_vectors();
        repeat (5) @(posedge ring_clk);
        rst_n_request = 1'b1;
        ring_reset_release();
        repeat (4) @(posedge ring_clk);
        wait_cycles(4);
    endtask

    // Both domains reset again between the cases of a run, as at its start
    task automatic reset_domains();
        ring_reset_assert();
        rst_n_request = 1'b0;
        repeat (5) @(posedge ring_clk);
        rst_n_request = 1'b1;
        ring_reset_release();
        repeat (4) @(posedge ring_clk);
        wait_cycles(4);
    endtask

    //------------------------------------------------------------------
    // Ring master, one frame outstanding

    always @(negedge ring_clk) begin
        if (ring_rst_n_request && !ring_rst_n)
            ring_rise_cycle = ring_cycle;
        ring_rst_n = ring_rst_n_request;
        if (ring_tx.size() != 0) begin
            ring_in_valid = 1'b1;
            ring_in_data = ring_tx.pop_front();
        end else begin
            ring_in_valid = 1'b0;
            ring_in_data = 16'($urandom);
        end
        if (ring_low_edges >= 3 || (ring_rst_n && ring_high_edges <= 2)) begin
            if (ring_out_valid)
                fail("ring_out_valid high while the ring is in reset");
        end else if (ring_out_valid && ring_rst_n) begin
            // The ring's own reset acts two to three edges after the pin
            // falls, and until then its outputs are not judged.
            if (!ring_outstanding)
                fail($sformatf("ring beat %h with no frame outstanding", ring_out_data));
            ring_rx.push_back(ring_out_data);
            ring_rx_at.push_back(ring_cycle);
        end
    end

    function automatic logic [15:0] ring_header(int hop, bit write, logic [1:0] status, logic [7:0] address);
        return {4'(hop), write, status, 1'b0, address};
    endfunction

    // Frames are sent by one process, so that the many callers stay small
    bit          ring_request = 1'b0;
    bit          ring_answered = 1'b0;
    bit          ring_request_check = 1'b0;
    logic [15:0] ring_request_header;
    logic [31:0] ring_request_data;
    logic [1:0]  ring_request_status;
    logic [31:0] ring_request_expected;
    logic [31:0] ring_request_mask;
    bit          ring_returned;
    logic [15:0] ring_back_header;
    logic [31:0] ring_back_data;

    initial forever begin
        @(posedge ring_clk);
        if (ring_request) begin
            serve_frame();
            ring_request = 1'b0;
            ring_answered = 1'b1;
        end
    end

    task automatic serve_frame();
        int waited = 0;
        logic [15:0] header;
        logic [15:0] expected_header;
        string what;
        header = ring_request_header;
        what = $sformatf("ring frame hop %0d %s 0x%02h", header[15:12], header[11] ? "write" : "read", header[7:0]);
        ring_rx.delete();
        ring_rx_at.delete();
        ring_outstanding = 1'b1;
        ring_tx.push_back(header);
        ring_tx.push_back(ring_request_data[15:0]);
        ring_tx.push_back(ring_request_data[31:16]);
        while (ring_rx.size() < 3 && waited < RING_TIMEOUT) begin
            @(posedge ring_clk);
            waited++;
        end
        ring_returned = (ring_rx.size() >= 3);
        ring_back_header = '0;
        ring_back_data = '0;
        if (ring_rx.size() != 0 && ring_rx.size() < 3)
            fail($sformatf("%s came back with %0d beats", what, ring_rx.size()));
        if (ring_returned) begin
            if (ring_rx_at[1] != ring_rx_at[0] + 1 || ring_rx_at[2] != ring_rx_at[0] + 2)
                fail($sformatf("%s came back on non-consecutive cycles", what));
            ring_back_header = ring_rx[0];
            ring_back_data = {ring_rx[2], ring_rx[1]};
            @(posedge ring_clk);
            if (ring_rx.size() > 3)
                fail($sformatf("%s came back with %0d beats", what, ring_rx.size()));
        end
        ring_outstanding = 1'b0;
        if (!ring_request_check)
            return;
        expected_header = {4'h0, header[11], ring_request_status, 1'b0, header[7:0]};
        if (!ring_returned)
            fail($sformatf("%s did not come back", what));
        else if (ring_back_header !== expected_header)
            fail($sformatf("%s came back with header %h, expected %h", what, ring_back_header, expected_header));
        else if ((ring_back_data & ring_request_mask) !== (ring_request_expected & ring_request_mask))
            fail($sformatf("%s returned data %h, expected %h (mask %h)", what, ring_back_data,
                           ring_request_expected, ring_request_mask));
    endtask

    task automatic ring_send(bit check);
        ring_request_check = check;
        ring_answered = 1'b0;
        ring_request = 1'b1;
        while (!ring_answered) @(posedge ring_clk);
    endtask

    // One frame as given; returned is 0 when the frame was lost
    task automatic ring_frame(input logic [15:0] header, input logic [31:0] data, output bit returned,
                              output logic [15:0] back_header, output logic [31:0] back_data);
        ring_request_header = header;
        ring_request_data = data;
        ring_send(1'b0);
        returned = ring_returned;
        back_header = ring_back_header;
        back_data = ring_back_data;
    endtask

    // One access with its expected status and data (under mask)
    task automatic ring_access(int hop, bit write, logic [7:0] address, logic [31:0] data,
                               logic [1:0] status, logic [31:0] expected, logic [31:0] mask,
                               output logic [31:0] value);
        bit control;
        control = write && hop >= 1 && hop <= INSTANCES && address == REG_CONTROL;
        if (control && !data[0])
            part_closing(hop - 1);
        ring_request_header = ring_header(hop, write, ST_REQUEST, address);
        ring_request_data = data;
        ring_request_status = status;
        ring_request_expected = expected;
        ring_request_mask = mask;
        ring_send(1'b1);
        value = ring_back_data;
        if (control && data[0] && ring_returned)
            part_opened(hop - 1);
    endtask

    task automatic ring_write(int hop, logic [7:0] address, logic [31:0] data, logic [1:0] status = ST_DONE);
        logic [31:0] value;
        ring_access(hop, 1'b1, address, data, status, (status == ST_UNAVAIL) ? 32'h0 : data, '1, value);
    endtask

    task automatic ring_check(int hop, logic [7:0] address, logic [31:0] expected,
                              logic [31:0] mask = '1, logic [1:0] status = ST_DONE);
        logic [31:0] value;
        ring_access(hop, 1'b0, address, 32'($urandom), status, expected, mask, value);
    endtask

    task automatic ring_read(int hop, logic [7:0] address, output logic [31:0] value);
        ring_access(hop, 1'b0, address, 32'($urandom), ST_DONE, '0, '0, value);
    endtask

    task automatic configure_node(int hop);
        ring_write(hop, REG_LAMBDA, {8'h00, lambda_value});
        ring_write(hop, REG_CONTROL, 32'h1);
    endtask

    task automatic configure_all();
        for (int hop = 1; hop <= 8; hop++)
            configure_node(hop);
        ring_write(0, REG_CONTROL, 32'h1);
    endtask

    //------------------------------------------------------------------
    // Runs

    // Group of instance i used where one group per instance is enough
    localparam int ONE_GROUP [8] = '{0, 9, 18, 27, 36, 45, 14, 23};

    function automatic int instance_groups(int index);
        return (index < 6) ? 6 : 5;
    endfunction

    function automatic int instance_res(int index);
        return (index == 5) ? 396 : 72 * instance_groups(index);
    endfunction

    task automatic check_counters(longint re_count, longint matrix_count, longint drop_count, logic [31:0] errors);
        ring_check(0, REG_RECOUNT, 32'(re_count));
        ring_check(0, REG_MXCOUNT, 32'(matrix_count));
        ring_check(0, REG_DROPS, 32'(drop_count));
        ring_check(0, REG_ERRORS, errors);
    endtask

    task automatic run_workload();
        int     first_log;
        longint first_beat;
        longint first_offer;
        longint previous;
        longint ready_at [8];
        int     latency [8];
        int     key;
        int     last_group;
        int     busiest;
        int     correction_cycles;
        int     symbol_cycles;
        longint slot_cycles;
        configure_all();

        // Slot 0's matrices at full rate. One RE of every group waits for
        // it, and every instance gets its REs last group first, so that its
        // RE queue stays put until that group is ready.
        first_log = gram_log.size();
        send_matrices(0, 0, 45);
        for (int group = 45; group >= 0; group--)
            send_re(re_line(0, group, 0));
        wait_results(40000, "slot 0 corrections");
        first_beat = gram_log[first_log].at;

        // The other groups of an instance were ready by then, so their REs
        // follow the first one at the RE interval
        for (int i = 0; i < 8; i++) begin
            previous = -1;
            for (int group = 45; group >= 0; group--) begin
                if (group % 8 != i)
                    continue;
                key = tag_key(2'd0, 4'd0, 12'(72 * group));
                if (previous < 0)
                    ready_at[i] = result_at[key];
                else if (result_at[key] - previous > 2 * TAKE_WAIT)
                    fail($sformatf("group %0d was not ready when the last group of instance %0d was: its result came %0d cycles after the one ahead",
                                   group, i, result_at[key] - previous));
                previous = result_at[key];
            end
        end

        // Isolated latency of each instance, on its last group
        for (int i = 0; i < 8; i++) begin
            last_group = i + 8 * ((45 - i) / 8);
            send_re(re_line(0, last_group, 1));
            wait_results(3000, "isolated RE");
            key = tag_key(2'd0, 4'd0, 12'(72 * last_group + 1));
            latency[i] = int'(result_at[key] - re_sent_cycle[key]);
        end

        // A group is ready from the cycle at which an RE of it, offered at
        // the RE port, would come back after the isolated latency alone
        busiest = 0;
        for (int i = 0; i < 8; i++) begin
            ready_at[i] -= latency[i];
            $display("instance %0d: last group ready %0d cycles after the first beat", i, ready_at[i] - first_beat);
            if (ready_at[i] > ready_at[busiest])
                busiest = i;
        end
        correction_cycles = int'(ready_at[busiest] - first_beat);
        $display("FIGURE correction_cycles %0d", correction_cycles);

        // One symbol on the loaded matrices, with no Gram traffic
        re_first_offer = -1;
        result_cycles.delete();
        for (int line = 0; line < 3276; line++)
            send_re(line);
        @(posedge clk);
        while (!re_valid) @(posedge clk);
        first_offer = re_first_offer;
        wait_results(80000, "one symbol");
        symbol_cycles = int'(result_cycles[result_cycles.size() - 1] - first_offer);
        $display("FIGURE symbol_cycles %0d", symbol_cycles);
        if (symbol_cycles > SYMBOL_LIMIT)
            fail($sformatf("symbol took %0d cycles, more than the limit of %0d", symbol_cycles, SYMBOL_LIMIT));
        slot_cycles = 13 * longint'(symbol_cycles) + correction_cycles;
        if (slot_cycles > SLOT_LIMIT)
            fail($sformatf("13 symbols and one set of corrections take %0d cycles, more than the slot of %0d",
                           slot_cycles, SLOT_LIMIT));

        // Slot 1's matrices into the other bank
        send_matrices(1, 0, 45);
        wait_inputs_drained(5000, "slot 1 matrices");
        wait_cycles(20);
        check_counters(46 + 8 + 3276, 92, 0, 32'h0);
        for (int i = 0; i < 8; i++) begin
            ring_check(i + 1, REG_RECOUNT, 32'(instance_groups(i) + 1 + instance_res(i)));
            ring_check(i + 1, REG_MXCOUNT, 32'(2 * instance_groups(i)));
            ring_check(i + 1, REG_PART_ERRORS, 32'h0);
        end
    endtask

    task automatic run_latency();
        int worst [8];
        int best;
        int most;
        configure_all();
        foreach (ONE_GROUP[i])
            send_matrix(0, ONE_GROUP[i]);
        foreach (ONE_GROUP[i])
            send_re(re_line(0, ONE_GROUP[i], 0));
        wait_results(30000, "warm-up");
        latency_log.delete();
        latency_instance_log.delete();

        // Isolated REs, the same gaps for every instance
        for (int round = 0; round < 3; round++)
            foreach (ONE_GROUP[i]) begin
                wait_cycles(1 + 53 * round);
                send_re(re_line(0, ONE_GROUP[i], 1 + round));
                wait_results(3000, "isolated RE");
            end
        if (latency_log.size() != 24)
            fail($sformatf("%0d latencies measured instead of 24", latency_log.size()));
        foreach (worst[i])
            worst[i] = 0;
        foreach (latency_log[i])
            if (latency_log[i] > worst[latency_instance_log[i]])
                worst[latency_instance_log[i]] = latency_log[i];
        best = worst[0];
        most = worst[0];
        foreach (worst[i]) begin
            $display("instance %0d latency %0d cycles", i, worst[i]);
            best = (worst[i] < best) ? worst[i] : best;
            most = (worst[i] > most) ? worst[i] : most;
        end
        $display("FIGURE latency_cycles %0d", most);
        $display("FIGURE latency_min_cycles %0d", best);
        if (most > LATENCY_LIMIT)
            fail($sformatf("latency %0d cycles exceeds the limit of %0d", most, LATENCY_LIMIT));
        if (most != best)
            fail($sformatf("latency differs between instances: %0d to %0d cycles", best, most));
        check_counters(32, 8, 0, 32'h0);
    endtask

    task automatic run_partial_band();
        configure_all();

        // Slot 0 covers PRBs 0 to 23 only
        send_matrices(0, 0, 3);
        for (int k = 0; k < 4; k++)
            for (int group = 0; group < 4; group++)
                send_re(re_line(0, group, k));

        // A full slot, then an empty one
        send_matrices(1, 0, 45);
        for (int line = re_line(1, 0, 0); line < re_line(1, 0, 0) + 92; line++)
            send_re(line);
        wait_results(60000, "slots 0 and 1");
        wait_cycles(400);

        // Slot counts 3 and 1 follow each other in bank 1
        send_matrices(3, 0, 23);
        for (int line = re_line(3, 0, 0); line < re_line(3, 0, 0) + 48; line++)
            send_re(line);
        send_matrices(1, 8, 23);
        for (int group = 8; group <= 23; group++)
            for (int k = 0; k < 2; k++)
                send_re(re_line(1, group, k));
        wait_results(60000, "slots 3 and 1");
        check_counters(16 + 92 + 48 + 32, 4 + 46 + 24 + 16, 0, 32'h0);
    endtask

    task automatic run_core_reset();
        longint gram_before;
        longint re_before;
        longint results_before;
        longint rise;
        bit returned;
        logic [15:0] back_header;
        logic [31:0] back_data;
        configure_all();
        ring_write(0, REG_SCRATCH, 32'h7A11_0001);

        // (a) Reset in mid-slot
        send_matrices(0, 0, 15);
        for (int k = 0; k < 4; k++)
            for (int group = 0; group < 16; group++)
                send_re(re_line(0, group, k));

        // Slot 2 waits for bank 0, and its RE holds the ones behind it at the port
        send_matrices(2, 0, 15);
        send_re(re_line(2, 0, 0));
        for (int k = 4; k < 8; k++)
            for (int group = 0; group < 16; group += 8)
                send_re(re_line(0, group, k));
        results_before = results;
        for (int waited = 0; results < results_before + 10; waited++) begin
            @(posedge clk);
            if (waited > 30000) begin
                fail("no traffic before the core reset");
                finish_bench();
            end
        end
        if (!gram_valid)
            fail("no Gram beat waiting at the input at the core reset");
        if (!re_valid)
            fail("no RE waiting at the input at the core reset");
        core_reset_pulse(5);
        gram_before = gram_transfers;
        re_before = re_transfers;
        send_matrices(1, 0, 45);
        for (int line = re_line(1, 0, 0); line < re_line(1, 0, 0) + 32; line++)
            send_re(line);
        ring_done = 1'b0;
        fork
            begin
                ring_frame(ring_header(0, 1'b0, ST_REQUEST, REG_DROPS), 32'hFFFF_FFFF, returned,
                           back_header, back_data);
                if (!returned)
                    fail("core register read after the core reset did not come back");
                else if (back_header !== ring_header(0, 1'b0, ST_DONE, REG_DROPS)
                         && back_header !== ring_header(0, 1'b0, ST_UNAVAIL, REG_DROPS))
                    fail($sformatf("core register read after the core reset returned header %h", back_header));
                else if (back_data !== 32'h0)
                    fail($sformatf("drop_count after the core reset reads %h", back_data));
                ring_done = 1'b1;
            end
        join_none
        @(posedge clk);
        rise = rst_rise_cycle;
        wait_gram_transfers(gram_before + 1, 200, "first beat after the core reset");
        wait_re_transfers(re_before + 1, 200, "first RE after the core reset");
        check_first_accept(gram_before, rise, "Gram beat");
        if (re_last_cycle - rise > ACCEPT_BOUND && re_transfers == re_before + 1)
            fail($sformatf("first RE after the core reset taken %0d cycles after the pin rose", re_last_cycle - rise));
        while (!ring_done) @(posedge clk);
        wait_results(60000, "after the core reset");
        wait_cycles(20);
        check_counters(32, 46, 0, 32'h0);
        ring_check(0, REG_SCRATCH, 32'h7A11_0001);
        ring_check(0, REG_CONTROL, 32'h1);
        ring_check(1, REG_LAMBDA, {8'h00, lambda_value});

        // (b) Slot 1 loaded, core reset, then a slot-1 RE: dropped when slot 2 arrives
        core_reset_pulse(5);
        wait_cycles(10);
        send_re_dropped(re_line(1, 3, 0));
        wait_cycles(300);
        if (expected_left() != 0)
            fail("results expected before slot 2");
        ring_check(0, REG_DROPS, 32'h0);
        send_matrices(2, 0, 15);
        for (int group = 0; group < 16; group++)
            send_re(re_line(2, group, 0));
        wait_results(30000, "slot 2 after the dropped RE");
        wait_cycles(20);
        check_counters(16, 16, 1, 32'h2);

        // (c) A matrix cut in two by a core reset is never passed
        ring_write(0, REG_ERRORS, 32'hF);
        gram_before = gram_transfers;
        send_beats(3, 5, 0, 7);
        wait_gram_transfers(gram_before + 8, 2000, "first half of the cut matrix");
        wait_cycles(4);
        core_reset_pulse(5);
        send_beats(3, 5, 8, 15);
        send_matrices(3, 0, 4);
        send_matrices(3, 6, 15);
        for (int group = 0; group < 16; group++)
            for (int k = 0; k < 2; k++)
                if (group == 5)
                    send_re_dropped(re_line(3, group, k));
                else
                    send_re(re_line(3, group, k));
        wait_cycles(3000);
        ring_check(0, REG_MXCOUNT, 32'd15);
        ring_check(0, REG_DROPS, 32'h0);

        // The Gram stream moves on to slot 0: the waiting REs are dropped
        send_matrices(0, 0, 15);
        for (int group = 0; group < 16; group++)
            send_re(re_line(0, group, 10));
        wait_results(60000, "slot 0 after the cut matrix");
        wait_cycles(20);
        check_counters(30 + 16, 31, 2, 32'h6);
    endtask

    // Weak groups: every diagonal is 32 LSB or less, so every dinv has its
    // top bit set, and every layer's result and SINR depend on that bit.
    // Weak group g goes to instance g.
    task automatic run_weak_groups();
        configure_all();
        for (int i = 0; i < 128; i++)
            send_gram_line(weak_gram_mem[i], i / 16, 0);
        for (int i = 0; i < 16; i++)
            send_re_from(weak_re_mem[i], weak_det_mem[i], 1'b1);
        wait_results(30000, "weak groups");
        wait_cycles(20);
        check_counters(16, 8, 0, 32'h0);
    endtask

    task automatic run_drops();
        int held = 0;
        configure_all();
        for (int group = 0; group < 16; group++)
            if (group != 8)
                send_matrix(0, group);

        // Subcarriers out of range, each followed by normal traffic
        send_re(re_line(0, 0, 0));
        send_re(re_line(0, 0, 1));
        send_re_from({2'd0, 4'd0, 12'd3276, re_mem[0][255:0]}, '0, 1'b0);
        send_re(re_line(0, 1, 0));
        send_re_from({2'd0, 4'd0, 12'd4095, re_mem[1][255:0]}, '0, 1'b0);
        send_re(re_line(0, 2, 0));
        send_re(re_line(0, 15, 0));
        wait_results(30000, "subcarrier drops");
        wait_cycles(20);
        check_counters(5, 15, 2, 32'h1);

        // An RE whose matrix never came waits until the Gram stream moves on
        send_re_dropped(re_line(0, 8, 0));
        send_re(re_line(0, 0, 3));
        send_re(re_line(0, 9, 0));
        wait_cycles(300);
        foreach (expect_queue[i])
            if (expect_queue[i].unit == 0)
                held++;
        if (held != 1)
            fail("an RE of instance 0 came back past the RE held at the ingress");
        ring_check(0, REG_DROPS, 32'd2);

        // A beat for a group out of range, then slot 1
        send_beats(1, 0, 0, 15);
        for (int i = gram_queue.size() - 16; i < gram_queue.size(); i++)
            gram_queue[i].grp = 6'd46;
        send_matrices(1, 0, 15);
        wait_results(30000, "after the missing matrix");
        for (int group = 0; group < 16; group++)
            send_re(re_line(1, group, 0));
        wait_results(30000, "slot 1");
        wait_cycles(20);
        check_counters(5 + 2 + 16, 15 + 16, 3, 32'hB);

        // Errors are cleared bit by bit
        ring_write(0, REG_ERRORS, 32'h1);
        ring_check(0, REG_ERRORS, 32'hA);
        ring_write(0, REG_ERRORS, 32'h8);
        ring_check(0, REG_ERRORS, 32'h2);
        ring_write(0, REG_ERRORS, 32'h2);
        ring_check(0, REG_ERRORS, 32'h0);
        for (int i = 0; i < 8; i++)
            ring_check(i + 1, REG_PART_ERRORS, 32'h0);

        // Slot-0 REs after slot 1. Slot 1's marker has cleared slot 0's mask
        // and the Gram stream is a count ahead, so the top drops each one at
        // its head as missing, as soon as it arrives.
        for (int group = 0; group < 8; group++)
            send_re_dropped(re_line(0, group, 4));
        wait_inputs_drained(2000, "slot 0 REs after slot 1");
        wait_cycles(200);
        ring_check(0, REG_DROPS, 32'(3 + 8));

        // Slot 2 into bank 0, which slot 1's marker freed. Its beats go in
        // only after the slot-0 marker has reached the instances, because
        // that marker would otherwise free bank 0 under slot 2.
        send_matrices(2, 0, 7);
        wait_inputs_drained(2000, "slot 2 matrices in bank 0");
        wait_cycles(20);
        check_counters(5 + 2 + 16, 15 + 16 + 8, 3 + 8, 32'h2);

        // Slot 2 REs move the RE stream to count 2
        ring_write(0, REG_ERRORS, 32'h2);
        for (int group = 0; group < 8; group++)
            send_re(re_line(2, group, 0));
        wait_results(30000, "slot 2 REs");
        wait_cycles(20);
        check_counters(5 + 2 + 16 + 8, 15 + 16 + 8, 3 + 8, 32'h0);
        ring_check(5, REG_PART_ERRORS, 32'h0);

        // A matrix abandoned in the current count. Group 12 stops after beat
        // 7 and group 20 follows in full, both of instance 4. The RE stream
        // has not left count 2, so the top and instance 4 both flag the
        // abandoned matrix and accept group 20.
        send_beats(2, 12, 0, 7);
        send_matrix(2, 20);
        send_re(re_line(2, 20, 0));
        send_re(re_line(2, 20, 1));
        wait_results(30000, "after the abandoned matrix");
        wait_cycles(20);
        check_counters(5 + 2 + 16 + 8 + 2, 15 + 16 + 8 + 1, 3 + 8, 32'h4);
        ring_check(5, REG_MXCOUNT, 32'(2 + 2 + 1 + 1));
        for (int i = 0; i < 8; i++)
            ring_check(i + 1, REG_PART_ERRORS, (i == 4) ? 32'h4 : 32'h0);
    endtask

    task automatic run_ring_reset();
        longint results_mark;
        longint accepted;
        bit returned;
        logic [15:0] back_header;
        logic [31:0] back_data;
        configure_all();
        ring_write(0, REG_SCRATCH, 32'h600D_F00D);
        send_matrices(0, 0, 15);
        for (int group = 0; group < 16; group++)
            send_re(re_line(0, group, 0));
        wait_results(30000, "corrections before the ring reset");
        for (int k = 1; k < 5; k++)
            for (int group = 0; group < 16; group++)
                send_re(re_line(0, group, k));
        gram_gap_fixed = 40;
        send_matrices(1, 0, 15);
        gram_gap_fixed = 0;

        // Ring reset in mid-traffic; a frame sent meanwhile is lost
        results_mark = results;
        while (results < results_mark + 10) @(posedge clk);
        ring_reset_assert();
        repeat (3) @(posedge ring_clk);
        wait_cycles(6);
        inputs_closed = 1'b1;
        ring_frame(ring_header(0, 1'b1, ST_REQUEST, REG_SCRATCH), 32'h1234_5678, returned,
                   back_header, back_data);
        if (returned)
            fail("a ring frame came back during the ring reset");
        wait_cycles(3000);
        accepted = re_transfers;
        if (gram_queue.size() == 0 && !gram_valid)
            fail("every Gram beat was taken although the inputs had closed");

        // First ring cycle after the pin rises
        ring_reset_release();
        ring_frame(ring_header(0, 1'b0, ST_REQUEST, REG_SCRATCH), 32'hFFFF_FFFF, returned,
                   back_header, back_data);
        if (returned && (back_header !== ring_header(0, 1'b0, ST_DONE, REG_SCRATCH) || back_data !== 32'h0))
            fail($sformatf("first frame after the ring reset returned %h %h", back_header, back_data));
        if (!returned)
            $display("first frame after the ring reset was lost, sending again");
        ring_check(0, REG_SCRATCH, 32'h0);
        ring_check(0, REG_CONTROL, 32'h0);
        for (int hop = 1; hop <= 8; hop++) begin
            ring_check(hop, REG_CONTROL, 32'h0);
            ring_check(hop, REG_LAMBDA, 32'h0);
        end
        ring_check(0, REG_MXCOUNT, 32'd16);

        // Reopen the partitions first; the REs held in the top drain
        for (int hop = 1; hop <= 8; hop++)
            configure_node(hop);
        wait_results_only(30000, "accepted REs after the ring reset");
        if (re_transfers != accepted)
            fail("REs taken at the top before its enable was set again");
        ring_check(0, REG_RECOUNT, 32'(re_transfers));
        @(posedge ring_clk);
        inputs_closed = 1'b0;
        ring_write(0, REG_CONTROL, 32'h1);
        wait_results(30000, "after the ring reset");
        for (int group = 0; group < 16; group++)
            send_re(re_line(1, group, 1));
        wait_results(30000, "slot 1 after the ring reset");
        wait_cycles(20);
        check_counters(16 * 6, 32, 0, 32'h0);
    endtask

    task automatic run_backpressure();
        int slots [5] = '{0, 1, 2, 3, 0};
        int groups [$];
        int picked_round [$];
        int picked_group [$];
        int total_res = 0;
        int total_matrices = 0;
        gram_gap_max = 6;
        re_gap_max = 6;
        det_stall_percent = 30;
        configure_all();
        for (int i = 0; i < 5; i++) begin
            groups.delete();
            for (int group = 0; group < 46; group++) groups.push_back(group);
            groups.shuffle();
            groups = groups[0:7];
            groups.sort();
            foreach (groups[j]) begin
                picked_round.push_back(i);
                picked_group.push_back(groups[j]);
                send_matrix(slots[i], groups[j]);
                total_matrices++;
            end
        end
        foreach (picked_group[j])
            for (int k = 0; k < 2; k++) begin
                send_re(re_line(slots[picked_round[j]], picked_group[j], k + ((picked_round[j] == 4) ? 2 : 0)));
                total_res++;
            end
        wait_results(150000, "backpressure");
        det_stall_percent = 0;
        wait_cycles(20);
        check_counters(total_res, total_matrices, 0, 32'h0);
    endtask

    task automatic run_ring();
        logic [31:0] value;
        bit returned;
        logic [15:0] back_header;
        logic [31:0] back_data;

        // Every node answers at its own hop
        for (int hop = 0; hop <= 8; hop++)
            ring_write(hop, REG_SCRATCH, 32'h5C00_0000 | (hop * 32'h0101_0101));
        for (int hop = 0; hop <= 8; hop++) begin
            ring_check(hop, REG_SCRATCH, 32'h5C00_0000 | (hop * 32'h0101_0101));
            ring_access(hop, 1'b0, (hop == 0) ? 8'h02 : 8'h07, 32'h0, ST_NOREG, 32'h0, 32'h0, value);
        end
        ring_write(0, REG_DROPS, 32'h5);
        ring_write(4, REG_MXCOUNT, 32'h1);
        ring_access(0, 1'b1, 8'h80, 32'hC0DE_0080, ST_NOREG, 32'hC0DE_0080, '1, value);
        ring_access(8, 1'b0, 8'hFF, 32'h0, ST_NOREG, 32'h0, 32'h0, value);
        ring_write(3, REG_LAMBDA, 32'hFF12_3456);
        ring_check(3, REG_LAMBDA, 32'h0012_3456);

        // A frame for hop 9 passes every node unexecuted
        ring_frame(ring_header(9, 1'b1, ST_REQUEST, REG_SCRATCH), 32'h0BAD_0BAD, returned, back_header, back_data);
        if (!returned || back_header !== ring_header(0, 1'b1, ST_REQUEST, REG_SCRATCH) || back_data !== 32'h0BAD_0BAD)
            fail($sformatf("hop 9 frame returned %0d %h %h", returned, back_header, back_data));
        ring_frame(ring_header(3, 1'b1, ST_DONE, REG_SCRATCH), 32'h0BAD_0BAD, returned, back_header, back_data);
        if (!returned || back_header !== ring_header(3, 1'b1, ST_DONE, REG_SCRATCH) || back_data !== 32'h0BAD_0BAD)
            fail($sformatf("done frame returned %0d %h %h", returned, back_header, back_data));
        ring_check(3, REG_SCRATCH, 32'h5F03_0303);

        // Traffic, then the counters of every node
        configure_all();
        send_matrices(0, 0, 15);
        for (int group = 0; group < 16; group++)
            send_re(re_line(0, group, 0));
        send_re_from({2'd0, 4'd0, 12'd3300, re_mem[5][255:0]}, '0, 1'b0);
        send_re(re_line(0, 9, 1));
        wait_results(30000, "ring traffic");
        wait_cycles(20);
        check_counters(17, 16, 1, 32'h1);
        ring_check(1, REG_RECOUNT, 32'd2);
        ring_check(2, REG_RECOUNT, 32'd3);
        ring_check(8, REG_RECOUNT, 32'd2);
        ring_check(8, REG_MXCOUNT, 32'd2);
        ring_write(0, REG_ERRORS, 32'h0);
        ring_check(0, REG_ERRORS, 32'h1);
        ring_write(0, REG_ERRORS, 32'h1);
        ring_check(0, REG_ERRORS, 32'h0);

        // Core registers of every node during a core reset
        @(posedge clk);
        rst_n_request = 1'b0;
        wait_cycles(8);
        ring_check(0, REG_RECOUNT, 32'h0, '1, ST_UNAVAIL);
        ring_check(1, REG_RECOUNT, 32'h0, '1, ST_UNAVAIL);
        ring_check(8, REG_MXCOUNT, 32'h0, '1, ST_UNAVAIL);
        ring_write(0, REG_ERRORS, 32'hF, ST_UNAVAIL);
        ring_check(0, REG_DROPS, 32'h0, '1, ST_UNAVAIL);
        ring_check(5, REG_SCRATCH, 32'h5D05_0505);
        @(posedge clk);
        rst_n_request = 1'b1;
        wait_cycles(10);
        check_counters(0, 0, 0, 32'h0);
        ring_check(2, REG_RECOUNT, 32'h0);
        ring_check(2, REG_CONTROL, 32'h1);
        ring_check(7, REG_LAMBDA, {8'h00, lambda_value});
    endtask

    task automatic run_enable();
        longint count;
        longint done_results;

        // Disabled out of reset, and with only the partitions enabled
        inputs_closed = 1'b1;
        send_matrix(0, 0);
        send_re(re_line(0, 0, 0));
        wait_cycles(200);
        for (int hop = 1; hop <= 8; hop++)
            configure_node(hop);
        wait_cycles(50);
        if (gram_transfers != 0 || re_transfers != 0)
            fail("transfers taken before the top's enable was set");
        inputs_closed = 1'b0;
        ring_write(0, REG_CONTROL, 32'h1);

        // Close the top's inputs inside a matrix and the RE stream
        send_matrices(0, 1, 15);
        re_gap_fixed = 60;
        for (int k = 1; k < 4; k++)
            for (int group = 0; group < 8; group++)
                send_re(re_line(0, group, k));
        re_gap_fixed = 0;
        wait_gram_transfers(16 * 9 + 7, 5000, "matrices before the disable");
        @(posedge clk);
        gram_hold = 1'b1;
        ring_write(0, REG_CONTROL, 32'h0);
        wait_cycles(6);
        inputs_closed = 1'b1;
        gram_hold = 1'b0;
        count = gram_transfers;
        if ((count % 16) == 0)
            fail("the disable did not fall inside a matrix");
        wait_results_only(40000, "accepted REs while disabled");
        done_results = results;
        wait_cycles(300);
        if (gram_transfers != count)
            fail("Gram beats taken while the enable was low");
        if (re_queue.size() == 0 && !re_valid)
            fail("every RE was taken although the enable was low");
        ring_check(0, REG_RECOUNT, 32'(done_results));

        // Reopen: the cut matrix completes and the rest is exact
        inputs_closed = 1'b0;
        ring_write(0, REG_CONTROL, 32'h1);
        for (int group = 8; group < 16; group++)
            send_re(re_line(0, group, 0));
        wait_results(60000, "after the enable");
        wait_cycles(20);
        check_counters(33, 16, 0, 32'h0);
    endtask

    task automatic run_bursts();
        longint results_before;
        configure_all();

        // Instance 1 is sent 144 REs in a row and takes one every 3 L
        // cycles, so its RE buffer stays full while the write pointer goes
        // round a second time.
        send_matrix(0, 1);
        send_matrix(0, 9);
        for (int k = 0; k < 72; k++)
            send_re(re_line(0, 1, k));
        for (int k = 0; k < 72; k++)
            send_re(re_line(0, 9, k));
        wait_results(40000, "burst for instance 1");

        // Instance 6 reads bank 0 for group 6 while the matrices of groups
        // 14 (slot 0) and 22 (slot 1) reach it back to back. The last beat
        // of group 14 can then wait for the bank port with a beat of the
        // other slot count right behind it.
        send_matrix(0, 6);
        for (int k = 0; k < 24; k++)
            send_re(re_line(0, 6, k));
        results_before = results;
        for (int waited = 0; results < results_before + 4; waited++) begin
            @(posedge clk);
            if (waited > 20000) begin
                fail("no results of group 6 before its neighbours' matrices");
                finish_bench();
            end
        end
        send_matrix(0, 14);
        send_matrix(1, 22);
        for (int k = 0; k < 4; k++)
            send_re(re_line(0, 14, k));
        wait_results(30000, "group 14 behind a slot-1 matrix");
        send_re(re_line(1, 22, 0));
        send_re(re_line(1, 22, 1));
        wait_results(30000, "slot 1 of group 22");

        wait_cycles(20);
        check_counters(174, 5, 0, 32'h0);
        ring_check(2, REG_RECOUNT, 32'd144);
        ring_check(2, REG_MXCOUNT, 32'd2);
        ring_check(7, REG_RECOUNT, 32'd30);
        ring_check(7, REG_MXCOUNT, 32'd3);
        ring_check(7, REG_PART_ERRORS, 32'h0);
    endtask

    task automatic run_marker_keep();
        configure_all();

        // Both banks are free after reset, so slot 1 fills bank 1 ahead of
        // any RE. Marker 0 must then keep it.
        send_matrices(0, 0, 45);
        send_matrices(1, 0, 45);
        wait_inputs_drained(10000, "slots 0 and 1 into both banks");
        wait_cycles(20);
        for (int i = 0; i < 8; i++)
            ring_check(i + 1, REG_MXCOUNT, 32'(2 * instance_groups(i)));
        wait_corrected();
        for (int slot = 0; slot < 2; slot++)
            for (int group = 0; group < 46; group++)
                for (int k = 0; k < 2; k++)
                    send_re(re_line(slot, group, k));
        wait_results(20000, "slots 0 and 1 on banks filled ahead");

        // Instance 3 has no matrix and no RE in slot 2, so it enters slot 3
        // with both banks free. Slot 0's matrices for two of its groups then
        // fill bank 0 ahead of marker 3, which must keep them.
        for (int group = 0; group < 46; group++)
            if (group % 8 != 3)
                send_matrix(2, group);
        for (int group = 0; group < 46; group++)
            if (group % 8 != 3)
                for (int k = 0; k < 2; k++)
                    send_re(re_line(2, group, k));
        wait_results(40000, "slot 2 without instance 3");
        send_matrices(3, 0, 45);
        send_matrix(0, 3);
        send_matrix(0, 11);
        wait_inputs_drained(10000, "slot 3 and slot 0 ahead of slot 3's REs");
        wait_cycles(20);
        ring_check(4, REG_MXCOUNT, 32'd20);
        for (int group = 0; group < 46; group++)
            for (int k = 0; k < 2; k++)
                send_re(re_line(3, group, k));
        for (int k = 2; k < 4; k++) begin
            send_re(re_line(0, 3, k));
            send_re(re_line(0, 11, k));
        end
        wait_results(40000, "slots 3 and 0 on banks filled ahead");
        wait_cycles(20);
        check_counters(184 + 80 + 92 + 4, 92 + 40 + 46 + 2, 0, 32'h0);
        ring_check(4, REG_RECOUNT, 32'd40);
        for (int i = 0; i < 8; i++)
            ring_check(i + 1, REG_PART_ERRORS, 32'h0);
    endtask

    task automatic run_stale_mask();
        configure_all();
        for (int slot = 0; slot < 4; slot++) begin
            send_matrices(slot, 0, 45);
            for (int group = 0; group < 46; group++)
                send_re(re_line(slot, group, 0));
            wait_results(40000, $sformatf("slot count %0d", slot));
        end
        wait_cycles(20);
        check_counters(184, 184, 0, 32'h0);

        // Slot count 0 again. The mask bit of group 44 is four slots old, so
        // its RE waits at the ingress head while the Gram stream is at count
        // 3 or 0, and is dropped once count 1 arrives.
        send_re_dropped(re_line(0, 44, 1));
        wait_cycles(300);
        check_counters(184, 184, 0, 32'h0);
        for (int group = 0; group < 46; group++)
            if (group != 44)
                send_matrix(0, group);
        wait_inputs_drained(6000, "slot count 0 without group 44");
        wait_cycles(300);
        check_counters(184, 184 + 45, 0, 32'h0);

        // Count 1 waits for marker 0 at every instance, so the REs go in
        // while its beats are still queued
        send_matrices(1, 0, 45);
        for (int group = 0; group < 46; group++)
            if (group != 44)
                send_re(re_line(0, group, 1));
        wait_results(40000, "slot count 0 behind the dropped RE");
        wait_inputs_drained(10000, "slot count 1");
        wait_cycles(20);
        check_counters(184 + 45, 184 + 45 + 46, 1, 32'h2);
        ring_check(5, REG_RECOUNT, 32'd29);
        ring_check(5, REG_PART_ERRORS, 32'h0);
    endtask

    task automatic run_late_matrix();
        int     first;
        longint gram_before;
        longint started;
        configure_all();
        send_matrices(0, 0, 45);
        for (int group = 0; group < 46; group++)
            send_re(re_line(0, group, 0));
        wait_results(40000, "slot 0");

        // Slot 1 slowly, with REs of slots 1 and 2 for group 0. Marker 2
        // leaves the top once group 0's matrix has let the slot-1 RE go, so
        // every later slot-1 beat arrives after slot 1 has ended. Group 1
        // starts 300 cycles late so that no matrix is cut by the marker.
        gram_before = gram_transfers;
        first = gram_queue.size();
        gram_gap_fixed = 12;
        send_matrices(1, 0, 45);
        gram_gap_fixed = 0;
        gram_queue[first + 16].gap = 300;
        send_re(re_line(1, 0, 0));
        send_re(re_line(2, 0, 0));
        wait_gram_transfers(gram_before + 736, 20000, "slot 1 sent slowly");

        // Only group 0's matrix of slot 1 is valid, so the slot-1 RE is
        // answered and every other slot-1 matrix is dropped without a flag
        send_matrices(2, 0, 45);
        for (int group = 0; group < 46; group++)
            send_re(re_line(2, group, 1));
        wait_results(40000, "slots 1 and 2");
        wait_corrected();
        wait_cycles(20);
        check_counters(48 + 46, 46 + 1 + 46, 0, 32'h0);

        // No late slot-1 matrix may hold bank 1, so slot 3 goes in with no
        // RE of its own. While a correction reads its bank, a write gets at
        // least 10 of every 28 cycles (16 row and 2 side-word reads per
        // product slot), which allows 3 cycles a beat.
        gram_before = gram_transfers;
        started = cycle;
        send_matrices(3, 0, 45);
        for (int waited = 0; gram_transfers < gram_before + 736; waited++) begin
            @(posedge clk);
            if (waited > 3 * 736 + PATH_MARGIN) begin
                fail($sformatf("slot 3's Gram stream not in after %0d cycles: %0d of 736 beats taken, the last at cycle %0d (slot %0d group %0d beat %0d)",
                               waited, gram_transfers - gram_before, gram_last_cycle,
                               gram_log[gram_log.size() - 1].slot, gram_log[gram_log.size() - 1].grp,
                               gram_log[gram_log.size() - 1].beat));
                break;
            end
        end
        if (gram_transfers == gram_before + 736)
            $display("slot 3's matrices took %0d cycles", gram_last_cycle - started);
        for (int group = 0; group < 46; group++)
            send_re(re_line(3, group, 0));
        wait_results(40000, "slot 3");
        wait_cycles(20);
        check_counters(48 + 46 + 46, 46 + 1 + 46 + 46, 0, 32'h0);
        for (int i = 0; i < 8; i++) begin
            ring_check(i + 1, REG_MXCOUNT, 32'(3 * instance_groups(i) + ((i == 0) ? 1 : 0)));
            ring_check(i + 1, REG_PART_ERRORS, 32'h0);
        end
    endtask

    // A matrix two counts ahead of the top's RE count goes to an instance
    // that has not yet taken the top's last marker. Instance 4 corrects group
    // 36 (count 2) while 67 of its REs fill its RE buffer, head and input
    // slice, so marker 3, sent by the top ahead of the count-3 RE of group 14,
    // waits in the ingress until instance 4's first RE has left. Instance 6
    // takes it at once. The count-0 matrix of group 14 then waits at instance
    // 6 for bank 0 until group 14's count-2 correction is over, and the
    // count-1 matrix of group 36 behind it reaches instance 4 about when
    // instance 4 takes marker 3. That matrix is one of slot count 1 after
    // marker 3, not a late one of the slot before count 2, and its RE must
    // be answered. The vectors hold two REs a group for counts 1 to 3, so
    // group 36 sends its matrix and 67 REs of count 0 under count 2.
    task automatic run_waiting_marker();
        longint      started;
        longint      first_beat;
        longint      results_before;
        longint      gram_before;
        longint      re_before;
        logic [31:0] value;
        started = cycle;
        configure_all();
        results_before = results;
        gram_before = gram_transfers;
        re_before = re_transfers;
        send_matrix_as(0, 36, 2);
        send_matrix(2, 14);
        send_matrix(3, 14);
        for (int k = 0; k < 67; k++)
            send_re_as(re_line(0, 36, k), 2);
        send_re(re_line(3, 14, 0));
        wait_gram_transfers(gram_before + 1, 200, "first matrix of group 36");
        first_beat = gram_last_cycle;

        // The top has passed all 68 REs, and so sent marker 3, once its
        // re_count reads 68. Group 36 is still being corrected then.
        wait_re_transfers(re_before + 68, 1000, "REs of groups 36 and 14");
        $display("68 REs taken at the pins by cycle %0d, %0d cycles after the first matrix",
                 re_last_cycle, re_last_cycle - first_beat);
        wait_cycles(50);
        ring_read(0, REG_RECOUNT, value);
        $display("top re_count reads %0d at cycle %0d", value, cycle);
        if (value != 32'd68) begin
            fail($sformatf("case setup: the top's re_count reads %0d, not 68, %0d cycles after the first matrix",
                           value, cycle - first_beat));
            finish_bench();
        end
        if (results != results_before)
            fail("case setup: a result came back before the count-0 and count-1 matrices were sent");

        send_matrix(0, 14);
        send_matrix(1, 36);
        send_re(re_line(0, 14, 0));
        send_re(re_line(1, 36, 0));
        wait_results_named(20000, "count-1 matrix of group 36 behind marker 3 at instance 4");

        // Bank 1 of instance 4 still holds it once all is quiet, and this RE
        // is timed against the ready bound
        send_re(re_line(1, 36, 1));
        wait_results_named(2000, "second count-1 RE of group 36");
        wait_cycles(20);
        check_counters(71, 5, 0, 32'h0);
        ring_check(5, REG_RECOUNT, 32'd69);
        ring_check(5, REG_MXCOUNT, 32'd2);
        ring_check(7, REG_RECOUNT, 32'd2);
        ring_check(7, REG_MXCOUNT, 32'd3);
        for (int i = 0; i < 8; i++)
            ring_check(i + 1, REG_PART_ERRORS, 32'h0);
        case_took(started);
    endtask

    // A late drop at the top cuts a matrix whose first beats have gone on.
    // Instance 2 holds 30 REs of group 2 (count 0) while group 2 is
    // corrected, so marker 1, which the top sends ahead of the count-1 RE of
    // group 12, waits in its RE buffer. Group 10's matrix (count 0, instance
    // 2 too) comes with 12 idle cycles before each beat, and its beat 2 only
    // once the count-1 RE is 12 cycles past the pins, so marker 1 leaves the
    // top between its beats 1 and 2. The top drops beats 2 to 15 as late,
    // and beat 0 of group 26 (count 1) then ends the two beats at instance 2,
    // whose count the RE stream has left there. No level may flag it.
    task automatic run_late_cut();
        longint started;
        longint first_beat;
        longint gram_before;
        longint re_before;
        int     first_log;
        started = cycle;
        configure_all();
        first_log = gram_log.size();
        gram_before = gram_transfers;
        re_before = re_transfers;
        send_matrix(0, 2);
        gram_gap_fixed = 12;
        send_beats(0, 10, 0, 1);
        gram_gap_fixed = 0;
        for (int k = 0; k < 30; k++)
            send_re(re_line(0, 2, k));
        wait_gram_transfers(gram_before + 18, 500, "group 2 and beats 0 and 1 of group 10");
        wait_re_transfers(re_before + 30, 500, "REs of group 2");
        first_beat = gram_log[first_log].at;
        send_re(re_line(1, 12, 0));
        wait_re_transfers(re_before + 31, 500, "count-1 RE of group 12");
        $display("group 10's beats 0 and 1 taken at cycles %0d and %0d, the count-1 RE at cycle %0d, after the first beat",
                 gram_log[first_log + 16].at - first_beat, gram_log[first_log + 17].at - first_beat,
                 re_last_cycle - first_beat);
        wait_cycles(12);
        gram_gap_fixed = 12;
        send_beats(0, 10, 2, 15);
        gram_gap_fixed = 0;
        send_matrix(1, 26);
        send_matrix(1, 12);
        wait_gram_transfers(gram_before + 19, 500, "beat 2 of group 10");
        $display("group 10's beat 2 taken at cycle %0d", gram_last_cycle - first_beat);
        wait_results_named(15000, "group 10's matrix cut by marker 1");
        wait_cycles(20);
        check_counters(31, 3, 0, 32'h0);
        ring_check(3, REG_RECOUNT, 32'd30);
        ring_check(3, REG_MXCOUNT, 32'd2);
        ring_check(5, REG_RECOUNT, 32'd1);
        ring_check(5, REG_MXCOUNT, 32'd1);
        for (int i = 0; i < 8; i++)
            ring_check(i + 1, REG_PART_ERRORS, 32'h0);
        case_took(started);
    endtask

    // As late_cut, but instance 2 has not yet taken marker 1 when the cut
    // matrix's next beat reaches the top. 67 REs of group 2 (count 0) fill
    // its RE buffer, head and input slice while group 2 is corrected, so
    // marker 1 waits in the ingress stages behind them. The top drops beats
    // 2 to 15 of group 10 as late, and must then hold beat 0 of group 26
    // (count 1), and the Gram stream behind it, until instance 2 has the
    // marker. The instance then ends the two beats without a flag.
    task automatic run_cut_waiting();
        longint started;
        longint first_beat;
        longint cut_beat;
        longint first_result;
        longint gram_before;
        longint re_before;
        longint results_before;
        int     first_log;
        int     first_key;
        started = cycle;
        configure_all();
        first_log = gram_log.size();
        gram_before = gram_transfers;
        re_before = re_transfers;
        results_before = results;
        first_key = tag_key(2'd0, 4'd0, 12'(72 * 2));
        result_at.delete(first_key);
        send_matrix(0, 2);
        gram_gap_fixed = 12;
        send_beats(0, 10, 0, 1);
        gram_gap_fixed = 0;
        for (int k = 0; k < 67; k++)
            send_re(re_line(0, 2, k));
        wait_gram_transfers(gram_before + 18, 500, "group 2 and beats 0 and 1 of group 10");
        wait_re_transfers(re_before + 67, 500, "REs of group 2");
        first_beat = gram_log[first_log].at;

        // Marker 1 goes out ahead of the count-1 RE of group 12
        send_re(re_line(1, 12, 0));
        wait_re_transfers(re_before + 68, 500, "count-1 RE of group 12");
        $display("group 10's beats 0 and 1 taken at cycles %0d and %0d, the count-1 RE at cycle %0d, after the first beat",
                 gram_log[first_log + 16].at - first_beat, gram_log[first_log + 17].at - first_beat,
                 re_last_cycle - first_beat);
        wait_cycles(12);
        gram_gap_fixed = 12;
        send_beats(0, 10, 2, 15);
        gram_gap_fixed = 0;
        send_matrix(1, 26);
        send_matrix(1, 12);
        send_re(re_line(1, 26, 0));

        // Beat 0 of group 26 at the pins, with instance 2 still full
        wait_gram_transfers(gram_before + 33, 1000, "beat 0 of group 26");
        cut_beat = gram_last_cycle;
        $display("group 26's beat 0 taken at cycle %0d after the first beat, %0d results back",
                 cut_beat - first_beat, results - results_before);
        if (results != results_before)
            fail("case setup: a result of group 2 came back before beat 0 of group 26 reached the top");

        wait_results_named(20000, "group 10's matrix cut while marker 1 waits for instance 2");
        wait_cycles(20);

        // Instance 2 frees a place for the marker only once its first RE has
        // gone to the engine, which is at most a latency before its result.
        // That result must come more than a latency after beat 0 of group
        // 26, or the marker may already have been taken.
        if (!result_at.exists(first_key)) begin
            fail("no result for the first RE of group 2");
        end else begin
            first_result = result_at[first_key];
            $display("first result of group 2 at cycle %0d, %0d cycles after group 26's beat 0",
                     first_result - first_beat, first_result - cut_beat);
            if (first_result - cut_beat <= LATENCY_LIMIT)
                fail($sformatf("case setup: the first result of group 2 came %0d cycles after beat 0 of group 26, so instance 2 may have taken marker 1 before it",
                               first_result - cut_beat));

            // The rest of group 26, and group 12 behind it, wait for the marker
            if (gram_transfers >= gram_before + 64) begin
                $display("group 26's beat 15 taken at cycle %0d, group 12's at cycle %0d, after the first beat",
                         gram_log[first_log + 47].at - first_beat, gram_log[first_log + 63].at - first_beat);
                if (gram_log[first_log + 47].at < first_result - LATENCY_LIMIT)
                    fail($sformatf("group 26's beat 15 taken at the pins %0d cycles before instance 2 could take marker 1",
                                   first_result - LATENCY_LIMIT - gram_log[first_log + 47].at));
            end else begin
                fail($sformatf("only %0d of 64 Gram beats taken at the pins", gram_transfers - gram_before));
            end
        end

        // Bank 1 of instance 2 still holds group 26, and this RE is timed
        send_re(re_line(1, 26, 1));
        wait_results_named(2000, "second count-1 RE of group 26");
        wait_cycles(20);
        check_counters(70, 3, 0, 32'h0);
        ring_check(3, REG_RECOUNT, 32'd69);
        ring_check(3, REG_MXCOUNT, 32'd2);
        ring_check(5, REG_RECOUNT, 32'd1);
        ring_check(5, REG_MXCOUNT, 32'd1);
        for (int i = 0; i < 8; i++)
            ring_check(i + 1, REG_PART_ERRORS, 32'h0);
        case_took(started);
    endtask

    // A matrix two counts ahead of the RE stream at an instance's pins
    // reaches that instance while its current count lags its pins. Instance
    // 0 corrects group 24 (count 3) while 24 of its REs wait in its RE
    // buffer. The top then sends markers 0 and 1 ahead of the REs of group 1
    // (count 0) and group 11 (count 1), and instance 0 takes both at its
    // pins, where they wait behind the REs of group 24, so its current count
    // stays 3. The matrices of group 26 (count 2) and group 16 (count 3)
    // follow. With the RE stream at count 1 at the pins, count 3 is the slot
    // after count 2, not the one whose REs instance 0 still holds, so
    // instance 0 must keep the matrix of group 16 until marker 0 has freed
    // bank 1, and the RE of group 16 sent after the RE of group 26 must be
    // answered. The vectors hold two REs a group for counts 1 to 3, so group
    // 24 sends its matrix and 24 REs of count 0 under count 3.
    task automatic run_lagging_pins();
        longint      started;
        longint      first_beat;
        longint      ahead_beat;
        longint      last_result;
        longint      results_before;
        longint      gram_before;
        longint      re_before;
        logic [31:0] value;
        int          first_log;
        int          last_key;
        started = cycle;
        configure_all();
        first_log = gram_log.size();
        results_before = results;
        gram_before = gram_transfers;
        re_before = re_transfers;
        last_key = tag_key(2'd3, 4'd0, 12'(72 * 24 + 23));
        result_at.delete(last_key);
        send_matrix_as(0, 24, 3);
        send_matrix(0, 1);
        send_matrix(1, 11);
        for (int k = 0; k < 24; k++)
            send_re_as(re_line(0, 24, k), 3);
        send_re(re_line(0, 1, 0));
        send_re(re_line(1, 11, 0));
        wait_gram_transfers(gram_before + 1, 200, "first beat of group 24");
        first_beat = gram_log[first_log].at;

        // The top has passed the REs of groups 1 and 11, and so sent markers
        // 0 and 1 ahead of them, once its re_count reads 26. Instance 0 holds
        // only 24 REs, so it takes both markers at once.
        wait_re_transfers(re_before + 26, 1000, "REs of groups 24, 1 and 11");
        $display("26 REs taken at the pins by cycle %0d, %0d cycles after the first beat",
                 re_last_cycle, re_last_cycle - first_beat);
        wait_cycles(50);
        ring_read(0, REG_RECOUNT, value);
        $display("top re_count reads %0d at cycle %0d", value, cycle);
        if (value != 32'd26) begin
            fail($sformatf("case setup: the top's re_count reads %0d, not 26, %0d cycles after the first beat",
                           value, cycle - first_beat));
            finish_bench();
        end
        if (results != results_before)
            fail("case setup: a result came back before the count-2 and count-3 matrices were sent");

        // Count 3 is two counts ahead of the RE stream at the pins
        send_matrix(2, 26);
        send_matrix(3, 16);
        wait_gram_transfers(gram_before + 65, 1000, "beat 0 of group 16");
        ahead_beat = gram_log[first_log + 64].at;
        $display("group 16's beat 0 taken at cycle %0d after the first beat, %0d results back",
                 ahead_beat - first_beat, results - results_before);
        if (results != results_before)
            fail("case setup: a result of group 24 came back before beat 0 of group 16 reached the top");

        // The REs of counts 2 and 3 once the beat is at instance 0
        wait_cycles(PATH_MARGIN);
        send_re(re_line(2, 26, 0));
        send_re(re_line(3, 16, 0));
        wait_results_named(10000, "count-3 matrix of group 16 two counts ahead of the pins of instance 0");
        wait_cycles(20);

        // Instance 0 releases marker 0 only once the last RE of group 24 has
        // left its RE buffer, which is at most a latency before its result.
        // That result must come more than a latency and a path margin after
        // group 16's beat 0 was taken at the top, or instance 0 may have
        // released the marker before the beat reached it.
        if (!result_at.exists(last_key)) begin
            fail("no result for the last RE of group 24");
        end else begin
            last_result = result_at[last_key];
            $display("last result of group 24 at cycle %0d, %0d cycles after group 16's beat 0",
                     last_result - first_beat, last_result - ahead_beat);
            if (last_result - ahead_beat <= LATENCY_LIMIT + PATH_MARGIN)
                fail($sformatf("case setup: the last result of group 24 came %0d cycles after beat 0 of group 16, so instance 0 may have released marker 0 before the beat reached it",
                               last_result - ahead_beat));
        end

        // Bank 1 of instance 0 still holds group 16, and this RE is timed
        send_re(re_line(3, 16, 1));
        wait_results_named(2000, "second count-3 RE of group 16");
        wait_cycles(20);
        check_counters(29, 5, 0, 32'h0);
        ring_check(1, REG_RECOUNT, 32'd26);
        ring_check(1, REG_MXCOUNT, 32'd2);
        ring_check(2, REG_RECOUNT, 32'd1);
        ring_check(3, REG_MXCOUNT, 32'd1);
        ring_check(4, REG_RECOUNT, 32'd1);
        for (int i = 0; i < 8; i++)
            ring_check(i + 1, REG_PART_ERRORS, 32'h0);
        case_took(started);
    endtask

    // A marker must not overtake the last beats of a matrix in the ingress
    // stages. Instance 6 answers 30 REs of group 6 (count 0), so its engine
    // reads bank 0 and the beats of group 14 (count 0, bank 0 too) go into
    // the bank only in the free cycles, while the top takes them at full
    // rate. The count-0 RE of group 14 and a count-2 RE of group 0 wait at
    // the top for that matrix. Once its beat 15 has passed, the count-0 RE
    // goes on and marker 2, which skips count 1, is next at the RE head while
    // the last beats of group 14 are still in the stages. Instance 6 would
    // read a beat that the marker passes as one of count 4 and never answer
    // its count-0 RE, so the marker must wait until instance 6 has taken
    // them all. Group 0's count-2 matrix goes ahead of group 14's so that
    // the count-2 RE finds it in place. A count-2 matrix of group 14 then
    // shows that bank 0 of instance 6 was freed by marker 2.
    task automatic run_overtaken_beat();
        longint started;
        longint first_beat;
        longint last_beat;
        longint results_before;
        longint gram_before;
        longint re_before;
        longint answered;
        int     first_log;
        int     stay_key;
        int     skip_key;
        int     on_way;
        started = cycle;
        configure_all();
        results_before = results;
        gram_before = gram_transfers;
        re_before = re_transfers;
        stay_key = int'(re_mem[re_line(0, 14, 0)][273:256]);
        skip_key = int'(re_mem[re_line(2, 0, 0)][273:256]);
        result_at.delete(skip_key);

        // Count 0 at every instance, and group 6 busy at instance 6
        send_matrix(0, 6);
        send_matrix(2, 0);
        for (int k = 0; k < 30; k++)
            send_re(re_line(0, 6, k));
        for (int waited = 0; results == results_before; waited++) begin
            @(posedge clk);
            if (waited > 4000) begin
                fail("case setup: no result of group 6 before group 14's matrix");
                finish_bench();
            end
        end

        // Both REs go in once group 14's beat 0 has passed the top, so that
        // the Gram stream is back at count 0 when they reach the RE head
        first_log = gram_log.size();
        send_matrix(0, 14);
        wait_gram_transfers(gram_before + 33, 200, "beat 0 of group 14");
        wait_cycles(4);
        send_re(re_line(0, 14, 0));
        send_re(re_line(2, 0, 0));
        wait_gram_transfers(gram_before + 48, 500, "beat 15 of group 14");
        first_beat = gram_log[first_log].at;
        last_beat = gram_log[first_log + 15].at;
        answered = results - results_before;
        wait_re_transfers(re_before + 32, 500, "count-0 RE of group 14 and count-2 RE of group 0");
        $display("group 14's beats taken at the top from cycle %0d to %0d, its count-0 RE at %0d, the count-2 RE at %0d, %0d results of group 6 back",
                 first_beat, last_beat, re_sent_cycle[stay_key], re_sent_cycle[skip_key], answered);

        // Instance 6 takes at most one beat every two cycles, and none before
        // the top, so these beats were still on their way when both REs
        // waited at the top for beat 15
        on_way = 16 - int'((last_beat - first_beat) / 2 + 1);
        if (re_sent_cycle[stay_key] >= last_beat || re_sent_cycle[skip_key] >= last_beat)
            fail("case setup: an RE reached the top after the last beat of group 14");
        if (on_way < 4)
            fail($sformatf("case setup: group 14 took %0d cycles at the top, so only %0d beats were surely on their way",
                           last_beat - first_beat, on_way));
        if (answered >= 30)
            fail("case setup: instance 6 had answered group 6 before group 14's matrix was in");

        wait_results_named(10000, "count-0 RE of group 14 with marker 2 right behind it");
        wait_cycles(20);
        if (result_at.exists(skip_key))
            $display("count-2 RE of group 0 answered %0d cycles after the top took it",
                     result_at[skip_key] - re_sent_cycle[skip_key]);

        // Group 0 still holds count 2, and group 14 moves to count 2 in bank
        // 0. Its RE follows the matrix, since a count-0 Gram stream is two
        // counts ahead of count 2 at the top.
        send_re(re_line(2, 0, 1));
        wait_results_named(2000, "second count-2 RE of group 0");
        send_matrix(2, 14);
        wait_gram_transfers(gram_before + 64, 500, "count-2 matrix of group 14");
        send_re(re_line(2, 14, 0));
        wait_results_named(6000, "count-2 matrix of group 14 in bank 0 of instance 6");
        wait_cycles(20);
        check_counters(34, 4, 0, 32'h0);
        ring_check(1, REG_RECOUNT, 32'd2);
        ring_check(1, REG_MXCOUNT, 32'd1);
        ring_check(7, REG_RECOUNT, 32'd32);
        ring_check(7, REG_MXCOUNT, 32'd3);
        for (int i = 0; i < 8; i++)
            ring_check(i + 1, REG_PART_ERRORS, 32'h0);
        case_took(started);
    endtask

    task automatic run_ring_lambda();
        longint gram_before;
        configure_all();

        // Instance 4 queues six corrections, and a ring reset falls inside
        // the first
        gram_before = gram_transfers;
        for (int group = 4; group < 46; group += 8)
            send_matrix(0, group);
        wait_gram_transfers(gram_before + 16, 2000, "first matrix of instance 4");
        wait_cycles(700);
        ring_reset_assert();
        repeat (2) @(posedge ring_clk);
        ring_reset_release();
        repeat (3) @(posedge ring_clk);
        inputs_closed = 1'b1;

        // Recovery as software does it
        for (int hop = 0; hop <= 8; hop++) begin
            ring_check(hop, REG_RECOUNT, 32'h0);
            ring_check(hop, (hop == 0) ? REG_ERRORS : REG_PART_ERRORS, 32'h0);
        end
        for (int hop = 1; hop <= 8; hop++)
            ring_write(hop, REG_LAMBDA, {8'h00, lambda_value});
        for (int hop = 1; hop <= 8; hop++)
            ring_write(hop, REG_CONTROL, 32'h1);
        @(posedge ring_clk);
        inputs_closed = 1'b0;
        ring_write(0, REG_CONTROL, 32'h1);

        for (int group = 4; group < 46; group += 8)
            send_re(re_line(0, group, 0));
        wait_results(30000, "corrections across the ring reset");
        wait_cycles(20);
        check_counters(6, 6, 0, 32'h0);
        ring_check(5, REG_RECOUNT, 32'd6);
        ring_check(5, REG_MXCOUNT, 32'd6);
        ring_check(5, REG_PART_ERRORS, 32'h0);
    endtask

    //------------------------------------------------------------------
    // Main

    bit run_go = 1'b0;
    bit run_done = 1'b0;

    // A run of several cases starts each from reset with its own watchdog.
    // Plusarg case picks one of them, which lets a case run on its own
    // although an earlier one ends the run.
    task automatic begin_case(string name, longint budget, output bit wanted);
        wanted = (case_name == "" || case_name == name);
        if (!wanted)
            return;
        if (cases_run != 0) begin
            if (expected_left() != 0)
                fail($sformatf("%0d results missing at the end of case %s", expected_left(), case_now));
            reset_domains();
        end
        cases_run++;
        case_now = name;
        watchdog_cycles = cycle + budget;
        $display("case %s from cycle %0d", name, cycle);
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        if (!(test_name inside {"workload", "latency", "partial_band", "core_reset", "drops", "ring_reset", "backpressure", "ring", "enable", "bursts",
                              "slot_rules"})) begin
            fail($sformatf("unknown test %s", test_name));
            finish_bench();
        end
        start_bench();
        run_go = 1'b1;
        while (!run_done) @(posedge clk);
        if (case_name != "" && cases_run == 0)
            fail($sformatf("run %s has no case %s", test_name, case_name));
        wait_cycles(50);
        if (expected_left() != 0)
            fail($sformatf("%0d results missing at the end", expected_left()));
        $display("ready bound: %0d results checked, %0d not timed, least margin %0d cycles",
                 ready_checked, ready_unchecked, ready_margin);
        if (matrices_loaded && ready_checked == 0)
            fail("matrices were loaded but no result was checked against the ready bound");
        finish_bench();
    end

    // One process for each run keeps the generated code in pieces
    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "workload") begin
            watchdog_cycles = 150000;
            run_workload();
            run_done = 1'b1;
        end
    end

    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "latency") begin
            watchdog_cycles = 80000;
            run_latency();
            run_done = 1'b1;
        end
    end

    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "partial_band") begin
            watchdog_cycles = 200000;
            run_partial_band();
            run_done = 1'b1;
        end
    end

    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "core_reset") begin
            watchdog_cycles = 250000;
            run_core_reset();
            run_done = 1'b1;
        end
    end

    initial begin
        bit wanted;
        while (!run_go) @(posedge clk);
        if (test_name == "drops") begin
            begin_case("drops", 150000, wanted);
            if (wanted)
                run_drops();
            begin_case("weak_groups", 60000, wanted);
            if (wanted)
                run_weak_groups();
            run_done = 1'b1;
        end
    end

    initial begin
        bit wanted;
        while (!run_go) @(posedge clk);
        if (test_name == "ring_reset") begin
            begin_case("ring_reset", 150000, wanted);
            if (wanted)
                run_ring_reset();
            begin_case("ring_lambda", 60000, wanted);
            if (wanted)
                run_ring_lambda();
            run_done = 1'b1;
        end
    end

    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "backpressure") begin
            watchdog_cycles = 250000;
            run_backpressure();
            run_done = 1'b1;
        end
    end

    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "ring") begin
            watchdog_cycles = 150000;
            run_ring();
            run_done = 1'b1;
        end
    end

    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "enable") begin
            watchdog_cycles = 150000;
            run_enable();
            run_done = 1'b1;
        end
    end

    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "bursts") begin
            watchdog_cycles = 150000;
            run_bursts();
            run_done = 1'b1;
        end
    end

    initial begin
        bit wanted;
        while (!run_go) @(posedge clk);
        if (test_name == "slot_rules") begin
            begin_case("marker_keep", 120000, wanted);
            if (wanted)
                run_marker_keep();
            begin_case("stale_mask", 150000, wanted);
            if (wanted)
                run_stale_mask();
            begin_case("late_matrix", 150000, wanted);
            if (wanted)
                run_late_matrix();
            begin_case("waiting_marker", 60000, wanted);
            if (wanted)
                run_waiting_marker();
            begin_case("late_cut", 40000, wanted);
            if (wanted)
                run_late_cut();
            begin_case("cut_waiting", 60000, wanted);
            if (wanted)
                run_cut_waiting();
            begin_case("lagging_pins", 40000, wanted);
            if (wanted)
                run_lagging_pins();
            begin_case("overtaken_beat", 40000, wanted);
            if (wanted)
                run_overtaken_beat();
            run_done = 1'b1;
        end
    end

endmodule
