`timescale 1ns/1ps
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    real       now_ps;
    reg [63:0] memory [0:127];

    // a read that meets a write to its word in one cycle returns X
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in)
                rdata_out <= {64{1'bx}};
            else
                rdata_out <= memory[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            if (sram_probe_pkg::record_buffer_writes) begin
                now_ps = $realtime * 1000.0;
                sram_probe_pkg::note_buffer_write($sformatf("%m"), longint'(now_ps), waddr_in, wdata_in, wmask_in);
            end
        end
    end

endmodule
