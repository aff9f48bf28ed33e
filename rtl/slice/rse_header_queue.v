module rse_header_queue (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          landing_valid,
    input  wire [1023:0] landing_header,
    input  wire          landed_valid,
    input  wire [7:0]    landed_handle,
    input  wire [2:0]    landed_port,
    input  wire          issue,
    input  wire          issue_d1,
    input  wire          issue_d2,
    output wire [6:0]    count,
    output wire [7:0]    issue_handle,
    output reg  [1023:0] header_data,
    output reg  [7:0]    header_handle,
    output reg  [2:0]    header_port
);

    // one bit above the index tells a full queue from an empty one
    reg [6:0] write_pointer;
    reg [6:0] read_pointer;
    reg [5:0] side_index;

    assign count = write_pointer - read_pointer;

    // side queue of {handle, port}, written the cycle after the landing
    wire clk_side_index;

    rse_clock_gate u_gate_side_index (
        .clk         (clk),
        .enable      (landing_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_side_index)
    );

    always @(posedge clk_side_index) begin
        side_index <= write_pointer[5:0];
    end

    wire [11*64-1:0] side_entries;

    genvar entry;

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_side
            reg [10:0] stored;
            wire       clk_entry;

            rse_clock_gate u_gate (
                .clk         (clk),
                .enable      ((landed_valid & (side_index == entry)) | reset),
                .test_enable (scan_en),
                .gated_clk   (clk_entry)
            );

            always @(posedge clk_entry) begin
                stored <= {landed_handle, landed_port};
            end

            assign side_entries[11*entry +: 11] = stored;
        end
    endgenerate

    // a header may be chosen in the cycle after its landing, before its side
    // entry is written, so the head bypasses from the landed register
    wire [10:0] side_head = side_entries[11*read_pointer[5:0] +: 11];
    wire        head_bypass = landed_valid & (side_index == read_pointer[5:0]);
    wire [10:0] head = head_bypass ? {landed_handle, landed_port} : side_head;

    // issue pipeline: decision, read, output
    reg [5:0]  read_index;
    reg [10:0] head_d1;
    reg [10:0] head_d2;

    wire clk_decision;
    wire clk_read;
    wire clk_output;

    // the pointers move only on a landing or an issue, and an issue needs a queued header
    rse_clock_gate u_gate_decision (
        .clk         (clk),
        .enable      (landing_valid | (|count) | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_decision)
    );

    rse_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (issue_d1 | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_read)
    );

    rse_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (issue_d2 | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_output)
    );

    always @(posedge clk_decision) begin
        if (reset) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
        end else begin
            if (landing_valid)
                write_pointer <= write_pointer + 7'd1;
            if (issue)
                read_pointer <= read_pointer + 7'd1;
        end
        read_index <= read_pointer[5:0];
        head_d1 <= head;
    end

    assign issue_handle = head_d1[10:3];

    always @(posedge clk_read) begin
        head_d2 <= head_d1;
    end

    wire [1023:0] read_header;

    always @(posedge clk_output) begin
        header_data <= read_header;
        header_handle <= head_d2[10:3];
        header_port <= head_d2[2:0];
    end

    // header macros; a landing write and an issue read never share a cycle
    wire       macro_enable = landing_valid | issue_d1;
    wire [5:0] macro_address = landing_valid ? write_pointer[5:0] : read_index;

    rse_sram_header u_header0 (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (landing_valid),
        .address    (macro_address),
        .write_data (landing_header[255:0]),
        .read_data  (read_header[255:0])
    );

    rse_sram_header u_header1 (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (landing_valid),
        .address    (macro_address),
        .write_data (landing_header[511:256]),
        .read_data  (read_header[511:256])
    );

    rse_sram_header u_header2 (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (landing_valid),
        .address    (macro_address),
        .write_data (landing_header[767:512]),
        .read_data  (read_header[767:512])
    );

    rse_sram_header u_header3 (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (landing_valid),
        .address    (macro_address),
        .write_data (landing_header[1023:768]),
        .read_data  (read_header[1023:768])
    );

endmodule
