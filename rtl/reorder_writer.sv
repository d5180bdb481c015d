// Writes the packets of one ring's drop path into slots of its data bank.
module reorder_writer
  import ring_switch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // drop path from the crossbar
  input  logic                 drop_valid,
  input  logic [WORD_BITS-1:0] drop_data,
  input  logic                 drop_start,
  input  logic                 drop_end,
  input  logic                 drop_abort,
  // free list of the bank
  input  logic [1:0]           free_available,
  input  logic [9:0]           free_first,
  output logic                 take,
  output logic [5:0]           take_slot,
  output logic                 release_valid,
  output logic [5:0]           release_slot,
  // bank write port
  output logic                 write_enable,
  output logic [8:0]           write_address,
  output logic [WORD_BITS-1:0] write_data,
  // arrival queue
  input  logic                 arrival_room,
  output logic                 arrival_push,
  output logic [5:0]           arrival_slot,
  output logic [7:0]           arrival_stream,
  output logic [7:0]           arrival_sequence,
  output logic                 arrival_split,
  // header fields of every slot
  output logic [511:0]         slot_stream,
  output logic [511:0]         slot_sequence,
  output logic [63:0]          slot_split,
  output logic [191:0]         slot_last,
  output logic [1:0]           slot_drop
);

  // WORD DECODE
  logic       header;
  logic       payload;
  logic       abort_word;
  logic       header_egress;
  logic [7:0] header_stream;
  logic [7:0] header_sequence;
  logic       header_split;
  logic       slot_free;
  logic [5:0] new_slot;

  assign header = drop_valid && drop_start && !drop_abort;
  assign payload = drop_valid && !drop_start && !drop_abort;
  assign abort_word = drop_valid && drop_abort;
  assign header_egress = drop_data[HDR_EGRESS_BIT];
  assign header_stream = drop_data[HDR_STREAM_LSB +: 8];
  assign header_sequence = drop_data[HDR_SEQUENCE_LSB +: 8];
  assign header_split = drop_data[HDR_SPLIT_BIT];
  assign slot_free = free_available[header_egress];
  assign new_slot = {header_egress, (header_egress ? free_first[9:5] : free_first[4:0])};

  // PACKET STATE
  logic       open_q;         // a slot is being filled
  logic [5:0] slot_q;
  logic [2:0] index_q;        // next word of the slot, 0 once all eight are written
  logic [7:0] stream_q;
  logic [7:0] sequence_q;
  logic       split_q;
  logic       overflow;
  logic       single_word;

  assign overflow = open_q && (index_q == 3'd0);
  assign single_word = header && drop_end;

  // The header decode has chosen take-off for every header here, so each one is written to
  // a slot or counted in SLOT_DROP. A one-word packet closes in its header cycle, so without
  // queue room it takes no slot.
  assign take = header && slot_free && (arrival_room || !drop_end);
  assign take_slot = new_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (abort_word) begin
      open_q <= 1'b0;
    end else if (header) begin
      open_q <= take && !drop_end;
    end else if (payload && (overflow || drop_end)) begin
      open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      slot_q <= new_slot;
      index_q <= 3'd1;
      stream_q <= header_stream;
      sequence_q <= header_sequence;
      split_q <= header_split;
    end else if (payload && open_q) begin
      index_q <= index_q + 3'd1;
    end
  end

  // PACKET END
  logic close;

  assign close = (take && drop_end) || (payload && open_q && !overflow && drop_end);
  assign arrival_push = close && arrival_room;
  assign arrival_slot = single_word ? new_slot : slot_q;
  assign arrival_stream = single_word ? header_stream : stream_q;
  assign arrival_sequence = single_word ? header_sequence : sequence_q;
  assign arrival_split = single_word ? header_split : split_q;

  // SLOT RELEASE
  // A packet in progress is given up on an abort word, on a new header and on a ninth
  // word, and a complete packet when the arrival queue is full.
  logic cut;
  logic lost;

  assign cut = open_q && (abort_word || header || (payload && overflow));
  assign lost = payload && open_q && !overflow && drop_end && !arrival_room;
  assign release_valid = cut || lost;
  assign release_slot = slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_drop <= '0;
    end else begin
      slot_drop[0] <= (header && !header_egress && !take) || (lost && !slot_q[5]);
      slot_drop[1] <= (header && header_egress && !take) || (lost && slot_q[5]);
    end
  end

  // BANK WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= take || (payload && open_q && !overflow);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= header ? {new_slot, 3'd0} : {slot_q, index_q};
    write_data <= drop_data;
  end

  // SLOT HEADER FIELDS
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (take && (new_slot == 6'(slot))) begin
        slot_stream[8*slot +: 8] <= header_stream;
        slot_sequence[8*slot +: 8] <= header_sequence;
        slot_split[slot] <= header_split;
      end
      if (close && (arrival_slot == 6'(slot))) begin
        slot_last[3*slot +: 3] <= single_word ? 3'd0 : index_q;
      end
    end
  end

endmodule
