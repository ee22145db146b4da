// Two-entry valid/ready register slice with a registered ready.
// The output register holds the beat on offer and the skid register catches
// the one beat that arrives while the output is stalled. in_ready is its own
// flop and also marks the skid register empty. It is low in reset and for
// the first cycle after, which is the state with neither entry in use.
// next_valid and next_data give the output's state for the next cycle, for
// registers that decode it a cycle ahead.
module stream_slice #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data,
    output logic             next_valid,
    output logic [WIDTH-1:0] next_data
);

    logic [WIDTH-1:0] skid_data;
    logic             out_free;
    logic             load_input;
    logic             load_skid;

    assign out_free = !out_valid || out_ready;
    assign load_input = in_ready && in_valid && out_free;
    assign load_skid = !in_ready && out_valid && out_ready;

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

    // Next state
    assign next_valid = !reset && (in_ready && out_free ? in_valid : out_valid);
    assign next_data = load_input ? in_data : load_skid ? skid_data : out_data;

    // Data
    always_ff @(posedge clk) begin
        if (in_ready && in_valid) begin
            skid_data <= in_data;
        end
        if (load_input) begin
            out_data <= in_data;
        end else if (load_skid) begin
            out_data <= skid_data;
        end
    end

endmodule
