`timescale 1ns/1ps

module apb_tb;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CMD = 12'h004;
    localparam logic [11:0] ADDR_IRQ_EN = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h00C;
    localparam logic [11:0] ADDR_LIST_ADDR_LO = 12'h010;
    localparam logic [11:0] ADDR_LIST_ADDR_HI = 12'h014;
    localparam logic [11:0] ADDR_TABLE_ADDR_LO = 12'h018;
    localparam logic [11:0] ADDR_TABLE_ADDR_HI = 12'h01C;
    localparam logic [11:0] ADDR_RECORDS = 12'h020;
    localparam logic [11:0] ADDR_BURSTS = 12'h024;
    localparam logic [11:0] ADDR_DROPPED = 12'h028;

    localparam real CLK_PERIOD = 0.938;
    localparam int HANG_LIMIT = 400;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic test_mode = 1'b0;

    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'd0;
    logic [31:0] apb_pwdata = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        irq;

    logic core_rst_n;
    logic core_cdc_rst_n;
    logic core_cross_rst_n;
    logic apb_cross_rst_n;
    logic apb_port_rst_n;
    logic core_reset_shown;
    logic apb_in_reset;
    logic apb_rst_n;
    logic apb_cdc_rst_n;
    logic core_in_reset;

    logic        core_cmd_valid;
    logic [1:0]  core_cmd_code;
    logic [39:6] core_list_addr;
    logic [39:6] core_table_addr;
    logic        core_cmd_accept;

    logic [2:0]  model_state;
    logic        model_overflow;
    logic        model_axi_error;
    logic [31:0] model_records;
    logic [31:0] model_bursts;
    logic [31:0] model_dropped;
    int          model_timer;
    int          phase_cycles = 300;

    int errors = 0;
    int checks = 0;

    // clocks
    real pclk_phase;
    real last_clk_edge = 0.0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        pclk_phase = real'($urandom_range(4999)) / 1000.0;
        #(pclk_phase);
        forever #2.5 pclk = ~pclk;
    end

    always @(posedge clk) last_clk_edge = $realtime;

    // design
    reset_control u_reset (
        .clk            (clk),
        .pclk           (pclk),
        .rst_n          (rst_n),
        .presetn        (presetn),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .core_cdc_rst_n   (core_cdc_rst_n),
        .core_cross_rst_n (core_cross_rst_n),
        .core_port_rst_n  (),
        .apb_in_reset     (apb_in_reset),
        .apb_rst_n        (apb_rst_n),
        .apb_cdc_rst_n    (apb_cdc_rst_n),
        .apb_cross_rst_n  (apb_cross_rst_n),
        .apb_port_rst_n   (apb_port_rst_n),
        .core_in_reset    (core_in_reset),
        .core_reset_shown (core_reset_shown)
    );

    apb_regs u_regs (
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
        .core_state      (model_state),
        .core_overflow   (model_overflow),
        .core_axi_error  (model_axi_error),
        .core_records    (model_records),
        .core_bursts     (model_bursts),
        .core_dropped    (model_dropped)
    );

    // sequencer model
    assign core_cmd_accept = core_cmd_valid &&
        (((core_cmd_code == 2'd1) && ((model_state == 3'd0) || (model_state == 3'd3) || (model_state == 3'd6))) ||
         ((core_cmd_code == 2'd2) && (model_state == 3'd3)));

    always @(posedge clk) begin
        if (!core_rst_n) begin
            model_state <= 3'd0;
            model_timer <= 0;
            model_overflow <= 1'b0;
            model_axi_error <= 1'b0;
            model_records <= 32'd0;
            model_bursts <= 32'd0;
            model_dropped <= 32'd0;
        end else if (core_cmd_accept) begin
            model_state <= (core_cmd_code == 2'd1) ? 3'd1 : 3'd4;
            model_timer <= 0;
            model_overflow <= 1'b0;
            model_axi_error <= 1'b0;
            model_records <= 32'd0;
            model_bursts <= 32'd0;
            model_dropped <= 32'd0;
        end else if ((model_state != 3'd0) && (model_state != 3'd3) && (model_state != 3'd6)) begin
            if (model_timer >= phase_cycles) begin
                model_state <= model_state + 3'd1;
                model_timer <= 0;
            end else begin
                model_timer <= model_timer + 1;
            end
            if ((model_state == 3'd1) || (model_state == 3'd4)) begin
                model_records <= model_records + 32'd1;
            end
            if ((model_state == 3'd2) || (model_state == 3'd5)) begin
                model_bursts <= model_bursts + 32'd1;
            end
            if ((model_state == 3'd4) && (model_timer[3:0] == 4'd0)) begin
                model_dropped <= model_dropped + 32'd1;
                model_overflow <= 1'b1;
            end
        end
    end

    function automatic void fail(input string message);
        errors++;
        $error("%0t: %s", $realtime, message);
    endfunction

    function automatic void expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
        checks++;
        if (seen !== wanted) begin
            fail($sformatf("%s: read %h, expected %h", what, seen, wanted));
        end
    endfunction

    // command bookkeeping
    logic        outstanding = 1'b0;
    logic [1:0]  outstanding_code;
    logic [39:6] outstanding_list;
    logic [39:6] outstanding_table;
    logic        outstanding_accepted = 1'b0;
    logic        outstanding_delivered = 1'b0;
    logic        core_reset_since_issue = 1'b0;
    logic [39:6] shadow_list = 34'd0;
    logic [39:6] shadow_table = 34'd0;
    int          core_commands = 0;
    int          core_accepts = 0;

    // an accepted command may still end with pslverr if a core reset overtakes its answer
    always @(negedge rst_n) core_reset_since_issue = 1'b1;

    always @(posedge clk) begin
        if (!core_rst_n || core_cmd_accept) begin
            restart_edge = pclk_edges;
        end
        if (core_cmd_valid) begin
            core_commands++;
            if (core_cmd_accept) begin
                core_accepts++;
            end
            if (!outstanding || outstanding_delivered) begin
                fail("command reached the core with none outstanding");
            end else begin
                checks++;
                if ((core_cmd_code !== outstanding_code) || (core_list_addr !== outstanding_list) ||
                    (core_table_addr !== outstanding_table)) begin
                    fail("command data differ from the write");
                end
            end
            outstanding_delivered = 1'b1;
            outstanding_accepted = core_cmd_accept;
        end
    end

    // a command sent just ahead of an apb reset may still arrive, but none after its toggle
    // clears, unless the master holds a new one through the stretched reset
    always @(posedge pclk) begin
        if (!apb_cdc_rst_n && !apb_psel) begin
            outstanding = 1'b0;
        end
    end

    // reset and four-state monitors
    logic settled = 1'b0;
    logic apb_reset_last = 1'b0;
    logic core_reset_last = 1'b0;
    int   core_view_rises = 0;
    logic core_view_last = 1'b0;

    always @(posedge pclk) begin
        if (apb_reset_last && (apb_pready !== 1'b0)) begin
            fail("apb_pready not low during apb reset");
        end
        apb_reset_last <= (apb_rst_n === 1'b0);
        if (settled && $isunknown({apb_rst_n, apb_cdc_rst_n, core_in_reset, apb_pready, apb_pslverr, irq,
                                   u_regs.cmd_request_toggle, u_regs.status_answer_toggle})) begin
            fail("unknown control output in the pclk domain");
        end
        if (core_in_reset && !core_view_last) begin
            core_view_rises++;
        end
        core_view_last <= core_in_reset;
    end

    always @(posedge clk) begin
        if (core_reset_last && (core_cmd_valid !== 1'b0)) begin
            fail("core_cmd_valid during core reset");
        end
        core_reset_last <= (core_rst_n === 1'b0);
        if (settled && $isunknown({core_rst_n, core_cdc_rst_n, apb_in_reset, core_cmd_valid, core_cmd_code,
                                   core_list_addr, core_table_addr, u_regs.cmd_answer_toggle,
                                   u_regs.status_request_toggle})) begin
            fail("unknown control output in the clk domain");
        end
    end

    // status age
    logic [31:0] records_history [64];
    int          pclk_edges = 0;
    int          worst_age = 0;
    int          restart_edge = 0;

    always @(posedge pclk) begin
        records_history[pclk_edges % 64] = model_records;
        pclk_edges++;
    end

    function automatic void check_age(input logic [31:0] value);
        int age;
        age = 0;
        while ((age < 63) && (records_history[(pclk_edges - 1 - age) % 64] > value)) begin
            age++;
        end
        if (age > worst_age) begin
            worst_age = age;
        end
        checks++;
        if (age > 16) begin
            fail($sformatf("RECORDS copy %0d pclk cycles old", age));
        end
    endfunction

    // apb master
    logic [31:0] read_value;
    logic        read_error;
    logic        aborted;

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input bit aligned, output logic [31:0] rdata, output logic error,
                                output logic was_aborted);
        int cycles;
        bit issued;
        issued = 0;
        was_aborted = 1'b0;
        rdata = 32'd0;
        error = 1'b0;
        if (!aligned) begin
            @(posedge pclk);
        end
        #0.2;
        if (!presetn) begin
            was_aborted = 1'b1;
            return;
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        if (write && (address[11:2] == 10'd1) && ((data[1:0] == 2'd1) || (data[1:0] == 2'd2))) begin
            issued = 1;
            outstanding = 1'b1;
            outstanding_delivered = 1'b0;
            outstanding_accepted = 1'b0;
            core_reset_since_issue = !rst_n;
            outstanding_code = data[1:0];
            outstanding_list = shadow_list;
            outstanding_table = shadow_table;
        end
        @(posedge pclk);
        #0.2;
        apb_penable = 1'b1;
        cycles = 0;
        forever begin
            @(posedge pclk);
            if (!presetn) begin
                was_aborted = 1'b1;
                break;
            end
            if (apb_pready) begin
                break;
            end
            cycles++;
            if (cycles > HANG_LIMIT) begin
                fail($sformatf("access to %h hangs", address));
                was_aborted = 1'b1;
                break;
            end
        end
        if (!was_aborted) begin
            rdata = apb_prdata;
            error = apb_pslverr;
            if (write && !error) begin
                case (address)
                    ADDR_LIST_ADDR_LO: shadow_list[31:6] = data[31:6];
                    ADDR_LIST_ADDR_HI: shadow_list[39:32] = data[7:0];
                    ADDR_TABLE_ADDR_LO: shadow_table[31:6] = data[31:6];
                    ADDR_TABLE_ADDR_HI: shadow_table[39:32] = data[7:0];
                    default: ;
                endcase
            end
            if (issued) begin
                checks++;
                if (!error && !(outstanding_delivered && outstanding_accepted)) begin
                    fail("CMD completed without error but the core did not accept it");
                end
                if (error && outstanding_delivered && outstanding_accepted && !core_reset_since_issue) begin
                    fail("CMD ended with pslverr although the core accepted it");
                end
                outstanding = 1'b0;
            end
        end
        #0.2;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
        logic lost;
        apb_transfer(1'b0, address, 32'd0, 1'b0, rdata, error, lost);
        if (lost) begin
            fail($sformatf("read of %h lost", address));
        end
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
        logic [31:0] unused_data;
        logic lost;
        apb_transfer(1'b1, address, data, 1'b0, unused_data, error, lost);
        if (lost) begin
            fail($sformatf("write of %h lost", address));
        end
    endtask

    task automatic check_read(input string what, input logic [11:0] address, input logic [31:0] wanted,
                              input logic wanted_error);
        apb_read(address, read_value, read_error);
        expect_equal(what, read_value, wanted);
        expect_equal({what, " pslverr"}, {31'd0, read_error}, {31'd0, wanted_error});
    endtask

    task automatic check_write(input string what, input logic [11:0] address, input logic [31:0] data,
                               input logic wanted_error);
        apb_write(address, data, read_error);
        expect_equal({what, " pslverr"}, {31'd0, read_error}, {31'd0, wanted_error});
    endtask

    task automatic wait_state(input logic [2:0] state, input int limit);
        int polls;
        polls = 0;
        do begin
            apb_read(ADDR_STATUS, read_value, read_error);
            polls++;
        end while ((read_value[2:0] != state) && (polls < limit));
        checks++;
        if (read_value[2:0] != state) begin
            fail($sformatf("STATUS.state stays %0d, expected %0d", read_value[2:0], state));
        end
    endtask

    task automatic wait_core_ready();
        int cycles;
        cycles = 0;
        while ((core_in_reset || !apb_rst_n || apb_in_reset || !core_rst_n) && (cycles < 100)) begin
            @(posedge pclk);
            cycles++;
        end
        if (cycles >= 100) begin
            fail("resets never released");
        end
    endtask

    // reset pulses
    real release_time;
    real worst_stretch = 0.0;

    task automatic note_stretch();
        real stretch;
        fork
            begin
                wait (!core_in_reset && !apb_in_reset && core_rst_n && apb_rst_n);
                stretch = $realtime - release_time;
                if (stretch > worst_stretch) begin
                    worst_stretch = stretch;
                end
            end
        join_none
    endtask

    task automatic core_reset_pulse(input int cycles);
        @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        release_time = $realtime;
        note_stretch();
    endtask

    task automatic apb_reset_pulse(input int cycles);
        @(posedge pclk);
        #0.1;
        presetn = 1'b0;
        shadow_list = 34'd0;
        shadow_table = 34'd0;
        repeat (cycles) @(posedge pclk);
        #0.1;
        presetn = 1'b1;
        release_time = $realtime;
        note_stretch();
    endtask

    // pclk edge with no clk edge in the next 0.35 ns, so a reset started there reaches
    // the core ahead of a command sent on that edge
    task automatic wait_quiet_pclk_edge();
        do begin
            @(posedge pclk);
        end while ((last_clk_edge + CLK_PERIOD - $realtime) < 0.35);
    endtask

    int start_commands;
    int start_rises;
    logic [31:0] id_value;

    initial begin
        if (!$value$plusargs("phase_cycles=%d", phase_cycles)) begin
            phase_cycles = 300;
        end

        // power-up with both resets
        repeat (20) @(posedge pclk);
        #0.3;
        rst_n = 1'b1;
        presetn = 1'b1;
        release_time = $realtime;
        note_stretch();
        wait_core_ready();
        settled = 1'b1;
        repeat (4) @(posedge pclk);

        // registers
        check_read("ID", ADDR_ID, 32'h5542494E, 1'b0);
        check_read("STATUS after reset", ADDR_STATUS, 32'd0, 1'b0);
        check_read("CMD reads zero", ADDR_CMD, 32'd0, 1'b0);
        check_write("IRQ_EN", ADDR_IRQ_EN, 32'hFFFF_FFFF, 1'b0);
        check_read("IRQ_EN", ADDR_IRQ_EN, 32'd7, 1'b0);
        check_write("IRQ_EN clear", ADDR_IRQ_EN, 32'd0, 1'b0);
        check_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, 32'hFFFF_FFFF, 1'b0);
        check_read("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, 32'hFFFF_FFC0, 1'b0);
        check_write("LIST_ADDR_HI", ADDR_LIST_ADDR_HI, 32'hFFFF_FFFF, 1'b0);
        check_read("LIST_ADDR_HI", ADDR_LIST_ADDR_HI, 32'h0000_00FF, 1'b0);
        check_write("TABLE_ADDR_LO", ADDR_TABLE_ADDR_LO, 32'h1234_5678, 1'b0);
        check_read("TABLE_ADDR_LO", ADDR_TABLE_ADDR_LO, 32'h1234_5640, 1'b0);
        check_write("TABLE_ADDR_HI", ADDR_TABLE_ADDR_HI, 32'h0000_01A5, 1'b0);
        check_read("TABLE_ADDR_HI", ADDR_TABLE_ADDR_HI, 32'h0000_00A5, 1'b0);
        check_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, 32'h8765_4300, 1'b0);
        check_write("LIST_ADDR_HI", ADDR_LIST_ADDR_HI, 32'h0000_003C, 1'b0);
        check_write("ID is read-only", ADDR_ID, 32'd0, 1'b0);
        check_read("ID kept", ADDR_ID, 32'h5542494E, 1'b0);
        check_read("unmapped read", 12'h02C, 32'd0, 1'b1);
        check_read("unmapped read at the top", 12'hFFC, 32'd0, 1'b1);
        check_write("unmapped write", 12'h100, 32'hFFFF_FFFF, 1'b1);
        check_read("byte offset ignored", 12'h003, 32'h5542494E, 1'b0);

        // commands
        start_commands = core_commands;
        check_write("CMD 0", ADDR_CMD, 32'd0, 1'b1);
        check_write("CMD 3", ADDR_CMD, 32'd3, 1'b1);
        expect_equal("commands sent for bad codes", core_commands - start_commands, 0);
        check_write("CMD 2 in IDLE", ADDR_CMD, 32'd2, 1'b1);
        expect_equal("CMD 2 in IDLE reached the core", core_commands - start_commands, 1);
        check_write("IRQ_EN", ADDR_IRQ_EN, 32'd1, 1'b0);
        check_write("CMD 1", ADDR_CMD, 32'd1, 1'b0);
        check_read("STATUS shows pass one at once", ADDR_STATUS, 32'd1, 1'b0);
        repeat (30) begin
            apb_read(ADDR_RECORDS, read_value, read_error);
            check_age(read_value);
        end
        wait_state(3'd3, 400);
        repeat (3) @(posedge pclk);
        expect_equal("irq in DONE1", {31'd0, irq}, 32'd1);
        check_write("CMD 2", ADDR_CMD, 32'd2, 1'b0);
        repeat (2) @(posedge pclk);
        expect_equal("irq falls with the start", {31'd0, irq}, 32'd0);
        repeat (10) begin
            apb_read(ADDR_STATUS, read_value, read_error);
            expect_equal("STATUS stays in pass two", {29'd0, read_value[2:0]}, 32'd4);
            expect_equal("irq stays low in pass two", {31'd0, irq}, 32'd0);
        end
        check_read("counters cleared by the start", ADDR_BURSTS, 32'd0, 1'b0);
        wait_state(3'd6, 400);
        repeat (3) @(posedge pclk);
        expect_equal("irq in DONE2", {31'd0, irq}, 32'd1);
        check_read("STATUS in DONE2", ADDR_STATUS, 32'h0000_0016, 1'b0);
        check_read("DROPPED", ADDR_DROPPED, model_dropped, 1'b0);
        check_read("RECORDS", ADDR_RECORDS, model_records, 1'b0);
        check_write("IRQ_EN clear", ADDR_IRQ_EN, 32'd0, 1'b0);
        repeat (2) @(posedge pclk);
        expect_equal("irq off", {31'd0, irq}, 32'd0);
        check_write("CMD 2 in DONE2", ADDR_CMD, 32'd2, 1'b1);
        $display("registers and commands: done, worst status age %0d pclk cycles", worst_age);

        // core reset of four clk cycles while a CMD write waits
        for (int round = 0; round < 4; round++) begin
            start_rises = core_view_rises;
            wait_quiet_pclk_edge();
            fork
                begin
                    apb_transfer(1'b1, ADDR_CMD, 32'd1, 1'b1, read_value, read_error, aborted);
                end
                begin
                    @(posedge pclk);
                    #0.02;
                    rst_n = 1'b0;
                    #(4.0 * CLK_PERIOD);
                    rst_n = 1'b1;
                    release_time = $realtime;
                    note_stretch();
                end
            join
            expect_equal("CMD under a short core reset ends with pslverr", {31'd0, read_error}, 32'd1);
            expect_equal("short core reset seen by pclk", core_view_rises - start_rises, 1);
            wait_core_ready();
            check_read("STATUS after the short core reset", ADDR_STATUS, 32'd0, 1'b0);
            check_write("CMD 1 after the short core reset", ADDR_CMD, 32'd1, 1'b0);
            wait_state(3'd3, 400);
        end
        $display("short core reset against a waiting CMD: done");

        // lone core reset, with the request toggle at either value
        for (int round = 0; round < 4; round++) begin
            start_commands = core_commands;
            start_rises = core_view_rises;
            core_reset_pulse((round % 2 == 0) ? 2 : 9);
            wait_core_ready();
            repeat (40) @(posedge pclk);
            expect_equal("commands invented by a core reset", core_commands - start_commands, 0);
            expect_equal("core reset seen by pclk", core_view_rises - start_rises, 1);
            check_read("STATUS after core reset", ADDR_STATUS, 32'd0, 1'b0);
            check_write("CMD 1 after core reset", ADDR_CMD, 32'd1, 1'b0);
            expect_equal("one command after core reset", core_commands - start_commands, 1);
            if (round % 2 == 1) begin
                wait_state(3'd3, 400);
                check_write("CMD 2", ADDR_CMD, 32'd2, 1'b0);
            end
        end
        $display("lone core reset: done");

        // first access after core reset
        core_reset_pulse(3);
        start_commands = core_commands;
        @(posedge pclk);
        apb_transfer(1'b1, ADDR_CMD, 32'd1, 1'b1, read_value, read_error, aborted);
        expect_equal("CMD in the first cycle after core reset", {31'd0, read_error}, 32'd1);
        expect_equal("commands from it", core_commands - start_commands, 0);
        core_reset_pulse(3);
        @(posedge pclk);
        apb_transfer(1'b0, ADDR_RECORDS, 32'd0, 1'b1, read_value, read_error, aborted);
        expect_equal("read in the first cycle after core reset", read_value, 32'd0);
        expect_equal("its pslverr", {31'd0, read_error}, 32'd0);
        wait_core_ready();
        $display("first access after core reset: done");

        // lone apb reset during a pass, with the request toggle at either value
        phase_cycles = 2000;
        for (int round = 0; round < 2; round++) begin
            check_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, 32'h0000_1000 * (round + 1), 1'b0);
            check_write("IRQ_EN", ADDR_IRQ_EN, 32'd1, 1'b0);
            check_write("CMD 1", ADDR_CMD, 32'd1, 1'b0);
            if (round == 1) begin
                wait_state(3'd3, 2000);
                check_write("CMD 2", ADDR_CMD, 32'd2, 1'b0);
            end
            repeat (50) @(posedge pclk);
            start_commands = core_commands;
            fork
                apb_reset_pulse(2);
            join
            apb_transfer(1'b0, ADDR_ID, 32'd0, 1'b1, id_value, read_error, aborted);
            expect_equal("ID read in the first cycle after apb reset", id_value, 32'h5542494E);
            expect_equal("its pslverr", {31'd0, read_error}, 32'd0);
            expect_equal("irq after apb reset", {31'd0, irq}, 32'd0);
            check_read("IRQ_EN after apb reset", ADDR_IRQ_EN, 32'd0, 1'b0);
            check_read("LIST_ADDR_LO after apb reset", ADDR_LIST_ADDR_LO, 32'd0, 1'b0);
            wait_state((round == 0) ? 3'd3 : 3'd6, 4000);
            expect_equal("commands replayed by an apb reset", core_commands - start_commands, 0);
            expect_equal("pass carried on", {29'd0, model_state}, (round == 0) ? 32'd3 : 32'd6);
            expect_equal("core kept its list address", {30'd0, core_list_addr[39:38]}, 32'd0);
            checks++;
            if (core_list_addr[31:12] != (20'h1 * (round + 1))) begin
                fail("core list address lost over the apb reset");
            end
        end
        phase_cycles = 300;
        $display("lone apb reset: done");

        // random resets against traffic
        for (int round = 0; round < 1000; round++) begin
            int choice;
            logic [11:0] address;
            logic [31:0] data;
            choice = $urandom_range(99);
            address = {6'd0, 4'($urandom_range(11)), 2'd0};
            if (choice % 3 == 0) begin
                address = ADDR_CMD;
            end
            data = $urandom;
            if (address == ADDR_CMD) begin
                data = {30'd0, 2'($urandom_range(3))};
                if (choice % 2 == 0) begin
                    data = 32'd1;
                end
            end
            fork
                begin
                    apb_transfer($urandom_range(1), address, data, 1'b0, read_value, read_error, aborted);
                    if (!aborted && (address == ADDR_RECORDS) && !read_error && (model_state == 3'd1) &&
                        (pclk_edges - restart_edge > 64)) begin
                        check_age(read_value);
                    end
                end
                begin
                    if (choice < 25) begin
                        #($urandom_range(20000) / 1000.0);
                        core_reset_pulse($urandom_range(2, 30));
                    end else if (choice < 40) begin
                        #($urandom_range(20000) / 1000.0);
                        apb_reset_pulse($urandom_range(2, 6));
                    end else if (choice < 45) begin
                        #($urandom_range(20000) / 1000.0);
                        fork
                            core_reset_pulse($urandom_range(2, 30));
                            apb_reset_pulse($urandom_range(2, 6));
                        join
                    end
                end
            join
            if (!presetn || !rst_n) begin
                wait (presetn && rst_n);
            end
            repeat ($urandom_range(3)) @(posedge pclk);
        end
        wait_core_ready();
        repeat (20) @(posedge pclk);
        $display("random resets: %0d commands at the core, %0d accepted", core_commands, core_accepts);

        $display("worst status age %0d pclk cycles, worst reset stretch %0.1f ns after a pin release",
                 worst_age, worst_stretch);
        if (errors == 0) begin
            $display("PASS: %0d checks", checks);
        end else begin
            $display("FAIL: %0d errors in %0d checks", errors, checks);
            $fatal(1, "apb unit test failed");
        end
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "time-out");
    end

endmodule
