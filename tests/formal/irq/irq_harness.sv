// Interrupt order harness

module irq_harness #(
    parameter bit CHECK_ORDER = 1'b1,
    parameter bit CHECK_REFUSED = 1'b1,
    parameter bit CHECK_REACH = 1'b0,
    parameter bit CHECK_DONE = 1'b0,
    parameter bit END_PORT = 1'b0,
    parameter bit ENGINE_RUNS = 1'b0,
    parameter int RST_CLK_EDGES = 11,
    parameter int RST_PCLK_EDGES = 4,
    parameter int PRST_CLK_EDGES = 6,
    parameter int PRST_PCLK_EDGES = 2
) (
    input  logic        clk_enable,
    input  logic        pclk_enable,
    input  logic        rst_n_next,
    input  logic        prst_n_next,
    input  logic        req_next,
    input  logic        write_next,
    input  logic [7:0]  addr_next,
    input  logic [12:0] wdata_next,
    input  logic        engine_busy_next,
    input  logic        engine_done_next,
    input  logic        engine_end_next,
    input  logic        engine_ready_next,
    input  logic        engine_rng_wait_next,
    input  logic        window_ack_next,
    input  logic [63:0] window_rdata_next
);

    logic        gclk;
    logic        clk_on = 1'b0;
    logic        pclk_on = 1'b0;
    logic        clk;
    logic        pclk;
    logic        rst_n = 1'b0;
    logic        prst_n = 1'b0;
    logic        rst_clk_n;
    logic        rst_pclk_n;
    logic [3:0]  rst_clk_edges = 4'(RST_CLK_EDGES);
    logic [3:0]  rst_pclk_edges = 4'(RST_PCLK_EDGES);
    logic [3:0]  prst_clk_edges = 4'(PRST_CLK_EDGES);
    logic [3:0]  prst_pclk_edges = 4'(PRST_PCLK_EDGES);

    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_irq;
    logic        host_acked;

    logic        port_request;
    logic        port_write;
    logic [7:0]  port_address;
    logic [31:0] port_wdata;
    logic        regs_ack;
    logic [31:0] regs_rdata;
    logic        regs_irq;

    logic        eng_start;
    logic        eng_abort;
    logic [5:0]  cfg_words;
    logic [11:0] cfg_explen;
    logic [15:0] cfg_mprime;
    logic        win_req;
    logic        win_write;
    logic [2:0]  win_operand;
    logic [5:0]  win_word;
    logic [63:0] win_wdata;
    logic        eng_busy;
    logic        eng_done;
    logic        eng_end;
    logic        eng_ready;
    logic        eng_rng_wait;
    logic        win_ack;
    logic [63:0] win_rdata;

    // Gate the domain clocks
    // gclk toggles in every solver step, and a domain has an edge at each gclk edge at which its enable is 1. Either
    // enable may stay 0 for any time and the edges may coincide, so every order of edges is covered and no fairness
    // is assumed. Every free input changes only at a gclk edge, which leaves the steps with gclk low idle.
    formal_clock u_formal_clock (
        .gclk (gclk)
    );

    always_ff @(posedge gclk) begin
        clk_on <= clk_enable;
        pclk_on <= pclk_enable;
    end

    assign clk = gclk && clk_on;
    assign pclk = gclk && pclk_on;

    // Drive the resets, both asserted at the start
    always_ff @(posedge gclk) begin
        rst_n <= rst_n_next;
        prst_n <= prst_n_next;
    end

    // Hold each reset for its minimum length from the specification (section Minimum lengths), counted in edges
    // of each clock inside it. The reset at the start is exempt, because no transfer is in flight then and a longer
    // one reaches no other state.
    always_ff @(posedge gclk) begin
        if (rst_n) begin
            rst_clk_edges <= '0;
            rst_pclk_edges <= '0;
        end else if (!rst_n_next) begin
            rst_clk_edges <= rst_clk_edges + (clk_enable && rst_clk_edges < RST_CLK_EDGES);
            rst_pclk_edges <= rst_pclk_edges + (pclk_enable && rst_pclk_edges < RST_PCLK_EDGES);
        end
        if (prst_n) begin
            prst_clk_edges <= '0;
            prst_pclk_edges <= '0;
        end else if (!prst_n_next) begin
            prst_clk_edges <= prst_clk_edges + (clk_enable && prst_clk_edges < PRST_CLK_EDGES);
            prst_pclk_edges <= prst_pclk_edges + (pclk_enable && prst_pclk_edges < PRST_PCLK_EDGES);
        end
    end

    always_comb begin
        if (!rst_n && (rst_clk_edges < RST_CLK_EDGES || rst_pclk_edges < RST_PCLK_EDGES)) begin
            assume (!rst_n_next);
        end
        if (!prst_n && (prst_clk_edges < PRST_CLK_EDGES || prst_pclk_edges < PRST_PCLK_EDGES)) begin
            assume (!prst_n_next);
        end
    end

    pka_reset_sync u_rst_clk (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (1'b0),
        .rst_sync_n (rst_clk_n)
    );

    pka_reset_sync u_rst_pclk (
        .clk        (pclk),
        .rst_n      (prst_n),
        .scan_mode  (1'b0),
        .rst_sync_n (rst_pclk_n)
    );

    // Drive the host from pclk flops, reset with the port
    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            reg_req <= 1'b0;
            host_acked <= 1'b0;
        end else begin
            reg_req <= req_next;
            host_acked <= req_next && (host_acked || reg_ack);
        end
    end

    // Repeat one free bit across bits 31 to 12 of the write data. The registers only compare those bits against
    // limits below 4096 or store them in MPRIME, so any value with one of them set acts alike on the interrupt.
    always_ff @(posedge pclk) begin
        reg_write <= write_next;
        reg_addr <= addr_next;
        reg_wdata <= {{20{wdata_next[12]}}, wdata_next[11:0]};
    end

    // Keep the four-phase handshake
    // reg_req is held low during the port reset, as the specification asks, because the host is reset with the port.
    always_comb begin
        if (reg_req && !host_acked && !reg_ack) begin
            assume (req_next);
            assume (write_next == reg_write && addr_next == reg_addr && wdata_next == reg_wdata[12:0]);
        end
        if (!reg_req && reg_ack) begin
            assume (!req_next);
        end
    end

    // Drive the engine from free clk flops
    // Unless ENGINE_RUNS is set, no engine behaviour is assumed, so eng_done, eng_end, eng_busy and win_ack may change
    // at any clk edge.
    always_ff @(posedge clk) begin
        eng_busy <= engine_busy_next;
        eng_done <= engine_done_next;
        eng_ready <= engine_ready_next;
        eng_rng_wait <= engine_rng_wait_next;
        win_ack <= window_ack_next;
        win_rdata <= window_rdata_next;
    end

    // Port and registers as the top connects them
    pka_port u_port (
        .pclk         (pclk),
        .rst_pclk_n   (rst_pclk_n),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .reg_irq      (reg_irq),
        .port_request (port_request),
        .port_write   (port_write),
        .port_address (port_address),
        .port_wdata   (port_wdata),
        .regs_ack     (regs_ack),
        .regs_rdata   (regs_rdata),
        .regs_irq     (regs_irq)
    );

    // Connect eng_end where the registers have it
    // Release 1.4's registers have no eng_end port, so they get the instance without it and eng_end stays low.
    if (END_PORT) begin : g_regs
        always_ff @(posedge clk) begin
            eng_end <= engine_end_next;
        end

        // Keep eng_end and eng_done in the order of a run, where asked
        // The sequencer raises eng_end while busy, at most once after each eng_start and never with it, and eng_done
        // only in the cycle after eng_end. The refused rule needs this on the mended registers, because a free eng_end
        // could set DONE while it is already 1, and the eng_done that follows would pull regs_irq low for a cycle.
        if (ENGINE_RUNS) begin : g_runs
            logic running = 1'b0;
            logic ended = 1'b0;

            always_ff @(posedge clk) begin
                running <= (running && !eng_end) || eng_start;
                ended <= eng_end;
            end

            always_comb begin
                assume (!eng_end || (running && eng_busy && !eng_start));
                assume (!eng_done || ended);
            end
        end

        pka_regs u_regs (
            .clk          (clk),
            .rst_clk_n    (rst_clk_n),
            .prst_n       (prst_n),
            .scan_en      (1'b0),
            .port_request (port_request),
            .port_write   (port_write),
            .port_address (port_address),
            .port_wdata   (port_wdata),
            .regs_ack     (regs_ack),
            .regs_rdata   (regs_rdata),
            .regs_irq     (regs_irq),
            .eng_start    (eng_start),
            .eng_abort    (eng_abort),
            .cfg_words    (cfg_words),
            .cfg_explen   (cfg_explen),
            .cfg_mprime   (cfg_mprime),
            .win_req      (win_req),
            .win_write    (win_write),
            .win_operand  (win_operand),
            .win_word     (win_word),
            .win_wdata    (win_wdata),
            .eng_busy     (eng_busy),
            .eng_done     (eng_done),
            .eng_end      (eng_end),
            .eng_ready    (eng_ready),
            .eng_rng_wait (eng_rng_wait),
            .win_ack      (win_ack),
            .win_rdata    (win_rdata)
        );
    end else begin : g_regs
        assign eng_end = 1'b0;

        pka_regs u_regs (
            .clk          (clk),
            .rst_clk_n    (rst_clk_n),
            .prst_n       (prst_n),
            .scan_en      (1'b0),
            .port_request (port_request),
            .port_write   (port_write),
            .port_address (port_address),
            .port_wdata   (port_wdata),
            .regs_ack     (regs_ack),
            .regs_rdata   (regs_rdata),
            .regs_irq     (regs_irq),
            .eng_start    (eng_start),
            .eng_abort    (eng_abort),
            .cfg_words    (cfg_words),
            .cfg_explen   (cfg_explen),
            .cfg_mprime   (cfg_mprime),
            .win_req      (win_req),
            .win_write    (win_write),
            .win_operand  (win_operand),
            .win_word     (win_word),
            .win_wdata    (win_wdata),
            .eng_busy     (eng_busy),
            .eng_done     (eng_done),
            .eng_ready    (eng_ready),
            .eng_rng_wait (eng_rng_wait),
            .win_ack      (win_ack),
            .win_rdata    (win_rdata)
        );
    end

    // Observer
    // It samples in the idle step before each gclk edge, where the state is that after the last edge and before
    // the next, and clk_enable tells whether the next edge is a clk edge. A transfer is tracked from the pclk edge
    // at which pka_port takes it, since only a taken request can be acknowledged.
    logic port_request_seen = 1'b0;
    logic reg_ack_seen = 1'b0;
    logic reg_irq_seen = 1'b0;
    logic cleared = 1'b0;
    logic rearmed = 1'b0;
    logic refused = 1'b0;
    logic irq_fell = 1'b0;
    logic reset_during = 1'b1;
    logic reset_before = 1'b1;
    logic holding_moved = 1'b0;
    logic taken;
    logic executed;
    logic clearing;
    logic in_reset;
    logic holding_load;

    assign taken = port_request && !port_request_seen;
    assign executed = clk_enable && rst_n_next && g_regs.u_regs.executing && g_regs.u_regs.sampled_write;
    assign clearing = g_regs.u_regs.accepted_write && ((g_regs.u_regs.is_status && g_regs.u_regs.sampled_wdata[1])
                      || (g_regs.u_regs.is_ctrl && !g_regs.u_regs.sampled_wdata[2]) || g_regs.u_regs.start_accepted);
    assign in_reset = !rst_n || !prst_n;
    assign holding_load = pclk_enable && u_port.accept;

    always_ff @(posedge gclk) begin
        port_request_seen <= port_request;
        reg_ack_seen <= reg_ack;
        reg_irq_seen <= reg_irq;

        // Open a record at each request that the port takes
        if (taken) begin
            cleared <= 1'b0;
            rearmed <= 1'b0;
            refused <= 1'b0;
            irq_fell <= 1'b0;
            reset_before <= reset_during;
            reset_during <= in_reset;
        end else begin
            irq_fell <= irq_fell || (reg_irq_seen && !reg_irq);
            reset_during <= reset_during || in_reset;
            if (cleared && g_regs.u_regs.done && g_regs.u_regs.irq_en) begin
                rearmed <= 1'b1;
            end
        end

        // Note a load of the holding registers since the last clk edge
        holding_moved <= !clk_enable && (holding_moved || holding_load);

        // Keep the outcome of the latest execution of the write
        if (executed) begin
            cleared <= clearing;
            refused <= g_regs.u_regs.refused;
            rearmed <= 1'b0;
        end
    end

    // Check the interrupt against the acknowledge
    // A write that left DONE or IRQ_EN at 0 must find reg_irq low at its acknowledge edge, unless DONE and IRQ_EN
    // were both 1 again after it took effect. A refused write must not see reg_irq fall between its request and
    // the next, where no reset came in that time or in the transfer before.
    always_comb begin
        if (CHECK_ORDER && reg_ack && !reg_ack_seen && cleared && !rearmed) begin
            irq_order: assert (!reg_irq);
        end
        if (CHECK_REFUSED) begin
            refused_irq: assert (!(refused && irq_fell && !reset_during && !reset_before));
        end
    end

    // Check that pka_regs samples the holding registers a whole clk cycle or more after they were loaded. They
    // cross without a synchronizer, so the model gives them no late resolution and relies on this instead.
    always_comb begin
        if (clk_enable && g_regs.u_regs.sample_enable) begin
            holding_stable: assert (!(holding_moved || holding_load));
        end
    end

    // Check DONE after each clk edge out of reset
    // A write of 1 to STATUS bit 1 accepted at an edge without eng_end must leave DONE at 0, and an edge with eng_end
    // must leave it at 1. Release 1.4's registers have no eng_end and set DONE from eng_done, so their tasks leave
    // CHECK_DONE off.
    if (CHECK_DONE && !END_PORT) begin : g_done_needs_end
        $error("CHECK_DONE needs the registers with eng_end (END_PORT=1)");
    end

    logic done_due = 1'b0;
    logic done_expected = 1'b0;
    logic done_write;

    assign done_write = g_regs.u_regs.accepted_write && g_regs.u_regs.is_status && g_regs.u_regs.sampled_wdata[1];

    always_ff @(posedge gclk) begin
        done_due <= clk_enable && rst_n_next && rst_clk_n && (eng_end || done_write);
        done_expected <= eng_end;
    end

    always_comb begin
        if (CHECK_DONE && done_due) begin
            done_follows_end: assert (g_regs.u_regs.done == done_expected);
        end
    end

    // Claim that reg_irq never falls at the acknowledge edge itself. This must fail, because the acknowledge
    // synchronizer resolving early and the interrupt synchronizer late leave no margin.
    always_comb begin
        if (CHECK_REACH) begin
            irq_falls_at_ack: assert (!(reg_ack && !reg_ack_seen && cleared && !rearmed && reg_irq_seen));
        end
    end

endmodule
