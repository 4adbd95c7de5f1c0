module csum_sched_grant
    import csum_pkg::*;
#(
    parameter int LANES = 12,
    localparam int PAIRS = LANES / 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  run,
    input  logic [4:0]            cycle,
    input  logic [15:0]           chip,
    input  logic [3:0]            applied_mask,
    input  logic [3:0]            next_mask,
    input  logic [PAIRS-1:0]      cand_valid,
    input  logic [PAIRS-1:0][4:0] cand_slot,
    input  logic [PAIRS-1:0][2:0] cand_class,
    input  logic [PAIRS-1:0]      cand_phase,
    input  logic [PAIRS-1:0][1:0] cand_mask,
    input  logic [PAIRS-1:0][1:0] cand_idle,
    input  logic                  enable,
    output logic [PAIRS-1:0]      grant,
    output logic                  busy,
    output logic                  op_valid,
    output logic                  op_sram,
    output logic                  op_lane,
    output logic                  op_last,
    output logic [3:0]            op_pair,
    output logic [4:0]            op_slot,
    output logic [1:0]            op_mask,
    output logic                  op_idle,
    output logic                  op_urgent,
    output logic [8:0]            op_channel,
    output logic [7:0]            op_chip_high,
    output logic                  op_boundary,
    output logic [3:0]            op_carriers,
    input  logic                  active_free,
    input  logic                  pending_free,
    output logic                  op_fits,
    input  logic                  op_accept
);

    localparam logic [15:0] FRAME_CHIPS = 16'(CHIPS_PER_FRAME);

    logic [PAIRS-1:0] granted;
    logic [PAIRS-1:0] eligible;
    logic [PAIRS-1:0] winner;
    logic             free;
    logic             take;
    logic [3:0]       select_pair;
    logic [4:0]       select_slot;
    logic [2:0]       select_class;
    logic             select_phase;
    logic [1:0]       select_mask;
    logic [1:0]       select_idle;

    logic             refill_valid;
    logic [1:0]       refill_left;
    logic [3:0]       refill_pair;
    logic [4:0]       refill_slot;
    logic [1:0]       refill_mask;
    logic [1:0]       refill_idle;
    logic [2:0]       refill_class;
    logic             refill_phase;
    logic [15:0]      refill_chip;
    logic             refill_frame;
    logic [3:0]       refill_applied;
    logic [3:0]       refill_next;
    logic [1:0]       lane_fits;

    logic [9:0]       period;
    logic [8:0]       period_mask;
    logic [9:0]       target;
    logic [9:0]       step;
    logic [15:0]      boundary;
    logic             wrapped;

    // candidates
    // a pair shows the effect of a grant two cycles after it, so it sits out those cycles
    assign eligible = cand_valid & ~grant & ~granted;

    // each pair against every other: smaller class first, then lower slot, then lower pair
    // within a class the flip is the same, so the lower slot has the nearer deadline, and the
    // refills of one pair spread over its write windows instead of queueing behind each other
    always_comb begin
        for (int p = 0; p < PAIRS; p++) begin
            winner[p] = eligible[p];
            for (int q = 0; q < PAIRS; q++) begin
                if (q < p) begin
                    winner[p] = winner[p] & !(eligible[q] & ({cand_class[q], cand_slot[q]} <= {cand_class[p], cand_slot[p]}));
                end else if (q > p) begin
                    winner[p] = winner[p] & !(eligible[q] & ({cand_class[q], cand_slot[q]} < {cand_class[p], cand_slot[p]}));
                end
            end
        end
    end

    always_comb begin
        select_pair = 4'd0;
        select_slot = 5'd0;
        select_class = 3'd0;
        select_phase = 1'b0;
        select_mask = 2'd0;
        select_idle = 2'd0;
        for (int p = 0; p < PAIRS; p++) begin
            select_pair = select_pair | (4'(p) & {4{winner[p]}});
            select_slot = select_slot | (cand_slot[p] & {5{winner[p]}});
            select_class = select_class | (cand_class[p] & {3{winner[p]}});
            select_phase = select_phase | (cand_phase[p] & winner[p]);
            select_mask = select_mask | (cand_mask[p] & {2{winner[p]}});
            select_idle = select_idle | (cand_idle[p] & {2{winner[p]}});
        end
    end

    // grant
    assign free = !refill_valid | (op_accept & op_last);
    assign take = enable & (winner != '0) & free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant <= '0;
            granted <= '0;
            refill_valid <= 1'b0;
            refill_left <= 2'd0;
        end else begin
            grant <= winner & {PAIRS{take}};
            granted <= grant;
            if (take) begin
                refill_valid <= 1'b1;
                refill_left <= select_mask;
            end else if (op_accept) begin
                refill_valid <= !op_last;
                refill_left <= refill_left & {!op_lane, op_lane};
            end
        end
    end

    // loaded whenever the refill register frees up, so that the wide load does not wait for the winner
    always_ff @(posedge clk) begin
        if (free) begin
            refill_pair <= select_pair;
            refill_slot <= select_slot;
            refill_mask <= select_mask;
            refill_idle <= select_idle;
            refill_class <= select_class;
            refill_phase <= select_phase;
            refill_chip <= chip;
            refill_frame <= run & (cycle == 5'd0) & (chip == 16'd0);
            refill_applied <= applied_mask;
            refill_next <= next_mask;
        end
    end

    assign busy = refill_valid | (grant != '0) | (granted != '0);

    // lane operations
    // lane A goes first, except that an idle lane B reads its pending word while the active SRAM is taken
    assign lane_fits[0] = pending_free & (refill_idle[0] | active_free);
    assign lane_fits[1] = pending_free & (refill_idle[1] | active_free);

    assign op_valid = refill_valid;
    assign op_sram = refill_left != 2'd0;
    assign op_lane = !refill_left[0] | (refill_left[1] & !lane_fits[0] & lane_fits[1]);
    assign op_fits = !op_sram | (op_lane ? lane_fits[1] : lane_fits[0]);
    assign op_last = refill_left != 2'd3;
    assign op_pair = refill_pair;
    assign op_slot = refill_slot;
    assign op_mask = refill_mask;
    assign op_idle = op_lane ? refill_idle[1] : refill_idle[0];
    assign op_urgent = refill_class == 3'd0;
    assign op_channel = 9'(refill_pair) * 9'd48 + (op_lane ? 9'd24 : 9'd0) + 9'(refill_slot);

    // next flip N after the chip of the grant
    // with 512-chip periods and the phase bit set, flips lie at 256 modulo 512
    assign period = 10'd4 << refill_class;
    assign period_mask = 9'(period - 10'd1);
    assign target = ((refill_class == 3'd7) & refill_phase) ? 10'd256 : 10'd0;
    assign step = (target > {1'b0, refill_chip[8:0] & period_mask}) ? target : period + target;
    assign boundary = (refill_chip & ~{7'd0, period_mask}) + {6'd0, step};
    assign wrapped = boundary >= FRAME_CHIPS;

    // 38,400 is 150 times 256, so the wrap leaves bits 15:8 equal modulo 10
    assign op_chip_high = boundary[15:8];
    assign op_boundary = boundary[7:0] == 8'd0;

    // in the cycle of a frame start applied_mask still holds the old mask and next_mask the new one
    assign op_carriers = (wrapped | refill_frame) ? refill_next : refill_applied;

endmodule
