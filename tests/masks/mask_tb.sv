// Mask draw check testbench

module mask_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD_NS = 7.30;
    localparam real PCLK_PERIOD_NS = 20.0;
    localparam real PCLK_PHASE_NS = 4.7;
    localparam real RESET_NS = 81.0;
    localparam real TIME_LIMIT_NS = 3.0e6;

    localparam logic [7:0] CTRL = 8'h00;
    localparam logic [7:0] STATUS = 8'h01;
    localparam logic [7:0] WORDS = 8'h02;
    localparam logic [7:0] EXPLEN = 8'h03;
    localparam logic [7:0] MPRIME = 8'h04;
    localparam logic [7:0] WSEL = 8'h05;
    localparam logic [7:0] WDATA = 8'h07;

    localparam logic [31:0] START = 32'h0000_0001;
    localparam logic [31:0] ABORT = 32'h0000_0002;
    localparam logic [31:0] DONE = 32'h0000_0002;
    localparam logic [31:0] ERROR = 32'h0000_0004;
    localparam int DONE_BIT = 1;
    localparam int ERROR_BIT = 2;
    localparam int READY_BIT = 4;
    localparam int STATUS_READS = 400;
    localparam int OP_E = 3;
    localparam int OP_RESULT = 5;
    localparam int RECORD = 512;
    localparam int CASES = 48;
    localparam int OPERAND_BASE = 16;
    localparam int OPERAND_WORDS = 66;

    localparam int BANKS = 6;
    localparam int SLOTS = 12;
    localparam int REPORT_LIMIT = 3;
    localparam int ABORT_CASE = 12;
    localparam int ABORT_AFTER_WORDS = 5;
    localparam int STALL_ODDS = 8;
    localparam int STALL_LONGEST = 16;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        prst_n = 1'b0;
    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_irq;
    logic        rng_valid = 1'b0;
    logic [31:0] rng_data;
    logic        rng_ready;
    logic [7:0]  scan_out;

    pka dut (
        .clk       (clk),
        .pclk      (pclk),
        .rst_n     (rst_n),
        .prst_n    (prst_n),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .reg_irq   (reg_irq),
        .rng_valid (rng_valid),
        .rng_data  (rng_data),
        .rng_ready (rng_ready),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    check_host host (
        .pclk      (pclk),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata)
    );

    // Bank mask registers, in draw order k, l0, l1, p0, p1, x
    string       bank_names [BANKS] = '{"k", "l0", "l1", "p0", "p1", "x"};
    logic [31:0] next_low [BANKS];
    logic [31:0] next_high [BANKS];
    logic [63:0] current [BANKS];

    assign next_low[0]  = dut.u_bank_k.next_mask_low;
    assign next_high[0] = dut.u_bank_k.next_mask_high;
    assign current[0]   = dut.u_bank_k.current_mask;
    assign next_low[1]  = dut.u_bank_l0.next_mask_low;
    assign next_high[1] = dut.u_bank_l0.next_mask_high;
    assign current[1]   = dut.u_bank_l0.current_mask;
    assign next_low[2]  = dut.u_bank_l1.next_mask_low;
    assign next_high[2] = dut.u_bank_l1.next_mask_high;
    assign current[2]   = dut.u_bank_l1.current_mask;
    assign next_low[3]  = dut.u_bank_p0.next_mask_low;
    assign next_high[3] = dut.u_bank_p0.next_mask_high;
    assign current[3]   = dut.u_bank_p0.current_mask;
    assign next_low[4]  = dut.u_bank_p1.next_mask_low;
    assign next_high[4] = dut.u_bank_p1.next_mask_high;
    assign current[4]   = dut.u_bank_p1.current_mask;
    assign next_low[5]  = dut.u_bank_x.next_mask_low;
    assign next_high[5] = dut.u_bank_x.next_mask_high;
    assign current[5]   = dut.u_bank_x.current_mask;

    logic [31:0] vectors [0:CASES*RECORD-1];
    int          misses = 0;
    int          faults = 0;
    longint      cycle = 0;

    // Drive both clocks, pclk at an offset
    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    initial begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Stop a run that hangs
    initial begin
        #(TIME_LIMIT_NS);
        $error("mask-check: FAIL, no end after %0.0f ns", TIME_LIMIT_NS);
        $finish;
    end

    task automatic miss(input string text);
        misses++;
        $display("mask-check: MISS %s", text);
    endtask

    // Count a fault and print the first few of each register
    int next_faults [BANKS][2];
    int current_faults [BANKS];
    int draw_faults = 0;

    initial begin
        for (int bank = 0; bank < BANKS; bank++) begin
            next_faults[bank] = '{0, 0};
            current_faults[bank] = 0;
        end
    end

    function automatic void fault(input string text, input int count);
        faults++;
        if (count <= REPORT_LIMIT) begin
            $display("mask-check: cycle %0d: %s", cycle, text);
        end
    endfunction

    // Random words and stalls
    // The words come from a 32-bit xorshift, whose period of 2^32 - 1 keeps every word of a run distinct. The
    // stalls come from a second generator, so that the words do not depend on the stall pattern.
    int unsigned seed = 1;
    logic [31:0] word_state;
    logic [31:0] stall_state;
    int          stall_left = 0;
    logic        rng_hold = 1'b0;
    int          words_offered = 0;
    int          stall_cycles = 0;
    bit          offered [logic [31:0]];

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        return next ^ (next << 5);
    endfunction

    function automatic logic [31:0] offer_word();
        word_state = xorshift(word_state);
        if (offered.exists(word_state)) begin
            draw_faults++;
            fault($sformatf("random word %08x repeats, so a stale half could not be told apart", word_state),
                  draw_faults);
        end
        offered[word_state] = 1'b1;
        words_offered++;
        return word_state;
    endfunction

    initial begin
        void'($value$plusargs("seed=%d", seed));
        word_state = 32'h9E37_79B9 ^ seed;
        stall_state = 32'h7F4A_7C15 ^ (seed << 8);
        rng_data = offer_word();
    end

    // Offer the next word after each handshake and drop rng_valid in random stretches
    always @(posedge clk) begin
        if (rng_valid && rng_ready) begin
            rng_data <= offer_word();
        end
        if (rng_hold) begin
            rng_valid <= 1'b0;
        end else if (stall_left > 0) begin
            stall_left <= stall_left - 1;
            rng_valid <= 1'b0;
        end else begin
            stall_state = xorshift(stall_state);
            if (stall_state % STALL_ODDS == 0) begin
                stall_left <= 1 + int'((stall_state >> 8) % STALL_LONGEST);
                rng_valid <= 1'b0;
            end else begin
                rng_valid <= 1'b1;
            end
        end
        if (!rng_valid && rst_n) begin
            stall_cycles++;
        end
    end

    // Draw model
    // Slot s of a draw goes to bank s / 2, the low half for even s. A word taken at one edge is in the bank
    // after the next edge. A word taken in a cycle that restarts the draw is lost.
    logic [31:0] expected_next [BANKS][2];
    logic        next_known [BANKS][2];
    logic [31:0] seen_next [BANKS][2];
    logic [63:0] expected_current [BANKS];
    logic [63:0] seen_current [BANKS];
    logic        current_known = 1'b0;
    logic        drawn [SLOTS];
    int          slot = 0;
    logic        pending = 1'b0;
    int          pending_slot;
    logic [31:0] pending_word;

    int          commits = 0;
    int          draws_started = 0;
    int          words_taken = 0;
    int          words_lost = 0;
    longint      cycles_checked = 0;
    longint      draw_start_cycle = 0;
    int          abort_slots = -1;
    logic        watch_abort = 1'b0;
    logic        abort_restart_seen = 1'b0;
    string       phase = "reset";

    initial begin
        for (int bank = 0; bank < BANKS; bank++) begin
            next_known[bank] = '{1'b0, 1'b0};
        end
        foreach (drawn[s]) begin
            drawn[s] = 1'b0;
        end
    end

    function automatic int drawn_count();
        int count = 0;
        foreach (drawn[s]) begin
            count += int'(drawn[s]);
        end
        return count;
    endfunction

    always @(negedge clk) begin
        logic [31:0] actual;
        logic        take;
        logic        restart;
        logic        commit;
        string       values;

        // Compare every bank's masks with the model
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int half = 0; half < 2; half++) begin
                actual = half ? next_high[bank] : next_low[bank];
                if (next_known[bank][half]) begin
                    if (actual !== expected_next[bank][half]) begin
                        next_faults[bank][half]++;
                        fault($sformatf("bank %s next mask %s half is %08x, expected %08x from slot %0d", bank_names[bank],
                                        half ? "high" : "low", actual, expected_next[bank][half], 2 * bank + half),
                              next_faults[bank][half]);
                    end
                end else if (actual !== seen_next[bank][half]) begin
                    next_faults[bank][half]++;
                    fault($sformatf("bank %s next mask %s half changed to %08x before its slot was drawn",
                                    bank_names[bank], half ? "high" : "low", actual), next_faults[bank][half]);
                end
                seen_next[bank][half] = actual;
            end
            if (current_known) begin
                if (current[bank] !== expected_current[bank]) begin
                    current_faults[bank]++;
                    fault($sformatf("bank %s current mask is %016x, expected %016x", bank_names[bank], current[bank],
                                    expected_current[bank]), current_faults[bank]);
                end
            end else if (current[bank] !== seen_current[bank]) begin
                current_faults[bank]++;
                fault($sformatf("bank %s current mask changed to %016x before the first commit", bank_names[bank],
                                current[bank]), current_faults[bank]);
            end
            seen_current[bank] = current[bank];
        end
        cycles_checked++;

        // Step the model to the next edge
        if (dut.u_mask.rst_n !== 1'b1) begin
            slot = 0;
            pending = 1'b0;
            foreach (drawn[s]) begin
                drawn[s] = 1'b0;
            end
        end else begin
            take = rng_valid === 1'b1 && rng_ready === 1'b1;
            commit = dut.mask_commit === 1'b1;
            restart = dut.u_mask.restart === 1'b1;

            // Commit the finished draw
            if (commit) begin
                if (drawn_count() != SLOTS || pending) begin
                    draw_faults++;
                    fault($sformatf("commit with %0d of %0d slots drawn", drawn_count(), SLOTS), draw_faults);
                end
                values = "";
                for (int bank = 0; bank < BANKS; bank++) begin
                    for (int half = 0; half < 2; half++) begin
                        if (current_known && expected_next[bank][half] === expected_current[bank][32*half +: 32]) begin
                            draw_faults++;
                            fault($sformatf("bank %s %s half keeps %08x from the previous draw", bank_names[bank],
                                            half ? "high" : "low", expected_next[bank][half]), draw_faults);
                        end
                    end
                    expected_current[bank] = {expected_next[bank][1], expected_next[bank][0]};
                end
                current_known = 1'b1;
                commits++;
                $display("mask-check: commit %0d at cycle %0d in %s, %0d cycles after its draw began, k %016x x %016x",
                         commits, cycle, phase, cycle - draw_start_cycle, expected_current[0], expected_current[5]);
            end

            // Load the word taken at the last edge
            if (pending) begin
                expected_next[pending_slot / 2][pending_slot % 2] = pending_word;
                next_known[pending_slot / 2][pending_slot % 2] = 1'b1;
                drawn[pending_slot] = 1'b1;
                pending = 1'b0;
            end

            // Take a word into the next slot
            if (take && restart) begin
                words_lost++;
            end else if (take) begin
                if (slot >= SLOTS) begin
                    draw_faults++;
                    fault($sformatf("word %08x taken after all %0d slots were drawn", rng_data, SLOTS), draw_faults);
                end else begin
                    pending = 1'b1;
                    pending_slot = slot;
                    pending_word = rng_data;
                    slot++;
                    words_taken++;
                end
            end

            // Start a new draw
            if (restart) begin
                if (watch_abort && !commit) begin
                    abort_slots = drawn_count();
                    abort_restart_seen = 1'b1;
                    $display("mask-check: abort restarts the draw at cycle %0d with %0d of %0d slots drawn", cycle,
                             abort_slots, SLOTS);
                end
                slot = 0;
                foreach (drawn[s]) begin
                    drawn[s] = 1'b0;
                end
                draws_started++;
                draw_start_cycle = cycle;
            end
        end
    end

    function automatic logic [31:0] case_word(input int index, input int offset);
        return vectors[index * RECORD + offset];
    endfunction

    // Poll STATUS until a bit is set
    task automatic wait_status(input int bit_index, input string what);
        logic [31:0] status;
        int reads;
        reads = 0;
        do begin
            repeat (20) @(posedge pclk);
            host.read_register(STATUS, status);
            reads++;
        end while (status[bit_index] !== 1'b1 && reads < STATUS_READS);
        if (status[bit_index] !== 1'b1) begin
            miss($sformatf("STATUS bit %0d not seen %s, STATUS %08x", bit_index, what, status));
        end
    endtask

    // Load a case and start it
    task automatic start_case(input int index);
        int w;
        w = case_word(index, 0);
        $display("mask-check: case %0d, w = %0d, %0d exponent bits", index, w, case_word(index, 1));
        host.write_register(WORDS, w);
        host.write_register(EXPLEN, case_word(index, 1));
        host.write_register(MPRIME, case_word(index, 2));
        for (int operand = 0; operand < OP_RESULT; operand++) begin
            host.write_register(WSEL, operand);
            for (int j = 0; j < (operand == OP_E ? OPERAND_WORDS : 2 * w + 2); j++) begin
                host.write_register(WDATA, case_word(index, OPERAND_BASE + operand * OPERAND_WORDS + j));
            end
        end
        host.write_register(STATUS, DONE | ERROR);
        host.write_register(CTRL, START);
    endtask

    // Run a case to its end and compare the result
    task automatic run_case(input int index);
        logic [31:0] word;
        int w;
        int wrong;
        phase = $sformatf("case %0d", index);
        start_case(index);
        wait_status(DONE_BIT, $sformatf("at the end of case %0d", index));
        w = case_word(index, 0);
        wrong = 0;
        host.write_register(WSEL, OP_RESULT);
        for (int j = 0; j < 2 * w + 2; j++) begin
            host.read_register(WDATA, word);
            if (word !== case_word(index, OPERAND_BASE + OP_RESULT * OPERAND_WORDS + j)) begin
                wrong++;
            end
        end
        host.read_register(STATUS, word);
        if (wrong > 0 || word[ERROR_BIT] !== 1'b0) begin
            miss($sformatf("case %0d: %0d result words wrong, STATUS %08x", index, wrong, word));
        end
        host.write_register(STATUS, DONE | ERROR);
        $display("mask-check: case %0d done at cycle %0d, result %s", index, cycle, wrong == 0 ? "matches" : "wrong");
    endtask

    // Abort a run while a draw is part way
    task automatic abort_case(input int index);
        int first;
        phase = $sformatf("case %0d", index);
        start_case(index);
        first = commits;
        do begin
            @(posedge clk);
        end while (commits <= first + 1 || drawn_count() < ABORT_AFTER_WORDS);
        rng_hold = 1'b1;
        watch_abort = 1'b1;
        phase = "abort";
        $display("mask-check: ABORT at cycle %0d with %0d of %0d slots drawn", cycle, drawn_count(), SLOTS);
        host.write_register(CTRL, ABORT);
        wait (abort_restart_seen);
        rng_hold = 1'b0;
        watch_abort = 1'b0;
        wait_status(READY_BIT, "after ABORT");
        host.write_register(STATUS, ERROR);
        if (abort_slots < 1 || abort_slots >= SLOTS) begin
            miss($sformatf("the abort restarted a draw with %0d slots drawn, expected a part-way draw",
                           abort_slots));
        end
    endtask

    initial begin
        $readmemh("tests/cases/modexp.hex", vectors);
        $display("mask-check: seed %0d", seed);

        // Release both resets and wait for the erase
        #(RESET_NS);
        rst_n = 1'b1;
        prst_n = 1'b1;
        phase = "erase";
        wait_status(READY_BIT, "after the reset");
        $display("mask-check: READY after the reset at cycle %0d", cycle);

        // Run short cases
        run_case(0);
        run_case(4);
        run_case(11);

        // Abort one run and run again
        abort_case(ABORT_CASE);
        $display("mask-check: READY after ABORT at cycle %0d", cycle);
        run_case(3);
        repeat (4) @(posedge clk);

        // Report the verdict
        $display("mask-check: %0d cycles checked, %0d commits, %0d draws, %0d words taken, %0d lost to restarts",
                 cycles_checked, commits, draws_started, words_taken, words_lost);
        $display("mask-check: %0d cycles with rng_valid low, %0d words offered", stall_cycles, words_offered);
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int half = 0; half < 2; half++) begin
                if (next_faults[bank][half] > 0) begin
                    $display("mask-check: bank %s next mask %s half wrong in %0d cycles", bank_names[bank],
                             half ? "high" : "low", next_faults[bank][half]);
                end
            end
            if (current_faults[bank] > 0) begin
                $display("mask-check: bank %s current mask wrong in %0d cycles", bank_names[bank], current_faults[bank]);
            end
        end
        if (draw_faults > 0) begin
            $display("mask-check: %0d faults in the draws", draw_faults);
        end
        if (commits < 10) begin
            miss($sformatf("only %0d commits seen", commits));
        end
        if (faults > 0 || misses > 0 || host.misses > 0) begin
            $error("mask-check: FAIL, %0d mask faults, %0d misses", faults, misses + host.misses);
        end else begin
            $display("mask-check: pass, every bank held its drawn words in all %0d cycles over %0d commits",
                     cycles_checked, commits);
        end
        $finish;
    end

endmodule
