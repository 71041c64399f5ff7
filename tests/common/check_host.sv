// Register port host for the own checks

module check_host (
    input  logic        pclk,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,
    output logic        reg_req,
    output logic        reg_write,
    output logic [7:0]  reg_addr,
    output logic [31:0] reg_wdata
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam real DRIVE_DELAY_NS = 1.0;
    localparam int ACK_LIMIT = 64;

    int misses = 0;

    initial begin
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'd0;
        reg_wdata = 32'd0;
    end

    // Run one four-phase transfer
    task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
        int waited;
        rdata = 'x;
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? data : 32'd0;
        reg_req = 1'b1;

        // Wait for the acknowledge
        waited = 0;
        do begin
            @(negedge pclk);
            waited++;
        end while (reg_ack !== 1'b1 && waited <= ACK_LIMIT);
        if (reg_ack !== 1'b1) begin
            misses++;
            $display("host: no acknowledge for %s of register %02x within %0d pclk cycles (reg_ack %b)",
                     write ? "write" : "read", address, ACK_LIMIT, reg_ack);
            reg_req = 1'b0;
            return;
        end
        rdata = reg_rdata;

        // Drop the request and wait for the acknowledge to fall
        @(posedge pclk);
        #(DRIVE_DELAY_NS);
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(negedge pclk);
            waited++;
        end while (reg_ack !== 1'b0 && waited <= ACK_LIMIT);
        if (reg_ack !== 1'b0) begin
            misses++;
            $display("host: reg_ack stays %b after %s of register %02x", reg_ack,
                     write ? "write" : "read", address);
        end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        transfer(1'b1, address, data, ignored);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        transfer(1'b0, address, 32'd0, data);
    endtask

endmodule
