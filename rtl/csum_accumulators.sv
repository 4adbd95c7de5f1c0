module csum_accumulators (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 run,
    input  logic [4:0]           cycle,
    input  logic [15:0][16:0]    sum,
    input  logic [3:0]           carrier_gate_on,
    output logic [15:0][21:0]    acc,
    output logic                 acc_valid
);

    // slot k leaves the trees in cycle k + 7, so slot 0 loads in cycle 7
    logic load;
    logic add;
    logic last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load <= 1'b0;
            add <= 1'b0;
            last <= 1'b0;
            acc_valid <= 1'b0;
        end else begin
            load <= run && cycle == 5'd6;
            add <= run && cycle >= 5'd7;
            last <= run && cycle == 5'd29;
            acc_valid <= last;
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

    for (genvar t = 0; t < 16; t++) begin : g_acc
        logic [21:0] total;

        always_ff @(posedge gclk[t/4]) begin
            if (load) begin
                total <= {{5{sum[t][16]}}, sum[t]};
            end else if (add) begin
                total <= total + {{5{sum[t][16]}}, sum[t]};
            end
        end

        assign acc[t] = total;
    end

endmodule
