// Bank mask refresh checker

package bank_mask_pins;

    localparam int BANKS = 6;

    string       names [BANKS] = '{"k", "l0", "l1", "p0", "p1", "x"};
    int          found = 0;
    logic        write [BANKS];
    logic [7:0]  address [BANKS];
    logic [63:0] data [BANKS];

    // Find the bank from a macro's instance path
    // RTL, flattened and routed netlists all keep u_bank_<name> in the path, with a dot, an escape or a slash after it.
    function automatic int bank_of(input string path);
        int last;
        for (int i = 0; i + 7 < path.len(); i++) begin
            if (path.substr(i, i + 6) == "u_bank_") begin
                last = i + 7;
                while (last + 1 < path.len() && ((path[last + 1] >= "a" && path[last + 1] <= "z")
                       || (path[last + 1] >= "0" && path[last + 1] <= "9"))) begin
                    last++;
                end
                foreach (names[bank]) begin
                    if (names[bank] == path.substr(i + 7, last)) begin
                        return bank;
                    end
                end
            end
        end
        return -1;
    endfunction

endpackage

// Write pins of one SRAM macro, sampled at the falling edge
module bank_mask_sampler (
    input logic        clk,
    input logic        enable,
    input logic        write,
    input logic [7:0]  address,
    input logic [63:0] data
);

    int bank = -1;

    initial begin
        bank = bank_mask_pins::bank_of($sformatf("%m"));
        if (bank < 0) begin
            $display("bank masks: no bank in the macro path %m");
        end else begin
            bank_mask_pins::found++;
        end
    end

    always @(negedge clk) begin
        if (bank >= 0) begin
            bank_mask_pins::write[bank] = (enable === 1'b1 && write === 1'b1);
            bank_mask_pins::address[bank] = address;
            bank_mask_pins::data[bank] = data;
        end
    end

endmodule

// Erase values of the six banks against the random words drawn for them
// The erase stores each bank's current mask at every address, and that mask was committed from the 12 words taken
// since the last restart of the draw. Each half of each bank's erase value must therefore be one of those 12 words,
// and no word may serve two halves. The words taken in the cycle before the first erase write already belong to the
// next draw, which the commit restarted, so they are left out.
module bank_mask_checker (
    input logic        clk,
    input logic        rst_n,
    input logic        rng_valid,
    input logic        rng_ready,
    input logic [31:0] rng_data
);

    localparam int BANKS = bank_mask_pins::BANKS;
    localparam int DRAW = 12;
    localparam int HISTORY = 64;

    string       half_names [2] = '{"low", "high"};
    longint      edges = 0;
    logic [31:0] taken [$];
    longint      taken_edge [$];
    logic        seen_reset = 1'b0;
    logic        armed = 1'b0;
    logic        in_erase = 1'b0;
    int          erases = 0;
    int          faults = 0;

    // Report a fault through the testbench, so that the run ends in BENCH FAIL
    task automatic fault(input string text);
        faults++;
        pka_tb.miss($sformatf("bank masks: %s", text));
    endtask

    // Note the word that the next rising edge takes
    always @(negedge clk) begin
        if (armed && rng_valid === 1'b1 && rng_ready === 1'b1) begin
            taken.push_back(rng_data);
            taken_edge.push_back(edges + 1);
            if (taken.size() > HISTORY) begin
                void'(taken.pop_front());
                void'(taken_edge.pop_front());
            end
        end
    end

    // Check the erase values against the draw
    task automatic check_erase(input longint first_write);
        logic [31:0] draw [DRAW];
        logic        used [DRAW];
        logic [31:0] half;
        int          count;
        int          match;
        int          wrong;
        string       value;
        string       verdict;

        // Take the last 12 words before the cycle ahead of the first write
        count = 0;
        for (int i = taken.size() - 1; i >= 0 && count < DRAW; i--) begin
            if (taken_edge[i] < first_write - 1) begin
                draw[DRAW - 1 - count] = taken[i];
                count++;
            end
        end
        if (count < DRAW) begin
            fault($sformatf("erase %0d starts after %0d random words, the draw needs %0d", erases, count, DRAW));
            return;
        end

        // Match every half to an unused word of the draw
        foreach (used[k]) begin
            used[k] = 1'b0;
        end
        wrong = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int high = 0; high < 2; high++) begin
                half = high ? bank_mask_pins::data[bank][63:32] : bank_mask_pins::data[bank][31:0];
                match = -1;
                for (int k = 0; k < DRAW && match < 0; k++) begin
                    if (draw[k] === half && !used[k]) begin
                        match = k;
                    end
                end
                if (match >= 0) begin
                    used[match] = 1'b1;
                    continue;
                end
                wrong++;
                value = $sformatf("%08x", half);
                if ($isunknown(half)) begin
                    value = "unknown";
                end
                verdict = "is none of the 12 words drawn";
                for (int k = 0; k < DRAW; k++) begin
                    if (draw[k] === half) begin
                        verdict = "repeats a drawn word that another half holds";
                    end
                end
                fault($sformatf("erase %0d at clk edge %0d: bank %s mask %s half %s %s", erases, first_write,
                                bank_mask_pins::names[bank], half_names[high], value, verdict));
            end
        end
        if (wrong == 0 && erases == 1) begin
            $display("bank masks: erase 1 at clk edge %0d, the six banks hold the 12 words drawn for them", first_write);
        end
    endtask

    // Judge the pins sampled at the last falling edge, then count the edge
    // Only the erase writes all six banks in one cycle, and it starts at address 0.
    always @(posedge clk) begin
        logic all_write;
        logic all_zero;
        if (armed) begin
            all_write = 1'b1;
            all_zero = 1'b1;
            for (int bank = 0; bank < BANKS; bank++) begin
                all_write &= bank_mask_pins::write[bank];
                all_zero &= (bank_mask_pins::address[bank] === 8'd0);
            end
            if (all_write && all_zero && !in_erase) begin
                erases++;
                check_erase(edges + 1);
            end
            in_erase = all_write;
        end

        // Arm after the first reset, once the six macros are known
        if (rst_n === 1'b0) begin
            seen_reset = 1'b1;
            in_erase = 1'b0;
        end else if (rst_n === 1'b1 && seen_reset && !armed) begin
            armed = 1'b1;
            if (bank_mask_pins::found != BANKS) begin
                fault($sformatf("%0d of %0d SRAM macros found", bank_mask_pins::found, BANKS));
            end
        end
        edges++;
    end

endmodule

// Bind a sampler into every SRAM macro and the checker into the top
bind RM_IHPSG13_1P_256x64_c2_bm_bist bank_mask_sampler u_bank_mask_sampler (
    .clk     (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .address (A_ADDR),
    .data    (A_DIN)
);

bind pka bank_mask_checker u_bank_mask_checker (
    .clk       (clk),
    .rst_n     (rst_n),
    .rng_valid (rng_valid),
    .rng_ready (rng_ready),
    .rng_data  (rng_data)
);
