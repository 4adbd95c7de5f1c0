module csum_registers
    import csum_pkg::*;
#(
    parameter int LANES = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        req,
    input  logic [15:0] address,
    input  logic        write,
    input  logic [31:0] wdata,
    output logic        ack,
    output logic [2:0]  status,
    output logic [31:0] rdata,
    output logic        core_ready,
    input  logic        started,
    input  logic        chip_start,
    input  logic        frame_start,
    input  logic [15:0] chip,
    input  logic [11:0] frame,
    input  logic        timing_error_set,
    input  logic        overflow_set,
    input  logic        bad_slot_set,
    input  logic        refill_late,
    input  logic        sweep_start,
    input  logic        sweep_busy,
    input  logic        bist_active,
    input  logic        bist_request,
    input  logic        carrier_clear,
    output logic        pr_req,
    output logic        pr_write,
    output logic [13:0] pr_addr,
    output logic [31:0] pr_wdata,
    input  logic        pr_done,
    input  logic [1:0]  pr_status,
    input  logic [31:0] pr_rdata,
    output logic [3:0]  applied_mask,
    output logic [3:0]  next_mask,
    output logic        block_active,
    output logic [35:0] scramble_code,
    output logic [3:0]  scramble_written
);

    localparam int SLOTS = 24 * LANES;
    localparam logic [15:0] SAMPLE_CHIP = 16'(CHIPS_PER_FRAME - 2048);

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_EXECUTE,
        ACCESS_PARAMETER
    } access_state_t;

    logic          request_sync;
    access_state_t state;
    logic          start;
    logic          withdrawn;
    logic          access_clock;
    logic          access_enable;
    logic [15:0]   held_address;
    logic          held_write;
    logic [31:0]   held_wdata;
    logic          ready_now;
    logic          local_valid;
    logic          parameter_hit;
    logic          parameter_valid;
    logic [31:0]   local_rdata;
    logic [10:0]   slot;
    logic          complete;
    logic [2:0]    complete_status;
    logic [31:0]   complete_rdata;
    logic          carrier_write;
    logic          status_write;
    logic [3:0]    scramble_write;
    logic [3:0]    requested;
    logic          sample_now;
    logic [3:0]    sampled;
    logic          sample_taken;
    logic [3:0]    upcoming;
    logic          force_off;
    logic [3:0]    flags;
    logic [8:0]    code [4];

    // crossing from the ring
    csum_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (request_sync)
    );

    // core ready
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= !(sweep_start | sweep_busy | bist_request);
        end
    end

    assign ready_now = core_ready & !bist_request;

    // access sequence
    assign start = request_sync & !ack & (state == ACCESS_IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ACCESS_IDLE;
            pr_req <= 1'b0;
        end else begin
            pr_req <= 1'b0;
            case (state)
                ACCESS_IDLE: begin
                    if (start) begin
                        state <= ACCESS_EXECUTE;
                    end
                end
                ACCESS_EXECUTE: begin
                    if (ready_now & parameter_valid) begin
                        state <= ACCESS_PARAMETER;
                        pr_req <= 1'b1;
                    end else begin
                        state <= ACCESS_IDLE;
                    end
                end
                ACCESS_PARAMETER: begin
                    if (pr_done) begin
                        state <= ACCESS_IDLE;
                    end
                end
                default: begin
                    state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // an access whose request fell ends without an acknowledge, because a ring reset can cut a
    // parameter access that waits for the arbiter, and the next request would take its late result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            withdrawn <= 1'b0;
        end else if (start) begin
            withdrawn <= 1'b0;
        end else if (!request_sync) begin
            withdrawn <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (complete & request_sync & !withdrawn) begin
            ack <= 1'b1;
        end else if (!request_sync) begin
            ack <= 1'b0;
        end
    end

    // access bank, clocked only around an access
    // open in reset so that the gated flops with asynchronous reset see it in a two-state simulation
    assign access_enable = start | (state != ACCESS_IDLE) | !rst_n;

    csum_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_enable),
        .test_enable (scan_en),
        .gclk        (access_clock)
    );

    // the request and the result are held data of the crossing, so no reset clears them
    always_ff @(posedge access_clock) begin
        if (start) begin
            held_address <= address;
            held_write <= write;
            held_wdata <= wdata;
        end
    end

    always_ff @(posedge access_clock) begin
        if (complete) begin
            status <= complete_status;
            rdata <= complete_rdata;
        end
    end

    // identification word
    // Each bit comes from a tie cell with its opposite placed beside it, so that a metal-only
    // change can give a revision its own value.
    localparam logic [31:0] ID_WORD = {ID_CODE, 8'(LANES), REFILL_ORDER, REVISION};

    logic [31:0] id_value;

    csum_id_ties #(
        .VALUE (ID_WORD)
    ) u_id (
        .value (id_value)
    );

    // address decode
    assign slot = held_address[11:1];
    assign parameter_hit = (held_address[15:12] == ADDR_PENDING[15:12]) | (held_address[15:12] == ADDR_ACTIVE[15:12]);
    assign parameter_valid = parameter_hit & (slot < 11'(SLOTS)) & !(held_write & (held_address[15:12] == ADDR_ACTIVE[15:12]));

    always_comb begin
        local_valid = 1'b1;
        local_rdata = 32'd0;
        case (held_address)
            ADDR_ID: begin
                local_rdata = id_value;
                local_valid = !held_write;
            end
            ADDR_CARRIER: begin
                local_rdata = {24'd0, applied_mask, requested};
            end
            ADDR_STATUS: begin
                local_rdata = {20'd0, block_active, bist_active, started, core_ready, 4'd0, flags};
            end
            ADDR_UNDERRUN: begin
                local_rdata = 32'd0;
            end
            ADDR_FRAME: begin
                local_rdata = {4'd0, chip, frame};
                local_valid = !held_write;
            end
            ADDR_SCRAMBLE,
            ADDR_SCRAMBLE + 16'd1,
            ADDR_SCRAMBLE + 16'd2,
            ADDR_SCRAMBLE + 16'd3: begin
                local_rdata = {23'd0, code[held_address[1:0]]};
            end
            default: begin
                local_valid = 1'b0;
            end
        endcase
    end

    // completion
    always_comb begin
        complete = 1'b0;
        complete_status = ACCESS_ERROR;
        complete_rdata = 32'd0;
        if (state == ACCESS_EXECUTE) begin
            if (!ready_now) begin
                complete = 1'b1;
            end else if (local_valid) begin
                complete = 1'b1;
                complete_status = ACCESS_OK;
                complete_rdata = held_write ? 32'd0 : local_rdata;
            end else if (!parameter_valid) begin
                complete = 1'b1;
            end
        end
        if ((state == ACCESS_PARAMETER) & pr_done) begin
            complete = 1'b1;
            case (pr_status)
                PR_OK: complete_status = ACCESS_OK;
                PR_BUSY: complete_status = ACCESS_REFUSED;
                default: complete_status = ACCESS_ERROR;
            endcase
            if (!held_write & (pr_status == PR_OK)) begin
                complete_rdata = pr_rdata;
            end
        end
    end

    // parameter words
    assign pr_write = held_write;
    assign pr_addr = held_address[13:0] - ADDR_PENDING[13:0];
    assign pr_wdata = held_wdata;

    // register writes
    assign carrier_write = (state == ACCESS_EXECUTE) & ready_now & held_write & (held_address == ADDR_CARRIER);
    assign status_write = (state == ACCESS_EXECUTE) & ready_now & held_write & (held_address == ADDR_STATUS);

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            scramble_write[c] = (state == ACCESS_EXECUTE) & ready_now & held_write & (held_address == ADDR_SCRAMBLE + 16'(c));
        end
    end

    always_ff @(posedge access_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 4; c++) begin
                code[c] <= 9'd0;
            end
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (scramble_write[c]) begin
                    code[c] <= held_wdata[8:0];
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            scramble_code[9 * c +: 9] = code[c];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scramble_written <= 4'd0;
        end else begin
            scramble_written <= scramble_write;
        end
    end

    // sticky flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 4'd0;
        end else begin
            if (status_write) begin
                flags <= flags & ~held_wdata[3:0];
            end
            if (timing_error_set) begin
                flags[0] <= 1'b1;
            end
            if (overflow_set) begin
                flags[1] <= 1'b1;
            end
            if (bad_slot_set) begin
                flags[2] <= 1'b1;
            end
            if (refill_late) begin
                flags[3] <= 1'b1;
            end
        end
    end

    // carrier masks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            requested <= 4'd0;
        end else if (carrier_write) begin
            requested <= held_wdata[3:0];
        end else if (carrier_clear) begin
            requested <= 4'd0;
        end
    end

    // sample for the next frame start
    // a write in the sample cycle itself lands after the sample, so it counts for the frame start after
    assign sample_now = chip_start & (chip == SAMPLE_CHIP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sampled <= 4'd0;
            sample_taken <= 1'b0;
        end else if (carrier_clear) begin
            sampled <= 4'd0;
            sample_taken <= 1'b0;
        end else if (sample_now) begin
            sampled <= requested;
            sample_taken <= 1'b1;
        end else if (frame_start) begin
            sample_taken <= 1'b0;
        end
    end

    // mask for the next frame start, also before the counters start
    assign upcoming = sample_taken ? sampled : requested;
    assign next_mask = bist_active ? 4'd0 : upcoming;

    logic off_pending;

    // carriers go off at the next chip period in BIST; the force-off is held until a chip start
    // has cleared the applied mask, so that an entry and exit between two chip starts also clear it
    assign force_off = bist_active | carrier_clear | off_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            off_pending <= 1'b0;
        end else if (chip_start | !started) begin
            off_pending <= 1'b0;
        end else if (force_off) begin
            off_pending <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            applied_mask <= 4'd0;
        end else if (force_off & (chip_start | !started)) begin
            applied_mask <= 4'd0;
        end else if (frame_start) begin
            applied_mask <= upcoming;
        end
    end

    assign block_active = (applied_mask != 4'd0) | (sampled != 4'd0) | (requested != 4'd0);

endmodule
