// Mask word draw

module pka_mask (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    input  logic        rng_valid,
    input  logic [31:0] rng_data,
    output logic        rng_ready,
    output logic        mask_load,
    output logic [2:0]  mask_bank,
    output logic        mask_half,
    output logic [31:0] mask_word,
    output logic        masks_full
);

    // Six banks of two 32-bit halves each
    localparam logic [3:0] SLOTS = 4'd12;

    logic [3:0] slot;
    logic [3:0] slot_next;
    logic       take;
    logic       draw_clk;

    // Count the slots drawn
    assign take      = rng_valid & rng_ready;
    assign slot_next = restart ? 4'd0 : slot + 4'(take);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot      <= 4'd0;
            rng_ready <= 1'b0;
            mask_load <= 1'b0;
        end else begin
            slot      <= slot_next;
            rng_ready <= slot_next < SLOTS;
            mask_load <= take & ~restart;
        end
    end

    // Broadcast the word with its slot
    pka_clock_gate u_gate_draw (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (draw_clk)
    );

    always_ff @(posedge draw_clk) begin
        mask_word <= rng_data;
        mask_bank <= slot[3:1];
        mask_half <= slot[0];
    end

    assign masks_full = (slot == SLOTS) & ~mask_load;

endmodule
