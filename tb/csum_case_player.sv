`timescale 1ns / 1ps

module csum_case_player;

  localparam int EVENT_LIMIT = 1 << 18;
  localparam int CHIP_LIMIT = 1 << 16;

  localparam int SYMBOL_WORD = 1;
  localparam int RING_WRITE = 2;
  localparam int STROBE = 3;
  localparam int RING_READ = 4;
  localparam int END = 5;
  localparam int RING_BARRIER = 6;
  localparam int FILL_WORD = 7;
  localparam int RING_CUT = 8;
  localparam int RING_STREAM = 9;

  typedef logic [15:0][7:0] packet_t;

  logic [127:0] events [EVENT_LIMIT];
  logic [255:0] chips [CHIP_LIMIT];
  logic [31:0] meta [16];

  int event_count;
  longint cycle_base;
  longint last_cycle;
  longint first_chip;
  longint chip_total;
  longint compared;
  int latency_expected;
  bit ring_done;
  bit symbols_done;
  bit strobes_done;
  logic [3:0] flags_expected;

  // ring barriers, by event index
  int barrier_passed;

  // writes cut by a ring reset
  int cuts;

  // parameter writes seen, for the symbol rate
  typedef struct {
    int slot;
    logic [31:0] low;
    int offset;
    longint written;
    longint done;
  } armed_t;

  typedef struct {
    logic [3:0] mask;
    longint written;
    longint done;
  } carrier_write_t;

  logic [31:0] pending_low [512];
  armed_t armed [$];
  carrier_write_t carrier_writes [$];

  // The 16-lane build has its own folder, which keeps a case only where its
  // files differ from those of the 12-lane case.
`ifdef CSUM16
  function automatic string case_folder(string name);
    int file;
    file = $fopen({"tests/cases/lanes16/", name, "/meta.hex"}, "r");
    if (file == 0)
      return name;
    $fclose(file);
    return {"lanes16/", name};
  endfunction
