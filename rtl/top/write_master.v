module write_master (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         merged_valid,
    output wire         merged_ready,
    input  wire [34:0]  merged_addr,
    input  wire [255:0] merged_data,
    input  wire [31:0]  merged_strb,
    input  wire         merged_last,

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

    input  wire         table_valid,
    output wire         table_ready,
    input  wire [34:0]  table_addr,
    input  wire [255:0] table_data,

    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [39:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire [2:0]   axi_awsize,
    output wire [1:0]   axi_awburst,
    output wire [3:0]   axi_awid,
    output wire         axi_awlock,
    output wire [3:0]   axi_awcache,
    output wire [2:0]   axi_awprot,
    output wire [3:0]   axi_awqos,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    output wire [255:0] axi_wdata,
    output wire [31:0]  axi_wstrb,
    output wire         axi_wlast,
    input  wire         axi_bvalid,
    output wire         axi_bready,
    input  wire [1:0]   axi_bresp,

    output wire         response_done,
    output wire         response_error,
    output wire         idle
);

    localparam MERGED = 0;
    localparam NORTH = 1;
    localparam SOUTH = 2;
    localparam TABLE = 3;

    reg       in_burst;
    reg [3:0] owner;
    reg [3:0] grant;
    reg [1:0] slot;

    wire w_open;
    wire aw_open;

    // beat selection from registers only, so the wide multiplexer starts at a flop
    wire [3:0] source_valid = {table_valid, south_valid, north_valid, merged_valid};
    wire [3:0] select = in_burst ? owner : grant;
    wire       select_valid = |(select & source_valid);
    wire       move = select_valid && w_open && (in_burst || aw_open);
    wire       first = move && !in_burst;

    wire [34:0] beat_addr = ({35{select[MERGED]}} & merged_addr)
                          | ({35{select[NORTH]}} & north_addr)
                          | ({35{select[SOUTH]}} & south_addr)
                          | ({35{select[TABLE]}} & table_addr);

    wire [255:0] beat_data = ({256{select[MERGED]}} & merged_data)
                           | ({256{select[NORTH]}} & north_data)
                           | ({256{select[SOUTH]}} & south_data)
                           | ({256{select[TABLE]}} & table_data);

    wire [31:0] beat_strb = ({32{select[MERGED]}} & merged_strb)
                          | ({32{select[NORTH]}} & north_strb)
                          | ({32{select[SOUTH]}} & south_strb)
                          | {32{select[TABLE]}};

    wire beat_last = (select[MERGED] && merged_last)
                   || (select[NORTH] && north_last)
                   || (select[SOUTH] && south_last)
                   || select[TABLE];

    // slot order merged, north, merged, south
    reg [1:0] slot_after;

    always @(*) begin
        slot_after = slot;
        if (first) begin
            if (select[MERGED]) begin
                slot_after = (slot == 2'd0 || slot == 2'd3) ? 2'd1 : 2'd3;
            end else if (select[NORTH]) begin
                slot_after = 2'd2;
            end else if (select[SOUTH]) begin
                slot_after = 2'd0;
            end
        end
    end

    // grant for the next free cycle
    // a source that offers a beat and is not taken now still offers it then, so
    // it is preferred over the source ending its burst, whose next beat may not exist
    wire [3:0] waiting = source_valid & ~(select & {4{move}});
    wire       ending = move && beat_last;
    reg  [3:0] grant_next;

    always @(*) begin
        grant_next = 4'b0000;
        case (slot_after)
            2'd0: begin
                if (waiting[MERGED]) begin
                    grant_next = 4'b0001;
                end else if (waiting[NORTH]) begin
                    grant_next = 4'b0010;
                end else if (waiting[SOUTH]) begin
                    grant_next = 4'b0100;
                end
            end
            2'd1: begin
                if (waiting[NORTH]) begin
                    grant_next = 4'b0010;
                end else if (waiting[MERGED]) begin
                    grant_next = 4'b0001;
                end else if (waiting[SOUTH]) begin
                    grant_next = 4'b0100;
                end
            end
            2'd2: begin
                if (waiting[MERGED]) begin
                    grant_next = 4'b0001;
                end else if (waiting[SOUTH]) begin
                    grant_next = 4'b0100;
                end else if (waiting[NORTH]) begin
                    grant_next = 4'b0010;
                end
            end
            default: begin
                if (waiting[SOUTH]) begin
                    grant_next = 4'b0100;
                end else if (waiting[MERGED]) begin
                    grant_next = 4'b0001;
                end else if (waiting[NORTH]) begin
                    grant_next = 4'b0010;
                end
            end
        endcase
        if (grant_next == 4'b0000) begin
            if (waiting[TABLE]) begin
                grant_next = 4'b1000;
            end else if (ending) begin
                grant_next = select;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_burst <= 1'b0;
            owner <= 4'b0000;
            grant <= 4'b0000;
            slot <= 2'd0;
        end else begin
            grant <= grant_next;
            slot <= slot_after;
            if (move) begin
                in_burst <= !beat_last;
                owner <= select;
            end
        end
    end

    assign merged_ready = move && select[MERGED];
    assign north_ready = move && select[NORTH];
    assign south_ready = move && select[SOUTH];
    assign table_ready = move && select[TABLE];

    // address channel, one entry per burst
    wire [35:0] aw_beat;

    beat_buffer #(
        .WIDTH (36)
    ) u_aw_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (first),
        .in_ready  (aw_open),
        .in_data   ({beat_addr, !beat_last}),
        .out_valid (axi_awvalid),
        .out_ready (axi_awready),
        .out_data  (aw_beat)
    );

    assign axi_awaddr = {aw_beat[35:1], 5'd0};
    assign axi_awlen = {7'd0, axi_awvalid && aw_beat[0]};
    assign axi_awsize = 3'd5;
    assign axi_awburst = 2'd1;
    assign axi_awid = 4'd0;
    assign axi_awlock = 1'b0;
    assign axi_awcache = 4'b0011;
    assign axi_awprot = 3'd0;
    assign axi_awqos = 4'd0;

    // data channel
    wire [288:0] w_beat;

    beat_buffer #(
        .WIDTH (289)
    ) u_w_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (move),
        .in_ready  (w_open),
        .in_data   ({beat_data, beat_strb, beat_last}),
        .out_valid (axi_wvalid),
        .out_ready (axi_wready),
        .out_data  (w_beat)
    );

    assign axi_wdata = w_beat[288:33];
    assign axi_wstrb = w_beat[32:1];
    assign axi_wlast = axi_wvalid && w_beat[0];

    // responses
    reg        bready;
    reg        b_done;
    reg        b_error;
    reg [15:0] outstanding;

    always @(posedge clk) begin
        if (!rst_n) begin
            bready <= 1'b0;
            b_done <= 1'b0;
            b_error <= 1'b0;
        end else begin
            bready <= 1'b1;
            b_done <= axi_bvalid && bready;
            b_error <= axi_bvalid && bready && (axi_bresp != 2'b00);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 16'd0;
        end else if (first && !b_done) begin
            outstanding <= outstanding + 16'd1;
        end else if (b_done && !first) begin
            outstanding <= outstanding - 16'd1;
        end
    end

    assign axi_bready = bready;
    assign response_done = b_done;
    assign response_error = b_error;
    assign idle = !in_burst && !axi_awvalid && !axi_wvalid && (outstanding == 16'd0);

endmodule
