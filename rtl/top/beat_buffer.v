module beat_buffer #(
    parameter WIDTH = 324
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg             spare_valid;
    reg [WIDTH-1:0] main_data;
    reg [WIDTH-1:0] spare_data;

    wire in_fire = in_valid && !spare_valid;
    wire main_open = !main_valid || out_ready;
    wire main_load = main_open && (spare_valid || in_fire);
    wire spare_load = in_fire && !main_open;

    // handshake state
    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (main_open) begin
                main_valid <= spare_valid || in_fire;
            end
            if (spare_valid) begin
                spare_valid <= !out_ready;
            end else begin
                spare_valid <= spare_load;
            end
        end
    end

    // gated beat registers
    wire main_clk;
    wire spare_clk;

    clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .scan_enable (scan_en),
        .gated_clk   (main_clk)
    );

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load),
        .scan_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge main_clk) begin
        main_data <= spare_valid ? spare_data : in_data;
    end

    always @(posedge spare_clk) begin
        spare_data <= in_data;
    end

    assign in_ready = !spare_valid;
    assign out_valid = main_valid;
    assign out_data = main_data;

endmodule
