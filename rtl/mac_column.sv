// One complex MAC column. It streams one Gram row against the current term
// vector, seven products a row since the diagonal is skipped, and hands the
// row sum on in the cycle after its last product is accumulated.
module mac_column
    import mdet_pkg::*;
#(
    parameter int COLUMN = 0
) (
    input  logic               clk,
    input  logic               reset,

    input  logic               start,
    input  logic               start_ctx,
    input  logic [1:0]         start_product,

    input  logic               capture,
    input  logic               capture_half,
    input  logic [127:0]       capture_data,

    input  logic [255:0]       term_a,
    input  logic [255:0]       term_b,
    input  logic [LAYERS-1:0]  t0_pending [2],

    output logic               result_valid,
    output logic [2:0]         result_row,
    output logic               result_ctx,
    output logic [1:0]         result_product,
    output logic signed [35:0] result_real,
    output logic signed [35:0] result_imag
);

    localparam int C = MAC_COLUMNS;
    localparam int R = ROWS_PER_COLUMN;

    logic         running;
    logic [2:0]   step;
    logic [1:0]   set;
    logic         ctx;
    logic [1:0]   product;
    logic [255:0] row_words;
    logic [2:0]   row;
    logic [2:0]   element;
    logic         last_set;
    logic [31:0]  gram_element;
    logic [31:0]  term_element;
    logic [255:0] term;
    logic [15:0]  operand_a [4];
    logic [15:0]  operand_b [4];

    logic signed [31:0] product_rr;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_ri;
    logic signed [31:0] product_ir;

    logic [2:0]   valid_pipe;
    logic [2:0]   first_pipe;
    logic [2:0]   last_pipe;
    logic [2:0]   row_pipe [3];
    logic [2:0]   ctx_pipe;
    logic [1:0]   product_pipe [3];

    assign row = 3'(COLUMN + int'(set) * C);
    assign element = step < row ? step : step + 3'd1;
    assign last_set = int'(set) + 1 >= R || COLUMN + (int'(set) + 1) * C >= LAYERS;

    // Row sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            step <= '0;
            set <= '0;
        end else if (start) begin
            running <= 1'b1;
            step <= '0;
            set <= '0;
        end else if (running) begin
            if (step == 3'd6) begin
                step <= '0;
                set <= set + 2'd1;
                running <= !last_set;
            end else begin
                step <= step + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            ctx <= start_ctx;
            product <= start_product;
        end
    end

    // Row words, loaded straight from the bank
    always_ff @(posedge clk) begin
        if (capture) begin
            if (capture_half) begin
                row_words[255:128] <= capture_data;
            end else begin
                row_words[127:0] <= capture_data;
            end
        end
    end

    // Operands, registered after the element select. The terms are still
    // read in the step's own cycle, so the read plan and the t0 writes keep
    // their cycles and only the row sums leave one cycle later. Each
    // multiplier has its own copy of both operands, which halves their load.
    assign term = ctx ? term_b : term_a;
    assign gram_element = row_words[32 * element +: 32];
    assign term_element = term[32 * element +: 32];

    always_ff @(posedge clk) begin
        operand_a[0] <= gram_element[15:0];
        operand_b[0] <= term_element[15:0];
        operand_a[1] <= gram_element[31:16];
        operand_b[1] <= term_element[31:16];
        operand_a[2] <= gram_element[15:0];
        operand_b[2] <= term_element[31:16];
        operand_a[3] <= gram_element[31:16];
        operand_b[3] <= term_element[15:0];
    end

    split_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b1)) u_rr (
        .clk(clk), .a(operand_a[0]), .b(operand_b[0]), .product(product_rr)
    );
    split_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b1)) u_ii (
        .clk(clk), .a(operand_a[1]), .b(operand_b[1]), .product(product_ii)
    );
    split_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b1)) u_ri (
        .clk(clk), .a(operand_a[2]), .b(operand_b[2]), .product(product_ri)
    );
    split_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b1)) u_ir (
        .clk(clk), .a(operand_a[3]), .b(operand_b[3]), .product(product_ir)
    );

    // The checks below start at the first reset, since the state before it
    // is arbitrary
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            checks_armed <= 1'b1;
        end
    end

    // The first product reads t0, which the t0 unit writes one element a
    // cycle with no spare cycle before the first read of each element.
    always_ff @(posedge clk) begin
        if (!reset && checks_armed && running && product == 2'd1) begin
            assert (!t0_pending[ctx][element])
                else $error("column %0d reads t0(%0d) before it is written", COLUMN, element);
        end
    end

    // Tags alongside the multiplier stages
    always_ff @(posedge clk) begin
        if (reset) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], running};
        end
    end

    always_ff @(posedge clk) begin
        first_pipe <= {first_pipe[1:0], step == 3'd0};
        last_pipe <= {last_pipe[1:0], step == 3'd6};
        row_pipe[0] <= row;
        row_pipe[1] <= row_pipe[0];
        row_pipe[2] <= row_pipe[1];
        ctx_pipe <= {ctx_pipe[1:0], ctx};
        product_pipe[0] <= product;
        product_pipe[1] <= product_pipe[0];
        product_pipe[2] <= product_pipe[1];
    end

    // Accumulate
    always_ff @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= valid_pipe[2] && last_pipe[2];
        end
    end

    always_ff @(posedge clk) begin
        if (valid_pipe[2]) begin
            result_real <= (first_pipe[2] ? 36'sd0 : result_real) + 36'(product_rr) - 36'(product_ii);
            result_imag <= (first_pipe[2] ? 36'sd0 : result_imag) + 36'(product_ri) + 36'(product_ir);
            result_row <= row_pipe[2];
            result_ctx <= ctx_pipe[2];
            result_product <= product_pipe[2];
        end
    end

endmodule
