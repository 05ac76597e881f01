module cand_store
    import roc_pkg::*;
(
    input  logic                         core_clk,
    input  logic                         core_rst_n,
    input  logic                         phase,
    input  logic [7:0]                   read_bin,
    input  logic                         store_clear,
    input  logic                         dp_reset,
    input  logic                         parity_invert,

    input  logic [7:0]                   next_store_bin,
    input  logic                         store_valid,
    input  logic [7:0]                   store_bin,
    input  logic [3:0]                   store_fine,
    input  logic [8:0]                   store_addr,

    output logic [SLOTS-1:0]             cand_valid,
    output logic [SLOTS-1:0][8:0]        cand_addr,
    output logic [SLOTS-1:0][3:0]        cand_fine,

    output logic                         cnt_overflow,
    output logic                         cnt_stored,
    output logic [2:0]                   cnt_parity,
    output logic [10:0]                  cnt_cleared,

    input  logic                         bist_en,
    input  logic                         bist_men,
    input  logic                         bist_wen,
    input  logic                         bist_ren,
    input  logic [7:0]                   bist_addr,
    input  logic [15:0]                  bist_din,
    output logic [SLOTS-1:0][15:0]       bist_dout
);

    logic [2:0]                   count_q [256];
    logic [10:0]                  pending_q;
    logic                         dp_reset_q;

    logic [2:0]                   store_count;
    logic [2:0]                   read_count;
    logic                         write_go;
    logic                         overflow;
    logic                         read_go;
    logic                         clear_all;
    logic                         dp_entry;
    logic [SLOTS-1:0]             slot_write;
    logic [SLOTS-1:0]             slot_read;
    logic [SLOTS-1:0][7:0]        slot_bin;
    logic [SLOTS-1:0][15:0]       slot_dout;

    logic                         commit_q;
    logic [7:0]                   commit_bin_q;
    logic [2:0]                   commit_slot_q;
    logic [15:0]                  commit_word_q;

    logic [2:0]                   read_count_q;
    logic [7:0]                   next_read_bin;
    logic [2:0]                   next_read_count;
    logic [2:0]                   next_read_count_q;
    logic [15:0][2:0]             store_group_q;
    logic [15:0][2:0]             next_read_group_q;
    logic [SLOTS-1:0]             slot_valid_q;
    logic [SLOTS-1:0][WORD_BITS-1:0] slot_word_q;
    logic [SLOTS-1:0]             parity_error;
    logic [2:0]                   parity_count;
    logic [2:0]                   valid_count;
    logic [10:0]                  cleared_store_q;
    logic [10:0]                  cleared_entry_q;

    assign clear_all = store_clear || dp_reset;

    // count lookups
    // the bin of the coming store and the bin after the read bin are both
    // known in the read cycle before the write cycle that needs their counts,
    // so the read cycle takes the 16 counts of each one's group of bins into
    // registers and the write cycle picks one of them. The one count that
    // changes at the edge between is the read bin's, cleared by its read,
    // and it is neither bin: a stored hit lies at least two bins ahead of
    // the read bin. A store clear or datapath reset at that edge empties the
    // groups with the array.
    assign next_read_bin = read_bin + 8'd1;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            store_group_q <= '0;
            next_read_group_q <= '0;
        end else if (!phase) begin
            for (int i = 0; i < 16; i++) begin
                store_group_q[i] <= clear_all ? 3'd0 : count_q[{next_store_bin[7:4], 4'(i)}];
                next_read_group_q[i] <= clear_all ? 3'd0 : count_q[{next_read_bin[7:4], 4'(i)}];
            end
        end
    end

    // slot decision
    // a store takes its slot in its write cycle and is committed to the count
    // array and the memory in the next write cycle, so no count read drives
    // a memory pin; a store to the bin still waiting for its commit sees that
    // bin's new count
    assign store_count = commit_q && commit_bin_q == store_bin
        ? commit_slot_q + 3'd1 : store_group_q[store_bin[3:0]];
    assign write_go = store_valid && !dp_reset && store_count != 3'(SLOTS);
    assign overflow = store_valid && !dp_reset && store_count == 3'(SLOTS);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            commit_q <= 1'b0;
            commit_bin_q <= 8'd0;
            commit_slot_q <= 3'd0;
            commit_word_q <= 16'd0;
        end else if (clear_all) begin
            commit_q <= 1'b0;
        end else if (phase) begin
            commit_q <= write_go;
            commit_bin_q <= store_bin;
            commit_slot_q <= store_count;
            commit_word_q <= {2'b00, ^{store_fine, store_addr} ^ parity_invert, store_fine, store_addr};
        end
    end

    // read and clear of the read bin
    // the read bin only steps by one between store clears, so its count is
    // looked up in the write cycle before, with the commit of that cycle
    // forwarded, and the memory enables start from a register
    assign next_read_count = phase && commit_q && commit_bin_q == next_read_bin
        ? commit_slot_q + 3'd1 : next_read_group_q[next_read_bin[3:0]];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            next_read_count_q <= 3'd0;
        end else begin
            next_read_count_q <= phase && !clear_all ? next_read_count : 3'd0;
        end
    end

    assign read_count = next_read_count_q;
    assign read_go = !phase && !clear_all;

    // count array
    // a committed bin is always ahead of the read bin, so the commit and the
    // read-and-clear never touch one entry
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int b = 0; b < 256; b++) begin
                count_q[b] <= 3'd0;
            end
        end else begin
            for (int b = 0; b < 256; b++) begin
                if (clear_all) begin
                    count_q[b] <= 3'd0;
                end else if (phase && commit_q && commit_bin_q == 8'(b)) begin
                    count_q[b] <= commit_slot_q + 3'd1;
                end else if (read_go && read_bin == 8'(b)) begin
                    count_q[b] <= 3'd0;
                end
            end
        end
    end

    // stored hits not yet read
    // a store counts here when it commits and a read one cycle after it, so
    // the total is kept from registers alone
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending_q <= 11'd0;
        end else if (clear_all) begin
            pending_q <= 11'd0;
        end else begin
            pending_q <= pending_q + 11'(phase && commit_q) - 11'(read_count_q);
        end
    end

    // slot memories
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        assign slot_write[s] = phase && commit_q && !clear_all && commit_slot_q == 3'(s);
        assign slot_read[s] = read_go && read_count > 3'(s);
        assign slot_bin[s] = phase ? commit_bin_q : read_bin;

        sram_256x16 u_sram (
            .clk               (core_clk),
            .mem_enable        (slot_write[s] || slot_read[s]),
            .write_enable      (slot_write[s]),
            .read_enable       (slot_read[s]),
            .addr              (slot_bin[s]),
            .write_data        (commit_word_q),
            .write_mask        (WORD_MASK),
            .read_data         (slot_dout[s]),
            .bist_enable       (bist_en),
            .bist_mem_enable   (bist_men),
            .bist_write_enable (bist_wen),
            .bist_read_enable  (bist_ren),
            .bist_addr         (bist_addr),
            .bist_write_data   (bist_din)
        );
    end

    assign bist_dout = slot_dout;

    // read pipeline
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_count_q <= 3'd0;
            slot_valid_q <= '0;
        end else begin
            read_count_q <= read_go ? read_count : 3'd0;
            for (int s = 0; s < SLOTS; s++) begin
                slot_valid_q[s] <= read_count_q > 3'(s) && !dp_reset;
            end
        end
    end

    // the macro's clock-to-output leaves no room for logic before this register
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slot_word_q <= '0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                slot_word_q[s] <= slot_dout[s][WORD_BITS-1:0];
            end
        end
    end

    // parity check
    always_comb begin
        parity_count = 3'd0;
        valid_count = 3'd0;
        for (int s = 0; s < SLOTS; s++) begin
            parity_error[s] = ^slot_word_q[s];
            cand_valid[s] = slot_valid_q[s] && !parity_error[s];
            cand_addr[s] = slot_word_q[s][8:0];
            cand_fine[s] = slot_word_q[s][12:9];
            parity_count = parity_count + 3'(slot_valid_q[s] && parity_error[s]);
            valid_count = valid_count + 3'(cand_valid[s]);
        end
    end

    // counts
    // at a datapath reset the read stages own one bin at most: the count
    // register in a write cycle, the slot registers in a read cycle
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dp_reset_q <= 1'b0;
        end else begin
            dp_reset_q <= dp_reset;
        end
    end

    assign dp_entry = dp_reset && !dp_reset_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cnt_overflow <= 1'b0;
            cnt_stored <= 1'b0;
            cnt_parity <= 3'd0;
            cnt_cleared <= 11'd0;
            cleared_store_q <= 11'd0;
            cleared_entry_q <= 11'd0;
        end else begin
            cnt_overflow <= overflow;

            // stores come only in write cycles, and never into a datapath reset
            assert (!store_valid || (phase && !dp_reset));
            // a store never meets the read bin, whose count changed after
            // the groups were taken
            assert (!store_valid || store_bin != read_bin);

            cnt_stored <= write_go;
            cnt_parity <= parity_count;

            // the two terms are added a cycle later, which only delays the
            // counter and keeps the parity check off the adder
            cleared_store_q <= clear_all ? pending_q + 11'(commit_q) - 11'(read_count_q) : 11'd0;
            cleared_entry_q <= dp_entry ? 11'(read_count_q) + 11'(valid_count) : 11'd0;
            cnt_cleared <= cleared_store_q + cleared_entry_q;
        end
    end

endmodule
