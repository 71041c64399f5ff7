// L0 bank miter

// The top sees the L0 bank only through its SRAM pins and its read data, and the datapath takes that read data
// only where b_source selects L0 (4) or a_source selects L0 (2). The miter keeps one sequencer, which needs
// nothing from the bank, and drives both banks from it as the top does. Both SRAMs are cut at their pins and
// return the same free read data, which is sound while their pins stay equal, as asserted. The write data is
// compared only when a write is issued, because the SRAM ignores it otherwise.

module bank_miter (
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
    input  logic        final_borrow,
    input  logic [63:0] copy_data
);

    localparam logic [2:0] B_L0 = 3'd4;
    localparam logic [1:0] A_L0 = 2'd2;

    // Match the sequencer's state and step codes
    localparam logic [3:0] STATE_FLUSH    = 4'd0;
    localparam logic [3:0] STATE_MULTIPLY = 4'd4;
    localparam logic [3:0] STATE_PASS     = 4'd7;
    localparam logic [3:0] STATE_SUBTRACT = 4'd8;
    localparam logic [2:0] STEP_BASE      = 3'd0;

    logic        first = 1'b1;
    logic        mask_commit;
    logic [2:0]  b_source;
    logic [1:0]  a_source;
    logic        l_read;
    logic [7:0]  l_read_address;
    logic        l_reencode;
    logic        l_write;
    logic [7:0]  l_write_address;
    logic [1:0]  l0_write_source;
    logic [63:0] reference_data;
    logic [63:0] mutant_data;

    // Mark the first clock cycle
    // The clock is free in every solver step, so the proof holds for any waveform of it.
    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    pka_sequencer #(.LANES(4)) u_sequencer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .eng_start           (eng_start),
        .eng_abort           (eng_abort),
        .cfg_words           (cfg_words),
        .cfg_explen          (cfg_explen),
        .win_req             (win_req),
        .win_write           (win_write),
        .win_operand         (win_operand),
        .win_word            (win_word),
        .eng_busy            (),
        .eng_done            (),
        .eng_ready           (),
        .eng_rng_wait        (),
        .win_ack             (),
        .masks_full          (masks_full),
        .mask_commit         (mask_commit),
        .mask_restart        (),
        .mask_load           (mask_load),
        .mask_bank           (mask_bank),
        .mask_half           (mask_half),
        .mask_word           (mask_word),
        .exponent_masked_bit (exponent_masked_bit),
        .bit_select          (),
        .final_borrow        (final_borrow),
        .engine_clock_enable (),
        .b_source            (b_source),
        .a_source            (a_source),
        .n_odd               (),
        .stream_first        (),
        .stream_last         (),
        .stream_t_zero       (),
        .stream_bank         (),
        .stream_half         (),
        .stream_write        (),
        .stream_q_load       (),
        .stream_word         (),
        .a_load              (),
        .a_position          (),
        .sub_valid           (),
        .sub_first           (),
        .sub_last            (),
        .sub_bank            (),
        .sub_word            (),
        .copy_bank           (),
        .window_from_x       (),
        .k_read              (),
        .k_read_address      (),
        .k_reencode          (),
        .k_write             (),
        .k_write_address     (),
        .k_write_source      (),
        .l_read              (l_read),
        .l_read_address      (l_read_address),
        .l_reencode          (l_reencode),
        .l_write             (l_write),
        .l_write_address     (l_write_address),
        .l0_write_source     (l0_write_source),
        .l1_write_source     (),
        .p0_read             (),
        .p1_read             (),
        .p_read_address      (),
        .p_write             (),
        .p_write_address     (),
        .p_write_source      (),
        .x_read              (),
        .x_read_address      (),
        .x_reencode          (),
        .x_write             (),
        .x_write_address     (),
        .x_write_source      ()
    );

