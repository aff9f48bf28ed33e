module rse_arbiter (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [7:0]   pg_slot_request,
    input  wire         spill,
    input  wire         queue_ready,
    input  wire [255:0] reserve,
    input  wire [7:0]   reserve_write,
    input  wire [31:0]  write_data,
    output wire         issue,
    output reg          issue_d1,
    output reg          issue_d2,
    output reg          pg_header_valid,
    output reg  [7:0]   pg_slot_grant,
    output wire [63:0]  credits
);

    function [7:0] round_robin;
        input [7:0] requests;
        input [2:0] last;
        integer k;
        reg [7:0] upper;
        reg seen_upper;
        reg seen;
        begin
            for (k = 0; k < 8; k = k + 1)
                upper[k] = requests[k] & (k > last);
            seen_upper = 1'b0;
            seen = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                round_robin[k] = (|upper) ? (upper[k] & ~seen_upper) : (requests[k] & ~seen);
                seen_upper = seen_upper | upper[k];
                seen = seen | requests[k];
            end
        end
    endfunction

    function [2:0] encode8;
        input [7:0] onehot;
        integer k;
        begin
            encode8 = 3'd0;
            for (k = 0; k < 8; k = k + 1)
                encode8 = encode8 | ({3{onehot[k]}} & k[2:0]);
        end
    endfunction

    reg [7:0] request;
    reg [1:0] passed;
    reg [2:0] last_credit;
    reg [2:0] last_plain;
    reg [7:0] grant_d1;
    reg [7:0] grant_d2;

    wire [7:0] credit_nonzero;
    wire [7:0] credited = request & credit_nonzero;
    wire       any_credited = |credited;
    wire       any_request = |request;
    wire [7:0] credit_pick = round_robin(credited, last_credit);
    wire [7:0] plain_pick = round_robin(request, last_plain);

    // both outcomes are formed before the spill input is known, which then selects
    // one of them: a spill at the pins lands next cycle and takes the queue
    wire       forced = queue_ready & (passed == 2'd3);
    wire       quiet_issue = forced | (queue_ready & ~any_credited);
    wire       quiet_credit = any_credited & ~forced;
    wire       quiet_plain = ~queue_ready & ~any_credited & any_request;
    wire [1:0] quiet_passed = (queue_ready & quiet_credit) ? passed + 2'd1 : 2'd0;
    wire       spill_plain = ~any_credited & any_request;

    wire       take_credit = spill ? any_credited : quiet_credit;
    wire       take_plain = spill ? spill_plain : quiet_plain;
    wire [7:0] grant = ({8{take_credit}} & credit_pick) | ({8{take_plain}} & plain_pick);

    assign issue = ~spill & quiet_issue;

    always @(posedge clk) begin
        if (reset) begin
            request <= 8'd0;
            passed <= 2'd0;
            last_credit <= 3'd7;
            last_plain <= 3'd7;
            issue_d1 <= 1'b0;
            issue_d2 <= 1'b0;
            pg_header_valid <= 1'b0;
            grant_d1 <= 8'd0;
            grant_d2 <= 8'd0;
            pg_slot_grant <= 8'd0;
        end else begin
            request <= pg_slot_request;
            passed <= spill ? 2'd0 : quiet_passed;
            if (take_credit)
                last_credit <= encode8(credit_pick);
            if (take_plain)
                last_plain <= encode8(plain_pick);
            issue_d1 <= issue;
            issue_d2 <= issue_d1;
            pg_header_valid <= issue_d2;
            grant_d1 <= grant;
            grant_d2 <= grant_d1;
            pg_slot_grant <= grant_d2;
        end
    end

    // reservation credit per port
    genvar port;

    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            wire [3:0]  quantum = reserve[32*port +: 4];
            wire [7:0]  cap = reserve[32*port+8 +: 8];
            wire [15:0] period = reserve[32*port+16 +: 16];
            wire        running = |period;

            reg [7:0]  credit;
            reg [15:0] remaining;

            wire       tick = running & (remaining == 16'd0);
            wire [8:0] sum = {1'b0, credit} + {5'd0, quantum};
            wire [7:0] grown = !tick ? credit : ((sum > {1'b0, cap}) ? cap : sum[7:0]);
            wire [7:0] taken = grown - 8'd1;
            wire [7:0] spill_next = (any_credited & credit_pick[port]) ? taken : grown;
            wire [7:0] quiet_next = (quiet_credit & credit_pick[port]) ? taken : grown;

            wire clk_credit;

            rse_clock_gate u_gate (
                .clk         (clk),
                .enable      (running | reserve_write[port] | reset),
                .test_enable (scan_en),
                .gated_clk   (clk_credit)
            );

            // a write restarts the period with its own value and wins over a tick or a grant
            always @(posedge clk_credit) begin
                if (reset) begin
                    credit <= 8'd0;
                    remaining <= 16'd0;
                end else if (reserve_write[port]) begin
                    credit <= 8'd0;
                    remaining <= write_data[31:16] - 16'd1;
                end else begin
                    credit <= spill ? spill_next : quiet_next;
                    remaining <= tick ? period - 16'd1 : remaining - 16'd1;
                end
            end

            assign credit_nonzero[port] = |credit;
            assign credits[8*port +: 8] = credit;
        end
    endgenerate

endmodule
