// Clock gate enable recorder

module gate_trace;

    timeunit 1ns;
    timeprecision 1ps;

    // The engine gate stays open for 15 cycles after the run, so the record goes on past them.
    localparam int TAIL_CYCLES = 24;

    `include "clock_gates.svh"

    string trace_name;
    int    trace_file;
    int    case_index;
    bit    started = 1'b0;
    bit    finished = 1'b0;
    bit    busy_seen = 1'b0;
    int    cycles = 0;
    int    after = 0;

    // Open the trace and name the gates
    initial begin
        if (!$value$plusargs("gate_trace=%s", trace_name) || !$value$plusargs("case=%d", case_index)) begin
            $error("gate trace: give +gate_trace=FILE and +case=N");
            $finish;
        end
        trace_file = $fopen(trace_name, "w");
        if (trace_file == 0) begin
            $error("gate trace: cannot write %s", trace_name);
            $finish;
        end
        $fdisplay(trace_file, "# clock gate enable trace of case %0d, written by tests/trace/gate_trace.sv", case_index);
        for (int gate = 0; gate < GATE_COUNT; gate++) begin
            $fdisplay(trace_file, "# gate %0d %s", gate, GATE_NAMES[gate]);
        end
        $fdisplay(trace_file, "# cycle, then the enables in gate order");
        $display("gate trace: %0d clock gates", GATE_COUNT);
    end

    // Record from the START pulse to TAIL_CYCLES after the run
    // This module runs as a second top beside bank_trace_tb and reads its clock and design by full path.
    // The sample is taken on the falling edge, half a cycle after the enables change, as in the bank access trace.
    always @(negedge bank_trace_tb.clk) begin
        if (!started && bank_trace_tb.dut.eng_start === 1'b1) begin
            started = 1'b1;
            $fdisplay(trace_file, "# exponent length %0d", bank_trace_tb.explen);
        end
        if (started && !finished) begin
            $fdisplay(trace_file, "%0d %b", cycles, gate_enable);
            cycles++;
            if (bank_trace_tb.dut.eng_busy === 1'b1) begin
                busy_seen = 1'b1;
            end else if (busy_seen) begin
                after++;
            end
            if (after == TAIL_CYCLES) begin
                finished = 1'b1;
                $fdisplay(trace_file, "# end after %0d cycles", cycles);
                $fclose(trace_file);
                $display("gate trace: %0d cycles recorded, %0d after the run", cycles, after);
            end
        end
    end

    final begin
        if (!finished) begin
            $display("gate trace: FAIL, the bench ended %0d cycles after the run, before the record was complete", after);
        end
    end

endmodule
