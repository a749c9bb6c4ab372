module fe_link_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        prim_valid,
    input  wire [63:0] prim_data,
    output wire        prim_ready,
    output wire        record_valid,
    output wire [53:0] record_data,
    input  wire        record_take,
    output wire        accept_pulse,
    output wire        closed,
    output wire        empty
);

    reg         ready_q;
    reg         open_q;
    reg         closed_q;
    reg         accept_q;
    reg         input_valid;
    reg  [53:0] input_data;
    reg         skid_valid;
    reg  [53:0] skid_data;

    wire [8:0] reserved_unused = prim_data[63:55];

    wire accept = prim_valid & ready_q;
    wire accept_last = accept & prim_data[54];

    // input register and skid entry
    wire input_free = ~input_valid | record_take;
    wire input_load = input_free & (skid_valid | accept);
    wire skid_load = accept & ~input_free;
    wire skid_valid_next = skid_valid ? ~input_free : skid_load;
    wire open_next = start | (open_q & ~accept_last);

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            skid_valid <= 1'b0;
            open_q <= 1'b0;
            closed_q <= 1'b0;
            ready_q <= 1'b0;
            accept_q <= 1'b0;
        end else begin
            input_valid <= ~input_free | skid_valid | accept;
            skid_valid <= skid_valid_next;
            open_q <= open_next;
            closed_q <= ~start & (closed_q | accept_last);
            ready_q <= open_next & ~skid_valid_next;
            accept_q <= accept;
        end
    end

    // data registers
    wire input_clk;
    wire skid_clk;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (input_load),
        .scan_enable (scan_en),
        .gated_clk   (input_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .scan_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge input_clk) begin
        input_data <= skid_valid ? skid_data : prim_data[53:0];
    end

    always @(posedge skid_clk) begin
        skid_data <= prim_data[53:0];
    end

    assign prim_ready = ready_q;
    assign record_valid = input_valid;
    assign record_data = input_data;
    assign accept_pulse = accept_q;
    assign closed = closed_q;
    assign empty = ~input_valid & ~skid_valid;

endmodule
