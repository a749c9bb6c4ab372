`timescale 1ns/1ps

module tb_write_master;

    logic clk = 0;
    logic rst_n = 0;
    always #0.469 clk = !clk;

    int seed;
    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // traffic settings, changed between runs
    int gap_percent = 0;
    int single_percent = 0;
    int awready_percent = 100;
    int wready_percent = 100;
    int bresp_error_percent = 0;
    int lines_per_slice = 0;

    // slice eviction ports
    logic         evict_valid [4];
    logic         evict_ready [4];
    logic [34:0]  evict_addr [4];
    logic [255:0] evict_data [4];
    logic [31:0]  evict_strb [4];
    logic         evict_last [4];

    typedef struct {
        logic [34:0]  addr;
        logic [255:0] data;
        logic [31:0]  strb;
        logic         last;
    } beat_t;

    beat_t sent [4][$];
    int    lines_made [4];

    function automatic beat_t random_beat(int s, int line, int index, bit last);
        beat_t b;
        b.addr = {s[1:0], 1'b0, 15'(line), 16'h0, index[0]};
        for (int w = 0; w < 8; w++) b.data[32*w+:32] = $urandom;
        b.strb = $urandom;
        b.last = last;
        return b;
    endfunction

    for (genvar s = 0; s < 4; s++) begin : g_source
        beat_t queue [$];

        always @(posedge clk) begin
            if (!rst_n) begin
                evict_valid[s] <= 0;
                lines_made[s] = 0;
            end else begin
                if (evict_valid[s] && evict_ready[s]) begin
                    sent[s].push_back(queue.pop_front());
                end
                if (queue.size() < 2 && lines_made[s] < lines_per_slice) begin
                    if ($urandom_range(0, 99) < single_percent) begin
                        queue.push_back(random_beat(s, lines_made[s], 0, 1));
                    end else begin
                        queue.push_back(random_beat(s, lines_made[s], 0, 0));
                        queue.push_back(random_beat(s, lines_made[s], 1, 1));
                    end
                    lines_made[s]++;
                end
                if (queue.size() != 0 && (!evict_valid[s] || evict_ready[s] || $urandom_range(0, 99) >= gap_percent)) begin
                    // hold a beat once offered
                    if (!(evict_valid[s] && !evict_ready[s])) begin
                        evict_valid[s] <= ($urandom_range(0, 99) >= gap_percent);
                    end
                end else if (evict_ready[s] || !evict_valid[s]) begin
                    evict_valid[s] <= 0;
                end
            end
        end

        always_comb begin
            beat_t head;
            head = queue.size() != 0 ? queue[0] : '{default: 'x};
            evict_addr[s] = head.addr;
            evict_data[s] = head.data;
            evict_strb[s] = head.strb;
            evict_last[s] = head.last;
        end
    end

    // table beats from the scan
    int           table_beats = 0;
    int           table_made;
    beat_t        table_sent [$];
    logic         table_valid;
    logic         table_ready;
    logic [34:0]  table_addr;
    logic [255:0] table_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            table_valid <= 0;
            table_made = 0;
        end else if (!table_valid || table_ready) begin
            if (table_valid) table_sent.push_back('{table_addr, table_data, 32'hffffffff, 1'b1});
            table_valid <= 0;
            if (table_made < table_beats && $urandom_range(0, 99) >= gap_percent) begin
                table_valid <= 1;
                table_addr <= {2'b00, 1'b1, 16'(table_made), 16'h0};
                for (int w = 0; w < 8; w++) table_data[32*w+:32] <= $urandom;
                table_made++;
            end
        end
    end

    // design under test
    logic         merged_valid;
    logic         merged_ready;
    logic [34:0]  merged_addr;
    logic [255:0] merged_data;
    logic [31:0]  merged_strb;
    logic         merged_last;
    logic         merge_idle;

    center_merge u_merge (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .north_valid (evict_valid[0]), .north_ready (evict_ready[0]), .north_addr (evict_addr[0]),
        .north_data (evict_data[0]), .north_strb (evict_strb[0]), .north_last (evict_last[0]),
        .south_valid (evict_valid[2]), .south_ready (evict_ready[2]), .south_addr (evict_addr[2]),
        .south_data (evict_data[2]), .south_strb (evict_strb[2]), .south_last (evict_last[2]),
        .merged_valid (merged_valid), .merged_ready (merged_ready), .merged_addr (merged_addr),
        .merged_data (merged_data), .merged_strb (merged_strb), .merged_last (merged_last),
        .idle (merge_idle)
    );

    logic         axi_awvalid;
    logic         axi_awready;
    logic [39:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic [2:0]   axi_awsize;
    logic [1:0]   axi_awburst;
    logic [3:0]   axi_awid;
    logic         axi_awlock;
    logic [3:0]   axi_awcache;
    logic [2:0]   axi_awprot;
    logic [3:0]   axi_awqos;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [255:0] axi_wdata;
    logic [31:0]  axi_wstrb;
    logic         axi_wlast;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [1:0]   axi_bresp;
    logic         response_done;
    logic         response_error;
    logic         write_idle;

    write_master u_write_master (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .merged_valid (merged_valid), .merged_ready (merged_ready), .merged_addr (merged_addr),
        .merged_data (merged_data), .merged_strb (merged_strb), .merged_last (merged_last),
        .north_valid (evict_valid[1]), .north_ready (evict_ready[1]), .north_addr (evict_addr[1]),
        .north_data (evict_data[1]), .north_strb (evict_strb[1]), .north_last (evict_last[1]),
        .south_valid (evict_valid[3]), .south_ready (evict_ready[3]), .south_addr (evict_addr[3]),
        .south_data (evict_data[3]), .south_strb (evict_strb[3]), .south_last (evict_last[3]),
        .table_valid (table_valid), .table_ready (table_ready), .table_addr (table_addr), .table_data (table_data),
        .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
        .axi_awlen (axi_awlen), .axi_awsize (axi_awsize), .axi_awburst (axi_awburst),
        .axi_awid (axi_awid), .axi_awlock (axi_awlock), .axi_awcache (axi_awcache),
        .axi_awprot (axi_awprot), .axi_awqos (axi_awqos),
        .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata),
        .axi_wstrb (axi_wstrb), .axi_wlast (axi_wlast),
        .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
        .response_done (response_done), .response_error (response_error), .idle (write_idle)
    );

    // fabric
    typedef struct {
        logic [39:0] addr;
        int          len;
    } burst_t;

    burst_t address_queue [$];
    beat_t  data_queue [$];
    int     response_due [$];
    int     bursts_seen;
    int     beats_seen;
    int     responses_seen;
    int     errors_seen;
    int     errors_sent;
    int     lines_received [4];
    int     tables_received;
    int     grant_order [$];
    int     first_beat_cycle;
    int     last_beat_cycle;

    always @(posedge clk) begin
        axi_awready <= ($urandom_range(0, 99) < awready_percent);
        axi_wready <= ($urandom_range(0, 99) < wready_percent);
    end

    always @(posedge clk) begin
        if (rst_n && axi_awvalid && axi_awready) begin
            if (axi_awsize != 5 || axi_awburst != 1 || axi_awid != 0 || axi_awcache != 4'b0011 || axi_awlen > 1) begin
                $error("bad address fields len %0d size %0d", axi_awlen, axi_awsize);
                errors++;
            end
            address_queue.push_back('{axi_awaddr, axi_awlen + 1});
        end
        if (rst_n && axi_wvalid && axi_wready) begin
            beat_t b;
            if (beats_seen == 0) first_beat_cycle = cycle;
            last_beat_cycle = cycle;
            b.data = axi_wdata;
            b.strb = axi_wstrb;
            b.last = axi_wlast;
            data_queue.push_back(b);
            beats_seen++;
        end
        match_bursts();
    end

    task automatic match_bursts();
        while (address_queue.size() != 0 && data_queue.size() >= address_queue[0].len) begin
            burst_t a;
            int     s;
            int     line;
            a = address_queue.pop_front();
            s = a.addr[39:38];
            line = a.addr[36:22];
            if (a.addr[37]) begin
                beat_t got;
                beat_t want;
                got = data_queue.pop_front();
                want = table_sent.pop_front();
                if (a.len != 1 || {want.addr, 5'd0} != a.addr || got.data !== want.data || got.strb !== 32'hffffffff || !got.last) begin
                    $error("table burst at %h differs", a.addr);
                    errors++;
                end
                tables_received++;
                bursts_seen++;
                response_due.push_back(cycle + $urandom_range(1, 12));
                continue;
            end
            grant_order.push_back(s);
            for (int k = 0; k < a.len; k++) begin
                beat_t got;
                beat_t want;
                got = data_queue.pop_front();
                if (sent[s].size() == 0) begin
                    $error("burst at %h with no line sent by slice %0d", a.addr, s);
                    errors++;
                    break;
                end
                want = sent[s].pop_front();
                if (k == 0 && {want.addr, 5'd0} != a.addr) begin
                    $error("burst address %h, slice %0d sent line at %h", a.addr, s, {want.addr, 5'd0});
                    errors++;
                end
                if (got.data !== want.data || got.strb !== want.strb || got.last !== (k == a.len - 1) || want.last !== (k == a.len - 1)) begin
                    $error("slice %0d line %0d beat %0d differs", s, line, k);
                    errors++;
                end
            end
            lines_received[s]++;
            bursts_seen++;
            response_due.push_back(cycle + $urandom_range(1, 12));
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            axi_bvalid <= 0;
        end else begin
            if (axi_bvalid && axi_bready) axi_bvalid <= 0;
            if ((!axi_bvalid || axi_bready) && response_due.size() != 0 && response_due[0] <= cycle) begin
                void'(response_due.pop_front());
                axi_bvalid <= 1;
                axi_bresp <= ($urandom_range(0, 99) < bresp_error_percent) ? 2'b10 : 2'b00;
            end
        end
    end

    always @(posedge clk) begin
        if (axi_bvalid && axi_bready && axi_bresp != 0) errors_sent++;
        if (response_done) responses_seen++;
        if (response_error) errors_seen++;
    end

    // an offered beat or address holds until its handshake
    logic         w_waiting = 0;
    logic         aw_waiting = 0;
    logic [288:0] w_held;
    logic [47:0]  aw_held;

    always @(posedge clk) begin
        if (rst_n && w_waiting && (axi_wvalid !== 1 || {axi_wdata, axi_wstrb, axi_wlast} !== w_held)) begin
            $error("beat changed before its handshake");
            errors++;
        end
        if (rst_n && aw_waiting && (axi_awvalid !== 1 || {axi_awaddr, axi_awlen} !== aw_held)) begin
            $error("address changed before its handshake");
            errors++;
        end
        w_waiting <= rst_n && axi_wvalid && !axi_wready;
        aw_waiting <= rst_n && axi_awvalid && !axi_awready;
        w_held <= {axi_wdata, axi_wstrb, axi_wlast};
        aw_held <= {axi_awaddr, axi_awlen};
    end

    // while the write master is out of reset it never leaves a valid unknown
    always @(posedge clk) begin
        if (rst_n && ($isunknown(axi_awvalid) || $isunknown(axi_wvalid) || $isunknown(axi_bready) || $isunknown(write_idle))) begin
            $error("unknown control output");
            errors++;
        end
    end

    task automatic run_traffic(string name, int lines, int gap, int single, int aw, int w, int berr, int tables = 0);
        int start_cycle;
        gap_percent = gap;
        single_percent = single;
        awready_percent = aw;
        wready_percent = w;
        bresp_error_percent = berr;
        beats_seen = 0;
        bursts_seen = 0;
        responses_seen = 0;
        errors_seen = 0;
        errors_sent = 0;
        grant_order.delete();
        for (int s = 0; s < 4; s++) lines_received[s] = 0;
        tables_received = 0;
        rst_n <= 0;
        repeat (3) @(posedge clk);
        rst_n <= 1;
        lines_per_slice = lines;
        table_beats = tables;
        start_cycle = cycle;
        @(posedge clk);
        while (!(write_idle && merge_idle && bursts_seen == 4 * lines + tables && responses_seen == bursts_seen)) begin
            @(posedge clk);
            if (cycle - start_cycle > 200 * (lines + tables) + 1000) begin
                $error("%s: stuck after %0d bursts", name, bursts_seen);
                errors++;
                break;
            end
        end
        lines_per_slice = 0;
        table_beats = 0;
        if (tables_received != tables || table_sent.size() != 0) begin
            $error("%s: %0d table beats received", name, tables_received);
            errors++;
        end
        for (int s = 0; s < 4; s++) begin
            if (lines_received[s] != lines || sent[s].size() != 0) begin
                $error("%s: slice %0d %0d lines received, %0d beats unmatched", name, s, lines_received[s], sent[s].size());
                errors++;
            end
        end
        if (errors_seen != errors_sent) begin
            $error("%s: %0d error responses seen, %0d sent", name, errors_seen, errors_sent);
            errors++;
        end
        $display("%s: %0d bursts, %0d beats in %0d cycles from the first beat", name, bursts_seen, beats_seen,
                 last_beat_cycle - first_beat_cycle + 1);
    endtask

    // core reset with a burst half sent and the data channel stalled
    task automatic reset_in_burst();
        gap_percent = 0;
        single_percent = 0;
        awready_percent = 100;
        wready_percent = 100;
        rst_n <= 0;
        repeat (3) @(posedge clk);
        rst_n <= 1;
        beats_seen = 0;
        lines_per_slice = 50;
        wait (beats_seen == 7);
        wready_percent = 0;
        repeat (8) @(posedge clk);
        if (!axi_wvalid) begin
            $error("reset in burst: no beat waiting");
            errors++;
        end
        rst_n <= 0;
        lines_per_slice = 0;
        @(posedge clk);
        @(negedge clk);
        if (axi_awvalid !== 0 || axi_wvalid !== 0 || axi_bready !== 0) begin
            $error("reset in burst: valid %b %b bready %b during reset", axi_awvalid, axi_wvalid, axi_bready);
            errors++;
        end
        g_source[0].queue.delete();
        g_source[1].queue.delete();
        g_source[2].queue.delete();
        g_source[3].queue.delete();
        for (int s = 0; s < 4; s++) sent[s].delete();
        address_queue.delete();
        data_queue.delete();
        response_due.delete();
        repeat (2) @(posedge clk);
        rst_n <= 1;
        repeat (20) @(posedge clk);
        if (axi_awvalid !== 0 || axi_wvalid !== 0 || !write_idle || !merge_idle) begin
            $error("reset in burst: master not quiet after reset");
            errors++;
        end
        $display("reset in burst: master quiet during and after reset");
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        repeat (4) @(posedge clk);

        // saturated sources, fabric always ready: one beat every cycle and the 2-1-1 order
        run_traffic("full rate", 200, 0, 0, 100, 100, 0);
        if (last_beat_cycle - first_beat_cycle + 1 != beats_seen) begin
            $error("full rate: %0d beats took %0d cycles", beats_seen, last_beat_cycle - first_beat_cycle + 1);
            errors++;
        end
        for (int k = 0; k + 4 <= 780; k++) begin
            int merged;
            int north;
            int south;
            merged = 0;
            north = 0;
            south = 0;
            for (int j = k; j < k + 4; j++) begin
                if (grant_order[j] inside {0, 2}) merged++;
                if (grant_order[j] == 1) north++;
                if (grant_order[j] == 3) south++;
            end
            if (merged != 2 || north != 1 || south != 1) begin
                $error("full rate: grants %0d %0d %0d %0d from burst %0d", grant_order[k], grant_order[k + 1],
                       grant_order[k + 2], grant_order[k + 3], k);
                errors++;
                break;
            end
        end

        run_traffic("full rate single beats", 200, 0, 100, 100, 100, 0);
        if (last_beat_cycle - first_beat_cycle + 1 > beats_seen + 2) begin
            $error("single beats: %0d beats took %0d cycles", beats_seen, last_beat_cycle - first_beat_cycle + 1);
            errors++;
        end

        run_traffic("mixed", 300, 20, 40, 100, 100, 0);
        run_traffic("slow address", 300, 10, 30, 20, 90, 0);
        run_traffic("slow data", 300, 10, 30, 90, 20, 0);
        run_traffic("sparse", 100, 90, 50, 60, 60, 10);
        run_traffic("stalls", 300, 30, 50, 40, 40, 5);
        run_traffic("table full rate", 0, 0, 0, 100, 100, 0, 512);
        if (last_beat_cycle - first_beat_cycle + 1 != 512) begin
            $error("table full rate: 512 beats took %0d cycles", last_beat_cycle - first_beat_cycle + 1);
            errors++;
        end
        run_traffic("table stalls", 0, 30, 0, 50, 50, 0, 512);
        run_traffic("table with lines", 100, 30, 30, 70, 70, 0, 300);
        reset_in_burst();
        run_traffic("after reset", 100, 10, 30, 80, 80, 0);

        if (errors == 0) $display("PASS tb_write_master");
        else $error("FAIL tb_write_master: %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $error("time-out");
        $finish;
    end

endmodule