`define BANK_PORTS(data) \
        .clk            (clk), \
        .rst_n          (rst_n), \
        .scan_en        (scan_en), \
        .read_request   (l_read), \
        .read_address   (l_read_address), \
        .read_reencode  (l_reencode), \
        .write_request  (l_write), \
        .write_address  (l_write_address), \
        .write_source   (l0_write_source), \
        .write_data     (copy_data), \
        .stream_write   (1'b0), \
        .stream_address (8'd0), \
        .stream_data    (64'd0), \
        .mask_load      (mask_load), \
        .mask_bank      (mask_bank), \
        .mask_half      (mask_half), \
        .mask_word      (mask_word), \
        .mask_commit    (mask_commit), \
        .read_data      (data)

    pka_bank #(.INDEX(3'd1)) reference (`BANK_PORTS(reference_data));
    pka_bank_mutant #(.INDEX(3'd1)) mutant (`BANK_PORTS(mutant_data));

    // Start both banks from one state
    // The reset is asserted in the first cycle and free afterwards. Registers without a reset start at an
    // arbitrary value that is the same in both banks. The mutant's read_pending is left free, because the
    // reference's reads as zero under the reset and an equality there would hide the mutation.
    always_comb begin
        if (first) begin
            assume (!rst_n);
            assume (reference.current_mask    == mutant.current_mask);
            assume (reference.next_mask       == mutant.next_mask);
            assume (reference.sram_write_data == mutant.sram_write_data);
            assume (reference.read_data       == mutant.read_data);
        end
    end

    // Hold the word count through a run
    // The register block refuses a WORDS write while the engine is busy, so in the top the count equals the one that
    // the sequencer took at the start. The run sizes reload whenever scan_en opens their gate, and would otherwise
    // take a free count in the middle of a pass.
    always_comb begin
        if (u_sequencer.eng_busy) begin
            assume (cfg_words == u_sequencer.words);
        end
    end

    // Return the same SRAM data to both banks
    always_comb begin
        assume (reference.sram_read_data == mutant.sram_read_data);
    end

    // Compare the SRAM pins and the read data where it is used
    always_comb begin
        pins_equal: assert (reference.sram_enable == mutant.sram_enable
                            && reference.sram_write == mutant.sram_write
                            && reference.sram_read == mutant.sram_read
                            && reference.sram_address == mutant.sram_address);
        write_data_equal: assert (!reference.sram_write || reference.sram_write_data == mutant.sram_write_data);
        if (b_source == B_L0 || a_source == A_L0) begin
            read_data_equal: assert (reference_data == mutant_data);
        end
    end

    // Show that the read data really can differ, so that the proof is not vacuous
    logic pending_differs;
    logic data_differs;

    assign pending_differs = reference.read_pending != mutant.read_pending;
    assign data_differs    = reference.read_data != mutant.read_data;

    always_comb begin
        data_diverge: cover (data_differs);
    end

    // Strengthen the induction
    // Only read_pending and read_data may differ. A lost reset leaves read_pending set in the mutant until the
    // first edge of its pin clock, which comes while the sequencer flushes and loads a stale word into read_data.
    // That word is replaced by the read of L0 word 0 at the start of the first pass, still in step BASE, and nothing
    // takes L0 read data before then. The mutant's pin gate alone may open in that edge, so the reference's pins
    // must still hold what the mutant loads. Every line below is asserted and so proved with the rest.
    always_comb begin
        assert (reference.sram_enable      == mutant.sram_enable);
        assert (reference.sram_write       == mutant.sram_write);
        assert (reference.sram_read        == mutant.sram_read);
        assert (reference.sram_address     == mutant.sram_address);
        assert (reference.reencode_pin     == mutant.reencode_pin);
        assert (reference.reencode_pending == mutant.reencode_pending);
        assert (reference.current_mask     == mutant.current_mask);
        assert (reference.next_mask        == mutant.next_mask);
        assert (!reference.sram_write || reference.sram_enable);
        assert (!reference.sram_read || reference.sram_enable);
        assert (u_sequencer.eng_busy == (u_sequencer.state >= STATE_MULTIPLY && u_sequencer.state <= STATE_SUBTRACT));
        if (u_sequencer.state >= STATE_MULTIPLY && u_sequencer.state <= STATE_SUBTRACT) begin
            assert (u_sequencer.pass_first_last >= 9'd68);
            assert (u_sequencer.cycle_last == u_sequencer.cycle_last_next);
            assert (u_sequencer.slot_last == u_sequencer.slot_last_next);
            assert (u_sequencer.drain_last == u_sequencer.drain_last_next);
            assert (u_sequencer.pass_last == ((cfg_words >= 6'd16) ? {1'b0, cfg_words, 2'b00} + 9'd6 : 9'd68));
            assert (u_sequencer.pass_first_last == ((cfg_words >= 6'd10)
                    ? {1'b0, cfg_words, 2'b00} + {2'b00, cfg_words, 1'b0} + 9'd8 : 9'd68));
            assert (u_sequencer.subtract_last == {2'b00, cfg_words, 1'b0} + 9'd6);
        end
        if (u_sequencer.state == STATE_PASS) begin
            assert (u_sequencer.counter <= u_sequencer.pass_limit);
        end
        if (u_sequencer.state == STATE_PASS && u_sequencer.counter == 9'd0) begin
            assert (u_sequencer.pass_read_address == 8'd0);
        end
        if (pending_differs) begin
            assert (u_sequencer.state == STATE_FLUSH && u_sequencer.step == STEP_BASE);
            assert (!reference.read_pending && !reference.sram_read);
            assert (u_sequencer.counter <= 9'd1);
            assert (!reference.sram_enable && reference.sram_address == 8'd0);
            assert (!reference.reencode_pin && !reference.reencode_pending);
        end
        if (data_differs) begin
            assert (u_sequencer.step == STEP_BASE);
            assert (u_sequencer.state != STATE_PASS || u_sequencer.counter <= 9'd2);
            if (u_sequencer.state == STATE_PASS && u_sequencer.counter == 9'd1) begin
                assert (reference.sram_read);
            end
            if (u_sequencer.state == STATE_PASS && u_sequencer.counter == 9'd2) begin
                assert (reference.read_pending);
            end
        end
    end

endmodule
