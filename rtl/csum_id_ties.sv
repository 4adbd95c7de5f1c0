module csum_id_ties #(
    parameter logic [31:0] VALUE = 32'd0
) (
    output logic [31:0] value
);

    for (genvar i = 0; i < 32; i++) begin : g_bit
        logic high;
        logic low;

        sg13g2_tiehi u_high (
            .L_HI (high)
        );

        sg13g2_tielo u_low (
            .L_LO (low)
        );

        assign value[i] = VALUE[i] ? high : low;
    end

endmodule
