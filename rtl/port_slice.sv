// Two-entry input port register whose ready flop also closes on a low open
module port_slice #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             open,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             accept;
    logic             out_free;
    logic             skid_next;

    assign accept = in_valid && in_ready;
    assign out_free = !out_valid || out_ready;
    assign skid_next = skid_valid ? !out_ready : accept && !out_free;

    // Occupancy
    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= skid_valid || accept;
            end
            skid_valid <= skid_next;
            in_ready <= open && !skid_next;
        end
    end

    // Data
    always_ff @(posedge clk) begin
        if (accept) begin
            skid_data <= in_data;
        end
        if (out_free && skid_valid) begin
            out_data <= skid_data;
        end else if (out_free && accept) begin
            out_data <= in_data;
        end
    end

endmodule
