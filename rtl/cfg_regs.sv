module cfg_regs
    import roc_pkg::*;
(
    input  logic                core_clk,
    input  logic                core_rst_n,

    input  logic                command_valid,
    input  logic                command_write,
    input  logic [7:0]          command_addr,
    input  logic [15:0]         command_data,
    input  logic                bad_packet,

    output logic                phase,
    output logic [7:0]          bin_now,
    output logic [7:0]          read_bin,
    output logic [STORE_CLEAR_COPIES-1:0] store_clear,

    output logic [6:0]          latency,
    output logic [3:0]          row_offset,
    output logic [3:0]          col_offset,
    output logic [2:0][3:0]     window_lo,
    output logic [2:0][3:0]     window_hi,

    output logic [7:0]          row_mask_en,
    output logic [7:0][8:0]     row_mask_addr,
    output logic [7:0]          col_mask_en,
    output logic [7:0][8:0]     col_mask_addr,
    output logic                row_parity_invert,
    output logic                col_parity_invert,

    output logic [DP_RESET_COPIES-1:0] dp_reset,
    output logic                row_port_enable,
    output logic                col_port_enable,
    output logic                link_reset,

    output logic                bist_start,
    input  logic                bist_running,
    input  logic                bist_done,
    input  logic [2*SLOTS+1:0]  bist_fail,

    output logic                status_valid,
    output logic [31:0]         status_word,
    input  logic                status_taken,

    input  logic                row_cnt_late,
    input  logic                row_cnt_early,
    input  logic                row_cnt_masked,
    input  logic                row_cnt_overflow,
    input  logic [15:0]         row_refused_count,
    input  logic [1:0]          row_cnt_flushed,
    input  logic                row_cnt_cleared_rx,
    input  logic [10:0]         row_cnt_cleared_store,
    input  logic [6:0]          row_cnt_cleared_dp,
    input  logic [2:0]          row_cnt_parity,
    input  logic                row_cnt_stored,

    input  logic                col_cnt_late,
    input  logic                col_cnt_early,
    input  logic                col_cnt_masked,
    input  logic                col_cnt_overflow,
    input  logic [15:0]         col_refused_count,
    input  logic [1:0]          col_cnt_flushed,
    input  logic                col_cnt_cleared_rx,
    input  logic [10:0]         col_cnt_cleared_store,
    input  logic [6:0]          col_cnt_cleared_dp,
    input  logic [2:0]          col_cnt_parity,
    input  logic                col_cnt_stored,

    input  logic                cnt_bins_lost,
    input  logic                cnt_points_lost,
    input  logic [8:0]          cnt_dp_flushed,
    input  logic [9:0]          cnt_dp_flushed_fifo,
    input  logic [9:0]          cnt_link_flushed
);

    localparam logic [15:0] CHIP_ID = 16'h4B52;

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONTROL = 8'h01;
    localparam logic [7:0] ADDR_RESET = 8'h02;
    localparam logic [7:0] ADDR_CONFIG = 8'h03;
    localparam logic [7:0] ADDR_LATENCY = 8'h04;
    localparam logic [7:0] ADDR_OFFSETS = 8'h05;
    localparam logic [7:0] ADDR_WINDOW_1 = 8'h06;
    localparam logic [7:0] ADDR_WINDOW_2 = 8'h07;
    localparam logic [7:0] ADDR_WINDOW_3 = 8'h08;
    localparam logic [7:0] ADDR_BIN_SYNC = 8'h09;
    localparam logic [7:0] ADDR_BIN_NOW = 8'h0A;
    localparam logic [7:0] ADDR_BIST_STATUS = 8'h0B;

    localparam logic [6:0] LATENCY_RESET = 7'h20;
    localparam logic [7:0] OFFSETS_RESET = 8'h80;
    localparam logic [2:0][7:0] WINDOW_RESET = {8'hF1, 8'hB5, 8'h97};

    localparam int AXIS_COUNTERS = 8;
    localparam int CORE_COUNTERS = 5;

    logic                     write;
    logic                     read;
    logic                     control_write;
    logic                     apply_request;
    logic                     sync_request;
    logic                     bist_request;
    logic                     frame_start;
    logic                     apply_now;
    logic                     sync_now;
    logic                     bist_fire;
    logic                     apply_pending_q;
    logic                     sync_pending_q;
    logic                     bist_pending_q;

    logic [3:0]               reset_q;
    logic [3:0]               config_q;
    logic [3:0]               reset_next;
    logic [1:0]               config_next;
    logic [6:0]               latency_shadow_q;
    logic [7:0]               offsets_shadow_q;
    logic [2:0][7:0]          window_shadow_q;
    logic [7:0]               bin_sync_q;
    logic [7:0]               bin_next;
    logic [6:0]               latency_next;

    logic [15:0]              row_count_q [AXIS_COUNTERS];
    logic [15:0]              col_count_q [AXIS_COUNTERS];
    logic [15:0]              core_count_q [CORE_COUNTERS];
    logic [AXIS_COUNTERS-1:0][15:0] row_amount;
    logic [AXIS_COUNTERS-1:0][15:0] col_amount;
    logic [CORE_COUNTERS-1:0][15:0] core_amount;
    logic [15:0]              read_value;

    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [15:0] amount);
        logic [16:0] sum;
        sum = {1'b0, count} + {1'b0, amount};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // command decode
    assign write = command_valid && command_write;
    assign read = command_valid && !command_write;
    assign control_write = write && command_addr == ADDR_CONTROL;
    assign apply_request = control_write && (command_data[0] || command_data[1]);
    assign sync_request = control_write && command_data[1];
    assign bist_request = control_write && command_data[2];

    // register file
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_q <= 4'h0;
            config_q <= 4'h3;
            latency_shadow_q <= LATENCY_RESET;
            offsets_shadow_q <= OFFSETS_RESET;
            window_shadow_q <= WINDOW_RESET;
            bin_sync_q <= 8'h00;
            row_mask_en <= 8'h00;
            row_mask_addr <= '0;
            col_mask_en <= 8'h00;
            col_mask_addr <= '0;
        end else if (write) begin
            case (command_addr)
                ADDR_RESET: reset_q <= command_data[3:0];
                ADDR_CONFIG: config_q <= command_data[3:0];
                ADDR_LATENCY: latency_shadow_q <= command_data[6:0];
                ADDR_OFFSETS: offsets_shadow_q <= command_data[7:0];
                ADDR_WINDOW_1: window_shadow_q[0] <= command_data[7:0];
                ADDR_WINDOW_2: window_shadow_q[1] <= command_data[7:0];
                ADDR_WINDOW_3: window_shadow_q[2] <= command_data[7:0];
                ADDR_BIN_SYNC: bin_sync_q <= command_data[7:0];
                default: begin
                    if (command_addr[7:3] == 5'b00010) begin
                        row_mask_en[command_addr[2:0]] <= command_data[15];
                        row_mask_addr[command_addr[2:0]] <= command_data[8:0];
                    end
                    if (command_addr[7:3] == 5'b00011) begin
                        col_mask_en[command_addr[2:0]] <= command_data[15];
                        col_mask_addr[command_addr[2:0]] <= command_data[8:0];
                    end
                end
            endcase
        end
    end

    assign row_parity_invert = config_q[2];
    assign col_parity_invert = config_q[3];

    // soft resets and port enables, from the cycle after the write
    assign reset_next = write && command_addr == ADDR_RESET ? command_data[3:0] : reset_q;
    assign config_next = write && command_addr == ADDR_CONFIG ? command_data[1:0] : config_q[1:0];

    // datapath reset
    // each unit takes its own copy of the datapath reset and of the store
    // clear. A single register for the whole core spent most of the period
    // reaching the count arrays of the candidate stores (run views-5). The
    // copies of one register share its input, so all of them change at the
    // same edge; keep stops synthesis from merging them again.
    for (genvar c = 0; c < DP_RESET_COPIES; c++) begin : g_dp_reset
        (* keep *)
        always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                dp_reset[c] <= 1'b0;
            end else begin
                dp_reset[c] <= reset_next[0] || bist_running;
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            row_port_enable <= 1'b0;
            col_port_enable <= 1'b0;
            link_reset <= 1'b0;
        end else begin
            row_port_enable <= config_next[0] && !reset_next[1] && !reset_next[0] && !bist_running;
            col_port_enable <= config_next[1] && !reset_next[2] && !reset_next[0] && !bist_running;
            link_reset <= reset_next[3];
        end
    end

    // timebase
    // a command takes effect at the edge into the next read cycle, which
    // starts a frame
    assign frame_start = phase;
    assign apply_now = frame_start && (apply_pending_q || apply_request);
    assign sync_now = frame_start && (sync_pending_q || sync_request);
    assign bin_next = sync_now ? bin_sync_q : bin_now + 8'd1;
    assign latency_next = apply_now ? latency_shadow_q : latency;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase <= 1'b0;
            bin_now <= 8'd0;
            read_bin <= 8'd0 - 8'(LATENCY_RESET);
            apply_pending_q <= 1'b0;
            sync_pending_q <= 1'b0;
        end else begin
            phase <= !phase;
            apply_pending_q <= (apply_pending_q || apply_request) && !apply_now;
            sync_pending_q <= (sync_pending_q || sync_request) && !sync_now;
            if (frame_start) begin
                bin_now <= bin_next;
                read_bin <= bin_next - {1'b0, latency_next};
            end
        end
    end

    // store clear, one copy for each unit that takes it, as the datapath
    // reset above
    for (genvar c = 0; c < STORE_CLEAR_COPIES; c++) begin : g_store_clear
        (* keep *)
        always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                store_clear[c] <= 1'b0;
            end else begin
                store_clear[c] <= apply_now;
            end
        end
    end

    // active timing set
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            latency <= LATENCY_RESET;
            row_offset <= OFFSETS_RESET[3:0];
            col_offset <= OFFSETS_RESET[7:4];
            for (int k = 0; k < 3; k++) begin
                window_lo[k] <= WINDOW_RESET[k][3:0];
                window_hi[k] <= WINDOW_RESET[k][7:4];
            end
        end else if (apply_now) begin
            latency <= latency_shadow_q;
            row_offset <= offsets_shadow_q[3:0];
            col_offset <= offsets_shadow_q[7:4];
            for (int k = 0; k < 3; k++) begin
                window_lo[k] <= window_shadow_q[k][3:0];
                window_hi[k] <= window_shadow_q[k][7:4];
            end
        end
    end

    // memory bist start
    // a start written with apply or bin sync waits for the store clear
    assign bist_fire = (bist_pending_q || bist_request) && !apply_pending_q && !apply_request;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_pending_q <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            bist_pending_q <= (bist_pending_q || bist_request) && !bist_fire;
            bist_start <= bist_fire;
        end
    end

    // counter amounts
    // refused counts come from the hit ports, so address offsets 5 to 8 map
    // to counters 4 to 7
    always_comb begin
        row_amount[0] = 16'(row_cnt_late);
        row_amount[1] = 16'(row_cnt_early);
        row_amount[2] = 16'(row_cnt_masked);
        row_amount[3] = 16'(row_cnt_overflow);
        row_amount[4] = 16'(row_cnt_flushed);
        row_amount[5] = 16'(row_cnt_cleared_rx) + 16'(row_cnt_cleared_store) + 16'(row_cnt_cleared_dp);
        row_amount[6] = 16'(row_cnt_parity);
        row_amount[7] = 16'(row_cnt_stored);

        col_amount[0] = 16'(col_cnt_late);
        col_amount[1] = 16'(col_cnt_early);
        col_amount[2] = 16'(col_cnt_masked);
        col_amount[3] = 16'(col_cnt_overflow);
        col_amount[4] = 16'(col_cnt_flushed);
        col_amount[5] = 16'(col_cnt_cleared_rx) + 16'(col_cnt_cleared_store) + 16'(col_cnt_cleared_dp);
        col_amount[6] = 16'(col_cnt_parity);
        col_amount[7] = 16'(col_cnt_stored);

        core_amount[0] = 16'(cnt_bins_lost);
        core_amount[1] = 16'(cnt_points_lost);
        core_amount[2] = 16'(cnt_dp_flushed) + 16'(cnt_dp_flushed_fifo);
        core_amount[3] = 16'(cnt_link_flushed);
        core_amount[4] = 16'(bad_packet);
    end

    // counters, cleared by rst_n only
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int i = 0; i < AXIS_COUNTERS; i++) begin
                row_count_q[i] <= 16'd0;
                col_count_q[i] <= 16'd0;
            end
            for (int i = 0; i < CORE_COUNTERS; i++) begin
                core_count_q[i] <= 16'd0;
            end
        end else begin
            for (int i = 0; i < AXIS_COUNTERS; i++) begin
                row_count_q[i] <= saturating_add(row_count_q[i], row_amount[i]);
                col_count_q[i] <= saturating_add(col_count_q[i], col_amount[i]);
            end
            for (int i = 0; i < CORE_COUNTERS; i++) begin
                core_count_q[i] <= saturating_add(core_count_q[i], core_amount[i]);
            end
        end
    end

    // read-back
    always_comb begin
        read_value = 16'h0000;
        case (command_addr)
            ADDR_ID: read_value = CHIP_ID;
            ADDR_RESET: read_value = {12'h000, reset_q};
            ADDR_CONFIG: read_value = {12'h000, config_q};
            ADDR_LATENCY: read_value = {9'h000, latency_shadow_q};
            ADDR_OFFSETS: read_value = {8'h00, offsets_shadow_q};
            ADDR_WINDOW_1: read_value = {8'h00, window_shadow_q[0]};
            ADDR_WINDOW_2: read_value = {8'h00, window_shadow_q[1]};
            ADDR_WINDOW_3: read_value = {8'h00, window_shadow_q[2]};
            ADDR_BIN_SYNC: read_value = {8'h00, bin_sync_q};
            ADDR_BIN_NOW: read_value = {8'h00, bin_now};
            ADDR_BIST_STATUS: read_value = {bist_done, bist_running, bist_fail};
            default: begin
                if (command_addr[7:3] == 5'b00010) begin
                    read_value = {row_mask_en[command_addr[2:0]], 6'd0, row_mask_addr[command_addr[2:0]]};
                end
                if (command_addr[7:3] == 5'b00011) begin
                    read_value = {col_mask_en[command_addr[2:0]], 6'd0, col_mask_addr[command_addr[2:0]]};
                end
                for (int i = 0; i < AXIS_COUNTERS; i++) begin
                    if (command_addr == (i < 4 ? 8'h20 : 8'h21) + 8'(i)) begin
                        read_value = row_count_q[i];
                    end
                    if (command_addr == (i < 4 ? 8'h30 : 8'h31) + 8'(i)) begin
                        read_value = col_count_q[i];
                    end
                end
                if (command_addr == 8'h24) begin
                    read_value = row_refused_count;
                end
                if (command_addr == 8'h34) begin
                    read_value = col_refused_count;
                end
                for (int i = 0; i < CORE_COUNTERS; i++) begin
                    if (command_addr == 8'h40 + 8'(i)) begin
                        read_value = core_count_q[i];
                    end
                end
            end
        endcase
    end

    // status word for a read, dropped while the link is in reset
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_valid <= 1'b0;
            status_word <= 32'd0;
        end else if (link_reset) begin
            status_valid <= 1'b0;
        end else if (read) begin
            status_valid <= 1'b1;
            status_word <= {2'b11, 6'd0, command_addr, read_value};
        end else if (status_taken) begin
            status_valid <= 1'b0;
        end
    end

endmodule
