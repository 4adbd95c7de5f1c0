`timescale 1ns / 1ps

// lane pairs with a 4-chip request counted as waiting, by pair index
package csum_checks_pkg;
  bit urgent_waiting [16];
endpackage

// A request counts as waiting from two cycles after it enters the waiting
// state until the cycle of its grant, which is when the scheduler model holds
// it in the pair's queue.
module csum_pair_waits #(
  parameter int INDEX = 0
) (
  input logic             clk,
  input logic             rst_n,
  input logic [23:0][1:0] state,
  input logic [23:0][2:0] slot_class,
  input logic             granted,
  input logic [4:0]       shown_slot
);

  logic [23:0] waiting;
  logic [23:0] leaving;
  logic [23:0] waited;
  logic [23:0] waited_before;

  always_comb
    for (int k = 0; k < 24; k++) begin
      waiting[k] = state[k] == 2'd1 && slot_class[k] == 3'd0;
      leaving[k] = granted && shown_slot == 5'(k);
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      waited <= '0;
      waited_before <= '0;
    end else begin
      waited <= waiting;
      waited_before <= waited;
    end

  always @*
    csum_checks_pkg::urgent_waiting[INDEX] = |(waited_before & waiting & ~leaving);

endmodule

module csum_arbiter_checks #(
  parameter int LANES = 12,
  parameter int BEHIND_BOUND = 2,
  localparam int PAIRS = LANES / 2
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [PAIRS-1:0]      cand_valid,
  input logic [PAIRS-1:0][2:0] cand_class,
  input logic [PAIRS-1:0]      grant,
  input logic                  op_valid,
  input logic                  op_urgent,
  input logic                  op_fits,
  input logic                  access_request,
  input logic                  access_go
);

  logic [PAIRS-1:0] granted;
  logic [PAIRS-1:0] eligible;
  logic [PAIRS-1:0] was_eligible;
  bit shown;
  bit requests;
  bit behind;
  bit started;
  bit trace;
  longint grants;
  longint restart_edge;

  initial begin
    grants = 0;
    restart_edge = 0;
    trace = $test$plusargs("behind_trace");
    csum_tb.behind_bound = BEHIND_BOUND;
    csum_tb.checks_bound++;
  end

  // a granted pair still shows that request for two cycles
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      granted <= '0;
    else
      granted <= grant;

  always_comb
    for (int p = 0; p < PAIRS; p++)
      eligible[p] = cand_valid[p] && !grant[p] && !granted[p] && cand_class[p] == 3'd0;

  // A pair shows a 4-chip candidate in the scheduler model's sense when the
  // grant unit could have loaded it into the refill stage for this cycle: it
  // was eligible in the cycle before, and it is not granted now.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grants = 0;
      was_eligible = '0;
      restart_edge = csum_tb.edge_count;
    end else begin
      shown = (was_eligible & ~grant) != '0;
      was_eligible = eligible;
      requests = 1'b0;
      for (int p = 0; p < PAIRS; p++)
        if (csum_checks_pkg::urgent_waiting[p])
          requests = 1'b1;
      behind = shown && op_valid && !op_urgent;
      started = access_request && access_go;

      // no access while a 4-chip refill in the stage can make its lane operation
      if (started && op_valid && op_urgent && op_fits) begin
        $error("fitting_refill_hold: access started at core edge %0d while the refill stage holds a fitting 4-chip refill",
               csum_tb.edge_count);
        csum_tb.fail("fitting_refill_hold: access started beside a fitting 4-chip refill");
      end

      // accesses granted behind a longer refill, counted until no 4-chip request waits in any pair
      if (!requests) begin
        if (grants > 0 && trace)
          csum_tb.note($sformatf("behind_longer_refill: restart after %0d", grants));
        grants = 0;
        restart_edge = csum_tb.edge_count;
      end
      if (behind && started) begin
        if (grants == 0)
          csum_tb.behind_stretches++;
        grants++;
        csum_tb.behind_grants++;
        if (grants > csum_tb.behind_most)
          csum_tb.behind_most = grants;
        if (trace)
          csum_tb.note($sformatf("behind_longer_refill: access %0d, 4-chip requests waiting since edge %0d", grants, restart_edge + 1));
        if (grants > BEHIND_BOUND) begin
          $error("behind_longer_refill: %0d accesses started behind a longer refill by core edge %0d, with 4-chip requests waiting since edge %0d, bound %0d",
                 grants, csum_tb.edge_count, restart_edge + 1, BEHIND_BOUND);
          csum_tb.fail($sformatf("behind_longer_refill: %0d accesses, bound %0d", grants, BEHIND_BOUND));
        end
      end
    end
  end

endmodule

// ready_sync decides accept, req, result_code and the status byte at one ring edge, so it may
// change only at a rising ring edge, or while the ring reset holds the node
module csum_ready_checks (
  input logic clk,
  input logic rst_n,
  input logic ready_sync
);

  realtime edge_time;

  initial begin
    edge_time = -1.0;
    csum_tb.ready_bound++;
  end

  always @(posedge clk)
    edge_time = $realtime;

  always @(ready_sync) begin
    csum_tb.ready_changes++;
    if (rst_n === 1'b1 && $realtime != edge_time) begin
      $error("ready_sync_edge: the ring node's ready flag changed to %b at %0.3f ns, between rising ring edges, with the ring reset released",
             ready_sync, $realtime);
      csum_tb.fail("ready_sync_edge: ready flag changed between rising ring edges");
    end
  end

endmodule

// The sign-off bench may not reach inside the block, so this file is left out
// of its lists and is compiled only in the simulator's runs.
bind csum_scheduler csum_arbiter_checks #(
  .LANES (LANES)
) u_arbiter_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .cand_valid     (cand_valid),
  .cand_class     (cand_class),
  .grant          (grant),
  .op_valid       (op_valid),
  .op_urgent      (op_urgent),
  .op_fits        (op_fits),
  .access_request (access_request),
  .access_go      (access_go)
);

bind csum_lane_pair csum_pair_waits #(
  .INDEX (INDEX)
) u_pair_waits (
  .clk        (clk),
  .rst_n      (rst_n),
  .state      (state),
  .slot_class (slot_class),
  .granted    (granted),
  .shown_slot (shown_slot)
);

bind csum_ring_node csum_ready_checks u_ready_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .ready_sync (ready_sync)
);
