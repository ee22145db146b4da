// RE buffer: y vectors in the 64x256 macro and their tags in flops. The
// entry at the front is copied into a head register ahead of need, so the
// engine takes it without a macro read and a write can go on in the same
// cycle. The head stays put after a take until the t0 unit has read it.
module re_buffer (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Writes from the input slice
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_data,
    input  logic         in_mark,
    input  logic [2:0]   in_group,
    input  logic [11:0]  in_sc,
    input  logic [3:0]   in_sym,
    input  logic [1:0]   in_slot,

    // Head
    output logic         head_valid,
    output logic [255:0] head_data,
    output logic         head_mark,
    output logic [2:0]   head_group,
    output logic [11:0]  head_sc,
    output logic [3:0]   head_sym,
    output logic [1:0]   head_slot,
    input  logic         head_take,
    input  logic         head_free
);

    localparam int DEPTH = 64;
    localparam int TAG_WIDTH = 22;

    logic [5:0]           write_pointer;
    logic [5:0]           read_pointer;
    logic [6:0]           count;
    logic                 fetch;
    logic                 fetch_pending;
    logic                 write;
    logic                 head_full;
    logic [TAG_WIDTH-1:0] in_tag;
    logic [TAG_WIDTH-1:0] tag_entry [DEPTH];
    logic [255:0]         ram_rdata;

    assign in_tag = {in_mark, in_group, in_sc, in_sym, in_slot};

    // The head refill goes ahead of a write, which waits one cycle in the slice
    assign fetch = !head_full && !fetch_pending && count != 7'd0;
    assign write = in_valid && !fetch && count != 7'(DEPTH);
    assign in_ready = write;

    // Pointers
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            fetch_pending <= 1'b0;
            head_full <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (fetch) begin
                read_pointer <= read_pointer + 6'd1;
            end
            count <= count + 7'(write) - 7'(fetch);
            fetch_pending <= fetch;
            if (fetch_pending) begin
                head_full <= 1'b1;
                head_valid <= 1'b1;
            end else begin
                if (head_take) begin
                    head_valid <= 1'b0;
                end
                if (head_free) begin
                    head_full <= 1'b0;
                end
            end
        end
    end

    // Tag entries, each behind its own clock gate
    for (genvar i = 0; i < DEPTH; i++) begin : g_tag
        logic entry_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write && write_pointer == 6'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [TAG_WIDTH-1:0] entry;

        always_ff @(posedge entry_clk) begin
            entry <= in_tag;
        end

        assign tag_entry[i] = entry;
    end

    sram_64x256 u_ram (
        .clk   (clk),
        .ce    (write || fetch),
        .we    (write),
        .addr  (write ? write_pointer : read_pointer),
        .wdata (in_data),
        .rdata (ram_rdata)
    );

    // Head register
    always_ff @(posedge clk) begin
        if (fetch) begin
            {head_mark, head_group, head_sc, head_sym, head_slot} <= tag_entry[read_pointer];
        end
        if (fetch_pending) begin
            head_data <= ram_rdata;
        end
    end

endmodule
