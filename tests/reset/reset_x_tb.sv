// Reset four-state testbench

module reset_x_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD_NS = 7.30;
    localparam real PCLK_PERIOD_NS = 20.0;
    localparam real PCLK_PHASE_NS = 3.1;

    // Minimum reset lengths in cycles of each clock
    localparam int RST_N_PCLK = 4;
    localparam int RST_N_CLK = 11;
    localparam int PRST_N_PCLK = 2;
    localparam int PRST_N_CLK = 6;

    localparam logic [7:0] STATUS = 8'h01;
    localparam int READY_BIT = 4;
    localparam int READY_READS = 100;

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
    logic [31:0] rng_data = 32'h1234_5678;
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

    logic  checking = 1'b0;
    string phase = "power-up";
    int    checks = 0;
    int    unknowns = 0;
    int    clk_edges = 0;
    int    pclk_edges = 0;

    // Drive both clocks, pclk at an offset
    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    initial begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end

    // Feed the random port a new word every cycle
    always @(posedge clk) begin
        rng_data <= {rng_data[30:0], rng_data[31] ^ rng_data[21] ^ rng_data[1] ^ rng_data[0]};
    end

    always @(posedge clk) clk_edges++;
    always @(posedge pclk) pclk_edges++;

    // Check the control outputs on both falling edges once the first reset is over
    task automatic check_outputs(input string clock);
        checks++;
        if ($isunknown(reg_ack)) begin
            report_unknown("reg_ack", clock);
        end
        if ($isunknown(reg_irq)) begin
            report_unknown("reg_irq", clock);
        end
        if ($isunknown(rng_ready)) begin
            report_unknown("rng_ready", clock);
        end
        if ($isunknown(scan_out)) begin
            report_unknown("scan_out", clock);
        end
        if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
            report_unknown("reg_rdata while reg_ack", clock);
        end
    endtask

    task automatic report_unknown(input string name, input string clock);
        unknowns++;
        if (unknowns <= 20) begin
            $display("reset: %s unknown at %0.1f ns (%s edge, after %s)", name, $realtime, clock, phase);
        end
    endtask

    always @(negedge clk) if (checking) check_outputs("clk");
    always @(negedge pclk) if (checking) check_outputs("pclk");

    // Hold a reset for its minimum count of edges of both clocks
    task automatic hold_reset(input bit engine, input bit port, input int pclk_count, input int clk_count);
        int clk_start;
        int pclk_start;
        realtime start;
        realtime length;
        if (engine) rst_n = 1'b0;
        if (port) prst_n = 1'b0;
        start = $realtime;
        clk_start = clk_edges;
        pclk_start = pclk_edges;
        length = clk_count * CLK_PERIOD_NS;
        if (pclk_count * PCLK_PERIOD_NS > length) begin
            length = pclk_count * PCLK_PERIOD_NS;
        end
        #(length);
        wait (clk_edges - clk_start >= clk_count && pclk_edges - pclk_start >= pclk_count);
        rst_n = 1'b1;
        prst_n = 1'b1;
        $display("reset: %s released at %0.1f ns, %0.1f ns long, %0d clk and %0d pclk edges", phase,
                 $realtime, $realtime - start, clk_edges - clk_start, pclk_edges - pclk_start);
    endtask

    // Read STATUS until READY, so that reg_rdata is seen while reg_ack is high
    task automatic read_until_ready();
        logic [31:0] status;
        int reads;
        reads = 0;
        do begin
            host.read_register(STATUS, status);
            reads++;
            repeat (20) @(posedge pclk);
        end while (status[READY_BIT] !== 1'b1 && reads < READY_READS);
        if (status[READY_BIT] !== 1'b1) begin
            host.misses++;
            $display("reset: READY not seen after %s, STATUS %08x", phase, status);
        end else begin
            $display("reset: READY after %s, %0d reads of STATUS", phase, reads);
        end
    endtask

    // Plant an unknown on reg_irq when asked, to see the check fail
    initial begin
        if ($test$plusargs("plant_x")) begin
            wait (phase == "rst_n alone");
            repeat (50) @(posedge pclk);
            $display("reset: planting an unknown on reg_irq");
            force dut.reg_irq = 1'bx;
            repeat (2) @(posedge pclk);
            release dut.reg_irq;
        end
    end

    initial begin
        // Power up with both resets
        phase = "both resets";
        hold_reset(1'b1, 1'b1, RST_N_PCLK, RST_N_CLK);
        checking = 1'b1;
        read_until_ready();

        // Engine reset alone
        repeat (5) @(posedge pclk);
        #(7.7);
        phase = "rst_n alone";
        hold_reset(1'b1, 1'b0, RST_N_PCLK, RST_N_CLK);
        read_until_ready();

        // Port reset alone
        repeat (5) @(posedge pclk);
        #(2.9);
        phase = "prst_n alone";
        hold_reset(1'b0, 1'b1, PRST_N_PCLK, PRST_N_CLK);
        read_until_ready();

        // Both again, after activity
        repeat (3) @(posedge pclk);
        #(11.3);
        phase = "both resets again";
        hold_reset(1'b1, 1'b1, RST_N_PCLK, RST_N_CLK);
        read_until_ready();

        repeat (10) @(posedge pclk);
        $display("reset: %0d output checks, %0d unknown, %0d host misses", checks, unknowns, host.misses);
        if (unknowns > 0 || host.misses > 0) begin
            $error("reset: FAIL");
        end else begin
            $display("reset: pass");
        end
        $finish;
    end

endmodule
