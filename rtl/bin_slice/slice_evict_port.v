module slice_evict_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [1:0]   low_valid,
    input  wire [511:0] low_data,
    input  wire [15:0]  low_mask,
    input  wire [67:0]  low_address,
    input  wire [1:0]   low_last,
    output wire [1:0]   take_low,

    input  wire [1:0]   high_valid,
    input  wire [511:0] high_data,
    input  wire [15:0]  high_mask,
    input  wire [67:0]  high_address,
    output wire [1:0]   take_high,

    output reg          evict_valid,
    input  wire         evict_ready,
    output reg  [34:0]  evict_addr,
    output reg  [255:0] evict_data,
    output reg  [31:0]  evict_strb,
    output reg          evict_last,

    output wire         busy
);

    reg locked;
    reg locked_half;
    reg last_half;

    // a line is offered only once all of its beats are buffered
    wire [1:0] line_ready = (low_valid & (low_last | high_valid)) | (~low_valid & high_valid);

    // round robin between the halves, per line
    wire chosen_half = (line_ready[0] & line_ready[1]) ? ~last_half : line_ready[1];

    // The source is picked from registers alone so that evict_ready only
    // reaches the clock-gate enable and the handshake state.
    wire beat_half = locked ? locked_half : chosen_half;
    wire beat_high = locked | ~low_valid[beat_half];
    wire beat_ready = locked | (|line_ready);

    wire load = ~evict_valid | evict_ready;
    wire beat_load = load & beat_ready;
    wire start = load & ~locked & (|line_ready);

    wire [1:0] half_select = {beat_half, ~beat_half};

    assign take_low = {2{beat_load & ~beat_high}} & half_select;
    assign take_high = {2{beat_load & beat_high}} & half_select;

    wire [255:0] beat_data = beat_high ? high_data[256*beat_half +: 256] : low_data[256*beat_half +: 256];
    wire [7:0]   beat_mask = beat_high ? high_mask[8*beat_half +: 8] : low_mask[8*beat_half +: 8];
    wire [33:0]  beat_address = beat_high ? high_address[34*beat_half +: 34] : low_address[34*beat_half +: 34];
    wire         beat_last = beat_high | low_last[beat_half];

    reg [31:0] beat_strobe;

    always @(*) begin : b_strobe
        integer slot;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            beat_strobe[4*slot +: 4] = {4{beat_mask[slot]}};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            evict_valid <= 1'b0;
            evict_last <= 1'b0;
            locked <= 1'b0;
            locked_half <= 1'b0;
            last_half <= 1'b0;
        end else if (load) begin
            evict_valid <= beat_ready;
            locked <= beat_ready & ~beat_high & ~low_last[beat_half];
            if (beat_ready)
                evict_last <= beat_last;
            if (start) begin
                locked_half <= chosen_half;
                last_half <= chosen_half;
            end
        end
    end

    wire beat_clk;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_load),
        .scan_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        evict_addr <= {beat_address, beat_high};
        evict_data <= beat_data;
        evict_strb <= beat_strobe;
    end

    assign busy = evict_valid | locked;

endmodule
