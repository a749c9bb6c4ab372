`timescale 1ns/1ps
module record_source (
    input  logic        clk,
    output logic        prim_valid,
    output logic [63:0] prim_data,
    input  logic        prim_ready
);

    import bench_pkg::*;

    initial begin
        prim_valid = 0;
        prim_data = '0;
    end

    always @(posedge clk) begin
        bit offer;

        if (prim_valid && prim_ready) begin
            accept_time.push_back($realtime);
            accept_record.push_back(prim_data);
            if (source_queue.size() > 0)
                void'(source_queue.pop_front());
        end

        // a record on offer stays until it is taken
        offer = source_queue.size() > 0;
        if (offer && !(prim_valid && !prim_ready))
            offer = !random_percent(source_gap_percent);
        if (prim_valid && !prim_ready && source_queue.size() > 0)
            offer = 1;
        prim_valid <= offer;
        prim_data <= offer ? source_queue[0] : '0;
    end

endmodule
