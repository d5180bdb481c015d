  // POLICER STEPS
  longint policer_drop_base [4];
  longint policer_pass_base [4];

  function automatic void policer_mark();
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      policer_drop_base[c] = loc_drops[c];
      policer_pass_base[c] = loc_passed[c];
    end
  endfunction

  task automatic wait_cameras_idle();
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      while (cam_queue[c].size() > 0) @(posedge clk_pix);
    end
  endtask

  task automatic wait_cameras_empty();
    wait_cameras_idle();
    wait_core(600);
    resolve_locals(1'b1);
  endtask

  // Fills a bucket to its burst at a high rate, then leaves it at rate zero, so its tokens are known.
  task automatic preload_bucket(int stream, int mode, int burst);
    set_stream(stream, stream_word(1'b1, mode, 0, local_dest, burst, 65535));
    wait_core(700);
    set_stream(stream, stream_word(1'b1, mode, 0, local_dest, burst, 0));
    wait_core(20);
  endtask

  // Unpipelined bucket, run over the packets of one camera in order. The time each packet reached the
  // policer is known to within a few cycles from its last pixel, so a decision is judged only where
  // the tokens are farther from the charge than that uncertainty.
  function automatic void bucket_reference(int cam, int first_id, int rate, int burst, int jitter_cycles);
    real tokens;
    real cap;
    real margin;
    real last_time;
    bit started;
    int judged;
    cap = burst;
    tokens = cap;
    margin = 2.0 * jitter_cycles * rate / 65536.0 + 0.01;
    started = 1'b0;
    judged = 0;
    last_time = 0.0;
    /* verilator unroll_disable */
    for (int id = first_id; id < loc_cam.size(); id++) begin
      real now;
      bit passed;
      if (loc_cam[id] != cam) continue;
      if (loc_state[id] != LOCAL_PASSED && loc_state[id] != LOCAL_DROPPED) continue;
      now = loc_time[id] / core_period;
      passed = (loc_state[id] == LOCAL_PASSED);
      if (started) tokens = tokens + (now - last_time) * rate / 65536.0;
      if (tokens > cap) tokens = cap;
      started = 1'b1;
      last_time = now;
      if (passed && tokens < CHARGE_WORDS - margin)
        fail($sformatf("camera %0d packet %0d passed with %.2f words in the reference bucket", cam, id, tokens));
      if (!passed && tokens >= CHARGE_WORDS + margin)
        fail($sformatf("camera %0d packet %0d dropped with %.2f words in the reference bucket", cam, id, tokens));
      if (passed) tokens -= CHARGE_WORDS;
      if (tokens < 0.0) tokens = 0.0;
      judged++;
    end
    note($sformatf("bucket reference judged %0d packets of camera %0d", judged, cam));
  endfunction

  // POLICER RUN
  task automatic test_policer();
    int offered;
    int passed;
    int first_id;
    longint rate_drop [4];
    longint full_drop [4];
    watchdog_cycles = 30000;
    power_up();
    set_control(1'b0, 3'd1);
    set_control(1'b1, 3'd1);
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) cam_must_pass[c] = 1'b0;
    rate_drop = '{0, 0, 0, 0};
    full_drop = '{0, 0, 0, 0};

    // Back-to-back packets of one stream from all four cameras at once, against 40 words of tokens
    // and no refill: exactly five may pass, whatever the forwarding between the stages.
    // Covers DR10.
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) set_camera_map(c, {4{8'd30}});
    preload_bucket(30, 0, 40);
    policer_mark();
    offered = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 4; c++) begin
        push_line(c, 0, 2, 1'b0, 1'b0);
        push_blank(c, 6);
        offered++;
      end
    end
    wait_cameras_empty();
    passed = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) passed += loc_passed[c] - policer_pass_base[c];
    if (passed != 5) fail($sformatf("stream with 40 words of tokens passed %0d of %0d packets, expected 5", passed,
                                    offered));
    read_counters();
    if (count_read[0] + count_read[1] + count_read[2] + count_read[3] != 32'(offered - 5))
      fail($sformatf("RATE_DROP sums to %0d, expected %0d", count_read[0] + count_read[1] + count_read[2] +
                     count_read[3], offered - 5));
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) rate_drop[c] = count_read[COUNT_RATE_DROP + c];

    // Insertion buffer full: ring A runs back to back, so after the first insertion the transit
    // buffer never drains. Packets that find no room are dropped whole and not charged, so with
    // tokens for 63 packets and no refill no packet may be dropped for rate.
    set_camera_map(0, {4{8'd31}});
    preload_bucket(31, 0, 504);
    burst_words = '{0, 0};
    us_every = '{0, 0};
    gap_permille = '{0, 0};
    through_length = '{7, 7};
    start_traffic(0);
    wait_core(300);
    policer_mark();
    /* verilator unroll_disable */
    for (int k = 0; k < 60; k++) begin
      push_line(0, 1, 14, 1'b0, 1'b0);
      push_blank(0, 26);
    end
    wait_cameras_idle();
    stop_traffic(0);
    wait_core(600);
    resolve_locals(1'b1);
    read_counters();
    full_drop[0] += loc_drops[0] - policer_drop_base[0];
    if (loc_drops[0] == policer_drop_base[0]) fail("no insertion-full drop against a back-to-back ring");
    if (count_read[COUNT_RATE_DROP] != 32'(rate_drop[0]))
      fail($sformatf("RATE_DROP0 rose to %0d during insertion-full drops (dropped packets were charged)",
                     count_read[COUNT_RATE_DROP]));
    if (count_read[COUNT_FULL_DROP] != 32'(full_drop[0]))
      fail($sformatf("FULL_DROP0 is %0d, expected %0d", count_read[COUNT_FULL_DROP], full_drop[0]));

    // Over-rate, disabled, reserved-mode and conforming streams together, idle ring.
    set_camera_map(0, {4{8'd35}});
    set_camera_map(1, {4{8'd32}});
    set_camera_map(2, {4{8'd33}});
    set_camera_map(3, {4{8'd34}});
    set_stream(35, stream_word(1'b1, 0, 1, local_dest, 8, 7864));
    set_stream(32, stream_word(1'b1, 1, 0, local_dest, 16, 3277));
    set_stream(33, stream_word(1'b0, 0, 0, local_dest, 64, 65535));
    set_stream(34, stream_word(1'b1, 3, 0, local_dest, 64, 65535));
    wait_core(600);
    policer_mark();
    first_id = loc_cam.size();
    cam_must_pass[0] = 1'b1;
    /* verilator unroll_disable */
    for (int k = 0; k < 40; k++) begin
      push_line(0, 2, 14, k == 0, k == 39, 1000);
      push_blank(0, int'(80 * core_period / pix_period) - 14);
      /* verilator unroll_disable */
      for (int c = 1; c < 4; c++) begin
        push_line(c, 0, 14, 1'b0, 1'b0, 1000);
        push_blank(c, int'(70 * core_period / pix_period) - 14);
      end
    end
    wait_cameras_empty();
    cam_must_pass[0] = 1'b0;
    bucket_reference(1, first_id, 3277, 16, 6);
    if (loc_passed[2] != policer_pass_base[2]) fail("a packet of a disabled stream passed");
    if (loc_passed[3] != policer_pass_base[3]) fail("a packet of a stream in the reserved mode passed");
    /* verilator unroll_disable */
    for (int c = 1; c < 4; c++) rate_drop[c] += loc_drops[c] - policer_drop_base[c];
    read_counters();
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      if (count_read[COUNT_RATE_DROP + c] != 32'(rate_drop[c]))
        fail($sformatf("RATE_DROP%0d is %0d, expected %0d", c, count_read[COUNT_RATE_DROP + c], rate_drop[c]));
    end

    // Refill by the scrubber alone up to the cap. A full bucket of 16 words at 1/256 word per cycle
    // is emptied by two packets, and two more follow 3,968 cycles later, when it holds 15.5 words.
    // Only the first of them may pass.
    set_camera_map(1, {4{8'd39}});
    preload_bucket(39, 0, 16);
    set_stream(39, stream_word(1'b1, 0, 0, local_dest, 16, 256));
    wait_core(20);
    policer_mark();
    first_id = loc_cam.size();
    push_line(1, 0, 28, 1'b0, 1'b0);
    wait_cameras_idle();
    while ($realtime < loc_time[first_id + 1] + 3968 * core_period - 14 * pix_period) @(posedge clk_pix);
    push_line(1, 0, 28, 1'b0, 1'b0);
    wait_cameras_empty();
    bucket_reference(1, first_id, 256, 16, 6);
    if (loc_passed[1] - policer_pass_base[1] != 3)
      fail($sformatf("scrubbed bucket passed %0d of 4 packets, expected 3", loc_passed[1] - policer_pass_base[1]));
    rate_drop[1] += loc_drops[1] - policer_drop_base[1];

    // Genlocked camera bursts behind the longest upstream runs that the admission rule allows at
    // D = 16 (window R + 25): ring A carries one stream reserved at 0.28 behind runs of 32 through
    // words, ring B two at 0.215 behind runs of 12. Every packet must pass. Covers DR4.
    policy_genlock();

    drain_and_check("policer");
    expect_counters_default();
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      count_expect[COUNT_RATE_DROP + c] = rate_drop[c];
      count_expect[COUNT_FULL_DROP + c] = full_drop[c];
      count_expect[COUNT_OVERRUN + c] = 0;
    end
    check_counters("policer");
  endtask

  task automatic policy_genlock();
    set_camera_map(0, {4{8'd36}});
    set_camera_map(2, {4{8'd37}});
    set_camera_map(3, {4{8'd38}});
    set_stream(36, stream_word(1'b1, 0, 0, local_dest, 8, 18350));
    set_stream(37, stream_word(1'b1, 1, 1, local_dest, 8, 14090));
    set_stream(38, stream_word(1'b1, 1, 0, local_dest, 8, 14090));
    wait_core(600);
    burst_words = '{32, 12};
    burst_gap = '{13, 10};
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) cam_queue[c].delete();
    cam_must_pass = '{1'b1, 1'b0, 1'b1, 1'b1};
    start_traffic(0);
    start_traffic(1);
    /* verilator unroll_disable */
    for (int line = 0; line < 12; line++) begin
      push_line(0, 0, 56, line == 0, line == 11, 471);
      push_line(2, 0, 56, line == 0, line == 11, 377);
      push_line(3, 0, 56, line == 0, line == 11, 377);
      push_blank(0, 60 + 148 - 119);
      push_blank(2, 60);
      push_blank(3, 60);
    end
    wait_cameras_empty();
    stop_rings();
    burst_words = '{0, 0};
  endtask

  // OVERRUN RUN
  // One-pixel lines on all four cameras, so each line is a one-word packet, with 0 to 4 pixel cycles
  // of blanking between lines. The crossing FIFOs overflow, and every lost line must count once in
  // OVERRUN: lines sent = passed + RATE_DROP + FULL_DROP + OVERRUN for each camera. The traffic stops
  // and settles before the counters are read, so no count is still crossing.
  localparam int OVERRUN_CYCLES = 6000;
  localparam int OVERRUN_STREAM = 230;

  task automatic overrun_interval(string where, int blanking);
    int lines;
    longint sent [4];
    longint passed_base [4];
    lines = int'(OVERRUN_CYCLES * core_period / pix_period) / (1 + blanking);
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      passed_base[c] = loc_passed[c];
      sent[c] = lines;
    end
    mark_camera_counters();
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      push_blank(c, c);
      /* verilator unroll_disable */
      for (int k = 0; k < lines; k++) begin
        push_line(c, 0, 1, 1'b0, 1'b0);
        push_blank(c, blanking);
      end
    end
    wait_cameras_idle();
    wait_core(300);
    resolve_locals(1'b1);
    if (loc_cam.size() > 65536) fail("more camera packets than the pixel values can number");
    read_camera_counters();
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      longint passed;
      longint lost;
      passed = loc_passed[c] - passed_base[c];
      lost = sent[c] - passed - count_delta(COUNT_RATE_DROP + c) - count_delta(COUNT_FULL_DROP + c);
      note($sformatf("%s, blanking %0d, camera %0d: %0d lines sent, %0d passed, RATE_DROP %0d, FULL_DROP %0d, %0d lost, OVERRUN %0d",
                     where, blanking, c, sent[c], passed, count_delta(COUNT_RATE_DROP + c),
                     count_delta(COUNT_FULL_DROP + c), lost, count_delta(COUNT_OVERRUN + c)));
      if (count_delta(COUNT_OVERRUN + c) != lost)
        fail($sformatf("%s, blanking %0d: camera %0d lost %0d lines, OVERRUN%0d rose by %0d", where, blanking, c, lost,
                       c, count_delta(COUNT_OVERRUN + c)));
    end
  endtask

  task automatic test_overrun_lines();
    watchdog_cycles = core_cycle + 70000;
    set_control(1'b1, 3'd1);
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      cam_must_pass[c] = 1'b0;
      set_camera_map(c, {4{8'(OVERRUN_STREAM + c)}});
      set_stream(OVERRUN_STREAM + c, stream_word(1'b0, c < 2 ? 0 : 1, 0, local_dest, 511, 65535));
    end
    wait_core(100);

    // Streams disabled: every line that reaches the policer counts in RATE_DROP.
    /* verilator unroll_disable */
    for (int blanking = 0; blanking <= 4; blanking++) overrun_interval("streams disabled", blanking);

    // Streams enabled: lines pass, or are dropped for rate or a full insertion buffer.
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++)
      set_stream(OVERRUN_STREAM + c, stream_word(1'b1, c < 2 ? 0 : 1, 0, local_dest, 511, 65535));
    wait_core(600);
    overrun_interval("streams enabled", 2);
  endtask
