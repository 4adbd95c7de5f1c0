module csum_lane (
    input  logic               clk,
    input  logic [31:0]        record,
    input  logic               record_valid,
    input  logic [15:0]        chip,
    output logic [3:0][12:0]   prod,
    output logic [1:0]         carrier,
    output logic               active
);

    logic [1:0] rec_carrier;
    logic [9:0] rec_gain;
    logic [9:0] rec_node;
    logic       rec_sttd;
    logic       rec_map;
    logic [3:0] first_symbol;
    logic [3:0] second_symbol;

    assign rec_carrier = record[31:30];
    assign rec_gain = record[29:20];
    assign rec_sttd = record[9];
    assign rec_map = record[8];
    assign first_symbol = record[3:0];
    assign second_symbol = record[7:4];

    // bit 19 of an sttd record is its phase bit, not part of the node
    assign rec_node = {record[19] & !rec_sttd, record[18:10]};

    // spreading factor as log2, 2 to 9
    logic [3:0] log_sf;
    logic       node_on;

    always_comb begin
        log_sf = 4'd2;
        for (int level = 3; level <= 9; level++) begin
            if (rec_node[level]) begin
                log_sf = 4'(level);
            end
        end
    end

    assign node_on = |rec_node[9:2];

    logic phase;

    assign phase = rec_sttd ? record[19] : record[4];

    // ovsf chip: the code's bit i pairs with chip bit log_sf - 1 - i
    logic [9:2] parity_by_sf;
    logic       code_negative;

    always_comb begin
        for (int level = 2; level <= 9; level++) begin
            parity_by_sf[level] = 1'b0;
            for (int i = 0; i < level; i++) begin
                parity_by_sf[level] ^= rec_node[i] & chip[level - 1 - i];
            end
        end
    end

    // an odd offset moves an SF 512 code by 256 chips
    assign code_negative = parity_by_sf[log_sf] ^ (log_sf == 4'd9 & phase & rec_node[0]);

    // sttd half: chip bit log_sf, shifted by 256 chips for an odd offset at SF 256
    logic second_half;

    assign second_half = rec_sttd & (chip[log_sf] ^ (log_sf == 4'd8 & phase));

    logic [3:0] antenna1_symbol;
    logic [3:0] antenna2_symbol;

    assign antenna1_symbol = second_half ? second_symbol : first_symbol;
    assign antenna2_symbol = second_half ? first_symbol : second_symbol;

    // level magnitude: 0, 1 or 3 gains
    logic [11:0] gain_1;
    logic [11:0] gain_3;

    assign gain_1 = {2'b00, rec_gain};
    assign gain_3 = gain_1 + {1'b0, rec_gain, 1'b0};

    function automatic logic [12:0] weight(input logic [11:0] single, input logic [11:0] triple,
                                           input logic map, input logic sign, input logic magnitude,
                                           input logic negate, input logic enable);
        logic [11:0] size;
        logic        minus;
        if (!enable || (!map && !magnitude)) begin
            size = 12'd0;
        end else if (map && magnitude) begin
            size = triple;
        end else begin
            size = single;
        end
        minus = sign ^ negate;
        return minus ? 13'd0 - {1'b0, size} : {1'b0, size};
    endfunction

    // products: antenna 1 I, antenna 1 Q, antenna 2 I, antenna 2 Q
    always_ff @(posedge clk) begin
        prod[0] <= weight(gain_1, gain_3, rec_map, antenna1_symbol[3], antenna1_symbol[2],
                          code_negative, 1'b1);
        prod[1] <= weight(gain_1, gain_3, rec_map, antenna1_symbol[1], antenna1_symbol[0],
                          code_negative, 1'b1);
        prod[2] <= weight(gain_1, gain_3, rec_map, antenna2_symbol[3], antenna2_symbol[2],
                          code_negative ^ !second_half, rec_sttd);
        prod[3] <= weight(gain_1, gain_3, rec_map, antenna2_symbol[1], antenna2_symbol[0],
                          code_negative ^ second_half, rec_sttd);
        carrier <= rec_carrier;
        active <= record_valid & node_on;
    end

endmodule
