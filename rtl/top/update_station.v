module update_station (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [1:0]  in_valid,
    input  wire [17:0] in_tile,
    input  wire [63:0] in_id,
    input  wire [1:0]  in_write,
    output reg  [1:0]  in_credit,

    output reg  [1:0]  out_valid,
    output reg  [17:0] out_tile,
    output reg  [63:0] out_id,
    output reg  [1:0]  out_write,
    input  wire [1:0]  out_credit
);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 2'b00;
            in_credit <= 2'b00;
        end else begin
            out_valid <= in_valid;
            in_credit <= out_credit;
        end
    end

    always @(posedge clk) begin
        out_tile <= in_tile;
        out_id <= in_id;
        out_write <= in_write;
    end

endmodule
