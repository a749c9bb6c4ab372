`timescale 1ns/1ps
module axi_write_memory (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         awvalid,
    output logic         awready,
    input  logic [39:0]  awaddr,
    input  logic [7:0]   awlen,
    input  logic [2:0]   awsize,
    input  logic [1:0]   awburst,
    input  logic [3:0]   awid,
    input  logic         awlock,
    input  logic [3:0]   awcache,
    input  logic [2:0]   awprot,
    input  logic [3:0]   awqos,
    input  logic         wvalid,
    output logic         wready,
    input  logic [255:0] wdata,
    input  logic [31:0]  wstrb,
    input  logic         wlast,
    output logic         bvalid,
    input  logic         bready,
    output logic [3:0]   bid,
    output logic [1:0]   bresp
);

    import bench_pkg::*;

    bit [39:0] burst_address [$];
    bit [7:0] burst_length [$];
    bit [255:0] beat_data [$];
    bit [31:0] beat_strobe [$];
    bit beat_last [$];
    int beat_number = 0;
    bit [15:0] line_entries = '0;
    longint unsigned response_due [$];
    bit [1:0] response_code [$];
    longint unsigned cycle = 0;

    bit address_waiting = 0;
    logic [39:0] held_address;
    logic [7:0] held_length;
    bit data_waiting = 0;
    logic [255:0] held_data;
    logic [31:0] held_strobe;
    logic held_last;

    // bytes without strobe carry no defined value, so only strobed bytes must hold
    function automatic bit beat_changed();
        for (int lane = 0; lane < 32; lane++)
            if (held_strobe[lane] && wdata[8 * lane +: 8] !== held_data[8 * lane +: 8])
                return 1;
        return wstrb !== held_strobe || wlast !== held_last;
    endfunction

    initial begin
        awready = 0;
        wready = 0;
        bvalid = 0;
        bid = '0;
        bresp = '0;
    end

    function automatic void take_address();
        if ($isunknown({awaddr, awlen}))
            fail("AWADDR or AWLEN unknown on an address handshake");
        if (awsize !== 3'd5)
            fail($sformatf("AWSIZE %0d at %010h", awsize, awaddr));
        if (awburst !== 2'd1)
            fail($sformatf("AWBURST %0d at %010h", awburst, awaddr));
        if (awlen !== 8'd0 && awlen !== 8'd1)
            fail($sformatf("AWLEN %0d at %010h", awlen, awaddr));
        if (awid !== 4'd0 || awlock !== 1'b0 || awcache !== 4'b0011 || awprot !== 3'd0 || awqos !== 4'd0)
            fail($sformatf("constant AW field wrong at %010h: id %h lock %b cache %h prot %h qos %h",
                           awaddr, awid, awlock, awcache, awprot, awqos));
        if (awaddr[4:0] != 0)
            fail($sformatf("burst address %010h not 32-byte aligned", awaddr));
        if (awlen == 8'd1 && awaddr[5] != 0)
            fail($sformatf("two-beat burst at %010h does not start a 64-byte line", awaddr));
        if ({1'b0, awaddr[11:0]} + 13'd32 * (13'(awlen) + 13'd1) > 13'd4096)
            fail($sformatf("burst at %010h of %0d beats crosses 4 KB", awaddr, awlen + 1));
        burst_address.push_back(awaddr);
        burst_length.push_back(awlen);
        if (first_address_time < 0.0)
            first_address_time = $realtime;
    endfunction

    function automatic void take_beat();
        int entries;
        entries = 0;
        for (int group = 0; group < 8; group++)
            if (wstrb[4 * group +: 4] != 0)
                entries++;
        if (wstrb == 0)
            fail("write beat without any strobe");
        if ($isunknown({wstrb, wlast}))
            fail("WSTRB or WLAST unknown on a write beat");
        for (int lane = 0; lane < 32; lane++)
            if (wstrb[lane] === 1'b1 && $isunknown(wdata[8 * lane +: 8])) begin
                fail($sformatf("strobed byte %0d of a write beat is unknown", lane));
                break;
            end
        beat_data.push_back(wdata);
        beat_strobe.push_back(wstrb);
        beat_last.push_back(wlast);
        beat_time.push_back($realtime);
        beat_entries.push_back(entries);
    endfunction

    // pair beats with addresses in order, as data may lead its address
    function automatic void match_beats();
        while (burst_address.size() > 0 && beat_data.size() > 0) begin
            longint unsigned address;
            bit expected_last;
            address = longint'(burst_address[0]) + 32 * beat_number;
            expected_last = beat_number == int'(burst_length[0]);
            if (beat_last[0] != expected_last)
                fail($sformatf("WLAST %0b on beat %0d of the burst at %010h (AWLEN %0d)",
                               beat_last[0], beat_number, burst_address[0], burst_length[0]));
            memory_write(address, beat_data[0], beat_strobe[0]);
            for (int group = 0; group < 8; group++)
                if (beat_strobe[0][4 * group +: 4] != 0)
                    line_entries[8 * address[5] + group] = 1'b1;
            void'(beat_data.pop_front());
            void'(beat_strobe.pop_front());
            void'(beat_last.pop_front());
            if (expected_last) begin
                void'(burst_address.pop_front());
                void'(burst_length.pop_front());
                beat_number = 0;
                burst_line.push_back(address >> 6);
                burst_mask.push_back(line_entries);
                line_entries = '0;
                response_due.push_back(cycle + random_below(response_delay_max + 1));
                response_code.push_back(random_percent(error_response_percent) ? 2'b10 : 2'b00);
            end else begin
                beat_number++;
            end
        end
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            burst_address.delete();
            burst_length.delete();
            beat_data.delete();
            beat_strobe.delete();
            beat_last.delete();
            response_due.delete();
            response_code.delete();
            beat_number = 0;
            line_entries = '0;
            address_waiting = 0;
            data_waiting = 0;
            holding_wready = 0;
            awready <= 0;
            wready <= 0;
            bvalid <= 0;
            bresp <= '0;
        end else begin
            // a valid stays, unchanged, until its handshake
            if (address_waiting && (awvalid !== 1'b1 || awaddr !== held_address || awlen !== held_length))
                fail("AWVALID or the address changed before AWREADY");
            if (data_waiting && (wvalid !== 1'b1 || beat_changed()))
                fail($sformatf("WVALID or the beat changed before WREADY: valid %b strobe %h, held %h", wvalid, wstrb, held_strobe));
            if ($isunknown({awvalid, wvalid, bready}))
                fail("AXI valid or ready unknown out of reset");

            if (awvalid && awready)
                take_address();
            if (wvalid && wready) begin
                take_beat();
                if (hold_wready_in_burst && !wlast)
                    holding_wready = 1;
            end
            if (bvalid && bready) begin
                responses++;
                if (bresp != 2'b00)
                    error_responses++;
            end
            match_beats();

            address_waiting = awvalid && !awready;
            held_address = awaddr;
            held_length = awlen;
            data_waiting = wvalid && !wready;
            held_data = wdata;
            held_strobe = wstrb;
            held_last = wlast;

            awready <= !hold_ready && random_percent(awready_percent);
            wready <= !hold_ready && !holding_wready && random_percent(wready_percent);
            if (!bvalid || bready) begin
                if (response_due.size() > 0 && response_due[0] <= cycle) begin
                    bvalid <= 1;
                    bresp <= response_code[0];
                    void'(response_due.pop_front());
                    void'(response_code.pop_front());
                end else begin
                    bvalid <= 0;
                    bresp <= '0;
                end
            end
        end
    end

endmodule
