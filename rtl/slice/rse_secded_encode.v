module rse_secded_encode (
    input  wire [63:0] data,
    output wire [7:0]  check
);

    // hsiao (72,64): weight-3 columns in ascending order, then the first eight of weight 5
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

    function [63:0] row_mask;
        input integer row;
        integer column;
        reg [7:0] code;
        begin
            for (column = 0; column < 64; column = column + 1) begin
                code = hsiao_column(column);
                row_mask[column] = code[row];
            end
        end
    endfunction

    genvar row;

    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row
            localparam [63:0] MASK = row_mask(row);
            assign check[row] = ^(data & MASK);
        end
    endgenerate

endmodule
