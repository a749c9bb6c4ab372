module reset_control (
    input  wire clk,
    input  wire pclk,
    input  wire rst_n,
    input  wire presetn,
    input  wire test_mode,

    output wire core_rst_n,
    output wire core_cdc_rst_n,
    output wire core_cross_rst_n,
    output wire core_port_rst_n,
    output wire apb_in_reset,

    output wire apb_rst_n,
    output wire apb_cdc_rst_n,
    output wire apb_cross_rst_n,
    output wire apb_port_rst_n,
    output wire core_in_reset,
    output wire core_reset_shown
);

    wire core_pin_rst_n;
    wire apb_pin_rst_n;
    wire core_pin_view_rst_n;

    reg core_request;
    reg core_reset;
    reg core_cdc_reset;
    reg apb_request;
    reg apb_reset;
    reg apb_cdc_reset;
    reg core_cross_waiting;
    reg core_cross_started;
    reg apb_cross_waiting;
    reg apb_cross_started;

    wire core_request_seen;
    wire core_reset_seen;
    wire core_acknowledged;
    wire apb_request_seen;
    wire apb_reset_seen;
    wire apb_acknowledged;

    // pin synchronizers
    // The handshake takes each pin through its synchronizer in test_mode too,
    // so a pulse of any legal width reaches the other domain in either mode.
    synchronizer u_core_pin_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (core_pin_rst_n)
    );

    synchronizer u_apb_pin_sync (
        .clk      (pclk),
        .async_in (presetn),
        .sync_out (apb_pin_rst_n)
    );

    // core side of the handshake
    // the request stays up until the apb side has answered, and the reset lasts until
    // the answer has dropped again, so a second pin pulse never meets a stale answer
    always @(posedge clk) begin
        if (!core_pin_rst_n) begin
            core_request <= 1'b1;
        end else if (core_acknowledged) begin
            core_request <= 1'b0;
        end
    end

    always @(posedge clk) begin
        core_reset <= !core_pin_rst_n || core_request || core_acknowledged;
        core_cdc_reset <= core_acknowledged;
    end

    // apb side of the handshake
    always @(posedge pclk) begin
        if (!apb_pin_rst_n) begin
            apb_request <= 1'b1;
        end else if (apb_acknowledged) begin
            apb_request <= 1'b0;
        end
    end

    always @(posedge pclk) begin
        apb_reset <= !apb_pin_rst_n || apb_request || apb_acknowledged;
        apb_cdc_reset <= apb_acknowledged;
    end

    // into pclk
    synchronizer u_core_request_sync (
        .clk      (pclk),
        .async_in (core_request),
        .sync_out (core_request_seen)
    );

    synchronizer u_core_reset_sync (
        .clk      (pclk),
        .async_in (core_reset),
        .sync_out (core_reset_seen)
    );

    synchronizer u_apb_answer_sync (
        .clk      (pclk),
        .async_in (apb_request_seen),
        .sync_out (apb_acknowledged)
    );

    // into clk
    synchronizer u_apb_request_sync (
        .clk      (clk),
        .async_in (apb_request),
        .sync_out (apb_request_seen)
    );

    synchronizer u_apb_reset_sync (
        .clk      (clk),
        .async_in (apb_reset),
        .sync_out (apb_reset_seen)
    );

    synchronizer u_core_answer_sync (
        .clk      (clk),
        .async_in (core_request_seen),
        .sync_out (core_acknowledged)
    );

    // views of the other domain, the same in both modes
    // the request view rises first, the reset view falls last
    assign core_in_reset = core_request_seen || core_reset_seen;
    assign apb_in_reset = apb_request_seen || apb_reset_seen;

    // crossings
    // The crossing ends and their toggles follow the handshake in both modes, so
    // a toggle changes only while the other side holds its end idle. In
    // test_mode the logic leaves reset with its pin, before the handshake has
    // run, so the crossing ends stay idle from the pin until it has ended.
    always @(posedge clk) begin
        if (!test_mode) begin
            core_cross_waiting <= 1'b0;
        end else if (!core_rst_n) begin
            core_cross_waiting <= 1'b1;
        end else if (core_cross_started && !core_reset) begin
            core_cross_waiting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!core_cross_waiting) begin
            core_cross_started <= 1'b0;
        end else if (core_reset) begin
            core_cross_started <= 1'b1;
        end
    end

    always @(posedge pclk) begin
        if (!test_mode) begin
            apb_cross_waiting <= 1'b0;
        end else if (!apb_rst_n) begin
            apb_cross_waiting <= 1'b1;
        end else if (apb_cross_started && !apb_reset) begin
            apb_cross_waiting <= 1'b0;
        end
    end

    always @(posedge pclk) begin
        if (!apb_cross_waiting) begin
            apb_cross_started <= 1'b0;
        end else if (apb_reset) begin
            apb_cross_started <= 1'b1;
        end
    end

    assign core_cross_rst_n = !(core_reset || core_cross_waiting);
    assign core_cdc_rst_n = !core_cdc_reset;
    assign apb_cross_rst_n = !(apb_reset || apb_cross_waiting);
    assign apb_cdc_rst_n = !apb_cdc_reset;

    // ports
    // A pulse can end before the internal reset reaches the port logic, so the
    // ports stay shut from the synchronized pin until the logic is reset. In
    // test_mode the logic takes its reset from the pin.
    assign core_port_rst_n = core_pin_rst_n && (test_mode || !core_reset);
    assign apb_port_rst_n = test_mode || (apb_pin_rst_n && !apb_reset);

    // core reset as STATUS shows it
    // In test_mode STATUS follows the pin through a synchronizer of its own,
    // which an apb reset clears, while the crossings keep the handshake.
    pin_view_synchronizer u_core_pin_view_sync (
        .clk      (pclk),
        .clear    (!apb_rst_n),
        .async_in (rst_n),
        .sync_out (core_pin_view_rst_n)
    );

    assign core_reset_shown = test_mode ? !core_pin_view_rst_n : core_in_reset;

    // scan capture takes the logic's resets from the pins
    reset_bypass u_core_bypass (
        .test_mode        (test_mode),
        .pin_rst_n        (rst_n),
        .functional_rst_n (!core_reset),
        .rst_n            (core_rst_n)
    );

    reset_bypass u_apb_bypass (
        .test_mode        (test_mode),
        .pin_rst_n        (presetn),
        .functional_rst_n (!apb_reset),
        .rst_n            (apb_rst_n)
    );

endmodule
