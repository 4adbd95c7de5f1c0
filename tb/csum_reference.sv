`timescale 1ns / 1ps

// with one constant symbol per channel the output follows from the chip
// index alone
module csum_reference;

  localparam int SEQUENCE_LENGTH = 262143;
  localparam int FRAME_CHIPS = 38400;

  typedef struct {
    int slot;
    int spreading;
    int code;
    int gain;
    int carrier;
    bit map;
    bit sttd;
    int offset;
    logic [3:0] symbol;
    longint start;
  } channel_t;

  bit x_sequence [SEQUENCE_LENGTH];
  bit y_sequence [SEQUENCE_LENGTH];

  channel_t channels [$];
  int scramble_code [4];
  logic [3:0] carrier_on;

  // gold code sequences
  initial begin
    for (int i = 0; i < 18; i++) begin
      x_sequence[i] = (i == 0);
      y_sequence[i] = 1'b1;
    end
    for (int i = 0; i < SEQUENCE_LENGTH - 18; i++) begin
      x_sequence[i + 18] = x_sequence[i + 7] ^ x_sequence[i];
      y_sequence[i + 18] = y_sequence[i + 10] ^ y_sequence[i + 7] ^ y_sequence[i + 5] ^ y_sequence[i];
    end
  end

  function automatic int code_sign(int code_number, int chip, bit quadrature);
    int position;
    int shift;
    position = quadrature ? (chip + 131072) % SEQUENCE_LENGTH : chip;
    shift = 16 * code_number;
    return (x_sequence[(position + shift) % SEQUENCE_LENGTH] ^ y_sequence[position]) ? -1 : 1;
  endfunction

  function automatic int level(bit map, bit sign, bit magnitude);
    int value;
    if (map)
      value = magnitude ? 3 : 1;
    else
      value = magnitude ? 1 : 0;
    return sign ? -value : value;
  endfunction

  function automatic int ovsf(int spreading, int code, int index);
    int bits;
    int reversed;
    bits = $clog2(spreading);
    reversed = 0;
    for (int b = 0; b < bits; b++)
      if (code[b])
        reversed |= 1 << (bits - 1 - b);
    return $countones(reversed & index) % 2 == 1 ? -1 : 1;
  endfunction

  function automatic int round_chip(longint value);
    longint rounded;
    rounded = (value + 64) >>> 7;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return int'(rounded);
  endfunction

  function automatic void clear();
    channels.delete();
    for (int c = 0; c < 4; c++)
      scramble_code[c] = 0;
    carrier_on = '0;
  endfunction

  function automatic void add_channel(int slot, int spreading, int code, int gain, int carrier,
                                      bit map, bit sttd, int offset, logic [3:0] symbol);
    channel_t channel;
    channel.slot = slot;
    channel.spreading = spreading;
    channel.code = code;
    channel.gain = gain;
    channel.carrier = carrier;
    channel.map = map;
    channel.sttd = sttd;
    channel.offset = offset;
    channel.symbol = symbol;
    channel.start = first_take(offset);
    channels.push_back(channel);
  endfunction

  // a set armed before the counters start is taken at its first slot
  // boundary from chip 256 on, the first flip of an idle slot.
  function automatic longint first_take(int offset);
    int boundary;
    boundary = (256 * offset) % 2560;
    return boundary < 256 ? boundary + 2560 : boundary;
  endfunction

  function automatic logic [31:0] pending_low(int index);
    channel_t channel;
    channel = channels[index];
    return {7'd0, 1'b1, channel.sttd, channel.map, channel.carrier[1:0], channel.gain[9:0],
            10'(channel.spreading + channel.code)};
  endfunction

  function automatic logic [63:0] symbol_word(int index);
    return {16{channels[index].symbol}};
  endfunction

  // chip is the frame's chip number, count the output chip counted from the
  // first strobe, which decides whether a channel has started
  function automatic logic [255:0] expected(int chip, longint count);
    longint sum [4][2][2];
    logic [255:0] result;
    foreach (sum[c, a, q])
      sum[c][a][q] = 0;

    foreach (channels[i]) begin
      channel_t channel;
      int relative;
      int weight;
      int level_i;
      int level_q;
      channel = channels[i];
      if (count < channel.start)
        continue;
      relative = ((chip - 256 * channel.offset) % FRAME_CHIPS + FRAME_CHIPS) % FRAME_CHIPS;
      weight = ovsf(channel.spreading, channel.code, relative % channel.spreading) * channel.gain;
      level_i = level(channel.map, channel.symbol[3], channel.symbol[2]);
      level_q = level(channel.map, channel.symbol[1], channel.symbol[0]);
      sum[channel.carrier][0][0] += weight * level_i;
      sum[channel.carrier][0][1] += weight * level_q;
      if (channel.sttd) begin
        if (relative % (2 * channel.spreading) < channel.spreading) begin
          sum[channel.carrier][1][0] += -weight * level_i;
          sum[channel.carrier][1][1] += weight * level_q;
        end else begin
          sum[channel.carrier][1][0] += weight * level_i;
          sum[channel.carrier][1][1] += -weight * level_q;
        end
      end
    end

    result = '0;
    for (int c = 0; c < 4; c++) begin
      int scramble_i;
      int scramble_q;
      if (!carrier_on[c])
        continue;
      scramble_i = code_sign(scramble_code[c], chip, 1'b0);
      scramble_q = code_sign(scramble_code[c], chip, 1'b1);
      for (int a = 0; a < 2; a++) begin
        longint accumulated_i;
        longint accumulated_q;
        int stream;
        accumulated_i = sum[c][a][0];
        accumulated_q = sum[c][a][1];
        stream = 2 * c + a;
        result[32 * stream +: 16] = 16'(round_chip(accumulated_i * scramble_i - accumulated_q * scramble_q));
        result[32 * stream + 16 +: 16] = 16'(round_chip(accumulated_i * scramble_q + accumulated_q * scramble_i));
      end
    end
    return result;
  endfunction

endmodule
