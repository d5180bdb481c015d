// Camera packetizer: pixel pairing in clk_pix, Gray FIFO to clk_core, packet assembly for the policer.
module cam_packetizer
  import ring_switch_pkg::*;
(
  input  logic pix_clk,
  input  logic pix_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic enable,

  // CAMERA PORT
  input  logic [31:0] pixel,
  input  logic valid,
  input  logic frame_start,
  input  logic frame_end,
  input  logic line_start,
  input  logic line_end,
  input  logic [1:0] channel,

  // POLICER SIDE
  output logic packet_valid,
  output logic packet_buffer,
  output logic [2:0] packet_length,
  output logic [4:0] packet_flags,       // frame_start, frame_end, line_start, line_end, odd
  output logic [1:0] packet_channel,
  input  logic packet_take,
  input  logic [1:0] packet_release,
  input  logic read_buffer,
  input  logic [2:0] read_word,
  output logic [WORD_BITS-1:0] read_data,

  output logic overrun
);

  localparam int ENTRY_BITS = 72;          // word, flags, channel and overflow mark of a FIFO entry

  logic [3:0] write_gray;
  logic [3:0] lost_gray;
  logic [3:0] read_gray;
  logic [7:0][ENTRY_BITS-1:0] entries;

  cam_pixel_writer u_pixel_writer (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .pixel(pixel),
    .valid(valid),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .line_start(line_start),
    .line_end(line_end),
    .channel(channel),
    .read_gray(read_gray),
    .write_gray(write_gray),
    .lost_gray(lost_gray),
    .entries(entries)
  );

  cam_packet_builder u_packet_builder (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .enable(enable),
    .pix_rst_n(pix_rst_n),
    .write_gray(write_gray),
    .lost_gray(lost_gray),
    .entries(entries),
    .read_gray(read_gray),
    .packet_valid(packet_valid),
    .packet_buffer(packet_buffer),
    .packet_length(packet_length),
    .packet_flags(packet_flags),
    .packet_channel(packet_channel),
    .packet_take(packet_take),
    .packet_release(packet_release),
    .read_buffer(read_buffer),
    .read_word(read_word),
    .read_data(read_data),
    .overrun(overrun)
  );

endmodule
