module event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [3:0]  amount,
    output reg  [31:0] count
);

    // the upper parts are incremented ahead and taken by a carry from the low nibble
    wire [4:0]  nibble_sum = {1'b0, count[3:0]} + {1'b0, amount};
    wire [11:0] middle_step = count[15:4] + 12'd1;
    wire [15:0] high_step = count[31:16] + 16'd1;
    wire        middle_carry = nibble_sum[4];
    wire        high_carry = nibble_sum[4] && (&count[15:4]);

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            count <= 32'd0;
        end else begin
            count[3:0] <= nibble_sum[3:0];
            if (middle_carry) begin
                count[15:4] <= middle_step;
            end
            if (high_carry) begin
                count[31:16] <= high_step;
            end
        end
    end

endmodule
