// MAC_COLUMNS complex MAC columns. Column c serves rows c, c + C and so on,
// and runs c cycles behind column 0, so row sums leave one at a time in row
// order and a single scale unit takes them.
module cmac_array
    import mdet_pkg::*;
(
    input  logic               clk,
    input  logic               reset,

    input  logic               launch,
    input  logic               launch_ctx,
    input  logic [1:0]         launch_product,

    input  logic               row_capture,
    input  logic [1:0]         row_capture_column,
    input  logic               row_capture_half,
    input  logic [127:0]       read_data,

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

    logic               start [C];
    logic               start_ctx [C];
    logic [1:0]         start_product [C];
    logic               column_valid [C];
    logic [2:0]         column_row [C];
    logic               column_ctx [C];
    logic [1:0]         column_product [C];
    logic signed [35:0] column_real [C];
    logic signed [35:0] column_imag [C];

    assign start[0] = launch;
    assign start_ctx[0] = launch_ctx;
    assign start_product[0] = launch_product;

    // Launch delays, one cycle a column
    for (genvar c = 1; c < C; c++) begin : g_delay
        always_ff @(posedge clk) begin
            if (reset) begin
                start[c] <= 1'b0;
            end else begin
                start[c] <= start[c-1];
            end
        end

        always_ff @(posedge clk) begin
            start_ctx[c] <= start_ctx[c-1];
            start_product[c] <= start_product[c-1];
        end
    end

    for (genvar c = 0; c < C; c++) begin : g_column
        mac_column #(.COLUMN(c)) u_column (
            .clk            (clk),
            .reset          (reset),
            .start          (start[c]),
            .start_ctx      (start_ctx[c]),
            .start_product  (start_product[c]),
            .capture        (row_capture && row_capture_column == 2'(c)),
            .capture_half   (row_capture_half),
            .capture_data   (read_data),
            .term_a         (term_a),
            .term_b         (term_b),
            .t0_pending     (t0_pending),
            .result_valid   (column_valid[c]),
            .result_row     (column_row[c]),
            .result_ctx     (column_ctx[c]),
            .result_product (column_product[c]),
            .result_real    (column_real[c]),
            .result_imag    (column_imag[c])
        );
    end

    // At most one column has a result in any cycle
    always_comb begin
        result_valid = 1'b0;
        result_row = '0;
        result_ctx = 1'b0;
        result_product = '0;
        result_real = '0;
        result_imag = '0;
        for (int c = 0; c < C; c++) begin
            if (column_valid[c]) begin
                result_valid = 1'b1;
                result_row = column_row[c];
                result_ctx = column_ctx[c];
                result_product = column_product[c];
                result_real = column_real[c];
                result_imag = column_imag[c];
            end
        end
    end

endmodule
