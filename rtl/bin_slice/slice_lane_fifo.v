module slice_lane_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        upd_valid,
    input  wire [7:0]  upd_tile,
    input  wire [31:0] upd_id,
    input  wire        upd_write,

    input  wire        issue_allowed,
    output wire        issue,
    output wire [7:0]  head_tile,
    output wire [31:0] head_id,
    output wire        head_write,

    output reg         credit,
    output wire        busy
);

    localparam WIDTH = 41;
    localparam DEPTH = 16;

    // lane input register
    reg             lane_valid;
    reg [WIDTH-1:0] lane_entry;

    always @(posedge clk) begin
        if (!rst_n)
            lane_valid <= 1'b0;
        else
            lane_valid <= upd_valid;
    end

    always @(posedge clk) begin
        lane_entry <= {upd_write, upd_id, upd_tile};
    end

    // pointers and fill level
    reg [3:0] write_pointer;
    reg [3:0] read_pointer;
    reg [4:0] level;
    reg       stored;

    wire push = lane_valid & (stored | ~issue_allowed);
    wire pop = stored & issue_allowed;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            level <= 5'd0;
            stored <= 1'b0;
            credit <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            if (push & ~pop) begin
                level <= level + 5'd1;
                stored <= 1'b1;
            end else if (pop & ~push) begin
                level <= level - 5'd1;
                stored <= (level != 5'd1);
            end
            credit <= issue;
        end
    end

    // storage, one gated clock per entry
    wire [DEPTH-1:0] write_select = {{(DEPTH-1){1'b0}}, 1'b1} << write_pointer;
    wire [WIDTH-1:0] entry_value [0:DEPTH-1];

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & write_select[index]),
                .scan_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= lane_entry;
            end

            assign entry_value[index] = value;
        end
    endgenerate

    // head, bypassed when empty
    wire [WIDTH-1:0] head_entry = stored ? entry_value[read_pointer] : lane_entry;

    assign issue = (stored | lane_valid) & issue_allowed;
    assign head_tile = head_entry[7:0];
    assign head_id = head_entry[39:8];
    assign head_write = head_entry[40];
    assign busy = lane_valid | stored;

endmodule
