// Pixel clock half of a camera packetizer: pairs pixels into words and writes the crossing FIFO.
module cam_pixel_writer
  import ring_switch_pkg::*;
#(
  localparam int ENTRY_BITS = 72,          // data, five flags, channel, overflow mark
  localparam int ENTRIES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic [31:0] pixel,
  input  logic valid,
  input  logic frame_start,
  input  logic frame_end,
  input  logic line_start,
  input  logic line_end,
  input  logic [1:0] channel,
  input  logic [3:0] read_gray,
  output logic [3:0] write_gray,
  output logic [3:0] lost_gray,            // Gray count of lines that lost a word
  output logic [ENTRIES-1:0][ENTRY_BITS-1:0] entries
);

  localparam int FLAGS_LSB = WORD_BITS;
  localparam int CHANNEL_LSB = WORD_BITS + 5;
  localparam int OVERFLOW_BIT = WORD_BITS + 7;

  logic [31:0] pixel_q;
  logic valid_q;
  logic frame_start_q;
  logic frame_end_q;
  logic line_start_q;
  logic line_end_q;
  logic [1:0] channel_q;

  logic core_running;
  logic [3:0] read_gray_sync;

  logic wait_line;                         // drop pixels until a line begins
  logic overflow_mark;                     // words were lost to a full FIFO
  logic pending_valid;                     // first pixel of a word is held
  logic [31:0] pending_pixel;
  logic pending_frame_start;
  logic pending_line_start;
  logic [1:0] line_channel;
  logic [3:0] write_binary;
  logic [3:0] lost_binary;

  logic line_begin;
  logic line_finish;
  logic accept;
  logic pair;
  logic entry_ready;
  logic fifo_full;
  logic write;
  logic lose;
  logic [3:0] write_binary_next;
  logic [3:0] lost_binary_next;
  logic [ENTRY_BITS-1:0] entry;
  logic [ENTRIES-1:0] entry_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_q <= 1'b0;
      frame_start_q <= 1'b0;
      frame_end_q <= 1'b0;
      line_start_q <= 1'b0;
      line_end_q <= 1'b0;
      channel_q <= 2'd0;
    end else begin
      valid_q <= valid;
      frame_start_q <= frame_start;
      frame_end_q <= frame_end;
      line_start_q <= line_start;
      line_end_q <= line_end;
      channel_q <= channel;
    end

  always_ff @(posedge clk)
    pixel_q <= pixel;

  // CROSSINGS FROM THE CORE SIDE
  sync_cell u_sync_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_rst_n),
    .q(core_running)
  );

  for (genvar i = 0; i < 4; i++) begin : gen_read_pointer
    sync_cell #(.STAGES(3)) u_sync_read_pointer (
      .clk(clk),
      .rst_n(rst_n),
      .d(read_gray[i]),
      .q(read_gray_sync[i])
    );
  end

  // PIXEL PAIRING
  assign line_begin = line_start_q | frame_start_q;
  assign line_finish = line_end_q | frame_end_q;
  assign accept = valid_q & core_running & (~wait_line | line_begin);
  assign pair = pending_valid & ~line_begin;
  assign entry_ready = accept & (pair | line_finish);
  assign fifo_full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write = entry_ready & ~fifo_full;
  assign lose = entry_ready & fifo_full;
  assign write_binary_next = write_binary + 4'd1;
  assign lost_binary_next = lost_binary + 4'd1;

  always_comb begin
    entry = '0;
    if (pair) begin
      entry[WORD_BITS-1:0] = {pixel_q, pending_pixel};
      entry[FLAGS_LSB + 4] = pending_frame_start;
      entry[FLAGS_LSB + 2] = pending_line_start;
    end else begin
      entry[31:0] = pixel_q;
      entry[FLAGS_LSB + 4] = frame_start_q;
      entry[FLAGS_LSB + 2] = line_start_q;
      entry[FLAGS_LSB] = 1'b1;
    end
    entry[FLAGS_LSB + 3] = frame_end_q;
    entry[FLAGS_LSB + 1] = line_end_q;
    entry[CHANNEL_LSB +: 2] = line_begin ? channel_q : line_channel;
    entry[OVERFLOW_BIT] = overflow_mark;
  end

  // A start pixel discards a half word left by a line without its end flag. A word that finds the FIFO
  // full is lost with the rest of its line: the loss advances the Gray count of lost lines, which the
  // core side counts in OVERRUN, and the next word written carries the overflow mark, which drops the
  // packet being assembled. Lines arrive at most one a pixel cycle, slower than the core side counts.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wait_line <= 1'b1;
      overflow_mark <= 1'b0;
      pending_valid <= 1'b0;
      pending_frame_start <= 1'b0;
      pending_line_start <= 1'b0;
      line_channel <= 2'd0;
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      lost_binary <= 4'd0;
      lost_gray <= 4'd0;
    end else if (!core_running) begin
      wait_line <= 1'b1;
      overflow_mark <= 1'b0;
      pending_valid <= 1'b0;
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      lost_binary <= 4'd0;
      lost_gray <= 4'd0;
    end else if (accept) begin
      wait_line <= lose;
      pending_valid <= ~pair & ~line_finish;
      if (~pair) begin
        pending_frame_start <= frame_start_q;
        pending_line_start <= line_start_q;
      end
      if (line_begin)
        line_channel <= channel_q;
      if (entry_ready)
        overflow_mark <= fifo_full;
      if (write) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
      if (lose) begin
        lost_binary <= lost_binary_next;
        lost_gray <= lost_binary_next ^ (lost_binary_next >> 1);
      end
    end

  always_ff @(posedge clk)
    if (accept && !pair)
      pending_pixel <= pixel_q;

  // FIFO STORAGE
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(write && write_binary[2:0] == 3'(i)),
      .test_mode(test_mode),
      .gated_clk(entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[i])
      stored <= entry;

    assign entries[i] = stored;
  end

endmodule
