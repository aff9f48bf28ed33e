module rse_commit (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        start,
    input  wire [2:0]  start_profile,
    input  wire        intake_ready,
    input  wire        skid_valid,
    input  wire        head_valid,
    input  wire [7:0]  launch_valid,
    input  wire [3:0]  east_valid,
    input  wire [29:0] stage0,
    input  wire [29:0] stage1,
    input  wire [19:0] stage2,
    input  wire        cfg_done,
    input  wire [7:0]  cfg_read_data,
    output wire        stop,
    output wire        running,
    output wire        done,
    output wire        cfg_start,
    output wire        cfg_write,
    output wire [7:0]  cfg_addr,
    output reg  [31:0] cfg_wdata,
    output wire        table_write,
    output reg  [2:0]  profile,
    output wire [79:0] table_data,
    output wire        status_write,
    output wire        status_refused
);

    localparam IDLE   = 3'd0;
    localparam DRAIN  = 3'd1;
    localparam SETTLE = 3'd2;
    localparam CHECK  = 3'd3;
    localparam DECIDE = 3'd4;
    localparam WRITE  = 3'd5;

    localparam [7:0] BUSY_ADDR = 8'h10;
    localparam [1:0] SETTLE_LAST = 2'd3;

    reg  [2:0] state;
    reg  [2:0] state_next;
    reg  [1:0] count;
    reg  [1:0] count_next;
    wire [1:0] word;
    wire       empty;
    wire       settled;
    reg        refused;
    wire       last_word;
    wire       control_clk;

    // no spill left in the skid buffer, gather, launch or mid-spine register
    assign empty = ~intake_ready & ~skid_valid & ~head_valid & ~(|launch_valid) & ~(|east_valid);

    assign running = state != IDLE;
    assign stop = running;
    assign settled = (state == SETTLE) & (count == SETTLE_LAST);
    assign last_word = count == 2'd2;

    // outcome
    assign table_write = (state == DECIDE) & ~refused;
    assign status_write = ((state == DECIDE) & refused) | ((state == WRITE) & cfg_done & last_word);
    assign status_refused = state == DECIDE;
    assign done = status_write;
    assign table_data = {stage2, stage1, stage0};

    // busy read, then the three profile words to every slice
    assign cfg_start = settled | table_write | ((state == WRITE) & cfg_done & ~last_word);
    assign cfg_write = ~settled;
    assign word = (state == WRITE) ? count + 2'd1 : 2'd0;
    assign cfg_addr = settled ? BUSY_ADDR : {3'b001, profile, word};

    always @(*) begin
        case (word)
            2'd0:    cfg_wdata = {2'b00, stage0};
            2'd1:    cfg_wdata = {2'b00, stage1};
            default: cfg_wdata = {12'd0, stage2};
        endcase
    end

    // sequence
    always @(*) begin
        state_next = state;
        count_next = count;
        case (state)
            IDLE: begin
                if (start) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                count_next = 2'd0;
                if (empty) begin
                    state_next = SETTLE;
                end
            end
            SETTLE: begin
                count_next = count + 2'd1;
                if (settled) begin
                    state_next = CHECK;
                end
            end
            CHECK: begin
                if (cfg_done) begin
                    state_next = DECIDE;
                end
            end
            DECIDE: begin
                count_next = 2'd0;
                state_next = refused ? IDLE : WRITE;
            end
            WRITE: begin
                if (cfg_done) begin
                    count_next = count + 2'd1;
                    if (last_word) begin
                        state_next = IDLE;
                    end
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    rse_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (start | running | reset),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        if (reset) begin
            state <= IDLE;
            count <= 2'd0;
        end else begin
            state <= state_next;
            count <= count_next;
        end
        if (start) begin
            profile <= start_profile;
        end
        if (state == CHECK) begin
            refused <= cfg_read_data[profile];
        end
    end

endmodule
