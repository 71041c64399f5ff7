// Multiplier lane

module pka_lane #(
    parameter bit FIRST = 1'b0
) (
    input  logic        clk,
    input  logic [15:0] a_digit,
    input  logic [15:0] q_digit,
    input  logic [15:0] b_digit,
    input  logic [15:0] t_digit,
    input  logic [15:0] m_digit,
    input  logic        first_word,
    input  logic [18:0] carry_in_sum,
    input  logic [18:0] carry_in_carry,
    output logic [18:0] carry_out_sum,
    output logic [18:0] carry_out_carry,
    output logic [15:0] low_sum,
    output logic [15:0] low_carry,
    output logic [15:0] digit_sum,
    output logic [15:0] digit_carry
);

    localparam int WIDTH = 35;

    logic [15:0]      b_operand;
    logic [15:0]      t_operand;
    logic [15:0]      m_operand;
    logic [23:0]      ab_low;
    logic [23:0]      ab_high;
    logic [15:0]      t_delayed;
    logic [31:0]      ab_row_low;
    logic [31:0]      ab_row_high;
    logic [31:0]      t_row;
    logic [31:0]      partial_sum;
    logic [23:0]      partial_majority;
    logic [31:0]      held_sum;
    logic [24:1]      held_carry;
    logic [31:0]      aligned_sum;
    logic [24:1]      aligned_carry;
    logic [WIDTH-1:0] aligned_sum_row;
    logic [WIDTH-1:0] aligned_carry_row;
    logic [23:0]      qm_low;
    logic [23:0]      qm_high;
    logic [WIDTH-1:0] qm_row_low;
    logic [WIDTH-1:0] qm_row_high;
    logic [WIDTH-1:0] own_sum_1;
    logic [WIDTH-1:0] own_carry_1;
    logic [WIDTH-1:0] own_sum;
    logic [WIDTH-1:0] own_carry;
    logic [WIDTH-1:0] incoming_sum;
    logic [WIDTH-1:0] incoming_carry;
    logic [WIDTH-1:0] merge_sum_1;
    logic [WIDTH-1:0] merge_carry_1;
    logic [WIDTH-1:0] total_sum;
    logic [WIDTH-2:0] total_majority;
    logic [15:1]      digit_carry_high;

    // Register the operand digits
    always_ff @(posedge clk) begin
        b_operand <= b_digit;
        t_operand <= t_digit;
        m_operand <= m_digit;
    end

    // Multiply a by both halves of b
    always_ff @(posedge clk) begin
        ab_low    <= a_digit * b_operand[7:0];
        ab_high   <= a_digit * b_operand[15:8];
        t_delayed <= t_operand;
    end

    // Compress a*b and t into one pair
    // No two of the three rows overlap above bit 23, so the carry vector ends at bit 24.
    assign ab_row_low       = {8'd0, ab_low};
    assign ab_row_high      = {ab_high, 8'd0};
    assign t_row            = {16'd0, t_delayed};
    assign partial_sum      = ab_row_low ^ ab_row_high ^ t_row;
    assign partial_majority = (ab_row_low[23:0] & ab_row_high[23:0]) | (ab_row_low[23:0] & t_row[23:0]) | (ab_row_high[23:0] & t_row[23:0]);

    // Give the quotient unit the low pair
    assign low_sum   = partial_sum[15:0];
    assign low_carry = {partial_majority[14:0], 1'b0};

    // Hold the pair while q is resolved
    always_ff @(posedge clk) begin
        held_sum      <= partial_sum;
        held_carry    <= partial_majority;
        aligned_sum   <= held_sum;
        aligned_carry <= held_carry;
    end

    // Multiply q by both halves of m~
    always_ff @(posedge clk) begin
        qm_low  <= q_digit * m_operand[7:0];
        qm_high <= q_digit * m_operand[15:8];
    end

    // Compress the lane's own four rows
    assign qm_row_low        = WIDTH'(qm_low);
    assign qm_row_high       = WIDTH'(qm_high) << 8;
    assign aligned_sum_row   = WIDTH'(aligned_sum);
    assign aligned_carry_row = WIDTH'({aligned_carry, 1'b0});
    assign own_sum_1         = aligned_sum_row ^ aligned_carry_row ^ qm_row_low;
    assign own_carry_1       = ((aligned_sum_row & aligned_carry_row) | (aligned_sum_row & qm_row_low) | (aligned_carry_row & qm_row_low)) << 1;
    assign own_sum           = own_sum_1 ^ own_carry_1 ^ qm_row_high;
    assign own_carry         = ((own_sum_1 & own_carry_1) | (own_sum_1 & qm_row_high) | (own_carry_1 & qm_row_high)) << 1;

    // Take the incoming pair
    generate
        if (FIRST) begin : g_wrap
            logic [18:0] wrap_sum;
            logic [18:0] wrap_carry;

            // Lane 0 takes the last lane's pair of the previous word through a register.
            always_ff @(posedge clk) begin
                wrap_sum   <= carry_in_sum;
                wrap_carry <= carry_in_carry;
            end
            assign incoming_sum   = first_word ? '0 : WIDTH'(wrap_sum);
            assign incoming_carry = first_word ? '0 : WIDTH'(wrap_carry);
        end else begin : g_chain
            logic unused_first_word;

            assign unused_first_word = first_word;
            assign incoming_sum      = WIDTH'(carry_in_sum);
            assign incoming_carry    = WIDTH'(carry_in_carry);
        end
    endgenerate

    // Merge with the incoming pair
    assign merge_sum_1    = own_sum ^ own_carry ^ incoming_sum;
    assign merge_carry_1  = ((own_sum & own_carry) | (own_sum & incoming_sum) | (own_carry & incoming_sum)) << 1;
    assign total_sum      = merge_sum_1 ^ merge_carry_1 ^ incoming_carry;
    assign total_majority = (merge_sum_1[WIDTH-2:0] & merge_carry_1[WIDTH-2:0]) | (merge_sum_1[WIDTH-2:0] & incoming_carry[WIDTH-2:0]) | (merge_carry_1[WIDTH-2:0] & incoming_carry[WIDTH-2:0]);

    // Pass the high part on
    assign carry_out_sum   = total_sum[WIDTH-1:16];
    assign carry_out_carry = total_majority[WIDTH-2:15];

    // Register the lane digit
    // The carry vector is the majority shifted up one bit, so its bit 0 is always zero and is not registered.
    always_ff @(posedge clk) begin
        digit_sum        <= total_sum[15:0];
        digit_carry_high <= total_majority[14:0];
    end

    assign digit_carry = {digit_carry_high, 1'b0};

endmodule
