// SINR load of group_correction outside FINAL_SINR_WAIT

// One correction with its divider, wired as in mdet_part
module sinr_write_copy
    import mdet_pkg::*;
#(
    parameter bit FAULT = 1'b0
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic [23:0]        lambda,
    input  logic [7:0]         group_pending [2],
    input  logic               release_banks,
    input  logic               access_grant,
    input  logic [127:0]       access_data,
    input  logic               unit_taken,
    input  logic               snoop_capture,
    input  logic               snoop_capture_half,
    input  logic [127:0]       read_data,
    input  logic               done_valid,
    input  vector_kind_t       done_kind,
    input  logic [2:0]         done_index,
    input  logic               done_last,
    input  logic signed [17:0] done_real,
    input  logic signed [17:0] done_imag,

    output logic               group_done,
    output logic               group_done_bank,
    output logic [2:0]         group_done_index,
    output logic               busy,
    output logic               bank,
    output logic               access_valid,
    output logic               access_write,
    output logic               access_bank,
    output logic [7:0]         access_address,
    output logic [127:0]       access_wdata,
    output logic               unit_request,
    output logic               unit_bank,
    output logic [2:0]         unit_group,
    output logic [2:0]         unit_k,
    output logic [255:0]       column_vector,
    output logic [15:0]        unit_value,
    output logic               error_diagonal,
    output logic               error_gain
);

    logic        divide_start;
    logic [4:0]  divide_width;
    logic [43:0] divide_numerator;
    logic [37:0] divide_denominator;
    logic        divide_done;
    logic [24:0] divide_quotient;

    if (FAULT) begin : g_correction
        group_correction_fault u_correction (.*);
    end else begin : g_correction
        group_correction u_correction (.*);
    end

    diag_recip u_divider (
        .clk         (clk),
        .reset       (reset),
        .start       (divide_start),
        .width       (divide_width),
        .numerator   (divide_numerator),
        .denominator (divide_denominator),
        .done        (divide_done),
        .quotient    (divide_quotient)
    );

endmodule

// The correction with and without the fault on the same inputs
module sinr_write_check
    import mdet_pkg::*;
(
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic [23:0]        lambda,
    input  logic [7:0]         group_pending [2],
    input  logic               release_banks,
    input  logic               access_grant,
    input  logic [127:0]       access_data,
    input  logic               unit_taken,
    input  logic               snoop_capture,
    input  logic               snoop_capture_half,
    input  logic [127:0]       read_data,
    input  logic               done_valid,
    input  vector_kind_t       done_kind,
    input  logic [2:0]         done_index,
    input  logic               done_last,
    input  logic signed [17:0] done_real,
    input  logic signed [17:0] done_imag
);

    typedef struct packed {
        logic         group_done;
        logic         group_done_bank;
        logic [2:0]   group_done_index;
        logic         busy;
        logic         bank;
        logic         access_valid;
        logic         access_write;
        logic         access_bank;
        logic [7:0]   access_address;
        logic [127:0] access_wdata;
        logic         unit_request;
        logic         unit_bank;
        logic [2:0]   unit_group;
        logic [2:0]   unit_k;
        logic [255:0] column_vector;
        logic [15:0]  unit_value;
        logic         error_diagonal;
        logic         error_gain;
    } ports_t;

    ports_t good;
    ports_t fault;

    sinr_write_copy #(.FAULT(1'b0)) u_good (
        .clk, .reset, .scan_en, .lambda, .group_pending, .release_banks, .access_grant,
        .access_data, .unit_taken, .snoop_capture, .snoop_capture_half, .read_data,
        .done_valid, .done_kind, .done_index, .done_last, .done_real, .done_imag,
        .group_done       (good.group_done),
        .group_done_bank  (good.group_done_bank),
        .group_done_index (good.group_done_index),
        .busy             (good.busy),
        .bank             (good.bank),
        .access_valid     (good.access_valid),
        .access_write     (good.access_write),
        .access_bank      (good.access_bank),
        .access_address   (good.access_address),
        .access_wdata     (good.access_wdata),
        .unit_request     (good.unit_request),
        .unit_bank        (good.unit_bank),
        .unit_group       (good.unit_group),
        .unit_k           (good.unit_k),
        .column_vector    (good.column_vector),
        .unit_value       (good.unit_value),
        .error_diagonal   (good.error_diagonal),
        .error_gain       (good.error_gain)
    );

    sinr_write_copy #(.FAULT(1'b1)) u_fault (
        .clk, .reset, .scan_en, .lambda, .group_pending, .release_banks, .access_grant,
        .access_data, .unit_taken, .snoop_capture, .snoop_capture_half, .read_data,
        .done_valid, .done_kind, .done_index, .done_last, .done_real, .done_imag,
        .group_done       (fault.group_done),
        .group_done_bank  (fault.group_done_bank),
        .group_done_index (fault.group_done_index),
        .busy             (fault.busy),
        .bank             (fault.bank),
        .access_valid     (fault.access_valid),
        .access_write     (fault.access_write),
        .access_bank      (fault.access_bank),
        .access_address   (fault.access_address),
        .access_wdata     (fault.access_wdata),
        .unit_request     (fault.unit_request),
        .unit_bank        (fault.unit_bank),
        .unit_group       (fault.unit_group),
        .unit_k           (fault.unit_k),
        .column_vector    (fault.column_vector),
        .unit_value       (fault.unit_value),
        .error_diagonal   (fault.error_diagonal),
        .error_gain       (fault.error_gain)
    );

    // Every register of the two copies but sinr. A register left out of this
    // list can only make the proof fail, never pass.
    logic same_registers;
    logic same_sinr;
    logic [LAYERS-1:0] sinr_matches;

    always_comb begin
        same_registers = 1'b1;
        `define SAME(name) same_registers &= u_good.g_correction.u_correction.name == u_fault.g_correction.u_correction.name;
        `SAME(state)
        `SAME(group)
        `SAME(bank)
        `SAME(last_pick)
        `SAME(lambda_q)
        `SAME(layer)
        `SAME(diagonal)
        `SAME(request_k)
        `SAME(snoop_k)
        `SAME(columns_done)
        `SAME(shift)
        `SAME(v_round)
        `SAME(v_shift)
        `SAME(largest)
        `SAME(power)
        `SAME(pick)
        `SAME(next_valid)
        `SAME(final_mu)
        `SAME(final_interference)
        `SAME(final_noise)
        `SAME(final_denominator)
        `SAME(column_state)
        `SAME(column_k)
        `SAME(column_step)
        `SAME(column_layer)
        `SAME(column_issue)
        `SAME(b_real)
        `SAME(b_imag)
        `SAME(operand_a)
        `SAME(operand_b)
        `SAME(v_write)
        `SAME(v_index)
        `SAME(v_sum)
        `SAME(checks_armed)
        `SAME(load_layer)
        `SAME(u_word)
        `SAME(v_word)
        `SAME(access_write)
        `SAME(access_wdata)
        `SAME(error_diagonal)
        `SAME(error_gain)
        `SAME(column_vector)
        `SAME(u_multiplier.low_product)
        `SAME(u_multiplier.high_product)
        `SAME(u_multiplier.product)
        for (int i = 0; i < 3; i++) begin
            `SAME(operation_pipe[i])
            `SAME(operand_index_pipe[i])
            `SAME(operand_own_pipe[i])
        end
        for (int j = 0; j < LAYERS; j++) begin
            `SAME(dinv[j])
            `SAME(inv_mu[j])
            `SAME(captured[j])
            `SAME(v[j])
            `SAME(mu[j])
            `SAME(interference[j])
            `SAME(noise[j])
        end
        `undef SAME
        `define SAME(name) same_registers &= u_good.u_divider.name == u_fault.u_divider.name;
        `SAME(state)
        `SAME(done)
        `SAME(width_q)
        `SAME(divisor)
        `SAME(remainder)
        `SAME(bits)
        `SAME(count)
        `SAME(quotient)
        `undef SAME
    end

    always_comb begin
        for (int j = 0; j < LAYERS; j++) begin
            sinr_matches[j] = u_good.g_correction.u_correction.sinr[j]
                              == u_fault.g_correction.u_correction.sinr[j];
        end
        same_sinr = &sinr_matches;
    end

    // The two copies stand for one chip with and without the fault, so they
    // power up alike. Reset is applied in the first cycle.
    logic first = 1'b1;
    logic armed = 1'b0;

    always_ff @(posedge clk) begin
        first <= 1'b0;
        if (reset) begin
            armed <= 1'b1;
        end
    end

    always_comb begin
        if (first) begin
            assume (reset);
            assume (same_registers && same_sinr);
        end
    end

    // Ports
    always_comb begin
        ports_equal: assert (fault == good);
    end

    // Invariants of the proof: the copies run in step apart from sinr, a
    // division ends only in a state that waits for it, and the SINR division
    // of each layer has rewritten sinr of that layer before the SINR word is
    // loaded
    logic [3:0]  state;
    logic [2:0]  layer;
    logic        divider_active;
    logic signed [15:0] diagonal;

    assign state = u_good.g_correction.u_correction.state;
    assign layer = u_good.g_correction.u_correction.layer;
    assign diagonal = u_good.g_correction.u_correction.diagonal;
    assign divider_active = u_good.u_divider.state != 2'd0 || u_good.u_divider.done;

`ifndef PORTS_ONLY
    always_comb begin
        assert (first || armed);
        in_step: assert (same_registers);
        if (armed) begin
            if (u_good.u_divider.done) begin
                assert (u_good.u_divider.state == 2'd0);
            end
            if (divider_active) begin
                assert (state inside {4'd3, 4'd10, 4'd12});
            end
            if (state == 4'd3) begin
                assert (divider_active == (diagonal > 16'sd0));
            end
            if (state inside {4'd10, 4'd12}) begin
                assert (divider_active);
            end
            if (state inside {4'd4, 4'd5, 4'd6}) begin
                assert (layer == 3'd0);
            end
            if (state inside {4'd13, 4'd14, 4'd15}) begin
                sinr_rewritten: assert (same_sinr);
            end
`ifdef SINR_EVERY_STATE
            sinr_every_state: assert (same_sinr);
`endif
            if (state inside {[4'd7:4'd12]}) begin
                for (int j = 0; j < LAYERS; j++) begin
                    if (3'(j) < layer) begin
                        assert (sinr_matches[j]);
                    end
                end
            end
        end
    end
`endif

endmodule
