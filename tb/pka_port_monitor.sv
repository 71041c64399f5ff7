// Register port protocol monitor

module pka_port_monitor (
    input  logic        checking,
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        prst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,
    input  logic        reg_irq,
    output int          violations,
    output int          acknowledges
);

    timeunit 1ns;
    timeprecision 1ps;

    logic        ack_seen;
    logic        req_seen;
    logic [31:0] held_rdata;
    logic        held_write;
    logic [7:0]  held_addr;
    logic [31:0] held_wdata;
    int          engine_reset_edges;
    int          quiet_edges;

    initial begin
        violations = 0;
        acknowledges = 0;
        ack_seen = 1'b0;
        req_seen = 1'b0;
        engine_reset_edges = 0;
        quiet_edges = 0;
    end

    task automatic report(input string text);
        violations++;
        $display("MISS at %0.1f ns: port protocol: %s", $realtime, text);
    endtask

    // Count pclk edges since the last reset activity
    always @(posedge pclk) begin
        if (!rst_n) begin
            engine_reset_edges++;
        end else begin
            engine_reset_edges = 0;
        end
        if (!rst_n || !prst_n) begin
            quiet_edges = 0;
        end else if (quiet_edges < 1000) begin
            quiet_edges++;
        end
    end

    // Check the outputs never go unknown once the port is out of reset
    always @(negedge pclk) begin
        if (checking && prst_n && quiet_edges > 3) begin
            if ($isunknown(reg_ack)) begin
                report("reg_ack unknown");
            end
            if ($isunknown(reg_irq)) begin
                report("reg_irq unknown");
            end
            if (reg_ack && !held_write && $isunknown(reg_rdata)) begin
                report("reg_rdata unknown while reg_ack is high");
            end
        end
    end

    // Check acknowledges against requests and resets, once the first reset is over
    always @(negedge pclk) begin
        if (checking) begin
            if (!prst_n && reg_ack) begin
                report("reg_ack high while prst_n is asserted");
            end
            if (engine_reset_edges >= 4 && reg_ack) begin
                report($sformatf("reg_ack high %0d pclk edges into an engine reset", engine_reset_edges));
            end

            if (reg_ack && !ack_seen) begin
                acknowledges++;
                if (!reg_req) begin
                    report("reg_ack rose without reg_req");
                end
                if (!req_seen) begin
                    report("reg_ack rose in the same cycle as reg_req");
                end
                held_rdata = reg_rdata;
                held_write = reg_write;
                held_addr = reg_addr;
                held_wdata = reg_wdata;
            end

            if (reg_ack && ack_seen && !held_write && reg_rdata !== held_rdata) begin
                report($sformatf("reg_rdata changed from %08x to %08x while reg_ack is high", held_rdata, reg_rdata));
            end

            // A reset may take reg_ack away early, so only check the fall in quiet periods
            if (!reg_ack && ack_seen && reg_req && quiet_edges > 3 && engine_reset_edges == 0) begin
                report("reg_ack fell while reg_req is still high");
            end

            // Check the host keeps its request stable
            if (reg_req && req_seen && !reg_ack && !ack_seen) begin
                if (reg_write !== held_write || reg_addr !== held_addr || (reg_write && reg_wdata !== held_wdata)) begin
                    report("request changed before its acknowledge");
                end
            end
            if (reg_req && !req_seen && reg_ack) begin
                report("new request while reg_ack is still high");
            end
        end

        held_write = reg_req ? reg_write : held_write;
        held_addr = reg_req ? reg_addr : held_addr;
        held_wdata = reg_req ? reg_wdata : held_wdata;
        ack_seen = reg_ack;
        req_seen = reg_req;
    end

endmodule
