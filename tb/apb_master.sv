`timescale 1ns/1ps
module apb_master (
    input  logic        pclk,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [11:0] paddr,
    output logic [31:0] pwdata,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr
);

    import bench_pkg::*;

    localparam int WAIT_LIMIT = 400;

    bit in_access = 0;
    int wait_cycles = 0;

    initial begin
        psel = 0;
        penable = 0;
        pwrite = 0;
        paddr = '0;
        pwdata = '0;
    end

    // setup phase on the next pclk edge, then wait in the access phase for pready
    task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output bit timed_out);
        int waited;
        @(posedge pclk);
        psel <= 1;
        penable <= 0;
        pwrite <= write;
        paddr <= address;
        pwdata <= data;
        @(posedge pclk);
        penable <= 1;
        in_access = 1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (pready !== 1'b1 && waited < WAIT_LIMIT);
        timed_out = pready !== 1'b1;
        wait_cycles = waited - 1;
        read_data = prdata;
        error = pslverr === 1'b1;
        if (timed_out)
            fail($sformatf("APB %s at %03h got no pready in %0d pclk cycles", write ? "write" : "read", address, WAIT_LIMIT));
        else if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata)))
            fail($sformatf("APB %s at %03h ended with unknown pslverr or prdata", write ? "write" : "read", address));
        psel <= 0;
        penable <= 0;
        in_access = 0;
    endtask

    // one process makes every transfer and callers post requests, so that the transfer exists once in the bench
    int requested = 0;
    int finished = 0;
    bit request_write;
    bit [11:0] request_address;
    bit [31:0] request_data;
    bit [31:0] result_data;
    bit result_error;

    always begin
        bit timed_out;
        wait (requested != finished);
        transfer(request_write, request_address, request_data, result_data, result_error, timed_out);
        result_error |= timed_out;
        finished++;
    end

    task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit error);
        request_write = write;
        request_address = address;
        request_data = data;
        requested++;
        wait (finished == requested);
        read_data = result_data;
        error = result_error;
    endtask

    task automatic write(input bit [11:0] address, input bit [31:0] data, output bit error);
        bit [31:0] ignored;
        access(1, address, data, ignored, error);
    endtask

    task automatic read(input bit [11:0] address, output bit [31:0] data, output bit error);
        access(0, address, 32'h0, data, error);
    endtask

endmodule
