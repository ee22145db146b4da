// Sizes and constants of the Manul-DET partition
package mdet_pkg;

    // Complex MAC columns of the series engine (2, 3 or 4)
    parameter int MAC_COLUMNS = 2;

    localparam int LAYERS = 8;
    localparam int ROWS_PER_COLUMN = (LAYERS + MAC_COLUMNS - 1) / MAC_COLUMNS;

    // A slot holds every column's rows and the bank's 16 row reads plus two
    // side reads, whichever is longer.
    localparam int SLOT_CYCLES = (7 * ROWS_PER_COLUMN > 18) ? 7 * ROWS_PER_COLUMN : 18;

    // Slot cycles at which a vector is taken and its two side words are read.
    // At four columns every cycle of the slot carries a read, so the take
    // moves ahead of the next slot's first row reads.
    localparam int TAKE_CYCLE = (MAC_COLUMNS == 4) ? 8 : SLOT_CYCLES - 7;
    localparam int SIDE_CYCLE = TAKE_CYCLE + 1;
    localparam int SECOND_SIDE_CYCLE = TAKE_CYCLE + 2;

    // Output buffer entries, enough for every RE in flight at full rate
    localparam int OUTPUT_PLACES = (MAC_COLUMNS == 4) ? 3 : 2;

    // Side words of local group g: dinv of layers 0 to 3 at DINV_BASE + 2g,
    // of layers 4 to 7 at DINV_BASE + 2g + 1, inv_mu and SINR at base + g
    localparam logic [7:0] DINV_BASE = 8'd128;
    localparam logic [7:0] INV_MU_BASE = 8'd144;
    localparam logic [7:0] SINR_BASE = 8'd152;

    // Vector kinds in the series engine
    typedef enum logic [1:0] {
        KIND_RE = 2'd0,
        KIND_UNIT = 2'd1,
        KIND_COLUMN = 2'd2
    } vector_kind_t;

    // What a side read fetches
    typedef enum logic [1:0] {
        SIDE_DINV_LOW = 2'd0,
        SIDE_DINV_HIGH = 2'd1,
        SIDE_INV_MU = 2'd2,
        SIDE_SINR = 2'd3
    } side_kind_t;

endpackage
