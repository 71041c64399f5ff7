// Sequencer miter

// The top reaches the sequencer only through its inputs and sees it only through its outputs, and everything
// else in the top is the same in both designs. Equal outputs in every cycle from equal inputs therefore give
// equal inputs to the rest of the top in every cycle, and so equal ports.

`define SEQUENCER_OUTPUTS(side) \
    .eng_busy            (side.eng_busy), \
    .eng_done            (side.eng_done), \
    .eng_ready           (side.eng_ready), \
    .eng_rng_wait        (side.eng_rng_wait), \
    .win_ack             (side.win_ack), \
    .mask_commit         (side.mask_commit), \
    .mask_restart        (side.mask_restart), \
    .bit_select          (side.bit_select), \
    .engine_clock_enable (side.engine_clock_enable), \
    .b_source            (side.b_source), \
    .a_source            (side.a_source), \
    .n_odd               (side.n_odd), \
    .stream_first        (side.stream_first), \
    .stream_last         (side.stream_last), \
    .stream_t_zero       (side.stream_t_zero), \
    .stream_bank         (side.stream_bank), \
    .stream_half         (side.stream_half), \
    .stream_write        (side.stream_write), \
    .stream_q_load       (side.stream_q_load), \
    .stream_word         (side.stream_word), \
    .a_load              (side.a_load), \
    .a_position          (side.a_position), \
    .sub_valid           (side.sub_valid), \
    .sub_first           (side.sub_first), \
    .sub_last            (side.sub_last), \
    .sub_bank            (side.sub_bank), \
    .sub_word            (side.sub_word), \
    .copy_bank           (side.copy_bank), \
    .window_from_x       (side.window_from_x), \
    .k_read              (side.k_read), \
    .k_read_address      (side.k_read_address), \
    .k_reencode          (side.k_reencode), \
    .k_write             (side.k_write), \
    .k_write_address     (side.k_write_address), \
    .k_write_source      (side.k_write_source), \
    .l_read              (side.l_read), \
    .l_read_address      (side.l_read_address), \
    .l_reencode          (side.l_reencode), \
    .l_write             (side.l_write), \
    .l_write_address     (side.l_write_address), \
    .l0_write_source     (side.l0_write_source), \
    .l1_write_source     (side.l1_write_source), \
    .p0_read             (side.p0_read), \
    .p1_read             (side.p1_read), \
    .p_read_address      (side.p_read_address), \
    .p_write             (side.p_write), \
    .p_write_address     (side.p_write_address), \
    .p_write_source      (side.p_write_source), \
    .x_read              (side.x_read), \
    .x_read_address      (side.x_read_address), \
    .x_reencode          (side.x_reencode), \
    .x_write             (side.x_write), \
    .x_write_address     (side.x_write_address), \
    .x_write_source      (side.x_write_source)

module sequencer_miter #(
    parameter bit STRENGTHEN = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        eng_start,
    input  logic        eng_abort,
    input  logic [5:0]  cfg_words,
    input  logic [11:0] cfg_explen,
    input  logic        win_req,
    input  logic        win_write,
    input  logic [2:0]  win_operand,
    input  logic [5:0]  win_word,
    input  logic        masks_full,
    input  logic        mask_load,
    input  logic [2:0]  mask_bank,
    input  logic        mask_half,
    input  logic [31:0] mask_word,
    input  logic        exponent_masked_bit,
    input  logic        final_borrow
);

    typedef struct packed {
        logic        eng_busy;
        logic        eng_done;
        logic        eng_ready;
        logic        eng_rng_wait;
        logic        win_ack;
        logic        mask_commit;
        logic        mask_restart;
        logic [5:0]  bit_select;
        logic        engine_clock_enable;
        logic [2:0]  b_source;
        logic [1:0]  a_source;
        logic        n_odd;
        logic        stream_first;
        logic        stream_last;
        logic        stream_t_zero;
        logic        stream_bank;
        logic        stream_half;
        logic        stream_write;
        logic        stream_q_load;
        logic [5:0]  stream_word;
        logic        a_load;
        logic [1:0]  a_position;
        logic        sub_valid;
        logic        sub_first;
        logic        sub_last;
        logic        sub_bank;
        logic [5:0]  sub_word;
        logic        copy_bank;
        logic        window_from_x;
        logic        k_read;
        logic [7:0]  k_read_address;
        logic        k_reencode;
        logic        k_write;
        logic [7:0]  k_write_address;
        logic [1:0]  k_write_source;
        logic        l_read;
        logic [7:0]  l_read_address;
        logic        l_reencode;
        logic        l_write;
        logic [7:0]  l_write_address;
        logic [1:0]  l0_write_source;
        logic [1:0]  l1_write_source;
        logic        p0_read;
        logic        p1_read;
        logic [7:0]  p_read_address;
        logic        p_write;
        logic [7:0]  p_write_address;
        logic [1:0]  p_write_source;
        logic        x_read;
        logic [7:0]  x_read_address;
        logic        x_reencode;
        logic        x_write;
        logic [7:0]  x_write_address;
        logic [1:0]  x_write_source;
    } outputs_t;

    // Match the sequencer's state and step codes
    localparam logic [3:0] STATE_WAIT  = 4'd6;
    localparam logic [3:0] STATE_PASS  = 4'd7;
    localparam logic [2:0] STEP_LEAVE  = 3'd4;
    localparam logic [2:0] STEP_REDUCE = 3'd5;

    outputs_t reference_out;
    outputs_t mutant_out;
    logic     first = 1'b1;

    pka_sequencer #(.LANES(4)) reference (.*, `SEQUENCER_OUTPUTS(reference_out));
    pka_sequencer_mutant #(.LANES(4)) mutant (.*, `SEQUENCER_OUTPUTS(mutant_out));

    // Mark the first cycle
    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    // Start both copies from one state
    // The reset is asserted in the first cycle and free afterwards. Registers without a reset start at an
    // arbitrary value that is the same in both copies, as the one chip would have either way.
    always_comb begin
        if (first) begin
            assume (!rst_n);
            assume (reference.pass_read_address  == mutant.pass_read_address);
            assume (reference.pass_write_address == mutant.pass_write_address);
            assume (reference.words              == mutant.words);
            assume (reference.cycle_last         == mutant.cycle_last);
            assume (reference.slot_last          == mutant.slot_last);
            assume (reference.drain_last         == mutant.drain_last);
            assume (reference.pass_last          == mutant.pass_last);
            assume (reference.pass_first_last    == mutant.pass_first_last);
            assume (reference.subtract_last      == mutant.subtract_last);
            assume (reference.mask_bit           == mutant.mask_bit);
        end
    end

    // Compare every output in every cycle
    always_comb begin
        outputs_equal: assert (reference_out == mutant_out);
    end

    // Strengthen the induction
    // Every register pair stays equal, and a pass or a wait for one never holds step LEAVE or REDUCE. Both are
    // asserted and so proved with the outputs. A mutant that changes a register legitimately clears STRENGTHEN.
    if (STRENGTHEN) begin : g_strengthen
        always_comb begin
            assert (reference.state              == mutant.state);
            assert (reference.step               == mutant.step);
            assert (reference.prologue           == mutant.prologue);
            assert (reference.iteration          == mutant.iteration);
            assert (reference.cycle              == mutant.cycle);
            assert (reference.counter            == mutant.counter);
            assert (reference.tail               == mutant.tail);
            assert (reference.eng_busy           == mutant.eng_busy);
            assert (reference.eng_ready          == mutant.eng_ready);
            assert (reference.eng_done           == mutant.eng_done);
            assert (reference.bit_index          == mutant.bit_index);
            assert (reference.bit_index_less     == mutant.bit_index_less);
            assert (reference.ladder_bit         == mutant.ladder_bit);
            assert (reference.next_bit           == mutant.next_bit);
            assert (reference.mask_bit           == mutant.mask_bit);
            assert (reference.window_write_done  == mutant.window_write_done);
            assert (reference.window_read_1      == mutant.window_read_1);
            assert (reference.window_read_2      == mutant.window_read_2);
            assert (reference.window_read_3      == mutant.window_read_3);
            assert (reference.window_from_x      == mutant.window_from_x);
            assert (reference.pass_read_address  == mutant.pass_read_address);
            assert (reference.pass_write_address == mutant.pass_write_address);
            assert (reference.words              == mutant.words);
            assert (reference.cycle_last         == mutant.cycle_last);
            assert (reference.slot_last          == mutant.slot_last);
            assert (reference.drain_last         == mutant.drain_last);
            assert (reference.pass_last          == mutant.pass_last);
            assert (reference.pass_first_last    == mutant.pass_first_last);
            assert (reference.subtract_last      == mutant.subtract_last);
            if (reference.state == STATE_PASS || reference.state == STATE_WAIT) begin
                assert (reference.step != STEP_LEAVE && reference.step != STEP_REDUCE);
            end
        end
    end

endmodule
