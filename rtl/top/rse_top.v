module rse_top #(
    parameter CONTAINERS = 16
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           reg_clk,
    input  wire           reg_rst_n,
    input  wire           dp_valid,
    input  wire [511:0]   dp_meta,
    input  wire [1023:0]  dp_header,
    input  wire [5:0]     dp_port,
    input  wire [2:0]     dp_profile,
    output wire           dp_ready,
    input  wire           rp_req,
    input  wire           rp_write,
    input  wire [11:0]    rp_addr,
    input  wire [31:0]    rp_wdata,
    output wire           rp_ack,
    output wire [31:0]    rp_rdata,
    output wire           pg0_header_valid,
    output wire [1023:0]  pg0_header_data,
    output wire [7:0]     pg0_header_handle,
    output wire [2:0]     pg0_header_port,
    output wire [7:0]     pg0_slot_grant,
    input  wire [7:0]     pg0_slot_request,
    input  wire           pg0_return_valid,
    input  wire [7:0]     pg0_return_handle,
    input  wire [511:0]   pg0_return_vector,
    output wire           pg0_rejoin_valid,
    output wire [511:0]   pg0_rejoin_vector,
    output wire           pg0_rejoin_error,
    output wire           pg1_header_valid,
    output wire [1023:0]  pg1_header_data,
    output wire [7:0]     pg1_header_handle,
    output wire [2:0]     pg1_header_port,
    output wire [7:0]     pg1_slot_grant,
    input  wire [7:0]     pg1_slot_request,
    input  wire           pg1_return_valid,
    input  wire [7:0]     pg1_return_handle,
    input  wire [511:0]   pg1_return_vector,
    output wire           pg1_rejoin_valid,
    output wire [511:0]   pg1_rejoin_vector,
    output wire           pg1_rejoin_error,
    output wire           pg2_header_valid,
    output wire [1023:0]  pg2_header_data,
    output wire [7:0]     pg2_header_handle,
    output wire [2:0]     pg2_header_port,
    output wire [7:0]     pg2_slot_grant,
    input  wire [7:0]     pg2_slot_request,
    input  wire           pg2_return_valid,
    input  wire [7:0]     pg2_return_handle,
    input  wire [511:0]   pg2_return_vector,
    output wire           pg2_rejoin_valid,
    output wire [511:0]   pg2_rejoin_vector,
    output wire           pg2_rejoin_error,
    output wire           pg3_header_valid,
    output wire [1023:0]  pg3_header_data,
    output wire [7:0]     pg3_header_handle,
    output wire [2:0]     pg3_header_port,
    output wire [7:0]     pg3_slot_grant,
    input  wire [7:0]     pg3_slot_request,
    input  wire           pg3_return_valid,
    input  wire [7:0]     pg3_return_handle,
    input  wire [511:0]   pg3_return_vector,
    output wire           pg3_rejoin_valid,
    output wire [511:0]   pg3_rejoin_vector,
    output wire           pg3_rejoin_error,
    output wire           pg4_header_valid,
    output wire [1023:0]  pg4_header_data,
    output wire [7:0]     pg4_header_handle,
    output wire [2:0]     pg4_header_port,
    output wire [7:0]     pg4_slot_grant,
    input  wire [7:0]     pg4_slot_request,
    input  wire           pg4_return_valid,
    input  wire [7:0]     pg4_return_handle,
    input  wire [511:0]   pg4_return_vector,
    output wire           pg4_rejoin_valid,
    output wire [511:0]   pg4_rejoin_vector,
    output wire           pg4_rejoin_error,
    output wire           pg5_header_valid,
    output wire [1023:0]  pg5_header_data,
    output wire [7:0]     pg5_header_handle,
    output wire [2:0]     pg5_header_port,
    output wire [7:0]     pg5_slot_grant,
    input  wire [7:0]     pg5_slot_request,
    input  wire           pg5_return_valid,
    input  wire [7:0]     pg5_return_handle,
    input  wire [511:0]   pg5_return_vector,
    output wire           pg5_rejoin_valid,
    output wire [511:0]   pg5_rejoin_vector,
    output wire           pg5_rejoin_error,
    output wire           pg6_header_valid,
    output wire [1023:0]  pg6_header_data,
    output wire [7:0]     pg6_header_handle,
    output wire [2:0]     pg6_header_port,
    output wire [7:0]     pg6_slot_grant,
    input  wire [7:0]     pg6_slot_request,
    input  wire           pg6_return_valid,
    input  wire [7:0]     pg6_return_handle,
    input  wire [511:0]   pg6_return_vector,
    output wire           pg6_rejoin_valid,
    output wire [511:0]   pg6_rejoin_vector,
    output wire           pg6_rejoin_error,
    output wire           pg7_header_valid,
    output wire [1023:0]  pg7_header_data,
    output wire [7:0]     pg7_header_handle,
    output wire [2:0]     pg7_header_port,
    output wire [7:0]     pg7_slot_grant,
    input  wire [7:0]     pg7_slot_request,
    input  wire           pg7_return_valid,
    input  wire [7:0]     pg7_return_handle,
    input  wire [511:0]   pg7_return_vector,
    output wire           pg7_rejoin_valid,
    output wire [511:0]   pg7_rejoin_vector,
    output wire           pg7_rejoin_error,
    input  wire           scan_en,
    input  wire [72:0]    scan_in,
    output wire [72:0]    scan_out
);

    wire                       reset;
    wire                       reg_reset;

    wire                       spill_taken;
    wire                       skid_valid;
    wire                       next_valid;
    wire [511:0]               next_meta;
    wire [1023:0]              next_header;
    wire [5:0]                 next_port;
    wire [2:0]                 next_profile;
    wire                       head_free;
    wire                       head_valid;
    wire [1023:0]              head_header;
    wire [5:0]                 head_port;
    wire [2:0]                 head_profile;
    wire [16*CONTAINERS-1:0]   record;
    wire                       launch;
    wire [7:0]                 launch_valid;
    wire [1023:0]              launch_header;
    wire [16*CONTAINERS-1:0]   launch_record;
    wire [2:0]                 launch_port;
    wire [2:0]                 launch_profile;
    wire [3:0]                 east_valid;
    wire [1023:0]              east_header;
    wire [16*CONTAINERS-1:0]   east_record;
    wire [2:0]                 east_port;
    wire [2:0]                 east_profile;
    wire [7:0]                 bc_valid;
    wire [7:0]                 bc_ready;
    wire [7:0]                 ready_seen;

    wire [7:0]                 launch_cfg_valid;
    wire                       launch_cfg_write;
    wire [7:0]                 launch_cfg_addr;
    wire [31:0]                launch_cfg_wdata;
    wire                       east_cfg_write;
    wire [7:0]                 east_cfg_addr;
    wire [31:0]                east_cfg_wdata;
    wire [7:0]                 cfg_valid;
    wire [7:0]                 cfg_rvalid;
    wire [255:0]               cfg_rdata;
    wire [7:0]                 rvalid_seen;
    wire [31:0]                rdata_seen;
    wire                       cfg_start;
    wire [7:0]                 cfg_mask;
    wire                       cfg_write;
    wire [7:0]                 cfg_addr;
    wire [31:0]                cfg_wdata;
    wire                       cfg_busy;
    wire                       cfg_done;
    wire [31:0]                cfg_read_data;

    wire                       front_req;
    wire                       held_write;
    wire [11:0]                held_addr;
    wire [31:0]                held_wdata;
    wire                       core_busy;
    wire                       core_ack;
    wire [31:0]                core_rdata;
    wire                       top_write;
    wire [31:0]                top_read_data;
    wire [31:0]                gather_read_data;
    wire [29:0]                stage0;
    wire [29:0]                stage1;
    wire [19:0]                stage2;

    wire                       commit_start;
    wire                       commit_stop;
    wire                       commit_running;
    wire                       commit_done;
    wire                       commit_cfg_start;
    wire                       commit_cfg_write;
    wire [7:0]                 commit_cfg_addr;
    wire [31:0]                commit_cfg_wdata;
    wire                       table_write;
    wire [2:0]                 commit_profile;
    wire [79:0]                table_data;
    wire                       status_write;
    wire                       status_refused;

    // resets
    rse_reset_sync u_reset_core (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    rse_reset_sync u_reset_reg (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .reset (reg_reset)
    );

    // intake, gather and dispatch
    rse_intake u_intake (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .stop         (commit_stop),
        .dp_valid     (dp_valid),
        .dp_meta      (dp_meta),
        .dp_header    (dp_header),
        .dp_port      (dp_port),
        .dp_profile   (dp_profile),
        .dp_ready     (dp_ready),
        .head_free    (head_free),
        .take         (spill_taken),
        .skid_valid   (skid_valid),
        .next_valid   (next_valid),
        .next_meta    (next_meta),
        .next_header  (next_header),
        .next_port    (next_port),
        .next_profile (next_profile)
    );

    rse_gather #(
        .CONTAINERS (CONTAINERS)
    ) u_gather (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .next_valid    (next_valid),
        .next_meta     (next_meta),
        .next_header   (next_header),
        .next_port     (next_port),
        .next_profile  (next_profile),
        .launch        (launch),
        .head_free     (head_free),
        .head_valid    (head_valid),
        .head_header   (head_header),
        .head_port     (head_port),
        .head_profile  (head_profile),
        .record        (record),
        .table_write   (table_write),
        .table_profile (commit_profile),
        .table_data    (table_data),
        .read_profile  (held_addr[4:2]),
        .read_word     (held_addr[1:0]),
        .read_data     (gather_read_data)
    );

    rse_dispatch #(
        .CONTAINERS (CONTAINERS)
    ) u_dispatch (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .head_valid     (head_valid),
        .head_header    (head_header),
        .head_port      (head_port),
        .head_profile   (head_profile),
        .record         (record),
        .ready_seen     (ready_seen),
        .launch         (launch),
        .launch_valid   (launch_valid),
        .launch_header  (launch_header),
        .launch_record  (launch_record),
        .launch_port    (launch_port),
        .launch_profile (launch_profile)
    );

    // mid-spine and return registers
    rse_spine #(
        .CONTAINERS (CONTAINERS)
    ) u_spine (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .launch_valid     (launch_valid),
        .launch_header    (launch_header),
        .launch_record    (launch_record),
        .launch_port      (launch_port),
        .launch_profile   (launch_profile),
        .launch_cfg_valid (launch_cfg_valid),
        .launch_cfg_write (launch_cfg_write),
        .launch_cfg_addr  (launch_cfg_addr),
        .launch_cfg_wdata (launch_cfg_wdata),
        .bc_valid         (bc_valid),
        .east_valid       (east_valid),
        .east_header      (east_header),
        .east_record      (east_record),
        .east_port        (east_port),
        .east_profile     (east_profile),
        .cfg_valid        (cfg_valid),
        .east_cfg_write   (east_cfg_write),
        .east_cfg_addr    (east_cfg_addr),
        .east_cfg_wdata   (east_cfg_wdata),
        .bc_ready         (bc_ready),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rdata        (cfg_rdata),
        .cfg_busy         (cfg_busy),
        .ready_seen       (ready_seen),
        .rvalid_seen      (rvalid_seen),
        .rdata_seen       (rdata_seen)
    );

    // register port
    rse_regport_front u_regport_front (
        .reg_clk    (reg_clk),
        .reg_reset  (reg_reset),
        .scan_en    (scan_en),
        .rst_n      (rst_n),
        .rp_req     (rp_req),
        .rp_write   (rp_write),
        .rp_addr    (rp_addr),
        .rp_wdata   (rp_wdata),
        .rp_ack     (rp_ack),
        .rp_rdata   (rp_rdata),
        .front_req  (front_req),
        .held_write (held_write),
        .held_addr  (held_addr),
        .held_wdata (held_wdata),
        .core_busy  (core_busy),
        .core_ack   (core_ack),
        .core_rdata (core_rdata)
    );

    rse_regport_core u_regport_core (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .front_req        (front_req),
        .held_write       (held_write),
        .held_addr        (held_addr),
        .held_wdata       (held_wdata),
        .core_busy        (core_busy),
        .core_ack         (core_ack),
        .core_rdata       (core_rdata),
        .top_write        (top_write),
        .top_read_data    (top_read_data),
        .commit_start     (commit_start),
        .commit_running   (commit_running),
        .commit_done      (commit_done),
        .commit_cfg_start (commit_cfg_start),
        .commit_cfg_write (commit_cfg_write),
        .commit_cfg_addr  (commit_cfg_addr),
        .commit_cfg_wdata (commit_cfg_wdata),
        .cfg_start        (cfg_start),
        .cfg_mask         (cfg_mask),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done),
        .cfg_read_data    (cfg_read_data)
    );

    rse_top_regs #(
        .CONTAINERS (CONTAINERS)
    ) u_top_regs (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .write            (top_write),
        .addr             (held_addr[7:0]),
        .wdata            (held_wdata[29:0]),
        .spill_taken      (spill_taken),
        .status_write     (status_write),
        .status_refused   (status_refused),
        .status_profile   (commit_profile),
        .gather_read_data (gather_read_data),
        .stage0           (stage0),
        .stage1           (stage1),
        .stage2           (stage2),
        .read_data        (top_read_data)
    );

    rse_commit u_commit (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .start          (commit_start),
        .start_profile  (held_wdata[2:0]),
        .intake_ready   (dp_ready),
        .skid_valid     (skid_valid),
        .head_valid     (head_valid),
        .launch_valid   (launch_valid),
        .east_valid     (east_valid),
        .stage0         (stage0),
        .stage1         (stage1),
        .stage2         (stage2),
        .cfg_done       (cfg_done),
        .cfg_read_data  (cfg_read_data[7:0]),
        .stop           (commit_stop),
        .running        (commit_running),
        .done           (commit_done),
        .cfg_start      (commit_cfg_start),
        .cfg_write      (commit_cfg_write),
        .cfg_addr       (commit_cfg_addr),
        .cfg_wdata      (commit_cfg_wdata),
        .table_write    (table_write),
        .profile        (commit_profile),
        .table_data     (table_data),
        .status_write   (status_write),
        .status_refused (status_refused)
    );

    rse_cfg_master u_cfg_master (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .start       (cfg_start),
        .start_mask  (cfg_mask),
        .start_write (cfg_write),
        .start_addr  (cfg_addr),
        .start_wdata (cfg_wdata),
        .cfg_valid   (launch_cfg_valid),
        .cfg_write   (launch_cfg_write),
        .cfg_addr    (launch_cfg_addr),
        .cfg_wdata   (launch_cfg_wdata),
        .rvalid_seen (rvalid_seen),
        .rdata_seen  (rdata_seen),
        .busy        (cfg_busy),
        .done        (cfg_done),
        .read_data   (cfg_read_data)
    );

    // slices, hardened with their own CONTAINERS, which must equal the top's
    rse_slice u_slice0 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[16:9]),
        .scan_out          (scan_out[16:9]),
        .bc_valid          (bc_valid[0]),
        .bc_header         (launch_header),
        .bc_record         (launch_record),
        .bc_port           (launch_port),
        .bc_profile        (launch_profile),
        .bc_ready          (bc_ready[0]),
        .cfg_valid         (cfg_valid[0]),
        .cfg_write         (launch_cfg_write),
        .cfg_addr          (launch_cfg_addr),
        .cfg_wdata         (launch_cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[0]),
        .cfg_rdata         (cfg_rdata[31:0]),
        .pg_header_valid   (pg0_header_valid),
        .pg_header_data    (pg0_header_data),
        .pg_header_handle  (pg0_header_handle),
        .pg_header_port    (pg0_header_port),
        .pg_slot_grant     (pg0_slot_grant),
        .pg_slot_request   (pg0_slot_request),
        .pg_return_valid   (pg0_return_valid),
        .pg_return_handle  (pg0_return_handle),
        .pg_return_vector  (pg0_return_vector),
        .pg_rejoin_valid   (pg0_rejoin_valid),
        .pg_rejoin_vector  (pg0_rejoin_vector),
        .pg_rejoin_error   (pg0_rejoin_error)
    );

    rse_slice u_slice1 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[24:17]),
        .scan_out          (scan_out[24:17]),
        .bc_valid          (bc_valid[1]),
        .bc_header         (launch_header),
        .bc_record         (launch_record),
        .bc_port           (launch_port),
        .bc_profile        (launch_profile),
        .bc_ready          (bc_ready[1]),
        .cfg_valid         (cfg_valid[1]),
        .cfg_write         (launch_cfg_write),
        .cfg_addr          (launch_cfg_addr),
        .cfg_wdata         (launch_cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[1]),
        .cfg_rdata         (cfg_rdata[63:32]),
        .pg_header_valid   (pg1_header_valid),
        .pg_header_data    (pg1_header_data),
        .pg_header_handle  (pg1_header_handle),
        .pg_header_port    (pg1_header_port),
        .pg_slot_grant     (pg1_slot_grant),
        .pg_slot_request   (pg1_slot_request),
        .pg_return_valid   (pg1_return_valid),
        .pg_return_handle  (pg1_return_handle),
        .pg_return_vector  (pg1_return_vector),
        .pg_rejoin_valid   (pg1_rejoin_valid),
        .pg_rejoin_vector  (pg1_rejoin_vector),
        .pg_rejoin_error   (pg1_rejoin_error)
    );

    rse_slice u_slice2 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[32:25]),
        .scan_out          (scan_out[32:25]),
        .bc_valid          (bc_valid[2]),
        .bc_header         (east_header),
        .bc_record         (east_record),
        .bc_port           (east_port),
        .bc_profile        (east_profile),
        .bc_ready          (bc_ready[2]),
        .cfg_valid         (cfg_valid[2]),
        .cfg_write         (east_cfg_write),
        .cfg_addr          (east_cfg_addr),
        .cfg_wdata         (east_cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[2]),
        .cfg_rdata         (cfg_rdata[95:64]),
        .pg_header_valid   (pg2_header_valid),
        .pg_header_data    (pg2_header_data),
        .pg_header_handle  (pg2_header_handle),
        .pg_header_port    (pg2_header_port),
        .pg_slot_grant     (pg2_slot_grant),
        .pg_slot_request   (pg2_slot_request),
        .pg_return_valid   (pg2_return_valid),
        .pg_return_handle  (pg2_return_handle),
        .pg_return_vector  (pg2_return_vector),
        .pg_rejoin_valid   (pg2_rejoin_valid),
        .pg_rejoin_vector  (pg2_rejoin_vector),
        .pg_rejoin_error   (pg2_rejoin_error)
    );

    rse_slice u_slice3 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[40:33]),
        .scan_out          (scan_out[40:33]),
        .bc_valid          (bc_valid[3]),
        .bc_header         (east_header),
        .bc_record         (east_record),
        .bc_port           (east_port),
        .bc_profile        (east_profile),
        .bc_ready          (bc_ready[3]),
        .cfg_valid         (cfg_valid[3]),
        .cfg_write         (east_cfg_write),
        .cfg_addr          (east_cfg_addr),
        .cfg_wdata         (east_cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[3]),
        .cfg_rdata         (cfg_rdata[127:96]),
        .pg_header_valid   (pg3_header_valid),
        .pg_header_data    (pg3_header_data),
        .pg_header_handle  (pg3_header_handle),
        .pg_header_port    (pg3_header_port),
        .pg_slot_grant     (pg3_slot_grant),
        .pg_slot_request   (pg3_slot_request),
        .pg_return_valid   (pg3_return_valid),
        .pg_return_handle  (pg3_return_handle),
        .pg_return_vector  (pg3_return_vector),
        .pg_rejoin_valid   (pg3_rejoin_valid),
        .pg_rejoin_vector  (pg3_rejoin_vector),
        .pg_rejoin_error   (pg3_rejoin_error)
    );

    rse_slice u_slice4 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[48:41]),
        .scan_out          (scan_out[48:41]),
        .bc_valid          (bc_valid[4]),
        .bc_header         (launch_header),
        .bc_record         (launch_record),
        .bc_port           (launch_port),
        .bc_profile        (launch_profile),
        .bc_ready          (bc_ready[4]),
        .cfg_valid         (cfg_valid[4]),
        .cfg_write         (launch_cfg_write),
        .cfg_addr          (launch_cfg_addr),
        .cfg_wdata         (launch_cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[4]),
        .cfg_rdata         (cfg_rdata[159:128]),
        .pg_header_valid   (pg4_header_valid),
        .pg_header_data    (pg4_header_data),
        .pg_header_handle  (pg4_header_handle),
        .pg_header_port    (pg4_header_port),
        .pg_slot_grant     (pg4_slot_grant),
        .pg_slot_request   (pg4_slot_request),
        .pg_return_valid   (pg4_return_valid),
        .pg_return_handle  (pg4_return_handle),
        .pg_return_vector  (pg4_return_vector),
        .pg_rejoin_valid   (pg4_rejoin_valid),
        .pg_rejoin_vector  (pg4_rejoin_vector),
        .pg_rejoin_error   (pg4_rejoin_error)
    );

    rse_slice u_slice5 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[56:49]),
        .scan_out          (scan_out[56:49]),
        .bc_valid          (bc_valid[5]),
        .bc_header         (launch_header),
        .bc_record         (launch_record),
        .bc_port           (launch_port),
        .bc_profile        (launch_profile),
        .bc_ready          (bc_ready[5]),
        .cfg_valid         (cfg_valid[5]),
        .cfg_write         (launch_cfg_write),
        .cfg_addr          (launch_cfg_addr),
        .cfg_wdata         (launch_cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[5]),
        .cfg_rdata         (cfg_rdata[191:160]),
        .pg_header_valid   (pg5_header_valid),
        .pg_header_data    (pg5_header_data),
        .pg_header_handle  (pg5_header_handle),
        .pg_header_port    (pg5_header_port),
        .pg_slot_grant     (pg5_slot_grant),
        .pg_slot_request   (pg5_slot_request),
        .pg_return_valid   (pg5_return_valid),
        .pg_return_handle  (pg5_return_handle),
        .pg_return_vector  (pg5_return_vector),
        .pg_rejoin_valid   (pg5_rejoin_valid),
        .pg_rejoin_vector  (pg5_rejoin_vector),
        .pg_rejoin_error   (pg5_rejoin_error)
    );

    rse_slice u_slice6 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[64:57]),
        .scan_out          (scan_out[64:57]),
        .bc_valid          (bc_valid[6]),
        .bc_header         (east_header),
        .bc_record         (east_record),
        .bc_port           (east_port),
        .bc_profile        (east_profile),
        .bc_ready          (bc_ready[6]),
        .cfg_valid         (cfg_valid[6]),
        .cfg_write         (east_cfg_write),
        .cfg_addr          (east_cfg_addr),
        .cfg_wdata         (east_cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[6]),
        .cfg_rdata         (cfg_rdata[223:192]),
        .pg_header_valid   (pg6_header_valid),
        .pg_header_data    (pg6_header_data),
        .pg_header_handle  (pg6_header_handle),
        .pg_header_port    (pg6_header_port),
        .pg_slot_grant     (pg6_slot_grant),
        .pg_slot_request   (pg6_slot_request),
        .pg_return_valid   (pg6_return_valid),
        .pg_return_handle  (pg6_return_handle),
        .pg_return_vector  (pg6_return_vector),
        .pg_rejoin_valid   (pg6_rejoin_valid),
        .pg_rejoin_vector  (pg6_rejoin_vector),
        .pg_rejoin_error   (pg6_rejoin_error)
    );

    rse_slice u_slice7 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[72:65]),
        .scan_out          (scan_out[72:65]),
        .bc_valid          (bc_valid[7]),
        .bc_header         (east_header),
        .bc_record         (east_record),
        .bc_port           (east_port),
        .bc_profile        (east_profile),
        .bc_ready          (bc_ready[7]),
        .cfg_valid         (cfg_valid[7]),
        .cfg_write         (east_cfg_write),
        .cfg_addr          (east_cfg_addr),
        .cfg_wdata         (east_cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[7]),
        .cfg_rdata         (cfg_rdata[255:224]),
        .pg_header_valid   (pg7_header_valid),
        .pg_header_data    (pg7_header_data),
        .pg_header_handle  (pg7_header_handle),
        .pg_header_port    (pg7_header_port),
        .pg_slot_grant     (pg7_slot_grant),
        .pg_slot_request   (pg7_slot_request),
        .pg_return_valid   (pg7_return_valid),
        .pg_return_handle  (pg7_return_handle),
        .pg_return_vector  (pg7_return_vector),
        .pg_rejoin_valid   (pg7_rejoin_valid),
        .pg_rejoin_vector  (pg7_rejoin_vector),
        .pg_rejoin_error   (pg7_rejoin_error)
    );

    // the top chains are stitched by the flow
    assign scan_out[8:0] = 9'd0;

endmodule
