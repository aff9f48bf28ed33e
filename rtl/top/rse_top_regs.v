module rse_top_regs #(
    parameter CONTAINERS = 16
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [29:0] wdata,
    input  wire        spill_taken,
    input  wire        status_write,
    input  wire        status_refused,
    input  wire [2:0]  status_profile,
    input  wire [31:0] gather_read_data,
    output reg  [29:0] stage0,
    output reg  [29:0] stage1,
    output reg  [19:0] stage2,
    output reg  [31:0] read_data
);

    localparam [31:0] ID = 32'h5253_4501;
    localparam [3:0]  SLICES = 4'd8;
    localparam [31:0] CONTAINER_COUNT = CONTAINERS;

    reg  [31:0] spills;
    reg         last_refused;
    reg  [2:0]  last_profile;
    wire [29:0] stage_next;
    wire        stage0_clk;
    wire        stage1_clk;
    wire        stage2_clk;
    wire        status_clk;
    wire        spills_clk;

    // staged profile
    assign stage_next = reset ? 30'd0 : wdata;

    rse_clock_gate u_gate_stage0 (
        .clk         (clk),
        .enable      ((write & (addr == 8'h04)) | reset),
        .test_enable (scan_en),
        .gated_clk   (stage0_clk)
    );

    rse_clock_gate u_gate_stage1 (
        .clk         (clk),
        .enable      ((write & (addr == 8'h05)) | reset),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    rse_clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      ((write & (addr == 8'h06)) | reset),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage0_clk) begin
        stage0 <= stage_next;
    end

    always @(posedge stage1_clk) begin
        stage1 <= stage_next;
    end

    always @(posedge stage2_clk) begin
        stage2 <= stage_next[19:0];
    end

    // commit status
    rse_clock_gate u_gate_status (
        .clk         (clk),
        .enable      (status_write | reset),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk) begin
        last_refused <= ~reset & status_refused;
        last_profile <= reset ? 3'd0 : status_profile;
    end

    // spill counter
    rse_clock_gate u_gate_spills (
        .clk         (clk),
        .enable      (spill_taken | reset),
        .test_enable (scan_en),
        .gated_clk   (spills_clk)
    );

    always @(posedge spills_clk) begin
        spills <= reset ? 32'd0 : spills + 32'd1;
    end

    // register read
    always @(*) begin
        case (addr)
            8'h00:   read_data = ID;
            8'h01:   read_data = {20'd0, SLICES, 3'd0, CONTAINER_COUNT[4:0]};
            8'h02:   read_data = spills;
            8'h04:   read_data = {2'b00, stage0};
            8'h05:   read_data = {2'b00, stage1};
            8'h06:   read_data = {12'd0, stage2};
            8'h09:   read_data = {25'd0, last_profile, 3'd0, last_refused};
            default: read_data = (addr[7:5] == 3'b001) ? gather_read_data : 32'd0;
        endcase
    end

endmodule
