`timescale 1ns/1ps

module bin_slice_tb #(
    parameter WCB_LINES = 16
);

    localparam real PERIOD = 1.0;

    reg clk = 1'b1;
    reg rst_n = 1'b0;

    always #(PERIOD / 2.0) clk = ~clk;

    reg  [1:0]   upd_valid = 2'b00;
    reg  [17:0]  upd_tile = 18'd0;
    reg  [63:0]  upd_id = 64'd0;
    reg  [1:0]   upd_write = 2'b00;
    wire [1:0]   upd_credit;
    reg          list_rd_valid = 1'b0;
    reg          list_rd_total = 1'b0;
    reg  [8:0]   list_rd_tile = 9'd0;
    wire [31:0]  list_count;
    reg          list_wr_valid = 1'b0;
    reg  [8:0]   list_wr_tile = 9'd0;
    reg  [31:0]  list_wr_base = 32'd0;
    wire         evict_valid;
    reg          evict_ready = 1'b1;
    wire [34:0]  evict_addr;
    wire [255:0] evict_data;
    wire [31:0]  evict_strb;
    wire         evict_last;
    reg          ctl_clear = 1'b0;
    reg          ctl_flush = 1'b0;
    reg  [33:0]  ctl_list_addr = 34'h0_0123_4567;
    wire         sts_idle;
    wire         sts_overflow;
    wire [1:0]   sts_drop;
    wire [3:0]   scan_out;

    bin_slice #(
        .WCB_LINES (WCB_LINES)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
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
        .evict_valid   (evict_valid),
        .evict_ready   (evict_ready),
        .evict_addr    (evict_addr),
        .evict_data    (evict_data),
        .evict_strb    (evict_strb),
        .evict_last    (evict_last),
        .ctl_clear     (ctl_clear),
        .ctl_flush     (ctl_flush),
        .ctl_list_addr (ctl_list_addr),
        .sts_idle      (sts_idle),
        .sts_overflow  (sts_overflow),
        .sts_drop      (sts_drop),
        .scan_en       (1'b0),
        .scan_in       (4'd0),
        .scan_out      (scan_out)
    );

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors = errors + 1;
        $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // reference state
    int unsigned count1 [0:511];
    int unsigned remaining [0:511];
    int unsigned base [0:511];
    int unsigned written [0:511];
    int unsigned total [0:1];
    int unsigned expected_drops;
    int unsigned expected_entry [int unsigned];
    bit [7:0]    memory [longint unsigned];

    typedef struct {
        bit [8:0]    tile;
        bit [31:0]   id;
    } update_t;

    update_t pass1 [2][$];
    update_t pass2 [2][$];

    // credits and drops seen at the ports
    int credits [0:1];
    int credit_pulses [0:1];
    int drops_seen = 0;
    int beats_seen = 0;
    bit ready_random = 1'b0;
    bit in_line = 1'b0;
    bit [33:0] line_of_first_beat;

    always @(posedge clk) begin
        if (rst_n) begin
            for (int lane = 0; lane < 2; lane++) begin
                if (upd_credit[lane]) begin
                    credits[lane] = credits[lane] + 1;
                    credit_pulses[lane] = credit_pulses[lane] + 1;
                    if (credits[lane] > 16)
                        fail($sformatf("lane %0d credits above 16", lane));
                end
                if (sts_drop[lane])
                    drops_seen = drops_seen + 1;
            end
        end
    end

    // eviction monitor: beats of a line back to back, strobes written once
    always @(posedge clk) begin
        if (rst_n && evict_valid && evict_ready) begin
            longint unsigned beat_address;
            beat_address = {evict_addr, 5'd0};
            beats_seen = beats_seen + 1;
            if (in_line) begin
                if (evict_addr[34:1] != line_of_first_beat || !evict_addr[0] || !evict_last)
                    fail($sformatf("second beat %h does not follow its line", evict_addr));
                in_line = 1'b0;
            end else if (!evict_last) begin
                if (evict_addr[0])
                    fail("upper beat opens a two-beat line");
                in_line = 1'b1;
                line_of_first_beat = evict_addr[34:1];
            end
            if (evict_strb == 32'd0)
                fail("beat without strobes");
            for (int slot = 0; slot < 8; slot++) begin
                if (evict_strb[4*slot +: 4] != 4'h0 && evict_strb[4*slot +: 4] != 4'hf)
                    fail("strobes not whole entries");
            end
            for (int byte_index = 0; byte_index < 32; byte_index++) begin
                if (evict_strb[byte_index]) begin
                    if (memory.exists(beat_address + byte_index))
                        fail($sformatf("byte %h written twice", beat_address + byte_index));
                    memory[beat_address + byte_index] = evict_data[8*byte_index +: 8];
                end
            end
        end
    end

    always @(negedge clk) begin
        if (ready_random)
            evict_ready <= ($urandom_range(0, 99) < 45);
        else
            evict_ready <= 1'b1;
    end

    // stimulus
    task automatic make_updates(input int per_lane);
        for (int lane = 0; lane < 2; lane++) begin
            bit [8:0] hot [0:5];
            for (int index = 0; index < 6; index++)
                hot[index] = {$urandom_range(0, 255), 1'b0} | lane;
            pass1[lane].delete();
            while (pass1[lane].size() < per_lane) begin
                int       kind = $urandom_range(0, 99);
                int       run = 1;
                bit [8:0] tile;
                if (kind < 55) begin
                    tile = hot[$urandom_range(0, 5)];
                end else begin
                    tile = {$urandom_range(0, 255), 1'b0} | lane;
                end
                if (kind % 7 == 0)
                    run = $urandom_range(2, 6);
                if (kind > 97)
                    hot[$urandom_range(0, 5)] = {$urandom_range(0, 255), 1'b0} | lane;
                for (int step = 0; step < run; step++) begin
                    update_t item;
                    item.tile = tile;
                    item.id = $urandom;
                    pass1[lane].push_back(item);
                end
            end
        end
    endtask

    task automatic run_lanes(input bit write, input int gap_percent);
        int next [0:1];
        next[0] = 0;
        next[1] = 0;
        while (next[0] < pass_size(write, 0) || next[1] < pass_size(write, 1)) begin
            @(negedge clk);
            for (int lane = 0; lane < 2; lane++) begin
                upd_valid[lane] = 1'b0;
                if (next[lane] < pass_size(write, lane) && credits[lane] > 0
                        && $urandom_range(0, 99) >= gap_percent) begin
                    update_t item = write ? pass2[lane][next[lane]] : pass1[lane][next[lane]];
                    upd_valid[lane] = 1'b1;
                    upd_tile[9*lane +: 9] = item.tile;
                    upd_id[32*lane +: 32] = item.id;
                    upd_write[lane] = write;
                    credits[lane] = credits[lane] - 1;
                    next[lane] = next[lane] + 1;
                end
            end
        end
        @(negedge clk);
        upd_valid = 2'b00;
    endtask

    function automatic int pass_size(input bit write, input int lane);
        return write ? pass2[lane].size() : pass1[lane].size();
    endfunction

    task automatic wait_idle();
        int quiet = 0;
        int waited = 0;
        while (quiet < 4) begin
            @(posedge clk);
            quiet = (sts_idle && credits[0] == 16 && credits[1] == 16) ? quiet + 1 : 0;
            waited = waited + 1;
            if (waited > 200000) begin
                fail("slice never became idle");
                $finish;
            end
        end
    endtask

    task automatic pulse(ref reg signal);
        @(negedge clk);
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    task automatic read_counts(input bit after_pass2);
        int unsigned expected [$];
        fork
            begin
                for (int tile = 0; tile < 514; tile++) begin
                    @(negedge clk);
                    list_rd_valid = 1'b1;
                    list_rd_total = (tile >= 512);
                    list_rd_tile = (tile >= 512) ? tile - 512 : tile;
                end
                @(negedge clk);
                list_rd_valid = 1'b0;
            end
            begin
                // the value leaves on the third edge after the sampling edge
                @(negedge clk);
                repeat (4) @(negedge clk);
                for (int tile = 0; tile < 514; tile++) begin
                    int unsigned want;
                    if (tile >= 512)
                        want = total[tile - 512];
                    else
                        want = after_pass2 ? (count1[tile] - written[tile]) : count1[tile];
                    if (list_count !== want)
                        fail($sformatf("list read %0d gave %0d, expected %0d", tile, list_count, want));
                    @(negedge clk);
                end
            end
        join
    endtask

    task automatic write_bases(input int unsigned region0);
        int unsigned offset [0:1];
        offset[0] = region0;
        offset[1] = region0 + total[0];
        for (int tile = 0; tile < 512; tile++) begin
            base[tile] = offset[tile % 2];
            offset[tile % 2] = offset[tile % 2] + count1[tile];
        end
        for (int tile = 0; tile < 512; tile++) begin
            @(negedge clk);
            list_wr_valid = 1'b1;
            list_wr_tile = tile;
            list_wr_base = base[tile];
        end
        @(negedge clk);
        list_wr_valid = 1'b0;
    endtask

    task automatic check_lists();
        int unsigned found = 0;
        foreach (expected_entry[entry]) begin
            longint unsigned address = {ctl_list_addr, 6'd0} + 4 * longint'(entry);
            bit [31:0] value;
            for (int byte_index = 0; byte_index < 4; byte_index++) begin
                if (!memory.exists(address + byte_index)) begin
                    fail($sformatf("entry %0d never written", entry));
                    break;
                end
                value[8*byte_index +: 8] = memory[address + byte_index];
            end
            if (value !== expected_entry[entry])
                fail($sformatf("entry %0d holds %h, expected %h", entry, value, expected_entry[entry]));
            found = found + 1;
        end
        if (memory.size() != 4 * found)
            fail($sformatf("%0d bytes written, expected %0d", memory.size(), 4 * found));
    endtask

    // latency: an update sampled on edge k is in the buffer SRAM on edge k + 4
    task automatic check_latency(input update_t item);
        realtime sampled;
        sram_probe_pkg::buffer_writes.delete();
        sram_probe_pkg::record_buffer_writes = 1;
        @(negedge clk);
        upd_valid[0] = 1'b1;
        upd_tile[8:0] = item.tile;
        upd_id[31:0] = item.id;
        upd_write[0] = 1'b1;
        credits[0] = credits[0] - 1;
        @(posedge clk);
        sampled = $realtime;
        @(negedge clk);
        upd_valid[0] = 1'b0;
        repeat (8) @(negedge clk);
        sram_probe_pkg::record_buffer_writes = 0;
        if (sram_probe_pkg::buffer_writes.size() != 1)
            fail($sformatf("%0d buffer writes for one update", sram_probe_pkg::buffer_writes.size()));
        else if (sram_probe_pkg::buffer_writes[0].time_ps != longint'((sampled + 4.0 * PERIOD) * 1000.0))
            fail($sformatf("buffer write at %0d ps, sampled at %0t", sram_probe_pkg::buffer_writes[0].time_ps, sampled));
    endtask

    initial begin
        automatic int per_lane = 1500;
        update_t first;
        credits[0] = 16;
        credits[1] = 16;
        credit_pulses[0] = 0;
        credit_pulses[1] = 0;

        repeat (4) @(negedge clk);
        if ($isunknown({sts_idle, sts_overflow, sts_drop, upd_credit, evict_valid, evict_last, scan_out}))
            fail("control output unknown in reset");
        rst_n = 1'b1;
        @(negedge clk);
        if ($isunknown({sts_idle, sts_overflow, sts_drop, upd_credit, evict_valid, evict_last, scan_out}))
            fail("control output unknown after reset");

        // clear, then pass one
        pulse(ctl_clear);
        @(negedge clk);
        if (sts_idle)
            fail("idle during clear");
        wait_idle();
        make_updates(per_lane);
        for (int tile = 0; tile < 512; tile++) begin
            count1[tile] = 0;
            written[tile] = 0;
        end
        total[0] = 0;
        total[1] = 0;
        for (int lane = 0; lane < 2; lane++) begin
            for (int index = 0; index < pass1[lane].size(); index++) begin
                count1[pass1[lane][index].tile] += 1;
                total[lane] += 1;
            end
        end
        run_lanes(1'b0, 10);
        wait_idle();
        read_counts(1'b0);
        if (sts_overflow)
            fail("overflow after pass one");

        // scan: bases from region offsets, counts must stay
        write_bases(32'd5);
        read_counts(1'b0);

        // pass two: the same tiles with a few left out and a few extra
        expected_drops = 0;
        for (int lane = 0; lane < 2; lane++) begin
            pass2[lane].delete();
            for (int index = 0; index < pass1[lane].size(); index++) begin
                automatic update_t item = pass1[lane][index];
                item.id = $urandom;
                if ($urandom_range(0, 99) >= 3)
                    pass2[lane].push_back(item);
                if ($urandom_range(0, 99) < 2)
                    pass2[lane].push_back(item);
            end
        end
        for (int tile = 0; tile < 512; tile++)
            remaining[tile] = count1[tile];
        for (int lane = 0; lane < 2; lane++) begin
            for (int index = 0; index < pass2[lane].size(); index++) begin
                automatic bit [8:0] tile = pass2[lane][index].tile;
                if (remaining[tile] == 0) begin
                    expected_drops += 1;
                end else begin
                    expected_entry[base[tile] + written[tile]] = pass2[lane][index].id;
                    written[tile] += 1;
                    remaining[tile] -= 1;
                end
            end
        end

        if (WCB_LINES <= 16) begin
            first = pass2[0].pop_front();
            check_latency(first);
        end else begin
            $display("latency check skipped: the 128x64 model reports no buffer writes");
        end
        ready_random = 1'b1;
        run_lanes(1'b1, 5);
        wait_idle();
        ready_random = 1'b0;
        pulse(ctl_flush);
        @(negedge clk);
        if (sts_idle)
            fail("idle right after flush");
        wait_idle();

        check_lists();
        read_counts(1'b1);
        if (drops_seen != expected_drops)
            fail($sformatf("%0d drops reported, expected %0d", drops_seen, expected_drops));
        if (sts_overflow !== (expected_drops != 0))
            fail("overflow flag wrong");
        if (credit_pulses[0] != pass1[0].size() + pass2[0].size() + (WCB_LINES <= 16) || credit_pulses[1] != pass1[1].size() + pass2[1].size())
            fail("credit pulses do not match updates");

        // a second clear drops the overflow flag
        pulse(ctl_clear);
        wait_idle();
        if (sts_overflow)
            fail("overflow survives clear");

        $display("updates %0d, drops %0d, beats %0d, entries %0d", 2 * per_lane, expected_drops, beats_seen, expected_entry.size());
        if (errors == 0)
            $display("UNIT PASS");
        else
            $error("UNIT FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #(PERIOD * 400000);
        $error("UNIT FAIL: watchdog");
        $finish;
    end

endmodule
