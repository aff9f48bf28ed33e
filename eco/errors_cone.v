module rse_errors_cone (
    input  wire        reset,
    input  wire        request_valid_n,
    input  wire        request_write_n,
    input  wire [7:0]  request_address_n,
    input  wire [31:0] request_data_n,
    input  wire [15:0] error_count_n,
    input  wire [15:0] corrected_count_n,
    input  wire        valid4_n,
    input  wire        released4_n,
    input  wire        uncorrectable4_n,
    input  wire [2:0]  fixed4_n,
    input  wire [31:0] count_next,
    input  wire        count_enable,
    output wire [31:0] count_d,
    output wire        errors_enable
);

    // the registers are read at their inverted outputs, as the slice's
    // flip-flops have no true output
    wire        store = ~request_valid_n & ~request_write_n;
    wire [7:0]  request_address = ~request_address_n;
    wire [31:0] request_data = ~request_data_n;
    wire [15:0] error_count = ~error_count_n;
    wire [15:0] corrected_count = ~corrected_count_n;

    // this cycle's events, as the rejoin pipeline gives them
    wire       error_event = ~valid4_n & (released4_n | ~uncorrectable4_n);
    wire [2:0] corrected_words = {3{~valid4_n & ~released4_n & uncorrectable4_n}} & ~fixed4_n;

    // subtract with a floor at zero, then add with a ceiling at 0xffff
    wire        errors_write = store & (request_address == 8'h01) & ~reset;
    wire [16:0] error_left = {1'b0, error_count} - {1'b0, request_data[15:0]};
    wire [16:0] corrected_left = {1'b0, corrected_count} - {1'b0, request_data[31:16]};
    wire [16:0] error_written = {1'b0, error_left[16] ? 16'd0 : error_left[15:0]} + {16'd0, error_event};
    wire [16:0] corrected_written = {1'b0, corrected_left[16] ? 16'd0 : corrected_left[15:0]} + {14'd0, corrected_words};

    wire [31:0] written;

    assign written[15:0] = error_written[16] ? 16'hffff : error_written[15:0];
    assign written[31:16] = corrected_written[16] ? 16'hffff : corrected_written[15:0];

    // select in front of the counters, and the write term into the gate enable
    assign count_d = errors_write ? written : count_next;
    assign errors_enable = count_enable | errors_write;

endmodule
