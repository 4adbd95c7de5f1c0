module csum_scheduler
    import csum_pkg::*;
#(
    parameter int LANES = 12,
    localparam int PAIRS = LANES / 2,
    localparam int QUEUES = (96 * LANES + 511) / 512
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       run,
    input  logic [4:0]                 cycle,
    input  logic [15:0]                chip,
    input  logic [PAIRS-1:0]           cand_valid,
    input  logic [PAIRS-1:0][4:0]      cand_slot,
    input  logic [PAIRS-1:0][2:0]      cand_class,
    input  logic [PAIRS-1:0]           cand_phase,
    input  logic [PAIRS-1:0][1:0]      cand_mask,
    input  logic [PAIRS-1:0][1:0]      cand_idle,
    output logic [PAIRS-1:0]           grant,
    input  logic [PAIRS-1:0][23:0]     slot_busy,
    input  logic [3:0]                 applied_mask,
    input  logic [3:0]                 next_mask,
    output logic                       bc_valid,
    output logic [3:0]                 bc_pair,
    output logic [4:0]                 bc_slot,
    output logic [1:0]                 bc_rebuild,
    output logic [1:0]                 bc_underrun,
    output logic [31:0]                bc_record_a,
    output logic [31:0]                bc_record_b,
    input  logic                       sweep_start,
    output logic                       sweep_busy,
    input  logic                       hold,
    output logic                       idle,
    input  logic                       in_valid,
    input  logic [8:0]                 in_slot,
    input  logic [63:0]                in_data,
    output logic                       in_ack,
    input  logic                       input_idle,
    output logic                       overflow_set,
    output logic                       bad_slot_set,
    input  logic                       pr_req,
    input  logic                       pr_write,
    // addresses and data arrive checked, so the top address bits and the reserved data bits are not read
    // verilator lint_off UNUSEDSIGNAL
    input  logic [13:0]                pr_addr,
    input  logic [31:0]                pr_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic                       pr_done,
    output logic [1:0]                 pr_status,
    output logic [31:0]                pr_rdata,
    input  logic                       bist_mode,
    input  logic [8:0]                 bist_addr,
    input  logic                       bist_men,
    input  logic                       bist_wen,
    input  logic                       bist_ren,
    input  logic [63:0]                bist_din,
    input  logic [63:0]                bist_bm,
    input  logic [QUEUES+1:0]          bist_select,
    output logic [(QUEUES+2)*64-1:0]   bist_rdata
);

    localparam int ACTIVE = QUEUES;
    localparam int PENDING = QUEUES + 1;

    // pending write fields
    localparam int FIELD_SET = 0;
    localparam int FIELD_OFFSET = 1;
    localparam int FIELD_ARM = 2;
    localparam int FIELD_POINTER = 3;
    localparam int FIELD_COPY = 4;

    // copy of the read pointer in the pending word, for the takes of idle lanes
    localparam int PENDING_COPY_HI = 43;
    localparam int PENDING_COPY_LO = 37;

    logic                    logic_clock;
    logic                    awake;
    logic                    memory_busy;
    logic                    bist_read;

    logic                    sweeping;
    logic [8:0]              sweep_count;

    logic                    grant_busy;
    logic                    op_valid;
    logic                    op_sram;
    logic                    op_lane;
    logic                    op_last;
    logic [3:0]              op_pair;
    logic [4:0]              op_slot;
    logic [1:0]              op_mask;
    logic                    op_idle;
    logic                    op_urgent;
    logic                    refill_first;
    logic [8:0]              op_channel;
    logic [7:0]              op_chip_high;
    logic                    op_boundary;
    logic [3:0]              op_carriers;
    logic                    op_fits;
    logic                    op_accept;
    logic                    refill_read;
    logic                    active_free;
    logic                    pending_free;

    logic                    refill_busy;
    logic                    refill_reserve_active;
    logic                    refill_reserve_pending;
    logic                    refill_reserve_soon;
    logic                    refill_active_write;
    logic                    refill_pending_write;
    logic                    refill_clear_arm;
    logic [8:0]              refill_write_channel;
    logic [39:0]             refill_active_data;
    logic                    refill_queue_read;
    logic [1:0]              refill_queue_index;
    logic [8:0]              refill_queue_address;

    logic                    access_busy;
    logic                    access_request;
    logic                    access_request_modify;
    logic                    access_go;
    logic                    access_reserve;
    logic                    access_load;
    logic                    access_read_active;
    logic                    access_read_pending;
    logic                    access_write_pending;
    logic [3:0]              access_write_fields;
    logic [36:0]             access_write_data;
    logic                    access_write_queue;
    logic [8:0]              access_address;
    logic [8:0]              access_queue_address;
    logic                    access_queue_load;
    logic                    reserved;

    logic [8:0]              active_address;
    logic [8:0]              pending_address;
    logic                    active_men;
    logic                    active_wen;
    logic                    active_ren;
    logic [39:0]             active_data;
    logic                    pending_men;
    logic                    pending_wen;
    logic                    pending_ren;
    logic [43:0]             pending_data;
    logic [4:0]              pending_fields;
    logic                    pending_rest;
    logic [63:0]             pending_mask;

    logic [QUEUES-1:0]       queue_men;
    logic                    queue_wen;
    logic                    queue_ren;
    logic [8:0]              queue_address;
    logic [63:0]             queue_data;

    logic                    active_clock;
    logic                    pending_clock;
    logic                    active_capture_enable;
    logic                    pending_capture_enable;
    logic                    active_capture_clock;
    logic                    pending_capture_clock;
    logic [63:0]             active_dout;
    logic [63:0]             pending_dout;
    logic [63:0]             active_capture;
    logic [63:0]             pending_capture;
    logic [QUEUES-1:0]       queue_capture_enable;
    logic [QUEUES*64-1:0]    queue_capture;

    // scheduler clock, running only while work is in hand or can arrive
    // it also runs in reset, so that a reset held from power-up reaches these flops in simulation
    assign memory_busy = active_men | pending_men | (queue_men != '0) | active_capture_enable | pending_capture_enable | (queue_capture_enable != '0);
    assign awake = !rst_n | sweeping | sweep_start | grant_busy | refill_busy | access_busy | memory_busy | in_valid | pr_req | (cand_valid != '0) | bist_mode;

    csum_clock_gate u_logic_gate (
        .clk         (clk),
        .enable      (awake),
        .test_enable (scan_en),
        .gclk        (logic_clock)
    );

    assign idle = !(sweeping | grant_busy | refill_busy | access_busy | memory_busy | in_valid) & input_idle;

    // clearing sweep, also started by the reset itself
    always_ff @(posedge logic_clock or negedge rst_n) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            sweep_count <= 9'd0;
        end else if (sweep_start) begin
            sweeping <= 1'b1;
            sweep_count <= 9'd0;
        end else if (sweeping) begin
            sweep_count <= sweep_count + 9'd1;
            if (sweep_count == 9'd511) begin
                sweeping <= 1'b0;
            end
        end
    end

    // the lane pairs clear their context words while sweep_busy is high
    assign sweep_busy = sweeping;

    // refill grants
    csum_sched_grant #(
        .LANES (LANES)
    ) u_grant (
        .clk          (logic_clock),
        .rst_n        (rst_n),
        .run          (run),
        .cycle        (cycle),
        .chip         (chip),
        .applied_mask (applied_mask),
        .next_mask    (next_mask),
        .cand_valid   (cand_valid),
        .cand_slot    (cand_slot),
        .cand_class   (cand_class),
        .cand_phase   (cand_phase),
        .cand_mask    (cand_mask),
        .cand_idle    (cand_idle),
        .enable       (!sweeping & !hold),
        .grant        (grant),
        .busy         (grant_busy),
        .op_valid     (op_valid),
        .op_sram      (op_sram),
        .op_lane      (op_lane),
        .op_last      (op_last),
        .op_pair      (op_pair),
        .op_slot      (op_slot),
        .op_mask      (op_mask),
        .op_idle      (op_idle),
        .op_urgent    (op_urgent),
        .op_channel   (op_channel),
        .op_chip_high (op_chip_high),
        .op_boundary  (op_boundary),
        .op_carriers  (op_carriers),
        .active_free  (active_free),
        .pending_free (pending_free),
        .op_fits      (op_fits),
        .op_accept    (op_accept)
    );

    // refill pipeline
    csum_sched_refill #(
        .LANES (LANES)
    ) u_refill (
        .clk             (logic_clock),
        .rst_n           (rst_n),
        .issue           (op_accept),
        .issue_sram      (op_sram),
        .issue_lane      (op_lane),
        .issue_idle      (op_idle),
        .issue_last      (op_last),
        .issue_pair      (op_pair),
        .issue_slot      (op_slot),
        .issue_mask      (op_mask),
        .issue_channel   (op_channel),
        .issue_chip_high (op_chip_high),
        .issue_boundary  (op_boundary),
        .issue_carriers  (op_carriers),
        .active_word     (active_capture[39:0]),
        .pending_word    (pending_capture[36:0]),
        .pending_pointer (pending_capture[PENDING_COPY_HI:PENDING_COPY_LO]),
        .queue_words     (queue_capture),
        .reserve_soon    (refill_reserve_soon),
        .reserve_active  (refill_reserve_active),
        .reserve_pending (refill_reserve_pending),
        .active_write    (refill_active_write),
        .pending_write   (refill_pending_write),
        .clear_arm       (refill_clear_arm),
        .write_channel   (refill_write_channel),
        .active_data     (refill_active_data),
        .queue_read      (refill_queue_read),
        .queue_index     (refill_queue_index),
        .queue_address   (refill_queue_address),
        .busy            (refill_busy),
        .bc_valid        (bc_valid),
        .bc_pair         (bc_pair),
        .bc_slot         (bc_slot),
        .bc_rebuild      (bc_rebuild),
        .bc_underrun     (bc_underrun),
        .bc_record_a     (bc_record_a),
        .bc_record_b     (bc_record_b)
    );

    // input words and ring accesses
    csum_sched_access #(
        .LANES (LANES)
    ) u_access (
        .clk            (logic_clock),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_slot        (in_slot),
        .in_ack         (in_ack),
        .pr_req         (pr_req),
        .pr_write       (pr_write),
        .pr_active      (pr_addr[12]),
        .pr_addr        (pr_addr[9:0]),
        .pr_wdata       (pr_wdata[24:0]),
        .pr_done        (pr_done),
        .pr_status      (pr_status),
        .pr_rdata       (pr_rdata),
        .slot_busy      (slot_busy),
        .active_word    (active_capture[39:0]),
        .pending_word   (pending_capture[36:0]),
        .request        (access_request),
        .request_modify (access_request_modify),
        .go             (access_go),
        .reserve        (access_reserve),
        .read_active    (access_read_active),
        .read_pending   (access_read_pending),
        .write_pending  (access_write_pending),
        .write_fields   (access_write_fields),
        .write_data     (access_write_data),
        .write_queue    (access_write_queue),
        .address        (access_address),
        .queue_address  (access_queue_address),
        .overflow_set   (overflow_set),
        .bad_slot_set   (bad_slot_set),
        .busy           (access_busy)
    );

    // parameter SRAM arbiter
    // the sweep first, then writes on edges reserved at their reads, then the access unit, then new refill reads
    // refills hold each SRAM on its own, so that an idle lane reads its pending word beside an active write
    assign reserved = refill_reserve_active | refill_reserve_pending | access_reserve;

    // A refill of a 4-chip slot goes ahead of the access unit, because the hardest burst of them needs the
    // cycles that its input words would take. A word waits at most for that burst, about three chips.
    assign refill_first = op_valid & op_urgent & op_fits;

    // a read-modify-write of the access unit also needs its write edge, which a refill in stage 1 would take
    assign access_go = access_request & !sweeping & !reserved & !(access_request_modify & refill_reserve_soon) & !refill_first;
    assign access_load = access_go | access_reserve;
    assign access_queue_load = access_reserve & access_write_queue;

    // the lane choice looks only at reserved edges, to keep the access request off its timing path
    assign active_free = !access_reserve & !refill_reserve_active;
    assign pending_free = !access_reserve & !refill_reserve_pending;
    assign op_accept = op_valid & op_fits & !sweeping & (!access_request | refill_first);
    assign refill_read = op_accept & op_sram;

    // active parameter SRAM inputs
    always_ff @(posedge logic_clock or negedge rst_n) begin
        if (!rst_n) begin
            active_men <= 1'b0;
            active_wen <= 1'b0;
            active_ren <= 1'b0;
        end else if (sweeping) begin
            active_men <= 1'b1;
            active_wen <= 1'b1;
            active_ren <= 1'b0;
        end else if (refill_reserve_active) begin
            active_men <= refill_active_write;
            active_wen <= 1'b1;
            active_ren <= 1'b0;
        end else if (access_load) begin
            active_men <= access_read_active;
            active_wen <= 1'b0;
            active_ren <= access_read_active;
        end else begin
            active_men <= refill_read & !op_idle;
            active_wen <= 1'b0;
            active_ren <= refill_read & !op_idle;
        end
    end

    always_ff @(posedge logic_clock) begin
        if (sweeping) begin
            active_address <= sweep_count;
        end else if (refill_reserve_active) begin
            active_address <= refill_write_channel;
        end else if (access_load) begin
            active_address <= access_address;
        end else begin
            active_address <= op_channel;
        end
        active_data <= sweeping ? 40'd0 : refill_active_data;
    end

    // pending parameter SRAM inputs
    always_ff @(posedge logic_clock or negedge rst_n) begin
        if (!rst_n) begin
            pending_men <= 1'b0;
            pending_wen <= 1'b0;
            pending_ren <= 1'b0;
        end else if (sweeping) begin
            pending_men <= 1'b1;
            pending_wen <= 1'b1;
            pending_ren <= 1'b0;
        end else if (refill_reserve_pending) begin
            pending_men <= refill_pending_write;
            pending_wen <= 1'b1;
            pending_ren <= 1'b0;
        end else if (access_load) begin
            pending_men <= access_read_pending | access_write_pending;
            pending_wen <= access_write_pending;
            pending_ren <= access_read_pending;
        end else begin
            pending_men <= refill_read;
            pending_wen <= 1'b0;
            pending_ren <= refill_read;
        end
    end

    always_ff @(posedge logic_clock) begin
        if (sweeping) begin
            pending_address <= sweep_count;
        end else if (refill_reserve_pending) begin
            pending_address <= refill_write_channel;
        end else if (access_load) begin
            pending_address <= access_address;
        end else begin
            pending_address <= op_channel;
        end
        if (sweeping) begin
            pending_data <= 44'd0;
        end else if (refill_reserve_pending) begin
            pending_data <= {refill_active_data[ACTIVE_RP_HI:ACTIVE_RP_LO], 37'd0};
        end else begin
            pending_data <= {7'd0, access_write_data};
        end
        if (sweeping) begin
            pending_fields <= 5'h1f;
        end else if (refill_reserve_pending) begin
            pending_fields <= 5'(1 << FIELD_COPY) | (refill_clear_arm ? 5'(1 << FIELD_ARM) : 5'd0);
        end else begin
            pending_fields <= {1'b0, access_write_fields};
        end
        pending_rest <= sweeping;
    end

    assign pending_mask = {{20{pending_rest}}, {7{pending_fields[FIELD_COPY]}}, {3{pending_fields[FIELD_POINTER]}}, pending_fields[FIELD_ARM], {8{pending_fields[FIELD_OFFSET]}}, {25{pending_fields[FIELD_SET]}}};

    // queue SRAM inputs
    always_ff @(posedge logic_clock or negedge rst_n) begin
        if (!rst_n) begin
            queue_men <= '0;
            queue_wen <= 1'b0;
            queue_ren <= 1'b0;
        end else begin
            for (int q = 0; q < QUEUES; q++) begin
                queue_men[q] <= (refill_queue_read & (refill_queue_index == 2'(q))) | (access_queue_load & (in_slot[8:7] == 2'(q)));
            end
            queue_wen <= access_queue_load;
            queue_ren <= refill_queue_read;
        end
    end

    always_ff @(posedge logic_clock) begin
        queue_address <= refill_queue_read ? refill_queue_address : access_queue_address;
        queue_data <= in_data;
    end

    // read capture enables, for functional and BIST reads
    assign bist_read = bist_mode & bist_men & bist_ren;

    always_ff @(posedge logic_clock or negedge rst_n) begin
        if (!rst_n) begin
            active_capture_enable <= 1'b0;
            pending_capture_enable <= 1'b0;
            queue_capture_enable <= '0;
        end else begin
            active_capture_enable <= (active_men & active_ren) | (bist_read & bist_select[ACTIVE]);
            pending_capture_enable <= (pending_men & pending_ren) | (bist_read & bist_select[PENDING]);
            for (int q = 0; q < QUEUES; q++) begin
                queue_capture_enable[q] <= (queue_men[q] & queue_ren) | (bist_read & bist_select[q]);
            end
        end
    end

    // active parameter SRAM
    csum_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (active_men | bist_mode),
        .test_enable (scan_en),
        .gclk        (active_clock)
    );

    csum_sram_512x64 u_active (
        .clk       (active_clock),
        .men       (active_men),
        .wen       (active_wen),
        .ren       (active_ren),
        .addr      (active_address),
        .din       ({24'd0, active_data}),
        .bm        ({64{1'b1}}),
        .dout      (active_dout),
        .bist_en   (bist_mode),
        .bist_men  (bist_men & bist_select[ACTIVE]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    csum_clock_gate u_active_capture_gate (
        .clk         (clk),
        .enable      (active_capture_enable),
        .test_enable (scan_en),
        .gclk        (active_capture_clock)
    );

    always_ff @(posedge active_capture_clock) begin
        active_capture <= active_dout;
    end

    // pending parameter SRAM
    csum_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_men | bist_mode),
        .test_enable (scan_en),
        .gclk        (pending_clock)
    );

    csum_sram_512x64 u_pending (
        .clk       (pending_clock),
        .men       (pending_men),
        .wen       (pending_wen),
        .ren       (pending_ren),
        .addr      (pending_address),
        .din       ({20'd0, pending_data}),
        .bm        (pending_mask),
        .dout      (pending_dout),
        .bist_en   (bist_mode),
        .bist_men  (bist_men & bist_select[PENDING]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    csum_clock_gate u_pending_capture_gate (
        .clk         (clk),
        .enable      (pending_capture_enable),
        .test_enable (scan_en),
        .gclk        (pending_capture_clock)
    );

    always_ff @(posedge pending_capture_clock) begin
        pending_capture <= pending_dout;
    end

    // symbol queue SRAMs
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
        logic        queue_clock;
        logic        capture_clock;
        logic [63:0] dout;
        logic [63:0] capture;

        csum_clock_gate u_queue_gate (
            .clk         (clk),
            .enable      (queue_men[q] | bist_mode),
            .test_enable (scan_en),
            .gclk        (queue_clock)
        );

        csum_sram_512x64 u_queue (
            .clk       (queue_clock),
            .men       (queue_men[q]),
            .wen       (queue_wen),
            .ren       (queue_ren),
            .addr      (queue_address),
            .din       (queue_data),
            .bm        ({64{1'b1}}),
            .dout      (dout),
            .bist_en   (bist_mode),
            .bist_men  (bist_men & bist_select[q]),
            .bist_wen  (bist_wen),
            .bist_ren  (bist_ren),
            .bist_addr (bist_addr),
            .bist_din  (bist_din),
            .bist_bm   (bist_bm)
        );

        csum_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (queue_capture_enable[q]),
            .test_enable (scan_en),
            .gclk        (capture_clock)
        );

        always_ff @(posedge capture_clock) begin
            capture <= dout;
        end

        assign queue_capture[64 * q +: 64] = capture;
    end

    assign bist_rdata = {pending_capture, active_capture, queue_capture};

endmodule
