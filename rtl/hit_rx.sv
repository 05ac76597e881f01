module hit_rx (
    input  logic            hit_clk,
    input  logic            hit_rst_n,
    input  logic [21:0]     hit_data,

    input  logic            core_clk,
    input  logic            core_rst_n,
    input  logic            port_enable,
    input  logic            phase,
    input  logic [7:0]      bin_now,
    input  logic [6:0]      latency,
    input  logic [3:0]      offset,
    input  logic [7:0]      mask_en,
    input  logic [7:0][8:0] mask_addr,
    input  logic            store_clear,

    output logic [7:0]      next_store_bin,
    output logic            store_valid,
    output logic [7:0]      store_bin,
    output logic [3:0]      store_fine,
    output logic [8:0]      store_addr,

    output logic            cnt_late,
    output logic            cnt_early,
    output logic            cnt_masked,
    output logic [1:0]      cnt_flushed,
    output logic            cnt_cleared,
    output logic [15:0]     refused_count
);

    logic [21:0] capture_q;
    logic        enable_sync;
    logic        fifo_full;
    logic        fifo_write;
    logic        refuse;
    logic [15:0] refused_q;
    logic [15:0] refused_next;
    logic [15:0] refused_gray_q;
    logic [15:0] refused_gray_sync;
    logic [15:0] refused_binary;

    logic        fifo_valid;
    logic [20:0] fifo_data;
    logic        fifo_pop;
    logic [8:0]  head_addr;
    logic [11:0] head_time;
    logic        head_masked;

    logic        advance;
    logic        offset_valid_q;
    logic [7:0]  offset_bin_q;
    logic [3:0]  offset_fine_q;
    logic [8:0]  offset_addr_q;
    logic        store_valid_q;
    logic [7:0]  age;
    logic        late;
    logic        early;

    // pad capture
    always_ff @(posedge hit_clk or negedge hit_rst_n) begin
        if (!hit_rst_n) begin
            capture_q <= 22'd0;
        end else begin
            capture_q <= hit_data;
        end
    end

    // port enable in the hit clock domain
    sync_2ff u_enable_sync (
        .clk   (hit_clk),
        .rst_n (hit_rst_n),
        .d     (port_enable),
        .q     (enable_sync)
    );

    assign fifo_write = capture_q[21] && enable_sync && !fifo_full;
    assign refuse = capture_q[21] && !fifo_write;

    // refused count, handed to the core as a gray code
    assign refused_next = refused_q + 16'd1;

    always_ff @(posedge hit_clk or negedge hit_rst_n) begin
        if (!hit_rst_n) begin
            refused_q <= 16'd0;
            refused_gray_q <= 16'd0;
        end else if (refuse && refused_q != 16'hFFFF) begin
            refused_q <= refused_next;
            refused_gray_q <= refused_next ^ (refused_next >> 1);
        end
    end

    sync_2ff #(.WIDTH(16)) u_refused_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (refused_gray_q),
        .q     (refused_gray_sync)
    );

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            refused_binary[i] = ^(refused_gray_sync >> i);
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            refused_count <= 16'd0;
        end else begin
            refused_count <= refused_binary;
        end
    end

    // clock crossing
    hit_fifo #(.WIDTH(21)) u_fifo (
        .write_clk   (hit_clk),
        .write_rst_n (hit_rst_n),
        .write_valid (fifo_write),
        .write_data  (capture_q[20:0]),
        .write_full  (fifo_full),
        .read_clk    (core_clk),
        .read_rst_n  (core_rst_n),
        .read_pop    (fifo_pop),
        .read_valid  (fifo_valid),
        .read_data   (fifo_data)
    );

    // offset and mask
    // the stages advance together at the edge into each write cycle, so one
    // hit moves per frame. a disabled port drains the fifo every cycle.
    assign advance = !phase;
    assign fifo_pop = fifo_valid && (advance || !port_enable);

    assign head_addr = fifo_data[20:12];
    assign head_time = fifo_data[11:0] - {8'd0, offset};

    always_comb begin
        head_masked = 1'b0;
        for (int i = 0; i < 8; i++) begin
            if (mask_en[i] && mask_addr[i] == head_addr) begin
                head_masked = 1'b1;
            end
        end
    end

    // age against the bin of the coming write cycle
    assign age = bin_now - offset_bin_q;
    assign late = $signed({age[7], age}) > $signed({2'b00, latency}) - 9'sd2;
    assign early = $signed(age) < -8'sd16;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            offset_valid_q <= 1'b0;
            offset_bin_q <= 8'd0;
            offset_fine_q <= 4'd0;
            offset_addr_q <= 9'd0;
            store_valid_q <= 1'b0;
            store_bin <= 8'd0;
            store_fine <= 4'd0;
            store_addr <= 9'd0;
        end else if (!port_enable) begin
            offset_valid_q <= 1'b0;
            store_valid_q <= 1'b0;
        end else if (advance) begin
            offset_valid_q <= fifo_valid && !head_masked;
            if (fifo_valid) begin
                offset_bin_q <= head_time[11:4];
                offset_fine_q <= head_time[3:0];
                offset_addr_q <= head_addr;
            end
            store_valid_q <= offset_valid_q && !store_clear && !late && !early;
            store_bin <= offset_bin_q;
            store_fine <= offset_fine_q;
            store_addr <= offset_addr_q;
        end else begin
            store_valid_q <= 1'b0;
        end
    end

    // the bin that the next store takes, known a cycle ahead of it
    assign next_store_bin = offset_bin_q;

    // a hit presented as the port closes is flushed, not stored
    assign store_valid = store_valid_q && port_enable;

    // counts
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cnt_late <= 1'b0;
            cnt_early <= 1'b0;
            cnt_masked <= 1'b0;
            cnt_flushed <= 2'd0;
            cnt_cleared <= 1'b0;
        end else begin
            cnt_late <= port_enable && advance && offset_valid_q && !store_clear && late;
            cnt_early <= port_enable && advance && offset_valid_q && !store_clear && early;
            cnt_masked <= port_enable && advance && fifo_valid && head_masked;
            cnt_cleared <= port_enable && advance && offset_valid_q && store_clear;
            if (port_enable) begin
                cnt_flushed <= 2'd0;
            end else begin
                cnt_flushed <= 2'(fifo_valid) + 2'(offset_valid_q) + 2'(store_valid_q);
            end
        end
    end

endmodule
