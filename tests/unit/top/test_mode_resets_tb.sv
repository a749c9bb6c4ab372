`timescale 1ns/1ps

module test_mode_resets_tb;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CMD = 12'h004;
    localparam logic [11:0] ADDR_IRQ_EN = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h00C;
    localparam logic [11:0] ADDR_LIST_ADDR_LO = 12'h010;
    localparam logic [11:0] ADDR_LIST_ADDR_HI = 12'h014;
    localparam logic [11:0] ADDR_TABLE_ADDR_LO = 12'h018;
    localparam logic [11:0] ADDR_TABLE_ADDR_HI = 12'h01C;

    localparam logic [31:0] BLOCK_ID = 32'h5542494E;

    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_PASS1 = 3'd1;
    localparam logic [2:0] STATE_DONE1 = 3'd3;
    localparam logic [2:0] STATE_PASS2 = 3'd4;
    localparam logic [2:0] STATE_DONE2 = 3'd6;

    // posedges of clk at CLK_ORIGIN + n * CLK_PERIOD, of pclk at PCLK_ORIGIN + n * PCLK_PERIOD
    localparam real CLK_ORIGIN = 0.417;
    localparam real CLK_PERIOD = 0.833;
    localparam real PCLK_ORIGIN = 1.9;
    localparam real PCLK_PERIOD = 5.0;

    localparam int RECOVERY_CYCLES = 40;
    localparam int HANG_CYCLES = 100;
    localparam int NEVER = 32'h7FFF_FFFF;

    localparam int APB_RESET_CASES = 48;
    localparam int WAITING_CMD_CASES = 50;
    localparam int STATUS_CASES = 48;
    localparam int BOTH_RESET_CASES = 6;
    localparam int TEST_MODE_CASES = 4;

    // a waiting CMD write ends by the third pclk edge after rst_n falls: one edge
    // for the view of the pin, one for the registered response, one to complete
    localparam int WAITING_CMD_EDGES = 3;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic test_mode = 1'b1;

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
    logic apb_in_reset;
    logic apb_rst_n;
    logic apb_cdc_rst_n;
    logic core_in_reset;

    logic        core_cmd_valid;
    logic [1:0]  core_cmd_code;
    logic [39:6] core_list_addr;
    logic [39:6] core_table_addr;
    logic        core_cmd_accept;

    logic [2:0]  core_state;
    logic        core_overflow;
    logic [31:0] core_records;
    logic [39:6] pass_list_addr;
    logic [39:6] pass_table_addr;

    // clocks
    // six clk periods are 4.998 ns, so clk slips 2 ps against pclk every pclk
    // cycle and their phase turns about eleven times over the run
    int  pclk_edges = 0;
    real last_clk_edge = 0.0;
    real last_pclk_edge = 0.0;

    initial begin
        forever begin
            #0.417 clk = 1'b1;
            #0.416 clk = 1'b0;
        end
    end

    initial begin
        #(PCLK_ORIGIN);
        forever begin
            pclk = 1'b1;
            #2.5 pclk = 1'b0;
            #2.5;
        end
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
        .core_cdc_rst_n (core_cdc_rst_n),
        .apb_in_reset   (apb_in_reset),
        .apb_rst_n      (apb_rst_n),
        .apb_cdc_rst_n  (apb_cdc_rst_n),
        .core_in_reset  (core_in_reset)
    );

    apb_regs u_regs (
        .pclk            (pclk),
        .apb_rst_n       (apb_rst_n),
        .apb_cdc_rst_n   (apb_cdc_rst_n),
        .core_in_reset   (core_in_reset),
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
        .core_cdc_rst_n  (core_cdc_rst_n),
        .apb_in_reset    (apb_in_reset),
        .core_cmd_valid  (core_cmd_valid),
        .core_cmd_code   (core_cmd_code),
        .core_list_addr  (core_list_addr),
        .core_table_addr (core_table_addr),
        .core_cmd_accept (core_cmd_accept),
        .core_state      (core_state),
        .core_overflow   (core_overflow),
        .core_axi_error  (1'b0),
        .core_records    (core_records),
        .core_bursts     (32'd0),
        .core_dropped    (32'd0)
    );

    // pass sequencer stub
    // a pass runs until the next reset and sets overflow 64 cycles in, so STATUS
    // carries two nonzero fields that a core reset must clear
    assign core_cmd_accept = core_cmd_valid &&
        (((core_cmd_code == 2'd1) && ((core_state == STATE_IDLE) || (core_state == STATE_DONE1) ||
                                      (core_state == STATE_DONE2))) ||
         ((core_cmd_code == 2'd2) && (core_state == STATE_DONE1)));

    always @(posedge clk) begin
        if (!core_rst_n) begin
            core_state <= STATE_IDLE;
            core_overflow <= 1'b0;
            core_records <= 32'd0;
            pass_list_addr <= 34'd0;
            pass_table_addr <= 34'd0;
        end else if (core_cmd_accept) begin
            core_state <= (core_cmd_code == 2'd1) ? STATE_PASS1 : STATE_PASS2;
            core_overflow <= 1'b0;
            core_records <= 32'd0;
            pass_list_addr <= core_list_addr;
            pass_table_addr <= core_table_addr;
        end else if ((core_state == STATE_PASS1) || (core_state == STATE_PASS2)) begin
            core_records <= core_records + 32'd1;
            if (core_records == 32'd63) begin
                core_overflow <= 1'b1;
            end
        end
    end

    function automatic logic [31:0] core_status();
        return {23'd0, 1'b0, 2'd0, 1'b0, core_overflow, 1'b0, core_state};
    endfunction

    // case bookkeeping
    int    cases = 0;
    int    failed_cases = 0;
    int    section_cases = 0;
    int    section_failures = 0;
    string case_name = "power-up";
    bit    case_failed = 1'b0;
    real   pulse_phase_clk = 0.0;
    real   pulse_phase_pclk = 0.0;
    real   pulse_width = 0.0;
    real   mode_phase_clk = -1.0;

    function automatic void fail(input string message);
        case_failed = 1'b1;
        if (pulse_width > 0.0) begin
            $error("%s: %s (phase %0.3f ns after clk, %0.3f ns after pclk, width %0.3f ns)", case_name, message,
                   pulse_phase_clk, pulse_phase_pclk, pulse_width);
        end else if (mode_phase_clk >= 0.0) begin
            $error("%s: %s (test_mode changed %0.3f ns after clk)", case_name, message, mode_phase_clk);
        end else begin
            $error("%s: %s (before the pulse)", case_name, message);
        end
    endfunction

    function automatic void check(input bit condition, input string message);
        if (!condition) begin
            fail(message);
        end
    endfunction

    // pin changes are kept off every clock edge, so zero-delay races cannot decide a case
    function automatic real edge_distance(input real when, input real origin, input real period);
        real offset;
        offset = (when - origin) - period * $floor((when - origin) / period);
        return (offset < period - offset) ? offset : period - offset;
    endfunction

    function automatic real clear_of_edges(input real when);
        while ((edge_distance(when, CLK_ORIGIN, CLK_PERIOD) < 0.004) ||
               (edge_distance(when, PCLK_ORIGIN, PCLK_PERIOD) < 0.004)) begin
            when = when + 0.009;
        end
        return when;
    endfunction

    function automatic real sweep(input int index, input real start);
        real position;
        position = start + 0.6180339887 * index;
        return position - $floor(position);
    endfunction

    function automatic real apb_width(input int index);
        case (index % 4)
            0: return 10.0;
            1: return 10.6;
            2: return 15.0;
            default: return 31.7;
        endcase
    endfunction

    function automatic real core_width(input int index);
        case (index % 4)
            0: return 10.0;
            1: return 12.5;
            2: return 20.0;
            default: return 50.0;
        endcase
    endfunction

    // monitors
    bit settled = 1'b0;
    bit modes_watched = 1'b0;
    bit mode_reported = 1'b0;
    int irq_low_after_edge = NEVER;
    int apb_fall_edge = 0;

    always @(posedge pclk) begin
        pclk_edges++;
        last_pclk_edge = $realtime;
        if (settled && ((^{apb_pready, apb_pslverr, irq, core_in_reset, apb_rst_n, apb_cdc_rst_n}) === 1'bx)) begin
            fail("unknown control value in the pclk domain");
        end
        if ((presetn === 1'b0) && (pclk_edges > apb_fall_edge + 4) && ((apb_pready !== 1'b0) || (irq !== 1'b0))) begin
            fail("apb_pready or irq high after the fourth pclk edge of APB reset");
        end
        if ((pclk_edges > irq_low_after_edge) && (irq !== 1'b0)) begin
            fail("irq high after a reset removed its cause");
            irq_low_after_edge = NEVER;
        end
        if (modes_watched && !mode_reported) begin
            if ((apb_rst_n !== 1'b1) || (apb_cdc_rst_n !== 1'b1) || (core_in_reset !== 1'b0)) begin
                fail("the APB domain saw a reset on a change of test_mode");
                mode_reported = 1'b1;
            end else if (irq !== 1'b1) begin
                fail("irq fell on a change of test_mode");
                mode_reported = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (settled && ((^{core_cmd_valid, core_rst_n, core_cdc_rst_n, apb_in_reset}) === 1'bx)) begin
            fail("unknown control value in the clk domain");
        end
        if (modes_watched && !mode_reported &&
            ((core_rst_n !== 1'b1) || (core_cdc_rst_n !== 1'b1) || (apb_in_reset !== 1'b0))) begin
            fail("the core saw a reset on a change of test_mode");
            mode_reported = 1'b1;
        end
    end

    // commands at the core
    int          commands_delivered = 0;
    int          commands_accepted = 0;
    real         last_delivery = 0.0;
    logic [39:6] shadow_list = 34'd0;
    logic [39:6] shadow_table = 34'd0;

    always @(posedge clk) begin
        if (settled && (core_rst_n === 1'b1) && (core_cmd_valid === 1'b1)) begin
            commands_delivered++;
            last_delivery = $realtime;
            if (core_cmd_accept) begin
                commands_accepted++;
            end
            if ((core_cmd_code != 2'd1) && (core_cmd_code != 2'd2)) begin
                fail($sformatf("invented command with code %0d reached the core", core_cmd_code));
            end else if ((core_list_addr !== shadow_list) || (core_table_addr !== shadow_table)) begin
                fail("command reached the core with addresses that were never written");
            end
        end
    end

    // apb master
    int access_start_edge;
    int access_end_edge;
    int commands_since_apb_reset = 0;

    task automatic next_cycle();
        @(posedge pclk);
        #0.2;
    endtask

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        int cycles;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        access_start_edge = pclk_edges;
        if (write && (address == ADDR_CMD) && ((data[1:0] == 2'd1) || (data[1:0] == 2'd2))) begin
            commands_since_apb_reset++;
        end
        @(posedge pclk);
        #0.2;
        apb_penable = 1'b1;
        cycles = 0;
        do begin
            @(posedge pclk);
            cycles++;
        end while ((apb_pready !== 1'b1) && (cycles < HANG_CYCLES));
        read_data = apb_prdata;
        error = apb_pslverr;
        if (cycles >= HANG_CYCLES) begin
            fail($sformatf("access to %h never ended", address));
            error = 1'bx;
        end
        #0.2;
        access_end_edge = pclk_edges;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (write && (error === 1'b0)) begin
            case (address)
                ADDR_LIST_ADDR_LO: shadow_list[31:6] = data[31:6];
                ADDR_LIST_ADDR_HI: shadow_list[39:32] = data[7:0];
                ADDR_TABLE_ADDR_LO: shadow_table[31:6] = data[31:6];
                ADDR_TABLE_ADDR_HI: shadow_table[39:32] = data[7:0];
                default: ;
            endcase
        end
    endtask

    task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] wanted);
        logic [31:0] value;
        logic error;
        apb_access(1'b0, address, 32'd0, value, error);
        check((value === wanted) && (error === 1'b0),
              $sformatf("%s reads %h with pslverr %b, expected %h", what, value, error, wanted));
    endtask

    task automatic expect_write(input string what, input logic [11:0] address, input logic [31:0] data,
                                input logic wanted_error);
        logic [31:0] unused;
        logic error;
        apb_access(1'b1, address, data, unused, error);
        check(error === wanted_error, $sformatf("%s ends with pslverr %b, expected %b", what, error, wanted_error));
    endtask

    // STATUS until it shows the core, with the reads that a reset still allows on the way
    localparam int AFTER_NOTHING = 0;
    localparam int AFTER_CORE_RESET = 1;
    localparam int AFTER_APB_RESET = 2;

    task automatic wait_status(input string what, input int limit_edge, input int after);
        logic [31:0] value;
        logic error;
        bit shown;
        bit reported;
        shown = 1'b0;
        reported = 1'b0;
        do begin
            apb_access(1'b0, ADDR_STATUS, 32'd0, value, error);
            shown = (value === core_status()) && (error === 1'b0);
            if (!shown && !reported) begin
                if ((after == AFTER_CORE_RESET) && (core_state == STATE_IDLE) && (value[2:0] !== STATE_IDLE)) begin
                    fail($sformatf("%s: STATUS reads %h after the core reset, with the core idle", what, value));
                    reported = 1'b1;
                end
                if ((after == AFTER_APB_RESET) && (value !== 32'd0)) begin
                    fail($sformatf("%s: STATUS reads %h, neither its reset value nor the core's %h", what, value,
                                   core_status()));
                    reported = 1'b1;
                end
            end
        end while (!shown && (access_end_edge < limit_edge));
        if (!shown || (access_end_edge > limit_edge)) begin
            fail($sformatf("%s: STATUS reads %h at pclk edge %0d, the core's %h was due by edge %0d", what, value,
                           access_end_edge, core_status(), limit_edge));
        end
    endtask

    // core in pass one with overflow set, and STATUS showing it
    task automatic run_pass_one();
        int cycles;
        if (core_state !== STATE_PASS1) begin
            expect_write("CMD 1", ADDR_CMD, 32'd1, 1'b0);
        end
        cycles = 0;
        while ((core_overflow !== 1'b1) && (cycles < RECOVERY_CYCLES)) begin
            next_cycle();
            cycles++;
        end
        check(core_state === STATE_PASS1, "pass one did not start");
        wait_status("pass one", pclk_edges + RECOVERY_CYCLES, AFTER_NOTHING);
    endtask

    task automatic run_idle();
        if (core_state !== STATE_IDLE) begin
            reset_both(4.0, 0.0, 12.0, 12.0);
            pulse_width = 0.0;
            irq_low_after_edge = NEVER;
            repeat (20) next_cycle();
        end
        wait_status("idle core", pclk_edges + RECOVERY_CYCLES, AFTER_NOTHING);
    endtask

    // reset pins
    int  core_fall_edge;
    int  core_rise_edge;
    real core_fall_time;
    int  apb_rise_edge;

    function automatic void note_pulse(input real width);
        if (pulse_width == 0.0) begin
            pulse_phase_clk = $realtime - last_clk_edge;
            pulse_phase_pclk = $realtime - last_pclk_edge;
            pulse_width = width;
        end
    endfunction

    task automatic core_pulse(input real delay, input real width);
        real fall;
        real rise;
        fall = clear_of_edges($realtime + delay);
        rise = clear_of_edges(fall + width);
        #(fall - $realtime);
        rst_n = 1'b0;
        core_fall_time = $realtime;
        core_fall_edge = pclk_edges;
        note_pulse(rise - fall);
        if (core_fall_edge + 7 < irq_low_after_edge) begin
            irq_low_after_edge = core_fall_edge + 7;
        end
        #(rise - $realtime);
        rst_n = 1'b1;
        core_rise_edge = pclk_edges;
    endtask

    task automatic apb_pulse(input real delay, input real width);
        real fall;
        real rise;
        fall = clear_of_edges($realtime + delay);
        rise = clear_of_edges(fall + width);
        #(fall - $realtime);
        presetn = 1'b0;
        apb_fall_edge = pclk_edges;
        note_pulse(rise - fall);
        if (apb_fall_edge + 4 < irq_low_after_edge) begin
            irq_low_after_edge = apb_fall_edge + 4;
        end
        shadow_list = 34'd0;
        shadow_table = 34'd0;
        commands_since_apb_reset = 0;
        #(rise - $realtime);
        presetn = 1'b1;
        apb_rise_edge = pclk_edges;
    endtask

    task automatic reset_both(input real delay, input real skew, input real core_length, input real apb_length);
        fork
            core_pulse(delay, core_length);
            apb_pulse(delay + skew, apb_length);
        join
    endtask

    task automatic begin_case(input string name);
        case_name = name;
        case_failed = 1'b0;
        pulse_width = 0.0;
        mode_phase_clk = -1.0;
        mode_reported = 1'b0;
        irq_low_after_edge = NEVER;
    endtask

    task automatic end_case();
        cases++;
        section_cases++;
        // both resets after a failure, so the next case starts clean
        if (case_failed) begin
            failed_cases++;
            section_failures++;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            modes_watched = 1'b0;
            if (test_mode !== 1'b1) begin
                #(clear_of_edges($realtime) - $realtime);
                test_mode = 1'b1;
            end
            pulse_width = 0.0;
            reset_both(1.0, 0.0, 12.0, 12.0);
            irq_low_after_edge = NEVER;
            repeat (20) next_cycle();
        end
    endtask

    task automatic end_section(input string name);
        $display("%s: %0d cases, %0d failed", name, section_cases, section_failures);
        section_cases = 0;
        section_failures = 0;
    endtask

    // sections
    task automatic apb_reset_alone();
        int start_delivered;
        logic [39:6] list_before;
        logic [39:6] table_before;
        bit toggle_high;
        bit first_is_cmd;
        for (int index = 0; index < APB_RESET_CASES; index++) begin
            toggle_high = ((index / 2) % 2) == 1;
            first_is_cmd = (index % 2) == 1;
            begin_case($sformatf("APB reset alone, case %0d", index));
            run_pass_one();
            expect_write("IRQ_EN", ADDR_IRQ_EN, 32'h0000_0007, 1'b0);
            expect_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, 32'hA5A5_A5C0 ^ (index << 6), 1'b0);
            expect_write("LIST_ADDR_HI", ADDR_LIST_ADDR_HI, 32'h0000_005A, 1'b0);
            expect_write("TABLE_ADDR_LO", ADDR_TABLE_ADDR_LO, 32'h3C3C_3C00 ^ (index << 6), 1'b0);
            expect_write("TABLE_ADDR_HI", ADDR_TABLE_ADDR_HI, 32'h0000_00C3, 1'b0);

            // a rejected CMD still flips the request toggle, so the reset meets both of its values
            if ((commands_since_apb_reset % 2 == 1) != toggle_high) begin
                expect_write("CMD 1 during pass one", ADDR_CMD, 32'd1, 1'b1);
            end
            next_cycle();
            check(irq === 1'b1, "irq low before the APB reset with overflow enabled");
            start_delivered = commands_delivered;
            list_before = pass_list_addr;
            table_before = pass_table_addr;

            apb_pulse(PCLK_PERIOD * sweep(index, 0.1), apb_width(index));
            if (first_is_cmd) begin
                expect_write("CMD 1 in the first cycle after APB reset", ADDR_CMD, 32'd1, 1'b1);
            end else begin
                expect_read("ID in the first cycle after APB reset", ADDR_ID, BLOCK_ID);
            end

            expect_read("IRQ_EN after APB reset", ADDR_IRQ_EN, 32'd0);
            expect_read("LIST_ADDR_LO after APB reset", ADDR_LIST_ADDR_LO, 32'd0);
            expect_read("LIST_ADDR_HI after APB reset", ADDR_LIST_ADDR_HI, 32'd0);
            expect_read("TABLE_ADDR_LO after APB reset", ADDR_TABLE_ADDR_LO, 32'd0);
            expect_read("TABLE_ADDR_HI after APB reset", ADDR_TABLE_ADDR_HI, 32'd0);
            wait_status("after APB reset", apb_rise_edge + RECOVERY_CYCLES, AFTER_APB_RESET);
            repeat (4) next_cycle();
            check(commands_delivered - start_delivered == (first_is_cmd ? 1 : 0),
                  $sformatf("%0d commands reached the core for %0d written", commands_delivered - start_delivered,
                            first_is_cmd ? 1 : 0));
            check((core_state === STATE_PASS1) && (pass_list_addr === list_before) && (pass_table_addr === table_before),
                  "the core's pass or its settings changed over the APB reset");
            end_case();
        end
        end_section("APB reset alone");
    endtask

    task automatic core_reset_waiting_cmd();
        logic [31:0] value;
        logic error;
        int cycle;
        int start_delivered;
        int start_accepted;
        int delivered;
        int accepted;
        for (int index = 0; index < WAITING_CMD_CASES; index++) begin
            cycle = index % 5;
            begin_case($sformatf("core reset in cycle %0d of a waiting CMD, case %0d", cycle, index));
            run_idle();
            expect_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, (index + 1) << 12, 1'b0);
            start_delivered = commands_delivered;
            start_accepted = commands_accepted;

            // cycle 0 is the setup phase, cycles 1 to 4 the access phase
            fork
                apb_access(1'b1, ADDR_CMD, 32'd1, value, error);
                core_pulse(PCLK_PERIOD * cycle + 0.05 + 4.7 * sweep(index, 0.3), core_width(index / 5));
            join
            delivered = commands_delivered - start_delivered;
            accepted = commands_accepted - start_accepted;

            if (access_end_edge > core_fall_edge) begin
                check(access_end_edge <= core_fall_edge + WAITING_CMD_EDGES,
                      $sformatf("the waiting CMD ended %0d pclk edges after rst_n fell", access_end_edge - core_fall_edge));
            end
            check(delivered <= 1, $sformatf("one CMD reached the core %0d times", delivered));
            check((delivered == 0) || (last_delivery < core_fall_time),
                  "the CMD reached the core after rst_n fell, so its pass was not abandoned");
            check((error !== 1'b0) || (accepted == 1), "CMD ended OKAY but the core accepted no command");
            check(error !== 1'bx, "CMD ended without a response");

            wait_status("after core reset", core_rise_edge + RECOVERY_CYCLES, AFTER_CORE_RESET);
            check(core_state === STATE_IDLE, "a pass runs after the core reset");
            end_case();
        end
        end_section("core reset against a waiting CMD");
    endtask

    task automatic core_reset_status();
        logic [31:0] value;
        logic error;
        int start_delivered;
        int start_accepted;
        bit watched;
        bit seen;
        int reads;
        bit pulse_over;
        for (int index = 0; index < STATUS_CASES; index++) begin
            watched = (index % 2) == 0;
            begin_case($sformatf("core reset during status transfers, case %0d", index));
            expect_write("IRQ_EN", ADDR_IRQ_EN, 32'h0000_0002, 1'b0);
            run_pass_one();
            next_cycle();
            check(irq === 1'b1, "irq low in pass one with overflow enabled");
            start_delivered = commands_delivered;
            start_accepted = commands_accepted;

            if (watched) begin
                // STATUS back to back from two cycles ahead of the pulse to two after it
                seen = 1'b0;
                reads = 0;
                pulse_over = 1'b0;
                fork
                    begin
                        core_pulse(2.0 * PCLK_PERIOD + PCLK_PERIOD * sweep(index, 0.7), core_width(index / 2));
                        pulse_over = 1'b1;
                    end
                    begin
                        // every other case shifts the reads by a cycle, so both edge parities set up a read
                        if ((index / 2) % 2 == 1) begin
                            next_cycle();
                        end
                        do begin
                            apb_access(1'b0, ADDR_STATUS, 32'd0, value, error);
                            reads++;
                            if (value[8] === 1'b1) begin
                                seen = 1'b1;
                                check(rst_n === 1'b0 || pulse_over, "core_reset reads 1 before rst_n fell");
                            end
                            if (pulse_over && (access_start_edge >= core_rise_edge + 2)) begin
                                check(value[8] === 1'b0, "core_reset still reads 1 two cycles after the pulse");
                            end
                            // the pulse covers two pclk edges, so a read set up after it finds the copies reset
                            if (pulse_over && (access_start_edge >= core_rise_edge)) begin
                                check(value[2:0] === STATE_IDLE,
                                      $sformatf("STATUS reads %h in the first reads after the core reset", value));
                            end
                        end while (!(pulse_over && (access_end_edge >= core_rise_edge + 2)));
                    end
                join
                check(seen, $sformatf("core_reset never read 1 in %0d reads across the pulse", reads));
            end else begin
                core_pulse(PCLK_PERIOD * sweep(index, 0.7), core_width(index / 2));
                if (index % 4 == 1) begin
                    apb_access(1'b0, ADDR_STATUS, 32'd0, value, error);
                    check((value[2:0] === STATE_IDLE) && (value[7:3] === 5'd0) && (error === 1'b0),
                          $sformatf("STATUS reads %h in the first cycle after core reset", value));
                end else begin
                    apb_access(1'b1, ADDR_CMD, 32'd1, value, error);
                    if (error === 1'b0) begin
                        irq_low_after_edge = NEVER;
                        check((commands_accepted - start_accepted == 1) && (core_state === STATE_PASS1),
                              "CMD in the first cycle after core reset ended OKAY without a pass");
                    end else begin
                        check(commands_delivered == start_delivered,
                              "CMD in the first cycle after core reset ended with pslverr but reached the core");
                    end
                end
            end

            wait_status("after core reset", core_rise_edge + RECOVERY_CYCLES, AFTER_CORE_RESET);
            expect_read("IRQ_EN kept over core reset", ADDR_IRQ_EN, 32'h0000_0002);
            check(commands_delivered - start_delivered <= ((index % 4 == 3) ? 1 : 0), "a command was invented");
            end_case();
        end
        end_section("core reset during status transfers");
    endtask

    task automatic both_resets();
        int start_delivered;
        real skew;
        for (int index = 0; index < BOTH_RESET_CASES; index++) begin
            case (index)
                0: skew = -2.1;
                1: skew = 0.3;
                2: skew = 3.3;
                3: skew = -0.4;
                4: skew = 1.9;
                default: skew = -4.2;
            endcase
            begin_case($sformatf("both resets, case %0d", index));
            expect_write("IRQ_EN", ADDR_IRQ_EN, 32'h0000_0002, 1'b0);
            run_pass_one();
            expect_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, 32'h0000_7700, 1'b0);
            next_cycle();
            start_delivered = commands_delivered;

            reset_both(5.0 + PCLK_PERIOD * sweep(index, 0.5), skew, core_width(index), apb_width(index + 1));
            expect_read("ID in the first cycle after both resets", ADDR_ID, BLOCK_ID);
            expect_read("IRQ_EN after both resets", ADDR_IRQ_EN, 32'd0);
            expect_read("LIST_ADDR_LO after both resets", ADDR_LIST_ADDR_LO, 32'd0);
            wait_status("after both resets",
                        ((apb_rise_edge > core_rise_edge) ? apb_rise_edge : core_rise_edge) + RECOVERY_CYCLES,
                        AFTER_CORE_RESET);
            check(core_state === STATE_IDLE, "the core left IDLE after both resets");
            check(commands_delivered == start_delivered, "a command was invented");
            expect_write("CMD 1 after both resets", ADDR_CMD, 32'd1, 1'b0);
            wait_status("pass one after both resets", pclk_edges + RECOVERY_CYCLES, AFTER_NOTHING);
            end_case();
        end
        end_section("both resets together");
    endtask

    task automatic mode_changes();
        int start_delivered;
        logic [31:0] records_before;
        real change;
        for (int index = 0; index < TEST_MODE_CASES; index++) begin
            begin_case($sformatf("change of test_mode, case %0d", index));
            expect_write("IRQ_EN", ADDR_IRQ_EN, 32'h0000_0002, 1'b0);
            run_pass_one();
            expect_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, 32'h0000_9900, 1'b0);
            repeat (20) next_cycle();
            start_delivered = commands_delivered;
            records_before = core_records;
            modes_watched = 1'b1;

            for (int step = 0; step < 2; step++) begin
                change = clear_of_edges($realtime + PCLK_PERIOD * sweep(2 * index + step, 0.2));
                #(change - $realtime);
                test_mode = (step == 1);
                if (mode_phase_clk < 0.0) begin
                    mode_phase_clk = $realtime - last_clk_edge;
                end
                next_cycle();
                repeat (6) begin
                    expect_read("STATUS", ADDR_STATUS, core_status());
                end
                expect_read("IRQ_EN", ADDR_IRQ_EN, 32'h0000_0002);
                expect_read("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, 32'h0000_9900);
                expect_write("CMD 1 during pass one", ADDR_CMD, 32'd1, 1'b1);
            end

            modes_watched = 1'b0;
            check(test_mode === 1'b1, "test_mode not restored");
            check((core_state === STATE_PASS1) && (core_records > records_before),
                  "the core's pass did not carry on over the change of test_mode");
            check(commands_delivered - start_delivered == 2,
                  $sformatf("%0d commands reached the core for 2 written", commands_delivered - start_delivered));
            end_case();
        end
        end_section("change of test_mode");
    endtask

    initial begin
        // power-up with both resets
        repeat (20) next_cycle();
        #(clear_of_edges($realtime) - $realtime);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (20) next_cycle();
        settled = 1'b1;
        expect_read("ID after power-up", ADDR_ID, BLOCK_ID);
        expect_read("STATUS after power-up", ADDR_STATUS, 32'd0);
        expect_read("IRQ_EN after power-up", ADDR_IRQ_EN, 32'd0);
        end_case();
        end_section("power-up");

        apb_reset_alone();
        core_reset_waiting_cmd();
        core_reset_status();
        both_resets();
        mode_changes();

        if (failed_cases == 0) begin
            $display("PASS test_mode_resets: %0d cases", cases);
        end else begin
            $display("FAIL test_mode_resets: %0d of %0d cases", failed_cases, cases);
        end
        $finish(0);
    end

    // watchdog
    initial begin
        #500us;
        fail("watchdog: the run did not finish");
        $display("FAIL test_mode_resets: %0d of %0d cases", failed_cases + 1, cases + 1);
        $finish(0);
    end

endmodule
