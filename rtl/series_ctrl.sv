// Slot scheduler of the series engine. Slots of SLOT_CYCLES alternate between
// contexts A and B, and each context runs one vector over three of its own
// slots. A's vectors start in slots 0 mod 6 and B's in slots 3 mod 6, so the
// starts are evenly spaced. A vector is taken TAKE_CYCLE into the slot before
// its first one, with corrections ahead of REs. The scheduler also issues
// the bank reads: 16 row reads and two side reads per slot, on a fixed plan.
module series_ctrl
    import mdet_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    // RE buffer head
    input  logic        head_valid,
    input  logic        head_mark,
    input  logic [2:0]  head_group,
    input  logic [11:0] head_sc,
    input  logic [3:0]  head_sym,
    input  logic [1:0]  head_slot,
    output logic        head_take,
    output logic        head_free,

    // Bank flags
    input  logic [1:0]  bank_owned,
    input  logic [1:0]  bank_owner [2],
    input  logic [7:0]  group_ready [2],
    output logic        release_banks,
    output logic [1:0]  release_slot,
    input  logic [1:0]  bank_frees,

    // Output places
    input  logic        place_free,
    output logic        reserve,

    // Correction
    input  logic        unit_request,
    input  logic        unit_bank,
    input  logic [2:0]  unit_group,
    input  logic [2:0]  unit_k,
    output logic        unit_taken,
    input  logic        correction_busy,
    input  logic        correction_bank,

    // Series progress
    input  logic        t0_done,
    input  logic        finish_valid,
    input  logic        finish_ctx,

    // Bank reads
    output logic        engine_read,
    output logic        engine_bank,
    output logic [7:0]  engine_address,

    // Read data users, one cycle after the read
    output logic        row_capture,
    output logic [1:0]  row_capture_column,
    output logic        row_capture_half,
    output logic        side_capture,
    output side_kind_t  side_capture_kind,
    output logic        side_capture_ctx,
    output logic        snoop_capture,
    output logic        snoop_capture_half,

    // Slot launch for the MAC columns
    output logic        launch,
    output logic        launch_ctx,
    output logic [1:0]  launch_product,

    // Context descriptors
    output vector_kind_t ctx_kind [2],
    output logic [2:0]  ctx_k [2],
    output logic [11:0] ctx_sc [2],
    output logic [3:0]  ctx_sym [2],
    output logic [1:0]  ctx_slot [2]
);

    localparam int C = MAC_COLUMNS;
    localparam int R = ROWS_PER_COLUMN;
    localparam int L = SLOT_CYCLES;

    typedef struct packed {
        logic       valid;
        logic       next;
        logic [1:0] column;
        logic [1:0] set;
        logic       half;
    } row_read_t;

    // Row read plan. Column c reads half h of row set m at 7m - 4 + c + 3h
    // (m = R is row set 0 of the next slot), which lands each word after the
    // last use of the word it replaces and before its own first use. Four
    // columns need both slot ends and get their own plan.
    function automatic row_read_t plan_at(input int cycle);
        row_read_t plan;
        plan = '0;
        if (C == 4) begin
            if (cycle == 0) begin
                plan = '{1'b1, 1'b0, 2'd3, 2'd0, 1'b1};
            end else if (cycle <= 4) begin
                plan = '{1'b1, 1'b0, 2'(cycle - 1), 2'd1, 1'b0};
            end else if (cycle <= 8) begin
                plan = '{1'b1, 1'b0, 2'(cycle - 5), 2'd1, 1'b1};
            end else if (cycle >= 11 && cycle <= 14) begin
                plan = '{1'b1, 1'b1, 2'(cycle - 11), 2'd0, 1'b0};
            end else if (cycle >= 15) begin
                plan = '{1'b1, 1'b1, 2'(cycle - 15), 2'd0, 1'b1};
            end
        end else begin
            for (int m = 1; m <= R; m++) begin
                for (int c = 0; c < C; c++) begin
                    for (int h = 0; h < 2; h++) begin
                        if (m == R || c + m * C < LAYERS) begin
                            if (7 * m - 4 + c + 3 * h == cycle) begin
                                plan = '{1'b1, m == R, 2'(c), 2'(m % R), 1'(h)};
                            end else if (7 * m - 4 + c + 3 * h - L == cycle) begin
                                plan = '{1'b1, 1'b0, 2'(c), 2'd0, 1'(h)};
                            end
                        end
                    end
                end
            end
        end
        return plan;
    endfunction

    logic [2:0]   phase;
    logic [4:0]   cycle;
    logic [1:0]   busy;
    logic [1:0]   started [2];
    logic [1:0]   ctx_bank;
    logic [2:0]   ctx_group [2];
    logic         current_active;
    logic [1:0]   current_product;
    logic         column_pending;
    logic         column_bank;
    logic [2:0]   column_group;
    logic [2:0]   column_k;
    logic         head_held;

    logic         idle;
    logic         take_slot;
    logic         target;
    logic         head_bank;
    logic         head_ready;
    logic         take_unit;
    logic         take_column;
    logic         take_re;
    logic         take;
    logic         advance;
    logic         slot_end;
    logic [2:0]   next_phase;
    logic         next_ctx;
    logic         current_ctx;
    logic         next_active;
    row_read_t    plan;
    logic         read_ctx;
    logic         read_active;
    logic [2:0]   read_row;
    logic         row_read;
    logic         side_read;
    side_kind_t   side_kind;
    logic         side_ctx;
    logic [7:0]   side_address;
    logic         snoop;
    logic         re_in_engine;

    // Timer
    assign idle = busy == 2'b00;
    assign take_slot = cycle == 5'(TAKE_CYCLE) && (phase == 3'd2 || phase == 3'd5);
    assign target = phase != 3'd5;
    assign slot_end = cycle == 5'(L - 1);
    assign next_phase = phase == 3'd5 ? 3'd0 : phase + 3'd1;
    assign current_ctx = phase[0];
    assign next_ctx = next_phase[0];
    assign next_active = busy[next_ctx] && started[next_ctx] != 2'd3;
    assign advance = take || !idle;

    // Take
    assign head_bank = head_slot[0];
    assign head_ready = bank_owned[head_bank] && bank_owner[head_bank] == head_slot
                        && group_ready[head_bank][head_group];
    assign take_unit = take_slot && !target && unit_request && !busy[0];
    assign take_column = take_slot && target && column_pending && !busy[1];
    assign take_re = take_slot && !busy[target] && head_valid && !head_mark && head_ready
                     && place_free && !(target ? column_pending : unit_request);
    assign take = take_unit || take_column || take_re;

    assign reserve = take_re;
    assign unit_taken = take_unit;

    // The checks below start at the first reset, since the state before it
    // is arbitrary
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            checks_armed <= 1'b1;
        end
    end

    // A context frees itself when its last row leaves the scale unit, two
    // cycles ahead of its next take at four columns (take cycle 8). A finish
    // in or after the take cycle would skip the take and halve the rate.
    always_ff @(posedge clk) begin
        if (!reset && checks_armed && take_slot) begin
            assert (!(busy[target] && started[target] == 2'd3))
                else $error("take of context %0d while its vector is still busy", target);
        end
    end

    // Markers wait for every earlier RE to leave the engine and for the
    // correction to be off the banks that they release.
    assign re_in_engine = (busy[0] && ctx_kind[0] == KIND_RE) || (busy[1] && ctx_kind[1] == KIND_RE);
    assign release_banks = head_valid && head_mark && !re_in_engine
                           && !(correction_busy && bank_frees[correction_bank]);
    assign release_slot = head_slot;
    assign head_take = take_re || release_banks;
    assign head_free = release_banks || (t0_done && head_held);

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= 3'd5;
            cycle <= 5'(TAKE_CYCLE);
            current_active <= 1'b0;
            current_product <= '0;
        end else if (!advance) begin
            phase <= 3'd5;
            cycle <= 5'(TAKE_CYCLE);
            current_active <= 1'b0;
        end else if (slot_end) begin
            phase <= next_phase;
            cycle <= '0;
            current_active <= next_active;
            current_product <= started[next_ctx] + 2'd1;
        end else begin
            cycle <= cycle + 5'd1;
        end
    end

    assign launch = advance && slot_end && next_active;
    assign launch_ctx = next_ctx;
    assign launch_product = started[next_ctx] + 2'd1;

    // Contexts
    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= '0;
            started[0] <= '0;
            started[1] <= '0;
            column_pending <= 1'b0;
            head_held <= 1'b0;
        end else begin
            if (finish_valid) begin
                busy[finish_ctx] <= 1'b0;
            end
            if (take) begin
                busy[target] <= 1'b1;
                started[target] <= '0;
            end
            if (launch) begin
                started[next_ctx] <= started[next_ctx] + 2'd1;
            end
            if (take_unit) begin
                column_pending <= 1'b1;
            end else if (take_column) begin
                column_pending <= 1'b0;
            end
            if (take_re) begin
                head_held <= 1'b1;
            end else if (t0_done) begin
                head_held <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_unit) begin
            column_bank <= unit_bank;
            column_group <= unit_group;
            column_k <= unit_k;
        end
        if (take) begin
            if (take_unit) begin
                ctx_kind[target] <= KIND_UNIT;
                ctx_bank[target] <= unit_bank;
                ctx_group[target] <= unit_group;
                ctx_k[target] <= unit_k;
            end else if (take_column) begin
                ctx_kind[target] <= KIND_COLUMN;
                ctx_bank[target] <= column_bank;
                ctx_group[target] <= column_group;
                ctx_k[target] <= column_k;
            end else begin
                ctx_kind[target] <= KIND_RE;
                ctx_bank[target] <= head_bank;
                ctx_group[target] <= head_group;
                ctx_k[target] <= '0;
            end
            ctx_sc[target] <= head_sc;
            ctx_sym[target] <= head_sym;
            ctx_slot[target] <= head_slot;
        end
    end

    // Row reads
    assign plan = plan_at(int'(cycle));
    assign read_ctx = plan.next ? next_ctx : current_ctx;
    assign read_active = plan.next ? next_active : current_active;
    assign read_row = 3'(plan.column) + 3'(plan.set) * 3'(C);
    assign row_read = plan.valid && read_active;

    // Side reads: the two dinv words of the vector just taken, then the
    // inv_mu and SINR words of the RE that started three and four slots back.
    always_comb begin
        side_kind = SIDE_DINV_LOW;
        side_ctx = !current_ctx;
        side_read = 1'b0;
        side_address = DINV_BASE + {4'd0, ctx_group[side_ctx], 1'b0};
        case (phase)
            3'd2, 3'd5: begin
                if (cycle == 5'(SIDE_CYCLE) || cycle == 5'(SECOND_SIDE_CYCLE)) begin
                    side_read = busy[side_ctx] && started[side_ctx] == 2'd0;
                end
                if (cycle == 5'(SECOND_SIDE_CYCLE)) begin
                    side_kind = SIDE_DINV_HIGH;
                    side_address = DINV_BASE + {4'd0, ctx_group[side_ctx], 1'b1};
                end
            end
            3'd0, 3'd3: begin
                side_kind = SIDE_INV_MU;
                side_address = INV_MU_BASE + {5'd0, ctx_group[side_ctx]};
                side_read = cycle == 5'(SIDE_CYCLE) && busy[side_ctx]
                            && ctx_kind[side_ctx] == KIND_RE && started[side_ctx] == 2'd2;
            end
            default: begin
                side_kind = SIDE_SINR;
                side_ctx = current_ctx;
                side_address = SINR_BASE + {5'd0, ctx_group[side_ctx]};
                side_read = cycle == 5'(SIDE_CYCLE) && busy[side_ctx]
                            && ctx_kind[side_ctx] == KIND_RE && started[side_ctx] == 2'd3;
            end
        endcase
    end

    assign engine_read = row_read || side_read;
    assign engine_bank = side_read ? ctx_bank[side_ctx] : ctx_bank[read_ctx];
    assign engine_address = side_read ? side_address
                                      : {1'b0, ctx_group[read_ctx], read_row, plan.half};

    // Row k of a unit vector's first slot is also a(k), kept for the column
    // vector that follows.
    assign snoop = row_read && ctx_kind[read_ctx] == KIND_UNIT && read_row == ctx_k[read_ctx]
                   && (plan.next ? started[next_ctx] == 2'd0 : current_product == 2'd1);

    always_ff @(posedge clk) begin
        if (reset) begin
            row_capture <= 1'b0;
            side_capture <= 1'b0;
            snoop_capture <= 1'b0;
        end else begin
            row_capture <= row_read;
            side_capture <= side_read;
            snoop_capture <= snoop;
        end
    end

    always_ff @(posedge clk) begin
        row_capture_column <= plan.column;
        row_capture_half <= plan.half;
        side_capture_kind <= side_kind;
        side_capture_ctx <= side_ctx;
        snoop_capture_half <= plan.half;
    end

endmodule
