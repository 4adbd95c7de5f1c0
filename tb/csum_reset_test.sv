`timescale 1ns / 1ps

module csum_reset_test;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] FETCH = 8'h03;

  localparam int PROBE_SLOT = 110;
  localparam int FIRST_WORD_SLOT = 111;

  // The sweep end reaches sym_ready through the core-ready flag and the
  // ready register, so the first edge that sees it high is the 517th after
  // the release: 2 synchronizer edges, 512 sweep edges and 3 more.
  localparam int READY_EDGES = 517;

  typedef enum int {CORE, RING, BOTH} reset_kind_t;

  typedef logic [15:0][7:0] packet_t;

  logic [31:0] probe_value;
  int accepted_at_reset;

  // edges of the words taken since the last clear
  longint takes [$];

  always @(posedge csum_tb.core_clk)
    if (csum_tb.sym_valid && csum_tb.sym_ready)
      takes.push_back(csum_tb.edge_count);

  function automatic logic [15:0] probe_address();
    return csum_tb.PENDING + 16'(2 * PROBE_SLOT);
  endfunction

  // a packet may start from the third ring edge after the release.
  task automatic apply(input reset_kind_t kind);
    case (kind)
      CORE: csum_tb.core_reset(4);
      RING: csum_tb.ring_reset(4);
      default: csum_tb.both_resets();
    endcase
    if (kind != CORE)
      csum_tb.u_ring.wait_edges(2);
  endtask

  // registers and parameter words as a core reset and the sweep leave them.
  task automatic check_cleared(input string what);
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY, 32'hffffffff, what);
    csum_tb.u_ring.read_expect(csum_tb.CARRIER, 32'h0, 32'hffffffff, what);
    csum_tb.u_ring.read_expect(csum_tb.FRAME, 32'h0, 32'hffffffff, what);
    csum_tb.u_ring.read_expect(csum_tb.UNDERRUN, 32'h0, 32'hffffffff, what);
    for (int c = 0; c < 4; c++)
      csum_tb.u_ring.read_expect(csum_tb.SCRAMBLE + 16'(c), 32'h0, 32'hffffffff, what);
    foreach (csum_tb.u_reference.channels[i]) begin
      int slot;
      slot = csum_tb.u_reference.channels[i].slot;
      csum_tb.u_ring.read_expect(csum_tb.PENDING + 16'(2 * slot), 32'h0, 32'hffffffff, what);
      csum_tb.u_ring.read_expect(csum_tb.PENDING + 16'(2 * slot + 1), 32'h0, 32'hffffffff, what);
      csum_tb.u_ring.read_expect(csum_tb.ACTIVE + 16'(2 * slot), 32'h0, 32'hffffffff, what);
      csum_tb.u_ring.read_expect(csum_tb.ACTIVE + 16'(2 * slot + 1), 32'h0, 32'hffffffff, what);
    end
  endtask

  task automatic wait_takes(input int count, input longint limit, input string what);
    longint last_edge;
    last_edge = csum_tb.edge_count + limit;
    while (takes.size() < count && csum_tb.edge_count < last_edge)
      @(negedge csum_tb.core_clk);
    if (takes.size() < count)
      csum_tb.fail($sformatf("first_words (%s): %0d of %0d words taken in %0d cycles", what, takes.size(), count, limit));
  endtask

  // Two words wait on the port from the first cycle after a core reset
  // release. The first must be taken at the first edge that sees sym_ready,
  // and the second exactly PORT_SPACING edges later, since nothing else
  // holds the input unit.
  task automatic check_first_words(input string what);
    wait_takes(2, READY_EDGES + 100, what);
    if (takes.size() < 2)
      return;
    if (takes[0] != csum_tb.ready_edge || takes[0] != csum_tb.core_release_edge + READY_EDGES)
      csum_tb.fail($sformatf("first_words (%s): first word taken %0d edges after the release, sym_ready first seen at %0d, expected both at %0d",
                             what, takes[0] - csum_tb.core_release_edge, csum_tb.ready_edge - csum_tb.core_release_edge,
                             READY_EDGES));
    if (takes[1] != takes[0] + csum_tb.PORT_SPACING)
      csum_tb.fail($sformatf("first_words (%s): second word taken %0d cycles after the first, expected %0d",
                             what, takes[1] - takes[0], csum_tb.PORT_SPACING));
  endtask

  // the sweep, every register and the words of the slot that took the
  // words offered at the release
  task automatic check_after_release(input string what);
    logic [31:0] data;
    csum_tb.u_ring.wait_ready(200);
    csum_tb.u_symbols.wait_idle(200);
    check_cleared(what);
    csum_tb.u_ring.read(csum_tb.PENDING + 16'(2 * FIRST_WORD_SLOT + 1), data);
    if (data != 32'h0200_0000)
      csum_tb.fail($sformatf("%s: PENDING_HI of the slot of the words offered at release reads 0x%08h, expected two words",
                             what, data));
  endtask

  // a core reset of minimum length at a random time in traffic. Two words
  // are offered from before the release on, so they sit on the port in the
  // first cycle after it.
  task automatic core_reset_in_traffic(input reset_kind_t kind, input string what);
    csum_tb.note($sformatf("%s", what));
    fork
      apply(kind);
      begin
        @(negedge csum_tb.core_rst_n);
        csum_tb.u_traffic.stop();
        csum_tb.chip_mode = 0;
        csum_tb.u_bist.bist_en = 1'b0;
        csum_tb.u_symbols.clear_counts();
        csum_tb.u_symbols.push(FIRST_WORD_SLOT, {16{4'h9}}, 0);
        csum_tb.u_symbols.push(FIRST_WORD_SLOT, {16{4'h6}}, 0);
        takes.delete();
      end
    join
    check_first_words(what);
    check_after_release(what);
    restart();
  endtask

  // Stops the constant traffic's words without withdrawing an offered one.
  // The channels keep running on the words already queued.
  task automatic quiet_port();
    csum_tb.u_traffic.feeding = 1'b0;
    csum_tb.u_symbols.wait_idle(2000);
    csum_tb.u_traffic.stop();
  endtask

  // A reset asserted at the falling edge phase cycles after a taken word,
  // while the pace counter runs (phase 0 to 6) or in the cycle in which
  // sym_ready has risen again (phase 7). Where a word waits, it stays offered
  // through the reset; otherwise the two words are raised in the first cycle
  // after the release.
  task automatic paced_reset(input reset_kind_t kind, input int phase, input bit waiting, input string what);
    longint taken_edge;
    string name;
    name = $sformatf("%s, phase %0d, %s", what, phase, waiting ? "word waiting" : "port idle");
    takes.delete();
    csum_tb.u_symbols.push(FIRST_WORD_SLOT, {16{4'h3}}, 0);
    if (waiting) begin
      csum_tb.u_symbols.push(FIRST_WORD_SLOT, {16{4'h9}}, 0);
      csum_tb.u_symbols.push(FIRST_WORD_SLOT, {16{4'h6}}, 0);
    end
    wait_takes(1, 100, name);
    taken_edge = takes[0];
    csum_tb.wait_edge(taken_edge + phase + 1);
    if (csum_tb.edge_count != taken_edge + phase + 1 || takes.size() != 1)
      csum_tb.fail($sformatf("bench error: %s starts at edge %0d", name, csum_tb.edge_count));

    takes.delete();
    csum_tb.chip_mode = 0;
    csum_tb.u_symbols.clear_counts();
    if (kind == CORE) begin
      csum_tb.core_reset_assert();
      csum_tb.cycles(4);
      csum_tb.core_reset_release();
    end else begin
      csum_tb.core_rst_n = 1'b0;
      csum_tb.ring_rst_n = 1'b0;
      #(csum_tb.RING_PERIOD * 4);
      csum_tb.ring_rst_n = 1'b1;
      csum_tb.core_reset_release();
    end
    if (!waiting) begin
      csum_tb.u_symbols.push(FIRST_WORD_SLOT, {16{4'h9}}, csum_tb.core_release_edge);
      csum_tb.u_symbols.push(FIRST_WORD_SLOT, {16{4'h6}}, csum_tb.core_release_edge);
    end
    check_first_words(name);
  endtask

  // A core reset in traffic at a random phase of the pacing, then at each
  // other phase in turn, the port idle and a word waiting by turns. Chips are
  // compared again after the last one.
  task automatic pace_resets(input reset_kind_t kind, input string what);
    int first;
    csum_tb.note($sformatf("%s", what));
    quiet_port();
    first = $urandom_range(7);
    for (int i = 0; i < 8; i++)
      paced_reset(kind, (first + i) % 8, i % 2 == 0, what);
    check_after_release(what);
    restart();
  endtask

  task automatic restart();
    csum_tb.u_traffic.bring_up(int'($urandom_range(4095)));
    csum_tb.u_traffic.wait_chips(800);
    csum_tb.u_traffic.check_flags('0);
  endtask

  // a ring reset in the middle of a write packet: the packet is dropped, the
  // write never happens and chips go on. The packet after the reset starts in
  // the first cycle after the synchronized release, unless the cut packet
  // runs on past the release.
  task automatic ring_reset_in_traffic(input int cut_at, input int first);
    packet_t packet;
    packet_t answer;
    int answer_length;
    int number;
    logic [7:0] status;
    logic [31:0] data;

    csum_tb.u_ring.read(probe_address(), probe_value);
    packet = csum_tb.u_ring.build(8'h00, WRITE, probe_address(), ~probe_value & 32'h01ff_ffff, 8'h00);
    fork
      csum_tb.u_ring.send(packet, 9, number);
      begin
        csum_tb.u_ring.wait_edges(cut_at);
        csum_tb.ring_reset(4);
      end
    join
    csum_tb.u_ring.collect(number, answer, answer_length);
    if (answer_length != 0)
      csum_tb.fail($sformatf("packet cut by a ring reset came back with %0d bytes", answer_length));

    // the second edge after the release synchronizes it, the third samples
    // the first byte
    @(posedge csum_tb.ring_clk);
    @(posedge csum_tb.ring_clk);
    case (first)
      1: begin
        packet = csum_tb.u_ring.build(8'h00, FETCH, 16'h0, 32'h0, 8'h00);
        csum_tb.u_ring.exchange(packet, 9, answer, answer_length);
        if (answer_length != 9 || answer[8] != 8'h03)
          csum_tb.fail($sformatf("fetch right after a ring reset: %0d bytes, status 0x%02h, expected 0x03",
                                 answer_length, answer[8]));
      end
      2: begin
        packet = csum_tb.u_ring.build(8'h00, READ, csum_tb.ID, 32'h0, 8'h00);
        csum_tb.u_ring.exchange(packet, 9, answer, answer_length);
        if (answer_length != 9 || answer[8] != 8'h01)
          csum_tb.fail($sformatf("read right after a ring reset: %0d bytes, status 0x%02h, expected 0x01",
                                 answer_length, answer[8]));
        csum_tb.u_ring.fetch(status, data);
        if (status != 8'h01 || data != csum_tb.ID_VALUE)
          csum_tb.fail($sformatf("fetch of the read right after a ring reset: 0x%02h 0x%08h", status, data));
      end
      default: begin
        csum_tb.u_ring.access(FETCH, 16'h0, 32'h0, status, data);
        if (status != 8'h03)
          csum_tb.fail($sformatf("fetch after a ring reset answered 0x%02h, expected 0x03", status));
      end
    endcase
    csum_tb.u_ring.read_expect(probe_address(), probe_value, 32'hffffffff, "write cut by a ring reset");
  endtask

  // a ring reset that cuts a parameter access issued as the refills of a
  // 256-chip boundary start. The read sent right after the release must get
  // its own result and not the late one of the cut access.
  task automatic ring_reset_in_parameter_access(input int trial);
    packet_t packet;
    packet_t answer;
    int answer_length;
    int number;
    int slot;
    bit write;
    logic [31:0] new_value;
    logic [7:0] status;
    logic [31:0] data;
    longint accepted;

    write = trial % 2 == 0;
    slot = csum_tb.u_reference.channels[trial % csum_tb.u_reference.channels.size()].slot;
    new_value = probe_value ^ 32'h01ff_ffff;
    if (write)
      packet = csum_tb.u_ring.build(8'h00, WRITE, probe_address(), new_value, 8'h00);
    else
      packet = csum_tb.u_ring.build(8'h00, READ, csum_tb.ACTIVE + 16'(2 * slot), 32'h0, 8'h00);
    csum_tb.u_traffic.wait_chips((csum_tb.u_chips.count / 256 + 1) * 256 - 2 + trial % 4);
    accepted = csum_tb.u_ring.status_edge;
    fork
      csum_tb.u_ring.send(packet, 9, number);
      begin
        while (csum_tb.u_ring.status_edge == accepted) begin
          @(posedge csum_tb.ring_clk);
          #0.01;
        end
        csum_tb.wait_ps(longint'((trial + $urandom_range(99) / 100.0) * csum_tb.CORE_PERIOD * 1000.0));
        csum_tb.ring_reset(4);
      end
    join
    csum_tb.u_ring.collect(number, answer, answer_length);
    if (answer_length != 0 && (answer_length != 9 || answer[8] != 8'h01))
      csum_tb.fail($sformatf("parameter access before a ring reset: %0d bytes back, status 0x%02h, expected 0x01",
                             answer_length, answer[8]));

    // first cycle after the synchronized release
    @(posedge csum_tb.ring_clk);
    @(posedge csum_tb.ring_clk);
    packet = csum_tb.u_ring.build(8'h00, READ, csum_tb.ID, 32'h0, 8'h00);
    csum_tb.u_ring.exchange(packet, 9, answer, answer_length);
    if (answer_length != 9 || answer[8] != 8'h01)
      csum_tb.fail($sformatf("read of ID after a parameter access cut by a ring reset: %0d bytes, status 0x%02h, expected 0x01",
                             answer_length, answer[8]));
    csum_tb.u_ring.fetch(status, data);
    if (status != 8'h01 || data != csum_tb.ID_VALUE)
      csum_tb.fail($sformatf("read of ID after a %s cut by a ring reset fetched status 0x%02h data 0x%08h, expected 0x01 and 0x%08h",
                             write ? "PENDING_LO write" : "ACTIVE_LO read", status, data, csum_tb.ID_VALUE));

    csum_tb.u_ring.read(probe_address(), data);
    if (data != probe_value && !(write && data == new_value))
      csum_tb.fail($sformatf("torn transfer: register reads 0x%08h, held 0x%08h, written 0x%08h",
                             data, probe_value, new_value));
    probe_value = data;
  endtask

  // one access per run, with the reset asserted a given number of core
  // cycles after the block sampled the status byte, and optionally a fetch
  // right behind the access. The transfer is either completed or reported
  // failed, never torn.
  task automatic transfer_reset(input reset_kind_t kind, input int delay, input bit write, input bit fetch_follows);
    packet_t packet;
    packet_t answer;
    int answer_length;
    int number;
    logic [31:0] new_value;
    logic [7:0] status;
    logic [31:0] data;
    longint accepted;

    new_value = probe_value ^ 32'h01ff_ffff;
    packet = csum_tb.u_ring.build(8'h00, write ? WRITE : READ, probe_address(), write ? new_value : 32'h0, 8'h00);
    accepted = csum_tb.u_ring.status_edge;
    fork
      begin
        csum_tb.u_ring.send(packet, 9, number);
        if (fetch_follows) begin
          csum_tb.u_ring.exchange(csum_tb.u_ring.build(8'h00, FETCH, 16'h0, 32'h0, 8'h00), 9, answer, answer_length);
          data = {answer[7], answer[6], answer[5], answer[4]};
          if (kind == CORE && (answer_length != 9 || !(answer[8] inside {8'h01, 8'h02, 8'h03})))
            csum_tb.fail($sformatf("fetch across a core reset: %0d bytes, status 0x%02h", answer_length, answer[8]));
          if (kind == CORE && answer[8] == 8'h01 && data != (write ? 32'h0 : probe_value))
            csum_tb.fail($sformatf("fetch across a core reset returned 0x%08h", data));
        end
      end
      begin
        while (csum_tb.u_ring.status_edge == accepted) begin
          @(posedge csum_tb.ring_clk);
          #0.01;
        end
        csum_tb.wait_ps(longint'((delay + $urandom_range(99) / 100.0) * csum_tb.CORE_PERIOD * 1000.0));
        apply(kind);
      end
    join

    // the access was accepted before either reset, and only a ring reset can
    // cut its reply
    csum_tb.u_ring.collect(number, answer, answer_length);
    if (!(answer_length == 0 && kind != CORE) && (answer_length != 9 || answer[8] != 8'h01))
      csum_tb.fail($sformatf("access before a reset: %0d bytes back, status 0x%02h, expected 0x01",
                             answer_length, answer[8]));

    csum_tb.u_ring.access(FETCH, 16'h0, 32'h0, status, data);
    while (status == 8'h02)
      csum_tb.u_ring.access(FETCH, 16'h0, 32'h0, status, data);
    if (kind == CORE) begin
      if (!(status inside {8'h01, 8'h03}))
        csum_tb.fail($sformatf("access cut by a core reset fetched 0x%02h", status));
      if (status == 8'h01 && !write && data != probe_value)
        csum_tb.fail($sformatf("read cut by a core reset returned 0x%08h, the register held 0x%08h",
                               data, probe_value));
      if (status == 8'h01 && write && data != 0)
        csum_tb.fail($sformatf("write cut by a core reset fetched status 0x01 with data 0x%08h, expected 0",
                               data));
    end else if (status != 8'h03) begin
      csum_tb.fail($sformatf("fetch after a ring reset answered 0x%02h, expected 0x03", status));
    end

    csum_tb.u_ring.wait_ready(200);
    csum_tb.u_ring.read(probe_address(), data);
    if (kind == RING) begin
      if (data != probe_value && !(write && data == new_value))
        csum_tb.fail($sformatf("torn transfer: register reads 0x%08h, held 0x%08h, written 0x%08h",
                               data, probe_value, new_value));
    end else if (data != 0) begin
      csum_tb.fail($sformatf("parameter word 0x%08h after a core reset", data));
    end
    probe_value = data;
  endtask

  task automatic transfer_sweep();
    int delays [$];
    for (int d = 0; d < 30; d++)
      delays.push_back(d);
    delays.push_back(40);
    delays.push_back(60);
    delays.push_back(100);
    csum_tb.u_ring.read(probe_address(), probe_value);
    foreach (delays[i])
      for (int kind = CORE; kind <= BOTH; kind++)
        transfer_reset(reset_kind_t'(kind), delays[i], (i + kind) % 2 == 0, 1'b0);

    // resets while the fetch passes the block
    for (int delay = 10; delay <= 50; delay += 5)
      for (int kind = CORE; kind <= BOTH; kind++)
        transfer_reset(reset_kind_t'(kind), delay, (delay / 5 + kind) % 2 == 0, 1'b1);
  endtask

  // random words, sets, carriers, codes and strobes, and optionally BIST,
  // before a reset.
  task automatic random_state(input int accesses, input bit bist);
    csum_tb.chip_mode = 0;
    csum_tb.u_traffic.stop();
    for (int i = 0; i < 200; i++)
      csum_tb.u_symbols.push($urandom_range(400), {$urandom, $urandom}, 0);
    for (int i = 0; i < accesses; i++) begin
      int slot;
      logic [7:0] status;
      slot = $urandom_range(csum_tb.SLOTS - 1);
      case ($urandom_range(5))
        0: csum_tb.u_ring.write_status(csum_tb.CARRIER, $urandom, status);
        1: csum_tb.u_ring.write_status(csum_tb.SCRAMBLE + 16'($urandom_range(3)), $urandom, status);
        2: csum_tb.u_ring.write_status(csum_tb.PENDING + 16'(2 * slot), $urandom, status);
        3: csum_tb.u_ring.write_status(csum_tb.PENDING + 16'(2 * slot + 1), $urandom_range(149), status);
        4: csum_tb.strobe_at_edge(csum_tb.edge_count + 70 + $urandom_range(40), int'($urandom_range(4095)));
        default: csum_tb.u_ring.write_status(csum_tb.STATUS, $urandom, status);
      endcase
    end
    if (bist) begin
      csum_tb.u_bist.enter(csum_tb.edge_count + 1);
      csum_tb.cycles(40);
      for (int i = 0; i < 40; i++)
        csum_tb.u_bist.access(1'($urandom_range(1)), $urandom_range(15), $urandom_range(511), 8'($urandom), 8'($urandom));
      csum_tb.u_bist.idle();
    end
  endtask

  // core resets of minimum length in each cycle of chip 1, with the counters
  // started on the third edge after the previous release. No chip_stb may
  // follow a release, and the chip monitor expects none until a strobe.
  task automatic resets_in_chip_period();
    longint strobe_edge;
    csum_tb.note("core resets in every cycle of a chip period");
    csum_tb.u_traffic.stop();
    csum_tb.chip_mode = 0;
    strobe_edge = -1;
    for (int cycle = -1; cycle < 30; cycle++) begin
      if (cycle < 0)
        @(negedge csum_tb.core_clk);
      else
        csum_tb.wait_edge(strobe_edge + 31 + cycle);
      csum_tb.core_reset_assert();
      csum_tb.cycles(4);
      #(csum_tb.CORE_PERIOD * 0.3);
      csum_tb.core_reset_release();
      strobe_edge = csum_tb.edge_count + 2;
      csum_tb.strobe_at_edge(strobe_edge, cycle + 1);
    end
    csum_tb.u_ring.wait_ready(200);
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY | csum_tb.COUNTERS_RUNNING, 32'hffffffff,
                               "STATUS after resets in every cycle of a chip period");
  endtask

  // strobes sampled by the first two edges after the release meet the block
  // still in reset and are lost. The one at the third edge starts the
  // counters without a timing error, and the chip monitor expects its chips.
  task automatic strobes_at_release();
    longint first;
    csum_tb.note("strobes at the core reset release");
    csum_tb.u_traffic.stop();
    csum_tb.chip_mode = 0;
    @(negedge csum_tb.core_clk);
    csum_tb.core_reset_assert();
    csum_tb.cycles(4);
    #(csum_tb.CORE_PERIOD * 0.3);
    csum_tb.core_reset_release();
    first = csum_tb.edge_count;
    csum_tb.strobe_at_edge(first, 1);
    csum_tb.strobe_at_edge(first + 1, 2);
    csum_tb.strobe_at_edge(first + 2, 3);
    csum_tb.u_ring.wait_ready(200);
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY | csum_tb.COUNTERS_RUNNING, 32'hffffffff,
                               "STATUS after strobes at the core reset release");
    csum_tb.u_ring.read_expect(csum_tb.FRAME, 32'h3, 32'hfff, "frame after strobes at the core reset release");
    if (csum_tb.u_chips.count == 0 || csum_tb.u_chips.start_strobe_edge != first + 2)
      csum_tb.fail("bench error: no chips after the strobes at the core reset release");
  endtask

  // Every word of the context, active and pending macros reads zero through
  // the BIST port after the sweep of the first release, with no traffic since.
  task automatic swept_macros();
    longint entry;
    csum_tb.note("macros read back after the sweep");
    csum_tb.u_ring.wait_ready(200);
    entry = csum_tb.edge_count + 2;
    csum_tb.u_bist.enter(entry);
    for (int m = 0; m < csum_tb.MACROS; m++)
      if (m < csum_tb.PAIRS || m >= csum_tb.MACROS - 2)
        csum_tb.u_bist.swept(m);
    csum_tb.wait_edge(entry + 31);
    for (int m = 0; m < csum_tb.MACROS; m++)
      if (m < csum_tb.PAIRS || m >= csum_tb.MACROS - 2)
        for (int a = 0; a < csum_tb.u_bist.depth(m); a++)
          csum_tb.u_bist.read(m, a);
    csum_tb.u_bist.drain();
    csum_tb.u_bist.leave(csum_tb.edge_count + 3);
    csum_tb.bist_sweep_start(csum_tb.edge_count);
    csum_tb.u_ring.wait_ready(400);
    csum_tb.note($sformatf("%0d BIST reads checked", csum_tb.u_bist.reads_checked));
  endtask

  // A core reset asserted one or two ring edges before the block samples the
  // status byte of a read. The ring node sees the core-ready flag only through
  // its synchronizer, so it may still accept the read, which the core then
  // fails: the fetch must return 0x03 and never an earlier result.
  task automatic access_at_core_reset(input int edges_before, input int phase_percent);
    packet_t packet;
    packet_t answer;
    int answer_length;
    int number;
    logic [7:0] status;
    logic [31:0] data;
    packet = csum_tb.u_ring.build(8'h00, READ, csum_tb.ID, 32'h0, 8'h00);
    fork
      csum_tb.u_ring.send(packet, 9, number);
      begin
        // the edge that samples byte 0, then the one that samples byte 8 - edges_before
        do begin
          @(posedge csum_tb.ring_clk);
          #0.01;
        end while (!(csum_tb.u_ring.in_frame && csum_tb.u_ring.position == 0));
        repeat (8 - edges_before) @(posedge csum_tb.ring_clk);
        csum_tb.wait_ps(longint'(csum_tb.RING_PERIOD * 10.0 * phase_percent));
        csum_tb.core_reset_assert();
        repeat (4) #(csum_tb.CORE_PERIOD);
        csum_tb.core_reset_release();
      end
    join
    csum_tb.u_ring.collect(number, answer, answer_length);
    if (answer_length != 9 || !(answer[8] inside {8'h01, 8'h03}))
      csum_tb.fail($sformatf("read sampled %0d ring edges after a core reset was asserted: %0d bytes, status 0x%02h, expected 0x01 or 0x03",
                             edges_before, answer_length, answer[8]));
    if (answer[8] == 8'h01) begin
      csum_tb.u_ring.fetch(status, data);
      if (status != 8'h03)
        csum_tb.fail($sformatf("read accepted %0d ring edges after a core reset was asserted: fetch status 0x%02h, data 0x%08h, expected 0x03",
                               edges_before, status, data));
    end
    accepted_at_reset += answer[8] == 8'h01;
    csum_tb.u_ring.wait_ready(200);
  endtask

  // With test_mode high the reset synchronizers are bypassed. Each domain
  // still comes out of its reset and works.
  task automatic test_mode_resets();
    packet_t answer;
    int answer_length;
    csum_tb.note("resets with test_mode high");
    csum_tb.test_mode = 1'b1;
    csum_tb.ring_reset(4);
    csum_tb.u_ring.wait_edges(3);
    csum_tb.u_ring.exchange(csum_tb.u_ring.build(8'h01, WRITE, csum_tb.SCRAMBLE, 32'h5, 8'h00), 9, answer,
                            answer_length);
    if (answer_length != 9 || answer[0] != 8'h00)
      csum_tb.fail($sformatf("packet for another node after a ring reset in test mode: %0d bytes, hop count 0x%02h",
                             answer_length, answer[0]));
    csum_tb.u_ring.read_expect(csum_tb.ID, csum_tb.ID_VALUE, 32'hffffffff, "ID after a ring reset in test mode");
    csum_tb.core_reset(4);
    csum_tb.u_ring.wait_ready(200);
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY, 32'hffffffff, "STATUS after a core reset in test mode");
    csum_tb.test_mode = 1'b0;
  endtask

  task automatic run_edges();
    swept_macros();
    csum_tb.note("ring accesses at a core reset");
    accepted_at_reset = 0;
    for (int edges = 1; edges <= 2; edges++)
      for (int phase = 20; phase <= 80; phase += 30)
        access_at_core_reset(edges, phase);
    csum_tb.note($sformatf("%0d of 6 reads at a core reset accepted and failed by the core", accepted_at_reset));
    test_mode_resets();
    csum_tb.u_traffic.bring_up(9);
    csum_tb.u_traffic.wait_chips(900);
    pace_resets(BOTH, "both resets in traffic");
  endtask

  task automatic run();
    csum_tb.u_traffic.bring_up(5);
    csum_tb.u_traffic.wait_chips(900);

    csum_tb.note("ring reset in traffic");
    ring_reset_in_traffic(2, 0);
    csum_tb.u_traffic.wait_chips(930);
    ring_reset_in_traffic(7, 1);
    csum_tb.u_traffic.wait_chips(960);
    ring_reset_in_traffic(7, 2);
    csum_tb.u_traffic.wait_chips(1000);
    csum_tb.u_traffic.check_flags('0);

    csum_tb.note("ring reset in a parameter access at a 256-chip boundary");
    csum_tb.u_ring.read(probe_address(), probe_value);
    for (int trial = 0; trial < 8; trial++)
      ring_reset_in_parameter_access(trial);
    csum_tb.u_traffic.check_flags('0);

    pace_resets(CORE, "core resets in traffic at the port's pacing");

    csum_tb.note("resets across a ring transfer");
    csum_tb.u_traffic.stop();
    csum_tb.chip_mode = 0;
    transfer_sweep();

    csum_tb.note("core reset from a random state in BIST");
    random_state(30, 1'b1);
    core_reset_in_traffic(CORE, "core reset in BIST");

    csum_tb.note("both resets from a random state");
    random_state(30, 1'b0);
    core_reset_in_traffic(BOTH, "both resets in random traffic");

    resets_in_chip_period();
    strobes_at_release();
  endtask

  initial begin
    @(posedge csum_tb.started);
    if (csum_tb.test == "resets" && $test$plusargs("edges")) begin
      csum_tb.limit(200_000);
      run_edges();
      csum_tb.pass();
    end else if (csum_tb.test == "resets") begin
      csum_tb.limit(600_000);
      run();
      csum_tb.pass();
    end
  end

endmodule
