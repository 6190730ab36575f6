// Scan shift testbench

module scan_shift_tb;

    `include "scan_shift_lengths.svh"

    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    `include "scan_shift_dut.svh"

    logic [CHAINS-1:0] sent [CYCLES];
    logic [CHAINS-1:0] seen [CYCLES];
    logic [31:0] pattern [CHAINS];
    int errors = 0;

    // One tester source for both clocks, 40 ns
    always #20 clock = ~clock;

    // Count mismatches of one chain at a given delay
    function automatic int mismatches(int chain, int delay);
        int count = 0;
        for (int cycle = delay; cycle < CYCLES; cycle++) begin
            if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        $display("scan shift: %0d chains, %0d shift cycles", CHAINS, CYCLES);
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = 32'h2545f491 + 32'h9e3779b9 * chain;
        end

        // Shift, sampling scan_out before each new scan_in bit
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clock);
            seen[cycle] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain] ^= pattern[chain] << 13;
                pattern[chain] ^= pattern[chain] >> 17;
                pattern[chain] ^= pattern[chain] << 5;
                sent[cycle][chain] = pattern[chain][0];
            end
            scan_in = sent[cycle];
            if (cycle % 1000 == 0) begin
                $display("scan shift: cycle %0d", cycle);
            end
        end

        // Check every chain at its listed length
        for (int chain = 0; chain < CHAINS; chain++) begin
            int count;
            int unknown = 0;
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                if ($isunknown(seen[cycle][chain])) begin
                    unknown++;
                end
            end
            count = mismatches(chain, LENGTH[chain]);
            if (count == 0 && unknown == 0) begin
                $display("scan shift: chain %0d length %0d, %0d bits back, pass", chain, LENGTH[chain],
                         CYCLES - LENGTH[chain]);
            end else begin
                int found = -1;
                errors++;
                for (int delay = 0; delay < CYCLES - 64 && found < 0; delay++) begin
                    if (mismatches(chain, delay) == 0) begin
                        found = delay;
                    end
                end
                $display("scan shift: chain %0d length %0d, %0d of %0d bits wrong, %0d unknown, FAIL", chain,
                         LENGTH[chain], count, CYCLES - LENGTH[chain], unknown);
                if (found >= 0) begin
                    $display("scan shift: chain %0d gives its pattern back after %0d cycles", chain, found);
                end else begin
                    $display("scan shift: chain %0d gives its pattern back at no delay", chain);
                end
            end
        end

        if (errors) begin
            $fatal(1, "scan shift: %0d chains FAIL", errors);
        end
        $display("scan shift: all %0d chains pass", CHAINS);
        $finish;
    end

endmodule
