module csum_ring_node
    import csum_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,
    output logic        req,
    output logic [15:0] address,
    output logic        write,
    output logic [31:0] wdata,
    input  logic        ack,
    input  logic [2:0]  status,
    input  logic [31:0] rdata,
    input  logic        core_ready
);

    logic       ack_sync;
    logic       ready_sync;
    logic       frame_before;
    logic [3:0] position;
    logic       in_packet;
    logic       owner;
    logic       command_write;
    logic       command_read;
    logic       command_fetch;
    logic       idle_at_command;
    logic [2:0] fetch_code;
    logic [2:0] result_code;
    logic [31:0] result_data;
    logic       idle;
    logic       hop_byte;
    logic       command_byte;
    logic       status_byte;
    logic       data_byte;
    logic       fetch_owner;
    logic       access_command;
    logic       accept;
    logic       done;
    logic [7:0] answer;
    logic [7:0] fetch_byte;
    logic [7:0] out_next;

    // crossing from the core
    csum_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    // The core's ready flag reaches the ring only through this synchronizer, which only the ring
    // reset clears, so that accept, req, result_code and the answer take one value at each edge.
    // An access accepted in the two ring cycles after a core reset asserts is failed by the core.
    csum_sync u_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (ready_sync)
    );

    // packet framing
    // frame_before has no reset so that the tail of a packet cut by a ring reset is recognized and dropped
    always_ff @(posedge clk) begin
        frame_before <= ring_in_frame;
    end

    assign in_packet = ring_in_frame & ((position != 4'd0) | !frame_before);
    assign hop_byte = in_packet & (position == 4'd0);
    assign command_byte = in_packet & (position == 4'd1);
    assign data_byte = in_packet & (position >= 4'd4) & (position <= 4'd7);
    assign status_byte = in_packet & (position == 4'd8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 4'd0;
        end else if (!in_packet) begin
            position <= 4'd0;
        end else if (position != 4'd15) begin
            position <= position + 4'd1;
        end
    end

    // packet header
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner <= 1'b0;
            command_write <= 1'b0;
            command_read <= 1'b0;
            command_fetch <= 1'b0;
            idle_at_command <= 1'b0;
            fetch_code <= RING_ERROR[2:0];
        end else begin
            if (hop_byte) begin
                owner <= (ring_in_data == 8'd0);
            end
            if (command_byte) begin
                command_write <= (ring_in_data == CMD_WRITE);
                command_read <= (ring_in_data == CMD_READ);
                command_fetch <= (ring_in_data == CMD_FETCH);
                idle_at_command <= idle;
                fetch_code <= result_code;
            end
        end
    end

    // held request, stable while req is high
    always_ff @(posedge clk) begin
        if (owner & idle_at_command) begin
            if (in_packet & (position == 4'd2)) begin
                address[15:8] <= ring_in_data;
            end
            if (in_packet & (position == 4'd3)) begin
                address[7:0] <= ring_in_data;
            end
            if (in_packet & (position == 4'd4)) begin
                wdata[7:0] <= ring_in_data;
            end
            if (in_packet & (position == 4'd5)) begin
                wdata[15:8] <= ring_in_data;
            end
            if (in_packet & (position == 4'd6)) begin
                wdata[23:16] <= ring_in_data;
            end
            if (in_packet & (position == 4'd7)) begin
                wdata[31:24] <= ring_in_data;
            end
            if (status_byte) begin
                write <= command_write;
            end
        end
    end

    // answer at the owner
    assign idle = !req & !ack_sync;
    assign access_command = command_write | command_read;
    assign accept = status_byte & owner & access_command & idle_at_command & ready_sync;
    assign fetch_owner = owner & command_fetch;

    always_comb begin
        if (command_fetch) begin
            answer = {5'd0, fetch_code};
        end else if (!access_command) begin
            answer = RING_ERROR;
        end else if (!idle_at_command) begin
            answer = RING_BUSY;
        end else if (!ready_sync) begin
            answer = RING_ERROR;
        end else begin
            answer = RING_OK;
        end
    end

    always_comb begin
        case (position[1:0])
            2'd0: fetch_byte = result_data[7:0];
            2'd1: fetch_byte = result_data[15:8];
            2'd2: fetch_byte = result_data[23:16];
            default: fetch_byte = result_data[31:24];
        endcase
        if (fetch_code != RING_OK[2:0]) begin
            fetch_byte = 8'd0;
        end
    end

    always_comb begin
        out_next = ring_in_data;
        if (hop_byte) begin
            out_next = ring_in_data - 8'd1;
        end
        if (data_byte & fetch_owner) begin
            out_next = fetch_byte;
        end
        if (status_byte & owner) begin
            out_next = answer;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_data <= 8'd0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_data <= out_next;
            ring_out_frame <= in_packet;
        end
    end

    // handshake
    assign done = req & ack_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req <= 1'b0;
            result_code <= RING_ERROR[2:0];
        end else if (accept) begin
            req <= 1'b1;
            result_code <= RING_BUSY[2:0];
        end else if (done) begin
            req <= 1'b0;
            result_code <= status;
        end
    end

    // result of the last access, taken from the core's held data
    always_ff @(posedge clk) begin
        if (done) begin
            result_data <= rdata;
        end
    end

endmodule
