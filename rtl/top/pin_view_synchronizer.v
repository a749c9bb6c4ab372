module pin_view_synchronizer (
    input  wire clk,
    input  wire clear,
    input  wire async_in,
    output wire sync_out
);

    reg stage1;
    reg stage2;

    // a clear reads as a high pin, so the view starts afresh when it ends
    always @(posedge clk) begin
        if (clear) begin
            stage1 <= 1'b1;
            stage2 <= 1'b1;
        end else begin
            stage1 <= async_in;
            stage2 <= stage1;
        end
    end

    assign sync_out = stage2;

endmodule
