`timescale 1ns / 1ps

module csum_tb;

`ifdef CSUM16
  localparam int LANES = 16;
`elsif CSUM_LANES
  localparam int LANES = `CSUM_LANES;
`else
  localparam int LANES = 12;
`endif
  localparam int SLOTS = 24 * LANES;
  localparam int PAIRS = LANES / 2;
  localparam int MACROS = PAIRS + (96 * LANES + 511) / 512 + 2;
  localparam logic [31:0] ID_VALUE = {16'h4353, 8'(LANES), 4'h2, 4'h1};
  localparam int SWEEP_CYCLES = 512;
  localparam int SYNC_CYCLES = 2;

  // registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CARRIER = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] UNDERRUN = 16'h0003;
  localparam logic [15:0] FRAME = 16'h0004;
  localparam logic [15:0] SCRAMBLE = 16'h0008;
  localparam logic [15:0] PENDING = 16'h1000;
  localparam logic [15:0] ACTIVE = 16'h2000;

  localparam logic [31:0] TIMING_ERROR = 32'h1;
  localparam logic [31:0] OVERFLOW = 32'h2;
  localparam logic [31:0] BAD_SLOT = 32'h4;
  localparam logic [31:0] REFILL_LATE = 32'h8;
  localparam logic [31:0] CORE_READY = 32'h100;
  localparam logic [31:0] COUNTERS_RUNNING = 32'h200;
  localparam logic [31:0] BLOCK_ACTIVE = 32'h800;

  // Every delay in the bench is a constant. A single delay that the simulator
  // has to compute at run time makes it evaluate the whole block in its active
  // region, which is much slower.
  localparam real CORE_PERIOD = 8.68;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 7.3891;

  string test;
  int seed;

  // The clocks take their start value in the declaration, so that no start state of the
  // simulator gives them an edge at time 0. Started at ones, ring_clk would fall at time 0 and
  // the ring master would draw one more idle byte, which moves every later random draw where
  // all processes share one stream (Verilator).
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  logic sym_valid;
  logic sym_ready;
  logic [63:0] sym_data;
  logic [8:0] sym_slot;
  logic [255:0] chip_data;
  logic chip_stb;
  logic tm_stb;
  logic [11:0] tm_frame;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic bist_en;
  logic [3:0] bist_sel;
  logic [8:0] bist_addr;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_din;
  logic [7:0] bist_wmask;
  logic [63:0] bist_dout;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  longint edge_count;
  bit counting;
  bit failed;
  int errors;
  int keep_going;

  // each test runs in its own process once the resets are released
  bit started;

  // edge of the last release of each reset, and of the last BIST exit
  longint core_release_edge;
  realtime core_release_time;
  realtime sweep_start_time;
  longint sweep_start_edge;
  longint ready_edge;
  int core_reset_edges;
  realtime core_assert_time;

  // cycles between the release and the first sweep edge: the reset
  // synchronizer's two stages, none in test mode and none after a BIST exit
  int sweep_lead;

  // chip checking: 0 none, 1 case, 2 constant reference, 3 zero
  int chip_mode;
  longint compare_from;
  longint reference_skip_until;
  longint zero_from_edge;
  longint chips_compared;

  // symbol port spacing, from the pins
  localparam int PORT_SPACING = 8;
  int spacing_bound;
  longint since_take;
  longint words_taken;
  longint least_spacing;

  // filled in by the checks where they are bound into the block
  int checks_bound = 0;
  int behind_bound = -1;
  longint behind_stretches = 0;
  longint behind_grants = 0;
  longint behind_most = 0;
  int ready_bound = 0;
  longint ready_changes = 0;

