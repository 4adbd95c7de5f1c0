`timescale 1ns / 1ps

module csum_symbol_driver (
  input  logic        core_clk,
  input  longint      edge_count,
  output logic        sym_valid,
  output logic [63:0] sym_data,
  output logic [8:0]  sym_slot,
  input  logic        sym_ready
);

  typedef struct packed {
    longint earliest;
    logic [8:0] slot;
    logic [63:0] data;
  } word_t;

  word_t words [$];
  word_t fills [$];

  // random gaps hold back a word that is due, which lets later words pile up
  // and reach the port back to back. A word already late by gap_limit cycles
  // gets no gap, so the delay stays bounded.
  int gap_percent;
  int gap_limit;
  int gap_left;

  bit paused;
  int spacing;
  bit offered_fill;
  longint offered;
  longint taken;
  longint last_taken_edge;
  longint stalls;
  int taken_per_slot [512];

  logic held_valid;
  logic held_ready;
  logic [63:0] held_data;
  logic [8:0] held_slot;

  // words taken in every window of 120 cycles while fill words wait
  localparam int WINDOW_CYCLES = 120;
  localparam int WINDOW_WORDS = 7;

  int window_words;
  bit [WINDOW_CYCLES-1:0] history;
  int window_count;
  longint loaded_run;
  longint loaded_cycles;
  longint loaded_taken;
  longint last_loaded_take;
  longint longest_gap;
  longint windows;
  int fewest;

  initial begin
    sym_valid = 1'b0;
    sym_data = '0;
    sym_slot = '0;
    gap_percent = 0;
    gap_limit = 0;
    gap_left = -1;
    paused = 1'b0;
    spacing = 0;
    offered_fill = 1'b0;
    offered = 0;
    taken = 0;
    last_taken_edge = -1;
    stalls = 0;
    held_valid = 1'b0;
    held_ready = 1'b0;
    foreach (taken_per_slot[s])
      taken_per_slot[s] = 0;
    if ($test$plusargs("window_words") && !$value$plusargs("window_words=%d", window_words))
      window_words = WINDOW_WORDS;
    clear_windows();
  end

  function automatic void push(int slot, logic [63:0] data, longint earliest);
    word_t word;
    word.earliest = earliest;
    word.slot = 9'(slot);
    word.data = data;
    words.push_back(word);
  endfunction

  // fill words go out only while no other word is due
  function automatic void push_fill(int slot, logic [63:0] data, longint earliest);
    word_t word;
    word.earliest = earliest;
    word.slot = 9'(slot);
    word.data = data;
    fills.push_back(word);
  endfunction

  function automatic bit idle();
    return words.size() == 0 && fills.size() == 0 && !sym_valid;
  endfunction

  function automatic void clear_windows();
    history = '0;
    window_count = 0;
    loaded_run = 0;
    loaded_cycles = 0;
    loaded_taken = 0;
    last_loaded_take = -1;
    longest_gap = 0;
    windows = 0;
    fewest = -1;
  endfunction

  function automatic void clear_counts();
    foreach (taken_per_slot[s])
      taken_per_slot[s] = 0;
  endfunction

  // drops every queued word and withdraws an offer that was not taken.
  function automatic void flush();
    words.delete();
    fills.delete();
    sym_valid = 1'b0;
    offered = taken;
  endfunction

  task automatic wait_idle(input longint limit);
    longint last_edge;
    last_edge = edge_count + limit;
    while (edge_count < last_edge) begin
      if (idle())
        return;
      @(csum_tb.tick);
    end
    csum_tb.fail($sformatf("symbol port took no word for %0d cycles, %0d words waiting", limit, words.size()));
  endtask

  // taken words
  always @(posedge core_clk) begin
    if (sym_valid && sym_ready) begin
      taken <= taken + 1;
      taken_per_slot[sym_slot] <= taken_per_slot[sym_slot] + 1;
      last_taken_edge <= edge_count;
    end
    if (sym_valid && !sym_ready)
      stalls <= stalls + 1;

    // The offer stays put until taken. A core reset withdraws it, because the
    // block takes no word in reset and the sender starts over after it.
    if (held_valid && !held_ready && csum_tb.core_rst_n) begin
      if (!sym_valid)
        csum_tb.fail("symbol handshake error: sym_valid fell before the word was taken");
      else if (sym_data !== held_data || sym_slot !== held_slot)
        csum_tb.fail("symbol handshake error: sym_data or sym_slot changed while the word waited");
    end
    held_valid <= sym_valid;
    held_ready <= sym_ready;
    held_data <= sym_data;
    held_slot <= sym_slot;
  end

  // The sender is loaded while a fill word is offered or due. Each window
  // that it spends loaded must take at least window_words words.
  always @(posedge core_clk) begin
    bit take;
    take = sym_valid && sym_ready;
    window_count = window_count + int'(take) - int'(history[WINDOW_CYCLES-1]);
    history = {history[WINDOW_CYCLES-2:0], take};
    if ((sym_valid && offered_fill) || (fills.size() > 0 && fills[0].earliest <= edge_count - 1)) begin
      loaded_run++;
      loaded_cycles++;
      if (take) begin
        loaded_taken++;
        if (last_loaded_take >= 0 && edge_count - last_loaded_take > longest_gap)
          longest_gap = edge_count - last_loaded_take;
        last_loaded_take = edge_count;
      end
      if (loaded_run >= WINDOW_CYCLES) begin
        windows++;
        if (fewest < 0 || window_count < fewest)
          fewest = window_count;
        if (window_words > 0 && window_count < window_words)
          csum_tb.fail($sformatf("symbol port took %0d words in the %0d cycles to edge %0d with fill words waiting, fewer than %0d",
                                 window_count, WINDOW_CYCLES, edge_count, window_words));
      end
    end else begin
      loaded_run = 0;
      last_loaded_take = -1;
    end
  end

  // the ready value seen at a falling edge is the one that the next rising
  // edge samples, because the block drives it from a register.
  always @(negedge core_clk) begin
    if (sym_valid && taken == offered)
      sym_valid = 1'b0;
    if (!sym_valid && !paused && (spacing == 0 || edge_count >= last_taken_edge + spacing)) begin
      if (words.size() > 0 && words[0].earliest <= edge_count - 1) begin
        if (gap_left < 0)
          gap_left = gap_percent > 0 && $urandom_range(99) < gap_percent
                     && words[0].earliest > edge_count - gap_limit ? $urandom_range(gap_limit, 1) : 0;
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          word_t word;
          word = words.pop_front();
          sym_valid = 1'b1;
          sym_data = word.data;
          sym_slot = word.slot;
          offered_fill = 1'b0;
          offered++;
          gap_left = -1;
        end
      end else if (fills.size() > 0 && fills[0].earliest <= edge_count - 1) begin
        word_t word;
        word = fills.pop_front();
        sym_valid = 1'b1;
        sym_data = word.data;
        sym_slot = word.slot;
        offered_fill = 1'b1;
        offered++;
      end
    end
  end

endmodule
