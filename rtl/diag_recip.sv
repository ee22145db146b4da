// Shared sequential divider for dinv, inv_mu and the SINR quotient. It
// returns min(numerator // denominator, 2^W - 1) for W = 24, 16 or 25
// quotient bits, one bit a cycle by restoring division. A quotient that would not fit
// is caught before the loop by comparing numerator >> W with the denominator.
module diag_recip (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    input  logic [4:0]  width,
    input  logic [43:0] numerator,
    input  logic [37:0] denominator,
    output logic        done,
    output logic [24:0] quotient
);

    typedef enum logic [1:0] {
        IDLE,
        CHECK,
        LOOP
    } state_t;

    state_t      state;
    logic [4:0]  width_q;
    logic [37:0] divisor;
    logic [38:0] remainder;
    logic [24:0] bits;
    logic [4:0]  count;
    logic [38:0] trial;
    logic        fits;

    assign trial = {remainder[37:0], bits[24]};
    assign fits = trial >= {1'b0, divisor};

    // Control
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    if (remainder >= {1'b0, divisor}) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end else begin
                        state <= LOOP;
                    end
                end
                default: begin
                    if (count == 5'd1) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Datapath
    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                if (start) begin
                    width_q <= width;
                    divisor <= denominator;
                    count <= width;
                    case (width)
                        5'd16: begin
                            remainder <= {11'd0, numerator[43:16]};
                            bits <= {numerator[15:0], 9'd0};
                        end
                        5'd24: begin
                            remainder <= {19'd0, numerator[43:24]};
                            bits <= {numerator[23:0], 1'b0};
                        end
                        default: begin
                            remainder <= {20'd0, numerator[43:25]};
                            bits <= numerator[24:0];
                        end
                    endcase
                end
            end
            CHECK: begin
                if (remainder >= {1'b0, divisor}) begin
                    quotient <= 25'((26'd1 << width_q) - 26'd1);
                end
            end
            default: begin
                remainder <= fits ? trial - {1'b0, divisor} : trial;
                bits <= {bits[23:0], fits};
                count <= count - 5'd1;
                if (count == 5'd1) begin
                    quotient <= 25'({bits[23:0], fits} & ((26'd1 << width_q) - 26'd1));
                end
            end
        endcase
    end

endmodule
