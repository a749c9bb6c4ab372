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

    localparam int PASS_CYCLES = 40;
    localparam int HANG_CYCLES = 100;
    localparam int NEVER = 32'h7FFF_FFFF;

    localparam int APB_RESET_CASES = 48;
    localparam int SHORT_APB_RESET_CASES = 48;
    localparam int WAITING_CMD_CASES = 50;
    localparam int SHORT_CORE_RESET_CASES = 80;
    localparam int STATUS_CASES = 48;
    localparam int NESTED_RESET_CASES = 16;
    localparam int BOTH_RESET_CASES = 6;
    localparam int TEST_MODE_CASES = 4;
    localparam int MODE_AFTER_RESET_CASES = 6;

    // bounds in pclk edges
    localparam int HANDSHAKE_CYCLES = 10;
    // a CMD held for the handshake is given the wait states of a CMD outside reset after it
    localparam int CMD_WAIT_STATES = 4;
    localparam int WAITING_CMD_EDGES = 5;
    localparam int STATUS_AGE_CYCLES = 16;
    localparam int APB_QUIET_EDGES = 1;
    localparam int CORE_IRQ_EDGES = 7;
    localparam int SEQUENCER_WATCH_CYCLES = 60;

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
        .clk              (clk),
        .pclk             (pclk),
        .rst_n            (rst_n),
        .presetn          (presetn),
        .test_mode        (test_mode),
        .core_rst_n       (core_rst_n),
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
        .pclk             (pclk),
        .apb_rst_n        (apb_rst_n),
        .apb_cdc_rst_n    (apb_cdc_rst_n),
        .apb_cross_rst_n  (apb_cross_rst_n),
        .apb_port_rst_n   (apb_port_rst_n),
        .core_in_reset    (core_in_reset),
        .core_reset_shown (core_reset_shown),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .irq              (irq),
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .core_cdc_rst_n   (core_cdc_rst_n),
        .core_cross_rst_n (core_cross_rst_n),
        .apb_in_reset     (apb_in_reset),
        .core_cmd_valid   (core_cmd_valid),
        .core_cmd_code    (core_cmd_code),
        .core_list_addr   (core_list_addr),
        .core_table_addr  (core_table_addr),
        .core_cmd_accept  (core_cmd_accept),
        .core_state       (core_state),
        .core_overflow    (core_overflow),
        .core_axi_error   (1'b0),
        .core_records     (core_records),
        .core_bursts      (32'd0),
        .core_dropped     (32'd0)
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

    function automatic int later(input int first, input int second);
        return (first > second) ? first : second;
    endfunction

    // reset pins, as pclk edge counts: a pin edge falls between edge n and n + 1
    int  core_fall_edge = 0;
    int  core_rise_edge = NEVER;
    int  previous_core_rise_edge = -NEVER;
    real core_rise_time = 0.0;
    bit  core_pulse_long = 1'b1;
    int  core_falls = 0;
    int  apb_fall_edge = 0;
    int  apb_rise_edge = NEVER;
    real apb_rise_time = 0.0;
    int  apb_resets = 0;

    // core_reset registered on edge k: 1 must read 1, 0 must read 0, -1 either
    function automatic int core_reset_rule(input int k);
        int view_start;
        if ((apb_rise_edge != NEVER) && (k >= apb_rise_edge) && (k <= apb_rise_edge + 1)) begin
            return 0;
        end
        if (k <= core_fall_edge + 1) begin
            return (k >= previous_core_rise_edge + 3) ? 0 : -1;
        end
        if ((core_rise_edge != NEVER) && (k >= core_rise_edge + 3)) begin
            return 0;
        end
        // no bound for an APB reset within the pulse, so its rise counts as a fall of the pin
        view_start = core_fall_edge;
        if ((apb_rise_edge != NEVER) && (apb_rise_edge > core_fall_edge)) begin
            view_start = apb_rise_edge;
        end
        if (core_pulse_long && (k >= view_start + 3) && ((core_rise_edge == NEVER) || (k <= core_rise_edge + 1))) begin
            return 1;
        end
        return -1;
    endfunction

    // monitors
    bit settled = 1'b0;
    bit modes_watched = 1'b0;
    bit mode_reported = 1'b0;
    bit irq_at_change = 1'b0;
    int irq_low_after_edge = NEVER;

    always @(posedge pclk) begin
        pclk_edges++;
        last_pclk_edge = $realtime;
        if (settled && ((^{apb_pready, apb_pslverr, irq, core_in_reset, apb_rst_n, apb_cdc_rst_n}) === 1'bx)) begin
            fail("unknown control value in the pclk domain");
        end
        if ((presetn === 1'b0) && (pclk_edges > apb_fall_edge + APB_QUIET_EDGES) &&
            ((apb_pready !== 1'b0) || (irq !== 1'b0))) begin
            fail("apb_pready or irq high after the first pclk edge of APB reset");
        end
        if ((pclk_edges > irq_low_after_edge) && (irq !== 1'b0)) begin
            fail("irq high after a reset removed its cause");
            irq_low_after_edge = NEVER;
        end
        if (modes_watched && !mode_reported) begin
            if ((apb_rst_n !== 1'b1) || (apb_cdc_rst_n !== 1'b1) || (core_in_reset !== 1'b0)) begin
                fail("the APB domain saw a reset on a change of test_mode");
                mode_reported = 1'b1;
            end else if (irq_at_change && (irq !== 1'b1)) begin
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
    int          accepted_at_core_fall = 0;
    logic [39:6] shadow_list = 34'd0;
    logic [39:6] shadow_table = 34'd0;

    // an accepted start may raise irq again, so it ends the watch that a reset set up
    always @(posedge clk) begin
        if (settled && (core_rst_n === 1'b1) && (core_cmd_valid === 1'b1)) begin
            commands_delivered++;
            if (core_cmd_accept) begin
                commands_accepted++;
                irq_low_after_edge = NEVER;
            end
            if ((core_cmd_code != 2'd1) && (core_cmd_code != 2'd2)) begin
                fail($sformatf("invented command with code %0d reached the core", core_cmd_code));
            end else if ((core_list_addr !== shadow_list) || (core_table_addr !== shadow_table)) begin
                fail("command reached the core with addresses that were never written");
            end
        end
    end

    // STATUS reads
    function automatic void check_status_read(input logic [31:0] value, input int registered_edge);
        int rule;
        rule = core_reset_rule(registered_edge);
        if ((rule == 1) && (value[8] !== 1'b1)) begin
            fail($sformatf("STATUS reads %h with core_reset 0, %0d pclk edges after rst_n fell", value,
                           registered_edge - core_fall_edge));
        end
        if ((rule == 0) && (value[8] !== 1'b0)) begin
            fail($sformatf("STATUS reads %h with core_reset 1 outside the core reset", value));
        end
        if ((value[8] === 1'b1) && (value[7:0] !== 8'd0)) begin
            fail($sformatf("STATUS reads %h, core_reset 1 with a state or flag", value));
        end
        // after a reset of two pclk cycles or more the copies stay reset until a snapshot of the idle core arrives
        if (core_pulse_long && (registered_edge >= core_fall_edge + 3) && (commands_accepted == accepted_at_core_fall) &&
            (value[7:0] !== 8'd0)) begin
            fail($sformatf("STATUS reads %h after the core reset, with the core idle", value));
        end
    endfunction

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
        int setup_edge;
        int limit_edge;
        int registered_edge;
        int apb_resets_before;
        int accepted_before;
        bit cmd_write;
        bit cmd_started;
        bit waiting_at_fall;
        bit cut;
        cmd_write = write && (address == ADDR_CMD);
        cmd_started = cmd_write && ((data[1:0] == 2'd1) || (data[1:0] == 2'd2));
        apb_resets_before = apb_resets;
        cut = presetn !== 1'b1;
        accepted_before = commands_accepted;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        access_start_edge = pclk_edges;
        setup_edge = access_start_edge + 1;
        if (cmd_started) begin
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
        // an access that ends on the first edge after presetn falls was not held by it
        cut = ((apb_resets != apb_resets_before) || cut) && (presetn === 1'b1);
        if (cycles >= HANG_CYCLES) begin
            fail($sformatf("access to %h never ended", address));
            error = 1'bx;
        end
        #0.2;
        access_end_edge = pclk_edges;
        apb_psel = 1'b0;
        apb_penable = 1'b0;

        // when it may end
        // no bound for an access cut by an APB reset, so it starts on the first edge after presetn rises
        waiting_at_fall = cmd_write && (core_falls > 0) && (setup_edge <= core_fall_edge) &&
                          (access_end_edge > core_fall_edge);
        if (waiting_at_fall) begin
            limit_edge = core_fall_edge + WAITING_CMD_EDGES;
        end else if (cmd_write && ((core_rise_edge == NEVER) || (apb_rise_edge == NEVER))) begin
            limit_edge = NEVER;
        end else if (cmd_write) begin
            limit_edge = later(later(setup_edge, cut ? apb_rise_edge + 1 : 0),
                               later(core_rise_edge, apb_rise_edge) + HANDSHAKE_CYCLES) + 1 + CMD_WAIT_STATES;
        end else if (cut) begin
            limit_edge = apb_rise_edge + 2;
        end else begin
            limit_edge = setup_edge + 1;
        end
        if ((error !== 1'bx) && (access_end_edge > limit_edge)) begin
            fail($sformatf("access to %h ended on pclk edge %0d, due by edge %0d", address, access_end_edge,
                           limit_edge));
        end

        // how it may end
        registered_edge = cut ? apb_rise_edge : access_start_edge;
        if (cmd_started && !cut && (core_reset_rule(registered_edge) == 1)) begin
            check(error === 1'b1, "CMD set up while core_reset reads 1 ended without pslverr");
        end
        // the exception is a command the core took just before the reset reached it
        if (waiting_at_fall && cmd_started && (error === 1'b0)) begin
            check(accepted_at_core_fall > accepted_before,
                  "CMD waiting when rst_n fell ended OKAY, with no command accepted before the fall");
        end
        if (!write && (address == ADDR_STATUS) && (error === 1'b0)) begin
            check_status_read(read_data, registered_edge);
        end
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

    // STATUS until it shows the core, as every read registered from due_edge on must
    task automatic wait_status(input string what, input int due_edge, input bit after_apb_reset);
        logic [31:0] value;
        logic error;
        bit shown;
        bit reported;
        shown = 1'b0;
        reported = 1'b0;
        do begin
            apb_access(1'b0, ADDR_STATUS, 32'd0, value, error);
            shown = (value === core_status()) && (error === 1'b0);
            if (!shown && after_apb_reset && !reported && (value !== 32'd0)) begin
                fail($sformatf("%s: STATUS reads %h, neither its reset value nor the core's %h", what, value,
                               core_status()));
                reported = 1'b1;
            end
        end while (!shown && (access_start_edge < due_edge) && (error !== 1'bx));
        if (!shown) begin
            fail($sformatf("%s: STATUS reads %h at pclk edge %0d, the core's %h was due from edge %0d", what, value,
                           access_start_edge, core_status(), due_edge));
        end
    endtask

    function automatic int handshake_due();
        if ((core_rise_edge == NEVER) || (apb_rise_edge == NEVER)) begin
            return NEVER;
        end
        return later(core_rise_edge, apb_rise_edge) + HANDSHAKE_CYCLES;
    endfunction

    // STATUS renews a flag within the age of its copy
    task automatic settle_pass_one();
        int cycles;
        cycles = 0;
        while ((core_overflow !== 1'b1) && (cycles < PASS_CYCLES)) begin
            next_cycle();
            cycles++;
        end
        check(core_state === STATE_PASS1, "pass one did not start");
        wait_status("pass one", pclk_edges + STATUS_AGE_CYCLES, 1'b0);
    endtask

    // core in pass one with overflow set, and STATUS showing it
    task automatic run_pass_one();
        if (core_state !== STATE_PASS1) begin
            expect_write("CMD 1", ADDR_CMD, 32'd1, 1'b0);
        end
        settle_pass_one();
    endtask

    task automatic run_idle();
        if (core_state !== STATE_IDLE) begin
            reset_both(4.0, 0.0, 12.0, 12.0);
            pulse_width = 0.0;
            irq_low_after_edge = NEVER;
            repeat (20) next_cycle();
        end
        wait_status("idle core", later(pclk_edges, handshake_due()), 1'b0);
    endtask

    // reset pulses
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
        core_falls++;
        core_fall_edge = pclk_edges;
        if (core_rise_edge != NEVER) begin
            previous_core_rise_edge = core_rise_edge;
        end
        core_rise_edge = NEVER;
        core_pulse_long = (rise - fall) >= 2.0 * PCLK_PERIOD;
        accepted_at_core_fall = commands_accepted;
        note_pulse(rise - fall);
        if (core_fall_edge + CORE_IRQ_EDGES < irq_low_after_edge) begin
            irq_low_after_edge = core_fall_edge + CORE_IRQ_EDGES;
        end
        #(rise - $realtime);
        rst_n = 1'b1;
        core_rise_time = $realtime;
        core_rise_edge = pclk_edges;
    endtask

    task automatic apb_pulse(input real delay, input real width);
        real fall;
        real rise;
        fall = clear_of_edges($realtime + delay);
        rise = clear_of_edges(fall + width);
        #(fall - $realtime);
        presetn = 1'b0;
        apb_resets++;
        apb_fall_edge = pclk_edges;
        apb_rise_edge = NEVER;
        note_pulse(rise - fall);
        if (apb_fall_edge + APB_QUIET_EDGES < irq_low_after_edge) begin
            irq_low_after_edge = apb_fall_edge + APB_QUIET_EDGES;
        end
        shadow_list = 34'd0;
        shadow_table = 34'd0;
        commands_since_apb_reset = 0;
        #(rise - $realtime);
        presetn = 1'b1;
        apb_rise_time = $realtime;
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
            wait_status("after APB reset", handshake_due(), 1'b1);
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

    task automatic cmd_after_short_apb_reset();
        logic [31:0] value;
        logic error;
        int start_delivered;
        int start_accepted;
        int edges_after;
        for (int index = 0; index < SHORT_APB_RESET_CASES; index++) begin
            edges_after = index % 4;
            begin_case($sformatf("CMD set up %0d edges after the first one after a short APB reset, case %0d",
                                 edges_after, index));
            run_idle();
            start_delivered = commands_delivered;
            start_accepted = commands_accepted;

            apb_pulse(PCLK_PERIOD * sweep(index, 0.35), 10.0 + 2.0 * sweep(index, 0.15));
            repeat (edges_after) next_cycle();
            apb_access(1'b1, ADDR_CMD, 32'd1, value, error);
            check(error === 1'b0, $sformatf("CMD 1 to the idle core ends with pslverr %b", error));
            expect_read("ID after the CMD", ADDR_ID, BLOCK_ID);

            repeat (20) next_cycle();
            check(commands_accepted - start_accepted == ((error === 1'b0) ? 1 : 0),
                  $sformatf("CMD ended with pslverr %b and the core took %0d commands", error,
                            commands_accepted - start_accepted));
            check(commands_delivered - start_delivered == commands_accepted - start_accepted,
                  "a command reached the core and was refused");
            if (error === 1'b0) begin
                settle_pass_one();
            end else begin
                wait_status("after APB reset", later(pclk_edges, handshake_due()), 1'b1);
            end
            end_case();
        end
        end_section("CMD after a short APB reset");
    endtask

    // CMD 1 to the idle core, with rst_n falling delay ns after the CMD is driven
    task automatic cmd_against_core_pulse(input real delay, input real width);
        logic [31:0] value;
        logic error;
        int start_delivered;
        int start_accepted;
        int accepted_after_fall;
        run_idle();
        start_delivered = commands_delivered;
        start_accepted = commands_accepted;

        fork
            apb_access(1'b1, ADDR_CMD, 32'd1, value, error);
            core_pulse(delay, width);
        join
        check(error !== 1'bx, "CMD ended without a response");
        check(commands_delivered - start_delivered <= 1,
              $sformatf("one CMD reached the core %0d times", commands_delivered - start_delivered));
        accepted_after_fall = commands_accepted - accepted_at_core_fall;
        if (error === 1'b1) begin
            check(accepted_after_fall == 0, "CMD ended with pslverr, but the core took it after rst_n fell");
        end else begin
            check(commands_accepted - start_accepted == 1, "CMD ended OKAY, but the core took no command");
        end

        // a late start would show here
        repeat (SEQUENCER_WATCH_CYCLES) next_cycle();
        accepted_after_fall = commands_accepted - accepted_at_core_fall;
        check(commands_accepted - start_accepted <= 1,
              $sformatf("the core took %0d commands for one CMD", commands_accepted - start_accepted));
        if (error === 1'b1) begin
            check((accepted_after_fall == 0) && (core_state === STATE_IDLE),
                  "a pass started after a CMD that ended with pslverr");
        end else if (accepted_after_fall == 0) begin
            check(core_state === STATE_IDLE, "a pass runs after the core reset");
        end else begin
            check(core_state === STATE_PASS1, "the pass of a CMD that ended OKAY is not running");
        end
        wait_status("after core reset", later(pclk_edges, handshake_due()), 1'b0);
    endtask

    task automatic core_reset_waiting_cmd();
        int cycle;
        for (int index = 0; index < WAITING_CMD_CASES; index++) begin
            cycle = index % 5;
            begin_case($sformatf("core reset in cycle %0d of a waiting CMD, case %0d", cycle, index));
            expect_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, (index + 1) << 12, 1'b0);
            // cycle 0 is the setup phase, cycles 1 to 4 the access phase
            cmd_against_core_pulse(PCLK_PERIOD * cycle + 0.05 + 4.7 * sweep(index, 0.3), core_width(index / 5));
            end_case();
        end
        end_section("core reset against a waiting CMD");
    endtask

    task automatic short_core_reset_cmd();
        real delay;
        for (int index = 0; index < SHORT_CORE_RESET_CASES; index++) begin
            begin_case($sformatf("short core reset across a CMD, case %0d", index));
            expect_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, (index + 1) << 13, 1'b0);
            // the setup edge comes 4.8 ns after the CMD is driven, and half the cases fall within 1 ns of it
            if (index % 2 == 0) begin
                delay = 3.8 + 2.0 * sweep(index, 0.2);
            end else begin
                delay = 4.8 + 15.0 * sweep(index, 0.6);
            end
            cmd_against_core_pulse(delay, 2.0 * CLK_PERIOD + CLK_PERIOD * sweep(index, 0.45));
            end_case();
        end
        end_section("short core reset across a CMD");
    endtask

    task automatic core_reset_status();
        logic [31:0] value;
        logic error;
        logic [31:0] status_before;
        int start_delivered;
        int start_accepted;
        bit watched;
        bit pulse_over;
        bit accepted;
        for (int index = 0; index < STATUS_CASES; index++) begin
            watched = (index % 2) == 0;
            begin_case($sformatf("core reset during status transfers, case %0d", index));
            expect_write("IRQ_EN", ADDR_IRQ_EN, 32'h0000_0002, 1'b0);
            run_pass_one();
            next_cycle();
            check(irq === 1'b1, "irq low in pass one with overflow enabled");
            start_delivered = commands_delivered;
            start_accepted = commands_accepted;
            status_before = core_status();
            accepted = 1'b0;

            if (watched) begin
                // STATUS back to back from two cycles ahead of the pulse until core_reset must read 0 again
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
                            if (core_reset_rule(access_start_edge) == -1) begin
                                check((value === status_before) || (value[7:0] === 8'd0),
                                      $sformatf("STATUS reads %h around the core reset", value));
                            end
                        end while (!(pulse_over && (access_start_edge >= core_rise_edge + 3)));
                    end
                join
            end else begin
                core_pulse(PCLK_PERIOD * sweep(index, 0.7), core_width(index / 2));
                if (index % 4 == 1) begin
                    apb_access(1'b0, ADDR_STATUS, 32'd0, value, error);
                    check((error === 1'b0) && ((value === status_before) || (value[7:0] === 8'd0)),
                          $sformatf("STATUS reads %h in the first cycle after core reset", value));
                end else begin
                    apb_access(1'b1, ADDR_CMD, 32'd1, value, error);
                    if (error === 1'b0) begin
                        accepted = 1'b1;
                        check((commands_accepted - start_accepted == 1) && (core_state === STATE_PASS1),
                              "CMD in the first cycle after core reset ended OKAY without a pass");
                    end else begin
                        check(commands_delivered == start_delivered,
                              "CMD in the first cycle after core reset ended with pslverr but reached the core");
                    end
                end
            end

            if (accepted) begin
                settle_pass_one();
            end else begin
                wait_status("after core reset", later(pclk_edges, handshake_due()), 1'b0);
            end
            expect_read("IRQ_EN kept over core reset", ADDR_IRQ_EN, 32'h0000_0002);
            check(commands_delivered - start_delivered <= ((index % 4 == 3) ? 1 : 0), "a command was invented");
            end_case();
        end
        end_section("core reset during status transfers");
    endtask

    task automatic nested_resets();
        logic [31:0] value;
        logic error;
        int start_delivered;
        bit apb_inside;
        bit pulses_over;
        real start;
        for (int index = 0; index < NESTED_RESET_CASES; index++) begin
            apb_inside = (index % 2) == 0;
            begin_case($sformatf("%s, case %0d", apb_inside ? "APB reset within a core reset" :
                                 "core reset within an APB reset", index));
            expect_write("IRQ_EN", ADDR_IRQ_EN, 32'h0000_0002, 1'b0);
            run_pass_one();
            next_cycle();
            start_delivered = commands_delivered;

            // STATUS back to back from before the outer pulse until the handshake has ended
            pulses_over = 1'b0;
            start = 2.0 * PCLK_PERIOD + PCLK_PERIOD * sweep(index, 0.3);
            fork
                begin
                    if (apb_inside) begin
                        fork
                            core_pulse(start, 60.0 + 20.0 * sweep(index, 0.8));
                            apb_pulse(start + 15.0 + 25.0 * sweep(index, 0.55), 10.0 + 5.0 * sweep(index, 0.1));
                        join
                    end else begin
                        fork
                            apb_pulse(start, 60.0 + 20.0 * sweep(index, 0.8));
                            core_pulse(start + 10.0 + 25.0 * sweep(index, 0.55), 10.0 + 10.0 * sweep(index, 0.1));
                        join
                    end
                    pulses_over = 1'b1;
                end
                begin
                    do begin
                        apb_access(1'b0, ADDR_STATUS, 32'd0, value, error);
                    end while (!(pulses_over && (access_start_edge >= handshake_due())) && (error !== 1'bx));
                end
            join

            wait_status("after both resets", handshake_due(), 1'b1);
            expect_read("IRQ_EN after APB reset", ADDR_IRQ_EN, 32'd0);
            check(core_state === STATE_IDLE, "the core left IDLE after its reset");
            check(commands_delivered == start_delivered, "a command was invented");
            end_case();
        end
        end_section("one reset within the other");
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
            wait_status("after both resets", handshake_due(), 1'b1);
            check(core_state === STATE_IDLE, "the core left IDLE after both resets");
            check(commands_delivered == start_delivered, "a command was invented");
            expect_write("CMD 1 after both resets", ADDR_CMD, 32'd1, 1'b0);
            settle_pass_one();
            end_case();
        end
        end_section("both resets together");
    endtask

    task automatic change_test_mode(input real when, input bit value);
        #(clear_of_edges(when) - $realtime);
        irq_at_change = irq;
        modes_watched = 1'b1;
        test_mode = value;
        if (mode_phase_clk < 0.0) begin
            mode_phase_clk = $realtime - last_clk_edge;
        end
    endtask

    task automatic mode_changes();
        int start_delivered;
        logic [31:0] records_before;
        for (int index = 0; index < TEST_MODE_CASES; index++) begin
            begin_case($sformatf("change of test_mode, case %0d", index));
            expect_write("IRQ_EN", ADDR_IRQ_EN, 32'h0000_0002, 1'b0);
            run_pass_one();
            expect_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, 32'h0000_9900, 1'b0);
            repeat (20) next_cycle();
            start_delivered = commands_delivered;
            records_before = core_records;

            for (int step = 0; step < 2; step++) begin
                change_test_mode($realtime + PCLK_PERIOD * sweep(2 * index + step, 0.2), step == 1);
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

    task automatic mode_changes_after_reset();
        int start_delivered;
        int kind;
        logic [2:0] state_before;
        logic [31:0] list_written;
        real last_rise;
        for (int index = 0; index < MODE_AFTER_RESET_CASES; index++) begin
            kind = index % 3;
            case (kind)
                0: begin_case($sformatf("change of test_mode after an APB reset, case %0d", index));
                1: begin_case($sformatf("change of test_mode after a core reset, case %0d", index));
                default: begin_case($sformatf("change of test_mode after both resets, case %0d", index));
            endcase
            expect_write("IRQ_EN", ADDR_IRQ_EN, 32'h0000_0002, 1'b0);
            run_pass_one();
            list_written = 32'h0000_9900 + (index << 6);
            expect_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, list_written, 1'b0);
            next_cycle();

            case (kind)
                0: apb_pulse(PCLK_PERIOD * sweep(index, 0.4), 12.0);
                1: core_pulse(PCLK_PERIOD * sweep(index, 0.4), 12.0);
                default: reset_both(PCLK_PERIOD * sweep(index, 0.4), 0.7, 12.0, 12.0);
            endcase
            pulse_width = 0.0;
            irq_low_after_edge = NEVER;
            if (kind != 1) begin
                expect_write("IRQ_EN", ADDR_IRQ_EN, 32'h0000_0002, 1'b0);
                expect_write("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, list_written, 1'b0);
            end
            start_delivered = commands_delivered;
            state_before = core_state;
            last_rise = (kind == 1) ? core_rise_time : ((kind == 0) ? apb_rise_time :
                        ((core_rise_time > apb_rise_time) ? core_rise_time : apb_rise_time));

            // from ten to twelve pclk cycles after the last pin rose
            for (int step = 0; step < 2; step++) begin
                if (step == 0) begin
                    change_test_mode(last_rise + PCLK_PERIOD * (10.0 + 2.0 * sweep(index, 0.25)), 1'b0);
                end else begin
                    change_test_mode($realtime + PCLK_PERIOD * sweep(index, 0.65), 1'b1);
                end
                next_cycle();
                repeat (3) begin
                    expect_read("STATUS", ADDR_STATUS, core_status());
                end
                expect_read("IRQ_EN", ADDR_IRQ_EN, 32'h0000_0002);
                expect_read("LIST_ADDR_LO", ADDR_LIST_ADDR_LO, list_written);
            end

            modes_watched = 1'b0;
            check(core_state === state_before, "the core's state changed over the change of test_mode");
            check(commands_delivered == start_delivered, "a command was invented");
            end_case();
        end
        end_section("change of test_mode after a reset");
    endtask

    initial begin
        // power-up with both resets
        repeat (20) next_cycle();
        #(clear_of_edges($realtime) - $realtime);
        rst_n = 1'b1;
        presetn = 1'b1;
        core_rise_time = $realtime;
        core_rise_edge = pclk_edges;
        apb_rise_time = $realtime;
        apb_rise_edge = pclk_edges;
        repeat (20) next_cycle();
        settled = 1'b1;
        expect_read("ID after power-up", ADDR_ID, BLOCK_ID);
        expect_read("STATUS after power-up", ADDR_STATUS, 32'd0);
        expect_read("IRQ_EN after power-up", ADDR_IRQ_EN, 32'd0);
        end_case();
        end_section("power-up");

        apb_reset_alone();
        cmd_after_short_apb_reset();
        core_reset_waiting_cmd();
        short_core_reset_cmd();
        core_reset_status();
        nested_resets();
        both_resets();
        mode_changes();
        mode_changes_after_reset();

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
