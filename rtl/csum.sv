module csum #(
    parameter int LANES = 12
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         sym_valid,
    output logic         sym_ready,
    input  logic [63:0]  sym_data,
    input  logic [8:0]   sym_slot,
    output logic [255:0] chip_data,
    output logic         chip_stb,
    input  logic         tm_stb,
    input  logic [11:0]  tm_frame,
    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_frame,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_frame,
    input  logic         bist_en,
    input  logic [3:0]   bist_sel,
    input  logic [8:0]   bist_addr,
    input  logic         bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [7:0]   bist_din,
    input  logic [7:0]   bist_wmask,
    output logic [63:0]  bist_dout,
    input  logic         scan_en,
    input  logic         test_mode,
    // the chains are stitched into the netlist, so the RTL leaves scan_in unread
    // verilator lint_off UNUSEDSIGNAL
    input  logic [16:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [16:0]  scan_out
);

    localparam int PAIRS = LANES / 2;
    localparam int QUEUES = (96 * LANES + 511) / 512;
    localparam int MACROS = PAIRS + QUEUES + 2;

    logic core_rst_sync;
    logic ring_rst_sync;

    // timing
    logic        run;
    logic [4:0]  cycle;
    logic [15:0] chip;
    logic [11:0] frame;
    logic        started;
    logic        timing_error_set;
    logic        frame_start;
    logic        chip_start;
    logic        realign_start;
    logic        settling;

    // symbol input
    logic        accept_enable;
    logic        in_valid;
    logic [8:0]  in_slot;
    logic [63:0] in_data;
    logic        in_ack;
    logic        input_idle;

    // refill requests and write broadcast
    logic [PAIRS-1:0]        cand_valid;
    logic [PAIRS-1:0][4:0]   cand_slot;
    logic [PAIRS-1:0][2:0]   cand_class;
    logic [PAIRS-1:0]        cand_phase;
    logic [PAIRS-1:0][1:0]   cand_mask;
    logic [PAIRS-1:0][1:0]   cand_idle;
    logic [PAIRS-1:0]        grant;
    logic [PAIRS-1:0][23:0]  slot_busy;
    logic [PAIRS-1:0]        any_outstanding;
    logic [PAIRS-1:0]        refill_late;
    logic                    bc_valid;
    logic [3:0]              bc_pair;
    logic [4:0]              bc_slot;
    logic [1:0]              bc_rebuild;
    logic [1:0]              bc_underrun;
    logic [31:0]             bc_record_a;
    logic [31:0]             bc_record_b;
    logic                    pair_run;
    logic                    sweep_start;
    logic                    sweep_busy;
    logic                    sched_hold;
    logic                    sched_idle;
    logic                    overflow_set;
    logic                    bad_slot_set;

    // register access and parameter words
    logic        ring_req;
    logic [15:0] ring_address;
    logic        ring_write;
    logic [31:0] ring_wdata;
    logic        core_ack;
    logic [2:0]  core_status;
    logic [31:0] core_rdata;
    logic        core_ready;
    logic        pr_req;
    logic        pr_write;
    logic [13:0] pr_addr;
    logic [31:0] pr_wdata;
    logic        pr_done;
    logic [1:0]  pr_status;
    logic [31:0] pr_rdata;
    logic [3:0]  applied_mask;
    logic [3:0]  next_mask;
    logic        block_active;
    logic [35:0] scramble_code;
    logic [3:0]  scramble_written;

    // lanes to trees to output
    logic [LANES-1:0][3:0][12:0] lane_prod;
    logic [LANES-1:0][1:0]       lane_carrier;
    logic [LANES-1:0]            lane_active;
    logic [15:0][16:0]           tree_sum;
    logic [15:0][21:0]           acc;
    logic                        acc_valid;
    logic [3:0]                  carrier_gate_on;

    // BIST
    logic                     bist_active;
    logic                     bist_request;
    logic                     bist_mode;
    logic                     mem_hold;
    logic [8:0]               bus_addr;
    logic                     bus_men;
    logic                     bus_wen;
    logic                     bus_ren;
    logic [63:0]              bus_din;
    logic [63:0]              bus_bm;
    logic [MACROS-1:0]        bus_select;
    logic [MACROS*64-1:0]     bist_capture;

    assign scan_out = 17'd0;

    // resets
    csum_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync)
    );

    csum_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_sync)
    );

    // counters
    csum_timing u_timing (
        .clk              (core_clk),
        .rst_n            (core_rst_sync),
        .tm_stb           (tm_stb),
        .tm_frame         (tm_frame),
        .pair_run         (pair_run),
        .run              (run),
        .cycle            (cycle),
        .chip             (chip),
        .frame            (frame),
        .started          (started),
        .timing_error_set (timing_error_set),
        .frame_start      (frame_start),
        .chip_start       (chip_start),
        .realign_start    (realign_start),
        .settling         (settling)
    );

    // symbol port
    assign accept_enable = core_ready & !bist_request;

    csum_input u_input (
        .clk           (core_clk),
        .rst_n         (core_rst_sync),
        .scan_en       (scan_en),
        .sym_valid     (sym_valid),
        .sym_data      (sym_data),
        .sym_slot      (sym_slot),
        .accept_enable (accept_enable),
        .sym_ready     (sym_ready),
        .in_valid      (in_valid),
        .in_slot       (in_slot),
        .in_data       (in_data),
        .in_ack        (in_ack),
        .idle          (input_idle)
    );

    // refill scheduler with the parameter and queue SRAMs
    csum_scheduler #(
        .LANES (LANES)
    ) u_sched (
        .clk           (core_clk),
        .rst_n         (core_rst_sync),
        .scan_en       (scan_en),
        .run           (run),
        .cycle         (cycle),
        .chip          (chip),
        .cand_valid    (cand_valid),
        .cand_slot     (cand_slot),
        .cand_class    (cand_class),
        .cand_phase    (cand_phase),
        .cand_mask     (cand_mask),
        .cand_idle     (cand_idle),
        .grant         (grant),
        .slot_busy     (slot_busy),
        .applied_mask  (applied_mask),
        .next_mask     (next_mask),
        .bc_valid      (bc_valid),
        .bc_pair       (bc_pair),
        .bc_slot       (bc_slot),
        .bc_rebuild    (bc_rebuild),
        .bc_underrun   (bc_underrun),
        .bc_record_a   (bc_record_a),
        .bc_record_b   (bc_record_b),
        .sweep_start   (sweep_start),
        .sweep_busy    (sweep_busy),
        .hold          (sched_hold),
        .idle          (sched_idle),
        .in_valid      (in_valid),
        .in_slot       (in_slot),
        .in_data       (in_data),
        .in_ack        (in_ack),
        .input_idle    (input_idle),
        .overflow_set  (overflow_set),
        .bad_slot_set  (bad_slot_set),
        .pr_req        (pr_req),
        .pr_write      (pr_write),
        .pr_addr       (pr_addr),
        .pr_wdata      (pr_wdata),
        .pr_done       (pr_done),
        .pr_status     (pr_status),
        .pr_rdata      (pr_rdata),
        .bist_mode     (bist_mode),
        .bist_addr     (bus_addr),
        .bist_men      (bus_men),
        .bist_wen      (bus_wen),
        .bist_ren      (bus_ren),
        .bist_din      (bus_din),
        .bist_bm       (bus_bm),
        .bist_select   (bus_select[MACROS-1:PAIRS]),
        .bist_rdata    (bist_capture[MACROS*64-1:PAIRS*64])
    );

    // lane pairs
    // the stop is registered because the flag is gathered from every pair across the context column
    always_ff @(posedge core_clk or negedge core_rst_sync) begin
        if (!core_rst_sync) begin
            pair_run <= 1'b0;
        end else begin
            pair_run <= block_active | (any_outstanding != '0);
        end
    end

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        csum_lane_pair #(
            .INDEX (p)
        ) u_pair (
            .clk             (core_clk),
            .rst_n           (core_rst_sync),
            .scan_en         (scan_en),
            .run             (run),
            .cycle           (cycle),
            .chip            (chip),
            .settling        (settling),
            .pair_run        (pair_run),
            .sweep           (sweep_busy),
            .cand_valid      (cand_valid[p]),
            .cand_slot       (cand_slot[p]),
            .cand_class      (cand_class[p]),
            .cand_phase      (cand_phase[p]),
            .cand_mask       (cand_mask[p]),
            .cand_idle       (cand_idle[p]),
            .grant           (grant[p]),
            .slot_busy       (slot_busy[p]),
            .any_outstanding (any_outstanding[p]),
            .bc_valid        (bc_valid),
            .bc_pair         (bc_pair),
            .bc_slot         (bc_slot),
            .bc_rebuild      (bc_rebuild),
            .bc_underrun     (bc_underrun),
            .bc_record_a     (bc_record_a),
            .bc_record_b     (bc_record_b),
            .refill_late     (refill_late[p]),
            .lane_a_prod     (lane_prod[2 * p]),
            .lane_a_carrier  (lane_carrier[2 * p]),
            .lane_a_active   (lane_active[2 * p]),
            .lane_b_prod     (lane_prod[2 * p + 1]),
            .lane_b_carrier  (lane_carrier[2 * p + 1]),
            .lane_b_active   (lane_active[2 * p + 1]),
            .bist_mode       (bist_mode),
            .mem_hold        (mem_hold),
            .bist_select     (bus_select[p]),
            .bist_addr       (bus_addr[5:0]),
            .bist_men        (bus_men),
            .bist_wen        (bus_wen),
            .bist_ren        (bus_ren),
            .bist_din        (bus_din),
            .bist_bm         (bus_bm),
            .bist_rdata      (bist_capture[64 * p +: 64])
        );
    end

    // trees, accumulators and output
    csum_trees #(
        .LANES (LANES)
    ) u_trees (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .prod            (lane_prod),
        .carrier         (lane_carrier),
        .active          (lane_active),
        .carrier_gate_on (carrier_gate_on),
        .sum             (tree_sum)
    );

    csum_accumulators u_accum (
        .clk             (core_clk),
        .rst_n           (core_rst_sync),
        .scan_en         (scan_en),
        .run             (run),
        .cycle           (cycle),
        .sum             (tree_sum),
        .carrier_gate_on (carrier_gate_on),
        .acc             (acc),
        .acc_valid       (acc_valid)
    );

    csum_output u_output (
        .clk             (core_clk),
        .rst_n           (core_rst_sync),
        .acc             (acc),
        .acc_valid       (acc_valid),
        .applied_mask    (applied_mask),
        .blank           (bist_active),
        .chip_start      (chip_start),
        .frame_start     (frame_start),
        .realign_start   (realign_start),
        .scramble_code   (scramble_code),
        .scramble_write  (scramble_written),
        .carrier_gate_on (carrier_gate_on),
        .chip_data       (chip_data),
        .chip_stb        (chip_stb)
    );

    // register ring, ring clock domain
    csum_ring_node u_ring (
        .clk            (ring_clk),
        .rst_n          (ring_rst_sync),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .req            (ring_req),
        .address        (ring_address),
        .write          (ring_write),
        .wdata          (ring_wdata),
        .ack            (core_ack),
        .status         (core_status),
        .rdata          (core_rdata),
        .core_ready     (core_ready)
    );

    csum_registers #(
        .LANES (LANES)
    ) u_regs (
        .clk              (core_clk),
        .rst_n            (core_rst_sync),
        .scan_en          (scan_en),
        .req              (ring_req),
        .address          (ring_address),
        .write            (ring_write),
        .wdata            (ring_wdata),
        .ack              (core_ack),
        .status           (core_status),
        .rdata            (core_rdata),
        .core_ready       (core_ready),
        .started          (started),
        .chip_start       (chip_start),
        .frame_start      (frame_start),
        .chip             (chip),
        .frame            (frame),
        .timing_error_set (timing_error_set),
        .overflow_set     (overflow_set),
        .bad_slot_set     (bad_slot_set),
        .refill_late      (refill_late != '0),
        .sweep_start      (sweep_start),
        .sweep_busy       (sweep_busy),
        .bist_active      (bist_active),
        .bist_request     (bist_request),
        .carrier_clear    (sweep_start),
        .pr_req           (pr_req),
        .pr_write         (pr_write),
        .pr_addr          (pr_addr),
        .pr_wdata         (pr_wdata),
        .pr_done          (pr_done),
        .pr_status        (pr_status),
        .pr_rdata         (pr_rdata),
        .applied_mask     (applied_mask),
        .next_mask        (next_mask),
        .block_active     (block_active),
        .scramble_code    (scramble_code),
        .scramble_written (scramble_written)
    );

    // SRAM BIST
    csum_bist #(
        .LANES (LANES)
    ) u_bist (
        .clk          (core_clk),
        .rst_n        (core_rst_sync),
        .scan_en      (scan_en),
        .bist_en      (bist_en),
        .bist_sel     (bist_sel),
        .bist_addr    (bist_addr),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_din     (bist_din),
        .bist_wmask   (bist_wmask),
        .bist_dout    (bist_dout),
        .sched_idle   (sched_idle),
        .sched_hold   (sched_hold),
        .sweep_start  (sweep_start),
        .bist_active  (bist_active),
        .bist_request (bist_request),
        .bist_mode    (bist_mode),
        .mem_hold     (mem_hold),
        .bus_addr     (bus_addr),
        .bus_men      (bus_men),
        .bus_wen      (bus_wen),
        .bus_ren      (bus_ren),
        .bus_din      (bus_din),
        .bus_bm       (bus_bm),
        .bus_select   (bus_select),
        .capture      (bist_capture)
    );

endmodule
