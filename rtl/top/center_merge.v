module center_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         north_valid,
    output wire         north_ready,
    input  wire [34:0]  north_addr,
    input  wire [255:0] north_data,
    input  wire [31:0]  north_strb,
    input  wire         north_last,

    input  wire         south_valid,
    output wire         south_ready,
    input  wire [34:0]  south_addr,
    input  wire [255:0] south_data,
    input  wire [31:0]  south_strb,
    input  wire         south_last,

    output wire         merged_valid,
    input  wire         merged_ready,
    output wire [34:0]  merged_addr,
    output wire [255:0] merged_data,
    output wire [31:0]  merged_strb,
    output wire         merged_last,

    output wire         idle
);

    reg       in_line;
    reg [1:0] owner;
    reg [1:0] grant;
    reg       prefer_south;

    wire buffer_ready;

    // line arbitration from registers, round robin between the two slices
    wire [1:0] source_valid = {south_valid, north_valid};
    wire [1:0] select = in_line ? owner : grant;
    wire       pick_south = select[1];
    wire       source_last = pick_south ? south_last : north_last;
    wire       move = |(select & source_valid) && buffer_ready;
    wire       first = move && !in_line;
    wire       prefer_after = first ? !pick_south : prefer_south;

    // a slice that ends its line now is granted again only when the other has no beat waiting
    wire [1:0] waiting = source_valid & ~(select & {2{move}});
    reg  [1:0] grant_next;

    always @(*) begin
        if (waiting == 2'b11) begin
            grant_next = prefer_after ? 2'b10 : 2'b01;
        end else if (waiting != 2'b00) begin
            grant_next = waiting;
        end else if (move && source_last) begin
            grant_next = select;
        end else begin
            grant_next = 2'b00;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_line <= 1'b0;
            owner <= 2'b00;
            grant <= 2'b00;
            prefer_south <= 1'b0;
        end else begin
            grant <= grant_next;
            prefer_south <= prefer_after;
            if (move) begin
                in_line <= !source_last;
                owner <= select;
            end
        end
    end

    assign north_ready = move && select[0];
    assign south_ready = move && select[1];

    wire [323:0] north_beat = {north_addr, north_data, north_strb, north_last};
    wire [323:0] south_beat = {south_addr, south_data, south_strb, south_last};
    wire [323:0] merged_beat;

    beat_buffer #(
        .WIDTH (324)
    ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (move),
        .in_ready  (buffer_ready),
        .in_data   (pick_south ? south_beat : north_beat),
        .out_valid (merged_valid),
        .out_ready (merged_ready),
        .out_data  (merged_beat)
    );

    assign merged_addr = merged_beat[323:289];
    assign merged_data = merged_beat[288:33];
    assign merged_strb = merged_beat[32:1];
    assign merged_last = merged_beat[0];

    assign idle = !merged_valid && !in_line;

endmodule
