module rse_write_buffer #(
    parameter WIDTH = 288
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,
    input  wire             push,
    input  wire [7:0]       push_handle,
    input  wire [WIDTH-1:0] push_word,
    input  wire             hold,
    output wire             drain,
    output wire [7:0]       drain_handle,
    output wire [WIDTH-1:0] drain_word,
    input  wire [7:0]       lookup_handle,
    output wire             hit,
    output wire [WIDTH-1:0] hit_word,
    output reg  [3:0]       used
);

    localparam DEPTH = 14;
    localparam ENTRY_WIDTH = WIDTH + 8;

    reg [DEPTH-1:0] entry_valid;
    reg [3:0]       head;
    reg [3:0]       tail;

    wire [ENTRY_WIDTH*DEPTH-1:0] entries;

    assign drain = ~hold & (|entry_valid);

    // entries
    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            reg [ENTRY_WIDTH-1:0] stored;
            wire                  clk_entry;

            rse_clock_gate u_gate (
                .clk         (clk),
                .enable      ((push & (tail == entry)) | reset),
                .test_enable (scan_en),
                .gated_clk   (clk_entry)
            );

            always @(posedge clk_entry) begin
                stored <= {push_handle, push_word};
            end

            assign entries[ENTRY_WIDTH*entry +: ENTRY_WIDTH] = stored;
        end
    endgenerate

    // pointers
    wire [DEPTH-1:0] push_onehot;
    wire [DEPTH-1:0] drain_onehot;
    wire [3:0]       tail_next = (tail == DEPTH - 1) ? 4'd0 : tail + 4'd1;
    wire [3:0]       head_next = (head == DEPTH - 1) ? 4'd0 : head + 4'd1;
    wire             clk_control;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_onehot
            assign push_onehot[entry] = push & (tail == entry);
            assign drain_onehot[entry] = drain & (head == entry);
        end
    endgenerate

    rse_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (push | drain | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_control)
    );

    always @(posedge clk_control) begin
        if (reset) begin
            entry_valid <= {DEPTH{1'b0}};
            head <= 4'd0;
            tail <= 4'd0;
            used <= 4'd0;
        end else begin
            entry_valid <= (entry_valid & ~drain_onehot) | push_onehot;
            if (push)
                tail <= tail_next;
            if (drain)
                head <= head_next;
            used <= used + {3'd0, push} - {3'd0, drain};
        end
    end

    // oldest entry to the store
    reg [ENTRY_WIDTH-1:0] head_entry;
    integer               index;

    always @(*) begin
        head_entry = {ENTRY_WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1)
            head_entry = head_entry | ({ENTRY_WIDTH{head == index[3:0]}} & entries[ENTRY_WIDTH*index +: ENTRY_WIDTH]);
    end

    assign drain_handle = head_entry[ENTRY_WIDTH-1 -: 8];
    assign drain_word = head_entry[WIDTH-1:0];

    // youngest match: entries below the tail are younger than those at or above it
    wire [DEPTH-1:0] match;
    wire [DEPTH-1:0] below_tail;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_match
            assign match[entry] = entry_valid[entry] & (entries[ENTRY_WIDTH*entry+WIDTH +: 8] == lookup_handle);
            assign below_tail[entry] = (entry < tail);
        end
    endgenerate

    function [DEPTH-1:0] last_one;
        input [DEPTH-1:0] bits;
        integer k;
        reg seen;
        begin
            seen = 1'b0;
            for (k = DEPTH - 1; k >= 0; k = k - 1) begin
                last_one[k] = bits[k] & ~seen;
                seen = seen | bits[k];
            end
        end
    endfunction

    wire [DEPTH-1:0] younger = match & below_tail;
    wire [DEPTH-1:0] pick = (|younger) ? last_one(younger) : last_one(match);

    // the youngest match is registered in the read cycle and selects the entry in the next one.
    // the selected entry cannot change in between: no drain runs in a read cycle, and a push
    // writes only the free tail entry, never a valid one.
    localparam GROUPS = (WIDTH + 63) / 64;

    reg [GROUPS*DEPTH-1:0] pick_groups;
    reg                    hit_flag;
    wire                   clk_pick;

    rse_clock_gate u_gate_pick (
        .clk         (clk),
        .enable      (hold | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_pick)
    );

    // one copy of the select per 64-bit group, to keep its fan-out low
    always @(posedge clk_pick) begin
        if (reset) begin
            hit_flag <= 1'b0;
            pick_groups <= {(GROUPS*DEPTH){1'b0}};
        end else begin
            hit_flag <= |match;
            pick_groups <= {GROUPS{pick}};
        end
    end

    reg [WIDTH-1:0] picked_word;
    integer         position;

    always @(*) begin
        picked_word = {WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1)
            for (position = 0; position < WIDTH; position = position + 1)
                picked_word[position] = picked_word[position] | (pick_groups[DEPTH*(position/64)+index] & entries[ENTRY_WIDTH*index+position]);
    end

    assign hit = hit_flag;
    assign hit_word = picked_word;

endmodule
