module csum16 (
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
    // scan_in is read only by the chains that layout stitches
    // verilator lint_off UNUSEDSIGNAL
    input  logic [16:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [16:0]  scan_out
);

    // the 16-lane build, with its identification bits from tie cells
    csum #(
        .LANES (16)
    ) u_csum (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .sym_valid      (sym_valid),
        .sym_ready      (sym_ready),
        .sym_data       (sym_data),
        .sym_slot       (sym_slot),
        .chip_data      (chip_data),
        .chip_stb       (chip_stb),
        .tm_stb         (tm_stb),
        .tm_frame       (tm_frame),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .bist_en        (bist_en),
        .bist_sel       (bist_sel),
        .bist_addr      (bist_addr),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_din       (bist_din),
        .bist_wmask     (bist_wmask),
        .bist_dout      (bist_dout),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
