// Clock gate enable trace testbench

module gate_trace_tb;

    timeunit 1ns;
    timeprecision 1ps;

    parameter int LANES = 4;

    localparam real CLK_PERIOD_NS = 7.30;
    localparam real PCLK_PERIOD_NS = 20.0;
    localparam real PCLK_PHASE_NS = 4.7;

    localparam logic [7:0] CTRL = 8'h00;
    localparam logic [7:0] STATUS = 8'h01;
    localparam logic [7:0] WORDS = 8'h02;
    localparam logic [7:0] EXPLEN = 8'h03;
    localparam logic [7:0] MPRIME = 8'h04;
    localparam logic [7:0] WSEL = 8'h05;
    localparam logic [7:0] WDATA = 8'h07;

    localparam int READY_BIT = 4;
    localparam int READY_READS = 100;
    localparam int OP_E = 3;
    localparam int OP_RESULT = 5;
    localparam int CASES = 64;
    localparam int RECORD = 512;
    localparam int OPERAND_BASE = 16;
    localparam int OPERAND_WORDS = 66;
    localparam real TIME_LIMIT_NS = 5.0e6;

    // The engine gate stays open for 15 cycles after a run, so the record goes on past them.
    localparam int TAIL_CYCLES = 24;

    // A low stretch of 256 cycles or more outlasts a multiplication at small w, so the masks run dry at a pass.
    localparam int STALL_MIN = 256;

    `include "clock_gates.svh"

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
    logic        rng_valid = 1'b1;
    logic [31:0] rng_data = 32'h0BAD_CAFE;
    logic        rng_ready;
    logic [7:0]  scan_out;

    pka #(.LANES(LANES)) dut (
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

    logic [31:0] vectors [0:CASES*RECORD-1];
    string       vector_name = "tests/cases/modexp.hex";
    int          case_index;
    int          stall_seed = 0;
    logic [31:0] stall_state;
    int          stall_hold = 0;
    string       trace_name;
    int          trace_file;
    int          clock_count = 0;
    int          start_cycle = -1;
    bit          recording = 1'b0;
    bit          readout_done = 1'b0;
    bit          finished = 1'b0;
    int          cycles = 0;
    int          busy_cycles = 0;
    int          wait_cycles = 0;
    int          after = 0;
    int          misses = 0;

    // Drive both clocks, pclk at an offset
    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    initial begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end

    // Count clk cycles from the release of the reset
    always @(posedge clk) begin
        if (rst_n) begin
            clock_count++;
        end
    end

    // Shift a new random word in every cycle
    always @(posedge clk) begin
        rng_data <= {rng_data[30:0], rng_data[31] ^ rng_data[21] ^ rng_data[1] ^ rng_data[0]};
    end

    // Stall the random port in a fixed pattern from a seed
    // The pattern runs from the first clk edge and depends on nothing else, so two runs see it at the same cycles.
    // Each draw holds rng_valid for up to 15 cycles or, one time in sixteen, low for STALL_MIN cycles or more.
    always @(posedge clk) begin
        if (stall_seed != 0) begin
            if (stall_hold > 0) begin
                stall_hold--;
            end else begin
                stall_state = stall_state ^ (stall_state << 13);
                stall_state = stall_state ^ (stall_state >> 17);
                stall_state = stall_state ^ (stall_state << 5);
                if (stall_state[3:0] == 4'd0) begin
                    rng_valid <= 1'b0;
                    stall_hold = STALL_MIN + stall_state[12:4];
                end else begin
                    rng_valid <= stall_state[4];
                    stall_hold = stall_state[8:5];
                end
            end
        end
    end

    // Record the enables from the START pulse to TAIL_CYCLES after the result is read
    // The sample is taken on the falling edge, half a cycle after the enables change.
    always @(negedge clk) begin
        if (!recording && !finished && dut.eng_start === 1'b1) begin
            recording = 1'b1;
            start_cycle = clock_count;
        end
        if (recording) begin
            $fdisplay(trace_file, "%0d %b", cycles, gate_enable);
            cycles++;
            if (dut.eng_busy === 1'b1) begin
                busy_cycles++;
                wait_cycles += dut.eng_rng_wait === 1'b1;
            end
            if (readout_done) begin
                after++;
            end
            if (after == TAIL_CYCLES) begin
                recording = 1'b0;
                finished = 1'b1;
            end
        end
    end

    // Stop a run that hangs
    initial begin
        #(TIME_LIMIT_NS);
        $error("gate trace: FAIL, no end after %0.0f ns", TIME_LIMIT_NS);
        $finish;
    end

    function automatic logic [31:0] vector_word(input int index);
        return vectors[case_index * RECORD + index];
    endfunction

    task automatic miss(input string text);
        misses++;
        $display("gate trace: MISS %s", text);
    endtask

    task automatic load_operand(input int operand, input int words);
        host.write_register(WSEL, operand);
        for (int j = 0; j < words; j++) begin
            host.write_register(WDATA, vector_word(OPERAND_BASE + operand * OPERAND_WORDS + j));
        end
    endtask

    task automatic wait_ready();
        logic [31:0] status;
        int reads;
        reads = 0;
        do begin
            repeat (20) @(posedge pclk);
            host.read_register(STATUS, status);
            reads++;
        end while (status[READY_BIT] !== 1'b1 && reads < READY_READS);
        if (status[READY_BIT] !== 1'b1) begin
            miss($sformatf("READY not seen after the reset, STATUS %08x", status));
        end
    endtask

    initial begin
        int w;
        int explen;
        int window_words;
        logic [31:0] status;
        logic [31:0] word;
        logic [31:0] expected;
        logic borrow;

        // Read the case and open the trace
        if (!$value$plusargs("case=%d", case_index) || !$value$plusargs("gate_trace=%s", trace_name)) begin
            $error("gate trace: give +case=N and +gate_trace=FILE");
            $finish;
        end
        void'($value$plusargs("vectors=%s", vector_name));
        if (case_index < 0 || case_index >= CASES) begin
            $error("gate trace: case %0d is outside 0 to %0d", case_index, CASES - 1);
            $finish;
        end
        $readmemh(vector_name, vectors);
        w = vector_word(0);
        explen = vector_word(1);
        window_words = 2 * w + 2;
        if ($isunknown(vector_word(0)) || w < 4 || w > 32 || explen < 1) begin
            $error("gate trace: FAIL, case %0d of %s has no record", case_index, vector_name);
            $finish;
        end
        if ($value$plusargs("rng_stall_seed=%d", stall_seed) && stall_seed != 0) begin
            stall_state = 32'h9E37_79B9 ^ stall_seed;
        end
        $display("gate trace: case %0d of %s, w %0d, exponent length %0d, %0d lanes, %s", case_index, vector_name,
                 w, explen, LANES, stall_seed != 0 ? $sformatf("random port stalls from seed %0d", stall_seed)
                 : "random port always valid");

        trace_file = $fopen(trace_name, "w");
        if (trace_file == 0) begin
            $error("gate trace: cannot write %s", trace_name);
            $finish;
        end
        $fdisplay(trace_file, "# clock gate enable trace of case %0d of %s, written by tests/trace/gate_trace_tb.sv",
                  case_index, vector_name);
        $fdisplay(trace_file, "# lanes %0d", LANES);
        $fdisplay(trace_file, "# stall seed %0d", stall_seed);
        $fdisplay(trace_file, "# exponent length %0d", explen);
        for (int gate = 0; gate < GATE_COUNT; gate++) begin
            $fdisplay(trace_file, "# gate %0d %s", gate, GATE_NAMES[gate]);
        end
        $fdisplay(trace_file, "# cycle, then the enables in gate order");
        $display("gate trace: %0d clock gates", GATE_COUNT);

        // Reset and wait for the erase and the masks
        #(81.0);
        rst_n = 1'b1;
        prst_n = 1'b1;
        wait_ready();

        // Configure and load the operands
        host.write_register(WORDS, w);
        host.write_register(EXPLEN, explen);
        host.write_register(MPRIME, vector_word(2));
        for (int operand = 0; operand < OP_RESULT; operand++) begin
            load_operand(operand, operand == OP_E ? OPERAND_WORDS : window_words);
        end
        $display("gate trace: operands loaded at %0.1f ns", $realtime);

        // Start and wait for the end of the run
        fork
            host.write_register(CTRL, 32'd1);
            begin
                wait (recording);
                $display("gate trace: recording from clk cycle %0d after the reset", start_cycle);
                wait (dut.eng_busy === 1'b1);
                wait (dut.eng_busy !== 1'b1);
            end
        join
        borrow = dut.final_borrow;
        $display("gate trace: run of %0d cycles, %0d of them waiting for random words, model %0d without waits",
                 busy_cycles, wait_cycles, vector_word(3));

        // Read the status and the result, which is taken from Z or D by the final borrow
        repeat (2) @(negedge clk);
        host.read_register(STATUS, status);
        if (status[1] !== 1'b1 || status[2] !== 1'b0) begin
            miss($sformatf("STATUS %08x after the run, expected DONE without ERROR", status));
        end
        host.write_register(WSEL, OP_RESULT);
        for (int j = 0; j < window_words; j++) begin
            host.read_register(WDATA, word);
            expected = vector_word(OPERAND_BASE + OP_RESULT * OPERAND_WORDS + j);
            if (word !== expected) begin
                miss($sformatf("result word %0d is %08x, expected %08x", j, word, expected));
            end
        end

        // Close the record after the tail
        readout_done = 1'b1;
        wait (finished);
        $fdisplay(trace_file, "# start at clk cycle %0d", start_cycle);
        $fdisplay(trace_file, "# final borrow %b", borrow);
        $fdisplay(trace_file, "# random word waits %0d", wait_cycles);
        $fdisplay(trace_file, "# end after %0d cycles", cycles);
        $fclose(trace_file);
        $display("gate trace: %0d cycles recorded, final borrow %b", cycles, borrow);

        if (misses > 0 || host.misses > 0 || busy_cycles == 0) begin
            $error("gate trace: case %0d FAIL, %0d misses", case_index, misses + host.misses);
        end else begin
            $display("gate trace: case %0d ran, result matches the model", case_index);
        end
        $finish;
    end

endmodule
