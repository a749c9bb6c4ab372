module fe_record_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        input_valid,
    input  wire [53:0] input_data,
    output wire        input_take,
    output wire        record_valid,
    output wire [53:0] record_data,
    input  wire        record_take,
    output wire        empty
);

    reg  [7:0]  write_pointer;
    reg  [7:0]  read_pointer;
    reg  [8:0]  stored_count;
    reg         stored_empty;
    reg         stored_full;
    reg         read_pending;
    reg         read_bank;
    reg  [1:0]  buffer_count;
    reg         buffer_write_pointer;
    reg         buffer_read_pointer;
    reg  [53:0] buffer_data0;
    reg  [53:0] buffer_data1;

    wire [63:0] read_data0;
    wire [63:0] read_data1;

    // routing of the input register
    wire buffer_nonempty = buffer_count != 2'd0;
    wire direct = stored_empty & ~read_pending;
    wire pop = record_take & buffer_nonempty;
    wire bypass = record_take & ~buffer_nonempty & direct & input_valid;
    wire to_buffer = input_valid & direct & ~bypass & (buffer_count != 2'd2);
    wire write_sram = input_valid & ~stored_full & ~bypass & ~to_buffer;

    // reads are issued only while the prefetch buffer and the read in flight leave room
    wire buffer_room = (buffer_count == 2'd0) | ((buffer_count == 2'd1) & ~read_pending);
    wire read_sram = ~stored_empty & (buffer_room | pop);

    wire push = to_buffer | read_pending;
    wire [53:0] sram_data = read_bank ? read_data1[53:0] : read_data0[53:0];
    wire [53:0] push_data = read_pending ? sram_data : input_data;

    wire [8:0] count_next = stored_count + {8'd0, write_sram} - {8'd0, read_sram};

    // sram pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            stored_count <= 9'd0;
            stored_empty <= 1'b1;
            stored_full <= 1'b0;
            read_pending <= 1'b0;
            read_bank <= 1'b0;
        end else begin
            if (write_sram)
                write_pointer <= write_pointer + 8'd1;
            if (read_sram) begin
                read_pointer <= read_pointer + 8'd1;
                read_bank <= read_pointer[7];
            end
            stored_count <= count_next;
            stored_empty <= count_next == 9'd0;
            stored_full <= count_next[8];
            read_pending <= read_sram;
        end
    end

    // prefetch buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_count <= 2'd0;
            buffer_write_pointer <= 1'b0;
            buffer_read_pointer <= 1'b0;
        end else begin
            buffer_count <= buffer_count + {1'b0, push} - {1'b0, pop};
            if (push)
                buffer_write_pointer <= ~buffer_write_pointer;
            if (pop)
                buffer_read_pointer <= ~buffer_read_pointer;
        end
    end

    wire buffer_clk0;
    wire buffer_clk1;

    clock_gate u_buffer_gate0 (
        .clk         (clk),
        .enable      (push & ~buffer_write_pointer),
        .scan_enable (scan_en),
        .gated_clk   (buffer_clk0)
    );

    clock_gate u_buffer_gate1 (
        .clk         (clk),
        .enable      (push & buffer_write_pointer),
        .scan_enable (scan_en),
        .gated_clk   (buffer_clk1)
    );

    always @(posedge buffer_clk0) begin
        buffer_data0 <= push_data;
    end

    always @(posedge buffer_clk1) begin
        buffer_data1 <= push_data;
    end

    // record sram, bank from address bit 7
    wire [63:0] write_data = {10'd0, input_data};
    wire [63:0] write_mask = {10'd0, {54{1'b1}}};

    sram_128x64 u_sram0 (
        .clk           (clk),
        .read_enable   (read_sram & ~read_pointer[7]),
        .read_address  (read_pointer[6:0]),
        .read_data     (read_data0),
        .write_enable  (write_sram & ~write_pointer[7]),
        .write_address (write_pointer[6:0]),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

    sram_128x64 u_sram1 (
        .clk           (clk),
        .read_enable   (read_sram & read_pointer[7]),
        .read_address  (read_pointer[6:0]),
        .read_data     (read_data1),
        .write_enable  (write_sram & write_pointer[7]),
        .write_address (write_pointer[6:0]),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

    wire [19:0] spare_unused = {read_data0[63:54], read_data1[63:54]};

    assign input_take = input_valid & ~stored_full;
    assign record_valid = buffer_nonempty | (direct & input_valid);
    assign record_data = ~buffer_nonempty ? input_data : (buffer_read_pointer ? buffer_data1 : buffer_data0);
    assign empty = stored_empty & ~read_pending & ~buffer_nonempty;

endmodule
