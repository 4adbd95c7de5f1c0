module csum_timing (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tm_stb,
    input  logic [11:0] tm_frame,
    input  logic        pair_run,
    output logic        run,
    output logic [4:0]  cycle,
    output logic [15:0] chip,
    output logic [11:0] frame,
    output logic        started,
    output logic        timing_error_set,
    output logic        frame_start,
    output logic        chip_start,
    output logic        realign_start,
    output logic        settling
);

    localparam logic [4:0] LAST_CYCLE = 5'd29;
    localparam logic [15:0] LAST_CHIP = 16'd38399;
    localparam logic [10:0] SETTLE_CHIPS = 11'd1025;

    // realignment waiting for the running chip period to end
    logic       pending;
    logic [4:0] gap_first;

    logic       last_cycle;
    logic       last_chip;
    logic       in_time;
    logic       realign;

    logic        next_run;
    logic [4:0]  next_cycle;
    logic [15:0] next_chip;
    logic [11:0] next_frame;
    logic        next_pending;
    logic        next_realign_start;

    assign last_cycle = cycle == LAST_CYCLE;
    assign last_chip = chip == LAST_CHIP;
    assign in_time = run & last_cycle & last_chip & !pending;
    assign realign = tm_stb & started & !in_time;

    // free-running count
    always_comb begin
        next_run = run;
        next_cycle = cycle;
        next_chip = chip;
        next_frame = frame;
        next_pending = pending;
        next_realign_start = 1'b0;
        if (run) begin
            if (!last_cycle) begin
                next_cycle = cycle + 5'd1;
            end else if (pending && gap_first == 5'd0) begin
                next_cycle = 5'd0;
                next_chip = 16'd1;
                next_pending = 1'b0;
                next_realign_start = 1'b1;
            end else if (pending) begin
                next_run = 1'b0;
                next_cycle = gap_first;
                next_pending = 1'b0;
            end else if (last_chip) begin
                next_cycle = 5'd0;
                next_chip = 16'd0;
                next_frame = frame + 12'd1;
            end else begin
                next_cycle = 5'd0;
                next_chip = chip + 16'd1;
            end
        end else if (started) begin
            if (last_cycle) begin
                next_run = 1'b1;
                next_cycle = 5'd0;
                next_chip = 16'd1;
                next_realign_start = 1'b1;
            end else begin
                next_cycle = cycle + 5'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            cycle <= 5'd0;
            chip <= 16'd0;
            frame <= 12'd0;
            started <= 1'b0;
            pending <= 1'b0;
            gap_first <= 5'd0;
            timing_error_set <= 1'b0;
            frame_start <= 1'b0;
            chip_start <= 1'b0;
            realign_start <= 1'b0;
        end else begin
            timing_error_set <= realign;
            if (tm_stb && !started) begin
                run <= 1'b1;
                cycle <= 5'd0;
                chip <= 16'd0;
                frame <= tm_frame;
                started <= 1'b1;
                frame_start <= 1'b1;
                chip_start <= 1'b1;
                realign_start <= 1'b0;
            end else if (realign && !next_run) begin
                // no chip period follows the strobe, so the gap restarts on the new count
                run <= 1'b0;
                cycle <= 5'd0;
                frame <= tm_frame;
                pending <= 1'b0;
                frame_start <= 1'b0;
                chip_start <= 1'b0;
                realign_start <= 1'b0;
            end else begin
                run <= next_run;
                cycle <= next_cycle;
                chip <= next_chip;
                frame <= tm_stb ? tm_frame : next_frame;
                pending <= realign | next_pending;
                frame_start <= next_run && next_cycle == 5'd0 && next_chip == 16'd0;
                chip_start <= next_run && next_cycle == 5'd0;
                realign_start <= next_realign_start;
                if (realign) begin
                    gap_first <= next_cycle == 5'd0 ? 5'd0 : 5'd30 - next_cycle;
                end
            end
        end
    end

    // the refill-late flag waits 1,024 chips after a realignment or a resume
    logic        pair_running;
    logic [10:0] settle_left;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_running <= 1'b0;
            settle_left <= 11'd0;
        end else begin
            pair_running <= pair_run;
            if (realign || (pair_run && !pair_running)) begin
                settle_left <= SETTLE_CHIPS;
            end else if (chip_start && settle_left != 11'd0) begin
                settle_left <= settle_left - 11'd1;
            end
        end
    end

    assign settling = settle_left != 11'd0;

endmodule
