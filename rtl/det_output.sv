// Unbias and output. The final xhat elements of an RE are scaled by inv_mu
// into a place of the output buffer that was reserved when the RE was taken,
// with its SINR word and tag, and the det outputs are loaded from the oldest
// complete place.
module det_output
    import mdet_pkg::*;
(
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    // Places
    input  logic               reserve,
    output logic               place_free,

    // Side reads
    input  logic               side_capture,
    input  side_kind_t         side_capture_kind,
    input  logic [127:0]       read_data,

    // Final xhat elements of REs
    input  logic               done_valid,
    input  logic [2:0]         done_index,
    input  logic               done_last,
    input  logic signed [17:0] done_real,
    input  logic signed [17:0] done_imag,
    input  logic [11:0]        done_sc,
    input  logic [3:0]         done_sym,
    input  logic [1:0]         done_slot,

    // Result port
    output logic               det_valid,
    input  logic               det_ready,
    output logic [255:0]       det_data,
    output logic [95:0]        det_sinr,
    output logic [11:0]        det_sc,
    output logic [3:0]         det_sym,
    output logic [1:0]         det_slot,
    output logic               event_re
);

    localparam int P = OUTPUT_PLACES;
    localparam int POINTER_WIDTH = $clog2(P);

    logic [127:0] inv_mu;
    logic [95:0]  sinr;
    logic         inv_mu_clk;
    logic         sinr_clk;

    // Side values of the RE that completes next
    clock_gate u_inv_mu_gate (
        .clk         (clk),
        .enable      (side_capture && side_capture_kind == SIDE_INV_MU),
        .test_enable (scan_en),
        .gated_clk   (inv_mu_clk)
    );

    clock_gate u_sinr_gate (
        .clk         (clk),
        .enable      (side_capture && side_capture_kind == SIDE_SINR),
        .test_enable (scan_en),
        .gated_clk   (sinr_clk)
    );

    always_ff @(posedge inv_mu_clk) begin
        inv_mu <= read_data;
    end

    always_ff @(posedge sinr_clk) begin
        sinr <= read_data[95:0];
    end

    // Unbias: x = sat16(rnd(xhat inv_mu, 14))
    //
    // The element's inv_mu is selected into operand registers, one cycle
    // ahead of the multipliers, with one copy for each.
    logic               operand_valid;
    logic               operand_last;
    logic [2:0]         operand_index;
    logic [17:0]        operand_tag;
    logic signed [17:0] operand_real;
    logic signed [17:0] operand_imag;
    logic [15:0]        operand_inv_mu [2];
    logic signed [33:0] product_real;
    logic signed [33:0] product_imag;
    logic [1:0]         valid_pipe;
    logic [1:0]         last_pipe;
    logic [2:0]         index_pipe [2];
    logic [17:0]        tag_pipe [2];
    logic [15:0]        x_real;
    logic [15:0]        x_imag;

    always_ff @(posedge clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= done_valid;
        end
    end

    always_ff @(posedge clk) begin
        operand_last <= done_last;
        operand_index <= done_index;
        operand_tag <= {done_sc, done_sym, done_slot};
        operand_real <= done_real;
        operand_imag <= done_imag;
        operand_inv_mu[0] <= inv_mu[16 * done_index +: 16];
        operand_inv_mu[1] <= inv_mu[16 * done_index +: 16];
    end

    split_multiplier #(.A_WIDTH(18), .B_WIDTH(16), .B_SIGNED(1'b0)) u_real (
        .clk(clk), .a(operand_real), .b(operand_inv_mu[0]), .product(product_real)
    );
    split_multiplier #(.A_WIDTH(18), .B_WIDTH(16), .B_SIGNED(1'b0)) u_imag (
        .clk(clk), .a(operand_imag), .b(operand_inv_mu[1]), .product(product_imag)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[0], operand_valid};
        end
    end

    always_ff @(posedge clk) begin
        last_pipe <= {last_pipe[0], operand_last};
        index_pipe[0] <= operand_index;
        index_pipe[1] <= index_pipe[0];
        tag_pipe[0] <= operand_tag;
        tag_pipe[1] <= tag_pipe[0];
    end

    assign x_real = saturate16(35'(product_real) + 35'sd8192 >>> 14);
    assign x_imag = saturate16(35'(product_imag) + 35'sd8192 >>> 14);

    // Output buffer
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [$clog2(P+1)-1:0]   complete;
    logic [$clog2(P+1)-1:0]   reserved;
    logic [255:0]             entry_data [P];
    logic [95:0]              entry_sinr [P];
    logic [17:0]              entry_tag [P];
    logic                     entry_write;
    logic                     entry_done;
    logic                     load;

    assign entry_write = valid_pipe[1];
    assign entry_done = valid_pipe[1] && last_pipe[1];
    assign load = complete != '0 && (!det_valid || det_ready);
    assign place_free = reserved != ($clog2(P+1))'(P);

    for (genvar i = 0; i < P; i++) begin : g_entry
        logic entry_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_write && write_pointer == POINTER_WIDTH'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [255:0] data;
        logic [95:0]  sinr_field;
        logic [17:0]  tag;

        // Decoded elements, to avoid a part-select at a variable offset
        always_ff @(posedge entry_clk) begin
            for (int j = 0; j < LAYERS; j++) begin
                if (index_pipe[1] == 3'(j)) begin
                    data[32 * j +: 32] <= {x_imag, x_real};
                end
            end
            if (last_pipe[1]) begin
                sinr_field <= sinr;
                tag <= tag_pipe[1];
            end
        end

        assign entry_data[i] = data;
        assign entry_sinr[i] = sinr_field;
        assign entry_tag[i] = tag;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            complete <= '0;
            reserved <= '0;
            det_valid <= 1'b0;
            event_re <= 1'b0;
        end else begin
            if (entry_done) begin
                write_pointer <= write_pointer == POINTER_WIDTH'(P - 1) ? '0 : write_pointer + 1'b1;
            end
            if (load) begin
                read_pointer <= read_pointer == POINTER_WIDTH'(P - 1) ? '0 : read_pointer + 1'b1;
            end
            complete <= complete + entry_done - load;
            reserved <= reserved + reserve - load;
            if (load) begin
                det_valid <= 1'b1;
            end else if (det_ready) begin
                det_valid <= 1'b0;
            end
            event_re <= det_valid && det_ready;
        end
    end

    // Result registers
    always_ff @(posedge clk) begin
        if (load) begin
            det_data <= entry_data[read_pointer];
            det_sinr <= entry_sinr[read_pointer];
            {det_sc, det_sym, det_slot} <= entry_tag[read_pointer];
        end
    end

    function automatic logic [15:0] saturate16(input logic signed [34:0] value);
        if (value > 35'sd32767) begin
            return 16'h7FFF;
        end else if (value < -35'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

endmodule
