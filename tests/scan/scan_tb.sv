`timescale 1ns/1ps

module scan_tb;

    `include "scan_chains.vh"

    localparam real SHIFT_PERIOD_NS = 10.0;

    function automatic int longest();
        int result = 1;
        for (int chain = 0; chain < CHAINS; chain++)
            if (LENGTH[chain] > result)
                result = LENGTH[chain];
        return result;
    endfunction

    // twice the longest chain, and a margin so that every latency up to it
    // is compared over at least that many bits
    localparam int MARGIN = 64;
    localparam int SHIFTS = 2 * longest() + MARGIN;

    logic              clk = 1'b0;
    logic              scan_en = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

`ifdef SCAN_TOP
    rse_top dut (
        .clk       (clk),
        .reg_clk   (clk),
        .rst_n     (1'b0),
        .reg_rst_n (1'b0),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    rse_slice dut (
        .clk      (clk),
        .rst_n    (1'b0),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    bit sent [CHAINS][SHIFTS];
    bit seen [CHAINS][SHIFTS];
    int measured_length [CHAINS];
    int measured_inversion [CHAINS];
    bit chain_failed [CHAINS];
    int failures = 0;

    // one pseudo-random stream per chain; a repeated 0011 alone would not
    // tell a chain from one four flops longer
    function automatic bit [31:0] next_state(bit [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic string polarity_name(bit inverted);
        if (inverted)
            return "inverted";
        return "not inverted";
    endfunction

    task automatic fail(int chain, string message);
        if (!chain_failed[chain])
            failures++;
        chain_failed[chain] = 1'b1;
        $display("scan_sim: FAIL chain %0d: %s", chain, message);
    endtask

    // latency and polarity at which scan_out repeats scan_in over the rest
    // of the flush
    function automatic void measure(int chain);
        measured_length[chain] = -1;
        for (int latency = 0; latency <= SHIFTS - MARGIN; latency++) begin
            for (int inversion = 0; inversion < 2; inversion++) begin
                bit match = 1'b1;
                for (int shift = latency; shift < SHIFTS && match; shift++)
                    match = seen[chain][shift] == (sent[chain][shift - latency] ^ inversion[0]);
                if (match) begin
                    measured_length[chain] = latency;
                    measured_inversion[chain] = inversion;
                    return;
                end
            end
        end
    endfunction

    initial begin
        bit [31:0] state [CHAINS];
        int passed;

        for (int chain = 0; chain < CHAINS; chain++)
            state[chain] = 32'h9e3779b9 * (chain + 1) + 32'h0011;

        // flush at the shift clock: drive after the falling edge, sample
        // just ahead of the rising edge
        scan_en = 1'b1;
        for (int shift = 0; shift < SHIFTS; shift++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = next_state(state[chain]);
                sent[chain][shift] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
            #(SHIFT_PERIOD_NS / 2.0 - 1.0);
            for (int chain = 0; chain < CHAINS; chain++)
                seen[chain][shift] = scan_out[chain];
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            measure(chain);
            if (LENGTH[chain] < 0) begin
                fail(chain, "no stitched chain to compare with");
            end else if (measured_length[chain] < 0) begin
                fail(chain, "scan_in does not reach scan_out (broken chain)");
            end else if (measured_length[chain] != LENGTH[chain]) begin
                fail(chain, $sformatf("%0d shifts from scan_in to scan_out, expected %0d (%s chain)",
                    measured_length[chain], LENGTH[chain],
                    measured_length[chain] < LENGTH[chain] ? string'("short") : string'("long")));
            end else if (measured_inversion[chain] != LENGTH[chain] % 2) begin
                fail(chain, $sformatf("scan_out is %s, expected %s after %0d SDFH flops (wrongly inverted)",
                    polarity_name(measured_inversion[chain][0]), polarity_name(LENGTH[chain][0]), LENGTH[chain]));
            end
        end

        // load every chain end with the level that shows as 1, then check
        // that scan_out falls with scan_en and stays low under the clock
        for (int shift = 0; shift < longest() + 8; shift++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = ~LENGTH[chain][0];
        end
        #(SHIFT_PERIOD_NS / 2.0 - 1.0);
        for (int chain = 0; chain < CHAINS; chain++)
            if (!chain_failed[chain] && scan_out[chain] !== 1'b1)
                fail(chain, "scan_out does not show a chain of ones");

        @(negedge clk);
        scan_en = 1'b0;
        for (int cycle = 0; cycle < 32; cycle++) begin
            #1.0;
            for (int chain = 0; chain < CHAINS; chain++)
                if (scan_out[chain] !== 1'b0)
                    fail(chain, $sformatf("scan_out is %b with scan_en low, %0d cycles after it fell",
                        scan_out[chain], cycle));
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = next_state(state[chain]);
                scan_in[chain] = state[chain][0];
            end
        end

        passed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!chain_failed[chain]) begin
                passed++;
                $display("scan_sim: chain %0d: %0d flops, scan_out %s, low with scan_en low",
                    chain, LENGTH[chain], polarity_name(LENGTH[chain][0]));
            end
        end
        $display("scan_sim: %0d shifts of %.0f ns", SHIFTS, SHIFT_PERIOD_NS);
        $display("%0d passed, %0d failed", passed, failures);
        if (failures > 0)
            $fatal(1, "scan_sim: %0d chains failed", failures);
        $finish;
    end

endmodule
