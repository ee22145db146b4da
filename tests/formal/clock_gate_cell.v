// Clock gate cell for the proofs. Its flops are on the core clock with
// ENABLE as clock enable by then, so the gated clock is the core clock.
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK,
    output ENABLE
);

    assign GCLK = CLK;
    assign ENABLE = ENA | SE;

endmodule
