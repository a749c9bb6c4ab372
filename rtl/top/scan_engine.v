module scan_engine #(
    parameter RETURN_DELAY = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire [39:6]  table_base,
    output wire         busy,

    output reg  [3:0]   rd_valid,
    output reg          rd_total,
    output reg  [8:0]   rd_tile,
    input  wire [127:0] count,

    output reg          wr_valid,
    output reg  [8:0]   wr_tile,
    output reg  [127:0] wr_base,

    output wire         table_valid,
    input  wire         table_ready,
    output wire [34:0]  table_addr,
    output wire [255:0] table_data
);

    localparam DEPTH = 8;

    reg        running;
    reg [3:0]  issue_region;
    reg [9:0]  issue_step;
    reg [3:0]  return_region;
    reg        offsets_ready;
    reg [9:0]  out_step;
    reg [3:0]  reserved;

    reg [RETURN_DELAY-1:0] pending_total;
    reg [RETURN_DELAY-1:0] pending_step;

    reg [3:0] fifo_write;
    reg [3:0] fifo_read;

    wire table_open;
    wire fifo_empty = (fifo_write == fifo_read);
    wire dequeue = offsets_ready && !fifo_empty && table_open;

    // read issue, totals first, then one step per cycle while the buffer has room
    wire issue_total = running && !issue_region[3];
    wire step_room = (reserved - {3'd0, dequeue}) < DEPTH;
    wire issue_count = running && issue_region[3] && !issue_step[9] && step_room;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid <= 4'b0000;
            rd_total <= 1'b0;
        end else begin
            rd_total <= issue_total;
            if (issue_total) begin
                rd_valid <= 4'b0001 << issue_region[2:1];
            end else begin
                rd_valid <= {4{issue_count}};
            end
        end
    end

    always @(posedge clk) begin
        if (issue_total) begin
            rd_tile <= {8'd0, issue_region[0]};
        end else if (issue_count) begin
            rd_tile <= issue_step[8:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            issue_region <= 4'd0;
            issue_step <= 10'd0;
            reserved <= 4'd0;
        end else begin
            if (start) begin
                running <= 1'b1;
            end else if (out_step[9] && !table_valid) begin
                running <= 1'b0;
            end

            if (start) begin
                issue_region <= 4'd0;
            end else if (issue_total) begin
                issue_region <= issue_region + 4'd1;
            end

            if (start) begin
                issue_step <= 10'd0;
            end else if (issue_count) begin
                issue_step <= issue_step + 10'd1;
            end

            if (start) begin
                reserved <= 4'd0;
            end else if (issue_count && !dequeue) begin
                reserved <= reserved + 4'd1;
            end else if (dequeue && !issue_count) begin
                reserved <= reserved - 4'd1;
            end
        end
    end

    // returns, matched to the request path
    wire any_read = |rd_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_total <= {RETURN_DELAY{1'b0}};
            pending_step <= {RETURN_DELAY{1'b0}};
        end else begin
            pending_total <= {pending_total[RETURN_DELAY-2:0], any_read && rd_total};
            pending_step <= {pending_step[RETURN_DELAY-2:0], any_read && !rd_total};
        end
    end

    wire total_back = pending_total[RETURN_DELAY-1];
    wire count_back = pending_step[RETURN_DELAY-1];

    // region offsets, one total a cycle in region order
    reg  [31:0] offset_sum;
    reg  [31:0] region_total;

    always @(*) begin
        case (return_region[2:1])
            2'd0: region_total = count[31:0];
            2'd1: region_total = count[63:32];
            2'd2: region_total = count[95:64];
            default: region_total = count[127:96];
        endcase
    end

    always @(posedge clk) begin
        if (start) begin
            offset_sum <= 32'd0;
        end else if (total_back) begin
            offset_sum <= offset_sum + region_total;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            return_region <= 4'd0;
            offsets_ready <= 1'b0;
        end else if (start) begin
            return_region <= 4'd0;
            offsets_ready <= 1'b0;
        end else if (total_back) begin
            return_region <= return_region + 4'd1;
            offsets_ready <= (return_region == 4'd7);
        end
    end

    // count buffer
    wire [127:0] entry_data [0:DEPTH-1];
    wire [127:0] fifo_head;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            reg  [127:0] data;
            wire         entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (count_back && (fifo_write[2:0] == e)),
                .scan_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= count;
            end

            assign entry_data[e] = data;
        end
    endgenerate

    assign fifo_head = entry_data[fifo_read[2:0]];

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= 4'd0;
            fifo_read <= 4'd0;
        end else begin
            if (count_back) begin
                fifo_write <= fifo_write + 4'd1;
            end
            if (dequeue) begin
                fifo_read <= fifo_read + 4'd1;
            end
        end
    end

    // bases, one running cursor per region
    wire        half = out_step[0];
    wire [31:0] cursor [0:7];
    wire [31:0] base [0:3];
    wire [31:0] step_count [0:3];
    wire [31:0] next_cursor [0:3];

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            assign step_count[s] = fifo_head[32*s+31:32*s];
            assign base[s] = half ? cursor[2*s+1] : cursor[2*s];
            assign next_cursor[s] = base[s] + step_count[s];
        end
    endgenerate

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_region
            reg  [31:0] value;
            wire        region_clk;
            wire        offset_load = total_back && (return_region[2:0] == r);
            wire        step_load = dequeue && (half == ((r % 2) == 1));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (offset_load || step_load),
                .scan_enable (scan_en),
                .gated_clk   (region_clk)
            );

            always @(posedge region_clk) begin
                value <= offsets_ready ? next_cursor[r/2] : offset_sum;
            end

            assign cursor[r] = value;
        end
    endgenerate

    // base write-back
    always @(posedge clk) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= dequeue;
        end
    end

    always @(posedge clk) begin
        if (dequeue) begin
            wr_tile <= out_step[8:0];
            wr_base <= {base[3], base[2], base[1], base[0]};
        end
    end

    // table beats
    reg [34:0] table_pointer;

    always @(posedge clk) begin
        if (start) begin
            table_pointer <= {table_base, 1'b0};
        end else if (dequeue) begin
            table_pointer <= table_pointer + 35'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_step <= 10'd0;
        end else if (start) begin
            out_step <= 10'd0;
        end else if (dequeue) begin
            out_step <= out_step + 10'd1;
        end
    end

    wire [255:0] step_beat = {base[3], step_count[3], base[2], step_count[2],
                              base[1], step_count[1], base[0], step_count[0]};
    wire [290:0] table_beat;

    beat_buffer #(
        .WIDTH (291)
    ) u_table_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (dequeue),
        .in_ready  (table_open),
        .in_data   ({table_pointer, step_beat}),
        .out_valid (table_valid),
        .out_ready (table_ready),
        .out_data  (table_beat)
    );

    assign table_addr = table_beat[290:256];
    assign table_data = table_beat[255:0];
    assign busy = running;

endmodule
