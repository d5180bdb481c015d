// Dual-ring video aggregation switch of one camera bridge.
module ring_switch (
  input  logic        clk_core,
  input  logic        clk_rxa,
  input  logic        clk_rxb,
  input  logic        clk_pix,
  input  logic        pclk,
  input  logic        rst_core_n,
  input  logic        rst_rxa_n,
  input  logic        rst_rxb_n,
  input  logic        rst_pix_n,
  input  logic        rst_apb_n,

  // ring A receive
  input  logic [63:0] rxa_data,
  input  logic        rxa_start,
  input  logic        rxa_end,
  input  logic        rxa_valid,
  input  logic        rxa_idle,

  // ring B receive
  input  logic [63:0] rxb_data,
  input  logic        rxb_start,
  input  logic        rxb_end,
  input  logic        rxb_valid,
  input  logic        rxb_idle,

  // ring A transmit
  output logic [63:0] txa_data,
  output logic        txa_start,
  output logic        txa_end,
  output logic        txa_valid,
  output logic        txa_idle,

  // ring B transmit
  output logic [63:0] txb_data,
  output logic        txb_start,
  output logic        txb_end,
  output logic        txb_valid,
  output logic        txb_idle,

  // cameras
  input  logic [31:0] cam0_pixel,
  input  logic        cam0_valid,
  input  logic        cam0_frame_start,
  input  logic        cam0_frame_end,
  input  logic        cam0_line_start,
  input  logic        cam0_line_end,
  input  logic [1:0]  cam0_channel,
  input  logic [31:0] cam1_pixel,
  input  logic        cam1_valid,
  input  logic        cam1_frame_start,
  input  logic        cam1_frame_end,
  input  logic        cam1_line_start,
  input  logic        cam1_line_end,
  input  logic [1:0]  cam1_channel,
  input  logic [31:0] cam2_pixel,
  input  logic        cam2_valid,
  input  logic        cam2_frame_start,
  input  logic        cam2_frame_end,
  input  logic        cam2_line_start,
  input  logic        cam2_line_end,
  input  logic [1:0]  cam2_channel,
  input  logic [31:0] cam3_pixel,
  input  logic        cam3_valid,
  input  logic        cam3_frame_start,
  input  logic        cam3_frame_end,
  input  logic        cam3_line_start,
  input  logic        cam3_line_end,
  input  logic [1:0]  cam3_channel,

  // egress
  output logic [63:0] eg0_data,
  output logic        eg0_start,
  output logic        eg0_end,
  output logic        eg0_valid,
  input  logic        eg0_ready,
  output logic [63:0] eg1_data,
  output logic        eg1_start,
  output logic        eg1_end,
  output logic        eg1_valid,
  input  logic        eg1_ready,

  // APB
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // scan
  input  logic [7:0]  scan_in,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  import ring_switch_pkg::*;

  // RESET SYNCHRONIZERS

  logic rst_core_sync_n;
  logic rst_rxa_sync_n;
  logic rst_rxb_sync_n;
  logic rst_pix_sync_n;
  logic rst_apb_sync_n;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_sync_n)
  );

  reset_sync u_reset_rxa (
    .clk       (clk_rxa),
    .rst_n_in  (rst_rxa_n),
    .test_mode (test_mode),
    .rst_n_out (rst_rxa_sync_n)
  );

  reset_sync u_reset_rxb (
    .clk       (clk_rxb),
    .rst_n_in  (rst_rxb_n),
    .test_mode (test_mode),
    .rst_n_out (rst_rxb_sync_n)
  );

  reset_sync u_reset_pix (
    .clk       (clk_pix),
    .rst_n_in  (rst_pix_n),
    .test_mode (test_mode),
    .rst_n_out (rst_pix_sync_n)
  );

  reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_n_in  (rst_apb_n),
    .test_mode (test_mode),
    .rst_n_out (rst_apb_sync_n)
  );

  // CONFIGURATION

  logic         enable;
  logic [2:0]   bridge;
  logic [2:0]   hop_init;
  logic [15:0]  age_limit;
  logic [5:0]   slot_limit;
  logic [127:0] camera_map;
  logic         st_request;
  logic         st_write;
  logic [7:0]   st_index;
  logic [31:0]  st_wdata;
  logic         st_done;
  logic [31:0]  st_rdata;
  logic         policer_clear_busy;
  logic         reorder_clear_busy;
  logic [21:0]  count_event;

  // RING RECEIVE

  logic        ring_valid_a;
  logic [63:0] ring_data_a;
  logic        ring_start_a;
  logic        ring_end_a;
  logic        ring_abort_a;
  logic        abort_seen_a;
  logic        ring_valid_b;
  logic [63:0] ring_data_b;
  logic        ring_start_b;
  logic        ring_end_b;
  logic        ring_abort_b;
  logic        abort_seen_b;

  rx_fifo u_rx_fifo_a (
    .rx_clk     (clk_rxa),
    .rx_rst_n   (rst_rxa_sync_n),
    .core_clk   (clk_core),
    .core_rst_n (rst_core_sync_n),
    .test_mode  (test_mode),
    .rx_data    (rxa_data),
    .rx_start   (rxa_start),
    .rx_end     (rxa_end),
    .rx_valid   (rxa_valid),
    .rx_idle    (rxa_idle),
    .out_valid  (ring_valid_a),
    .out_data   (ring_data_a),
    .out_start  (ring_start_a),
    .out_end    (ring_end_a),
    .out_abort  (ring_abort_a),
    .abort_seen (abort_seen_a)
  );

  rx_fifo u_rx_fifo_b (
    .rx_clk     (clk_rxb),
    .rx_rst_n   (rst_rxb_sync_n),
    .core_clk   (clk_core),
    .core_rst_n (rst_core_sync_n),
    .test_mode  (test_mode),
    .rx_data    (rxb_data),
    .rx_start   (rxb_start),
    .rx_end     (rxb_end),
    .rx_valid   (rxb_valid),
    .rx_idle    (rxb_idle),
    .out_valid  (ring_valid_b),
    .out_data   (ring_data_b),
    .out_start  (ring_start_b),
    .out_end    (ring_end_b),
    .out_abort  (ring_abort_b),
    .abort_seen (abort_seen_b)
  );

  // CROSSBAR

  logic        ins_valid_a;
  logic [63:0] ins_data_a;
  logic        ins_start_a;
  logic        ins_end_a;
  logic [5:0]  ins_free_a;
  logic        ins_valid_b;
  logic [63:0] ins_data_b;
  logic        ins_start_b;
  logic        ins_end_b;
  logic [5:0]  ins_free_b;
  logic        drop_valid_a;
  logic [63:0] drop_data_a;
  logic        drop_start_a;
  logic        drop_end_a;
  logic        drop_abort_a;
  logic        drop_valid_b;
  logic [63:0] drop_data_b;
  logic        drop_start_b;
  logic        drop_end_b;
  logic        drop_abort_b;
  logic        removed_a;
  logic        removed_b;

  crossbar u_crossbar (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .enable       (enable),
    .bridge       (bridge),
    .in_valid_a   (ring_valid_a),
    .in_data_a    (ring_data_a),
    .in_start_a   (ring_start_a),
    .in_end_a     (ring_end_a),
    .in_abort_a   (ring_abort_a),
    .ins_valid_a  (ins_valid_a),
    .ins_data_a   (ins_data_a),
    .ins_start_a  (ins_start_a),
    .ins_end_a    (ins_end_a),
    .ins_free_a   (ins_free_a),
    .tx_data_a    (txa_data),
    .tx_start_a   (txa_start),
    .tx_end_a     (txa_end),
    .tx_valid_a   (txa_valid),
    .tx_idle_a    (txa_idle),
    .drop_valid_a (drop_valid_a),
    .drop_data_a  (drop_data_a),
    .drop_start_a (drop_start_a),
    .drop_end_a   (drop_end_a),
    .drop_abort_a (drop_abort_a),
    .removed_a    (removed_a),
    .in_valid_b   (ring_valid_b),
    .in_data_b    (ring_data_b),
    .in_start_b   (ring_start_b),
    .in_end_b     (ring_end_b),
    .in_abort_b   (ring_abort_b),
    .ins_valid_b  (ins_valid_b),
    .ins_data_b   (ins_data_b),
    .ins_start_b  (ins_start_b),
    .ins_end_b    (ins_end_b),
    .ins_free_b   (ins_free_b),
    .tx_data_b    (txb_data),
    .tx_start_b   (txb_start),
    .tx_end_b     (txb_end),
    .tx_valid_b   (txb_valid),
    .tx_idle_b    (txb_idle),
    .drop_valid_b (drop_valid_b),
    .drop_data_b  (drop_data_b),
    .drop_start_b (drop_start_b),
    .drop_end_b   (drop_end_b),
    .drop_abort_b (drop_abort_b),
    .removed_b    (removed_b)
  );

  // CAMERA PACKETIZERS

  logic [CAMERAS-1:0]           packet_valid;
  logic [CAMERAS-1:0]           packet_buffer;
  logic [3*CAMERAS-1:0]         packet_length;
  logic [5*CAMERAS-1:0]         packet_flags;
  logic [2*CAMERAS-1:0]         packet_channel;
  logic [CAMERAS-1:0]           packet_take;
  logic [2*CAMERAS-1:0]         packet_release;
  logic [CAMERAS-1:0]           read_buffer;
  logic [3*CAMERAS-1:0]         read_word;
  logic [WORD_BITS*CAMERAS-1:0] read_data;
  logic [CAMERAS-1:0]           overrun;

  cam_packetizer u_cam0 (
    .pix_clk        (clk_pix),
    .pix_rst_n      (rst_pix_sync_n),
    .core_clk       (clk_core),
    .core_rst_n     (rst_core_sync_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .pixel          (cam0_pixel),
    .valid          (cam0_valid),
    .frame_start    (cam0_frame_start),
    .frame_end      (cam0_frame_end),
    .line_start     (cam0_line_start),
    .line_end       (cam0_line_end),
    .channel        (cam0_channel),
    .packet_valid   (packet_valid[0]),
    .packet_buffer  (packet_buffer[0]),
    .packet_length  (packet_length[0 +: 3]),
    .packet_flags   (packet_flags[0 +: 5]),
    .packet_channel (packet_channel[0 +: 2]),
    .packet_take    (packet_take[0]),
    .packet_release (packet_release[0 +: 2]),
    .read_buffer    (read_buffer[0]),
    .read_word      (read_word[0 +: 3]),
    .read_data      (read_data[0 +: 64]),
    .overrun        (overrun[0])
  );

  cam_packetizer u_cam1 (
    .pix_clk        (clk_pix),
    .pix_rst_n      (rst_pix_sync_n),
    .core_clk       (clk_core),
    .core_rst_n     (rst_core_sync_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .pixel          (cam1_pixel),
    .valid          (cam1_valid),
    .frame_start    (cam1_frame_start),
    .frame_end      (cam1_frame_end),
    .line_start     (cam1_line_start),
    .line_end       (cam1_line_end),
    .channel        (cam1_channel),
    .packet_valid   (packet_valid[1]),
    .packet_buffer  (packet_buffer[1]),
    .packet_length  (packet_length[3 +: 3]),
    .packet_flags   (packet_flags[5 +: 5]),
    .packet_channel (packet_channel[2 +: 2]),
    .packet_take    (packet_take[1]),
    .packet_release (packet_release[2 +: 2]),
    .read_buffer    (read_buffer[1]),
    .read_word      (read_word[3 +: 3]),
    .read_data      (read_data[64 +: 64]),
    .overrun        (overrun[1])
  );

  cam_packetizer u_cam2 (
    .pix_clk        (clk_pix),
    .pix_rst_n      (rst_pix_sync_n),
    .core_clk       (clk_core),
    .core_rst_n     (rst_core_sync_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .pixel          (cam2_pixel),
    .valid          (cam2_valid),
    .frame_start    (cam2_frame_start),
    .frame_end      (cam2_frame_end),
    .line_start     (cam2_line_start),
    .line_end       (cam2_line_end),
    .channel        (cam2_channel),
    .packet_valid   (packet_valid[2]),
    .packet_buffer  (packet_buffer[2]),
    .packet_length  (packet_length[6 +: 3]),
    .packet_flags   (packet_flags[10 +: 5]),
    .packet_channel (packet_channel[4 +: 2]),
    .packet_take    (packet_take[2]),
    .packet_release (packet_release[4 +: 2]),
    .read_buffer    (read_buffer[2]),
    .read_word      (read_word[6 +: 3]),
    .read_data      (read_data[128 +: 64]),
    .overrun        (overrun[2])
  );

  cam_packetizer u_cam3 (
    .pix_clk        (clk_pix),
    .pix_rst_n      (rst_pix_sync_n),
    .core_clk       (clk_core),
    .core_rst_n     (rst_core_sync_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .pixel          (cam3_pixel),
    .valid          (cam3_valid),
    .frame_start    (cam3_frame_start),
    .frame_end      (cam3_frame_end),
    .line_start     (cam3_line_start),
    .line_end       (cam3_line_end),
    .channel        (cam3_channel),
    .packet_valid   (packet_valid[3]),
    .packet_buffer  (packet_buffer[3]),
    .packet_length  (packet_length[9 +: 3]),
    .packet_flags   (packet_flags[15 +: 5]),
    .packet_channel (packet_channel[6 +: 2]),
    .packet_take    (packet_take[3]),
    .packet_release (packet_release[6 +: 2]),
    .read_buffer    (read_buffer[3]),
    .read_word      (read_word[9 +: 3]),
    .read_data      (read_data[192 +: 64]),
    .overrun        (overrun[3])
  );

  // POLICER

  logic [CAMERAS-1:0] rate_drop;
  logic [CAMERAS-1:0] full_drop;

  policer u_policer (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .bridge         (bridge),
    .hop_init       (hop_init),
    .camera_map     (camera_map),
    .packet_valid   (packet_valid),
    .packet_buffer  (packet_buffer),
    .packet_length  (packet_length),
    .packet_flags   (packet_flags),
    .packet_channel (packet_channel),
    .packet_take    (packet_take),
    .packet_release (packet_release),
    .read_buffer    (read_buffer),
    .read_word      (read_word),
    .read_data      (read_data),
    .ins_valid_a    (ins_valid_a),
    .ins_data_a     (ins_data_a),
    .ins_start_a    (ins_start_a),
    .ins_end_a      (ins_end_a),
    .ins_free_a     (ins_free_a),
    .ins_valid_b    (ins_valid_b),
    .ins_data_b     (ins_data_b),
    .ins_start_b    (ins_start_b),
    .ins_end_b      (ins_end_b),
    .ins_free_b     (ins_free_b),
    .st_request     (st_request),
    .st_write       (st_write),
    .st_index       (st_index),
    .st_wdata       (st_wdata),
    .st_done        (st_done),
    .st_rdata       (st_rdata),
    .clear_busy     (policer_clear_busy),
    .rate_drop      (rate_drop),
    .full_drop      (full_drop)
  );

  // REORDER AND EGRESS

  logic [1:0]             egress_valid;
  logic [2*WORD_BITS-1:0] egress_data;
  logic [1:0]             egress_start;
  logic [1:0]             egress_end;
  logic [1:0]             egress_credit;
  logic [1:0]             slot_drop;
  logic                   skip;
  logic                   late;
  logic [1:0]             delivered;

  reorder u_reorder (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .age_limit     (age_limit),
    .slot_limit    (slot_limit),
    .drop_valid_a  (drop_valid_a),
    .drop_data_a   (drop_data_a),
    .drop_start_a  (drop_start_a),
    .drop_end_a    (drop_end_a),
    .drop_abort_a  (drop_abort_a),
    .drop_valid_b  (drop_valid_b),
    .drop_data_b   (drop_data_b),
    .drop_start_b  (drop_start_b),
    .drop_end_b    (drop_end_b),
    .drop_abort_b  (drop_abort_b),
    .egress_valid  (egress_valid),
    .egress_data   (egress_data),
    .egress_start  (egress_start),
    .egress_end    (egress_end),
    .egress_credit (egress_credit),
    .clear_busy    (reorder_clear_busy),
    .slot_drop     (slot_drop),
    .skip          (skip),
    .late          (late),
    .delivered     (delivered)
  );

  egress_port u_egress0 (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .test_mode (test_mode),
    .in_valid  (egress_valid[0]),
    .in_data   (egress_data[0 +: 64]),
    .in_start  (egress_start[0]),
    .in_end    (egress_end[0]),
    .credit    (egress_credit[0]),
    .out_data  (eg0_data),
    .out_start (eg0_start),
    .out_end   (eg0_end),
    .out_valid (eg0_valid),
    .out_ready (eg0_ready)
  );

  egress_port u_egress1 (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .test_mode (test_mode),
    .in_valid  (egress_valid[1]),
    .in_data   (egress_data[64 +: 64]),
    .in_start  (egress_start[1]),
    .in_end    (egress_end[1]),
    .credit    (egress_credit[1]),
    .out_data  (eg1_data),
    .out_start (eg1_start),
    .out_end   (eg1_end),
    .out_valid (eg1_valid),
    .out_ready (eg1_ready)
  );

  // REGISTERS AND COUNTERS

  assign count_event = {abort_seen_b,
                        abort_seen_a,
                        delivered,
                        late,
                        skip,
                        slot_drop,
                        removed_b,
                        removed_a,
                        overrun,
                        full_drop,
                        rate_drop};

  apb_regs u_apb_regs (
    .pclk        (pclk),
    .apb_rst_n   (rst_apb_sync_n),
    .core_clk    (clk_core),
    .core_rst_n  (rst_core_sync_n),
    .test_mode   (test_mode),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .enable      (enable),
    .bridge      (bridge),
    .hop_init    (hop_init),
    .age_limit   (age_limit),
    .slot_limit  (slot_limit),
    .camera_map  (camera_map),
    .st_request  (st_request),
    .st_write    (st_write),
    .st_index    (st_index),
    .st_wdata    (st_wdata),
    .st_done     (st_done),
    .st_rdata    (st_rdata),
    .clear_busy  (policer_clear_busy | reorder_clear_busy),
    .count_event (count_event)
  );

  // SCAN
  // The scan stitcher drives scan_out and reads scan_in and scan_en.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

endmodule
