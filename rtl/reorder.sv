// Reorder unit that stores the packets taken off both rings and delivers each stream in order.
module reorder
  import ring_switch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [15:0]            age_limit,
  input  logic [5:0]             slot_limit,
  // drop paths from the crossbar
  input  logic                   drop_valid_a,
  input  logic [WORD_BITS-1:0]   drop_data_a,
  input  logic                   drop_start_a,
  input  logic                   drop_end_a,
  input  logic                   drop_abort_a,
  input  logic                   drop_valid_b,
  input  logic [WORD_BITS-1:0]   drop_data_b,
  input  logic                   drop_start_b,
  input  logic                   drop_end_b,
  input  logic                   drop_abort_b,
  // egress ports, port p at bit p or word p
  output logic [1:0]             egress_valid,
  output logic [2*WORD_BITS-1:0] egress_data,
  output logic [1:0]             egress_start,
  output logic [1:0]             egress_end,
  input  logic [1:0]             egress_credit,
  // status and events
  output logic                   clear_busy,
  output logic [1:0]             slot_drop,
  output logic                   skip,
  output logic                   late,
  output logic [1:0]             delivered
);

  // WRITERS AND FREE LISTS
  logic [1:0]   take;
  logic [11:0]  take_slot;
  logic [1:0]   writer_release;
  logic [11:0]  writer_release_slot;
  logic [1:0]   write_enable;
  logic [17:0]  write_address;
  logic [127:0] write_data;
  logic [1:0]   free_available [2];
  logic [9:0]   free_first [2];
  logic [63:0]  allocated [2];
  logic         arrival_room;
  logic [1:0]   arrival_push;
  logic [11:0]  arrival_slot;
  logic [15:0]  arrival_stream;
  logic [15:0]  arrival_sequence;
  logic [1:0]   arrival_split;
  logic [511:0] slot_stream [2];
  logic [511:0] slot_sequence [2];
  logic [63:0]  slot_split [2];
  logic [191:0] slot_last [2];
  logic [1:0]   writer_slot_drop [2];

  reorder_writer u_writer_a (
    .clk              (clk),
    .rst_n            (rst_n),
    .drop_valid       (drop_valid_a),
    .drop_data        (drop_data_a),
    .drop_start       (drop_start_a),
    .drop_end         (drop_end_a),
    .drop_abort       (drop_abort_a),
    .free_available   (free_available[0]),
    .free_first       (free_first[0]),
    .take             (take[0]),
    .take_slot        (take_slot[5:0]),
    .release_valid    (writer_release[0]),
    .release_slot     (writer_release_slot[5:0]),
    .write_enable     (write_enable[0]),
    .write_address    (write_address[8:0]),
    .write_data       (write_data[63:0]),
    .arrival_room     (arrival_room),
    .arrival_push     (arrival_push[0]),
    .arrival_slot     (arrival_slot[5:0]),
    .arrival_stream   (arrival_stream[7:0]),
    .arrival_sequence (arrival_sequence[7:0]),
    .arrival_split    (arrival_split[0]),
    .slot_stream      (slot_stream[0]),
    .slot_sequence    (slot_sequence[0]),
    .slot_split       (slot_split[0]),
    .slot_last        (slot_last[0]),
    .slot_drop        (writer_slot_drop[0])
  );

  reorder_writer u_writer_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .drop_valid       (drop_valid_b),
    .drop_data        (drop_data_b),
    .drop_start       (drop_start_b),
    .drop_end         (drop_end_b),
    .drop_abort       (drop_abort_b),
    .free_available   (free_available[1]),
    .free_first       (free_first[1]),
    .take             (take[1]),
    .take_slot        (take_slot[11:6]),
    .release_valid    (writer_release[1]),
    .release_slot     (writer_release_slot[11:6]),
    .write_enable     (write_enable[1]),
    .write_address    (write_address[17:9]),
    .write_data       (write_data[127:64]),
    .arrival_room     (arrival_room),
    .arrival_push     (arrival_push[1]),
    .arrival_slot     (arrival_slot[11:6]),
    .arrival_stream   (arrival_stream[15:8]),
    .arrival_sequence (arrival_sequence[15:8]),
    .arrival_split    (arrival_split[1]),
    .slot_stream      (slot_stream[1]),
    .slot_sequence    (slot_sequence[1]),
    .slot_split       (slot_split[1]),
    .slot_last        (slot_last[1]),
    .slot_drop        (writer_slot_drop[1])
  );

  // Releases per bank: writer, descriptor pipeline, egress port 0, egress port 1.
  logic         pipeline_release;
  logic         pipeline_release_bank;
  logic [5:0]   pipeline_release_slot;
  logic [1:0]   port_release;
  logic [1:0]   port_release_bank;
  logic [11:0]  port_release_slot;
  logic [3:0]   release_valid [2];
  logic [23:0]  release_slot [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      release_valid[bank] = {port_release[1] && (port_release_bank[1] == 1'(bank)),
                             port_release[0] && (port_release_bank[0] == 1'(bank)),
                             pipeline_release && (pipeline_release_bank == 1'(bank)),
                             writer_release[bank]};
      release_slot[bank] = {port_release_slot[11:6], port_release_slot[5:0], pipeline_release_slot,
                            writer_release_slot[6*bank +: 6]};
    end
  end

  reorder_free_list u_free_list_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (take[0]),
    .take_slot     (take_slot[5:0]),
    .release_valid (release_valid[0]),
    .release_slot  (release_slot[0]),
    .available     (free_available[0]),
    .first_free    (free_first[0]),
    .allocated     (allocated[0])
  );

  reorder_free_list u_free_list_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (take[1]),
    .take_slot     (take_slot[11:6]),
    .release_valid (release_valid[1]),
    .release_slot  (release_slot[1]),
    .available     (free_available[1]),
    .first_free    (free_first[1]),
    .allocated     (allocated[1])
  );

  // DATA BANKS
  logic [1:0]   read_enable;
  logic [17:0]  read_address;
  logic [127:0] read_data;

  sram_512x32 u_data_a_low (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[8:0]),
    .read_data     (read_data[31:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[8:0]),
    .write_data    (write_data[31:0]),
    .test_mode     (test_mode)
  );

  sram_512x32 u_data_a_high (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[8:0]),
    .read_data     (read_data[63:32]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[8:0]),
    .write_data    (write_data[63:32]),
    .test_mode     (test_mode)
  );

  sram_512x32 u_data_b_low (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[17:9]),
    .read_data     (read_data[95:64]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[17:9]),
    .write_data    (write_data[95:64]),
    .test_mode     (test_mode)
  );

  sram_512x32 u_data_b_high (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[17:9]),
    .read_data     (read_data[127:96]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[17:9]),
    .write_data    (write_data[127:96]),
    .test_mode     (test_mode)
  );

  // ARRIVAL QUEUE
  logic       arrival_valid;
  logic       arrival_ring;
  logic [5:0] arrival_head_slot;
  logic [7:0] arrival_head_stream;
  logic [7:0] arrival_head_sequence;
  logic       arrival_head_split;
  logic       arrival_take;

  reorder_arrival_queue u_arrival_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (arrival_push),
    .push_slot     (arrival_slot),
    .push_stream   (arrival_stream),
    .push_sequence (arrival_sequence),
    .push_split    (arrival_split),
    .room          (arrival_room),
    .head_valid    (arrival_valid),
    .head_ring     (arrival_ring),
    .head_slot     (arrival_head_slot),
    .head_stream   (arrival_head_stream),
    .head_sequence (arrival_head_sequence),
    .head_split    (arrival_head_split),
    .pop           (arrival_take)
  );

  // DESCRIPTOR PIPELINE
  logic        desc_read_enable;
  logic [7:0]  desc_read_address;
  logic [31:0] desc_read_data;
  logic        desc_write_enable;
  logic [7:0]  desc_write_address;
  logic [31:0] desc_write_data;
  logic [1:0]  pop_request;
  logic [1:0]  pop_bank;
  logic [11:0] pop_slot;
  logic [15:0] pop_stream;
  logic [1:0]  pop_accept;
  logic [1:0]  pop_done;
  logic        ready_valid;
  logic        ready_bank;
  logic [5:0]  ready_slot;
  logic [1:0]  cap_drop;
  logic [7:0]  skip_count;

  sram_256x32 u_descriptors (
    .clk           (clk),
    .read_enable   (desc_read_enable),
    .read_address  (desc_read_address),
    .read_data     (desc_read_data),
    .write_enable  (desc_write_enable),
    .write_address (desc_write_address),
    .write_data    (desc_write_data),
    .test_mode     (test_mode)
  );

  reorder_pipeline u_pipeline (
    .clk                (clk),
    .rst_n              (rst_n),
    .age_limit          (age_limit),
    .slot_limit         (slot_limit),
    .clear_busy         (clear_busy),
    .desc_read_enable   (desc_read_enable),
    .desc_read_address  (desc_read_address),
    .desc_read_data     (desc_read_data),
    .desc_write_enable  (desc_write_enable),
    .desc_write_address (desc_write_address),
    .desc_write_data    (desc_write_data),
    .arrival_valid      (arrival_valid),
    .arrival_ring       (arrival_ring),
    .arrival_slot       (arrival_head_slot),
    .arrival_stream     (arrival_head_stream),
    .arrival_sequence   (arrival_head_sequence),
    .arrival_split      (arrival_head_split),
    .arrival_take       (arrival_take),
    .pop_request        (pop_request),
    .pop_bank           (pop_bank),
    .pop_slot           (pop_slot),
    .pop_stream         (pop_stream),
    .pop_accept         (pop_accept),
    .pop_done           (pop_done),
    .slot_stream_a      (slot_stream[0]),
    .slot_stream_b      (slot_stream[1]),
    .slot_sequence_a    (slot_sequence[0]),
    .slot_sequence_b    (slot_sequence[1]),
    .slot_split_a       (slot_split[0]),
    .slot_split_b       (slot_split[1]),
    .slot_allocated_a   (allocated[0]),
    .slot_allocated_b   (allocated[1]),
    .slot_take          (take),
    .slot_take_index    (take_slot),
    .ready_valid        (ready_valid),
    .ready_bank         (ready_bank),
    .ready_slot         (ready_slot),
    .release_valid      (pipeline_release),
    .release_bank       (pipeline_release_bank),
    .release_slot       (pipeline_release_slot),
    .cap_drop           (cap_drop),
    .late               (late),
    .skip_count         (skip_count)
  );

  // EGRESS SCHEDULER
  reorder_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .ready_valid    (ready_valid),
    .ready_bank     (ready_bank),
    .ready_slot     (ready_slot),
    .slot_stream_a  (slot_stream[0]),
    .slot_stream_b  (slot_stream[1]),
    .slot_last_a    (slot_last[0]),
    .slot_last_b    (slot_last[1]),
    .pop_request    (pop_request),
    .pop_bank       (pop_bank),
    .pop_slot       (pop_slot),
    .pop_stream     (pop_stream),
    .pop_accept     (pop_accept),
    .pop_done       (pop_done),
    .read_enable_a  (read_enable[0]),
    .read_address_a (read_address[8:0]),
    .read_data_a    (read_data[63:0]),
    .read_enable_b  (read_enable[1]),
    .read_address_b (read_address[17:9]),
    .read_data_b    (read_data[127:64]),
    .egress_valid   (egress_valid),
    .egress_data    (egress_data),
    .egress_start   (egress_start),
    .egress_end     (egress_end),
    .egress_credit  (egress_credit),
    .release_valid  (port_release),
    .release_bank   (port_release_bank),
    .release_slot   (port_release_slot),
    .delivered      (delivered)
  );

  // EVENTS
  // Both writers and the slot cap can drop packets of one egress port in one cycle, and a
  // merge can skip several numbers at once, so these counts are passed on one per cycle.
  for (genvar port = 0; port < 2; port++) begin : g_slot_drop
    reorder_event_pending u_slot_drop_pending (
      .clk   (clk),
      .rst_n (rst_n),
      .add   (8'(writer_slot_drop[0][port]) + 8'(writer_slot_drop[1][port]) + 8'(cap_drop[port])),
      .pulse (slot_drop[port])
    );
  end

  reorder_event_pending u_skip_pending (
    .clk   (clk),
    .rst_n (rst_n),
    .add   (skip_count),
    .pulse (skip)
  );

endmodule
