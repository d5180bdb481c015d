  // COUNTER DELTAS
  longint count_base [22];

  task automatic mark_counters();
    read_counters();
    /* verilator unroll_disable */
    for (int k = 0; k < 22; k++) count_base[k] = count_read[k];
  endtask

  task automatic mark_camera_counters();
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      reg_read(REG_COUNTERS + 12'(4 * k), count_read[k]);
      count_base[k] = count_read[k];
    end
  endtask

  task automatic read_camera_counters();
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) reg_read(REG_COUNTERS + 12'(4 * k), count_read[k]);
  endtask

  function automatic longint count_delta(int k);
    return longint'(count_read[k]) - count_base[k];
  endfunction

  // CONTROL CHANGES AGAINST RING ARRIVALS
  // A train of back-to-back 8-word packets for bridge SWEEP_BRIDGE on each ring meets one CONTROL
  // write. The train is moved one receive cycle per trial, so over SWEEP_PHASES trials every packet
  // position within the train's 88 cycles lands on the write.
  localparam int SWEEP_BRIDGE = 3;
  localparam int SWEEP_OTHER = 6;
  localparam int SWEEP_SOURCE = 1;
  localparam int SWEEP_PACKETS = 11;
  localparam int SWEEP_PHASES = 16;
  localparam int SWEEP_STREAM = 160;           // 11 streams per ring from here
  localparam int SWEEP_WRITE_PCLK = 30;        // pclk cycles from the start of a trial to the write

  int sweep_sequence [256];
  logic [63:0] sweep_key [2][SWEEP_PACKETS];
  int sweep_turn_low = 1000;
  int sweep_turn_high = -1;

  // Queues a packet that either leaves on the transmit port with tx_header or is taken off.
  function automatic longint push_either(int r, logic [63:0] header, logic [63:0] tx_header);
    rx_item_t item;
    int length;
    packet_serial++;
    length = header_field(header, HDR_LENGTH_LSB, 3);
    item = '0;
    item.kind = KIND_EITHER;
    item.word = packet_word(header, 1'b1, 1'b0);
    item.image = packet_word(tx_header, 1'b1, 1'b0);
    rx_queue[r].push_back(item);
    /* verilator unroll_disable */
    for (int i = 0; i < length; i++) begin
      item.word = packet_word(payload_word(packet_serial, i), 1'b0, i == length - 1);
      item.image = item.word;
      rx_queue[r].push_back(item);
    end
    return packet_serial;
  endfunction

  // forward_enabled: the packet is forwarded only by an enabled switch, which decrements its hop count.
  function automatic void sweep_train(int r, bit forward_enabled);
    /* verilator unroll_disable */
    for (int k = 0; k < SWEEP_PACKETS; k++) begin
      logic [63:0] header;
      logic [63:0] tx_header;
      logic [63:0] words [$];
      longint serial;
      int stream;
      int port;
      stream = SWEEP_STREAM + SWEEP_PACKETS * r + k;
      port = (k + r) % 2;
      header = make_header(SWEEP_BRIDGE, SWEEP_SOURCE, random_range(1, 7), port, 1'b0, stream,
                           sweep_sequence[stream], 7, 5'b0);
      tx_header = header;
      if (forward_enabled) tx_header[HDR_HOP_LSB +: 3] = header[HDR_HOP_LSB +: 3] - 3'd1;
      serial = push_either(r, header, tx_header);
      words.push_back(header);
      /* verilator unroll_disable */
      for (int i = 0; i < 7; i++) words.push_back(payload_word(serial, i));
      expect_egress(words, stream, sweep_sequence[stream], port, 1'b0);
      sweep_key[r][k] = words[1];
    end
  endfunction

  // Every packet of the trial left exactly once, and the route changed once along the train.
  function automatic void sweep_judge(string name, int phase, bit delivered_first);
    /* verilator unroll_disable */
    for (int r = 0; r < 2; r++) begin
      int turns;
      int turn_at;
      bit previous;
      string outcome;
      turns = 0;
      turn_at = -1;
      previous = delivered_first;
      outcome = "";
      /* verilator unroll_disable */
      for (int k = 0; k < SWEEP_PACKETS; k++) begin
        logic [63:0] key;
        int forwarded;
        bit delivered;
        int stream;
        key = sweep_key[r][k];
        forwarded = tx_forwarded.exists(key) ? tx_forwarded[key] : 0;
        delivered = eg_done[key];
        stream = eg_stream[key];
        outcome = {outcome, forwarded + int'(delivered) != 1 ? "x" : delivered ? "d" : "f"};
        if (forwarded + int'(delivered) == 0)
          fail($sformatf("%s phase %0d ring %s packet %0d (stream %0d) was neither forwarded nor delivered", name,
                         phase, r ? "B" : "A", k, stream));
        else if (forwarded + int'(delivered) > 1)
          fail($sformatf("%s phase %0d ring %s packet %0d (stream %0d) left %0d times", name, phase, r ? "B" : "A",
                         k, stream, forwarded + int'(delivered)));
        if (delivered) sweep_sequence[stream] = (sweep_sequence[stream] + 1) & 255;
        if (forwarded + int'(delivered) == 1 && delivered != previous) begin
          turns++;
          turn_at = k;
          previous = delivered;
        end
      end
      if (turns != 1) fail($sformatf("%s phase %0d ring %s: route changed %0d times along the train (%s)", name, phase,
                                     r ? "B" : "A", turns, outcome));
      if (turn_at >= 0 && turn_at < sweep_turn_low) sweep_turn_low = turn_at;
      if (turn_at > sweep_turn_high) sweep_turn_high = turn_at;
      if (trace) note($sformatf("%s phase %0d ring %s: %s", name, phase, r ? "B" : "A", outcome));
    end
  endfunction

  // One CONTROL change swept over the trains of both rings. Ring B's train starts four cycles after
  // ring A's, so its headers fall between those of ring A.
  task automatic sweep_change(string name, bit enable_before, int bridge_before, bit enable_after,
                              int bridge_after);
    bit delivered_first;
    bit forward_enabled;
    delivered_first = enable_before && bridge_before == SWEEP_BRIDGE;
    forward_enabled = delivered_first ? enable_after : enable_before;
    /* verilator unroll_disable */
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      set_control(enable_before, 3'(bridge_before));
      wait_core(20);
      @(negedge pclk);
      fork
        begin
          repeat (SWEEP_WRITE_PCLK) @(negedge pclk);
          reg_write(REG_CONTROL, {28'h0, 3'(bridge_after), enable_after});
        end
        begin
          rx_wait(0, phase);
          sweep_train(0, forward_enabled);
          push_fill(1, 4);
          sweep_train(1, forward_enabled);
        end
      join
      cfg_enable = enable_after;
      cfg_bridge = 3'(bridge_after);
      rx_drain(0);
      rx_drain(1);
      wait_core(250);
      sweep_judge(name, phase, delivered_first);
    end
  endtask

  task automatic ring_control_sweep();
    longint delivered_base [2];
    set_slot_limit(63);
    ready_mode = '{READY_ALWAYS, READY_ALWAYS};
    loop_hops = 0;
    delivered_base = eg_delivered;
    mark_counters();

    sweep_change("enable cleared", 1'b1, SWEEP_BRIDGE, 1'b0, SWEEP_BRIDGE);
    sweep_change("bridge moved away", 1'b1, SWEEP_BRIDGE, 1'b1, SWEEP_OTHER);
    sweep_change("enable set", 1'b0, SWEEP_BRIDGE, 1'b1, SWEEP_BRIDGE);
    sweep_change("bridge moved to the destination", 1'b1, SWEEP_OTHER, 1'b1, SWEEP_BRIDGE);

    note($sformatf("control sweep: route changed at train packets %0d to %0d", sweep_turn_low, sweep_turn_high));
    check_through_drained("control sweep");
    read_counters();
    /* verilator unroll_disable */
    for (int k = COUNT_REMOVED; k < 22; k++) begin
      longint expected;
      expected = 0;
      if (k == COUNT_DELIVERED || k == COUNT_DELIVERED + 1) expected = eg_delivered[k - COUNT_DELIVERED] -
                                                                        delivered_base[k - COUNT_DELIVERED];
      if (count_delta(k) != expected)
        fail($sformatf("control sweep: %s rose by %0d, expected %0d", count_name[k], count_delta(k), expected));
    end
    note($sformatf("control sweep: delivered %0d/%0d", eg_delivered[0] - delivered_base[0],
                   eg_delivered[1] - delivered_base[1]));
    set_slot_limit(8);
  endtask

  // ENABLE PULSES AGAINST CAMERA PACKETS
  // Four cameras send one-pixel lines, one a pixel cycle between them, while CONTROL.enable is
  // cleared and set again. The two writes start PULSE_PCLK cycles apart, a whole number of 100 ns
  // in which pclk and clk_core edges repeat, so the enable stays clear for exactly that time. A
  // packet completed while the switch is enabled is taken and then passed or counted, so the
  // packets lost to the pulse all completed within that time of each other, give or take the
  // crossing from the pixel clock.
  localparam int PULSE_PCLK = 15;
  localparam int PULSE_LINES = 30;
  localparam int PULSE_SPACING = 5;            // pixel cycles from one line of a camera to its next
  localparam int PULSE_STREAM = 200;

  function automatic void pulse_traffic(int channel);
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      push_blank(c, c);
      /* verilator unroll_disable */
      for (int k = 0; k < PULSE_LINES; k++) begin
        push_line(c, channel, 1, 1'b0, 1'b0);
        push_blank(c, PULSE_SPACING - 1);
      end
    end
  endfunction

  // Clears and sets the enable, the writes starting PULSE_PCLK cycles apart. Returns the time that
  // the enable stayed clear, in core cycles.
  task automatic enable_pulse(output real clear_cycles);
    real start;
    int lead;
    @(negedge pclk);
    start = $realtime;
    reg_write(REG_CONTROL, {28'h0, 3'(SWEEP_BRIDGE), 1'b0});
    lead = int'(($realtime - start) / apb_period);
    if (lead >= PULSE_PCLK) fail($sformatf("CONTROL write took %0d pclk cycles, the pulse needs %0d", lead, PULSE_PCLK));
    while ($realtime < start + PULSE_PCLK * apb_period - 1.0) @(negedge pclk);
    reg_write(REG_CONTROL, {28'h0, 3'(SWEEP_BRIDGE), 1'b1});
    clear_cycles = PULSE_PCLK * apb_period / core_period;
  endtask

  // Most lines of one trial, over all cameras, whose last pixels fall in any window of the given
  // length.
  function automatic int densest_window(int first_id, real window_ns);
    real times [$];
    int best;
    int low;
    /* verilator unroll_disable */
    for (int id = first_id; id < loc_cam.size(); id++) times.push_back(loc_time[id]);
    times.sort();
    best = 0;
    low = 0;
    /* verilator unroll_disable */
    for (int high = 0; high < times.size(); high++) begin
      while (times[high] - times[low] >= window_ns) low++;
      if (high - low + 1 > best) best = high - low + 1;
    end
    return best;
  endfunction

  task automatic policer_enable_pulses();
    set_control(1'b1, 3'(SWEEP_BRIDGE));
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      cam_must_pass[c] = 1'b0;
      set_camera_map(c, {8'(PULSE_STREAM + 4 * c + 3), 8'(PULSE_STREAM + 4 * c + 2), 8'(PULSE_STREAM + 4 * c + 1),
                         8'(PULSE_STREAM + 4 * c)});
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++)
        set_stream(PULSE_STREAM + 4 * c + k, stream_word(1'b1, c < 2 ? 0 : 1, 0, local_dest, 511, 65535));
    end
    wait_core(100);
    mark_counters();

    // Streams enabled: every packet taken passes, so each one is seen or not on the transmit ports.
    /* verilator unroll_disable */
    for (int trial = 0; trial < 12; trial++) begin
      int first_id;
      real clear_cycles;
      real earliest;
      real latest;
      real span;
      int missing;
      first_id = loc_cam.size();
      pulse_traffic(trial % 4);
      repeat (8 + trial % 5) @(posedge clk_pix);
      enable_pulse(clear_cycles);
      wait_cameras_idle();
      wait_core(200);
      missing = 0;
      earliest = 1.0e15;
      latest = 0.0;
      /* verilator unroll_disable */
      for (int id = first_id; id < loc_cam.size(); id++) begin
        if (loc_state[id] == LOCAL_PASSED) continue;
        missing++;
        if (loc_time[id] < earliest) earliest = loc_time[id];
        if (loc_time[id] > latest) latest = loc_time[id];
      end
      span = missing > 0 ? (latest - earliest) / core_period : 0.0;
      note($sformatf("enable pulse %0d of %.1f cycles: %0d of %0d packets not passed, their last pixels %.1f cycles apart",
                     trial, clear_cycles, missing, loc_cam.size() - first_id, span));
      if (missing == 0) fail($sformatf("enable pulse %0d discarded no packet", trial));
      if (span > clear_cycles + 1.0)
        fail($sformatf("enable pulse %0d: packets not passed over %.1f cycles of arrivals, the enable was clear for %.1f",
                       trial, span, clear_cycles));
    end
    read_counters();
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      if (count_delta(COUNT_RATE_DROP + c) != 0 || count_delta(COUNT_FULL_DROP + c) != 0 ||
          count_delta(COUNT_OVERRUN + c) != 0)
        fail($sformatf("enable pulses: camera %0d counted RATE_DROP %0d, FULL_DROP %0d, OVERRUN %0d", c,
                       count_delta(COUNT_RATE_DROP + c), count_delta(COUNT_FULL_DROP + c),
                       count_delta(COUNT_OVERRUN + c)));
    end

    // Streams disabled: every packet taken counts in RATE_DROP, and the lines not counted must fit
    // in a window as long as the pulse.
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++)
        set_stream(PULSE_STREAM + 4 * c + k, stream_word(1'b0, c < 2 ? 0 : 1, 0, local_dest, 511, 65535));
    end
    /* verilator unroll_disable */
    for (int trial = 0; trial < 12; trial++) begin
      int first_id;
      real clear_cycles;
      longint counted;
      longint lost;
      int bound;
      mark_camera_counters();
      first_id = loc_cam.size();
      pulse_traffic(trial % 4);
      repeat (8 + trial % 5) @(posedge clk_pix);
      enable_pulse(clear_cycles);
      wait_cameras_idle();
      wait_core(100);
      read_camera_counters();
      counted = 0;
      /* verilator unroll_disable */
      for (int c = 0; c < 4; c++) counted += count_delta(COUNT_RATE_DROP + c);
      lost = (loc_cam.size() - first_id) - counted;
      bound = densest_window(first_id, (clear_cycles + 1.0) * core_period);
      note($sformatf("enable pulse %0d of %.1f cycles, streams disabled: %0d of %0d lines not counted, at most %0d expected",
                     trial, clear_cycles, lost, loc_cam.size() - first_id, bound));
      if (lost > bound)
        fail($sformatf("enable pulse %0d, streams disabled: %0d lines not counted, at most %0d completed while disabled",
                       trial, lost, bound));
      /* verilator unroll_disable */
      for (int c = 0; c < 4; c++) begin
        if (count_delta(COUNT_FULL_DROP + c) != 0 || count_delta(COUNT_OVERRUN + c) != 0)
          fail($sformatf("enable pulse %0d: camera %0d counted FULL_DROP %0d, OVERRUN %0d", trial, c,
                         count_delta(COUNT_FULL_DROP + c), count_delta(COUNT_OVERRUN + c)));
      end
    end
    resolve_locals(1'b1);
  endtask

  // CONTROL SWEEP RUN
  task automatic test_control_sweep();
    watchdog_cycles = core_cycle + 60000;
    ring_control_sweep();
    policer_enable_pulses();
  endtask
