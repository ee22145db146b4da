// Quotient mask of diag_recip with bit 13 held high

// Divider with and without the fault, side by side on the same inputs
module recip_mask_check (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    input  logic [4:0]  width,
    input  logic [43:0] numerator,
    input  logic [37:0] denominator
);

    logic        done_good;
    logic        done_fault;
    logic [24:0] quotient_good;
    logic [24:0] quotient_fault;

    diag_recip u_good (
        .clk         (clk),
        .reset       (reset),
        .start       (start),
        .width       (width),
        .numerator   (numerator),
        .denominator (denominator),
        .done        (done_good),
        .quotient    (quotient_good)
    );

    diag_recip_fault u_fault (
        .clk         (clk),
        .reset       (reset),
        .start       (start),
        .width       (width),
        .numerator   (numerator),
        .denominator (denominator),
        .done        (done_fault),
        .quotient    (quotient_fault)
    );

    // Reset in the first cycle. The quotient register has no reset, so the
    // two copies are compared on it from the first division end on.
    logic first = 1'b1;
    logic armed = 1'b0;
    logic divided = 1'b0;

    always_ff @(posedge clk) begin
        first <= 1'b0;
        if (reset) begin
            armed <= 1'b1;
        end
        if (armed && done_good) begin
            divided <= 1'b1;
        end
    end

    always_comb begin
        if (first) begin
            assume (reset);
        end
    end

    // In mdet_part the width comes from the correction alone, and task width
    // proves that the correction asks for no other width
    always_comb begin
        assume (width inside {5'd16, 5'd24, 5'd25});
    end

    // Ports
    always_comb begin
        assert (armed == u_good.u_mask_props.armed);
        assert (armed || !divided);
        if (armed) begin
            done_equal: assert (done_fault == done_good);
            if (done_good || divided) begin
                quotient_equal: assert (quotient_fault == quotient_good);
            end
        end
    end

    // Both copies in step, with the same operands while a division runs
    always_comb begin
        if (armed) begin
            assert (u_fault.state == u_good.state);
            if (u_good.state != 2'd0) begin
                assert (u_fault.width_q == u_good.width_q);
                assert (u_fault.divisor == u_good.divisor);
                assert (u_fault.remainder == u_good.remainder);
                assert (u_fault.bits == u_good.bits);
                assert (u_fault.count == u_good.count);
            end
        end
    end

endmodule

// Mask of the running division
module recip_mask_props (
    input  logic       clk,
    input  logic       reset,
    input  logic [1:0] state,
    input  logic [4:0] width_q,
    input  logic [4:0] count
);

    logic armed = 1'b0;
    logic [25:0] mask;

    always_ff @(posedge clk) begin
        if (reset) begin
            armed <= 1'b1;
        end
    end

    assign mask = (26'd1 << width_q) - 26'd1;

    always_comb begin
        if (armed) begin
            assert (state != 2'd3);
            if (state != 2'd0) begin
                width_q_listed: assert (width_q inside {5'd16, 5'd24, 5'd25});
            end

            // Last loop cycle, where the masked quotient is written
            if (state == 2'd2 && count == 5'd1) begin
                mask_bit13_set: assert (mask[13]);
            end
        end
    end

endmodule

bind diag_recip recip_mask_props u_mask_props (
    .clk     (clk),
    .reset   (reset),
    .state   (state),
    .width_q (width_q),
    .count   (count)
);
