// Erase write check testbench, compact derivative

module compact_erase_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD_NS = 7.30;
    localparam real PCLK_PERIOD_NS = 20.0;
    localparam real PCLK_PHASE_NS = 4.7;
    localparam real RESET_NS = 81.0;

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
    localparam logic [31:0] ERROR = 32'h0000_0004;
    localparam int BUSY_BIT = 0;
    localparam int DONE_BIT = 1;
    localparam int READY_BIT = 4;
    localparam int READY_READS = 100;
    localparam int DONE_READS = 1000;
    localparam int OP_M = 0;
    localparam int OP_E = 3;
    localparam int OP_X = 4;
    localparam int OP_RESULT = 5;
    localparam int CASE_INDEX = 2;
    localparam int RECORD = 512;
    localparam int CASES = 48;
    localparam int OPERAND_BASE = 16;
    localparam int OPERAND_WORDS = 66;
    localparam int PROBE_WORDS = 6;
    localparam int WIDE_WORDS = 256;
    localparam int NARROW_WORDS = 64;
    localparam int ERASE_WRITES = 2 * WIDE_WORDS + 4 * NARROW_WORDS;
    localparam int ERASES = 4;
    localparam real TIME_LIMIT_NS = 2.0e6;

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
    logic [31:0] rng_data = 32'h3C6E_F372;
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

    // Watch the write pins of every macro against its bank's current mask
    compact_erase_watch #(.NAME("k"), .WORDS(WIDE_WORDS)) u_watch_k (
        .clk     (clk),
        .erasing (dut.u_sequencer.erasing),
        .enable  (dut.u_bank_k.u_sram.g_256_words.u_macro.A_MEN),
        .write   (dut.u_bank_k.u_sram.g_256_words.u_macro.A_WEN),
        .address (dut.u_bank_k.u_sram.g_256_words.u_macro.A_ADDR),
        .data    (dut.u_bank_k.u_sram.g_256_words.u_macro.A_DIN),
        .mask    (dut.u_bank_k.current_mask)
    );

    compact_erase_watch #(.NAME("l0"), .WORDS(NARROW_WORDS)) u_watch_l0 (
        .clk     (clk),
        .erasing (dut.u_sequencer.erasing),
        .enable  (dut.u_bank_l0.u_sram.g_64_words.u_macro.A_MEN),
        .write   (dut.u_bank_l0.u_sram.g_64_words.u_macro.A_WEN),
        .address (dut.u_bank_l0.u_sram.g_64_words.u_macro.A_ADDR),
        .data    (dut.u_bank_l0.u_sram.g_64_words.u_macro.A_DIN),
        .mask    (dut.u_bank_l0.current_mask)
    );

    compact_erase_watch #(.NAME("l1"), .WORDS(NARROW_WORDS)) u_watch_l1 (
        .clk     (clk),
        .erasing (dut.u_sequencer.erasing),
        .enable  (dut.u_bank_l1.u_sram.g_64_words.u_macro.A_MEN),
        .write   (dut.u_bank_l1.u_sram.g_64_words.u_macro.A_WEN),
        .address (dut.u_bank_l1.u_sram.g_64_words.u_macro.A_ADDR),
        .data    (dut.u_bank_l1.u_sram.g_64_words.u_macro.A_DIN),
        .mask    (dut.u_bank_l1.current_mask)
    );

    compact_erase_watch #(.NAME("p0"), .WORDS(NARROW_WORDS)) u_watch_p0 (
        .clk     (clk),
        .erasing (dut.u_sequencer.erasing),
        .enable  (dut.u_bank_p0.u_sram.g_64_words.u_macro.A_MEN),
        .write   (dut.u_bank_p0.u_sram.g_64_words.u_macro.A_WEN),
        .address (dut.u_bank_p0.u_sram.g_64_words.u_macro.A_ADDR),
        .data    (dut.u_bank_p0.u_sram.g_64_words.u_macro.A_DIN),
        .mask    (dut.u_bank_p0.current_mask)
    );

    compact_erase_watch #(.NAME("p1"), .WORDS(NARROW_WORDS)) u_watch_p1 (
        .clk     (clk),
        .erasing (dut.u_sequencer.erasing),
        .enable  (dut.u_bank_p1.u_sram.g_64_words.u_macro.A_MEN),
        .write   (dut.u_bank_p1.u_sram.g_64_words.u_macro.A_WEN),
        .address (dut.u_bank_p1.u_sram.g_64_words.u_macro.A_ADDR),
        .data    (dut.u_bank_p1.u_sram.g_64_words.u_macro.A_DIN),
        .mask    (dut.u_bank_p1.current_mask)
    );

    compact_erase_watch #(.NAME("x"), .WORDS(WIDE_WORDS)) u_watch_x (
        .clk     (clk),
        .erasing (dut.u_sequencer.erasing),
        .enable  (dut.u_bank_x.u_sram.g_256_words.u_macro.A_MEN),
        .write   (dut.u_bank_x.u_sram.g_256_words.u_macro.A_WEN),
        .address (dut.u_bank_x.u_sram.g_256_words.u_macro.A_ADDR),
        .data    (dut.u_bank_x.u_sram.g_256_words.u_macro.A_DIN),
        .mask    (dut.u_bank_x.current_mask)
    );

    logic [31:0] vectors [0:CASES*RECORD-1];
    int          misses = 0;

    // Drive both clocks, pclk at an offset
    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    initial begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end

    // Offer a new random word in every cycle
    always @(posedge clk) begin
        rng_data <= {rng_data[30:0], rng_data[31] ^ rng_data[21] ^ rng_data[1] ^ rng_data[0]};
    end

    // Stop a run that hangs
    initial begin
        #(TIME_LIMIT_NS);
        $error("erase: FAIL, no end after %0.0f ns", TIME_LIMIT_NS);
        $finish;
    end

    task automatic miss(input string text);
        misses++;
        $display("erase: MISS %s", text);
    endtask

    function automatic logic [31:0] case_word(input int index);
        return vectors[CASE_INDEX * RECORD + index];
    endfunction

    task automatic wait_ready(input string what);
        logic [31:0] status;
        int reads;
        reads = 0;
        do begin
            repeat (20) @(posedge pclk);
            host.read_register(STATUS, status);
            reads++;
        end while (status[READY_BIT] !== 1'b1 && reads < READY_READS);
        if (status[READY_BIT] !== 1'b1) begin
            miss($sformatf("READY not seen %s, STATUS %08x", what, status));
        end
    endtask

    // Write the first words of every operand with a nonzero pattern
    task automatic fill_operands();
        for (int operand = 0; operand < OP_RESULT; operand++) begin
            host.write_register(WSEL, operand);
            for (int j = 0; j < PROBE_WORDS; j++) begin
                host.write_register(WDATA, 32'hA5A5_0000 | (operand << 8) | j);
            end
        end
    endtask

    // Read the first words of every operand and expect zero
    task automatic expect_zero(input string what);
        logic [31:0] word;
        int nonzero;
        for (int operand = 0; operand <= OP_RESULT; operand++) begin
            host.write_register(WSEL, operand);
            nonzero = 0;
            for (int j = 0; j < PROBE_WORDS; j++) begin
                host.read_register(WDATA, word);
                if (word !== 32'd0) begin
                    nonzero++;
                    if (nonzero == 1) begin
                        miss($sformatf("%s: operand %0d word %0d reads %08x, expected 0", what, operand, j, word));
                    end
                end
            end
            if (nonzero > 1) begin
                $display("erase: %s: operand %0d reads nonzero in %0d of %0d words", what, operand, nonzero,
                         PROBE_WORDS);
            end
        end
        host.read_register(STATUS, word);
        if (word[2] !== 1'b0) begin
            miss($sformatf("%s: STATUS %08x, a window read was refused", what, word));
        end
    endtask

    // Run the case over unwritten words of M and x and read them after DONE
    // Release 1.1 has no scrub after a run, so these words read back XORed with two masks where 0 is promised.
    task automatic check_after_run();
        logic [31:0] word;
        logic [31:0] status;
        int reads;
        int w;
        int nonzero;
        w = case_word(0);
        nonzero = 0;

        // Read M word 12 before any write
        host.write_register(WSEL, OP_M);
        host.write_register(WINDEX, 12);
        host.read_register(WDATA, word);
        if (word !== 32'd0) begin
            miss($sformatf("before the run: M word 12 reads %08x, expected 0", word));
        end

        // Run the case and wait for DONE
        start_case();
        reads = 0;
        do begin
            repeat (20) @(posedge pclk);
            host.read_register(STATUS, status);
            reads++;
        end while (status[DONE_BIT] !== 1'b1 && reads < DONE_READS);
        if (status[DONE_BIT] !== 1'b1) begin
            miss($sformatf("DONE not seen after the run, STATUS %08x", status));
        end
        $display("erase: case %0d w=%0d done at %0.1f ns", CASE_INDEX, w, $realtime);

        // Check the result
        host.write_register(WSEL, OP_RESULT);
        for (int j = 0; j < 2 * w; j++) begin
            host.read_register(WDATA, word);
            if (word !== case_word(OPERAND_BASE + OP_RESULT * OPERAND_WORDS + j)) begin
                miss($sformatf("result word %0d reads %08x, expected %08x", j, word,
                               case_word(OPERAND_BASE + OP_RESULT * OPERAND_WORDS + j)));
            end
        end

        // Read four times from M WINDEX 12, then x word 20
        host.write_register(WSEL, OP_M);
        host.write_register(WINDEX, 12);
        for (int k = 0; k < 4; k++) begin
            host.read_register(WDATA, word);
            if (word !== 32'd0) begin
                nonzero++;
                miss($sformatf("after the run: M word %0d, read %0d of 4 from WINDEX 12, reads %08x, expected 0",
                               12 + k, k + 1, word));
            end
        end
        host.write_register(WSEL, OP_X);
        host.write_register(WINDEX, 20);
        host.read_register(WDATA, word);
        if (word !== 32'd0) begin
            nonzero++;
            miss($sformatf("after the run: x word 20 reads %08x, expected 0", word));
        end

        // Report the verdict
        if (misses > 0 || host.misses > 0) begin
            $error("erase: FAIL after a run, %0d of 5 reads of unwritten words returned nonzero, %0d misses",
                   nonzero, misses + host.misses);
        end else begin
            $display("erase: pass after a run, M words 12 to 15 and x word 20 read 0 and the result is right");
        end
    endtask

    // Load the case and start its run
    task automatic start_case();
        int w;
        w = case_word(0);
        host.write_register(WORDS, w);
        host.write_register(EXPLEN, case_word(1));
        host.write_register(MPRIME, case_word(2));
        for (int operand = 0; operand < OP_RESULT; operand++) begin
            host.write_register(WSEL, operand);
            for (int j = 0; j < (operand == OP_E ? OPERAND_WORDS : 2 * w + 2); j++) begin
                host.write_register(WDATA, case_word(OPERAND_BASE + operand * OPERAND_WORDS + j));
            end
        end
        host.write_register(CTRL, START);
    endtask

    initial begin
        logic [31:0] status;
        int erases;
        int checked;
        int faults;

        $readmemh("tests/cases/modexp.hex", vectors);

        // Release both resets
        #(RESET_NS);
        rst_n = 1'b1;
        prst_n = 1'b1;
        wait_ready("after the first reset");
        $display("erase: erase after the first reset done at %0.1f ns", $realtime);

        // Check words left unwritten by a run instead, with +after_run
        if ($test$plusargs("after_run")) begin
            check_after_run();
            $finish;
        end
        expect_zero("after the first reset");

        // Abort while idle over written operands
        fill_operands();
        host.write_register(CTRL, ABORT);
        wait_ready("after ABORT while idle");
        $display("erase: erase after ABORT while idle done at %0.1f ns", $realtime);
        host.write_register(STATUS, ERROR);
        expect_zero("after ABORT while idle");

        // Abort a run
        start_case();
        host.read_register(STATUS, status);
        if (status[BUSY_BIT] !== 1'b1) begin
            miss($sformatf("STATUS %08x after START, expected BUSY", status));
        end
        repeat (2000) @(posedge clk);
        host.write_register(CTRL, ABORT);
        wait_ready("after ABORT in a run");
        $display("erase: erase after ABORT in a run done at %0.1f ns", $realtime);
        host.write_register(STATUS, ERROR);
        expect_zero("after ABORT in a run");

        // Pulse rst_n alone over written operands
        fill_operands();
        @(posedge pclk);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        wait_ready("after rst_n");
        $display("erase: erase after rst_n done at %0.1f ns", $realtime);
        expect_zero("after rst_n");
        repeat (4) @(posedge clk);

        // Gather the watchers' counts
        erases = u_watch_k.erases;
        checked = u_watch_k.checked + u_watch_l0.checked + u_watch_l1.checked + u_watch_p0.checked
            + u_watch_p1.checked + u_watch_x.checked;
        faults = u_watch_k.faults + u_watch_l0.faults + u_watch_l1.faults + u_watch_p0.faults
            + u_watch_p1.faults + u_watch_x.faults;
        if (u_watch_l0.erases != erases || u_watch_l1.erases != erases || u_watch_p0.erases != erases
            || u_watch_p1.erases != erases || u_watch_x.erases != erases || erases != ERASES) begin
            miss($sformatf("erases seen per bank k %0d l0 %0d l1 %0d p0 %0d p1 %0d x %0d, expected %0d each",
                           u_watch_k.erases, u_watch_l0.erases, u_watch_l1.erases, u_watch_p0.erases,
                           u_watch_p1.erases, u_watch_x.erases, ERASES));
        end

        // Report the verdict
        $display("erase: %0d erases, %0d erase writes checked, %0d not under the current mask", erases, checked,
                 faults);
        if (faults > 0 || misses > 0 || host.misses > 0 || checked != ERASES * ERASE_WRITES) begin
            $error("erase: FAIL, %0d erase writes not under the current mask, %0d misses", faults,
                   misses + host.misses);
        end else begin
            $display("erase: pass, every erase wrote all %0d words of the six banks under their current masks",
                     ERASE_WRITES);
        end
        $finish;
    end

endmodule

// One bank's erase writes
module compact_erase_watch #(
    parameter string NAME = "",
    parameter int    WORDS = 256
) (
    input logic                     clk,
    input logic                     erasing,
    input logic                     enable,
    input logic                     write,
    input logic [$clog2(WORDS)-1:0] address,
    input logic [63:0]              data,
    input logic [63:0]              mask
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int REPORT_LIMIT = 2;

    int               erases = 0;
    int               checked = 0;
    int               faults = 0;
    int               window_faults = 0;
    int               window_writes = 0;
    logic             pins_erase = 1'b0;
    logic             window_open = 1'b0;
    logic [WORDS-1:0] written;

    // Check each write at the pins on the falling edge, one cycle after the sequencer requested it
    always @(negedge clk) begin
        if (pins_erase) begin
            if (!window_open) begin
                window_open = 1'b1;
                window_faults = 0;
                window_writes = 0;
                written = '0;
            end
            if (enable === 1'b1 && write === 1'b1) begin
                checked++;
                window_writes++;
                if (mask === 64'd0) begin
                    faults++;
                    $display("erase: bank %s mask is zero in erase %0d, so a raw word cannot be told apart", NAME,
                             erases + 1);
                end else if (data !== mask) begin
                    faults++;
                    window_faults++;
                    if (window_faults <= REPORT_LIMIT) begin
                        $display("erase: bank %s address %02x stores %016x in erase %0d, current mask %016x", NAME,
                                 address, data, erases + 1, mask);
                    end
                end
                if (!$isunknown(address)) begin
                    written[address] = 1'b1;
                end
            end
        end else if (window_open) begin
            window_open = 1'b0;
            erases++;
            if (window_faults > REPORT_LIMIT) begin
                $display("erase: bank %s has %0d writes not under the current mask in erase %0d", NAME,
                         window_faults, erases);
            end
            if (written !== {WORDS{1'b1}}) begin
                faults++;
                $display("erase: bank %s erase %0d left %0d addresses unwritten", NAME, erases,
                         WORDS - $countones(written));
            end

            // Count repeated writes
            // A 64-word macro sees six address bits, so an erase that runs past word 63 rewrites words 0 to 63 and
            // leaves none unwritten.
            if (window_writes != $countones(written)) begin
                faults++;
                $display("erase: bank %s erase %0d made %0d writes to %0d addresses", NAME, erases, window_writes,
                         $countones(written));
            end
        end
        pins_erase = erasing;
    end

endmodule