`else
  function automatic string case_folder(string name);
    return name;
  endfunction
`endif

  // a case counts its cycles from the last release of core_rst_n
  function automatic void clear();
    event_count = 0;
    cycle_base = csum_tb.core_release_edge;
    compared = 0;
    ring_done = 1'b0;
    symbols_done = 1'b0;
    strobes_done = 1'b0;
    flags_expected = '0;
    barrier_passed = -1;
    cuts = 0;
    foreach (pending_low[s])
      pending_low[s] = '0;
    armed.delete();
    carrier_writes.delete();
  endfunction

  function automatic longint event_cycle(int index);
    return cycle_base + longint'(events[index][127:96]);
  endfunction

  function automatic int event_kind(int index);
    return int'(events[index][95:88]);
  endfunction

  function automatic int event_a(int index);
    return int'(events[index][87:64]);
  endfunction

  function automatic logic [63:0] event_b(int index);
    return events[index][63:0];
  endfunction

  // output chips counted since the counters started, -1 before
  function automatic longint chips_now();
    return csum_tb.u_chips.running ? csum_tb.u_chips.count : -1;
  endfunction

  task automatic load(input string name);
    string folder;
    folder = {"tests/cases/", name};
    foreach (meta[i])
      meta[i] = '0;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/chips.hex"}, chips);
    first_chip = longint'(meta[0]);
    chip_total = longint'(meta[1]);
    latency_expected = int'(meta[2]);
    event_count = 0;
    while (event_count < EVENT_LIMIT && event_kind(event_count) != 0) begin
      if (event_kind(event_count) == END) begin
        if (event_a(event_count) != chip_total)
          csum_tb.fail($sformatf("case error: end event compares %0d chips, meta.hex says %0d",
                                 event_a(event_count), chip_total));
        event_count++;
        break;
      end
      event_count++;
    end
    if (event_count == 0 || chip_total == 0 || chip_total > CHIP_LIMIT)
      csum_tb.fail($sformatf("case error: %s has %0d events and %0d chips", folder, event_count, chip_total));
    last_cycle = 0;
    for (int i = 0; i < event_count; i++)
      if (event_cycle(i) > last_cycle)
        last_cycle = event_cycle(i);
    csum_tb.limit(real'(last_cycle - cycle_base + 30 * (first_chip + chip_total) + 400_000));
    csum_tb.note($sformatf("case %s: %0d events, chips %0d to %0d", name, event_count, first_chip,
                           first_chip + chip_total - 1));
  endtask

  // events behind a ring barrier wait until the ring stream has passed it.
  task automatic wait_barriers(input int index);
    int last;
    last = -1;
    for (int i = 0; i < index; i++)
      if (event_kind(i) == RING_BARRIER)
        last = i;
    while (barrier_passed < last)
      @(csum_tb.tick);
  endtask

  task automatic play_symbols();
    for (int i = 0; i < event_count; i++) begin
      if (!(event_kind(i) inside {SYMBOL_WORD, FILL_WORD}))
        continue;
      wait_barriers(i);
      if (event_kind(i) == FILL_WORD)
        csum_tb.u_symbols.push_fill(event_a(i), event_b(i), event_cycle(i));
      else
        csum_tb.u_symbols.push(event_a(i), event_b(i), event_cycle(i));
    end
    csum_tb.u_symbols.wait_idle(4_000_000);
    symbols_done = 1'b1;
  endtask

  task automatic play_strobes();
    for (int i = 0; i < event_count; i++) begin
      if (event_kind(i) != STROBE)
        continue;
      wait_barriers(i);
      if (csum_tb.edge_count > event_cycle(i) + 1)
        csum_tb.fail($sformatf("case error: strobe at cycle %0d held back behind a ring barrier",
                               event_cycle(i)));
      csum_tb.strobe_at_edge(event_cycle(i) + 1, int'(event_b(i)[11:0]));
    end
    strobes_done = 1'b1;
  endtask

  task automatic play_ring();
    csum_tb.u_ring.wait_ready(200);
    for (int i = 0; i < event_count; i++) begin
      int kind;
      kind = event_kind(i);
      if (!(kind inside {RING_WRITE, RING_READ, RING_BARRIER, RING_CUT, RING_STREAM}))
        continue;
      if (kind == RING_CUT && csum_tb.edge_count > event_cycle(i) + 1)
        csum_tb.fail($sformatf("case error: ring cut of event %0d starts after its cycle", i));
      csum_tb.wait_edge(event_cycle(i) + 1);
      case (kind)
        RING_WRITE: ring_write(i);
        RING_READ: ring_read(i);
        RING_CUT: ring_cut(i);
        RING_STREAM: ring_stream(i);
        default: barrier_passed = i;
      endcase
    end
    ring_done = 1'b1;
  endtask

  task automatic ring_write(input int index);
    logic [15:0] address;
    logic [31:0] data;
    logic [63:0] b;
    logic [7:0] expected;
    logic [7:0] status;
    longint written;
    address = 16'(event_a(index));
    b = event_b(index);
    data = b[31:0];
    expected = b[63:56] == 8'h04 ? b[39:32] : 8'h01;
    written = chips_now();
    csum_tb.u_ring.write_status(address, data, status);
    if (status != expected)
      csum_tb.fail($sformatf("ring write of event %0d (0x%04h = 0x%08h) ended with fetch status 0x%02h, expected 0x%02h",
                             index, address, data, status, expected));
    if (status == 8'h01)
      record_write(address, data, written, chips_now());
  endtask

  task automatic ring_read(input int index);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    address = 16'(event_a(index));
    expected = event_b(index)[31:0];
    mask = event_b(index)[63:32];
    csum_tb.u_ring.read(address, data);
    if ((data & mask) != (expected & mask))
      csum_tb.fail($sformatf("ring read mismatch at event %0d: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                             index, address, data, expected, mask));
    if (address == csum_tb.STATUS)
      flags_expected |= mask[3:0] & expected[3:0];
  endtask

  // Write packets back to back to one register, then fetches until the last
  // accepted write is done. A write to a pending set whose refill waits is
  // refused (0x04) and takes the same access cycles, so either ends it.
  task automatic ring_stream(input int index);
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0] status;
    logic [31:0] ignored;
    int count;
    longint first;
    address = 16'(event_a(index));
    data = event_b(index)[31:0];
    count = int'(event_b(index)[63:32]);
    if (csum_tb.edge_count > event_cycle(index) + 1)
      csum_tb.fail($sformatf("case error: ring stream of event %0d starts after its cycle", index));
    first = csum_tb.edge_count;
    csum_tb.u_ring.write_stream(address, data, count);
    csum_tb.u_ring.fetch(status, ignored);
    if (csum_tb.u_ring.stream_accepted == 0 || !(status inside {8'h01, 8'h04}))
      csum_tb.fail($sformatf("ring stream of event %0d: %0d of %0d packets accepted, last fetch status 0x%02h",
                             index, csum_tb.u_ring.stream_accepted, count, status));
    csum_tb.note($sformatf("ring stream to 0x%04h: %0d write packets in %0d cycles, %0d accepted, %0d busy",
                           address, count, csum_tb.edge_count - first, csum_tb.u_ring.stream_accepted,
                           csum_tb.u_ring.stream_busy));
  endtask

  // write cut by a ring reset, then a read of the same register
  // The reset comes 36 ns into its ring cycle, after the four core cycles
  // (34.7 ns) in which the core starts an access, so the write must be made
  // before the read.
  task automatic ring_cut(input int index);
    packet_t packet;
    packet_t answer;
    int answer_length;
    int number;
    int ring_cycles;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [7:0] status;
    logic [31:0] read_data;
    longint accepted;

    address = 16'(event_a(index));
    ring_cycles = event_a(index) >> 16;
    data = event_b(index)[31:0];
    expected = event_b(index)[63:32];
    packet = csum_tb.u_ring.build(8'h00, 8'h01, address, data, 8'h00);
    accepted = csum_tb.u_ring.status_edge;
    fork
      csum_tb.u_ring.send(packet, 9, number);
      begin
        while (csum_tb.u_ring.status_edge == accepted) begin
          @(posedge csum_tb.ring_clk);
          #0.01;
        end
        repeat (ring_cycles) @(posedge csum_tb.ring_clk);
        #36;
        csum_tb.ring_rst_n = 1'b0;
        #(csum_tb.RING_PERIOD * 4);
        csum_tb.ring_rst_n = 1'b1;
      end
    join
    cuts++;

    // the reply of the write may be cut
    csum_tb.u_ring.collect(number, answer, answer_length);
    if (answer_length != 0 && (answer_length != 9 || answer[8] != 8'h01))
      csum_tb.fail($sformatf("write of event %0d cut by a ring reset %0d ring cycles after its acceptance: %0d bytes back, status 0x%02h",
                             index, ring_cycles, answer_length, answer[8]));

    // the second edge after the release synchronizes it, the third samples the first byte
    @(posedge csum_tb.ring_clk);
    @(posedge csum_tb.ring_clk);
    packet = csum_tb.u_ring.build(8'h00, 8'h02, address, 32'h0, 8'h00);
    csum_tb.u_ring.exchange(packet, 9, answer, answer_length);
    if (answer_length != 9 || answer[8] != 8'h01)
      csum_tb.fail($sformatf("read right after a ring reset %0d ring cycles after a write: %0d bytes back, status 0x%02h, expected 0x01",
                             ring_cycles, answer_length, answer[8]));
    csum_tb.u_ring.fetch(status, read_data);
    if (status != 8'h01 || read_data != expected)
      csum_tb.fail($sformatf("read of 0x%04h after a write cut by a ring reset %0d ring cycles after its acceptance: status 0x%02h data 0x%08h, expected 0x01 and 0x%08h",
                             address, ring_cycles, status, read_data, expected));
  endtask

  function automatic void record_write(logic [15:0] address, logic [31:0] data, longint written, longint done);
    if (address == csum_tb.CARRIER) begin
      carrier_write_t change;
      change.mask = data[3:0];
      change.written = written;
      change.done = done;
      carrier_writes.push_back(change);
    end else if (address >= csum_tb.PENDING && address < csum_tb.PENDING + 2 * csum_tb.SLOTS) begin
      int slot;
      slot = (address - csum_tb.PENDING) / 2;
      if (address[0] == 1'b0) begin
        pending_low[slot] = data;
      end else begin
        armed_t set;
        set.slot = slot;
        set.low = pending_low[slot];
        set.offset = int'(data[7:0]);
        set.written = written;
        set.done = done;
        armed.push_back(set);
      end
    end
  endfunction

  function automatic void compare(longint count, logic [255:0] data);
    longint index;
    logic [255:0] expected;
    if (count < first_chip)
      return;
    index = count - first_chip;
    if (index >= chip_total)
      return;
    expected = chips[int'(index)];
    if (data !== expected) begin
      int stream;
      stream = 0;
      for (int s = 7; s >= 0; s--)
        if (data[32 * s +: 32] !== expected[32 * s +: 32])
          stream = s;
      csum_tb.fail($sformatf("chip mismatch at chip %0d, stream %0d: expected I %0d Q %0d, seen I %0d Q %0d (expected %h, seen %h)",
                             count, stream,
                             $signed(expected[32 * stream +: 16]), $signed(expected[32 * stream + 16 +: 16]),
                             $signed(data[32 * stream +: 16]), $signed(data[32 * stream + 16 +: 16]),
                             expected, data));
    end
    compared++;
  endfunction

  // first slot boundary of a set at or after a chip
  function automatic longint boundary_from(longint chip, int offset);
    longint phase;
    phase = ((longint'(256 * offset) - chip) % 2560 + 2560) % 2560;
    return chip + phase;
  endfunction

  // first frame start at or after a chip, counting from the first strobe
  function automatic longint frame_start_from(longint chip);
    return ((chip + 38399) / 38400) * 38400;
  endfunction

  // least symbol rate of a lane pair, from the sets written and the symbol
  // timing of the specification, over the longest run of whole 512-chip
  // periods in which no set is taken and no carrier switches. A set armed
  // before the counters start is taken at its first slot boundary from chip
  // 256 on. One armed between chips a and b is taken at its first slot
  // boundary from a on, and at the latest at its first one from b + 770 on.
  task automatic symbol_rate(output real rate, output longint window_start, output longint window_end);
    longint earliest [$];
    longint latest [$];
    longint compare_end;
    int node [512];
    int spreading [512];
    int carrier [512];
    logic [3:0] mask;
    real pair_rate [10];

    foreach (armed[i]) begin
      if (armed[i].written < 0) begin
        earliest.push_back(boundary_from(256, armed[i].offset));
        latest.push_back(boundary_from(256, armed[i].offset));
      end else begin
        earliest.push_back(boundary_from(armed[i].written, armed[i].offset));
        latest.push_back(boundary_from(armed[i].done + 770, armed[i].offset));
      end
    end
    foreach (carrier_writes[i]) begin
      earliest.push_back(carrier_writes[i].written < 0 ? 0 : frame_start_from(carrier_writes[i].written + 2048));
      latest.push_back(carrier_writes[i].done < 0 ? 0 : frame_start_from(carrier_writes[i].done + 2048));
    end

    compare_end = first_chip + chip_total;
    window_start = 0;
    window_end = 0;
    for (int candidate = -1; candidate < latest.size(); candidate++) begin
      longint start;
      longint stop;
      bit straddled;
      start = candidate < 0 ? first_chip : latest[candidate];
      start = ((start + 511) / 512) * 512;
      stop = compare_end;
      straddled = 1'b0;
      foreach (earliest[i]) begin
        if (latest[i] <= start)
          continue;
        if (earliest[i] < start)
          straddled = 1'b1;
        else if (earliest[i] < stop)
          stop = earliest[i];
      end
      stop = (stop / 512) * 512;
      if (!straddled && start >= first_chip && stop - start > window_end - window_start) begin
        window_start = start;
        window_end = stop;
      end
    end

    // sets and carriers in force over the window
    foreach (node[s])
      node[s] = 0;
    foreach (armed[i])
      if (latest[i] <= window_start) begin
        node[armed[i].slot] = int'(armed[i].low[9:0]);
        carrier[armed[i].slot] = int'(armed[i].low[21:20]);
      end
    mask = '0;
    foreach (carrier_writes[i])
      if (latest[armed.size() + i] <= window_start)
        mask = carrier_writes[i].mask;

    for (int p = 0; p < 10; p++)
      pair_rate[p] = 0.0;
    foreach (node[s]) begin
      if (node[s] < 4 || !mask[carrier[s]])
        continue;
      spreading[s] = 1 << ($clog2(node[s] + 1) - 1);
      pair_rate[s / 48] += 1.0 / spreading[s];
    end
    rate = pair_rate[0];
    for (int p = 1; p < csum_tb.PAIRS; p++)
      if (pair_rate[p] < rate)
        rate = pair_rate[p];
    if (window_end - window_start < 512)
      rate = 0.0;
  endtask

  // each slot's write pointer must count every word taken for it.
  task automatic check_write_pointers();
    for (int slot = 0; slot < csum_tb.SLOTS; slot++) begin
      logic [31:0] data;
      if (csum_tb.u_symbols.taken_per_slot[slot] == 0)
        continue;
      csum_tb.u_ring.read(csum_tb.PENDING + 16'(2 * slot + 1), data);
      if (int'(data[26:24]) != csum_tb.u_symbols.taken_per_slot[slot] % 8)
        csum_tb.fail($sformatf("slot %0d: write pointer %0d after %0d words taken, a word was lost or duplicated",
                               slot, data[26:24], csum_tb.u_symbols.taken_per_slot[slot]));
    end
  endtask

  task automatic run(input string name, input bit gaps);
    logic [31:0] status;
    real rate;
    longint window_start;
    longint window_end;
    longint taken;
    longint stalls;
    int accesses;

    clear();
    load(case_folder(name));
    taken = csum_tb.u_symbols.taken;
    stalls = csum_tb.u_symbols.stalls;
    accesses = csum_tb.u_ring.accesses;
    csum_tb.u_symbols.spacing = int'(meta[3]);
    csum_tb.u_symbols.clear_windows();
    if (gaps) begin
      csum_tb.u_symbols.gap_percent = 30;
      csum_tb.u_symbols.gap_limit = 400;
    end
    csum_tb.chip_mode = 1;
    fork
      play_symbols();
      play_strobes();
      play_ring();
    join_none

    while (!(ring_done && symbols_done && strobes_done && compared >= chip_total))
      @(csum_tb.tick);

    if (csum_tb.u_chips.latency != latency_expected)
      csum_tb.fail($sformatf("latency %0d cycles, expected %0d", csum_tb.u_chips.latency, latency_expected));

    // flags that the case does not expect
    csum_tb.u_ring.read(csum_tb.STATUS, status);
    if ((status & csum_tb.REFILL_LATE) != 0)
      csum_tb.fail("STATUS refill-late flag set");
    if ((status[3:0] & ~flags_expected) != 0)
      csum_tb.fail($sformatf("STATUS flags 0x%0h set that the case does not expect", status[3:0]));

    if (name == "workload")
      check_write_pointers();
    if (name == "workload" && !gaps) begin
      symbol_rate(rate, window_start, window_end);
      $display("FIGURE chip_cycles %0d", csum_tb.u_chips.spacing_max);
      $display("FIGURE latency_cycles %0d", csum_tb.u_chips.latency);
      $display("FIGURE pair_symbol_rate %.4f", rate);
      csum_tb.note($sformatf("symbol rate over chips %0d to %0d, from the sets written and the symbol timing",
                             window_start, window_end - 1));
    end
    csum_tb.note($sformatf("%0d chips compared, %0d words taken, %0d cycles with a word held back, %0d ring accesses",
                           compared, csum_tb.u_symbols.taken - taken, csum_tb.u_symbols.stalls - stalls,
                           csum_tb.u_ring.accesses - accesses));
    if (csum_tb.u_symbols.loaded_cycles > 0)
      csum_tb.note($sformatf("sender %s: %0d words taken in %0d cycles with fill words waiting, at most %0d cycles apart, at least %0d in any 120 cycles (%0d windows)",
                             csum_tb.u_symbols.spacing > 0 ? $sformatf("at least %0d cycles apart", csum_tb.u_symbols.spacing)
                                                           : "at full rate",
                             csum_tb.u_symbols.loaded_taken,
                             csum_tb.u_symbols.loaded_cycles, csum_tb.u_symbols.longest_gap,
                             csum_tb.u_symbols.fewest, csum_tb.u_symbols.windows));
    if (csum_tb.u_symbols.window_words > 0 && csum_tb.u_symbols.windows == 0)
      csum_tb.fail("no window of 120 cycles with fill words waiting, so the rate of the symbol port was not measured");
    if (cuts > 0)
      csum_tb.note($sformatf("%0d writes cut by a ring reset", cuts));
  endtask

  // +then=NAME plays a second case after a core reset
  initial begin
    string next;
    @(posedge csum_tb.started);
    if (!(csum_tb.test inside {"ring", "resets", "bist", "realign"})) begin
      if (csum_tb.test == "backpressure")
        run("workload", 1'b1);
      else
        run(csum_tb.test, 1'b0);
      if ($value$plusargs("then=%s", next)) begin
        csum_tb.core_reset(4);
        run(next, 1'b0);
      end
      csum_tb.pass();
    end
  end

endmodule
