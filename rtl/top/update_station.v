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

    reg [7:0] tile_lane0;
    reg [7:0] tile_lane1;

    always @(posedge clk) begin
        tile_lane0 <= in_tile[8:1];
        tile_lane1 <= in_tile[17:10];
        out_id <= in_id;
        out_write <= in_write;
    end

    // the lowest bit of each lane's tile is the lane number, so it is not
    // carried through a register
    always @(*) begin
        out_tile = {tile_lane1, 1'b1, tile_lane0, 1'b0};
    end

endmodule
