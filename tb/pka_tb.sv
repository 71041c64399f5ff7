// Honeyeater-PKA top-level testbench

module pka_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Register addresses
    localparam logic [7:0] CTRL = 8'h00;
    localparam logic [7:0] STATUS = 8'h01;
    localparam logic [7:0] WORDS = 8'h02;
    localparam logic [7:0] EXPLEN = 8'h03;
    localparam logic [7:0] MPRIME = 8'h04;
    localparam logic [7:0] WSEL = 8'h05;
    localparam logic [7:0] WINDEX = 8'h06;
    localparam logic [7:0] WDATA = 8'h07;

    // Register bits
    localparam logic [31:0] START = 32'h0000_0001;
    localparam logic [31:0] ABORT = 32'h0000_0002;
    localparam logic [31:0] IRQ_EN = 32'h0000_0004;
    localparam logic [31:0] BUSY = 32'h0000_0001;
    localparam logic [31:0] DONE = 32'h0000_0002;
    localparam logic [31:0] ERROR = 32'h0000_0004;
    localparam logic [31:0] RNG_WAIT = 32'h0000_0008;
    localparam logic [31:0] READY = 32'h0000_0010;
    localparam logic [31:0] STATUS_USED = 32'h0000_0F1F;

    // Error codes
    localparam logic [3:0] ERR_BUSY = 4'd1;
    localparam logic [3:0] ERR_NOT_READY = 4'd2;
    localparam logic [3:0] ERR_STALE = 4'd3;
    localparam logic [3:0] ERR_ABORTED = 4'd4;
    localparam logic [3:0] ERR_RANGE = 4'd5;

    // Window operands
    localparam int OP_M = 0;
    localparam int OP_MTILDE = 1;
    localparam int OP_R2 = 2;
    localparam int OP_E = 3;
    localparam int OP_X = 4;
    localparam int OP_RESULT = 5;

    // Vector file layout
    localparam int CASES = 48;
    localparam int RECORD = 512;
    localparam int OPERAND_BASE = 16;
    localparam int OPERAND_WORDS = 66;

    // Limits of the specification
    localparam int BIT_CYCLES_LIMIT = 9700;
    localparam int WORDS_MIN = 4;
    localparam int WORDS_MAX = 32;
    localparam int EXPLEN_MAX = 2112;
    localparam int WINDEX_MAX = 65;

    // Minimum reset lengths in cycles of pclk and clk
    localparam int RST_N_MIN_PCLK = 4;
    localparam int RST_N_MIN_CLK = 11;
    localparam int PRST_N_MIN_PCLK = 2;
    localparam int PRST_N_MIN_CLK = 6;

    // Host timing
    localparam real DRIVE_DELAY_NS = 1.0;
    localparam int ACK_LIMIT = 64;
    localparam int READY_LIMIT = 200000;

    // Reset kinds
    localparam int RESET_ENGINE = 1;
    localparam int RESET_PORT = 2;
    localparam int RESET_BOTH = 3;

    // Random source modes
    localparam int RNG_HIGH = 0;
    localparam int RNG_GAPS = 1;
    localparam int RNG_LOW = 2;

    // Run settings
    string       test_name;
    int unsigned seed;
    real         clk_period;
    real         pclk_period;
    real         pclk_phase;
    logic        settings_ready;

    // Pins, with their first values given here so that no edge appears at time zero
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        prst_n = 1'b1;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = 8'd0;
    logic [31:0] reg_wdata = 32'd0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_irq;
    logic        rng_valid = 1'b0;
    logic [31:0] rng_data = 32'd0;
    logic        rng_ready;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = 8'd0;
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
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    int   port_violations;
    int   port_acknowledges;
    logic port_checking = 1'b0;

    pka_port_monitor u_monitor (
        .checking     (port_checking),
        .pclk         (pclk),
        .rst_n        (rst_n),
        .prst_n       (prst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .reg_irq      (reg_irq),
        .violations   (port_violations),
        .acknowledges (port_acknowledges)
    );

    // Vectors and results
    logic [31:0] vectors [0:CASES*RECORD-1];
    int          misses = 0;
    longint      run_cycles;
    int          run_rng_words;

    // Random numbers for traffic and for the random port
    logic [63:0] traffic_state;
    logic [63:0] rng_state;

    // Read the plusargs
    initial begin
        settings_ready = 1'b0;
        test_name = "smoke";
        seed = 1;
        clk_period = 7.30;
        pclk_period = 20.0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", clk_period));
        traffic_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
        rng_state = 64'hD1B5_4A32_D192_ED03 ^ {seed, 32'd0};
        void'(traffic_random());
        void'(traffic_random());
        pclk_phase = real'(traffic_random() % 20000) / 1000.0;
        settings_ready = 1'b1;
    end

    // Drive the engine clock
    initial begin
        clk = 1'b0;
        wait (settings_ready);
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    // Drive the port clock at a seed-dependent phase
    initial begin
        pclk = 1'b0;
        wait (settings_ready);
        #(pclk_phase);
        forever begin
            #(pclk_period / 2.0);
            pclk = ~pclk;
        end
    end

    // Count engine clock edges
    longint clk_cycles;
    initial clk_cycles = 0;
    always @(posedge clk) begin
        clk_cycles <= clk_cycles + 1;
    end

    // Time-stamp acknowledge and interrupt edges
    longint ack_rise_cycle;
    longint irq_rise_cycle;
    int     irq_rises;
    initial irq_rises = 0;
    real    ack_rise_time;
    always @(posedge reg_ack) begin
        ack_rise_cycle = clk_cycles;
        ack_rise_time = $realtime;
    end
    always @(posedge reg_irq) begin
        irq_rise_cycle = clk_cycles;
        irq_rises++;
    end

    function automatic logic [31:0] traffic_random();
        traffic_state = traffic_state ^ (traffic_state << 13);
        traffic_state = traffic_state ^ (traffic_state >> 7);
        traffic_state = traffic_state ^ (traffic_state << 17);
        return traffic_state[63:32] ^ traffic_state[31:0];
    endfunction

    function automatic logic [31:0] rng_random();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state[63:32] ^ rng_state[31:0];
    endfunction

    // Random number port
    logic   rng_steady;
    int     rng_mode;
    int     rng_gap;
    logic   rng_recording;
    int     rng_recorded;
    longint rng_stamps [0:4095];

    initial begin
        rng_mode = RNG_HIGH;
        rng_gap = 0;
        rng_recording = 1'b0;
        rng_recorded = 0;
        rng_steady = 1'b0;
    end

    always @(posedge clk) begin
        if (rng_valid && rng_ready) begin
            if (rng_recording && rng_recorded < 4096) begin
                rng_stamps[rng_recorded] <= clk_cycles;
                rng_recorded <= rng_recorded + 1;
            end
            rng_data <= rng_random();
        end
        if (rng_recording && !rng_valid) begin
            rng_steady <= 1'b0;
        end

        // Hold a word until it is taken, except when the source fails
        if (rng_mode == RNG_HIGH) begin
            rng_valid <= 1'b1;
        end else if (rng_mode == RNG_LOW) begin
            rng_valid <= 1'b0;
        end else if (rng_valid && rng_ready && (rng_random() % 8) == 0) begin
            rng_gap <= int'(rng_random() % 200);
            rng_valid <= 1'b0;
        end else if (!rng_valid) begin
            if (rng_gap > 0) begin
                rng_gap <= rng_gap - 1;
            end else begin
                rng_valid <= 1'b1;
            end
        end
    end

    // Report a miss
    task automatic miss(input string text);
        misses++;
        $display("MISS at %0.1f ns, clk cycle %0d: %s", $realtime, clk_cycles, text);
    endtask

    task automatic progress(input string text);
        $display("%s: %s", test_name, text);
    endtask

    // Stop after too many misses
    initial begin
        wait (misses >= 20);
        $display("stopping after %0d misses", misses);
        finish_run();
    end

    task automatic finish_run();
        misses = misses + port_violations;
        if (port_violations > 0) begin
            $display("port protocol monitor: %0d violations", port_violations);
        end
        $display("%s: %0d misses, %0d acknowledges, %0d clk cycles", test_name, misses, port_acknowledges, clk_cycles);
        if (misses == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Stop a run that hangs
    initial begin
        real limit_us;
        wait (settings_ready);
        case (test_name)
            "maxexp": limit_us = 40000.0;
            "sizes": limit_us = 48000.0;
            "sweep": limit_us = 8000.0;
            "workload": limit_us = 6000.0;
            default: limit_us = 4000.0;
        endcase
        #(limit_us * 1000.0);
        miss($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
        finish_run();
    end

    // Register port host

    logic        host_acked;
    logic        host_abandoned;
    logic [31:0] host_rdata;
    real         host_ack_time;
    int          host_cycles;

    initial begin
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'd0;
        reg_wdata = 32'd0;
        host_acked = 1'b0;
        host_abandoned = 1'b0;
        host_rdata = 32'd0;
        host_cycles = 0;
    end

    string register_names [8] = '{"CTRL", "STATUS", "WORDS", "EXPLEN", "MPRIME", "WSEL", "WINDEX", "WDATA"};

    function automatic string register_name(input logic [7:0] address);
        return (address < 8'd8) ? register_names[address[2:0]] : "an unused address";
    endfunction

    function automatic logic [31:0] error_field(input logic [3:0] code);
        return {20'd0, code, 8'd0};
    endfunction

    function automatic string verdict(input int wrong);
        if (wrong == 0) begin
            return "ok";
        end
        return "FAILED";
    endfunction

    function automatic string direction(input logic write);
        if (write) begin
            return "write";
        end
        return "read";
    endfunction

    function automatic string transfer_name(input int window, input int write);
        if (window != 0) begin
            return {"window ", direction(write != 0)};
        end
        return direction(write != 0);
    endfunction

    function automatic string clock_name(input int pclk_aligned);
        if (pclk_aligned != 0) begin
            return "pclk";
        end
        return "clk";
    endfunction

    // Host commands
    localparam int DO_WRITE = 0;
    localparam int DO_READ = 1;
    localparam int DO_EXPECT = 2;
    localparam int DO_STATUS = 3;
    localparam int DO_EXPECT_STATUS = 4;
    localparam int DO_EXPECT_ERROR = 5;
    localparam int DO_NO_ERROR = 6;
    localparam int DO_WAIT_READY = 7;

    logic        host_pending;
    int          host_command;
    logic [7:0]  host_address;
    logic [31:0] host_data;
    string       host_what;

    // Run one four-phase transfer. The host drops its request when prst_n resets it, as a CPU in reset would.
    task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
        int waited;
        host_acked = 1'b0;
        host_abandoned = 1'b0;
        host_rdata = 32'd0;
        host_cycles = 0;
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        if (!prst_n) begin
            host_abandoned = 1'b1;
            return;
        end
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? data : 32'd0;
        reg_req = 1'b1;

        // Wait for the acknowledge
        waited = 0;
        while (!host_acked && !host_abandoned && waited <= ACK_LIMIT) begin
            @(negedge pclk or negedge prst_n);
            if (pclk === 1'b0) begin
                host_cycles++;
            end
            if (!prst_n) begin
                reg_req = 1'b0;
                host_abandoned = 1'b1;
            end else if (reg_ack) begin
                host_acked = 1'b1;
                host_rdata = reg_rdata;
                host_ack_time = ack_rise_time;
            end else if (rst_n) begin
                waited++;
            end
        end
        if (!host_acked && !host_abandoned) begin
            miss($sformatf("no acknowledge for %s of %s within %0d pclk cycles", direction(write), register_name(address), ACK_LIMIT));
            reg_req = 1'b0;
            return;
        end
        if (host_abandoned) begin
            return;
        end

        // Release the request and wait for the acknowledge to fall
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        reg_req = 1'b0;
        waited = 0;
        while ((reg_ack === 1'b1 || waited == 0) && prst_n && waited <= ACK_LIMIT) begin
            @(negedge pclk);
            host_cycles++;
            waited++;
        end
        if (waited > ACK_LIMIT) begin
            miss($sformatf("reg_ack stuck high after %s of %s", direction(write), register_name(address)));
        end
    endtask

    // Read STATUS and check its unused bits
    task automatic status_transfer();
        transfer(1'b0, STATUS, 32'd0);
        if ((host_rdata & ~STATUS_USED) != 32'd0) begin
            miss($sformatf("STATUS %08x has unused bits set", host_rdata));
        end
    endtask

    // Serve the commands of the tests in one process
    initial begin
        host_pending = 1'b0;
        forever begin
            longint first;
            wait (host_pending);
            case (host_command)
                DO_WRITE: begin
                    transfer(1'b1, host_address, host_data);
                end
                DO_READ: begin
                    transfer(1'b0, host_address, 32'd0);
                end
                DO_EXPECT: begin
                    transfer(1'b0, host_address, 32'd0);
                    if (host_rdata !== host_data) begin
                        miss($sformatf("%s: %s reads %08x, expected %08x", host_what, register_name(host_address), host_rdata, host_data));
                    end
                end
                DO_STATUS: begin
                    status_transfer();
                end
                DO_EXPECT_STATUS: begin
                    status_transfer();
                    if (host_rdata !== host_data) begin
                        miss($sformatf("%s: STATUS %08x, expected %08x", host_what, host_rdata, host_data));
                    end
                end
                DO_EXPECT_ERROR: begin
                    status_transfer();
                    if (!host_rdata[2] || host_rdata[11:8] != host_data[3:0]) begin
                        miss($sformatf("%s: STATUS %08x, expected ERROR with code %0d", host_what, host_rdata, host_data));
                    end
                    transfer(1'b1, STATUS, ERROR);
                    status_transfer();
                    if (host_rdata[2] || host_rdata[11:8] != 4'd0) begin
                        miss($sformatf("%s: STATUS %08x after clearing ERROR", host_what, host_rdata));
                    end
                end
                DO_NO_ERROR: begin
                    status_transfer();
                    if (host_rdata[2] || host_rdata[11:8] != 4'd0) begin
                        miss($sformatf("%s: unexpected error, STATUS %08x", host_what, host_rdata));
                        transfer(1'b1, STATUS, ERROR);
                    end
                end
                DO_WAIT_READY: begin
                    first = clk_cycles;
                    status_transfer();
                    while (!host_rdata[4] && clk_cycles - first <= longint'(READY_LIMIT)) begin
                        repeat (4) @(posedge pclk);
                        status_transfer();
                    end
                    if (!host_rdata[4]) begin
                        miss($sformatf("%s: READY still low after %0d clk cycles, STATUS %08x", host_what, clk_cycles - first, host_rdata));
                    end
                end
                default: begin
                    miss($sformatf("unknown host command %0d", host_command));
                end
            endcase
            host_pending = 1'b0;
        end
    end

    // Post a command to the host and wait for it
    task automatic host(input int command, input logic [7:0] address, input logic [31:0] data, input string what);
        host_command = command;
        host_address = address;
        host_data = data;
        host_what = what;
        host_pending = 1'b1;
        wait (!host_pending);
    endtask

    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
        host(write ? DO_WRITE : DO_READ, address, data, "");
    endtask

    task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
        host(DO_WRITE, address, data, "");
    endtask

    task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
        host(DO_READ, address, 32'd0, "");
        data = host_rdata;
    endtask

    task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
        host(DO_EXPECT, address, expected, what);
    endtask

    task automatic read_status(output logic [31:0] status);
        host(DO_STATUS, STATUS, 32'd0, "");
        status = host_rdata;
    endtask

    task automatic expect_status(input logic [31:0] expected, input string what);
        host(DO_EXPECT_STATUS, STATUS, expected, what);
    endtask

    // Check the last refusal and clear it
    task automatic expect_error(input logic [3:0] code, input string what);
        host(DO_EXPECT_ERROR, STATUS, {28'd0, code}, what);
    endtask

    task automatic expect_no_error(input string what);
        host(DO_NO_ERROR, STATUS, 32'd0, what);
    endtask

    // Poll STATUS until READY
    task automatic wait_ready(input string what);
        host(DO_WAIT_READY, STATUS, 32'd0, what);
    endtask

    // Vectors and MODEXP runs

    function automatic int case_words(input int index);
        return int'(vectors[index * RECORD]);
    endfunction

    function automatic int case_explen(input int index);
        return int'(vectors[index * RECORD + 1]);
    endfunction

    function automatic logic [31:0] case_mprime(input int index);
        return vectors[index * RECORD + 2];
    endfunction

    function automatic longint case_model_cycles(input int index);
        return longint'(vectors[index * RECORD + 3]);
    endfunction

    function automatic logic [31:0] case_word(input int index, input int operand, input int j);
        return vectors[index * RECORD + OPERAND_BASE + OPERAND_WORDS * operand + j];
    endfunction

    function automatic int operand_length(input int operand, input int words);
        return (operand == OP_E) ? OPERAND_WORDS : 2 * words + 2;
    endfunction

    // Read the vectors and check every record header
    task automatic read_vectors();
        for (int i = 0; i < CASES * RECORD; i++) begin
            vectors[i] = 32'hDEAD_BEEF;
        end
        $readmemh("tests/cases/modexp.hex", vectors);
        for (int index = 0; index < CASES; index++) begin
            if (case_words(index) < WORDS_MIN || case_words(index) > WORDS_MAX || case_explen(index) < 1 || case_explen(index) > EXPLEN_MAX || vectors[index * RECORD + RECORD - 1] != 32'd0) begin
                miss($sformatf("vector file: case %0d has a bad record (w=%0d explen=%0d)", index, case_words(index), case_explen(index)));
            end
        end
        $display("vectors: %0d cases read", CASES);
    endtask

    // Write one operand of a case through the window
    task automatic write_operand(input int index, input int operand);
        int length;
        length = operand_length(operand, case_words(index));
        write_reg(WSEL, operand);
        for (int j = 0; j < length; j++) begin
            write_reg(WDATA, case_word(index, operand, j));
        end
    endtask

    task automatic load_case(input int index);
        write_reg(WORDS, case_words(index));
        write_reg(EXPLEN, case_explen(index));
        write_reg(MPRIME, case_mprime(index));
        for (int operand = OP_M; operand <= OP_X; operand++) begin
            write_operand(index, operand);
        end
    endtask

    // Start a run with the interrupt enabled and record the random words it takes
    longint start_cycle;
    task automatic start_run(input string what);
        write_reg(STATUS, DONE | ERROR);
        rng_recorded = 0;
        rng_recording = 1'b1;
        rng_steady = (rng_mode == RNG_HIGH);
        write_reg(CTRL, START | IRQ_EN);
        start_cycle = ack_rise_cycle;
        expect_no_error(what);
    endtask

    // Cycle bound for a run, far above the expected count
    function automatic longint run_limit(input int words, input int explen);
        longint digits;
        longint iteration;
        digits = 4 * words + 2;
        iteration = (digits + 3) / 4 + 3;
        if (iteration < 16) begin
            iteration = 16;
        end
        return 3 * (2 * longint'(explen) + 6) * (digits * iteration + 400) + 20000;
    endfunction

    // Wait for the interrupt of a run and measure it at the ports
    task automatic wait_done(input longint limit, input string what, output logic done);
        longint first;
        first = clk_cycles;
        done = 1'b0;
        while (reg_irq !== 1'b1) begin
            @(posedge clk);
            if (clk_cycles - first > limit) begin
                miss($sformatf("%s: no interrupt within %0d clk cycles", what, limit));
                rng_recording = 1'b0;
                return;
            end
        end
        rng_recording = 1'b0;
        run_cycles = irq_rise_cycle - start_cycle;
        run_rng_words = rng_recorded;
        done = 1'b1;
    endtask

    // Read the result operand and compare it with the model
    task automatic check_result(input int index, input string what, output int wrong);
        int length;
        logic [31:0] data;
        length = operand_length(OP_RESULT, case_words(index));
        wrong = 0;
        write_reg(WSEL, OP_RESULT);
        for (int j = 0; j < length; j++) begin
            read_reg(WDATA, data);
            if (data !== case_word(index, OP_RESULT, j)) begin
                if (wrong == 0) begin
                    miss($sformatf("%s: result word %0d is %08x, expected %08x", what, j, data, case_word(index, OP_RESULT, j)));
                end
                wrong++;
            end
        end
        if (wrong > 1) begin
            $display("%s: %0d of %0d result words wrong", what, wrong, length);
        end
    endtask

    // Clear DONE and check the interrupt falls
    task automatic clear_done(input string what);
        write_reg(STATUS, DONE);
        repeat (6) @(posedge pclk);
        if (reg_irq !== 1'b0) begin
            miss($sformatf("%s: reg_irq still high after DONE was cleared", what));
        end
    endtask

    // Load, run and check one case
    task automatic run_case(input int index, input int reloaded);
        string what;
        logic done;
        int wrong;
        what = $sformatf("case %0d w=%0d explen=%0d", index, case_words(index), case_explen(index));
        if (reloaded == 0) begin
            load_case(index);
        end
        start_run(what);
        wait_done(run_limit(case_words(index), case_explen(index)), what, done);
        if (!done) begin
            return;
        end
        expect_status(DONE | READY, $sformatf("%s done", what));
        check_result(index, what, wrong);
        check_model_cycles(index, what);
        clear_done(what);
        $display("%s %s cycles=%0d rng_words=%0d", what, verdict(wrong), run_cycles, run_rng_words);
    endtask

    // Bounds of the port count against the model's count
    //
    // The model counts from the clk edge that accepts START to the edge at which BUSY falls. The bench counts from
    // reg_ack to reg_irq, so START's acknowledge costs 2 to 4 pclk edges and the interrupt 1 to 2 clk edges plus
    // 1 to 4 pclk edges, late synchronizer stages included.
    function automatic longint port_offset_low();
        return 1 + longint'($floor(pclk_period / clk_period)) - longint'($ceil(4.0 * pclk_period / clk_period)) - 1;
    endfunction

    function automatic longint port_offset_high();
        return 2 + longint'($ceil(4.0 * pclk_period / clk_period)) - longint'($floor(2.0 * pclk_period / clk_period)) + 1;
    endfunction

    function automatic longint crossing_jitter();
        return port_offset_high() - port_offset_low();
    endfunction

    task automatic check_model_cycles(input int index, input string what);
        longint model;
        longint low;
        longint high;
        model = case_model_cycles(index);
        if (model == 0) begin
            miss($sformatf("%s: the vector file gives no cycle count", what));
            return;
        end
        low = model + port_offset_low();
        high = model + port_offset_high();

        // Waits for random words only lengthen a run
        if (!rng_steady) begin
            if (run_cycles < low) begin
                miss($sformatf("%s: %0d cycles at the ports with waits, below the model's %0d", what, run_cycles, model));
            end
            return;
        end
        if (run_cycles < low || run_cycles > high) begin
            miss($sformatf("%s: %0d cycles at the ports, model %0d gives %0d to %0d", what, run_cycles, model, low, high));
        end
    endtask

    // Tests

    // Bring the block out of reset from a random state
    task automatic initial_reset();
        real engine_release;
        real port_release;

        // Pull the resets low after time zero so that every asynchronous reset sees an edge from any start state
        #(DRIVE_DELAY_NS);
        rst_n = 1'b0;
        prst_n = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 8'd0;
        engine_release = reset_length(RESET_ENGINE) + real'(traffic_random() % 50000) / 1000.0;
        port_release = reset_length(RESET_PORT) + real'(traffic_random() % 50000) / 1000.0;

        // Release the two resets at their own random times
        if (engine_release < port_release) begin
            #(engine_release);
            rst_n = 1'b1;
            #(port_release - engine_release);
            prst_n = 1'b1;
        end else begin
            #(port_release);
            prst_n = 1'b1;
            #(engine_release - port_release);
            rst_n = 1'b1;
        end
    endtask

    // Reset values and the first runs
    task automatic test_smoke();
        logic [31:0] status;
        logic done;
        int wrong;

        // Check reset values
        expect_reg(CTRL, 32'd0, "reset value");
        expect_reg(WORDS, 32'd4, "reset value");
        expect_reg(EXPLEN, 32'd1, "reset value");
        expect_reg(MPRIME, 32'd0, "reset value");
        expect_reg(WSEL, 32'd0, "reset value");
        expect_reg(WINDEX, 32'd0, "reset value");
        read_status(status);
        if (status[2:0] != 3'b000 || status[11:8] != 4'd0) begin
            miss($sformatf("reset value: STATUS %08x", status));
        end
        wait_ready("after reset");
        expect_status(READY, "idle after reset");
        if (reg_irq !== 1'b0) begin
            miss("reg_irq high after reset");
        end

        // Run case 0 with the interrupt disabled and poll for DONE
        load_case(0);
        write_reg(CTRL, START);
        expect_reg(CTRL, 32'd0, "CTRL after START");
        read_status(status);
        while (!status[1]) begin
            if (!status[0] && !status[1]) begin
                miss($sformatf("case 0: STATUS %08x, neither BUSY nor DONE", status));
                break;
            end
            read_status(status);
        end
        if (status !== (DONE | READY)) begin
            miss($sformatf("case 0: STATUS %08x at the end", status));
        end
        repeat (6) @(posedge pclk);
        if (reg_irq !== 1'b0) begin
            miss("reg_irq high with IRQ_EN clear");
        end
        check_result(0, "case 0 polled", wrong);
        $display("case 0 w=4 explen=1 polled %s", verdict(wrong));

        // Enable the interrupt on a finished run
        write_reg(CTRL, IRQ_EN);
        repeat (6) @(posedge pclk);
        if (reg_irq !== 1'b1) begin
            miss("reg_irq low with DONE and IRQ_EN set");
        end
        clear_done("case 0 polled");
        expect_reg(CTRL, IRQ_EN, "CTRL with IRQ_EN");

        // Run the 256-bit cases
        run_case(0, 0);
        run_case(1, 0);
        run_case(2, 0);

        // Check each reset pin reaches its domain directly in test mode
        progress("checking the resets with scan_mode set");
        write_reg(WSEL, OP_R2);
        write_reg(WDATA, 32'd1);
        write_reg(WDATA, 32'd0);
        write_reg(WSEL, OP_X);
        write_reg(WDATA, 32'd1);
        write_reg(WDATA, 32'd0);
        start_run("run before the test-mode resets");
        wait_done(run_limit(4, case_explen(2)), "run before the test-mode resets", done);
        write_reg(WORDS, 32'd8);
        write_reg(WORDS, 32'd3);
        repeat (4) @(posedge pclk);
        if (reg_irq !== 1'b1) begin
            miss("reg_irq low before the test-mode port reset");
        end
        scan_mode = 1'b1;
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        prst_n = 1'b0;
        repeat (6) begin
            @(negedge pclk);
            if (reg_irq !== 1'b0 || reg_ack !== 1'b0) begin
                miss($sformatf("reg_irq %b and reg_ack %b during a port reset with scan_mode set", reg_irq, reg_ack));
            end
        end
        prst_n = 1'b1;
        repeat (2) @(posedge pclk);
        scan_mode = 1'b0;
        repeat (6) @(posedge pclk);
        if (reg_irq !== 1'b1) begin
            miss("reg_irq did not return after the test-mode port reset");
        end
        expect_reg(WORDS, 32'd8, "WORDS kept through the test-mode port reset");
        expect_status(DONE | ERROR | READY | error_field(ERR_RANGE), "STATUS kept through the test-mode port reset");
        scan_mode = 1'b1;
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        rst_n = 1'b0;
        repeat (12) @(posedge clk);
        #(DRIVE_DELAY_NS);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        scan_mode = 1'b0;
        repeat (8) @(posedge pclk);
        if (reg_irq !== 1'b0) begin
            miss("reg_irq high after the test-mode engine reset");
        end
        read_status(status);
        if (status !== 32'd0) begin
            miss($sformatf("STATUS %08x after the test-mode engine reset, expected 0", status));
        end
        expect_reg(CTRL, 32'd0, "CTRL after the test-mode engine reset");
        expect_reg(WORDS, 32'd4, "WORDS after the test-mode engine reset");
        wait_ready("after the test-mode engine reset");
    endtask

    // Every size list entry, then the longest exponent
    // The longest exponent shares this run because the bench is limited to twelve runs.
    task automatic test_sizes();
        int list [14] = '{3, 4, 5, 6, 7, 8, 9, 10, 43, 44, 45, 46, 47, 0};
        wait_ready("after reset");
        for (int i = 0; i < 13; i++) begin
            run_case(list[i], 0);
        end
        progress("running the longest exponent");
        run_case(42, 0);
    endtask

    // Runs with gaps in the random words
    task automatic test_stalls();
        int list [6] = '{4, 7, 9, 10, 44, 46};
        longint longest;
        wait_ready("after reset");
        rng_mode = RNG_GAPS;
        longest = 0;
        for (int i = 0; i < 6; i++) begin
            run_case(list[i], 0);
            if (run_cycles - case_model_cycles(list[i]) > longest) begin
                longest = run_cycles - case_model_cycles(list[i]);
            end
        end
        if (longest <= port_offset_high()) begin
            miss($sformatf("no run was stretched by waiting for random words (longest by %0d cycles)", longest));
        end else begin
            progress($sformatf("waits for random words stretched a run by up to %0d cycles", longest));
        end
    endtask

    task automatic test_sweep();
        wait_ready("after reset");
        for (int index = 11; index <= 39; index++) begin
            run_case(index, 0);
        end
    endtask

    task automatic test_maxexp();
        wait_ready("after reset");
        run_case(42, 0);
    endtask

    // Sustained 2,048-bit runs with the random port always valid
    task automatic test_workload();
        longint cycles_equal [2];
        longint stamps [2][0:4095];
        int taken [2];
        int offset_misses;
        longint bits;
        longint cycles_long;
        longint difference;
        longint jitter;
        int bit_cycles;

        wait_ready("after reset");
        rng_mode = RNG_HIGH;

        // Run two exponents of equal length
        run_case(7, 0);
        cycles_equal[0] = run_cycles;
        taken[0] = rng_recorded;
        for (int k = 0; k < rng_recorded; k++) begin
            stamps[0][k] = rng_stamps[k] - rng_stamps[0];
        end
        run_case(40, 0);
        cycles_equal[1] = run_cycles;
        taken[1] = rng_recorded;
        for (int k = 0; k < rng_recorded; k++) begin
            stamps[1][k] = rng_stamps[k] - rng_stamps[0];
        end

        // Compare their cycle counts and random-port timing
        jitter = crossing_jitter();
        difference = cycles_equal[0] - cycles_equal[1];
        if (difference < 0) begin
            difference = -difference;
        end
        if (difference > jitter) begin
            miss($sformatf("cases 7 and 40: %0d and %0d cycles, apart by more than the crossing jitter of %0d", cycles_equal[0], cycles_equal[1], jitter));
        end else begin
            $display("cases 7 and 40: %0d and %0d cycles, within the crossing jitter of %0d", cycles_equal[0], cycles_equal[1], jitter);
        end
        if (taken[0] == 0 || taken[0] != taken[1]) begin
            miss($sformatf("cases 7 and 40: %0d and %0d random words taken", taken[0], taken[1]));
        end else begin
            offset_misses = 0;
            for (int k = 0; k < taken[0]; k++) begin
                if (stamps[0][k] != stamps[1][k] && offset_misses == 0) begin
                    miss($sformatf("cases 7 and 40: random word %0d taken %0d and %0d cycles after the first", k, stamps[0][k], stamps[1][k]));
                    offset_misses++;
                end
            end
            if (offset_misses == 0) begin
                $display("cases 7 and 40: %0d random words at equal offsets", taken[0]);
            end
        end

        // Measure the cycles of one exponent bit
        run_case(41, 0);
        cycles_long = run_cycles;
        bits = longint'(case_explen(41)) - longint'(case_explen(7));
        bit_cycles = int'((cycles_long - cycles_equal[0] + bits / 2) / bits);
        $display("FIGURE bit_cycles %0d", bit_cycles);
        if (bit_cycles <= 0 || bit_cycles > BIT_CYCLES_LIMIT) begin
            miss($sformatf("bit_cycles %0d outside 1 to %0d", bit_cycles, BIT_CYCLES_LIMIT));
        end
    endtask

    // Four-phase port, window, ranges and unused addresses
    task automatic test_port();
        logic [31:0] data;
        logic [31:0] pattern [5][0:65];
        logic [31:0] status;
        int length;

        wait_ready("after reset");

        // Hold the request long after the acknowledge
        progress("hold the request long after the acknowledge");
        reg_write = 1'b0;
        reg_addr = WORDS;
        reg_wdata = 32'd0;
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        reg_req = 1'b1;
        wait (reg_ack === 1'b1);
        data = reg_rdata;
        repeat (12) @(negedge pclk);
        if (reg_ack !== 1'b1 || reg_rdata !== data || data !== 32'd4) begin
            miss($sformatf("held read of WORDS: reg_ack %b, reg_rdata %08x then %08x", reg_ack, data, reg_rdata));
        end
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        reg_req = 1'b0;
        wait (reg_ack === 1'b0);
        repeat (20) @(negedge pclk);
        if (reg_ack !== 1'b0) begin
            miss("reg_ack rose with no request");
        end

        // Check unused addresses
        progress("check unused addresses");
        for (int address = 8; address < 256; address += 37) begin
            write_reg(address[7:0], 32'hFFFF_FFFF);
            expect_reg(address[7:0], 32'd0, "unused address");
        end
        write_reg(8'h0A, 32'd9);
        write_reg(8'h80, 32'h7);
        write_reg(8'hFF, 32'hFFFF_FFFF);
        expect_reg(WORDS, 32'd4, "after writes to unused addresses");
        expect_reg(CTRL, 32'd0, "after writes to unused addresses");
        expect_status(READY, "after writes to unused addresses");

        // Check CTRL read-back
        progress("check CTRL read-back");
        write_reg(CTRL, 32'hFFFF_FFFC);
        expect_reg(CTRL, IRQ_EN, "CTRL written with all bits but START and ABORT");
        write_reg(CTRL, 32'd0);
        expect_reg(CTRL, 32'd0, "CTRL cleared");

        // Check register ranges
        progress("check register ranges");
        write_reg(WORDS, 32'd32);
        expect_reg(WORDS, 32'd32, "WORDS 32");
        write_reg(WORDS, 32'd3);
        expect_error(ERR_RANGE, "WORDS 3");
        write_reg(WORDS, 32'd33);
        expect_error(ERR_RANGE, "WORDS 33");
        write_reg(WORDS, 32'd0);
        expect_error(ERR_RANGE, "WORDS 0");
        expect_reg(WORDS, 32'd32, "WORDS after refused writes");
        write_reg(WORDS, 32'h0000_0104);
        expect_error(ERR_RANGE, "WORDS with a bit above its field");
        write_reg(WORDS, 32'd4);
        expect_reg(WORDS, 32'd4, "WORDS 4");
        write_reg(EXPLEN, 32'd2112);
        expect_reg(EXPLEN, 32'd2112, "EXPLEN 2112");
        write_reg(EXPLEN, 32'd0);
        expect_error(ERR_RANGE, "EXPLEN 0");
        write_reg(EXPLEN, 32'd2113);
        expect_error(ERR_RANGE, "EXPLEN 2113");
        write_reg(EXPLEN, 32'd4095);
        expect_error(ERR_RANGE, "EXPLEN 4095");
        expect_reg(EXPLEN, 32'd2112, "EXPLEN after refused writes");
        write_reg(EXPLEN, 32'd1);
        expect_reg(EXPLEN, 32'd1, "EXPLEN 1");
        write_reg(MPRIME, 32'h0000_A5C7);
        expect_reg(MPRIME, 32'h0000_A5C7, "MPRIME");
        write_reg(MPRIME, 32'hFFFF_FFFF);
        expect_reg(MPRIME, 32'h0000_FFFF, "MPRIME written with all ones");
        expect_no_error("MPRIME written with all ones");
        write_reg(WINDEX, 32'd3);
        write_reg(WSEL, 32'hFFFF_FFF9);
        expect_reg(WSEL, 32'd1, "WSEL written with bits above its field");
        expect_reg(WINDEX, 32'd0, "WINDEX after a WSEL write");
        write_reg(EXPLEN, 32'h0001_0005);
        expect_error(ERR_RANGE, "EXPLEN with a bit above its field");
        write_reg(WINDEX, 32'h0000_0081);
        expect_error(ERR_RANGE, "WINDEX with a bit above its field");
        write_reg(WINDEX, 32'd65);
        expect_reg(WINDEX, 32'd65, "WINDEX 65");
        write_reg(WINDEX, WINDEX_MAX + 1);
        expect_error(ERR_RANGE, "WINDEX 66");
        write_reg(WINDEX, 32'd127);
        expect_error(ERR_RANGE, "WINDEX 127");
        expect_reg(WINDEX, 32'd65, "WINDEX after refused writes");

        // Check the most recent refusal wins and W1C leaves other bits
        progress("check the most recent refusal wins and W1C leaves other bits");
        write_reg(WORDS, 32'd40);
        write_reg(CTRL, START);
        read_status(status);
        if (status !== (READY | ERROR | error_field(ERR_STALE))) begin
            miss($sformatf("RANGE then STALE: STATUS %08x", status));
        end
        write_reg(STATUS, 32'hFFFF_F0F9);
        expect_status(READY | ERROR | error_field(ERR_STALE), "W1C without the ERROR bit");
        write_reg(STATUS, ERROR);
        expect_status(READY, "W1C of ERROR");

        // Fill every operand and check WINDEX counts
        progress("fill every operand and check WINDEX counts");
        for (int operand = OP_M; operand <= OP_X; operand++) begin
            length = operand_length(operand, 4);
            write_reg(WSEL, operand);
            expect_reg(WINDEX, 32'd0, $sformatf("WINDEX after WSEL %0d", operand));
            for (int j = 0; j < length; j++) begin
                pattern[operand][j] = traffic_random();
                write_reg(WDATA, pattern[operand][j]);
            end
            expect_reg(WINDEX, length, $sformatf("WINDEX after writing operand %0d", operand));
        end
        expect_no_error("operand writes");

        // Read every operand back
        progress("read every operand back");
        for (int operand = OP_M; operand <= OP_X; operand++) begin
            length = operand_length(operand, 4);
            write_reg(WINDEX, 32'd9);
            write_reg(WSEL, operand);
            expect_reg(WINDEX, 32'd0, "WINDEX after WSEL");
            for (int j = 0; j < length; j++) begin
                read_reg(WDATA, data);
                if (data !== pattern[operand][j]) begin
                    miss($sformatf("operand %0d word %0d reads %08x, written %08x", operand, j, data, pattern[operand][j]));
                end
            end
            expect_reg(WINDEX, length, $sformatf("WINDEX after reading operand %0d", operand));
        end

        // Check even words wait for their odd partner
        progress("check even words wait for their odd partner");
        write_reg(WSEL, OP_X);
        write_reg(WINDEX, 32'd4);
        write_reg(WDATA, ~pattern[OP_X][4]);
        expect_reg(WINDEX, 32'd5, "WINDEX after an even write");
        write_reg(WINDEX, 32'd4);
        expect_reg(WDATA, pattern[OP_X][4], "even word before its odd partner");
        write_reg(WINDEX, 32'd2);
        write_reg(WDATA, ~pattern[OP_X][2]);
        write_reg(WDATA, ~pattern[OP_X][3]);
        write_reg(WINDEX, 32'd2);
        expect_reg(WDATA, ~pattern[OP_X][2], "even word of a completed pair");
        expect_reg(WDATA, ~pattern[OP_X][3], "odd word of a completed pair");

        // Check the window ranges
        progress("check the window ranges");
        write_reg(WSEL, OP_E);
        write_reg(WINDEX, 32'd64);
        write_reg(WDATA, 32'h1111_2222);
        write_reg(WDATA, 32'h3333_4444);
        expect_no_error("E words 64 and 65");
        expect_reg(WINDEX, 32'd66, "WINDEX after word 65");
        write_reg(WDATA, 32'h5555_6666);
        expect_error(ERR_RANGE, "WDATA write at WINDEX 66");
        read_reg(WDATA, data);
        expect_error(ERR_RANGE, "WDATA read at WINDEX 66");
        if (data !== 32'd0) begin
            miss($sformatf("refused WDATA read returned %08x", data));
        end
        expect_reg(WINDEX, 32'd66, "WINDEX after refused accesses");
        write_reg(WINDEX, 32'd64);
        expect_reg(WDATA, 32'h1111_2222, "E word 64");
        expect_reg(WDATA, 32'h3333_4444, "E word 65");
        write_reg(WSEL, OP_RESULT);
        write_reg(WDATA, 32'h1234_5678);
        expect_error(ERR_RANGE, "WDATA write with WSEL 5");
        expect_reg(WINDEX, 32'd0, "WINDEX after a refused result write");
        read_reg(WDATA, data);
        expect_no_error("WDATA read with WSEL 5");
        expect_reg(WINDEX, 32'd1, "WINDEX after a result read");
        for (int operand = 6; operand <= 7; operand++) begin
            write_reg(WSEL, operand);
            expect_reg(WSEL, operand, $sformatf("WSEL %0d", operand));
            write_reg(WDATA, 32'h1234_5678);
            expect_error(ERR_RANGE, $sformatf("WDATA write with WSEL %0d", operand));
            read_reg(WDATA, data);
            expect_error(ERR_RANGE, $sformatf("WDATA read with WSEL %0d", operand));
            expect_reg(WINDEX, 32'd0, $sformatf("WINDEX after refused accesses with WSEL %0d", operand));
        end
        expect_status(READY, "end of port test");
    endtask

    // Refusals while busy, START with ABORT, and operand consumption
    task automatic test_refuse();
        logic [31:0] status;
        logic [31:0] data;
        logic [7:0] guarded [6] = '{WORDS, EXPLEN, MPRIME, WSEL, WINDEX, WDATA};
        logic done;
        int wrong;
        int index;

        wait_ready("after reset");

        // Refuse every guarded access while busy
        progress("refuse every guarded access while busy");
        index = 2;
        load_case(index);
        write_reg(WSEL, OP_X);
        write_reg(WINDEX, 32'd7);
        start_run("refusals");
        for (int k = 0; k < 6; k++) begin
            read_reg(guarded[k], data);
            if (data !== 32'd0) begin
                miss($sformatf("refused read of %s returned %08x", register_name(guarded[k]), data));
            end
            expect_error(ERR_BUSY, $sformatf("read of %s while busy", register_name(guarded[k])));
            write_reg(guarded[k], 32'd5);
            expect_error(ERR_BUSY, $sformatf("write of %s while busy", register_name(guarded[k])));
        end
        write_reg(CTRL, START | IRQ_EN);
        expect_error(ERR_BUSY, "START while busy");
        write_reg(CTRL, START);
        expect_error(ERR_BUSY, "START without IRQ_EN while busy");
        expect_reg(CTRL, IRQ_EN, "IRQ_EN after a refused START");
        write_reg(WORDS, 32'd3);
        expect_error(ERR_BUSY, "out-of-range WORDS while busy");
        write_reg(CTRL, 32'd0);
        expect_reg(CTRL, 32'd0, "IRQ_EN cleared while busy");
        write_reg(CTRL, IRQ_EN);
        expect_reg(CTRL, IRQ_EN, "IRQ_EN set while busy");
        write_reg(8'h20, 32'hFFFF_FFFF);
        expect_reg(8'h20, 32'd0, "unused address while busy");
        read_status(status);
        if (status !== (BUSY | READY) && status !== (BUSY | READY | RNG_WAIT)) begin
            miss($sformatf("STATUS %08x at the end of the refusals, expected BUSY and READY", status));
        end
        wait_done(run_limit(4, case_explen(index)), "refusals", done);
        if (done) begin
            expect_status(DONE | READY, "after the refused run");
            check_result(index, "refusals", wrong);
            clear_done("refusals");
            $display("case %0d with refusals while busy %s cycles=%0d", index, verdict(wrong), run_cycles);
        end
        expect_reg(WORDS, 32'd4, "WORDS after refused writes");
        expect_reg(EXPLEN, case_explen(index), "EXPLEN after refused writes");
        expect_reg(MPRIME, case_mprime(index), "MPRIME after refused writes");
        expect_reg(WSEL, OP_RESULT, "WSEL after the result read");

        // Check WINDEX was untouched by the refused accesses
        progress("check WINDEX was untouched by the refused accesses");
        write_operand(index, OP_R2);
        write_operand(index, OP_X);
        write_reg(WINDEX, 32'd7);
        start_run("refused window");
        read_reg(WDATA, data);
        expect_error(ERR_BUSY, "WDATA read while busy");
        wait_done(run_limit(4, case_explen(index)), "refused window", done);
        clear_done("refused window");
        expect_reg(WINDEX, 32'd7, "WINDEX after a refused WDATA read");

        // Refuse a second start until R^2 and x are both rewritten
        progress("refuse a second start until R^2 and x are both rewritten");
        index = 1;
        load_case(index);
        run_case(index, 1);
        write_reg(CTRL, START | IRQ_EN);
        expect_error(ERR_STALE, "START with R^2 and x consumed");
        write_operand(index, OP_X);
        write_reg(CTRL, START | IRQ_EN);
        expect_error(ERR_STALE, "START with R^2 consumed");
        write_operand(index, OP_R2);
        run_case(index, 1);
        write_operand(index, OP_R2);
        write_reg(CTRL, START | IRQ_EN);
        expect_error(ERR_STALE, "START with x consumed");
        write_operand(index, OP_X);
        run_case(index, 1);

        // Check ABORT when idle keeps DONE
        progress("check ABORT when idle keeps DONE");
        write_operand(index, OP_R2);
        write_operand(index, OP_X);
        start_run("DONE kept by ABORT");
        wait_done(run_limit(4, case_explen(index)), "DONE kept by ABORT", done);
        write_reg(CTRL, ABORT | IRQ_EN);
        expect_status(DONE | ERROR | error_field(ERR_ABORTED), "ABORT after a run");
        write_reg(STATUS, DONE | ERROR);
        wait_ready("after ABORT");
        load_case(index);

        // Let ABORT win over START when idle
        progress("let ABORT win over START when idle");
        write_operand(index, OP_R2);
        write_operand(index, OP_X);
        write_reg(CTRL, START | ABORT | IRQ_EN);
        read_status(status);
        if (status[0] || status[1] || !status[2] || status[11:8] != ERR_ABORTED) begin
            miss($sformatf("START with ABORT when idle: STATUS %08x", status));
        end
        write_reg(STATUS, ERROR);
        write_reg(WSEL, OP_M);
        read_reg(WDATA, data);
        read_status(status);
        if (status[4]) begin
            $display("READY rose again before the window check");
        end else if (!status[2] || status[11:8] != ERR_NOT_READY) begin
            miss($sformatf("window read after ABORT: STATUS %08x, expected NOT_READY", status));
        end
        write_reg(STATUS, ERROR);
        wait_ready("after ABORT");
        write_reg(CTRL, START | IRQ_EN);
        expect_error(ERR_STALE, "START after ABORT");

        // Refuse a start with any one operand missing after ABORT
        progress("refuse a start with any one operand missing after ABORT");
        for (int missing = OP_M; missing <= OP_X; missing++) begin
            for (int operand = OP_M; operand <= OP_X; operand++) begin
                if (operand != missing) begin
                    write_reg(WSEL, operand);
                    write_reg(WDATA, 32'h0000_0001);
                    write_reg(WDATA, 32'h0000_0000);
                end
            end
            write_reg(CTRL, START | IRQ_EN);
            expect_error(ERR_STALE, $sformatf("START with operand %0d not written since ABORT", missing));
            write_reg(CTRL, ABORT);
            expect_error(ERR_ABORTED, "ABORT when idle");
            wait_ready("after ABORT");
        end

        // Abort a run with START and ABORT in one write
        progress("abort a run with START and ABORT in one write");
        index = 2;
        load_case(index);
        start_run("START with ABORT while busy");
        repeat (200) @(posedge clk);
        write_reg(CTRL, START | ABORT | IRQ_EN);
        read_status(status);
        if (status[0] || status[1] || !status[2] || status[11:8] != ERR_ABORTED) begin
            miss($sformatf("START with ABORT while busy: STATUS %08x", status));
        end
        write_reg(STATUS, ERROR);
        repeat (50) @(posedge pclk);
        if (reg_irq !== 1'b0) begin
            miss("reg_irq rose after an abort");
        end
        wait_ready("after ABORT of a run");
        write_reg(CTRL, START | IRQ_EN);
        expect_error(ERR_STALE, "START after ABORT of a run");
        load_case(index);
        run_case(index, 1);
    endtask

    // Starve the random port in mid-run, abort and recover
    task automatic test_rng();
        logic [31:0] status;
        logic [31:0] data;
        longint first;
        int index;
        int ready_cycles;

        // Check RNG_WAIT during the mask draw after reset
        progress("check RNG_WAIT during the mask draw after reset");
        read_status(status);
        if (status[4] || status[0]) begin
            miss($sformatf("STATUS %08x right after reset with the random port idle", status));
        end
        repeat (400) @(posedge pclk);
        read_status(status);
        if (!status[3] || status[4]) begin
            miss($sformatf("STATUS %08x with no random words after reset, expected RNG_WAIT", status));
        end
        rng_mode = RNG_HIGH;
        wait_ready("after the random port woke up");
        expect_status(READY, "after the mask draw");

        // Starve a run once it has taken some words
        progress("starve a run once it has taken some words");
        index = 2;
        load_case(index);
        start_run("starved run");
        first = clk_cycles;
        while (rng_recorded < 16) begin
            @(posedge clk);
            if (clk_cycles - first > 100000) begin
                miss("starved run: fewer than 16 random words taken");
                break;
            end
        end
        rng_mode = RNG_LOW;
        first = clk_cycles;
        read_status(status);
        while (!status[3]) begin
            if (clk_cycles - first > 100000 || !status[0]) begin
                miss($sformatf("starved run: STATUS %08x, expected RNG_WAIT while BUSY", status));
                break;
            end
            read_status(status);
        end
        ready_cycles = 0;
        repeat (2000) begin
            @(posedge clk);
            if (rng_ready === 1'b1) begin
                ready_cycles++;
            end
        end
        expect_status(BUSY | READY | RNG_WAIT, "starved run");
        if (ready_cycles == 0) begin
            miss("rng_ready never rose while the engine waited for random words");
        end

        // Abort and check the window stays closed until READY
        progress("abort and check the window stays closed until READY");
        write_reg(CTRL, ABORT | IRQ_EN);
        read_status(status);
        if (status[0] || status[1] || !status[2] || status[11:8] != ERR_ABORTED || status[4]) begin
            miss($sformatf("after ABORT: STATUS %08x, expected ERROR code 4 with BUSY, DONE and READY low", status));
        end
        write_reg(STATUS, ERROR);
        write_reg(WSEL, OP_X);
        read_reg(WDATA, data);
        expect_error(ERR_NOT_READY, "window read after ABORT");
        write_reg(WDATA, 32'd1);
        expect_error(ERR_NOT_READY, "window write after ABORT");
        write_reg(CTRL, START | IRQ_EN);
        expect_error(ERR_NOT_READY, "START after ABORT");
        expect_reg(WINDEX, 32'd0, "WINDEX after refused window accesses");
        write_reg(WSEL, 32'd6);
        read_reg(WDATA, data);
        expect_error(ERR_NOT_READY, "window read with WSEL 6 before READY");
        write_reg(WSEL, OP_X);
        repeat (2000) @(posedge clk);
        read_status(status);
        if (status !== RNG_WAIT) begin
            miss($sformatf("after ABORT with no random words: STATUS %08x, expected RNG_WAIT alone", status));
        end
        if (reg_irq !== 1'b0) begin
            miss("reg_irq high after ABORT");
        end

        // Restart the random port and run again
        progress("restart the random port and run again");
        rng_mode = RNG_HIGH;
        wait_ready("after ABORT");
        write_reg(CTRL, START | IRQ_EN);
        expect_error(ERR_STALE, "START after ABORT");
        run_case(index, 0);
    endtask

    // Erase after reset and abort

    logic [31:0] filled [5][0:WINDEX_MAX];

    // Fill every window word of the five operands with a nonzero pattern
    task automatic fill_window(input string what);
        logic [31:0] data;
        for (int operand = OP_M; operand <= OP_X; operand++) begin
            write_reg(WSEL, operand);
            for (int j = 0; j <= WINDEX_MAX; j++) begin
                filled[operand][j] = traffic_random() | 32'h0000_0001;
                write_reg(WDATA, filled[operand][j]);
            end
        end

        // Check the pattern reads back, so that a zero read later comes from the erase
        for (int operand = OP_M; operand <= OP_X; operand++) begin
            write_reg(WSEL, operand);
            write_reg(WINDEX, WINDEX_MAX - 1);
            for (int j = WINDEX_MAX - 1; j <= WINDEX_MAX; j++) begin
                read_reg(WDATA, data);
                if (data !== filled[operand][j]) begin
                    miss($sformatf("%s: operand %0d word %0d reads %08x, written %08x", what, operand, j, data, filled[operand][j]));
                end
            end
        end
        expect_no_error(what);
    endtask

    // Read every window word of the six operands and expect zero
    // A refused read also returns zero, so WINDEX and ERROR show that every read was taken.
    task automatic expect_erased(input string what);
        logic [31:0] data;
        int nonzero;
        int total;
        total = 0;
        for (int operand = OP_M; operand <= OP_RESULT; operand++) begin
            write_reg(WSEL, operand);
            nonzero = 0;
            for (int j = 0; j <= WINDEX_MAX; j++) begin
                read_reg(WDATA, data);
                if (data !== 32'd0) begin
                    if (nonzero == 0) begin
                        miss($sformatf("%s: operand %0d word %0d reads %08x, expected 0", what, operand, j, data));
                    end
                    nonzero++;
                end
            end
            if (nonzero > 1) begin
                $display("%s: operand %0d reads nonzero in %0d of %0d words", what, operand, nonzero, WINDEX_MAX + 1);
            end
            expect_reg(WINDEX, WINDEX_MAX + 1, $sformatf("%s: WINDEX after reading operand %0d", what, operand));
            total += nonzero;
        end
        expect_no_error(what);
        if (total == 0) begin
            progress($sformatf("%s: all %0d window words of the six operands read 0", what, 6 * (WINDEX_MAX + 1)));
        end
    endtask

    // Abort a run of an even size, write an odd WORDS before READY, then run a case of the odd size
    // The abort point is counted in clk cycles from the START acknowledge. The ABORT reaches the engine about
    // 9 cycles after that point, because the write has to cross into clk first.
    task automatic abort_and_resize(input int index, input longint abort_at, input int next_index, input string what);
        logic [31:0] status;
        load_case(index);
        start_run(what);

        // Abort at the chosen point of the run
        wait (clk_cycles >= start_cycle + abort_at);
        write_reg(CTRL, ABORT | IRQ_EN);
        write_reg(WORDS, case_words(next_index));

        // Check WORDS went in while the engine still erased
        read_status(status);
        if (status[0] || status[1] || status[4] || !status[2] || status[11:8] != ERR_ABORTED) begin
            miss($sformatf("%s: STATUS %08x after the WORDS write, expected ERROR code 4 with BUSY, DONE and READY low", what, status));
        end
        write_reg(STATUS, ERROR);
        wait_ready(what);
        expect_reg(WORDS, case_words(next_index), $sformatf("%s: WORDS after the erase", what));
        expect_no_error(what);

        // Run the odd size and compare with the model
        run_case(next_index, 0);
    endtask

    // Read operands that were never rewritten after rst_n, an abort in a run and an abort while idle
    task automatic test_erase();
        logic [31:0] status;
        int wrong;
        wait_ready("after reset");

        // Leave a result and stale words everywhere, then pulse rst_n
        progress("rst_n at its minimum length");
        run_case(2, 0);
        fill_window("before rst_n");
        pulse_reset(RESET_ENGINE, reset_length(RESET_ENGINE));
        read_status(status);
        if (status[4] || status[0]) begin
            miss($sformatf("after rst_n: STATUS %08x, expected READY and BUSY low", status));
        end
        wait_ready("after rst_n");
        expect_reg(WORDS, 32'd4, "WORDS after rst_n");
        expect_erased("window after rst_n");

        // Leave a result, fill the window and abort a run of the longest exponent
        progress("ABORT during a run");
        run_case(2, 0);
        fill_window("before ABORT in a run");
        load_case(42);
        start_run("run to abort");
        repeat (3000) @(posedge clk);
        read_status(status);
        if (status[0] !== 1'b1) begin
            miss($sformatf("run to abort: STATUS %08x, expected BUSY", status));
        end
        write_reg(CTRL, ABORT | IRQ_EN);
        read_status(status);
        if (status[0] || status[1] || status[4] || !status[2] || status[11:8] != ERR_ABORTED) begin
            miss($sformatf("after ABORT in a run: STATUS %08x, expected ERROR code 4 with BUSY, DONE and READY low", status));
        end
        write_reg(STATUS, ERROR);
        wait_ready("after ABORT in a run");
        expect_erased("window after ABORT in a run");

        // Check a WORDS write while idle leaves the result where it is
        progress("WORDS written between a run and its result read");
        run_case(1, 0);
        write_reg(WORDS, 32'd8);
        check_result(1, "result read after WORDS changed to 8", wrong);
        write_reg(WORDS, 32'd5);
        check_result(1, "result read after WORDS changed to 5", wrong);

        // Abort while idle over a filled window
        progress("ABORT while idle");
        fill_window("before ABORT while idle");
        write_reg(CTRL, ABORT | IRQ_EN);
        expect_error(ERR_ABORTED, "ABORT while idle");
        wait_ready("after ABORT while idle");
        expect_reg(WORDS, 32'd5, "WORDS after ABORT while idle");
        expect_erased("window after ABORT while idle");

        // Abort w=8 runs in REDUCE iteration 0 and in the first SQUARE, then run w=9
        // Counted from the START acknowledge, REDUCE iteration 0 of case 15 spans cycles 3329 to 3340 and its
        // first SQUARE 1453 to 1861, so both aborts land near the middle of their step.
        progress("ABORT in REDUCE, then WORDS 8 to 9 before READY");
        abort_and_resize(15, case_model_cycles(15) - 65, 16, "ABORT of case 15 in REDUCE");
        progress("ABORT in SQUARE, then WORDS 8 to 9 before READY");
        abort_and_resize(15, 1650, 16, "ABORT of case 15 in SQUARE");

        // Check the engine still runs after the erases
        run_case(2, 0);
    endtask

    // Reset sweeps

    logic        reset_released;
    real         asserted_at;
    real         released_at;

    // Assert the resets of one kind for a length in ns
    task automatic pulse_reset(input int kind, input real length);
        reset_released = 1'b0;
        asserted_at = $realtime;
        if (kind != RESET_PORT) begin
            rst_n = 1'b0;
        end
        if (kind != RESET_ENGINE) begin
            prst_n = 1'b0;
        end
        #(length);
        rst_n = 1'b1;
        prst_n = 1'b1;
        released_at = $realtime;
        reset_released = 1'b1;
    endtask

    // Take the longer of the two clock counts, both together as rst_n
    function automatic real reset_length(input int kind);
        real by_pclk;
        real by_clk;
        if (kind == RESET_PORT) begin
            by_pclk = PRST_N_MIN_PCLK * pclk_period;
            by_clk = PRST_N_MIN_CLK * clk_period;
        end else begin
            by_pclk = RST_N_MIN_PCLK * pclk_period;
            by_clk = RST_N_MIN_CLK * clk_period;
        end
        return (by_pclk > by_clk) ? by_pclk : by_clk;
    endfunction

    function automatic string reset_name(input int kind);
        if (kind == RESET_ENGINE) begin
            return "rst_n";
        end else if (kind == RESET_PORT) begin
            return "prst_n";
        end
        return "rst_n and prst_n";
    endfunction

    // Assert a reset once a request is up, at a set cycle of either clock
    logic resetter_armed;
    int   resetter_kind;
    logic resetter_pclk;
    int   resetter_step;
    real  resetter_fraction;
    real  resetter_length;

    initial begin
        resetter_armed = 1'b0;
        forever begin
            wait (resetter_armed);
            wait (reg_req === 1'b1);
            if (resetter_pclk) begin
                repeat (resetter_step) @(posedge pclk);
                #(resetter_fraction * pclk_period);
            end else begin
                repeat (resetter_step) @(posedge clk);
                #(resetter_fraction * clk_period);
            end
            pulse_reset(resetter_kind, resetter_length);
            resetter_armed = 1'b0;
        end
    end

    // Write a few words of every operand to look for after an engine reset
    logic [31:0] planted [5][0:3];
    task automatic plant_operands();
        for (int operand = OP_M; operand <= OP_X; operand++) begin
            write_reg(WSEL, operand);
            for (int j = 0; j < 4; j++) begin
                planted[operand][j] = traffic_random() | 32'h0000_0100;
                write_reg(WDATA, planted[operand][j]);
            end
        end
    endtask

    task automatic check_erased(input string what);
        logic [31:0] data;
        for (int operand = OP_M; operand <= OP_X; operand++) begin
            write_reg(WSEL, operand);
            for (int j = 0; j < 4; j++) begin
                read_reg(WDATA, data);
                if (data === planted[operand][j]) begin
                    miss($sformatf("%s: operand %0d word %0d still reads %08x from before the reset", what, operand, j, data));
                end else if (data !== 32'd0) begin
                    miss($sformatf("%s: operand %0d word %0d reads %08x after the erase, expected 0", what, operand, j, data));
                end
            end
        end
    endtask

    // Send random harmless traffic before a reset
    task automatic random_traffic();
        int count;
        logic [31:0] data;
        count = int'(traffic_random() % 3);
        for (int k = 0; k < count; k++) begin
            case (traffic_random() % 4)
                0: read_reg(STATUS, data);
                1: write_reg(EXPLEN, 1 + traffic_random() % EXPLEN_MAX);
                2: read_reg(WINDEX, data);
                default: write_reg(CTRL, ((traffic_random() % 2) != 0) ? IRQ_EN : 32'd0);
            endcase
        end
    endtask

    // Cut one transfer with a reset and check what follows
    //
    // The cut transfer goes to WORDS, or with window set to the window of x, where a write is the odd half of a pair
    // whose even half is already staged. After an engine reset a window access runs again and is refused.
    task automatic reset_point(input int kind, input logic write, input logic window, input logic pclk_aligned, input int step, input real length, input logic plant, input string what);
        logic [31:0] old_words;
        logic [31:0] new_words;
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] after_status;
        logic [31:0] even_word;
        logic [31:0] odd_word;
        logic [31:0] even_read;
        logic [31:0] odd_read;
        logic        acked;
        logic        first_acked;
        logic [31:0] read_value;
        logic [31:0] expected_value;
        real         fraction;
        real         ack_time;
        int          acks;
        int          index;
        logic        before_release;

        read_reg(WORDS, old_words);
        if (plant) begin
            plant_operands();
        end
        random_traffic();
        new_words = 5 + traffic_random() % 28;
        if (new_words == old_words) begin
            new_words = (new_words == 32) ? 5 : new_words + 1;
        end
        fraction = real'(traffic_random() % 1000) / 1000.0;

        // Stage the even half or point at the word to read
        index = 2 * int'(traffic_random() % (case_words(1) + 1));
        even_word = ~case_word(1, OP_X, index);
        odd_word = ~case_word(1, OP_X, index + 1);
        if (window) begin
            if (kind != RESET_PORT) begin
                write_reg(WSEL, OP_X);
                write_reg(WINDEX, index);
                write_reg(WDATA, case_word(1, OP_X, index));
                write_reg(WDATA, case_word(1, OP_X, index + 1));
            end
            if (!write) begin
                index += step % 2;
            end
            write_reg(WSEL, OP_X);
            write_reg(WINDEX, index);
            if (write) begin
                write_reg(WDATA, even_word);
                index++;
            end
            expected_value = case_word(1, OP_X, index);
        end else begin
            expected_value = old_words;
        end

        // Arm the reset for the chosen cycle of the transfer
        reset_released = 1'b0;
        acks = port_acknowledges;
        resetter_kind = kind;
        resetter_pclk = pclk_aligned;
        resetter_step = step;
        resetter_fraction = fraction;
        resetter_length = length;
        resetter_armed = 1'b1;

        // Run the cut transfer, then the access in the first cycle after release
        access(write, window ? WDATA : WORDS, window ? odd_word : new_words);
        acked = host_acked;
        read_value = host_rdata;
        ack_time = host_ack_time;
        if (!reset_released) begin
            wait (reset_released);
        end
        read_reg(STATUS, after_status);
        first_acked = host_acked;

        // Check the cut transfer was done whole or not at all
        before_release = acked && ack_time < released_at;
        if (kind == RESET_ENGINE && !acked) begin
            miss($sformatf("%s: the cut transfer was never acknowledged after rst_n", what));
        end
        if (kind != RESET_ENGINE && acked && ack_time > asserted_at) begin
            miss($sformatf("%s: reg_ack rose %0.1f ns into the port reset", what, ack_time - asserted_at));
        end
        if (before_release && ack_time > asserted_at + 4.0 * pclk_period) begin
            miss($sformatf("%s: reg_ack rose %0.1f ns into the engine reset", what, ack_time - asserted_at));
        end
        if (acked && !write) begin
            if (before_release && read_value !== expected_value) begin
                miss($sformatf("%s: read acknowledged before release returned %08x, expected %08x", what, read_value, expected_value));
            end
            if (!before_release && read_value !== (window ? 32'd0 : 32'd4)) begin
                miss($sformatf("%s: read acknowledged after release returned %08x, expected %0d", what, read_value, window ? 0 : 4));
            end
        end
        if (!first_acked) begin
            miss($sformatf("%s: no acknowledge for the first access after release", what));
        end
        if (port_acknowledges - acks != int'(acked) + int'(first_acked)) begin
            miss($sformatf("%s: %0d acknowledges for %0d transfers", what, port_acknowledges - acks, int'(acked) + int'(first_acked)));
        end

        if (kind == RESET_PORT && window) begin
            // Check the cut window access ran whole or not at all
            if (after_status[4] !== 1'b1 || after_status[0] !== 1'b0) begin
                miss($sformatf("%s: STATUS %08x after prst_n, expected READY", what, after_status));
            end
            read_reg(WINDEX, data);
            if (data != index && data != index + 1) begin
                miss($sformatf("%s: WINDEX %0d after prst_n, the cut access was at %0d", what, data, index));
            end else if (acked && data != index + 1) begin
                miss($sformatf("%s: WINDEX %0d after an acknowledged access at %0d", what, data, index));
            end else if (write) begin
                write_reg(WINDEX, index - 1);
                read_reg(WDATA, even_read);
                read_reg(WDATA, odd_read);
                if (data == index + 1 && (even_read !== even_word || odd_read !== odd_word)) begin
                    miss($sformatf("%s: executed pair write reads %08x %08x, written %08x %08x", what, even_read, odd_read, even_word, odd_word));
                end else if (data == index && (even_read !== case_word(1, OP_X, index - 1) || odd_read !== case_word(1, OP_X, index))) begin
                    miss($sformatf("%s: dropped pair write left %08x %08x, expected the old words", what, even_read, odd_read));
                end
                write_reg(WINDEX, index - 1);
                write_reg(WDATA, case_word(1, OP_X, index - 1));
                write_reg(WDATA, case_word(1, OP_X, index));
            end
            expect_no_error(what);
        end else if (kind == RESET_PORT) begin
            // Check engine state survives a port reset
            if (after_status[4] !== 1'b1 || after_status[0] !== 1'b0) begin
                miss($sformatf("%s: STATUS %08x after prst_n, expected READY", what, after_status));
            end
            read_reg(WORDS, data);
            if (write && acked && data !== new_words) begin
                miss($sformatf("%s: WORDS %0d after prst_n, acknowledged write of %0d", what, data, new_words));
            end else if (data !== old_words && !(write && data === new_words)) begin
                miss($sformatf("%s: WORDS %0d after prst_n, was %0d, written %0d", what, data, old_words, new_words));
            end
            write_reg(WSEL, OP_X);
            write_reg(WINDEX, step % 4);
            read_reg(WDATA, data);
            if (data !== planted[OP_X][step % 4]) begin
                miss($sformatf("%s: x word %0d reads %08x after prst_n, written %08x", what, step % 4, data, planted[OP_X][step % 4]));
            end
            expect_no_error(what);
        end else begin
            // Check every operand is lost after an engine reset
            if (after_status[4] !== 1'b0 || after_status[0] !== 1'b0) begin
                miss($sformatf("%s: STATUS %08x first after release, expected READY and BUSY low", what, after_status));
            end
            write_reg(WSEL, OP_M);
            read_reg(WDATA, data);
            read_status(status);
            if (status[4]) begin
                miss($sformatf("%s: READY already high for the window check, STATUS %08x", what, status));
            end else if (!status[2] || status[11:8] != ERR_NOT_READY) begin
                miss($sformatf("%s: window read before READY gave STATUS %08x, expected NOT_READY", what, status));
            end
            if (data !== 32'd0) begin
                miss($sformatf("%s: refused window read returned %08x", what, data));
            end
            write_reg(STATUS, ERROR);
            write_reg(CTRL, START);
            read_status(status);
            if (!status[4] && (!status[2] || status[11:8] != ERR_NOT_READY)) begin
                miss($sformatf("%s: START before READY gave STATUS %08x, expected NOT_READY", what, status));
            end
            write_reg(STATUS, ERROR);
            wait_ready(what);
            read_reg(WORDS, data);
            if (!window && kind == RESET_ENGINE && write && !before_release && data !== new_words) begin
                miss($sformatf("%s: WORDS %0d after a write acknowledged after release, written %0d", what, data, new_words));
            end else if ((window || kind == RESET_BOTH || before_release || !write) && data !== 32'd4) begin
                miss($sformatf("%s: WORDS %0d after the reset, expected the reset value", what, data));
            end
            write_reg(CTRL, START | IRQ_EN);
            expect_error(ERR_STALE, $sformatf("%s: START after the reset", what));
            if (plant) begin
                check_erased(what);
            end
        end
    endtask

    // Reset a running engine
    task automatic reset_mid_run(input int kind);
        string what;
        int index;
        logic done;
        int wrong;
        int irqs;
        logic [31:0] status;
        logic [31:0] data;
        index = 2;
        what = $sformatf("%s in mid-run", reset_name(kind));
        load_case(index);
        start_run(what);
        irqs = irq_rises;
        repeat (1000 + traffic_random() % 3000) @(posedge clk);
        pulse_reset(kind, reset_length(kind));
        if (kind == RESET_PORT) begin
            // Check the run finishes through a port reset
            wait_done(run_limit(4, case_explen(index)), what, done);
            if (done) begin
                expect_status(DONE | READY, what);
                check_result(index, what, wrong);
                clear_done(what);
                $display("%s: case %0d %s", what, index, verdict(wrong));
            end
        end else begin
            // Check the run is gone with every operand
            read_status(status);
            if (status[0] || status[1] || status[4]) begin
                miss($sformatf("%s: STATUS %08x after release, expected BUSY, DONE and READY low", what, status));
            end
            wait_ready(what);
            write_reg(CTRL, START | IRQ_EN);
            expect_error(ERR_STALE, $sformatf("%s: START after the reset", what));
            write_reg(WSEL, OP_E);
            for (int j = 0; j < 2; j++) begin
                read_reg(WDATA, data);
                if (data !== 32'd0 && data === case_word(index, OP_E, j)) begin
                    miss($sformatf("%s: E word %0d still reads %08x", what, j, data));
                end else if (data !== 32'd0) begin
                    miss($sformatf("%s: E word %0d reads %08x after the erase, expected 0", what, j, data));
                end
            end
            repeat (20) @(posedge pclk);
            if (irq_rises != irqs) begin
                miss($sformatf("%s: reg_irq rose for a run cut by the reset", what));
            end
            $display("%s: run cancelled, operands lost", what);
        end
    endtask

    // Check nothing runs from a request made during a port reset
    task automatic request_in_reset(input int kind);
        logic [31:0] previous;
        logic [31:0] data;
        int acks;
        read_reg(WORDS, previous);
        acks = port_acknowledges;
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        prst_n = 1'b0;
        if (kind == RESET_BOTH) begin
            rst_n = 1'b0;
        end
        repeat (2) @(posedge pclk);
        #(DRIVE_DELAY_NS);
        reg_write = 1'b1;
        reg_addr = WORDS;
        reg_wdata = (previous == 32'd9) ? 32'd10 : 32'd9;
        reg_req = 1'b1;
        repeat (6) @(posedge pclk);
        #(DRIVE_DELAY_NS);
        reg_req = 1'b0;
        repeat (2) @(posedge pclk);
        #(DRIVE_DELAY_NS);
        rst_n = 1'b1;
        prst_n = 1'b1;
        repeat (2) @(posedge pclk);
        if (port_acknowledges != acks) begin
            miss($sformatf("%s: a request during reset was acknowledged", reset_name(kind)));
        end
        if (kind == RESET_BOTH) begin
            wait_ready("after a request during reset");
        end
        read_reg(WORDS, data);
        if (data === reg_wdata) begin
            miss($sformatf("%s: a request during reset wrote WORDS", reset_name(kind)));
        end
        $display("%s: request during reset ignored", reset_name(kind));
    endtask

    // Keep reg_req high after the acknowledge while rst_n is asserted
    task automatic held_request_in_reset();
        int acks;
        acks = port_acknowledges;
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        reg_write = 1'b0;
        reg_addr = WORDS;
        reg_wdata = 32'd0;
        reg_req = 1'b1;
        wait (reg_ack === 1'b1);
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        rst_n = 1'b0;
        repeat (12) @(posedge pclk);
        #(DRIVE_DELAY_NS);
        reg_req = 1'b0;
        repeat (8) @(posedge pclk);
        rst_n = 1'b1;
        repeat (12) @(posedge pclk);
        if (port_acknowledges - acks != 1) begin
            miss($sformatf("rst_n with reg_req held after reg_ack: %0d acknowledges", port_acknowledges - acks));
        end
        wait_ready("after a held request");
        $display("rst_n with reg_req held after reg_ack: one acknowledge");
    endtask

    // Sweep the reset over every cycle of a read and of a write
    task automatic test_reset(input int kind);
        int pclk_steps;
        int clk_steps;
        int points;
        int start_misses;
        logic [31:0] data;

        wait_ready("after reset");
        rng_mode = RNG_GAPS;
        reset_mid_run(kind);
        if (kind == RESET_ENGINE) begin
            held_request_in_reset();
        end else begin
            request_in_reset(kind);
        end

        // Measure one transfer
        read_reg(WORDS, data);
        pclk_steps = host_cycles + 1;
        clk_steps = int'($ceil(real'(pclk_steps) * pclk_period / clk_period)) + 1;
        $display("%s sweep: transfer of %0d pclk cycles, %0d pclk and %0d clk points each for a read and a write", reset_name(kind), host_cycles, pclk_steps, clk_steps);

        // Load a case for the port reset to keep
        if (kind == RESET_PORT) begin
            load_case(1);
            plant_operands();
            load_case(1);
            write_reg(WSEL, OP_X);
        end

        points = 0;
        for (int j = 0; j < 4; j++) begin
            planted[OP_X][j] = case_word(1, OP_X, j);
        end
        for (int window = 0; window < 2; window++) begin
            for (int write = 0; write < 2; write++) begin
                for (int aligned = 1; aligned >= 0; aligned--) begin
                    for (int step = 0; step < ((aligned != 0) ? pclk_steps + window : clk_steps + 3 * window); step++) begin
                        string what;
                        start_misses = misses;
                        what = $sformatf("%s at %s cycle %0d of a %s", reset_name(kind), clock_name(aligned), step, transfer_name(window, write));
                        reset_point(kind, write[0], window[0], aligned[0], step, reset_length(kind), kind != RESET_PORT && step % 8 == 0, what);
                        points++;
                        if (misses == start_misses) begin
                            $display("%s ok", what);
                        end
                    end
                end
            end
        end

        // Hold a long reset over a transfer
        for (int write = 0; write < 2; write++) begin
            string what;
            start_misses = misses;
            what = $sformatf("%s of 40 pclk cycles at pclk cycle 1 of a %s", reset_name(kind), direction(write != 0));
            reset_point(kind, write[0], 1'b0, 1'b1, 1, 40.0 * pclk_period, kind != RESET_PORT, what);
            if (misses == start_misses) begin
                $display("%s ok", what);
            end
        end

        // Check the loaded case still runs after every port reset
        rng_mode = RNG_HIGH;
        if (kind == RESET_PORT) begin
            write_reg(WORDS, case_words(1));
            write_reg(EXPLEN, case_explen(1));
            write_reg(MPRIME, case_mprime(1));
            run_case(1, 1);
        end else begin
            run_case(1, 0);
        end
        $display("%s sweep: %0d points", reset_name(kind), points);
    endtask

    // Main sequence

    initial begin
        rst_n = 1'b0;
        prst_n = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 8'd0;
        wait (settings_ready);
        $display("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns at phase %0.3f ns", test_name, seed, clk_period, pclk_period, pclk_phase);
        read_vectors();
        if (test_name == "rng") begin
            rng_mode = RNG_LOW;
        end else begin
            rng_mode = RNG_HIGH;
        end
        initial_reset();
        port_checking = 1'b1;

        case (test_name)
            "smoke": test_smoke();
            "sizes": test_sizes();
            "sweep": test_sweep();
            "stalls": test_stalls();
            "maxexp": test_maxexp();
            "workload": test_workload();
            "port": test_port();
            "refuse": test_refuse();
            "rng": test_rng();
            "reset_engine": test_reset(RESET_ENGINE);
            "reset_port": test_reset(RESET_PORT);
            "reset_both": test_reset(RESET_BOTH);
            "erase": test_erase();
            default: miss($sformatf("unknown test %s", test_name));
        endcase

        repeat (10) @(posedge pclk);
        finish_run();
    end

endmodule
