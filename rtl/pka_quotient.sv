// Quotient digit

module pka_quotient #(
    parameter int COPIES = 4
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    load,
    input  logic [15:0]             low_sum,
    input  logic [15:0]             low_carry,
    output logic [COPIES-1:0][15:0] q_digit
);

    logic [8:0]  low_byte;
    logic [7:0]  high_plain;
    logic [7:0]  high_plus_one;
    logic [15:0] q_next;

    // Resolve lane 0's low pair
    // The high byte is added both without and with the low byte's carry, which then only selects, so that the adder
    // stays short however it is built.
    assign low_byte      = {1'b0, low_sum[7:0]} + {1'b0, low_carry[7:0]};
    assign high_plain    = low_sum[15:8] + low_carry[15:8];
    assign high_plus_one = low_sum[15:8] + low_carry[15:8] + 8'd1;
    assign q_next        = {low_byte[8] ? high_plus_one : high_plain, low_byte[7:0]};

    // Load one copy for each lane
    // The copies hold the same value and are kept apart, so that each drives the partial products of one lane only.
    // Each copy has its own gate beside it for the same reason.
    for (genvar k = 0; k < COPIES; k++) begin : g_copy
        logic copy_clk;

        pka_clock_gate u_gate_copy (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (copy_clk)
        );

        always_ff @(posedge copy_clk) begin
            q_digit[k] <= q_next;
        end
    end

endmodule
