module csum_input
    import csum_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sym_valid,
    input  logic [63:0] sym_data,
    input  logic [8:0]  sym_slot,
    input  logic        accept_enable,
    output logic        sym_ready,
    output logic        in_valid,
    output logic [8:0]  in_slot,
    output logic [63:0] in_data,
    input  logic        in_ack,
    output logic        idle
);

    localparam int PACE_BITS = $clog2(PORT_SPACING);

    logic        taken;
    logic [PACE_BITS-1:0] pace;
    logic        port_valid;
    logic [63:0] port_data;
    logic [8:0]  port_slot;
    logic        buffer_clock;
    logic        buffer_enable;
    logic [1:0]  count;
    logic [1:0]  count_next;
    logic        write_index;
    logic        read_index;
    logic [63:0] entry_data [2];
    logic [8:0]  entry_slot [2];

    assign taken = sym_valid & sym_ready;

    // port registers at the west pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= taken;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= sym_data;
        port_slot <= sym_slot;
    end

    if (PORT_SPACING < 2) begin : g_spacing_check
        $error("PORT_SPACING %0d: the port's pacing needs at least 2 cycles", PORT_SPACING);
    end

    // pacing, one taken word per PORT_SPACING cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pace <= '0;
        end else if (taken) begin
            pace <= PACE_BITS'(PORT_SPACING - 1);
        end else if (pace != '0) begin
            pace <= pace - 1'b1;
        end
    end

    // Ready is registered, so it falls in the cycle after a take and rises again in the one in
    // which the spacing ends, if the buffer then has room for the word.
    assign count_next = count + {1'b0, port_valid} - {1'b0, in_ack};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_ready <= 1'b0;
        end else begin
            sym_ready <= accept_enable & !taken & (pace <= PACE_BITS'(1)) & (count_next <= 2'd1);
        end
    end

    // skid buffer, clocked while it holds or receives a word, and in reset
    assign buffer_enable = !rst_n | port_valid | (count != 2'd0);

    csum_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_enable),
        .test_enable (scan_en),
        .gclk        (buffer_clock)
    );

    always_ff @(posedge buffer_clock or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_index <= 1'b0;
            read_index <= 1'b0;
        end else begin
            count <= count_next;
            if (port_valid) begin
                write_index <= !write_index;
            end
            if (in_ack) begin
                read_index <= !read_index;
            end
        end
    end

    always_ff @(posedge buffer_clock) begin
        if (port_valid) begin
            entry_data[write_index] <= port_data;
            entry_slot[write_index] <= port_slot;
        end
    end

    assign in_valid = count != 2'd0;
    assign in_data = entry_data[read_index];
    assign in_slot = entry_slot[read_index];

    assign idle = !sym_ready & !port_valid & (count == 2'd0);

endmodule
