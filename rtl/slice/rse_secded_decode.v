module rse_secded_decode (
    input  wire [63:0] data,
    input  wire [7:0]  syndrome,
    output wire [63:0] corrected,
    output wire        fixed,
    output wire        uncorrectable
);

    // same column order as the encoder
    function [7:0] hsiao_column;
        input integer index;
        integer code;
        integer count;
        integer weight;
        integer bit_index;
        begin
            hsiao_column = 8'd0;
            count = 0;
            for (code = 0; code < 256; code = code + 1) begin
                weight = 0;
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                    weight = weight + ((code >> bit_index) & 1);
                if (weight == 3) begin
                    if (count == index)
                        hsiao_column = code[7:0];
                    count = count + 1;
                end
            end
            for (code = 0; code < 256; code = code + 1) begin
                weight = 0;
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                    weight = weight + ((code >> bit_index) & 1);
                if (weight == 5) begin
                    if (count == index)
                        hsiao_column = code[7:0];
                    count = count + 1;
                end
            end
        end
    endfunction

    wire [63:0] data_error;
    wire [7:0]  check_error;

    genvar index;

    generate
        for (index = 0; index < 64; index = index + 1) begin : g_data
            localparam [7:0] COLUMN = hsiao_column(index);
            assign data_error[index] = (syndrome == COLUMN);
        end
        for (index = 0; index < 8; index = index + 1) begin : g_check
            localparam [7:0] COLUMN = 8'd1 << index;
            assign check_error[index] = (syndrome == COLUMN);
        end
    endgenerate

    assign corrected = data ^ data_error;
    assign fixed = (|data_error) | (|check_error);
    assign uncorrectable = (|syndrome) & ~fixed;

endmodule
