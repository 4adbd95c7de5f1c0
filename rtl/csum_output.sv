module csum_output (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [15:0][21:0]    acc,
    input  logic                 acc_valid,
    input  logic [3:0]           applied_mask,
    input  logic                 blank,
    input  logic                 chip_start,
    input  logic                 frame_start,
    input  logic                 realign_start,
    input  logic [3:0][8:0]      scramble_code,
    input  logic [3:0]           scramble_write,
    output logic [3:0]           carrier_gate_on,
    output logic [255:0]         chip_data,
    output logic                 chip_stb
);

    // y(0) .. y(17) = 1, with y(i + j) in bit j
    localparam logic [17:0] Y_INIT = 18'h3ffff;

    // shift by 131072, from scripts/scrambling_masks.py
    localparam logic [17:0] Y_SHIFT_MASK = 18'h0ff60;

    function automatic logic [17:0] y_step(input logic [17:0] state);
        return {state[0] ^ state[5] ^ state[7] ^ state[10], state[17:1]};
    endfunction

    // generators move to the new chip in its cycle 2, after the previous chip is scrambled
    logic [1:0] chip_delay;
    logic [1:0] frame_delay;
    logic [1:0] realign_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_delay <= 2'b00;
            frame_delay <= 2'b00;
            realign_delay <= 2'b00;
        end else begin
            chip_delay <= {chip_delay[0], chip_start};
            frame_delay <= {frame_delay[0], frame_start};
            realign_delay <= {realign_delay[0], realign_start};
        end
    end

    logic load;
    logic load_stepped;
    logic step;

    assign load = frame_delay[1];
    assign load_stepped = realign_delay[1] & !frame_delay[1];
    assign step = chip_delay[1] & !frame_delay[1] & !realign_delay[1];

    logic [17:0] y;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y <= Y_INIT;
        end else if (load) begin
            y <= Y_INIT;
        end else if (load_stepped) begin
            y <= y_step(Y_INIT);
        end else if (step) begin
            y <= y_step(y);
        end
    end

    logic [3:0] code_i;
    logic [3:0] code_q;

    for (genvar c = 0; c < 4; c++) begin : g_scrambler
        csum_scrambler u_scrambler (
            .clk          (clk),
            .rst_n        (rst_n),
            .code         (scramble_code[c]),
            .code_write   (scramble_write[c]),
            .load         (load),
            .load_stepped (load_stepped),
            .step         (step),
            .y_i          (y[0]),
            .y_q          (^(y & Y_SHIFT_MASK)),
            .code_i       (code_i[c]),
            .code_q       (code_q[c])
        );
    end

    // carriers of the chip in flight, taken once the mask is settled after a frame start;
    // blanking clears them, so that a chip taken before BIST carries no data after it
    logic [3:0] chip_mask;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_mask <= 4'd0;
        end else if (blank) begin
            chip_mask <= 4'd0;
        end else if (chip_delay[1]) begin
            chip_mask <= applied_mask;
        end
    end

    assign carrier_gate_on = applied_mask | chip_mask;

    // complex scrambling with rounding: (A s + 64) >>> 7, a code bit of 1 being -1
    function automatic logic [16:0] scramble(input logic [21:0] first, input logic first_negative,
                                             input logic [21:0] second, input logic second_negative);
        logic [23:0] sum;
        sum = ({{2{first[21]}}, first} ^ {24{first_negative}})
            + ({{2{second[21]}}, second} ^ {24{second_negative}})
            + {17'd0, 1'b1, 4'd0, first_negative & second_negative, first_negative ^ second_negative};
        return 17'(sum >> 7);
    endfunction

    logic [7:0][16:0] rounded_i;
    logic [7:0][16:0] rounded_q;
    logic             rounded_valid;

    always_ff @(posedge clk) begin
        if (acc_valid) begin
            for (int s = 0; s < 8; s++) begin
                rounded_i[s] <= scramble(acc[2*s], code_i[s/2], acc[2*s+1], !code_q[s/2]);
                rounded_q[s] <= scramble(acc[2*s], code_q[s/2], acc[2*s+1], code_i[s/2]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_valid <= 1'b0;
        end else begin
            rounded_valid <= acc_valid;
        end
    end

    function automatic logic [15:0] saturate(input logic [16:0] value);
        return (!value[16] && value[15]) ? 16'h7fff : value[15:0];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_data <= '0;
            chip_stb <= 1'b0;
        end else begin
            chip_stb <= rounded_valid;
            if (rounded_valid) begin
                for (int s = 0; s < 8; s++) begin
                    chip_data[32*s +: 16] <= (chip_mask[s/2] & !blank) ? saturate(rounded_i[s]) : 16'd0;
                    chip_data[32*s+16 +: 16] <= (chip_mask[s/2] & !blank) ? saturate(rounded_q[s]) : 16'd0;
                end
            end
        end
    end

endmodule
