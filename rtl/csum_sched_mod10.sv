module csum_sched_mod10 (
    input  logic [7:0] value,
    output logic [3:0] remainder
);

    logic [3:0] high_part;
    logic [4:0] sum;

    // 16 is 6 modulo 10, so the high nibble contributes 6 times its value
    always_comb begin
        case (value[7:4])
            4'd0, 4'd5, 4'd10, 4'd15: begin
                high_part = 4'd0;
            end
            4'd1, 4'd6, 4'd11: begin
                high_part = 4'd6;
            end
            4'd2, 4'd7, 4'd12: begin
                high_part = 4'd2;
            end
            4'd3, 4'd8, 4'd13: begin
                high_part = 4'd8;
            end
            default: begin
                high_part = 4'd4;
            end
        endcase
    end

    assign sum = {1'b0, high_part} + {1'b0, value[3:0]};

    always_comb begin
        if (sum >= 5'd20) begin
            remainder = 4'(sum - 5'd20);
        end else if (sum >= 5'd10) begin
            remainder = 4'(sum - 5'd10);
        end else begin
            remainder = sum[3:0];
        end
    end

endmodule
