module rse_context_store #(
    parameter WORDS = 4
) (
    input  wire                clk,
    input  wire                read,
    input  wire [7:0]          read_handle,
    input  wire                write,
    input  wire [7:0]          write_handle,
    input  wire [64*WORDS-1:0] write_data,
    input  wire [8*WORDS-1:0]  write_check,
    output wire [64*WORDS-1:0] read_data,
    output wire [8*WORDS-1:0]  read_check
);

    // a rejoin read always has the port; the write buffer drains only in other cycles
    wire       enable = read | write;
    wire [7:0] address = read ? read_handle : write_handle;

    wire [31:0] check_in;
    wire [31:0] check_out;

    generate
        if (WORDS < 4) begin : g_check_pad
            assign check_in = {{(32-8*WORDS){1'b0}}, write_check};
        end else begin : g_check_full
            assign check_in = write_check;
        end
    endgenerate

    assign read_check = check_out[8*WORDS-1:0];

    rse_sram_ctx_check u_ctx_check (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (check_in),
        .read_data  (check_out)
    );

    rse_sram_ctx_data u_ctx_data0 (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[63:0]),
        .read_data  (read_data[63:0])
    );

    generate
        if (WORDS > 1) begin : g_word1
            rse_sram_ctx_data u_ctx_data1 (
                .clk        (clk),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (write_data[127:64]),
                .read_data  (read_data[127:64])
            );
        end
        if (WORDS > 2) begin : g_word2
            rse_sram_ctx_data u_ctx_data2 (
                .clk        (clk),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (write_data[191:128]),
                .read_data  (read_data[191:128])
            );
        end
        if (WORDS > 3) begin : g_word3
            rse_sram_ctx_data u_ctx_data3 (
                .clk        (clk),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (write_data[255:192]),
                .read_data  (read_data[255:192])
            );
        end
    endgenerate

endmodule
