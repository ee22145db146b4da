// Two-entry output port register whose data flops sit behind a clock gate.
// The slice works like stream_slice, but the ready from the pins only has to
// reach the gate's enable and two control flops rather than the enable of
// every data flop.
module output_slice #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic [WIDTH-1:0] skid_data;
    logic             out_free;
    logic             load;
    logic             out_clk;

    assign out_free = !out_valid || out_ready;
    assign load = out_free && (in_ready ? in_valid : out_valid);

    // Occupancy
    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            in_ready <= 1'b0;
        end else if (in_ready) begin
            if (out_free) begin
                out_valid <= in_valid;
            end else if (in_valid) begin
                in_ready <= 1'b0;
            end
        end else begin
            in_ready <= out_free;
        end
    end

    // Data
    always_ff @(posedge clk) begin
        if (in_ready && in_valid) begin
            skid_data <= in_data;
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data <= in_ready ? in_data : skid_data;
    end

endmodule
