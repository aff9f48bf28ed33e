module rse_rejoin #(
    parameter CONTAINERS = 16,
    parameter WORDS = (CONTAINERS + 3) / 4
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  pg_return_valid,
    input  wire [7:0]            pg_return_handle,
    input  wire [511:0]          pg_return_vector,
    output reg                   return_valid,
    output reg  [7:0]            return_handle,
    input  wire                  released,
    input  wire [2:0]            profile,
    input  wire                  buffer_hit,
    input  wire [64*WORDS-1:0]   buffer_data,
    input  wire [8*WORDS-1:0]    buffer_check,
    input  wire [64*WORDS-1:0]   store_data,
    input  wire [8*WORDS-1:0]    store_check,
    input  wire [639:0]          profile_table,
    output reg                   pg_rejoin_valid,
    output reg  [511:0]          pg_rejoin_vector,
    output reg                   pg_rejoin_error,
    output wire                  done,
    output wire [2:0]            done_profile,
    output wire                  error_event,
    output wire [2:0]            corrected_words
);

    function integer index_width;
        input integer count;
        begin
            index_width = 1;
            while ((1 << index_width) < count)
                index_width = index_width + 1;
        end
    endfunction

    localparam RECORD_WIDTH = 16 * CONTAINERS;
    localparam DATA_WIDTH = 64 * WORDS;
    localparam CHECK_WIDTH = 8 * WORDS;
    localparam INDEX_WIDTH = index_width(CONTAINERS);

    // edge 1: return register
    reg [511:0] vector1;

    wire clk_return;

    rse_clock_gate u_gate_return (
        .clk         (clk),
        .enable      (pg_return_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_return)
    );

    always @(posedge clk_return) begin
        return_handle <= pg_return_handle;
        vector1 <= pg_return_vector;
    end

    // edge 2: state and profile of the read cycle
    reg                   released2;
    reg [2:0]             profile2;
    reg [511:0]           vector2;

    wire clk_read;

    rse_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (return_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_read)
    );

    always @(posedge clk_read) begin
        released2 <= released;
        profile2 <= profile;
        vector2 <= vector1;
    end

    // edge 3: syndrome, on the forwarded entry that the write buffer selects in this cycle
    wire [DATA_WIDTH-1:0]  word_data = buffer_hit ? buffer_data : store_data;
    wire [CHECK_WIDTH-1:0] word_check = buffer_hit ? buffer_check : store_check;
    wire [CHECK_WIDTH-1:0] recomputed;

    genvar word;

    generate
        for (word = 0; word < WORDS; word = word + 1) begin : g_syndrome
            rse_secded_encode u_encode (
                .data  (word_data[64*word +: 64]),
                .check (recomputed[8*word +: 8])
            );
        end
    endgenerate

    reg                   valid2;
    reg                   valid3;
    reg                   valid4;
    reg                   released3;
    reg [2:0]             profile3;
    reg [DATA_WIDTH-1:0]  data3;
    reg [CHECK_WIDTH-1:0] syndrome3;
    reg [511:0]           vector3;

    wire clk_syndrome;

    rse_clock_gate u_gate_syndrome (
        .clk         (clk),
        .enable      (valid2 | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_syndrome)
    );

    always @(posedge clk_syndrome) begin
        released3 <= released2;
        profile3 <= profile2;
        data3 <= word_data;
        syndrome3 <= recomputed ^ word_check;
        vector3 <= vector2;
    end

    // edge 4: correction and scatter selects
    wire [DATA_WIDTH-1:0] corrected;
    wire [WORDS-1:0]      fixed;
    wire [WORDS-1:0]      uncorrectable;

    generate
        for (word = 0; word < WORDS; word = word + 1) begin : g_correct
            rse_secded_decode u_decode (
                .data          (data3[64*word +: 64]),
                .syndrome      (syndrome3[8*word +: 8]),
                .corrected     (corrected[64*word +: 64]),
                .fixed         (fixed[word]),
                .uncorrectable (uncorrectable[word])
            );
        end
    endgenerate

    reg [2:0] fixed_count;
    integer   index;

    always @(*) begin
        fixed_count = 3'd0;
        for (index = 0; index < WORDS; index = index + 1)
            fixed_count = fixed_count + {2'd0, fixed[index]};
    end

    // each vector container takes the highest record container that selects it
    wire [79:0] selects = profile_table[80*profile3 +: 80];

    wire [31:0]               source_hit;
    wire [32*INDEX_WIDTH-1:0] source_index;

    genvar container;
    genvar item;

    generate
        for (container = 0; container < 32; container = container + 1) begin : g_source
            wire [CONTAINERS-1:0] match;
            reg  [CONTAINERS-1:0] highest;
            reg  [INDEX_WIDTH-1:0] position;
            reg                    seen;
            integer                k;

            for (item = 0; item < CONTAINERS; item = item + 1) begin : g_item
                assign match[item] = (selects[5*item +: 5] == container);
            end

            always @(*) begin
                seen = 1'b0;
                for (k = CONTAINERS - 1; k >= 0; k = k - 1) begin
                    highest[k] = match[k] & ~seen;
                    seen = seen | match[k];
                end
                position = {INDEX_WIDTH{1'b0}};
                for (k = 0; k < CONTAINERS; k = k + 1)
                    position = position | ({INDEX_WIDTH{highest[k]}} & k[INDEX_WIDTH-1:0]);
            end

            assign source_hit[container] = |match;
            assign source_index[INDEX_WIDTH*container +: INDEX_WIDTH] = position;
        end
    endgenerate

    reg                         released4;
    reg [2:0]                   profile4;
    reg [RECORD_WIDTH-1:0]      record4;
    reg                         uncorrectable4;
    reg [2:0]                   fixed4;
    reg [31:0]                  source_hit4;
    reg [32*INDEX_WIDTH-1:0]    source_index4;
    reg [511:0]                 vector4;

    wire clk_correct;

    rse_clock_gate u_gate_correct (
        .clk         (clk),
        .enable      (valid3 | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_correct)
    );

    always @(posedge clk_correct) begin
        released4 <= released3;
        profile4 <= profile3;
        record4 <= corrected[RECORD_WIDTH-1:0];
        uncorrectable4 <= |uncorrectable;
        fixed4 <= fixed_count;
        source_hit4 <= source_hit;
        source_index4 <= source_index;
        vector4 <= vector3;
    end

    // edge 5: scatter into the returned vector, or pass it unchanged on an error
    wire       error4 = ~released4 | uncorrectable4;
    wire [511:0] scattered;

    generate
        for (container = 0; container < 32; container = container + 1) begin : g_scatter
            wire [INDEX_WIDTH-1:0] source = source_index4[INDEX_WIDTH*container +: INDEX_WIDTH];
            wire                   use_record = source_hit4[container] & ~error4;
            assign scattered[16*container +: 16] = use_record ? record4[16*source +: 16] : vector4[16*container +: 16];
        end
    endgenerate

    wire clk_output;

    rse_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (valid4 | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_output)
    );

    always @(posedge clk_output) begin
        pg_rejoin_vector <= scattered;
        if (reset)
            pg_rejoin_error <= 1'b0;
        else
            pg_rejoin_error <= error4;
    end

    always @(posedge clk) begin
        return_valid <= pg_return_valid & ~reset;
        valid2 <= return_valid & ~reset;
        valid3 <= valid2 & ~reset;
        valid4 <= valid3 & ~reset;
        pg_rejoin_valid <= valid4 & ~reset;
    end

    assign done = valid4 & released4;
    assign done_profile = profile4;
    assign error_event = valid4 & error4;
    assign corrected_words = {3{done & ~uncorrectable4}} & fixed4;

endmodule
