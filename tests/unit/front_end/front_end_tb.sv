`timescale 1ns/1ps

module front_end_tb;

    typedef struct {
        logic [7:0]  mask;
        logic [8:0]  tile [8];
        logic [31:0] id;
    } window_t;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        prim_valid = 1'b0;
    logic [63:0] prim_data = 64'd0;
    logic        prim_ready;
    logic [7:0]  upd_credit = 8'd0;
    logic        ctl_start = 1'b0;
    logic        ctl_pass2 = 1'b0;
    logic        sts_accept;
    logic        sts_drained;
    logic        scan_en = 1'b0;
    logic [3:0]  scan_in = 4'd0;
    logic [3:0]  scan_out;
    logic [7:0]  upd_valid;
    logic [71:0] upd_tile;
    logic [255:0] upd_id;
    logic [7:0]  upd_write;

    always #0.469 clk = ~clk;

    front_end dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .prim_valid  (prim_valid),
        .prim_data   (prim_data),
        .prim_ready  (prim_ready),
        .upd0_valid  (upd_valid[1:0]),
        .upd0_tile   (upd_tile[17:0]),
        .upd0_id     (upd_id[63:0]),
        .upd0_write  (upd_write[1:0]),
        .upd0_credit (upd_credit[1:0]),
        .upd1_valid  (upd_valid[3:2]),
        .upd1_tile   (upd_tile[35:18]),
        .upd1_id     (upd_id[127:64]),
        .upd1_write  (upd_write[3:2]),
        .upd1_credit (upd_credit[3:2]),
        .upd2_valid  (upd_valid[5:4]),
        .upd2_tile   (upd_tile[53:36]),
        .upd2_id     (upd_id[191:128]),
        .upd2_write  (upd_write[5:4]),
        .upd2_credit (upd_credit[5:4]),
        .upd3_valid  (upd_valid[7:6]),
        .upd3_tile   (upd_tile[71:54]),
        .upd3_id     (upd_id[255:192]),
        .upd3_write  (upd_write[7:6]),
        .upd3_credit (upd_credit[7:6]),
        .ctl_start   (ctl_start),
        .ctl_pass2   (ctl_pass2),
        .sts_accept  (sts_accept),
        .sts_drained (sts_drained),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    window_t expected [$];
    int errors = 0;
    int edge_count = 0;
    int accepted = 0;
    int accept_pulses = 0;
    int windows_seen = 0;
    int updates_seen = 0;
    int last_accept_edge = 0;
    int first_update_edge = -1;
    int last_update_edge = 0;
    int first_accept_edge = -1;
    bit pass_closed = 1'b0;
    bit stream_abort = 1'b0;

    // slice model: credits come back after a delay, one pulse a cycle a lane
    int credit_delay = 6;
    int credit_jitter = 0;
    bit credit_hold = 1'b0;
    int outstanding [8];
    int release_edge [8][$];

    // edge_count names the last rising edge, read before the edge updates it
    always @(posedge clk) edge_count <= edge_count + 1;

    function automatic void fail(input string message);
        errors++;
        $error("edge %0d: %s", edge_count, message);
    endfunction

    function automatic logic [63:0] make_record(input int x_min, input int x_max, input int y_min,
                                                input int y_max, input logic [31:0] id, input bit last);
        logic [63:0] record;
        record = 64'd0;
        record[31:0] = id;
        record[37:32] = x_min[5:0];
        record[43:38] = x_max[5:0];
        record[48:44] = y_min[4:0];
        record[53:49] = y_max[4:0];
        record[54] = last;
        return record;
    endfunction

    // reference expansion
    function automatic void expand(input logic [63:0] record);
        int x_min;
        int x_max;
        int y_min;
        int y_max;
        window_t window;
        x_min = record[37:32];
        x_max = record[43:38];
        y_min = record[48:44];
        y_max = record[53:49];
        for (int y0 = y_min; y0 <= y_max; y0 += 2) begin
            for (int x0 = x_min; x0 <= x_max; x0 += 4) begin
                window.mask = 8'd0;
                window.id = record[31:0];
                for (int i = 0; i < 8; i++)
                    window.tile[i] = 9'd0;
                for (int dy = 0; dy < 2; dy++) begin
                    for (int dx = 0; dx < 4; dx++) begin
                        int x;
                        int y;
                        int lane;
                        x = x0 + dx;
                        y = y0 + dy;
                        if (x <= x_max && y <= y_max) begin
                            lane = 4 * (y % 2) + 2 * (x % 2) + ((x / 2) % 2);
                            if (window.mask[lane])
                                fail("reference put two updates on one lane");
                            window.mask[lane] = 1'b1;
                            window.tile[lane] = {y[4:1], x[5:1]};
                        end
                    end
                end
                expected.push_back(window);
            end
        end
    endfunction

    // sampled after each rising edge
    always @(negedge clk) begin
        if (sts_accept === 1'b1)
            accept_pulses++;
        if (rst_n) begin
            if ($isunknown({prim_ready, upd_valid, sts_accept, sts_drained, scan_out}))
                fail("control output unknown");
            if (pass_closed && prim_ready)
                fail("prim_ready high after the record with last");
            if (|upd_valid) begin
                window_t window;
                windows_seen++;
                if (first_update_edge < 0)
                    first_update_edge = edge_count;
                last_update_edge = edge_count;
                if (expected.size() == 0) begin
                    fail("update with no window expected");
                end else begin
                    window = expected.pop_front();
                    if (upd_valid !== window.mask)
                        fail($sformatf("lane mask %b, expected %b", upd_valid, window.mask));
                    for (int i = 0; i < 8; i++) begin
                        if (upd_valid[i]) begin
                            updates_seen++;
                            if (upd_tile[9*i +: 9] !== window.tile[i])
                                fail($sformatf("lane %0d tile %0d, expected %0d", i, upd_tile[9*i +: 9], window.tile[i]));
                            if (upd_id[32*i +: 32] !== window.id)
                                fail($sformatf("lane %0d id %h, expected %h", i, upd_id[32*i +: 32], window.id));
                            if (upd_write[i] !== ctl_pass2)
                                fail($sformatf("lane %0d write %b in pass %0d", i, upd_write[i], ctl_pass2 + 1));
                        end
                    end
                end
            end
            for (int i = 0; i < 8; i++) begin
                if (upd_valid[i]) begin
                    if (outstanding[i] >= 16)
                        fail($sformatf("lane %0d sent without a credit", i));
                    outstanding[i]++;
                    release_edge[i].push_back(edge_count + credit_delay + $urandom_range(0, credit_jitter));
                end
            end
        end
    end

    always @(negedge clk) begin
        for (int i = 0; i < 8; i++) begin
            upd_credit[i] <= 1'b0;
            if (!credit_hold && release_edge[i].size() > 0 && release_edge[i][0] <= edge_count) begin
                void'(release_edge[i].pop_front());
                outstanding[i]--;
                upd_credit[i] <= 1'b1;
            end
        end
    end

    task automatic send(input logic [63:0] record, input int gap);
        @(negedge clk);
        for (int i = 0; i < gap; i++)
            @(negedge clk);
        prim_valid <= 1'b1;
        prim_data <= record;
        @(posedge clk);
        while (!(prim_ready && rst_n))
            @(posedge clk);
        accepted++;
        last_accept_edge = edge_count + 1;
        expand(record);
        if (record[54])
            pass_closed = 1'b1;
        @(negedge clk);
        prim_valid <= 1'b0;
    endtask

    // stream without gaps: valid stays high from one record to the next
    task automatic stream(input logic [63:0] records [$]);
        int index;
        index = 0;
        @(negedge clk);
        prim_valid <= 1'b1;
        prim_data <= records[0];
        while (index < records.size() && !stream_abort) begin
            @(posedge clk);
            if (prim_ready && rst_n) begin
                accepted++;
                last_accept_edge = edge_count + 1;
                if (index == 0)
                    first_accept_edge = last_accept_edge;
                expand(records[index]);
                if (records[index][54])
                    pass_closed = 1'b1;
                index++;
            end
            @(negedge clk);
            if (index < records.size() && !stream_abort)
                prim_data <= records[index];
            else
                prim_valid <= 1'b0;
        end
    endtask

    task automatic start_pass(input bit pass2);
        @(negedge clk);
        ctl_pass2 <= pass2;
        ctl_start <= 1'b1;
        pass_closed = 1'b0;
        @(negedge clk);
        ctl_start <= 1'b0;
        if (sts_drained)
            fail("sts_drained high after ctl_start");
    endtask

    task automatic wait_drained(input int limit);
        int cycles;
        cycles = 0;
        while (!sts_drained && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
        if (!sts_drained)
            fail("sts_drained never rose");
        if (expected.size() != 0)
            fail($sformatf("%0d windows never issued", expected.size()));
        for (int i = 0; i < 8; i++)
            if (outstanding[i] != 0)
                fail($sformatf("lane %0d holds %0d updates at drain", i, outstanding[i]));
    endtask

    function automatic logic [63:0] random_record(input logic [31:0] id);
        int x_min;
        int x_max;
        int y_min;
        int y_max;
        int kind;
        kind = $urandom_range(0, 9);
        x_min = $urandom_range(0, 63);
        y_min = $urandom_range(0, 31);
        case (kind)
            0: begin
                x_max = $urandom_range(0, 63);
                y_max = $urandom_range(0, 31);
            end
            1: begin
                x_min = $urandom_range(1, 63);
                x_max = $urandom_range(0, x_min - 1);
                y_max = $urandom_range(y_min, 31);
            end
            2: begin
                x_max = $urandom_range(x_min, 63);
                y_min = $urandom_range(1, 31);
                y_max = $urandom_range(0, y_min - 1);
            end
            3: begin
                x_max = x_min;
                y_max = y_min;
            end
            4: begin
                x_min = $urandom_range(56, 63);
                x_max = 63;
                y_min = $urandom_range(26, 31);
                y_max = 31;
            end
            default: begin
                x_max = x_min + $urandom_range(0, 9);
                y_max = y_min + $urandom_range(0, 4);
                if (x_max > 63)
                    x_max = 63;
                if (y_max > 31)
                    y_max = 31;
            end
        endcase
        return make_record(x_min, x_max, y_min, y_max, id, 1'b0);
    endfunction

    initial begin
        logic [63:0] records [$];
        int start_edge;
        int window_count;
        int latency;

        // reset
        repeat (4) @(negedge clk);
        if ($isunknown({prim_ready, upd_valid, sts_accept, sts_drained, scan_out}) ||
            prim_ready || |upd_valid || sts_drained || sts_accept)
            fail("control outputs not low in reset");
        rst_n <= 1'b1;
        repeat (4) @(negedge clk);
        if (prim_ready)
            fail("prim_ready high before ctl_start");

        // latency of a lone record
        start_pass(1'b0);
        while (!prim_ready)
            @(negedge clk);
        repeat (3) @(negedge clk);
        first_update_edge = -1;
        send(make_record(5, 5, 7, 7, 32'h0000_0001, 1'b0), 0);
        wait (first_update_edge >= 0);
        latency = first_update_edge - last_accept_edge;
        $display("latency: accept to updS_ %0d edges", latency);
        if (latency != 3)
            fail($sformatf("latency %0d edges, expected 3", latency));
        repeat (10) @(negedge clk);
        first_update_edge = -1;
        send(make_record(8, 11, 2, 3, 32'h0000_0002, 1'b0), 0);
        wait (first_update_edge >= 0);
        latency = first_update_edge - last_accept_edge;
        if (latency != 3)
            fail($sformatf("full window latency %0d edges, expected 3", latency));
        repeat (10) @(negedge clk);

        // one-tile records, one a cycle
        records.delete();
        for (int i = 0; i < 400; i++)
            records.push_back(make_record(i % 64, i % 64, (i / 64) % 32, (i / 64) % 32, 32'h1000_0000 + i, 1'b0));
        first_update_edge = -1;
        window_count = windows_seen;
        stream(records);
        wait (expected.size() == 0);
        $display("one-tile records: 400 accepted in %0d cycles, 400 windows in %0d cycles",
                 last_accept_edge - first_accept_edge + 1, last_update_edge - first_update_edge + 1);
        if (last_accept_edge - first_accept_edge + 1 != 400 || last_update_edge - first_update_edge + 1 != 400)
            fail("one-tile records below one a cycle");
        repeat (20) @(negedge clk);

        // full windows, eight updates a cycle
        records.delete();
        for (int i = 0; i < 300; i++)
            records.push_back(make_record(8 * (i % 8), 8 * (i % 8) + 7, 2 * (i % 16), 2 * (i % 16) + 1, 32'h2000_0000 + i, 1'b0));
        first_update_edge = -1;
        window_count = windows_seen;
        stream(records);
        wait (expected.size() == 0);
        start_edge = last_update_edge - first_update_edge + 1;
        $display("full windows: %0d windows in %0d cycles, %0.2f updates a cycle",
                 windows_seen - window_count, start_edge, 8.0 * (windows_seen - window_count) / start_edge);
        if (windows_seen - window_count != 600 || start_edge != 600)
            fail("full windows below one a cycle");
        repeat (20) @(negedge clk);

        // fifo fill with the slices holding every credit
        credit_hold = 1'b1;
        records.delete();
        for (int i = 0; i < 320; i++)
            records.push_back(make_record(i % 60, i % 60 + 3, 0, 3, 32'h3000_0000 + i, 1'b0));
        fork
            stream(records);
        join_none
        repeat (700) @(negedge clk);
        $display("fifo fill: %0d of 320 records taken with credits held", accepted - 702);
        if (prim_ready)
            fail("prim_ready high with the fifo full");
        credit_hold = 1'b0;
        wait (expected.size() == 0);
        repeat (20) @(negedge clk);

        // random records, gaps and credit delays, then last
        credit_jitter = 12;
        for (int i = 0; i < 3000; i++)
            send(random_record(32'h4000_0000 + i), $urandom_range(0, 1) * $urandom_range(0, 3));
        send(make_record(10, 20, 5, 9, 32'h4fff_ffff, 1'b1), 0);
        repeat (5) @(negedge clk);
        if (prim_ready)
            fail("prim_ready high after last");
        wait_drained(20000);
        if (accept_pulses != accepted)
            fail($sformatf("sts_accept pulsed %0d times for %0d records", accept_pulses, accepted));

        // pass two with empty boxes and last on an empty box
        start_pass(1'b1);
        credit_jitter = 3;
        for (int i = 0; i < 500; i++)
            send(random_record(32'h5000_0000 + i), 0);
        send(make_record(9, 3, 0, 0, 32'h5fff_ffff, 1'b1), 0);
        wait_drained(20000);
        if (accept_pulses != accepted)
            fail($sformatf("sts_accept pulsed %0d times for %0d records", accept_pulses, accepted));

        // next start clears drained
        start_pass(1'b0);
        @(negedge clk);
        if (sts_drained)
            fail("sts_drained still high after ctl_start");

        // reset in mid-traffic with the fifo part full
        credit_hold = 1'b1;
        records.delete();
        for (int i = 0; i < 100; i++)
            records.push_back(make_record(i % 50, i % 50 + 9, 3, 8, 32'h6000_0000 + i, 1'b0));
        fork
            stream(records);
        join_none
        repeat (60) @(negedge clk);
        stream_abort = 1'b1;
        rst_n <= 1'b0;
        @(negedge clk);
        @(negedge clk);
        if ($isunknown({prim_ready, upd_valid, sts_accept, sts_drained}) || prim_ready || |upd_valid || sts_drained)
            fail("control outputs not low in reset");
        expected.delete();
        for (int i = 0; i < 8; i++) begin
            outstanding[i] = 0;
            release_edge[i].delete();
        end
        credit_hold = 1'b0;
        stream_abort = 1'b0;
        prim_valid <= 1'b0;
        @(negedge clk);
        rst_n <= 1'b1;

        // a record offered from the first cycle after reset waits for the start
        fork
            send(make_record(0, 7, 0, 3, 32'h7000_0000, 1'b0), 0);
        join_none
        repeat (6) @(negedge clk);
        if (prim_ready || accepted != accept_pulses)
            fail("record taken before ctl_start");
        first_update_edge = -1;
        start_pass(1'b0);
        wait (first_update_edge >= 0);
        latency = first_update_edge - last_accept_edge;
        if (latency != 3)
            fail($sformatf("latency after reset %0d edges, expected 3", latency));
        send(make_record(63, 63, 31, 31, 32'h7000_0001, 1'b1), 0);
        wait_drained(1000);

        $display("records %0d, windows %0d, updates %0d", accepted, windows_seen, updates_seen);
        if (errors == 0)
            $display("front_end unit test: 1 passed, 0 failed");
        else
            $display("front_end unit test: 0 passed, 1 failed (%0d errors)", errors);
        $finish;
    end

    initial begin
        #2000000;
        $error("time-out");
        $finish;
    end

endmodule
