module rse_inject #(
    parameter WORDS = 4
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  write,
    input  wire [31:0]           write_data,
    input  wire                  landing,
    output wire [31:0]           value,
    output wire [64*WORDS-1:0]   data_flip,
    output wire [8*WORDS-1:0]    check_flip
);

    reg [8:0] position_a;
    reg       enable_a;
    reg [8:0] position_b;
    reg       enable_b;

    wire clk_inject;

    rse_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | landing | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_inject)
    );

    // a write in a landing cycle wins over the clear
    always @(posedge clk_inject) begin
        if (reset) begin
            position_a <= 9'd0;
            enable_a <= 1'b0;
            position_b <= 9'd0;
            enable_b <= 1'b0;
        end else if (write) begin
            position_a <= write_data[8:0];
            enable_a <= write_data[9];
            position_b <= write_data[24:16];
            enable_b <= write_data[25];
        end else begin
            enable_a <= 1'b0;
            enable_b <= 1'b0;
        end
    end

    assign value = {6'd0, enable_b, position_b, 6'd0, enable_a, position_a};

    // position {word, bit}: bits 0 to 63 are data, 64 to 71 check
    genvar word;
    genvar index;

    generate
        for (word = 0; word < WORDS; word = word + 1) begin : g_word
            for (index = 0; index < 64; index = index + 1) begin : g_data
                localparam [8:0] PLACE = word * 128 + index;
                assign data_flip[64*word+index] = (enable_a & (position_a == PLACE)) | (enable_b & (position_b == PLACE));
            end
            for (index = 0; index < 8; index = index + 1) begin : g_check
                localparam [8:0] PLACE = word * 128 + 64 + index;
                assign check_flip[8*word+index] = (enable_a & (position_a == PLACE)) | (enable_b & (position_b == PLACE));
            end
        end
    endgenerate

endmodule
