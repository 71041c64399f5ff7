// Clock gate model

// The proofs read this module in place of the kit cell, which has no formal model.
module pka_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic enable_latched;

    // Latch the enable while the clock is low
    always_latch begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule
