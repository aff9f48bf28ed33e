module rse_regport_front (
    input  wire        reg_clk,
    input  wire        reg_reset,
    input  wire        scan_en,
    input  wire        rst_n,
    input  wire        rp_req,
    input  wire        rp_write,
    input  wire [11:0] rp_addr,
    input  wire [31:0] rp_wdata,
    output reg         rp_ack,
    output reg  [31:0] rp_rdata,
    output reg         front_req,
    output reg         held_write,
    output reg  [11:0] held_addr,
    output reg  [31:0] held_wdata,
    input  wire        core_busy,
    input  wire        core_ack,
    input  wire [31:0] core_rdata
);

    localparam IDLE    = 3'd0;
    localparam REQUEST = 3'd1;
    localparam DONE    = 3'd2;
    localparam DRAIN   = 3'd3;
    localparam ABORTED = 3'd4;

    reg  [2:0] state;
    reg  [2:0] state_next;
    wire       core_up;
    wire       core_down;
    wire       busy_seen;
    wire       ack_seen;
    wire       core_quiet;
    wire       capture;
    wire       complete;
    wire       abort_complete;
    wire       held_clk;
    wire       rdata_clk;

    // core levels on reg_clk; no reset on these synchronizers, because a
    // false low of busy or acknowledge would let a request in too early
    rse_sync u_sync_core_reset (
        .clk      (reg_clk),
        .async_in (rst_n),
        .sync_out (core_up)
    );

    rse_sync u_sync_busy (
        .clk      (reg_clk),
        .async_in (core_busy),
        .sync_out (busy_seen)
    );

    rse_sync u_sync_ack (
        .clk      (reg_clk),
        .async_in (core_ack),
        .sync_out (ack_seen)
    );

    assign core_down = ~core_up;
    assign core_quiet = ~core_down & ~busy_seen & ~ack_seen;

    // transitions
    assign capture = ~reg_reset & (state == IDLE) & rp_req & ~core_down;
    assign complete = ~reg_reset & (state == REQUEST) & ~core_down & ack_seen;
    assign abort_complete = ~reg_reset & (state == ABORTED) & core_quiet;

    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (rp_req & ~core_down) begin
                    state_next = REQUEST;
                end
            end
            REQUEST: begin
                if (core_down) begin
                    state_next = ABORTED;
                end else if (ack_seen) begin
                    state_next = DONE;
                end
            end
            ABORTED: begin
                if (core_quiet) begin
                    state_next = DONE;
                end
            end
            DONE: begin
                if (~rp_req) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (~busy_seen & ~ack_seen) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = DRAIN;
            end
        endcase
    end

    // a reset leaves the port draining until the core side is idle
    always @(posedge reg_clk) begin
        if (reg_reset) begin
            state <= DRAIN;
            front_req <= 1'b0;
            rp_ack <= 1'b0;
        end else begin
            state <= state_next;
            front_req <= state_next == REQUEST;
            rp_ack <= state_next == DONE;
        end
    end

    // held request; no reset term in its gate, because the core side may
    // still be reading these registers when this side is reset
    rse_clock_gate u_gate_held (
        .clk         (reg_clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_write <= rp_write;
        held_addr <= rp_addr;
        held_wdata <= rp_wdata;
    end

    // read data, 0 after an aborted transfer
    rse_clock_gate u_gate_rdata (
        .clk         (reg_clk),
        .enable      (complete | abort_complete | reg_reset),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        rp_rdata <= complete ? core_rdata : 32'd0;
    end

endmodule
