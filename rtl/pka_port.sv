// Register port, pclk side

module pka_port (
    input  logic        pclk,
    input  logic        rst_pclk_n,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_irq,
    output logic        port_request,
    output logic        port_write,
    output logic [7:0]  port_address,
    output logic [31:0] port_wdata,
    input  logic        regs_ack,
    input  logic [31:0] regs_rdata,
    input  logic        regs_irq
);

    logic engine_running;
    logic ack_synced;
    logic irq_synced;
    logic armed;
    logic accept;
    logic complete;
    logic complete_enable;
    logic accept_clk;
    logic complete_clk;

    // Copy the engine reset
    pka_sync u_engine_reset_sync (
        .clk      (pclk),
        .rst_n    (rst_pclk_n),
        .clear    (1'b0),
        .data_in  (rst_n),
        .data_out (engine_running)
    );

    // Synchronize the acknowledge, cleared while the engine is in reset
    pka_sync u_ack_sync (
        .clk      (pclk),
        .rst_n    (rst_pclk_n),
        .clear    (!engine_running),
        .data_in  (regs_ack),
        .data_out (ack_synced)
    );

    // Synchronize the interrupt
    pka_sync u_irq_sync (
        .clk      (pclk),
        .rst_n    (rst_pclk_n),
        .clear    (1'b0),
        .data_in  (regs_irq),
        .data_out (irq_synced)
    );

    // Arm for a new request once reg_req has been seen low. The flop has no reset so that it keeps
    // sampling reg_req through a port reset, because a request held high across a reset must not run twice.
    always_ff @(posedge pclk) begin
        if (accept) begin
            armed <= 1'b0;
        end else if (!reg_req) begin
            armed <= 1'b1;
        end
    end

    // Take a request only when both sides are idle
    assign accept = reg_req && armed && !port_request && !ack_synced && !reg_ack && engine_running;
    assign complete = port_request && ack_synced && engine_running;

    // Hold address and data for the engine side
    pka_clock_gate u_gate_request (
        .clk         (pclk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (accept_clk)
    );

    always_ff @(posedge accept_clk) begin
        port_write <= reg_write;
        port_address <= reg_addr;
        port_wdata <= reg_wdata;
    end

    // Raise and drop the request level
    always_ff @(posedge pclk or negedge rst_pclk_n) begin
        if (!rst_pclk_n) begin
            port_request <= 1'b0;
        end else if (accept) begin
            port_request <= 1'b1;
        end else if (complete) begin
            port_request <= 1'b0;
        end
    end

    // Acknowledge and capture the read data
    always_ff @(posedge pclk or negedge rst_pclk_n) begin
        if (!rst_pclk_n) begin
            reg_ack <= 1'b0;
        end else if (complete) begin
            reg_ack <= 1'b1;
        end else if (!reg_req || !engine_running) begin
            reg_ack <= 1'b0;
        end
    end

    // Open the gate in reset too, because a simulator that starts with the reset low gives the flops no reset edge
    assign complete_enable = !rst_pclk_n || complete;

    pka_clock_gate u_gate_read_data (
        .clk         (pclk),
        .enable      (complete_enable),
        .test_enable (scan_en),
        .gated_clk   (complete_clk)
    );

    always_ff @(posedge complete_clk or negedge rst_pclk_n) begin
        if (!rst_pclk_n) begin
            reg_rdata <= '0;
        end else begin
            reg_rdata <= regs_rdata;
        end
    end

    // Register the interrupt output
    always_ff @(posedge pclk or negedge rst_pclk_n) begin
        if (!rst_pclk_n) begin
            reg_irq <= 1'b0;
        end else begin
            reg_irq <= irq_synced;
        end
    end

endmodule
