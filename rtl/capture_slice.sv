// One-entry register that takes a partition's results at its pins. The entry
// loads the input in every cycle that ready is high, whether or not valid is,
// so the late valid from the partition only sets the full flag and never
// reaches the data enables. Ready is a flop, so an instance can pass at most
// one result every two cycles, far above the rate at which it completes REs.
module capture_slice #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic full_next;

    assign full_next = (in_valid && in_ready) || (out_valid && !out_ready);

    // Occupancy
    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            out_valid <= full_next;
            in_ready <= !full_next;
        end
    end

    // Data
    always_ff @(posedge clk) begin
        if (in_ready) begin
            out_data <= in_data;
        end
    end

endmodule
