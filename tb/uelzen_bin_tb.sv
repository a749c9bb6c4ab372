`timescale 1ns/1ps
module uelzen_bin_tb;

    import bench_pkg::*;

    localparam bit [11:0] REG_ID = 12'h000;
    localparam bit [11:0] REG_CMD = 12'h004;
    localparam bit [11:0] REG_IRQ_EN = 12'h008;
    localparam bit [11:0] REG_STATUS = 12'h00c;
    localparam bit [11:0] REG_LIST_LO = 12'h010;
    localparam bit [11:0] REG_LIST_HI = 12'h014;
    localparam bit [11:0] REG_TABLE_LO = 12'h018;
    localparam bit [11:0] REG_TABLE_HI = 12'h01c;
    localparam bit [11:0] REG_RECORDS = 12'h020;
    localparam bit [11:0] REG_BURSTS = 12'h024;
    localparam bit [11:0] REG_DROPPED = 12'h028;

    localparam bit [31:0] BLOCK_ID = 32'h5542494e;

    localparam int STATE_IDLE = 0;
    localparam int STATE_PASS1 = 1;
    localparam int STATE_SCAN = 2;
    localparam int STATE_DONE1 = 3;
    localparam int STATE_PASS2 = 4;
    localparam int STATE_FLUSH = 5;
    localparam int STATE_DONE2 = 6;

    localparam int TABLE_BURSTS = 512;
    localparam int CLEAR_CYCLES = 128;
    localparam int LATENCY_BOUND = 12;
    localparam int LINES_PER_HALF = 16;

    // edges from a reset pin falling until the port flops are in reset, through two synchronizer
    // stages, the reset register and the port flop, and on clk also the partition reset pipeline
    localparam int CORE_RESET_GRACE = 8;
    localparam int APB_RESET_GRACE = 4;

    localparam int CASE_RECORDS = 8192;
    localparam int CASE_ENTRIES = 32768;
    localparam int CASE_SUMMARY = 22;

    real period_ns = 0.938;
    logic clk = 0;
    logic pclk = 0;
    logic rst_n = 0;
    logic presetn = 0;
    logic test_mode = 0;

    logic         prim_valid;
    logic [63:0]  prim_data;
    logic         prim_ready;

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
    logic [3:0]   axi_bid;
    logic [1:0]   axi_bresp;

    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         irq;

    logic [24:0]  scan_out;

    uelzen_bin dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .prim_valid  (prim_valid),
        .prim_data   (prim_data),
        .prim_ready  (prim_ready),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_awlen   (axi_awlen),
        .axi_awsize  (axi_awsize),
        .axi_awburst (axi_awburst),
        .axi_awid    (axi_awid),
        .axi_awlock  (axi_awlock),
        .axi_awcache (axi_awcache),
        .axi_awprot  (axi_awprot),
        .axi_awqos   (axi_awqos),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_wlast   (axi_wlast),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bid     (axi_bid),
        .axi_bresp   (axi_bresp),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .scan_en     (1'b0),
        .test_mode   (test_mode),
        .scan_in     (25'd0),
        .scan_out    (scan_out)
    );

    record_source source (
        .clk        (clk),
        .prim_valid (prim_valid),
        .prim_data  (prim_data),
        .prim_ready (prim_ready)
    );

    axi_write_memory memory (
        .clk     (clk),
        .rst_n   (rst_n),
        .awvalid (axi_awvalid),
        .awready (axi_awready),
        .awaddr  (axi_awaddr),
        .awlen   (axi_awlen),
        .awsize  (axi_awsize),
        .awburst (axi_awburst),
        .awid    (axi_awid),
        .awlock  (axi_awlock),
        .awcache (axi_awcache),
        .awprot  (axi_awprot),
        .awqos   (axi_awqos),
        .wvalid  (axi_wvalid),
        .wready  (axi_wready),
        .wdata   (axi_wdata),
        .wstrb   (axi_wstrb),
        .wlast   (axi_wlast),
        .bvalid  (axi_bvalid),
        .bready  (axi_bready),
        .bid     (axi_bid),
        .bresp   (axi_bresp)
    );

    apb_master apb (
        .pclk    (pclk),
        .psel    (apb_psel),
        .penable (apb_penable),
        .pwrite  (apb_pwrite),
        .paddr   (apb_paddr),
        .pwdata  (apb_pwdata),
        .prdata  (apb_prdata),
        .pready  (apb_pready),
        .pslverr (apb_pslverr)
    );

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.938;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #1.37;
        forever #2.5 pclk = ~pclk;
    end

    longint unsigned clk_cycles = 0;

    always @(posedge clk)
        clk_cycles++;

    // bench state seen by the monitors
    bit [39:0] list_address = '0;
    bit [39:0] table_address = '0;
    bit link_open = 0;
    bit last_taken = 0;
    bit irq_enable = 0;
    bit traffic_expected = 0;
    bit core_reset_seen = 0;
    bit apb_reset_seen = 0;
    int core_reset_edges = 0;
    int core_quiet_edge = 0;
    int core_run_edges = 0;
    int core_reset_pclk_edges = 0;
    int apb_reset_edges = 0;
    int irq_rises = 0;
    logic irq_before = 0;
    int irq_enable_edges = 0;

    // core reset and idle checks
    always @(posedge clk) begin
        bit settled;

        if (!rst_n) begin
            core_reset_edges++;
            core_run_edges = 0;
        end else begin
            core_reset_edges = 0;
            core_run_edges++;
        end
        if (core_reset_edges > CORE_RESET_GRACE)
            core_reset_seen = 1;
        if (core_reset_edges == 1)
            core_quiet_edge = 0;
        if (!rst_n && core_quiet_edge == 0 && prim_ready === 1'b0 && axi_awvalid === 1'b0 && axi_wvalid === 1'b0
            && axi_bready === 1'b0)
            core_quiet_edge = core_reset_edges;
        settled = core_reset_seen && (rst_n || core_reset_edges > CORE_RESET_GRACE);

        if (settled && $isunknown({prim_ready, axi_awvalid, axi_wvalid, axi_bready}))
            fail($sformatf("unknown control output: prim_ready %b awvalid %b wvalid %b bready %b",
                           prim_ready, axi_awvalid, axi_wvalid, axi_bready));
        if (!rst_n && core_reset_edges > CORE_RESET_GRACE) begin
            if (prim_ready !== 1'b0)
                fail("prim_ready high in core reset");
            if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
                fail("AXI valid high in core reset");
            if (axi_bready !== 1'b0)
                fail("axi_bready high in core reset");
        end
        if (settled && (!link_open || last_taken) && prim_ready === 1'b1)
            fail("prim_ready high while no pass takes records");
        if (prim_valid && prim_ready === 1'b1 && prim_data[54])
            last_taken = 1;
        if (settled && !traffic_expected && (axi_awvalid === 1'b1 || axi_wvalid === 1'b1))
            fail($sformatf("AXI valid while no pass runs: awvalid %b at %010h, wvalid %b", axi_awvalid, axi_awaddr, axi_wvalid));
        if (rst_n && core_run_edges > 64 && axi_bready !== 1'b1)
            fail("axi_bready low out of reset");
    end

    // APB reset and interrupt checks
    always @(posedge pclk) begin
        if (!presetn) begin
            apb_reset_edges++;
            irq_enable = 0;
            irq_enable_edges = 0;
        end else begin
            apb_reset_edges = 0;
            irq_enable_edges++;
        end
        if (apb_reset_edges > APB_RESET_GRACE)
            apb_reset_seen = 1;
        if (!rst_n)
            core_reset_pclk_edges++;
        else
            core_reset_pclk_edges = 0;

        if (apb_reset_seen && $isunknown({apb_pready, irq}))
            fail($sformatf("unknown APB output: pready %b irq %b", apb_pready, irq));
        if (!presetn && apb_reset_edges > APB_RESET_GRACE) begin
            if (apb_pready !== 1'b0)
                fail("apb_pready high in APB reset");
            if (irq !== 1'b0)
                fail("irq high in APB reset");
        end
        if (core_reset_pclk_edges > 6 && irq !== 1'b0)
            fail("irq high in core reset");
        if (apb_reset_seen && !irq_enable && irq_enable_edges > 3 && irq === 1'b1)
            fail("irq high while IRQ_EN is 0");
        if (irq === 1'b1 && irq_before !== 1'b1)
            irq_rises++;
        irq_before = irq;
    end

    // watchdog
    real watchdog_ns = 150000.0;

    initial begin
        forever begin
            #1000;
            if ($realtime > watchdog_ns) begin
                fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // register access, without wait states except on CMD writes and right after APB reset
    bit apb_waits_allowed = 0;

    function automatic void check_wait_states(bit write, bit [11:0] address);
        if (apb.wait_cycles != 0 && !apb_waits_allowed && !(write && address[11:2] == REG_CMD[11:2]))
            fail($sformatf("APB %s of %03h took %0d wait states", write ? "write" : "read", address, apb.wait_cycles));
    endfunction

    task automatic reg_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
        bit error;
        apb.write(address, data, error);
        check_wait_states(1, address);
        if (error != expect_error)
            fail($sformatf("APB write %08h to %03h: pslverr %0b, expected %0b", data, address, error, expect_error));
        if (address == REG_IRQ_EN && !error) begin
            irq_enable = data[0];
            irq_enable_edges = 0;
        end
    endtask

    task automatic reg_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
        bit error;
        apb.read(address, data, error);
        check_wait_states(0, address);
        if (error != expect_error)
            fail($sformatf("APB read of %03h: pslverr %0b, expected %0b", address, error, expect_error));
    endtask

    task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string name);
        bit [31:0] data;
        reg_read(address, data);
        if (data !== expected)
            fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    endtask

    task automatic write_addresses(bit [39:0] list, bit [39:0] table_start);
        reg_write(REG_LIST_LO, list[31:0]);
        reg_write(REG_LIST_HI, {24'd0, list[39:32]});
        reg_write(REG_TABLE_LO, table_start[31:0]);
        reg_write(REG_TABLE_HI, {24'd0, table_start[39:32]});
    endtask

    task automatic check_addresses(bit [39:0] list, bit [39:0] table_start);
        reg_expect(REG_LIST_LO, {list[31:6], 6'd0}, "LIST_ADDR_LO");
        reg_expect(REG_LIST_HI, {24'd0, list[39:32]}, "LIST_ADDR_HI");
        reg_expect(REG_TABLE_LO, {table_start[31:6], 6'd0}, "TABLE_ADDR_LO");
        reg_expect(REG_TABLE_HI, {24'd0, table_start[39:32]}, "TABLE_ADDR_HI");
    endtask

    task automatic program_addresses(bit [39:0] list, bit [39:0] table_start);
        list_address = list;
        table_address = table_start;
        write_addresses(list, table_start);
        check_addresses(list, table_start);
    endtask

    task automatic read_status(output int state, output bit overflow, output bit axi_error, output bit core_reset);
        bit [31:0] status;
        reg_read(REG_STATUS, status);
        state = int'(status[2:0]);
        overflow = status[4];
        axi_error = status[5];
        core_reset = status[8];
        if ((status & ~32'h0000_0137) != 0)
            fail($sformatf("STATUS reserved bits set: %08h", status));
    endtask

    // wait until the APB side sees the core out of reset and idle
    task automatic wait_core_ready_body(int expected_state);
        int state;
        bit overflow;
        bit axi_error;
        bit core_reset;
        int polls;
        polls = 0;
        repeat (20) @(posedge pclk);
        do begin
            read_status(state, overflow, axi_error, core_reset);
            polls++;
        end while (core_reset && polls < 200);
        if (core_reset)
            fail("STATUS.core_reset stays 1 after the core reset ended");
        if (state != expected_state)
            fail($sformatf("state %0d after the core reset, expected %0d", state, expected_state));
    endtask

    task automatic reset_both();
        rst_n = 0;
        presetn = 0;
        link_open = 0;
        traffic_expected = 0;
        repeat (4) @(posedge pclk);
        #0.9 presetn = 1;
        repeat (3) @(posedge clk);
        #0.21 rst_n = 1;
        wait_core_ready();
        reg_expect(REG_ID, BLOCK_ID, "ID");
    endtask

    // long tasks run in this one process and callers post requests, because inlining them
    // at every call made the bench take half an hour to compile
    localparam int OP_BEGIN_PASS = 1;
    localparam int OP_END_PASS = 2;
    localparam int OP_START_PASS = 3;
    localparam int OP_WAIT_CORE_READY = 4;
    localparam int OP_LOAD_CASE = 5;

    int op_code = 0;
    int op_command = 0;
    bit [63:0] op_records [$];
    bit [63:0] op_second [$];
    string op_name = "";
    bit op_result = 0;
    int op_requested = 0;
    int op_finished = 0;

    always begin
        wait (op_requested != op_finished);
        case (op_code)
            OP_BEGIN_PASS: begin_pass_body(op_command, op_records, op_result);
            OP_END_PASS: end_pass_body(op_command, op_records);
            OP_START_PASS: start_pass_body(op_command, op_result);
            OP_WAIT_CORE_READY: wait_core_ready_body(op_command);
            OP_LOAD_CASE: load_case_body(op_name, op_records, op_second, op_result);
            default: fail($sformatf("unknown bench operation %0d", op_code));
        endcase
        op_finished++;
    end

    task automatic run_operation(int code);
        op_code = code;
        op_requested++;
        wait (op_finished == op_requested);
    endtask

    task automatic wait_core_ready(int expected_state = STATE_IDLE);
        op_command = expected_state;
        run_operation(OP_WAIT_CORE_READY);
    endtask

    task automatic start_pass(int command, output bit accepted);
        op_command = command;
        run_operation(OP_START_PASS);
        accepted = op_result;
    endtask

    task automatic begin_pass(int command, bit [63:0] records[$], output bit accepted);
        op_command = command;
        op_records = records;
        run_operation(OP_BEGIN_PASS);
        accepted = op_result;
    endtask

    task automatic end_pass(int command, bit [63:0] records[$]);
        op_command = command;
        op_records = records;
        run_operation(OP_END_PASS);
    endtask

    task automatic load_case(string name, output bit [63:0] pass1[$], output bit [63:0] pass2[$], output bit ok);
        op_name = name;
        run_operation(OP_LOAD_CASE);
        pass1 = op_records;
        pass2 = op_second;
        ok = op_result;
    endtask

    // passes
    real start_time = 0.0;
    int pass_command = 0;
    bit [31:0] command_upper = '0;

    task automatic start_pass_body(int command, output bit accepted);
        bit error;
        begin_tag();
        clear_accept_log();
        traffic_expected = 1;
        link_open = 1;
        last_taken = 0;
        start_time = $realtime;
        pass_command = command;
        apb.write(REG_CMD, {command_upper[31:2], command[1:0]}, error);
        accepted = !error;
        if (!accepted) begin
            traffic_expected = 0;
            link_open = 0;
            return;
        end

        // the clear holds pass one back, so its counters and flags still read 0
        if (command == 1) begin
            int state;
            bit overflow;
            bit axi_error;
            bit core_reset;
            reg_expect(REG_RECORDS, 0, "RECORDS after start 1");
            read_status(state, overflow, axi_error, core_reset);
            if (state < STATE_PASS1 || state > STATE_DONE1 || overflow || axi_error)
                fail($sformatf("STATUS state %0d overflow %0b axi_error %0b after start 1", state, overflow, axi_error));
            reg_expect(REG_DROPPED, 0, "DROPPED after start 1");
        end else begin
            int state;
            bit overflow;
            bit axi_error;
            bit core_reset;
            read_status(state, overflow, axi_error, core_reset);
            if (state < STATE_PASS2)
                fail($sformatf("STATUS state %0d after start 2", state));
        end
        if (irq !== 1'b0)
            fail($sformatf("irq still high after start %0d was accepted", command));
        irq_rises = 0;
    endtask

    task automatic source_push(bit [63:0] records[$]);
        foreach (records[position])
            source_queue.push_back(records[position]);
    endtask

    task automatic wait_done(int target, int limit_pclk = 40000);
        int state;
        int last_state;
        bit overflow;
        bit axi_error;
        bit core_reset;
        int waited;
        int polls;
        waited = 0;
        polls = 0;
        last_state = pass_command == 1 ? STATE_PASS1 : STATE_PASS2;
        if (irq_enable) begin
            while (irq !== 1'b1 && waited < limit_pclk) begin
                @(posedge pclk);
                waited++;
            end
            if (irq !== 1'b1)
                fail($sformatf("no irq for state %0d within %0d pclk cycles", target, limit_pclk));
            read_status(state, overflow, axi_error, core_reset);
            if (state != target)
                fail($sformatf("irq high in state %0d, expected %0d", state, target));
        end else begin
            do begin
                repeat (8) @(posedge pclk);
                read_status(state, overflow, axi_error, core_reset);
                polls++;
                if (state < last_state || state > target)
                    fail($sformatf("state %0d while waiting for %0d after %0d", state, target, last_state));
                last_state = state;
            end while (state != target && polls < limit_pclk / 12);
            if (state != target)
                fail($sformatf("state %0d after %0d pclk cycles, expected %0d", state, limit_pclk, target));
        end
        traffic_expected = 0;
        repeat (20) @(posedge pclk);
        if (irq_enable && (irq !== 1'b1 || irq_rises != 1))
            fail($sformatf("irq %b with %0d rises at state %0d", irq, irq_rises, target));
        if (!irq_enable && irq !== 1'b0)
            fail("irq high with IRQ_EN 0");
    endtask

    task automatic check_status(int state_expected, bit overflow_expected, bit axi_error_expected);
        int state;
        bit overflow;
        bit axi_error;
        bit core_reset;
        read_status(state, overflow, axi_error, core_reset);
        if (state != state_expected || overflow != overflow_expected || axi_error != axi_error_expected || core_reset)
            fail($sformatf("STATUS state %0d overflow %0b axi_error %0b core_reset %0b, expected %0d %0b %0b 0",
                           state, overflow, axi_error, core_reset, state_expected, overflow_expected, axi_error_expected));
    endtask

    task automatic check_counters(int records, int bursts, int dropped);
        reg_expect(REG_RECORDS, records, "RECORDS");
        reg_expect(REG_BURSTS, bursts, "BURSTS");
        reg_expect(REG_DROPPED, dropped, "DROPPED");
    endtask

    function automatic void check_accepted(bit [63:0] records[$]);
        if (accept_record.size() != records.size())
            fail($sformatf("%0d records accepted, %0d sent", accept_record.size(), records.size()));
        foreach (records[position])
            if (position < accept_record.size() && accept_record[position] != records[position]) begin
                fail($sformatf("record %0d accepted as %016h, sent %016h", position, accept_record[position], records[position]));
                break;
            end
        if (source_queue.size() != 0)
            fail($sformatf("%0d records still wait on the link", source_queue.size()));
    endfunction

    function automatic void check_table();
        int misses;
        misses = 0;
        for (int index = 0; index < TILES; index++) begin
            bit [31:0] count;
            bit [31:0] base;
            bit written;
            written = word_written(longint'(table_address) + 8 * index, count);
            written &= word_written(longint'(table_address) + 8 * index + 4, base);
            if (!written || count != tile_count[index] || base != tile_base[index]) begin
                misses++;
                if (misses <= 5)
                    fail($sformatf("table entry %0d (slice %0d, tile %0d): %s count %0d base %0d, expected %0d %0d",
                                   index, index % 4, index / 4, written ? "" : "not written,",
                                   count, base, tile_count[index], tile_base[index]));
            end
        end
        if (misses > 5)
            fail($sformatf("%0d table entries wrong in all", misses));
        foreach (tag_words[position]) begin
            longint unsigned address;
            address = tag_words[position] << 2;
            if (address < table_address || address >= table_address + TABLE_BYTES) begin
                fail($sformatf("write at %010h outside the table during the scan", address));
                break;
            end
        end
    endfunction

    function automatic void check_lists();
        int misses;
        int strays;
        misses = 0;
        strays = 0;
        for (int n = 0; n < int'(total_entries); n++) begin
            longint unsigned address;
            bit [31:0] word;
            bit written;
            address = longint'(list_address) + 4 * n;
            written = word_written(address, word);
            if (entry_set[n] && (!written || word != entry_id[n])) begin
                misses++;
                if (misses <= 5)
                    fail($sformatf("list entry %0d at %010h: %s %08h, expected %08h", n, address,
                                   written ? "holds" : "not written,", word, entry_id[n]));
            end
            if (!entry_set[n] && word_touched(address)) begin
                misses++;
                if (misses <= 5)
                    fail($sformatf("list entry %0d at %010h written, but pass two does not reach it", n, address));
            end
        end
        if (misses > 5)
            fail($sformatf("%0d list entries wrong in all", misses));
        foreach (tag_words[position]) begin
            longint unsigned address;
            address = tag_words[position] << 2;
            if (address < list_address || address >= list_address + 4 * longint'(total_entries)) begin
                strays++;
                if (strays <= 3)
                    fail($sformatf("write at %010h outside the lists (%0d entries at %010h)", address, total_entries, list_address));
            end
        end
    endfunction

    // bursts of pass two against the eviction model, for streams that leave every half uncontended
    function automatic void check_bursts_exact();
        int expected [longint unsigned];
        int seen [longint unsigned];
        int differences;
        longint unsigned list_line;
        list_line = list_address >> 6;
        model_evictions(list_line, LINES_PER_HALF);
        foreach (evict_line[k]) begin
            expected[(evict_line[k] << 16) | evict_mask[k]]++;
            seen[(evict_line[k] << 16) | evict_mask[k]] += 0;
        end
        foreach (burst_line[k]) begin
            seen[(burst_line[k] << 16) | burst_mask[k]]++;
            expected[(burst_line[k] << 16) | burst_mask[k]] += 0;
        end
        differences = 0;
        foreach (seen[key])
            if (seen[key] != expected[key]) begin
                differences++;
                if (differences <= 5)
                    fail($sformatf("burst to list line %0d with entries %04h seen %0d times, the eviction rule gives %0d",
                                   (key >> 16) - list_line, key[15:0], seen[key], expected[key]));
            end
        if (differences > 5)
            fail($sformatf("%0d bursts differ from the eviction rule in all (%0d seen, %0d expected)",
                           differences, burst_line.size(), evict_line.size()));
    endfunction

    // a line that lies inside one region must leave full when the stream fills it in entry order
    function automatic void check_lines_leave_full();
        int partial;
        longint unsigned list_line;
        list_line = list_address >> 6;
        partial = 0;
        foreach (burst_line[k]) begin
            longint first;
            if (burst_mask[k] == 16'hffff)
                continue;
            first = 16 * (longint'(burst_line[k]) - longint'(list_line));
            if (first >= 0 && first + 15 < total_entries && region_of_entry(int'(first)) == region_of_entry(int'(first) + 15)) begin
                partial++;
                if (partial <= 3)
                    fail($sformatf("list line %0d inside region %0d left with entries %04h", burst_line[k] - list_line,
                                   region_of_entry(int'(first)), burst_mask[k]));
            end
        end
        if (partial > 3)
            fail($sformatf("%0d lines inside a region left partly filled", partial));
    endfunction

    localparam int BURSTS_UNCHECKED = 0;
    localparam int BURSTS_EXACT = 1;
    localparam int BURSTS_FULL_LINES = 2;

    int burst_check = BURSTS_UNCHECKED;

    // pass one ends at DONE1 with the table written
    task automatic begin_pass_body(int command, bit [63:0] records[$], output bit accepted);
        if (command == 1)
            model_pass_one(records);
        else
            model_pass_two(records);
        source_push(records);
        start_pass_body(command, accepted);
        if (!accepted)
            fail($sformatf("start %0d refused", command));
    endtask

    task automatic end_pass_body(int command, bit [63:0] records[$]);
        if (command == 1) begin
            wait_done(STATE_DONE1);
            check_accepted(records);
            check_table();
            check_status(STATE_DONE1, 0, error_responses != 0);
            check_counters(records.size(), TABLE_BURSTS, 0);
            if (responses != TABLE_BURSTS)
                fail($sformatf("%0d responses in the scan, expected %0d", responses, TABLE_BURSTS));
            if (accept_time.size() > 0 && (accept_time[0] - start_time) / period_ns < CLEAR_CYCLES)
                fail($sformatf("first record taken %0.1f cycles after the start began, inside the clear",
                               (accept_time[0] - start_time) / period_ns));
        end else begin
            wait_done(STATE_DONE2);
            check_accepted(records);
            check_lists();
            if (burst_check == BURSTS_EXACT)
                check_bursts_exact();
            if (burst_check == BURSTS_FULL_LINES)
                check_lines_leave_full();
            burst_check = BURSTS_UNCHECKED;
            check_status(STATE_DONE2, dropped_updates != 0, error_responses != 0);
            check_counters(records.size(), responses, dropped_updates);
        end
    endtask

    task automatic start_pass_checked(int command);
        bit accepted;
        start_pass(command, accepted);
        if (!accepted)
            fail($sformatf("start %0d refused", command));
    endtask

    task automatic run_pass(int command, bit [63:0] records[$]);
        bit accepted;
        begin_pass(command, records, accepted);
        if (accepted)
            end_pass(command, records);
    endtask

    task automatic run_frame(bit [63:0] pass1[$], bit [63:0] pass2[$]);
        run_pass(1, pass1);
        run_pass(2, pass2);
    endtask

    // record streams
    function automatic void finish_stream(ref bit [63:0] records[$]);
        if (records.size() > 0)
            records[records.size() - 1][54] = 1;
    endfunction

    function automatic void random_boxes(int count, bit [31:0] first_id, int large_percent, output bit [63:0] records[$]);
        records.delete();
        for (int k = 0; k < count; k++) begin
            int kind;
            int x;
            int y;
            int width;
            int height;
            kind = random_range(0, 99);
            x = random_range(0, 63);
            y = random_range(0, 31);
            if (kind < 2) begin
                x = random_range(1, 63);
                records.push_back(make_record(first_id + k, x, random_range(0, x - 1), y, y));
                continue;
            end
            if (kind < 60) begin
                width = random_range(1, 4);
                height = random_range(1, 2);
            end else if (kind < 100 - large_percent) begin
                width = random_range(1, 8);
                height = random_range(1, 6);
            end else begin
                width = random_range(8, 64);
                height = random_range(4, 32);
            end
            records.push_back(make_record(first_id + k, x, x + width - 1 > 63 ? 63 : x + width - 1,
                                          y, y + height - 1 > 31 ? 31 : y + height - 1));
        end
        finish_stream(records);
    endfunction

    function automatic void shuffle_records(ref bit [63:0] records[$]);
        for (int k = records.size() - 1; k > 0; k--) begin
            int other;
            bit [63:0] swap;
            other = random_range(0, k);
            swap = records[k];
            records[k] = records[other];
            records[other] = swap;
        end
        foreach (records[position])
            records[position][54] = 0;
        finish_stream(records);
    endfunction

    // committed cases
    logic [63:0] case_pass1 [0:CASE_RECORDS-1];
    logic [63:0] case_pass2 [0:CASE_RECORDS-1];
    logic [63:0] case_table [0:TILES-1];
    logic [35:0] case_lists [0:CASE_ENTRIES-1];
    logic [31:0] case_summary [0:CASE_SUMMARY-1];

    function automatic bit case_file_present(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("case file %s cannot be read", path));
            return 0;
        end
        $fclose(handle);
        return 1;
    endfunction

    // read a case and hold the bench's own expectations to it
    task automatic load_case_body(string name, output bit [63:0] pass1[$], output bit [63:0] pass2[$], output bit ok);
        string stem;
        int records1;
        int records2;
        int entries;
        int mismatches;
        stem = {"tests/cases/", name};
        pass1.delete();
        pass2.delete();
        ok = case_file_present({stem, ".summary.hex"}) && case_file_present({stem, ".pass1.hex"})
             && case_file_present({stem, ".pass2.hex"}) && case_file_present({stem, ".table.hex"})
             && case_file_present({stem, ".lists.hex"});
        if (!ok)
            return;
        for (int k = 0; k < CASE_SUMMARY; k++)
            case_summary[k] = 'x;
        for (int k = 0; k < CASE_RECORDS; k++) begin
            case_pass1[k] = '1;
            case_pass2[k] = '1;
        end
        for (int k = 0; k < TILES; k++)
            case_table[k] = 'x;
        for (int k = 0; k < CASE_ENTRIES; k++)
            case_lists[k] = '1;
        $readmemh({stem, ".summary.hex"}, case_summary);
        $readmemh({stem, ".pass1.hex"}, case_pass1);
        $readmemh({stem, ".pass2.hex"}, case_pass2);
        $readmemh({stem, ".table.hex"}, case_table);
        $readmemh({stem, ".lists.hex"}, case_lists);
        if ($isunknown(case_summary[CASE_SUMMARY - 1]) || $isunknown(case_table[TILES - 1])) begin
            fail($sformatf("case %s: summary or table file too short", name));
            ok = 0;
            return;
        end
        records1 = int'(case_summary[0]);
        records2 = int'(case_summary[1]);
        entries = int'(case_summary[2]);
        if (records1 > CASE_RECORDS || records2 > CASE_RECORDS || entries > CASE_ENTRIES
            || records1 == 0 || records2 == 0) begin
            fail($sformatf("case %s: %0d and %0d records, %0d entries do not fit the bench", name, records1, records2, entries));
            ok = 0;
            return;
        end
        for (int k = 0; k < records1; k++)
            pass1.push_back(case_pass1[k]);
        for (int k = 0; k < records2; k++)
            pass2.push_back(case_pass2[k]);
        if (case_pass1[records1 - 1][54] !== 1'b1 || case_pass2[records2 - 1][54] !== 1'b1
            || (records1 < CASE_RECORDS && case_pass1[records1] !== '1) || (records2 < CASE_RECORDS && case_pass2[records2] !== '1)
            || (entries > 0 && case_lists[entries - 1][35:32] > 1) || (entries < CASE_ENTRIES && case_lists[entries] !== '1)) begin
            fail($sformatf("case %s: record or list files disagree with its summary", name));
            ok = 0;
            return;
        end

        mismatches = 0;
        model_pass_one(pass1);
        model_pass_two(pass2);
        for (int k = 0; k < TILES; k++)
            if (case_table[k] !== {tile_base[k], tile_count[k]})
                mismatches++;
        if (entries != int'(total_entries))
            mismatches++;
        for (int n = 0; n < entries && n < int'(total_entries); n++)
            if (case_lists[n][32] !== entry_set[n] || (entry_set[n] && case_lists[n][31:0] !== entry_id[n]))
                mismatches++;
        if (case_summary[3] != pass_two_updates || case_summary[4] != dropped_updates
            || case_summary[5] != (dropped_updates != 0))
            mismatches++;
        for (int region = 0; region < REGIONS; region++)
            if (case_summary[6 + region] != half_total[region] || case_summary[14 + region] != region_offset[region])
                mismatches++;
        if (mismatches != 0) begin
            fail($sformatf("case %s: the bench's expectations differ from the case files in %0d places", name, mismatches));
            ok = 0;
        end
        note($sformatf("case %s: %0d and %0d records, %0d entries, %0d dropped", name, records1, records2, entries, dropped_updates));
    endtask

    task automatic run_case(string name);
        bit [63:0] pass1[$];
        bit [63:0] pass2[$];
        bit ok;
        load_case(name, pass1, pass2, ok);
        if (ok)
            run_frame(pass1, pass2);
    endtask

    // rates
    function automatic real write_side_rate(int total, string label);
        int written;
        int low_mark;
        int high_mark;
        int low_entries;
        real low_time;
        bit low_found;
        low_mark = total / 10;
        high_mark = total - total / 10;
        written = 0;
        low_found = 0;
        low_time = 0.0;
        low_entries = 0;
        foreach (beat_time[position]) begin
            written += beat_entries[position];
            if (!low_found && written >= low_mark) begin
                low_found = 1;
                low_time = beat_time[position];
                low_entries = written;
            end
            if (low_found && written >= high_mark && beat_time[position] > low_time) begin
                note($sformatf("%s: %0d entries in %0.0f cycles, %0d beats in all", label, written - low_entries,
                               (beat_time[position] - low_time) / period_ns, beat_time.size()));
                return real'(written - low_entries) / ((beat_time[position] - low_time) / period_ns);
            end
        end
        fail($sformatf("%s: too few list writes to measure a rate", label));
        return 0.0;
    endfunction

    // workload
    // one-window boxes walked along each pair of tile rows, a few on each position
    function automatic void workload_stream(int rows, bit [31:0] first_id, output bit [63:0] records[$]);
        records.delete();
        for (int row = 0; row < rows; row++)
            for (int x = 0; x <= 60; x += 2) begin
                int repeats;
                repeats = random_range(4, 8);
                for (int k = 0; k < repeats; k++)
                    records.push_back(make_record(first_id + records.size(), x, x + 3, 2 * row, 2 * row + 1));
            end
        finish_stream(records);
    endfunction

    task automatic test_workload();
        bit [63:0] records[$];
        bit [63:0] prefix[$];
        real span_prefix;
        real span_full;
        real rate_one;
        real rate_two;
        int updates_prefix;
        int updates_full;

        program_addresses(40'h12_3456_0000, 40'h12_0000_4000);
        reg_write(REG_IRQ_EN, 1);
        workload_stream(16, 32'h1000_0000, records);
        prefix = records[0:records.size() / 4 - 1];
        finish_stream(prefix);

        // pass one from its first record to its first table beat, on a prefix and on the whole stream
        run_pass(1, prefix);
        span_prefix = first_address_time - accept_time[0];
        updates_prefix = pass_one_updates;
        run_pass(1, records);
        span_full = first_address_time - accept_time[0];
        updates_full = pass_one_updates;
        rate_one = real'(updates_full - updates_prefix) / ((span_full - span_prefix) / period_ns);

        // pass two where the IDs leave, because the record FIFO would hide a shortfall at the link
        burst_check = BURSTS_FULL_LINES;
        run_pass(2, records);
        rate_two = write_side_rate(total_entries, "workload pass two");

        $display("FIGURE pass1_updates_per_cycle %0.3f", rate_one);
        $display("FIGURE pass2_updates_per_cycle %0.3f", rate_two);
        $display("FIGURE updates_per_cycle %0.3f", rate_one < rate_two ? rate_one : rate_two);
    endtask

    // latency of the IDs written into the write-combining SRAMs, each write timed at the rising
    // edge before the falling edge that first sees it, because one simulator cuts the model's
    // own time stamp to whole nanoseconds
    real buffer_write_time [$];

    always @(negedge clk)
        while (buffer_write_time.size() < sram_probe_pkg::buffer_writes.size())
            buffer_write_time.push_back($realtime - period_ns / 2.0);

    task automatic start_buffer_log();
        sram_probe_pkg::buffer_writes.delete();
        buffer_write_time.delete();
        sram_probe_pkg::record_buffer_writes = 1;
    endtask

    real latency_accept [bit [31:0]];
    int latency_expected [bit [31:0]];

    task automatic feed_spaced(bit [63:0] records[$], int spacing);
        foreach (records[position]) begin
            int waited;
            source_queue.push_back(records[position]);
            waited = 0;
            while (accept_record.size() <= position && waited < 20000) begin
                @(posedge clk);
                waited++;
            end
            if (accept_record.size() <= position) begin
                fail($sformatf("record %0d not taken", position));
                return;
            end
            repeat (spacing) @(posedge clk);
        end
    endtask

    function automatic int measure_latency(int first_record, int record_count, string label);
        int worst;
        int found [bit [31:0]];
        latency_accept.delete();
        latency_expected.delete();
        for (int k = first_record; k < first_record + record_count && k < accept_record.size(); k++) begin
            latency_accept[accept_record[k][31:0]] = accept_time[k];
            latency_expected[accept_record[k][31:0]] = record_updates(accept_record[k]);
            found[accept_record[k][31:0]] = 0;
        end
        worst = 0;
        foreach (sram_probe_pkg::buffer_writes[position]) begin
            sram_probe_pkg::write_event_t item;
            item = sram_probe_pkg::buffer_writes[position];
            if (position >= buffer_write_time.size())
                break;
            for (int half = 0; half < 2; half++) begin
                bit [31:0] id;
                int cycles;
                if (item.mask[32 * half +: 32] != 32'hffff_ffff)
                    continue;
                id = item.data[32 * half +: 32];
                if (!latency_accept.exists(id))
                    continue;
                cycles = int'((buffer_write_time[position] - latency_accept[id]) / period_ns);
                if ($test$plusargs("verbose"))
                    note($sformatf("%s: ID %08h taken at %0.3f ns, written at %0.3f ns into word %0d, %0d cycles",
                                   label, id, latency_accept[id], buffer_write_time[position], item.address, cycles));
                found[id]++;
                if (cycles > worst)
                    worst = cycles;
                if (cycles > LATENCY_BOUND || cycles <= 0)
                    fail($sformatf("%s: ID %08h written %0d cycles after its record was taken", label, id, cycles));
            end
        end
        foreach (found[id])
            if (found[id] != latency_expected[id])
                fail($sformatf("%s: ID %08h written %0d times into the buffers, expected %0d", label, id, found[id], latency_expected[id]));
        return worst;
    endfunction

    task automatic test_latency();
        bit [63:0] records[$];
        bit accepted;
        int worst;
        bit [31:0] id;

        program_addresses(40'h00_8000_0000, 40'h00_7fff_0000);
        reg_write(REG_IRQ_EN, 1);
        id = 32'ha100_0000;
        for (int k = 0; k < 48; k++) begin
            int x;
            int y;
            int width;
            int height;
            x = random_range(0, 60);
            y = random_range(0, 30);
            width = random_range(1, 4);
            height = random_range(1, 2);
            records.push_back(make_record(id + k, x, x + width - 1, y, y + height - 1));
        end
        finish_stream(records);
        run_pass(1, records);

        // one record at a time, each after the previous one has left the pipeline
        model_pass_two(records);
        start_buffer_log();
        start_pass_checked(2);
        feed_spaced(records, 24);
        burst_check = BURSTS_EXACT;
        end_pass(2, records);
        sram_probe_pkg::record_buffer_writes = 0;
        worst = measure_latency(0, records.size(), "latency");
        $display("FIGURE id_latency_cycles %0d", worst);
    endtask

    // screen-sized boxes
    task automatic test_screen();
        bit [63:0] pass1[$];
        bit [63:0] pass2[$];
        bit ok;
        real rate;
        program_addresses(40'h40_0000_0000, 40'h3f_ffff_c000);
        reg_write(REG_IRQ_EN, 1);
        load_case("screen", pass1, pass2, ok);
        if (!ok)
            return;
        run_frame(pass1, pass2);
        rate = write_side_rate(total_entries, "screen pass two");
        $display("FIGURE screen_updates_per_cycle %0.3f", rate);
    endtask

    // core reset in mid-traffic, with a burst stalled on WREADY
    task automatic test_core_reset();
        bit [63:0] records[$];
        bit [63:0] next[$];
        bit [31:0] data;
        bit accepted;
        bit error;
        int state;
        bit overflow;
        bit axi_error;
        bit core_reset;
        int waited;

        program_addresses(40'h05_0000_1000, 40'h05_0100_0000);
        reg_write(REG_IRQ_EN, 1);
        random_boxes(400, 32'hc000_0000, 3, records);
        run_pass(1, records);

        hold_wready_in_burst = 1;
        begin_pass(2, records, accepted);
        waited = 0;
        while (!(holding_wready && axi_wvalid === 1'b1) && waited < 40000) begin
            @(posedge clk);
            waited++;
        end
        if (!holding_wready)
            fail("no two-beat burst to stall");
        if (source_queue.size() == 0)
            fail("the records had all been taken before the core reset");
        note($sformatf("core reset with WREADY held, %0d of %0d records taken", accept_record.size(), records.size()));

        @(posedge clk);
        #0.3 rst_n = 0;
        link_open = 0;
        traffic_expected = 0;
        waited = 0;
        do begin
            read_status(state, overflow, axi_error, core_reset);
            waited++;
        end while (!core_reset && waited < 50);
        if (!core_reset)
            fail("STATUS.core_reset not seen in core reset");
        if (state != STATE_IDLE)
            fail($sformatf("STATUS.state %0d in core reset, expected the reset value", state));
        note($sformatf("ports quiet on clk edge %0d after rst_n fell", core_quiet_edge));
        reg_expect(REG_RECORDS, 0, "RECORDS in core reset");
        reg_expect(REG_BURSTS, 0, "BURSTS in core reset");
        reg_expect(REG_DROPPED, 0, "DROPPED in core reset");
        reg_write(REG_CMD, 1, 1);
        reg_write(REG_CMD, 2, 1);
        check_addresses(list_address, table_address);
        reg_expect(REG_IRQ_EN, 1, "IRQ_EN");
        reg_expect(REG_ID, BLOCK_ID, "ID");
        if (irq !== 1'b0)
            fail("irq high in core reset");

        // offer the next records in reset, so that the first cycle after it is tested
        source_queue.delete();
        hold_wready_in_burst = 0;
        random_boxes(300, 32'hc100_0000, 3, next);
        model_pass_one(next);
        source_push(next);
        repeat (4) @(posedge clk);
        #0.3 rst_n = 1;
        @(posedge clk);
        if (prim_ready !== 1'b0)
            fail("prim_ready high in the first cycle after core reset");

        // a start right after the pin rises either meets the reset or is taken
        start_pass(1, accepted);
        if (!accepted) begin
            note("start in the first pclk cycle after core reset ended with pslverr");
            if (accept_record.size() != 0)
                fail("records taken after a refused start");
            wait_core_ready();
            start_pass(1, accepted);
            if (!accepted)
                fail("start 1 refused after the core reset");
        end
        end_pass(1, next);
        run_pass(2, next);

        // short pulses while a CMD write waits
        for (int offset = -1; offset < 3; offset++)
            short_pulse(offset);

        random_boxes(120, 32'hc200_0000, 5, next);
        run_frame(next, next);
        test_mode_frame();
    endtask

    // in test_mode the pins drive the internal resets without synchronizers
    task automatic test_mode_frame();
        bit [63:0] records[$];

        rst_n = 0;
        presetn = 0;
        link_open = 0;
        traffic_expected = 0;
        repeat (4) @(posedge pclk);
        test_mode = 1;
        repeat (2) @(posedge pclk);
        #1.3 presetn = 1;
        #0.4 rst_n = 1;
        @(posedge pclk);
        check_status(STATE_IDLE, 0, 0);
        program_addresses(40'h06_0000_0000, 40'h06_1000_0000);
        run_case("window_aligned");

        // an APB reset pulse acts on the first pclk edge and ends with the pin
        reg_write(REG_IRQ_EN, 1);
        repeat (4) @(posedge pclk);
        if (irq !== 1'b1)
            fail("irq low in DONE2 with IRQ_EN set in test_mode");
        @(posedge pclk);
        #1.1 presetn = 0;
        @(posedge pclk);
        #0.1;
        if (irq !== 1'b0 || apb_pready !== 1'b0)
            fail($sformatf("irq %b pready %b one pclk edge into an APB reset in test_mode", irq, apb_pready));
        @(posedge pclk);
        #1.7 presetn = 1;
        reg_expect(REG_IRQ_EN, 0, "IRQ_EN in the first cycle after an APB reset in test_mode");
        check_addresses(40'h0, 40'h0);
        check_status(STATE_DONE2, 0, 0);

        // leaving test_mode with both pins high resets neither domain
        program_addresses(40'h06_2000_0000, 40'h06_3000_0000);
        reg_write(REG_IRQ_EN, 1);
        repeat (20) @(posedge pclk);
        #0.7 test_mode = 0;
        for (int k = 0; k < 40; k++) begin
            @(posedge pclk);
            if (irq !== 1'b1) begin
                fail($sformatf("irq fell %0d pclk cycles after test_mode fell with both resets high", k));
                break;
            end
        end
        check_addresses(40'h06_2000_0000, 40'h06_3000_0000);
        reg_expect(REG_IRQ_EN, 1, "IRQ_EN after leaving test_mode");
        check_status(STATE_DONE2, 0, 0);
        random_boxes(150, 32'h6600_0000, 5, records);
        run_frame(records, records);

        rst_n = 0;
        presetn = 0;
        link_open = 0;
        traffic_expected = 0;
        repeat (6) @(posedge pclk);
        #1.3 presetn = 1;
        #0.4 rst_n = 1;
        wait_core_ready();
        check_addresses(40'h0, 40'h0);
    endtask

    // four clk cycles of core reset between two pclk edges, in the setup cycle of a CMD write
    // (offset -1) or in one of its access cycles
    task automatic short_pulse(int offset);
        bit error;
        fork
            apb.write(REG_CMD, 1, error);
            begin
                wait (apb_psel === 1'b1);
                repeat (offset + 1) @(posedge pclk);
                @(posedge clk);
                #0.1 rst_n = 0;
                link_open = 0;
                traffic_expected = 0;
                repeat (4) @(posedge clk);
                #0.1 rst_n = 1;
            end
        join
        if (error)
            note($sformatf("CMD write with a short core reset at pclk cycle %0d of its access ended with pslverr", offset));
        else
            note($sformatf("CMD write with a short core reset at pclk cycle %0d of its access ended normally", offset));
        wait_core_ready();
        if (prim_ready !== 1'b0)
            fail("prim_ready high after a short core reset");
        if (irq !== 1'b0)
            fail("irq high after a short core reset");
    endtask

    // APB reset while idle and in mid-traffic
    task automatic apb_reset_pulse(int length);
        @(posedge pclk);
        #1.1 presetn = 0;
        repeat (length) @(posedge pclk);
        #1.7 presetn = 1;
    endtask

    task automatic test_apb_reset();
        bit [63:0] records[$];
        bit [31:0] data;
        bit accepted;
        int waited;

        program_addresses(40'h21_0000_0000, 40'h20_ffff_0000);
        reg_write(REG_IRQ_EN, 1);
        random_boxes(300, 32'hd000_0000, 3, records);
        run_pass(1, records);

        // in DONE1 a replayed start 1 would show as a new pass
        apb_reset_pulse(6);
        apb_waits_allowed = 1;
        reg_expect(REG_ID, BLOCK_ID, "ID in the first cycle after APB reset");
        apb_waits_allowed = 0;
        check_addresses(40'h0, 40'h0);
        reg_expect(REG_IRQ_EN, 0, "IRQ_EN after APB reset");
        repeat (40) @(posedge pclk);
        check_status(STATE_DONE1, 0, 0);
        check_counters(records.size(), TABLE_BURSTS, 0);

        program_addresses(40'h21_0000_0000, 40'h20_ffff_0000);
        begin_pass(2, records, accepted);
        waited = 0;
        while (accept_record.size() < records.size() / 3 && waited < 40000) begin
            @(posedge clk);
            waited++;
        end
        if (source_queue.size() == 0)
            fail("the records had all been taken before the APB reset");
        apb_reset_pulse(5);

        // the core must keep the addresses it copied at the start
        apb_waits_allowed = 1;
        reg_write(REG_LIST_LO, 32'h0);
        apb_waits_allowed = 0;
        write_addresses(40'h33_0000_0000, 40'h34_0000_0000);
        check_addresses(40'h33_0000_0000, 40'h34_0000_0000);
        end_pass(2, records);
        repeat (100) @(posedge pclk);
        check_status(STATE_DONE2, 0, 0);
        reg_write(REG_IRQ_EN, 1);
        repeat (4) @(posedge pclk);
        if (irq !== 1'b1)
            fail("irq low in DONE2 with IRQ_EN set");
        reg_write(REG_IRQ_EN, 0);
        repeat (4) @(posedge pclk);
        if (irq !== 1'b0)
            fail("irq high after IRQ_EN was cleared");
    endtask

    // back-pressure and error responses
    task automatic test_axi_stress();
        bit [63:0] pass1[$];
        bit [63:0] pass2[$];
        bit ok;
        program_addresses(40'h07_0000_0fc0, 40'h07_1000_0000);
        reg_write(REG_IRQ_EN, 1);
        awready_percent = 45;
        wready_percent = 60;
        response_delay_max = 12;
        error_response_percent = 4;
        source_gap_percent = 15;
        load_case("random_mix", pass1, pass2, ok);
        if (ok)
            run_frame(pass1, pass2);
        random_boxes(300, 32'he000_0000, 5, pass1);
        pass2 = pass1;
        shuffle_records(pass2);
        run_frame(pass1, pass2);
        if (error_responses == 0)
            fail("no error response was given in the last pass");
    endtask

    // overflow and unwritten entries
    task automatic test_overflow();
        bit [63:0] pass1[$];
        bit [63:0] pass2[$];
        bit [63:0] extra[$];
        program_addresses(40'h0a_0000_0000, 40'h0a_8000_0000);
        reg_write(REG_IRQ_EN, 0);
        run_case("overflow");
        run_case("unwritten");

        random_boxes(200, 32'h0f00_0000, 3, pass1);
        pass2 = pass1;
        foreach (pass2[position])
            pass2[position][54] = 0;
        random_boxes(40, 32'h0f10_0000, 10, extra);
        for (int k = 0; k < extra.size(); k++)
            pass2.insert(random_range(0, pass2.size()), extra[k] & ~(64'd1 << 54));
        for (int k = 0; k < 20; k++)
            pass2.delete(random_range(0, pass2.size() - 1));
        finish_stream(pass2);
        run_frame(pass1, pass2);
        if (dropped_updates == 0)
            fail("the overflow stream dropped nothing");
    endtask

    // register rules and refused commands
    task automatic check_registers();
        bit [31:0] data;
        reg_expect(REG_ID, BLOCK_ID, "ID");
        reg_read(12'h02c, data, 1);
        if (data != 0)
            fail($sformatf("unlisted address 02c reads %08h", data));
        reg_write(12'h800, 32'hffff_ffff, 1);
        reg_read(12'hffc, data, 1);
        reg_expect(REG_CMD, 0, "CMD");
        reg_write(REG_LIST_LO, 32'hffff_ffff);
        reg_expect(REG_LIST_LO, 32'hffff_ffc0, "LIST_ADDR_LO");
        reg_write(REG_LIST_HI, 32'hffff_ffff);
        reg_expect(REG_LIST_HI, 32'h0000_00ff, "LIST_ADDR_HI");
        reg_write(REG_TABLE_LO, 32'h1234_567f);
        reg_expect(REG_TABLE_LO, 32'h1234_5640, "TABLE_ADDR_LO");
        reg_write(REG_TABLE_HI, 32'h0000_0abc);
        reg_expect(REG_TABLE_HI, 32'h0000_00bc, "TABLE_ADDR_HI");
        reg_write(REG_IRQ_EN, 32'hffff_ffff);
        reg_expect(REG_IRQ_EN, 32'h0000_0001, "IRQ_EN");
        reg_write(REG_IRQ_EN, 0);
        reg_write(REG_CMD, 0, 1);
        reg_write(REG_CMD, 3, 1);
        reg_write(REG_CMD, 2, 1);
        reg_expect(12'h003, BLOCK_ID, "ID at byte address 003");
        reg_write(REG_ID, 32'h0, 0);
        reg_write(REG_STATUS, 32'hffff_ffff, 0);
        reg_write(REG_RECORDS, 32'h1234, 0);
        reg_expect(REG_ID, BLOCK_ID, "ID after a write");
        reg_expect(REG_RECORDS, 0, "RECORDS after a write");
        check_status(STATE_IDLE, 0, 0);
    endtask

    task automatic test_same_tile();
        bit [63:0] records[$];
        bit [31:0] id;
        bit accepted;
        check_registers();
        program_addresses(40'h01_0000_0000, 40'h01_0010_0000);
        reg_write(REG_IRQ_EN, 1);
        run_case("same_tile_burst");

        id = 32'h5a00_0000;
        repeat (40) records.push_back(make_record(id + records.size(), 7, 7, 3, 3));
        repeat (30) records.push_back(make_record(id + records.size(), 12, 15, 10, 11));
        for (int k = 0; k < 24; k++) begin
            int x;
            x = k % 3 == 2 ? 30 : 31;
            records.push_back(make_record(id + records.size(), x, x, 20, 20));
        end
        repeat (20) records.push_back(make_record(id + records.size(), 40, 47, 6, 7));
        for (int k = 0; k < 24; k++) begin
            int x;
            x = k % 2 ? 50 : 58;
            records.push_back(make_record(id + records.size(), x, x, 12, 12));
        end
        repeat (16) records.push_back(make_record(id + records.size(), 0, 63, 31, 31));
        finish_stream(records);

        // starts that the state does not allow end with pslverr and change nothing
        begin_pass(1, records, accepted);
        reg_write(REG_CMD, 1, 1);
        reg_write(REG_CMD, 2, 1);
        end_pass(1, records);
        run_pass(2, records);
        reg_write(REG_CMD, 2, 1);
        check_status(STATE_DONE2, 0, 0);
    endtask

    // one window at a position, sixteen positions to a pair of tile rows
    function automatic bit [63:0] window_record(int position, bit [31:0] id);
        return make_record(id, 4 * (position % 16), 4 * (position % 16) + 3, 2 * (position / 16), 2 * (position / 16) + 1);
    endfunction

    // a window on each of several positions in turn, each tile taking one line of 16 entries
    function automatic void window_rounds(int positions, bit [31:0] first_id, output bit [63:0] records[$]);
        records.delete();
        for (int round = 0; round < 16; round++)
            for (int position = 0; position < positions; position++)
                records.push_back(window_record(position, first_id + records.size()));
        finish_stream(records);
    endfunction

    task automatic spaced_pass_two(bit [63:0] records[$], int spacing, string label, inout int worst);
        int latency;
        model_pass_two(records);
        start_buffer_log();
        start_pass_checked(2);
        feed_spaced(records, spacing);
        burst_check = BURSTS_EXACT;
        end_pass(2, records);
        sram_probe_pkg::record_buffer_writes = 0;
        latency = measure_latency(0, records.size(), label);
        if (latency > worst)
            worst = latency;
    endtask

    // Fourteen lines a half fill together. Two of them complete while two new lines open back to
    // back, so every buffer line of a half is taken for a moment. Two more complete and are replaced
    // one at a time, each after the line before it has left. No half ever holds more than fourteen
    // open lines, so every line must leave full and the bursts must follow the eviction rule.
    task automatic line_turnover();
        bit [63:0] records[$];
        bit [31:0] id;
        int head;
        int waited;

        id = 32'h7900_0000;
        for (int round = 0; round < 15; round++)
            for (int position = 0; position < 14; position++)
                records.push_back(window_record(position, id + records.size()));
        records.push_back(window_record(0, id + records.size()));
        records.push_back(window_record(14, id + records.size()));
        records.push_back(window_record(1, id + records.size()));
        records.push_back(window_record(15, id + records.size()));
        head = records.size();
        records.push_back(window_record(11, id + records.size()));
        records.push_back(window_record(16, id + records.size()));
        records.push_back(window_record(12, id + records.size()));
        records.push_back(window_record(17, id + records.size()));
        for (int position = 2; position < 14; position++)
            if (position != 11 && position != 12)
                records.push_back(window_record(position, id + records.size()));
        for (int round = 1; round < 16; round++)
            for (int position = 14; position < 18; position++)
                records.push_back(window_record(position, id + records.size()));
        finish_stream(records);
        run_pass(1, records);

        // the head back to back, then four records and the start of the tail spaced out
        model_pass_two(records);
        start_pass_checked(2);
        source_push(records[0:head - 1]);
        for (int position = head; position <= head + 4; position++) begin
            waited = 0;
            while (accept_record.size() < position && waited < 20000) begin
                @(posedge clk);
                waited++;
            end
            repeat (24) @(posedge clk);
            source_queue.push_back(records[position]);
        end
        source_push(records[head + 5:records.size() - 1]);
        burst_check = BURSTS_EXACT;
        end_pass(2, records);
    endtask

    // lines of one half outnumber its buffer lines
    task automatic test_many_lines();
        bit [63:0] pass1[$];
        bit [63:0] pass2[$];
        bit [63:0] records[$];
        bit [31:0] id;
        bit ok;
        int worst;
        int spaced;

        program_addresses(40'h00_0002_0000, 40'h00_0001_0000);
        reg_write(REG_IRQ_EN, 1);
        load_case("many_lines", pass1, pass2, ok);
        worst = 0;
        if (ok) begin
            run_pass(1, pass1);
            spaced_pass_two(pass2, 10, "many_lines case", worst);
        end

        // two lines short of the buffer leave every half two free lines, so each line leaves full,
        // and one short puts every half at the eviction-ahead threshold
        for (int positions = LINES_PER_HALF - 2; positions < LINES_PER_HALF; positions++) begin
            window_rounds(positions, 32'h7600_0000 + (positions << 16), records);
            run_pass(1, records);
            spaced_pass_two(records, 10, $sformatf("%0d lines a half", positions), worst);
        end
        line_turnover();
        records.delete();

        // more lines than the buffer holds, round robin in slice 0 half 0 and slice 3 half 1
        id = 32'h7700_0000;
        for (int round = 0; round < 24; round++) begin
            for (int k = 0; k < LINES_PER_HALF + 4; k++)
                records.push_back(make_record(id + records.size(), 4 * (k % 16), 4 * (k % 16), 2 * (k / 16), 2 * (k / 16)));
            if (round < 20)
                for (int k = 0; k < LINES_PER_HALF + 2; k++)
                    records.push_back(make_record(id + records.size(), 4 * (k % 16) + 3, 4 * (k % 16) + 3,
                                                  2 * (k / 16) + 5, 2 * (k / 16) + 5));
        end
        finish_stream(records);
        run_pass(1, records);
        model_pass_two(records);
        start_buffer_log();
        start_pass_checked(2);
        spaced = 12 * (2 * LINES_PER_HALF + 6);
        feed_spaced(records[0:spaced - 1], 9);
        source_push(records[spaced:records.size() - 1]);
        end_pass(2, records);
        sram_probe_pkg::record_buffer_writes = 0;
        begin
            int own;
            own = measure_latency(0, spaced, "many_lines");
            if (own > worst)
                worst = own;
        end
        $display("FIGURE many_lines_latency_cycles %0d", worst);

        // last IDs wait for a free line while the write channels are held
        records.delete();
        id = 32'h7800_0000;
        for (int round = 0; round < 12; round++)
            for (int k = 0; k < LINES_PER_HALF + 6; k++)
                records.push_back(make_record(id + records.size(), 4 * (k % 16) + 1, 4 * (k % 16) + 1,
                                              2 * (k / 16) + 1, 2 * (k / 16) + 1));
        finish_stream(records);
        run_pass(1, records);
        stall_at_last(records, 400);
    endtask

    task automatic stall_at_last(bit [63:0] records[$], int cycles);
        bit accepted;
        int state;
        bit overflow;
        bit axi_error;
        bit core_reset;
        int waited;
        begin_pass(2, records, accepted);
        waited = 0;
        while (accept_record.size() < records.size() - 1 && waited < 40000) begin
            @(posedge clk);
            waited++;
        end
        hold_ready = 1;
        waited = 0;
        while (accept_record.size() < records.size() && waited < cycles) begin
            @(posedge clk);
            waited++;
        end
        if (accept_record.size() < records.size())
            note($sformatf("last record still waits after %0d cycles of held write channels", cycles));
        repeat (cycles) @(posedge clk);
        read_status(state, overflow, axi_error, core_reset);
        if (state != STATE_PASS2 && state != STATE_FLUSH)
            fail($sformatf("state %0d with the write channels held at the end of pass two", state));
        hold_ready = 0;
        end_pass(2, records);
    endtask

    // random boxes and settings from the seed
    task automatic test_random(int unsigned seed);
        bit [63:0] pass1[$];
        bit [63:0] pass2[$];
        bit [39:0] table_start;
        bit [39:0] list;
        table_start = (40'(random_range(1, 254)) << 32) | (40'(random_below(1 << 20)) << 6);
        list = table_start + 40'h0001_0000 + (40'(random_below(1 << 16)) << 6);
        program_addresses(list, table_start);
        reg_write(REG_IRQ_EN, seed % 2);
        awready_percent = random_range(50, 100);
        wready_percent = random_range(50, 100);
        response_delay_max = random_range(0, 8);
        source_gap_percent = random_range(0, 30);
        command_upper = random_word();
        note($sformatf("seed %0d: list %010h table %010h awready %0d%% wready %0d%% response delay %0d gaps %0d%%",
                       seed, list, table_start, awready_percent, wready_percent, response_delay_max, source_gap_percent));
        for (int frame = 0; frame < 2; frame++) begin
            random_boxes(random_range(200, 400), {seed[7:0], frame[3:0], 20'h0}, 4, pass1);
            pass2 = pass1;
            if (frame == 1)
                shuffle_records(pass2);
            run_frame(pass1, pass2);
        end
    endtask

    task automatic test_cases();
        string names;
        string name;
        if (!$value$plusargs("case=%s", names))
            names = "single_tile,window_aligned,odd_edges,same_tile_burst,many_lines,screen,coherent,overflow,unwritten,empty_boxes,random_mix,reordered";
        program_addresses(40'h02_0000_0000, 40'h01_ffff_c000);
        reg_write(REG_IRQ_EN, 1);
        name = "";
        for (int position = 0; position <= names.len(); position++) begin
            if (position == names.len() || names[position] == ",") begin
                if (name.len() > 0)
                    run_case(name);
                name = "";
            end else begin
                name = {name, names.substr(position, position)};
            end
        end
    endtask

    // run selection
    initial begin
        string test_name;
        int unsigned seed;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_seed(seed);
        reset_both();
        case (test_name)
            "workload": test_workload();
            "latency": test_latency();
            "screen": test_screen();
            "core_reset": test_core_reset();
            "apb_reset": test_apb_reset();
            "axi_stress": test_axi_stress();
            "overflow": test_overflow();
            "same_tile": test_same_tile();
            "many_lines": test_many_lines();
            "random": test_random(seed);
            "cases": test_cases();
            default: fail($sformatf("no run named %s", test_name));
        endcase
        repeat (10) @(posedge pclk);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