`ifdef CSUM16
  csum16 dut (
`else
  csum dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_slot(sym_slot),
    .chip_data(chip_data),
    .chip_stb(chip_stb),
    .tm_stb(tm_stb),
    .tm_frame(tm_frame),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_din(bist_din),
    .bist_wmask(bist_wmask),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  csum_ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_data(ring_in_data),
    .in_frame(ring_in_frame),
    .out_data(ring_out_data),
    .out_frame(ring_out_frame)
  );

  csum_symbol_driver u_symbols (
    .core_clk(core_clk),
    .edge_count(edge_count),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_slot(sym_slot),
    .sym_ready(sym_ready)
  );

  csum_chip_monitor u_chips (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .edge_count(edge_count),
    .tm_stb(tm_stb),
    .tm_frame(tm_frame),
    .chip_stb(chip_stb),
    .chip_data(chip_data)
  );

  csum_bist_driver #(
    .MACROS(MACROS),
    .CONTEXTS(PAIRS)
  ) u_bist (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .edge_count(edge_count),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_din(bist_din),
    .bist_wmask(bist_wmask),
    .bist_dout(bist_dout)
  );

  csum_reference u_reference ();
  csum_constant_traffic u_traffic ();
  csum_case_player u_player ();
  csum_ring_test u_ring_test ();
  csum_reset_test u_reset_test ();
  csum_bist_test u_bist_test ();
  csum_realign_test u_realign_test ();

  // clocks, with the ring clock at an odd phase to the core clock
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // edge_count is the number of the current rising edge in code that runs on
  // the rising edge, and the number of the next one on the falling edge
  always @(posedge core_clk)
    if (counting)
      edge_count <= edge_count + 1;

  // a tick on every 32nd falling edge lets long waits skip most edges
  event tick;

  always @(negedge core_clk)
    if (edge_count[4:0] == 5'd0)
      -> tick;

  function automatic longint cycle_now();
    return edge_count - 1;
  endfunction

  // +keep_going=N goes on past the first N - 1 errors, to see what follows
  function automatic void fail(string message);
    if (failed)
      return;
    errors++;
    $display("ERROR at %0.1f ns, core edge %0d: %s", $realtime, edge_count, message);
    if (errors < keep_going)
      return;
    failed = 1'b1;
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_checks();
    $display("port_spacing: %0d words taken, least spacing %0d cycles, bound %0d", words_taken, least_spacing,
             spacing_bound);
    if (ready_bound == 0)
      $display("ready_sync_edge: not bound");
    else
      $display("ready_sync_edge: %0d changes of the ring node's ready flag, checked",
               ready_changes);
    if (checks_bound == 0) begin
      $display("arbiter checks: not bound");
      return;
    end
    $display("behind_longer_refill: at most %0d accesses between two restarts, bound %0d, %0d in all in %0d stretches",
             behind_most, behind_bound, behind_grants, behind_stretches);
    $display("FIGURE behind_grants %0d", behind_most);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", edge_count, message);
  endfunction

  task automatic pass();
    u_ring.check_collected();
    report_checks();
    if (errors > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic cycles(input longint count);
    for (longint i = 0; i < count; i++)
      @(negedge core_clk);
  endtask

  task automatic wait_edge(input longint target);
    while (edge_count + 32 < target)
      @(tick);
    while (edge_count < target)
      @(negedge core_clk);
  endtask

  // waits a number of picoseconds in steps of constant length
  task automatic wait_ps(input longint ps);
    repeat (ps / 100_000) #100;
    repeat (ps / 10_000 % 10) #10;
    repeat (ps / 1_000 % 10) #1;
    repeat (ps / 100 % 10) #0.1;
    repeat (ps / 10 % 10) #0.01;
    repeat (ps % 10) #0.001;
  endtask

  // the strobe is high for one cycle and sampled at edge target.
  task automatic strobe_at_edge(input longint target, input int frame);
    if (edge_count > target) begin
      fail($sformatf("bench error: strobe for edge %0d is late", target));
      return;
    end
    wait_edge(target);
    tm_stb = 1'b1;
    tm_frame = 12'(frame);
    @(negedge core_clk);
    tm_stb = 1'b0;
    tm_frame = 12'($urandom);
  endtask

  // resets
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    counting = 1'b0;
    edge_count = 0;
    failed = 1'b0;
    errors = 0;
    started = 1'b0;
    core_reset_edges = 0;
    core_release_edge = -1;
    sweep_start_edge = -1;
    ready_edge = -1;
    core_assert_time = 0.0;
    sweep_lead = SYNC_CYCLES;
    chip_mode = 0;
    compare_from = 0;
    reference_skip_until = 0;
    zero_from_edge = -1;
    chips_compared = 0;
    tm_stb = 1'b0;
    tm_frame = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_release_edge = edge_count;
    core_release_time = $realtime;
    sweep_start_time = $realtime;
    sweep_start_edge = edge_count;
    sweep_lead = test_mode ? 0 : SYNC_CYCLES;
    ready_edge = -1;
  endtask

  task automatic bist_sweep_start(input longint exit_edge);
    sweep_start_edge = exit_edge;
    sweep_start_time = $realtime;
    sweep_lead = 0;
  endtask

  // core reset at a random phase, held exactly length core periods.
  task automatic core_reset(input int length);
    wait_ps(longint'(CORE_PERIOD * $urandom_range(999, 1)));
    core_rst_n = 1'b0;
    repeat (length) #(CORE_PERIOD);
    core_reset_release();
  endtask

  task automatic ring_reset(input int length);
    wait_ps(longint'(RING_PERIOD * $urandom_range(999, 1)));
    ring_rst_n = 1'b0;
    repeat (length) #(RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    wait_ps(longint'(RING_PERIOD * $urandom_range(999, 1)));
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_PERIOD * 4);
    ring_rst_n = 1'b1;
    core_reset_release();
  endtask

  always @(negedge core_rst_n)
    core_assert_time = $realtime;

  // outputs in core reset and during the sweep
  // sym_ready is checked from the first edge after the assertion, except in
  // the reset at time 0, which finds the flops in any state
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_release_edge >= 0 && $realtime > core_assert_time && sym_ready !== 1'b0)
        fail($sformatf("sym_ready %b at edge %0d of a core reset", sym_ready, core_reset_edges));
      if (core_reset_edges >= 2) begin
        if (sym_ready !== 1'b0 || chip_stb !== 1'b0 || chip_data !== '0 || bist_dout !== '0)
          fail($sformatf("outputs not zero in core reset: sym_ready %b chip_stb %b chip_data %0h bist_dout %0h",
                         sym_ready, chip_stb, chip_data, bist_dout));
      end
    end else begin
      core_reset_edges = 0;
    end

    if (core_rst_n && sweep_start_edge >= 0 && sym_ready) begin
      if (edge_count - sweep_start_edge <= sweep_lead + SWEEP_CYCLES)
        fail($sformatf("sym_ready high %0d cycles after the release, before the %0d synchronizer and %0d sweep cycles ended",
                       edge_count - sweep_start_edge, sweep_lead, SWEEP_CYCLES));
      if (ready_edge < 0)
        ready_edge = edge_count;
      sweep_start_edge = -1;
    end
  end

  // Taken words at least PORT_SPACING cycles apart, counted again from a core
  // reset. +port_spacing=N checks a copy of the RTL paced at N cycles against
  // its own pacing, so that a load run on it fails on its chips instead.
  initial begin
    if (!$value$plusargs("port_spacing=%d", spacing_bound))
      spacing_bound = PORT_SPACING;
    since_take = -1;
    words_taken = 0;
    least_spacing = -1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      since_take = -1;
    end else begin
      if (since_take >= 0)
        since_take++;
      if (sym_valid && sym_ready) begin
        words_taken++;
        if (since_take >= 0 && (least_spacing < 0 || since_take < least_spacing))
          least_spacing = since_take;
        if (since_take >= 0 && since_take < spacing_bound)
          fail($sformatf("port_spacing: words taken at edges %0d and %0d, %0d cycles apart, at least %0d required",
                         edge_count - since_take, edge_count, since_take, spacing_bound));
        since_take = 0;
      end
    end
  end

  function automatic void chip_seen(longint count, int chip, logic [255:0] data, longint chip_edge);
    logic [255:0] expected;
    // the chip launched by the edge that samples bist_en is still a real one
    if (zero_from_edge >= 0 && chip_edge > zero_from_edge) begin
      if (data !== '0)
        fail($sformatf("chip %0d not zero in BIST: %h", count, data));
      return;
    end
    case (chip_mode)
      1: u_player.compare(count, data);
      2: begin
        if (chip == 1 && u_chips.realignments > 0 && chip_edge == u_chips.anchor_edge)
          reference_skip_until = count + 1024;
        if (count >= compare_from && count >= reference_skip_until) begin
          expected = u_reference.expected(chip, count);
          chips_compared++;
          if (data !== expected)
            fail($sformatf("chip mismatch at output chip %0d (frame chip %0d): expected %h, seen %h",
                           count, chip, expected, data));
        end
      end
      default: ;
    endcase
  endfunction

  // watchdog, with a limit that each test sets for itself
  realtime deadline;

  initial begin
    longint limit_ns;
    if (!$value$plusargs("timeout_ns=%d", limit_ns))
      limit_ns = 20_000_000;
    deadline = limit_ns;
    while ($realtime < deadline)
      #(100_000);
    fail($sformatf("watchdog time-out at %0.0f ns", $realtime));
  end

  function automatic void limit(real cycles);
    if (!$test$plusargs("timeout_ns"))
      deadline = $realtime + cycles * CORE_PERIOD;
  endfunction

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period) && (period < CORE_PERIOD - 0.001 || period > CORE_PERIOD + 0.001))
      fail($sformatf("+period_ns=%0.3f, but the bench runs the core clock at %0.2f ns only", period, CORE_PERIOD));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("keep_going=%d", keep_going))
      keep_going = 1;
    void'($urandom(seed));

    #(CORE_PERIOD * 10.25);
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(CORE_PERIOD * 0.5);
    core_reset_release();
    counting = 1'b1;
    #(RING_PERIOD * 4);
    started = 1'b1;
  end

endmodule
