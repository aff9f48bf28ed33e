module rse_profile_array (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        write,
    input  wire [7:0]  write_handle,
    input  wire [2:0]  write_profile,
    input  wire [7:0]  read_handle,
    output wire [2:0]  read_profile,
    input  wire        add,
    input  wire [2:0]  add_profile,
    input  wire        remove,
    input  wire [2:0]  remove_profile,
    output wire [71:0] counts,
    output wire [7:0]  busy
);

    // profile per handle, in banks of eight handles
    wire [767:0] profiles;

    genvar bank;
    genvar slot;

    generate
        for (bank = 0; bank < 32; bank = bank + 1) begin : g_bank
            wire clk_bank;

            rse_clock_gate u_gate (
                .clk         (clk),
                .enable      ((write & (write_handle[7:3] == bank)) | reset),
                .test_enable (scan_en),
                .gated_clk   (clk_bank)
            );

            for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
                reg [2:0] stored;

                always @(posedge clk_bank) begin
                    if (write_handle[2:0] == slot)
                        stored <= write_profile;
                end

                assign profiles[24*bank+3*slot +: 3] = stored;
            end
        end
    endgenerate

    assign read_profile = profiles[3*read_handle +: 3];

    // outstanding handles per profile
    wire clk_count;

    rse_clock_gate u_gate_count (
        .clk         (clk),
        .enable      (add | remove | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_count)
    );

    genvar profile;

    generate
        for (profile = 0; profile < 8; profile = profile + 1) begin : g_count
            wire up = add & (add_profile == profile);
            wire down = remove & (remove_profile == profile);

            reg [8:0] count;

            always @(posedge clk_count) begin
                if (reset)
                    count <= 9'd0;
                else
                    count <= count + {8'd0, up} - {8'd0, down};
            end

            assign counts[9*profile +: 9] = count;
            assign busy[profile] = |count;
        end
    endgenerate

endmodule
