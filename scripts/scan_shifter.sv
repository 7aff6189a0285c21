// ============================================================================
// scan_shifter.sv : shifts patterns through every scan chain
// ============================================================================
module scan_shifter #(
    parameter int CHAINS     = 4,
    parameter int MAX_CYCLES = 65536,
    parameter int PATTERN    = 256
) (
    output logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    // 25 MHz shift clock
    localparam time HALF_PERIOD = 20ns;

    int                expected_flops;
    int                limit;
    int                length   [CHAINS];
    logic              steady   [CHAINS];
    logic [CHAINS-1:0] history  [MAX_CYCLES];
    int                errors   [CHAINS];
    int                failures;
    int                total;

    // Drive scan_in while the clock is low, shift on the rising edge and
    // sample scan_out once the edge has settled
    task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
        scan_in = bits;
        #(HALF_PERIOD);
        clk = 1'b1;
        #(HALF_PERIOD / 2);
        seen = scan_out;
        #(HALF_PERIOD / 2);
        clk = 1'b0;
    endtask

    initial begin
        logic [CHAINS-1:0] seen;
        int found;

        clk     = 1'b0;
        scan_in = '0;
        if (!$value$plusargs("flops=%d", expected_flops)) begin
            $fatal(1, "no +flops=N");
        end
        limit = expected_flops + 8;
        if (limit + PATTERN > MAX_CYCLES) begin
            $fatal(1, "MAX_CYCLES below %0d", limit + PATTERN);
        end

        // flush every chain with zeros
        for (int cycle = 0; cycle < limit; cycle++) begin
            shift('0, seen);
        end
        for (int k = 0; k < CHAINS; k++) begin
            steady[k] = seen[k];
            length[k] = 0;
        end

        // one bit in every chain, counted out to find each length
        shift('1, seen);
        found = 0;
        for (int cycle = 1; cycle <= limit && found < CHAINS; cycle++) begin
            for (int k = 0; k < CHAINS; k++) begin
                if (length[k] == 0 && seen[k] != steady[k]) begin
                    length[k] = cycle;
                    found++;
                end
            end
            shift('0, seen);
        end

        // flush again, then a random pattern that must come out unchanged
        for (int cycle = 0; cycle < limit; cycle++) begin
            shift('0, seen);
        end
        for (int k = 0; k < CHAINS; k++) begin
            errors[k] = 0;
        end
        for (int cycle = 0; cycle < limit + PATTERN; cycle++) begin
            logic [CHAINS-1:0] bits;
            bits = CHAINS'({$urandom, $urandom});
            history[cycle] = bits;
            shift(bits, seen);
            for (int k = 0; k < CHAINS; k++) begin
                if (length[k] > 0 && cycle >= length[k] - 1 && cycle < length[k] - 1 + PATTERN) begin
                    if ((seen[k] ^ steady[k]) != history[cycle - length[k] + 1][k]) begin
                        errors[k]++;
                    end
                end
            end
        end

        // table
        failures = 0;
        total    = 0;
        $display("chain  length  inverted  errors  verdict");
        for (int k = 0; k < CHAINS; k++) begin
            string verdict;
            verdict = (length[k] > 0 && errors[k] == 0) ? "PASS" : "FAIL";
            if (verdict == "FAIL") begin
                failures++;
            end
            total += length[k];
            $display("%5d  %6d  %8d  %6d  %s", k, length[k], steady[k], errors[k], verdict);
        end
        $display("scan flops in chains %0d, in the netlist %0d", total, expected_flops);
        if (total != expected_flops) begin
            failures++;
        end
        if (failures) begin
            $display("SCAN FAIL");
            $fatal(1, "%0d scan faults", failures);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
