module roc_core
    import roc_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        hit_row_clk,
    input  logic [21:0] hit_row_data,
    input  logic        hit_col_clk,
    input  logic [21:0] hit_col_data,
    input  logic        dl_clk,
    input  logic [1:0]  dl_data,
    output logic        out_clk,
    output logic        out_valid,
    output logic        out_frame,
    output logic [15:0] out_data
);

    // clocks and resets
    logic                         core_clk;
    logic                         row_clk;
    logic                         col_clk;
    logic                         downlink_clk;
    logic                         link_phase;
    logic                         core_rst_n;
    logic                         row_rst_n;
    logic                         col_rst_n;
    logic                         dl_rst_n;

    // downlink commands
    logic                         command_valid;
    logic                         command_write;
    logic [7:0]                   command_addr;
    logic [15:0]                  command_data;
    logic                         bad_packet;

    // timebase and active set
    logic                         phase;
    logic [7:0]                   bin_now;
    logic [7:0]                   read_bin;
    logic [STORE_CLEAR_COPIES-1:0] store_clear;
    logic [6:0]                   latency;
    logic [3:0]                   row_offset;
    logic [3:0]                   col_offset;
    logic [WINDOWS-1:0][3:0]      window_lo;
    logic [WINDOWS-1:0][3:0]      window_hi;
    logic [7:0]                   row_mask_en;
    logic [7:0][8:0]              row_mask_addr;
    logic [7:0]                   col_mask_en;
    logic [7:0][8:0]              col_mask_addr;
    logic                         row_parity_invert;
    logic                         col_parity_invert;

    // soft resets
    logic [DP_RESET_COPIES-1:0]   dp_reset;
    logic                         row_port_enable;
    logic                         col_port_enable;
    logic                         link_reset;

    // memory test
    logic                         bist_start;
    logic                         bist_running;
    logic                         bist_done;
    logic [2*SLOTS+1:0]           bist_fail;
    logic                         bist_en;
    logic                         bist_men;
    logic                         bist_wen;
    logic                         bist_ren;
    logic [7:0]                   bist_addr;
    logic [31:0]                  bist_din;
    logic [SLOTS-1:0][15:0]       row_bist_dout;
    logic [SLOTS-1:0][15:0]       col_bist_dout;
    logic [1:0][31:0]             fifo_bist_dout;

    // hits to the stores
    logic                         row_store_valid;
    logic [7:0]                   row_next_store_bin;
    logic [7:0]                   row_store_bin;
    logic [3:0]                   row_store_fine;
    logic [8:0]                   row_store_addr;
    logic                         col_store_valid;
    logic [7:0]                   col_next_store_bin;
    logic [7:0]                   col_store_bin;
    logic [3:0]                   col_store_fine;
    logic [8:0]                   col_store_addr;

    // candidates
    logic [SLOTS-1:0]             row_cand_valid;
    logic [SLOTS-1:0][8:0]        row_cand_addr;
    logic [SLOTS-1:0][3:0]        row_cand_fine;
    logic [SLOTS-1:0]             col_cand_valid;
    logic [SLOTS-1:0][8:0]        col_cand_addr;
    logic [SLOTS-1:0][3:0]        col_cand_fine;

    // pairs
    logic                         pair_live;
    logic [WINDOWS-1:0][SLOTS-1:0][COLUMNS-1:0] pair_hit;
    logic [2:0]                   pair_row_hits;
    logic [2:0]                   pair_col_hits;
    logic [7:0]                   pair_bin;
    logic [SLOTS-1:0][8:0]        pair_row_addr;
    logic [SLOTS-1:0][8:0]        pair_col_addr;

    // resolved bins
    logic                         resolved_valid;
    logic                         resolved_has_points;
    logic                         resolved_one_point;
    logic [SLOTS-1:0]             resolved_live_rows;
    logic [SLOTS-1:0][1:0]        resolved_pass;
    logic [SLOTS-1:0][3:0]        resolved_column;
    logic [SLOTS-1:0][COLUMNS-1:0] resolved_ambiguous;
    logic [7:0]                   resolved_bin;
    logic [SLOTS-1:0][8:0]        resolved_row_addr;
    logic [COLUMNS-1:0][8:0]      resolved_col_addr;

    // output path
    logic                         fifo_write;
    logic [31:0]                  fifo_wdata;
    logic [9:0]                   fifo_level;
    logic                         head_valid;
    logic [31:0]                  head_word;
    logic                         head_take;
    logic                         status_valid;
    logic [31:0]                  status_word;
    logic                         status_taken;

    // counter amounts
    logic                         row_cnt_late;
    logic                         row_cnt_early;
    logic                         row_cnt_masked;
    logic                         row_cnt_overflow;
    logic [15:0]                  row_refused_count;
    logic [1:0]                   row_cnt_flushed;
    logic                         row_cnt_cleared_rx;
    logic [10:0]                  row_cnt_cleared_store;
    logic [6:0]                   row_cnt_cleared_dp;
    logic [2:0]                   row_cnt_parity;
    logic                         row_cnt_stored;
    logic                         col_cnt_late;
    logic                         col_cnt_early;
    logic                         col_cnt_masked;
    logic                         col_cnt_overflow;
    logic [15:0]                  col_refused_count;
    logic [1:0]                   col_cnt_flushed;
    logic                         col_cnt_cleared_rx;
    logic [10:0]                  col_cnt_cleared_store;
    logic [6:0]                   col_cnt_cleared_dp;
    logic [2:0]                   col_cnt_parity;
    logic                         col_cnt_stored;
    logic                         cnt_bins_lost;
    logic                         cnt_points_lost;
    logic [8:0]                   cnt_dp_flushed;
    logic [9:0]                   cnt_dp_flushed_fifo;
    logic [9:0]                   cnt_link_flushed;

    clk_rst u_clk_rst (
        .clk          (clk),
        .hit_row_clk  (hit_row_clk),
        .hit_col_clk  (hit_col_clk),
        .dl_clk       (dl_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .core_clk     (core_clk),
        .row_clk      (row_clk),
        .col_clk      (col_clk),
        .downlink_clk (downlink_clk),
        .link_phase   (link_phase),
        .out_clk      (out_clk),
        .core_rst_n   (core_rst_n),
        .row_rst_n    (row_rst_n),
        .col_rst_n    (col_rst_n),
        .dl_rst_n     (dl_rst_n)
    );

    dl_rx u_dl_rx (
        .dl_clk        (downlink_clk),
        .dl_rst_n      (dl_rst_n),
        .dl_data       (dl_data),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .command_valid (command_valid),
        .command_write (command_write),
        .command_addr  (command_addr),
        .command_data  (command_data),
        .bad_packet    (bad_packet)
    );

    cfg_regs u_cfg (
        .core_clk              (core_clk),
        .core_rst_n            (core_rst_n),
        .command_valid         (command_valid),
        .command_write         (command_write),
        .command_addr          (command_addr),
        .command_data          (command_data),
        .bad_packet            (bad_packet),
        .phase                 (phase),
        .bin_now               (bin_now),
        .read_bin              (read_bin),
        .store_clear           (store_clear),
        .latency               (latency),
        .row_offset            (row_offset),
        .col_offset            (col_offset),
        .window_lo             (window_lo),
        .window_hi             (window_hi),
        .row_mask_en           (row_mask_en),
        .row_mask_addr         (row_mask_addr),
        .col_mask_en           (col_mask_en),
        .col_mask_addr         (col_mask_addr),
        .row_parity_invert     (row_parity_invert),
        .col_parity_invert     (col_parity_invert),
        .dp_reset              (dp_reset),
        .row_port_enable       (row_port_enable),
        .col_port_enable       (col_port_enable),
        .link_reset            (link_reset),
        .bist_start            (bist_start),
        .bist_running          (bist_running),
        .bist_done             (bist_done),
        .bist_fail             (bist_fail),
        .status_valid          (status_valid),
        .status_word           (status_word),
        .status_taken          (status_taken),
        .row_cnt_late          (row_cnt_late),
        .row_cnt_early         (row_cnt_early),
        .row_cnt_masked        (row_cnt_masked),
        .row_cnt_overflow      (row_cnt_overflow),
        .row_refused_count     (row_refused_count),
        .row_cnt_flushed       (row_cnt_flushed),
        .row_cnt_cleared_rx    (row_cnt_cleared_rx),
        .row_cnt_cleared_store (row_cnt_cleared_store),
        .row_cnt_cleared_dp    (row_cnt_cleared_dp),
        .row_cnt_parity        (row_cnt_parity),
        .row_cnt_stored        (row_cnt_stored),
        .col_cnt_late          (col_cnt_late),
        .col_cnt_early         (col_cnt_early),
        .col_cnt_masked        (col_cnt_masked),
        .col_cnt_overflow      (col_cnt_overflow),
        .col_refused_count     (col_refused_count),
        .col_cnt_flushed       (col_cnt_flushed),
        .col_cnt_cleared_rx    (col_cnt_cleared_rx),
        .col_cnt_cleared_store (col_cnt_cleared_store),
        .col_cnt_cleared_dp    (col_cnt_cleared_dp),
        .col_cnt_parity        (col_cnt_parity),
        .col_cnt_stored        (col_cnt_stored),
        .cnt_bins_lost         (cnt_bins_lost),
        .cnt_points_lost       (cnt_points_lost),
        .cnt_dp_flushed        (cnt_dp_flushed),
        .cnt_dp_flushed_fifo   (cnt_dp_flushed_fifo),
        .cnt_link_flushed      (cnt_link_flushed)
    );

    hit_rx u_hit_row (
        .hit_clk       (row_clk),
        .hit_rst_n     (row_rst_n),
        .hit_data      (hit_row_data),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .port_enable   (row_port_enable),
        .phase         (phase),
        .bin_now       (bin_now),
        .latency       (latency),
        .offset        (row_offset),
        .mask_en       (row_mask_en),
        .mask_addr     (row_mask_addr),
        .store_clear   (store_clear[STORE_CLEAR_HIT_ROW]),
        .store_valid   (row_store_valid),
        .next_store_bin (row_next_store_bin),
        .store_bin     (row_store_bin),
        .store_fine    (row_store_fine),
        .store_addr    (row_store_addr),
        .cnt_late      (row_cnt_late),
        .cnt_early     (row_cnt_early),
        .cnt_masked    (row_cnt_masked),
        .cnt_flushed   (row_cnt_flushed),
        .cnt_cleared   (row_cnt_cleared_rx),
        .refused_count (row_refused_count)
    );

    hit_rx u_hit_col (
        .hit_clk       (col_clk),
        .hit_rst_n     (col_rst_n),
        .hit_data      (hit_col_data),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .port_enable   (col_port_enable),
        .phase         (phase),
        .bin_now       (bin_now),
        .latency       (latency),
        .offset        (col_offset),
        .mask_en       (col_mask_en),
        .mask_addr     (col_mask_addr),
        .store_clear   (store_clear[STORE_CLEAR_HIT_COL]),
        .store_valid   (col_store_valid),
        .next_store_bin (col_next_store_bin),
        .store_bin     (col_store_bin),
        .store_fine    (col_store_fine),
        .store_addr    (col_store_addr),
        .cnt_late      (col_cnt_late),
        .cnt_early     (col_cnt_early),
        .cnt_masked    (col_cnt_masked),
        .cnt_flushed   (col_cnt_flushed),
        .cnt_cleared   (col_cnt_cleared_rx),
        .refused_count (col_refused_count)
    );

    cand_store u_cand_row (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .phase         (phase),
        .read_bin      (read_bin),
        .store_clear   (store_clear[STORE_CLEAR_CAND_ROW]),
        .dp_reset      (dp_reset[DP_RESET_CAND_ROW]),
        .parity_invert (row_parity_invert),
        .store_valid   (row_store_valid),
        .next_store_bin (row_next_store_bin),
        .store_bin     (row_store_bin),
        .store_fine    (row_store_fine),
        .store_addr    (row_store_addr),
        .cand_valid    (row_cand_valid),
        .cand_addr     (row_cand_addr),
        .cand_fine     (row_cand_fine),
        .cnt_overflow  (row_cnt_overflow),
        .cnt_stored    (row_cnt_stored),
        .cnt_parity    (row_cnt_parity),
        .cnt_cleared   (row_cnt_cleared_store),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din[15:0]),
        .bist_dout     (row_bist_dout)
    );

    cand_store u_cand_col (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .phase         (phase),
        .read_bin      (read_bin),
        .store_clear   (store_clear[STORE_CLEAR_CAND_COL]),
        .dp_reset      (dp_reset[DP_RESET_CAND_COL]),
        .parity_invert (col_parity_invert),
        .store_valid   (col_store_valid),
        .next_store_bin (col_next_store_bin),
        .store_bin     (col_store_bin),
        .store_fine    (col_store_fine),
        .store_addr    (col_store_addr),
        .cand_valid    (col_cand_valid),
        .cand_addr     (col_cand_addr),
        .cand_fine     (col_cand_fine),
        .cnt_overflow  (col_cnt_overflow),
        .cnt_stored    (col_cnt_stored),
        .cnt_parity    (col_cnt_parity),
        .cnt_cleared   (col_cnt_cleared_store),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din[15:0]),
        .bist_dout     (col_bist_dout)
    );

    coinc_array u_coinc (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .phase         (phase),
        .dp_reset      (dp_reset[DP_RESET_COINC]),
        .read_bin      (read_bin),
        .store_clear   (store_clear[STORE_CLEAR_COINC]),
        .window_lo     (window_lo),
        .window_hi     (window_hi),
        .row_valid     (row_cand_valid),
        .row_addr      (row_cand_addr),
        .row_fine      (row_cand_fine),
        .col_valid     (col_cand_valid),
        .col_addr      (col_cand_addr),
        .col_fine      (col_cand_fine),
        .pair_live     (pair_live),
        .pair_hit      (pair_hit),
        .pair_row_hits (pair_row_hits),
        .pair_col_hits (pair_col_hits),
        .pair_bin      (pair_bin),
        .pair_row_addr (pair_row_addr),
        .pair_col_addr (pair_col_addr)
    );

    ghost_resolver u_ghost (
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .phase               (phase),
        .dp_reset            (dp_reset[DP_RESET_GHOST]),
        .pair_live           (pair_live),
        .pair_hit            (pair_hit),
        .pair_row_hits       (pair_row_hits),
        .pair_col_hits       (pair_col_hits),
        .pair_bin            (pair_bin),
        .pair_row_addr       (pair_row_addr),
        .pair_col_addr       (pair_col_addr),
        .resolved_valid      (resolved_valid),
        .resolved_has_points (resolved_has_points),
        .resolved_one_point  (resolved_one_point),
        .resolved_live_rows  (resolved_live_rows),
        .resolved_pass       (resolved_pass),
        .resolved_column     (resolved_column),
        .resolved_ambiguous  (resolved_ambiguous),
        .resolved_bin        (resolved_bin),
        .resolved_row_addr   (resolved_row_addr),
        .resolved_col_addr   (resolved_col_addr),
        .row_cnt_cleared_dp  (row_cnt_cleared_dp),
        .col_cnt_cleared_dp  (col_cnt_cleared_dp)
    );

    packer u_packer (
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .dp_reset            (dp_reset[DP_RESET_PACKER]),
        .resolved_valid      (resolved_valid),
        .resolved_has_points (resolved_has_points),
        .resolved_one_point  (resolved_one_point),
        .resolved_live_rows  (resolved_live_rows),
        .resolved_pass       (resolved_pass),
        .resolved_column     (resolved_column),
        .resolved_ambiguous  (resolved_ambiguous),
        .resolved_bin        (resolved_bin),
        .resolved_row_addr   (resolved_row_addr),
        .resolved_col_addr   (resolved_col_addr),
        .fifo_level          (fifo_level),
        .fifo_write          (fifo_write),
        .fifo_wdata          (fifo_wdata),
        .cnt_bins_lost       (cnt_bins_lost),
        .cnt_points_lost     (cnt_points_lost),
        .cnt_dp_flushed      (cnt_dp_flushed)
    );

    out_fifo u_out_fifo (
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .dp_reset            (dp_reset[DP_RESET_OUT_FIFO]),
        .link_reset          (link_reset),
        .fifo_write          (fifo_write),
        .fifo_wdata          (fifo_wdata),
        .fifo_level          (fifo_level),
        .head_valid          (head_valid),
        .head_word           (head_word),
        .head_take           (head_take),
        .cnt_dp_flushed_fifo (cnt_dp_flushed_fifo),
        .cnt_link_flushed    (cnt_link_flushed),
        .bist_en             (bist_en),
        .bist_men            (bist_men),
        .bist_wen            (bist_wen),
        .bist_ren            (bist_ren),
        .bist_addr           (bist_addr),
        .bist_din            (bist_din),
        .bist_dout           (fifo_bist_dout)
    );

    out_link u_out_link (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .link_phase   (link_phase),
        .link_reset   (link_reset),
        .head_valid   (head_valid),
        .head_word    (head_word),
        .head_take    (head_take),
        .status_valid (status_valid),
        .status_word  (status_word),
        .status_taken (status_taken),
        .out_valid    (out_valid),
        .out_frame    (out_frame),
        .out_data     (out_data)
    );

    mbist u_mbist (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .bist_start     (bist_start),
        .bist_running   (bist_running),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .row_bist_dout  (row_bist_dout),
        .col_bist_dout  (col_bist_dout),
        .fifo_bist_dout (fifo_bist_dout)
    );

endmodule
