// Quotient digit

module pka_quotient (
    input  logic        clk,
    input  logic        load,
    input  logic [15:0] low_sum,
    input  logic [15:0] low_carry,
    output logic [15:0] q_digit
);

    // Resolve lane 0's low pair
    always_ff @(posedge clk) begin
        if (load) begin
            q_digit <= low_sum + low_carry;
        end
    end

endmodule
