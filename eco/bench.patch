--- a/tb/axi_write_memory.sv
+++ b/tb/axi_write_memory.sv
@@ -132,7 +132,8 @@
                 burst_mask.push_back(line_entries);
                 line_entries = '0;
                 response_due.push_back(cycle + random_below(response_delay_max + 1));
-                response_code.push_back(random_percent(error_response_percent) ? 2'b10 : 2'b00);
+                response_code.push_back(random_percent(error_response_percent) || error_next_response ? 2'b10 : 2'b00);
+                error_next_response = 0;
             end else begin
                 beat_number++;
             end
@@ -176,8 +177,10 @@
             end
             if (bvalid && bready) begin
                 responses++;
-                if (bresp != 2'b00)
+                if (bresp != 2'b00) begin
                     error_responses++;
+                    error_handshake_time.push_back($realtime);
+                end
             end
             match_beats();
 
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -266,6 +266,7 @@
     real first_address_time = -1.0;
     int unsigned responses = 0;
     int unsigned error_responses = 0;
+    real error_handshake_time [$];
 
     function automatic void begin_tag();
         write_tag++;
@@ -277,6 +278,7 @@
         first_address_time = -1.0;
         responses = 0;
         error_responses = 0;
+        error_handshake_time.delete();
     endfunction
 
     function automatic void memory_write(longint unsigned address, bit [255:0] data, bit [31:0] strobe);
@@ -329,6 +331,7 @@
     int unsigned wready_percent = 100;
     int unsigned response_delay_max = 0;
     int unsigned error_response_percent = 0;
+    bit error_next_response = 0;
     bit hold_wready_in_burst = 0;
     bit holding_wready = 0;
     bit hold_ready = 0;
--- a/tb/uelzen_bin_tb.sv
+++ b/tb/uelzen_bin_tb.sv
@@ -192,7 +192,7 @@
     bit [39:0] table_address = '0;
     bit link_open = 0;
     bit last_taken = 0;
-    bit irq_enable = 0;
+    bit [2:0] irq_enable = 0;
     bit traffic_expected = 0;
     bit core_reset_seen = 0;
     bit apb_reset_seen = 0;
@@ -204,6 +204,16 @@
     int irq_rises = 0;
     logic irq_before = 0;
     int irq_enable_edges = 0;
+    int irq_rise_count = 0;
+    int irq_fall_count = 0;
+    real irq_rise_time = 0.0;
+    real irq_fall_time = 0.0;
+    bit irq_rise_unread = 0;
+    bit irq_quiet = 0;
+    int core_reset_falls = 0;
+    real start_end_time = 0.0;
+    bit start_check_due = 0;
+    real clear_end_time = 0.0;
 
     // core reset and idle checks
     always @(posedge clk) begin
@@ -253,6 +263,9 @@
             irq_enable = 0;
             irq_enable_edges = 0;
         end else begin
+            // a reset that ended right after its fourth edge has still acted
+            if (apb_reset_edges == APB_RESET_GRACE)
+                apb_reset_seen = 1;
             apb_reset_edges = 0;
             irq_enable_edges++;
         end
@@ -273,13 +286,44 @@
         end
         if (core_reset_pclk_edges > 6 && irq !== 1'b0)
             fail("irq high in core reset");
-        if (apb_reset_seen && !irq_enable && irq_enable_edges > 3 && irq === 1'b1)
+        if (apb_reset_seen && irq_enable == 0 && irq_enable_edges > 3 && irq === 1'b1)
             fail("irq high while IRQ_EN is 0");
+        if (irq_quiet && irq === 1'b1)
+            fail($sformatf("irq high with IRQ_EN %0d while no enabled cause can hold", irq_enable));
         if (irq === 1'b1 && irq_before !== 1'b1)
             irq_rises++;
         irq_before = irq;
+
+        // the edge after the one that ends an accepted start must already see irq low, and no
+        // cause can hold again before the clear sweep of pass one has ended
+        if (start_check_due && $realtime > start_end_time + 7.5) begin
+            start_check_due = 0;
+            if (irq !== 1'b0)
+                fail("irq high one pclk cycle after a start was accepted");
+        end else if ($realtime > start_end_time + 7.5 && $realtime < clear_end_time && irq === 1'b1) begin
+            fail("irq high in the clear sweep of pass one");
+        end
     end
 
+    // every rise must be followed by a STATUS read that shows its cause
+    always @(posedge irq)
+        if (irq === 1'b1 && apb_reset_seen && presetn === 1'b1) begin
+            if (irq_rise_unread)
+                fail($sformatf("irq rose again before a STATUS read followed its rise at %0.3f ns", irq_rise_time));
+            irq_rise_unread = 1;
+            irq_rise_time = $realtime;
+            irq_rise_count++;
+        end
+
+    always @(negedge irq)
+        if (irq === 1'b0) begin
+            irq_fall_time = $realtime;
+            irq_fall_count++;
+        end
+
+    always @(negedge rst_n)
+        core_reset_falls++;
+
     // watchdog
     real watchdog_ns = 150000.0;
 
@@ -309,7 +353,7 @@
         if (error != expect_error)
             fail($sformatf("APB write %08h to %03h: pslverr %0b, expected %0b", data, address, error, expect_error));
         if (address == REG_IRQ_EN && !error) begin
-            irq_enable = data[0];
+            irq_enable = data[2:0];
             irq_enable_edges = 0;
         end
     endtask
@@ -350,8 +394,21 @@
         check_addresses(list, table_start);
     endtask
 
+    function automatic bit shows_enabled_cause(int state, bit overflow, bit axi_error);
+        return (irq_enable[0] && (state == STATE_DONE1 || state == STATE_DONE2)) || (irq_enable[1] && overflow)
+               || (irq_enable[2] && axi_error);
+    endfunction
+
     task automatic read_status(output int state, output bit overflow, output bit axi_error, output bit core_reset);
         bit [31:0] status;
+        real read_begin;
+        bit irq_held;
+        int falls_before;
+        int resets_before;
+        read_begin = $realtime;
+        irq_held = irq === 1'b1 && rst_n === 1'b1;
+        falls_before = irq_fall_count;
+        resets_before = core_reset_falls;
         reg_read(REG_STATUS, status);
         state = int'(status[2:0]);
         overflow = status[4];
@@ -359,6 +416,16 @@
         core_reset = status[8];
         if ((status & ~32'h0000_0137) != 0)
             fail($sformatf("STATUS reserved bits set: %08h", status));
+
+        // a rise during the read may postdate the status copy, so it waits for the next read
+        irq_held &= irq === 1'b1 && irq_fall_count == falls_before && core_reset_falls == resets_before && rst_n === 1'b1;
+        if (irq_held && !core_reset) begin
+            if (!shows_enabled_cause(state, overflow, axi_error))
+                fail($sformatf("irq high across a STATUS read of %08h with IRQ_EN %0d, which shows no enabled cause",
+                               status, irq_enable));
+            if (irq_rise_time < read_begin)
+                irq_rise_unread = 0;
+        end
     endtask
 
     // wait until the APB side sees the core out of reset and idle
@@ -482,6 +549,10 @@
             link_open = 0;
             return;
         end
+        start_end_time = $realtime;
+        start_check_due = 1;
+        if (command == 1)
+            clear_end_time = start_end_time + CLEAR_CYCLES * period_ns;
 
         // the clear holds pass one back, so its counters and flags still read 0
         if (command == 1) begin
@@ -524,7 +595,7 @@
         waited = 0;
         polls = 0;
         last_state = pass_command == 1 ? STATE_PASS1 : STATE_PASS2;
-        if (irq_enable) begin
+        if (irq_enable[0]) begin
             while (irq !== 1'b1 && waited < limit_pclk) begin
                 @(posedge pclk);
                 waited++;
@@ -548,9 +619,9 @@
         end
         traffic_expected = 0;
         repeat (20) @(posedge pclk);
-        if (irq_enable && (irq !== 1'b1 || irq_rises != 1))
+        if (irq_enable[0] && (irq !== 1'b1 || irq_rises != 1))
             fail($sformatf("irq %b with %0d rises at state %0d", irq, irq_rises, target));
-        if (!irq_enable && irq !== 1'b0)
+        if (irq_enable == 0 && irq !== 1'b0)
             fail("irq high with IRQ_EN 0");
     endtask
 
@@ -1217,6 +1288,63 @@
         random_boxes(120, 32'hc200_0000, 5, next);
         run_frame(next, next);
         test_mode_frame();
+        core_reset_with_flag();
+    endtask
+
+    // core reset in mid-traffic while the overflow flag holds irq high
+    task automatic core_reset_with_flag();
+        bit [63:0] pass1[$];
+        bit [63:0] pass2[$];
+        real reset_time;
+        int falls;
+        int waited;
+        int state;
+        bit overflow;
+        bit axi_error;
+        bit core_reset;
+
+        program_addresses(40'h05_2000_0000, 40'h05_3000_0000);
+        early_drop_streams(300, 32'hc300_0000, pass1, pass2);
+        run_pass(1, pass1);
+        write_irq_enable(3'b010, 0);
+        start_early_drop(pass2, "overflow before a core reset");
+
+        falls = irq_fall_count;
+        @(posedge clk);
+        #0.3 rst_n = 0;
+        reset_time = $realtime;
+        link_open = 0;
+        traffic_expected = 0;
+        waited = 0;
+        while (irq_fall_count == falls && waited < 20) begin
+            @(posedge pclk);
+            waited++;
+        end
+        if (irq === 1'b1)
+            fail("irq still high 20 pclk cycles into a core reset");
+        else if (irq_fall_count != falls)
+            note($sformatf("irq fell %0.2f pclk cycles after rst_n fell", (irq_fall_time - reset_time) / PCLK_NS));
+        waited = 0;
+        do begin
+            read_status(state, overflow, axi_error, core_reset);
+            waited++;
+        end while (!core_reset && waited < 50);
+        if (!core_reset || overflow)
+            fail($sformatf("STATUS core_reset %0b overflow %0b in core reset", core_reset, overflow));
+        source_queue.delete();
+
+        // first pclk cycle after the core reset, with irq held low by the cleared flag
+        irq_quiet = 1;
+        @(posedge clk);
+        #0.3 rst_n = 1;
+        reg_expect(REG_IRQ_EN, 2, "IRQ_EN in the first pclk cycle after core reset");
+        wait_core_ready();
+        check_status(STATE_IDLE, 0, 0);
+        irq_quiet = 0;
+
+        // the kept enable raises irq on the next overflow
+        overflow_frame(32'hc400_0000, 17, 9, 24, 3'b010);
+        reg_write(REG_IRQ_EN, 0);
     endtask
 
     // in test_mode the pins drive the internal resets without synchronizers
@@ -1242,6 +1370,7 @@
         repeat (4) @(posedge pclk);
         if (irq !== 1'b1)
             fail("irq low in DONE2 with IRQ_EN set in test_mode");
+        check_status(STATE_DONE2, 0, 0);
         @(posedge pclk);
         #1.1 presetn = 0;
         @(posedge pclk);
@@ -1365,10 +1494,118 @@
         repeat (4) @(posedge pclk);
         if (irq !== 1'b1)
             fail("irq low in DONE2 with IRQ_EN set");
+        check_status(STATE_DONE2, 0, 0);
         reg_write(REG_IRQ_EN, 0);
         repeat (4) @(posedge pclk);
         if (irq !== 1'b0)
             fail("irq high after IRQ_EN was cleared");
+        apb_reset_with_flag();
+    endtask
+
+    // APB reset in mid-traffic while the overflow flag holds irq high
+    task automatic apb_reset_with_flag();
+        bit [63:0] pass1[$];
+        bit [63:0] pass2[$];
+        real reset_time;
+        int falls;
+
+        program_addresses(40'h22_0000_0000, 40'h22_1000_0000);
+        early_drop_streams(300, 32'hd100_0000, pass1, pass2);
+        run_pass(1, pass1);
+        write_irq_enable(3'b010, 0);
+        start_early_drop(pass2, "overflow before an APB reset");
+
+        falls = irq_fall_count;
+        @(posedge pclk);
+        #1.1 presetn = 0;
+        reset_time = $realtime;
+        repeat (5) @(posedge pclk);
+        if (irq === 1'b1)
+            fail("irq still high five pclk edges into an APB reset");
+        else if (irq_fall_count != falls)
+            note($sformatf("irq fell %0.2f pclk cycles after presetn fell", (irq_fall_time - reset_time) / PCLK_NS));
+        #1.7 presetn = 1;
+
+        // first pclk cycle after the APB reset, while the core still holds its flag
+        apb_waits_allowed = 1;
+        reg_expect(REG_IRQ_EN, 0, "IRQ_EN in the first pclk cycle after APB reset");
+        apb_waits_allowed = 0;
+        end_pass(2, pass2);
+        write_irq_enable(3'b010, 1);
+        check_status(STATE_DONE2, 1, 0);
+        write_irq_enable(3'b000, 0);
+    endtask
+
+    // AXI error interrupt: alone in both passes, with its enable clear, and beside the overflow flag
+    task automatic axi_error_interrupt();
+        bit [63:0] records[$];
+        bit [63:0] extended[$];
+        bit [63:0] extra;
+        bit accepted;
+        int state;
+        bit overflow;
+        bit axi_error;
+        bit core_reset;
+
+        awready_percent = 100;
+        wready_percent = 100;
+        response_delay_max = 0;
+        error_response_percent = 0;
+        source_gap_percent = 0;
+        program_addresses(40'h07_4000_0000, 40'h07_5000_0000);
+        random_boxes(40, 32'he100_0000, 0, records);
+        begin_pass(1, records, accepted);
+        write_irq_enable(3'b100, 0);
+        wait_responses(100);
+        inject_error_response("AXI error in the scan", 1);
+        end_pass(1, records);
+        begin_pass(2, records, accepted);
+        read_status(state, overflow, axi_error, core_reset);
+        if (axi_error && error_responses == 0)
+            fail("STATUS.axi_error still set after start 2 was accepted");
+        inject_error_response("AXI error in pass two", 1);
+        end_pass(2, records);
+        write_irq_enable(3'b010, 0);
+
+        irq_quiet = 1;
+        begin_pass(1, records, accepted);
+        wait_responses(100);
+        inject_error_response("AXI error with its enable clear", 0);
+        end_pass(1, records);
+        begin_pass(2, records, accepted);
+        inject_error_response("AXI error with its enable clear", 0);
+        end_pass(2, records);
+        irq_quiet = 0;
+        write_irq_enable(3'b110, 1);
+        check_status(STATE_DONE2, 0, 1);
+        write_irq_enable(3'b010, 0);
+
+        // both flags: irq falls only when neither enabled cause holds, and a start clears both
+        extra = make_record(32'he180_0000, 12, 13, 6, 6);
+        records[records.size() - 1][54] = 0;
+        records.push_back(extra);
+        extended = records;
+        extended[extended.size() - 1][54] = 0;
+        extended.push_back(extra | (64'd1 << 54));
+        finish_stream(records);
+        begin_pass(1, records, accepted);
+        write_irq_enable(3'b110, 0);
+        wait_responses(100);
+        inject_error_response("AXI error beside overflow", 1);
+        end_pass(1, records);
+        begin_pass(2, extended, accepted);
+        error_next_response = 1;
+        end_pass(2, extended);
+        if (irq !== 1'b1 || irq_rises != 1)
+            fail($sformatf("irq %b with %0d rises at DONE2 with both flags", irq, irq_rises));
+        check_status(STATE_DONE2, 1, 1);
+        write_irq_enable(3'b100, 1);
+        write_irq_enable(3'b010, 1);
+        write_irq_enable(3'b000, 0);
+        write_irq_enable(3'b110, 1);
+        check_status(STATE_DONE2, 1, 1);
+        run_pass(1, records);
+        reg_write(REG_IRQ_EN, 0);
     endtask
 
     // back-pressure and error responses
@@ -1392,6 +1629,166 @@
         run_frame(pass1, pass2);
         if (error_responses == 0)
             fail("no error response was given in the last pass");
+        axi_error_interrupt();
+    endtask
+
+    // interrupt causes
+    localparam int IRQ_BOUND_PCLK = 16;
+    localparam int OVERFLOW_FLAG_EDGE = 9;
+    localparam real PCLK_NS = 5.0;
+
+    // irq may follow on the edge that ends the write or on the next one, because "one cycle after
+    // the write" reads either way, but never before the write ends
+    task automatic write_irq_enable(bit [2:0] value, bit irq_expected);
+        logic irq_old;
+        int changes;
+        real write_end;
+        real changed_at;
+        irq_old = irq;
+        changes = irq_rise_count + irq_fall_count;
+        reg_write(REG_IRQ_EN, {29'd0, value});
+        write_end = $realtime;
+        @(posedge pclk);
+        #0.1;
+        changes = irq_rise_count + irq_fall_count - changes;
+        changed_at = irq_expected ? irq_rise_time : irq_fall_time;
+        if (irq !== irq_expected)
+            fail($sformatf("irq %b one pclk cycle after IRQ_EN was written with %0d, expected %b", irq, value, irq_expected));
+        else if (changes > 1 || (changes == 1) != (irq_old !== irq_expected))
+            fail($sformatf("irq changed %0d times around the IRQ_EN write of %0d", changes, value));
+        else if (changes == 1 && changed_at < write_end)
+            fail($sformatf("irq changed at %0.3f ns, before the IRQ_EN write of %0d ended at %0.3f ns", changed_at, value, write_end));
+    endtask
+
+    task automatic wait_irq_rise(int rises_before, int limit_pclk, string label, output bit rose);
+        int waited;
+        waited = 0;
+        while (irq_rise_count == rises_before && waited < limit_pclk) begin
+            @(posedge pclk);
+            waited++;
+        end
+        rose = irq_rise_count != rises_before;
+        if (!rose)
+            fail($sformatf("%s: irq did not rise within %0d pclk cycles", label, limit_pclk));
+    endtask
+
+    function automatic void check_irq_delay(string cause, real event_time, real flag_time);
+        real delay;
+        delay = (irq_rise_time - flag_time) / PCLK_NS;
+        note($sformatf("%s interrupt: port event at %0.3f ns, flag edge at %0.3f ns, irq rose at %0.3f ns, %0.2f pclk cycles after the flag edge (bound %0d)",
+                       cause, event_time, flag_time, irq_rise_time, delay, IRQ_BOUND_PCLK));
+        if (irq_rise_time <= flag_time)
+            fail($sformatf("%s interrupt: irq rose at %0.3f ns, before the flag edge at %0.3f ns", cause, irq_rise_time, flag_time));
+        if (delay > real'(IRQ_BOUND_PCLK) + 0.001)
+            fail($sformatf("%s interrupt: irq rose %0.2f pclk cycles after the flag edge, more than %0d", cause, delay, IRQ_BOUND_PCLK));
+    endfunction
+
+    // one tile counted once in pass one and written twice in pass two, the second record after the
+    // pipeline has drained, so that its update is dropped without contention
+    task automatic overflow_frame(bit [31:0] id, int x, int y, int spacing, bit [2:0] enable);
+        bit [63:0] pass1[$];
+        bit [63:0] pass2[$];
+        int rises;
+        bit rose;
+        int state;
+        bit overflow;
+        bit axi_error;
+        bit core_reset;
+        pass1.push_back(make_record(id, x, x, y, y));
+        finish_stream(pass1);
+        pass2.push_back(make_record(id, x, x, y, y));
+        pass2.push_back(make_record(id + 1, x, x, y, y));
+        finish_stream(pass2);
+        run_pass(1, pass1);
+        write_irq_enable(enable, 0);
+        irq_quiet = !enable[1];
+
+        model_pass_two(pass2);
+        start_pass_checked(2);
+        rises = irq_rise_count;
+        feed_spaced(pass2, spacing);
+        if (enable[1]) begin
+            wait_irq_rise(rises, 2 * IRQ_BOUND_PCLK, "overflow", rose);
+            if (rose && accept_time.size() == 2)
+                check_irq_delay("overflow", accept_time[1], accept_time[1] + OVERFLOW_FLAG_EDGE * period_ns);
+            read_status(state, overflow, axi_error, core_reset);
+            if (!overflow)
+                fail($sformatf("STATUS.overflow 0 after irq rose with IRQ_EN %0d", enable));
+        end
+        end_pass(2, pass2);
+        if (enable[1] && (irq !== 1'b1 || irq_rises != 1))
+            fail($sformatf("irq %b with %0d rises at DONE2 with the overflow flag and IRQ_EN %0d", irq, irq_rises, enable));
+        irq_quiet = 0;
+    endtask
+
+    // pass one leaves tile (0, 0) uncounted and pass two opens with a record on it, so that its
+    // update is dropped while the rest of the stream waits on the link
+    function automatic void early_drop_streams(int count, bit [31:0] first_id, output bit [63:0] pass1[$],
+                                               output bit [63:0] pass2[$]);
+        bit [63:0] boxes[$];
+        random_boxes(count, first_id, 3, boxes);
+        pass1.delete();
+        foreach (boxes[position])
+            if (boxes[position][37:32] != 0 || boxes[position][48:44] != 0 || record_updates(boxes[position]) == 0)
+                pass1.push_back(boxes[position] & ~(64'd1 << 54));
+        finish_stream(pass1);
+        pass2 = pass1;
+        pass2.push_front(make_record(first_id + 32'h0008_0000, 0, 0, 0, 0));
+    endfunction
+
+    // starts pass two of such streams and waits until the dropped update has raised irq
+    task automatic start_early_drop(bit [63:0] pass2[$], string label);
+        bit accepted;
+        bit rose;
+        int rises;
+        rises = irq_rise_count;
+        begin_pass(2, pass2, accepted);
+        wait_irq_rise(rises, 2 * IRQ_BOUND_PCLK, label, rose);
+        if (rose && accept_record.size() > 0 && accept_record[0] == pass2[0])
+            check_irq_delay("overflow", accept_time[0], accept_time[0] + OVERFLOW_FLAG_EDGE * period_ns);
+        check_status(STATE_PASS2, 1, 0);
+        if (source_queue.size() == 0)
+            fail($sformatf("%s: the records had all been taken", label));
+        note($sformatf("%s: %0d of %0d records taken", label, accept_record.size(), pass2.size()));
+    endtask
+
+    // an error response on the next burst to complete, and the rise of irq from its handshake
+    task automatic inject_error_response(string label, bit measure);
+        int rises;
+        int waited;
+        bit rose;
+        int state;
+        bit overflow;
+        bit axi_error;
+        bit core_reset;
+        rises = irq_rise_count;
+        error_next_response = 1;
+        waited = 0;
+        while (error_handshake_time.size() == 0 && waited < 20000) begin
+            @(posedge clk);
+            waited++;
+        end
+        if (error_handshake_time.size() == 0) begin
+            fail($sformatf("%s: no error response was handed over", label));
+            return;
+        end
+        if (!measure)
+            return;
+        wait_irq_rise(rises, 2 * IRQ_BOUND_PCLK, label, rose);
+        if (rose)
+            check_irq_delay("AXI error", error_handshake_time[0], error_handshake_time[0] + period_ns);
+        read_status(state, overflow, axi_error, core_reset);
+        if (!axi_error)
+            fail($sformatf("%s: STATUS.axi_error 0 after irq rose", label));
+    endtask
+
+    task automatic wait_responses(int count);
+        int waited;
+        waited = 0;
+        while (responses < count && waited < 20000) begin
+            @(posedge clk);
+            waited++;
+        end
     endtask
 
     // overflow and unwritten entries
@@ -1417,6 +1814,22 @@
         run_frame(pass1, pass2);
         if (dropped_updates == 0)
             fail("the overflow stream dropped nothing");
+
+        // overflow interrupt alone, then the same case with its enable clear
+        overflow_frame(32'h0f20_0000, 9, 4, 24, 3'b010);
+        overflow_frame(32'h0f21_0000, 44, 13, 27, 3'b010);
+        overflow_frame(32'h0f22_0000, 22, 17, 24, 3'b100);
+
+        // enables against the held flag
+        write_irq_enable(3'b110, 1);
+        check_status(STATE_DONE2, 1, 0);
+        write_irq_enable(3'b100, 0);
+        write_irq_enable(3'b010, 1);
+        check_status(STATE_DONE2, 1, 0);
+
+        // the next start clears the flag while irq is high
+        overflow_frame(32'h0f23_0000, 61, 30, 31, 3'b010);
+        reg_write(REG_IRQ_EN, 0);
     endtask
 
     // register rules and refused commands
@@ -1438,7 +1851,14 @@
         reg_write(REG_TABLE_HI, 32'h0000_0abc);
         reg_expect(REG_TABLE_HI, 32'h0000_00bc, "TABLE_ADDR_HI");
         reg_write(REG_IRQ_EN, 32'hffff_ffff);
-        reg_expect(REG_IRQ_EN, 32'h0000_0001, "IRQ_EN");
+        reg_expect(REG_IRQ_EN, 32'h0000_0007, "IRQ_EN");
+        reg_write(REG_IRQ_EN, 32'hffff_fffa);
+        reg_expect(REG_IRQ_EN, 32'h0000_0002, "IRQ_EN");
+        reg_write(REG_IRQ_EN, 32'h0000_0005);
+        reg_expect(REG_IRQ_EN, 32'h0000_0005, "IRQ_EN");
+        repeat (2) @(posedge pclk);
+        if (irq !== 1'b0)
+            fail("irq high in IDLE without a flag");
         reg_write(REG_IRQ_EN, 0);
         reg_write(REG_CMD, 0, 1);
         reg_write(REG_CMD, 3, 1);
@@ -1458,7 +1878,9 @@
         bit accepted;
         check_registers();
         program_addresses(40'h01_0000_0000, 40'h01_0010_0000);
-        reg_write(REG_IRQ_EN, 1);
+
+        // both error enables set without a flag leave the done interrupt as it was
+        reg_write(REG_IRQ_EN, 7);
         run_case("same_tile_burst");
 
         id = 32'h5a00_0000;
@@ -1734,6 +2156,8 @@
             default: fail($sformatf("no run named %s", test_name));
         endcase
         repeat (10) @(posedge pclk);
+        if (irq_rise_unread)
+            fail($sformatf("no STATUS read followed the rise of irq at %0.3f ns", irq_rise_time));
         if (error_count == 0) begin
             $display("BENCH PASS");
         end else begin
