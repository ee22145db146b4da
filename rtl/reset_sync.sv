// Reset synchronizer, active-low pin to active-high synchronous reset
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic reset
);

    // The two flops carry the active-low level so that the pin reaches the
    // first flop with no gate in between. They have no reset of their own.
    logic first_stage_n;
    logic second_stage_n;

    always_ff @(posedge clk) begin
        first_stage_n <= rst_n;
        second_stage_n <= first_stage_n;
    end

    // Test bypass: reset = scan_mode ? !rst_n : !second_stage_n.
    //
    // The select is a library cell of its own, kept whole by synthesis, so
    // that it cannot be folded into a consensus term of the logic it drives.
    // As OA22, (scan_mode | !second_stage_n) & (!scan_mode | !rst_n): with
    // scan_mode held low, the second OR is constant 1 and case analysis
    // removes the arc from rst_n (flat timing run F3 found the folded form's
    // rst_n arc live in function mode).
    logic scan_mode_n;
    logic stage_reset;
    logic pin_reset;

    assign scan_mode_n = !scan_mode;
    assign stage_reset = !second_stage_n;
    assign pin_reset = !rst_n;

    OA22x2_ASAP7_75t_R u_bypass (
        .A1 (scan_mode),
        .A2 (stage_reset),
        .B1 (scan_mode_n),
        .B2 (pin_reset),
        .Y  (reset)
    );

endmodule
