// Ingress spine. The Gram and RE ports enter at the south end through pin
// registers and the queues behind them. Gram beats are checked for group
// range and matrix order as they leave their queue, and every matrix passed
// in full sets its bit in the mask of its slot count. An RE gets its group at
// a head register, where it waits for its matrix, is dropped, or is preceded
// by a slot marker. A marker clears the masks of the counts that the RE
// stream leaves, and Gram beats of the count just before the RE stream's
// are dropped, since no RE of that slot can follow. A beat also waits at the
// check while its instance has not yet taken a marker that it needs to read
// the beat's count, and a marker waits at the head while a beat that it
// would leave two or more counts behind is on its way. Four stages then
// carry both streams north, and stage p + 1 serves pair p (instances 2p and
// 2p + 1).
module ingress_spine (
    input  logic              clk,
    input  logic              reset,
    input  logic              enable,

    input  logic              gram_valid,
    output logic              gram_ready,
    input  logic [127:0]      gram_data,
    input  logic [5:0]        gram_grp,
    input  logic [3:0]        gram_beat,
    input  logic [1:0]        gram_slot,

    input  logic              re_valid,
    output logic              re_ready,
    input  logic [255:0]      re_data,
    input  logic [11:0]       re_sc,
    input  logic [3:0]        re_sym,
    input  logic [1:0]        re_slot,

    output logic [7:0]        part_gram_valid,
    input  logic [7:0]        part_gram_ready,
    output logic [3:0][127:0] pair_gram_data,
    output logic [3:0][2:0]   pair_gram_grp,
    output logic [3:0][3:0]   pair_gram_beat,
    output logic [3:0][1:0]   pair_gram_slot,

    output logic [7:0]        part_re_valid,
    input  logic [7:0]        part_re_ready,
    output logic [3:0]        pair_re_mark,
    output logic [3:0][255:0] pair_re_data,
    output logic [3:0][2:0]   pair_re_grp,
    output logic [3:0][11:0]  pair_re_sc,
    output logic [3:0][3:0]   pair_re_sym,
    output logic [3:0][1:0]   pair_re_slot,

    output logic              event_re,
    output logic              event_matrix,
    output logic              event_drop,
    output logic [3:0]        event_error
);

    localparam logic [5:0] GROUPS = 6'd46;
    localparam logic [11:0] SUBCARRIERS = 12'd3276;

    typedef struct packed {
        logic [1:0]   slot;
        logic [3:0]   beat;
        logic [5:0]   group;
        logic [127:0] data;
    } gram_beat_t;

    typedef struct packed {
        logic [1:0]   slot;
        logic [3:0]   sym;
        logic [11:0]  sc;
        logic [255:0] data;
    } re_port_t;

    typedef struct packed {
        logic         out_of_range;
        logic [5:0]   group;
        re_port_t     re;
    } re_head_t;

    typedef struct packed {
        logic         mark;
        logic [5:0]   group;
        re_port_t     re;
    } re_beat_t;

    // Gram port
    gram_beat_t gram_in;
    gram_beat_t gram_port;
    logic       gram_port_valid;
    logic       gram_port_ready;

    assign gram_in = '{slot: gram_slot, beat: gram_beat, group: gram_grp, data: gram_data};

    pin_slice #(
        .WIDTH ($bits(gram_beat_t))
    ) u_gram_port (
        .clk       (clk),
        .reset     (reset),
        .open      (enable),
        .in_valid  (gram_valid),
        .in_ready  (gram_ready),
        .in_data   (gram_in),
        .out_valid (gram_port_valid),
        .out_ready (gram_port_ready),
        .out_data  (gram_port)
    );

    // Stage wiring, index k is stage k + 1
    logic [3:0]             gram_stage_in_valid;
    logic [3:0]             gram_stage_in_ready;
    gram_beat_t [3:0]       gram_stage_in;
    logic [3:0]             re_stage_in_valid;
    logic [3:0]             re_stage_in_ready;
    re_beat_t [3:0]         re_stage_in;

    // RE slot count, and the counts that a marker leaves
    logic        re_slot_known;
    logic [1:0]  re_slot_now;
    logic [1:0]  re_slot_before;
    logic        marker_sent;
    logic [1:0]  left_from;
    logic [1:0]  left_span;
    logic [3:0]  slot_left;

    // Matrix order and mask
    logic [3:0]       next_beat;
    logic [5:0]       matrix_group;
    logic [1:0]       matrix_slot;
    logic             gram_seen;
    logic [1:0]       gram_slot_now;
    logic [3:0][45:0] mask;

    // Gram beats between the check and each pair's pins, by slot count, and
    // the counts that a waiting marker would leave behind
    logic [3:0][3:0][3:0]  gram_flight;
    logic [3:0][3:0]       gram_flight_any;
    logic [3:0][15:0][1:0] gram_order;
    logic [3:0][3:0]       gram_order_in;
    logic [3:0][3:0]       gram_order_out;
    logic [3:0][1:0]       gram_front;
    logic [3:0]            gram_taken_q;
    logic [3:0]            gram_old;
    logic [1:0]            marker_span;
    logic                  marker_block;
    logic                  marker_go;

    // Markers on their way to each instance, and a matrix cut by a late drop
    // after its first beats went on
    logic [7:0][3:0]  marker_pending;
    logic [7:0]       marker_taken;
    logic [7:0]       marker_taken_q;
    logic [7:0]       partial_cut;
    logic             re_slot_second;
    logic [1:0]       re_slot_previous;

    logic [2:0] gram_instance;
    logic [1:0] gram_lag;
    logic [1:0] gram_ahead;
    logic       gram_hold;
    logic gram_cuts;

    logic gram_group_valid;
    logic gram_late;
    logic gram_drop_late;
    logic gram_continues;
    logic gram_in_order;
    logic gram_drop_range;
    logic gram_drop_order;
    logic gram_take;
    logic gram_abandons;
    logic gram_moves;

    assign gram_group_valid = gram_port.group < GROUPS;
    assign gram_continues = next_beat != 4'd0 && gram_port.beat == next_beat && gram_port.group == matrix_group && gram_port.slot == matrix_slot;
    assign gram_in_order = gram_port.beat == 4'd0 || gram_continues;
    assign gram_late = re_slot_known && gram_port.slot == re_slot_before;
    assign gram_drop_range = gram_port_valid && !gram_group_valid;
    assign gram_drop_late = gram_port_valid && gram_group_valid && gram_late;
    assign gram_drop_order = gram_port_valid && gram_group_valid && !gram_late && !gram_in_order;
    assign gram_take = gram_port_valid && gram_group_valid && !gram_late && gram_in_order && !gram_hold && gram_stage_in_ready[0];
    assign gram_abandons = gram_port.beat == 4'd0 && next_beat != 4'd0;
    assign gram_moves = !gram_seen || gram_port.slot != gram_slot_now;
    assign gram_cuts = gram_drop_late && next_beat != 4'd0;

    // An instance reads a count against the last marker that it has taken,
    // which can wait in the RE stages far longer than the beat in the Gram
    // stages. A beat that would be more than two counts ahead of that marker
    // waits here until the instance has the newer one, as does any beat
    // after a cut matrix, so that the instance knows the cut count is left.
    // With one marker on its way, the instance has the one sent before it.
    // Markers that the instance has taken and not yet released it counts
    // itself.
    assign gram_instance = gram_port.group[2:0];
    assign gram_lag = re_slot_now - re_slot_previous;
    assign gram_ahead = gram_port.slot - re_slot_now;
    assign gram_hold = marker_pending[gram_instance] != 4'd0
                       && (marker_pending[gram_instance] != 4'd1 || !re_slot_second
                           || partial_cut[gram_instance] || 3'(gram_lag) + 3'(gram_ahead) > 3'd2);

    assign gram_port_ready = !gram_group_valid || gram_late || !gram_in_order || (!gram_hold && gram_stage_in_ready[0]);
    assign gram_stage_in_valid[0] = gram_port_valid && gram_group_valid && !gram_late && gram_in_order && !gram_hold;
    assign gram_stage_in[0] = gram_port;

    // Beat 15 wraps next_beat back to 0, which closes the matrix. A late
    // beat ends a partial matrix without a flag.
    always_ff @(posedge clk) begin
        if (reset) begin
            next_beat <= 4'd0;
            gram_seen <= 1'b0;
            gram_slot_now <= 2'd0;
            mask <= '0;
        end else begin
            if (gram_take) begin
                next_beat <= gram_port.beat + 4'd1;
                gram_seen <= 1'b1;
                gram_slot_now <= gram_port.slot;
                if (gram_moves) begin
                    mask[gram_port.slot] <= '0;
                end
                if (gram_port.beat == 4'd15) begin
                    mask[gram_port.slot][gram_port.group] <= 1'b1;
                end
            end else if (gram_drop_order || gram_drop_late) begin
                next_beat <= 4'd0;
            end
            for (int count = 0; count < 4; count++) begin
                if (marker_sent && slot_left[count]) begin
                    mask[count] <= '0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (gram_take) begin
            matrix_group <= gram_port.group;
            matrix_slot <= gram_port.slot;
        end
    end

    // RE port and group
    re_port_t re_in;
    re_port_t re_port;
    logic     re_port_valid;
    logic     re_port_ready;
    logic [8:0] sc_eighth;
    logic [5:0] sc_group;
    re_head_t re_head_in;

    assign re_in = '{slot: re_slot, sym: re_sym, sc: re_sc, data: re_data};

    pin_slice #(
        .WIDTH ($bits(re_port_t))
    ) u_re_port (
        .clk       (clk),
        .reset     (reset),
        .open      (enable),
        .in_valid  (re_valid),
        .in_ready  (re_ready),
        .in_data   (re_in),
        .out_valid (re_port_valid),
        .out_ready (re_port_ready),
        .out_data  (re_port)
    );

    // sc / 72 is (sc / 8) / 9, and x / 9 equals (57 x) >> 9 for every x up
    // to 409, which covers the carrier.
    assign sc_eighth = re_port.sc[11:3];
    assign sc_group = 6'(({sc_eighth, 6'd0} - {3'd0, sc_eighth, 3'd0} + {6'd0, sc_eighth}) >> 9);
    assign re_head_in = '{out_of_range: re_port.sc >= SUBCARRIERS, group: sc_group, re: re_port};

    // RE head
    re_head_t head;
    logic     head_valid;
    logic     head_ready;

    stream_slice #(
        .WIDTH ($bits(re_head_t))
    ) u_re_head (
        .clk        (clk),
        .reset      (reset),
        .in_valid   (re_port_valid),
        .in_ready   (re_port_ready),
        .in_data    (re_head_in),
        .out_valid  (head_valid),
        .out_ready  (head_ready),
        .out_data   (head),
        .next_valid (),
        .next_data  ()
    );

    logic [63:0] mask_row;
    logic [1:0]  gram_distance;
    logic        head_new_slot;
    logic        head_matrix;
    logic        head_late;
    logic        head_drop_range;
    logic        head_marker;
    logic        head_pass;
    logic        head_drop_missing;

    assign mask_row = {18'd0, mask[head.re.slot]};
    assign gram_distance = gram_slot_now - head.re.slot;
    assign head_new_slot = !re_slot_known || head.re.slot != re_slot_now;
    assign head_matrix = mask_row[head.group];
    assign head_late = gram_distance == 2'd1 || gram_distance == 2'd2;

    assign head_drop_range = head_valid && head.out_of_range;
    assign head_marker = head_valid && !head.out_of_range && head_new_slot;
    assign head_pass = head_valid && !head.out_of_range && !head_new_slot && gram_seen && head_matrix;
    assign head_drop_missing = head_valid && !head.out_of_range && !head_new_slot && gram_seen && !head_matrix && head_late;

    // A marker waits while a Gram beat that it would leave more than one
    // count behind stands in the stages or at the check, so that no marker
    // passes such a beat on its way to an instance and every beat reaches
    // its instance inside the window of the markers taken there.
    assign marker_span = head.re.slot - re_slot_now;

    always_comb begin
        for (int count = 0; count < 4; count++) begin
            gram_old[count] = 2'(2'(count) - re_slot_before) < marker_span;
        end
    end

    assign marker_block = re_slot_known
                          && (|({gram_flight_any[3], gram_flight_any[2], gram_flight_any[1], gram_flight_any[0]}
                                & {4{gram_old}})
                              || (gram_port_valid && gram_old[gram_port.slot]));
    assign marker_go = head_marker && !marker_block;

    assign head_ready = head_drop_range || head_drop_missing || (head_pass && re_stage_in_ready[0]);
    assign re_stage_in_valid[0] = marker_go || head_pass;
    assign re_stage_in[0] = '{mark: head_marker, group: head.group, re: head.re};

    // Before the first marker since reset only the count just before the
    // marker's has been left
    assign marker_sent = marker_go && re_stage_in_ready[0];
    assign left_from = re_slot_known ? re_slot_now : head.re.slot - 2'd1;
    assign left_span = head.re.slot - left_from;

    always_comb begin
        for (int count = 0; count < 4; count++) begin
            slot_left[count] = 2'(2'(count) - left_from) < left_span;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            re_slot_known <= 1'b0;
            re_slot_now <= 2'd0;
            re_slot_before <= 2'd0;
            re_slot_second <= 1'b0;
            re_slot_previous <= 2'd0;
        end else if (marker_sent) begin
            re_slot_known <= 1'b1;
            re_slot_now <= head.re.slot;
            re_slot_before <= head.re.slot - 2'd1;
            re_slot_second <= re_slot_known;
            re_slot_previous <= re_slot_now;
        end
    end

    // Markers taken by each instance, registered at its stage so that only
    // these eight flops reach back to the Gram check
    for (genvar pair = 0; pair < 4; pair++) begin : g_marker_taken
        assign marker_taken[2 * pair] = part_re_valid[2 * pair] && part_re_ready[2 * pair] && pair_re_mark[pair];
        assign marker_taken[2 * pair + 1] = part_re_valid[2 * pair + 1] && part_re_ready[2 * pair + 1] && pair_re_mark[pair];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            marker_taken_q <= '0;
        end else begin
            marker_taken_q <= marker_taken;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            marker_pending <= '0;
            partial_cut <= '0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                marker_pending[i] <= marker_pending[i] + 4'(marker_sent) - 4'(marker_taken_q[i]);
                if (gram_cuts && matrix_group[2:0] == 3'(i)) begin
                    partial_cut[i] <= 1'b1;
                end else if (marker_pending[i] == 4'd0) begin
                    partial_cut[i] <= 1'b0;
                end
            end
        end
    end

    // A pair takes its beats in the order they passed the check, so the
    // counts of its beats on their way are kept in that order too, and each
    // take retires the oldest.
    always_comb begin
        for (int pair = 0; pair < 4; pair++) begin
            for (int count = 0; count < 4; count++) begin
                gram_flight_any[pair][count] = gram_flight[pair][count] != 4'd0;
            end
            gram_front[pair] = gram_order[pair][gram_order_out[pair]];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            gram_flight <= '0;
            gram_order_in <= '0;
            gram_order_out <= '0;
        end else begin
            for (int pair = 0; pair < 4; pair++) begin
                if (gram_take && gram_instance[2:1] == 2'(pair)) begin
                    gram_order_in[pair] <= gram_order_in[pair] + 4'd1;
                end
                if (gram_taken_q[pair]) begin
                    gram_order_out[pair] <= gram_order_out[pair] + 4'd1;
                end
                for (int count = 0; count < 4; count++) begin
                    gram_flight[pair][count] <= gram_flight[pair][count]
                        + 4'(gram_take && gram_instance[2:1] == 2'(pair) && gram_port.slot == 2'(count))
                        - 4'(gram_taken_q[pair] && gram_front[pair] == 2'(count));
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 4; pair++) begin
            if (gram_take && gram_instance[2:1] == 2'(pair)) begin
                gram_order[pair][gram_order_in[pair]] <= gram_port.slot;
            end
        end
    end

    // The checks below start at the first reset, since the state before it
    // is arbitrary
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            checks_armed <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset && checks_armed) begin
            for (int i = 0; i < 8; i++) begin
                assert (!(marker_pending[i] == 4'd0 && marker_taken_q[i]))
                    else $error("instance %0d took a marker that was not sent", i);
                assert (!(marker_pending[i] == 4'd15 && marker_sent))
                    else $error("markers on their way to instance %0d overflow", i);
            end
            for (int pair = 0; pair < 4; pair++) begin
                assert (!(gram_order_in[pair] + 4'd1 == gram_order_out[pair] && gram_take && gram_instance[2:1] == 2'(pair)))
                    else $error("Gram beats on their way to pair %0d overflow", pair);
                assert (!(gram_taken_q[pair] && gram_flight_any[pair] == 4'd0))
                    else $error("pair %0d took a Gram beat that was not on its way", pair);
            end
        end
    end

    // Events, registered before they reach the counters
    always_ff @(posedge clk) begin
        if (reset) begin
            event_re <= 1'b0;
            event_matrix <= 1'b0;
            event_drop <= 1'b0;
            event_error <= 4'd0;
        end else begin
            event_re <= head_pass && re_stage_in_ready[0];
            event_matrix <= gram_take && gram_port.beat == 4'd15;
            event_drop <= head_drop_range || head_drop_missing;
            event_error[0] <= head_drop_range;
            event_error[1] <= head_drop_missing;
            event_error[2] <= gram_drop_order || (gram_take && gram_abandons);
            event_error[3] <= gram_drop_range;
        end
    end

    // Stages
    genvar k;
    generate
        for (k = 0; k < 4; k++) begin : g_stage
            localparam logic [2:0] EVEN = 3'(2 * k);
            localparam logic [2:0] ODD = 3'(2 * k + 1);

            gram_beat_t gram_out;
            logic       gram_out_valid;
            logic       gram_out_ready;
            gram_beat_t gram_next;
            logic       gram_next_valid;
            logic       gram_to_even;
            logic       gram_to_odd;
            re_beat_t   re_out;
            logic       re_out_valid;
            logic       re_out_ready;
            re_beat_t   re_next;
            logic       re_next_valid;
            logic       re_to_even;
            logic       re_to_odd;
            logic       even_done;
            logic       odd_done;
            logic       taken_even;
            logic       taken_odd;
            logic       offer_even;
            logic       offer_odd;
            logic       taken_even_next;
            logic       taken_odd_next;
            logic       gram_valid_even;
            logic       gram_valid_odd;
            logic       re_valid_even;
            logic       re_valid_odd;

            stream_slice #(
                .WIDTH ($bits(gram_beat_t))
            ) u_gram_stage (
                .clk        (clk),
                .reset      (reset),
                .in_valid   (gram_stage_in_valid[k]),
                .in_ready   (gram_stage_in_ready[k]),
                .in_data    (gram_stage_in[k]),
                .out_valid  (gram_out_valid),
                .out_ready  (gram_out_ready),
                .out_data   (gram_out),
                .next_valid (gram_next_valid),
                .next_data  (gram_next)
            );

            stream_slice #(
                .WIDTH ($bits(re_beat_t))
            ) u_re_stage (
                .clk        (clk),
                .reset      (reset),
                .in_valid   (re_stage_in_valid[k]),
                .in_ready   (re_stage_in_ready[k]),
                .in_data    (re_stage_in[k]),
                .out_valid  (re_out_valid),
                .out_ready  (re_out_ready),
                .out_data   (re_out),
                .next_valid (re_next_valid),
                .next_data  (re_next)
            );

            // Gram dealing
            assign gram_to_even = gram_out.group[2:0] == EVEN;
            assign gram_to_odd = gram_out.group[2:0] == ODD;
            assign part_gram_valid[EVEN] = gram_valid_even;
            assign part_gram_valid[ODD] = gram_valid_odd;
            assign pair_gram_data[k] = gram_out.data;
            assign pair_gram_grp[k] = gram_out.group[5:3];
            assign pair_gram_beat[k] = gram_out.beat;
            assign pair_gram_slot[k] = gram_out.slot;

            // RE dealing, markers go to both instances and on north
            assign re_to_even = re_out.mark || re_out.group[2:0] == EVEN;
            assign re_to_odd = re_out.mark || re_out.group[2:0] == ODD;
            assign offer_even = re_out_valid && re_to_even && !taken_even;
            assign offer_odd = re_out_valid && re_to_odd && !taken_odd;
            assign part_re_valid[EVEN] = re_valid_even;
            assign part_re_valid[ODD] = re_valid_odd;
            assign even_done = !re_to_even || taken_even || part_re_ready[EVEN];
            assign odd_done = !re_to_odd || taken_odd || part_re_ready[ODD];
            assign pair_re_mark[k] = re_out.mark;
            assign pair_re_data[k] = re_out.re.data;
            assign pair_re_grp[k] = re_out.group[5:3];
            assign pair_re_sc[k] = re_out.re.sc;
            assign pair_re_sym[k] = re_out.re.sym;
            assign pair_re_slot[k] = re_out.re.slot;

            if (k < 3) begin : g_north
                logic re_to_north;
                logic north_done;
                logic taken_north;

                assign gram_out_ready = gram_to_even ? part_gram_ready[EVEN] : gram_to_odd ? part_gram_ready[ODD] : gram_stage_in_ready[k + 1];
                assign gram_stage_in_valid[k + 1] = gram_out_valid && !gram_to_even && !gram_to_odd;
                assign gram_stage_in[k + 1] = gram_out;

                assign re_to_north = re_out.mark || re_out.group[2:1] != 2'(k);
                assign north_done = !re_to_north || taken_north || re_stage_in_ready[k + 1];
                assign re_out_ready = even_done && odd_done && north_done;
                assign re_stage_in_valid[k + 1] = re_out_valid && re_to_north && !taken_north;
                assign re_stage_in[k + 1] = re_out;

                always_ff @(posedge clk) begin
                    if (reset || (re_out_valid && re_out_ready)) begin
                        taken_north <= 1'b0;
                    end else if (re_stage_in_valid[k + 1] && re_stage_in_ready[k + 1]) begin
                        taken_north <= 1'b1;
                    end
                end
            end else begin : g_last
                assign gram_out_ready = gram_to_even ? part_gram_ready[EVEN] : part_gram_ready[ODD];
                assign re_out_ready = even_done && odd_done;
            end

            // A marker stays until every consumer has taken it
            assign taken_even_next = !(re_out_valid && re_out_ready) && (taken_even || (offer_even && part_re_ready[EVEN]));
            assign taken_odd_next = !(re_out_valid && re_out_ready) && (taken_odd || (offer_odd && part_re_ready[ODD]));

            always_ff @(posedge clk) begin
                if (reset) begin
                    taken_even <= 1'b0;
                    taken_odd <= 1'b0;
                end else begin
                    taken_even <= taken_even_next;
                    taken_odd <= taken_odd_next;
                end
            end

            // Partition valids
            //
            // The partition spends most of the cycle behind its valid pins,
            // so each pin is driven by a flop of its own that drives nothing
            // else. The flop decodes the slices' next state, and the checks
            // below hold it to the decode of their output.
            always_ff @(posedge clk) begin
                if (reset) begin
                    gram_valid_even <= 1'b0;
                    gram_valid_odd <= 1'b0;
                    re_valid_even <= 1'b0;
                    re_valid_odd <= 1'b0;
                end else begin
                    gram_valid_even <= gram_next_valid && gram_next.group[2:0] == EVEN;
                    gram_valid_odd <= gram_next_valid && gram_next.group[2:0] == ODD;
                    re_valid_even <= re_next_valid && (re_next.mark || re_next.group[2:0] == EVEN) && !taken_even_next;
                    re_valid_odd <= re_next_valid && (re_next.mark || re_next.group[2:0] == ODD) && !taken_odd_next;
                end
            end

            // Beats taken at the pair's pins, registered here so that one
            // wire a pair reaches back to the marker check
            logic gram_taken;

            always_ff @(posedge clk) begin
                if (reset) begin
                    gram_taken <= 1'b0;
                end else begin
                    gram_taken <= (gram_valid_even && part_gram_ready[EVEN]) || (gram_valid_odd && part_gram_ready[ODD]);
                end
            end

            assign gram_taken_q[k] = gram_taken;

            always_ff @(posedge clk) begin
                if (!reset && checks_armed) begin
                    assert (gram_valid_even == (gram_out_valid && gram_to_even))
                        else $error("Gram valid of instance %0d out of step with stage %0d", EVEN, k + 1);
                    assert (gram_valid_odd == (gram_out_valid && gram_to_odd))
                        else $error("Gram valid of instance %0d out of step with stage %0d", ODD, k + 1);
                    assert (re_valid_even == offer_even)
                        else $error("RE valid of instance %0d out of step with stage %0d", EVEN, k + 1);
                    assert (re_valid_odd == offer_odd)
                        else $error("RE valid of instance %0d out of step with stage %0d", ODD, k + 1);
                end
            end
        end
    endgenerate

endmodule
