// Widths that the correction gives the divider

module recip_width_check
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
    input  logic               divide_done,
    input  logic [24:0]        divide_quotient,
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

    logic        divide_start;
    logic [4:0]  divide_width;
    logic [43:0] divide_numerator;
    logic [37:0] divide_denominator;

    group_correction u_correction (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .lambda             (lambda),
        .group_pending      (group_pending),
        .release_banks      (release_banks),
        .group_done         (),
        .group_done_bank    (),
        .group_done_index   (),
        .busy               (),
        .bank               (),
        .access_valid       (),
        .access_write       (),
        .access_bank        (),
        .access_address     (),
        .access_wdata       (),
        .access_grant       (access_grant),
        .access_data        (access_data),
        .divide_start       (divide_start),
        .divide_width       (divide_width),
        .divide_numerator   (divide_numerator),
        .divide_denominator (divide_denominator),
        .divide_done        (divide_done),
        .divide_quotient    (divide_quotient),
        .unit_request       (),
        .unit_bank          (),
        .unit_group         (),
        .unit_k             (),
        .unit_taken         (unit_taken),
        .snoop_capture      (snoop_capture),
        .snoop_capture_half (snoop_capture_half),
        .read_data          (read_data),
        .column_vector      (),
        .unit_value         (),
        .done_valid         (done_valid),
        .done_kind          (done_kind),
        .done_index         (done_index),
        .done_last          (done_last),
        .done_real          (done_real),
        .done_imag          (done_imag),
        .error_diagonal     (),
        .error_gain         ()
    );

    // Checked in every state, before reset too
    always_comb begin
        width_listed: assert (divide_width inside {5'd16, 5'd24, 5'd25});
    end

endmodule
