module csum_scrambler (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [8:0] code,
    input  logic       code_write,
    input  logic       load,
    input  logic       load_stepped,
    input  logic       step,
    input  logic       y_i,
    input  logic       y_q,
    output logic       code_i,
    output logic       code_q
);

    // x(0) = 1, x(1) .. x(17) = 0, with x(i + j) in bit j
    localparam logic [17:0] X_INIT = 18'h00001;

    // shift by 131072, from scripts/scrambling_masks.py
    localparam logic [17:0] X_SHIFT_MASK = 18'h08050;

    function automatic logic [17:0] x_step(input logic [17:0] state);
        return {state[0] ^ state[7], state[17:1]};
    endfunction

    // start state of code 16 i, reached one step per cycle after a write
    logic [17:0] start;
    logic [12:0] remaining;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= X_INIT;
            remaining <= 13'd0;
        end else if (code_write) begin
            start <= X_INIT;
            remaining <= {code, 4'b0000};
        end else if (remaining != 13'd0) begin
            start <= x_step(start);
            remaining <= remaining - 13'd1;
        end
    end

    logic [17:0] x;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= X_INIT;
        end else if (load) begin
            x <= start;
        end else if (load_stepped) begin
            x <= x_step(start);
        end else if (step) begin
            x <= x_step(x);
        end
    end

    assign code_i = x[0] ^ y_i;
    assign code_q = ^(x & X_SHIFT_MASK) ^ y_q;

endmodule
