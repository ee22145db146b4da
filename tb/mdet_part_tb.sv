// Self-checking testbench of the partition mdet_part
`timescale 1ns / 1ps

module mdet_part_tb;

    // Bench constants
    localparam int    GRAM_LINES      = 2944;
    localparam int    RE_LINES        = 3552;
    localparam int    INSTANCES       = 1;
    localparam real   RING_PERIOD_NS  = 8.0;
    localparam int    LATENCY_LIMIT   = 180;
    localparam int    INTERVAL_LIMIT  = 96;
    localparam int    RING_TIMEOUT    = 400;
    localparam int    MAX_ERRORS      = 20;

    // Reset release to first transfer: two synchronizer flops, two enable
    // synchronizer flops, the ready flop and the transfer edge, plus two
    // cycles of margin for a registered input stage.
    localparam int    ACCEPT_BOUND    = 8;

    // Beats that the registered Gram input may take before it stalls on a
    // bank owned by another slot count
    localparam int    GRAM_SKID       = 4;

    // Ready bound: every matrix adds READY_BOUND cycles of correction, counted
    // from its last beat at the pins. A result is due one take wait and one
    // latency after the latest of its RE's transfer, the previous result and
    // the time by which the matrices are corrected, plus a margin.
    localparam int    READY_BOUND     = 2500;
    localparam int    TAKE_WAIT       = 84;
    localparam int    PATH_MARGIN     = 64;

    // Local group l of this bench carries the matrices and REs of group
    // PART_GROUPS[l] of the test vectors.
    localparam int PART_GROUPS [8] = '{3, 9, 15, 21, 27, 33, 39, 45};

    // Ring addresses
    localparam logic [7:0] REG_SCRATCH = 8'h00;
    localparam logic [7:0] REG_CONTROL = 8'h01;
    localparam logic [7:0] REG_LAMBDA  = 8'h02;
    localparam logic [7:0] REG_RECOUNT = 8'h04;
    localparam logic [7:0] REG_MXCOUNT = 8'h05;
    localparam logic [7:0] REG_ERRORS  = 8'h06;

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
    logic [2:0]   gram_grp = '0;
    logic [3:0]   gram_beat = '0;
    logic [1:0]   gram_slot = '0;

    logic         re_valid = 1'b0;
    wire          re_ready;
    logic         re_mark = 1'b0;
    logic [255:0] re_data = '0;
    logic [2:0]   re_grp = '0;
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

    mdet_part dut (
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
        .re_mark        (re_mark),
        .re_data        (re_data),
        .re_grp         (re_grp),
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

    // Ready bound state
    longint ready_by = 0;
    longint result_last = 0;
    int     order_group = -1;
    int     order_slot = 0;
    int     order_next = 0;
    longint det_offer = 0;
    int     ready_checked = 0;
    longint ready_margin = -1;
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
                ready_by = 0;
                result_last = cycle;
                order_group = -1;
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
        re_mark = entry.mark;
        re_data = entry.data;
        re_grp = entry.grp[2:0];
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
        if (!entry.expect_result)
            return;
        key = tag_key(entry.slot, entry.sym, entry.sc);
        item.key = key;
        item.unit = instance_of(entry.sc);
        item.expected = entry.expected;
        item.sent = cycle;
        expect_queue.push_back(item);
        re_sent_cycle[key] = cycle;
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

    // Mirrors the matrix order rule: beats 0 to 15 of one group and slot
    // count in a row
    function automatic void track_gram(logic [1:0] slot, int group, int beat);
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
            if (ready_by < cycle)
                ready_by = cycle;
            ready_by += READY_BOUND;
            matrices_loaded = 1'b1;
            order_group = -1;
        end
    endfunction

    function automatic void check_ready(expect_t item);
        longint start;
        longint bound;
        start = item.sent;
        if (result_last > start)
            start = result_last;
        if (ready_by > start)
            start = ready_by;
        bound = start + LATENCY_LIMIT + TAKE_WAIT + PATH_MARGIN;
        if (det_offer > bound)
            fail($sformatf("result %s offered %0d cycles after its ready bound: the matrices were corrected by cycle %0d at the latest, and its RE was sent at cycle %0d",
                           tag_text(item.key), det_offer - bound, ready_by, item.sent));
        if (ready_margin < 0 || bound - det_offer < ready_margin)
            ready_margin = bound - det_offer;
        ready_checked++;
        result_last = cycle;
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

    task automatic send_gram_line(logic [139:0] line, int local_group, int slot);
        gram_queue.push_back('{line[127:0], 6'(local_group), line[131:128], 2'(slot), next_gap(gram_gap_max, gram_gap_fixed)});
    endtask

    task automatic send_matrix(int slot, int group, int local_group);
        for (int beat = 0; beat < 16; beat++)
            send_gram_line(gram_mem[(slot * 46 + group) * 16 + beat], local_group, slot);
    endtask

    task automatic send_beats(int slot, int group, int local_group, int first, int last);
        for (int beat = first; beat <= last; beat++)
            send_gram_line(gram_mem[(slot * 46 + group) * 16 + beat], local_group, slot);
    endtask

    // A marker's group, tag and data are random unless a group is given
    task automatic send_marker(int slot, int local_group = -1);
        re_entry_t entry;
        entry.mark = 1'b1;
        entry.data = {8{$urandom}};
        entry.grp = (local_group < 0) ? 6'($urandom) : 6'(local_group);
        entry.sc = 12'($urandom);
        entry.sym = 4'($urandom);
        entry.slot = 2'(slot);
        entry.expect_result = 1'b0;
        entry.expected = '0;
        entry.gap = next_gap(re_gap_max, re_gap_fixed);
        re_queue.push_back(entry);
    endtask

    task automatic send_re_from(logic [287:0] re_line_value, logic [383:0] det_line_value, int local_group);
        re_entry_t entry;
        entry.mark = 1'b0;
        entry.data = re_line_value[255:0];
        entry.grp = 6'(local_group);
        entry.sc = re_line_value[267:256];
        entry.sym = re_line_value[271:268];
        entry.slot = re_line_value[273:272];
        entry.expect_result = 1'b1;
        entry.expected = det_line_value;
        entry.gap = next_gap(re_gap_max, re_gap_fixed);
        re_queue.push_back(entry);
    endtask

    task automatic send_re(int line, int local_group);
        send_re_from(re_mem[line], det_mem[line], local_group);
    endtask

    // Vectors of one slot count sent under another. A result depends only on
    // the matrix, the RE and lambda, so the det line holds with the count of
    // its tag changed, as long as the RE and its matrix move together.
    task automatic send_matrix_as(int line_slot, int group, int local_group, int slot);
        for (int beat = 0; beat < 16; beat++)
            send_gram_line(gram_mem[(line_slot * 46 + group) * 16 + beat], local_group, slot);
    endtask

    task automatic send_re_as(int line, int local_group, int slot);
        send_re_from({re_mem[line][287:274], 2'(slot), re_mem[line][271:0]},
                     {det_mem[line][383:370], 2'(slot), det_mem[line][367:0]}, local_group);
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
                report_waiting();
                finish_bench();
            end
        end
    endtask

    function automatic void report_waiting();
        if (gram_valid)
            $display("  waiting Gram beat: slot %0d group %0d beat %0d", gram_slot, gram_grp, gram_beat);
        if (re_valid)
            $display("  waiting RE: marker %0d slot %0d sym %0d sc %0d", re_now.mark, re_slot, re_sym, re_sc);
        if (marker_slot_log.size() != 0)
            $display("  last marker: slot %0d at cycle %0d", marker_slot_log[marker_slot_log.size() - 1],
                     marker_log[marker_log.size() - 1]);
        $display("  %0d results outstanding, %0d results so far", expect_queue.size(), results);
        if (expect_queue.size() != 0)
            $display("  oldest outstanding: %s", tag_text(expect_queue[0].key));
    endfunction

    function automatic int expected_left();
        return expect_queue.size();
    endfunction

    task automatic wait_results(int timeout, string what);
        wait_inputs_drained(timeout, what);
        for (int waited = 0; expected_left() != 0; waited++) begin
            @(posedge clk);
            if (waited > timeout) begin
                fail($sformatf("%0d results missing after %0d cycles (%s)", expected_left(), timeout, what));
                report_waiting();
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
                        missing = {missing, (i == 0) ? "" : "; ", tag_text(expect_queue[i].key)};
                fail($sformatf("hang: %0d results missing, %0d Gram beats and %0d REs not taken, %0d cycles after the wait began, the last result at cycle %0d (%s): %s",
                               expected_left(), gram_queue.size() + gram_valid, re_queue.size() + re_valid,
                               timeout, (result_cycles.size() == 0) ? -1 : result_cycles[result_cycles.size() - 1],
                               what, missing));
                report_waiting();
                return;
            end
        end
    endtask

    task automatic case_took(longint started);
        $display("case %s took %0d cycles (cycle %0d to %0d)", case_now, cycle - started, started, cycle);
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
                fail($sformatf("%0d results missing after %0d cycles (%s)", expected_left(), timeout, what));
                report_waiting();
                finish_bench();
            end
        end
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
        ring_request_header = ring_header(hop, write, ST_REQUEST, address);
        ring_request_data = data;
        ring_request_status = status;
        ring_request_expected = expected;
        ring_request_mask = mask;
        ring_send(1'b1);
        value = ring_back_data;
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

    //------------------------------------------------------------------
    // Runs

    task automatic load_groups(int slot, int first, int last);
        for (int l = first; l <= last; l++)
            send_matrix(slot, PART_GROUPS[l], l);
    endtask

    task automatic check_counters(longint re_count, longint matrix_count, logic [31:0] errors);
        ring_check(0, REG_RECOUNT, 32'(re_count));
        ring_check(0, REG_MXCOUNT, 32'(matrix_count));
        ring_check(0, REG_ERRORS, errors);
    endtask

    task automatic run_workload();
        longint first;
        longint last;
        int     steady;
        int     interval;
        configure_node(0);
        load_groups(0, 0, 7);
        send_marker(0);
        for (int k = 0; k < 20; k++)
            for (int l = 0; l < 8; l++)
                send_re(re_line(0, PART_GROUPS[l], k), l);
        wait_results(60000, "workload");
        if (result_cycles.size() != 160) begin
            fail($sformatf("%0d results instead of 160", result_cycles.size()));
            return;
        end

        // Results 16 to 159: every group has been corrected by then
        steady = 16;
        first = result_cycles[steady];
        last = result_cycles[159];
        interval = int'((last - first + (159 - steady) - 1) / (159 - steady));
        $display("FIGURE re_interval_cycles %0d", interval);
        if (interval > INTERVAL_LIMIT)
            fail($sformatf("mean interval %0d cycles exceeds the limit of %0d", interval, INTERVAL_LIMIT));
        check_counters(160, 8, 32'h0);
    endtask

    task automatic run_latency();
        int worst = 0;
        int count = 0;
        configure_node(0);
        load_groups(0, 0, 7);
        send_marker(0);
        for (int l = 0; l < 8; l++)
            send_re(re_line(0, PART_GROUPS[l], 0), l);
        wait_results(30000, "warm-up");
        latency_log.delete();

        // The gap before each RE walks its arrival across the engine's slots
        for (int i = 0; i < 24; i++) begin
            wait_cycles(1 + (i * 37) % 173);
            send_re(re_line(0, PART_GROUPS[i % 8], 1 + i / 8), i % 8);
            wait_results(2000, "isolated RE");
        end
        foreach (latency_log[i]) begin
            worst = (latency_log[i] > worst) ? latency_log[i] : worst;
            count++;
        end
        if (count != 24)
            fail($sformatf("%0d latencies measured instead of 24", count));
        $display("FIGURE latency_cycles %0d", worst);
        if (worst > LATENCY_LIMIT)
            fail($sformatf("latency %0d cycles exceeds the limit of %0d", worst, LATENCY_LIMIT));
        check_counters(32, 8, 32'h0);
    endtask

    task automatic run_core_reset();
        longint gram_before;
        longint re_before;
        longint rise;
        longint results_before;
        bit returned;
        logic [15:0] back_header;
        logic [31:0] back_data;
        configure_node(0);
        ring_write(0, REG_SCRATCH, 32'h5EED_0001);
        load_groups(0, 0, 7);
        send_marker(0);
        for (int k = 0; k < 12; k++)
            for (int l = 0; l < 8; l++)
                send_re(re_line(0, PART_GROUPS[l], k), l);

        // Slot 2 beats wait for bank 0, owned by slot 0 until the reset
        load_groups(2, 0, 7);

        // Reset in mid-traffic
        results_before = results;
        for (int waited = 0; results < results_before + 12; waited++) begin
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

        // First cycle after the pin rises: a beat, a marker and a ring read
        gram_before = gram_transfers;
        re_before = re_transfers;
        load_groups(2, 0, 7);
        send_marker(2);
        for (int k = 0; k < 2; k++)
            for (int l = 0; l < 8; l++)
                send_re(re_line(2, PART_GROUPS[l], k), l);
        ring_done = 1'b0;
        fork
            begin
                ring_frame(ring_header(0, 1'b0, ST_REQUEST, REG_RECOUNT), 32'hFFFF_FFFF, returned,
                           back_header, back_data);
                if (!returned)
                    fail("core register read after the core reset did not come back");
                else if (back_header !== ring_header(0, 1'b0, ST_DONE, REG_RECOUNT)
                         && back_header !== ring_header(0, 1'b0, ST_UNAVAIL, REG_RECOUNT))
                    fail($sformatf("core register read after the core reset returned header %h", back_header));
                else if (back_data !== 32'h0)
                    fail($sformatf("re_count after the core reset reads %h", back_data));
                ring_done = 1'b1;
            end
        join_none
        @(posedge clk);
        rise = rst_rise_cycle;
        wait_gram_transfers(gram_before + 1, 200, "first beat after the core reset");
        wait_re_transfers(re_before + 1, 200, "first marker after the core reset");
        check_first_accept(gram_before, rise, "Gram beat");
        if (marker_log.size() == 0 || marker_log[marker_log.size() - 1] - rise > ACCEPT_BOUND)
            fail("first marker after the core reset taken too late");
        while (!ring_done) @(posedge clk);

        // Resumed traffic is bit-exact and counted from zero
        wait_results(40000, "after the core reset");
        check_counters(16, 8, 32'h0);
        ring_check(0, REG_SCRATCH, 32'h5EED_0001);
        ring_check(0, REG_LAMBDA, {8'h00, lambda_value});
        ring_check(0, REG_CONTROL, 32'h1);
    endtask

    task automatic run_ring_reset();
        longint results_mark;
        longint done_results;
        bit returned;
        logic [15:0] back_header;
        logic [31:0] back_data;
        configure_node(0);
        ring_write(0, REG_SCRATCH, 32'hA5A5_0F0F);
        load_groups(0, 0, 7);
        send_marker(0);
        for (int l = 0; l < 8; l++)
            send_re(re_line(0, PART_GROUPS[l], 0), l);
        wait_results(30000, "corrections before the ring reset");
        for (int k = 1; k < 13; k++)
            for (int l = 0; l < 8; l++)
                send_re(re_line(0, PART_GROUPS[l], k), l);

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

        // Accepted work finishes while the inputs are closed
        wait_results_only(30000, "accepted REs during the ring reset");
        done_results = results;
        if (re_queue.size() == 0 && !re_valid)
            fail("every RE was taken although the inputs had closed");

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
        ring_check(0, REG_LAMBDA, 32'h0);
        check_counters(done_results, 8, 32'h0);

        // Reopen and finish
        ring_write(0, REG_LAMBDA, {8'h00, lambda_value});
        @(posedge ring_clk);
        inputs_closed = 1'b0;
        ring_write(0, REG_CONTROL, 32'h1);
        wait_results(30000, "after the ring reset");
        load_groups(1, 0, 7);
        send_marker(1);
        for (int l = 0; l < 8; l++)
            send_re(re_line(1, PART_GROUPS[l], 1), l);
        wait_results(30000, "slot 1 after the ring reset");
        check_counters(112, 16, 32'h0);

        // In scan mode the pin drives the ring reset directly, so the frame
        // sent in the first ring cycle after the pin rises is answered. In
        // function mode the synchronizer still holds the node in reset then.
        ring_write(0, REG_SCRATCH, 32'h5CA7_0001);
        scan_mode = 1'b1;
        ring_reset_assert();
        repeat (3) @(posedge ring_clk);
        ring_reset_release();
        ring_frame(ring_header(0, 1'b0, ST_REQUEST, REG_SCRATCH), 32'hFFFF_FFFF, returned,
                   back_header, back_data);
        if (!returned)
            fail("first frame after a ring reset in scan mode was lost");
        else if (back_header !== ring_header(0, 1'b0, ST_DONE, REG_SCRATCH) || back_data !== 32'h0)
            fail($sformatf("first frame after a ring reset in scan mode returned %h %h", back_header, back_data));
        scan_mode = 1'b0;
        ring_check(0, REG_CONTROL, 32'h0);
        check_counters(112, 16, 32'h0);
    endtask

    task automatic run_backpressure();
        int slots [5] = '{0, 1, 2, 3, 0};
        int groups [$];
        int picked_round [$];
        int picked_group [$];
        int total_res = 0;
        int total_matrices = 0;
        int count;
        gram_gap_max = 6;
        re_gap_max = 6;
        det_stall_percent = 30;
        configure_node(0);

        // Random group subsets, Gram of later slots queued early
        for (int i = 0; i < 5; i++) begin
            groups.delete();
            for (int l = 0; l < 8; l++) groups.push_back(l);
            groups.shuffle();
            count = 2 + $urandom_range(2);
            for (int j = 0; j < count; j++) begin
                picked_round.push_back(i);
                picked_group.push_back(groups[j]);
                send_matrix(slots[i], PART_GROUPS[groups[j]], groups[j]);
                total_matrices++;
            end
        end
        // A marker leaves the slot two counts back out of the window at the
        // pins, so it waits for that slot's beats to be taken
        for (int i = 0; i < 5; i++) begin
            if (i >= 2) begin
                count = 0;
                foreach (picked_round[j])
                    if (picked_round[j] <= i - 2)
                        count++;
                wait_gram_transfers(16 * count, 60000, $sformatf("round %0d beats ahead of marker %0d", i - 2, slots[i]));
            end
            send_marker(slots[i]);
            for (int k = 0; k < 2; k++)
                foreach (picked_group[j])
                    if (picked_round[j] == i) begin
                        send_re(re_line(slots[i], PART_GROUPS[picked_group[j]], k + ((i == 4) ? 2 : 0)),
                                picked_group[j]);
                        total_res++;
                    end
        end
        wait_results(120000, "backpressure");
        det_stall_percent = 0;
        check_counters(total_res, total_matrices, 32'h0);
    endtask

    task automatic run_ring();
        logic [7:0] unknown [7] = '{8'h03, 8'h07, 8'h08, 8'h10, 8'h44, 8'h80, 8'hFF};
        logic [31:0] value;
        bit returned;
        logic [15:0] back_header;
        logic [31:0] back_data;

        // Ring registers after reset
        ring_check(0, REG_SCRATCH, 32'h0);
        ring_check(0, REG_CONTROL, 32'h0);
        ring_check(0, REG_LAMBDA, 32'h0);
        check_counters(0, 0, 32'h0);

        // Scratch, control and lambda; undefined bits read as zero
        ring_write(0, REG_SCRATCH, 32'hFFFF_FFFF);
        ring_check(0, REG_SCRATCH, 32'hFFFF_FFFF);
        ring_write(0, REG_SCRATCH, 32'hA5C3_3C5A);
        ring_check(0, REG_SCRATCH, 32'hA5C3_3C5A);
        ring_write(0, REG_SCRATCH, 32'h5A3C_C3A5);
        ring_check(0, REG_SCRATCH, 32'h5A3C_C3A5);
        ring_write(0, REG_LAMBDA, 32'hFFFF_FFFF);
        ring_check(0, REG_LAMBDA, 32'h00FF_FFFF);
        ring_write(0, REG_CONTROL, 32'hFFFF_FFFE);
        ring_check(0, REG_CONTROL, 32'h0);
        ring_write(0, REG_LAMBDA, {8'h00, lambda_value});
        ring_check(0, REG_LAMBDA, {8'h00, lambda_value});
        ring_write(0, REG_CONTROL, 32'h1);
        ring_check(0, REG_CONTROL, 32'h1);
        ring_check(0, REG_SCRATCH, 32'h5A3C_C3A5);

        // Read-only counters and unknown addresses
        load_groups(0, 0, 2);
        send_marker(0);
        for (int l = 0; l < 3; l++)
            send_re(re_line(0, PART_GROUPS[l], 0), l);
        send_re(re_line(0, PART_GROUPS[1], 1), 1);
        wait_results(30000, "ring traffic");
        check_counters(4, 3, 32'h0);
        ring_write(0, REG_RECOUNT, 32'h0000_0077);
        ring_write(0, REG_MXCOUNT, 32'hFFFF_0000);
        check_counters(4, 3, 32'h0);
        foreach (unknown[i]) begin
            logic [7:0] address;
            address = unknown[i];
            ring_access(0, 1'b1, address, 32'hC0DE_0000 | i, ST_NOREG, 32'hC0DE_0000 | i, '1, value);
            ring_access(0, 1'b0, address, 32'h0, ST_NOREG, 32'h0, 32'h0, value);
        end
        ring_check(0, REG_SCRATCH, 32'h5A3C_C3A5);
        ring_check(0, REG_CONTROL, 32'h1);
        ring_check(0, REG_LAMBDA, {8'h00, lambda_value});
        check_counters(4, 3, 32'h0);

        // Errors, RW1C bit by bit
        raise_all_errors();
        ring_check(0, REG_ERRORS, 32'h7);
        ring_write(0, REG_ERRORS, 32'h0);
        ring_check(0, REG_ERRORS, 32'h7);
        ring_write(0, REG_ERRORS, 32'h2);
        ring_check(0, REG_ERRORS, 32'h5);
        ring_write(0, REG_ERRORS, 32'hFFFF_FFF8);
        ring_check(0, REG_ERRORS, 32'h5);
        ring_write(0, REG_ERRORS, 32'h4);
        ring_check(0, REG_ERRORS, 32'h1);
        ring_write(0, REG_ERRORS, 32'h1);
        ring_check(0, REG_ERRORS, 32'h0);

        // Frames that are not for this node, or no longer requests
        ring_frame(ring_header(1, 1'b1, ST_REQUEST, REG_SCRATCH), 32'h0BAD_0BAD, returned, back_header, back_data);
        if (!returned || back_header !== ring_header(0, 1'b1, ST_REQUEST, REG_SCRATCH) || back_data !== 32'h0BAD_0BAD)
            fail($sformatf("hop 1 frame returned %0d %h %h", returned, back_header, back_data));
        ring_frame(ring_header(0, 1'b1, ST_DONE, REG_SCRATCH), 32'h0BAD_0BAD, returned, back_header, back_data);
        if (!returned || back_header !== ring_header(0, 1'b1, ST_DONE, REG_SCRATCH) || back_data !== 32'h0BAD_0BAD)
            fail($sformatf("done frame returned %0d %h %h", returned, back_header, back_data));
        ring_frame(ring_header(0, 1'b0, ST_NOREG, REG_RECOUNT), 32'h1357_9BDF, returned, back_header, back_data);
        if (!returned || back_header !== ring_header(0, 1'b0, ST_NOREG, REG_RECOUNT) || back_data !== 32'h1357_9BDF)
            fail($sformatf("status-3 frame returned %0d %h %h", returned, back_header, back_data));
        ring_check(0, REG_SCRATCH, 32'h5A3C_C3A5);

        // Core registers during a core reset; ring registers as usual
        @(posedge clk);
        rst_n_request = 1'b0;
        wait_cycles(8);
        ring_check(0, REG_RECOUNT, 32'h0, '1, ST_UNAVAIL);
        ring_check(0, REG_MXCOUNT, 32'h0, '1, ST_UNAVAIL);
        ring_write(0, REG_ERRORS, 32'h7, ST_UNAVAIL);
        ring_check(0, REG_ERRORS, 32'h0, '1, ST_UNAVAIL);
        ring_check(0, REG_SCRATCH, 32'h5A3C_C3A5);
        ring_write(0, REG_SCRATCH, 32'h0000_C0DE);
        ring_check(0, REG_LAMBDA, {8'h00, lambda_value});
        @(posedge clk);
        rst_n_request = 1'b1;
        wait_cycles(10);
        check_counters(0, 0, 32'h0);
        ring_check(0, REG_SCRATCH, 32'h0000_C0DE);
        ring_check(0, REG_CONTROL, 32'h1);

        // Counters count again after the core reset
        load_groups(0, 0, 0);
        send_marker(0);
        send_re(re_line(0, PART_GROUPS[0], 2), 0);
        wait_results(30000, "after the core reset");
        check_counters(1, 1, 32'h0);
    endtask

    // Sets all three partition flags with the error matrices and a bad beat
    task automatic raise_all_errors();
        for (int i = 0; i < 32; i++)
            send_gram_line(error_gram_mem[i], 6 + i / 16, 0);
        send_beats(0, PART_GROUPS[5], 5, 0, 3);
        send_beats(0, PART_GROUPS[5], 5, 5, 5);
        for (int i = 0; i < 4; i++)
            send_re_from(error_re_mem[i], error_det_mem[i], 6 + int'(error_re_mem[i][267:256]) / 72);
        wait_results(30000, "error matrices");
        wait_cycles(20);
    endtask

    task automatic run_early_re();
        int offsets [8] = '{-40, -5, -1, 0, 1, 2, 6, 30};
        longint count;
        configure_node(0);
        load_groups(0, 0, 7);
        send_marker(0);
        for (int l = 0; l < 8; l++)
            send_re(re_line(0, PART_GROUPS[l], 0), l);
        wait_results(30000, "slot 0");

        // Slot 2 reuses bank 0 with its slot-0 side words still in it
        send_marker(2);
        wait_inputs_drained(1000, "marker 2");
        for (int l = 0; l < 8; l++) begin
            count = gram_transfers;
            send_beats(2, PART_GROUPS[l], l, 0, 14);
            wait_gram_transfers(count + 15, 2000, "beats 0 to 14");
            if (offsets[l] < 0) begin
                count = re_transfers;
                send_re(re_line(2, PART_GROUPS[l], 0), l);
                wait_re_transfers(count + 1, 2000, "early RE");
                wait_cycles(-offsets[l] - 1);
                send_beats(2, PART_GROUPS[l], l, 15, 15);
            end else if (offsets[l] == 0) begin
                send_re(re_line(2, PART_GROUPS[l], 0), l);
                send_beats(2, PART_GROUPS[l], l, 15, 15);
            end else begin
                count = gram_transfers;
                send_beats(2, PART_GROUPS[l], l, 15, 15);
                wait_gram_transfers(count + 1, 2000, "beat 15");
                wait_cycles(offsets[l] - 1);
                send_re(re_line(2, PART_GROUPS[l], 0), l);
            end
            send_re(re_line(2, PART_GROUPS[l], 1), l);
            wait_results(10000, "early RE");
        end
        check_counters(24, 16, 32'h0);
    endtask

    task automatic run_slots();
        longint slot2_first;
        longint slot1_last;
        longint marker1;
        int early;
        configure_node(0);

        // Slot 0 everywhere, slot 1 for a partial set of groups in the free bank
        load_groups(0, 0, 7);
        send_marker(0);
        for (int k = 0; k < 3; k++)
            for (int l = 0; l < 8; l++)
                send_re(re_line(0, PART_GROUPS[l], k), l);
        load_groups(1, 0, 3);
        wait_gram_transfers(128 + 64, 20000, "slot 1 beats into the free bank");
        wait_results(30000, "slot 0");

        // Slot 2 waits for bank 0 until marker 1 releases it
        load_groups(2, 4, 7);
        wait_cycles(300);
        early = 0;
        foreach (gram_log[i])
            if (gram_log[i].slot == 2)
                early++;
        if (early > GRAM_SKID)
            fail($sformatf("%0d slot-2 beats taken while bank 0 was owned by slot 0", early));

        // Marker 1 names group 0, which is ready in bank 1 for slot 1, and
        // arrives while the engine is idle, so only the marker bit keeps it
        // from being taken as an RE.
        send_marker(1, 0);
        for (int k = 0; k < 2; k++)
            for (int l = 0; l < 4; l++)
                send_re(re_line(1, PART_GROUPS[l], k), l);
        send_marker(2);
        for (int k = 0; k < 2; k++)
            for (int l = 4; l < 8; l++)
                send_re(re_line(2, PART_GROUPS[l], k), l);

        // Slot 0 again right after slot 2, the same bank. Marker 0 waits
        // until slot 2's beats are in, since a count-2 beat after it would be
        // two counts ahead of it, a later slot.
        load_groups(0, 2, 5);
        wait_gram_transfers(128 + 64 + 64, 20000, "slot 2 beats ahead of marker 0");
        send_marker(0);
        for (int k = 3; k < 5; k++)
            for (int l = 2; l < 6; l++)
                send_re(re_line(0, PART_GROUPS[l], k), l);
        wait_results(60000, "slots");

        slot2_first = -1;
        early = 0;
        foreach (gram_log[i])
            if (gram_log[i].slot == 2) begin
                early++;
                if (early == GRAM_SKID + 1)
                    slot2_first = gram_log[i].at;
            end
        marker1 = -1;
        foreach (marker_slot_log[i])
            if (marker_slot_log[i] == 1 && marker1 < 0)
                marker1 = marker_log[i];
        if (slot2_first < 0 || marker1 < 0 || slot2_first <= marker1)
            fail($sformatf("slot-2 beat %0d taken at %0d, marker 1 at %0d", GRAM_SKID, slot2_first, marker1));
        check_counters(24 + 8 + 8 + 8, 8 + 4 + 4 + 4, 32'h0);
    endtask

    // A beat of the count just before the current one is kept while a marker
    // taken at the pins still waits in the RE input slice. Group a is local
    // group 0 (group 3) and b local group 1 (group 9), two groups with 72 REs
    // of count 0 in the vectors; counts 1 to 3 have two REs a group, so a's
    // matrix and its 66 REs of count 2 are those of count 0 sent under count
    // 2. They fill the RE buffer (64 entries and the head) and one entry of
    // the input slice while a is corrected, and marker 3 takes the other
    // entry. The count-1 matrix of a that follows belongs to the slot after
    // marker 3 (3 + 2), not to the one before count 2, and must be kept. No
    // RE of count 3 follows marker 3: its matrix would need bank 1, which
    // the count-1 matrix takes, and an RE without its matrix would wait at
    // the head for ever.
    task automatic run_slice_marker();
        longint started;
        longint gram_before;
        longint re_before;
        longint results_before;
        started = cycle;
        configure_node(0);
        gram_before = gram_transfers;
        re_before = re_transfers;
        results_before = results;
        send_marker(2);
        send_matrix_as(0, PART_GROUPS[0], 0, 2);
        for (int k = 0; k < 66; k++)
            send_re_as(re_line(0, PART_GROUPS[0], k), 0, 2);
        send_marker(3);
        wait_re_transfers(re_before + 68, 2000, "marker 3 behind a full RE buffer");
        $display("marker 3 taken at the pins at cycle %0d", re_last_cycle);

        // The count-1 matrix of a, then b's of count 0, which waits for bank
        // 0 until marker 3 is released
        send_matrix(1, PART_GROUPS[0], 0);
        send_matrix(0, PART_GROUPS[1], 1);
        send_marker(0);
        send_re(re_line(0, PART_GROUPS[1], 0), 1);
        send_marker(1);
        send_re(re_line(1, PART_GROUPS[0], 0), 0);
        wait_gram_transfers(gram_before + 32, 2000, "count-1 matrix of a");
        $display("count-1 matrix of a taken at the pins by cycle %0d", gram_last_cycle);
        if (re_transfers != re_before + 68)
            fail("case setup: marker 0 was taken before the count-1 matrix of a, so marker 3 had left the input slice");
        if (results != results_before)
            fail("case setup: a result came back before the count-1 matrix of a");
        wait_results_named(20000, "count-1 matrix of a behind marker 3 in the input slice");
        wait_cycles(20);
        check_counters(68, 3, 32'h0);
        case_took(started);
    endtask

    // A partial matrix whose count the RE stream has left at the pins is
    // ended without a flag by the next beat 0. Group c is local group 2
    // (group 15), a local group 3 (group 21) and b local group 4 (group 27).
    // Four REs of c (count 0) wait in the RE buffer while c is corrected, so
    // marker 1, taken at the pins behind them, is not yet released when b's
    // count-1 matrix breaks off beats 0 and 1 of a (count 0), sent with 12
    // idle cycles before each.
    task automatic run_left_partial();
        longint started;
        longint gram_before;
        longint re_before;
        longint results_before;
        started = cycle;
        configure_node(0);
        gram_before = gram_transfers;
        re_before = re_transfers;
        results_before = results;
        send_marker(0);
        send_matrix(0, PART_GROUPS[2], 2);
        for (int k = 0; k < 4; k++)
            send_re(re_line(0, PART_GROUPS[2], k), 2);
        gram_gap_fixed = 12;
        send_beats(0, PART_GROUPS[3], 3, 0, 1);
        gram_gap_fixed = 0;
        wait_gram_transfers(gram_before + 18, 500, "beats 0 and 1 of a");
        wait_re_transfers(re_before + 5, 500, "REs of c");
        send_marker(1);
        wait_re_transfers(re_before + 6, 500, "marker 1");
        $display("beats 0 and 1 of a taken at cycles %0d and %0d, marker 1 at cycle %0d",
                 gram_log[gram_log.size() - 2].at, gram_log[gram_log.size() - 1].at, re_last_cycle);
        if (results != results_before)
            fail("case setup: a result of c came back before b's matrix, so marker 1 may have been released");
        send_matrix(1, PART_GROUPS[4], 4);
        send_re(re_line(1, PART_GROUPS[4], 0), 4);
        wait_results_named(10000, "b's matrix after a partial one of a left count");
        wait_cycles(20);
        check_counters(5, 2, 32'h0);
        case_took(started);
    endtask

    // The Gram stream runs two counts ahead of the pins while the current
    // count lags them. Group g is local group 5 (group 33) and h local group
    // 6 (group 39). Marker 3 and 32 REs of g (count-0 vectors sent under
    // count 3) wait in the RE buffer while g is corrected, and markers 0 and
    // 1 are taken at the pins behind them, so the pins are at count 1 while
    // the current count is still 3. The count-3 matrix of h that follows
    // belongs to the slot after count 2, not to the current slot 3, which
    // still owns bank 1 for g's REs. Written into bank 1 under slot 3, it
    // would be freed by the release of marker 0 and the RE of h sent after
    // markers 2 and 3 would wait at the head for ever.
    task automatic run_lagging_pins();
        localparam int G_LOCAL = 5;
        localparam int H_LOCAL = 6;
        localparam int G_RE_COUNT = 32;
        longint started;
        longint gram_before;
        longint re_before;
        longint results_before;
        started = cycle;
        configure_node(0);
        gram_before = gram_transfers;
        re_before = re_transfers;
        results_before = results;

        // Slot 3 with g's REs held while g is corrected
        send_matrix_as(0, PART_GROUPS[G_LOCAL], G_LOCAL, 3);
        send_marker(3);
        for (int k = 0; k < G_RE_COUNT; k++)
            send_re_as(re_line(0, PART_GROUPS[G_LOCAL], k), G_LOCAL, 3);

        // Markers 0 and 1 taken at the pins behind them
        send_marker(0);
        send_marker(1);
        wait_re_transfers(re_before + G_RE_COUNT + 3, 1000, "markers 0 and 1 behind the REs of g");
        $display("marker 1 taken at the pins at cycle %0d", re_last_cycle);

        // Count 3 at the pins' count 1 names the slot after count 2
        send_matrix(3, PART_GROUPS[H_LOCAL], H_LOCAL);
        wait_gram_transfers(gram_before + 17, 1000, "beat 0 of h's count-3 matrix");
        $display("beat 0 of h taken at the pins at cycle %0d", gram_last_cycle);
        if (results != results_before)
            fail("case setup: a result of g came back before h's matrix reached the pins, so markers 0 and 1 may have been released");
        wait_gram_transfers(gram_before + 32, 10000, "h's count-3 matrix");
        $display("h's matrix taken at the pins by cycle %0d, %0d results of g back by then",
                 gram_last_cycle, results - results_before);

        // Slots 2 and 3, one RE of h in the new slot 3
        send_marker(2);
        send_marker(3);
        send_re(re_line(3, PART_GROUPS[H_LOCAL], 0), H_LOCAL);
        wait_results_named(12000, "count-3 matrix of h sent while the pins lagged");
        wait_cycles(20);
        check_counters(G_RE_COUNT + 1, 2, 32'h0);
        case_took(started);
    endtask

    // A late beat that waits for a bank owned by a later count is dropped
    // once the instance has left its count, and never takes the bank. Group
    // g is local group 5 (group 33), h local group 6 (group 39) and x local
    // group 2 (group 15). 32 REs of g (count 0) wait in the RE buffer while g
    // is corrected, and markers 1 and 2 are taken at the pins behind them, so
    // the pins are at count 2 while the current count is 0. No matrix of
    // count 1 is loaded, so h's count-3 matrix takes bank 1. Beat 0 of x's
    // count-1 matrix then arrives late and waits for bank 1, and marker 3 is
    // taken behind it. Once marker 2 is released the beat lies before the
    // current count and must be dropped. Read by its two bits alone it would
    // take bank 1 for count 5 when marker 0 frees it, and x's own count-1
    // matrix would then break off that partial matrix and raise the
    // beat-order flag.
    task automatic run_late_bank();
        localparam int G_LOCAL = 5;
        localparam int H_LOCAL = 6;
        localparam int X_LOCAL = 2;
        localparam int G_RE_COUNT = 32;
        longint started;
        longint gram_before;
        longint re_before;
        longint results_before;
        longint marker2_at;
        longint late_at;
        started = cycle;
        configure_node(0);
        gram_before = gram_transfers;
        re_before = re_transfers;
        results_before = results;

        // Slot 0 with g's REs held while g is corrected
        send_marker(0);
        send_matrix(0, PART_GROUPS[G_LOCAL], G_LOCAL);
        for (int k = 0; k < G_RE_COUNT; k++)
            send_re(re_line(0, PART_GROUPS[G_LOCAL], k), G_LOCAL);

        // Markers 1 and 2 behind them
        send_marker(1);
        send_marker(2);
        wait_re_transfers(re_before + G_RE_COUNT + 3, 1000, "markers 1 and 2 behind the REs of g");
        marker2_at = re_last_cycle;
        wait_gram_transfers(gram_before + 16, 1000, "g's matrix");
        $display("marker 2 taken at the pins at cycle %0d", marker2_at);

        // Count 3 into the free bank 1
        send_matrix(3, PART_GROUPS[H_LOCAL], H_LOCAL);
        wait_gram_transfers(gram_before + 32, 1000, "h's count-3 matrix");

        // Late beat, waiting for bank 1
        send_beats(1, PART_GROUPS[X_LOCAL], X_LOCAL, 0, 0);
        wait_gram_transfers(gram_before + 33, 1000, "late beat 0 of x");
        late_at = gram_last_cycle;
        $display("late beat 0 of x taken at the pins at cycle %0d", late_at);
        if (late_at <= marker2_at)
            fail("case setup: the late beat was taken at the pins before marker 2");
        if (results != results_before)
            fail("case setup: a result of g came back before the late beat reached the pins, so marker 2 may have been released");

        // Marker 3 taken while marker 2 still waits
        send_marker(3);
        wait_re_transfers(re_before + G_RE_COUNT + 4, 1000, "marker 3");
        $display("marker 3 taken at the pins at cycle %0d", re_last_cycle);
        if (results != results_before)
            fail("case setup: a result of g came back before marker 3 reached the pins, so marker 2 may have been released");

        // Slot 3 for h, then x's count-1 matrix as count 5
        for (int k = 0; k < 2; k++)
            send_re(re_line(3, PART_GROUPS[H_LOCAL], k), H_LOCAL);
        send_marker(0);
        send_matrix(1, PART_GROUPS[X_LOCAL], X_LOCAL);
        send_marker(1);
        for (int k = 0; k < 2; k++)
            send_re(re_line(1, PART_GROUPS[X_LOCAL], k), X_LOCAL);
        wait_results_named(15000, "count-1 matrix of x after a late beat of count 1");
        wait_cycles(20);
        check_counters(G_RE_COUNT + 4, 3, 32'h0);
        case_took(started);
    endtask

    // Weak groups: every diagonal is 32 LSB or less, so every dinv has its
    // top bit set, and every layer's result and SINR depend on that bit.
    // Weak group g goes to local group g.
    task automatic run_weak_groups();
        configure_node(0);
        for (int i = 0; i < 128; i++)
            send_gram_line(weak_gram_mem[i], i / 16, 0);
        send_marker(0);
        for (int i = 0; i < 16; i++)
            send_re_from(weak_re_mem[i], weak_det_mem[i], i / 2);
        wait_results(30000, "weak groups");
        wait_cycles(20);
        check_counters(16, 8, 32'h0);
    endtask

    task automatic run_errors();
        logic [31:0] value;
        int results_expected;
        configure_node(0);

        // Gain outside (0, 1): error matrix of group 1 as local 1
        for (int i = 16; i < 32; i++)
            send_gram_line(error_gram_mem[i], 1, 0);
        send_marker(0);
        for (int i = 0; i < 4; i++)
            if (error_re_mem[i][267:256] >= 72)
                send_re_from(error_re_mem[i], error_det_mem[i], 1);
        wait_results(30000, "gain matrix");
        wait_cycles(20);
        ring_check(0, REG_ERRORS, 32'h2);
        ring_write(0, REG_ERRORS, 32'h7);
        ring_check(0, REG_ERRORS, 32'h0);

        // Non-positive diagonal: error matrix of group 0 as local 0
        for (int i = 0; i < 16; i++)
            send_gram_line(error_gram_mem[i], 0, 0);
        for (int i = 0; i < 4; i++)
            if (error_re_mem[i][267:256] < 72)
                send_re_from(error_re_mem[i], error_det_mem[i], 0);
        wait_results(30000, "diagonal matrix");
        wait_cycles(20);
        ring_check(0, REG_ERRORS, 32'h3);
        ring_write(0, REG_ERRORS, 32'h7);
        check_counters(4, 2, 32'h0);

        // A skipped beat breaks the matrix; the rest of it is dropped
        send_beats(0, PART_GROUPS[2], 2, 0, 5);
        send_beats(0, PART_GROUPS[2], 2, 7, 15);
        wait_inputs_drained(2000, "broken matrix");
        wait_cycles(20);
        ring_check(0, REG_ERRORS, 32'h4);
        check_counters(4, 2, 32'h4);
        ring_write(0, REG_ERRORS, 32'h4);

        // A beat of another slot count inside a matrix breaks it too
        send_beats(0, PART_GROUPS[3], 3, 0, 8);
        send_beats(1, PART_GROUPS[3], 3, 9, 9);
        send_beats(0, PART_GROUPS[3], 3, 10, 15);
        wait_inputs_drained(2000, "matrix with a foreign beat");
        wait_cycles(20);
        ring_check(0, REG_ERRORS, 32'h4);
        ring_write(0, REG_ERRORS, 32'h4);

        // Whole matrices afterwards are taken and give exact results
        load_groups(0, 2, 3);
        send_re(re_line(0, PART_GROUPS[2], 0), 2);
        send_re(re_line(0, PART_GROUPS[3], 0), 3);
        wait_results(30000, "matrices after the broken ones");
        check_counters(6, 4, 32'h0);

        // A second matrix for a ready group is discarded: its content differs,
        // so a write into the bank would show in the next results.
        send_matrix(0, PART_GROUPS[6], 2);
        wait_inputs_drained(2000, "second matrix");
        wait_cycles(300);
        ring_check(0, REG_ERRORS, 32'h4);
        send_re(re_line(0, PART_GROUPS[2], 1), 2);
        send_re(re_line(0, PART_GROUPS[2], 2), 2);
        wait_results(30000, "after the second matrix");
        check_counters(8, 4, 32'h4);
        ring_write(0, REG_ERRORS, 32'h4);
        ring_check(0, REG_ERRORS, 32'h0);
    endtask

    task automatic run_enable();
        longint count;
        longint done_results;

        // Disabled out of reset: nothing is taken
        inputs_closed = 1'b1;
        send_beats(0, PART_GROUPS[0], 0, 0, 15);
        send_marker(0);
        wait_cycles(200);
        ring_write(0, REG_LAMBDA, {8'h00, lambda_value});
        wait_cycles(50);
        if (gram_transfers != 0 || re_transfers != 0)
            fail("transfers taken before the enable was set");
        inputs_closed = 1'b0;
        ring_write(0, REG_CONTROL, 32'h1);

        // REs spaced out so that the disable falls inside their stream
        load_groups(0, 1, 7);
        re_gap_fixed = 120;
        for (int k = 0; k < 4; k++)
            for (int l = 0; l < 4; l++)
                send_re(re_line(0, PART_GROUPS[l], k), l);
        re_gap_fixed = 0;

        // Stop the Gram stream inside the matrix of local group 4
        wait_gram_transfers(16 * 4 + 7, 5000, "matrices before the disable");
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
        wait_cycles(20);
        ring_check(0, REG_RECOUNT, 32'(done_results));
        ring_check(0, REG_MXCOUNT, 32'(count / 16));

        // Reopen: the cut matrix completes and the rest is exact
        inputs_closed = 1'b0;
        ring_write(0, REG_CONTROL, 32'h1);
        for (int k = 0; k < 4; k++)
            for (int l = 4; l < 8; l++)
                send_re(re_line(0, PART_GROUPS[l], k), l);
        wait_results(60000, "after the enable");
        check_counters(32, 8, 32'h0);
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
        if (!(test_name inside {"workload", "latency", "core_reset", "ring_reset", "backpressure", "ring", "early_re", "slots", "errors", "enable",
                              "weak_groups"})) begin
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
        $display("ready bound: %0d results checked, least margin %0d cycles", ready_checked, ready_margin);
        if (matrices_loaded && ready_checked == 0)
            fail("matrices were loaded but no result was checked against the ready bound");
        finish_bench();
    end

    // One process for each run keeps the generated code in pieces
    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "workload") begin
            watchdog_cycles = 120000;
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
        if (test_name == "core_reset") begin
            watchdog_cycles = 120000;
            run_core_reset();
            run_done = 1'b1;
        end
    end

    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "ring_reset") begin
            watchdog_cycles = 150000;
            run_ring_reset();
            run_done = 1'b1;
        end
    end

    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "backpressure") begin
            watchdog_cycles = 200000;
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
        if (test_name == "early_re") begin
            watchdog_cycles = 150000;
            run_early_re();
            run_done = 1'b1;
        end
    end

    initial begin
        bit wanted;
        while (!run_go) @(posedge clk);
        if (test_name == "slots") begin
            begin_case("slots", 200000, wanted);
            if (wanted)
                run_slots();
            begin_case("slice_marker", 60000, wanted);
            if (wanted)
                run_slice_marker();
            begin_case("left_partial", 30000, wanted);
            if (wanted)
                run_left_partial();
            begin_case("lagging_pins", 40000, wanted);
            if (wanted)
                run_lagging_pins();
            begin_case("late_bank", 40000, wanted);
            if (wanted)
                run_late_bank();
            run_done = 1'b1;
        end
    end

    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "errors") begin
            watchdog_cycles = 150000;
            run_errors();
            run_done = 1'b1;
        end
    end

    initial begin
        while (!run_go) @(posedge clk);
        if (test_name == "weak_groups") begin
            watchdog_cycles = 60000;
            run_weak_groups();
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

endmodule
