module csum_sched_access
    import csum_pkg::*;
#(
    parameter int LANES = 12,
    localparam int PAIRS = LANES / 2,
    localparam int SLOTS = 24 * LANES
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   in_valid,
    input  logic [8:0]             in_slot,
    output logic                   in_ack,
    input  logic                   pr_req,
    input  logic                   pr_write,
    input  logic                   pr_active,
    input  logic [9:0]             pr_addr,
    input  logic [24:0]            pr_wdata,
    output logic                   pr_done,
    output logic [1:0]             pr_status,
    output logic [31:0]            pr_rdata,
    input  logic [PAIRS-1:0][23:0] slot_busy,
    input  logic [39:0]            active_word,
    input  logic [36:0]            pending_word,
    output logic                   request,
    output logic                   request_modify,
    input  logic                   go,
    output logic                   reserve,
    output logic                   read_active,
    output logic                   read_pending,
    output logic                   write_pending,
    output logic [3:0]             write_fields,
    output logic [36:0]            write_data,
    output logic                   write_queue,
    output logic [8:0]             address,
    output logic [8:0]             queue_address,
    output logic                   overflow_set,
    output logic                   bad_slot_set,
    output logic                   busy
);

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_ISSUED,
        ACCESS_READING,
        ACCESS_DECIDE
    } access_state_t;

    // write_fields bits
    localparam int FIELD_SET = 0;
    localparam int FIELD_OFFSET = 1;
    localparam int FIELD_ARM = 2;
    localparam int FIELD_POINTER = 3;

    access_state_t state;
    logic          ring_waiting;
    logic          ring_turn;
    logic          ring_op;
    logic          ring_write;
    logic          ring_choice;
    logic          input_choice;
    logic          slot_bad;
    logic [8:0]    ring_number;
    logic          ring_active;
    logic          ring_high;
    logic [4:0]    ring_lane;
    logic [3:0]    ring_pair;
    logic [4:0]    ring_slot;
    logic [31:0]   ring_busy;
    logic          slot_waiting;
    logic          full;
    logic          refused;
    logic [39:0]   ring_word;
    logic [31:0]   ring_data;

    assign ring_number = pr_addr[9:1];
    assign ring_active = pr_active;
    assign ring_high = pr_addr[0];

    // input words and ring accesses take turns
    assign ring_choice = ring_waiting & (ring_turn | !in_valid);
    assign input_choice = in_valid & !ring_choice;
    assign slot_bad = in_slot >= 9'(SLOTS);

    always_comb begin
        request = 1'b0;
        request_modify = 1'b0;
        read_active = 1'b0;
        read_pending = 1'b0;
        address = in_slot;
        if (state == ACCESS_IDLE) begin
            request = ring_choice | (input_choice & !slot_bad);
            request_modify = input_choice | (ring_choice & pr_write);
            read_active = input_choice | (ring_choice & ring_active);
            read_pending = input_choice | (ring_choice & !ring_active);
            if (ring_choice) begin
                address = ring_number;
            end
        end else if ((state == ACCESS_DECIDE) & ring_op) begin
            address = ring_number;
        end
    end

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ACCESS_IDLE;
            ring_waiting <= 1'b0;
            ring_turn <= 1'b0;
            ring_op <= 1'b0;
            ring_write <= 1'b0;
        end else begin
            if (pr_req) begin
                ring_waiting <= 1'b1;
            end
            case (state)
                ACCESS_IDLE: begin
                    if (request & go) begin
                        state <= ACCESS_ISSUED;
                        ring_op <= ring_choice;
                        ring_write <= ring_choice & pr_write;
                        ring_turn <= !ring_choice;
                        if (ring_choice) begin
                            ring_waiting <= 1'b0;
                        end
                    end
                end
                ACCESS_ISSUED: begin
                    state <= ACCESS_READING;
                end
                ACCESS_READING: begin
                    state <= ACCESS_DECIDE;
                end
                default: begin
                    state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    assign busy = (state != ACCESS_IDLE) | ring_waiting | pr_done | overflow_set | bad_slot_set;

    // pair and time slot of the ring's channel slot, for its busy flag
    assign ring_lane = 5'(ring_number / 9'd24);

    always_ff @(posedge clk) begin
        if ((state == ACCESS_IDLE) & ring_choice) begin
            ring_pair <= 4'(ring_lane >> 1);
            ring_slot <= 5'(ring_number - 9'(ring_lane) * 9'd24);
        end
    end

    // busy flags of the ring's pair, padded so that no index runs past the arrays
    always_comb begin
        ring_busy = 32'd0;
        for (int p = 0; p < PAIRS; p++) begin
            if (ring_pair == 4'(p)) begin
                ring_busy = {8'd0, slot_busy[p]};
            end
        end
    end

    // sampled one edge after the read, so a request raised later is granted after the write
    always_ff @(posedge clk) begin
        if (state == ACCESS_READING) begin
            slot_waiting <= ring_busy[ring_slot];
        end
    end

    // the write of a read-modify-write lands on the edge three cycles after its read, which is kept free
    assign reserve = (state == ACCESS_DECIDE) & (!ring_op | ring_write);

    // input word, full check, queue word and write pointer
    assign full = 3'(pending_word[PENDING_WP_HI:PENDING_WP_LO] - active_word[ACTIVE_RP_HI:ACTIVE_RP_LO + 4]) >= 3'd4;
    assign write_queue = (state == ACCESS_DECIDE) & !ring_op & !full;
    assign queue_address = {in_slot[6:0], pending_word[PENDING_WP_LO + 1:PENDING_WP_LO]};

    always_comb begin
        in_ack = 1'b0;
        if (state == ACCESS_IDLE) begin
            in_ack = input_choice & slot_bad;
        end else if (state == ACCESS_DECIDE) begin
            in_ack = !ring_op;
        end
    end

    // ring write
    assign refused = pending_word[PENDING_ARM] | slot_waiting;

    always_comb begin
        write_pending = 1'b0;
        write_fields = 4'd0;
        write_data = 37'd0;
        if (write_queue) begin
            write_pending = 1'b1;
            write_fields[FIELD_POINTER] = 1'b1;
            write_data[PENDING_WP_HI:PENDING_WP_LO] = pending_word[PENDING_WP_HI:PENDING_WP_LO] + 3'd1;
        end else if (reserve & ring_op) begin
            write_pending = !refused;
            if (ring_high) begin
                write_fields[FIELD_OFFSET] = 1'b1;
                write_fields[FIELD_ARM] = 1'b1;
                write_data[WORD_OFFSET_HI:WORD_OFFSET_LO] = pr_wdata[7:0];
                write_data[PENDING_ARM] = 1'b1;
            end else begin
                write_fields[FIELD_SET] = 1'b1;
                write_data[SET_BITS-1:0] = pr_wdata;
            end
        end
    end

    // ring read data in the register layout
    assign ring_word = ring_active ? active_word : {3'd0, pending_word};

    always_comb begin
        ring_data = 32'd0;
        if (!ring_high) begin
            ring_data[SET_BITS-1:0] = ring_word[SET_BITS-1:0];
        end else if (ring_active) begin
            ring_data[7:0] = ring_word[WORD_OFFSET_HI:WORD_OFFSET_LO];
            ring_data[22:16] = ring_word[ACTIVE_RP_HI:ACTIVE_RP_LO];
        end else begin
            ring_data[7:0] = ring_word[WORD_OFFSET_HI:WORD_OFFSET_LO];
            ring_data[16] = ring_word[PENDING_ARM];
            ring_data[26:24] = ring_word[PENDING_WP_HI:PENDING_WP_LO];
        end
    end

    always_ff @(posedge clk) begin
        if ((state == ACCESS_DECIDE) & ring_op) begin
            pr_status <= (ring_write & refused) ? PR_BUSY : PR_OK;
            pr_rdata <= ring_data;
        end
    end

    // result and flag pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pr_done <= 1'b0;
            overflow_set <= 1'b0;
            bad_slot_set <= 1'b0;
        end else begin
            pr_done <= (state == ACCESS_DECIDE) & ring_op;
            overflow_set <= (state == ACCESS_DECIDE) & !ring_op & full;
            bad_slot_set <= (state == ACCESS_IDLE) & input_choice & slot_bad;
        end
    end

endmodule
