module list_station (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_rd_valid,
    input  wire        in_rd_total,
    input  wire [8:0]  in_rd_tile,
    input  wire        in_wr_valid,
    input  wire [8:0]  in_wr_tile,
    input  wire [31:0] in_wr_base,
    output reg  [31:0] in_count,

    output reg         out_rd_valid,
    output reg         out_rd_total,
    output reg  [8:0]  out_rd_tile,
    output reg         out_wr_valid,
    output reg  [8:0]  out_wr_tile,
    output reg  [31:0] out_wr_base,
    input  wire [31:0] out_count
);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_rd_valid <= 1'b0;
            out_rd_total <= 1'b0;
            out_wr_valid <= 1'b0;
        end else begin
            out_rd_valid <= in_rd_valid;
            out_rd_total <= in_rd_total;
            out_wr_valid <= in_wr_valid;
        end
    end

    always @(posedge clk) begin
        out_rd_tile <= in_rd_tile;
        out_wr_tile <= in_wr_tile;
        out_wr_base <= in_wr_base;
        in_count <= out_count;
    end

endmodule
