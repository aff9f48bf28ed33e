module rse_spine #(
    parameter CONTAINERS = 16
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,
    input  wire [7:0]                 launch_valid,
    input  wire [1023:0]              launch_header,
    input  wire [16*CONTAINERS-1:0]   launch_record,
    input  wire [2:0]                 launch_port,
    input  wire [2:0]                 launch_profile,
    input  wire [7:0]                 launch_cfg_valid,
    input  wire                       launch_cfg_write,
    input  wire [7:0]                 launch_cfg_addr,
    input  wire [31:0]                launch_cfg_wdata,
    output wire [7:0]                 bc_valid,
    output reg  [3:0]                 east_valid,
    output reg  [1023:0]              east_header,
    output reg  [16*CONTAINERS-1:0]   east_record,
    output reg  [2:0]                 east_port,
    output reg  [2:0]                 east_profile,
    output wire [7:0]                 cfg_valid,
    output reg                        east_cfg_write,
    output reg  [7:0]                 east_cfg_addr,
    output reg  [31:0]                east_cfg_wdata,
    input  wire [7:0]                 bc_ready,
    input  wire [7:0]                 cfg_rvalid,
    input  wire [255:0]               cfg_rdata,
    input  wire                       cfg_busy,
    output reg  [7:0]                 ready_seen,
    output reg  [7:0]                 rvalid_seen,
    output reg  [31:0]                rdata_seen
);

    wire [3:0] launch_east;
    wire [3:0] launch_cfg_east;
    reg  [3:0] east_cfg_valid;
    wire       east_valid_clk;
    wire       east_data_clk;
    wire       east_cfg_clk;

    // slices 2, 3, 6 and 7 take the mid-spine copy
    assign launch_east = {launch_valid[7:6], launch_valid[3:2]};
    assign launch_cfg_east = {launch_cfg_valid[7:6], launch_cfg_valid[3:2]};
    assign bc_valid = {east_valid[3:2], launch_valid[5:4], east_valid[1:0], launch_valid[1:0]};
    assign cfg_valid = {east_cfg_valid[3:2], launch_cfg_valid[5:4], east_cfg_valid[1:0], launch_cfg_valid[1:0]};

    // mid-spine valids, broadcast and configuration
    rse_clock_gate u_gate_east_valid (
        .clk         (clk),
        .enable      ((|launch_east) | (|east_valid) | (|launch_cfg_east) | (|east_cfg_valid) | reset),
        .test_enable (scan_en),
        .gated_clk   (east_valid_clk)
    );

    always @(posedge east_valid_clk) begin
        east_valid <= reset ? 4'd0 : launch_east;
        east_cfg_valid <= reset ? 4'd0 : launch_cfg_east;
    end

    // mid-spine broadcast data
    rse_clock_gate u_gate_east_data (
        .clk         (clk),
        .enable      ((|launch_east) | reset),
        .test_enable (scan_en),
        .gated_clk   (east_data_clk)
    );

    always @(posedge east_data_clk) begin
        east_header <= launch_header;
        east_record <= launch_record;
        east_port <= launch_port;
        east_profile <= launch_profile;
    end

    // mid-spine configuration data
    rse_clock_gate u_gate_east_cfg (
        .clk         (clk),
        .enable      ((|launch_cfg_east) | reset),
        .test_enable (scan_en),
        .gated_clk   (east_cfg_clk)
    );

    always @(posedge east_cfg_clk) begin
        east_cfg_write <= launch_cfg_write;
        east_cfg_addr <= launch_cfg_addr;
        east_cfg_wdata <= launch_cfg_wdata;
    end

    // ready and response returns are not gated, because a gate enable
    // behind the spine wire would not fit in the slice port budget
    always @(posedge clk) begin
        ready_seen <= reset ? 8'd0 : bc_ready;
        rvalid_seen <= reset ? 8'd0 : cfg_rvalid;
    end

    // read data return; a slice drives zeros outside its response, so
    // one register takes the OR of all eight
    wire       rdata_clk;
    reg [31:0] rdata_any;

    integer g;

    always @(*) begin
        rdata_any = 32'd0;
        for (g = 0; g < 8; g = g + 1) begin
            rdata_any = rdata_any | cfg_rdata[32*g +: 32];
        end
    end

    rse_clock_gate u_gate_rdata (
        .clk         (clk),
        .enable      (cfg_busy | reset),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        rdata_seen <= rdata_any;
    end

endmodule
