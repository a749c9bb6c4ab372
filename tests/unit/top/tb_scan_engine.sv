`timescale 1ns/1ps

module tb_scan_engine;

    logic clk = 0;
    logic rst_n = 0;
    always #0.469 clk = !clk;

    int seed;
    int stall_percent;
    int errors = 0;

    // engine and stations
    logic         start = 0;
    logic [39:6]  table_base;
    logic         busy;
    logic [3:0]   rd_valid;
    logic         rd_total;
    logic [8:0]   rd_tile;
    logic [127:0] count;
    logic         wr_valid;
    logic [8:0]   wr_tile;
    logic [127:0] wr_base;
    logic         table_valid;
    logic         table_ready;
    logic [34:0]  table_addr;
    logic [255:0] table_data;

    scan_engine #(.RETURN_DELAY(6)) dut (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .start (start), .table_base (table_base), .busy (busy),
        .rd_valid (rd_valid), .rd_total (rd_total), .rd_tile (rd_tile), .count (count),
        .wr_valid (wr_valid), .wr_tile (wr_tile), .wr_base (wr_base),
        .table_valid (table_valid), .table_ready (table_ready),
        .table_addr (table_addr), .table_data (table_data)
    );

    logic        slice_rd_valid [4];
    logic        slice_rd_total [4];
    logic [8:0]  slice_rd_tile [4];
    logic        slice_wr_valid [4];
    logic [8:0]  slice_wr_tile [4];
    logic [31:0] slice_wr_base [4];
    logic [31:0] slice_count [4];

    // slice list ports: sample, then the value on the third edge after
    int unsigned counts [4][512];
    int unsigned cursors [4][512];
    logic [32:0] pipe [4][3];

    for (genvar s = 0; s < 4; s++) begin : g_slice
        list_station u_station (
            .clk (clk), .rst_n (rst_n),
            .in_rd_valid (rd_valid[s]), .in_rd_total (rd_total), .in_rd_tile (rd_tile),
            .in_wr_valid (wr_valid), .in_wr_tile (wr_tile), .in_wr_base (wr_base[32*s+:32]),
            .in_count (count[32*s+:32]),
            .out_rd_valid (slice_rd_valid[s]), .out_rd_total (slice_rd_total[s]), .out_rd_tile (slice_rd_tile[s]),
            .out_wr_valid (slice_wr_valid[s]), .out_wr_tile (slice_wr_tile[s]), .out_wr_base (slice_wr_base[s]),
            .out_count (slice_count[s])
        );

        always @(posedge clk) begin
            int unsigned value;
            value = 0;
            if (slice_rd_valid[s]) begin
                if (slice_rd_total[s]) begin
                    for (int t = 0; t < 512; t++) begin
                        if (t % 2 == slice_rd_tile[s][0]) value += counts[s][t];
                    end
                end else begin
                    value = counts[s][slice_rd_tile[s]];
                end
            end
            pipe[s][0] <= {slice_rd_valid[s], value};
            pipe[s][1] <= pipe[s][0];
            pipe[s][2] <= pipe[s][1];
            slice_count[s] <= pipe[s][2][32] ? pipe[s][2][31:0] : 32'hxxxxxxxx;
            if (slice_wr_valid[s]) cursors[s][slice_wr_tile[s]] = slice_wr_base[s];
        end
    end

    // expected bases in region order
    int unsigned expected_base [4][512];

    function automatic void make_counts(int mode);
        int unsigned running [8];
        int unsigned offset;
        for (int s = 0; s < 4; s++) begin
            for (int t = 0; t < 512; t++) begin
                case (mode)
                    0: counts[s][t] = $urandom_range(0, 40);
                    1: counts[s][t] = ($urandom_range(0, 9) == 0) ? $urandom_range(0, 100000) : 0;
                    default: counts[s][t] = 32'h0010_0000 + $urandom_range(0, 255);
                endcase
                cursors[s][t] = 32'hdeadbeef;
            end
        end
        offset = 0;
        for (int r = 0; r < 8; r++) begin
            running[r] = offset;
            for (int t = r % 2; t < 512; t += 2) offset += counts[r / 2][t];
        end
        for (int t = 0; t < 512; t++) begin
            for (int s = 0; s < 4; s++) begin
                expected_base[s][t] = running[2 * s + t % 2];
                running[2 * s + t % 2] += counts[s][t];
            end
        end
    endfunction

    // table beats
    int beats;
    int first_beat_cycle;
    int last_beat_cycle;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    always @(posedge clk) begin
        table_ready <= ($urandom_range(0, 99) >= stall_percent);
    end

    always @(posedge clk) begin
        if (rst_n && table_valid && table_ready) begin
            if (beats == 0) first_beat_cycle = cycle;
            last_beat_cycle = cycle;
            if (table_addr != {table_base, 1'b0} + beats) begin
                $error("beat %0d at address %h", beats, table_addr);
                errors++;
            end
            for (int s = 0; s < 4; s++) begin
                if (table_data[64*s+:32] !== counts[s][beats] || table_data[64*s+32+:32] !== expected_base[s][beats]) begin
                    $error("beat %0d slice %0d holds count %0d base %0d, expected %0d %0d", beats, s,
                           table_data[64*s+:32], table_data[64*s+32+:32], counts[s][beats], expected_base[s][beats]);
                    errors++;
                end
            end
            beats++;
        end
    end

    task automatic run_scan(int mode, int stall);
        int start_cycle;
        stall_percent = stall;
        make_counts(mode);
        table_base = {$urandom, $urandom} >> 30;
        beats = 0;
        @(posedge clk);
        start <= 1;
        start_cycle = cycle;
        @(posedge clk);
        start <= 0;
        @(posedge clk);
        while (busy) @(posedge clk);
        repeat (4) @(posedge clk);
        if (beats != 512) begin
            $error("%0d table beats", beats);
            errors++;
        end
        for (int s = 0; s < 4; s++) begin
            for (int t = 0; t < 512; t++) begin
                if (cursors[s][t] !== expected_base[s][t]) begin
                    $error("slice %0d tile %0d cursor %0d, expected %0d", s, t, cursors[s][t], expected_base[s][t]);
                    errors++;
                end
            end
        end
        $display("scan mode %0d stall %0d%%: %0d beats, first after %0d cycles, last after %0d",
                 mode, stall, beats, first_beat_cycle - start_cycle, last_beat_cycle - start_cycle);
        if (stall == 0 && last_beat_cycle - first_beat_cycle != 511) begin
            $error("scan took %0d cycles for 512 beats", last_beat_cycle - first_beat_cycle + 1);
            errors++;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        stall_percent = 0;
        repeat (4) @(posedge clk);
        rst_n <= 1;
        repeat (4) @(posedge clk);
        run_scan(0, 0);
        run_scan(1, 0);
        run_scan(2, 0);
        run_scan(0, 30);
        run_scan(1, 80);
        run_scan(0, 95);
        if (errors == 0) $display("PASS tb_scan_engine");
        else $error("FAIL tb_scan_engine: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $error("time-out");
        $finish;
    end

endmodule
