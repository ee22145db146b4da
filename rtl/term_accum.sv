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
    output logic [LAYERS-1:0]  t0_pending [2],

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

    // Last row of a vector, one cycle ahead of its done element
    output logic               finish_valid,
    output logic               finish_ctx,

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
    //
    // The element select runs one cycle ahead of the multiplier, into operand
    // registers. Element 0 is selected in the cycle that the low dinv word is
    // on the read data, so the products and term writes keep their cycles.
    logic               t0_start;
    logic               lead_run;
    logic [2:0]         lead_index;
    logic               select_ctx;
    logic [2:0]         select_index;
    logic [31:0]        select_source;
    logic [23:0]        select_dinv;
    logic [31:0]        t0_source;
    logic [23:0]        t0_dinv [2];
    logic               t0_run;
    logic               t0_ctx;
    logic [2:0]         t0_index;
    logic [1:0]         t0_valid_pipe;
    logic [1:0]         t0_ctx_pipe;
    logic [2:0]         t0_index_pipe [2];
    logic signed [40:0] t0_product_real;
    logic signed [40:0] t0_product_imag;
    logic [15:0]        t0_real;
    logic [15:0]        t0_imag;

    assign t0_start = side_capture && side_capture_kind == SIDE_DINV_LOW;

    always_ff @(posedge clk) begin
        if (reset) begin
            lead_run <= 1'b0;
            lead_index <= '0;
            t0_run <= 1'b0;
        end else begin
            if (t0_start) begin
                lead_run <= 1'b1;
                lead_index <= 3'd1;
            end else if (lead_run) begin
                lead_index <= lead_index + 3'd1;
                lead_run <= lead_index != 3'd7;
            end
            t0_run <= t0_start || lead_run;
        end
    end

    always_ff @(posedge clk) begin
        if (t0_start) begin
            t0_ctx <= side_capture_ctx;
        end
        t0_index <= select_index;
    end

    assign t0_done = t0_run && t0_index == 3'd7;

    // Operand select
    assign select_ctx = t0_start ? side_capture_ctx : t0_ctx;
    assign select_index = t0_start ? 3'd0 : lead_index;

    always_comb begin
        case (ctx_kind[select_ctx])
            KIND_UNIT: select_source = (select_index == ctx_k[select_ctx]) ? {16'd0, unit_value} : 32'd0;
            KIND_COLUMN: select_source = column_vector[32 * select_index +: 32];
            default: select_source = head_data[32 * select_index +: 32];
        endcase
    end

    assign select_dinv = t0_start ? read_data[23:0] : dinv[t0_ctx][24 * lead_index +: 24];

    always_ff @(posedge clk) begin
        t0_source <= select_source;
        t0_dinv[0] <= select_dinv;
        t0_dinv[1] <= select_dinv;
    end

    // dinv is the first operand, so the split falls on the shorter word.
    // Each multiplier has its own copy of dinv, which halves its load.
    split_multiplier #(.A_WIDTH(25), .B_WIDTH(16), .B_SIGNED(1'b1)) u_t0_real (
        .clk(clk), .a({1'b0, t0_dinv[0]}), .b(t0_source[15:0]), .product(t0_product_real)
    );
    split_multiplier #(.A_WIDTH(25), .B_WIDTH(16), .B_SIGNED(1'b1)) u_t0_imag (
        .clk(clk), .a({1'b0, t0_dinv[1]}), .b(t0_source[31:16]), .product(t0_product_imag)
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

    // Elements of each context's term register that the t0 unit has yet to
    // write, for the assertions of the MAC columns
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            t0_pending[i] = '0;
            for (int j = 0; j < LAYERS; j++) begin
                if ((t0_start && side_capture_ctx == 1'(i))
                    || (lead_run && t0_ctx == 1'(i) && 3'(j) >= lead_index)
                    || (t0_run && t0_ctx == 1'(i) && 3'(j) >= t0_index)
                    || (t0_valid_pipe[0] && t0_ctx_pipe[0] == 1'(i) && 3'(j) >= t0_index_pipe[0])
                    || (t0_valid_pipe[1] && t0_ctx_pipe[1] == 1'(i) && 3'(j) >= t0_index_pipe[1])) begin
                    t0_pending[i][j] = 1'b1;
                end
            end
        end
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
    logic [23:0]        q_dinv [2];
    logic [2:0]         scale_valid_pipe;
    logic [2:0]         scale_row_pipe [3];
    logic [2:0]         scale_ctx_pipe;
    logic [1:0]         scale_product_pipe [3];
    logic signed [44:0] scale_product_real;
    logic signed [44:0] scale_product_imag;
    logic [15:0]        new_real;
    logic [15:0]        new_imag;
    logic [31:0]        new_term;
    logic               base_ctx;
    logic [2:0]         base_row;
    logic [31:0]        old_term;
    logic [35:0]        base;
    logic               write_ctx;
    logic [2:0]         write_row;
    logic [17:0]        sum_real;
    logic [17:0]        sum_imag;

    always_ff @(posedge clk) begin
        if (reset) begin
            q_valid <= 1'b0;
        end else begin
            q_valid <= result_valid;
        end
    end

    // dinv of the row is selected alongside q, one copy per multiplier
    always_ff @(posedge clk) begin
        q_row <= result_row;
        q_ctx <= result_ctx;
        q_product <= result_product;
        q_real <= saturate20(result_real + 36'sd8192 >>> 14);
        q_imag <= saturate20(result_imag + 36'sd8192 >>> 14);
        q_dinv[0] <= dinv[result_ctx][24 * result_row +: 24];
        q_dinv[1] <= dinv[result_ctx][24 * result_row +: 24];
    end

    split_multiplier #(.A_WIDTH(25), .B_WIDTH(20), .B_SIGNED(1'b1)) u_scale_real (
        .clk(clk), .a({1'b0, q_dinv[0]}), .b(q_real), .product(scale_product_real)
    );
    split_multiplier #(.A_WIDTH(25), .B_WIDTH(20), .B_SIGNED(1'b1)) u_scale_imag (
        .clk(clk), .a({1'b0, q_dinv[1]}), .b(q_imag), .product(scale_product_imag)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            scale_valid_pipe <= '0;
        end else begin
            scale_valid_pipe <= {scale_valid_pipe[1:0], q_valid};
        end
    end

    always_ff @(posedge clk) begin
        scale_row_pipe[0] <= q_row;
        scale_row_pipe[1] <= scale_row_pipe[0];
        scale_row_pipe[2] <= scale_row_pipe[1];
        scale_ctx_pipe <= {scale_ctx_pipe[1:0], q_ctx};
        scale_product_pipe[0] <= q_product;
        scale_product_pipe[1] <= scale_product_pipe[0];
        scale_product_pipe[2] <= scale_product_pipe[1];
    end

    // The rounded term and the xhat base of its row are registered, and the
    // sum is written one cycle later. xhat starts from t0, which the term
    // register still holds during the first product.
    assign new_real = saturate16(45'sd8192 - 45'(scale_product_real) >>> 14);
    assign new_imag = saturate16(45'sd8192 - 45'(scale_product_imag) >>> 14);
    assign base_ctx = scale_ctx_pipe[1];
    assign base_row = scale_row_pipe[1];
    assign old_term = term[base_ctx][base_row];

    always_ff @(posedge clk) begin
        new_term <= {new_imag, new_real};
        base <= scale_product_pipe[1] == 2'd1
                ? {{2{old_term[31]}}, old_term[31:16], {2{old_term[15]}}, old_term[15:0]}
                : xhat[base_ctx][base_row];
    end

    assign write_ctx = scale_ctx_pipe[2];
    assign write_row = scale_row_pipe[2];
    assign sum_real = base[17:0] + {{2{new_term[15]}}, new_term[15:0]};
    assign sum_imag = base[35:18] + {{2{new_term[31]}}, new_term[31:16]};

    // Term, fresh and xhat registers
    always_ff @(posedge clk) begin
        if (t0_valid_pipe[1]) begin
            term[t0_ctx_pipe[1]][t0_index_pipe[1]] <= {t0_imag, t0_real};
        end
        if (scale_valid_pipe[2]) begin
            fresh[write_row] <= new_term;
            xhat[write_ctx][write_row] <= {sum_imag, sum_real};
            if (write_row == 3'd7) begin
                for (int j = 0; j < LAYERS - 1; j++) begin
                    term[write_ctx][j] <= fresh[j];
                end
                term[write_ctx][7] <= new_term;
            end
        end
    end

    always_comb begin
        for (int j = 0; j < LAYERS; j++) begin
            term_a[32 * j +: 32] = term[0][j];
            term_b[32 * j +: 32] = term[1][j];
        end
    end

    assign finish_valid = scale_valid_pipe[2] && scale_product_pipe[2] == 2'd3 && write_row == 3'd7;
    assign finish_ctx = write_ctx;

    // Done stream
    always_ff @(posedge clk) begin
        if (reset) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= scale_valid_pipe[2] && scale_product_pipe[2] == 2'd3;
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
