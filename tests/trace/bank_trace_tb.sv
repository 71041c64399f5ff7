// Bank access trace testbench

module bank_trace_tb;

    timeunit 1ns;
    timeprecision 1ps;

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
    localparam int CASES = 48;
    localparam int RECORD = 512;
    localparam int OPERAND_BASE = 16;
    localparam int OPERAND_WORDS = 66;
    localparam real TIME_LIMIT_NS = 5.0e6;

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

    logic [31:0] vectors [0:CASES*RECORD-1];
    int          case_index;
    int          explen;
    int          exponent_seed;
    bit          own_exponent;
    logic [31:0] exponent [0:OPERAND_WORDS-1];
    string       trace_name;
    int          trace_file;
    bit          recording = 1'b0;
    int          cycles = 0;
    int          accesses = 0;
    int          misses = 0;

    // Drive both clocks, pclk at an offset
    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    initial begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end

    // Keep random words coming in every cycle
    // rng_valid stays high, so that no wait for random words enters the trace.
    always @(posedge clk) begin
        rng_data <= {rng_data[30:0], rng_data[31] ^ rng_data[21] ^ rng_data[1] ^ rng_data[0]};
    end

    // Record the six SRAM pin registers in every cycle of the run
    // The sample is taken on the falling edge, between the registers' updates.
    always @(negedge clk) begin
        if (recording) begin
            $fdisplay(trace_file, "%0d k %b%b%b %02x l0 %b%b%b %02x l1 %b%b%b %02x p0 %b%b%b %02x p1 %b%b%b %02x x %b%b%b %02x",
                cycles,
                dut.u_bank_k.sram_enable, dut.u_bank_k.sram_write, dut.u_bank_k.sram_read, dut.u_bank_k.sram_address,
                dut.u_bank_l0.sram_enable, dut.u_bank_l0.sram_write, dut.u_bank_l0.sram_read, dut.u_bank_l0.sram_address,
                dut.u_bank_l1.sram_enable, dut.u_bank_l1.sram_write, dut.u_bank_l1.sram_read, dut.u_bank_l1.sram_address,
                dut.u_bank_p0.sram_enable, dut.u_bank_p0.sram_write, dut.u_bank_p0.sram_read, dut.u_bank_p0.sram_address,
                dut.u_bank_p1.sram_enable, dut.u_bank_p1.sram_write, dut.u_bank_p1.sram_read, dut.u_bank_p1.sram_address,
                dut.u_bank_x.sram_enable, dut.u_bank_x.sram_write, dut.u_bank_x.sram_read, dut.u_bank_x.sram_address);
            accesses += dut.u_bank_k.sram_enable + dut.u_bank_l0.sram_enable + dut.u_bank_l1.sram_enable
                + dut.u_bank_p0.sram_enable + dut.u_bank_p1.sram_enable + dut.u_bank_x.sram_enable;
            cycles++;
        end
    end

    // Stop a run that hangs
    initial begin
        #(TIME_LIMIT_NS);
        $error("trace: FAIL, no end after %0.0f ns", TIME_LIMIT_NS);
        $finish;
    end

    function automatic logic [31:0] vector_word(input int index);
        return vectors[case_index * RECORD + index];
    endfunction

    task automatic miss(input string text);
        misses++;
        $display("trace: MISS %s", text);
    endtask

    // Draw an exponent of explen bits with its top bit set
    task automatic make_exponent();
        logic [31:0] state;
        state = 32'h2545_F491 ^ exponent_seed;
        for (int j = 0; j < OPERAND_WORDS; j++) begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            exponent[j] = 32 * j >= explen ? 32'd0 : state;
        end
        exponent[(explen - 1) / 32] |= 32'd1 << ((explen - 1) % 32);
        if (explen % 32 != 0) begin
            exponent[(explen - 1) / 32] &= (32'd1 << (explen % 32)) - 1;
        end
    endtask

    // Load one operand through the window
    task automatic load_operand(input int operand, input int words);
        host.write_register(WSEL, operand);
        for (int j = 0; j < words; j++) begin
            if (operand == OP_E && own_exponent) begin
                host.write_register(WDATA, exponent[j]);
            end else begin
                host.write_register(WDATA, vector_word(OPERAND_BASE + operand * OPERAND_WORDS + j));
            end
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
        int window_words;
        logic [31:0] status;
        logic [31:0] word;

        // Read the case and open the trace
        if (!$value$plusargs("case=%d", case_index) || !$value$plusargs("trace=%s", trace_name)) begin
            $error("trace: give +case=N and +trace=FILE");
            $finish;
        end
        $readmemh("tests/cases/modexp.hex", vectors);
        w = vector_word(0);
        window_words = 2 * w + 2;
        explen = vector_word(1);

        // Replace the exponent when asked, to reach bit positions that the vectors do not
        own_exponent = $value$plusargs("exponent_seed=%d", exponent_seed);
        if (own_exponent) begin
            if (!$value$plusargs("explen=%d", explen) || explen < 1 || explen > 2112) begin
                $error("trace: +exponent_seed needs +explen=N, 1 to 2112");
                $finish;
            end
            make_exponent();
            $display("trace: case %0d, w %0d, own exponent of %0d bits from seed %0d", case_index, w, explen,
                     exponent_seed);
        end else begin
            $display("trace: case %0d, w %0d, exponent length %0d, model cycles %0d", case_index, w, explen,
                     vector_word(3));
        end
        trace_file = $fopen(trace_name, "w");
        if (trace_file == 0) begin
            $error("trace: cannot write %s", trace_name);
            $finish;
        end
        $fdisplay(trace_file, "# bank access trace of case %0d, exponent length %0d%s, written by tests/trace/bank_trace_tb.sv",
                  case_index, explen, own_exponent ? $sformatf(" from seed %0d", exponent_seed) : "");
        $fdisplay(trace_file, "# cycle, then per bank: enable, write, read, address");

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
        $display("trace: operands loaded at %0.1f ns", $realtime);

        // Start and record from the START pulse to two cycles after the run
        fork
            host.write_register(CTRL, 32'd1);
            begin
                wait (dut.eng_start === 1'b1);
                recording = 1'b1;
                $display("trace: recording from %0.1f ns", $realtime);
                wait (dut.eng_busy === 1'b1);
                while (dut.eng_busy === 1'b1) begin
                    @(negedge clk);
                    if (cycles % 10000 == 0) begin
                        $display("trace: %0d cycles", cycles);
                    end
                end
                repeat (2) @(negedge clk);
                recording = 1'b0;
            end
        join
        $fclose(trace_file);
        $display("trace: %0d cycles recorded, %0d SRAM accesses", cycles, accesses);

        // Check the run ended well and its result
        host.read_register(STATUS, status);
        if (status[1] !== 1'b1 || status[2] !== 1'b0) begin
            miss($sformatf("STATUS %08x after the run, expected DONE without ERROR", status));
        end
        if (own_exponent) begin
            $display("trace: result not checked, since the model has no value for this exponent");
        end else begin
            host.write_register(WSEL, OP_RESULT);
            for (int j = 0; j < window_words; j++) begin
                host.read_register(WDATA, word);
                if (word !== vector_word(OPERAND_BASE + OP_RESULT * OPERAND_WORDS + j)) begin
                    miss($sformatf("result word %0d is %08x, expected %08x", j, word,
                                   vector_word(OPERAND_BASE + OP_RESULT * OPERAND_WORDS + j)));
                end
            end
        end

        if (misses > 0 || host.misses > 0 || cycles == 0) begin
            $error("trace: case %0d FAIL, %0d misses", case_index, misses + host.misses);
        end else begin
            $display("trace: case %0d ran%s", case_index, own_exponent ? "" : ", result matches the model");
        end
        $finish;
    end

endmodule
