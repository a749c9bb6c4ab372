module reset_control (
    input  wire clk,
    input  wire pclk,
    input  wire rst_n,
    input  wire presetn,
    input  wire test_mode,

    output wire core_rst_n,
    output wire core_cdc_rst_n,
    output wire apb_in_reset,

    output wire apb_rst_n,
    output wire apb_cdc_rst_n,
    output wire core_in_reset
);

    wire core_pin_rst_n;
    wire apb_pin_rst_n;

    reg core_request;
    reg core_reset;
    reg core_cdc_reset;
    reg apb_request;
    reg apb_reset;
    reg apb_cdc_reset;

    wire core_request_seen;
    wire core_reset_seen;
    wire core_acknowledged;
    wire apb_request_seen;
    wire apb_reset_seen;
    wire apb_acknowledged;

    // pin synchronizers
    reset_synchronizer u_core_pin_sync (
        .clk         (clk),
        .test_mode   (test_mode),
        .async_rst_n (rst_n),
        .sync_rst_n  (core_pin_rst_n)
    );

    reset_synchronizer u_apb_pin_sync (
        .clk         (pclk),
        .test_mode   (test_mode),
        .async_rst_n (presetn),
        .sync_rst_n  (apb_pin_rst_n)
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

    // the request view rises first, the reset view falls last
    assign core_in_reset = !test_mode && (core_request_seen || core_reset_seen);
    assign apb_in_reset = !test_mode && (apb_request_seen || apb_reset_seen);

    // scan capture takes every reset from its pin
    reset_bypass u_core_bypass (
        .test_mode        (test_mode),
        .pin_rst_n        (rst_n),
        .functional_rst_n (!core_reset),
        .rst_n            (core_rst_n)
    );

    reset_bypass u_core_cdc_bypass (
        .test_mode        (test_mode),
        .pin_rst_n        (rst_n),
        .functional_rst_n (!core_cdc_reset),
        .rst_n            (core_cdc_rst_n)
    );

    reset_bypass u_apb_bypass (
        .test_mode        (test_mode),
        .pin_rst_n        (presetn),
        .functional_rst_n (!apb_reset),
        .rst_n            (apb_rst_n)
    );

    reset_bypass u_apb_cdc_bypass (
        .test_mode        (test_mode),
        .pin_rst_n        (presetn),
        .functional_rst_n (!apb_cdc_reset),
        .rst_n            (apb_cdc_rst_n)
    );

endmodule
