module rse_regport_core (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        front_req,
    input  wire        held_write,
    input  wire [11:0] held_addr,
    input  wire [31:0] held_wdata,
    output reg         core_busy,
    output reg         core_ack,
    output reg  [31:0] core_rdata,
    output wire        top_write,
    input  wire [31:0] top_read_data,
    output wire        commit_start,
    input  wire        commit_running,
    input  wire        commit_done,
    input  wire        commit_cfg_start,
    input  wire        commit_cfg_write,
    input  wire [7:0]  commit_cfg_addr,
    input  wire [31:0] commit_cfg_wdata,
    output wire        cfg_start,
    output wire [7:0]  cfg_mask,
    output wire        cfg_write,
    output wire [7:0]  cfg_addr,
    output wire [31:0] cfg_wdata,
    input  wire        cfg_done,
    input  wire [31:0] cfg_read_data
);

    reg  [7:0]  slice_mask;
    reg         waiting_low;
    wire        request;
    wire [3:0]  region;
    wire        to_top;
    wire        profile_write;
    wire        cfg_access;
    wire        commit;
    wire        accept;
    wire        immediate;
    wire        access_done;
    wire [31:0] immediate_data;
    wire        rdata_clk;

    // no reset on this synchronizer: a reset to 0 would show a false low
    // after a core reset, and a request held across it would run twice
    rse_sync u_sync_request (
        .clk      (clk),
        .async_in (front_req),
        .sync_out (request)
    );

    // address decode on the held request
    assign region = held_addr[11:8];
    assign to_top = region == 4'h0;

    always @(*) begin
        case (region)
            4'h1:    slice_mask = 8'h01;
            4'h2:    slice_mask = 8'h02;
            4'h3:    slice_mask = 8'h04;
            4'h4:    slice_mask = 8'h08;
            4'h5:    slice_mask = 8'h10;
            4'h6:    slice_mask = 8'h20;
            4'h7:    slice_mask = 8'h40;
            4'h8:    slice_mask = 8'h80;
            4'hF:    slice_mask = 8'hFF;
            default: slice_mask = 8'h00;
        endcase
    end

    // profile tables are written only by the commit
    assign profile_write = held_write & (held_addr[7:5] == 3'b001);
    assign cfg_access = (|slice_mask) & ~profile_write;
    assign commit = to_top & held_write & (held_addr[7:0] == 8'h08);

    // access sequence
    assign accept = ~waiting_low & ~core_busy & request;
    assign immediate = ~cfg_access & ~commit;
    assign access_done = core_busy & ~core_ack & (commit_running ? commit_done : cfg_done);

    assign top_write = accept & to_top & held_write;
    assign commit_start = accept & commit;

    always @(posedge clk) begin
        if (reset) begin
            waiting_low <= 1'b1;
            core_busy <= 1'b0;
            core_ack <= 1'b0;
        end else begin
            if (waiting_low & ~request) begin
                waiting_low <= 1'b0;
            end
            if (accept) begin
                core_busy <= 1'b1;
                core_ack <= immediate;
            end else if (access_done) begin
                core_ack <= 1'b1;
            end else if (core_ack & ~request) begin
                core_busy <= 1'b0;
                core_ack <= 1'b0;
            end
        end
    end

    // configuration transfers, direct or for the commit
    assign cfg_start = (accept & cfg_access) | commit_cfg_start;
    assign cfg_mask = commit_running ? 8'hFF : slice_mask;
    assign cfg_write = commit_running ? commit_cfg_write : held_write;
    assign cfg_addr = commit_running ? commit_cfg_addr : held_addr[7:0];
    assign cfg_wdata = commit_running ? commit_cfg_wdata : held_wdata;

    // read data; no reset term in its gate, because the reg_clk side may
    // still capture it after a core reset has cleared the acknowledge
    assign immediate_data = (to_top & ~held_write) ? top_read_data : 32'd0;

    rse_clock_gate u_gate_rdata (
        .clk         (clk),
        .enable      ((accept & immediate) | access_done),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (accept) begin
            core_rdata <= immediate_data;
        end else begin
            core_rdata <= commit_running ? 32'd0 : cfg_read_data;
        end
    end

endmodule
