module csum_lane_pair #(
    parameter int INDEX = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               run,
    input  logic [4:0]         cycle,
    input  logic [15:0]        chip,
    input  logic               settling,
    input  logic               pair_run,
    input  logic               sweep,

    output logic               cand_valid,
    output logic [4:0]         cand_slot,
    output logic [2:0]         cand_class,
    output logic               cand_phase,
    output logic [1:0]         cand_mask,
    output logic [1:0]         cand_idle,
    input  logic               grant,
    output logic [23:0]        slot_busy,
    output logic               any_outstanding,

    input  logic               bc_valid,
    input  logic [3:0]         bc_pair,
    input  logic [4:0]         bc_slot,
    input  logic [1:0]         bc_rebuild,
    input  logic [1:0]         bc_underrun,
    input  logic [31:0]        bc_record_a,
    input  logic [31:0]        bc_record_b,
    output logic               refill_late,

    output logic [3:0][12:0]   lane_a_prod,
    output logic [1:0]         lane_a_carrier,
    output logic               lane_a_active,
    output logic [3:0][12:0]   lane_b_prod,
    output logic [1:0]         lane_b_carrier,
    output logic               lane_b_active,

    input  logic               bist_mode,
    input  logic               mem_hold,
    input  logic               bist_select,
    input  logic [5:0]         bist_addr,
    input  logic               bist_men,
    input  logic               bist_wen,
    input  logic               bist_ren,
    input  logic [63:0]        bist_din,
    input  logic [63:0]        bist_bm,
    output logic [63:0]        bist_rdata
);

    localparam int SLOTS = 24;
    localparam int ENTRIES = 3;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] WAITING = 2'd1;
    localparam logic [1:0] SERVING = 2'd2;
    localparam logic [1:0] BUFFERED = 2'd3;

    // the pair clock stays open for a few cycles after the last activity so that the pipelines
    // drain, and in reset so that the gated flops see it in a two-state simulation
    logic       gclk;
    logic       activity;
    logic [2:0] linger;

    csum_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (activity | (linger != 3'd0) | !rst_n),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // context port registers
    logic        mem_enable;
    logic        mem_write;
    logic        mem_read;
    logic [5:0]  mem_addr;
    logic [63:0] mem_din;
    logic [63:0] mem_dout;
    logic        sram_clk;

    csum_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (mem_enable | bist_mode),
        .test_enable (scan_en),
        .gclk        (sram_clk)
    );

    csum_sram_64x64 u_context (
        .clk       (sram_clk),
        .men       (mem_enable),
        .wen       (mem_write),
        .ren       (mem_read),
        .addr      (mem_addr),
        .din       (mem_din),
        .bm        ({64{1'b1}}),
        .dout      (mem_dout),
        .bist_en   (bist_mode),
        .bist_men  (bist_men & bist_select),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    // record capture at the macro pins, also the BIST read register
    logic [63:0] record;

    always_ff @(posedge gclk) begin
        record <= mem_dout;
    end

    assign bist_rdata = record;

    // per-slot state
    logic [SLOTS-1:0]      copy_select;
    logic [SLOTS-1:0]      due;
    logic [SLOTS-1:0][1:0] state;
    logic [SLOTS-1:0][2:0] slot_class;
    logic [SLOTS-1:0]      slot_phase;
    logic [SLOTS-1:0][1:0] slot_mask;
    logic [SLOTS-1:0][1:0] slot_idle;

    // refill buffer
    logic [ENTRIES-1:0]        entry_valid;
    logic [ENTRIES-1:0]        entry_started;
    logic [ENTRIES-1:0][4:0]   entry_slot;
    logic [ENTRIES-1:0]        entry_copy;
    logic [ENTRIES-1:0][1:0]   entry_rebuild;
    logic [ENTRIES-1:0][1:0]   entry_underrun;
    logic [ENTRIES-1:0][63:0]  entry_record;
    logic [1:0]                credit_used;

    // slot reads in cycles 0 to 23
    logic functional;
    logic read_now;

    assign functional = !bist_mode & !mem_hold & !sweep;
    assign read_now = run & pair_run & functional & (cycle < 5'd24);

    // read-modify-writes: reads in cycles 24 to 26, writes three cycles later
    logic            rmw_window;
    logic            rmw_start;
    logic [1:0]      rmw_entry;
    logic [2:0]      rmw_on;
    logic [2:0][1:0] rmw_index;

    assign rmw_window = run & functional & (cycle >= 5'd24) & (cycle <= 5'd26);

    always_comb begin
        rmw_start = 1'b0;
        rmw_entry = 2'd0;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (entry_valid[e] && !entry_started[e]) begin
                rmw_start = rmw_window;
                rmw_entry = 2'(e);
            end
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            rmw_on <= 3'd0;
            rmw_index <= '0;
        end else begin
            rmw_on <= {rmw_on[1:0], rmw_start};
            rmw_index <= {rmw_index[1:0], rmw_entry};
        end
    end

    logic       merge_now;
    logic [1:0] merge_entry;

    assign merge_now = rmw_on[2];
    assign merge_entry = rmw_index[2];

    // write data: rebuilt lanes from the refill, the rest from the word in use
    // an underrun repeats the symbol in use with its map
    function automatic logic [31:0] merge(input logic [31:0] in_use, input logic [31:0] refill,
                                          input logic rebuild, input logic underrun);
        logic [31:0] word;
        word = rebuild ? refill : in_use;
        if (rebuild && underrun) begin
            word[8] = in_use[8];
            if (refill[9]) begin
                word[7:0] = in_use[7:0];
            end else begin
                word[3:0] = in_use[3:0];
            end
        end
        return word;
    endfunction

    logic [63:0] merged;

    assign merged = {merge(record[63:32], entry_record[merge_entry][63:32],
                           entry_rebuild[merge_entry][1], entry_underrun[merge_entry][1]),
                     merge(record[31:0], entry_record[merge_entry][31:0],
                           entry_rebuild[merge_entry][0], entry_underrun[merge_entry][0])};

    // clearing sweep of both copies, one pass
    logic [6:0] sweep_addr;
    logic       sweep_write;

    assign sweep_write = sweep & !bist_mode & !mem_hold & !sweep_addr[6];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_addr <= 7'd0;
        end else if (!sweep) begin
            sweep_addr <= 7'd0;
        end else if (sweep_write) begin
            sweep_addr <= sweep_addr + 7'd1;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable <= 1'b0;
            mem_write <= 1'b0;
            mem_read <= 1'b0;
            mem_addr <= 6'd0;
        end else begin
            mem_enable <= read_now | rmw_start | merge_now | sweep_write;
            mem_write <= merge_now | sweep_write;
            mem_read <= read_now | rmw_start;
            if (read_now) begin
                mem_addr <= {copy_select[cycle], cycle};
            end else if (rmw_start) begin
                mem_addr <= {entry_copy[rmw_entry], entry_slot[rmw_entry]};
            end else if (merge_now) begin
                mem_addr <= {!entry_copy[merge_entry], entry_slot[merge_entry]};
            end else if (sweep_write) begin
                mem_addr <= sweep_addr[5:0];
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (merge_now | sweep_write) begin
            mem_din <= sweep_write ? 64'd0 : merged;
        end
    end

    // read tags: address, macro, capture
    logic [2:0] read_tag;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_tag <= 3'd0;
        end else begin
            read_tag <= {read_tag[1:0], read_now};
        end
    end

    // lanes
    logic [3:0][12:0] lane_a_result;
    logic [1:0]       lane_a_result_carrier;
    logic             lane_a_result_active;
    logic [3:0][12:0] lane_b_result;
    logic [1:0]       lane_b_result_carrier;
    logic             lane_b_result_active;

    csum_lane u_lane_a (
        .clk          (gclk),
        .record       (record[31:0]),
        .record_valid (read_tag[2]),
        .chip         (chip),
        .prod         (lane_a_result),
        .carrier      (lane_a_result_carrier),
        .active       (lane_a_result_active)
    );

    csum_lane u_lane_b (
        .clk          (gclk),
        .record       (record[63:32]),
        .record_valid (read_tag[2]),
        .chip         (chip),
        .prod         (lane_b_result),
        .carrier      (lane_b_result_carrier),
        .active       (lane_b_result_active)
    );

    // east end of the lane channel
    always_ff @(posedge gclk) begin
        lane_a_prod <= lane_a_result;
        lane_a_carrier <= lane_a_result_carrier;
        lane_b_prod <= lane_b_result;
        lane_b_carrier <= lane_b_result_carrier;
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            lane_a_active <= 1'b0;
            lane_b_active <= 1'b0;
        end else begin
            lane_a_active <= lane_a_result_active;
            lane_b_active <= lane_b_result_active;
        end
    end

    // record periods, as log2 of the period minus 2, and boundary at the next chip
    typedef struct packed {
        logic [2:0] period;
        logic       phase;
        logic       boundary;
        logic       idle;
    } lane_period_t;

    function automatic lane_period_t period_of(input logic [10:0] node_sttd, input logic odd_offset,
                                               input logic [8:0] next_chip);
        lane_period_t result;
        logic         sttd;
        logic [9:0]   node;
        logic [3:0]   log_period;
        logic [8:0]   low_mask;
        sttd = node_sttd[0];
        node = {node_sttd[10] & !sttd, node_sttd[9:1]};
        log_period = 4'd8;
        for (int level = 2; level <= 9; level++) begin
            if (node[level]) begin
                log_period = 4'(level) + {3'd0, sttd};
            end
        end
        result.idle = node[9:2] == 8'd0;
        result.period = 3'(log_period - 4'd2);
        result.phase = (log_period == 4'd9) & (sttd ? node_sttd[10] : odd_offset);
        low_mask = 9'((10'd1 << log_period) - 10'd1);
        result.boundary = ((next_chip ^ {result.phase, 8'd0}) & low_mask) == 9'd0;
        return result;
    endfunction

    // request stage 1, from the record read three cycles ago
    lane_period_t period_a;
    lane_period_t period_b;
    logic         period_valid;
    logic [8:0]   period_chip;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            period_valid <= 1'b0;
        end else begin
            period_valid <= read_tag[2];
        end
    end

    always_ff @(posedge gclk) begin
        period_a <= period_of(record[19:9], record[4], chip[8:0] + 9'd1);
        period_b <= period_of(record[51:41], record[36], chip[8:0] + 9'd1);
        period_chip <= chip[8:0];
    end

    // request stage 2: flip, slot period, mask of lanes ending at the next flip
    logic [4:0] stage_slot;
    logic       flip;
    logic [2:0] next_class;
    logic       next_phase;
    logic [8:0] next_flip;
    logic [1:0] next_mask;
    logic       raise;
    logic       late;

    assign stage_slot = cycle - 5'd4;
    assign flip = period_valid & (period_a.boundary | period_b.boundary);

    always_comb begin
        if (period_a.period == 3'd7 && period_b.period == 3'd7 && period_a.phase != period_b.phase) begin
            next_class = 3'd6;
        end else if (period_a.period < period_b.period) begin
            next_class = period_a.period;
        end else begin
            next_class = period_b.period;
        end
        next_phase = (next_class == 3'd7) & period_a.phase;
        if (next_phase) begin
            next_flip = 9'h100;
        end else begin
            next_flip = (period_chip | 9'((10'd4 << next_class) - 10'd1)) + 9'd1;
        end
        next_mask[0] = lane_boundary(period_a.period, period_a.phase, next_flip);
        next_mask[1] = lane_boundary(period_b.period, period_b.phase, next_flip);
    end

    function automatic logic lane_boundary(input logic [2:0] period, input logic phase, input logic [8:0] at);
        logic [8:0] low_mask;
        low_mask = 9'((10'd4 << period) - 10'd1);
        return ((at ^ {phase, 8'd0}) & low_mask) == 9'd0;
    endfunction

    assign raise = period_valid & pair_run & due[stage_slot] & (state[stage_slot] == IDLE) & !flip;
    assign late = period_valid & pair_run & due[stage_slot] & (state[stage_slot] != IDLE);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            refill_late <= 1'b0;
        end else begin
            refill_late <= late & !settling;
        end
    end

    // candidate: smallest class, then lowest slot
    logic [SLOTS-1:0] waiting;
    logic [7:0]       class_present;
    logic [2:0]       best_class;
    logic [SLOTS-1:0] eligible;
    logic [SLOTS-1:0] chosen;
    logic [4:0]       chosen_slot;
    logic             chosen_phase;
    logic [1:0]       chosen_mask;
    logic [1:0]       chosen_idle;

    always_comb begin
        for (int k = 0; k < SLOTS; k++) begin
            waiting[k] = state[k] == WAITING;
        end
        for (int c = 0; c < 8; c++) begin
            class_present[c] = 1'b0;
            for (int k = 0; k < SLOTS; k++) begin
                class_present[c] |= waiting[k] & (slot_class[k] == 3'(c));
            end
        end
        best_class = 3'd7;
        for (int c = 7; c >= 0; c--) begin
            if (class_present[c]) begin
                best_class = 3'(c);
            end
        end
        for (int k = 0; k < SLOTS; k++) begin
            eligible[k] = waiting[k] & (slot_class[k] == best_class);
        end
        chosen = eligible & (~eligible + 24'd1);
        chosen_slot = 5'd0;
        chosen_phase = 1'b0;
        chosen_mask = 2'd0;
        chosen_idle = 2'd0;
        for (int k = 0; k < SLOTS; k++) begin
            chosen_slot |= chosen[k] ? 5'(k) : 5'd0;
            chosen_phase |= chosen[k] & slot_phase[k];
            chosen_mask |= chosen[k] ? slot_mask[k] : 2'd0;
            chosen_idle |= chosen[k] ? slot_idle[k] : 2'd0;
        end
    end

    // a grant arrives one cycle after the candidate it takes was shown
    logic       shown_valid;
    logic [4:0] shown_slot;
    logic       granted;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            shown_valid <= 1'b0;
            shown_slot <= 5'd0;
        end else begin
            shown_valid <= cand_valid;
            shown_slot <= cand_slot;
        end
    end

    assign granted = grant & shown_valid;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand_slot <= 5'd0;
            cand_class <= 3'd0;
            cand_phase <= 1'b0;
            cand_mask <= 2'd0;
            cand_idle <= 2'd0;
        end else begin
            cand_valid <= (|waiting) & (credit_used != 2'(ENTRIES)) & !sweep;
            cand_slot <= chosen_slot;
            cand_class <= best_class;
            cand_phase <= chosen_phase;
            cand_mask <= chosen_mask;
            cand_idle <= chosen_idle;
        end
    end

    // broadcast into the refill buffer
    // the copy read is the one in use at the request, which has flipped once if due is set again
    logic       delivered;
    logic [1:0] free_entry;

    assign delivered = bc_valid & (bc_pair == 4'(INDEX)) & (state[bc_slot] == SERVING);

    always_comb begin
        free_entry = 2'd0;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (!entry_valid[e]) begin
                free_entry = 2'(e);
            end
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry_started <= '0;
            credit_used <= 2'd0;
        end else if (sweep) begin
            entry_valid <= '0;
            entry_started <= '0;
            credit_used <= 2'd0;
        end else begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (delivered && free_entry == 2'(e)) begin
                    entry_valid[e] <= 1'b1;
                    entry_started[e] <= 1'b0;
                end else if (merge_now && merge_entry == 2'(e)) begin
                    entry_valid[e] <= 1'b0;
                end else if (rmw_start && rmw_entry == 2'(e)) begin
                    entry_started[e] <= 1'b1;
                end
            end
            credit_used <= credit_used + {1'b0, granted} - {1'b0, merge_now};
        end
    end

    always_ff @(posedge gclk) begin
        if (delivered) begin
            entry_slot[free_entry] <= bc_slot;
            entry_copy[free_entry] <= copy_select[bc_slot] ^ due[bc_slot];
            entry_rebuild[free_entry] <= bc_rebuild;
            entry_underrun[free_entry] <= bc_underrun;
            entry_record[free_entry] <= {bc_record_b, bc_record_a};
        end
    end

    // slot state
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            copy_select <= '0;
            due <= '1;
            state <= '0;
        end else if (sweep) begin
            copy_select <= '0;
            due <= '1;
            state <= '0;
        end else begin
            for (int k = 0; k < SLOTS; k++) begin
                if (!pair_run) begin
                    due[k] <= 1'b1;
                end else if (period_valid && stage_slot == 5'(k)) begin
                    due[k] <= flip | (due[k] & !raise);
                end
                if (flip && stage_slot == 5'(k)) begin
                    copy_select[k] <= !copy_select[k];
                end
                if (raise && stage_slot == 5'(k)) begin
                    state[k] <= WAITING;
                end else if (granted && shown_slot == 5'(k)) begin
                    state[k] <= SERVING;
                end else if (delivered && bc_slot == 5'(k)) begin
                    state[k] <= BUFFERED;
                end else if (merge_now && entry_slot[merge_entry] == 5'(k)) begin
                    state[k] <= IDLE;
                end
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int k = 0; k < SLOTS; k++) begin
            if (raise && stage_slot == 5'(k)) begin
                slot_class[k] <= next_class;
                slot_phase[k] <= next_phase;
                slot_mask[k] <= next_mask;
                slot_idle[k] <= {period_b.idle, period_a.idle};
            end
        end
    end

    always_comb begin
        for (int k = 0; k < SLOTS; k++) begin
            slot_busy[k] = state[k] != IDLE;
        end
    end

    assign any_outstanding = |slot_busy;

    // gate activity
    assign activity = pair_run | sweep | bist_mode | (|entry_valid);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            linger <= 3'd0;
        end else if (activity) begin
            linger <= 3'd7;
        end else if (linger != 3'd0) begin
            linger <= linger - 3'd1;
        end
    end

endmodule
