// Core clock half of a camera packetizer: reads the crossing FIFO and assembles packets in two buffers.
module cam_packet_builder
  import ring_switch_pkg::*;
#(
  localparam int ENTRY_BITS = 72,
  localparam int ENTRIES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic enable,
  input  logic pix_rst_n,
  input  logic [3:0] write_gray,
  input  logic [3:0] lost_gray,
  input  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entries,
  output logic [3:0] read_gray,

  output logic packet_valid,
  output logic packet_buffer,
  output logic [2:0] packet_length,
  output logic [4:0] packet_flags,
  output logic [1:0] packet_channel,
  input  logic packet_take,
  input  logic [1:0] packet_release,
  input  logic read_buffer,
  input  logic [2:0] read_word,
  output logic [WORD_BITS-1:0] read_data,
  output logic overrun
);

  localparam int FLAGS_LSB = WORD_BITS;
  localparam int CHANNEL_LSB = WORD_BITS + 5;
  localparam int OVERFLOW_BIT = WORD_BITS + 7;

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    READY,
    TAKEN
  } buffer_state_t;

  logic pixel_running;
  logic [3:0] write_gray_sync;
  logic [3:0] lost_gray_sync;
  logic [3:0] lost_sync_binary;
  logic [3:0] lost_counted;                // lost lines counted in OVERRUN
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;

  logic discard;                           // drop words until a line begins
  logic overflow_seen;                     // overflow mark of the head word already counted
  logic filling;
  logic fill_buffer;
  logic [2:0] fill_count;
  logic last_closed;
  buffer_state_t state [2];
  logic [2:0] length [2];
  logic [4:0] flags [2];
  logic [1:0] channel [2];
  logic [MAX_PAYLOAD-1:0][WORD_BITS-1:0] words [2];
  logic [MAX_PAYLOAD-1:0] word_clk [2];

  logic [ENTRY_BITS-1:0] entry;
  logic arrive;
  logic word_begin;
  logic word_finish;
  logic use_word;
  logic start_packet;
  logic close_open;
  logic [1:0] free;
  logic free_pick;
  logic cut;
  logic drop_open;
  logic stall;
  logic pop;
  logic append;
  logic write_word;
  logic write_buffer;
  logic [2:0] write_slot;
  logic close_written;
  logic [1:0] ready;
  logic offer;

  // CROSSINGS FROM THE PIXEL SIDE
  sync_cell u_sync_pixel_reset (
    .clk(clk),
    .rst_n(rst_n),
    .d(pix_rst_n),
    .q(pixel_running)
  );

  for (genvar i = 0; i < 4; i++) begin : gen_write_pointer
    sync_cell #(.STAGES(3)) u_sync_write_pointer (
      .clk(clk),
      .rst_n(rst_n),
      .d(write_gray[i]),
      .q(write_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : gen_lost_count
    sync_cell #(.STAGES(3)) u_sync_lost_count (
      .clk(clk),
      .rst_n(rst_n),
      .d(lost_gray[i]),
      .q(lost_gray_sync[i])
    );
  end

  // FIFO READ
  assign entry = entries[read_binary[2:0]];
  assign arrive = pixel_running & (read_gray != write_gray_sync);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (!pixel_running) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end

  // ASSEMBLY
  // The head word waits in the FIFO while no buffer is free, so words are lost only when the FIFO
  // overflows on the pixel side. The overflow mark then drops the packet being assembled. A start word
  // closes a packet left open by a line without its end flag.
  assign word_begin = entry[FLAGS_LSB + 4] | entry[FLAGS_LSB + 2];
  assign word_finish = entry[FLAGS_LSB + 3] | entry[FLAGS_LSB + 1] | entry[FLAGS_LSB];
  assign cut = arrive & entry[OVERFLOW_BIT] & ~overflow_seen;
  assign drop_open = cut & filling;
  assign use_word = arrive & ~drop_open & (~discard | word_begin);
  assign start_packet = use_word & (~filling | word_begin);
  assign close_open = use_word & filling & word_begin;
  assign free[0] = state[0] == FREE;
  assign free[1] = state[1] == FREE;
  assign free_pick = ~free[0];
  assign stall = start_packet & ~|free;
  assign pop = arrive & ~drop_open & ~stall;
  assign append = use_word & filling & ~word_begin;
  assign write_word = (start_packet & |free) | append;
  assign write_buffer = start_packet ? free_pick : fill_buffer;
  assign write_slot = start_packet ? 3'd0 : fill_count;
  assign close_written = write_word & (word_finish | write_slot == 3'(MAX_PAYLOAD - 1));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      discard <= 1'b1;
      overflow_seen <= 1'b0;
      filling <= 1'b0;
      fill_buffer <= 1'b0;
      fill_count <= 3'd0;
    end else if (!pixel_running) begin
      discard <= 1'b1;
      overflow_seen <= 1'b0;
      filling <= 1'b0;
    end else begin
      if (pop)
        overflow_seen <= 1'b0;
      else if (cut)
        overflow_seen <= 1'b1;
      if (drop_open) begin
        filling <= 1'b0;
      end else if (use_word) begin
        discard <= 1'b0;
        filling <= write_word & ~close_written;
        if (write_word) begin
          fill_buffer <= write_buffer;
          fill_count <= write_slot + 3'd1;
        end
      end
    end

  // BUFFER STATES
  assign ready[0] = state[0] == READY;
  assign ready[1] = state[1] == READY;
  assign offer = &ready ? ~last_closed : ready[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_closed <= 1'b1;
      for (int b = 0; b < 2; b++) begin
        state[b] <= FREE;
        length[b] <= 3'd0;
        flags[b] <= 5'd0;
        channel[b] <= 2'd0;
      end
    end else begin
      if (close_written)
        last_closed <= write_buffer;
      else if (close_open)
        last_closed <= fill_buffer;
      for (int b = 0; b < 2; b++) begin
        if (packet_release[b])
          state[b] <= FREE;
        else if (packet_take && offer == 1'(b))
          state[b] <= TAKEN;
        else if (state[b] == READY && !enable)
          state[b] <= FREE;
        else if (state[b] == FILLING && (!pixel_running || drop_open))
          state[b] <= FREE;
        else if (close_open && fill_buffer == 1'(b))
          state[b] <= READY;
        else if (write_word && write_buffer == 1'(b) && close_written)
          state[b] <= READY;
        else if (write_word && write_buffer == 1'(b))
          state[b] <= FILLING;

        if (write_word && write_buffer == 1'(b)) begin
          length[b] <= write_slot + 3'd1;
          channel[b] <= entry[CHANNEL_LSB +: 2];
          flags[b][3] <= entry[FLAGS_LSB + 3];
          flags[b][1:0] <= entry[FLAGS_LSB +: 2];
          if (start_packet) begin
            flags[b][4] <= entry[FLAGS_LSB + 4];
            flags[b][2] <= entry[FLAGS_LSB + 2];
          end
        end
      end
    end

  // OVERRUN
  // One count for each lost line, taken from the pixel side's Gray count of lost lines one at a time.
  // Lines are lost at most one a pixel cycle, which is longer than a core cycle, so the counted lines
  // keep up with the lost ones.
  always_comb begin
    lost_sync_binary[3] = lost_gray_sync[3];
    for (int i = 2; i >= 0; i--)
      lost_sync_binary[i] = lost_sync_binary[i + 1] ^ lost_gray_sync[i];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lost_counted <= 4'd0;
      overrun <= 1'b0;
    end else if (!pixel_running) begin
      lost_counted <= 4'd0;
      overrun <= 1'b0;
    end else begin
      overrun <= lost_sync_binary != lost_counted;
      if (lost_sync_binary != lost_counted)
        lost_counted <= lost_counted + 4'd1;
    end

  // PACKET STORAGE
  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    for (genvar w = 0; w < MAX_PAYLOAD; w++) begin : gen_word
      clock_gate u_word_gate (
        .clk(clk),
        .enable(write_word && write_buffer == 1'(b) && write_slot == 3'(w)),
        .test_mode(test_mode),
        .gated_clk(word_clk[b][w])
      );

      logic [WORD_BITS-1:0] stored;

      always_ff @(posedge word_clk[b][w])
        stored <= entry[WORD_BITS-1:0];

      assign words[b][w] = stored;
    end
  end

  // OFFER AND READ PORT
  assign packet_valid = |ready;
  assign packet_buffer = offer;
  assign packet_length = length[offer];
  assign packet_flags = flags[offer];
  assign packet_channel = channel[offer];
  assign read_data = read_word < 3'(MAX_PAYLOAD) ? words[read_buffer][read_word] : '0;

  always_ff @(posedge clk)
    if (packet_take)
      assert (packet_valid)
      else $error("cam_packet_builder: take without an offered packet");

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++)
      if (packet_release[b])
        assert (state[b] == TAKEN)
        else $error("cam_packet_builder: release of buffer %0d that was not taken", b);

endmodule
