// Correction of one group at a time. We read the diagonal and divide for
// dinv, write the dinv word, and then run the eight pairs e(k), a(k) through
// the series engine. Each pair gives one column of B = W (A - lambda I),
// which is folded into mu, I and N as soon as it arrives. After the last
// column the shared divider makes inv_mu and the SINR quotient, the two side
// words are written and the group is marked ready in its bank.
module group_correction
    import mdet_pkg::*;
(
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic [23:0]        lambda,
    input  logic               lambda_ready,

    // Bank flags
    input  logic [7:0]         group_pending [2],
    input  logic               release_banks,
    output logic               group_done,
    output logic               group_done_bank,
    output logic [2:0]         group_done_index,
    output logic               busy,
    output logic               bank,

    // Bank access
    output logic               access_valid,
    output logic               access_write,
    output logic               access_bank,
    output logic [7:0]         access_address,
    output logic [127:0]       access_wdata,
    input  logic               access_grant,
    input  logic [127:0]       access_data,

    // Divider
    output logic               divide_start,
    output logic [4:0]         divide_width,
    output logic [43:0]        divide_numerator,
    output logic [37:0]        divide_denominator,
    input  logic               divide_done,
    input  logic [24:0]        divide_quotient,

    // Series engine
    output logic               unit_request,
    output logic               unit_bank,
    output logic [2:0]         unit_group,
    output logic [2:0]         unit_k,
    input  logic               unit_taken,
    input  logic               snoop_capture,
    input  logic               snoop_capture_half,
    input  logic [127:0]       read_data,
    output logic [255:0]       column_vector,
    output logic [15:0]        unit_value,
    input  logic               done_valid,
    input  vector_kind_t       done_kind,
    input  logic [2:0]         done_index,
    input  logic               done_last,
    input  logic signed [17:0] done_real,
    input  logic signed [17:0] done_imag,

    // Events
    output logic               error_diagonal,
    output logic               error_gain
);

    typedef enum logic [3:0] {
        IDLE,
        DIAG_READ,
        DIAG_WAIT,
        DIAG_DIVIDE,
        DINV_WRITE_LOW,
        DINV_WRITE_HIGH,
        SERIES,
        FINAL_SQUARE,
        FINAL_POWER,
        FINAL_MU,
        FINAL_MU_WAIT,
        FINAL_SINR,
        FINAL_SINR_WAIT,
        WRITE_INV_MU,
        WRITE_SINR,
        FINISH
    } state_t;

    typedef enum logic [1:0] {
        COLUMN_IDLE,
        COLUMN_V,
        COLUMN_LOAD,
        COLUMN_ISSUE
    } column_state_t;

    typedef enum logic [2:0] {
        OP_NONE,
        OP_V,
        OP_POWER,
        OP_NOISE,
        OP_SQUARE
    } operation_t;

    state_t             state;
    logic [2:0]         group;
    logic [3:0]         last_pick;
    logic [23:0]        lambda_q;
    logic [2:0]         layer;
    logic [15:0]        diagonal;
    logic [3:0]         request_k;
    logic [2:0]         snoop_k;
    logic [3:0]         columns_done;
    logic [23:0]        dinv [LAYERS];
    logic [3:0]         shift;
    logic [22:0]        v_round;
    logic [4:0]         v_shift;
    logic [23:0]        largest;
    logic [23:0]        new_dinv;
    logic [15:0]        inv_mu [LAYERS];
    logic [11:0]        sinr [LAYERS];
    logic [31:0]        power;
    logic               pick_found;
    logic [3:0]         pick;
    logic               next_found;
    logic [3:0]         next_pick;
    logic               next_valid;
    logic signed [15:0] final_mu;
    logic [35:0]        final_interference;
    logic signed [36:0] final_noise;
    logic [37:0]        final_denominator;

    column_state_t      column_state;
    logic [2:0]         column_k;
    logic [3:0]         column_step;
    logic [2:0]         column_layer;
    logic [1:0]         column_issue;
    logic [35:0]        captured [LAYERS];
    logic [31:0]        v [LAYERS];
    logic signed [15:0] b_real;
    logic signed [15:0] b_imag;
    logic signed [15:0] mu [LAYERS];
    logic [35:0]        interference [LAYERS];
    logic signed [36:0] noise [LAYERS];

    logic signed [24:0] multiply_a;
    logic signed [17:0] multiply_b;
    logic signed [24:0] operand_a;
    logic signed [17:0] operand_b;
    logic signed [42:0] multiply_product;
    operation_t         operation;
    operation_t         operation_pipe [3];
    logic [3:0]         operand_index_pipe [3];
    logic               operand_own_pipe [3];
    logic               v_clk;
    logic               v_write;
    logic [3:0]         v_index;
    logic signed [42:0] v_sum;
    logic signed [15:0] v_value;

    assign busy = state != IDLE;

    // Next pending group after the last one served. The search is
    // registered, so a group is started only if its flag is still set, because
    // a release or the group's own completion may have cleared it meanwhile.
    always_comb begin
        next_found = 1'b0;
        next_pick = last_pick;
        for (int i = 16; i >= 1; i--) begin
            logic [3:0] candidate;
            candidate = last_pick + 4'(i);
            if (group_pending[candidate[3]][candidate[2:0]]) begin
                next_found = 1'b1;
                next_pick = candidate;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            next_valid <= 1'b0;
        end else begin
            next_valid <= next_found && state == IDLE;
        end
    end

    always_ff @(posedge clk) begin
        pick <= next_pick;
    end

    assign pick_found = next_valid && group_pending[pick[3]][pick[2:0]];

    // Group sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            last_pick <= 4'd15;
            access_write <= 1'b0;
            error_diagonal <= 1'b0;
            error_gain <= 1'b0;
        end else begin
            error_diagonal <= 1'b0;
            error_gain <= 1'b0;
            case (state)
                IDLE: begin
                    if (pick_found && lambda_ready && !release_banks) begin
                        state <= DIAG_READ;
                        last_pick <= pick;
                    end
                end
                DIAG_READ: begin
                    if (access_grant) begin
                        state <= DIAG_WAIT;
                    end
                end
                DIAG_WAIT: begin
                    state <= DIAG_DIVIDE;
                end
                DIAG_DIVIDE: begin
                    if ($signed(diagonal) <= 16'sd0 || divide_done) begin
                        error_diagonal <= $signed(diagonal) <= 16'sd0;
                        state <= layer == 3'd7 ? DINV_WRITE_LOW : DIAG_READ;
                        access_write <= layer == 3'd7;
                    end
                end
                DINV_WRITE_LOW: begin
                    if (access_grant) begin
                        state <= DINV_WRITE_HIGH;
                    end
                end
                DINV_WRITE_HIGH: begin
                    if (access_grant) begin
                        state <= SERIES;
                        access_write <= 1'b0;
                    end
                end
                SERIES: begin
                    if (columns_done == 4'd8 && column_state == COLUMN_IDLE
                        && operation_pipe[0] == OP_NONE && operation_pipe[1] == OP_NONE
                        && operation_pipe[2] == OP_NONE && !v_write) begin
                        state <= FINAL_SQUARE;
                    end
                end
                FINAL_SQUARE: begin
                    state <= FINAL_POWER;
                end
                FINAL_POWER: begin
                    if (operation_pipe[2] == OP_SQUARE) begin
                        state <= FINAL_MU;
                    end
                end
                FINAL_MU: begin
                    error_gain <= final_mu <= 16'sd0 || final_mu >= 16'sd8192;
                    state <= final_mu > 16'sd0 ? FINAL_MU_WAIT : FINAL_SINR;
                end
                FINAL_MU_WAIT: begin
                    if (divide_done) begin
                        state <= FINAL_SINR;
                    end
                end
                FINAL_SINR: begin
                    state <= FINAL_SINR_WAIT;
                end
                FINAL_SINR_WAIT: begin
                    if (divide_done) begin
                        state <= layer == 3'd7 ? WRITE_INV_MU : FINAL_SQUARE;
                        access_write <= layer == 3'd7;
                    end
                end
                WRITE_INV_MU: begin
                    if (access_grant) begin
                        state <= WRITE_SINR;
                    end
                end
                WRITE_SINR: begin
                    if (access_grant) begin
                        state <= FINISH;
                        access_write <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign group_done = state == FINISH;
    assign group_done_bank = bank;
    assign group_done_index = group;

    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                bank <= pick[3];
                group <= pick[2:0];
                lambda_q <= lambda;
                layer <= '0;
                request_k <= '0;
            end
            DIAG_WAIT: begin
                diagonal <= access_data[32 * layer[1:0] +: 16];
            end
            DIAG_DIVIDE: begin
                if ($signed(diagonal) <= 16'sd0 || divide_done) begin
                    dinv[layer] <= new_dinv;
                    if (layer == 3'd0 || new_dinv > largest) begin
                        largest <= new_dinv;
                    end
                    layer <= layer + 3'd1;
                end
                access_wdata <= {32'd0, dinv[3], dinv[2], dinv[1], dinv[0]};
            end
            DINV_WRITE_LOW: begin
                if (access_grant) begin
                    access_wdata <= {32'd0, dinv[7], dinv[6], dinv[5], dinv[4]};
                end
                shift <= unit_shift(largest);
                v_round <= 23'd4194304 >> unit_shift(largest);
                v_shift <= 5'd23 - {1'b0, unit_shift(largest)};
            end
            SERIES: begin
                if (unit_taken) begin
                    request_k <= request_k + 4'd1;
                end
            end
            FINAL_SQUARE: begin
                final_mu <= mu[layer];
                final_interference <= interference[layer];
                final_noise <= noise[layer];
            end
            FINAL_POWER: begin
                power <= final_mu > 16'sd0 ? multiply_product[31:0] : 32'd0;
                final_denominator <= sinr_denominator(final_interference, final_noise);
            end
            FINAL_MU: begin
                if (final_mu <= 16'sd0) begin
                    inv_mu[layer] <= 16'hFFFF;
                end
            end
            FINAL_MU_WAIT: begin
                if (divide_done) begin
                    inv_mu[layer] <= divide_quotient[15:0];
                end
            end
            FINAL_SINR_WAIT: begin
                if (divide_done) begin
                    sinr[layer] <= sinr_field(divide_quotient);
                    layer <= layer + 3'd1;
                end
                for (int j = 0; j < LAYERS; j++) begin
                    access_wdata[16 * j +: 16] <= inv_mu[j];
                end
            end
            WRITE_INV_MU: begin
                if (access_grant) begin
                    access_wdata <= '0;
                    for (int j = 0; j < LAYERS; j++) begin
                        access_wdata[12 * j +: 12] <= sinr[j];
                    end
                end
            end
            default: begin
            end
        endcase
    end

    // Bank access. The write flag and the write word are registers, loaded
    // as the state moves into each write, so that the wide write data does
    // not hang on a decode of the state.
    always_comb begin
        access_valid = 1'b0;
        access_address = {1'b0, group, layer, layer[2]};
        case (state)
            DIAG_READ: begin
                access_valid = 1'b1;
            end
            DINV_WRITE_LOW: begin
                access_valid = 1'b1;
                access_address = DINV_BASE + {4'd0, group, 1'b0};
            end
            DINV_WRITE_HIGH: begin
                access_valid = 1'b1;
                access_address = DINV_BASE + {4'd0, group, 1'b1};
            end
            WRITE_INV_MU: begin
                access_valid = 1'b1;
                access_address = INV_MU_BASE + {5'd0, group};
            end
            WRITE_SINR: begin
                access_valid = 1'b1;
                access_address = SINR_BASE + {5'd0, group};
            end
            default: begin
            end
        endcase
    end
    assign access_bank = bank;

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
            assert (access_write == (state inside {DINV_WRITE_LOW, DINV_WRITE_HIGH, WRITE_INV_MU, WRITE_SINR}))
                else $error("correction write flag out of step with state %0d", state);
        end
    end

    // Divider
    always_comb begin
        divide_start = 1'b0;
        divide_width = 5'd24;
        divide_numerator = 44'd1 << 28;
        divide_denominator = {22'd0, access_data[32 * layer[1:0] +: 16]};
        case (state)
            DIAG_WAIT: begin
                divide_start = $signed(access_data[32 * layer[1:0] +: 16]) > 16'sd0;
            end
            FINAL_MU: begin
                divide_start = final_mu > 16'sd0;
                divide_width = 5'd16;
                divide_numerator = 44'd1 << 27;
                divide_denominator = {22'd0, final_mu};
            end
            FINAL_SINR: begin
                divide_start = 1'b1;
                divide_width = 5'd25;
                divide_numerator = {power, 12'd0};
                divide_denominator = final_denominator;
            end
            default: begin
            end
        endcase
    end

    // Unit vectors shrink by 2^-shift when the largest dinv needs more than
    // 15 bits, and v gets the factor back. The largest dinv is kept as the
    // layers are divided.
    assign new_dinv = $signed(diagonal) <= 16'sd0 ? 24'hFFFFFF : divide_quotient[23:0];

    assign unit_value = 16'd8192 >> shift;

    // Pair requests
    assign unit_request = state == SERIES && request_k != 4'd8;
    assign unit_bank = bank;
    assign unit_group = group;
    assign unit_k = request_k[2:0];

    // a(k) from row k of the stored matrix, read during e(k)'s first slot
    logic a_clk;

    clock_gate u_column_gate (
        .clk         (clk),
        .enable      (snoop_capture),
        .test_enable (scan_en),
        .gated_clk   (a_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            snoop_k <= '0;
        end else if (unit_taken) begin
            snoop_k <= unit_k;
        end
    end

    // Select the half by decode and keep every part-select offset constant.
    // Yosys turns a write at a variable offset into a read at a negative
    // offset, which Verilator evaluates wrongly in the mutation bench.
    always_ff @(posedge a_clk) begin
        for (int j = 0; j < LAYERS; j++) begin
            if (j / 4 == int'(snoop_capture_half)) begin
                column_vector[32 * j +: 16] <= halve(17'($signed(read_data[32 * (j % 4) +: 16])) + 17'sd1);
                column_vector[32 * j + 16 +: 16] <= 3'(j) == snoop_k ? 16'd0
                    : halve(17'sd1 - 17'($signed(read_data[32 * (j % 4) + 16 +: 16])));
            end
        end
    end

    // Series results: w of e(k) or u of a(k)
    logic result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (done_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        captured[done_index] <= {done_imag, done_real};
    end

    // Column engine: v = lambda w, then B, mu, I and N, one product a cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            column_state <= COLUMN_IDLE;
            columns_done <= '0;
        end else begin
            if (state == IDLE) begin
                columns_done <= '0;
            end
            case (column_state)
                COLUMN_IDLE: begin
                    if (done_valid && done_last) begin
                        column_state <= done_kind == KIND_UNIT ? COLUMN_V : COLUMN_LOAD;
                    end
                end
                COLUMN_V: begin
                    if (column_step == 4'd15) begin
                        column_state <= COLUMN_IDLE;
                    end
                end
                COLUMN_LOAD: begin
                    column_state <= COLUMN_ISSUE;
                end
                default: begin
                    if (column_issue == 2'd3 && column_layer == 3'd7) begin
                        column_state <= COLUMN_IDLE;
                        columns_done <= columns_done + 4'd1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (column_state)
            COLUMN_IDLE: begin
                column_step <= '0;
                column_layer <= '0;
                column_issue <= '0;
                column_k <= columns_done[2:0];
            end
            COLUMN_V: begin
                column_step <= column_step + 4'd1;
            end
            COLUMN_LOAD: begin
                column_issue <= '0;
            end
            default: begin
                column_issue <= column_issue + 2'd1;
                if (column_issue == 2'd3) begin
                    column_layer <= column_layer + 3'd1;
                end
            end
        endcase
    end

    // B(j, k) = sat16(u(j) - v(j)), loaded ahead of its four products. The
    // u and v words of the layer to load next are picked a cycle or more
    // ahead, because load_layer only advances at a load.
    logic [2:0]  load_layer;
    logic        load_b;
    logic [35:0] u_word;
    logic [31:0] v_word;

    assign load_b = column_state == COLUMN_LOAD || (column_state == COLUMN_ISSUE && column_issue == 2'd3);

    always_ff @(posedge clk) begin
        if (column_state == COLUMN_IDLE) begin
            load_layer <= '0;
        end else if (load_b) begin
            load_layer <= load_layer + 3'd1;
        end
        u_word <= captured[load_layer];
        v_word <= v[load_layer];
    end

    always_ff @(posedge clk) begin
        if (load_b) begin
            b_real <= difference16(u_word[17:0], v_word[15:0]);
            b_imag <= difference16(u_word[35:18], v_word[31:16]);
        end
        if (load_b && load_layer == column_k) begin
            mu[column_k] <= difference16(u_word[17:0], v_word[15:0]);
        end
    end

    // Shared multiplier
    always_comb begin
        operation = OP_NONE;
        multiply_a = 25'({1'b0, lambda_q});
        multiply_b = 18'(captured[column_step[3:1]] >> (column_step[0] ? 18 : 0));
        case (column_state)
            COLUMN_V: begin
                operation = OP_V;
            end
            COLUMN_ISSUE: begin
                operation = column_issue[1] ? OP_NOISE : OP_POWER;
                multiply_a = column_issue[0] ? 25'(b_imag) : 25'(b_real);
                case (column_issue)
                    2'd0: multiply_b = 18'(b_real);
                    2'd1: multiply_b = 18'(b_imag);
                    2'd2: multiply_b = 18'($signed(v[column_layer][15:0]));
                    default: multiply_b = 18'($signed(v[column_layer][31:16]));
                endcase
            end
            default: begin
            end
        endcase
        if (state == FINAL_SQUARE) begin
            operation = OP_SQUARE;
            multiply_a = 25'(mu[layer]);
            multiply_b = 18'(mu[layer]);
        end
    end

    // Operands are registered ahead of the multiplier
    always_ff @(posedge clk) begin
        operand_a <= multiply_a;
        operand_b <= multiply_b;
    end

    split_multiplier #(.A_WIDTH(25), .B_WIDTH(18), .B_SIGNED(1'b1)) u_multiplier (
        .clk     (clk),
        .a       (operand_a),
        .b       (operand_b),
        .product (multiply_product)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int i = 0; i < 3; i++) begin
                operation_pipe[i] <= OP_NONE;
            end
        end else begin
            operation_pipe[0] <= operation;
            operation_pipe[1] <= operation_pipe[0];
            operation_pipe[2] <= operation_pipe[1];
        end
    end

    always_ff @(posedge clk) begin
        operand_index_pipe[0] <= column_state == COLUMN_V ? column_step : {1'b0, column_layer};
        operand_index_pipe[1] <= operand_index_pipe[0];
        operand_index_pipe[2] <= operand_index_pipe[1];
        operand_own_pipe[0] <= column_layer == column_k;
        operand_own_pipe[1] <= operand_own_pipe[0];
        operand_own_pipe[2] <= operand_own_pipe[1];
    end

    // v = sat16(rnd(lambda w, 23 - shift)), the rounding add registered
    // ahead of the shift. The rounding constant and the shift amount are
    // kept in registers of their own beside shift.
    always_ff @(posedge clk) begin
        if (reset) begin
            v_write <= 1'b0;
        end else begin
            v_write <= operation_pipe[2] == OP_V;
        end
    end

    always_ff @(posedge clk) begin
        v_index <= operand_index_pipe[2];
        v_sum <= multiply_product + 43'(v_round);
    end

    assign v_value = saturate16(v_sum >>> v_shift);

    clock_gate u_v_gate (
        .clk         (clk),
        .enable      (v_write),
        .test_enable (scan_en),
        .gated_clk   (v_clk)
    );

    // Decoded halves, to avoid a part-select at a variable offset
    always_ff @(posedge v_clk) begin
        for (int j = 0; j < LAYERS; j++) begin
            if (v_index[3:1] == 3'(j)) begin
                if (v_index[0]) begin
                    v[j][31:16] <= v_value;
                end else begin
                    v[j][15:0] <= v_value;
                end
            end
        end
    end

    // Accumulate I and N
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            for (int j = 0; j < LAYERS; j++) begin
                interference[j] <= '0;
                noise[j] <= '0;
            end
        end else begin
            if (operation_pipe[2] == OP_POWER && !operand_own_pipe[2]) begin
                interference[operand_index_pipe[2][2:0]] <= interference[operand_index_pipe[2][2:0]]
                                                            + multiply_product[35:0];
            end
            if (operation_pipe[2] == OP_NOISE) begin
                noise[operand_index_pipe[2][2:0]] <= noise[operand_index_pipe[2][2:0]]
                                                     + multiply_product[36:0];
            end
        end
    end

    function automatic logic [15:0] halve(input logic signed [16:0] value);
        return value[16:1];
    endfunction

    function automatic logic signed [15:0] saturate16(input logic signed [42:0] value);
        if (value > 43'sd32767) begin
            return 16'sh7FFF;
        end else if (value < -43'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    function automatic logic signed [15:0] difference16(input logic signed [17:0] u_part,
                                                        input logic signed [15:0] v_part);
        return saturate16(43'(u_part) - 43'(v_part));
    endfunction

    function automatic logic [37:0] sinr_denominator(input logic [35:0] i_sum,
                                                     input logic signed [36:0] n_sum);
        logic [37:0] sum;
        sum = {2'b00, i_sum} + (n_sum > 37'sd0 ? {1'b0, n_sum} : 38'd0);
        return sum == 38'd0 ? 38'd1 : sum;
    endfunction

    function automatic logic [3:0] unit_shift(input logic [23:0] value);
        logic [4:0] length;
        length = '0;
        for (int i = 0; i < 24; i++) begin
            if (value[i]) begin
                length = 5'(i + 1);
            end
        end
        return length > 5'd15 ? 4'(length - 5'd15) : 4'd0;
    endfunction

    function automatic logic [11:0] sinr_field(input logic [24:0] quotient);
        logic [4:0] leading;
        logic [7:0] mantissa;
        leading = '0;
        for (int i = 0; i < 25; i++) begin
            if (quotient[i]) begin
                leading = 5'(i);
            end
        end
        mantissa = 8'(quotient >> (leading - 5'd8));
        if (quotient < 25'd256) begin
            return 12'd0;
        end else if (leading > 5'd23) begin
            return 12'hFFF;
        end
        return {4'(leading - 5'd8), mantissa};
    endfunction

endmodule
