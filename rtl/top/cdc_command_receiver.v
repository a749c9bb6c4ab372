module cdc_command_receiver (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         core_cdc_rst_n,
    input  wire         core_cross_rst_n,
    input  wire         apb_in_reset,

    input  wire         cmd_request_toggle,
    input  wire [1:0]   cmd_hold_code,
    input  wire [39:6]  cmd_hold_list_addr,
    input  wire [39:6]  cmd_hold_table_addr,
    output reg          cmd_answer_toggle,
    output reg          cmd_answer_accept,

    output reg          core_cmd_valid,
    output reg  [1:0]   core_cmd_code,
    output reg  [39:6]  core_list_addr,
    output reg  [39:6]  core_table_addr,
    input  wire         core_cmd_accept
);

    wire request_synced;
    reg  request_seen;

    wire idle = !core_rst_n || !core_cross_rst_n || apb_in_reset;
    wire request_event = !idle && (request_synced != request_seen);

    synchronizer u_request_sync (
        .clk      (clk),
        .async_in (cmd_request_toggle),
        .sync_out (request_synced)
    );

    // edge detector
    // the apb side clears its toggle during its own reset, so a zero is expected after it
    always @(posedge clk) begin
        if (apb_in_reset) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_synced;
        end
    end

    // command to the sequencer
    always @(posedge clk) begin
        if (!core_rst_n) begin
            core_cmd_valid <= 1'b0;
        end else begin
            core_cmd_valid <= request_event;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            core_cmd_code <= 2'd0;
            core_list_addr <= 34'd0;
            core_table_addr <= 34'd0;
        end else if (request_event) begin
            core_cmd_code <= cmd_hold_code;
            core_list_addr <= cmd_hold_list_addr;
            core_table_addr <= cmd_hold_table_addr;
        end
    end

    // answer back to pclk
    always @(posedge clk) begin
        if (!core_cdc_rst_n) begin
            cmd_answer_toggle <= 1'b0;
            cmd_answer_accept <= 1'b0;
        end else if (core_cmd_valid && !idle) begin
            cmd_answer_toggle <= !cmd_answer_toggle;
            cmd_answer_accept <= core_cmd_accept;
        end
    end

endmodule
