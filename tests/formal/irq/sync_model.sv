// Synchronizer models

// Level synchronizer. The first stage takes either the input at this edge or, when the change came close before it
// and resolves late, the input at the previous edge. A change is then on data_out at the STAGES-th edge after it
// (counting the first edge that follows the change as one), or one edge later, which is STAGES-1 or STAGES whole
// cycles after that first edge. An edge of the other clock in the same step as this edge counts as after it.
module pka_sync #(
    parameter int WIDTH = 1,
    parameter int STAGES = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage [STAGES];
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] late;

    // Choose the resolution of each bit
    for (genvar i = 0; i < WIDTH; i++) begin : g_late
        free_bit u_late (
            .value (late[i])
        );
    end

    // Shift the level through the chain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= '0;
            for (int i = 0; i < STAGES; i++) begin
                stage[i] <= '0;
            end
        end else begin
            previous <= data_in;
            if (clear) begin
                for (int i = 0; i < STAGES; i++) begin
                    stage[i] <= '0;
                end
            end else begin
                stage[0] <= (late & previous) | (~late & data_in);
                for (int i = 1; i < STAGES; i++) begin
                    stage[i] <= stage[i-1];
                end
            end
        end
    end

    assign data_out = stage[STAGES-1];

endmodule

// Reset synchronizer. The first edge after the release may leave the first stage low, so the synchronized reset
// releases on the second or the third edge.
module pka_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic [1:0] stage;
    logic       released;
    logic       late;

    free_bit u_late (
        .value (late)
    );

    // Assert at once, release on the second or third edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 2'b00;
            released <= 1'b0;
        end else begin
            stage <= {stage[0], released || !late};
            released <= 1'b1;
        end
    end

    assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
