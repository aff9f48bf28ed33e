module rse_gather #(
    parameter CONTAINERS = 16
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,
    input  wire                       next_valid,
    input  wire [511:0]               next_meta,
    input  wire [1023:0]              next_header,
    input  wire [5:0]                 next_port,
    input  wire [2:0]                 next_profile,
    input  wire                       launch,
    output wire                       head_free,
    output reg                        head_valid,
    output reg  [1023:0]              head_header,
    output reg  [5:0]                 head_port,
    output reg  [2:0]                 head_profile,
    output wire [16*CONTAINERS-1:0]   record,
    input  wire                       table_write,
    input  wire [2:0]                 table_profile,
    input  wire [79:0]                table_data,
    input  wire [2:0]                 read_profile,
    input  wire [1:0]                 read_word,
    output reg  [31:0]                read_data
);

    localparam SELECT_BITS = 5 * CONTAINERS;

    wire [639:0]             profile_table;
    wire [79:0]              table_data_next;
    wire [79:0]              read_profile_bits;
    wire [SELECT_BITS-1:0]   next_select;
    wire                     head_load;
    wire                     head_valid_next;
    wire                     head_clk;
    reg  [511:0]             head_meta;
    reg  [SELECT_BITS-1:0]   head_select;

    // profile table, 8 x 16 selects
    assign table_data_next = reset ? 80'd0 : table_data;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_profile
            wire       profile_clk;
            reg [79:0] selects;

            rse_clock_gate u_gate (
                .clk         (clk),
                .enable      ((table_write & (table_profile == p)) | reset),
                .test_enable (scan_en),
                .gated_clk   (profile_clk)
            );

            always @(posedge profile_clk) begin
                selects <= table_data_next;
            end

            assign profile_table[80*p +: 80] = selects;
        end
    endgenerate

    // register readback, laid out as the stage registers
    assign read_profile_bits = profile_table[80*read_profile +: 80];

    always @(*) begin
        case (read_word)
            2'd0:    read_data = {2'b00, read_profile_bits[29:0]};
            2'd1:    read_data = {2'b00, read_profile_bits[59:30]};
            2'd2:    read_data = {12'd0, read_profile_bits[79:60]};
            default: read_data = 32'd0;
        endcase
    end

    // stage 1: spill and its selects
    assign head_free = ~head_valid | launch;
    assign head_load = head_free & next_valid;
    assign head_valid_next = ~reset & (head_load | ~head_free);
    assign next_select = profile_table[80*next_profile +: SELECT_BITS];

    rse_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_load | reset),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_meta <= next_meta;
        head_header <= next_header;
        head_port <= next_port;
        head_profile <= next_profile;
        head_select <= next_select;
    end

    always @(posedge clk) begin
        head_valid <= head_valid_next;
    end

    // stage 2: container select, registered by the launch register
    genvar i;
    generate
        for (i = 0; i < CONTAINERS; i = i + 1) begin : g_container
            wire [4:0] select = head_select[5*i +: 5];

            assign record[16*i +: 16] = head_meta[{select, 4'b0000} +: 16];
        end
    endgenerate

endmodule
