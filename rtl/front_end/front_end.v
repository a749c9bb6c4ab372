module front_end (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        prim_valid,
    input  wire [63:0] prim_data,
    output wire        prim_ready,
    output wire [1:0]  upd0_valid,
    output wire [17:0] upd0_tile,
    output wire [63:0] upd0_id,
    output wire [1:0]  upd0_write,
    input  wire [1:0]  upd0_credit,
    output wire [1:0]  upd1_valid,
    output wire [17:0] upd1_tile,
    output wire [63:0] upd1_id,
    output wire [1:0]  upd1_write,
    input  wire [1:0]  upd1_credit,
    output wire [1:0]  upd2_valid,
    output wire [17:0] upd2_tile,
    output wire [63:0] upd2_id,
    output wire [1:0]  upd2_write,
    input  wire [1:0]  upd2_credit,
    output wire [1:0]  upd3_valid,
    output wire [17:0] upd3_tile,
    output wire [63:0] upd3_id,
    output wire [1:0]  upd3_write,
    input  wire [1:0]  upd3_credit,
    input  wire        ctl_start,
    input  wire        ctl_pass2,
    output wire        sts_accept,
    output wire        sts_drained,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    reg start_q;
    reg pass2_q;
    reg drained_q;

    wire        input_valid;
    wire [53:0] input_data;
    wire        input_take;
    wire        input_closed;
    wire        input_empty;
    wire        record_valid;
    wire [53:0] record_data;
    wire        record_take;
    wire        queue_empty;
    wire        expander_idle;
    wire        issue;
    wire [7:0]  lane_valid;
    wire [63:0] lane_tile;
    wire [31:0] lane_id;
    wire [7:0]  has_credit;
    wire [7:0]  all_credits;
    wire [7:0]  out_valid;
    wire [63:0] out_tile;
    wire [255:0] out_id;
    wire [7:0]  out_write;
    wire [7:0]  credit_return;

    // control inputs
    always @(posedge clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            pass2_q <= 1'b0;
        end else begin
            start_q <= ctl_start;
            pass2_q <= ctl_pass2;
        end
    end

    fe_link_input u_link_input (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start_q),
        .prim_valid   (prim_valid),
        .prim_data    (prim_data),
        .prim_ready   (prim_ready),
        .record_valid (input_valid),
        .record_data  (input_data),
        .record_take  (input_take),
        .accept_pulse (sts_accept),
        .closed       (input_closed),
        .empty        (input_empty)
    );

    fe_record_fifo u_record_fifo (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .input_valid  (input_valid),
        .input_data   (input_data),
        .input_take   (input_take),
        .record_valid (record_valid),
        .record_data  (record_data),
        .record_take  (record_take),
        .empty        (queue_empty)
    );

    fe_expander u_expander (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .record_valid (record_valid),
        .record_data  (record_data),
        .record_take  (record_take),
        .issue        (issue),
        .lane_valid   (lane_valid),
        .lane_tile    (lane_tile),
        .lane_id      (lane_id),
        .idle         (expander_idle)
    );

    // a window leaves only when every lane it uses holds a credit
    assign issue = &(~lane_valid | has_credit);

    // lanes, 2s + l for lane l of slice s
    assign credit_return = {upd3_credit, upd2_credit, upd1_credit, upd0_credit};

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            fe_update_lane u_lane (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .start       (start_q),
                .pass2       (pass2_q),
                .issue       (issue),
                .lane_valid  (lane_valid[lane]),
                .lane_tile   (lane_tile[8*lane+7:8*lane]),
                .lane_id     (lane_id),
                .has_credit  (has_credit[lane]),
                .all_credits (all_credits[lane]),
                .upd_valid   (out_valid[lane]),
                .upd_tile    (out_tile[8*lane+7:8*lane]),
                .upd_id      (out_id[32*lane+31:32*lane]),
                .upd_write   (out_write[lane]),
                .upd_credit  (credit_return[lane])
            );
        end
    endgenerate

    // the lowest tile bit is lx[0], the lane itself
    assign upd0_valid = out_valid[1:0];
    assign upd0_tile = {out_tile[15:8], 1'b1, out_tile[7:0], 1'b0};
    assign upd0_id = out_id[63:0];
    assign upd0_write = out_write[1:0];
    assign upd1_valid = out_valid[3:2];
    assign upd1_tile = {out_tile[31:24], 1'b1, out_tile[23:16], 1'b0};
    assign upd1_id = out_id[127:64];
    assign upd1_write = out_write[3:2];
    assign upd2_valid = out_valid[5:4];
    assign upd2_tile = {out_tile[47:40], 1'b1, out_tile[39:32], 1'b0};
    assign upd2_id = out_id[191:128];
    assign upd2_write = out_write[5:4];
    assign upd3_valid = out_valid[7:6];
    assign upd3_tile = {out_tile[63:56], 1'b1, out_tile[55:48], 1'b0};
    assign upd3_id = out_id[255:192];
    assign upd3_write = out_write[7:6];

    // drain status
    wire drained_next = input_closed & input_empty & queue_empty & expander_idle & (&all_credits);

    always @(posedge clk) begin
        if (!rst_n)
            drained_q <= 1'b0;
        else
            drained_q <= drained_next & ~ctl_start & ~start_q;
    end

    assign sts_drained = drained_q;

    // scan chains are stitched in layout
    wire [3:0] scan_unused = scan_in;
    assign scan_out = 4'd0;

endmodule
