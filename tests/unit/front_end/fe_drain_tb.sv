`timescale 1ns/1ps

module fe_drain_tb;

    localparam real CLK_PERIOD = 0.938;
    localparam int LANES = 8;
    localparam int CREDITS = 16;
    localparam int CREDIT_DELAY_MIN = 2;
    localparam int CREDIT_DELAY_MAX = 40;
    localparam int HOLD_SETTLE = 40;
    localparam int PASS_LIMIT = 6000;
    localparam int WATCHDOG = 60000;

    // The front end needs three edges from the last credit to sts_drained
    // (credit input register, credit count, drain register) and four from a
    // lone empty record with last. The bound leaves twice that.
    localparam int DRAIN_BOUND = 8;

    // Inputs that the stimulus tasks drive change this long after the edge,
    // so that no simulator lets a register behind a clock gate take the new
    // value on the edge that launched it.
    localparam real DRIVE_SKEW = 0.1;

    typedef struct {
        logic [8:0]  tile;
        logic [31:0] id;
    } update_t;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         prim_valid = 1'b0;
    logic [63:0]  prim_data = 64'd0;
    wire          prim_ready;
    wire  [7:0]   upd_valid;
    wire  [71:0]  upd_tile;
    wire  [255:0] upd_id;
    wire  [7:0]   upd_write;
    logic [7:0]   upd_credit = 8'd0;
    logic         ctl_start = 1'b0;
    logic         ctl_pass2 = 1'b0;
    wire          sts_accept;
    wire          sts_drained;
    logic         scan_en = 1'b0;
    logic [3:0]   scan_in = 4'd0;
    wire  [3:0]   scan_out;

    always #(CLK_PERIOD / 2) clk = ~clk;

    // lane 2s + l is lane l of slice s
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

    // bench state, updated on every rising edge
    int      edge_count = 0;
    int      pass_count = 0;
    int      start_edge = 0;
    bit      started = 1'b0;
    bit      pass2 = 1'b0;
    bit      last_accepted = 1'b0;
    bit      drained_seen = 1'b0;
    int      ready_edge = -1;
    int      records_accepted = 0;
    int      accept_pulses = 0;
    int      updates_expected = 0;
    int      updates_seen = 0;
    int      updates_total = 0;
    int      longest_delay = 0;
    int      credits [LANES];
    update_t pending [LANES][$];
    int      release_edge [LANES][$];
    int      last_release [LANES];
    bit      held [LANES];
    int      next_id = 32'h1000;
    bit      failed = 1'b0;
    string   first_failure = "";

    function automatic void fail(input string message);
        $error("edge %0d, pass %0d: %s", edge_count, pass_count, message);
        if (!failed)
            first_failure = $sformatf("edge %0d, pass %0d: %s", edge_count, pass_count, message);
        failed = 1'b1;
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

    // window walk of an accepted record, one update a covered tile
    function automatic void expand(input logic [63:0] record);
        int x_min;
        int x_max;
        int y_min;
        int y_max;
        int x;
        int y;
        int slice;
        int lane;
        update_t item;
        x_min = record[37:32];
        x_max = record[43:38];
        y_min = record[48:44];
        y_max = record[53:49];
        item.id = record[31:0];
        for (int y0 = y_min; y0 <= y_max; y0 += 2)
            for (int x0 = x_min; x0 <= x_max; x0 += 4)
                for (int dy = 0; dy < 2; dy++)
                    for (int dx = 0; dx < 4; dx++) begin
                        x = x0 + dx;
                        y = y0 + dy;
                        if (x > x_max || y > y_max)
                            continue;
                        slice = 2 * (y % 2) + (x % 2);
                        lane = 2 * slice + (x / 2) % 2;
                        item.tile = {y[4:1], x[5:1]};
                        pending[lane].push_back(item);
                        updates_expected++;
                    end
    endfunction

    function automatic bit lanes_settled(input int skip_lane);
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane == skip_lane)
                continue;
            if (credits[lane] != CREDITS || pending[lane].size() != 0)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // checks and the slices' credit return
    always @(posedge clk) begin
        logic [7:0] credit_next;
        int due_edge;
        edge_count <= edge_count + 1;

        if (rst_n) begin

            if ($isunknown({sts_drained, sts_accept, prim_ready}))
                fail($sformatf("unknown status: sts_drained %b, sts_accept %b, prim_ready %b", sts_drained, sts_accept, prim_ready));

            // drain status against the bench's own count
            if (sts_drained === 1'b1) begin
                if (!started)
                    fail("sts_drained high before any ctl_start");
                else if (!last_accepted)
                    fail($sformatf("sts_drained high %0d edges after the edge that took ctl_start, before the record with last was accepted (%0d records accepted)",
                                   edge_count - start_edge, records_accepted));
                for (int lane = 0; lane < LANES; lane++) begin
                    if (pending[lane].size() != 0)
                        fail($sformatf("sts_drained high while lane %0d still has %0d of its updates to issue",
                                       lane, pending[lane].size()));
                    if (credits[lane] != CREDITS)
                        fail($sformatf("sts_drained high while lane %0d holds %0d of %0d credits", lane, credits[lane], CREDITS));
                end
                if (accept_pulses != records_accepted)
                    fail($sformatf("sts_drained high after %0d sts_accept pulses for %0d records", accept_pulses, records_accepted));
                if (!drained_seen && ready_edge >= 0) begin
                    $display("pass %0d: %0d records, %0d updates, drained %0d cycles after the last credit, %0d after ctl_start",
                             pass_count, records_accepted, updates_seen, edge_count - ready_edge, edge_count - start_edge);
                    if (edge_count - ready_edge > longest_delay)
                        longest_delay = edge_count - ready_edge;
                end
                drained_seen = 1'b1;
            end else begin
                if (drained_seen) begin
                    fail("sts_drained fell without ctl_start");
                    drained_seen = 1'b0;
                end
                if (ready_edge >= 0 && edge_count - ready_edge > DRAIN_BOUND)
                    fail($sformatf("sts_drained still low %0d cycles after the pass was complete and every credit was back",
                                   edge_count - ready_edge));
            end

            // prim link
            if (prim_ready && (!started || last_accepted))
                fail(started ? "prim_ready high after the record with last" : "prim_ready high before any ctl_start");
            if (prim_valid && prim_ready) begin
                records_accepted++;
                expand(prim_data);
                if (prim_data[54])
                    last_accepted = 1'b1;
            end
            if (sts_accept) begin
                accept_pulses++;
                if (accept_pulses > records_accepted)
                    fail($sformatf("sts_accept pulse %0d for %0d accepted records", accept_pulses, records_accepted));
            end

            // updates issued
            for (int lane = 0; lane < LANES; lane++) begin
                if (upd_valid[lane] !== 1'b1) begin
                    if (upd_valid[lane] !== 1'b0)
                        fail($sformatf("lane %0d valid is unknown", lane));
                    continue;
                end
                if (pending[lane].size() == 0) begin
                    fail($sformatf("update on lane %0d (tile %0d, id %h) that no accepted record asks for",
                                   lane, upd_tile[9*lane+:9], upd_id[32*lane+:32]));
                end else begin
                    if (upd_tile[9*lane+:9] !== pending[lane][0].tile || upd_id[32*lane+:32] !== pending[lane][0].id)
                        fail($sformatf("lane %0d gave tile %0d id %h where tile %0d id %h was due", lane,
                                       upd_tile[9*lane+:9], upd_id[32*lane+:32], pending[lane][0].tile, pending[lane][0].id));
                    void'(pending[lane].pop_front());
                end
                if (upd_write[lane] !== pass2)
                    fail($sformatf("lane %0d write is %b in a pass with ctl_pass2 %b", lane, upd_write[lane], pass2));
                if (credits[lane] == 0)
                    fail($sformatf("update on lane %0d, which holds no credit", lane));
                credits[lane]--;
                updates_seen++;
                updates_total++;
                due_edge = edge_count + $urandom_range(CREDIT_DELAY_MAX, CREDIT_DELAY_MIN);
                last_release[lane] = due_edge > last_release[lane] ? due_edge : last_release[lane] + 1;
                release_edge[lane].push_back(last_release[lane]);
            end

            // credits taken on this edge
            for (int lane = 0; lane < LANES; lane++)
                if (upd_credit[lane])
                    credits[lane]++;

            // pass start
            if (ctl_start) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    if (credits[lane] != CREDITS || pending[lane].size() != 0)
                        fail($sformatf("bench started a pass with lane %0d busy", lane));
                    credits[lane] = CREDITS;
                end
                started = 1'b1;
                pass_count++;
                pass2 = ctl_pass2;
                start_edge = edge_count;
                last_accepted = 1'b0;
                drained_seen = 1'b0;
                ready_edge = -1;
                records_accepted = 0;
                accept_pulses = 0;
                updates_expected = 0;
                updates_seen = 0;
            end

            if (started && last_accepted && ready_edge < 0 && lanes_settled(-1))
                ready_edge = edge_count;

            if (started && !drained_seen && edge_count - start_edge > PASS_LIMIT)
                fail($sformatf("pass not drained %0d cycles after ctl_start (%0d of %0d updates seen)",
                               PASS_LIMIT, updates_seen, updates_expected));
        end

        // one credit a lane a cycle, in order, none while the lane is held
        for (int lane = 0; lane < LANES; lane++) begin
            credit_next[lane] = 1'b0;
            if (!held[lane] && release_edge[lane].size() != 0 && release_edge[lane][0] <= edge_count + 1) begin
                credit_next[lane] = 1'b1;
                void'(release_edge[lane].pop_front());
            end
        end
        upd_credit <= rst_n ? credit_next : 8'd0;
    end

    // stimulus
    task automatic offer(input logic [63:0] record, input int gap);
        repeat (gap) @(posedge clk);
        prim_valid <= #DRIVE_SKEW 1'b1;
        prim_data <= #DRIVE_SKEW record;
        do
            @(posedge clk);
        while (!prim_ready);
        prim_valid <= #DRIVE_SKEW 1'b0;
        prim_data <= #DRIVE_SKEW 64'd0;
    endtask

    task automatic start_pass(input bit second);
        ctl_pass2 <= #DRIVE_SKEW second;
        ctl_start <= #DRIVE_SKEW 1'b1;
        @(posedge clk);
        ctl_start <= #DRIVE_SKEW 1'b0;
    endtask

    task automatic wait_drained(input int linger);
        while (!sts_drained)
            @(posedge clk);
        repeat (linger) @(posedge clk);
    endtask

    task automatic wait_idle(input int extra);
        while (!lanes_settled(-1))
            @(posedge clk);
        repeat (extra) @(posedge clk);
    endtask

    // Release a held lane once every other lane has been back for a while.
    // A walk that waits on the held lane gets its credits until the lane has
    // nothing left to issue, and the lane is held again for its last ones.
    task automatic hold_release(input int lane);
        int settled = 0;
        int stalled = 0;
        while (settled < HOLD_SETTLE) begin
            @(posedge clk);
            stalled = (credits[lane] == 0 && pending[lane].size() != 0) ? stalled + 1 : 0;
            if (stalled >= HOLD_SETTLE)
                held[lane] = 1'b0;
            else if (pending[lane].size() == 0)
                held[lane] = 1'b1;
            settled = (last_accepted && lanes_settled(lane)) ? settled + 1 : 0;
        end
        held[lane] = 1'b0;
    endtask

    function automatic logic [63:0] small_box(input bit last);
        int x_min;
        int y_min;
        int x_max;
        int y_max;
        x_min = $urandom_range(63);
        y_min = $urandom_range(31);
        x_max = x_min + $urandom_range(6);
        y_max = y_min + $urandom_range(3);
        if (x_max > 63)
            x_max = 63;
        if (y_max > 31)
            y_max = 31;
        next_id++;
        return make_record(x_min, x_max, y_min, y_max, next_id, last);
    endfunction

    task automatic random_boxes(input int count, input int max_gap);
        for (int index = 0; index < count; index++)
            offer(small_box(1'b0), $urandom_range(max_gap));
    endtask

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            credits[lane] = CREDITS;
            last_release[lane] = 0;
            held[lane] = 1'b0;
        end

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (6) @(posedge clk);

        // small boxes, then the last one alone at an idle front end
        start_pass(1'b0);
        random_boxes(12, 3);
        wait_idle(30);
        offer(make_record(9, 11, 6, 7, 32'hA0000001, 1'b1), 0);
        wait_drained(0);

        // started on the edge after drain, boxes back to back, last among them
        start_pass(1'b1);
        random_boxes(14, 0);
        offer(make_record(20, 27, 10, 13, 32'hA0000002, 1'b0), 0);
        offer(make_record(40, 47, 0, 3, 32'hA0000003, 1'b0), 0);
        offer(small_box(1'b1), 0);
        wait_drained(5);

        // column 3 on slice 1 lane 1 and slice 3 lane 1, lane 3 held back
        start_pass(1'b0);
        random_boxes(6, 2);
        wait_idle(20);
        held[3] = 1'b1;
        offer(make_record(3, 3, 0, 31, 32'hA0000004, 1'b1), 0);
        hold_release(3);
        wait_drained(12);

        // one tile on lane 3 alone, held back
        start_pass(1'b1);
        random_boxes(5, 4);
        wait_idle(25);
        held[3] = 1'b1;
        offer(make_record(7, 7, 4, 4, 32'hA0000005, 1'b1), 0);
        hold_release(3);
        wait_drained(1);

        // whole screen, then an empty box with last after a gap
        start_pass(1'b0);
        offer(make_record(0, 63, 0, 31, 32'hA0000006, 1'b0), 0);
        random_boxes(4, 1);
        wait_idle(15);
        offer(make_record(30, 29, 5, 6, 32'hA0000007, 1'b1), 0);
        wait_drained(3);

        // more than sixteen updates on one lane, with the held lane's credits late
        start_pass(1'b1);
        held[3] = 1'b1;
        for (int index = 0; index < 24; index++)
            offer(make_record(3 + 4 * (index % 16), 3 + 4 * (index % 16), 2 * (index % 8), 2 * (index % 8),
                              32'hB0000000 + index, 1'b0), 0);
        offer(make_record(11, 11, 0, 0, 32'hA0000008, 1'b1), 0);
        hold_release(3);
        wait_drained(0);

        // random passes, each lane held back once
        for (int round = 0; round < 8; round++) begin
            start_pass(round % 2 == 0);
            random_boxes($urandom_range(12, 2), $urandom_range(4));
            if (round % 2 == 0)
                wait_idle($urandom_range(20));
            held[round] = 1'b1;
            offer(small_box(1'b1), $urandom_range(3));
            hold_release(round);
            wait_drained($urandom_range(8));
        end

        repeat (20) @(posedge clk);
        finish_run();
    end

    task automatic finish_run();
        if (failed) begin
            $display("FAIL fe_drain: %s", first_failure);
            $display("BENCH FAIL");
        end else if (pass_count != 14 || updates_total == 0) begin
            $error("stimulus ended early");
            $display("FAIL fe_drain: stimulus ended early after %0d passes", pass_count);
            $display("BENCH FAIL");
        end else begin
            $display("PASS fe_drain: %0d passes, %0d updates, sts_drained at most %0d cycles after drain (bound %0d)",
                     pass_count, updates_total, longest_delay, DRAIN_BOUND);
            $display("BENCH PASS");
        end
        $finish;
    endtask

    // stop at the first failure, or when the run takes too long
    always @(posedge clk) begin
        if (failed) begin
            repeat (2) @(posedge clk);
            finish_run();
        end
        if (edge_count > WATCHDOG) begin
            fail("watchdog expired");
            finish_run();
        end
    end

endmodule
