// Operand select and result path

module pka_datapath #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [2:0]  b_source,
    input  logic [1:0]  a_source,
    input  logic        n_odd,
    input  logic [15:0] mprime,
    input  logic        stream_first,
    input  logic        stream_last,
    input  logic        stream_t_zero,
    input  logic        stream_bank,
    input  logic        stream_half,
    input  logic        stream_write,
    input  logic        stream_q_load,
    input  logic [5:0]  stream_word,
    input  logic        a_load,
    input  logic [1:0]  a_position,
    input  logic        sub_valid,
    input  logic        sub_first,
    input  logic        sub_last,
    input  logic        sub_bank,
    input  logic [5:0]  sub_word,
    input  logic        copy_bank,
    input  logic        window_from_x,
    input  logic [5:0]  bit_select,
    input  logic [63:0] k_data,
    input  logic [63:0] l0_data,
    input  logic [63:0] l1_data,
    input  logic [63:0] p0_data,
    input  logic [63:0] p1_data,
    input  logic [63:0] x_data,
    output logic [LANES-1:0][15:0] a_digit,
    output logic [16*LANES-1:0] b_word,
    output logic [16*LANES-1:0] t_word,
    output logic [16*LANES-1:0] m_word,
    output logic        q_load,
    output logic        lane_first,
    input  logic [16*LANES-1:0] digit_sum,
    input  logic [16*LANES-1:0] digit_carry,
    output logic        p0_write,
    output logic        p1_write,
    output logic [7:0]  p_address,
    output logic [63:0] p_data,
    output logic        x_write,
    output logic [7:0]  x_address,
    output logic [63:0] x_write_data,
    output logic [63:0] copy_data,
    output logic [63:0] window_data,
    output logic        exponent_masked_bit,
    output logic        final_borrow
);

    localparam int WIDTH = 16 * LANES;

    // T_out is complete one stage later with two lanes, because a word is then resolved in two halves.
    localparam int REALIGN = (LANES == 2) ? 11 : 10;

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

    logic [8:1]                   first_pipe;
    logic [REALIGN:1]             last_pipe;
    logic [3:1]                   t_zero_pipe;
    logic [REALIGN+1:1]           bank_pipe;
    logic [REALIGN+1:1]           write_pipe;
    logic [5:1]                   q_load_pipe;
    logic [REALIGN+1:1][5:0]      word_pipe;
    logic [4:1]                   a_load_pipe;
    logic [3:1][1:0]              a_position_pipe;
    logic [6:1]                   sub_valid_pipe;
    logic [4:1]                   sub_first_pipe;
    logic [4:1]                   sub_last_pipe;
    logic [3:1]                   sub_bank_pipe;
    logic [6:1][5:0]              sub_word_pipe;
    logic [63:0]                  p_read;
    logic [63:0]                  b_full;
    logic [63:0]                  t_full;
    logic [63:0]                  a_word;
    logic [15:0]                  a_selected;
    logic [15:0]                  a_staged;
    logic [64:0]                  resolved_64;
    logic [WIDTH:0]               resolved;
    logic                         resolve_carry;
    logic [WIDTH-1:0]             s_word;
    logic                         carry_in;
    logic [63:0]                  out_word;
    logic [63:0]                  out_delayed;
    logic                         write_delay;
    logic                         write_valid;
    logic                         write_bank;
    logic [5:0]                   write_word;
    logic [63:0]                  z_operand;
    logic [63:0]                  m_operand;
    logic [64:0]                  difference;
    logic                         sub_carry;
    logic [63:0]                  z_result;
    logic [63:0]                  d_result;
    logic                         stage_clk;
    logic                         operand_clk;
    logic                         result_clk;

    // Add two words and a carry, a byte at a time
    // Each byte is added both without and with a carry in, and the carries then only select. No adder is then longer
    // than a byte, and a carry loop around the sum passes eight selects, however the adders are built.
    function automatic logic [64:0] select_add(input logic [63:0] x, input logic [63:0] y, input logic carry);
        logic [8:0]  plain;
        logic [8:0]  plus_one;
        logic [64:0] sum;
        logic        byte_carry;

        byte_carry = carry;
        for (int k = 0; k < 8; k++) begin
            plain         = {1'b0, x[8*k +: 8]} + {1'b0, y[8*k +: 8]};
            plus_one      = {1'b0, x[8*k +: 8]} + {1'b0, y[8*k +: 8]} + 9'd1;
            sum[8*k +: 8] = byte_carry ? plus_one[7:0] : plain[7:0];
            byte_carry    = byte_carry ? plus_one[8] : plain[8];
        end
        sum[64] = byte_carry;
        return sum;
    endfunction

    // Delay the tokens to their stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pipe      <= '0;
            last_pipe       <= '0;
            t_zero_pipe     <= '0;
            bank_pipe       <= '0;
            write_pipe      <= '0;
            q_load_pipe     <= '0;
            word_pipe       <= '0;
            a_load_pipe     <= '0;
            a_position_pipe <= '0;
            sub_valid_pipe  <= '0;
            sub_first_pipe  <= '0;
            sub_last_pipe   <= '0;
            sub_bank_pipe   <= '0;
            sub_word_pipe   <= '0;
        end else begin
            first_pipe      <= {first_pipe[7:1], stream_first};
            last_pipe       <= {last_pipe[REALIGN-1:1], stream_last};
            t_zero_pipe     <= {t_zero_pipe[2:1], stream_t_zero};
            bank_pipe       <= {bank_pipe[REALIGN:1], stream_bank};
            write_pipe      <= {write_pipe[REALIGN:1], stream_write};
            q_load_pipe     <= {q_load_pipe[4:1], stream_q_load};
            word_pipe       <= {word_pipe[REALIGN:1], stream_word};
            a_load_pipe     <= {a_load_pipe[3:1], a_load};
            a_position_pipe <= {a_position_pipe[2:1], a_position};
            sub_valid_pipe  <= {sub_valid_pipe[5:1], sub_valid};
            sub_first_pipe  <= {sub_first_pipe[3:1], sub_first};
            sub_last_pipe   <= {sub_last_pipe[3:1], sub_last};
            sub_bank_pipe   <= {sub_bank_pipe[2:1], sub_bank};
            sub_word_pipe   <= {sub_word_pipe[5:1], sub_word};
        end
    end

    // Select the B and T streams
    assign p_read = bank_pipe[3] ? p1_data : p0_data;

    always_comb begin
        case (b_source)
            B_ONE:   b_full = first_pipe[3] ? 64'd1 : 64'd0;
            B_RADIX: b_full = first_pipe[3] ? 64'h10000 : 64'd0;
            B_X:     b_full = x_data;
            B_L0:    b_full = l0_data;
            B_L1:    b_full = l1_data;
            B_P:     b_full = p_read;
            default: b_full = 64'd0;
        endcase
    end

    assign t_full = t_zero_pipe[3] ? 64'd0 : p_read;

    // Select the A digit
    always_comb begin
        case (a_source)
            A_K:     a_word = k_data;
            A_L0:    a_word = l0_data;
            A_L1:    a_word = l1_data;
            default: a_word = 64'd0;
        endcase
    end

    always_comb begin
        case (a_position_pipe[3])
            2'd0:    a_selected = a_word[15:0];
            2'd1:    a_selected = a_word[31:16];
            2'd2:    a_selected = a_word[47:32];
            default: a_selected = a_word[63:48];
        endcase
    end

    // Stage the A digit, then broadcast it
    // Each lane takes its own copy of the digit, so that no register drives the partial products of all lanes.
    // Each copy has its own gate beside it for the same reason.
    pka_clock_gate u_gate_a_stage (
        .clk         (clk),
        .enable      (a_load_pipe[3]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        a_staged <= (a_source == A_MPRIME) ? mprime : a_selected;
    end

    for (genvar k = 0; k < LANES; k++) begin : g_a_copy
        logic copy_clk;

        pka_clock_gate u_gate_a_digit (
            .clk         (clk),
            .enable      (a_load_pipe[4]),
            .test_enable (scan_en),
            .gated_clk   (copy_clk)
        );

        always_ff @(posedge copy_clk) begin
            a_digit[k] <= a_staged;
        end
    end

    // Steer the lane controls
    assign q_load     = q_load_pipe[5];
    assign lane_first = first_pipe[7];

    // Resolve the lane pairs
    assign carry_in    = resolve_carry & ~first_pipe[8];
    assign resolved_64 = select_add(64'(digit_sum), 64'(digit_carry), carry_in);
    assign resolved    = resolved_64[WIDTH:0];

    always_ff @(posedge clk) begin
        s_word        <= resolved[WIDTH-1:0];
        resolve_carry <= resolved[WIDTH];
    end

    generate
        if (LANES == 2) begin : g_two_lanes
            logic [5:1]  half_pipe;
            logic [31:0] previous_half;
            logic [15:0] older_digit;
            logic [31:0] unused_resolved;

            assign unused_resolved = resolved_64[64:33];

            // Delay the half select
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    half_pipe <= '0;
                end else begin
                    half_pipe <= {half_pipe[4:1], stream_half};
                end
            end

            // Split each word into two slots
            assign b_word = half_pipe[3] ? b_full[63:32] : b_full[31:0];
            assign t_word = half_pipe[3] ? t_full[63:32] : t_full[31:0];
            // Force the top half of the last M~ word to zero, because the next A word from K replaces the input
            // register before that half is taken. Digits 4w+2 and 4w+3 of M~ and M are always zero.
            assign m_word = half_pipe[5] ? (last_pipe[6] ? 32'd0 : k_data[63:32]) : k_data[31:0];

            // Keep the last two resolved halves
            always_ff @(posedge clk) begin
                previous_half <= s_word;
                older_digit   <= previous_half[31:16];
            end

            // Shift the result down one digit
            assign out_word = {last_pipe[REALIGN] ? 16'd0 : s_word[15:0], previous_half, older_digit};
        end else begin : g_four_lanes
            logic        unused_stream_half;
            logic [47:0] previous_word;

            assign unused_stream_half = stream_half;

            // Pass whole words
            assign b_word = b_full;
            assign t_word = t_full;
            assign m_word = k_data;

            // Keep the last resolved word
            always_ff @(posedge clk) begin
                previous_word <= s_word[63:16];
            end

            // Shift the result down one digit
            assign out_word = {last_pipe[REALIGN] ? 16'd0 : s_word[15:0], previous_word};
        end
    endgenerate

    // Add one stage when needed so that the read-to-write distance and N differ in parity.
    // Each cycle then has at most one read on one P bank and one write on the other.
    always_ff @(posedge clk) begin
        out_delayed <= out_word;
    end

    assign write_delay = (LANES == 2) ? n_odd : ~n_odd;
    assign write_valid = write_delay ? write_pipe[REALIGN+1] : write_pipe[REALIGN];
    assign write_bank  = (write_delay ? bank_pipe[REALIGN+1] : bank_pipe[REALIGN]) ^ n_odd;
    assign write_word  = write_delay ? word_pipe[REALIGN+1] : word_pipe[REALIGN];
    assign p0_write    = write_valid & ~write_bank;
    assign p1_write    = write_valid & write_bank;
    assign p_address   = {2'b00, write_word};
    assign p_data      = write_delay ? out_delayed : out_word;

    // Take Z and M for the final subtraction
    pka_clock_gate u_gate_sub_operands (
        .clk         (clk),
        .enable      (sub_valid_pipe[3]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        z_operand <= sub_bank_pipe[3] ? p1_data : p0_data;
        m_operand <= k_data;
    end

    // Subtract M from Z
    assign difference = select_add(z_operand, ~m_operand, sub_first_pipe[4] | sub_carry);

    pka_clock_gate u_gate_sub_results (
        .clk         (clk),
        .enable      (sub_valid_pipe[4]),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        z_result <= z_operand;
        d_result <= difference[63:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sub_carry    <= 1'b0;
            final_borrow <= 1'b0;
        end else if (sub_valid_pipe[4]) begin
            sub_carry <= difference[64];
            if (sub_last_pipe[4]) begin
                final_borrow <= ~difference[64];
            end
        end
    end

    // Write Z, then D, to the staging bank
    assign x_write      = sub_valid_pipe[5] | sub_valid_pipe[6];
    assign x_address    = sub_valid_pipe[5] ? {2'b10, sub_word_pipe[5]} : {2'b11, sub_word_pipe[6]};
    assign x_write_data = sub_valid_pipe[5] ? z_result : d_result;

    // Route the pass copy and window data
    assign copy_data   = copy_bank ? p1_data : p0_data;
    assign window_data = window_from_x ? x_data : k_data;

    // Pick the exponent bit, still under the next mask
    assign exponent_masked_bit = x_data[bit_select];

endmodule
