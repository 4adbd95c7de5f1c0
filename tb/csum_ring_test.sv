`timescale 1ns / 1ps

module csum_ring_test;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] FETCH = 8'h03;

  localparam int ARMED_SLOT = 100;
  localparam int OVERFLOW_SLOT = 101;
  localparam int FLOOD_SLOT = 102;
  localparam logic [31:0] ARMED_LOW = {7'd0, 1'b1, 1'b0, 1'b1, 2'd2, 10'h2aa, 10'd0};

  // both lanes of its context slot carry SF 512 channels at offset 1
  localparam int ODD_PHASE_SLOT = 54;

  localparam logic [7:0] HOPS [4] = '{8'h01, 8'h02, 8'h80, 8'hff};
  localparam logic [7:0] UNKNOWN_COMMANDS [4] = '{8'h00, 8'h04, 8'h7f, 8'hff};

  typedef logic [15:0][7:0] packet_t;

  // set from the slot count at run time
  int swept_slots [4];
  logic [15:0] unknown_addresses [12];

  function automatic logic [15:0] pending_low(int slot);
    return csum_tb.PENDING + 16'(2 * slot);
  endfunction

  function automatic logic [15:0] pending_high(int slot);
    return csum_tb.PENDING + 16'(2 * slot + 1);
  endfunction

  function automatic logic [15:0] active_low(int slot);
    return csum_tb.ACTIVE + 16'(2 * slot);
  endfunction

  function automatic logic [15:0] active_high(int slot);
    return csum_tb.ACTIVE + 16'(2 * slot + 1);
  endfunction

  task automatic expect_fetch(input logic [7:0] status, input logic [31:0] data, input string what);
    logic [7:0] seen_status;
    logic [31:0] seen_data;
    csum_tb.u_ring.fetch(seen_status, seen_data);
    if (seen_status != status || seen_data != data)
      csum_tb.fail($sformatf("%s: fetch gives status 0x%02h data 0x%08h, expected 0x%02h and 0x%08h",
                             what, seen_status, seen_data, status, data));
  endtask

  // a packet that the block must pass on untouched but for the hop count, and
  // the data of a fetch that it owns
  task automatic pass_untouched(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] address,
                                input logic [31:0] data, input logic [7:0] status, input int length,
                                input string what);
    packet_t packet;
    packet_t answer;
    int answer_length;
    packet = csum_tb.u_ring.build(hop, command, address, data, status);
    csum_tb.u_ring.exchange(packet, length, answer, answer_length);
    if (answer_length != length)
      csum_tb.fail($sformatf("%s: %0d bytes came back, %0d sent", what, answer_length, length));
    if (answer[0] != hop - 8'd1)
      csum_tb.fail($sformatf("%s: hop count 0x%02h passed as 0x%02h", what, hop, answer[0]));
    for (int i = 1; i < length; i++)
      if (answer[i] != packet[i] && !(hop == 8'h00 && command == FETCH && i >= 4 && i <= 7))
        csum_tb.fail($sformatf("%s: byte %0d changed from 0x%02h to 0x%02h", what, i, packet[i], answer[i]));
  endtask

  task automatic sweep_phase();
    logic [7:0] status;
    logic [31:0] data;
    csum_tb.u_ring.access(FETCH, 16'h0, 32'h0, status, data);
    if (status != 8'h03)
      csum_tb.fail($sformatf("fetch before any access answered 0x%02h, expected 0x03", status));
    csum_tb.u_ring.access(READ, csum_tb.ID, 32'h0, status, data);
    if (status != 8'h03)
      csum_tb.fail($sformatf("read during the clearing sweep answered 0x%02h, expected 0x03", status));
    csum_tb.u_ring.access(WRITE, csum_tb.SCRAMBLE, 32'h155, status, data);
    if (status != 8'h03)
      csum_tb.fail($sformatf("write during the clearing sweep answered 0x%02h, expected 0x03", status));
    csum_tb.u_ring.access(FETCH, 16'h0, 32'h0, status, data);
    if (status != 8'h03)
      csum_tb.fail($sformatf("fetch after refused accesses answered 0x%02h, expected 0x03", status));
  endtask

  task automatic reset_values();
    swept_slots = '{0, 1, 200, csum_tb.SLOTS - 1};
    csum_tb.u_ring.wait_ready(200);
    expect_fetch(8'h01, csum_tb.ID_VALUE, "second fetch of the same access");
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY, 32'hffffffff, "STATUS after reset");
    csum_tb.u_ring.read_expect(csum_tb.UNDERRUN, 32'h0, 32'hffffffff, "UNDERRUN after reset");
    csum_tb.u_ring.read_expect(csum_tb.FRAME, 32'h0, 32'hffffffff, "FRAME after reset");
    csum_tb.u_ring.read_expect(csum_tb.CARRIER, 32'h0, 32'hffffffff, "CARRIER after reset");
    for (int c = 0; c < 4; c++)
      csum_tb.u_ring.read_expect(csum_tb.SCRAMBLE + 16'(c), 32'h0, 32'hffffffff, "SCRAMBLE after reset");
    foreach (swept_slots[i]) begin
      int slot;
      slot = swept_slots[i];
      csum_tb.u_ring.read_expect(pending_low(slot), 32'h0, 32'hffffffff, "PENDING_LO after the sweep");
      csum_tb.u_ring.read_expect(pending_high(slot), 32'h0, 32'hffffffff, "PENDING_HI after the sweep");
      csum_tb.u_ring.read_expect(active_low(slot), 32'h0, 32'hffffffff, "ACTIVE_LO after the sweep");
      csum_tb.u_ring.read_expect(active_high(slot), 32'h0, 32'hffffffff, "ACTIVE_HI after the sweep");
    end
  endtask

  task automatic field_masks();
    csum_tb.u_ring.write(csum_tb.SCRAMBLE + 16'd2, 32'hffffffff);
    csum_tb.u_ring.read_expect(csum_tb.SCRAMBLE + 16'd2, 32'h1ff, 32'hffffffff, "SCRAMBLE reserved bits");
    csum_tb.u_ring.write(csum_tb.SCRAMBLE + 16'd3, 32'h0000_a0b5);
    csum_tb.u_ring.read_expect(csum_tb.SCRAMBLE + 16'd3, 32'h0b5, 32'hffffffff, "SCRAMBLE field");
    csum_tb.u_ring.read_expect(csum_tb.SCRAMBLE + 16'd2, 32'h1ff, 32'hffffffff, "SCRAMBLE of another carrier");

    csum_tb.u_ring.write(csum_tb.CARRIER, 32'hffff_fff5);
    csum_tb.u_ring.read_expect(csum_tb.CARRIER, 32'h5, 32'hffffffff, "CARRIER requested mask before the counters run");
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY | csum_tb.BLOCK_ACTIVE, 32'hffffffff,
                               "STATUS with a carrier requested");
    csum_tb.u_ring.write(csum_tb.CARRIER, 32'h0);
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY, 32'hffffffff, "STATUS with no carrier");

    csum_tb.u_ring.write(pending_low(5), 32'hffffffff);
    csum_tb.u_ring.read_expect(pending_low(5), 32'h01ff_ffff, 32'hffffffff, "PENDING_LO reserved bits");
    csum_tb.u_ring.write(pending_low(5), 32'h0);
    csum_tb.u_ring.read_expect(pending_high(5), 32'h0, 32'hffffffff, "PENDING_HI after a PENDING_LO write");
    csum_tb.u_ring.write(csum_tb.UNDERRUN, 32'hffffffff);
    csum_tb.u_ring.read_expect(csum_tb.UNDERRUN, 32'h0, 32'hffffffff, "UNDERRUN in the base revision");
  endtask

  task automatic failing_accesses();
    logic [7:0] status;
    logic [31:0] data;
    logic [15:0] read_only [4];
    read_only = '{csum_tb.ID, csum_tb.FRAME, active_low(7), active_high(7)};

    // unknown registers, three of them just past the last slot
    // A function call in an assignment pattern reads as 0 in Verilator, so
    // these are written out as expressions.
    unknown_addresses = '{16'h0005, 16'h0006, 16'h0007, 16'h000c, 16'h0fff, csum_tb.PENDING + 16'(2 * csum_tb.SLOTS),
                          csum_tb.PENDING + 16'(2 * csum_tb.SLOTS + 1), csum_tb.ACTIVE + 16'(2 * csum_tb.SLOTS),
                          16'h2300, 16'h3000, 16'h8001, 16'hffff};

    foreach (read_only[i])
      csum_tb.u_ring.write_expect(read_only[i], 32'h5a5a_5a5a, 8'h03);
    csum_tb.u_ring.read_expect(csum_tb.ID, csum_tb.ID_VALUE, 32'hffffffff, "ID after a write to it");
    csum_tb.u_ring.read_expect(active_low(7), 32'h0, 32'hffffffff, "ACTIVE_LO after a write to it");

    foreach (unknown_addresses[i]) begin
      csum_tb.u_ring.write_expect(unknown_addresses[i], 32'h1234_5678, 8'h03);
      csum_tb.u_ring.read_status(unknown_addresses[i], status, data);
      if (status != 8'h03)
        csum_tb.fail($sformatf("read of unknown register 0x%04h ended with 0x%02h, expected 0x03",
                               unknown_addresses[i], status));
    end

    // unknown commands leave the last result in place
    csum_tb.u_ring.read(csum_tb.SCRAMBLE + 16'd3, data);
    foreach (UNKNOWN_COMMANDS[i])
      csum_tb.u_ring.access(UNKNOWN_COMMANDS[i], csum_tb.SCRAMBLE, 32'h0000_0011, status, data);
    expect_fetch(8'h01, 32'h0b5, "fetch after unknown commands");
  endtask

  task automatic ownership();
    logic [31:0] data;

    // hop counts other than 0 are decremented and passed without action
    foreach (HOPS[i]) begin
      pass_untouched(HOPS[i], WRITE, csum_tb.SCRAMBLE, 32'h0000_0077, 8'h00, 9, "packet for another node");
      pass_untouched(HOPS[i], FETCH, 16'h0, 32'h1111_2222, 8'h00, 9, "fetch for another node");
    end

    // short packets
    for (int length = 1; length <= 8; length++)
      pass_untouched(8'h00, WRITE, csum_tb.SCRAMBLE, 32'h0000_0077, 8'h00, length, "short write");
    pass_untouched(8'h00, READ, csum_tb.CARRIER, 32'h0, 8'h00, 8, "short read");
    for (int length = 3; length <= 8; length++)
      pass_untouched(8'h00, FETCH, 16'h0, 32'h0, 8'h00, length, "short fetch");

    expect_fetch(8'h01, 32'h0b5, "fetch after packets that must not act");
    csum_tb.u_ring.read_expect(csum_tb.SCRAMBLE, 32'h0, 32'hffffffff, "SCRAMBLE after packets that must not write");

    // the owner answers whatever byte 8 held
    answered(WRITE, csum_tb.SCRAMBLE, 32'h0000_0077, 8'h01);
    expect_fetch(8'h01, 32'h0, "fetch of a write with status 0x01 at its owner");
    csum_tb.u_ring.read_expect(csum_tb.SCRAMBLE, 32'h77, 32'hffffffff, "SCRAMBLE after a write with status 0x01 at its owner");
    answered(READ, csum_tb.SCRAMBLE + 16'd3, 32'h0, 8'h03);
    expect_fetch(8'h01, 32'h0b5, "fetch of a read with status 0x03 at its owner");
    answered(WRITE, csum_tb.SCRAMBLE, 32'h0000_0000, 8'hff);
    expect_fetch(8'h01, 32'h0, "fetch of a write with status 0xff at its owner");
  endtask

  task automatic answered(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                          input logic [7:0] status);
    packet_t packet;
    packet_t answer;
    int answer_length;
    packet = csum_tb.u_ring.build(8'h00, command, address, data, status);
    csum_tb.u_ring.exchange(packet, 9, answer, answer_length);
    if (answer_length != 9 || answer[0] != 8'hff || answer[8] != 8'h01)
      csum_tb.fail($sformatf("packet with status 0x%02h at its owner: %0d bytes, hop count 0x%02h, status 0x%02h, expected 0x01",
                             status, answer_length, answer[0], answer[8]));
  endtask

  // overflow and bad slot, and their write-1-to-clear bits.
  task automatic sticky_flags();
    for (int w = 0; w < 5; w++)
      csum_tb.u_symbols.push(OVERFLOW_SLOT, {16{4'h5}}, 0);
    csum_tb.u_symbols.push(csum_tb.SLOTS, {16{4'h5}}, 0);
    csum_tb.u_symbols.push(511, {16{4'h5}}, 0);
    csum_tb.u_symbols.wait_idle(1000);
    csum_tb.cycles(20);
    csum_tb.u_ring.read_expect(pending_high(OVERFLOW_SLOT), 32'h0400_0000, 32'hffffffff,
                               "write pointer after five words into four");
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY | csum_tb.OVERFLOW | csum_tb.BAD_SLOT,
                               32'hffffffff, "STATUS after an overflow and a bad slot");
    csum_tb.u_ring.write(csum_tb.STATUS, csum_tb.OVERFLOW);
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY | csum_tb.BAD_SLOT, 32'hffffffff,
                               "STATUS after clearing overflow");
    csum_tb.u_ring.write(csum_tb.STATUS, 32'hffff_fff4);
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY, 32'hffffffff, "STATUS after clearing bad slot");
  endtask

  task automatic armed_set();
    csum_tb.u_ring.write(pending_low(ARMED_SLOT), ARMED_LOW);
    csum_tb.u_ring.write(pending_high(ARMED_SLOT), 32'hffff_0001);
    csum_tb.u_ring.read_expect(pending_high(ARMED_SLOT), 32'h0001_0001, 32'hffffffff, "PENDING_HI once armed");
    csum_tb.u_ring.write_expect(pending_low(ARMED_SLOT), 32'h0, 8'h04);
    csum_tb.u_ring.write_expect(pending_high(ARMED_SLOT), 32'h3, 8'h04);
    csum_tb.u_ring.read_expect(pending_low(ARMED_SLOT), ARMED_LOW, 32'hffffffff, "PENDING_LO after a refused write");
    csum_tb.u_ring.read_expect(pending_high(ARMED_SLOT), 32'h0001_0001, 32'hffffffff,
                               "PENDING_HI after a refused write");
  endtask

  // the set armed before the counters started is taken at chip 256.
  task automatic armed_set_taken();
    logic [7:0] status;
    csum_tb.u_traffic.wait_chips(260);
    csum_tb.u_ring.read_expect(pending_high(ARMED_SLOT), 32'h0000_0001, 32'hffffffff, "PENDING_HI after the take");
    csum_tb.u_ring.read_expect(active_low(ARMED_SLOT), ARMED_LOW, 32'hffffffff, "ACTIVE_LO after the take");
    csum_tb.u_ring.read_expect(active_high(ARMED_SLOT), 32'h0000_0001, 32'hffffffff, "ACTIVE_HI after the take");
    for (int attempt = 0; attempt < 4; attempt++) begin
      csum_tb.u_ring.write_status(pending_low(ARMED_SLOT), 32'h0, status);
      if (status == 8'h01)
        break;
      if (status != 8'h04)
        csum_tb.fail($sformatf("write to a taken set ended with 0x%02h", status));
    end
    if (status != 8'h01)
      csum_tb.fail("write to a taken set refused four times");
  endtask

  // a set armed again on a slot whose flips lie at 256 modulo 512. Offset 5
  // puts its slot boundary at chip 1,280, and the chips stay the same because
  // 256 * 5 and 256 * 1 agree modulo 512.
  task automatic odd_phase_armed();
    csum_tb.u_traffic.write_set(pending_high(ODD_PHASE_SLOT), 32'h5);
  endtask

  task automatic odd_phase_taken();
    csum_tb.u_traffic.wait_chips(1290);
    csum_tb.u_ring.read_expect(pending_high(ODD_PHASE_SLOT), 32'h5, 32'h0001_00ff,
                               "PENDING_HI of the odd-phase slot after its boundary");
    csum_tb.u_ring.read_expect(active_high(ODD_PHASE_SLOT), 32'h5, 32'hff,
                               "ACTIVE_HI of the odd-phase slot after its boundary");
  endtask

  task automatic counters();
    logic [31:0] data;
    longint first_count;
    longint last_count;
    csum_tb.u_ring.read_expect(csum_tb.STATUS, csum_tb.CORE_READY | csum_tb.COUNTERS_RUNNING | csum_tb.BLOCK_ACTIVE,
                               32'hffffffff, "STATUS with traffic");
    csum_tb.u_ring.read_expect(csum_tb.CARRIER, 32'hff, 32'hffffffff, "CARRIER with every carrier on");
    first_count = csum_tb.u_chips.count;
    csum_tb.u_ring.read(csum_tb.FRAME, data);
    last_count = csum_tb.u_chips.count;
    if (data[11:0] != 12'h9a3 || data[31:28] != 0 || longint'(data[27:12]) + 2 < first_count || longint'(data[27:12]) > last_count + 2)
      csum_tb.fail($sformatf("FRAME reads frame %0d chip %0d, expected frame 2467 and a chip from %0d to %0d",
                             data[11:0], data[27:12], first_count, last_count));
  endtask

  // two accesses back to back: the second finds the first in flight or done.
  // they are sent as the idle slots flip at a 256-chip boundary, when the
  // parameter arbiter is busiest.
  task automatic busy();
    packet_t first;
    packet_t second;
    packet_t answer;
    int answer_length;
    int first_number;
    int second_number;
    int busy_count;
    busy_count = 0;
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [7:0] second_status;
      logic [7:0] fetch_status;
      logic [31:0] fetch_data;
      for (int w = 0; w < 40; w++)
        csum_tb.u_symbols.push(FLOOD_SLOT, {16{4'h3}}, 0);
      csum_tb.u_ring.read(pending_low(FLOOD_SLOT + 1), old_value);
      csum_tb.u_traffic.wait_chips((csum_tb.u_chips.count / 256 + 1) * 256 - 2 + trial % 4);
      new_value = 32'(~old_value & 32'h01ff_ffff);
      first = csum_tb.u_ring.build(8'h00, WRITE, pending_low(FLOOD_SLOT + 2), 32'(trial), 8'h00);
      if (trial % 2 == 0)
        second = csum_tb.u_ring.build(8'h00, WRITE, pending_low(FLOOD_SLOT + 1), new_value, 8'h00);
      else
        second = csum_tb.u_ring.build(8'h00, FETCH, 16'h0, 32'h0, 8'h00);
      csum_tb.u_ring.send(first, 9, first_number);
      csum_tb.u_ring.send(second, 9, second_number);
      csum_tb.u_ring.collect(first_number, answer, answer_length);
      if (answer_length != 9 || answer[8] != 8'h01)
        csum_tb.fail($sformatf("first of two accesses: %0d bytes back, status 0x%02h", answer_length, answer[8]));
      csum_tb.u_ring.collect(second_number, answer, answer_length);
      if (answer_length != 9)
        csum_tb.fail($sformatf("second of two accesses: %0d bytes back", answer_length));
      second_status = answer[8];
      if (trial % 2 == 0) begin
        if (!(second_status inside {8'h01, 8'h02}))
          csum_tb.fail($sformatf("second of two writes answered 0x%02h, expected 0x01 or 0x02", second_status));
        if (second_status == 8'h02)
          busy_count++;

        // a write to a set can also be refused while its slot waits for a refill
        csum_tb.u_ring.fetch(fetch_status, fetch_data);
        if (!(fetch_status inside {8'h01, 8'h04}) || fetch_data != 0)
          csum_tb.fail($sformatf("fetch after two writes gives 0x%02h and 0x%08h", fetch_status, fetch_data));
        csum_tb.u_ring.read_expect(pending_low(FLOOD_SLOT + 1),
                                   second_status == 8'h01 && fetch_status == 8'h01 ? new_value : old_value,
                                   32'hffffffff, "second write done exactly when accepted");
      end else begin
        if (!(second_status inside {8'h01, 8'h02}))
          csum_tb.fail($sformatf("fetch right after a write answered 0x%02h", second_status));
        if (second_status == 8'h02)
          busy_count++;
        if ({answer[7], answer[6], answer[5], answer[4]} != 0)
          csum_tb.fail("fetch right after a write returned data");
      end
    end
    csum_tb.u_symbols.wait_idle(100000);
    csum_tb.note($sformatf("%0d of 8 second accesses found the first in flight", busy_count));
  endtask

  task automatic run();
    sweep_phase();
    reset_values();
    field_masks();
    failing_accesses();
    ownership();
    sticky_flags();
    armed_set();
    csum_tb.u_traffic.bring_up(12'h9a3);
    armed_set_taken();
    odd_phase_armed();
    counters();
    busy();
    odd_phase_taken();
    csum_tb.u_traffic.check_flags(csum_tb.OVERFLOW);
  endtask

  initial begin
    @(posedge csum_tb.started);
    if (csum_tb.test == "ring") begin
      csum_tb.limit(300_000);
      run();
      csum_tb.pass();
    end
  end

endmodule
