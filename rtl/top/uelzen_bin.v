module uelzen_bin (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         prim_valid,
    input  wire [63:0]  prim_data,
    output wire         prim_ready,

    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [39:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire [2:0]   axi_awsize,
    output wire [1:0]   axi_awburst,
    output wire [3:0]   axi_awid,
    output wire         axi_awlock,
    output wire [3:0]   axi_awcache,
    output wire [2:0]   axi_awprot,
    output wire [3:0]   axi_awqos,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    output wire [255:0] axi_wdata,
    output wire [31:0]  axi_wstrb,
    output wire         axi_wlast,
    input  wire         axi_bvalid,
    output wire         axi_bready,
    input  wire [3:0]   axi_bid,
    input  wire [1:0]   axi_bresp,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [24:0]  scan_in,
    output wire [24:0]  scan_out
);

    // resets
    wire core_rst_n;
    wire core_cdc_rst_n;
    wire core_cross_rst_n;
    wire core_port_rst_n;
    wire apb_rst_n;
    wire apb_cdc_rst_n;
    wire apb_cross_rst_n;
    wire apb_port_rst_n;
    wire core_in_reset;
    wire core_reset_shown;
    wire apb_in_reset;

    reset_control u_reset_control (
        .clk              (clk),
        .pclk             (pclk),
        .rst_n            (rst_n),
        .presetn          (presetn),
        .test_mode        (test_mode),
        .core_rst_n       (core_rst_n),
        .core_cdc_rst_n   (core_cdc_rst_n),
        .core_cross_rst_n (core_cross_rst_n),
        .core_port_rst_n  (core_port_rst_n),
        .apb_in_reset     (apb_in_reset),
        .apb_rst_n        (apb_rst_n),
        .apb_cdc_rst_n    (apb_cdc_rst_n),
        .apb_cross_rst_n  (apb_cross_rst_n),
        .apb_port_rst_n   (apb_port_rst_n),
        .core_in_reset    (core_in_reset),
        .core_reset_shown (core_reset_shown)
    );

    wire       front_end_rst_n;
    wire [3:0] slice_rst_n;

    reset_pipeline u_front_end_reset (
        .clk       (clk),
        .in_rst_n  (core_rst_n),
        .out_rst_n (front_end_rst_n)
    );

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice_reset
            reset_pipeline u_reset (
                .clk       (clk),
                .in_rst_n  (core_rst_n),
                .out_rst_n (slice_rst_n[s])
            );
        end
    endgenerate

    // core ports
    // The pin shuts them at once, and the synchronized pin keeps them shut until
    // the reset has reached the logic behind them, so a short pulse leaves no
    // transfer of the abandoned pass.
    wire front_end_prim_ready;
    wire master_awvalid;
    wire master_wvalid;
    wire core_ports_open = rst_n && core_port_rst_n;

    assign prim_ready = front_end_prim_ready && core_ports_open && front_end_rst_n;
    assign axi_awvalid = master_awvalid && core_ports_open;
    assign axi_wvalid = master_wvalid && core_ports_open;

    // registers and crossings
    wire        core_cmd_valid;
    wire [1:0]  core_cmd_code;
    wire [39:6] core_list_addr;
    wire [39:6] core_table_addr;
    wire        core_cmd_accept;
    wire [2:0]  core_state;
    wire        core_overflow;
    wire        core_axi_error;
    wire [31:0] core_records;
    wire [31:0] core_bursts;
    wire [31:0] core_dropped;

    apb_regs u_apb_regs (
        .pclk            (pclk),
        .apb_rst_n       (apb_rst_n),
        .apb_cdc_rst_n   (apb_cdc_rst_n),
        .apb_cross_rst_n (apb_cross_rst_n),
        .apb_port_rst_n  (apb_port_rst_n),
        .core_in_reset   (core_in_reset),
        .core_reset_shown (core_reset_shown),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .irq             (irq),
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .core_cdc_rst_n   (core_cdc_rst_n),
        .core_cross_rst_n (core_cross_rst_n),
        .apb_in_reset     (apb_in_reset),
        .core_cmd_valid  (core_cmd_valid),
        .core_cmd_code   (core_cmd_code),
        .core_list_addr  (core_list_addr),
        .core_table_addr (core_table_addr),
        .core_cmd_accept (core_cmd_accept),
        .core_state      (core_state),
        .core_overflow   (core_overflow),
        .core_axi_error  (core_axi_error),
        .core_records    (core_records),
        .core_bursts     (core_bursts),
        .core_dropped    (core_dropped)
    );

    // pass sequencer
    wire        ctl_start;
    wire        ctl_pass2;
    wire        ctl_clear;
    wire        ctl_flush;
    wire [39:6] list_addr;
    wire [39:6] table_addr;
    wire        sts_accept;
    wire        sts_drained;
    wire [3:0]  sts_idle;
    wire [3:0]  sts_overflow;
    wire [7:0]  sts_drop;
    wire        scan_start;
    wire        scan_busy;
    wire        merge_idle;
    wire        write_idle;
    wire        response_done;
    wire        response_error;

    pass_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cmd_valid      (core_cmd_valid),
        .cmd_code       (core_cmd_code),
        .cmd_list_addr  (core_list_addr),
        .cmd_table_addr (core_table_addr),
        .cmd_accept     (core_cmd_accept),
        .state          (core_state),
        .overflow       (core_overflow),
        .axi_error      (core_axi_error),
        .records        (core_records),
        .bursts         (core_bursts),
        .dropped        (core_dropped),
        .ctl_start      (ctl_start),
        .ctl_pass2      (ctl_pass2),
        .ctl_clear      (ctl_clear),
        .ctl_flush      (ctl_flush),
        .list_addr      (list_addr),
        .table_addr     (table_addr),
        .sts_accept     (sts_accept),
        .sts_drained    (sts_drained),
        .sts_idle       (sts_idle),
        .sts_overflow   (sts_overflow),
        .sts_drop       (sts_drop),
        .scan_start     (scan_start),
        .scan_busy      (scan_busy),
        .merge_idle     (merge_idle),
        .write_idle     (write_idle),
        .response_done  (response_done),
        .response_error (response_error)
    );

    // front end
    wire [1:0]  lane_valid [0:3];
    wire [17:0] lane_tile [0:3];
    wire [63:0] lane_id [0:3];
    wire [1:0]  lane_write [0:3];
    wire [1:0]  lane_credit [0:3];

    front_end u_front_end (
        .clk         (clk),
        .rst_n       (front_end_rst_n),
        .prim_valid  (prim_valid),
        .prim_data   (prim_data),
        .prim_ready  (front_end_prim_ready),
        .upd0_valid  (lane_valid[0]),
        .upd0_tile   (lane_tile[0]),
        .upd0_id     (lane_id[0]),
        .upd0_write  (lane_write[0]),
        .upd0_credit (lane_credit[0]),
        .upd1_valid  (lane_valid[1]),
        .upd1_tile   (lane_tile[1]),
        .upd1_id     (lane_id[1]),
        .upd1_write  (lane_write[1]),
        .upd1_credit (lane_credit[1]),
        .upd2_valid  (lane_valid[2]),
        .upd2_tile   (lane_tile[2]),
        .upd2_id     (lane_id[2]),
        .upd2_write  (lane_write[2]),
        .upd2_credit (lane_credit[2]),
        .upd3_valid  (lane_valid[3]),
        .upd3_tile   (lane_tile[3]),
        .upd3_id     (lane_id[3]),
        .upd3_write  (lane_write[3]),
        .upd3_credit (lane_credit[3]),
        .ctl_start   (ctl_start),
        .ctl_pass2   (ctl_pass2),
        .sts_accept  (sts_accept),
        .sts_drained (sts_drained),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    // scan engine
    wire [3:0]   rd_valid;
    wire         rd_total;
    wire [8:0]   rd_tile;
    wire [127:0] step_count;
    wire         wr_valid;
    wire [8:0]   wr_tile;
    wire [127:0] wr_base;
    wire         table_valid;
    wire         table_ready;
    wire [34:0]  table_beat_addr;
    wire [255:0] table_beat_data;

    // a count returns 6 edges after its request register, through one list station each way
    scan_engine #(
        .RETURN_DELAY (6)
    ) u_scan_engine (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .start       (scan_start),
        .table_base  (table_addr),
        .busy        (scan_busy),
        .rd_valid    (rd_valid),
        .rd_total    (rd_total),
        .rd_tile     (rd_tile),
        .count       (step_count),
        .wr_valid    (wr_valid),
        .wr_tile     (wr_tile),
        .wr_base     (wr_base),
        .table_valid (table_valid),
        .table_ready (table_ready),
        .table_addr  (table_beat_addr),
        .table_data  (table_beat_data)
    );

    // slices with their stations
    wire [3:0]   evict_valid;
    wire [3:0]   evict_ready;
    wire [34:0]  evict_addr [0:3];
    wire [255:0] evict_data [0:3];
    wire [31:0]  evict_strb [0:3];
    wire [3:0]   evict_last;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slice
            wire [1:0]  upd_valid;
            wire [17:0] upd_tile;
            wire [63:0] upd_id;
            wire [1:0]  upd_write;
            wire [1:0]  upd_credit;
            wire        list_rd_valid;
            wire        list_rd_total;
            wire [8:0]  list_rd_tile;
            wire [31:0] list_count;
            wire        list_wr_valid;
            wire [8:0]  list_wr_tile;
            wire [31:0] list_wr_base;

            update_station u_update_station (
                .clk        (clk),
                .rst_n      (core_rst_n),
                .in_valid   (lane_valid[s]),
                .in_tile    (lane_tile[s]),
                .in_id      (lane_id[s]),
                .in_write   (lane_write[s]),
                .in_credit  (lane_credit[s]),
                .out_valid  (upd_valid),
                .out_tile   (upd_tile),
                .out_id     (upd_id),
                .out_write  (upd_write),
                .out_credit (upd_credit)
            );

            list_station u_list_station (
                .clk          (clk),
                .rst_n        (core_rst_n),
                .in_rd_valid  (rd_valid[s]),
                .in_rd_total  (rd_total),
                .in_rd_tile   (rd_tile),
                .in_wr_valid  (wr_valid),
                .in_wr_tile   (wr_tile),
                .in_wr_base   (wr_base[32*s+31:32*s]),
                .in_count     (step_count[32*s+31:32*s]),
                .out_rd_valid (list_rd_valid),
                .out_rd_total (list_rd_total),
                .out_rd_tile  (list_rd_tile),
                .out_wr_valid (list_wr_valid),
                .out_wr_tile  (list_wr_tile),
                .out_wr_base  (list_wr_base),
                .out_count    (list_count)
            );

            bin_slice u_slice (
                .clk           (clk),
                .rst_n         (slice_rst_n[s]),
                .upd_valid     (upd_valid),
                .upd_tile      (upd_tile),
                .upd_id        (upd_id),
                .upd_write     (upd_write),
                .upd_credit    (upd_credit),
                .list_rd_valid (list_rd_valid),
                .list_rd_total (list_rd_total),
                .list_rd_tile  (list_rd_tile),
                .list_count    (list_count),
                .list_wr_valid (list_wr_valid),
                .list_wr_tile  (list_wr_tile),
                .list_wr_base  (list_wr_base),
                .evict_valid   (evict_valid[s]),
                .evict_ready   (evict_ready[s]),
                .evict_addr    (evict_addr[s]),
                .evict_data    (evict_data[s]),
                .evict_strb    (evict_strb[s]),
                .evict_last    (evict_last[s]),
                .ctl_clear     (ctl_clear),
                .ctl_flush     (ctl_flush),
                .ctl_list_addr (list_addr),
                .sts_idle      (sts_idle[s]),
                .sts_overflow  (sts_overflow[s]),
                .sts_drop      (sts_drop[2*s+1:2*s]),
                .scan_en       (scan_en),
                .scan_in       (scan_in[4*s+7:4*s+4]),
                .scan_out      (scan_out[4*s+7:4*s+4])
            );
        end
    endgenerate

    // evictions of slices 0 and 2
    wire         merged_valid;
    wire         merged_ready;
    wire [34:0]  merged_addr;
    wire [255:0] merged_data;
    wire [31:0]  merged_strb;
    wire         merged_last;

    center_merge u_center_merge (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .north_valid  (evict_valid[0]),
        .north_ready  (evict_ready[0]),
        .north_addr   (evict_addr[0]),
        .north_data   (evict_data[0]),
        .north_strb   (evict_strb[0]),
        .north_last   (evict_last[0]),
        .south_valid  (evict_valid[2]),
        .south_ready  (evict_ready[2]),
        .south_addr   (evict_addr[2]),
        .south_data   (evict_data[2]),
        .south_strb   (evict_strb[2]),
        .south_last   (evict_last[2]),
        .merged_valid (merged_valid),
        .merged_ready (merged_ready),
        .merged_addr  (merged_addr),
        .merged_data  (merged_data),
        .merged_strb  (merged_strb),
        .merged_last  (merged_last),
        .idle         (merge_idle)
    );

    // axi write master
    write_master u_write_master (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .merged_valid   (merged_valid),
        .merged_ready   (merged_ready),
        .merged_addr    (merged_addr),
        .merged_data    (merged_data),
        .merged_strb    (merged_strb),
        .merged_last    (merged_last),
        .north_valid    (evict_valid[1]),
        .north_ready    (evict_ready[1]),
        .north_addr     (evict_addr[1]),
        .north_data     (evict_data[1]),
        .north_strb     (evict_strb[1]),
        .north_last     (evict_last[1]),
        .south_valid    (evict_valid[3]),
        .south_ready    (evict_ready[3]),
        .south_addr     (evict_addr[3]),
        .south_data     (evict_data[3]),
        .south_strb     (evict_strb[3]),
        .south_last     (evict_last[3]),
        .table_valid    (table_valid),
        .table_ready    (table_ready),
        .table_addr     (table_beat_addr),
        .table_data     (table_beat_data),
        .axi_awvalid    (master_awvalid),
        .axi_awready    (axi_awready),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_awsize     (axi_awsize),
        .axi_awburst    (axi_awburst),
        .axi_awid       (axi_awid),
        .axi_awlock     (axi_awlock),
        .axi_awcache    (axi_awcache),
        .axi_awprot     (axi_awprot),
        .axi_awqos      (axi_awqos),
        .axi_wvalid     (master_wvalid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_wlast      (axi_wlast),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_bresp      (axi_bresp),
        .response_done  (response_done),
        .response_error (response_error),
        .idle           (write_idle)
    );

    // top chains are stitched in layout
    assign scan_out[24:20] = 5'd0;

endmodule
