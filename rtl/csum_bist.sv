module csum_bist #(
    parameter int LANES = 12,
    localparam int PAIRS = LANES / 2,
    localparam int QUEUES = (96 * LANES + 511) / 512,
    localparam int MACROS = PAIRS + QUEUES + 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  bist_en,
    input  logic [3:0]            bist_sel,
    input  logic [8:0]            bist_addr,
    input  logic                  bist_men,
    input  logic                  bist_wen,
    input  logic                  bist_ren,
    input  logic [7:0]            bist_din,
    input  logic [7:0]            bist_wmask,
    output logic [63:0]           bist_dout,
    input  logic                  sched_idle,
    output logic                  sched_hold,
    output logic                  sweep_start,
    output logic                  bist_active,
    output logic                  bist_request,
    output logic                  bist_mode,
    output logic                  mem_hold,
    output logic [8:0]            bus_addr,
    output logic                  bus_men,
    output logic                  bus_wen,
    output logic                  bus_ren,
    output logic [63:0]           bus_din,
    output logic [63:0]           bus_bm,
    output logic [MACROS-1:0]     bus_select,
    input  logic [MACROS*64-1:0]  capture
);

    typedef enum logic [2:0] {
        BIST_IDLE,
        BIST_DRAIN,
        BIST_ENTRY,
        BIST_TEST,
        BIST_EXIT
    } bist_state_t;

    bist_state_t state;
    logic [2:0]  step;
    logic [4:0]  entry_count;
    logic        accept;
    logic        pipe_clock;
    logic        pipe_enable;
    logic        mode_first;
    logic        mode_second;
    logic        hold_first;
    logic        hold_second;
    logic [8:0]  addr_first;
    logic [8:0]  addr_second;
    logic        men_first;
    logic        men_second;
    logic        wen_first;
    logic        wen_second;
    logic        ren_first;
    logic        ren_second;
    logic [7:0]  din_first;
    logic [7:0]  din_second;
    logic [7:0]  wmask_first;
    logic [7:0]  wmask_second;
    logic [3:0]  sel_first;
    logic [3:0]  sel_second;
    logic [7:0]  din_third;
    logic [7:0]  wmask_third;
    logic [3:0]  sel_third;
    logic [3:0]  sel_sampled;
    logic [3:0]  sel_capture;
    logic [5:0]  read_valid;
    logic [63:0] selected;
    logic [63:0] read_word;

    // entry and exit sequence
    // the exit waits until the last hold cycle has reached the macros, so the sweep never meets A_BIST_EN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= BIST_IDLE;
            step <= 3'd0;
            entry_count <= 5'd0;
        end else begin
            if (state == BIST_IDLE) begin
                entry_count <= 5'd0;
            end else if (entry_count != 5'd31) begin
                entry_count <= entry_count + 5'd1;
            end
            case (state)
                BIST_IDLE: begin
                    if (bist_en) begin
                        state <= BIST_DRAIN;
                    end
                end
                BIST_DRAIN: begin
                    step <= 3'd0;
                    if (sched_idle) begin
                        state <= BIST_ENTRY;
                    end
                end
                BIST_ENTRY: begin
                    step <= step + 3'd1;
                    if (step == 3'd3) begin
                        state <= BIST_TEST;
                    end
                end
                BIST_TEST: begin
                    step <= 3'd0;
                    if (!bist_en) begin
                        state <= BIST_EXIT;
                    end
                end
                BIST_EXIT: begin
                    step <= step + 3'd1;
                    if (step == 3'd6) begin
                        state <= BIST_IDLE;
                    end
                end
                default: begin
                    state <= BIST_IDLE;
                end
            endcase
        end
    end

    assign bist_active = (state != BIST_IDLE);
    assign bist_request = bist_en | bist_active;
    assign sched_hold = bist_active;

    // the sweep also runs once after every core reset, so the flop comes out of reset set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_start <= 1'b1;
        end else begin
            sweep_start <= (state == BIST_EXIT) & (step == 3'd6);
        end
    end

    // accesses are taken from the 32nd cycle after the request
    assign accept = bist_en & (state == BIST_TEST) & (entry_count == 5'd31);

    // bus pipeline, clocked only in and just after BIST, and in reset for the two-state simulation
    assign pipe_enable = bist_active | hold_first | hold_second | mem_hold | (read_valid != 6'd0) | !rst_n;

    csum_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gclk        (pipe_clock)
    );

    // north register
    always_ff @(posedge pipe_clock or negedge rst_n) begin
        if (!rst_n) begin
            mode_first <= 1'b0;
            hold_first <= 1'b0;
            men_first <= 1'b0;
            wen_first <= 1'b0;
            ren_first <= 1'b0;
        end else begin
            mode_first <= ((state == BIST_ENTRY) & (step >= 3'd2)) | (state == BIST_TEST) | ((state == BIST_EXIT) & (step < 3'd2));
            hold_first <= (state == BIST_ENTRY) | (state == BIST_TEST) | ((state == BIST_EXIT) & (step < 3'd4));
            men_first <= accept & bist_men;
            wen_first <= accept & bist_wen;
            ren_first <= accept & bist_ren;
        end
    end

    always_ff @(posedge pipe_clock) begin
        addr_first <= bist_addr;
        din_first <= bist_din;
        wmask_first <= bist_wmask;
        sel_first <= bist_sel;
    end

    // second stage
    always_ff @(posedge pipe_clock or negedge rst_n) begin
        if (!rst_n) begin
            mode_second <= 1'b0;
            hold_second <= 1'b0;
            men_second <= 1'b0;
            wen_second <= 1'b0;
            ren_second <= 1'b0;
        end else begin
            mode_second <= mode_first;
            hold_second <= hold_first;
            men_second <= men_first;
            wen_second <= wen_first;
            ren_second <= ren_first;
        end
    end

    always_ff @(posedge pipe_clock) begin
        addr_second <= addr_first;
        din_second <= din_first;
        wmask_second <= wmask_first;
        sel_second <= sel_first;
    end

    // third stage, driving the macros
    always_ff @(posedge pipe_clock or negedge rst_n) begin
        if (!rst_n) begin
            bist_mode <= 1'b0;
            mem_hold <= 1'b0;
            bus_men <= 1'b0;
            bus_wen <= 1'b0;
            bus_ren <= 1'b0;
            bus_select <= '0;
        end else begin
            bist_mode <= mode_second;
            mem_hold <= hold_second;
            bus_men <= men_second;
            bus_wen <= wen_second;
            bus_ren <= ren_second;
            for (int m = 0; m < MACROS; m++) begin
                bus_select[m] <= (sel_second == 4'(m));
            end
        end
    end

    always_ff @(posedge pipe_clock) begin
        bus_addr <= addr_second;
        din_third <= din_second;
        wmask_third <= wmask_second;
        sel_third <= sel_second;
    end

    // byte lanes fan out from one flop each
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            bus_din[8 * b +: 8] = din_third;
            bus_bm[8 * b +: 8] = {8{wmask_third[b]}};
        end
    end

    // read return
    // reads are tracked from the north register (bit 0) to the output register (bit 5)
    always_ff @(posedge pipe_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 6'd0;
        end else begin
            read_valid <= {read_valid[4:0], accept & bist_men & bist_ren};
        end
    end

    always_ff @(posedge pipe_clock) begin
        sel_sampled <= sel_third;
        sel_capture <= sel_sampled;
    end

    always_comb begin
        selected = 64'd0;
        for (int m = 0; m < MACROS; m++) begin
            if (sel_capture == 4'(m)) begin
                selected = capture[64 * m +: 64];
            end
        end
    end

    always_ff @(posedge pipe_clock) begin
        read_word <= selected;
    end

    always_ff @(posedge pipe_clock or negedge rst_n) begin
        if (!rst_n) begin
            bist_dout <= 64'd0;
        end else if (read_valid[5]) begin
            bist_dout <= read_word;
        end
    end

endmodule
