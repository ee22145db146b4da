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

    assign reset = scan_mode ? !rst_n : !second_stage_n;

endmodule
