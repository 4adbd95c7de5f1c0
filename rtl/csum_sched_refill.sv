module csum_sched_refill
    import csum_pkg::*;
#(
    parameter int LANES = 12,
    localparam int QUEUES = (96 * LANES + 511) / 512
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 issue,
    input  logic                 issue_sram,
    input  logic                 issue_lane,
    input  logic                 issue_idle,
    input  logic                 issue_last,
    input  logic [3:0]           issue_pair,
    input  logic [4:0]           issue_slot,
    input  logic [1:0]           issue_mask,
    input  logic [8:0]           issue_channel,
    input  logic [7:0]           issue_chip_high,
    input  logic                 issue_boundary,
    input  logic [3:0]           issue_carriers,
    input  logic [39:0]          active_word,
    input  logic [36:0]          pending_word,
    input  logic [6:0]           pending_pointer,
    input  logic [QUEUES*64-1:0] queue_words,
    output logic                 reserve_soon,
    output logic                 reserve_active,
    output logic                 reserve_pending,
    output logic                 active_write,
    output logic                 pending_write,
    output logic                 clear_arm,
    output logic [8:0]           write_channel,
    output logic [39:0]          active_data,
    output logic                 queue_read,
    output logic [1:0]           queue_index,
    output logic [8:0]           queue_address,
    output logic                 busy,
    output logic                 bc_valid,
    output logic [3:0]           bc_pair,
    output logic [4:0]           bc_slot,
    output logic [1:0]           bc_rebuild,
    output logic [1:0]           bc_underrun,
    output logic [31:0]          bc_record_a,
    output logic [31:0]          bc_record_b
);

    typedef struct packed {
        logic       sram;
        logic       lane;
        logic       last;
        logic [3:0] pair;
        logic [4:0] slot;
        logic [1:0] mask;
    } tag_t;

    typedef struct packed {
        tag_t       tag;
        logic       idle;
        logic [8:0] channel;
        logic [3:0] remainder;
        logic [3:0] next_remainder;
        logic       boundary;
        logic [3:0] carriers;
    } lookup_t;

    typedef struct packed {
        tag_t        tag;
        logic [8:0]  channel;
        logic [3:0]  carriers;
        logic        take;
        logic        write_active;
        logic        write_pending;
        logic [24:0] set;
        logic [7:0]  offset;
        logic [6:0]  pointer;
        logic [2:0]  write_pointer;
    } decide_t;

    typedef struct packed {
        tag_t        tag;
        logic [1:0]  queue_select;
        logic [23:0] record_high;
        logic        phase;
        logic        sttd;
        logic        read;
        logic        underrun;
        logic [3:0]  index;
    } build_t;

    logic [7:1]  stage_valid;

    tag_t        stage1_tag;
    logic        stage1_idle;
    logic [8:0]  stage1_channel;
    logic [7:0]  stage1_chip_high;
    logic        stage1_boundary;
    logic [3:0]  stage1_carriers;
    logic [3:0]  chip_remainder;
    logic [3:0]  next_remainder;
    lookup_t     stage2;
    lookup_t     stage3;
    decide_t     stage4;
    build_t      stage5;
    build_t      stage6;
    build_t      stage7;

    logic [24:0] active_set;
    logic [7:0]  active_offset;
    logic [6:0]  active_pointer;
    logic [6:0]  pointer;
    logic [24:0] pending_set;
    logic [7:0]  pending_offset;
    logic        pending_armed;
    logic [3:0]  offset_remainder;
    logic        take;
    logic        long_period;
    logic        gap;
    logic        kept;
    logic [1:0]  active_carrier;
    logic        active_sending;
    logic [6:0]  taken_pointer;
    decide_t     decide;

    logic [1:0]  carrier;
    logic        enabled;
    logic        sttd;
    logic [6:0]  available;
    logic        short_queue;
    logic        sending;
    logic        read;
    logic        underrun;
    logic [6:0]  next_pointer;
    logic [9:0]  node;
    logic        mapped;
    build_t      build;

    logic [63:0] word;
    logic [3:0]  first_symbol;
    logic [3:0]  second_symbol;
    logic [7:0]  symbol_bits;
    logic [31:0] record;
    logic [31:0] held_record;
    logic        held_underrun;

    // pipeline valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 7'd0;
        end else begin
            stage_valid <= {stage_valid[6:1], issue};
        end
    end

    assign busy = (stage_valid != 7'd0) | bc_valid;

    // stage 1, N / 256 modulo 10
    always_ff @(posedge clk) begin
        stage1_tag <= '{sram: issue_sram, lane: issue_lane, last: issue_last, pair: issue_pair, slot: issue_slot, mask: issue_mask};
        stage1_idle <= issue_idle;
        stage1_channel <= issue_channel;
        stage1_chip_high <= issue_chip_high;
        stage1_boundary <= issue_boundary;
        stage1_carriers <= issue_carriers;
    end

    csum_sched_mod10 u_chip_mod10 (
        .value     (stage1_chip_high),
        .remainder (chip_remainder)
    );

    assign next_remainder = (chip_remainder == 4'd9) ? 4'd0 : chip_remainder + 4'd1;

    assign reserve_soon = stage_valid[1] & stage1_tag.sram;

    // stage 2, parameter SRAM read
    always_ff @(posedge clk) begin
        stage2 <= '{tag: stage1_tag, idle: stage1_idle, channel: stage1_channel, remainder: chip_remainder, next_remainder: next_remainder, boundary: stage1_boundary, carriers: stage1_carriers};
        stage3 <= stage2;
    end

    // stage 3, take decision and pointer rules
    assign active_set = active_word[SET_BITS-1:0];
    assign active_offset = active_word[WORD_OFFSET_HI:WORD_OFFSET_LO];
    assign active_pointer = active_word[ACTIVE_RP_HI:ACTIVE_RP_LO];
    assign pending_set = pending_word[SET_BITS-1:0];
    assign pending_offset = pending_word[WORD_OFFSET_HI:WORD_OFFSET_LO];
    assign pending_armed = pending_word[PENDING_ARM];

    csum_sched_mod10 u_offset_mod10 (
        .value     (pending_offset),
        .remainder (offset_remainder)
    );

    // N - 256 * offset is a multiple of 2,560 when N is a multiple of 256 and both agree modulo 10
    assign take = pending_armed & stage3.boundary & (offset_remainder == stage3.remainder);

    // a 512-chip lane whose pending set starts 256 chips after N sends nothing until that take
    // an idle lane's active word was not read, and its set is idle unless it takes one
    assign long_period = active_set[SET_STTD] ? active_set[SET_NODE_LO + 8] : active_set[SET_NODE_HI];
    assign gap = !stage3.idle & pending_armed & stage3.boundary & long_period & (offset_remainder == stage3.next_remainder);
    assign kept = !stage3.idle & !gap;
    assign active_carrier = active_set[SET_CARRIER_HI:SET_CARRIER_LO];
    assign active_sending = (active_set[SET_NODE_HI:SET_NODE_LO + 2] != 8'd0) & stage3.carriers[active_carrier];

    // an idle lane takes the read pointer from its copy in the pending word
    // the copy is written at every take and gap, and the pointer of an idle lane does not move in between
    assign pointer = stage3.idle ? pending_pointer : active_pointer;

    always_comb begin
        if (pending_set[SET_START] & (pointer[3:0] != 4'd0)) begin
            taken_pointer = {pointer[6:4] + 3'd1, 4'd0};
        end else if (pending_set[SET_STTD] & pointer[0]) begin
            taken_pointer = pointer + 7'd1;
        end else begin
            taken_pointer = pointer;
        end
    end

    always_comb begin
        decide.tag = stage3.tag;
        decide.channel = stage3.channel;
        decide.carriers = stage3.carriers;
        decide.take = take;
        decide.write_active = take | (kept & active_sending);
        decide.write_pending = take | gap;
        decide.set = take ? pending_set : (kept ? active_set : '0);
        decide.offset = take ? pending_offset : active_offset;
        decide.pointer = take ? taken_pointer : pointer;
        decide.write_pointer = pending_word[PENDING_WP_HI:PENDING_WP_LO];
    end

    always_ff @(posedge clk) begin
        stage4 <= decide;
    end

    // stage 4, symbol count, parameter writes and queue read
    assign carrier = stage4.set[SET_CARRIER_HI:SET_CARRIER_LO];
    assign enabled = stage4.set[SET_NODE_HI:SET_NODE_LO + 2] != 8'd0;
    assign sttd = stage4.set[SET_STTD];
    assign available = {stage4.write_pointer, 4'd0} - stage4.pointer;
    assign short_queue = (available == 7'd0) | (sttd & (available == 7'd1));
    assign sending = enabled & stage4.carriers[carrier];
    assign read = sending & !short_queue;

    // a set taken at an underrun has no symbol to repeat and gets the zero symbol
    assign underrun = sending & short_queue & !stage4.take;
    assign next_pointer = stage4.pointer + (read ? (sttd ? 7'd2 : 7'd1) : 7'd0);

    // write edges are kept only where a take, a gap or a symbol can change the words
    assign reserve_active = stage_valid[4] & stage4.tag.sram & stage4.write_active;
    assign reserve_pending = stage_valid[4] & stage4.tag.sram & stage4.write_pending;
    assign active_write = reserve_active & (stage4.take | read);
    assign pending_write = reserve_pending;
    assign clear_arm = reserve_pending & stage4.take;
    assign write_channel = stage4.channel;
    assign active_data = {next_pointer, stage4.offset, stage4.set};
    assign queue_read = reserve_active & read;
    assign queue_index = stage4.channel[8:7];
    assign queue_address = {stage4.channel[6:0], stage4.pointer[5:4]};

    // STTD records carry the phase bit in the top node bit
    assign node = sttd ? {stage4.offset[0], stage4.set[SET_NODE_HI-1:SET_NODE_LO]} : stage4.set[SET_NODE_HI:SET_NODE_LO];
    assign mapped = (read | underrun) & stage4.set[SET_MAP];

    always_comb begin
        build.tag = stage4.tag;
        build.queue_select = stage4.channel[8:7];
        build.record_high = enabled ? {carrier, stage4.set[SET_GAIN_HI:SET_GAIN_LO], node, sttd, mapped} : 24'd0;
        build.phase = enabled & stage4.offset[0];
        build.sttd = enabled & sttd;
        build.read = read;
        build.underrun = underrun;
        build.index = stage4.pointer[3:0];
    end

    // stages 5 and 6, queue SRAM read
    always_ff @(posedge clk) begin
        stage5 <= build;
        stage6 <= stage5;
        stage7 <= stage6;
    end

    // stage 7, record
    always_comb begin
        word = 64'd0;
        for (int q = 0; q < QUEUES; q++) begin
            if (stage7.queue_select == 2'(q)) begin
                word = queue_words[64 * q +: 64];
            end
        end
    end

    assign first_symbol = word[4 * stage7.index +: 4];
    assign second_symbol = word[4 * {stage7.index[3:1], 1'b1} +: 4];

    always_comb begin
        if (stage7.sttd) begin
            symbol_bits = stage7.read ? {second_symbol, first_symbol} : 8'd0;
        end else begin
            symbol_bits = {3'd0, stage7.phase, stage7.read ? first_symbol : 4'd0};
        end
    end

    assign record = {stage7.record_high, symbol_bits};

    // broadcast, the first lane of a refill waits for the other
    always_ff @(posedge clk) begin
        if (stage_valid[7] & !stage7.tag.last) begin
            held_record <= record;
            held_underrun <= stage7.underrun;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_valid <= 1'b0;
        end else begin
            bc_valid <= stage_valid[7] & stage7.tag.last;
        end
    end

    always_ff @(posedge clk) begin
        bc_pair <= stage7.tag.pair;
        bc_slot <= stage7.tag.slot;
        bc_rebuild <= stage7.tag.mask;
        bc_underrun <= stage7.tag.mask & (stage7.tag.lane ? {stage7.underrun, held_underrun} : {held_underrun, stage7.underrun});
        bc_record_a <= stage7.tag.lane ? held_record : record;
        bc_record_b <= stage7.tag.lane ? record : held_record;
    end

endmodule
