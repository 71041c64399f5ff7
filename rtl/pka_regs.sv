// Register file and operand window, clk side

module pka_regs (
    input  logic        clk,
    input  logic        rst_clk_n,
    input  logic        prst_n,
    input  logic        scan_en,
    input  logic        port_request,
    input  logic        port_write,
    input  logic [7:0]  port_address,
    input  logic [31:0] port_wdata,
    output logic        regs_ack,
    output logic [31:0] regs_rdata,
    output logic        regs_irq,
    output logic        eng_start,
    output logic        eng_abort,
    output logic [5:0]  cfg_words,
    output logic [11:0] cfg_explen,
    output logic [15:0] cfg_mprime,
    output logic        win_req,
    output logic        win_write,
    output logic [2:0]  win_operand,
    output logic [5:0]  win_word,
    output logic [63:0] win_wdata,
    input  logic        eng_busy,
    input  logic        eng_done,
    input  logic        eng_ready,
    input  logic        eng_rng_wait,
    input  logic        win_ack,
    input  logic [63:0] win_rdata
);

    // Register addresses
    localparam logic [7:0] ADDR_CTRL   = 8'h00;
    localparam logic [7:0] ADDR_STATUS = 8'h01;
    localparam logic [7:0] ADDR_WORDS  = 8'h02;
    localparam logic [7:0] ADDR_EXPLEN = 8'h03;
    localparam logic [7:0] ADDR_MPRIME = 8'h04;
    localparam logic [7:0] ADDR_WSEL   = 8'h05;
    localparam logic [7:0] ADDR_WINDEX = 8'h06;
    localparam logic [7:0] ADDR_WDATA  = 8'h07;

    // Error codes
    localparam logic [3:0] ERR_NONE      = 4'd0;
    localparam logic [3:0] ERR_BUSY      = 4'd1;
    localparam logic [3:0] ERR_NOT_READY = 4'd2;
    localparam logic [3:0] ERR_STALE     = 4'd3;
    localparam logic [3:0] ERR_ABORTED   = 4'd4;
    localparam logic [3:0] ERR_RANGE     = 4'd5;

    // Operand limits
    localparam logic [31:0] WORDS_MIN  = 32'd4;
    localparam logic [31:0] WORDS_MAX  = 32'd32;
    localparam logic [31:0] EXPLEN_MIN = 32'd1;
    localparam logic [31:0] EXPLEN_MAX = 32'd2112;
    localparam logic [31:0] INDEX_MAX  = 32'd65;
    localparam logic [2:0]  OPERAND_R2     = 3'd2;
    localparam logic [2:0]  OPERAND_BASE   = 3'd4;
    localparam logic [2:0]  OPERAND_RESULT = 3'd5;

    typedef enum logic [1:0] {
        IDLE,
        EXECUTE,
        WINDOW,
        ACKED
    } state_t;

    state_t state;
    logic port_running;
    logic request_synced;
    logic request_live;
    logic request_dropped;

    logic        sampled_write;
    logic [7:0]  sampled_address;
    logic [31:0] sampled_wdata;

    logic        irq_en;
    logic        done;
    logic        error;
    logic [3:0]  err_code;
    logic [2:0]  wsel;
    logic [6:0]  windex;
    logic [31:0] staging;
    logic [4:0]  fresh;

    logic executing;
    logic is_ctrl;
    logic is_status;
    logic is_words;
    logic is_explen;
    logic is_mprime;
    logic is_wsel;
    logic is_windex;
    logic is_wdata;
    logic guarded;
    logic start_bit;
    logic abort_bit;
    logic start_write;
    logic range_fault;
    logic window_fault;
    logic [3:0] refusal;
    logic refused;
    logic accepted_write;
    logic abort_accepted;
    logic start_accepted;
    logic window_access;
    logic window_stage;
    logic window_issue;
    logic window_done;
    logic [31:0] read_value;
    logic [31:0] window_half;
    logic sample_enable;
    logic config_enable;
    logic window_enable;
    logic issue_enable;
    logic read_enable;
    logic sample_clk;
    logic config_clk;
    logic window_clk;
    logic issue_clk;
    logic read_clk;

    // Copy the port reset
    pka_sync u_port_reset_sync (
        .clk      (clk),
        .rst_n    (rst_clk_n),
        .clear    (1'b0),
        .data_in  (prst_n),
        .data_out (port_running)
    );

    // Synchronize the request, cleared while the port is in reset
    pka_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_clk_n),
        .clear    (!port_running),
        .data_in  (port_request),
        .data_out (request_synced)
    );

    assign request_live = request_synced && port_running;

    // Step through the transfer
    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            state <= IDLE;
            regs_ack <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_live) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (window_issue) begin
                        state <= WINDOW;
                    end else if (executing && request_live) begin
                        state <= ACKED;
                        regs_ack <= 1'b1;
                    end else begin
                        state <= IDLE;
                    end
                end
                WINDOW: begin
                    if (win_ack && request_live && !request_dropped) begin
                        state <= ACKED;
                        regs_ack <= 1'b1;
                    end else if (win_ack) begin
                        state <= IDLE;
                    end
                end
                ACKED: begin
                    if (!request_synced) begin
                        state <= IDLE;
                        regs_ack <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                    regs_ack <= 1'b0;
                end
            endcase
        end
    end

    // Note a request withdrawn while the engine serves the window
    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            request_dropped <= 1'b0;
        end else if (state != WINDOW) begin
            request_dropped <= 1'b0;
        end else if (!request_live) begin
            request_dropped <= 1'b1;
        end
    end

    // Sample the held request
    assign sample_enable = state == IDLE && request_live;

    pka_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (sample_enable),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        sampled_write <= port_write;
        sampled_address <= port_address;
        sampled_wdata <= port_wdata;
    end

    // Decode the sampled request
    assign executing = state == EXECUTE && port_running;
    assign is_ctrl = sampled_address == ADDR_CTRL;
    assign is_status = sampled_address == ADDR_STATUS;
    assign is_words = sampled_address == ADDR_WORDS;
    assign is_explen = sampled_address == ADDR_EXPLEN;
    assign is_mprime = sampled_address == ADDR_MPRIME;
    assign is_wsel = sampled_address == ADDR_WSEL;
    assign is_windex = sampled_address == ADDR_WINDEX;
    assign is_wdata = sampled_address == ADDR_WDATA;
    assign guarded = is_words || is_explen || is_mprime || is_wsel || is_windex || is_wdata;
    assign start_bit = sampled_wdata[0];
    assign abort_bit = sampled_wdata[1];
    assign start_write = sampled_write && is_ctrl && start_bit && !abort_bit;

    // Check values against their ranges
    assign range_fault = sampled_write && (
        (is_words && (sampled_wdata < WORDS_MIN || sampled_wdata > WORDS_MAX)) ||
        (is_explen && (sampled_wdata < EXPLEN_MIN || sampled_wdata > EXPLEN_MAX)) ||
        (is_windex && sampled_wdata > INDEX_MAX));
    assign window_fault = is_wdata && (
        {25'd0, windex} > INDEX_MAX ||
        wsel > OPERAND_RESULT ||
        (sampled_write && wsel == OPERAND_RESULT));

    // Pick the refusal, busy first
    always_comb begin
        if (eng_busy && (guarded || start_write)) begin
            refusal = ERR_BUSY;
        end else if (!eng_ready && (is_wdata || start_write)) begin
            refusal = ERR_NOT_READY;
        end else if (start_write && !(&fresh)) begin
            refusal = ERR_STALE;
        end else if (range_fault || window_fault) begin
            refusal = ERR_RANGE;
        end else begin
            refusal = ERR_NONE;
        end
    end

    assign refused = refusal != ERR_NONE;
    assign accepted_write = executing && !refused && sampled_write;
    assign abort_accepted = accepted_write && is_ctrl && abort_bit;
    assign start_accepted = accepted_write && start_write;
    assign window_access = executing && !refused && is_wdata;
    assign window_stage = window_access && sampled_write && !windex[0];
    assign window_issue = window_access && !window_stage;
    assign window_done = state == WINDOW && win_ack;

    // Pulse the engine commands
    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            eng_start <= 1'b0;
            eng_abort <= 1'b0;
        end else begin
            eng_start <= start_accepted;
            eng_abort <= abort_accepted;
        end
    end

    // Update control and status bits
    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            irq_en <= 1'b0;
            done <= 1'b0;
            error <= 1'b0;
            err_code <= ERR_NONE;
        end else begin
            if (accepted_write && is_ctrl) begin
                irq_en <= sampled_wdata[2];
            end

            if (eng_done) begin
                done <= 1'b1;
            end else if (start_accepted) begin
                done <= 1'b0;
            end else if (accepted_write && is_status && sampled_wdata[1]) begin
                done <= 1'b0;
            end

            if (executing && refused) begin
                error <= 1'b1;
                err_code <= refusal;
            end else if (abort_accepted) begin
                error <= 1'b1;
                err_code <= ERR_ABORTED;
            end else if (accepted_write && is_status && sampled_wdata[2]) begin
                error <= 1'b0;
                err_code <= ERR_NONE;
            end
        end
    end

    // Write the run configuration
    // This gate and those of the window open in reset too, because a simulator that starts with the reset low gives
    // the flops no reset edge.
    assign config_enable = !rst_clk_n || (accepted_write && (is_words || is_explen || is_mprime));

    pka_clock_gate u_gate_config (
        .clk         (clk),
        .enable      (config_enable),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            cfg_words <= 6'd4;
            cfg_explen <= 12'd1;
            cfg_mprime <= 16'd0;
        end else if (accepted_write) begin
            if (is_words) begin
                cfg_words <= sampled_wdata[5:0];
            end
            if (is_explen) begin
                cfg_explen <= sampled_wdata[11:0];
            end
            if (is_mprime) begin
                cfg_mprime <= sampled_wdata[15:0];
            end
        end
    end

    // Gate the window state
    assign window_enable = !rst_clk_n || (accepted_write && (is_wsel || is_windex)) || window_stage || window_done
                           || abort_accepted || start_accepted || (window_access && sampled_write);

    pka_clock_gate u_gate_window (
        .clk         (clk),
        .enable      (window_enable),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // Select the operand and move the index
    always_ff @(posedge window_clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            wsel <= 3'd0;
            windex <= 7'd0;
        end else if (accepted_write && is_wsel) begin
            wsel <= sampled_wdata[2:0];
            windex <= 7'd0;
        end else if (accepted_write && is_windex) begin
            windex <= sampled_wdata[6:0];
        end else if (window_stage || window_done) begin
            windex <= windex + 7'd1;
        end
    end

    // Stage even words. Reset and abort clear the stage so that no half of an operand outlives them.
    always_ff @(posedge window_clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            staging <= '0;
        end else if (abort_accepted) begin
            staging <= '0;
        end else if (window_stage) begin
            staging <= sampled_wdata;
        end
    end

    // Track operand freshness
    always_ff @(posedge window_clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            fresh <= '0;
        end else if (abort_accepted) begin
            fresh <= '0;
        end else if (start_accepted) begin
            fresh[OPERAND_R2] <= 1'b0;
            fresh[OPERAND_BASE] <= 1'b0;
        end else if (window_access && sampled_write) begin
            fresh[wsel] <= 1'b1;
        end
    end

    // Issue the window request
    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            win_req <= 1'b0;
        end else begin
            win_req <= window_issue;
        end
    end

    assign issue_enable = !rst_clk_n || window_issue;

    pka_clock_gate u_gate_window_request (
        .clk         (clk),
        .enable      (issue_enable),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            win_write <= 1'b0;
            win_operand <= 3'd0;
            win_word <= 6'd0;
        end else begin
            win_write <= sampled_write;
            win_operand <= wsel;
            win_word <= windex[6:1];
        end
    end

    always_ff @(posedge issue_clk) begin
        if (window_issue) begin
            win_wdata <= {sampled_wdata, staging};
        end
    end

    // Select the read value
    always_comb begin
        case (sampled_address)
            ADDR_CTRL:   read_value = {29'd0, irq_en, 2'b00};
            ADDR_STATUS: read_value = {20'd0, err_code, 3'd0, eng_ready, eng_rng_wait, error, done, eng_busy};
            ADDR_WORDS:  read_value = {26'd0, cfg_words};
            ADDR_EXPLEN: read_value = {20'd0, cfg_explen};
            ADDR_MPRIME: read_value = {16'd0, cfg_mprime};
            ADDR_WSEL:   read_value = {29'd0, wsel};
            ADDR_WINDEX: read_value = {25'd0, windex};
            default:     read_value = 32'd0;
        endcase
    end

    assign window_half = windex[0] ? win_rdata[63:32] : win_rdata[31:0];

    // Load the read data. The register has no reset, so that an engine reset cannot change it while
    // the port captures it under an acknowledge that was already in flight.
    assign read_enable = (executing && !window_issue) || window_done;

    pka_clock_gate u_gate_read_data (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (executing && !window_issue) begin
            regs_rdata <= (refused || sampled_write) ? 32'd0 : read_value;
        end else if (window_done) begin
            regs_rdata <= win_write ? 32'd0 : window_half;
        end
    end

    // Register the interrupt level
    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            regs_irq <= 1'b0;
        end else begin
            regs_irq <= done && irq_en;
        end
    end

endmodule
