// Scrub write check testbench

module scrub_tb;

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
    localparam logic [7:0] WDATA = 8'h07;

    localparam logic [31:0] START = 32'h0000_0001;
    localparam logic [31:0] DONE = 32'h0000_0002;
    localparam logic [31:0] ERROR = 32'h0000_0004;
    localparam int DONE_BIT = 1;
    localparam int READY_BIT = 4;
    localparam int STATUS_READS = 2000;
    localparam int OP_E = 3;
    localparam int OP_RESULT = 5;
    localparam int RECORD = 512;
    localparam int CASES = 48;
    localparam int OPERAND_BASE = 16;
    localparam int OPERAND_WORDS = 66;
    localparam int BANKS = 6;
    localparam real TIME_LIMIT_NS = 4.0e6;

    // Cases of w = 4, 5, 19 and 32
    localparam int RUNS = 4;
    localparam int RUN_CASES [RUNS] = '{0, 3, 26, 6};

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

    // Words of K and X that a run of w leaves live, by the specification's table of words kept by the scrub
    logic [5:0] words = 6'd0;

    function automatic logic k_live(input logic [7:0] address, input logic [5:0] w);
        return !address[7] && address[5:0] <= w;
    endfunction

    function automatic logic x_live(input logic [7:0] address, input logic [5:0] w);
        return (address[7:6] == 2'b00) ? address[5:0] <= 6'd32 : address[7] && address[5:0] <= w;
    endfunction

    logic [255:0] k_dead;
    logic [255:0] x_dead;

    always_comb begin
        for (int address = 0; address < 256; address++) begin
            k_dead[address] = !k_live(address[7:0], words);
            x_dead[address] = !x_live(address[7:0], words);
        end
    end

    // Watch the write pins of every macro against its bank's current mask
    // The L and P banks are watched too, and expect no scrub write at all.
    scrub_watch #(.NAME("k")) u_watch_k (
        .clk       (clk),
        .scrubbing (dut.u_sequencer.scrubbing),
        .dead      (k_dead),
        .enable    (dut.u_bank_k.u_sram.u_macro.A_MEN),
        .write     (dut.u_bank_k.u_sram.u_macro.A_WEN),
        .address   (dut.u_bank_k.u_sram.u_macro.A_ADDR),
        .data      (dut.u_bank_k.u_sram.u_macro.A_DIN),
        .mask      (dut.u_bank_k.current_mask)
    );

    scrub_watch #(.NAME("l0")) u_watch_l0 (
        .clk       (clk),
        .scrubbing (dut.u_sequencer.scrubbing),
        .dead      ('0),
        .enable    (dut.u_bank_l0.u_sram.u_macro.A_MEN),
        .write     (dut.u_bank_l0.u_sram.u_macro.A_WEN),
        .address   (dut.u_bank_l0.u_sram.u_macro.A_ADDR),
        .data      (dut.u_bank_l0.u_sram.u_macro.A_DIN),
        .mask      (dut.u_bank_l0.current_mask)
    );

    scrub_watch #(.NAME("l1")) u_watch_l1 (
        .clk       (clk),
        .scrubbing (dut.u_sequencer.scrubbing),
        .dead      ('0),
        .enable    (dut.u_bank_l1.u_sram.u_macro.A_MEN),
        .write     (dut.u_bank_l1.u_sram.u_macro.A_WEN),
        .address   (dut.u_bank_l1.u_sram.u_macro.A_ADDR),
        .data      (dut.u_bank_l1.u_sram.u_macro.A_DIN),
        .mask      (dut.u_bank_l1.current_mask)
    );

    scrub_watch #(.NAME("p0")) u_watch_p0 (
        .clk       (clk),
        .scrubbing (dut.u_sequencer.scrubbing),
        .dead      ('0),
        .enable    (dut.u_bank_p0.u_sram.u_macro.A_MEN),
        .write     (dut.u_bank_p0.u_sram.u_macro.A_WEN),
        .address   (dut.u_bank_p0.u_sram.u_macro.A_ADDR),
        .data      (dut.u_bank_p0.u_sram.u_macro.A_DIN),
        .mask      (dut.u_bank_p0.current_mask)
    );

    scrub_watch #(.NAME("p1")) u_watch_p1 (
        .clk       (clk),
        .scrubbing (dut.u_sequencer.scrubbing),
        .dead      ('0),
        .enable    (dut.u_bank_p1.u_sram.u_macro.A_MEN),
        .write     (dut.u_bank_p1.u_sram.u_macro.A_WEN),
        .address   (dut.u_bank_p1.u_sram.u_macro.A_ADDR),
        .data      (dut.u_bank_p1.u_sram.u_macro.A_DIN),
        .mask      (dut.u_bank_p1.current_mask)
    );

    scrub_watch #(.NAME("x")) u_watch_x (
        .clk       (clk),
        .scrubbing (dut.u_sequencer.scrubbing),
        .dead      (x_dead),
        .enable    (dut.u_bank_x.u_sram.u_macro.A_MEN),
        .write     (dut.u_bank_x.u_sram.u_macro.A_WEN),
        .address   (dut.u_bank_x.u_sram.u_macro.A_ADDR),
        .data      (dut.u_bank_x.u_sram.u_macro.A_DIN),
        .mask      (dut.u_bank_x.current_mask)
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
        $error("scrub: FAIL, no end after %0.0f ns", TIME_LIMIT_NS);
        $finish;
    end

    task automatic miss(input string text);
        misses++;
        $display("scrub: MISS %s", text);
    endtask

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

    // Load a case, run it and check the result
    task automatic run_case(input int index);
        logic [31:0] word;
        int w;
        int wrong;
        w = case_word(index, 0);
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
        words = w;
        host.write_register(CTRL, START);
        wait_status(DONE_BIT, $sformatf("at the end of case %0d", index));

        // Compare the result
        wrong = 0;
        host.write_register(WSEL, OP_RESULT);
        for (int j = 0; j < 2 * w; j++) begin
            host.read_register(WDATA, word);
            if (word !== case_word(index, OPERAND_BASE + OP_RESULT * OPERAND_WORDS + j)) begin
                wrong++;
            end
        end
        if (wrong > 0) begin
            miss($sformatf("case %0d: %0d result words wrong", index, wrong));
        end
        $display("scrub: case %0d w=%0d done at %0.1f ns, result %s", index, w, $realtime, wrong == 0 ? "matches" : "wrong");
    endtask

    initial begin
        int scrubs;
        int checked;
        int faults;

        $readmemh("tests/cases/modexp.hex", vectors);

        // Release both resets
        #(RESET_NS);
        rst_n = 1'b1;
        prst_n = 1'b1;
        wait_status(READY_BIT, "after the reset");

        // Run the cases, each ending in a scrub
        for (int run = 0; run < RUNS; run++) begin
            run_case(RUN_CASES[run]);
        end
        repeat (4) @(posedge clk);

        // Gather the watchers' counts
        scrubs = u_watch_k.scrubs;
        checked = u_watch_k.checked + u_watch_x.checked;
        faults = u_watch_k.faults + u_watch_l0.faults + u_watch_l1.faults + u_watch_p0.faults + u_watch_p1.faults
            + u_watch_x.faults;
        if (u_watch_l0.scrubs != scrubs || u_watch_l1.scrubs != scrubs || u_watch_p0.scrubs != scrubs
            || u_watch_p1.scrubs != scrubs || u_watch_x.scrubs != scrubs || scrubs != RUNS) begin
            miss($sformatf("scrubs seen per bank k %0d l0 %0d l1 %0d p0 %0d p1 %0d x %0d, expected %0d each",
                           u_watch_k.scrubs, u_watch_l0.scrubs, u_watch_l1.scrubs, u_watch_p0.scrubs,
                           u_watch_p1.scrubs, u_watch_x.scrubs, RUNS));
        end

        // Report the verdict
        $display("scrub: %0d scrubs, %0d scrub writes to K and X checked, %0d faults", scrubs, checked, faults);
        if (faults > 0 || misses > 0 || host.misses > 0) begin
            $error("scrub: FAIL, %0d scrub faults, %0d misses", faults, misses + host.misses);
        end else begin
            $display("scrub: pass, every scrub wrote each dead word of K and X once under its bank's current mask");
        end
        $finish;
    end

