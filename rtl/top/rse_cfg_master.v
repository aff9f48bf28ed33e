module rse_cfg_master (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         start,
    input  wire [7:0]   start_mask,
    input  wire         start_write,
    input  wire [7:0]   start_addr,
    input  wire [31:0]  start_wdata,
    output reg  [7:0]   cfg_valid,
    output reg          cfg_write,
    output reg  [7:0]   cfg_addr,
    output reg  [31:0]  cfg_wdata,
    input  wire [7:0]   rvalid_seen,
    input  wire [31:0]  rdata_seen,
    output wire         busy,
    output wire         done,
    output wire [31:0]  read_data
);

    reg  [7:0]  pending;
    reg  [31:0] collected;
    reg  [31:0] returned;
    wire [7:0]  pending_next;
    wire        control_clk;
    wire        request_clk;
    wire        collect_clk;

    // transfer ends when every addressed slice has answered
    assign pending_next = pending & ~rvalid_seen;
    assign busy = |pending;
    assign done = busy & ~(|pending_next);

    always @(*) begin
        returned = rdata_seen & {32{|rvalid_seen}};
    end

    assign read_data = collected | returned;

    // valids and pending slices
    rse_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (start | (|cfg_valid) | busy | reset),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        if (reset) begin
            cfg_valid <= 8'd0;
            pending <= 8'd0;
        end else begin
            cfg_valid <= start ? start_mask : 8'd0;
            pending <= start ? start_mask : pending_next;
        end
    end

    // launch of the request fields
    rse_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (start | reset),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        cfg_write <= start_write;
        cfg_addr <= start_addr;
        cfg_wdata <= start_wdata;
    end

    // OR of the read data of every addressed slice
    rse_clock_gate u_gate_collect (
        .clk         (clk),
        .enable      (start | (|rvalid_seen) | reset),
        .test_enable (scan_en),
        .gated_clk   (collect_clk)
    );

    always @(posedge collect_clk) begin
        collected <= start ? 32'd0 : read_data;
    end

endmodule
