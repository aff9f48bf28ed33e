module rse_intake (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          stop,
    input  wire          dp_valid,
    input  wire [511:0]  dp_meta,
    input  wire [1023:0] dp_header,
    input  wire [5:0]    dp_port,
    input  wire [2:0]    dp_profile,
    output reg           dp_ready,
    input  wire          head_free,
    output wire          take,
    output reg           skid_valid,
    output wire          next_valid,
    output wire [511:0]  next_meta,
    output wire [1023:0] next_header,
    output wire [5:0]    next_port,
    output wire [2:0]    next_profile
);

    reg  [511:0]  skid_meta;
    reg  [1023:0] skid_header;
    reg  [5:0]    skid_port;
    reg  [2:0]    skid_profile;
    wire          skid_load;
    wire          skid_valid_next;
    wire          skid_clk;

    // handshake
    assign take = dp_valid & dp_ready;
    assign skid_load = take & ~head_free;
    assign skid_valid_next = ~reset & (skid_valid ? ~head_free : skid_load);

    // oldest spill first
    assign next_valid = skid_valid | take;
    assign next_meta = skid_valid ? skid_meta : dp_meta;
    assign next_header = skid_valid ? skid_header : dp_header;
    assign next_port = skid_valid ? skid_port : dp_port;
    assign next_profile = skid_valid ? skid_profile : dp_profile;

    // skid entry
    rse_clock_gate u_gate_skid (
        .clk         (clk),
        .enable      (skid_load | reset),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_meta <= dp_meta;
        skid_header <= dp_header;
        skid_port <= dp_port;
        skid_profile <= dp_profile;
    end

    // ready is low while the skid entry is full, stopped or in reset
    always @(posedge clk) begin
        skid_valid <= skid_valid_next;
        dp_ready <= ~reset & ~stop & ~skid_valid_next;
    end

endmodule
