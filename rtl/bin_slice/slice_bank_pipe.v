module slice_bank_pipe (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        issue,
    input  wire [7:0]  issue_tile,
    input  wire [31:0] issue_id,
    input  wire        issue_write,

    input  wire        clear_active,
    input  wire [6:0]  clear_word,

    input  wire [1:0]  list_read,
    input  wire [6:0]  list_read_word,
    input  wire [1:0]  list_write,
    input  wire [6:0]  list_write_word,
    input  wire [31:0] list_write_base,

    output wire [31:0] bank0_count,
    output wire [31:0] bank1_count,

    output wire        result_valid,
    output wire [31:0] result_entry,
    output wire [31:0] result_id,
    output wire        pending_write,
    output wire        count_pulse,
    output wire        drop,
    output wire        busy
);

    // issue_tile is tile[8:1], so bit 0 picks the bank and bits [7:1] the word
    wire       issue_bank = issue_tile[0];
    wire [6:0] issue_word = issue_tile[7:1];

    reg        stage_valid;
    reg [2:0]  stage_source;
    reg        stage_write;
    reg [7:0]  stage_tile;
    reg [31:0] stage_id;
    reg [63:0] forward_word;

    wire       stage_bank = stage_tile[0];
    wire [6:0] stage_word = stage_tile[7:1];

    // same-tile forward
    // The SRAM read of an update that follows its own tile by one cycle
    // meets the write-back of the first, so its read is suppressed and the
    // word comes from forward_word instead.
    wire forward = stage_valid & (issue_tile == stage_tile);

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_source <= 3'b000;
        end else begin
            stage_valid <= issue;
            stage_source[0] <= issue & ~forward & ~issue_bank;
            stage_source[1] <= issue & ~forward & issue_bank;
            stage_source[2] <= issue & forward;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            stage_write <= issue_write;
            stage_tile <= issue_tile;
            stage_id <= issue_id;
        end
    end

    // bank read ports
    wire [63:0] bank0_data;
    wire [63:0] bank1_data;
    wire        list_reading = |list_read;
    wire        bank0_read = list_read[0] | (issue & ~forward & ~issue_bank);
    wire        bank1_read = list_read[1] | (issue & ~forward & issue_bank);
    wire [6:0]  read_word = list_reading ? list_read_word : issue_word;

    assign bank0_count = bank0_data[31:0];
    assign bank1_count = bank1_data[31:0];

    // read data, forward and increment
    wire [63:0] word = ({64{stage_source[0]}} & bank0_data)
                     | ({64{stage_source[1]}} & bank1_data)
                     | ({64{stage_source[2]}} & forward_word);

    wire [31:0] count = word[31:0];
    wire [31:0] cursor = word[63:32];
    wire        empty = (count == 32'd0);
    wire        take = stage_write & ~empty;

    wire [31:0] count_up = count + 32'd1;
    wire [31:0] count_down = ~(~count + 32'd1);
    wire [31:0] cursor_up = cursor + 32'd1;

    // selects come after the increments so that the zero test stays off
    // their carry chains
    wire        count_decrement = stage_write & ~empty;
    wire [31:0] count_next = ({32{~stage_write}} & count_up)
                           | ({32{count_decrement}} & count_down)
                           | ({32{stage_write & empty}} & count);
    wire [31:0] cursor_next = ({32{take}} & cursor_up) | ({32{~take}} & cursor);
    wire [63:0] word_next = {cursor_next, count_next};

    always @(posedge clk) begin
        forward_word <= word_next;
    end

    // write-back, list base writes and clear sweep
    wire        bank0_update = stage_valid & ~stage_bank;
    wire        bank1_update = stage_valid & stage_bank;
    wire [63:0] base_word = {list_write_base, 32'd0};
    wire [63:0] base_mask = {{32{1'b1}}, 32'd0};

    wire        bank0_write = clear_active | list_write[0] | bank0_update;
    wire [6:0]  bank0_write_word = clear_active ? clear_word : (list_write[0] ? list_write_word : stage_word);
    wire [63:0] bank0_write_data = clear_active ? 64'd0 : (list_write[0] ? base_word : word_next);
    wire [63:0] bank0_write_mask = (list_write[0] & ~clear_active) ? base_mask : {64{1'b1}};

    wire        bank1_write = clear_active | list_write[1] | bank1_update;
    wire [6:0]  bank1_write_word = clear_active ? clear_word : (list_write[1] ? list_write_word : stage_word);
    wire [63:0] bank1_write_data = clear_active ? 64'd0 : (list_write[1] ? base_word : word_next);
    wire [63:0] bank1_write_mask = (list_write[1] & ~clear_active) ? base_mask : {64{1'b1}};

    sram_128x64 u_bank0 (
        .clk           (clk),
        .read_enable   (bank0_read),
        .read_address  (read_word),
        .read_data     (bank0_data),
        .write_enable  (bank0_write),
        .write_address (bank0_write_word),
        .write_data    (bank0_write_data),
        .write_mask    (bank0_write_mask)
    );

    sram_128x64 u_bank1 (
        .clk           (clk),
        .read_enable   (bank1_read),
        .read_address  (read_word),
        .read_data     (bank1_data),
        .write_enable  (bank1_write),
        .write_address (bank1_write_word),
        .write_data    (bank1_write_data),
        .write_mask    (bank1_write_mask)
    );

    // results
    assign result_valid = stage_valid & take;
    assign result_entry = cursor;
    assign result_id = stage_id;
    assign pending_write = stage_valid & stage_write;
    assign count_pulse = stage_valid & ~stage_write;
    assign drop = stage_valid & stage_write & empty;
    assign busy = stage_valid;

endmodule
