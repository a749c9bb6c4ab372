module fe_update_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        pass2,
    input  wire        issue,
    input  wire        lane_valid,
    input  wire [7:0]  lane_tile,
    input  wire [31:0] lane_id,
    output wire        has_credit,
    output wire        all_credits,
    output wire        upd_valid,
    output wire [7:0]  upd_tile,
    output wire [31:0] upd_id,
    output wire        upd_write,
    input  wire        upd_credit
);

    reg        credit_q;
    reg  [4:0] credit_count;
    reg        credit_nonzero;
    reg        credit_full;
    reg        valid_q;
    reg        write_q;
    reg  [7:0] tile_q;
    reg [31:0] id_q;

    wire send = issue & lane_valid;

    // credit counter, 16 at the start of a pass
    wire [4:0] count_next = credit_count + {4'd0, credit_q} - {4'd0, send};

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
            credit_count <= 5'd16;
            credit_nonzero <= 1'b1;
            credit_full <= 1'b1;
        end else begin
            credit_q <= upd_credit;
            if (start) begin
                credit_count <= 5'd16;
                credit_nonzero <= 1'b1;
                credit_full <= 1'b1;
            end else begin
                credit_count <= count_next;
                credit_nonzero <= count_next != 5'd0;
                credit_full <= count_next[4];
            end
        end
    end

    // lane output register
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            valid_q <= send;
            write_q <= pass2;
        end
    end

    wire output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (send),
        .scan_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        tile_q <= lane_tile;
        id_q <= lane_id;
    end

    assign has_credit = credit_nonzero;
    assign all_credits = credit_full;
    assign upd_valid = valid_q;
    assign upd_tile = tile_q;
    assign upd_id = id_q;
    assign upd_write = write_q;

endmodule
