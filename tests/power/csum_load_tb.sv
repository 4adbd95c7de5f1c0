`timescale 1ns / 1ps

module csum_load_tb;

  // the testbench keeps its own name, because its parts refer to it from the top
  csum_tb csum_tb ();

  int chips = 0;

  always @(posedge csum_tb.core_clk)
    if (csum_tb.chip_stb === 1'b1)
      chips++;

  initial begin
    string path;
    realtime start;
    int first_chip;
    int window_chips;
    if (!$value$plusargs("vcd=%s", path))
      path = "load.vcd";
    // every set of the workload case has been taken by chip 1,536
    if (!$value$plusargs("first_chip=%d", first_chip))
      first_chip = 2048;
    if (!$value$plusargs("window_chips=%d", window_chips))
      window_chips = 64;
    wait (chips == first_chip);
    @(negedge csum_tb.core_clk);
    start = $realtime;
    $dumpfile(path);
    $dumpvars(0, csum_tb.dut);
    wait (chips == first_chip + window_chips);
    @(negedge csum_tb.core_clk);
    $dumpflush;
    $display("window chips %0d to %0d, %0.1f to %0.1f ns, %0d errors of the testbench so far",
             first_chip, first_chip + window_chips - 1, start, $realtime, csum_tb.errors);
    if (csum_tb.errors == 0)
      $display("LOAD PASS");
    else
      $display("LOAD FAIL");
    $finish;
  end

endmodule
