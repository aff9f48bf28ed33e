module rse_landing #(
    parameter CONTAINERS = 16,
    parameter WORDS = (CONTAINERS + 3) / 4
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_en,
    input  wire                   bc_valid,
    input  wire [1023:0]          bc_header,
    input  wire [16*CONTAINERS-1:0] bc_record,
    input  wire [2:0]             bc_port,
    input  wire [2:0]             bc_profile,
    input  wire [64*WORDS-1:0]    data_flip,
    input  wire [8*WORDS-1:0]     check_flip,
    input  wire [7:0]             handle,
    output reg                    landing_valid,
    output reg  [1023:0]          landing_header,
    output reg  [2:0]             landing_profile,
    output wire [64*WORDS-1:0]    coded_data,
    output wire [8*WORDS-1:0]     coded_check,
    output reg                    landed_valid,
    output reg  [7:0]             landed_handle,
    output reg  [2:0]             landed_port,
    output reg  [2:0]             landed_profile
);

    localparam RECORD_WIDTH = 16 * CONTAINERS;
    localparam DATA_WIDTH = 64 * WORDS;

    reg [RECORD_WIDTH-1:0] landing_record;
    reg [2:0]              landing_port;

    wire clk_landing;
    wire clk_landed;

    rse_clock_gate u_gate_landing (
        .clk         (clk),
        .enable      (bc_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_landing)
    );

    rse_clock_gate u_gate_landed (
        .clk         (clk),
        .enable      (landing_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_landed)
    );

    always @(posedge clk) begin
        landing_valid <= bc_valid & ~reset;
        landed_valid <= landing_valid & ~reset;
    end

    always @(posedge clk_landing) begin
        landing_header <= bc_header;
        landing_record <= bc_record;
        landing_port <= bc_port;
        landing_profile <= bc_profile;
    end

    // kept one cycle for the side queue and the profile array
    always @(posedge clk_landed) begin
        landed_handle <= handle;
        landed_port <= landing_port;
        landed_profile <= landing_profile;
    end

    // encode, then apply the injected flips
    wire [DATA_WIDTH-1:0] padded_record;
    wire [8*WORDS-1:0]    check;

    generate
        if (DATA_WIDTH > RECORD_WIDTH) begin : g_pad
            assign padded_record = {{(DATA_WIDTH-RECORD_WIDTH){1'b0}}, landing_record};
        end else begin : g_full
            assign padded_record = landing_record;
        end
    endgenerate

    genvar word;

    generate
        for (word = 0; word < WORDS; word = word + 1) begin : g_word
            rse_secded_encode u_encode (
                .data  (padded_record[64*word +: 64]),
                .check (check[8*word +: 8])
            );
        end
    endgenerate

    assign coded_data = padded_record ^ data_flip;
    assign coded_check = check ^ check_flip;

endmodule
