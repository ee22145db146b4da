// Term accumulation of the series engine. The t0 unit scales a new vector by
// dinv element by element into its context's term register. Each row sum
// from the MAC array is rounded to q, scaled by -dinv into the next term and
// added into xhat. The new terms of a slot are collected apart and copied
// into the context's term register with the last row, because the slot
// still reads the old ones until its end. Final xhat elements of a vector
// leave on the done stream.
module term_accum
    import mdet_pkg::*;
(
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    // Side reads
    input  logic               side_capture,
    input  side_kind_t         side_capture_kind,
    input  logic               side_capture_ctx,
    input  logic [127:0]       read_data,

    // Vector sources
    input  vector_kind_t       ctx_kind [2],
    input  logic [2:0]         ctx_k [2],
    input  logic [255:0]       head_data,
    input  logic [255:0]       column_vector,
    input  logic [15:0]        unit_value,
    output logic               t0_done,

    // Row sums
    input  logic               result_valid,
    input  logic [2:0]         result_row,
    input  logic               result_ctx,
    input  logic [1:0]         result_product,
    input  logic signed [35:0] result_real,
    input  logic signed [35:0] result_imag,

    // Terms for the MAC array
    output logic [255:0]       term_a,
    output logic [255:0]       term_b,

    // Final xhat elements
    output logic               done_valid,
    output logic               done_ctx,
    output logic [2:0]         done_index,
    output logic               done_last,
    output logic signed [17:0] done_real,
    output logic signed [17:0] done_imag
);

    logic [191:0] dinv [2];
    logic [31:0]  term [2][LAYERS];
    logic [31:0]  fresh [LAYERS];
    logic [35:0]  xhat [2][LAYERS];

    // dinv registers, four 24-bit values in the low 96 bits of each word
    for (genvar i = 0; i < 2; i++) begin : g_dinv
        for (genvar h = 0; h < 2; h++) begin : g_half
            logic dinv_clk;
            logic [95:0] values;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (side_capture && side_capture_ctx == 1'(i)
                              && side_capture_kind == (h == 0 ? SIDE_DINV_LOW : SIDE_DINV_HIGH)),
                .test_enable (scan_en),
                .gated_clk   (dinv_clk)
            );

            always_ff @(posedge dinv_clk) begin
                values <= read_data[95:0];
            end

            assign dinv[i][96 * h +: 96] = values;
        end
    end

    // t0 unit
    logic               t0_run;
    logic               t0_ctx;
    logic [2:0]         t0_index;
    logic [31:0]        t0_source;
    logic [23:0]        t0_dinv;
    logic [1:0]         t0_valid_pipe;
    logic [1:0]         t0_ctx_pipe;
    logic [2:0]         t0_index_pipe [2];
    logic signed [39:0] t0_product_real;
    logic signed [39:0] t0_product_imag;
    logic [15:0]        t0_real;
    logic [15:0]        t0_imag;

    always_ff @(posedge clk) begin
        if (reset) begin
            t0_run <= 1'b0;
            t0_index <= '0;
        end else if (side_capture && side_capture_kind == SIDE_DINV_LOW) begin
            t0_run <= 1'b1;
            t0_index <= '0;
        end else if (t0_run) begin
            t0_index <= t0_index + 3'd1;
            t0_run <= t0_index != 3'd7;
        end
    end

    always_ff @(posedge clk) begin
        if (side_capture && side_capture_kind == SIDE_DINV_LOW) begin
            t0_ctx <= side_capture_ctx;
        end
    end

    assign t0_done = t0_run && t0_index == 3'd7;

    always_comb begin
        case (ctx_kind[t0_ctx])
            KIND_UNIT: t0_source = (t0_index == ctx_k[t0_ctx]) ? {16'd0, unit_value} : 32'd0;
            KIND_COLUMN: t0_source = column_vector[32 * t0_index +: 32];
            default: t0_source = head_data[32 * t0_index +: 32];
        endcase
    end

    assign t0_dinv = dinv[t0_ctx][24 * t0_index +: 24];

    split_multiplier #(.A_WIDTH(16), .B_WIDTH(24), .B_SIGNED(1'b0)) u_t0_real (
        .clk(clk), .a(t0_source[15:0]), .b(t0_dinv), .product(t0_product_real)
    );
    split_multiplier #(.A_WIDTH(16), .B_WIDTH(24), .B_SIGNED(1'b0)) u_t0_imag (
        .clk(clk), .a(t0_source[31:16]), .b(t0_dinv), .product(t0_product_imag)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            t0_valid_pipe <= '0;
        end else begin
            t0_valid_pipe <= {t0_valid_pipe[0], t0_run};
        end
    end

    always_ff @(posedge clk) begin
        t0_ctx_pipe <= {t0_ctx_pipe[0], t0_ctx};
        t0_index_pipe[0] <= t0_index;
        t0_index_pipe[1] <= t0_index_pipe[0];
    end

    assign t0_real = saturate16(45'(t0_product_real) + 45'sd8192 >>> 14);
    assign t0_imag = saturate16(45'(t0_product_imag) + 45'sd8192 >>> 14);

    // Scale: q = sat20(rnd(s, 14)), then t = sat16(rnd(-(dinv q), 14))
    logic               q_valid;
    logic [2:0]         q_row;
    logic               q_ctx;
    logic [1:0]         q_product;
    logic signed [19:0] q_real;
    logic signed [19:0] q_imag;
    logic [1:0]         scale_valid_pipe;
    logic [2:0]         scale_row_pipe [2];
    logic [1:0]         scale_ctx_pipe;
    logic [1:0]         scale_product_pipe [2];
    logic signed [43:0] scale_product_real;
    logic signed [43:0] scale_product_imag;
    logic [15:0]        new_real;
    logic [15:0]        new_imag;
    logic               write_ctx;
    logic [2:0]         write_row;
    logic [31:0]        old_term;
    logic [35:0]        base;
    logic [17:0]        sum_real;
    logic [17:0]        sum_imag;

    always_ff @(posedge clk) begin
        if (reset) begin
            q_valid <= 1'b0;
        end else begin
            q_valid <= result_valid;
        end
    end

    always_ff @(posedge clk) begin
        q_row <= result_row;
        q_ctx <= result_ctx;
        q_product <= result_product;
        q_real <= saturate20(result_real + 36'sd8192 >>> 14);
        q_imag <= saturate20(result_imag + 36'sd8192 >>> 14);
    end

    split_multiplier #(.A_WIDTH(20), .B_WIDTH(24), .B_SIGNED(1'b0)) u_scale_real (
        .clk(clk), .a(q_real), .b(dinv[q_ctx][24 * q_row +: 24]), .product(scale_product_real)
    );
    split_multiplier #(.A_WIDTH(20), .B_WIDTH(24), .B_SIGNED(1'b0)) u_scale_imag (
        .clk(clk), .a(q_imag), .b(dinv[q_ctx][24 * q_row +: 24]), .product(scale_product_imag)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            scale_valid_pipe <= '0;
        end else begin
            scale_valid_pipe <= {scale_valid_pipe[0], q_valid};
        end
    end

    always_ff @(posedge clk) begin
        scale_row_pipe[0] <= q_row;
        scale_row_pipe[1] <= scale_row_pipe[0];
        scale_ctx_pipe <= {scale_ctx_pipe[0], q_ctx};
        scale_product_pipe[0] <= q_product;
        scale_product_pipe[1] <= scale_product_pipe[0];
    end

    assign new_real = saturate16(45'sd8192 - 45'(scale_product_real) >>> 14);
    assign new_imag = saturate16(45'sd8192 - 45'(scale_product_imag) >>> 14);
    assign write_ctx = scale_ctx_pipe[1];
    assign write_row = scale_row_pipe[1];

    // xhat starts from t0, which the term register still holds during the
    // first product's writes.
    assign old_term = term[write_ctx][write_row];
    assign base = scale_product_pipe[1] == 2'd1
                  ? {{2{old_term[31]}}, old_term[31:16], {2{old_term[15]}}, old_term[15:0]}
                  : xhat[write_ctx][write_row];
    assign sum_real = base[17:0] + {{2{new_real[15]}}, new_real};
    assign sum_imag = base[35:18] + {{2{new_imag[15]}}, new_imag};

    // Term, fresh and xhat registers
    always_ff @(posedge clk) begin
        if (t0_valid_pipe[1]) begin
            term[t0_ctx_pipe[1]][t0_index_pipe[1]] <= {t0_imag, t0_real};
        end
        if (scale_valid_pipe[1]) begin
            fresh[write_row] <= {new_imag, new_real};
            xhat[write_ctx][write_row] <= {sum_imag, sum_real};
            if (write_row == 3'd7) begin
                for (int j = 0; j < LAYERS - 1; j++) begin
                    term[write_ctx][j] <= fresh[j];
                end
                term[write_ctx][7] <= {new_imag, new_real};
            end
        end
    end

    always_comb begin
        for (int j = 0; j < LAYERS; j++) begin
            term_a[32 * j +: 32] = term[0][j];
            term_b[32 * j +: 32] = term[1][j];
        end
    end

    // Done stream
    always_ff @(posedge clk) begin
        if (reset) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= scale_valid_pipe[1] && scale_product_pipe[1] == 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        done_ctx <= write_ctx;
        done_index <= write_row;
        done_last <= write_row == 3'd7;
        done_real <= sum_real;
        done_imag <= sum_imag;
    end

    function automatic logic [15:0] saturate16(input logic signed [44:0] value);
        if (value > 45'sd32767) begin
            return 16'h7FFF;
        end else if (value < -45'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    function automatic logic signed [19:0] saturate20(input logic signed [35:0] value);
        if (value > 36'sd524287) begin
            return 20'sh7FFFF;
        end else if (value < -36'sd524288) begin
            return 20'sh80000;
        end
        return value[19:0];
    endfunction

endmodule
