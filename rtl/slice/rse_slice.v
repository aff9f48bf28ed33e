module rse_slice #(
    parameter CONTAINERS = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire [7:0]               scan_in,
    output wire [7:0]               scan_out,
    input  wire                     bc_valid,
    input  wire [1023:0]            bc_header,
    input  wire [16*CONTAINERS-1:0] bc_record,
    input  wire [2:0]               bc_port,
    input  wire [2:0]               bc_profile,
    output reg                      bc_ready,
    input  wire                     cfg_valid,
    input  wire                     cfg_write,
    input  wire [7:0]               cfg_addr,
    input  wire [31:0]              cfg_wdata,
    output wire                     cfg_rvalid,
    output wire [31:0]              cfg_rdata,
    output wire                     pg_header_valid,
    output wire [1023:0]            pg_header_data,
    output wire [7:0]               pg_header_handle,
    output wire [2:0]               pg_header_port,
    output wire [7:0]               pg_slot_grant,
    input  wire [7:0]               pg_slot_request,
    input  wire                     pg_return_valid,
    input  wire [7:0]               pg_return_handle,
    input  wire [511:0]             pg_return_vector,
    output wire                     pg_rejoin_valid,
    output wire [511:0]             pg_rejoin_vector,
    output wire                     pg_rejoin_error
);

    localparam WORDS = (CONTAINERS + 3) / 4;
    localparam DATA_WIDTH = 64 * WORDS;
    localparam CHECK_WIDTH = 8 * WORDS;

    // chains are stitched in the layout flow
    assign scan_out = 8'd0;

    wire reset;

    rse_reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    // landing
    wire                   landing_valid;
    wire [1023:0]          landing_header;
    wire [2:0]             landing_profile;
    wire [DATA_WIDTH-1:0]  coded_data;
    wire [CHECK_WIDTH-1:0] coded_check;
    wire                   landed_valid;
    wire [7:0]             landed_handle;
    wire [2:0]             landed_port;
    wire [2:0]             landed_profile;
    wire [DATA_WIDTH-1:0]  data_flip;
    wire [CHECK_WIDTH-1:0] check_flip;
    wire [7:0]             allocated_handle;

    rse_landing #(
        .CONTAINERS (CONTAINERS)
    ) u_landing (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .bc_valid        (bc_valid),
        .bc_header       (bc_header),
        .bc_record       (bc_record),
        .bc_port         (bc_port),
        .bc_profile      (bc_profile),
        .data_flip       (data_flip),
        .check_flip      (check_flip),
        .handle          (allocated_handle),
        .landing_valid   (landing_valid),
        .landing_header  (landing_header),
        .landing_profile (landing_profile),
        .coded_data      (coded_data),
        .coded_check     (coded_check),
        .landed_valid    (landed_valid),
        .landed_handle   (landed_handle),
        .landed_port     (landed_port),
        .landed_profile  (landed_profile)
    );

    wire        inject_write;
    wire [31:0] inject_value;
    wire [31:0] write_data;

    rse_inject #(
        .WORDS (WORDS)
    ) u_inject (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .write      (inject_write),
        .write_data (write_data),
        .landing    (landing_valid),
        .value      (inject_value),
        .data_flip  (data_flip),
        .check_flip (check_flip)
    );

    // handles
    wire       issue;
    wire       issue_d1;
    wire [7:0] issue_handle;
    wire       return_valid;
    wire [7:0] return_handle;
    wire       released;
    wire [8:0] free_handles;

    rse_allocator u_allocator (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .allocate      (landing_valid),
        .handle        (allocated_handle),
        .issue         (issue_d1),
        .issue_handle  (issue_handle),
        .return_valid  (return_valid),
        .return_handle (return_handle),
        .released      (released),
        .free_count    (free_handles)
    );

    // write buffer and context store
    wire                   drain;
    wire [7:0]             drain_handle;
    wire [DATA_WIDTH-1:0]  drain_data;
    wire [CHECK_WIDTH-1:0] drain_check;
    wire                   buffer_hit;
    wire [DATA_WIDTH-1:0]  buffer_data;
    wire [CHECK_WIDTH-1:0] buffer_check;
    wire [3:0]             buffer_used;
    wire [DATA_WIDTH-1:0]  store_data;
    wire [CHECK_WIDTH-1:0] store_check;

    rse_write_buffer #(
        .WIDTH (DATA_WIDTH + CHECK_WIDTH)
    ) u_write_buffer (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .push          (landing_valid),
        .push_handle   (allocated_handle),
        .push_word     ({coded_check, coded_data}),
        .hold          (return_valid),
        .drain         (drain),
        .drain_handle  (drain_handle),
        .drain_word    ({drain_check, drain_data}),
        .lookup_handle (return_handle),
        .hit           (buffer_hit),
        .hit_word      ({buffer_check, buffer_data}),
        .used          (buffer_used)
    );

    rse_context_store #(
        .WORDS (WORDS)
    ) u_context_store (
        .clk          (clk),
        .read         (return_valid),
        .read_handle  (return_handle),
        .write        (drain),
        .write_handle (drain_handle),
        .write_data   (drain_data),
        .write_check  (drain_check),
        .read_data    (store_data),
        .read_check   (store_check)
    );

    // header queue and parser slot
    wire         issue_d2;
    wire [6:0]   queued_headers;
    wire [255:0] reserve;
    wire [7:0]   reserve_write;
    wire [63:0]  credits;

    rse_header_queue u_header_queue (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .landing_valid  (landing_valid),
        .landing_header (landing_header),
        .landed_valid   (landed_valid),
        .landed_handle  (landed_handle),
        .landed_port    (landed_port),
        .issue          (issue),
        .issue_d1       (issue_d1),
        .issue_d2       (issue_d2),
        .count          (queued_headers),
        .issue_handle   (issue_handle),
        .header_data    (pg_header_data),
        .header_handle  (pg_header_handle),
        .header_port    (pg_header_port)
    );

    rse_arbiter u_arbiter (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .pg_slot_request (pg_slot_request),
        .spill           (bc_valid),
        .queue_ready     (|queued_headers),
        .reserve         (reserve),
        .reserve_write   (reserve_write),
        .write_data      (write_data),
        .issue           (issue),
        .issue_d1        (issue_d1),
        .issue_d2        (issue_d2),
        .pg_header_valid (pg_header_valid),
        .pg_slot_grant   (pg_slot_grant),
        .credits         (credits)
    );

    // profiles and rejoin
    wire [2:0]   return_profile;
    wire         done;
    wire [2:0]   done_profile;
    wire [71:0]  counts;
    wire [7:0]   busy;
    wire [639:0] profile_table;
    wire         error_event;
    wire [2:0]   corrected_words;

    rse_profile_array u_profile_array (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .write          (landed_valid),
        .write_handle   (landed_handle),
        .write_profile  (landed_profile),
        .read_handle    (return_handle),
        .read_profile   (return_profile),
        .add            (landing_valid),
        .add_profile    (landing_profile),
        .remove         (done),
        .remove_profile (done_profile),
        .counts         (counts),
        .busy           (busy)
    );

    rse_rejoin #(
        .CONTAINERS (CONTAINERS)
    ) u_rejoin (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .pg_return_valid  (pg_return_valid),
        .pg_return_handle (pg_return_handle),
        .pg_return_vector (pg_return_vector),
        .return_valid     (return_valid),
        .return_handle    (return_handle),
        .released         (released),
        .profile          (return_profile),
        .buffer_hit       (buffer_hit),
        .buffer_data      (buffer_data),
        .buffer_check     (buffer_check),
        .store_data       (store_data),
        .store_check      (store_check),
        .profile_table    (profile_table),
        .pg_rejoin_valid  (pg_rejoin_valid),
        .pg_rejoin_vector (pg_rejoin_vector),
        .pg_rejoin_error  (pg_rejoin_error),
        .done             (done),
        .done_profile     (done_profile),
        .error_event      (error_event),
        .corrected_words  (corrected_words)
    );

    // configuration registers
    rse_slice_regs u_regs (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rvalid      (cfg_rvalid),
        .cfg_rdata       (cfg_rdata),
        .free_handles    (free_handles),
        .queued_headers  (queued_headers),
        .buffer_used     (buffer_used),
        .error_event     (error_event),
        .corrected_words (corrected_words),
        .inject_value    (inject_value),
        .counts          (counts),
        .busy            (busy),
        .credits         (credits),
        .write_data      (write_data),
        .inject_write    (inject_write),
        .reserve_write   (reserve_write),
        .reserve         (reserve),
        .profile_table   (profile_table)
    );

    // ready loop: this register, the spine return register, the launch register,
    // the mid-spine register and the landing register
    localparam READY_LOOP = 5;
    localparam QUEUE_DEPTH = 64;
    localparam BUFFER_DEPTH = 14;

    wire handles_left = free_handles > READY_LOOP;
    wire queue_left = (QUEUE_DEPTH - queued_headers) > READY_LOOP;
    wire buffer_left = (BUFFER_DEPTH - buffer_used) > READY_LOOP;

    always @(posedge clk) begin
        bc_ready <= handles_left & queue_left & buffer_left & ~reset;
    end

endmodule