endmodule

// One bank's scrub writes
module scrub_watch #(
    parameter string NAME = ""
) (
    input logic         clk,
    input logic         scrubbing,
    input logic [255:0] dead,
    input logic         enable,
    input logic         write,
    input logic [7:0]   address,
    input logic [63:0]  data,
    input logic [63:0]  mask
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int REPORT_LIMIT = 2;

    int           scrubs = 0;
    int           checked = 0;
    int           faults = 0;
    int           window_faults = 0;
    int           extra = 0;
    logic         pins_scrub = 1'b0;
    logic         window_open = 1'b0;
    logic [255:0] written;

    // Check each write at the pins on the falling edge, one cycle after the sequencer requested it
    always @(negedge clk) begin
        if (pins_scrub) begin
            if (!window_open) begin
                window_open = 1'b1;
                window_faults = 0;
                extra = 0;
                written = '0;
            end
            if (enable === 1'b1 && write === 1'b1) begin
                checked++;
                if (mask === 64'd0) begin
                    faults++;
                    $display("scrub: bank %s mask is zero in scrub %0d, so a raw word cannot be told apart", NAME,
                             scrubs + 1);
                end else if (data !== mask) begin
                    faults++;
                    window_faults++;
                    if (window_faults <= REPORT_LIMIT) begin
                        $display("scrub: bank %s address %02x stores %016x in scrub %0d, current mask %016x", NAME,
                                 address, data, scrubs + 1, mask);
                    end
                end
                if ($isunknown(address) || written[address]) begin
                    extra++;
                end else begin
                    written[address] = 1'b1;
                end
            end
        end else if (window_open) begin
            window_open = 1'b0;
            scrubs++;
            if (window_faults > REPORT_LIMIT) begin
                $display("scrub: bank %s has %0d writes not under the current mask in scrub %0d", NAME,
                         window_faults, scrubs);
            end
            if (written !== dead || extra > 0) begin
                faults++;
                $display("scrub: bank %s scrub %0d wrote %0d of %0d dead words, %0d live words and %0d repeats", NAME,
                         scrubs, $countones(written & dead), $countones(dead), $countones(written & ~dead), extra);
            end
        end
        pins_scrub = scrubbing;
    end

endmodule
