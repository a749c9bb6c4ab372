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

    // one buffer entry for every step between its read and its table beat
    localparam DEPTH = 8;

    reg        running;
    reg [3:0]  issue_region;
    reg [9:0]  issue_step;
    reg [3:0]  return_region;
    reg        offsets_ready;
    reg [9:0]  out_step;
    reg [3:0]  reserved;
    reg        reserved_full;
    reg [3:0]  fifo_used;
    reg        fifo_filled;
    reg [2:0]  fifo_write;
    reg [2:0]  fifo_read;

    reg [RETURN_DELAY-1:0] pending_total;
    reg [RETURN_DELAY-1:0] pending_step;

    wire table_open;
    wire dequeue = offsets_ready && fifo_filled && table_open;

    // read issue, totals first, then one step a cycle while the buffer has room
    wire issue_total = running && !issue_region[3];
    wire step_left = running && issue_region[3] && !issue_step[9];
    wire issue_count = step_left && (!reserved_full || dequeue);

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

    // both outcomes are formed ahead, so the late dequeue only selects
    wire [3:0] reserved_kept = step_left ? reserved : reserved - 4'd1;
    wire [3:0] reserved_grown = (step_left && !reserved_full) ? reserved + 4'd1 : reserved;
    wire [3:0] reserved_next = dequeue ? reserved_kept : reserved_grown;
    wire       full_kept = reserved_full && step_left;
    wire       full_grown = reserved_full || (step_left && (reserved == DEPTH - 1));

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            issue_region <= 4'd0;
            issue_step <= 10'd0;
            reserved <= 4'd0;
            reserved_full <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            issue_region <= 4'd0;
            issue_step <= 10'd0;
            reserved <= 4'd0;
            reserved_full <= 1'b0;
        end else begin
            if (out_step[9] && !table_valid) begin
                running <= 1'b0;
            end
            if (issue_total) begin
                issue_region <= issue_region + 4'd1;
            end
            if (issue_count) begin
                issue_step <= issue_step + 10'd1;
            end
            reserved <= reserved_next;
            reserved_full <= dequeue ? full_kept : full_grown;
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
    reg [31:0] offset_sum;
    reg [31:0] region_total;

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

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            reg  [127:0] data;
            wire         entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (count_back && (fifo_write == e)),
                .scan_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= count;
            end

            assign entry_data[e] = data;
        end
    endgenerate

    wire [127:0] fifo_head = entry_data[fifo_read];
    wire [3:0]   fifo_used_kept = count_back ? fifo_used : fifo_used - 4'd1;
    wire [3:0]   fifo_used_grown = count_back ? fifo_used + 4'd1 : fifo_used;
    wire         fifo_filled_kept = count_back || (fifo_used != 4'd1);
    wire         fifo_filled_grown = count_back || fifo_filled;

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= 3'd0;
            fifo_read <= 3'd0;
            fifo_used <= 4'd0;
            fifo_filled <= 1'b0;
        end else begin
            if (count_back) begin
                fifo_write <= fifo_write + 3'd1;
            end
            if (dequeue) begin
                fifo_read <= fifo_read + 3'd1;
            end
            fifo_used <= dequeue ? fifo_used_kept : fifo_used_grown;
            fifo_filled <= dequeue ? fifo_filled_kept : fifo_filled_grown;
        end
    end

    // bases
    // a half's cursor is read again two steps later at the earliest, so the
    // count is added a cycle after the dequeue, away from the buffer's read mux
    reg         advance_valid;
    reg         advance_half;
    reg [127:0] advance_count;
    wire        half = out_step[0];
    wire        advance_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            advance_valid <= 1'b0;
        end else begin
            advance_valid <= dequeue;
        end
    end

    always @(posedge clk) begin
        if (dequeue) begin
            advance_half <= half;
        end
    end

    clock_gate u_advance_gate (
        .clk         (clk),
        .enable      (dequeue),
        .scan_enable (scan_en),
        .gated_clk   (advance_clk)
    );

    always @(posedge advance_clk) begin
        advance_count <= fifo_head;
    end

    wire [31:0] step_count [0:3];
    wire [31:0] base [0:3];

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            reg  [31:0] even;
            reg  [31:0] odd;
            wire        even_clk;
            wire        odd_clk;
            wire        even_offset = total_back && (return_region[2:0] == 2 * s);
            wire        odd_offset = total_back && (return_region[2:0] == 2 * s + 1);
            wire [31:0] advanced = (advance_half ? odd : even) + advance_count[32*s+31:32*s];

            clock_gate u_even_gate (
                .clk         (clk),
                .enable      (even_offset || (advance_valid && !advance_half)),
                .scan_enable (scan_en),
                .gated_clk   (even_clk)
            );

            clock_gate u_odd_gate (
                .clk         (clk),
                .enable      (odd_offset || (advance_valid && advance_half)),
                .scan_enable (scan_en),
                .gated_clk   (odd_clk)
            );

            always @(posedge even_clk) begin
                even <= offsets_ready ? advanced : offset_sum;
            end

            always @(posedge odd_clk) begin
                odd <= offsets_ready ? advanced : offset_sum;
            end

            assign step_count[s] = fifo_head[32*s+31:32*s];
            assign base[s] = half ? odd : even;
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
    reg  [34:0] table_pointer;
    wire [16:0] pointer_low = {1'b0, table_pointer[15:0]} + 17'd1;
    wire [18:0] pointer_high = table_pointer[34:16] + 19'd1;

    always @(posedge clk) begin
        if (start) begin
            table_pointer <= {table_base, 1'b0};
        end else if (dequeue) begin
            table_pointer[15:0] <= pointer_low[15:0];
            if (pointer_low[16]) begin
                table_pointer[34:16] <= pointer_high;
            end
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

    // one beat register, because the write master's ready reaches back within the cycle
    reg  [290:0] table_beat;
    reg          table_held;
    wire         table_clk;
    wire [255:0] step_beat = {base[3], step_count[3], base[2], step_count[2],
                              base[1], step_count[1], base[0], step_count[0]};

    assign table_open = !table_held || table_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            table_held <= 1'b0;
        end else if (table_open) begin
            table_held <= dequeue;
        end
    end

    clock_gate u_table_gate (
        .clk         (clk),
        .enable      (dequeue),
        .scan_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always @(posedge table_clk) begin
        table_beat <= {table_pointer, step_beat};
    end

    assign table_valid = table_held;
    assign table_addr = table_beat[290:256];
    assign table_data = table_beat[255:0];
    assign busy = running;

endmodule
