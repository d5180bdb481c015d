// Token-bucket policer that admits camera packets into the two ring insertion buffers.
module policer
  import ring_switch_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic enable,
  input  logic [2:0] bridge,
  input  logic [2:0] hop_init,
  input  logic [32*CAMERAS-1:0] camera_map,

  // CAMERA PACKETIZERS
  input  logic [CAMERAS-1:0] packet_valid,
  input  logic [CAMERAS-1:0] packet_buffer,
  input  logic [3*CAMERAS-1:0] packet_length,
  input  logic [5*CAMERAS-1:0] packet_flags,
  input  logic [2*CAMERAS-1:0] packet_channel,
  output logic [CAMERAS-1:0] packet_take,
  output logic [2*CAMERAS-1:0] packet_release,
  output logic [CAMERAS-1:0] read_buffer,
  output logic [3*CAMERAS-1:0] read_word,
  input  logic [WORD_BITS*CAMERAS-1:0] read_data,

  // INSERTION BUFFERS
  output logic ins_valid_a,
  output logic [WORD_BITS-1:0] ins_data_a,
  output logic ins_start_a,
  output logic ins_end_a,
  input  logic [5:0] ins_free_a,
  output logic ins_valid_b,
  output logic [WORD_BITS-1:0] ins_data_b,
  output logic ins_start_b,
  output logic ins_end_b,
  input  logic [5:0] ins_free_b,

  // STREAM TABLE ACCESS
  input  logic st_request,
  input  logic st_write,
  input  logic [7:0] st_index,
  input  logic [31:0] st_wdata,
  output logic st_done,
  output logic [31:0] st_rdata,

  output logic clear_busy,
  output logic [CAMERAS-1:0] rate_drop,
  output logic [CAMERAS-1:0] full_drop
);

  localparam logic [24:0] CHARGE = 25'(CHARGE_WORDS) << 16;

  typedef struct packed {
    logic valid;                           // bucket update, packet or scrub
    logic packet;
    logic [7:0] stream;
    logic [1:0] camera;
    logic buffer;
    logic [1:0] channel;
    logic [2:0] length;
    logic [4:0] flags;
  } entry_t;

  typedef struct packed {
    logic ring;
    logic buffer;
    logic [2:0] length;
    logic [4:0] flags;
    logic [7:0] stream;
    logic [7:0] number;
    logic [2:0] dest;
    logic egress;
    logic split;
  } move_t;

  // Unpipelined refill and charge of one bucket, for the decision assertion only.
  function automatic logic [25:0] bucket_reference(input logic [25:0] tokens, input logic [24:0] product,
                                                   input logic product_big, input logic [24:0] cap);
    logic [25:0] total;
    logic [24:0] level;
    total = 26'(tokens[24:0]) + 26'(product);
    level = (tokens[25] || product_big || total >= 26'(cap)) ? cap : total[24:0];
    return {level >= CHARGE, level};
  endfunction

  // CLEAR, TIME AND SCRUB INDEX
  logic [7:0] clear_index;
  logic [31:0] time_now;
  logic [7:0] scrub_index;
  logic [7:0] scrub_wait;                  // cycles since the last scrub

  // STREAM TABLE ACCESS STATE
  logic access_read_wait;
  logic access_write_wait;
  logic [7:0] access_index;
  logic [31:0] access_wdata;
  logic write_conflict;
  logic write_fire;

  // ENTRY SELECTION
  logic [CAMERAS-1:0] eligible;
  logic [1:0] last_grant;
  logic grant_valid;
  logic [1:0] grant;
  logic [7:0] camera_stream [CAMERAS];
  logic issue_access;
  logic issue_packet;
  logic issue_scrub;

  // PIPELINE
  // Stage k holds an entry in the cycle that ends with edge k. The SRAMs take the address at edge 0,
  // their read data is in the wrappers' flops in stage 2, the decision is registered at edge 5 and the
  // bucket is written at edge 6.
  entry_t stage0;
  entry_t stage1;
  entry_t stage2;
  entry_t stage3;
  entry_t stage4;
  entry_t stage5;
  logic stage0_access;
  logic stage1_access;
  logic stage2_access;
  logic stage1_forward;
  logic stage2_forward;
  logic [25:0] stage1_forward_tokens;      // {at least 2**25, tokens}
  logic [25:0] stage2_forward_tokens;
  logic [2:0] stage1_forward_age;          // cycles since the forwarded update
  logic [2:0] stage2_forward_age;
  logic [25:0] stage3_tokens;
  logic [25:0] stage4_tokens;
  logic [25:0] stage5_tokens;
  logic [2:0] stage3_age;
  logic [31:0] stage3_elapsed;
  logic stage3_allowed;
  logic stage4_allowed;
  logic stage5_allowed;
  logic [1:0] stage3_mode;
  logic [1:0] stage4_mode;
  logic [1:0] stage5_mode;
  logic stage3_egress;
  logic stage4_egress;
  logic stage5_egress;
  logic [2:0] stage3_dest;
  logic [2:0] stage4_dest;
  logic [2:0] stage5_dest;
  logic [8:0] stage3_burst;
  logic [15:0] stage3_rate;
  logic writeback_valid;
  logic [7:0] writeback_stream;
  logic [24:0] writeback_tokens;
  logic [31:0] writeback_stamp;

  // SRAM PORTS
  logic table_read_enable;
  logic bucket_read_enable;
  logic [31:0] table_word;
  logic [31:0] tokens_word;
  logic [31:0] stamp_word;

  // BUCKET ARITHMETIC
  logic [4:0] finish_hit;                  // stage k holds the stream that stage 5 finishes
  logic [31:0] elapsed_full;
  logic near3;
  logic near4;
  logic [2:0] age;
  logic [25:0] base_tokens;
  logic [24:0] elapsed;
  logic elapsed_big;
  logic [24:0] product;
  logic product_big;
  logic signed [25:0] cap_less_product;
  logic signed [25:0] product_less_charge;
  logic [24:0] cap;
  logic [24:0] cap_less_charge;
  logic cap_holds_charge;
  logic [24:0] total;
  logic [25:0] margin;
  logic full;
  logic [24:0] refill;
  logic [24:0] charged;
  logic charge_ok;
  logic [24:0] new_tokens;
  logic [25:0] reference;                  // unpipelined charge_ok and refill, for the checks only

  // DECISION
  logic [7:0] sequence_count [CAMERAS*CHANNELS];
  logic [7:0] number;
  logic ring;
  logic [6:0] room_left_a;
  logic [6:0] room_left_b;
  logic room_a;
  logic room_b;
  logic room_ok;
  logic admit;
  logic pass;
  logic drop;
  logic drop_full;
  logic drop_rate;
  logic [5:0] promised_a;
  logic [5:0] promised_b;
  logic [3:0] packet_words;

  // MOVE RECORDS AND MOVERS
  move_t passed;
  move_t [2*CAMERAS-1:0] record;           // two per camera, index {camera, slot}
  logic [1:0] record_valid [CAMERAS];
  logic [CAMERAS-1:0] record_write;
  logic [CAMERAS-1:0] record_read;
  move_t [CAMERAS-1:0] head;
  logic [CAMERAS-1:0] head_valid;
  logic [CAMERAS-1:0] candidate_a;
  logic [CAMERAS-1:0] candidate_b;
  logic [CAMERAS-1:0][WORD_BITS-1:0] header;
  logic [CAMERAS-1:0] head_buffer;
  logic [CAMERAS-1:0][2:0] head_length;
  logic mover_a_active;
  logic [1:0] mover_a_camera;
  logic mover_a_buffer;
  logic [2:0] mover_a_word;
  logic mover_a_finish;
  logic mover_b_active;
  logic [1:0] mover_b_camera;
  logic mover_b_buffer;
  logic [2:0] mover_b_word;
  logic mover_b_finish;
  logic [2*CAMERAS-1:0] drop_release;

  // CLEAR
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_index <= 8'd0;
    end else if (clear_busy) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'(CLEAR_CYCLES - 1))
        clear_busy <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      time_now <= 32'd0;
    else
      time_now <= time_now + 32'd1;

  // STREAM TABLE ACCESS
  // A write waits while port 1 reads the same word, so a packet sees the whole old or the whole new entry.
  assign write_conflict = (stage0.valid | stage0_access) & stage0.stream == access_index;
  assign write_fire = access_write_wait & ~write_conflict;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      access_read_wait <= 1'b0;
      access_write_wait <= 1'b0;
      access_index <= 8'd0;
      access_wdata <= 32'd0;
      st_done <= 1'b0;
      st_rdata <= 32'd0;
    end else begin
      st_done <= 1'b0;
      if (st_request) begin
        access_index <= st_index;
        access_wdata <= st_wdata;
        if (clear_busy) begin
          st_done <= 1'b1;
          st_rdata <= 32'd0;
        end else if (st_write) begin
          access_write_wait <= 1'b1;
        end else begin
          access_read_wait <= 1'b1;
        end
      end
      if (issue_access)
        access_read_wait <= 1'b0;
      if (write_fire) begin
        access_write_wait <= 1'b0;
        st_done <= 1'b1;
      end
      if (stage2_access) begin
        st_rdata <= table_word;
        st_done <= 1'b1;
      end
    end

  // ENTRY SELECTION
  // A stream-table read goes first, then a packet in round robin, else the scrubber takes the slot. After
  // 255 cycles without a scrub the scrubber goes before packets, so a stream is refreshed at least once in
  // 65,536 cycles even under constant traffic and its 32-bit time stamp cannot wrap.
  assign eligible = packet_valid & {CAMERAS{enable & ~clear_busy & ~&scrub_wait}};
  assign packet_take = issue_packet ? CAMERAS'(1) << grant : '0;
  assign issue_access = access_read_wait & ~clear_busy;
  assign issue_packet = ~issue_access & grant_valid;
  assign issue_scrub = ~clear_busy & ~issue_access & ~grant_valid;

  always_comb begin
    grant_valid = 1'b0;
    grant = last_grant;
    for (int k = CAMERAS; k >= 1; k--)
      if (eligible[2'(last_grant + 2'(k))]) begin
        grant_valid = 1'b1;
        grant = 2'(last_grant + 2'(k));
      end
  end

  always_comb
    for (int c = 0; c < CAMERAS; c++)
      camera_stream[c] = camera_map[32*c + 8*packet_channel[2*c +: 2] +: 8];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage0 <= '0;
      stage0_access <= 1'b0;
      last_grant <= 2'd0;
      scrub_index <= 8'd0;
      scrub_wait <= 8'd0;
    end else begin
      stage0.valid <= issue_packet | issue_scrub;
      stage0.packet <= issue_packet;
      stage0_access <= issue_access;
      if (issue_access)
        stage0.stream <= access_index;
      else if (issue_packet)
        stage0.stream <= camera_stream[grant];
      else
        stage0.stream <= scrub_index;
      stage0.camera <= grant;
      stage0.buffer <= packet_buffer[grant];
      stage0.channel <= packet_channel[2*grant +: 2];
      stage0.length <= packet_length[3*grant +: 3];
      stage0.flags <= packet_flags[5*grant +: 5];
      if (issue_packet)
        last_grant <= grant;
      if (issue_scrub) begin
        scrub_index <= scrub_index + 8'd1;
        scrub_wait <= 8'd0;
      end else if (!clear_busy && !(&scrub_wait)) begin
        scrub_wait <= scrub_wait + 8'd1;
      end
    end

  // SRAMS
  // A bucket read at the address written in the same cycle is skipped; the written value is forwarded.
  assign table_read_enable = stage0.valid | stage0_access;
  assign bucket_read_enable = stage0.valid & ~(writeback_valid & writeback_stream == stage0.stream);

  sram_256x32 u_stream_table (
    .clk(clk),
    .read_enable(table_read_enable),
    .read_address(stage0.stream),
    .read_data(table_word),
    .write_enable(clear_busy | write_fire),
    .write_address(clear_busy ? clear_index : access_index),
    .write_data(clear_busy ? 32'd0 : access_wdata),
    .test_mode(test_mode)
  );

  sram_256x32 u_bucket_tokens (
    .clk(clk),
    .read_enable(bucket_read_enable),
    .read_address(stage0.stream),
    .read_data(tokens_word),
    .write_enable(clear_busy | writeback_valid),
    .write_address(clear_busy ? clear_index : writeback_stream),
    .write_data(clear_busy ? 32'd0 : {7'd0, writeback_tokens}),
    .test_mode(test_mode)
  );

  sram_256x32 u_bucket_stamps (
    .clk(clk),
    .read_enable(bucket_read_enable),
    .read_address(stage0.stream),
    .read_data(stamp_word),
    .write_enable(clear_busy | writeback_valid),
    .write_address(clear_busy ? clear_index : writeback_stream),
    .write_data(clear_busy ? 32'd0 : writeback_stamp),
    .test_mode(test_mode)
  );

  // BUCKET PIPELINE
  // Every entry takes the tokens of each older entry of its stream as that one finishes in stage 5, so it
  // ends with the youngest. Its time stamp is implied by the stage distance to that entry (age).
  assign finish_hit[0] = stage5.valid & stage0.valid & stage0.stream == stage5.stream;
  assign finish_hit[1] = stage5.valid & stage1.valid & stage1.stream == stage5.stream;
  assign finish_hit[2] = stage5.valid & stage2.valid & stage2.stream == stage5.stream;
  assign finish_hit[3] = stage5.valid & stage3.valid & stage3.stream == stage5.stream;
  assign finish_hit[4] = stage5.valid & stage4.valid & stage4.stream == stage5.stream;
  assign elapsed_full = time_now - stamp_word;
  assign near3 = stage3.valid & stage3.stream == stage2.stream;
  assign near4 = stage4.valid & stage4.stream == stage2.stream;

  always_comb begin
    if (near3)
      age = 3'd1;
    else if (near4)
      age = 3'd2;
    else if (finish_hit[2])
      age = 3'd3;
    else if (stage2_forward)
      age = stage2_forward_age;
    else
      age = 3'd0;
  end

  assign base_tokens = stage2_forward ? stage2_forward_tokens : {|tokens_word[31:25], tokens_word[24:0]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
      stage1_access <= 1'b0;
      stage2_access <= 1'b0;
      stage1_forward <= 1'b0;
      stage2_forward <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      stage1 <= stage0;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
      stage1_access <= stage0_access;
      stage2_access <= stage1_access;
      stage1_forward <= finish_hit[0] | (writeback_valid & writeback_stream == stage0.stream);
      stage2_forward <= finish_hit[1] | stage1_forward;
      writeback_valid <= stage5.valid;
    end

  always_ff @(posedge clk) begin
    if (finish_hit[0]) begin
      stage1_forward_tokens <= {1'b0, new_tokens};
      stage1_forward_age <= 3'd5;
    end else begin
      stage1_forward_tokens <= {1'b0, writeback_tokens};
      stage1_forward_age <= 3'd6;
    end

    if (finish_hit[1]) begin
      stage2_forward_tokens <= {1'b0, new_tokens};
      stage2_forward_age <= 3'd4;
    end else begin
      stage2_forward_tokens <= stage1_forward_tokens;
      stage2_forward_age <= stage1_forward_age;
    end

    stage3_tokens <= finish_hit[2] ? {1'b0, new_tokens} : base_tokens;
    stage3_age <= age;
    stage3_elapsed <= elapsed_full;
    stage3_allowed <= table_word[ST_ENABLE_BIT] & table_word[ST_MODE_LSB +: 2] != 2'd3;
    stage3_mode <= table_word[ST_MODE_LSB +: 2];
    stage3_egress <= table_word[ST_EGRESS_BIT];
    stage3_dest <= table_word[ST_DEST_LSB +: 3];
    stage3_burst <= table_word[ST_BURST_LSB +: 9];
    stage3_rate <= table_word[ST_RATE_LSB +: 16];

    stage4_tokens <= finish_hit[3] ? {1'b0, new_tokens} : stage3_tokens;
    stage4_allowed <= stage3_allowed;
    stage4_mode <= stage3_mode;
    stage4_egress <= stage3_egress;
    stage4_dest <= stage3_dest;

    stage5_tokens <= finish_hit[4] ? {1'b0, new_tokens} : stage4_tokens;
    stage5_allowed <= stage4_allowed;
    stage5_mode <= stage4_mode;
    stage5_egress <= stage4_egress;
    stage5_dest <= stage4_dest;

    writeback_stream <= stage5.stream;
    writeback_tokens <= new_tokens;
    writeback_stamp <= time_now - 32'd3;
  end

  assign elapsed = stage3_age != 3'd0 ? 25'(stage3_age) : stage3_elapsed[24:0];
  assign elapsed_big = stage3_age == 3'd0 && |stage3_elapsed[31:25];

  policer_product u_product (
    .clk(clk),
    .elapsed(elapsed),
    .elapsed_big(elapsed_big),
    .rate(stage3_rate),
    .burst(stage3_burst),
    .product(product),
    .product_big(product_big),
    .cap_less_product(cap_less_product),
    .product_less_charge(product_less_charge),
    .cap(cap),
    .cap_less_charge(cap_less_charge),
    .cap_holds_charge(cap_holds_charge)
  );

  // REFILL AND CHARGE
  // Below the cap the sums stay under 2**25, so the narrow adders are exact wherever they are used.
  assign full = product_big | stage5_tokens[25] | cap_less_product[25] | stage5_tokens[24:0] >= cap_less_product[24:0];
  assign total = stage5_tokens[24:0] + product;
  assign margin = 26'(stage5_tokens[24:0]) + product_less_charge;
  assign refill = full ? cap : total;
  assign charged = full ? cap_less_charge : margin[24:0];
  assign charge_ok = full ? cap_holds_charge : ~margin[25];

  // DECISION
  assign number = sequence_count[{stage5.camera, stage5.channel}];
  assign ring = stage5_mode == 2'd2 ? number[0] : stage5_mode[0];
  assign packet_words = 4'(stage5.length) + 4'd1;
  assign room_left_a = {1'b0, ins_free_a} - {1'b0, promised_a};
  assign room_left_b = {1'b0, ins_free_b} - {1'b0, promised_b};
  assign room_a = ~room_left_a[6] & room_left_a[5:0] >= 6'(packet_words);
  assign room_b = ~room_left_b[6] & room_left_b[5:0] >= 6'(packet_words);
  assign room_ok = ring ? room_b : room_a;
  // A packet is taken only while the switch is enabled, and is then passed or counted.
  assign admit = stage5_allowed & charge_ok;
  assign pass = stage5.packet & admit & room_ok;
  assign drop = stage5.packet & ~pass;
  assign drop_full = stage5.packet & admit & ~room_ok;
  assign drop_rate = stage5.packet & ~(stage5_allowed & charge_ok);
  assign new_tokens = pass ? charged : refill;

  // A promise ends at the edge that writes its word, the edge at which ins_free takes the word up.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rate_drop <= '0;
      full_drop <= '0;
      promised_a <= 6'd0;
      promised_b <= 6'd0;
      for (int i = 0; i < CAMERAS*CHANNELS; i++)
        sequence_count[i] <= 8'd0;
    end else begin
      rate_drop <= drop_rate ? CAMERAS'(1) << stage5.camera : '0;
      full_drop <= drop_full ? CAMERAS'(1) << stage5.camera : '0;
      promised_a <= promised_a + ((pass & ~ring) ? 6'(packet_words) : 6'd0) - 6'(ins_valid_a);
      promised_b <= promised_b + ((pass & ring) ? 6'(packet_words) : 6'd0) - 6'(ins_valid_b);
      if (pass)
        sequence_count[{stage5.camera, stage5.channel}] <= number + 8'd1;
    end

  // MOVE RECORDS
  always_comb begin
    passed.ring = ring;
    passed.buffer = stage5.buffer;
    passed.length = stage5.length;
    passed.flags = stage5.flags;
    passed.stream = stage5.stream;
    passed.number = number;
    passed.dest = stage5_dest;
    passed.egress = stage5_egress;
    passed.split = stage5_mode == 2'd2;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      for (int c = 0; c < CAMERAS; c++)
        record_valid[c] <= 2'b00;
      record <= '0;
    end else begin
      if (pass) begin
        record[{stage5.camera, record_write[stage5.camera]}] <= passed;
        record_valid[stage5.camera][record_write[stage5.camera]] <= 1'b1;
        record_write[stage5.camera] <= ~record_write[stage5.camera];
      end
      if (mover_a_finish) begin
        record_valid[mover_a_camera][record_read[mover_a_camera]] <= 1'b0;
        record_read[mover_a_camera] <= ~record_read[mover_a_camera];
      end
      if (mover_b_finish) begin
        record_valid[mover_b_camera][record_read[mover_b_camera]] <= 1'b0;
        record_read[mover_b_camera] <= ~record_read[mover_b_camera];
      end
    end

  for (genvar c = 0; c < CAMERAS; c++) begin : gen_head
    assign head[c] = record[{2'(c), record_read[c]}];
    assign head_valid[c] = record_valid[c][record_read[c]];
    assign candidate_a[c] = head_valid[c] & ~head[c].ring;
    assign candidate_b[c] = head_valid[c] & head[c].ring;
    assign head_buffer[c] = head[c].buffer;
    assign head_length[c] = head[c].length;

    always_comb begin
      header[c] = '0;
      header[c][HDR_DEST_LSB +: 3] = head[c].dest;
      header[c][HDR_SOURCE_LSB +: 3] = bridge;
      header[c][HDR_HOP_LSB +: 3] = hop_init;
      header[c][HDR_EGRESS_BIT] = head[c].egress;
      header[c][HDR_SPLIT_BIT] = head[c].split;
      header[c][HDR_STREAM_LSB +: 8] = head[c].stream;
      header[c][HDR_SEQUENCE_LSB +: 8] = head[c].number;
      header[c][HDR_LENGTH_LSB +: 3] = head[c].length;
      header[c][HDR_ODD_BIT +: 5] = head[c].flags;
    end
  end

  // MOVERS
  policer_mover u_mover_a (
    .clk(clk),
    .rst_n(rst_n),
    .candidate(candidate_a),
    .header(header),
    .buffer(head_buffer),
    .length(head_length),
    .read_data(read_data),
    .active(mover_a_active),
    .camera(mover_a_camera),
    .read_buffer(mover_a_buffer),
    .read_word(mover_a_word),
    .finish(mover_a_finish),
    .ins_valid(ins_valid_a),
    .ins_data(ins_data_a),
    .ins_start(ins_start_a),
    .ins_end(ins_end_a)
  );

  policer_mover u_mover_b (
    .clk(clk),
    .rst_n(rst_n),
    .candidate(candidate_b),
    .header(header),
    .buffer(head_buffer),
    .length(head_length),
    .read_data(read_data),
    .active(mover_b_active),
    .camera(mover_b_camera),
    .read_buffer(mover_b_buffer),
    .read_word(mover_b_word),
    .finish(mover_b_finish),
    .ins_valid(ins_valid_b),
    .ins_data(ins_data_b),
    .ins_start(ins_start_b),
    .ins_end(ins_end_b)
  );

  always_comb
    for (int c = 0; c < CAMERAS; c++) begin
      if (mover_a_active && mover_a_camera == 2'(c)) begin
        read_buffer[c] = mover_a_buffer;
        read_word[3*c +: 3] = mover_a_word;
      end else if (mover_b_active && mover_b_camera == 2'(c)) begin
        read_buffer[c] = mover_b_buffer;
        read_word[3*c +: 3] = mover_b_word;
      end else begin
        read_buffer[c] = 1'b0;
        read_word[3*c +: 3] = 3'd0;
      end
    end

  // BUFFER RELEASE
  // A moved buffer is released in the cycle its last word is read; a dropped one a cycle after the decision.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drop_release <= '0;
    end else begin
      for (int c = 0; c < CAMERAS; c++)
        for (int b = 0; b < 2; b++)
          drop_release[2*c + b] <= drop && stage5.camera == 2'(c) && stage5.buffer == 1'(b);
    end

  always_comb
    for (int c = 0; c < CAMERAS; c++)
      for (int b = 0; b < 2; b++)
        packet_release[2*c + b] = drop_release[2*c + b]
                                  || (mover_a_finish && mover_a_camera == 2'(c) && mover_a_buffer == 1'(b))
                                  || (mover_b_finish && mover_b_camera == 2'(c) && mover_b_buffer == 1'(b));

  // CHECKS
  // The full comparison against an unpipelined bucket per stream is left to the testbench; here each
  // decision is checked against the unpipelined refill of its own inputs and the youngest forward.
  assign reference = bucket_reference(stage5_tokens, product, product_big, cap);

  always_ff @(posedge clk)
    if (stage5.valid) begin
      assert (reference == {charge_ok, refill})
      else $error("policer: stream %0d refill differs from the unpipelined bucket", stage5.stream);
      assert (new_tokens <= cap)
      else $error("policer: stream %0d bucket above its burst", stage5.stream);
      if (writeback_valid && writeback_stream == stage5.stream)
        assert (stage5_tokens == {1'b0, writeback_tokens})
        else $error("policer: stream %0d missed the bucket of the previous update", stage5.stream);
      if (stage5.packet)
        assert (pass == (stage5_allowed && reference[25] && room_ok))
        else $error("policer: stream %0d decision differs from the unpipelined bucket", stage5.stream);
    end

  always_ff @(posedge clk)
    if (st_request)
      assert (!access_read_wait && !access_write_wait)
      else $error("policer: stream table request while one is pending");

endmodule
