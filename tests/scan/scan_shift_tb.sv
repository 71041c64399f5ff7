// Scan shift testbench

module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD_NS = 40.0;
    localparam int CHAINS = 8;
    localparam int PATTERN_BITS = 128;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        prst_n = 1'b1;
    logic        scan_en = 1'b1;
    logic        scan_mode = 1'b1;
    logic [7:0]  scan_in = 8'd0;
    logic [7:0]  scan_out;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_irq;
    logic        rng_ready;

    pka dut (
        .clk       (clk),
        .pclk      (pclk),
        .rst_n     (rst_n),
        .prst_n    (prst_n),
        .reg_req   (1'b0),
        .reg_write (1'b0),
        .reg_addr  (8'd0),
        .reg_wdata (32'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .reg_irq   (reg_irq),
        .rng_valid (1'b0),
        .rng_data  (32'd0),
        .rng_ready (rng_ready),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    int                      lengths [CHAINS];
    int                      inverted [CHAINS];
    logic [PATTERN_BITS-1:0] patterns [CHAINS];
    int                      matched [CHAINS];
    int                      wrong [CHAINS];
    int                      first_wrong [CHAINS];
    int                      longest;
    int                      failures;

    // Run both clocks at the shift period, in phase
    always #(PERIOD_NS / 2.0) clk = ~clk;
    always #(PERIOD_NS / 2.0) pclk = ~pclk;

    // Make a different pattern for each chain
    function automatic logic [PATTERN_BITS-1:0] make_pattern(input int chain);
        logic [31:0] state;
        logic [PATTERN_BITS-1:0] bits;
        state = 32'hACE1_2468 ^ (32'h9E37_79B9 * (chain + 1));
        for (int k = 0; k < PATTERN_BITS; k++) begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            bits[k] = state[0];
        end
        return bits;
    endfunction

    initial begin
        failures = 0;
        longest = 0;

        // Read the traced chain lengths
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("chain_length_%0d=%%d", chain);
            if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
                $error("scan: no length for chain %0d", chain);
                $finish;
            end
            name = $sformatf("chain_inverted_%0d=%%d", chain);
            if (!$value$plusargs(name, inverted[chain])) begin
                inverted[chain] = 0;
            end
            patterns[chain] = make_pattern(chain);
            matched[chain] = 0;
            wrong[chain] = 0;
            first_wrong[chain] = -1;
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
            $display("scan: chain %0d has %0d flops", chain, lengths[chain]);
        end

        // Shift until every chain has given back its whole pattern
        // Data is driven and scan_out sampled on the falling edge, half a period from either capture.
        for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int bit_index;
                logic expected;
                bit_index = cycle - lengths[chain];
                if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
                    expected = patterns[chain][bit_index] ^ inverted[chain][0];
                    if (scan_out[chain] === expected) begin
                        matched[chain]++;
                    end else begin
                        wrong[chain]++;
                        if (first_wrong[chain] < 0) begin
                            first_wrong[chain] = bit_index;
                        end
                    end
                end
                scan_in[chain] = cycle < PATTERN_BITS ? patterns[chain][cycle] : 1'b0;
            end
            if (cycle % 200 == 0) begin
                $display("scan: shift cycle %0d of %0d", cycle, longest + PATTERN_BITS);
            end
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (wrong[chain] == 0 && matched[chain] == PATTERN_BITS) begin
                $display("scan: chain %0d pass, %0d of %0d bits back after %0d cycles",
                         chain, matched[chain], PATTERN_BITS, lengths[chain]);
            end else begin
                failures++;
                $display("scan: chain %0d FAIL, %0d of %0d bits wrong after %0d cycles, first at bit %0d",
                         chain, wrong[chain], PATTERN_BITS, lengths[chain], first_wrong[chain]);
            end
        end
        if (failures > 0) begin
            $error("scan: %0d of %0d chains failed", failures, CHAINS);
        end else begin
            $display("scan: pass, %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
