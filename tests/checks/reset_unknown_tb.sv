`timescale 1ns/1ps

module reset_unknown_tb;

    localparam real CLK_PERIOD = 0.938;
    localparam real PCLK_PERIOD = 5.0;
    localparam int RESET_PCLK_CYCLES = 20;
    localparam real WINDOW_NS = 600.0;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    logic         prim_valid = 1'b0;
    logic [63:0]  prim_data = 'x;
    wire          prim_ready;

    wire          axi_awvalid;
    logic         axi_awready = 1'b0;
    wire  [39:0]  axi_awaddr;
    wire  [7:0]   axi_awlen;
    wire  [2:0]   axi_awsize;
    wire  [1:0]   axi_awburst;
    wire  [3:0]   axi_awid;
    wire          axi_awlock;
    wire  [3:0]   axi_awcache;
    wire  [2:0]   axi_awprot;
    wire  [3:0]   axi_awqos;
    wire          axi_wvalid;
    logic         axi_wready = 1'b0;
    wire  [255:0] axi_wdata;
    wire  [31:0]  axi_wstrb;
    wire          axi_wlast;
    logic         axi_bvalid = 1'b0;
    wire          axi_bready;
    logic [3:0]   axi_bid = 'x;
    logic [1:0]   axi_bresp = 'x;

    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 'x;
    logic [11:0]  apb_paddr = 'x;
    logic [31:0]  apb_pwdata = 'x;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire          irq;

    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [24:0]  scan_in = '0;
    wire  [24:0]  scan_out;

    uelzen_bin dut (.*);

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(PCLK_PERIOD / 2) pclk = ~pclk;

    // constant axi fields
    wire [24:0] constants = {axi_awsize, axi_awburst, axi_awid, axi_awlock, axi_awcache, axi_awprot, axi_awqos};

    bit   checking = 0;
    int   samples = 0;
    int   unknown = 0;
    int   data_samples = 0;
    int   reads = 0;
    real  release_ns;

    task automatic judge(string name, logic [255:0] value, bit known);
        if (!known) begin
            unknown++;
            if (unknown <= 10) begin
                $error("%s is unknown at %0.3f ns, %0.3f ns after reset", name, $realtime, $realtime - release_ns);
            end
        end
    endtask

    // core domain outputs
    always @(negedge clk) begin
        if (checking) begin
            samples++;
            judge("prim_ready", prim_ready, !$isunknown(prim_ready));
            judge("axi_awvalid", axi_awvalid, !$isunknown(axi_awvalid));
            judge("axi_wvalid", axi_wvalid, !$isunknown(axi_wvalid));
            judge("axi_bready", axi_bready, !$isunknown(axi_bready));
            judge("axi constant fields", constants, !$isunknown(constants));
            judge("scan_out", scan_out, !$isunknown(scan_out));

            // Address, length, strobes and last count only while their valid is
            // high, as AXI defines them, and unstrobed bytes of wdata are undefined.
            if (axi_awvalid === 1'b1) begin
                data_samples++;
                judge("axi_awaddr", axi_awaddr, !$isunknown({axi_awaddr, axi_awlen}));
            end
            if (axi_wvalid === 1'b1) begin
                data_samples++;
                judge("axi_wstrb", axi_wstrb, !$isunknown({axi_wstrb, axi_wlast}));
            end
        end
    end

    // apb domain outputs
    always @(negedge pclk) begin
        if (checking) begin
            samples++;
            judge("apb_pready", apb_pready, !$isunknown(apb_pready));
            judge("apb_pslverr", apb_pslverr, !$isunknown(apb_pslverr));
            judge("irq", irq, !$isunknown(irq));
            // read data counts only with pready on a read
            if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite) begin
                data_samples++;
                judge("apb_prdata", apb_prdata, !$isunknown(apb_prdata));
            end
        end
    end

    task automatic apb_read(input logic [11:0] address);
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_pwrite <= 1'b0;
        apb_paddr <= address;
        @(posedge pclk);
        apb_penable <= 1'b1;
        do @(posedge pclk); while (apb_pready !== 1'b1);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 'x;
        apb_paddr <= 'x;
        reads++;
    endtask

    initial begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);

        // release both pins away from either clock edge
        #1.3;
        rst_n = 1'b1;
        presetn = 1'b1;
        release_ns = $realtime;
        checking = 1;

        // one mapped and one unmapped read, after the stretched resets
        #(100.0);
        apb_read(12'h000);
        apb_read(12'h00C);
        apb_read(12'hFF0);

        #(WINDOW_NS - ($realtime - release_ns));
        checking = 0;
        if (unknown == 0 && samples > 0 && reads == 3) begin
            $display("PASS reset_unknown: 15 control outputs known at all %0d samples over %0.0f ns after reset, %0d qualified data samples known",
                samples, WINDOW_NS, data_samples);
        end else begin
            $error("FAIL reset_unknown: %0d unknown control samples of %0d over %0.0f ns after reset, %0d of 3 reads done",
                unknown, samples, WINDOW_NS, reads);
        end
        $finish;
    end

    initial begin
        #(RESET_PCLK_CYCLES * PCLK_PERIOD + 2 * WINDOW_NS);
        $error("FAIL reset_unknown: watchdog expired");
        $finish;
    end

endmodule
