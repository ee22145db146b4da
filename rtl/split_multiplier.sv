// Signed multiplier split over two register stages
module split_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16,
    parameter bit B_SIGNED = 1'b1
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic        [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int LOW = B_WIDTH / 2;
    localparam int HIGH = B_WIDTH - LOW;
    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

    logic signed [LOW:0]              low_part;
    logic signed [HIGH:0]             high_part;
    logic signed [A_WIDTH+LOW:0]      low_product;
    logic signed [A_WIDTH+HIGH:0]     high_product;
    logic signed [PRODUCT_WIDTH-1:0]  low_extended;
    logic signed [PRODUCT_WIDTH-1:0]  high_extended;

    // The low half of b is always unsigned, the high half carries the sign
    assign low_part = $signed({1'b0, b[LOW-1:0]});
    assign high_part = B_SIGNED ? $signed({b[B_WIDTH-1], b[B_WIDTH-1:LOW]})
                                : $signed({1'b0, b[B_WIDTH-1:LOW]});

    // Half products
    always_ff @(posedge clk) begin
        low_product <= a * low_part;
        high_product <= a * high_part;
    end

    // Sum
    assign low_extended = PRODUCT_WIDTH'(low_product);
    assign high_extended = PRODUCT_WIDTH'(high_product);

    always_ff @(posedge clk) begin
        product <= (high_extended <<< LOW) + low_extended;
    end

endmodule
