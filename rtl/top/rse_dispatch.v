module rse_dispatch #(
    parameter CONTAINERS = 16
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,
    input  wire                       head_valid,
    input  wire [1023:0]              head_header,
    input  wire [5:0]                 head_port,
    input  wire [2:0]                 head_profile,
    input  wire [16*CONTAINERS-1:0]   record,
    input  wire [7:0]                 ready_seen,
    output wire                       launch,
    output reg  [7:0]                 launch_valid,
    output reg  [1023:0]              launch_header,
    output reg  [16*CONTAINERS-1:0]   launch_record,
    output reg  [2:0]                 launch_port,
    output reg  [2:0]                 launch_profile
);

    wire [2:0] slice;
    wire [7:0] launch_valid_next;
    wire       valid_clk;
    wire       data_clk;

    // head of line waits for its own slice
    assign slice = head_port[5:3];
    assign launch = head_valid & ready_seen[slice];
    assign launch_valid_next = {7'd0, launch & ~reset} << slice;

    // launch register
    rse_clock_gate u_gate_valid (
        .clk         (clk),
        .enable      (launch | (|launch_valid) | reset),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always @(posedge valid_clk) begin
        launch_valid <= launch_valid_next;
    end

    rse_clock_gate u_gate_data (
        .clk         (clk),
        .enable      (launch | reset),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        launch_header <= head_header;
        launch_record <= record;
        launch_port <= head_port[2:0];
        launch_profile <= head_profile;
    end

endmodule
