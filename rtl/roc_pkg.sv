package roc_pkg;

    // candidates per bin and axis
    localparam int SLOTS = 6;

    // held columns of the previous bin, then current columns
    localparam int COLUMNS = 2 * SLOTS;

    localparam int WINDOWS = 3;
    localparam int QUEUE_BINS = 4;

    // candidate word {parity, fine, address}, bits 15:14 unused
    localparam int WORD_BITS = 14;
    localparam logic [15:0] WORD_MASK = 16'h3FFF;

    // output words
    localparam logic [1:0] KIND_ACCEPTED = 2'd0;
    localparam logic [1:0] KIND_AMBIGUOUS = 2'd1;
    localparam logic [1:0] KIND_LOSS = 2'd2;

    // fifo thresholds in words
    localparam int FIFO_POINT_LIMIT = 511;
    localparam int FIFO_LOSS_LIMIT = 256;
    localparam int LOSS_WORD_SPACING = 2048;

    // copies of the datapath reset and of the store clear, one for each
    // unit that takes them (see cfg_regs)
    localparam int DP_RESET_CAND_ROW = 0;
    localparam int DP_RESET_CAND_COL = 1;
    localparam int DP_RESET_COINC = 2;
    localparam int DP_RESET_GHOST = 3;
    localparam int DP_RESET_PACKER = 4;
    localparam int DP_RESET_OUT_FIFO = 5;
    localparam int DP_RESET_COPIES = 6;

    localparam int STORE_CLEAR_HIT_ROW = 0;
    localparam int STORE_CLEAR_HIT_COL = 1;
    localparam int STORE_CLEAR_CAND_ROW = 2;
    localparam int STORE_CLEAR_CAND_COL = 3;
    localparam int STORE_CLEAR_COINC = 4;
    localparam int STORE_CLEAR_COPIES = 5;

endpackage
