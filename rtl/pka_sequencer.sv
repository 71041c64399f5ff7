// Ladder and bank schedule

module pka_sequencer #(
    parameter int LANES = 4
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
    output logic        eng_busy,
    output logic        eng_done,
    output logic        eng_ready,
    output logic        eng_rng_wait,
    output logic        win_ack,
    input  logic        masks_full,
    output logic        mask_commit,
    output logic        mask_restart,
    input  logic        mask_load,
    input  logic [2:0]  mask_bank,
    input  logic        mask_half,
    input  logic [31:0] mask_word,
    input  logic        exponent_masked_bit,
    output logic [5:0]  bit_select,
    input  logic        final_borrow,
    output logic        engine_clock_enable,
    output logic [2:0]  b_source,
    output logic [1:0]  a_source,
    output logic        n_odd,
    output logic        stream_first,
    output logic        stream_last,
    output logic        stream_t_zero,
    output logic        stream_bank,
    output logic        stream_half,
    output logic        stream_write,
    output logic        stream_q_load,
    output logic [5:0]  stream_word,
    output logic        a_load,
    output logic [1:0]  a_position,
    output logic        sub_valid,
    output logic        sub_first,
    output logic        sub_last,
    output logic        sub_bank,
    output logic [5:0]  sub_word,
    output logic        copy_bank,
    output logic        window_from_x,
    output logic        k_read,
    output logic [7:0]  k_read_address,
    output logic        k_reencode,
    output logic        k_write,
    output logic [7:0]  k_write_address,
    output logic [1:0]  k_write_source,
    output logic        l_read,
    output logic [7:0]  l_read_address,
    output logic        l_reencode,
    output logic        l_write,
    output logic [7:0]  l_write_address,
    output logic [1:0]  l0_write_source,
    output logic [1:0]  l1_write_source,
    output logic        p0_read,
    output logic        p1_read,
    output logic [7:0]  p_read_address,
    output logic        p_write,
    output logic [7:0]  p_write_address,
    output logic [1:0]  p_write_source,
    output logic        x_read,
    output logic [7:0]  x_read_address,
    output logic        x_reencode,
    output logic        x_write,
    output logic [7:0]  x_write_address,
    output logic [1:0]  x_write_source
);

    typedef enum logic [3:0] {
        FLUSH,
        ERASE,
        SETTLE,
        IDLE,
        MULTIPLY,
        DRAIN,
        WAIT,
        PASS,
        SUBTRACT
    } state_t;

    typedef enum logic [2:0] {
        BASE,
        ONE,
        CROSS,
        SQUARE,
        LEAVE,
        REDUCE
    } step_t;

    localparam logic [1:0] SOURCE_CURRENT = 2'd0;
    localparam logic [1:0] SOURCE_NEXT    = 2'd1;
    localparam logic [1:0] SOURCE_OWN     = 2'd2;
    localparam logic [1:0] SOURCE_ZERO    = 2'd3;

    localparam logic [2:0] B_ZERO  = 3'd0;
    localparam logic [2:0] B_ONE   = 3'd1;
    localparam logic [2:0] B_RADIX = 3'd2;
    localparam logic [2:0] B_X     = 3'd3;
    localparam logic [2:0] B_L0    = 3'd4;
    localparam logic [2:0] B_L1    = 3'd5;
    localparam logic [2:0] B_P     = 3'd6;

    localparam logic [1:0] A_MPRIME = 2'd0;
    localparam logic [1:0] A_K      = 2'd1;
    localparam logic [1:0] A_L0     = 2'd2;
    localparam logic [1:0] A_L1     = 2'd3;

    // The exponent always fills 33 words of the staging bank.
    localparam logic [7:0] EXPONENT_LAST = 8'd32;
    localparam logic [2:0] X_BANK        = 3'd5;

    state_t      state;
    step_t       step;
    logic        prologue;
    logic [7:0]  iteration;
    logic [6:0]  cycle;
    logic [8:0]  counter;
    logic [3:0]  tail;
    logic [5:0]  words;
    logic [7:0]  digits_last;
    logic [6:0]  cycle_last;
    logic [6:0]  cycle_last_next;
    logic [6:0]  slot_last;
    logic [6:0]  slot_last_next;
    logic [5:0]  drain_last;
    logic [5:0]  drain_last_next;
    logic [8:0]  pass_last;
    logic [8:0]  pass_first_last;
    logic [8:0]  subtract_last;
    logic [11:0] bit_index;
    logic [11:0] bit_index_less;
    logic        ladder_bit;
    logic        next_bit;
    logic        mask_bit;
    logic        window_write_done;
    logic        window_read_1;
    logic        window_read_2;
    logic        window_read_3;

    logic        start_run;
    logic [7:0]  iteration_last;
    logic        reduce_first;
    logic        reduce_second;
    logic        base_bank;
    logic        in_stream;
    logic        in_modulus;
    logic [5:0]  modulus_word;
    logic [7:0]  modulus_region;
    logic [7:0]  a_index;
    logic        a_read;
    logic        a_from_l;
    logic        a_from_k;
    logic        b_from_l;
    logic        b_from_x;
    logic        b_from_p;
    logic        t_read;
    logic        p_stream_read;
    logic        pass_active;
    logic        pass_end;
    logic [8:0]  pass_limit;
    logic [7:0]  read_word;
    logic [7:0]  write_word;
    logic        pass_read;
    logic        pass_write;
    logic [1:0]  k_regions;
    logic [7:0]  pass_read_address;
    logic [7:0]  pass_write_address;
    logic        pass_read_done;
    logic        pass_write_done;
    logic        k_pass_read;
    logic        k_pass_write;
    logic        l_pass_read;
    logic        l_pass_write;
    logic        x_pass_read;
    logic        x_pass_write;
    logic        target_l1;
    logic [11:0] capture_index;
    logic        capture;
    logic        subtract_read;
    logic        erasing;
    logic        window_active;
    logic        window_to_x;
    logic [7:0]  window_address;
    logic        window_read;
    logic        window_write;
    logic        read_slot;
    logic [5:0]  slot_word;
    logic [6:0]  modulus_slot;
    logic        modulus_read_slot;
    logic        index_enable;
    logic        address_enable;
    logic        sizes_clk;
    logic        index_clk;
    logic        address_clk;

    // Decode the step
    assign start_run      = (state == IDLE) & eng_start & ~eng_abort;
    assign reduce_first   = (step == REDUCE) & (iteration == 8'd0);
    assign reduce_second  = (step == REDUCE) & (iteration == 8'd1);
    assign iteration_last = (step == REDUCE) ? 8'd1 : digits_last;
    assign base_bank      = (step == REDUCE) ? 1'b0 : (iteration[0] & n_odd);

    always_comb begin
        case (step)
            BASE:    a_source = A_K;
            ONE:     a_source = A_K;
            CROSS:   a_source = ladder_bit ? A_L0 : A_L1;
            SQUARE:  a_source = ladder_bit ? A_L1 : A_L0;
            LEAVE:   a_source = A_L0;
            default: a_source = A_MPRIME;
        endcase
    end

    always_comb begin
        case (step)
            BASE:    b_source = B_X;
            ONE:     b_source = B_ONE;
            CROSS:   b_source = ladder_bit ? B_L1 : B_L0;
            SQUARE:  b_source = ladder_bit ? B_L1 : B_L0;
            LEAVE:   b_source = B_RADIX;
            default: b_source = reduce_first ? B_P : B_ZERO;
        endcase
    end

    assign a_from_l = (step == CROSS) | (step == SQUARE) | (step == LEAVE);
    assign a_from_k = (step == BASE) | (step == ONE);
    assign b_from_l = (step == CROSS) | (step == SQUARE);
    assign b_from_x = (step == BASE);
    assign b_from_p = reduce_first;

    // Map stream slots to words
    // With two lanes a word takes two slots, so the banks are read in even slots only.
    assign modulus_slot = cycle - 7'd2;

    generate
        if (LANES == 2) begin : g_two_slots
            assign read_slot         = ~cycle[0];
            assign slot_word         = cycle[6:1];
            assign stream_half       = cycle[0];
            assign modulus_read_slot = ~modulus_slot[0];
            assign modulus_word      = modulus_slot[6:1];
        end else begin : g_one_slot
            assign read_slot         = 1'b1;
            assign slot_word         = cycle[5:0];
            assign stream_half       = 1'b0;
            assign modulus_read_slot = 1'b1;
            assign modulus_word      = modulus_slot[5:0];
        end
    endgenerate

    // Stream B, T and M~ words
    assign in_stream      = (state == MULTIPLY) & ~prologue & (cycle <= slot_last);
    assign in_modulus     = (state == MULTIPLY) & ~prologue & (cycle >= 7'd2) & (modulus_slot <= slot_last) & modulus_read_slot;
    assign modulus_region = (step == REDUCE) ? 8'h00 : 8'h40;
    assign t_read         = in_stream & read_slot & (iteration != 8'd0);
    assign p_stream_read  = t_read | (in_stream & read_slot & b_from_p);

    assign stream_first  = in_stream & (cycle == 7'd0);
    assign stream_last   = in_stream & read_slot & (slot_word == words);
    assign stream_t_zero = iteration == 8'd0;
    assign stream_bank   = base_bank ^ slot_word[0];
    assign stream_write  = in_stream & read_slot & ~reduce_first;
    assign stream_q_load = in_stream & (cycle == 7'd0) & ~reduce_second;
    assign stream_word   = slot_word;

    // Fetch the next A word in the last cycle of an iteration
    assign a_index    = prologue ? 8'd0 : iteration + 8'd1;
    assign a_read     = (state == MULTIPLY) & (prologue | ((cycle == cycle_last) & (iteration != iteration_last)));
    assign a_load     = a_read;
    assign a_position = a_index[1:0];

    // Schedule the pass
    assign pass_active   = state == PASS;
    assign pass_limit    = (step == BASE) ? pass_first_last : pass_last;
    assign pass_end      = pass_active & (counter == pass_limit);
    assign read_word     = counter[8:1];
    assign write_word    = counter[8:1] - 8'd1;
    assign pass_read     = pass_active & ~counter[0];
    assign pass_write    = pass_active & counter[0] & (counter >= 9'd3);
    assign k_regions     = (step == BASE) ? 2'd3 : 2'd2;
    assign l_pass_read   = pass_read & (pass_read_address[7:6] == 2'd0);
    assign l_pass_write  = pass_write & (pass_write_address[7:6] == 2'd0);
    assign k_pass_read   = pass_read & ~pass_read_done;
    assign k_pass_write  = pass_write & ~pass_write_done;
    assign x_pass_read   = pass_read & (read_word <= EXPONENT_LAST);
    assign x_pass_write  = pass_write & (write_word <= EXPONENT_LAST);
    assign target_l1     = (step == BASE) | ((step == CROSS) & ~ladder_bit) | ((step == SQUARE) & ladder_bit);
    assign copy_bank     = write_word[0];

    // Walk M, M~ and R^2 in the constant bank
    // The read and write addresses are stepped one request ahead, so that the bank address pins see a register.
    // Words 0 to w of each region are walked, and the walk stops at the end of the last region.
    assign pass_read_done  = pass_read_address[7:6] == k_regions;
    assign pass_write_done = pass_write_address[7:6] == k_regions;

    // Gate the addresses
    // The gate stays open until both addresses are back at zero, because the clear after a pass needs an edge.
    assign address_enable = pass_active | (pass_read_address != 8'h00) | (pass_write_address != 8'h00);

    pka_clock_gate u_gate_pass_addresses (
        .clk         (clk),
        .enable      (address_enable),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        if (!pass_active) begin
            pass_read_address  <= 8'h00;
            pass_write_address <= 8'h00;
        end else begin
            if (pass_read && !pass_read_done) begin
                if (pass_read_address[5:0] == words) begin
                    pass_read_address <= {pass_read_address[7:6] + 2'd1, 6'd0};
                end else begin
                    pass_read_address <= pass_read_address + 8'd1;
                end
            end
            if (pass_write && !pass_write_done) begin
                if (pass_write_address[5:0] == words) begin
                    pass_write_address <= {pass_write_address[7:6] + 2'd1, 6'd0};
                end else begin
                    pass_write_address <= pass_write_address + 8'd1;
                end
            end
        end
    end

    // Pick the exponent bit of the next ladder step
    assign capture_index = ((step == BASE) | (step == ONE)) ? bit_index : bit_index_less;
    assign bit_select    = capture_index[5:0];
    assign capture       = pass_active & (step != BASE) & (counter == {2'b00, capture_index[11:6], 1'b1} + 9'd2);

    // Read Z and M for the final subtraction
    assign subtract_read = (state == SUBTRACT) & ~counter[0] & (read_word <= {2'b00, words});
    assign sub_valid     = subtract_read;
    assign sub_first     = subtract_read & (read_word == 8'd0);
    assign sub_last      = subtract_read & (read_word == {2'b00, words});
    assign sub_bank      = n_odd ^ read_word[0];
    assign sub_word      = read_word[5:0];

    // Decode window accesses
    assign erasing       = state == ERASE;
    assign window_active = win_req & (state == IDLE);
    assign window_to_x   = win_operand >= 3'd3;
    assign window_read   = window_active & ~win_write;
    assign window_write  = window_active & win_write;

    always_comb begin
        case (win_operand)
            3'd1:    window_address = {2'b01, win_word};
            3'd2:    window_address = {2'b10, win_word};
            3'd4:    window_address = {2'b01, win_word};
            3'd5:    window_address = {1'b1, ~final_borrow, win_word};
            default: window_address = {2'b00, win_word};
        endcase
    end

    // Drive the constant bank
    assign k_read          = (in_modulus) | (a_read & a_from_k) | k_pass_read | subtract_read | (window_read & ~window_to_x);
    assign k_reencode      = pass_active;
    assign k_write         = k_pass_write | erasing | (window_write & ~window_to_x);
    assign k_write_source  = erasing ? SOURCE_ZERO : (pass_active ? SOURCE_OWN : SOURCE_CURRENT);

    always_comb begin
        if (in_modulus) begin
            k_read_address = modulus_region | {2'b00, modulus_word};
        end else if (a_read) begin
            k_read_address = {2'b10, a_index[7:2]};
        end else if (pass_active) begin
            k_read_address = pass_read_address;
        end else if (state == SUBTRACT) begin
            k_read_address = read_word;
        end else begin
            k_read_address = window_address;
        end
    end

    always_comb begin
        if (erasing) begin
            k_write_address = counter[7:0];
        end else if (pass_active) begin
            k_write_address = pass_write_address;
        end else begin
            k_write_address = window_address;
        end
    end

    // Drive both ladder banks alike
    assign l_read          = (in_stream & read_slot & b_from_l) | (a_read & a_from_l) | l_pass_read;
    assign l_reencode      = pass_active;
    assign l_write         = l_pass_write | erasing;
    assign l0_write_source = erasing ? SOURCE_ZERO : (target_l1 ? SOURCE_OWN : SOURCE_NEXT);
    assign l1_write_source = erasing ? SOURCE_ZERO : (target_l1 ? SOURCE_NEXT : SOURCE_OWN);

    always_comb begin
        if (in_stream) begin
            l_read_address = {2'b00, slot_word};
        end else if (a_read) begin
            l_read_address = {2'b00, a_index[7:2]};
        end else begin
            l_read_address = read_word;
        end
    end

    assign l_write_address = erasing ? counter[7:0] : write_word;

    // Drive the partial-sum banks
    always_comb begin
        p0_read        = 1'b0;
        p1_read        = 1'b0;
        p_read_address = read_word;
        if (p_stream_read) begin
            p0_read        = ~stream_bank;
            p1_read        = stream_bank;
            p_read_address = {2'b00, slot_word};
        end else if (l_pass_read) begin
            p0_read = ~read_word[0];
            p1_read = read_word[0];
        end else if (subtract_read) begin
            p0_read = ~sub_bank;
            p1_read = sub_bank;
        end
    end

    assign p_write         = erasing;
    assign p_write_address = counter[7:0];
    assign p_write_source  = SOURCE_ZERO;

    // Drive the staging bank
    assign x_read         = (in_stream & read_slot & b_from_x) | x_pass_read | (window_read & window_to_x);
    assign x_reencode     = pass_active;
    assign x_write        = x_pass_write | erasing | (window_write & window_to_x);
    assign x_write_source = erasing ? SOURCE_ZERO : (pass_active ? SOURCE_OWN : SOURCE_CURRENT);

    always_comb begin
        if (in_stream) begin
            x_read_address = {2'b01, slot_word};
        end else if (pass_active) begin
            x_read_address = read_word;
        end else begin
            x_read_address = window_address;
        end
    end

    always_comb begin
        if (erasing) begin
            x_write_address = counter[7:0];
        end else if (pass_active) begin
            x_write_address = write_word;
        end else begin
            x_write_address = window_address;
        end
    end

    // Report mask commits and waits
    assign mask_commit  = pass_end | ((state == SETTLE) & masks_full);
    assign mask_restart = eng_abort;
    assign eng_rng_wait = (state == WAIT) | ((state == SETTLE) & ~masks_full);

    // Keep the engine clock running until the pipelines are empty
    assign engine_clock_enable = (state != IDLE) | (tail != 4'd0);

    // Size the run from the settings
    // The sizes are registered at the start, so that no path from the word count passes an adder.
    generate
        if (LANES == 2) begin : g_two_lane_sizes
            assign cycle_last_next = {cfg_words, 1'b0} + 7'd3;
            assign slot_last_next  = {cfg_words, 1'b1};
            assign drain_last_next = 6'd7;
        end else begin : g_four_lane_sizes
            assign cycle_last_next = (cfg_words >= 6'd7) ? {1'b0, cfg_words} + 7'd3 : 7'd10;
            assign slot_last_next  = {1'b0, cfg_words};
            assign drain_last_next = (cfg_words >= 6'd7) ? (cfg_words[0] ? 6'd6 : 6'd7) : cfg_words - 6'd1;
        end
    endgenerate

    // Load the sizes at the start
    pka_clock_gate u_gate_run_sizes (
        .clk         (clk),
        .enable      (start_run),
        .test_enable (scan_en),
        .gated_clk   (sizes_clk)
    );

    always_ff @(posedge sizes_clk) begin
        words           <= cfg_words;
        cycle_last      <= cycle_last_next;
        slot_last       <= slot_last_next;
        drain_last      <= drain_last_next;
        pass_last       <= (cfg_words >= 6'd16) ? {1'b0, cfg_words, 2'b00} + 9'd6 : 9'd68;
        pass_first_last <= (cfg_words >= 6'd10) ? {1'b0, cfg_words, 2'b00} + {2'b00, cfg_words, 1'b0} + 9'd8 : 9'd68;
        subtract_last   <= {2'b00, cfg_words, 1'b0} + 9'd6;
    end

    assign n_odd       = ~cycle_last[0];
    assign digits_last = {words, 2'b01};

    // Step through the run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= FLUSH;
            step           <= BASE;
            prologue       <= 1'b0;
            iteration      <= 8'd0;
            cycle          <= 7'd0;
            counter        <= 9'd0;
            eng_busy       <= 1'b0;
            eng_ready      <= 1'b0;
            eng_done       <= 1'b0;
        end else begin
            eng_done <= 1'b0;
            if (eng_abort) begin
                state    <= FLUSH;
                counter  <= 9'd0;
                eng_busy <= 1'b0;
                eng_ready <= 1'b0;
            end else begin
                case (state)
                    FLUSH: begin
                        counter <= counter + 9'd1;
                        if (counter == 9'd15) begin
                            state   <= SETTLE;
                            counter <= 9'd0;
                        end
                    end
                    SETTLE: begin
                        if (masks_full) begin
                            state   <= ERASE;
                            counter <= 9'd0;
                        end
                    end
                    ERASE: begin
                        counter <= counter + 9'd1;
                        if (counter == 9'd255) begin
                            state     <= IDLE;
                            counter   <= 9'd0;
                            eng_ready <= 1'b1;
                        end
                    end
                    IDLE: begin
                        if (eng_start) begin
                            state          <= MULTIPLY;
                            step           <= BASE;
                            prologue       <= 1'b1;
                            iteration      <= 8'd0;
                            cycle          <= 7'd0;
                            eng_busy       <= 1'b1;
                        end
                    end
                    MULTIPLY: begin
                        if (prologue) begin
                            prologue <= 1'b0;
                        end else if (cycle == cycle_last) begin
                            cycle <= 7'd0;
                            if (iteration == iteration_last) begin
                                state   <= DRAIN;
                                counter <= 9'd0;
                            end else begin
                                iteration <= iteration + 8'd1;
                            end
                        end else begin
                            cycle <= cycle + 7'd1;
                        end
                    end
                    DRAIN: begin
                        counter <= counter + 9'd1;
                        if (counter == {3'b000, drain_last}) begin
                            counter <= 9'd0;
                            if (step == LEAVE) begin
                                state     <= MULTIPLY;
                                step      <= REDUCE;
                                prologue  <= 1'b1;
                                iteration <= 8'd0;
                            end else if (step == REDUCE) begin
                                state <= SUBTRACT;
                            end else if (masks_full) begin
                                state <= PASS;
                            end else begin
                                state <= WAIT;
                            end
                        end
                    end
                    WAIT: begin
                        if (masks_full) begin
                            state   <= PASS;
                            counter <= 9'd0;
                        end
                    end
                    PASS: begin
                        counter <= counter + 9'd1;
                        if (pass_end) begin
                            state     <= MULTIPLY;
                            prologue  <= 1'b1;
                            iteration <= 8'd0;
                            counter   <= 9'd0;
                            case (step)
                                BASE:   step <= ONE;
                                ONE:    step <= CROSS;
                                CROSS:  step <= SQUARE;
                                default: begin
                                    if (bit_index == 12'd0) begin
                                        step <= LEAVE;
                                    end else begin
                                        step <= CROSS;
                                    end
                                end
                            endcase
                        end
                    end
                    SUBTRACT: begin
                        counter <= counter + 9'd1;
                        if (counter == subtract_last) begin
                            state    <= IDLE;
                            eng_busy <= 1'b0;
                            eng_done <= 1'b1;
                        end
                    end
                    default: begin
                        state <= FLUSH;
                    end
                endcase
            end
        end
    end

    // Step the bit index
    // The gate opens in reset too, because a simulator that starts with the reset low gives the flops no reset edge.
    assign index_enable = !rst_n | start_run | pass_end;

    pka_clock_gate u_gate_bit_index (
        .clk         (clk),
        .enable      (index_enable),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_index      <= 12'd0;
            bit_index_less <= 12'hfff;
        end else if (start_run) begin
            bit_index      <= cfg_explen - 12'd1;
            bit_index_less <= cfg_explen - 12'd2;
        end else if (pass_end && !eng_abort && step != BASE && step != ONE && step != CROSS
                     && bit_index != 12'd0) begin
            bit_index      <= bit_index_less;
            bit_index_less <= bit_index_less - 12'd1;
        end
    end

    // Keep the next mask's bit at the exponent position
    always_ff @(posedge clk) begin
        if (mask_load && mask_bank == X_BANK && mask_half == capture_index[5]) begin
            mask_bit <= mask_word[capture_index[4:0]];
        end
    end

    // Track the exponent bits
    // The pass after R1 takes no bit, because its mask was drawn before the run set the bit index.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ladder_bit <= 1'b0;
            next_bit   <= 1'b0;
        end else begin
            if (capture) begin
                next_bit <= exponent_masked_bit ^ mask_bit;
            end
            if (pass_end & (step != CROSS)) begin
                ladder_bit <= next_bit;
            end
        end
    end

    // Answer window accesses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_write_done <= 1'b0;
            window_read_1     <= 1'b0;
            window_read_2     <= 1'b0;
            window_read_3     <= 1'b0;
            window_from_x     <= 1'b0;
        end else begin
            window_write_done <= win_req & (win_write | (state != IDLE));
            window_read_1     <= window_read;
            window_read_2     <= window_read_1;
            window_read_3     <= window_read_2;
            if (window_active) begin
                window_from_x <= window_to_x;
            end
        end
    end

    assign win_ack = window_write_done | window_read_3;

    // Count down the clock tail
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= 4'd0;
        end else if (state != IDLE) begin
            tail <= 4'd15;
        end else if (tail != 4'd0) begin
            tail <= tail - 4'd1;
        end
    end

endmodule
