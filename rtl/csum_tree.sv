module csum_tree #(
    parameter int LANES = 16
) (
    input  logic                        clk,
    input  logic [LANES-1:0][12:0]      value,
    input  logic [LANES-1:0]            enable,
    output logic [16:0]                 sum
);

    // eight lanes a group in the first stage
    localparam int GROUPS = (LANES + 7) / 8;

    logic [GROUPS*8-1:0][15:0] masked;

    always_comb begin
        masked = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            masked[lane] = enable[lane] ? {{3{value[lane][12]}}, value[lane]} : 16'd0;
        end
    end

    logic [GROUPS-1:0][15:0] partial;

    always_ff @(posedge clk) begin
        for (int group = 0; group < GROUPS; group++) begin
            partial[group] <= ((masked[8*group] + masked[8*group+1]) + (masked[8*group+2] + masked[8*group+3]))
                            + ((masked[8*group+4] + masked[8*group+5]) + (masked[8*group+6] + masked[8*group+7]));
        end
    end

    logic [16:0] total;

    always_comb begin
        total = '0;
        for (int group = 0; group < GROUPS; group++) begin
            total = total + {partial[group][15], partial[group]};
        end
    end

    always_ff @(posedge clk) begin
        sum <= total;
    end

endmodule
