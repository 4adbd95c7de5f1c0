// The bench instantiates the block without parameters, so its lane count is set from here.
module csum_lanes;
    defparam csum_tb.dut.LANES = `CSUM_LANES;
endmodule
