// Manul-DET partition: one detector instance with its Gram banks, RE buffer,
// series engine, correction, output buffer and ring node
module mdet_part
    import mdet_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out,

    input  logic         gram_valid,
    output logic         gram_ready,
    input  logic [127:0] gram_data,
    input  logic [2:0]   gram_grp,
    input  logic [3:0]   gram_beat,
    input  logic [1:0]   gram_slot,

    input  logic         re_valid,
    output logic         re_ready,
    input  logic         re_mark,
    input  logic [255:0] re_data,
    input  logic [2:0]   re_grp,
    input  logic [11:0]  re_sc,
    input  logic [3:0]   re_sym,
    input  logic [1:0]   re_slot,

    output logic         det_valid,
    input  logic         det_ready,
    output logic [255:0] det_data,
    output logic [95:0]  det_sinr,
    output logic [11:0]  det_sc,
    output logic [3:0]   det_sym,
    output logic [1:0]   det_slot,

    input  logic         ring_in_valid,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [15:0]  ring_out_data
);

    // The flow stitches the scan chains
    assign scan_out = '0;

    logic core_reset;
    logic ring_reset;
    logic core_enable;
    logic [23:0] core_lambda;
    logic        core_lambda_ready;

    // Resets
    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .reset     (core_reset)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .scan_mode (scan_mode),
        .reset     (ring_reset)
    );

    // Input ports
    logic         beat_valid;
    logic         beat_ready;
    logic [127:0] beat_data;
    logic [2:0]   beat_group;
    logic [3:0]   beat_index;
    logic [1:0]   beat_slot;
    logic         beat_base_known;
    logic [8:0]   beat_base;
    logic         pin_base_known;
    logic [8:0]   pin_base;

    // Each beat takes along the pins' slot count at its transfer
    port_slice #(.WIDTH(147)) u_gram_port (
        .clk       (clk),
        .reset     (core_reset),
        .open      (core_enable),
        .in_valid  (gram_valid),
        .in_ready  (gram_ready),
        .in_data   ({pin_base_known, pin_base, gram_slot, gram_beat, gram_grp, gram_data}),
        .out_valid (beat_valid),
        .out_ready (beat_ready),
        .out_data  ({beat_base_known, beat_base, beat_slot, beat_index, beat_group, beat_data})
    );

    logic         entry_valid;
    logic         entry_ready;
    logic         entry_mark;
    logic [255:0] entry_data;
    logic [2:0]   entry_group;
    logic [11:0]  entry_sc;
    logic [3:0]   entry_sym;
    logic [1:0]   entry_slot;

    port_slice #(.WIDTH(278)) u_re_port (
        .clk       (clk),
        .reset     (core_reset),
        .open      (core_enable),
        .in_valid  (re_valid),
        .in_ready  (re_ready),
        .in_data   ({re_mark, re_slot, re_sym, re_sc, re_grp, re_data}),
        .out_valid (entry_valid),
        .out_ready (entry_ready),
        .out_data  ({entry_mark, entry_slot, entry_sym, entry_sc, entry_group, entry_data})
    );

    // Markers taken at the pins, registered so that the pins feed only
    // flops. A Gram beat that follows the marker reaches its bank two
    // cycles after its own transfer at the earliest.
    logic         marker_taken;
    logic [1:0]   marker_taken_slot;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            marker_taken <= 1'b0;
        end else begin
            marker_taken <= re_valid && re_ready && re_mark;
        end
    end

    always_ff @(posedge clk) begin
        marker_taken_slot <= re_slot;
    end

    // Gram banks
    logic         engine_read;
    logic         engine_bank;
    logic [7:0]   engine_address;
    logic [127:0] engine_data;
    logic         access_valid;
    logic         access_write;
    logic         access_bank;
    logic [7:0]   access_address;
    logic [127:0] access_wdata;
    logic         access_grant;
    logic [127:0] access_data;
    logic [1:0]   bank_owned;
    logic [1:0]   bank_owner [2];
    logic [7:0]   group_ready [2];
    logic [7:0]   group_pending [2];
    logic         group_done;
    logic         group_done_bank;
    logic [2:0]   group_done_index;
    logic         release_banks;
    logic [1:0]   release_slot;
    logic [1:0]   bank_frees;
    logic         matrix_accepted;
    logic         order_error;

    gram_store u_gram_store (
        .clk              (clk),
        .reset            (core_reset),
        .beat_valid       (beat_valid),
        .beat_ready       (beat_ready),
        .beat_data        (beat_data),
        .beat_group       (beat_group),
        .beat_index       (beat_index),
        .beat_slot        (beat_slot),
        .beat_base_known  (beat_base_known),
        .beat_base        (beat_base),
        .pin_base_known   (pin_base_known),
        .pin_base         (pin_base),
        .engine_read      (engine_read),
        .engine_bank      (engine_bank),
        .engine_address   (engine_address),
        .engine_data      (engine_data),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_bank      (access_bank),
        .access_address   (access_address),
        .access_wdata     (access_wdata),
        .access_grant     (access_grant),
        .access_data      (access_data),
        .bank_owned       (bank_owned),
        .bank_owner       (bank_owner),
        .group_ready      (group_ready),
        .group_pending    (group_pending),
        .group_done       (group_done),
        .group_done_bank  (group_done_bank),
        .group_done_index (group_done_index),
        .release_banks    (release_banks),
        .release_slot     (release_slot),
        .bank_frees       (bank_frees),
        .marker_taken     (marker_taken),
        .marker_taken_slot (marker_taken_slot),
        .matrix_accepted  (matrix_accepted),
        .order_error      (order_error)
    );

    // RE buffer
    logic         head_valid;
    logic [255:0] head_data;
    logic         head_mark;
    logic [2:0]   head_group;
    logic [11:0]  head_sc;
    logic [3:0]   head_sym;
    logic [1:0]   head_slot;
    logic         head_take;
    logic         head_free;

    re_buffer u_re_buffer (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .in_valid   (entry_valid),
        .in_ready   (entry_ready),
        .in_data    (entry_data),
        .in_mark    (entry_mark),
        .in_group   (entry_group),
        .in_sc      (entry_sc),
        .in_sym     (entry_sym),
        .in_slot    (entry_slot),
        .head_valid (head_valid),
        .head_data  (head_data),
        .head_mark  (head_mark),
        .head_group (head_group),
        .head_sc    (head_sc),
        .head_sym   (head_sym),
        .head_slot  (head_slot),
        .head_take  (head_take),
        .head_free  (head_free)
    );

    // Scheduler
    logic         place_free;
    logic         reserve;
    logic         unit_request;
    logic         unit_bank;
    logic [2:0]   unit_group;
    logic [2:0]   unit_k;
    logic         unit_taken;
    logic         correction_busy;
    logic         correction_bank;
    logic         t0_done;
    logic [LAYERS-1:0] t0_pending [2];
    logic         finish_valid;
    logic         finish_ctx;
    logic         done_valid;
    logic         done_ctx;
    logic [2:0]   done_index;
    logic         done_last;
    logic signed [17:0] done_real;
    logic signed [17:0] done_imag;
    logic         row_capture;
    logic [1:0]   row_capture_column;
    logic         row_capture_half;
    logic         side_capture;
    side_kind_t   side_capture_kind;
    logic         side_capture_ctx;
    logic         snoop_capture;
    logic         snoop_capture_half;
    logic         launch;
    logic         launch_ctx;
    logic [1:0]   launch_product;
    vector_kind_t ctx_kind [2];
    logic [2:0]   ctx_k [2];
    logic [11:0]  ctx_sc [2];
    logic [3:0]   ctx_sym [2];
    logic [1:0]   ctx_slot [2];

    series_ctrl u_series_ctrl (
        .clk                (clk),
        .reset              (core_reset),
        .head_valid         (head_valid),
        .head_mark          (head_mark),
        .head_group         (head_group),
        .head_sc            (head_sc),
        .head_sym           (head_sym),
        .head_slot          (head_slot),
        .head_take          (head_take),
        .head_free          (head_free),
        .bank_owned         (bank_owned),
        .bank_owner         (bank_owner),
        .group_ready        (group_ready),
        .release_banks      (release_banks),
        .release_slot       (release_slot),
        .bank_frees         (bank_frees),
        .place_free         (place_free),
        .reserve            (reserve),
        .unit_request       (unit_request),
        .unit_bank          (unit_bank),
        .unit_group         (unit_group),
        .unit_k             (unit_k),
        .unit_taken         (unit_taken),
        .correction_busy    (correction_busy),
        .correction_bank    (correction_bank),
        .t0_done            (t0_done),
        .finish_valid       (finish_valid),
        .finish_ctx         (finish_ctx),
        .engine_read        (engine_read),
        .engine_bank        (engine_bank),
        .engine_address     (engine_address),
        .row_capture        (row_capture),
        .row_capture_column (row_capture_column),
        .row_capture_half   (row_capture_half),
        .side_capture       (side_capture),
        .side_capture_kind  (side_capture_kind),
        .side_capture_ctx   (side_capture_ctx),
        .snoop_capture      (snoop_capture),
        .snoop_capture_half (snoop_capture_half),
        .launch             (launch),
        .launch_ctx         (launch_ctx),
        .launch_product     (launch_product),
        .ctx_kind           (ctx_kind),
        .ctx_k              (ctx_k),
        .ctx_sc             (ctx_sc),
        .ctx_sym            (ctx_sym),
        .ctx_slot           (ctx_slot)
    );

    // Series engine
    logic [255:0]       term_a;
    logic [255:0]       term_b;
    logic               result_valid;
    logic [2:0]         result_row;
    logic               result_ctx;
    logic [1:0]         result_product;
    logic signed [35:0] result_real;
    logic signed [35:0] result_imag;
    logic [255:0]       column_vector;
    logic [15:0]        unit_value;

    cmac_array u_cmac_array (
        .clk                (clk),
        .reset              (core_reset),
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
        .reset             (core_reset),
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
        .term_a            (term_a),
        .term_b            (term_b),
        .finish_valid      (finish_valid),
        .finish_ctx        (finish_ctx),
        .done_valid        (done_valid),
        .done_ctx          (done_ctx),
        .done_index        (done_index),
        .done_last         (done_last),
        .done_real         (done_real),
        .done_imag         (done_imag)
    );

    // Correction
    logic         divide_start;
    logic [4:0]   divide_width;
    logic [43:0]  divide_numerator;
    logic [37:0]  divide_denominator;
    logic         divide_done;
    logic [24:0]  divide_quotient;
    logic         error_diagonal;
    logic         error_gain;
    logic         done_re;

    assign done_re = ctx_kind[done_ctx] == KIND_RE;

    group_correction u_group_correction (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .lambda             (core_lambda),
        .lambda_ready       (core_lambda_ready),
        .group_pending      (group_pending),
        .release_banks      (release_banks),
        .group_done         (group_done),
        .group_done_bank    (group_done_bank),
        .group_done_index   (group_done_index),
        .busy               (correction_busy),
        .bank               (correction_bank),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_bank        (access_bank),
        .access_address     (access_address),
        .access_wdata       (access_wdata),
        .access_grant       (access_grant),
        .access_data        (access_data),
        .divide_start       (divide_start),
        .divide_width       (divide_width),
        .divide_numerator   (divide_numerator),
        .divide_denominator (divide_denominator),
        .divide_done        (divide_done),
        .divide_quotient    (divide_quotient),
        .unit_request       (unit_request),
        .unit_bank          (unit_bank),
        .unit_group         (unit_group),
        .unit_k             (unit_k),
        .unit_taken         (unit_taken),
        .snoop_capture      (snoop_capture),
        .snoop_capture_half (snoop_capture_half),
        .read_data          (engine_data),
        .column_vector      (column_vector),
        .unit_value         (unit_value),
        .done_valid         (done_valid && !done_re),
        .done_kind          (ctx_kind[done_ctx]),
        .done_index         (done_index),
        .done_last          (done_last),
        .done_real          (done_real),
        .done_imag          (done_imag),
        .error_diagonal     (error_diagonal),
        .error_gain         (error_gain)
    );

    diag_recip u_diag_recip (
        .clk         (clk),
        .reset       (core_reset),
        .start       (divide_start),
        .width       (divide_width),
        .numerator   (divide_numerator),
        .denominator (divide_denominator),
        .done        (divide_done),
        .quotient    (divide_quotient)
    );

    // Output
    logic event_re;

    det_output u_det_output (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .reserve           (reserve),
        .place_free        (place_free),
        .side_capture      (side_capture),
        .side_capture_kind (side_capture_kind),
        .read_data         (engine_data),
        .done_valid        (done_valid && done_re),
        .done_index        (done_index),
        .done_last         (done_last),
        .done_real         (done_real),
        .done_imag         (done_imag),
        .done_sc           (ctx_sc[done_ctx]),
        .done_sym          (ctx_sym[done_ctx]),
        .done_slot         (ctx_slot[done_ctx]),
        .det_valid         (det_valid),
        .det_ready         (det_ready),
        .det_data          (det_data),
        .det_sinr          (det_sinr),
        .det_sc            (det_sc),
        .det_sym           (det_sym),
        .det_slot          (det_slot),
        .event_re          (event_re)
    );

    // Registers and events
    ring_node #(.TOP(1'b0)) u_ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .clk            (clk),
        .core_reset     (core_reset),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_enable    (core_enable),
        .core_lambda    (core_lambda),
        .core_lambda_ready (core_lambda_ready),
        .event_re       (event_re),
        .event_matrix   (matrix_accepted),
        .event_drop     (1'b0),
        .event_error    ({1'b0, order_error, error_gain, error_diagonal})
    );

endmodule
