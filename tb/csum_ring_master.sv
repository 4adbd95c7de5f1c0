`timescale 1ns / 1ps

// node 0 of a ring whose only other node is the block
module csum_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] in_data,
  output logic       in_frame,
  input  logic [7:0] out_data,
  input  logic       out_frame
);

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] FETCH = 8'h03;

  localparam logic [7:0] UNTAKEN = 8'h00;
  localparam logic [7:0] OK = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] ERROR = 8'h03;
  localparam logic [7:0] REFUSED = 8'h04;

  typedef logic [15:0][7:0] packet_t;

  typedef struct {
    logic frame;
    logic [7:0] data;
    int number;
    bit last;
  } byte_t;

  // packets are numbered as they are queued, and every byte driven carries
  // its packet's number (-1 between packets)
  byte_t transmit [$];
  int next_number;
  int in_number;
  bit in_last;

  // replies by packet number. A packet cut by a ring reset has none.
  packet_t replies [int];
  int reply_lengths [int];
  longint final_edges [int];
  bit uncollected [int];
  packet_t receiving;
  int receiving_length;
  int receiving_number;

  longint ring_edges;
  int busy_seen;
  int accesses;
  int stream_accepted;
  int stream_busy;

  // last status byte sampled by the block
  longint status_edge;
  realtime status_time;

  // pass-through check
  logic [7:0] previous_data;
  logic previous_frame;
  int previous_position;
  logic [7:0] previous_command;
  logic [7:0] previous_hop;
  int previous_number;
  bit previous_last;
  int position;
  logic [7:0] command;
  logic [7:0] hop;
  bit dropping;
  int released_edges;

  initial begin
    ring_edges = 0;
    status_edge = -1;
    status_time = 0.0;
    busy_seen = 0;
    accesses = 0;
    receiving_length = 0;
    receiving_number = -1;
    next_number = 0;
    in_number = -1;
    in_last = 1'b0;
    previous_number = -1;
    previous_last = 1'b0;
    position = 0;
    previous_frame = 1'b0;
    previous_position = 0;
    dropping = 1'b1;
    released_edges = 0;
  end

  // idle bytes carry noise, which the block must pass unchanged
  always @(negedge ring_clk)
    if (transmit.size() > 0) begin
      byte_t next;
      next = transmit.pop_front();
      in_frame <= next.frame;
      in_data <= next.data;
      in_number <= next.number;
      in_last <= next.last;
    end else begin
      in_frame <= 1'b0;
      in_data <= 8'($urandom);
      in_number <= -1;
      in_last <= 1'b0;
    end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;

    // collect replies. A byte on out belongs to the packet whose byte was
    // sampled at the previous edge, and a reply ends with that packet's last
    // byte. The rest of a reply cut by a ring reset is dropped.
    if (!ring_rst_n) begin
      receiving_length = 0;
    end else if (out_frame && previous_number >= 0) begin
      if (receiving_length == 0)
        receiving_number = previous_number;
      else if (previous_number != receiving_number)
        csum_tb.fail($sformatf("ring reply of packet %0d runs into packet %0d", receiving_number, previous_number));
      if (receiving_length < 16)
        receiving[receiving_length] = out_data;
      receiving_length++;
      if (previous_last) begin
        if (replies.exists(receiving_number))
          csum_tb.fail($sformatf("second ring reply to packet %0d", receiving_number));
        replies[receiving_number] = receiving;
        reply_lengths[receiving_number] = receiving_length;
        receiving_length = 0;
      end
    end else begin
      receiving_length = 0;
    end

    // ring reset: the output frame is low and packets in flight are dropped
    if (!ring_rst_n) begin
      dropping = 1'b1;
      released_edges = 0;
      // The first edge is left out. A simulation that starts the ring node's reset net low gives
      // its flops no falling edge, so they take their asynchronous reset only at that edge.
      if (out_frame && ring_edges > 0)
        csum_tb.fail("ring_out_frame high during ring reset");
    end else begin
      if (released_edges < 4)
        released_edges++;
      if (dropping) begin
        if (out_frame)
          csum_tb.fail("ring packet forwarded across a ring reset");
        if (released_edges >= 3 && !previous_frame)
          dropping = 1'b0;
      end else begin
        check_byte();
      end
    end

    // position of the byte sampled now
    if (in_frame) begin
      if (!previous_frame) begin
        position = 0;
        hop = in_data;
      end else begin
        position = previous_position + 1;
      end
      if (position == 1)
        command = in_data;
      if (position == 8) begin
        status_edge = ring_edges;
        status_time = $realtime;
      end
      if (in_last)
        final_edges[in_number] = ring_edges;
    end
    previous_frame = in_frame;
    previous_number = in_frame ? in_number : -1;
    previous_last = in_frame && in_last;
    previous_data = in_data;
    previous_position = position;
    previous_command = command;
    previous_hop = hop;
  end

  // out now answers the byte sampled at the previous edge
  function automatic void check_byte();
    logic [7:0] expected;
    bit free;
    expected = previous_data;
    free = 1'b0;
    if (out_frame !== previous_frame) begin
      csum_tb.fail($sformatf("ring pass-through error: ring_out_frame %b, expected %b one ring cycle after the input",
                             out_frame, previous_frame));
      return;
    end
    if (previous_frame) begin
      if (previous_position == 0)
        expected = previous_data - 8'd1;
      else if (previous_hop == 8'd0 && previous_command == FETCH && previous_position >= 4 && previous_position <= 7)
        free = 1'b1;
      else if (previous_hop == 8'd0 && previous_position == 8)
        free = 1'b1;
    end
    if (!free && out_data !== expected)
      csum_tb.fail($sformatf("ring pass-through error at byte %0d of a packet with hop count 0x%02h and command 0x%02h: out 0x%02h, expected 0x%02h (frame %b)",
                             previous_position, previous_hop, previous_command, out_data, expected, previous_frame));
  endfunction

  task automatic wait_edges(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // queues one packet and an idle byte, and returns once they are driven. The
  // first byte is sampled at the first rising edge after the next falling
  // edge. The reply must be taken with collect.
  task automatic send(input packet_t packet, input int length, output int number);
    byte_t next;
    while (transmit.size() > 0)
      @(negedge ring_clk);
    number = next_number;
    next_number++;
    uncollected[number] = 1'b1;
    for (int i = 0; i < length; i++) begin
      next.frame = 1'b1;
      next.data = packet[i];
      next.number = number;
      next.last = i == length - 1;
      transmit.push_back(next);
    end
    next.frame = 1'b0;
    next.data = 8'($urandom);
    next.number = -1;
    next.last = 1'b0;
    transmit.push_back(next);
    while (transmit.size() > 0)
      @(negedge ring_clk);
  endtask

  // waits for the reply to one packet, due one ring cycle after its last
  // byte. A length of 0 means that none came back.
  task automatic collect(input int number, output packet_t answer, output int answer_length);
    answer = '0;
    answer_length = 0;
    if (!uncollected.exists(number)) begin
      csum_tb.fail($sformatf("bench error: reply of ring packet %0d collected twice or never sent", number));
      return;
    end
    while (!replies.exists(number) && !(final_edges.exists(number) && ring_edges - final_edges[number] >= 2)) begin
      @(posedge ring_clk);
      #1;
    end
    if (replies.exists(number)) begin
      answer = replies[number];
      answer_length = reply_lengths[number];
    end
    replies.delete(number);
    reply_lengths.delete(number);
    final_edges.delete(number);
    uncollected.delete(number);
  endtask

  // every packet sent has had its reply, or its loss, taken by the sender.
  function automatic void check_collected();
    foreach (uncollected[number])
      csum_tb.fail($sformatf("bench error: reply of ring packet %0d never collected", number));
  endfunction

  task automatic run_exchange(input packet_t packet, input int length, output packet_t answer,
                          output int answer_length);
    int number;
    send(packet, length, number);
    collect(number, answer, answer_length);
  endtask

  function automatic packet_t build(logic [7:0] hop_count, logic [7:0] command_byte, logic [15:0] address,
                                    logic [31:0] data, logic [7:0] status);
    packet_t packet;
    packet = '0;
    packet[0] = hop_count;
    packet[1] = command_byte;
    packet[2] = address[15:8];
    packet[3] = address[7:0];
    packet[4] = data[7:0];
    packet[5] = data[15:8];
    packet[6] = data[23:16];
    packet[7] = data[31:24];
    packet[8] = status;
    return packet;
  endfunction

  task automatic run_access(input logic [7:0] command_byte, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] answer_data);
    packet_t packet;
    packet_t answer;
    int length;
    packet = build(8'd0, command_byte, address, data, UNTAKEN);
    run_exchange(packet, 9, answer, length);
    accesses++;
    status = answer[8];
    answer_data = {answer[7], answer[6], answer[5], answer[4]};
    if (length != 9) begin
      csum_tb.fail($sformatf("ring packet came back with %0d bytes, expected 9 (command 0x%02h, address 0x%04h)",
                             length, command_byte, address));
      return;
    end
    if (answer[0] != 8'hff)
      csum_tb.fail($sformatf("owned ring packet passed with hop count 0x%02h, expected 0xff", answer[0]));
    if (command_byte == FETCH) begin
      if (!(status inside {OK, BUSY, ERROR, REFUSED}))
        csum_tb.fail($sformatf("fetch answered with status 0x%02h", status));
      if (status != OK && answer_data != 0)
        csum_tb.fail($sformatf("fetch with status 0x%02h returned data 0x%08h, expected 0", status, answer_data));
    end else begin
      if (answer_data != data)
        csum_tb.fail($sformatf("ring access changed its data bytes: 0x%08h, sent 0x%08h", answer_data, data));
      if (command_byte inside {WRITE, READ}) begin
        if (!(status inside {OK, BUSY, ERROR}))
          csum_tb.fail($sformatf("access answered with status 0x%02h", status));
      end else if (status != ERROR) begin
        csum_tb.fail($sformatf("unknown command 0x%02h answered with status 0x%02h, expected 0x03",
                               command_byte, status));
      end
    end
    if (status == BUSY && command_byte != FETCH)
      busy_seen++;
  endtask

  // fetches until the access is no longer in flight, which under a burst of
  // refills takes up to 1,200 core cycles.
  task automatic run_fetch(output logic [7:0] status, output logic [31:0] data);
    for (int attempt = 0; attempt < 40; attempt++) begin
      run_access(FETCH, 16'h0000, 32'h0, status, data);
      if (status != BUSY)
        return;
    end
    csum_tb.fail("ring access still in flight after 40 fetches");
  endtask

  task automatic run_write(input logic [15:0] address, input logic [31:0] data, output logic [7:0] status);
    logic [7:0] accepted;
    logic [31:0] ignored;
    run_access(WRITE, address, data, accepted, ignored);
    if (accepted != OK) begin
      csum_tb.fail($sformatf("ring write to 0x%04h not accepted, status 0x%02h", address, accepted));
      status = accepted;
      return;
    end
    run_fetch(status, ignored);
    if (status == OK && ignored != 0)
      csum_tb.fail($sformatf("fetch after a write to 0x%04h returned data 0x%08h, expected 0", address, ignored));
  endtask

  task automatic run_read(input logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    logic [7:0] accepted;
    logic [31:0] ignored;
    run_access(READ, address, 32'h0, accepted, ignored);
    if (accepted != OK) begin
      csum_tb.fail($sformatf("ring read of 0x%04h not accepted, status 0x%02h", address, accepted));
      status = accepted;
      data = 0;
      return;
    end
    run_fetch(status, data);
  endtask

  // write packets back to back, each reply taken while the next packet is
  // driven. A packet that finds an access in flight is answered busy.
  task automatic run_stream(input logic [15:0] address, input logic [31:0] data, input int count);
    packet_t packet;
    packet_t answer;
    int length;
    int number;
    int previous;
    stream_accepted = 0;
    stream_busy = 0;
    packet = build(8'd0, WRITE, address, data, UNTAKEN);
    for (int i = 0; i <= count; i++) begin
      if (i < count)
        send(packet, 9, number);
      if (i > 0) begin
        collect(previous, answer, length);
        accesses++;
        if (length != 9 || answer[0] != 8'hff || {answer[7], answer[6], answer[5], answer[4]} != data)
          csum_tb.fail($sformatf("streamed write %0d to 0x%04h came back with %0d bytes, hop count 0x%02h",
                                 i - 1, address, length, answer[0]));
        else if (answer[8] == OK)
          stream_accepted++;
        else if (answer[8] == BUSY)
          stream_busy++;
        else
          csum_tb.fail($sformatf("streamed write %0d to 0x%04h answered with status 0x%02h", i - 1, address,
                                 answer[8]));
      end
      previous = number;
    end
  endtask

  task automatic run_ready(input int limit);
    logic [7:0] status;
    logic [31:0] data;
    for (int attempt = 0; attempt < limit; attempt++) begin
      run_access(READ, 16'h0000, 32'h0, status, data);
      if (status == OK && status_time < csum_tb.sweep_start_time + csum_tb.SWEEP_CYCLES * csum_tb.CORE_PERIOD)
        csum_tb.fail("ring access accepted before the clearing sweep can have ended");
      if (status == OK) begin
        run_fetch(status, data);
        if (status != OK || data != csum_tb.ID_VALUE)
          csum_tb.fail($sformatf("identification read after the sweep: status 0x%02h, data 0x%08h",
                                 status, data));
        return;
      end
      if (status != ERROR)
        csum_tb.fail($sformatf("access before core ready answered 0x%02h, expected 0x03", status));
    end
    csum_tb.fail("core never became ready for ring accesses");
  endtask

  // requests are carried out one at a time by a single process, so that the
  // packet code exists once and not at every call.
  typedef enum int {EXCHANGE, ACCESS, FETCH_LOOP, WRITE_FETCH, READ_FETCH, READY, STREAM} operation_t;

  typedef struct {
    operation_t operation;
    packet_t packet;
    int length;
    logic [7:0] command;
    logic [15:0] address;
    logic [31:0] data;
  } request_t;

  request_t requests [$];
  longint submitted;
  longint completed;
  logic [7:0] result_status [longint];
  logic [31:0] result_data [longint];
  packet_t result_packet [longint];
  int result_length [longint];

  initial begin
    submitted = 0;
    completed = 0;
  end

  initial
    forever begin
      request_t request;
      logic [7:0] status;
      logic [31:0] data;
      packet_t answer;
      int length;
      while (submitted == completed)
        @(submitted);
      request = requests.pop_front();
      status = '0;
      data = '0;
      answer = '0;
      length = 0;
      case (request.operation)
        EXCHANGE: run_exchange(request.packet, request.length, answer, length);
        ACCESS: run_access(request.command, request.address, request.data, status, data);
        FETCH_LOOP: run_fetch(status, data);
        WRITE_FETCH: run_write(request.address, request.data, status);
        READ_FETCH: run_read(request.address, status, data);
        STREAM: run_stream(request.address, request.data, request.length);
        default: run_ready(request.length);
      endcase
      result_status[completed + 1] = status;
      result_data[completed + 1] = data;
      result_packet[completed + 1] = answer;
      result_length[completed + 1] = length;
      completed++;
    end

  task automatic serve(input request_t request, output logic [7:0] status, output logic [31:0] data,
                       output packet_t answer, output int length);
    longint ticket;
    requests.push_back(request);
    submitted++;
    ticket = submitted;
    while (completed < ticket)
      @(completed);
    status = result_status[ticket];
    data = result_data[ticket];
    answer = result_packet[ticket];
    length = result_length[ticket];
    result_status.delete(ticket);
    result_data.delete(ticket);
    result_packet.delete(ticket);
    result_length.delete(ticket);
  endtask

  function automatic request_t make(operation_t operation, logic [7:0] command, logic [15:0] address,
                                    logic [31:0] data);
    request_t request;
    request.operation = operation;
    request.packet = '0;
    request.length = 0;
    request.command = command;
    request.address = address;
    request.data = data;
    return request;
  endfunction

  task automatic exchange(input packet_t packet, input int length, output packet_t answer,
                          output int answer_length);
    request_t request;
    logic [7:0] status;
    logic [31:0] data;
    request = make(EXCHANGE, 8'h00, 16'h0, 32'h0);
    request.packet = packet;
    request.length = length;
    serve(request, status, data, answer, answer_length);
  endtask

  // one owned packet; checks that it came back whole and marked as owned.
  task automatic access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] answer_data);
    packet_t answer;
    int length;
    serve(make(ACCESS, command, address, data), status, answer_data, answer, length);
  endtask

  task automatic fetch(output logic [7:0] status, output logic [31:0] data);
    packet_t answer;
    int length;
    serve(make(FETCH_LOOP, FETCH, 16'h0, 32'h0), status, data, answer, length);
  endtask

  // write packet, which must be accepted, and the fetch status that ends it.
  task automatic write_status(input logic [15:0] address, input logic [31:0] data, output logic [7:0] status);
    packet_t answer;
    int length;
    logic [31:0] ignored;
    serve(make(WRITE_FETCH, WRITE, address, data), status, ignored, answer, length);
  endtask

  task automatic read_status(input logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    packet_t answer;
    int length;
    serve(make(READ_FETCH, READ, address, 32'h0), status, data, answer, length);
  endtask

  task automatic write_stream(input logic [15:0] address, input logic [31:0] data, input int count);
    request_t request;
    logic [7:0] status;
    logic [31:0] ignored;
    packet_t answer;
    int length;
    request = make(STREAM, WRITE, address, data);
    request.length = count;
    serve(request, status, ignored, answer, length);
  endtask

  // polls the identification register until the core takes accesses.
  task automatic wait_ready(input int limit);
    request_t request;
    logic [7:0] status;
    logic [31:0] data;
    packet_t answer;
    int length;
    request = make(READY, READ, 16'h0, 32'h0);
    request.length = limit;
    serve(request, status, data, answer, length);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    write_status(address, data, status);
    if (status != OK)
      csum_tb.fail($sformatf("ring write to 0x%04h of 0x%08h ended with fetch status 0x%02h, expected 0x01",
                             address, data, status));
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [7:0] expected);
    logic [7:0] status;
    write_status(address, data, status);
    if (status != expected)
      csum_tb.fail($sformatf("ring write to 0x%04h of 0x%08h ended with fetch status 0x%02h, expected 0x%02h",
                             address, data, status, expected));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    read_status(address, status, data);
    if (status != OK)
      csum_tb.fail($sformatf("ring read of 0x%04h ended with fetch status 0x%02h, expected 0x01", address, status));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask))
      csum_tb.fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                             what, address, data, expected, mask));
  endtask

endmodule
