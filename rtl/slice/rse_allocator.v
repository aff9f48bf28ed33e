module rse_allocator (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,
    input  wire       allocate,
    output wire [7:0] handle,
    input  wire       issue,
    input  wire [7:0] issue_handle,
    input  wire       return_valid,
    input  wire [7:0] return_handle,
    output wire       released,
    output reg  [8:0] free_count
);

    reg [255:0] free;
    reg [255:0] issued;
    reg [7:0]   last;

    function [15:0] first_one;
        input [15:0] bits;
        integer k;
        reg seen;
        begin
            seen = 1'b0;
            for (k = 0; k < 16; k = k + 1) begin
                first_one[k] = bits[k] & ~seen;
                seen = seen | bits[k];
            end
        end
    endfunction

    function [3:0] encode16;
        input [15:0] onehot;
        integer k;
        begin
            encode16 = 4'd0;
            for (k = 0; k < 16; k = k + 1)
                encode16 = encode16 | ({4{onehot[k]}} & k[3:0]);
        end
    endfunction

    // handle decode
    wire [15:0] return_group;
    wire [15:0] return_bit;
    wire [15:0] issue_group;
    wire [15:0] issue_bit;
    wire [15:0] above_bit;
    wire [15:0] above_group;
    wire [15:0] at_group;

    genvar g;
    genvar k;

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_decode
            assign return_group[k] = return_valid & (return_handle[7:4] == k);
            assign return_bit[k] = (return_handle[3:0] == k);
            assign issue_group[k] = (issue_handle[7:4] == k);
            assign issue_bit[k] = (issue_handle[3:0] == k);
            assign above_bit[k] = (last[3:0] < k);
            assign above_group[k] = (last[7:4] < k);
            assign at_group[k] = (last[7:4] == k);
        end
    endgenerate

    // the issue inputs come from the decision register: a handle decided last cycle
    // already counts as issued, and its bit is written at the end of this one
    wire [255:0] release_onehot;
    wire [255:0] issue_target;
    wire [255:0] available;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_mask
            for (k = 0; k < 16; k = k + 1) begin : g_bit
                assign issue_target[16*g+k] = issue & issue_group[g] & issue_bit[k];
                assign release_onehot[16*g+k] = return_group[g] & return_bit[k] & (issued[16*g+k] | issue_target[16*g+k]);
            end
        end
    endgenerate

    // same-cycle release joins the free set
    assign available = free | release_onehot;
    assign released = |release_onehot;

    // rotating search from last + 1: the rest of the last group first, then the
    // following groups in turn, wrapping back to the last group itself
    wire [15:0] group_any;
    wire [15:0] upper_any;
    wire [15:0] group_first [0:15];
    wire [15:0] upper_first [0:15];

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            wire [15:0] bits = available[16*g +: 16];
            wire [15:0] upper = bits & above_bit;
            assign group_any[g] = |bits;
            assign upper_any[g] = |upper;
            assign group_first[g] = first_one(bits);
            assign upper_first[g] = first_one(upper);
        end
    endgenerate

    wire        upper_hit = |(upper_any & at_group);
    wire [15:0] later_groups = group_any & above_group;
    wire [15:0] next_group = (|later_groups) ? first_one(later_groups) : first_one(group_any);
    wire [15:0] chosen_group = upper_hit ? at_group : next_group;

    reg [15:0] chosen_bit;
    integer    index;

    always @(*) begin
        chosen_bit = 16'd0;
        for (index = 0; index < 16; index = index + 1)
            chosen_bit = chosen_bit | ({16{chosen_group[index]}} & (upper_hit ? upper_first[index] : group_first[index]));
    end

    wire [255:0] chosen;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_chosen
            assign chosen[16*g +: 16] = {16{chosen_group[g]}} & chosen_bit;
        end
    endgenerate

    assign handle = {encode16(chosen_group), encode16(chosen_bit)};

    // state
    wire clk_free;
    wire clk_issued;

    rse_clock_gate u_gate_free (
        .clk         (clk),
        .enable      (allocate | return_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_free)
    );

    rse_clock_gate u_gate_issued (
        .clk         (clk),
        .enable      (issue | return_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_issued)
    );

    always @(posedge clk_free) begin
        if (reset) begin
            free <= {256{1'b1}};
            last <= 8'hff;
            free_count <= 9'd256;
        end else begin
            free <= available & ~(chosen & {256{allocate}});
            if (allocate)
                last <= handle;
            free_count <= free_count + {8'd0, released} - {8'd0, allocate};
        end
    end

    always @(posedge clk_issued) begin
        if (reset)
            issued <= 256'd0;
        else
            issued <= (issued | issue_target) & ~release_onehot;
    end

endmodule
