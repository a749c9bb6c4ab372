module apb_regs (
    input  wire         pclk,
    input  wire         apb_rst_n,
    input  wire         apb_cdc_rst_n,
    input  wire         apb_cross_rst_n,
    input  wire         apb_port_rst_n,
    input  wire         core_in_reset,
    input  wire         core_reset_shown,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0]  apb_paddr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0]  apb_pwdata,
    output reg  [31:0]  apb_prdata,
    output reg          apb_pready,
    output reg          apb_pslverr,
    output reg          irq,

    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         core_cdc_rst_n,
    input  wire         core_cross_rst_n,
    input  wire         apb_in_reset,

    output wire         core_cmd_valid,
    output wire [1:0]   core_cmd_code,
    output wire [39:6]  core_list_addr,
    output wire [39:6]  core_table_addr,
    input  wire         core_cmd_accept,

    input  wire [2:0]   core_state,
    input  wire         core_overflow,
    input  wire         core_axi_error,
    input  wire [31:0]  core_records,
    input  wire [31:0]  core_bursts,
    input  wire [31:0]  core_dropped
);

    localparam BLOCK_ID = 32'h5542494E;

    localparam WORD_ID = 10'd0;
    localparam WORD_CMD = 10'd1;
    localparam WORD_IRQ_EN = 10'd2;
    localparam WORD_STATUS = 10'd3;
    localparam WORD_LIST_ADDR_LO = 10'd4;
    localparam WORD_LIST_ADDR_HI = 10'd5;
    localparam WORD_TABLE_ADDR_LO = 10'd6;
    localparam WORD_TABLE_ADDR_HI = 10'd7;
    localparam WORD_RECORDS = 10'd8;
    localparam WORD_BURSTS = 10'd9;
    localparam WORD_DROPPED = 10'd10;

    localparam STATE_PASS1 = 3'd1;
    localparam STATE_DONE1 = 3'd3;
    localparam STATE_PASS2 = 3'd4;
    localparam STATE_DONE2 = 3'd6;

    reg         cmd_request_toggle;
    reg [1:0]   cmd_hold_code;
    reg [39:6]  cmd_hold_list_addr;
    reg [39:6]  cmd_hold_table_addr;
    wire        cmd_answer_toggle;
    wire        cmd_answer_accept;
    wire        status_request_toggle;
    wire [2:0]  status_hold_state;
    wire        status_hold_overflow;
    wire        status_hold_axi_error;
    wire [31:0] status_hold_records;
    wire [31:0] status_hold_bursts;
    wire [31:0] status_hold_dropped;
    reg         status_answer_toggle;

    reg         irq_enable;
    reg         irq_overflow_enable;
    reg         irq_axi_error_enable;
    reg [39:6]  list_addr;
    reg [39:6]  table_addr;
    reg         cmd_waiting;

    reg [2:0]   state_copy;
    reg         overflow_copy;
    reg         axi_error_copy;
    reg [31:0]  records_copy;
    reg [31:0]  bursts_copy;
    reg [31:0]  dropped_copy;
    reg         discard_status;

    wire        answer_synced;
    reg         answer_seen;
    wire        status_synced;
    reg         status_seen;

    reg [31:0]  read_data;

    // transfer decode
    // a transfer is taken in whichever phase it is first seen out of reset, so one
    // whose setup fell inside the stretched reset still completes
    // The port also stays shut from the synchronized pin on, because a short pulse
    // can end before the internal reset has reached this block.
    wire [9:0] word = apb_paddr[11:2];
    wire mapped = word <= WORD_DROPPED;
    // In test_mode the logic leaves reset with the pin while a crossing may
    // still be idle, and a CMD write waits for it.
    wire core_blocked = core_in_reset || core_reset_shown;
    wire cmd_hold = apb_pwrite && (word == WORD_CMD) && (!apb_cross_rst_n || (core_in_reset && !core_reset_shown));
    wire start = apb_rst_n && apb_port_rst_n && apb_psel && !apb_pready && !cmd_waiting && !cmd_hold;
    wire finish = apb_psel && apb_penable && apb_pready;
    wire cmd_write = start && apb_pwrite && (word == WORD_CMD);
    wire cmd_code_valid = (apb_pwdata[1:0] == 2'd1) || (apb_pwdata[1:0] == 2'd2);
    wire cmd_issue = cmd_write && cmd_code_valid && !core_blocked;

    // crossing receivers
    wire idle = !apb_rst_n || !apb_cross_rst_n || core_in_reset;
    wire answer_event = !idle && (answer_synced != answer_seen);
    wire status_event = !idle && (status_synced != status_seen);
    wire accepted = cmd_waiting && answer_event && cmd_answer_accept;

    synchronizer u_answer_sync (
        .clk      (pclk),
        .async_in (cmd_answer_toggle),
        .sync_out (answer_synced)
    );

    synchronizer u_status_sync (
        .clk      (pclk),
        .async_in (status_request_toggle),
        .sync_out (status_synced)
    );

    // the core clears its toggles during its own reset, so a zero is expected after it
    always @(posedge pclk) begin
        if (core_in_reset) begin
            answer_seen <= 1'b0;
            status_seen <= 1'b0;
        end else begin
            answer_seen <= answer_synced;
            status_seen <= status_synced;
        end
    end

    // read mux
    // The copies clear on the pclk edge after the core's reset shows, so reads
    // mask them while it shows.
    wire [8:0]  status_shown = core_reset_shown ? 9'h100 : {1'b0, 2'd0, axi_error_copy, overflow_copy, 1'b0, state_copy};
    wire [31:0] records_shown = core_reset_shown ? 32'd0 : records_copy;
    wire [31:0] bursts_shown = core_reset_shown ? 32'd0 : bursts_copy;
    wire [31:0] dropped_shown = core_reset_shown ? 32'd0 : dropped_copy;

    always @(*) begin
        case (word)
            WORD_ID: read_data = BLOCK_ID;
            WORD_IRQ_EN: read_data = {29'd0, irq_axi_error_enable, irq_overflow_enable, irq_enable};
            WORD_STATUS: read_data = {23'd0, status_shown};
            WORD_LIST_ADDR_LO: read_data = {list_addr[31:6], 6'd0};
            WORD_LIST_ADDR_HI: read_data = {24'd0, list_addr[39:32]};
            WORD_TABLE_ADDR_LO: read_data = {table_addr[31:6], 6'd0};
            WORD_TABLE_ADDR_HI: read_data = {24'd0, table_addr[39:32]};
            WORD_RECORDS: read_data = records_shown;
            WORD_BURSTS: read_data = bursts_shown;
            WORD_DROPPED: read_data = dropped_shown;
            default: read_data = 32'd0;
        endcase
    end

    // response
    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
            cmd_waiting <= 1'b0;
        end else if (finish) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else if (cmd_waiting) begin
            if (core_blocked) begin
                cmd_waiting <= 1'b0;
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
            end else if (answer_event) begin
                cmd_waiting <= 1'b0;
                apb_pready <= 1'b1;
                apb_pslverr <= !cmd_answer_accept;
            end
        end else if (cmd_issue) begin
            cmd_waiting <= 1'b1;
        end else if (start) begin
            apb_pready <= 1'b1;
            apb_pslverr <= !mapped || cmd_write;
            apb_prdata <= apb_pwrite ? 32'd0 : read_data;
        end
    end

    // settings
    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            irq_enable <= 1'b0;
            irq_overflow_enable <= 1'b0;
            irq_axi_error_enable <= 1'b0;
            list_addr <= 34'd0;
            table_addr <= 34'd0;
        end else if (start && apb_pwrite) begin
            case (word)
                WORD_IRQ_EN: begin
                    irq_enable <= apb_pwdata[0];
                    irq_overflow_enable <= apb_pwdata[1];
                    irq_axi_error_enable <= apb_pwdata[2];
                end
                WORD_LIST_ADDR_LO: list_addr[31:6] <= apb_pwdata[31:6];
                WORD_LIST_ADDR_HI: list_addr[39:32] <= apb_pwdata[7:0];
                WORD_TABLE_ADDR_LO: table_addr[31:6] <= apb_pwdata[31:6];
                WORD_TABLE_ADDR_HI: table_addr[39:32] <= apb_pwdata[7:0];
                default: ;
            endcase
        end
    end

    // command request with held data
    always @(posedge pclk) begin
        if (!apb_cdc_rst_n) begin
            cmd_request_toggle <= 1'b0;
            cmd_hold_code <= 2'd0;
            cmd_hold_list_addr <= 34'd0;
            cmd_hold_table_addr <= 34'd0;
        end else if (cmd_issue) begin
            cmd_request_toggle <= !cmd_request_toggle;
            cmd_hold_code <= apb_pwdata[1:0];
            cmd_hold_list_addr <= list_addr;
            cmd_hold_table_addr <= table_addr;
        end
    end

    // status answer
    always @(posedge pclk) begin
        if (!apb_cdc_rst_n) begin
            status_answer_toggle <= 1'b0;
        end else if (status_event) begin
            status_answer_toggle <= !status_answer_toggle;
        end
    end

    // status copies
    // an accepted start shows its new state at once, and the next status transfer
    // is dropped because its snapshot may predate the start
    always @(posedge pclk) begin
        if (!apb_rst_n || core_blocked) begin
            state_copy <= 3'd0;
            overflow_copy <= 1'b0;
            axi_error_copy <= 1'b0;
            records_copy <= 32'd0;
            bursts_copy <= 32'd0;
            dropped_copy <= 32'd0;
            discard_status <= 1'b0;
        end else if (accepted) begin
            state_copy <= (cmd_hold_code == 2'd2) ? STATE_PASS2 : STATE_PASS1;
            overflow_copy <= 1'b0;
            axi_error_copy <= 1'b0;
            records_copy <= 32'd0;
            bursts_copy <= 32'd0;
            dropped_copy <= 32'd0;
            discard_status <= 1'b1;
        end else if (status_event) begin
            if (discard_status) begin
                discard_status <= 1'b0;
            end else begin
                state_copy <= status_hold_state;
                overflow_copy <= status_hold_overflow;
                axi_error_copy <= status_hold_axi_error;
                records_copy <= status_hold_records;
                bursts_copy <= status_hold_bursts;
                dropped_copy <= status_hold_dropped;
            end
        end
    end

    // interrupt
    // every cause is read from the status copies, so a STATUS read after irq rises shows it
    wire done_cause = irq_enable && ((state_copy == STATE_DONE1) || (state_copy == STATE_DONE2));
    wire overflow_cause = irq_overflow_enable && overflow_copy;
    wire axi_error_cause = irq_axi_error_enable && axi_error_copy;

    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= done_cause || overflow_cause || axi_error_cause;
        end
    end

    // core ends of the crossings
    cdc_command_receiver u_command_receiver (
        .clk                 (clk),
        .core_rst_n          (core_rst_n),
        .core_cdc_rst_n      (core_cdc_rst_n),
        .core_cross_rst_n    (core_cross_rst_n),
        .apb_in_reset        (apb_in_reset),
        .cmd_request_toggle  (cmd_request_toggle),
        .cmd_hold_code       (cmd_hold_code),
        .cmd_hold_list_addr  (cmd_hold_list_addr),
        .cmd_hold_table_addr (cmd_hold_table_addr),
        .cmd_answer_toggle   (cmd_answer_toggle),
        .cmd_answer_accept   (cmd_answer_accept),
        .core_cmd_valid      (core_cmd_valid),
        .core_cmd_code       (core_cmd_code),
        .core_list_addr      (core_list_addr),
        .core_table_addr     (core_table_addr),
        .core_cmd_accept     (core_cmd_accept)
    );

    cdc_status_sender u_status_sender (
        .clk                   (clk),
        .core_rst_n            (core_rst_n),
        .core_cdc_rst_n        (core_cdc_rst_n),
        .core_cross_rst_n      (core_cross_rst_n),
        .apb_in_reset          (apb_in_reset),
        .core_state            (core_state),
        .core_overflow         (core_overflow),
        .core_axi_error        (core_axi_error),
        .core_records          (core_records),
        .core_bursts           (core_bursts),
        .core_dropped          (core_dropped),
        .status_request_toggle (status_request_toggle),
        .status_hold_state     (status_hold_state),
        .status_hold_overflow  (status_hold_overflow),
        .status_hold_axi_error (status_hold_axi_error),
        .status_hold_records   (status_hold_records),
        .status_hold_bursts    (status_hold_bursts),
        .status_hold_dropped   (status_hold_dropped),
        .status_answer_toggle  (status_answer_toggle)
    );

endmodule
