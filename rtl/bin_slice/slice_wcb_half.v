module slice_wcb_half #(
    parameter LINES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         clear_active,
    input  wire         flush_active,
    input  wire [33:0]  list_address,

    input  wire         pending_write,
    input  wire         result_valid,
    input  wire [31:0]  result_entry,
    input  wire [31:0]  result_id,
    output wire         issue_allowed,

    output reg          low_valid,
    output reg  [255:0] low_data,
    output reg  [7:0]   low_mask,
    output reg  [33:0]  low_address,
    output reg          low_last,
    input  wire         take_low,

    output reg          high_valid,
    output reg  [255:0] high_data,
    output reg  [7:0]   high_mask,
    output reg  [33:0]  high_address,
    input  wire         take_high,

    output wire         holding,
    output wire         busy
);

    localparam LINE_BITS = (LINES > 8) ? 4 : 3;
    localparam SLOTS = 1 << LINE_BITS;
    localparam PAIRS = LINES * (LINES - 1) / 2;

    // bit of age_pair that is set when line first was allocated before line second
    function integer pair_index;
        input integer first;
        input integer second;
        begin
            pair_index = first * LINES - first * (first + 1) / 2 + second - first - 1;
        end
    endfunction

    reg [LINES-1:0] active;
    reg [LINES-1:0] evicting;
    reg [PAIRS-1:0] age_pair;

    wire [LINES-1:0] free = ~active & ~evicting;
    wire             no_free = ~|free;

    // lookup register and its spare
    reg        lookup_valid;
    reg [31:0] lookup_entry;
    reg [31:0] lookup_id;
    reg        spare_valid;
    reg [31:0] spare_entry;
    reg [31:0] spare_id;

    wire [27:0] lookup_line = lookup_entry[31:4];
    wire [3:0]  lookup_slot = lookup_entry[3:0];
    wire [15:0] slot_select = 16'd1 << lookup_slot;

    // tag compare
    wire [LINES-1:0] hit;
    wire [LINES-1:0] full;
    wire             any_hit = |hit;

    reg [LINES-1:0] allocate;

    always @(*) begin : b_allocate
        integer line;
        reg     found;
        found = 1'b0;
        for (line = 0; line < LINES; line = line + 1) begin
            allocate[line] = free[line] & ~found;
            found = found | free[line];
        end
    end

    // A hit proceeds even with no free line. Issue is gated on the
    // no-free case alone so that the compare stays off the lane FIFO path.
    wire stall = lookup_valid & no_free & ~any_hit;
    wire advance = lookup_valid & ~stall;
    wire advance_sure = lookup_valid & ~no_free;
    wire load_lookup = ~lookup_valid | advance;

    wire [LINES-1:0] new_line = {LINES{advance & ~any_hit}} & allocate;
    wire [LINES-1:0] use_line = ({LINES{advance}} & hit) | new_line;

    reg [LINE_BITS-1:0] use_index;

    always @(*) begin : b_use_index
        integer line;
        use_index = {LINE_BITS{1'b0}};
        for (line = 0; line < LINES; line = line + 1) begin
            if (use_line[line])
                use_index = use_index | line[LINE_BITS-1:0];
        end
    end

    // The bank stage cannot wait, so an update is issued only when the
    // lookup register and the spare can hold every result still on its way.
    wire [1:0] occupancy = {1'b0, pending_write} + {1'b0, lookup_valid} + {1'b0, spare_valid};

    assign issue_allowed = (occupancy < 2'd2) | ((occupancy == 2'd2) & advance_sure);

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (load_lookup) begin
            lookup_valid <= spare_valid | result_valid;
            spare_valid <= spare_valid & result_valid;
        end else if (result_valid) begin
            spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (load_lookup) begin
            lookup_entry <= spare_valid ? spare_entry : result_entry;
            lookup_id <= spare_valid ? spare_id : result_id;
        end
        if (result_valid & (spare_valid | ~load_lookup)) begin
            spare_entry <= result_entry;
            spare_id <= result_id;
        end
    end

    // line tags and slot masks
    wire [27:0] line_tag [0:SLOTS-1];
    wire [15:0] line_mask [0:SLOTS-1];

    genvar index;
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_line
            if (index < LINES) begin : g_used
                wire        tag_clk;
                wire        mask_clk;
                reg  [27:0] tag;
                reg  [15:0] mask;

                clock_gate u_tag_gate (
                    .clk         (clk),
                    .enable      (new_line[index]),
                    .scan_enable (scan_en),
                    .gated_clk   (tag_clk)
                );

                clock_gate u_mask_gate (
                    .clk         (clk),
                    .enable      (use_line[index]),
                    .scan_enable (scan_en),
                    .gated_clk   (mask_clk)
                );

                always @(posedge tag_clk) begin
                    tag <= lookup_line;
                end

                always @(posedge mask_clk) begin
                    mask <= (new_line[index] ? 16'd0 : mask) | slot_select;
                end

                assign hit[index] = active[index] & (tag == lookup_line);
                assign full[index] = active[index] & (&mask);
                assign line_tag[index] = tag;
                assign line_mask[index] = mask;
            end else begin : g_absent
                assign line_tag[index] = 28'd0;
                assign line_mask[index] = 16'd0;
            end
        end
    endgenerate

    // evict a full line first, and the oldest line at flush or when at most
    // one line is left without entries
    reg several_vacant;

    always @(*) begin : b_vacant
        integer line;
        reg     seen;
        several_vacant = 1'b0;
        seen = 1'b0;
        for (line = 0; line < LINES; line = line + 1) begin
            several_vacant = several_vacant | (~active[line] & seen);
            seen = seen | ~active[line];
        end
    end

    wire             any_full = |full;
    wire             sweep = flush_active | ~several_vacant;
    wire [LINES-1:0] candidate = any_full ? full : (active & {LINES{sweep}});

    reg [LINES-1:0] oldest;

    always @(*) begin : b_oldest
        integer line;
        integer other;
        for (line = 0; line < LINES; line = line + 1) begin
            oldest[line] = candidate[line];
            for (other = 0; other < LINES; other = other + 1) begin
                if (other < line)
                    oldest[line] = oldest[line] & (~candidate[other] | ~age_pair[pair_index(other, line)]);
                else if (other > line)
                    oldest[line] = oldest[line] & (~candidate[other] | age_pair[pair_index(line, other)]);
            end
        end
    end

    reg [LINE_BITS-1:0] oldest_index;

    always @(*) begin : b_oldest_index
        integer line;
        oldest_index = {LINE_BITS{1'b0}};
        for (line = 0; line < LINES; line = line + 1) begin
            if (oldest[line])
                oldest_index = oldest_index | line[LINE_BITS-1:0];
        end
    end

    // read-out engine
    reg                 pend_valid;
    reg [LINE_BITS-1:0] pend_line;
    reg                 read_valid;
    reg [LINE_BITS-1:0] read_line;
    reg [2:0]           read_word;
    reg [15:0]          read_mask;
    reg [27:0]          read_tag;
    reg [33:0]          read_line_address;
    reg                 read_upper;

    wire [15:0] pend_mask = line_mask[pend_line];
    wire [27:0] pend_tag = line_tag[pend_line];

    // A line read-out starts at least two edges after the line leaves the
    // compare, so the last store into it has landed before its first read.
    wire select = ~pend_valid & (|candidate);
    wire read_group_end = (read_word[1:0] == 2'b11);
    wire read_space = read_word[2] ? ~high_valid : (~low_valid & ~high_valid);
    wire read_go = read_valid & (~read_group_end | read_space);
    wire read_done = read_go & read_group_end & (read_word[2] | ~read_upper);
    wire move = pend_valid & (~read_valid | read_done);

    wire [LINES-1:0] selected = {LINES{select}} & oldest;
    wire [LINES-1:0] released = {LINES{read_done}} & ({{(LINES-1){1'b0}}, 1'b1} << read_line);

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= {LINES{1'b0}};
            evicting <= {LINES{1'b0}};
        end else if (clear_active) begin
            active <= {LINES{1'b0}};
            evicting <= {LINES{1'b0}};
        end else begin
            active <= (active | new_line) & ~selected;
            evicting <= (evicting | selected) & ~released;
        end
    end

    always @(posedge clk) begin : b_age
        integer line;
        integer other;
        for (line = 0; line < LINES; line = line + 1) begin
            for (other = line + 1; other < LINES; other = other + 1) begin
                if (new_line[other])
                    age_pair[pair_index(line, other)] <= 1'b1;
                else if (new_line[line])
                    age_pair[pair_index(line, other)] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            if (select)
                pend_valid <= 1'b1;
            else if (move)
                pend_valid <= 1'b0;
            if (move)
                read_valid <= 1'b1;
            else if (read_done)
                read_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (select)
            pend_line <= oldest_index;
        if (move) begin
            read_line <= pend_line;
            read_word <= {~|pend_mask[7:0], 2'b00};
            read_mask <= pend_mask;
            read_upper <= |pend_mask[15:8];
            read_tag <= pend_tag;
        end else if (read_go) begin
            read_word <= read_word + 3'd1;
        end
    end

    // The line address is first needed with the fourth word read, so the
    // add takes a cycle of its own after the move.
    always @(posedge clk) begin
        read_line_address <= list_address + {6'd0, read_tag};
    end

    // buffer SRAM
    reg                 store_valid;
    reg [LINE_BITS-1:0] store_line;
    reg [2:0]           store_word;
    reg                 store_upper;
    reg [31:0]          store_id;

    always @(posedge clk) begin
        if (!rst_n)
            store_valid <= 1'b0;
        else
            store_valid <= advance;
    end

    always @(posedge clk) begin
        store_line <= use_index;
        store_word <= lookup_slot[3:1];
        store_upper <= lookup_slot[0];
        store_id <= lookup_id;
    end

    wire [LINE_BITS+2:0] write_address = {store_line, store_word};
    wire [LINE_BITS+2:0] read_word_address = {read_line, read_word};
    wire [63:0]          write_data = {store_id, store_id};
    wire [63:0]          write_mask = store_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    wire [63:0]          read_data;

    generate
        if (LINES > 8) begin : g_large
            sram_128x64 u_sram (
                .clk           (clk),
                .read_enable   (read_go),
                .read_address  (read_word_address),
                .read_data     (read_data),
                .write_enable  (store_valid),
                .write_address (write_address),
                .write_data    (write_data),
                .write_mask    (write_mask)
            );
        end else begin : g_small
            sram_64x64 u_sram (
                .clk           (clk),
                .read_enable   (read_go),
                .read_address  (read_word_address),
                .read_data     (read_data),
                .write_enable  (store_valid),
                .write_address (write_address),
                .write_data    (write_data),
                .write_mask    (write_mask)
            );
        end
    endgenerate

    // read data into beats
    reg         arrive_valid;
    reg         arrive_end;
    reg         arrive_high;
    reg [191:0] shift_data;

    always @(posedge clk) begin
        if (!rst_n)
            arrive_valid <= 1'b0;
        else
            arrive_valid <= read_go;
    end

    always @(posedge clk) begin
        arrive_end <= read_group_end;
        arrive_high <= read_word[2];
    end

    wire shift_clk;
    wire low_clk;
    wire high_clk;
    wire arrive_low_beat = arrive_valid & arrive_end & ~arrive_high;
    wire arrive_high_beat = arrive_valid & arrive_end & arrive_high;

    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (arrive_valid & ~arrive_end),
        .scan_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (arrive_low_beat),
        .scan_enable (scan_en),
        .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (arrive_high_beat),
        .scan_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always @(posedge shift_clk) begin
        shift_data <= {read_data, shift_data[191:64]};
    end

    always @(posedge low_clk) begin
        low_data <= {read_data, shift_data};
    end

    always @(posedge high_clk) begin
        high_data <= {read_data, shift_data};
    end

    // beat strobes and address go in when the beat's last word is read
    always @(posedge clk) begin
        if (read_go & read_group_end & ~read_word[2]) begin
            low_mask <= read_mask[7:0];
            low_address <= read_line_address;
            low_last <= ~read_upper;
        end
        if (read_go & read_group_end & read_word[2]) begin
            high_mask <= read_mask[15:8];
            high_address <= read_line_address;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            low_valid <= 1'b0;
            high_valid <= 1'b0;
        end else begin
            if (arrive_low_beat)
                low_valid <= 1'b1;
            else if (take_low)
                low_valid <= 1'b0;
            if (arrive_high_beat)
                high_valid <= 1'b1;
            else if (take_high)
                high_valid <= 1'b0;
        end
    end

    assign holding = |active;
    assign busy = lookup_valid | spare_valid | store_valid | (|evicting) | pend_valid | read_valid
                | arrive_valid | low_valid | high_valid;

endmodule
