// Register ring node. It collects a three-beat frame, forwards it with the
// hop reduced or executes it when the hop is 0, and sends it on. Scratch,
// control and lambda live in the ring_clk domain. The counters and sticky
// errors live in the clk domain and are reached by a four-phase request and
// acknowledge handshake, which also carries each lambda write into the
// core's copy, so that a ring reset leaves the copy alone. TOP selects the
// top's register map (no lambda, a drop counter and four error bits).
module ring_node #(
    parameter bit TOP = 1'b0
) (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        clk,
    input  logic        core_reset,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    output logic        core_enable,
    output logic [23:0] core_lambda,
    output logic        core_lambda_ready,
    input  logic        event_re,
    input  logic        event_matrix,
    input  logic        event_drop,
    input  logic [3:0]  event_error
);

    localparam int ERROR_BITS = TOP ? 4 : 3;
    localparam int DATA_BITS = TOP ? 4 : 24;

    localparam logic [1:0] STATUS_REQUEST = 2'd0;
    localparam logic [1:0] STATUS_DONE = 2'd1;
    localparam logic [1:0] STATUS_UNAVAILABLE = 2'd2;
    localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

    localparam logic [7:0] ADDRESS_SCRATCH = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
    localparam logic [7:0] ADDRESS_LAMBDA = 8'h02;
    localparam logic [7:0] ADDRESS_LAST_CORE = TOP ? 8'h07 : 8'h06;

    typedef enum logic [1:0] {
        RECEIVE,
        DECIDE,
        CORE_ACCESS,
        SEND
    } ring_state_t;

    logic        in_valid;
    logic [15:0] in_data;

    ring_state_t state;
    logic [1:0]  beat_count;
    logic [15:0] header;
    logic [31:0] payload;

    logic [31:0] scratch;
    logic        enable;

    // Crossing
    logic                  request;
    logic [1:0]            request_address;
    logic                  request_write;
    logic [DATA_BITS-1:0]  request_data;
    logic                  request_lambda;
    logic                  lambda_write_through;
    logic                  acknowledge_seen;
    logic                  core_in_reset;
    logic [31:0]           core_read_data;

    // Core side
    logic                  request_seen;
    logic                  acknowledge;
    logic                  core_start;
    logic [ERROR_BITS-1:0] error_clear;
    logic [31:0]           re_count;
    logic [31:0]           matrix_count;
    logic [ERROR_BITS-1:0] errors;
    logic [31:0]           selected;

    logic [3:0]  hop;
    logic        write;
    logic [1:0]  status;
    logic [7:0]  address;
    logic        ring_hit;
    logic        core_hit;
    logic [31:0] ring_read_data;

    assign hop = header[15:12];
    assign write = header[11];
    assign status = header[10:9];
    assign address = header[7:0];

    assign core_hit = address >= 8'h04 && address <= ADDRESS_LAST_CORE;

    generate
        if (TOP) begin : g_top_ring_map
            assign ring_hit = address == ADDRESS_SCRATCH || address == ADDRESS_CONTROL;
            assign ring_read_data = address == ADDRESS_SCRATCH ? scratch : {31'd0, enable};
            assign request_lambda = 1'b0;
            assign lambda_write_through = 1'b0;
            assign core_lambda = 24'd0;
            assign core_lambda_ready = 1'b1;
        end else begin : g_part_ring_map
            logic [23:0] lambda;
            logic [23:0] lambda_seen;
            logic [5:0]  lambda_settle;

            always_ff @(posedge ring_clk) begin
                if (ring_reset) begin
                    lambda <= 24'd0;
                end else if (state == DECIDE && status == STATUS_REQUEST && hop == 4'd0 && write && address == ADDRESS_LAMBDA) begin
                    lambda <= payload[23:0];
                end
            end

            // A lambda write also goes to the core's copy while the core is
            // out of reset
            assign lambda_write_through = write && address == ADDRESS_LAMBDA && !core_in_reset;

            always_ff @(posedge ring_clk) begin
                if (state == DECIDE) begin
                    request_lambda <= write && address == ADDRESS_LAMBDA;
                end
            end

            // The core's copy follows the ring register during a core reset
            // and for 63 cycles after it, because the ring side sees the
            // release up to three ring cycles late and meanwhile writes the
            // ring register alone. Corrections wait until the copy is
            // settled.
            sync_2ff #(
                .WIDTH (24)
            ) u_lambda_sync (
                .clk   (clk),
                .reset (core_reset),
                .d     (lambda),
                .q     (lambda_seen)
            );

            always_ff @(posedge clk) begin
                if (core_reset) begin
                    lambda_settle <= '1;
                end else if (lambda_settle != 6'd0) begin
                    lambda_settle <= lambda_settle - 6'd1;
                end
            end

            always_ff @(posedge clk) begin
                if (core_start && request_lambda) begin
                    core_lambda <= request_data;
                end else if (core_reset || lambda_settle != 6'd0) begin
                    core_lambda <= lambda_seen;
                end
            end

            assign core_lambda_ready = lambda_settle == 6'd0;

            assign ring_hit = address <= ADDRESS_LAMBDA;
            always_comb begin
                case (address[1:0])
                    2'd0: ring_read_data = scratch;
                    2'd1: ring_read_data = {31'd0, enable};
                    default: ring_read_data = {8'd0, lambda};
                endcase
            end
        end
    endgenerate

    // Pin registers
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
        end
        in_data <= ring_in_data;
    end

    // Frame handling
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            state <= RECEIVE;
            beat_count <= 2'd0;
            request <= 1'b0;
            scratch <= 32'd0;
            enable <= 1'b0;
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= 1'b0;
            case (state)
                RECEIVE: begin
                    // Beats of a frame come on consecutive cycles, so a gap
                    // restarts the count and a cut frame is dropped.
                    if (!in_valid) begin
                        beat_count <= 2'd0;
                    end else if (beat_count == 2'd2) begin
                        beat_count <= 2'd0;
                        payload[31:16] <= in_data;
                        state <= DECIDE;
                    end else begin
                        beat_count <= beat_count + 2'd1;
                        if (beat_count == 2'd0) begin
                            header <= in_data;
                        end else begin
                            payload[15:0] <= in_data;
                        end
                    end
                end

                DECIDE: begin
                    state <= SEND;
                    if (status == STATUS_REQUEST) begin
                        if (hop != 4'd0) begin
                            header[15:12] <= hop - 4'd1;
                        end else if (ring_hit && lambda_write_through) begin
                            request_address <= address[1:0];
                            request_write <= 1'b1;
                            request_data <= payload[DATA_BITS-1:0];
                            state <= CORE_ACCESS;
                        end else if (ring_hit) begin
                            header[10:9] <= STATUS_DONE;
                            if (!write) begin
                                payload <= ring_read_data;
                            end else if (address == ADDRESS_SCRATCH) begin
                                scratch <= payload;
                            end else if (address == ADDRESS_CONTROL) begin
                                enable <= payload[0];
                            end
                        end else if (!core_hit) begin
                            header[10:9] <= STATUS_NO_REGISTER;
                        end else begin
                            request_address <= address[1:0];
                            request_write <= write;
                            request_data <= payload[DATA_BITS-1:0];
                            state <= CORE_ACCESS;
                        end
                    end
                end

                CORE_ACCESS: begin
                    if (core_in_reset && request_lambda) begin
                        header[10:9] <= STATUS_DONE;
                        request <= 1'b0;
                        state <= SEND;
                    end else if (core_in_reset) begin
                        header[10:9] <= STATUS_UNAVAILABLE;
                        payload <= 32'd0;
                        request <= 1'b0;
                        state <= SEND;
                    end else if (request && acknowledge_seen) begin
                        header[10:9] <= STATUS_DONE;
                        if (!request_write) begin
                            payload <= core_read_data;
                        end
                        request <= 1'b0;
                        state <= SEND;
                    end else if (!request && !acknowledge_seen) begin
                        request <= 1'b1;
                    end
                end

                default: begin
                    ring_out_valid <= 1'b1;
                    beat_count <= beat_count + 2'd1;
                    if (beat_count == 2'd2) begin
                        beat_count <= 2'd0;
                        state <= RECEIVE;
                    end
                end
            endcase
        end
    end

    // Outgoing beat
    always_ff @(posedge ring_clk) begin
        case (beat_count)
            2'd0: ring_out_data <= header;
            2'd1: ring_out_data <= payload[15:0];
            default: ring_out_data <= payload[31:16];
        endcase
    end

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_core_reset_sync (
        .clk   (ring_clk),
        .reset (ring_reset),
        .d     (core_reset),
        .q     (core_in_reset)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (ring_clk),
        .reset (ring_reset),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .reset (core_reset),
        .d     (request),
        .q     (request_seen)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_enable_sync (
        .clk   (clk),
        .reset (core_reset),
        .d     (enable),
        .q     (core_enable)
    );

    // Handshake
    always_ff @(posedge clk) begin
        if (core_reset) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_seen;
        end
    end

    assign core_start = request_seen && !acknowledge;

    // The ring holds address and data stable from before the request rises
    // until after the acknowledge is seen, and the core holds the read data
    // from the acknowledge until the next request.
    always_ff @(posedge clk) begin
        if (core_start) begin
            core_read_data <= selected;
        end
    end

    // Counters and sticky errors
    always_ff @(posedge clk) begin
        if (core_reset) begin
            re_count <= 32'd0;
            matrix_count <= 32'd0;
            errors <= '0;
        end else begin
            re_count <= re_count + {31'd0, event_re};
            matrix_count <= matrix_count + {31'd0, event_matrix};
            errors <= (errors & ~error_clear) | event_error[ERROR_BITS-1:0];
        end
    end

    generate
        if (TOP) begin : g_top_core_map
            logic [31:0] drop_count;

            always_ff @(posedge clk) begin
                if (core_reset) begin
                    drop_count <= 32'd0;
                end else begin
                    drop_count <= drop_count + {31'd0, event_drop};
                end
            end

            always_comb begin
                case (request_address)
                    2'd0: selected = re_count;
                    2'd1: selected = matrix_count;
                    2'd2: selected = drop_count;
                    default: selected = {28'd0, errors};
                endcase
            end

            assign error_clear = core_start && request_write && request_address == 2'd3 ? request_data : '0;
        end else begin : g_part_core_map
            always_comb begin
                case (request_address)
                    2'd0: selected = re_count;
                    2'd1: selected = matrix_count;
                    default: selected = {29'd0, errors};
                endcase
            end

            assign error_clear = core_start && request_write && !request_lambda && request_address == 2'd2 ? request_data[ERROR_BITS-1:0] : '0;

            // The partition has no drop counter and three error bits
            logic unused_events;
            assign unused_events = event_drop ^ event_error[3];
        end
    endgenerate

endmodule
