// Run size miter

// The mutant loads the run sizes in every cycle instead of only at the start. The register block refuses a WORDS
// write while a run is busy, so the sizes can differ only outside a run, where they reach n_odd, stream_bank and
// sub_bank. The miter keeps one register block, which drives both engines as the top does, and two copies of the
// sequencer and datapath. Everything around them sees only the compared signals:
//  - the register block reads the status, the window acknowledge and the window data, all compared in every cycle
//  - the banks other than P see their request pins and copy_data, compared in every cycle
//  - the P banks see their stream pins, which may differ only in FLUSH and SETTLE, and the erase then writes
//    every P word before any P read (asserted below on the reference), so the P read data that both datapaths
//    share is the same in both designs
//  - the mask unit sees mask_commit and mask_restart, compared in every cycle
// The bank read data and the mask unit are free inputs shared by both copies. The lanes and the quotient digit
// are cut too, and their outputs are free and shared. That is sound only where both copies have fed the lanes
// alike for long enough. The miter proves that a_digit, m_word, q_load and lane_first are always equal and that
// b_word and t_word are equal in a run from its fourth cycle on. It does not prove that a lane or quotient state
// left from FLUSH, SETTLE, ERASE or IDLE is gone before it reaches a P write of the next run.

`ifndef REGS_MODULE
`define REGS_MODULE pka_regs
`endif

// Assert a strengthening line, or with FREE_START assume it in the first cycle only
`define HOLD(condition) if (FREE_START) begin if (first) assume (condition); end else assert (condition)

module m13_miter #(
    parameter bit STRENGTHEN = 1'b1,
    parameter bit FREE_START = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        prst_n,
    input  logic        port_request,
    input  logic        port_write,
    input  logic [7:0]  port_address,
    input  logic [31:0] port_wdata,
    input  logic        masks_full,
    input  logic        mask_load,
    input  logic [2:0]  mask_bank,
    input  logic        mask_half,
    input  logic [31:0] mask_word,
    input  logic [63:0] k_data,
    input  logic [63:0] l0_data,
    input  logic [63:0] l1_data,
    input  logic [63:0] p0_data,
    input  logic [63:0] p1_data,
    input  logic [63:0] x_data,
    input  logic [63:0] digit_sum,
    input  logic [63:0] digit_carry
);

    // Match the sequencer's state codes
    localparam logic [3:0] STATE_FLUSH    = 4'd0;
    localparam logic [3:0] STATE_ERASE    = 4'd1;
    localparam logic [3:0] STATE_SETTLE   = 4'd2;
    localparam logic [3:0] STATE_IDLE     = 4'd3;
    localparam logic [3:0] STATE_MULTIPLY = 4'd4;
    localparam logic [3:0] STATE_DRAIN    = 4'd5;
    localparam logic [3:0] STATE_SUBTRACT = 4'd8;

    logic        first = 1'b1;
    logic        enable_latched;
    logic        engine_clk;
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

    // Mark the first clock cycle
    // The clock is free in every solver step, so the proof holds for any waveform of it.
    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    // Gate the engine clock as the kit cell does
    always_latch begin
        if (!clk) begin
            enable_latched = reference.engine_clock_enable | scan_en;
        end
    end

    assign engine_clk = clk & enable_latched;

    `REGS_MODULE u_regs (
        .clk          (clk),
        .rst_clk_n    (rst_n),
        .prst_n       (prst_n),
        .scan_en      (scan_en),
        .port_request (port_request),
        .port_write   (port_write),
        .port_address (port_address),
        .port_wdata   (port_wdata),
        .regs_ack     (),
        .regs_rdata   (),
        .regs_irq     (),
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
        .eng_busy     (reference.eng_busy),
        .eng_done     (reference.eng_done),
        .eng_ready    (reference.eng_ready),
        .eng_rng_wait (reference.eng_rng_wait),
        .win_ack      (reference.win_ack),
        .win_rdata    (reference_path.window_data)
    );

`define SEQUENCER_PORTS(path) \
        .clk                 (clk), \
        .rst_n               (rst_n), \
        .scan_en             (scan_en), \
        .eng_start           (eng_start), \
        .eng_abort           (eng_abort), \
        .cfg_words           (cfg_words), \
        .cfg_explen          (cfg_explen), \
        .win_req             (win_req), \
        .win_write           (win_write), \
        .win_operand         (win_operand), \
        .win_word            (win_word), \
        .masks_full          (masks_full), \
        .mask_load           (mask_load), \
        .mask_bank           (mask_bank), \
        .mask_half           (mask_half), \
        .mask_word           (mask_word), \
        .exponent_masked_bit (path.exponent_masked_bit), \
        .final_borrow        (path.final_borrow), \
        .eng_busy (), .eng_done (), .eng_ready (), .eng_rng_wait (), .win_ack (), .mask_commit (), \
        .mask_restart (), .bit_select (), .engine_clock_enable (), .b_source (), \
        .a_source (), .n_odd (), .stream_first (), .stream_last (), .stream_t_zero (), .stream_bank (), \
        .stream_half (), .stream_write (), .stream_q_load (), .stream_word (), .a_load (), .a_position (), \
        .sub_valid (), .sub_first (), .sub_last (), .sub_bank (), .sub_word (), .copy_bank (), \
        .window_from_x (), .k_read (), .k_read_address (), .k_reencode (), .k_write (), .k_write_address (), \
        .k_write_source (), .l_read (), .l_read_address (), .l_reencode (), .l_write (), .l_write_address (), \
        .l0_write_source (), .l1_write_source (), .p0_read (), .p1_read (), .p_read_address (), .p_write (), \
        .p_write_address (), .p_write_source (), .x_read (), .x_read_address (), .x_reencode (), .x_write (), \
        .x_write_address (), .x_write_source ()

