// Empty clock gate cell for the SystemVerilog reader, filled in by
// clock_gate_cell.v once clock_enables.tcl has moved its flops
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK,
    output logic ENABLE
);
endmodule
