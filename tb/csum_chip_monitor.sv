`timescale 1ns / 1ps

// the frame timing follows from the strobes that the bench drives, so every
// chip_stb is checked against where the counters put it
module csum_chip_monitor #(
  parameter int LATENCY = 33
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input longint       edge_count,
  input logic         tm_stb,
  input logic [11:0]  tm_frame,
  input logic         chip_stb,
  input logic [255:0] chip_data
);

  localparam int PERIOD = 30;
  localparam int FRAME_CHIPS = 38400;

  bit running;
  bit started;
  longint anchor_edge;
  int anchor_chip;

  // a realignment waits until the running chip period is out
  bit realigning;
  longint last_old_edge;
  longint new_anchor_edge;

  longint first_strobe_edge;
  longint start_strobe_edge;
  longint last_strobe_edge;
  int last_strobe_frame;
  longint latency;
  longint count;
  longint last_chip_edge;
  int spacing_min;
  int spacing_max;
  int realignments;
  int in_time_strobes;
  bit reset_seen;
  logic [255:0] held_data;

  // edges since core_rst_n rose, up to 3. The block leaves reset after the
  // second, so a strobe sampled by the first two is lost.
  int released_edges;

  initial begin
    running = 1'b0;
    started = 1'b0;
    realigning = 1'b0;
    latency = -1;
    count = 0;
    last_chip_edge = -1;
    spacing_min = 1 << 30;
    spacing_max = 0;
    realignments = 0;
    in_time_strobes = 0;
    reset_seen = 1'b0;
    held_data = '0;
    released_edges = 0;
  end

  always @(negedge core_rst_n) begin
    running = 1'b0;
    realigning = 1'b0;
    reset_seen = 1'b1;
    released_edges = 0;
  end

  function automatic bit expected_at(longint chip_edge);
    if (!running)
      return 1'b0;
    if (realigning && chip_edge > last_old_edge)
      return chip_edge == new_anchor_edge;
    return chip_edge >= anchor_edge && (chip_edge - anchor_edge) % PERIOD == 0;
  endfunction

  function automatic int chip_at(longint chip_edge);
    return int'((anchor_chip + (chip_edge - anchor_edge) / PERIOD) % FRAME_CHIPS);
  endfunction

  function automatic void strobe(longint strobe_edge, int frame);
    longint start;
    longint next_output;
    last_strobe_edge = strobe_edge;
    last_strobe_frame = frame;
    if (!running) begin
      running = 1'b1;
      anchor_edge = strobe_edge + LATENCY;
      anchor_chip = 0;
      count = 0;
      if (!started)
        first_strobe_edge = strobe_edge;
      start_strobe_edge = strobe_edge;
      started = 1'b1;
      latency = -1;
      last_chip_edge = -1;
      return;
    end
    if (realigning) begin
      csum_tb.fail("bench error: strobe during a realignment");
      return;
    end

    // the period that starts right after the strobe edge
    next_output = strobe_edge + LATENCY;
    if ((next_output - anchor_edge) % PERIOD == 0 && chip_at(next_output) == 0) begin
      in_time_strobes++;
      return;
    end

    // realignment: the periods started up to the strobe edge run out, then
    // the gap, then chip 1 of the new count
    start = anchor_edge - LATENCY;
    last_old_edge = start + PERIOD * ((strobe_edge - start) / PERIOD) + LATENCY;
    new_anchor_edge = strobe_edge + PERIOD + LATENCY;
    realigning = 1'b1;
    realignments++;
  endfunction

  always @(posedge core_clk) begin
    longint chip_edge;
    chip_edge = edge_count - 1;

    if (!core_rst_n) begin
      running = 1'b0;
      realigning = 1'b0;
      reset_seen = 1'b1;
      released_edges = 0;
    end else if (released_edges < 3) begin
      released_edges++;
    end

    if (core_rst_n && expected_at(chip_edge) !== chip_stb) begin
      if (chip_stb)
        csum_tb.fail($sformatf("chip_stb timing error: unexpected strobe after edge %0d", chip_edge));
      else
        csum_tb.fail($sformatf("chip_stb timing error: missing strobe after edge %0d", chip_edge));
    end

    if (chip_stb && core_rst_n) begin
      if (realigning && chip_edge == new_anchor_edge) begin
        realigning = 1'b0;
        anchor_edge = new_anchor_edge;
        anchor_chip = 1;
      end
      if (latency < 0)
        latency = chip_edge - start_strobe_edge;
      if (last_chip_edge >= 0) begin
        int spacing;
        spacing = int'(chip_edge - last_chip_edge);
        if (spacing < spacing_min)
          spacing_min = spacing;
        if (spacing > spacing_max)
          spacing_max = spacing;
      end
      csum_tb.chip_seen(count, chip_at(chip_edge), chip_data, chip_edge);
      count++;
      last_chip_edge = chip_edge;
    end

    // chip_data holds between strobes
    if (!chip_stb && !reset_seen && chip_data !== held_data)
      csum_tb.fail($sformatf("chip_data changed without chip_stb after edge %0d", chip_edge));
    held_data = chip_data;
    if (core_rst_n)
      reset_seen = 1'b0;

    if (tm_stb && released_edges > 2)
      strobe(edge_count, int'(tm_frame));
  end

endmodule
