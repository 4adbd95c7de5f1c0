`timescale 1ns / 1ps

module csum_idle_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 7.3891;
  localparam int CHIP_CYCLES = 30;
  localparam int READY_LIMIT = 2000;
  localparam int SETTLE_CYCLES = 300;
  localparam int WINDOW_CYCLES = 1200;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic tm_stb;
  logic sym_ready;
  logic [255:0] chip_data;
  logic chip_stb;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [63:0] bist_dout;
  logic [16:0] scan_out;

  `ifdef CSUM16
  csum16 dut (
  `else
  csum dut (
  `endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sym_valid(1'b0),
    .sym_ready(sym_ready),
    .sym_data(64'h0),
    .sym_slot(9'h0),
    .chip_data(chip_data),
    .chip_stb(chip_stb),
    .tm_stb(tm_stb),
    .tm_frame(12'h0),
    .ring_in_data(8'h0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .bist_en(1'b0),
    .bist_sel(4'h0),
    .bist_addr(9'h0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_din(8'h0),
    .bist_wmask(8'h0),
    .bist_dout(bist_dout),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'h0),
    .scan_out(scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int errors = 0;
  int strobes = 0;
  int busy = 0;
  bit window = 1'b0;

  always @(posedge core_clk)
    if (window) begin
      if (chip_stb === 1'b1)
        strobes++;
      if (chip_stb === 1'b1 && chip_data !== '0)
        errors++;
      if (sym_ready !== 1'b1 || ring_out_frame !== 1'b0)
        busy++;
    end

  // reset, clearing sweep, first strobe, then the window with every carrier off and no traffic
  initial begin
    string path;
    int cycles;
    if (!$value$plusargs("vcd=%s", path))
      path = "idle.vcd";
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tm_stb = 1'b0;
    repeat (10) @(negedge core_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    cycles = 0;
    while (sym_ready !== 1'b1 && cycles < READY_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (sym_ready !== 1'b1)
      $error("sym_ready still low %0d cycles after the core reset", READY_LIMIT);
    $display("ready %0d cycles after the core reset", cycles);

    tm_stb = 1'b1;
    @(negedge core_clk);
    tm_stb = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    $dumpfile(path);
    $dumpvars(0, dut);
    window = 1'b1;
    repeat (WINDOW_CYCLES) @(negedge core_clk);
    window = 1'b0;
    $dumpflush;

    $display("window %0d cycles from %0.1f ns: %0d chip strobes, %0d with data, %0d cycles not idle at the ports",
             WINDOW_CYCLES, $realtime - WINDOW_CYCLES * CORE_PERIOD, strobes, errors, busy);
    if (strobes != WINDOW_CYCLES / CHIP_CYCLES)
      $error("%0d chip strobes in %0d cycles, expected one every %0d", strobes, WINDOW_CYCLES, CHIP_CYCLES);
    if (errors != 0)
      $error("%0d chips with data while every carrier is off", errors);
    if (busy != 0)
      $error("%0d cycles with the ports not idle", busy);
    if (strobes == WINDOW_CYCLES / CHIP_CYCLES && errors == 0 && busy == 0)
      $display("IDLE PASS");
    else
      $display("IDLE FAIL");
    $finish;
  end

endmodule
