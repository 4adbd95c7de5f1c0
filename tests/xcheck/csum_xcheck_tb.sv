`timescale 1ns / 1ps

module csum_xcheck_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.57;
  localparam int LANES = `ifdef CSUM16 16 `else 12 `endif;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] FETCH = 8'h03;
  localparam logic [7:0] OK = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] ERROR = 8'h03;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CARRIER = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] FRAME = 16'h0004;
  localparam logic [15:0] PENDING = 16'h1000;
  localparam logic [15:0] ACTIVE = 16'h2000;

  // slot 0: SF 512, code 7, gain 1000, carrier 0, QPSK, start, taken at chip 256
  localparam logic [31:0] PENDING_LOW = 32'(512 + 7) | (32'd1000 << 10) | (32'd1 << 24);
  localparam logic [31:0] PENDING_HIGH = 32'd1;
  localparam logic [63:0] SYMBOLS = 64'h7d5f_7d5f_7d5f_7d5f;

  localparam int CHIPS = 300;
  localparam real LIMIT_NS = 250_000.0;

  logic core_clk;
  logic ring_clk;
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

  int errors;
  bit asserted;
  longint core_checks;
  longint ring_checks;
  int accesses;
  int refused;
  int chips;
  int nonzero_chips;

  // ID revision, 2 in the ECO revision and 3 in the metal revision
  logic [3:0] revision = 4'h1;
  initial void'($value$plusargs("revision=%h", revision));

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("%0.2f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // port checks, a quarter period after every edge from the first edge after the resets are asserted
  initial begin
    wait (asserted);
    forever begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4.0);
      core_checks++;
      if ($isunknown(sym_ready))
        fail("sym_ready unknown");
      if ($isunknown(chip_stb))
        fail("chip_stb unknown");
      if ($isunknown(chip_data))
        fail($sformatf("chip_data unknown: %h", chip_data));
      if ($isunknown(bist_dout))
        fail($sformatf("bist_dout unknown: %h", bist_dout));
      if ($isunknown(scan_out[15:0]))
        fail($sformatf("scan_out[15:0] unknown: %b", scan_out[15:0]));
    end
  end

  initial begin
    wait (asserted);
    forever begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      ring_checks++;
      if ($isunknown(ring_out_frame))
        fail("ring_out_frame unknown");
      if ($isunknown(ring_out_data))
        fail($sformatf("ring_out_data unknown: %b", ring_out_data));
      if ($isunknown(scan_out[16]))
        fail("scan_out[16] unknown");
    end
  end

  // chips
  longint core_edges;
  longint last_strobe_edge;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (chip_stb === 1'b1) begin
      if (chips > 0 && core_edges - last_strobe_edge != 30)
        fail($sformatf("chip_stb %0d cycles after the previous one", core_edges - last_strobe_edge));
      last_strobe_edge <= core_edges;
      chips <= chips + 1;
      if (chip_data !== '0)
        nonzero_chips <= nonzero_chips + 1;
    end
  end

  // register ring, with the block as the only node after this one
  logic [7:0] answer [9];
  int answer_length;
  bit answer_done;

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (answer_length < 9)
        answer[answer_length] = ring_out_data;
      answer_length++;
    end else if (answer_length > 0) begin
      answer_done = 1'b1;
    end
  end

  task automatic exchange(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                          output logic [7:0] status, output logic [31:0] rdata);
    logic [7:0] packet [9];
    packet = '{8'h00, command, address[15:8], address[7:0], data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    answer_length = 0;
    answer_done = 1'b0;
    for (int i = 0; i < 9; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = packet[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'($urandom);
    repeat (4) @(negedge ring_clk);
    if (!answer_done || answer_length != 9) begin
      fail($sformatf("packet to 0x%04h came back with %0d bytes", address, answer_length));
      status = 8'hff;
      rdata = '0;
      return;
    end
    if (answer[0] !== 8'hff || answer[1] !== command || answer[2] !== address[15:8] || answer[3] !== address[7:0])
      fail($sformatf("packet header came back as %h %h %h %h", answer[0], answer[1], answer[2], answer[3]));
    status = answer[8];
    rdata = {answer[7], answer[6], answer[5], answer[4]};
    accesses++;
  endtask

  // an access is repeated while the core sweeps, and fetched until it is done
  task automatic access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    logic [7:0] status;
    int attempt;
    for (attempt = 0; attempt < 100; attempt++) begin
      exchange(command, address, data, status, rdata);
      if (status === ERROR)
        refused++;
      if (status !== ERROR && status !== BUSY)
        break;
      repeat (8) @(negedge ring_clk);
    end
    if (status !== OK) begin
      fail($sformatf("access 0x%02h to 0x%04h ended with status 0x%02h", command, address, status));
      return;
    end
    for (attempt = 0; attempt < 100; attempt++) begin
      exchange(FETCH, 16'h0000, 32'h0, status, rdata);
      if (status !== BUSY)
        break;
    end
    if (status !== OK)
      fail($sformatf("fetch after access 0x%02h to 0x%04h ended with status 0x%02h", command, address, status));
  endtask

  task automatic strobe(input logic [11:0] frame);
    @(negedge core_clk);
    tm_stb = 1'b1;
    tm_frame = frame;
    @(negedge core_clk);
    tm_stb = 1'b0;
    tm_frame = 12'h000;
  endtask

  task automatic send_word(input logic [8:0] slot, input logic [63:0] word);
    @(negedge core_clk);
    sym_valid = 1'b1;
    sym_slot = slot;
    sym_data = word;
    do
      @(posedge core_clk);
    while (sym_ready !== 1'b1);
    @(negedge core_clk);
    sym_valid = 1'b0;
  endtask

  // stimulus
  initial begin
    logic [31:0] rdata;

    errors = 0;
    asserted = 1'b0;
    core_checks = 0;
    ring_checks = 0;
    accesses = 0;
    refused = 0;
    chips = 0;
    nonzero_chips = 0;
    core_edges = 0;
    last_strobe_edge = 0;
    answer_length = 0;
    answer_done = 1'b0;

    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    sym_valid = 1'b0;
    sym_data = '0;
    sym_slot = '0;
    tm_stb = 1'b0;
    tm_frame = '0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_din = '0;
    bist_wmask = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // clocks run before the resets are asserted, and the outputs must then still be unknown
    #(5.3 * CORE_PERIOD);
    $display("%0d output bits unknown before the resets",
             $countbits({sym_ready, chip_stb, chip_data, bist_dout, ring_out_frame, ring_out_data}, 1'bx, 1'bz));
    if (!$isunknown({sym_ready, chip_stb, chip_data, bist_dout, ring_out_frame, ring_out_data}))
      fail("every output known before the resets were asserted, so the run did not start from unknown state");
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted = 1'b1;
    #(6.0 * RING_PERIOD);
    ring_rst_n = 1'b1;
    #(3.4 * CORE_PERIOD);
    core_rst_n = 1'b1;
    $display("resets released at %0.2f ns", $realtime);

    // a packet that starts before the ring reset is released through its synchronizer is dropped
    repeat (4) @(negedge ring_clk);

    // the core answers with error until the sweep ends
    access(READ, ID, 32'h0, rdata);
    if (rdata !== {16'h4353, 8'(LANES), 4'h2, revision})
      fail($sformatf("ID read 0x%08h", rdata));
    access(WRITE, CARRIER, 32'h1, rdata);
    access(WRITE, PENDING, PENDING_LOW, rdata);
    access(WRITE, PENDING + 16'd1, PENDING_HIGH, rdata);
    send_word(9'd0, SYMBOLS);
    access(READ, STATUS, 32'h0, rdata);
    $display("STATUS 0x%08h before the strobe", rdata);

    strobe(12'h2a5);
    $display("strobe at %0.2f ns", $realtime);
    send_word(9'd0, ~SYMBOLS);
    access(READ, FRAME, 32'h0, rdata);
    $display("FRAME 0x%08h", rdata);

    wait (chips >= CHIPS);
    access(READ, STATUS, 32'h0, rdata);
    $display("STATUS 0x%08h after %0d chips", rdata, chips);
    access(READ, CARRIER, 32'h0, rdata);
    if (rdata[7:4] !== 4'h1)
      fail($sformatf("CARRIER read 0x%08h", rdata));
    access(READ, ACTIVE, 32'h0, rdata);
    if (rdata !== PENDING_LOW)
      fail($sformatf("ACTIVE_LO of slot 0 read 0x%08h", rdata));
    if (nonzero_chips == 0)
      fail("no chip carried the channel");
    finish();
  end

  initial begin
    #(LIMIT_NS);
    fail($sformatf("time limit of %0.0f ns reached", LIMIT_NS));
    finish();
  end

  function automatic void finish();
    $display("core checks %0d, ring checks %0d, ring packets %0d (%0d refused in the sweep), chips %0d, nonzero chips %0d, errors %0d",
             core_checks, ring_checks, accesses, refused, chips, nonzero_chips, errors);
    if (errors == 0 && core_checks > 0 && ring_checks > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  endfunction

endmodule