`define DATAPATH_PORTS(control) \
        .clk            (engine_clk), \
        .rst_n          (rst_n), \
        .scan_en        (scan_en), \
        .b_source       (control.b_source), \
        .a_source       (control.a_source), \
        .n_odd          (control.n_odd), \
        .mprime         (cfg_mprime), \
        .stream_first   (control.stream_first), \
        .stream_last    (control.stream_last), \
        .stream_t_zero  (control.stream_t_zero), \
        .stream_bank    (control.stream_bank), \
        .stream_half    (control.stream_half), \
        .stream_write   (control.stream_write), \
        .stream_q_load  (control.stream_q_load), \
        .stream_word    (control.stream_word), \
        .a_load         (control.a_load), \
        .a_position     (control.a_position), \
        .sub_valid      (control.sub_valid), \
        .sub_first      (control.sub_first), \
        .sub_last       (control.sub_last), \
        .sub_bank       (control.sub_bank), \
        .sub_word       (control.sub_word), \
        .copy_bank      (control.copy_bank), \
        .window_from_x  (control.window_from_x), \
        .bit_select     (control.bit_select), \
        .k_data         (k_data), \
        .l0_data        (l0_data), \
        .l1_data        (l1_data), \
        .p0_data        (p0_data), \
        .p1_data        (p1_data), \
        .x_data         (x_data), \
        .digit_sum      (digit_sum), \
        .digit_carry    (digit_carry), \
        .a_digit (), .b_word (), .t_word (), .m_word (), .q_load (), .lane_first (), .p0_write (), \
        .p1_write (), .p_address (), .p_data (), .x_write (), .x_address (), .x_write_data (), .copy_data (), \
        .window_data (), .exponent_masked_bit (), .final_borrow ()

    pka_sequencer #(.LANES(4)) reference (`SEQUENCER_PORTS(reference_path));
    pka_sequencer_mutant #(.LANES(4)) mutant (`SEQUENCER_PORTS(mutant_path));
    pka_datapath #(.LANES(4)) reference_path (`DATAPATH_PORTS(reference));
    pka_datapath #(.LANES(4)) mutant_path (`DATAPATH_PORTS(mutant));

    // Name the cycles where the P stream pins may differ
    logic in_run;
    logic flushing;

    assign in_run   = reference.state >= STATE_MULTIPLY && reference.state <= STATE_SUBTRACT;
    assign flushing = reference.state == STATE_FLUSH || reference.state == STATE_SETTLE;

    // Hold scan_en low
    // With scan_en high every gate is open, so the subtraction registers load in every cycle and X takes words made
    // from the differing sub_bank. That is scan shift, where the flops take the chain and not their inputs.
    always_comb begin
        assume (!scan_en);
    end

    // Compare the gate latches whose enables are compared
    // The run-size gate is left out, because the mutant holds it open.
    logic latches_equal;

    assign latches_equal =
        reference.u_gate_bit_index.enable_latched == mutant.u_gate_bit_index.enable_latched
        && reference.u_gate_pass_addresses.enable_latched == mutant.u_gate_pass_addresses.enable_latched
        && reference_path.u_gate_a_stage.enable_latched == mutant_path.u_gate_a_stage.enable_latched
        && reference_path.g_a_copy[0].u_gate_a_digit.enable_latched == mutant_path.g_a_copy[0].u_gate_a_digit.enable_latched
        && reference_path.g_a_copy[1].u_gate_a_digit.enable_latched == mutant_path.g_a_copy[1].u_gate_a_digit.enable_latched
        && reference_path.g_a_copy[2].u_gate_a_digit.enable_latched == mutant_path.g_a_copy[2].u_gate_a_digit.enable_latched
        && reference_path.g_a_copy[3].u_gate_a_digit.enable_latched == mutant_path.g_a_copy[3].u_gate_a_digit.enable_latched
        && reference_path.u_gate_sub_operands.enable_latched == mutant_path.u_gate_sub_operands.enable_latched
        && reference_path.u_gate_sub_results.enable_latched == mutant_path.u_gate_sub_results.enable_latched;

    // Start both copies from one state
    // The reset is asserted in the first cycle and free afterwards. Registers without a reset start at an arbitrary
    // value that is the same in both copies, as the one chip would have either way. The selftest sets FREE_START to
    // begin instead in any run state that meets the strengthening lines, because a run starts only after the
    // 256-cycle erase, too deep for the solver from reset.
    always_comb begin
        if (first && FREE_START) begin
            assume (in_run);
        end
        if (first && !FREE_START) begin
            assume (!rst_n);
        end
        if (first) begin
            assume (reference.pass_read_address   == mutant.pass_read_address);
            assume (reference.pass_write_address  == mutant.pass_write_address);
            assume (reference.words               == mutant.words);
            assume (reference.cycle_last          == mutant.cycle_last);
            assume (reference.slot_last           == mutant.slot_last);
            assume (reference.drain_last          == mutant.drain_last);
            assume (reference.pass_last           == mutant.pass_last);
            assume (reference.pass_first_last     == mutant.pass_first_last);
            assume (reference.subtract_last       == mutant.subtract_last);
            assume (reference.mask_bit            == mutant.mask_bit);
            assume (reference_path.a_staged       == mutant_path.a_staged);
            assume (reference_path.a_digit        == mutant_path.a_digit);
            assume (reference_path.s_word         == mutant_path.s_word);
            assume (reference_path.resolve_carry  == mutant_path.resolve_carry);
            assume (reference_path.g_four_lanes.previous_word == mutant_path.g_four_lanes.previous_word);
            assume (reference_path.out_delayed    == mutant_path.out_delayed);
            assume (reference_path.z_operand      == mutant_path.z_operand);
            assume (reference_path.m_operand      == mutant_path.m_operand);
            assume (reference_path.z_result       == mutant_path.z_result);
            assume (reference_path.d_result       == mutant_path.d_result);
            assume (latches_equal);
        end
    end

    // Count the first cycles of a run
    logic [1:0] run_age;

    always_ff @(posedge clk) begin
        if (reference.start_run) begin
            run_age <= 2'd0;
        end else if (run_age != 2'd3) begin
            run_age <= run_age + 2'd1;
        end
    end

    // Compare the sequencer towards the register block, the mask unit and the banks
    always_comb begin
        status_equal: assert (reference.eng_busy == mutant.eng_busy
                              && reference.eng_done == mutant.eng_done
                              && reference.eng_ready == mutant.eng_ready
                              && reference.eng_rng_wait == mutant.eng_rng_wait
                              && reference.win_ack == mutant.win_ack);
        masks_equal: assert (reference.mask_commit == mutant.mask_commit
                             && reference.mask_restart == mutant.mask_restart);
        clocks_equal: assert (reference.engine_clock_enable == mutant.engine_clock_enable);
        requests_equal: assert (reference.k_read == mutant.k_read
                                && reference.k_read_address == mutant.k_read_address
                                && reference.k_reencode == mutant.k_reencode
                                && reference.k_write == mutant.k_write
                                && reference.k_write_address == mutant.k_write_address
                                && reference.k_write_source == mutant.k_write_source
                                && reference.l_read == mutant.l_read
                                && reference.l_read_address == mutant.l_read_address
                                && reference.l_reencode == mutant.l_reencode
                                && reference.l_write == mutant.l_write
                                && reference.l_write_address == mutant.l_write_address
                                && reference.l0_write_source == mutant.l0_write_source
                                && reference.l1_write_source == mutant.l1_write_source
                                && reference.p0_read == mutant.p0_read
                                && reference.p1_read == mutant.p1_read
                                && reference.p_read_address == mutant.p_read_address
                                && reference.p_write == mutant.p_write
                                && reference.p_write_address == mutant.p_write_address
                                && reference.p_write_source == mutant.p_write_source
                                && reference.x_read == mutant.x_read
                                && reference.x_read_address == mutant.x_read_address
                                && reference.x_reencode == mutant.x_reencode
                                && reference.x_write == mutant.x_write
                                && reference.x_write_address == mutant.x_write_address
                                && reference.x_write_source == mutant.x_write_source);
    end

    // Compare the datapath towards the banks and the register block
    // A bank takes the stream address and data only with a stream write, so they are compared only then.
    always_comb begin
        x_stream_equal: assert (reference_path.x_write == mutant_path.x_write
                                && reference_path.x_address == mutant_path.x_address
                                && (!reference_path.x_write
                                    || reference_path.x_write_data == mutant_path.x_write_data));
        copy_equal: assert (reference_path.copy_data == mutant_path.copy_data);
        window_equal: assert (reference_path.window_data == mutant_path.window_data);
        if (!flushing) begin
            p_stream_equal: assert (reference_path.p0_write == mutant_path.p0_write
                                    && reference_path.p1_write == mutant_path.p1_write
                                    && (!(reference_path.p0_write || reference_path.p1_write)
                                        || (reference_path.p_address == mutant_path.p_address
                                            && reference_path.p_data == mutant_path.p_data)));
        end
    end

    // Compare the lane inputs from the fourth cycle of a run
    always_comb begin
        lane_control_equal: assert (reference_path.a_digit == mutant_path.a_digit
                                    && reference_path.m_word == mutant_path.m_word
                                    && reference_path.q_load == mutant_path.q_load
                                    && reference_path.lane_first == mutant_path.lane_first);
        if (in_run && run_age == 2'd3) begin
            lane_data_equal: assert (reference_path.b_word == mutant_path.b_word
                                     && reference_path.t_word == mutant_path.t_word);
        end
    end

    // Check that the erase writes every P word before any P read
    // The erase word is lost if a stream write falls in the same cycle, because the bank takes the stream first.
    logic [8:0] erase_next;
    logic       erased;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            erase_next <= 9'd0;
            erased     <= 1'b0;
        end else begin
            if (reference.state != STATE_ERASE) begin
                erase_next <= 9'd0;
            end else if (reference.p_write && reference.p_write_address == erase_next[7:0]
                         && !reference_path.p0_write && !reference_path.p1_write) begin
                erase_next <= erase_next + 9'd1;
            end
            if (reference.state == STATE_FLUSH) begin
                erased <= 1'b0;
            end else if (erase_next == 9'd256) begin
                erased <= 1'b1;
            end
        end
    end

    always_comb begin
        if (rst_n && (reference.p0_read || reference.p1_read)) begin
            erase_before_read: assert (erased);
        end
    end

    // Strengthen the induction
    // Only the run sizes and what the datapath samples from n_odd, stream_bank and sub_bank may differ, and a
    // differing sample is never marked valid. Every line below is asserted and so proved with the rest.
    logic [11:1] bank_differs;
    logic [3:1] sub_bank_differs;

    assign bank_differs     = reference_path.bank_pipe ^ mutant_path.bank_pipe;
    assign sub_bank_differs = reference_path.sub_bank_pipe ^ mutant_path.sub_bank_pipe;

    // Count engine clock edges since the last stream write entered the pipe, saturating at 31
    logic [4:0] since_write;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            since_write <= 5'd31;
        end else if (reference.stream_write) begin
            since_write <= 5'd0;
        end else if (since_write != 5'd31) begin
            since_write <= since_write + 5'd1;
        end
    end

    if (STRENGTHEN) begin : g_strengthen
        always_comb begin
            `HOLD(reference.state              == mutant.state);
            `HOLD(reference.step               == mutant.step);
            `HOLD(reference.prologue           == mutant.prologue);
            `HOLD(reference.iteration          == mutant.iteration);
            `HOLD(reference.cycle              == mutant.cycle);
            `HOLD(reference.counter            == mutant.counter);
            `HOLD(reference.tail               == mutant.tail);
            `HOLD(reference.eng_busy           == mutant.eng_busy);
            `HOLD(reference.eng_ready          == mutant.eng_ready);
            `HOLD(reference.eng_done           == mutant.eng_done);
            `HOLD(reference.bit_index          == mutant.bit_index);
            `HOLD(reference.bit_index_less     == mutant.bit_index_less);
            `HOLD(reference.ladder_bit         == mutant.ladder_bit);
            `HOLD(reference.next_bit           == mutant.next_bit);
            `HOLD(reference.mask_bit           == mutant.mask_bit);
            `HOLD(reference.window_write_done  == mutant.window_write_done);
            `HOLD(reference.window_read_1      == mutant.window_read_1);
            `HOLD(reference.window_read_2      == mutant.window_read_2);
            `HOLD(reference.window_read_3      == mutant.window_read_3);
            `HOLD(reference.window_from_x      == mutant.window_from_x);
            `HOLD(reference.pass_read_address  == mutant.pass_read_address);
            `HOLD(reference.pass_write_address == mutant.pass_write_address);
            `HOLD(reference.eng_busy == in_run);
            if (eng_start) begin
                `HOLD(u_regs.state != 2'd1);
            end
            if (in_run) begin
                `HOLD(reference.words           == mutant.words);
                `HOLD(reference.cycle_last      == mutant.cycle_last);
                `HOLD(reference.slot_last       == mutant.slot_last);
                `HOLD(reference.drain_last      == mutant.drain_last);
                `HOLD(reference.pass_last       == mutant.pass_last);
                `HOLD(reference.pass_first_last == mutant.pass_first_last);
                `HOLD(reference.subtract_last   == mutant.subtract_last);
                `HOLD(mutant.words              == cfg_words);
                `HOLD(mutant.cycle_last         == mutant.cycle_last_next);
                `HOLD(mutant.slot_last          == mutant.slot_last_next);
                `HOLD(mutant.drain_last         == mutant.drain_last_next);
                `HOLD(mutant.pass_last == ((cfg_words >= 6'd16) ? {1'b0, cfg_words, 2'b00} + 9'd6 : 9'd68));
                `HOLD(mutant.pass_first_last == ((cfg_words >= 6'd10)
                        ? {1'b0, cfg_words, 2'b00} + {2'b00, cfg_words, 1'b0} + 9'd8 : 9'd68));
                `HOLD(mutant.subtract_last == {2'b00, cfg_words, 1'b0} + 9'd6);
            end

            `HOLD(reference_path.first_pipe      == mutant_path.first_pipe);
            `HOLD(reference_path.last_pipe       == mutant_path.last_pipe);
            `HOLD(reference_path.t_zero_pipe     == mutant_path.t_zero_pipe);
            `HOLD(reference_path.write_pipe      == mutant_path.write_pipe);
            `HOLD(reference_path.q_load_pipe     == mutant_path.q_load_pipe);
            `HOLD(reference_path.word_pipe       == mutant_path.word_pipe);
            `HOLD(reference_path.a_load_pipe     == mutant_path.a_load_pipe);
            `HOLD(reference_path.a_position_pipe == mutant_path.a_position_pipe);
            `HOLD(reference_path.sub_valid_pipe  == mutant_path.sub_valid_pipe);
            `HOLD(reference_path.sub_first_pipe  == mutant_path.sub_first_pipe);
            `HOLD(reference_path.sub_last_pipe   == mutant_path.sub_last_pipe);
            `HOLD(reference_path.sub_word_pipe   == mutant_path.sub_word_pipe);
            `HOLD(reference_path.a_staged        == mutant_path.a_staged);
            `HOLD(reference_path.a_digit         == mutant_path.a_digit);
            `HOLD(reference_path.s_word          == mutant_path.s_word);
            `HOLD(reference_path.resolve_carry   == mutant_path.resolve_carry);
            `HOLD(reference_path.g_four_lanes.previous_word == mutant_path.g_four_lanes.previous_word);
            `HOLD(reference_path.out_delayed     == mutant_path.out_delayed);
            `HOLD(reference_path.z_operand       == mutant_path.z_operand);
            `HOLD(reference_path.m_operand       == mutant_path.m_operand);
            `HOLD(reference_path.z_result        == mutant_path.z_result);
            `HOLD(reference_path.d_result        == mutant_path.d_result);
            `HOLD(reference_path.sub_carry       == mutant_path.sub_carry);
            `HOLD(reference_path.final_borrow    == mutant_path.final_borrow);
            `HOLD(latches_equal);
            `HOLD((bank_differs & reference_path.write_pipe) == '0);
            `HOLD((sub_bank_differs & reference_path.sub_valid_pipe[3:1]) == 3'd0);
            for (int k = 1; k <= 11; k++) begin
                if (k <= since_write) begin
                    `HOLD(!reference_path.write_pipe[k]);
                end
            end
            `HOLD(cfg_words >= 6'd4 && cfg_words <= 6'd32);
            `HOLD(reference.step <= 3'd5 && reference.state <= STATE_SUBTRACT);
            if (!in_run && reference.state != STATE_FLUSH) begin
                `HOLD(since_write >= 5'd11);
            end
            if (reference.state == STATE_FLUSH) begin
                `HOLD({4'd0, since_write} >= reference.counter && reference.counter <= 9'd15);
            end
            if (reference.state == STATE_MULTIPLY) begin
                `HOLD(reference.cycle <= reference.cycle_last && (!reference.prologue || reference.cycle == 7'd0));
            end else if (in_run) begin
                `HOLD(reference.cycle == 7'd0);
            end
            if (reference.state == STATE_MULTIPLY && !reference.prologue && reference.cycle > reference.slot_last) begin
                `HOLD(since_write == 5'd31 || {2'd0, since_write} >= reference.cycle - reference.slot_last - 7'd1);
            end
            if (reference.state == STATE_DRAIN) begin
                `HOLD(reference.counter <= {3'd0, reference.drain_last});
                `HOLD(since_write == 5'd31
                      || {4'd0, since_write}
                         >= reference.counter + {2'd0, reference.cycle_last - reference.slot_last});
            end
            if (reference.state == STATE_SUBTRACT) begin
                `HOLD(since_write == 5'd31 || {4'd0, since_write} >= reference.counter + 9'd10);
            end
            if (in_run) begin
                for (int k = 1; k <= 3; k++) begin
                    if (k <= run_age) begin
                        `HOLD(!bank_differs[k]);
                    end
                end
            end
            if (reference.state == STATE_ERASE) begin
                `HOLD(reference.counter == erase_next && !erase_next[8]);
            end
            if (in_run) begin
                `HOLD(erased);
            end
            if (reference.state == STATE_IDLE) begin
                `HOLD(erased || erase_next == 9'd256);
            end
        end
    end

endmodule
