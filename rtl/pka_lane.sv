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

    localparam int WIDTH  = 35;
    localparam int LEVELS = 6;

    // Rows left after each 3:2 level of a 16x16 product
    localparam int ROWS [LEVELS+1] = '{16, 11, 8, 6, 4, 3, 2};

    logic [15:0]       b_operand;
    logic [15:0]       t_operand;
    logic [15:0]       m_operand;
    logic [1:0][15:0]  multiplicand;
    logic [1:0][15:0]  multiplier;
    logic [1:0][31:0]  product_sum;
    logic [1:0][31:0]  product_carry;
    logic [30:0]       ab_sum;
    logic [31:7]       ab_carry;
    logic [15:0]       t_delayed;
    logic [31:0]       ab_sum_row;
    logic [31:0]       ab_carry_row;
    logic [31:0]       t_row;
    logic [31:0]       partial_sum;
    logic [30:0]       partial_majority;
    logic [31:0]       held_sum;
    logic [31:1]       held_carry;
    logic [31:0]       aligned_sum;
    logic [31:1]       aligned_carry;
    logic [WIDTH-1:0]  aligned_sum_row;
    logic [WIDTH-1:0]  aligned_carry_row;
    logic [30:0]       qm_sum;
    logic [31:7]       qm_carry;
    logic [WIDTH-1:0]  qm_sum_row;
    logic [WIDTH-1:0]  qm_carry_row;
    logic [WIDTH-1:0]  own_sum_1;
    logic [WIDTH-1:0]  own_carry_1;
    logic [WIDTH-1:0]  own_sum;
    logic [WIDTH-1:0]  own_carry;
    logic [WIDTH-1:0]  incoming_sum;
    logic [WIDTH-1:0]  incoming_carry;
    logic [WIDTH-1:0]  merge_sum_1;
    logic [WIDTH-1:0]  merge_carry_1;
    logic [WIDTH-1:0]  total_sum;
    logic [WIDTH-2:0]  total_majority;
    logic [15:1]       digit_carry_high;

    // Register the operand digits
    always_ff @(posedge clk) begin
        b_operand <= b_digit;
        t_operand <= t_digit;
        m_operand <= m_digit;
    end

    // Reduce a*b and q*m~ to carry-save pairs
    // The products are registered as two rows without a carry-propagate adder, because every later stage adds
    // carry-save rows anyway.
    assign multiplicand = {q_digit, a_digit};
    assign multiplier   = {m_operand, b_operand};

    for (genvar p = 0; p < 2; p++) begin : g_product
        logic [31:0] partial [16];

        // Form the partial products
        for (genvar i = 0; i < 16; i++) begin : g_partial
            assign partial[i] = multiplier[p][i] ? 32'(multiplicand[p]) << i : 32'd0;
        end

        // Compress three rows into two at each level
        // A carry out of bit 31 is dropped. The rows of every level add up to the product, which is below 2^32, so
        // such a carry is always zero.
        for (genvar level = 0; level < LEVELS; level++) begin : g_level
            localparam int GROUPS = ROWS[level] / 3;

            logic [31:0] rows_in [ROWS[level]];
            logic [31:0] rows_out [ROWS[level+1]];

            if (level == 0) begin : g_first
                assign rows_in = partial;
            end else begin : g_next
                assign rows_in = g_level[level-1].rows_out;
            end

            for (genvar g = 0; g < GROUPS; g++) begin : g_group
                logic [31:0] x;
                logic [31:0] y;
                logic [31:0] z;

                assign x = rows_in[3*g];
                assign y = rows_in[3*g+1];
                assign z = rows_in[3*g+2];
                assign rows_out[2*g]   = x ^ y ^ z;
                assign rows_out[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
            end

            for (genvar r = 3 * GROUPS; r < ROWS[level]; r++) begin : g_keep
                assign rows_out[r-GROUPS] = rows_in[r];
            end
        end

        assign product_sum[p]   = g_level[LEVELS-1].rows_out[0];
        assign product_carry[p] = g_level[LEVELS-1].rows_out[1];
    end

    // Register the a*b pair
    // The tree leaves bit 31 of the sum row and bits 6:0 of the carry row at zero, so they are not registered.
    always_ff @(posedge clk) begin
        ab_sum    <= product_sum[0][30:0];
        ab_carry  <= product_carry[0][31:7];
        t_delayed <= t_operand;
    end

    // Compress a*b and t into one pair
    // The sum stays below 2^32, so the majority has no bit 31.
    assign ab_sum_row       = {1'b0, ab_sum};
    assign ab_carry_row     = {ab_carry, 7'd0};
    assign t_row            = {16'd0, t_delayed};
    assign partial_sum      = ab_sum_row ^ ab_carry_row ^ t_row;
    assign partial_majority = (ab_sum_row[30:0] & ab_carry_row[30:0]) | (ab_sum_row[30:0] & t_row[30:0]) | (ab_carry_row[30:0] & t_row[30:0]);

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

    // Register the q*m~ pair
    always_ff @(posedge clk) begin
        qm_sum   <= product_sum[1][30:0];
        qm_carry <= product_carry[1][31:7];
    end

    // Compress the lane's own four rows
    assign qm_sum_row        = WIDTH'(qm_sum);
    assign qm_carry_row      = WIDTH'({qm_carry, 7'd0});
    assign aligned_sum_row   = WIDTH'(aligned_sum);
    assign aligned_carry_row = WIDTH'({aligned_carry, 1'b0});
    assign own_sum_1         = aligned_sum_row ^ aligned_carry_row ^ qm_sum_row;
    assign own_carry_1       = ((aligned_sum_row & aligned_carry_row) | (aligned_sum_row & qm_sum_row) | (aligned_carry_row & qm_sum_row)) << 1;
    assign own_sum           = own_sum_1 ^ own_carry_1 ^ qm_carry_row;
    assign own_carry         = ((own_sum_1 & own_carry_1) | (own_sum_1 & qm_carry_row) | (own_carry_1 & qm_carry_row)) << 1;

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
