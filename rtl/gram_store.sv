// Two Gram banks with their owners and group flags. Beats of slot count s
// fill bank s & 1 once it is free or owned by s, in matrix order, and an
// accepted matrix leaves its group pending for correction. A marker of count
// m frees the banks of the counts that the RE stream has left, from the last
// marker's count up to m. We keep the counts at the pins and the current
// count as 9-bit sums of the markers' spans, and each beat brings the pins'
// sum from its transfer, so its two bits give its slot exactly. A beat of a
// slot before the current one is dropped, and one four or more counts past
// it waits, since its two bits would name a slot that may still hold a
// bank. Each bank port serves, in this order, the engine's row and side
// reads, the correction's reads and side-word writes, and last the Gram
// beats. A beat waits for its bank in a holding register of its own.
module gram_store (
    input  logic         clk,
    input  logic         reset,

    // Gram beats from the input slice
    input  logic         beat_valid,
    output logic         beat_ready,
    input  logic [127:0] beat_data,
    input  logic [2:0]   beat_group,
    input  logic [3:0]   beat_index,
    input  logic [1:0]   beat_slot,
    input  logic         beat_base_known,
    input  logic [8:0]   beat_base,
    output logic         pin_base_known,
    output logic [8:0]   pin_base,

    // Engine reads
    input  logic         engine_read,
    input  logic         engine_bank,
    input  logic [7:0]   engine_address,
    output logic [127:0] engine_data,

    // Correction reads and writes
    input  logic         access_valid,
    input  logic         access_write,
    input  logic         access_bank,
    input  logic [7:0]   access_address,
    input  logic [127:0] access_wdata,
    output logic         access_grant,
    output logic [127:0] access_data,

    // Flags
    output logic [1:0]   bank_owned,
    output logic [1:0]   bank_owner [2],
    output logic [7:0]   group_ready [2],
    output logic [7:0]   group_pending [2],
    input  logic         group_done,
    input  logic         group_done_bank,
    input  logic [2:0]   group_done_index,
    input  logic         release_banks,
    input  logic [1:0]   release_slot,
    output logic [1:0]   bank_frees,
    input  logic         marker_taken,
    input  logic [1:0]   marker_taken_slot,

    // Events
    output logic         matrix_accepted,
    output logic         order_error
);

    logic         held_valid;
    logic         held_empty;
    logic [127:0] held_data;
    logic [2:0]   held_group;
    logic [3:0]   held_index;
    logic [1:0]   held_slot;
    logic         beat_bank;
    logic         bank_open;
    logic [1:0]   engine_use;
    logic [1:0]   access_use;
    logic         port_free;
    logic         consume;
    logic         starts;
    logic         continues;
    logic         write_beat;
    logic         held_late;
    logic         held_far;
    logic         held_base_known;
    logic [8:0]   held_base;
    logic [1:0]   held_place;
    logic [8:0]   held_count;
    logic [8:0]   held_offset;
    logic [8:0]   pin_count;
    logic [8:0]   current_count;

    logic         current_known;
    logic [1:0]   current_slot;
    logic         newest_known;
    logic [1:0]   newest_slot;
    logic [1:0]   left_from;
    logic [1:0]   left_span;
    logic [1:0]   pin_left_from;
    logic [1:0]   pin_left_span;
    logic         held_left;
    logic         order_leaves;

    logic         order_active;
    logic [2:0]   order_group;
    logic [1:0]   order_slot;
    logic [3:0]   order_next;
    logic         order_left;

    logic [1:0]   ram_ce;
    logic [1:0]   ram_we;
    logic [7:0]   ram_address [2];
    logic [127:0] ram_wdata [2];
    logic [127:0] ram_rdata [2];
    logic         engine_bank_q;
    logic         access_bank_q;

    // Port arbitration
    assign engine_use = {engine_read && engine_bank, engine_read && !engine_bank};
    assign access_grant = access_valid && !engine_use[access_bank];
    assign access_use = {access_grant && access_bank, access_grant && !access_bank};

    // Beat holding register. The slice is popped only into an empty holding
    // register, so its ready no longer waits for the bank arbitration, at
    // the price of one beat every two cycles. held_empty is a copy of
    // !held_valid that only loads the data, to keep that wide enable off the
    // arbitration path.
    assign beat_ready = held_empty;

    always_ff @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
            held_empty <= 1'b1;
        end else if (!held_valid) begin
            held_valid <= beat_valid;
            held_empty <= !beat_valid;
        end else if (consume) begin
            held_valid <= 1'b0;
            held_empty <= 1'b1;
        end
    end

    // The checks below start at the first reset, since the state before it
    // is arbitrary
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            checks_armed <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset && checks_armed) begin
            assert (held_empty == !held_valid) else $error("beat holding flags disagree");
        end
    end

    always_ff @(posedge clk) begin
        if (held_empty) begin
            held_data <= beat_data;
            held_group <= beat_group;
            held_index <= beat_index;
            held_slot <= beat_slot;
            held_base_known <= beat_base_known;
            held_base <= beat_base;
        end
    end

    assign beat_bank = held_slot[0];
    assign bank_open = !bank_owned[beat_bank] || bank_owner[beat_bank] == held_slot;
    assign port_free = !engine_use[beat_bank] && !access_use[beat_bank];

    // The beat's slot from the pins' count at its transfer. Its place in the
    // window is 0 to 2 counts after that count, or 3 for the count before.
    // A beat taken before any marker is read against the current count.
    assign held_place = held_slot - held_base[1:0];
    assign held_count = held_base + ((held_place == 2'd3) ? 9'h1ff : 9'(held_place));
    assign held_offset = held_count - current_count;
    assign held_late = held_base_known ? held_offset[8]
                       : current_known && pin_count == current_count && held_slot == current_slot - 2'd1;
    assign held_far = held_base_known && !held_offset[8] && held_offset > 9'd3;

    // A release takes the cycle so that no beat lands in a bank being freed
    assign consume = held_valid && (held_late || (bank_open && port_free && !held_far)) && !release_banks;

    // Matrix order. A beat 0 always starts over, and one that breaks off a
    // partial matrix also raises the flag.
    assign starts = held_index == 4'd0
                    && !group_ready[beat_bank][held_group]
                    && !group_pending[beat_bank][held_group];
    assign continues = order_active && held_group == order_group
                       && held_slot == order_slot && held_index == order_next;
    assign write_beat = consume && !held_late && (starts || continues);

    // Banks that a release frees. Before the first marker since reset only
    // the count just before the marker's has ended.
    assign left_from = current_known ? current_slot : release_slot - 2'd1;
    assign left_span = release_slot - left_from;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_frees[b] = bank_owned[b] && 2'(bank_owner[b] - left_from) < left_span;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            current_known <= 1'b0;
            current_slot <= '0;
        end else if (release_banks) begin
            current_known <= 1'b1;
            current_slot <= release_slot;
        end
    end

    // Counts that the RE stream leaves at the pins, by the release's rule
    always_ff @(posedge clk) begin
        if (reset) begin
            newest_known <= 1'b0;
            newest_slot <= '0;
        end else if (marker_taken) begin
            newest_known <= 1'b1;
            newest_slot <= marker_taken_slot;
        end
    end

    assign pin_left_from = newest_known ? newest_slot : marker_taken_slot - 2'd1;
    assign pin_left_span = marker_taken_slot - pin_left_from;

    // Sums of the marker spans at the pins and at the release. Both start
    // from the first marker taken, whose release leaves only the count just
    // before it. At most 67 markers wait in the input slice, RE buffer and
    // head, so the pins lead by at most 201 counts and 9 bits read the
    // difference with its sign.
    always_ff @(posedge clk) begin
        if (reset) begin
            pin_count <= '0;
            current_count <= '0;
        end else begin
            if (marker_taken) begin
                pin_count <= newest_known ? pin_count + 9'(pin_left_span) : 9'(marker_taken_slot);
            end
            if (marker_taken && !newest_known) begin
                current_count <= 9'(marker_taken_slot) - 9'd1;
            end else if (release_banks) begin
                current_count <= current_count + 9'(left_span);
            end
        end
    end

    // Pins' count for a beat transferred this cycle, markers taken before it
    // included
    assign pin_base_known = newest_known || marker_taken;
    assign pin_base = !marker_taken ? pin_count
                      : newest_known ? pin_count + 9'(pin_left_span) : 9'(marker_taken_slot);

    always_ff @(posedge clk) begin
        if (!reset && checks_armed) begin
            assert (!(release_banks && 9'(left_span) > 9'(pin_count - current_count)))
                else $error("a release spans more counts than the pins lead by");
            assert (!(newest_known && 9'(pin_count - current_count) > 9'd240))
                else $error("the pins' lead over the current count overflows");
        end
    end

    // A partial matrix of a count that the pins have left can never be
    // completed, so the beat that breaks it off is no order fault
    assign held_left = (newest_known && held_slot == newest_slot - 2'd1)
                       || (marker_taken && 2'(held_slot - pin_left_from) < pin_left_span);
    assign order_leaves = marker_taken && 2'(order_slot - pin_left_from) < pin_left_span;

    always_ff @(posedge clk) begin
        if (reset) begin
            order_active <= 1'b0;
            order_group <= '0;
            order_slot <= '0;
            order_next <= '0;
            order_left <= 1'b0;
            matrix_accepted <= 1'b0;
            order_error <= 1'b0;
        end else begin
            matrix_accepted <= write_beat && held_index == 4'd15;
            order_error <= consume && !held_late
                           && (!write_beat || (order_active && !order_left && held_index == 4'd0));
            if (release_banks && bank_frees[order_slot[0]]) begin
                order_active <= 1'b0;
            end else if (consume && !held_late) begin
                order_active <= write_beat && held_index != 4'd15;
                order_group <= held_group;
                order_slot <= held_slot;
                order_next <= held_index + 4'd1;
            end
            if (consume && !held_late) begin
                order_left <= held_index == 4'd0 ? held_left : order_left || order_leaves;
            end else if (order_leaves) begin
                order_left <= 1'b1;
            end
        end
    end

    // Owners and group flags
    always_ff @(posedge clk) begin
        if (reset) begin
            bank_owned <= '0;
            for (int b = 0; b < 2; b++) begin
                bank_owner[b] <= '0;
                group_ready[b] <= '0;
                group_pending[b] <= '0;
            end
        end else begin
            if (write_beat && !bank_owned[beat_bank]) begin
                bank_owned[beat_bank] <= 1'b1;
                bank_owner[beat_bank] <= held_slot;
            end
            if (write_beat && held_index == 4'd15) begin
                group_pending[beat_bank][held_group] <= 1'b1;
            end
            if (group_done) begin
                group_pending[group_done_bank][group_done_index] <= 1'b0;
                group_ready[group_done_bank][group_done_index] <= 1'b1;
            end
            if (release_banks) begin
                for (int b = 0; b < 2; b++) begin
                    if (bank_frees[b]) begin
                        bank_owned[b] <= 1'b0;
                        group_ready[b] <= '0;
                        group_pending[b] <= '0;
                    end
                end
            end
        end
    end

    // Bank ports. Address and write data are picked from the requests
    // alone, not from the grants, because they only matter where the enables
    // say so.
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            ram_ce[b] = 1'b0;
            ram_we[b] = 1'b0;
            if (engine_use[b]) begin
                ram_ce[b] = 1'b1;
            end else if (access_use[b]) begin
                ram_ce[b] = 1'b1;
                ram_we[b] = access_write;
            end else if (write_beat && beat_bank == b[0]) begin
                ram_ce[b] = 1'b1;
                ram_we[b] = 1'b1;
            end

            if (engine_use[b]) begin
                ram_address[b] = engine_address;
            end else if (access_valid && access_bank == b[0]) begin
                ram_address[b] = access_address;
            end else begin
                ram_address[b] = {1'b0, held_group, held_index};
            end
            ram_wdata[b] = access_write && access_bank == b[0] ? access_wdata : held_data;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
        sram_256x128 u_bank (
            .clk   (clk),
            .ce    (ram_ce[b]),
            .we    (ram_we[b]),
            .addr  (ram_address[b]),
            .wdata (ram_wdata[b]),
            .rdata (ram_rdata[b])
        );
    end

    // Read data, taken by its user in the cycle after the read
    always_ff @(posedge clk) begin
        engine_bank_q <= engine_bank;
        access_bank_q <= access_bank;
    end

    assign engine_data = ram_rdata[engine_bank_q];
    assign access_data = ram_rdata[access_bank_q];

endmodule
