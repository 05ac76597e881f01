`timescale 1ns / 1ps

module link_replay_tb;

  reg clk;
  reg rst_n;
  reg scan_en;
  reg test_mode;
  reg hit_row_clk;
  reg [21:0] hit_row_data;
  reg hit_col_clk;
  reg [21:0] hit_col_data;
  reg dl_clk;
  reg [1:0] dl_data;
  wire out_clk;
  wire out_valid;
  wire out_frame;
  wire [15:0] out_data;

  roc_chip dut (.*);

`ifdef LINK_SDF
  initial begin
    $sdf_annotate(`LINK_SDF, dut);
  end
`endif

  real stop_ns;
  reg [8 * 512 - 1:0] stream_name;
  reg [8 * 512 - 1:0] stimulus_name;
  reg [8 * 512 - 1:0] crossings_name;
  integer stream;
  integer crossings;
  integer stimulus;
  integer fields;
  integer lines;
  reg [63:0] time_ps;
  reg [1:0] clocks;
  reg [3:0] controls;
  reg [21:0] row_data;
  reg [21:0] column_data;
  reg [2:0] downlink;
  reg released;
  reg out_clk_low;

  // stimulus recorded from the RTL run, up to stop_ns
  initial begin
    released = 1'b0;
    out_clk_low = 1'b0;
    lines = 0;
    if (!$value$plusargs("stop_ns=%f", stop_ns))
      stop_ns = 1.0e12;
    if (!$value$plusargs("stream=%s", stream_name) || !$value$plusargs("stimulus=%s", stimulus_name)) begin
      $display("link_replay: FAIL +stream and +stimulus are needed");
      $finish;
    end
    stream = $fopen(stream_name, "w");
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0) begin
      $display("link_replay: FAIL no stimulus file");
      $finish;
    end
    fields = 11;
    time_ps = 0;
    while (fields == 11 && time_ps <= stop_ns * 1000.0) begin
      fields = $fscanf(stimulus, "%d %b %b %b %b %b %h %b %h %b %h\n", time_ps, controls[3], controls[2],
                       controls[1], controls[0], clocks[1], row_data, clocks[0], column_data, downlink[2],
                       downlink[1:0]);
      if (fields == 11) begin
        if (time_ps / 1000.0 > $realtime)
          #(time_ps / 1000.0 - $realtime);
        {clk, rst_n, scan_en, test_mode} = controls;
        {hit_row_clk, hit_col_clk} = clocks;
        hit_row_data = row_data;
        hit_col_data = column_data;
        {dl_clk, dl_data} = downlink;
        lines = lines + 1;
      end
    end
    $display("link_replay: %0d stimulus lines replayed to %0.1f ns", lines, $realtime);
    $fclose(stream);
    if (crossings != 0)
      $fclose(crossings);
    $finish;
  end

  // link stream, as the RTL run writes it
  always @(posedge rst_n)
    released = 1'b1;

  always @(out_clk) begin
    if (out_clk === 1'b1 && out_clk_low && released)
      $fwrite(stream, "%0d %b %b %h\n", $rtoi($realtime * 1000.0 + 0.5), out_valid, out_frame, out_data);
    out_clk_low = out_clk === 1'b0;
  end

  // core side of the crossings by their net names in the netlist, where dp_reset[0] is u_cand_row's
  initial begin
    crossings = 0;
    if ($value$plusargs("crossings=%s", crossings_name))
      crossings = $fopen(crossings_name, "w");
  end

  wire [3:0] row_write_pointer = {dut.u_core_u_hit_row_u_fifo_u_write_pointer_sync_q_3_,
      dut.u_core_u_hit_row_u_fifo_u_write_pointer_sync_q_2_, dut.u_core_u_hit_row_u_fifo_u_write_pointer_sync_q_1_,
      dut.u_core_u_hit_row_u_fifo_u_write_pointer_sync_q_0_};
  wire [3:0] column_write_pointer = {dut.u_core_u_hit_col_u_fifo_u_write_pointer_sync_q_3_,
      dut.u_core_u_hit_col_u_fifo_u_write_pointer_sync_q_2_, dut.u_core_u_hit_col_u_fifo_u_write_pointer_sync_q_1_,
      dut.u_core_u_hit_col_u_fifo_u_write_pointer_sync_q_0_};

  always @(dut.u_core_u_dl_rx_request_sync or dut.u_core_command_valid or dut.u_core_link_reset
           or dut.u_core_u_cand_row_dp_reset or dut.u_core_row_port_enable or dut.u_core_col_port_enable
           or row_write_pointer or column_write_pointer)
    if (crossings != 0)
      $fwrite(crossings, "%0d %b %b %b %b %b %b %h %h\n", $rtoi($realtime * 1000.0 + 0.5), dut.u_core_u_dl_rx_request_sync,
              dut.u_core_command_valid, dut.u_core_link_reset, dut.u_core_u_cand_row_dp_reset, dut.u_core_row_port_enable,
              dut.u_core_col_port_enable, row_write_pointer, column_write_pointer);

endmodule
