`timescale 1ns / 1ps

module bist_power_tb;

  roc_tb bench ();

  // bist_running of the netlist, high from the take of BIST_START until done
  wire running = bench.dut.\u_core.bist_running ;

  // switching activity of the chip alone
  // +saif=FILE dumps the whole run, +window=PREFIX each BIST test into
  // PREFIX1.saif, PREFIX2.saif and so on. Verilator ignores $dumpoff, so a
  // window is ended through the model's own trace close.
  initial begin
    string path;
    string prefix;
    if ($value$plusargs("saif=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end else if ($value$plusargs("window=%s", prefix)) begin
      for (int test = 1; ; test++) begin
        @(posedge running);
        $dumpfile($sformatf("%s%0d.saif", prefix, test));
        $dumpvars(0, bench.dut);
        $display("bist_power: window %0d opens at %0.3f ns", test, $realtime);
        @(negedge running);
        $c("vlSymsp->_traceDumpClose();");
        $display("bist_power: window %0d closes at %0.3f ns", test, $realtime);
      end
    end else begin
      $display("bist_power: no +saif=FILE or +window=PREFIX");
      $finish;
    end
  end

endmodule
