module slice_list_port (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         list_rd_valid,
    input  wire         list_rd_total,
    input  wire [8:0]   list_rd_tile,
    output reg  [31:0]  list_count,
    input  wire         list_wr_valid,
    input  wire [8:0]   list_wr_tile,
    input  wire [31:0]  list_wr_base,

    input  wire         clear_active,
    input  wire [1:0]   count_pulse,

    output wire [3:0]   bank_read,
    output wire [6:0]   bank_read_word,
    input  wire [127:0] bank_count,
    output wire [3:0]   bank_write,
    output wire [6:0]   bank_write_word,
    output wire [31:0]  bank_write_base
);

    // request registers
    reg        read_valid;
    reg        read_total;
    reg [8:0]  read_tile;
    reg        write_valid;
    reg [8:0]  write_tile;
    reg [31:0] write_base;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            read_valid <= list_rd_valid;
            write_valid <= list_wr_valid;
        end
    end

    always @(posedge clk) begin
        read_total <= list_rd_total;
        read_tile <= list_rd_tile;
        write_tile <= list_wr_tile;
        write_base <= list_wr_base;
    end

    wire [3:0] read_bank_select = 4'd1 << read_tile[1:0];
    wire [3:0] write_bank_select = 4'd1 << write_tile[1:0];

    assign bank_read = {4{read_valid & ~read_total}} & read_bank_select;
    assign bank_read_word = read_tile[8:2];
    assign bank_write = {4{write_valid}} & write_bank_select;
    assign bank_write_word = write_tile[8:2];
    assign bank_write_base = write_base;

    // half totals
    reg [31:0] total0;
    reg [31:0] total1;

    always @(posedge clk) begin
        if (clear_active) begin
            total0 <= 32'd0;
            total1 <= 32'd0;
        end else begin
            if (count_pulse[0])
                total0 <= total0 + 32'd1;
            if (count_pulse[1])
                total1 <= total1 + 32'd1;
        end
    end

    // read pipeline: bank address, selected count, output register
    reg        select_valid;
    reg [3:0]  select_bank;
    reg        select_total;
    reg        select_half;
    reg        value_valid;
    reg [31:0] value;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            value_valid <= 1'b0;
        end else begin
            select_valid <= read_valid;
            value_valid <= select_valid;
        end
    end

    always @(posedge clk) begin
        select_bank <= bank_read;
        select_total <= read_total;
        select_half <= read_tile[0];
    end

    wire [31:0] total = select_half ? total1 : total0;
    wire [31:0] bank_value = ({32{select_bank[0]}} & bank_count[31:0])
                           | ({32{select_bank[1]}} & bank_count[63:32])
                           | ({32{select_bank[2]}} & bank_count[95:64])
                           | ({32{select_bank[3]}} & bank_count[127:96]);

    always @(posedge clk) begin
        if (select_valid)
            value <= select_total ? total : bank_value;
        if (value_valid)
            list_count <= value;
    end

endmodule
