module cdc_status_sender (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         core_cdc_rst_n,
    input  wire         core_cross_rst_n,
    input  wire         apb_in_reset,

    input  wire [2:0]   core_state,
    input  wire         core_overflow,
    input  wire         core_axi_error,
    input  wire [31:0]  core_records,
    input  wire [31:0]  core_bursts,
    input  wire [31:0]  core_dropped,

    output reg          status_request_toggle,
    output reg  [2:0]   status_hold_state,
    output reg          status_hold_overflow,
    output reg          status_hold_axi_error,
    output reg  [31:0]  status_hold_records,
    output reg  [31:0]  status_hold_bursts,
    output reg  [31:0]  status_hold_dropped,
    input  wire         status_answer_toggle
);

    wire answer_synced;
    reg  answer_seen;
    reg  waiting;

    wire idle = !core_rst_n || !core_cross_rst_n || apb_in_reset;
    wire answer_event = !idle && (answer_synced != answer_seen);
    wire send = !idle && !waiting;

    synchronizer u_answer_sync (
        .clk      (clk),
        .async_in (status_answer_toggle),
        .sync_out (answer_synced)
    );

    // edge detector
    always @(posedge clk) begin
        if (apb_in_reset) begin
            answer_seen <= 1'b0;
        end else begin
            answer_seen <= answer_synced;
        end
    end

    always @(posedge clk) begin
        if (idle) begin
            waiting <= 1'b0;
        end else if (send) begin
            waiting <= 1'b1;
        end else if (answer_event) begin
            waiting <= 1'b0;
        end
    end

    // snapshot and request
    always @(posedge clk) begin
        if (!core_cdc_rst_n) begin
            status_request_toggle <= 1'b0;
            status_hold_state <= 3'd0;
            status_hold_overflow <= 1'b0;
            status_hold_axi_error <= 1'b0;
            status_hold_records <= 32'd0;
            status_hold_bursts <= 32'd0;
            status_hold_dropped <= 32'd0;
        end else if (send) begin
            status_request_toggle <= !status_request_toggle;
            status_hold_state <= core_state;
            status_hold_overflow <= core_overflow;
            status_hold_axi_error <= core_axi_error;
            status_hold_records <= core_records;
            status_hold_bursts <= core_bursts;
            status_hold_dropped <= core_dropped;
        end
    end

endmodule
