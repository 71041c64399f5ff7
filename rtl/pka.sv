// Modular exponentiation engine

module pka #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        prst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_irq,
    input  logic        rng_valid,
    input  logic [31:0] rng_data,
    output logic        rng_ready,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Resets
    logic        rst_clk_n;
    logic        rst_pclk_n;

    // Register port crossing
    logic        port_request;
    logic        port_write;
    logic [7:0]  port_address;
    logic [31:0] port_wdata;
    logic        regs_ack;
    logic [31:0] regs_rdata;
    logic        regs_irq;

    // Engine control
    logic        eng_start;
    logic        eng_abort;
    logic [5:0]  cfg_words;
    logic [11:0] cfg_explen;
    logic [15:0] cfg_mprime;
    logic        win_req;
    logic        win_write;
    logic [2:0]  win_operand;
    logic [5:0]  win_word;
    logic [63:0] win_wdata;
    logic        eng_busy;
    logic        eng_done;
    logic        eng_ready;
    logic        eng_rng_wait;
    logic        win_ack;
    logic [63:0] win_rdata;

    // Engine clock gate
    logic        engine_clock_enable;
    logic        engine_clk;

    // Masks
    logic        masks_full;
    logic        mask_commit;
    logic        mask_restart;
    logic        mask_load;
    logic [2:0]  mask_bank;
    logic        mask_half;
    logic [31:0] mask_word;

    // Sequencer to datapath
    logic [2:0]  b_source;
    logic [1:0]  a_source;
    logic        n_odd;
    logic        stream_first;
    logic        stream_last;
    logic        stream_t_zero;
    logic        stream_bank;
    logic        stream_half;
    logic        stream_write;
    logic        stream_q_load;
    logic [5:0]  stream_word;
    logic        a_load;
    logic [1:0]  a_position;
    logic        sub_valid;
    logic        sub_first;
    logic        sub_last;
    logic        sub_bank;
    logic [5:0]  sub_word;
    logic        copy_bank;
    logic        window_from_x;
    logic        final_borrow;
    logic        exponent_masked_bit;
    logic [5:0]  bit_select;

    // Sequencer to banks
    logic        k_read;
    logic [7:0]  k_read_address;
    logic        k_reencode;
    logic        k_write;
    logic [7:0]  k_write_address;
    logic [1:0]  k_write_source;
    logic        l_read;
    logic [7:0]  l_read_address;
    logic        l_reencode;
    logic        l_write;
    logic [7:0]  l_write_address;
    logic [1:0]  l0_write_source;
    logic [1:0]  l1_write_source;
    logic        p0_read;
    logic        p1_read;
    logic [7:0]  p_read_address;
    logic        p_write;
    logic [7:0]  p_write_address;
    logic [1:0]  p_write_source;
    logic        x_read;
    logic [7:0]  x_read_address;
    logic        x_reencode;
    logic        x_write;
    logic [7:0]  x_write_address;
    logic [1:0]  x_write_source;

    // Bank data
    logic [63:0] k_data;
    logic [63:0] l0_data;
    logic [63:0] l1_data;
    logic [63:0] p0_data;
    logic [63:0] p1_data;
    logic [63:0] x_data;
    logic [63:0] copy_data;
    logic        p0_stream_write;
    logic        p1_stream_write;
    logic [7:0]  p_stream_address;
    logic [63:0] p_stream_data;
    logic        x_stream_write;
    logic [7:0]  x_stream_address;
    logic [63:0] x_stream_data;

    // Lanes
    logic [LANES-1:0][15:0] a_digit;
    logic [LANES-1:0][15:0] q_digit;
    logic [16*LANES-1:0] b_word;
    logic [16*LANES-1:0] t_word;
    logic [16*LANES-1:0] m_word;
    logic        q_load;
    logic        lane_first;
    logic [16*LANES-1:0] digit_sum;
    logic [16*LANES-1:0] digit_carry;
    logic [15:0] low_sum [LANES];
    logic [15:0] low_carry [LANES];
    logic [18:0] chain_sum [LANES];
    logic [18:0] chain_carry [LANES];

    // Scan
    logic [7:0]  unused_scan_in;

    // Tie the scan outputs low, because the chains are stitched after synthesis.
    assign unused_scan_in = scan_in;
    assign scan_out       = 8'd0;

    // Reset synchronizers
    pka_reset_sync u_rst_clk (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_clk_n)
    );

    pka_reset_sync u_rst_pclk (
        .clk        (pclk),
        .rst_n      (prst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_pclk_n)
    );

    // Register port
    pka_port u_port (
        .pclk         (pclk),
        .rst_pclk_n   (rst_pclk_n),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .reg_irq      (reg_irq),
        .port_request (port_request),
        .port_write   (port_write),
        .port_address (port_address),
        .port_wdata   (port_wdata),
        .regs_ack     (regs_ack),
        .regs_rdata   (regs_rdata),
        .regs_irq     (regs_irq)
    );

    pka_regs u_regs (
        .clk          (clk),
        .rst_clk_n    (rst_clk_n),
        .prst_n       (prst_n),
        .scan_en      (scan_en),
        .port_request (port_request),
        .port_write   (port_write),
        .port_address (port_address),
        .port_wdata   (port_wdata),
        .regs_ack     (regs_ack),
        .regs_rdata   (regs_rdata),
        .regs_irq     (regs_irq),
        .eng_start    (eng_start),
        .eng_abort    (eng_abort),
        .cfg_words    (cfg_words),
        .cfg_explen   (cfg_explen),
        .cfg_mprime   (cfg_mprime),
        .win_req      (win_req),
        .win_write    (win_write),
        .win_operand  (win_operand),
        .win_word     (win_word),
        .win_wdata    (win_wdata),
        .eng_busy     (eng_busy),
        .eng_done     (eng_done),
        .eng_ready    (eng_ready),
        .eng_rng_wait (eng_rng_wait),
        .win_ack      (win_ack),
        .win_rdata    (win_rdata)
    );

    // Engine clock gate
    pka_clock_gate u_gate_engine (
        .clk         (clk),
        .enable      (engine_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Sequencer
    pka_sequencer #(.LANES(LANES)) u_sequencer (
        .clk                 (clk),
        .rst_n               (rst_clk_n),
        .scan_en             (scan_en),
        .eng_start           (eng_start),
        .eng_abort           (eng_abort),
        .cfg_words           (cfg_words),
        .cfg_explen          (cfg_explen),
        .win_req             (win_req),
        .win_write           (win_write),
        .win_operand         (win_operand),
        .win_word            (win_word),
        .eng_busy            (eng_busy),
        .eng_done            (eng_done),
        .eng_ready           (eng_ready),
        .eng_rng_wait        (eng_rng_wait),
        .win_ack             (win_ack),
        .masks_full          (masks_full),
        .mask_commit         (mask_commit),
        .mask_restart        (mask_restart),
        .mask_load           (mask_load),
        .mask_bank           (mask_bank),
        .mask_half           (mask_half),
        .mask_word           (mask_word),
        .exponent_masked_bit (exponent_masked_bit),
        .bit_select          (bit_select),
        .final_borrow        (final_borrow),
        .engine_clock_enable (engine_clock_enable),
        .b_source            (b_source),
        .a_source            (a_source),
        .n_odd               (n_odd),
        .stream_first        (stream_first),
        .stream_last         (stream_last),
        .stream_t_zero       (stream_t_zero),
        .stream_bank         (stream_bank),
        .stream_half         (stream_half),
        .stream_write        (stream_write),
        .stream_q_load       (stream_q_load),
        .stream_word         (stream_word),
        .a_load              (a_load),
        .a_position          (a_position),
        .sub_valid           (sub_valid),
        .sub_first           (sub_first),
        .sub_last            (sub_last),
        .sub_bank            (sub_bank),
        .sub_word            (sub_word),
        .copy_bank           (copy_bank),
        .window_from_x       (window_from_x),
        .k_read              (k_read),
        .k_read_address      (k_read_address),
        .k_reencode          (k_reencode),
        .k_write             (k_write),
        .k_write_address     (k_write_address),
        .k_write_source      (k_write_source),
        .l_read              (l_read),
        .l_read_address      (l_read_address),
        .l_reencode          (l_reencode),
        .l_write             (l_write),
        .l_write_address     (l_write_address),
        .l0_write_source     (l0_write_source),
        .l1_write_source     (l1_write_source),
        .p0_read             (p0_read),
        .p1_read             (p1_read),
        .p_read_address      (p_read_address),
        .p_write             (p_write),
        .p_write_address     (p_write_address),
        .p_write_source      (p_write_source),
        .x_read              (x_read),
        .x_read_address      (x_read_address),
        .x_reencode          (x_reencode),
        .x_write             (x_write),
        .x_write_address     (x_write_address),
        .x_write_source      (x_write_source)
    );

    // Mask draw
    pka_mask u_mask (
        .clk        (clk),
        .rst_n      (rst_clk_n),
        .scan_en    (scan_en),
        .restart    (mask_restart | mask_commit),
        .rng_valid  (rng_valid),
        .rng_data   (rng_data),
        .rng_ready  (rng_ready),
        .mask_load  (mask_load),
        .mask_bank  (mask_bank),
        .mask_half  (mask_half),
        .mask_word  (mask_word),
        .masks_full (masks_full)
    );

    // Banks
    pka_bank #(.INDEX(3'd0)) u_bank_k (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .read_request   (k_read),
        .read_address   (k_read_address),
        .read_reencode  (k_reencode),
        .write_request  (k_write),
        .write_address  (k_write_address),
        .write_source   (k_write_source),
        .write_data     (win_wdata),
        .stream_write   (1'b0),
        .stream_address (8'd0),
        .stream_data    (64'd0),
        .mask_load      (mask_load),
        .mask_bank      (mask_bank),
        .mask_half      (mask_half),
        .mask_word      (mask_word),
        .mask_commit    (mask_commit),
        .read_data      (k_data)
    );

    pka_bank #(.INDEX(3'd1)) u_bank_l0 (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .read_request   (l_read),
        .read_address   (l_read_address),
        .read_reencode  (l_reencode),
        .write_request  (l_write),
        .write_address  (l_write_address),
        .write_source   (l0_write_source),
        .write_data     (copy_data),
        .stream_write   (1'b0),
        .stream_address (8'd0),
        .stream_data    (64'd0),
        .mask_load      (mask_load),
        .mask_bank      (mask_bank),
        .mask_half      (mask_half),
        .mask_word      (mask_word),
        .mask_commit    (mask_commit),
        .read_data      (l0_data)
    );

    pka_bank #(.INDEX(3'd2)) u_bank_l1 (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .read_request   (l_read),
        .read_address   (l_read_address),
        .read_reencode  (l_reencode),
        .write_request  (l_write),
        .write_address  (l_write_address),
        .write_source   (l1_write_source),
        .write_data     (copy_data),
        .stream_write   (1'b0),
        .stream_address (8'd0),
        .stream_data    (64'd0),
        .mask_load      (mask_load),
        .mask_bank      (mask_bank),
        .mask_half      (mask_half),
        .mask_word      (mask_word),
        .mask_commit    (mask_commit),
        .read_data      (l1_data)
    );

    pka_bank #(.INDEX(3'd3)) u_bank_p0 (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .read_request   (p0_read),
        .read_address   (p_read_address),
        .read_reencode  (1'b0),
        .write_request  (p_write),
        .write_address  (p_write_address),
        .write_source   (p_write_source),
        .write_data     (64'd0),
        .stream_write   (p0_stream_write),
        .stream_address (p_stream_address),
        .stream_data    (p_stream_data),
        .mask_load      (mask_load),
        .mask_bank      (mask_bank),
        .mask_half      (mask_half),
        .mask_word      (mask_word),
        .mask_commit    (mask_commit),
        .read_data      (p0_data)
    );

    pka_bank #(.INDEX(3'd4)) u_bank_p1 (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .read_request   (p1_read),
        .read_address   (p_read_address),
        .read_reencode  (1'b0),
        .write_request  (p_write),
        .write_address  (p_write_address),
        .write_source   (p_write_source),
        .write_data     (64'd0),
        .stream_write   (p1_stream_write),
        .stream_address (p_stream_address),
        .stream_data    (p_stream_data),
        .mask_load      (mask_load),
        .mask_bank      (mask_bank),
        .mask_half      (mask_half),
        .mask_word      (mask_word),
        .mask_commit    (mask_commit),
        .read_data      (p1_data)
    );

    pka_bank #(.INDEX(3'd5)) u_bank_x (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .read_request   (x_read),
        .read_address   (x_read_address),
        .read_reencode  (x_reencode),
        .write_request  (x_write),
        .write_address  (x_write_address),
        .write_source   (x_write_source),
        .write_data     (win_wdata),
        .stream_write   (x_stream_write),
        .stream_address (x_stream_address),
        .stream_data    (x_stream_data),
        .mask_load      (mask_load),
        .mask_bank      (mask_bank),
        .mask_half      (mask_half),
        .mask_word      (mask_word),
        .mask_commit    (mask_commit),
        .read_data      (x_data)
    );

    // Datapath
    pka_datapath #(.LANES(LANES)) u_datapath (
        .clk            (engine_clk),
        .rst_n          (rst_clk_n),
        .scan_en        (scan_en),
        .b_source       (b_source),
        .a_source       (a_source),
        .n_odd          (n_odd),
        .mprime         (cfg_mprime),
        .stream_first   (stream_first),
        .stream_last    (stream_last),
        .stream_t_zero  (stream_t_zero),
        .stream_bank    (stream_bank),
        .stream_half    (stream_half),
        .stream_write   (stream_write),
        .stream_q_load  (stream_q_load),
        .stream_word    (stream_word),
        .a_load         (a_load),
        .a_position     (a_position),
        .sub_valid      (sub_valid),
        .sub_first      (sub_first),
        .sub_last       (sub_last),
        .sub_bank       (sub_bank),
        .sub_word       (sub_word),
        .copy_bank      (copy_bank),
        .window_from_x  (window_from_x),
        .bit_select     (bit_select),
        .k_data         (k_data),
        .l0_data        (l0_data),
        .l1_data        (l1_data),
        .p0_data        (p0_data),
        .p1_data        (p1_data),
        .x_data         (x_data),
        .a_digit        (a_digit),
        .b_word         (b_word),
        .t_word         (t_word),
        .m_word         (m_word),
        .q_load         (q_load),
        .lane_first     (lane_first),
        .digit_sum      (digit_sum),
        .digit_carry    (digit_carry),
        .p0_write       (p0_stream_write),
        .p1_write       (p1_stream_write),
        .p_address      (p_stream_address),
        .p_data         (p_stream_data),
        .x_write        (x_stream_write),
        .x_address      (x_stream_address),
        .x_write_data   (x_stream_data),
        .copy_data      (copy_data),
        .window_data    (win_rdata),
        .exponent_masked_bit (exponent_masked_bit),
        .final_borrow   (final_borrow)
    );

    // Quotient
    pka_quotient #(.COPIES(LANES)) u_quotient (
        .clk       (engine_clk),
        .scan_en   (scan_en),
        .load      (q_load),
        .low_sum   (low_sum[0]),
        .low_carry (low_carry[0]),
        .q_digit   (q_digit)
    );

    // Lanes
    for (genvar k = 0; k < LANES; k++) begin : g_lane
        pka_lane #(.FIRST(k == 0)) u_lane (
            .clk             (engine_clk),
            .a_digit         (a_digit[k]),
            .q_digit         (q_digit[k]),
            .b_digit         (b_word[16*k +: 16]),
            .t_digit         (t_word[16*k +: 16]),
            .m_digit         (m_word[16*k +: 16]),
            .first_word      (lane_first),
            .carry_in_sum    (chain_sum[(k + LANES - 1) % LANES]),
            .carry_in_carry  (chain_carry[(k + LANES - 1) % LANES]),
            .carry_out_sum   (chain_sum[k]),
            .carry_out_carry (chain_carry[k]),
            .low_sum         (low_sum[k]),
            .low_carry       (low_carry[k]),
            .digit_sum       (digit_sum[16*k +: 16]),
            .digit_carry     (digit_carry[16*k +: 16])
        );
    end

endmodule
