`timescale 1ns / 1ps

module csum_arbiter_checks #(
  parameter int LANES = 12,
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

  // most accesses started while one longer refill holds the stage and a
  // 4-chip request waits behind it, by lane count (negative: no bound)
  localparam int BEHIND_BOUND = LANES == 12 ? 1 : LANES == 16 ? 1 : -1;

  logic [PAIRS-1:0] granted;
  bit waiting;
  bit behind;
  bit was_behind;
  bit started;
  longint grants;

  initial begin
    grants = 0;
    was_behind = 1'b0;
    csum_tb.behind_bound = BEHIND_BOUND;
    csum_tb.checks_bound++;
  end

  // a granted pair still shows that request for two cycles
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      granted <= '0;
    else
      granted <= grant;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grants = 0;
      was_behind = 1'b0;
    end else begin
      waiting = 1'b0;
      for (int p = 0; p < PAIRS; p++)
        if (cand_valid[p] && !grant[p] && !granted[p] && cand_class[p] == 3'd0)
          waiting = 1'b1;
      behind = op_valid && !op_urgent && waiting;
      started = access_request && access_go;

      // no access while a 4-chip refill in the stage can make its lane operation
      if (started && op_valid && op_urgent && op_fits) begin
        $error("fitting_refill_hold: access started at core edge %0d while the refill stage holds a fitting 4-chip refill",
               csum_tb.edge_count);
        csum_tb.fail("fitting_refill_hold: access started beside a fitting 4-chip refill");
      end

      // accesses granted while a 4-chip request waits behind a longer refill
      if (behind) begin
        if (!was_behind)
          csum_tb.behind_waits++;
        if (started) begin
          grants++;
          csum_tb.behind_grants++;
        end
        if (grants > csum_tb.behind_most)
          csum_tb.behind_most = grants;
        if (BEHIND_BOUND >= 0 && grants > BEHIND_BOUND) begin
          $error("behind_longer_refill: %0d accesses started by core edge %0d while a 4-chip request waits behind a longer refill, bound %0d at %0d lanes",
                 grants, csum_tb.edge_count, BEHIND_BOUND, LANES);
          csum_tb.fail($sformatf("behind_longer_refill: %0d accesses, bound %0d", grants, BEHIND_BOUND));
        end
      end else begin
        grants = 0;
      end
      was_behind = behind;
    end
  end

endmodule

// The sign-off bench may not reach inside the block, so this file is left out
// of its lists and is compiled only in the simulator's runs.
bind csum_scheduler csum_arbiter_checks #(
  .LANES (LANES)
) u_arbiter_checks (
  .clk            (logic_clock),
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
