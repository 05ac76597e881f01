`timescale 1ns / 1ps

module link_stream_tb;

  roc_tb bench ();

  string stream_name;
  string stimulus_name;
  int stream;
  int stimulus;
  bit released;

  initial begin
    if (!$value$plusargs("stream=%s", stream_name) || !$value$plusargs("stimulus=%s", stimulus_name)) begin
      $display("link_stream: FAIL +stream and +stimulus are needed");
      $finish;
    end
    stream = $fopen(stream_name, "w");
    stimulus = $fopen(stimulus_name, "w");
    released = 1'b0;
  end

  // every input of the chip at each change, in ps
  // the time is taken into a variable first, because Verilator 5.046
  // truncates $realtime to whole ns in a product
  realtime input_change;

  always @(bench.clk or bench.rst_n or bench.scan_en or bench.test_mode or bench.hit_row_clk or bench.hit_row_data
           or bench.hit_col_clk or bench.hit_col_data or bench.dl_clk or bench.dl_data) begin
    input_change = $realtime;
    $fwrite(stimulus, "%0d %b %b %b %b %b %h %b %h %b %h\n", $rtoi(input_change * 1000.0 + 0.5), bench.clk,
            bench.rst_n, bench.scan_en, bench.test_mode, bench.hit_row_clk, bench.hit_row_data, bench.hit_col_clk,
            bench.hit_col_data, bench.dl_clk, bench.dl_data);
  end

  // link stream from the first release of rst_n, one line per out_clk rise
  always @(posedge bench.rst_n)
    released = 1'b1;

  realtime out_clk_rise;

  always @(posedge bench.out_clk)
    if (released) begin
      out_clk_rise = $realtime;
      $fwrite(stream, "%0d %b %b %h\n", $rtoi(out_clk_rise * 1000.0 + 0.5), bench.out_valid, bench.out_frame,
              bench.out_data);
    end

  // core side of the crossings, at each change
  string crossings_name;
  int crossings;
  realtime crossing_change;

  initial
    if ($value$plusargs("crossings=%s", crossings_name))
      crossings = $fopen(crossings_name, "w");

  always @(bench.dut.u_core.u_dl_rx.request_sync or bench.dut.u_core.command_valid or bench.dut.u_core.link_reset
           or bench.dut.u_core.u_cfg.dp_reset[0] or bench.dut.u_core.row_port_enable
           or bench.dut.u_core.col_port_enable or bench.dut.u_core.u_hit_row.u_fifo.write_gray_sync
           or bench.dut.u_core.u_hit_col.u_fifo.write_gray_sync)
    if (crossings != 0) begin
      crossing_change = $realtime;
      $fwrite(crossings, "%0d %b %b %b %b %b %b %h %h\n", $rtoi(crossing_change * 1000.0 + 0.5),
              bench.dut.u_core.u_dl_rx.request_sync, bench.dut.u_core.command_valid, bench.dut.u_core.link_reset,
              bench.dut.u_core.u_cfg.dp_reset[0], bench.dut.u_core.row_port_enable,
              bench.dut.u_core.col_port_enable, bench.dut.u_core.u_hit_row.u_fifo.write_gray_sync,
              bench.dut.u_core.u_hit_col.u_fifo.write_gray_sync);
    end

  final begin
    if (crossings != 0)
      $fclose(crossings);
    $fclose(stream);
    $fclose(stimulus);
  end

endmodule
