`timescale 1ns/1ps

module scan_shift_tb;

    parameter int CHAINS = 4;
    localparam real PERIOD = 10.0;
    localparam int PATTERN = 96;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = 'x;
    wire  [CHAINS-1:0] scan_out;

    scan_harness harness (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    int flops;
    int limit;
    bit sent [CHAINS][$];
    int length [CHAINS];
    bit inverted [CHAINS];
    int matched [CHAINS];
    int wrong [CHAINS];

    // Every flop starts unknown, so the first known bit on scan_out marks the
    // chain's length. From there each bit must be the one sent that many
    // cycles earlier, all inverted or none.
    initial begin
        int cycle;
        int done;
        int total;
        int failures;

        if (!$value$plusargs("flops=%d", flops)) begin
            $fatal(1, "FAIL scan_shift: no +flops=N given");
        end
        limit = flops + PATTERN + 2;
        for (int c = 0; c < CHAINS; c++) begin
            length[c] = -1;
        end

        cycle = 0;
        done = 0;
        while (done < CHAINS && cycle < limit) begin
            @(negedge clk);
            done = 0;
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] < 0 && cycle > 0 && !$isunknown(scan_out[c])) begin
                    length[c] = cycle;
                    inverted[c] = scan_out[c] ^ sent[c][0];
                end
                if (length[c] >= 0 && cycle >= length[c] && matched[c] + wrong[c] < PATTERN) begin
                    if (scan_out[c] === (sent[c][cycle - length[c]] ^ inverted[c])) begin
                        matched[c]++;
                    end else begin
                        wrong[c]++;
                    end
                end
                if (matched[c] + wrong[c] >= PATTERN) begin
                    done++;
                end
            end
            for (int c = 0; c < CHAINS; c++) begin
                bit value = $urandom_range(1, 0);
                sent[c].push_back(value);
                scan_in[c] = value;
            end
            cycle++;
        end

        total = 0;
        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] <= 0 || wrong[c] != 0 || matched[c] != PATTERN) begin
                failures++;
                $display("chain %0d: length %0d, %0d of %0d bits wrong, %0d checked  FAIL", c, length[c], wrong[c], PATTERN, matched[c] + wrong[c]);
            end else begin
                $display("chain %0d: length %0d%s, %0d bits through", c, length[c], inverted[c] ? ", inverted" : "", PATTERN);
            end
            total += length[c] > 0 ? length[c] : 0;
        end
        if (failures == 0 && total == flops) begin
            $display("PASS scan_shift: %0d chains shift %0d bits each, lengths add up to all %0d scan flops", CHAINS, PATTERN, flops);
        end else begin
            $error("FAIL scan_shift: %0d of %0d chains broken, lengths add up to %0d of %0d scan flops", failures, CHAINS, total, flops);
        end
        $finish;
    end

endmodule
