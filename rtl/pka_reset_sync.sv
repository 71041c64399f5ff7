// Reset synchronizer

module pka_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic [1:0] stage;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // Let the pin through in scan mode so the tester controls every reset
    assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
