module csum_trees #(
    parameter int LANES = 16
) (
    input  logic                          clk,
    input  logic                          scan_en,
    input  logic [LANES-1:0][3:0][12:0]   prod,
    input  logic [LANES-1:0][1:0]         carrier,
    input  logic [LANES-1:0]              active,
    input  logic [3:0]                    carrier_gate_on,
    output logic [15:0][16:0]             sum
);

    // lane enables, one set for each carrier
    logic [3:0][LANES-1:0] enable;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                enable[c][lane] = active[lane] & (carrier[lane] == 2'(c));
            end
        end
    end

    logic [3:0] gclk;

    for (genvar c = 0; c < 4; c++) begin : g_carrier
        csum_clock_gate u_gate (
            .clk         (clk),
            .enable      (carrier_gate_on[c]),
            .test_enable (scan_en),
            .gclk        (gclk[c])
        );
    end

    // tree t adds stream t % 4 of the lanes on carrier t / 4
    for (genvar t = 0; t < 16; t++) begin : g_tree
        logic [LANES-1:0][12:0] value;

        always_comb begin
            for (int lane = 0; lane < LANES; lane++) begin
                value[lane] = prod[lane][t%4];
            end
        end

        csum_tree #(
            .LANES (LANES)
        ) u_tree (
            .clk    (gclk[t/4]),
            .value  (value),
            .enable (enable[t/4]),
            .sum    (sum[t])
        );
    end

endmodule
