// Release difference testbench

module release_diff_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD_NS = 7.30;
    localparam real PCLK_PERIOD_NS = 20.0;
    localparam longint CLK_HALF_PS = 3650;
    localparam longint PCLK_HALF_PS = 10000;
    localparam longint EDGE_MARGIN_PS = 400;
    localparam real RESET_NS = 81.0;
    localparam int ACK_LIMIT = 100;
    localparam int PROGRESS_CYCLES = 25000;

    localparam logic [7:0] CTRL = 8'h00;
    localparam logic [7:0] STATUS = 8'h01;
    localparam logic [7:0] WORDS = 8'h02;
    localparam logic [7:0] EXPLEN = 8'h03;
    localparam logic [7:0] MPRIME = 8'h04;
    localparam logic [7:0] WSEL = 8'h05;
    localparam logic [7:0] WINDEX = 8'h06;
    localparam logic [7:0] WDATA = 8'h07;

    localparam logic [31:0] START = 32'h0000_0001;
    localparam logic [31:0] ABORT = 32'h0000_0002;
    localparam logic [31:0] IRQ_EN = 32'h0000_0004;
    localparam int BUSY_BIT = 0;
    localparam int DONE_BIT = 1;
    localparam int READY_BIT = 4;

    localparam int OP_E = 3;
    localparam int OP_X = 4;
    localparam int OP_RESULT = 5;
    localparam int CASES = 48;
    localparam int RECORD = 512;
    localparam int OPERAND_BASE = 16;
    localparam int OPERAND_WORDS = 66;

    localparam int STATES = 9;
    localparam int STATE_MULTIPLY = 4;
    localparam int STATE_DRAIN = 5;
    localparam int STATE_WAIT = 6;
    localparam int STEP_REDUCE = 5;

    typedef enum int {
        SOURCE_STEADY,
        SOURCE_TOGGLE,
        SOURCE_HOLD,
        SOURCE_STALL
    } source_mode_t;

    // Shared inputs
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        prst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = 8'd0;
    logic [31:0] reg_wdata = 32'd0;
    logic        rng_valid = 1'b0;
    logic [31:0] rng_data = 32'd0;

    // Outputs of the current RTL
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_irq;
    logic        rng_ready;
    logic [7:0]  scan_out;

    // Outputs of release 1.0
    logic        ref_reg_ack;
    logic [31:0] ref_reg_rdata;
    logic        ref_reg_irq;
    logic        ref_rng_ready;
    logic [7:0]  ref_scan_out;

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

    ref_pka ref_dut (
        .clk       (clk),
        .pclk      (pclk),
        .rst_n     (rst_n),
        .prst_n    (prst_n),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (ref_reg_ack),
        .reg_rdata (ref_reg_rdata),
        .reg_irq   (ref_reg_irq),
        .rng_valid (rng_valid),
        .rng_data  (rng_data),
        .rng_ready (ref_rng_ready),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (ref_scan_out)
    );

    int unsigned  seed;
    longint       cycle_limit;
    real          pclk_phase_ns;
    logic [31:0]  host_state;
    logic [31:0]  line_state;
    logic [31:0]  source_state;
    source_mode_t source_mode = SOURCE_STEADY;
    int           source_left = 0;
    bit           source_forced = 1'b0;

    logic [31:0]  vectors [0:CASES*RECORD-1];
    int           short_cases [$];

    longint       clk_cycles = 0;
    longint       pclk_cycles = 0;
    bit           comparing = 1'b0;
    bit           resetting = 1'b0;
    bit           finished = 1'b0;
    bit           verbose = 1'b0;

    // Host choices
    bit           kept = 1'b0;
    int           kept_case = 0;
    int           kept_index = 0;
    bit           gentle = 1'b0;

    // Counts for the coverage report
    int           aborts_in [STATES];
    int           resets_in [STATES];
    int           refusals [16];
    int           runs_started = 0;
    int           runs_accepted = 0;
    int           runs_done = 0;
    int           results_read = 0;
    int           window_accesses = 0;
    int           engine_resets = 0;
    int           port_resets = 0;
    int           timeouts = 0;
    int           stall_cycles = 0;
    int           wait_cycles = 0;

    // Aim an abort at the end of a multiplication
    int           aim_lead = -1;
    bit           aim_reduce = 1'b0;
    longint       aim_deadline = 0;
    event         aim_hit;

    // Draw from one of three streams, so that the host, the reset lines and the source stay apart
    function automatic logic [31:0] shuffle(input logic [31:0] value);
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    function automatic int host_draw(input int range);
        host_state = shuffle(host_state);
        return int'(host_state % range);
    endfunction

    function automatic logic [31:0] host_word();
        host_state = shuffle(host_state);
        return host_state;
    endfunction

    function automatic int line_draw(input int range);
        line_state = shuffle(line_state);
        return int'(line_state % range);
    endfunction

    function automatic int source_draw(input int range);
        source_state = shuffle(source_state);
        return int'(source_state % range);
    endfunction

    function automatic string state_name(input int state);
        case (state)
            0: return "FLUSH";
            1: return "ERASE";
            2: return "SETTLE";
            3: return "IDLE";
            4: return "MULTIPLY";
            5: return "DRAIN";
            6: return "WAIT";
            7: return "PASS";
            8: return "SUBTRACT";
            default: return "OTHER";
        endcase
    endfunction

    // Drive both clocks, pclk at a phase drawn from the seed
    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    initial begin
        wait (pclk_phase_ns > 0.0);
        #(pclk_phase_ns);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end

    // Keep an asynchronous change clear of every clock edge
    // Both designs would otherwise race the edge, and a clock gate can order that race differently.
    function automatic bit near_edge();
        longint now;
        longint phase;
        longint clk_offset;
        longint pclk_offset;
        now = longint'($realtime * 1000.0 + 0.5);
        phase = longint'(pclk_phase_ns * 1000.0 + 0.5);
        clk_offset = now % CLK_HALF_PS;
        pclk_offset = now < phase ? PCLK_HALF_PS / 2 : (now - phase) % PCLK_HALF_PS;
        return clk_offset < EDGE_MARGIN_PS || clk_offset > CLK_HALF_PS - EDGE_MARGIN_PS
            || pclk_offset < EDGE_MARGIN_PS || pclk_offset > PCLK_HALF_PS - EDGE_MARGIN_PS;
    endfunction

    task automatic wait_clear();
        while (near_edge()) begin
            #0.1;
        end
    endtask

    // Count the cycles of both clocks
    always @(posedge clk) begin
        clk_cycles++;
    end

    always @(posedge pclk) begin
        pclk_cycles++;
    end

    // Compare every output between the edges of each clock
    task automatic compare(input string clock);
        string differences;
        if (!comparing || finished) begin
            return;
        end
        differences = "";
        if (reg_ack !== ref_reg_ack) begin
            differences = {differences, $sformatf(" reg_ack %b against %b", reg_ack, ref_reg_ack)};
        end
        if (reg_rdata !== ref_reg_rdata) begin
            differences = {differences, $sformatf(" reg_rdata %08x against %08x", reg_rdata, ref_reg_rdata)};
        end
        if (reg_irq !== ref_reg_irq) begin
            differences = {differences, $sformatf(" reg_irq %b against %b", reg_irq, ref_reg_irq)};
        end
        if (rng_ready !== ref_rng_ready) begin
            differences = {differences, $sformatf(" rng_ready %b against %b", rng_ready, ref_rng_ready)};
        end
        if (scan_out !== ref_scan_out) begin
            differences = {differences, $sformatf(" scan_out %02x against %02x", scan_out, ref_scan_out)};
        end
        if (differences != "") begin
            finished = 1'b1;
            $display("release-diff: seed %0d, first difference at the falling %s edge at %0.1f ns, clk cycle %0d, pclk cycle %0d",
                     seed, clock, $realtime, clk_cycles, pclk_cycles);
            $display("release-diff: current RTL against release 1.0:%s", differences);
            $display("release-diff: release 1.0 engine state %s, register port state %0d, rst_n %b, prst_n %b",
                     state_name(int'(ref_dut.u_sequencer.state)), int'(ref_dut.u_regs.state), rst_n, prst_n);
            $error("release-diff: FAIL, seed %0d, outputs differ at clk cycle %0d", seed, clk_cycles);
            $finish;
        end
    endtask

    always @(negedge clk) begin
        compare("clk");
    end

    always @(negedge pclk) begin
        compare("pclk");
    end

    // Offer random words, with stalls and toggling valid
    always @(posedge clk) begin
        bit taken;
        taken = rng_valid && ref_rng_ready;
        #1.0;
        if (!source_forced && source_left == 0) begin
            source_mode = source_mode_t'(source_draw(4));
            source_left = 50 + source_draw(source_mode == SOURCE_STALL ? 1500 : 3000);
        end else if (source_left > 0) begin
            source_left--;
        end
        case (source_mode)
            SOURCE_STEADY: begin
                rng_valid = 1'b1;
                rng_data = shuffle(source_state ^ 32'h9E37_79B9);
                source_state = rng_data;
            end
            SOURCE_TOGGLE: begin
                rng_valid = source_draw(4) != 0;
                rng_data = shuffle(source_state ^ 32'h7F4A_7C15);
                source_state = rng_data;
            end
            SOURCE_HOLD: begin
                if (!rng_valid || taken) begin
                    rng_valid = source_draw(8) < 5;
                    rng_data = shuffle(source_state ^ 32'h2545_F491);
                    source_state = rng_data;
                end
            end
            default: begin
                rng_valid = source_draw(64) == 0;
                rng_data = shuffle(source_state ^ 32'h1B87_3593);
                source_state = rng_data;
            end
        endcase
        if (!rng_valid) begin
            stall_cycles++;
        end
    end

    // Tally the engine state at every abort, reset and wait
    always @(posedge clk) begin
        if (comparing && ref_dut.u_sequencer.eng_abort === 1'b1 && ref_dut.u_sequencer.rst_n === 1'b1) begin
            aborts_in[int'(ref_dut.u_sequencer.state)]++;
            if (verbose) begin
                $display("release-diff: clk cycle %0d, abort in %s", clk_cycles, state_name(int'(ref_dut.u_sequencer.state)));
            end
        end
        if (comparing && ref_dut.u_sequencer.start_run === 1'b1 && ref_dut.u_sequencer.rst_n === 1'b1) begin
            runs_accepted++;
        end
        if (comparing && int'(ref_dut.u_sequencer.state) == STATE_WAIT) begin
            wait_cycles++;
        end
    end

    always @(negedge rst_n) begin
        if (comparing) begin
            resets_in[int'(ref_dut.u_sequencer.state)]++;
        end
    end

    // Signal the aim when the multiplication is the chosen number of cycles from its end
    always @(posedge clk) begin
        int remaining;
        if (aim_lead >= 0 && clk_cycles > aim_deadline) begin
            aim_lead = -1;
            -> aim_hit;
        end else if (aim_lead >= 0 && int'(ref_dut.u_sequencer.state) == STATE_MULTIPLY && !ref_dut.u_sequencer.prologue
            && (!aim_reduce || int'(ref_dut.u_sequencer.step) == STEP_REDUCE)) begin
            remaining = (int'(ref_dut.u_sequencer.iteration_last) - int'(ref_dut.u_sequencer.iteration))
                * (int'(ref_dut.u_sequencer.cycle_last) + 1)
                + int'(ref_dut.u_sequencer.cycle_last) - int'(ref_dut.u_sequencer.cycle);
            if (remaining == aim_lead) begin
                if (verbose) begin
                    $display("release-diff: clk cycle %0d, aim hit %0d cycles before the end of step %0d", clk_cycles,
                             aim_lead, int'(ref_dut.u_sequencer.step));
                end
                aim_lead = -1;
                -> aim_hit;
            end
        end
    end

    // Scramble the request fields while no request is up
    task automatic scramble();
        reg_write = host_draw(2);
        reg_addr = host_word();
        reg_wdata = host_word();
    endtask

    // Run one four-phase transfer with jitter on every phase
    task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input bit at_once = 1'b0);
        int waited;
        rdata = 32'd0;
        if (!at_once) begin
            repeat (host_draw(4) == 0 ? host_draw(6) : 0) @(posedge pclk);
            @(posedge pclk);
            #(0.5 + host_draw(90) / 10.0);
        end
        wait_clear();
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? data : host_word();
        reg_req = 1'b1;

        // Wait for the acknowledge
        waited = 0;
        while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
            @(negedge pclk);
            waited++;
        end
        if (reg_ack === 1'b1) begin
            rdata = reg_rdata;
            if (host_draw(2) == 0) begin
                scramble();
            end
            repeat (host_draw(4) == 0 ? host_draw(4) : 0) @(posedge pclk);
        end else begin
            timeouts++;
            if (verbose) begin
                $display("release-diff: clk cycle %0d, no acknowledge for register %02x", clk_cycles, address);
            end
        end

        // Drop the request and wait for the acknowledge to fall
        @(posedge pclk);
        #(0.5 + host_draw(90) / 10.0);
        reg_req = 1'b0;
        if (host_draw(2) == 0) begin
            scramble();
        end
        waited = 0;
        while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
            @(negedge pclk);
            waited++;
        end
        if (reg_ack !== 1'b0) begin
            timeouts++;
        end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        transfer(1'b1, address, data, ignored);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        transfer(1'b0, address, 32'd0, data);
        if (address == STATUS && data[2]) begin
            refusals[data[11:8]]++;
        end
    endtask

    task automatic wait_cycles_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Pulse one or both resets after a delay, each clear of the clock edges
    task automatic pulse_reset(input bit engine, input bit port, input int delay_ns);
        real length_ns;
        if (resetting) begin
            return;
        end
        resetting = 1'b1;
        #(delay_ns);
        length_ns = (engine ? RESET_NS : 44.0) + line_draw(4) * 20.0 + line_draw(300);
        wait_clear();
        if (verbose) begin
            $display("release-diff: clk cycle %0d, reset%s%s for %0.1f ns", clk_cycles, engine ? " rst_n" : "",
                     port ? " prst_n" : "", length_ns);
        end
        if (engine) begin
            rst_n = 1'b0;
            kept = 1'b0;
            engine_resets++;
        end
        if (port) begin
            prst_n = 1'b0;
            port_resets++;
        end
        #(length_ns);
        wait_clear();
        rst_n = 1'b1;
        prst_n = 1'b1;
        resetting = 1'b0;
    endtask

    task automatic fork_reset(input int delay_ns);
        int kind;
        kind = line_draw(3);
        fork
            pulse_reset(kind != 1, kind != 0, delay_ns);
        join_none
    endtask

    // Pick a value for a register, mostly in range
    function automatic logic [31:0] register_value(input logic [7:0] address);
        case (address)
            CTRL:    return gentle ? host_word() & 32'hffff_fffd
                            : (host_draw(8) == 0 ? host_word() : (host_word() & 32'h5) | (host_draw(6) == 0 ? ABORT : 0));
            STATUS:  return host_draw(4) == 0 ? host_word() : host_draw(8);
            WORDS:   return host_draw(4) == 0 ? host_word() & 32'h3f : 4 + host_draw(3);
            EXPLEN:  return host_draw(4) == 0 ? host_word() & 32'hfff : 1 + host_draw(3);
            MPRIME:  return host_word();
            WSEL:    return host_draw(6) == 0 ? host_word() : host_draw(8);
            WINDEX:  return host_draw(6) == 0 ? host_word() : host_draw(68);
            default: return host_word();
        endcase
    endfunction

    function automatic logic [7:0] random_address();
        int pick;
        pick = host_draw(10);
        if (pick < 7) begin
            return host_draw(8);
        end else if (pick < 9) begin
            return 8 + host_draw(248);
        end
        return host_word();
    endfunction

    // Make accesses of every kind at random
    task automatic random_accesses(input int count);
        logic [31:0] data;
        logic [7:0] address;
        for (int n = 0; n < count; n++) begin
            address = random_address();
            if (host_draw(2) == 0) begin
                write_register(address, register_value(address));
            end else begin
                read_register(address, data);
            end
            if (address == WDATA) begin
                window_accesses++;
            end
        end
    endtask

    // Write and read back a run of window words from a random index
    task automatic window_burst();
        logic [31:0] data;
        int operand;
        int first;
        int count;
        operand = host_draw(10) == 0 ? 5 + host_draw(3) : host_draw(5);
        first = host_draw(8) == 0 ? 60 + host_draw(8) : host_draw(14);
        count = 1 + host_draw(8);
        write_register(WSEL, operand);
        if (first != 0) begin
            write_register(WINDEX, first);
        end
        for (int n = 0; n < count; n++) begin
            if (host_draw(5) != 0) begin
                write_register(WDATA, host_word());
            end else begin
                read_register(WDATA, data);
            end
            window_accesses++;
        end
        if (host_draw(3) == 0) begin
            write_register(WSEL, operand);
        end
        write_register(WINDEX, first & ~1);
        for (int n = 0; n < count + first % 2; n++) begin
            read_register(WDATA, data);
            window_accesses++;
        end
    endtask

    // Poll STATUS until a bit is set, within a number of reads
    task automatic poll_status(input int bit_index, input int reads, output logic [31:0] status);
        int n;
        n = 0;
        do begin
            repeat (4 + host_draw(20)) @(posedge pclk);
            read_register(STATUS, status);
            n++;
        end while (status[bit_index] !== 1'b1 && n < reads);
    endtask

    function automatic logic [31:0] case_word(input int index, input int offset);
        return vectors[index * RECORD + offset];
    endfunction

    // Load a short case with a random exponent and base, and write START
    task automatic load_and_start(output int w, output int explen);
        int index;
        logic [31:0] word;
        logic [31:0] status;
        logic [31:0] top;
        index = kept && host_draw(2) ? kept_case : short_cases[host_draw(short_cases.size())];
        w = case_word(index, 0);
        explen = 1 + host_draw(3);
        poll_status(READY_BIT, 40, status);
        write_register(WORDS, w);
        write_register(EXPLEN, explen);
        write_register(MPRIME, case_word(index, 2));
        write_register(STATUS, 32'h4);

        // Load all five operands, or only R^2 and x after a run of the same modulus
        // A kept operand left out after an abort or reset gets the start refused, which is wanted now and then.
        if (!(kept && index == kept_case)) begin
            kept = host_draw(16) == 0;
        end
        for (int operand = 0; operand < OP_RESULT; operand++) begin
            if (kept && (operand == 0 || operand == 1 || operand == OP_E)) begin
                continue;
            end
            write_register(WSEL, operand);
            for (int j = 0; j < (operand == OP_E ? OPERAND_WORDS : 2 * w + 2); j++) begin
                if (operand == OP_E) begin
                    word = j == 0 ? host_word() & ((32'd1 << explen) - 1) | 32'(host_draw(4) != 0) << (explen - 1) : 32'd0;
                end else if (operand == OP_X) begin
                    top = case_word(index, OPERAND_BASE + 2 * w - 1) >> 1;
                    word = j < 2 * w - 1 ? host_word() : (j == 2 * w - 1 ? host_word() & top : 32'd0);
                end else begin
                    word = case_word(index, OPERAND_BASE + operand * OPERAND_WORDS + j);
                end
                write_register(WDATA, word);
                window_accesses++;
            end
        end
        write_register(CTRL, START | (host_draw(2) ? IRQ_EN : 0));
        runs_started++;
        kept_index = index;
        kept = 1'b0;
        if (verbose) begin
            read_register(STATUS, status);
            $display("release-diff: clk cycle %0d, STATUS %08x after START", clk_cycles, status);
        end
    endtask

    // Wait for DONE with accesses in between, then read the result
    task automatic finish_run(input int w);
        logic [31:0] status;
        logic [31:0] data;
        int reads;
        reads = 0;
        do begin
            if (host_draw(3) == 0) begin
                gentle = host_draw(4) != 0;
                random_accesses(1 + host_draw(3));
                gentle = 1'b0;
            end
            repeat (10 + host_draw(100)) @(posedge pclk);
            read_register(STATUS, status);
            reads++;
        end while (status[DONE_BIT] !== 1'b1 && status[BUSY_BIT] === 1'b1 && reads < 400);
        if (status[DONE_BIT] !== 1'b1) begin
            return;
        end
        runs_done++;
        kept = 1'b1;
        kept_case = kept_index;
        write_register(WSEL, OP_RESULT);
        for (int j = 0; j < 2 * w + 2; j++) begin
            read_register(WDATA, data);
            window_accesses++;
        end
        results_read++;
        if (host_draw(4) != 0) begin
            write_register(STATUS, 32'h2);
        end
    endtask

    // Write ABORT with random IRQ_EN, START and upper bits
    task automatic write_abort(input bit at_once = 1'b0);
        logic [31:0] ignored;
        kept = 1'b0;
        if (verbose) begin
            $display("release-diff: clk cycle %0d, ABORT written", clk_cycles);
        end
        transfer(1'b1, CTRL, ABORT | (host_word() & 32'h5) | (host_draw(8) == 0 ? host_word() & 32'hffff_fff8 : 0),
                 ignored, at_once);
    endtask

    // Run a short MODEXP and end it in one of several ways
    task automatic modexp();
        int w;
        int explen;
        int ending;
        int run_cycles;
        if (host_draw(4) == 0) begin
            source_forced = 1'b1;
            source_mode = SOURCE_STALL;
        end
        load_and_start(w, explen);
        run_cycles = (w * 4 + 3) * 11 * (2 * explen + 3) + 600;
        ending = host_draw(12);
        if (verbose) begin
            $display("release-diff: clk cycle %0d, run of w %0d, EXPLEN %0d, ending %0d", clk_cycles, w, explen, ending);
        end
        if (ending < 4) begin
            finish_run(w);
        end else if (ending < 6) begin
            wait_cycles_clk(host_draw(run_cycles));
            write_abort();
        end else if (ending < 9) begin
            // Aim the abort at the end of a multiplication, so that short states are reached
            aim_reduce = host_draw(2);
            aim_deadline = clk_cycles + run_cycles * 2;
            aim_lead = host_draw(3) == 0 ? host_draw(30) : host_draw(8);
            @(aim_hit);
            if (host_draw(3) != 0) begin
                repeat (host_draw(30)) @(posedge clk);
            end
            if (host_draw(3) == 0) begin
                fork
                    pulse_reset(1'b1, host_draw(2), 0);
                join_none
                finish_run(w);
            end else begin
                write_abort(1'b1);
            end
        end else if (ending < 11) begin
            fork_reset(host_draw(run_cycles * 7));
            finish_run(w);
        end else begin
            random_accesses(2 + host_draw(6));
            finish_run(w);
        end
        source_forced = 1'b0;
        source_left = 0;
    endtask

    // Abort again while the engine erases, or while idle
    task automatic abort_twice();
        logic [31:0] status;
        write_abort();
        repeat (host_draw(2) ? host_draw(8) : host_draw(120)) @(posedge pclk);
        write_abort();
        if (host_draw(2)) begin
            random_accesses(2 + host_draw(4));
        end else begin
            poll_status(READY_BIT, 40, status);
            window_burst();
        end
    endtask

    // Write ABORT while rst_n is low, so that it is taken in the flush after the release
    task automatic abort_after_reset();
        if (resetting) begin
            return;
        end
        fork
            pulse_reset(1'b1, 1'b0, 0);
        join_none
        wait (rst_n === 1'b0);
        #(1.0 + host_draw(60));
        write_abort(1'b1);
    endtask

    // Reset during a window burst or alone
    task automatic reset_burst();
        if (host_draw(4) == 0) begin
            abort_after_reset();
            return;
        end
        fork_reset(host_draw(600));
        if (host_draw(3) != 0) begin
            window_burst();
        end else begin
            random_accesses(3 + host_draw(4));
        end
    endtask

    // Stop a bench that hangs
    initial begin
        wait (cycle_limit > 0);
        wait (clk_cycles > cycle_limit * 3 / 2 + 200000);
        $error("release-diff: FAIL, seed %0d did not end by clk cycle %0d", seed, clk_cycles);
        $finish;
    end

    // Report progress
    initial begin
        wait (cycle_limit > 0);
        forever begin
            wait (clk_cycles % PROGRESS_CYCLES == 0 && clk_cycles > 0);
            $display("release-diff: seed %0d, %0d clk cycles equal, %0d runs done, %0d aborts, %0d resets",
                     seed, clk_cycles, runs_done, aborts_total(), engine_resets + port_resets);
            wait (clk_cycles % PROGRESS_CYCLES != 0);
        end
    end

    function automatic int aborts_total();
        int total;
        total = 0;
        foreach (aborts_in[state]) begin
            total += aborts_in[state];
        end
        return total;
    endfunction

    initial begin
        int action;
        string line;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("cycles=%d", cycle_limit)) begin
            cycle_limit = 200000;
        end
        host_state = shuffle(32'h6A09_E667 ^ (seed * 32'h9E37_79B9));
        line_state = shuffle(32'hBB67_AE85 ^ (seed * 32'h85EB_CA6B));
        source_state = shuffle(32'h3C6E_F372 ^ (seed * 32'hC2B2_AE35));
        pclk_phase_ns = 0.5 + host_draw(190) / 10.0;
        foreach (aborts_in[state]) begin
            aborts_in[state] = 0;
            resets_in[state] = 0;
        end
        foreach (refusals[code]) begin
            refusals[code] = 0;
        end

        // Pick the cases of 4 to 6 words
        $readmemh("tests/cases/modexp.hex", vectors);
        for (int index = 0; index < CASES; index++) begin
            if (case_word(index, 0) >= 4 && case_word(index, 0) <= 6) begin
                short_cases.push_back(index);
            end
        end
        if (short_cases.size() == 0) begin
            $error("release-diff: FAIL, no case of 4 to 6 words in the vectors");
            $finish;
        end
        $display("release-diff: seed %0d, %0d clk cycles, pclk phase %0.1f ns, %0d short cases", seed, cycle_limit,
                 pclk_phase_ns, short_cases.size());

        // Release both resets and start comparing
        #(RESET_NS);
        wait_clear();
        rst_n = 1'b1;
        prst_n = 1'b1;
        comparing = 1'b1;

        // Draw actions until the cycle budget is spent
        while (clk_cycles < cycle_limit) begin
            action = host_draw(20);
            if (action < 8) begin
                modexp();
            end else if (action < 11) begin
                window_burst();
            end else if (action < 13) begin
                random_accesses(4 + host_draw(16));
            end else if (action < 15) begin
                abort_twice();
            end else if (action < 17) begin
                reset_burst();
            end else if (action < 18) begin
                write_register(CTRL, START | (host_word() & 32'h4));
                random_accesses(1 + host_draw(3));
            end else begin
                write_register(STATUS, host_word());
                random_accesses(2);
            end
        end
        wait (!resetting);
        repeat (20) @(posedge pclk);

        // Report the verdict and what was reached
        line = "";
        foreach (aborts_in[state]) begin
            line = {line, $sformatf(" %s %0d", state_name(state), aborts_in[state])};
        end
        $display("release-diff: seed %0d aborts by state:%s", seed, line);
        line = "";
        foreach (resets_in[state]) begin
            line = {line, $sformatf(" %s %0d", state_name(state), resets_in[state])};
        end
        $display("release-diff: seed %0d rst_n by state:%s", seed, line);
        line = "";
        for (int code = 1; code <= 5; code++) begin
            line = {line, $sformatf(" %0d:%0d", code, refusals[code])};
        end
        $display("release-diff: seed %0d ERR_CODE seen:%s", seed, line);
        $display("release-diff: seed %0d, %0d runs started, %0d accepted, %0d done, %0d results read, %0d window accesses",
                 seed, runs_started, runs_accepted, runs_done, results_read, window_accesses);
        $display("release-diff: seed %0d, %0d rst_n and %0d prst_n pulses, %0d stall cycles, %0d cycles in WAIT, %0d host time-outs",
                 seed, engine_resets, port_resets, stall_cycles, wait_cycles, timeouts);
        finished = 1'b1;
        $display("release-diff: seed %0d pass, %0d clk and %0d pclk cycles equal", seed, clk_cycles, pclk_cycles);
        $finish;
    end

endmodule
