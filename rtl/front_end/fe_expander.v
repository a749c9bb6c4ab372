module fe_expander (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        record_valid,
    input  wire [53:0] record_data,
    output wire        record_take,
    input  wire        issue,
    output wire [7:0]  lane_valid,
    output wire [63:0] lane_tile,
    output wire [31:0] lane_id,
    output wire        idle
);

    reg         window_valid;
    reg  [31:0] window_id;
    reg         box_empty;
    reg  [1:0]  x_low;
    reg  [3:0]  x_start;
    reg  [5:0]  x_span;
    reg         x_span_short;
    reg         y_low;
    reg         y_span_odd;
    reg  [3:0]  x_high;
    reg  [3:0]  columns_left;
    reg         last_column;
    reg  [3:0]  y_high;
    reg  [3:0]  rows_left;
    reg         last_row;
    reg  [7:0]  tile_valid;
    reg  [63:0] tile_index;
    reg  [31:0] tile_id;

    wire last_window = box_empty | (last_column & last_row);
    wire take = ~window_valid | (last_window & issue);
    wire load = take & record_valid;
    wire advance = window_valid & issue & ~last_window;

    // box of the incoming record
    wire [5:0] x_min = record_data[37:32];
    wire [5:0] x_max = record_data[43:38];
    wire [4:0] y_min = record_data[48:44];
    wire [4:0] y_max = record_data[53:49];
    wire [6:0] x_difference = {1'b0, x_max} - {1'b0, x_min};
    wire [5:0] y_difference = {1'b0, y_max} - {1'b0, y_min};

    // window register, record fields
    wire record_clk;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (load),
        .scan_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        window_id <= record_data[31:0];
        box_empty <= x_difference[6] | y_difference[5];
        x_low <= x_min[1:0];
        x_start <= x_min[5:2];
        x_span <= x_difference[5:0];
        x_span_short <= x_difference[5:2] == 4'd0;
        y_low <= y_min[0];
        y_span_odd <= y_difference[0];
    end

    // window register, position in the box
    wire walk_clk;

    clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (load | advance),
        .scan_enable (scan_en),
        .gated_clk   (walk_clk)
    );

    always @(posedge walk_clk) begin
        if (load) begin
            x_high <= x_min[5:2];
            columns_left <= x_difference[5:2];
            last_column <= x_difference[5:2] == 4'd0;
            y_high <= y_min[4:1];
            rows_left <= y_difference[4:1];
            last_row <= y_difference[4:1] == 4'd0;
        end else if (last_column) begin
            x_high <= x_start;
            columns_left <= x_span[5:2];
            last_column <= x_span_short;
            y_high <= y_high + 4'd1;
            rows_left <= rows_left - 4'd1;
            last_row <= rows_left == 4'd1;
        end else begin
            x_high <= x_high + 4'd1;
            columns_left <= columns_left - 4'd1;
            last_column <= columns_left == 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            window_valid <= 1'b0;
        else if (take)
            window_valid <= record_valid;
    end

    // lane tiles of the window
    wire [3:0] x_next = x_high + 4'd1;
    wire [3:0] y_next = y_high + 4'd1;
    wire second_row_open = (rows_left != 4'd0) | y_span_odd;
    wire [7:0] window_lane_valid;
    wire [63:0] window_lane_tile;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            localparam [2:0] INDEX = lane;
            localparam [1:0] COLUMN = {INDEX[0], INDEX[1]};
            localparam SLICE_ROW = INDEX[2];

            wire [2:0] column_step = {1'b0, COLUMN} - {1'b0, x_low};
            wire column_open = (columns_left != 4'd0) | (x_span[1:0] >= column_step[1:0]);
            wire row_open = (SLICE_ROW == y_low) | second_row_open;
            wire [3:0] column_high = column_step[2] ? x_next : x_high;
            wire [3:0] row_high = (y_low & ~SLICE_ROW) ? y_next : y_high;

            assign window_lane_valid[lane] = window_valid & ~box_empty & column_open & row_open;
            assign window_lane_tile[8*lane+7:8*lane] = {row_high, column_high};
        end
    endgenerate

    // lane tile register
    wire tile_clk;

    clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (issue & window_valid),
        .scan_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    always @(posedge tile_clk) begin
        tile_index <= window_lane_tile;
        tile_id <= window_id;
    end

    always @(posedge clk) begin
        if (!rst_n)
            tile_valid <= 8'd0;
        else if (issue)
            tile_valid <= window_lane_valid;
    end

    assign record_take = take;
    assign lane_valid = tile_valid;
    assign lane_tile = tile_index;
    assign lane_id = tile_id;
    assign idle = ~window_valid & (tile_valid == 8'd0);

endmodule
