module bin_slice #(
    parameter WCB_LINES = 32
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [1:0]   upd_valid,
    input  wire [17:0]  upd_tile,
    input  wire [63:0]  upd_id,
    input  wire [1:0]   upd_write,
    output wire [1:0]   upd_credit,

    input  wire         list_rd_valid,
    input  wire         list_rd_total,
    input  wire [8:0]   list_rd_tile,
    output wire [31:0]  list_count,
    input  wire         list_wr_valid,
    input  wire [8:0]   list_wr_tile,
    input  wire [31:0]  list_wr_base,

    output wire         evict_valid,
    input  wire         evict_ready,
    output wire [34:0]  evict_addr,
    output wire [255:0] evict_data,
    output wire [31:0]  evict_strb,
    output wire         evict_last,

    input  wire         ctl_clear,
    input  wire         ctl_flush,
    input  wire [33:0]  ctl_list_addr,
    output reg          sts_idle,
    output reg          sts_overflow,
    output reg  [1:0]   sts_drop,

    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    localparam HALF_LINES = WCB_LINES / 2;

    // reset register
    reg local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    // control registers
    reg        clear_request;
    reg        flush_request;
    reg [33:0] list_address;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            clear_request <= 1'b0;
            flush_request <= 1'b0;
        end else begin
            clear_request <= ctl_clear;
            flush_request <= ctl_flush;
        end
    end

    always @(posedge clk) begin
        list_address <= ctl_list_addr;
    end

    // clear sweep
    reg       clear_active;
    reg [6:0] clear_word;

    always @(posedge clk) begin
        if (!local_rst_n)
            clear_active <= 1'b0;
        else if (clear_request)
            clear_active <= 1'b1;
        else if (clear_active & (clear_word == 7'd127))
            clear_active <= 1'b0;
    end

    always @(posedge clk) begin
        if (clear_request)
            clear_word <= 7'd0;
        else if (clear_active)
            clear_word <= clear_word + 7'd1;
    end

    // list port and half totals
    wire [1:0]   count_pulse;
    wire [3:0]   bank_read;
    wire [6:0]   bank_read_word;
    wire [127:0] bank_count;
    wire [3:0]   bank_write;
    wire [6:0]   bank_write_word;
    wire [31:0]  bank_write_base;

    slice_list_port u_list (
        .clk             (clk),
        .rst_n           (local_rst_n),
        .list_rd_valid   (list_rd_valid),
        .list_rd_total   (list_rd_total),
        .list_rd_tile    (list_rd_tile),
        .list_count      (list_count),
        .list_wr_valid   (list_wr_valid),
        .list_wr_tile    (list_wr_tile),
        .list_wr_base    (list_wr_base),
        .clear_active    (clear_active),
        .count_pulse     (count_pulse),
        .bank_read       (bank_read),
        .bank_read_word  (bank_read_word),
        .bank_count      (bank_count),
        .bank_write      (bank_write),
        .bank_write_word (bank_write_word),
        .bank_write_base (bank_write_base)
    );

    // lane l owns banks l and l + 2 and write-combining half l
    reg flush_active;

    wire [1:0]   lane_busy;
    wire [1:0]   pipe_busy;
    wire [1:0]   half_busy;
    wire [1:0]   half_holding;
    wire [1:0]   drop;

    wire [1:0]   low_valid;
    wire [511:0] low_data;
    wire [15:0]  low_mask;
    wire [67:0]  low_address;
    wire [1:0]   low_last;
    wire [1:0]   take_low;
    wire [1:0]   high_valid;
    wire [511:0] high_data;
    wire [15:0]  high_mask;
    wire [67:0]  high_address;
    wire [1:0]   take_high;

    // lane l carries only tiles with lx[0] = l
    wire unused_lane_bits = upd_tile[0] ^ upd_tile[9];

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire        issue_allowed;
            wire        issue;
            wire [7:0]  head_tile;
            wire [31:0] head_id;
            wire        head_write;

            wire        result_valid;
            wire [31:0] result_entry;
            wire [31:0] result_id;
            wire        pending_write;

            slice_lane_fifo u_fifo (
                .clk           (clk),
                .rst_n         (local_rst_n),
                .scan_en       (scan_en),
                .upd_valid     (upd_valid[lane]),
                .upd_tile      (upd_tile[9*lane+1 +: 8]),
                .upd_id        (upd_id[32*lane +: 32]),
                .upd_write     (upd_write[lane]),
                .issue_allowed (issue_allowed & ~clear_request & ~clear_active),
                .issue         (issue),
                .head_tile     (head_tile),
                .head_id       (head_id),
                .head_write    (head_write),
                .credit        (upd_credit[lane]),
                .busy          (lane_busy[lane])
            );

            slice_bank_pipe u_bank_pipe (
                .clk             (clk),
                .rst_n           (local_rst_n),
                .issue           (issue),
                .issue_tile      (head_tile),
                .issue_id        (head_id),
                .issue_write     (head_write),
                .clear_active    (clear_active),
                .clear_word      (clear_word),
                .list_read       ({bank_read[2+lane], bank_read[lane]}),
                .list_read_word  (bank_read_word),
                .list_write      ({bank_write[2+lane], bank_write[lane]}),
                .list_write_word (bank_write_word),
                .list_write_base (bank_write_base),
                .bank0_count     (bank_count[32*lane +: 32]),
                .bank1_count     (bank_count[32*(lane+2) +: 32]),
                .result_valid    (result_valid),
                .result_entry    (result_entry),
                .result_id       (result_id),
                .pending_write   (pending_write),
                .count_pulse     (count_pulse[lane]),
                .drop            (drop[lane]),
                .busy            (pipe_busy[lane])
            );

            slice_wcb_half #(
                .LINES (HALF_LINES)
            ) u_wcb (
                .clk           (clk),
                .rst_n         (local_rst_n),
                .scan_en       (scan_en),
                .clear_active  (clear_active),
                .flush_active  (flush_active),
                .list_address  (list_address),
                .pending_write (pending_write),
                .result_valid  (result_valid),
                .result_entry  (result_entry),
                .result_id     (result_id),
                .issue_allowed (issue_allowed),
                .low_valid     (low_valid[lane]),
                .low_data      (low_data[256*lane +: 256]),
                .low_mask      (low_mask[8*lane +: 8]),
                .low_address   (low_address[34*lane +: 34]),
                .low_last      (low_last[lane]),
                .take_low      (take_low[lane]),
                .high_valid    (high_valid[lane]),
                .high_data     (high_data[256*lane +: 256]),
                .high_mask     (high_mask[8*lane +: 8]),
                .high_address  (high_address[34*lane +: 34]),
                .take_high     (take_high[lane]),
                .holding       (half_holding[lane]),
                .busy          (half_busy[lane])
            );
        end
    endgenerate

    // eviction port
    wire port_busy;

    slice_evict_port u_evict (
        .clk          (clk),
        .rst_n        (local_rst_n),
        .scan_en      (scan_en),
        .low_valid    (low_valid),
        .low_data     (low_data),
        .low_mask     (low_mask),
        .low_address  (low_address),
        .low_last     (low_last),
        .take_low     (take_low),
        .high_valid   (high_valid),
        .high_data    (high_data),
        .high_mask    (high_mask),
        .high_address (high_address),
        .take_high    (take_high),
        .evict_valid  (evict_valid),
        .evict_ready  (evict_ready),
        .evict_addr   (evict_addr),
        .evict_data   (evict_data),
        .evict_strb   (evict_strb),
        .evict_last   (evict_last),
        .busy         (port_busy)
    );

    // flush
    wire flush_done = ~|half_holding & ~|half_busy & ~port_busy;

    always @(posedge clk) begin
        if (!local_rst_n)
            flush_active <= 1'b0;
        else
            flush_active <= flush_request | (flush_active & ~flush_done);
    end

    // status
    wire working = |lane_busy | |pipe_busy | |half_busy | port_busy
                 | clear_request | clear_active | flush_request | flush_active;

    always @(posedge clk) begin
        if (!local_rst_n) begin
            sts_idle <= 1'b0;
            sts_overflow <= 1'b0;
            sts_drop <= 2'b00;
        end else begin
            sts_idle <= ~working;
            sts_overflow <= ~clear_active & (sts_overflow | (|drop));
            sts_drop <= drop;
        end
    end

    // scan chains are stitched in layout
    wire unused_scan_in = ^scan_in;

    assign scan_out = 4'd0;

endmodule
