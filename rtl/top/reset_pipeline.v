module reset_pipeline (
    input  wire clk,
    input  wire in_rst_n,
    output wire out_rst_n
);

    reg [1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[0], in_rst_n};
    end

    assign out_rst_n = stage[1];

endmodule
