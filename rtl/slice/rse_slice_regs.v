module rse_slice_regs (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [7:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output reg          cfg_rvalid,
    output reg  [31:0]  cfg_rdata,
    input  wire [8:0]   free_handles,
    input  wire [6:0]   queued_headers,
    input  wire [3:0]   buffer_used,
    input  wire         error_event,
    input  wire [2:0]   corrected_words,
    input  wire [31:0]  inject_value,
    input  wire [71:0]  counts,
    input  wire [7:0]   busy,
    input  wire [63:0]  credits,
    output wire [31:0]  write_data,
    output wire         inject_write,
    output wire [7:0]   reserve_write,
    output wire [255:0] reserve,
    output wire [639:0] profile_table
);

    // request register
    reg        request_valid;
    reg        request_write;
    reg [7:0]  request_address;
    reg [31:0] request_data;

    wire clk_request;

    rse_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (cfg_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_request)
    );

    always @(posedge clk_request) begin
        request_write <= cfg_write;
        request_address <= cfg_addr;
        request_data <= cfg_wdata;
    end

    wire store = request_valid & request_write;

    assign write_data = request_data;
    assign inject_write = store & (request_address == 8'h02);

    // profile table, 0x20 + 4P + K
    genvar profile;

    generate
        for (profile = 0; profile < 8; profile = profile + 1) begin : g_profile
            reg [29:0] word0;
            reg [29:0] word1;
            reg [19:0] word2;

            wire write0 = store & (request_address == 8'h20 + 4 * profile);
            wire write1 = store & (request_address == 8'h21 + 4 * profile);
            wire write2 = store & (request_address == 8'h22 + 4 * profile);

            wire clk_word0;
            wire clk_word1;
            wire clk_word2;

            rse_clock_gate u_gate_word0 (
                .clk         (clk),
                .enable      (write0 | reset),
                .test_enable (scan_en),
                .gated_clk   (clk_word0)
            );

            rse_clock_gate u_gate_word1 (
                .clk         (clk),
                .enable      (write1 | reset),
                .test_enable (scan_en),
                .gated_clk   (clk_word1)
            );

            rse_clock_gate u_gate_word2 (
                .clk         (clk),
                .enable      (write2 | reset),
                .test_enable (scan_en),
                .gated_clk   (clk_word2)
            );

            always @(posedge clk_word0) begin
                word0 <= reset ? 30'd0 : request_data[29:0];
            end

            always @(posedge clk_word1) begin
                word1 <= reset ? 30'd0 : request_data[29:0];
            end

            always @(posedge clk_word2) begin
                word2 <= reset ? 20'd0 : request_data[19:0];
            end

            assign profile_table[80*profile +: 80] = {word2, word1, word0};
        end
    endgenerate

    // reservation, 0x40 + p
    genvar port;

    generate
        for (port = 0; port < 8; port = port + 1) begin : g_reserve
            reg [3:0]  quantum;
            reg [7:0]  cap;
            reg [15:0] period;

            wire clk_reserve;

            assign reserve_write[port] = store & (request_address == 8'h40 + port);

            rse_clock_gate u_gate (
                .clk         (clk),
                .enable      (reserve_write[port] | reset),
                .test_enable (scan_en),
                .gated_clk   (clk_reserve)
            );

            always @(posedge clk_reserve) begin
                if (reset) begin
                    quantum <= 4'd0;
                    cap <= 8'd0;
                    period <= 16'd0;
                end else begin
                    quantum <= request_data[3:0];
                    cap <= request_data[15:8];
                    period <= request_data[31:16];
                end
            end

            assign reserve[32*port +: 32] = {period, cap, 4'd0, quantum};
        end
    endgenerate

    // error counters, held at 0xffff
    reg [15:0] error_count;
    reg [15:0] corrected_count;

    wire        count_event = error_event | (|corrected_words);
    wire [16:0] corrected_sum = {1'b0, corrected_count} + {14'd0, corrected_words};

    wire clk_errors;

    rse_clock_gate u_gate_errors (
        .clk         (clk),
        .enable      (count_event | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_errors)
    );

    always @(posedge clk_errors) begin
        if (reset) begin
            error_count <= 16'd0;
            corrected_count <= 16'd0;
        end else begin
            if (error_event & ~(&error_count))
                error_count <= error_count + 16'd1;
            corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
        end
    end

    // read data, an and-or of every register
    reg [31:0] read_value;
    integer    index;

    always @(*) begin
        read_value = {32{request_address == 8'h00}} & {4'd0, buffer_used, 1'b0, queued_headers, 7'd0, free_handles};
        read_value = read_value | ({32{request_address == 8'h01}} & {corrected_count, error_count});
        read_value = read_value | ({32{request_address == 8'h02}} & inject_value);
        read_value = read_value | ({32{request_address == 8'h10}} & {24'd0, busy});
        for (index = 0; index < 8; index = index + 1) begin
            read_value = read_value | ({32{request_address == 8'h08 + index[7:0]}} & {23'd0, counts[9*index +: 9]});
            read_value = read_value | ({32{request_address == 8'h20 + 4 * index[7:0]}} & {2'd0, profile_table[80*index +: 30]});
            read_value = read_value | ({32{request_address == 8'h21 + 4 * index[7:0]}} & {2'd0, profile_table[80*index+30 +: 30]});
            read_value = read_value | ({32{request_address == 8'h22 + 4 * index[7:0]}} & {12'd0, profile_table[80*index+60 +: 20]});
            read_value = read_value | ({32{request_address == 8'h40 + index[7:0]}} & reserve[32*index +: 32]);
            read_value = read_value | ({32{request_address == 8'h48 + index[7:0]}} & {24'd0, credits[8*index +: 8]});
        end
    end

    // response, two cycles after the request; the data is zero outside it,
    // because the top ORs the read data of all slices
    wire clk_response;

    rse_clock_gate u_gate_response (
        .clk         (clk),
        .enable      (request_valid | cfg_rvalid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_response)
    );

    always @(posedge clk_response) begin
        cfg_rdata <= (request_valid & ~request_write & ~reset) ? read_value : 32'd0;
    end

    always @(posedge clk) begin
        request_valid <= cfg_valid & ~reset;
        cfg_rvalid <= request_valid & ~reset;
    end

endmodule
