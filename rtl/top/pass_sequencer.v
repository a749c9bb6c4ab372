module pass_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cmd_valid,
    input  wire [1:0]  cmd_code,
    input  wire [39:6] cmd_list_addr,
    input  wire [39:6] cmd_table_addr,
    output wire        cmd_accept,

    output reg  [2:0]  state,
    output reg         overflow,
    output reg         axi_error,
    output wire [31:0] records,
    output wire [31:0] bursts,
    output wire [31:0] dropped,

    output reg         ctl_start,
    output reg         ctl_pass2,
    output reg         ctl_clear,
    output reg         ctl_flush,
    output reg  [39:6] list_addr,
    output reg  [39:6] table_addr,
    input  wire        sts_accept,
    input  wire        sts_drained,
    input  wire [3:0]  sts_idle,
    input  wire [3:0]  sts_overflow,
    input  wire [7:0]  sts_drop,

    output reg         scan_start,
    input  wire        scan_busy,
    input  wire        merge_idle,
    input  wire        write_idle,
    input  wire        response_done,
    input  wire        response_error
);

    localparam IDLE = 3'd0;
    localparam PASS1 = 3'd1;
    localparam SCAN = 3'd2;
    localparam DONE1 = 3'd3;
    localparam PASS2 = 3'd4;
    localparam FLUSH = 3'd5;
    localparam DONE2 = 3'd6;

    // status stations
    reg       accept_seen;
    reg       drained_seen;
    reg [3:0] idle_seen;
    reg [3:0] overflow_seen;
    reg [7:0] drop_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            accept_seen <= 1'b0;
            drained_seen <= 1'b0;
            idle_seen <= 4'b0000;
            overflow_seen <= 4'b0000;
            drop_seen <= 8'd0;
        end else begin
            accept_seen <= sts_accept;
            drained_seen <= sts_drained;
            idle_seen <= sts_idle;
            overflow_seen <= sts_overflow;
            drop_seen <= sts_drop;
        end
    end

    // commands
    // the states that take each start are kept in flags, so that the wide
    // loads behind an accepted start begin at a flop
    reg  may_start_one;
    reg  may_start_two;
    wire start_one = cmd_valid && (cmd_code == 2'd1) && may_start_one;
    wire start_two = cmd_valid && (cmd_code == 2'd2) && may_start_two;
    wire start = start_one || start_two;

    assign cmd_accept = start;

    always @(posedge clk) begin
        if (!rst_n) begin
            list_addr <= 34'd0;
            table_addr <= 34'd0;
        end else if (start) begin
            list_addr <= cmd_list_addr;
            table_addr <= cmd_table_addr;
        end
    end

    // status is ignored for 8 cycles after a command, because the stations still
    // show the old value, and must then hold for 4 cycles
    reg  [3:0] settle;
    reg        cleared;
    reg        condition;
    wire       all_idle = &idle_seen;
    wire       settled = (settle == 4'd12);

    always @(*) begin
        case (state)
            PASS1: condition = all_idle && (drained_seen || !cleared);
            SCAN: condition = !scan_busy && merge_idle && write_idle;
            PASS2: condition = all_idle && drained_seen;
            FLUSH: condition = all_idle && merge_idle && write_idle;
            default: condition = 1'b0;
        endcase
    end

    wire issue_start = (state == PASS1) && !cleared && settled;
    wire issue_scan = (state == PASS1) && cleared && settled;
    wire issue_flush = (state == PASS2) && settled;
    wire command = start || issue_start || issue_scan || issue_flush;

    always @(posedge clk) begin
        if (!rst_n) begin
            settle <= 4'd0;
        end else if (command) begin
            settle <= 4'd0;
        end else if (!settle[3]) begin
            settle <= settle + 4'd1;
        end else if (!condition) begin
            settle <= 4'd8;
        end else if (!settled) begin
            settle <= settle + 4'd1;
        end
    end

    // pass state
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            cleared <= 1'b0;
            ctl_pass2 <= 1'b0;
        end else begin
            if (start_one) begin
                state <= PASS1;
                cleared <= 1'b0;
                ctl_pass2 <= 1'b0;
            end else if (start_two) begin
                state <= PASS2;
                ctl_pass2 <= 1'b1;
            end else if (issue_start) begin
                cleared <= 1'b1;
            end else if (issue_scan) begin
                state <= SCAN;
            end else if ((state == SCAN) && settled) begin
                state <= DONE1;
            end else if (issue_flush) begin
                state <= FLUSH;
            end else if ((state == FLUSH) && settled) begin
                state <= DONE2;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            may_start_one <= 1'b1;
            may_start_two <= 1'b0;
        end else if (start) begin
            may_start_one <= 1'b0;
            may_start_two <= 1'b0;
        end else if (settled && ((state == SCAN) || (state == FLUSH))) begin
            may_start_one <= 1'b1;
            may_start_two <= (state == SCAN);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ctl_start <= 1'b0;
            ctl_clear <= 1'b0;
            ctl_flush <= 1'b0;
            scan_start <= 1'b0;
        end else begin
            ctl_start <= issue_start || start_two;
            ctl_clear <= start_one;
            ctl_flush <= issue_flush;
            scan_start <= issue_scan;
        end
    end

    // counters
    reg [3:0] drop_total;

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_total <= 4'd0;
        end else begin
            drop_total <= {3'd0, drop_seen[0]} + {3'd0, drop_seen[1]}
                        + {3'd0, drop_seen[2]} + {3'd0, drop_seen[3]}
                        + {3'd0, drop_seen[4]} + {3'd0, drop_seen[5]}
                        + {3'd0, drop_seen[6]} + {3'd0, drop_seen[7]};
        end
    end

    event_counter u_records (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (start),
        .amount ({3'd0, accept_seen}),
        .count  (records)
    );

    event_counter u_bursts (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (start),
        .amount ({3'd0, response_done}),
        .count  (bursts)
    );

    event_counter u_dropped (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (start),
        .amount (drop_total),
        .count  (dropped)
    );

    // sticky flags
    wire in_pass_two = (state == PASS2) || (state == FLUSH);

    always @(posedge clk) begin
        if (!rst_n || start) begin
            overflow <= 1'b0;
            axi_error <= 1'b0;
        end else begin
            if (in_pass_two && (|overflow_seen)) begin
                overflow <= 1'b1;
            end
            if (response_error) begin
                axi_error <= 1'b1;
            end
        end
    end

endmodule
