module clk_rst (
    input  logic clk,
    input  logic hit_row_clk,
    input  logic hit_col_clk,
    input  logic dl_clk,
    input  logic rst_n,
    input  logic test_mode,

    output logic core_clk,
    output logic row_clk,
    output logic col_clk,
    output logic downlink_clk,
    output logic link_phase,
    output logic out_clk,

    output logic core_rst_n,
    output logic row_rst_n,
    output logic col_rst_n,
    output logic dl_rst_n
);

    logic divider_q;
    logic out_clk_q;
    logic core_rst_sync;
    logic row_rst_sync;
    logic col_rst_sync;
    logic dl_rst_sync;

    assign core_clk = clk;

    // test mode clock muxes
    clock_mux u_row_clk_mux (
        .clk0    (hit_row_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (row_clk)
    );

    clock_mux u_col_clk_mux (
        .clk0    (hit_col_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (col_clk)
    );

    clock_mux u_dl_clk_mux (
        .clk0    (dl_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (downlink_clk)
    );

    // divide by two
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            divider_q <= 1'b0;
        end else begin
            divider_q <= !divider_q;
        end
    end

    // output link load enable
    // the link's registers are clocked by clk and load at the clk edges
    // where the divider rises, one in two, and at every edge in test mode
    assign link_phase = test_mode || !divider_q;

    // forwarded link clock
    // the falling edge of clk samples the inverted divider, so out_clk rises
    // at the second falling clk edge after the edge where the link loads,
    // one and a half clk periods after it
    always_ff @(negedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            out_clk_q <= 1'b0;
        end else begin
            out_clk_q <= !divider_q;
        end
    end

    assign out_clk = out_clk_q;

    // reset synchronizers
    sync_2ff u_core_rst_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_rst_sync)
    );

    sync_2ff u_row_rst_sync (
        .clk   (row_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (row_rst_sync)
    );

    sync_2ff u_col_rst_sync (
        .clk   (col_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (col_rst_sync)
    );

    sync_2ff u_dl_rst_sync (
        .clk   (downlink_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (dl_rst_sync)
    );

    // scan test drives every reset straight from rst_n
    assign core_rst_n = test_mode ? rst_n : core_rst_sync;
    assign row_rst_n = test_mode ? rst_n : row_rst_sync;
    assign col_rst_n = test_mode ? rst_n : col_rst_sync;
    assign dl_rst_n = test_mode ? rst_n : dl_rst_sync;

endmodule
