module reset_synchronizer (
    input  wire clk,
    input  wire test_mode,
    input  wire async_rst_n,
    output wire sync_rst_n
);

    wire synced_rst_n;

    synchronizer u_sync (
        .clk      (clk),
        .async_in (async_rst_n),
        .sync_out (synced_rst_n)
    );

    // scan capture drives the reset from the pin
    reset_bypass u_bypass (
        .test_mode        (test_mode),
        .pin_rst_n        (async_rst_n),
        .functional_rst_n (synced_rst_n),
        .rst_n            (sync_rst_n)
    );

endmodule
