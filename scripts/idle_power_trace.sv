`timescale 1ns/1ps

// the unchanged testbench one level down, so that its activity can be
// written without a change to it; with no +power_saif the run is the
// bench's own and writes nothing
module idle_power_trace;

    rse_tb bench ();

    real   from_ns;
    real   to_ns;
    string saif;

    // the SAIF counts from $dumpvars to the end of the run, so the run is
    // ended at the close of the bench's measurement window
    initial begin
        if ($value$plusargs("power_saif=%s", saif)) begin
            if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns))
                $fatal(1, "idle_power: +power_from_ns and +power_to_ns are needed with +power_saif");
            #(from_ns);
            $dumpfile(saif);
            $dumpvars(0, bench.dut);
            #(to_ns - from_ns);
            $display("idle_power: activity from %0.1f to %0.1f ns written to %s", from_ns, $realtime, saif);
            $finish;
        end
    end

endmodule
