// Egress spine. Each partition's results first enter a capture slice of
// their own, so the partition's pins see only register loads and a ready
// flop. One merge stage per pair then follows, from pair 0 in the south to
// pair 3 in the north, whose output register is the det port register. Each
// stage takes the stream from the south and the two captured streams of its
// pair in round robin (south, even, odd). Pair p enters 4 - p stages before
// the port, which balances the p + 1 ingress stages in front of it.
module egress_spine (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    input  logic [7:0]        part_det_valid,
    output logic [7:0]        part_det_ready,
    input  logic [7:0][255:0] part_det_data,
    input  logic [7:0][95:0]  part_det_sinr,
    input  logic [7:0][11:0]  part_det_sc,
    input  logic [7:0][3:0]   part_det_sym,
    input  logic [7:0][1:0]   part_det_slot,

    output logic              det_valid,
    input  logic              det_ready,
    output logic [255:0]      det_data,
    output logic [95:0]       det_sinr,
    output logic [11:0]       det_sc,
    output logic [3:0]        det_sym,
    output logic [1:0]        det_slot
);

    typedef struct packed {
        logic [1:0]   slot;
        logic [3:0]   sym;
        logic [11:0]  sc;
        logic [95:0]  sinr;
        logic [255:0] data;
    } result_t;

    localparam int SOUTH = 0;
    localparam int EVEN = 1;
    localparam int ODD = 2;

    result_t [7:0] part_result;
    logic [7:0]    captured_valid;
    logic [7:0]    captured_ready;
    result_t [7:0] captured;
    logic [3:0]    stage_in_ready;
    logic [3:0]    stage_out_valid;
    logic [3:0]    stage_out_ready;
    result_t [3:0] stage_out;

    genvar i;
    generate
        for (i = 0; i < 8; i++) begin : g_part
            assign part_result[i] = '{slot: part_det_slot[i], sym: part_det_sym[i], sc: part_det_sc[i], sinr: part_det_sinr[i], data: part_det_data[i]};

            capture_slice #(
                .WIDTH ($bits(result_t))
            ) u_capture (
                .clk       (clk),
                .reset     (reset),
                .in_valid  (part_det_valid[i]),
                .in_ready  (part_det_ready[i]),
                .in_data   (part_result[i]),
                .out_valid (captured_valid[i]),
                .out_ready (captured_ready[i]),
                .out_data  (captured[i])
            );
        end
    endgenerate

    genvar m;
    generate
        for (m = 0; m < 4; m++) begin : g_stage
            logic [2:0] request;
            logic [2:0] grant;
            logic [2:0] last;
            result_t    merged;

            if (m == 0) begin : g_first
                assign request[SOUTH] = 1'b0;
            end else begin : g_chain
                assign request[SOUTH] = stage_out_valid[m - 1];
                assign stage_out_ready[m - 1] = stage_in_ready[m] && grant[SOUTH];
            end
            assign request[EVEN] = captured_valid[2 * m];
            assign request[ODD] = captured_valid[2 * m + 1];

            // Round robin, starting after the last grant
            always_comb begin
                grant = 3'b000;
                if (last[SOUTH]) begin
                    if (request[EVEN]) begin
                        grant[EVEN] = 1'b1;
                    end else if (request[ODD]) begin
                        grant[ODD] = 1'b1;
                    end else begin
                        grant[SOUTH] = request[SOUTH];
                    end
                end else if (last[EVEN]) begin
                    if (request[ODD]) begin
                        grant[ODD] = 1'b1;
                    end else if (request[SOUTH]) begin
                        grant[SOUTH] = 1'b1;
                    end else begin
                        grant[EVEN] = request[EVEN];
                    end
                end else begin
                    if (request[SOUTH]) begin
                        grant[SOUTH] = 1'b1;
                    end else if (request[EVEN]) begin
                        grant[EVEN] = 1'b1;
                    end else begin
                        grant[ODD] = request[ODD];
                    end
                end
            end

            always_ff @(posedge clk) begin
                if (reset) begin
                    last <= 3'b100;
                end else if (stage_in_ready[m] && request != 3'b000) begin
                    last <= grant;
                end
            end

            assign captured_ready[2 * m] = stage_in_ready[m] && grant[EVEN];
            assign captured_ready[2 * m + 1] = stage_in_ready[m] && grant[ODD];

            if (m == 0) begin : g_first_merge
                assign merged = grant[EVEN] ? captured[0] : captured[1];
            end else begin : g_chain_merge
                assign merged = grant[SOUTH] ? stage_out[m - 1] : grant[EVEN] ? captured[2 * m] : captured[2 * m + 1];
            end

            if (m < 3) begin : g_inner
                stream_slice #(
                    .WIDTH ($bits(result_t))
                ) u_merge (
                    .clk        (clk),
                    .reset      (reset),
                    .in_valid   (request != 3'b000),
                    .in_ready   (stage_in_ready[m]),
                    .in_data    (merged),
                    .out_valid  (stage_out_valid[m]),
                    .out_ready  (stage_out_ready[m]),
                    .out_data   (stage_out[m]),
                    .next_valid (),
                    .next_data  ()
                );
            end else begin : g_port
                output_slice #(
                    .WIDTH ($bits(result_t))
                ) u_merge (
                    .clk       (clk),
                    .reset     (reset),
                    .scan_en   (scan_en),
                    .in_valid  (request != 3'b000),
                    .in_ready  (stage_in_ready[m]),
                    .in_data   (merged),
                    .out_valid (stage_out_valid[m]),
                    .out_ready (stage_out_ready[m]),
                    .out_data  (stage_out[m])
                );
            end
        end
    endgenerate

    // Port register
    assign det_valid = stage_out_valid[3];
    assign stage_out_ready[3] = det_ready;
    assign det_data = stage_out[3].data;
    assign det_sinr = stage_out[3].sinr;
    assign det_sc = stage_out[3].sc;
    assign det_sym = stage_out[3].sym;
    assign det_slot = stage_out[3].slot;

endmodule
