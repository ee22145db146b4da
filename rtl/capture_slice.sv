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
    logic entry_free;

    // The partition spends most of the cycle behind its ready pin, so the pin
    // gets a flop that drives nothing else. Keep it from being joined with
    // entry_free.
    (* keep *) logic pin_ready;

    assign full_next = (in_valid && entry_free) || (out_valid && !out_ready);
    assign in_ready = pin_ready;

    // Occupancy
    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            entry_free <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            out_valid <= full_next;
            entry_free <= !full_next;
            pin_ready <= !full_next;
        end
    end

    // Data
    always_ff @(posedge clk) begin
        if (entry_free) begin
            out_data <= in_data;
        end
    end

endmodule
