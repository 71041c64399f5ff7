// Formal clock and free bits

// The proof reads this file with the Verilog frontend, because $global_clock and $anyseq are formal extensions
// that the SystemVerilog frontend does not take.
module formal_clock (
    output reg gclk
);

    initial gclk = 1'b0;

    // Toggle in every solver step
    always @($global_clock) begin
        gclk <= !gclk;
    end

endmodule

module free_bit (
    output wire value
);

    assign value = $anyseq;

endmodule
