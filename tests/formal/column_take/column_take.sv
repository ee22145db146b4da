// Column take of series_ctrl without its busy[1] term

// Scheduler, MAC columns and term unit, wired as in mdet_part. The terms
// that the MAC columns read are left free, which cuts the data loop and can
// only add behaviour.
module column_take_check
    import mdet_pkg::*;
(
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic               head_valid,
    input  logic               head_mark,
    input  logic [2:0]         head_group,
    input  logic [11:0]        head_sc,
    input  logic [3:0]         head_sym,
    input  logic [1:0]         head_slot,
    input  logic [255:0]       head_data,
    input  logic [1:0]         bank_owned,
    input  logic [1:0]         bank_owner [2],
    input  logic [7:0]         group_ready [2],
    input  logic               place_free,
    input  logic               unit_request,
    input  logic               unit_bank,
    input  logic [2:0]         unit_group,
    input  logic [2:0]         unit_k,
    input  logic               correction_busy,
    input  logic               correction_bank,
    input  logic [127:0]       engine_data,
    input  logic [255:0]       column_vector,
    input  logic [15:0]        unit_value,
    input  logic [255:0]       term_a,
    input  logic [255:0]       term_b
);

    logic               head_take;
    logic               head_free;
    logic               release_banks;
    logic [1:0]         release_slot;
    logic               reserve;
    logic               unit_taken;
    logic               t0_done;
    logic [LAYERS-1:0]  t0_pending [2];
    logic               finish_valid;
    logic               finish_ctx;
    logic               done_valid;
    logic               done_ctx;
    logic [2:0]         done_index;
    logic               done_last;
    logic signed [17:0] done_real;
    logic signed [17:0] done_imag;
    logic               engine_read;
    logic               engine_bank;
    logic [7:0]         engine_address;
    logic               row_capture;
    logic [1:0]         row_capture_column;
    logic               row_capture_half;
    logic               side_capture;
    side_kind_t         side_capture_kind;
    logic               side_capture_ctx;
    logic               snoop_capture;
    logic               snoop_capture_half;
    logic               launch;
    logic               launch_ctx;
    logic [1:0]         launch_product;
    vector_kind_t       ctx_kind [2];
    logic [2:0]         ctx_k [2];
    logic [11:0]        ctx_sc [2];
    logic [3:0]         ctx_sym [2];
    logic [1:0]         ctx_slot [2];
    logic               result_valid;
    logic [2:0]         result_row;
    logic               result_ctx;
    logic [1:0]         result_product;
    logic signed [35:0] result_real;
    logic signed [35:0] result_imag;

    series_ctrl u_series_ctrl (.*);

    cmac_array u_cmac_array (
        .clk                (clk),
        .reset              (reset),
        .launch             (launch),
        .launch_ctx         (launch_ctx),
        .launch_product     (launch_product),
        .row_capture        (row_capture),
        .row_capture_column (row_capture_column),
        .row_capture_half   (row_capture_half),
        .read_data          (engine_data),
        .term_a             (term_a),
        .term_b             (term_b),
        .t0_pending         (t0_pending),
        .result_valid       (result_valid),
        .result_row         (result_row),
        .result_ctx         (result_ctx),
        .result_product     (result_product),
        .result_real        (result_real),
        .result_imag        (result_imag)
    );

    term_accum u_term_accum (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .side_capture      (side_capture),
        .side_capture_kind (side_capture_kind),
        .side_capture_ctx  (side_capture_ctx),
        .read_data         (engine_data),
        .ctx_kind          (ctx_kind),
        .ctx_k             (ctx_k),
        .head_data         (head_data),
        .column_vector     (column_vector),
        .unit_value        (unit_value),
        .t0_done           (t0_done),
        .t0_pending        (t0_pending),
        .result_valid      (result_valid),
        .result_row        (result_row),
        .result_ctx        (result_ctx),
        .result_product    (result_product),
        .result_real       (result_real),
        .result_imag       (result_imag),
        .term_a            (),
        .term_b            (),
        .finish_valid      (finish_valid),
        .finish_ctx        (finish_ctx),
        .done_valid        (done_valid),
        .done_ctx          (done_ctx),
        .done_index        (done_index),
        .done_last         (done_last),
        .done_real         (done_real),
        .done_imag         (done_imag)
    );

    // Reset in the first cycle
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (reset);
        end
    end

endmodule

// Context B at the column take, with the timer positions that lead there
module column_take_props
    import mdet_pkg::*;
(
    input  logic       checks_armed,
    input  logic       take_slot,
    input  logic       target,
    input  logic       column_pending,
    input  logic [1:0] busy,
    input  logic [1:0] started_a,
    input  logic [1:0] started_b,
    input  logic [2:0] phase,
    input  logic [4:0] cycle
);

    // With two columns the last row of a vector's third slot leaves the
    // scale unit in cycle 8 of the next slot, and busy falls a cycle later
    localparam int FINISH_CYCLE = 8;

    if (MAC_COLUMNS != 2) begin : g_columns
        $error("FINISH_CYCLE holds for MAC_COLUMNS = 2 only");
    end

    // Armed by the first reset, as the scheduler's own check
    always_comb begin
        if (checks_armed) begin
            if (take_slot && target && column_pending) begin
                b_free_at_column_take: assert (!busy[1]);
            end

`ifndef TAKE_ONLY
            phase_listed: assert (phase <= 3'd5);
            cycle_listed: assert (cycle < 5'(SLOT_CYCLES));

            // A is taken in slot 5 and runs in slots 0, 2 and 4
            if (busy[0]) begin
                case (started_a)
                    2'd0: assert (phase == 3'd5 && cycle > 5'(TAKE_CYCLE));
                    2'd1: assert (phase inside {3'd0, 3'd1});
                    2'd2: assert (phase inside {3'd2, 3'd3});
                    default: assert (phase == 3'd4 || (phase == 3'd5 && cycle <= 5'(FINISH_CYCLE)));
                endcase
            end

            // B is taken in slot 2 and runs in slots 3, 5 and 1
            if (busy[1]) begin
                case (started_b)
                    2'd0: assert (phase == 3'd2 && cycle > 5'(TAKE_CYCLE));
                    2'd1: assert (phase inside {3'd3, 3'd4});
                    2'd2: assert (phase inside {3'd5, 3'd0});
                    default: assert (phase == 3'd1 || (phase == 3'd2 && cycle <= 5'(FINISH_CYCLE)));
                endcase
            end
`endif
        end
    end

endmodule

bind series_ctrl column_take_props u_column_take_props (
    .checks_armed   (checks_armed),
    .take_slot      (take_slot),
    .target         (target),
    .column_pending (column_pending),
    .busy           (busy),
    .started_a      (started[0]),
    .started_b      (started[1]),
    .phase          (phase),
    .cycle          (cycle)
);
