// Masked SRAM bank

module pka_bank #(
    parameter logic [2:0] INDEX = 3'd0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        read_request,
    input  logic [7:0]  read_address,
    input  logic        read_reencode,
    input  logic        write_request,
    input  logic [7:0]  write_address,
    input  logic [1:0]  write_source,
    input  logic [63:0] write_data,
    input  logic        stream_write,
    input  logic [7:0]  stream_address,
    input  logic [63:0] stream_data,
    input  logic        mask_load,
    input  logic [2:0]  mask_bank,
    input  logic        mask_half,
    input  logic [31:0] mask_word,
    input  logic        mask_commit,
    output logic [63:0] read_data
);

    localparam logic [1:0] SOURCE_CURRENT = 2'd0;
    localparam logic [1:0] SOURCE_NEXT    = 2'd1;
    localparam logic [1:0] SOURCE_OWN     = 2'd2;
    localparam logic [1:0] SOURCE_ZERO    = 2'd3;

    logic [63:0] current_mask;
    logic [31:0] next_mask_low;
    logic [31:0] next_mask_high;
    logic [63:0] next_mask;
    logic        sram_enable;
    logic        sram_write;
    logic        sram_read;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;
    logic [63:0] sram_read_data;
    logic        read_pending;
    logic        reencode_pin;
    logic        reencode_pending;
    logic [63:0] request_data;
    logic [63:0] read_mask;
    logic        next_low_enable;
    logic        next_high_enable;
    logic        pin_enable;
    logic        write_data_enable;
    logic        next_low_clk;
    logic        next_high_clk;
    logic        current_mask_clk;
    logic        pin_clk;
    logic        write_data_clk;
    logic        read_data_clk;

    // Clock gates
    // The pin gate also stays open while a pin or token is still set, so that the edge after an access returns
    // them to idle. The address pins then hold while the bank is idle, which the SRAM ignores. The gate opens in
    // reset too, because a simulator that starts with the reset low gives the flops no reset edge.
    assign next_low_enable   = mask_load && mask_bank == INDEX && !mask_half;
    assign next_high_enable  = mask_load && mask_bank == INDEX && mask_half;
    assign pin_enable        = !rst_n | read_request | write_request | stream_write | read_reencode
                               | sram_enable | reencode_pin | read_pending | reencode_pending;
    assign write_data_enable = write_request | stream_write;

    pka_clock_gate u_gate_next_mask_low (
        .clk         (clk),
        .enable      (next_low_enable),
        .test_enable (scan_en),
        .gated_clk   (next_low_clk)
    );

    pka_clock_gate u_gate_next_mask_high (
        .clk         (clk),
        .enable      (next_high_enable),
        .test_enable (scan_en),
        .gated_clk   (next_high_clk)
    );

    pka_clock_gate u_gate_current_mask (
        .clk         (clk),
        .enable      (mask_commit),
        .test_enable (scan_en),
        .gated_clk   (current_mask_clk)
    );

    pka_clock_gate u_gate_pins (
        .clk         (clk),
        .enable      (pin_enable),
        .test_enable (scan_en),
        .gated_clk   (pin_clk)
    );

    pka_clock_gate u_gate_write_data (
        .clk         (clk),
        .enable      (write_data_enable),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    pka_clock_gate u_gate_read_data (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    // Fill and commit the masks
    always_ff @(posedge next_low_clk) begin
        next_mask_low <= mask_word;
    end

    always_ff @(posedge next_high_clk) begin
        next_mask_high <= mask_word;
    end

    assign next_mask = {next_mask_high, next_mask_low};

    always_ff @(posedge current_mask_clk) begin
        current_mask <= next_mask;
    end

    // Mask the write data
    // The erase stores zero under the current mask, so that no SRAM word is ever written unmasked.
    always_comb begin
        if (stream_write) begin
            request_data = stream_data ^ current_mask;
        end else begin
            case (write_source)
                SOURCE_CURRENT: request_data = write_data ^ current_mask;
                SOURCE_NEXT:    request_data = write_data ^ next_mask;
                SOURCE_OWN:     request_data = read_data;
                SOURCE_ZERO:    request_data = current_mask;
            endcase
        end
    end

    // Register the request at the macro pins
    always_ff @(posedge pin_clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable  <= 1'b0;
            sram_write   <= 1'b0;
            sram_read    <= 1'b0;
            sram_address <= 8'd0;
            reencode_pin <= 1'b0;
        end else begin
            sram_enable  <= read_request | write_request | stream_write;
            sram_write   <= write_request | stream_write;
            sram_read    <= read_request;
            sram_address <= stream_write ? stream_address : (write_request ? write_address : read_address);
            reencode_pin <= read_reencode;
        end
    end

    always_ff @(posedge write_data_clk) begin
        sram_write_data <= request_data;
    end

    // Macro
    pka_sram u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .read       (sram_read),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    // Unmask into the lane input register
    always_ff @(posedge pin_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending     <= 1'b0;
            reencode_pending <= 1'b0;
        end else begin
            read_pending     <= sram_read;
            reencode_pending <= reencode_pin;
        end
    end

    assign read_mask = reencode_pending ? (current_mask ^ next_mask) : current_mask;

    always_ff @(posedge read_data_clk) begin
        read_data <= sram_read_data ^ read_mask;
    end

    // Catch two requests in one cycle
    // The check starts after the first reset, so that unknown requests before it are not counted.
    logic checking;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking <= 1'b0;
        end else begin
            checking <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checking) begin
            assert (32'(read_request) + 32'(write_request) + 32'(stream_write) <= 32'd1);
        end
    end

endmodule
