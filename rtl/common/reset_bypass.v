module reset_bypass (
    input  wire test_mode,
    input  wire pin_rst_n,
    input  wire functional_rst_n,
    output wire rst_n
);

    wire functional_mode;

    // Kit cells hold the mux as drawn. Synthesis would otherwise add the consensus
    // term pin_rst_n & functional_rst_n, and the raw pin would reach the core
    // registers in functional mode.
    INVx1_ASAP7_75t_L u_mode_inverter (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_L u_select (
        .A1 (test_mode),
        .A2 (pin_rst_n),
        .B1 (functional_mode),
        .B2 (functional_rst_n),
        .Y  (rst_n)
    );

endmodule
