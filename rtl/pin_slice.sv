// Input port of the top. The pins go straight into plain flops, and a
// three-entry queue behind them gives the ready flop. Ready is dropped early
// enough that the beat still in the pin register and one more beat taken in
// the same cycle always find a free entry, so the port keeps full throughput
// and the pin register never needs an enable.
module pin_slice #(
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

    logic             pin_valid;
    logic [WIDTH-1:0] pin_data;
    logic             pin_ready;
    logic             push;
    logic             pop;
    logic [1:0]       count;
    logic [1:0]       count_next;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [WIDTH-1:0] entry [3];

    // Pin register
    always_ff @(posedge clk) begin
        pin_valid <= in_valid;
        pin_data <= in_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pin_ready <= 1'b0;
        end else begin
            pin_ready <= in_ready;
        end
    end

    // Queue
    assign push = pin_valid && pin_ready;
    assign pop = out_valid && out_ready;
    assign count_next = count + 2'(push) - 2'(pop);
    assign out_valid = count != 2'd0;
    assign out_data = entry[read_pointer];

    // Ready counts the beat that may transfer at the pins in this cycle as
    // taken, because the pin register has not seen it yet.
    always_ff @(posedge clk) begin
        if (reset) begin
            count <= 2'd0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            in_ready <= 1'b0;
        end else begin
            count <= count_next;
            if (push) begin
                write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
            end
            in_ready <= open && 3'(count_next) + 3'(in_ready) <= 3'd2;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            if (push && write_pointer == 2'(i)) begin
                entry[i] <= pin_data;
            end
        end
    end

endmodule
