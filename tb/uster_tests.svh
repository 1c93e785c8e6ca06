  // helpers shared by the runs

  int next_tag = 1;

  function automatic int new_tag();
    return next_tag++;
  endfunction

  task automatic wait_sent(int p, int extra = 0);
    int guard = 0;
    while ((directed[p].size() > 0 || arr_valid[p]) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(extra);
  endtask

  task automatic wait_all_sent(int extra = 0);
    for (int p = 0; p < PARTS; p++) wait_sent(p);
    wait_cycles(extra);
  endtask

  // outcome of a tagged arrival once the model has judged it: 1 admitted, 0 dropped
  task automatic tag_result(int tag, output int result);
    int guard = 0;
    while ((!tag_state.exists(tag) || tag_state[tag] == 0 || tag_cycle[tag] < 0
            || cycle <= tag_cycle[tag] + MODEL_LAG) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    result = (tag_state.exists(tag) && tag_state[tag] != 2) ? 1 : 0;
  endtask

  task automatic expect_tag(int tag, bit admit, string label);
    int result;
    string seen;
    string wanted;
    tag_result(tag, result);
    seen = result ? "admitted" : "dropped";
    wanted = admit ? "admitted" : "dropped";
    if (result != admit) fail($sformatf("%s: arrival %0d %s, expected %s", label, tag, seen, wanted));
  endtask

  function automatic longint first_request(int p, int port, int prio, bit value, longint after);
    foreach (pfc_log[k])
      if (pfc_log[k].part == p && pfc_log[k].port == port && pfc_log[k].cycle >= after
          && pfc_log[k].xoff[prio] == value) return pfc_log[k].cycle;
    return -1;
  endfunction

  // a request with xoff[prio] == value for the port no later than bound cycles after from
  task automatic expect_request(int p, int port, int prio, bit value, longint from, int bound, string label,
                                output longint seen);
    while (cycle <= from + bound) @(posedge clk);
    seen = first_request(p, port, prio, value, from);
    if (seen < 0 || seen > from + bound)
      fail($sformatf("%s: no %s request for partition %0d port %0d priority %0d within %0d cycles of %0d",
                     label, value ? string'("XOFF") : string'("XON"), p, port, prio, bound, from));
  endtask

  function automatic int port_outstanding(int p, int port);
    int sum = 0;
    for (int e = 0; e < PRIOS; e++) sum += outstanding[counter_index(p, port, e)];
    return sum;
  endfunction

  function automatic int pick_other(int p);
    return (p + 1 + $urandom_range(PARTS - 2)) % PARTS;
  endfunction

  task automatic set_pool(int unsigned size, int unsigned alpha);
    reg_write(top_address(POOL_SIZE), size);
    reg_write(top_address(POOL_ALPHA), alpha);
  endtask

  task automatic set_guaranteed(int p, int port, int prio, int unsigned g);
    reg_write(port_address(p, port, GUARANTEED + prio), g);
  endtask

  task automatic settle();
    wait_cycles(WRITE_SETTLE + MODEL_LAG);
  endtask

  task automatic expect_counters_zero(int p, int ports, string label);
    for (int port = 0; port < ports; port++)
      for (int prio = 0; prio < PRIOS; prio++)
        reg_expect_value(port_address(p, port, COUNTER + prio), 0, label);
  endtask

  // workload: every queue of every partition backlogged, nothing paused or shaped

  task automatic test_workload();
    longint span = 6000;
    real low_arrival = 1.0e9;
    real low_dequeue = 1.0e9;
    real scale = 1000.0 / period_ns;
    set_pool(MAX24, 7);
    settle();
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < 64; k++) len_table[p][k] = $urandom_range(1518, 64);
      gen_table[p] = 1;
      generator(p, 1024, GEN_ROUND, 32'hFFFF_FFFF, 64, 1518);
    end

    // fill, then run at one arrival and one dequeue per cycle
    deq_all(DEQ_LOW);
    wait_cycles(12 * QUEUES);
    deq_all(DEQ_HIGH);
    wait_cycles(800);
    window_from = cycle;
    window_to = cycle + span;
    for (int p = 0; p < PARTS; p++) begin
      window_admitted[p] = 0;
      window_commits[p] = 0;
    end
    $display("FIGURE workload_from_ns %0d", longint'($realtime));
    wait_cycles(int'(span));
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    wait_cycles(MODEL_LAG + 2);

    for (int p = 0; p < PARTS; p++) begin
      real arrival = real'(window_admitted[p]) / real'(span) * scale;
      real dequeue = real'(window_commits[p]) / real'(span) * scale;
      if (arrival < low_arrival) low_arrival = arrival;
      if (dequeue < low_dequeue) low_dequeue = dequeue;
    end
    $display("FIGURE arrival_mdesc_per_s %0.1f", low_arrival);
    $display("FIGURE dequeue_mdesc_per_s %0.1f", low_dequeue);
    // sustained rate, judged per cycle as at the 1.176 ns period
    check(low_arrival * period_ns / 1.176 >= 850.0,
          $sformatf("accepted-arrival rate %0.1f M/s below 850 M/s at 1.176 ns", low_arrival * period_ns / 1.176));
    check(low_dequeue * period_ns / 1.176 >= 850.0,
          $sformatf("dequeue rate %0.1f M/s below 850 M/s at 1.176 ns", low_dequeue * period_ns / 1.176));

    // a deep backlog keeps every partition committing each cycle while limit writes hold its releases
    // back for a cycle, four times in a row, so that releases queue up in the top
    deq_all(DEQ_LOW);
    wait_cycles(20 * QUEUES);
    deq_all(DEQ_HIGH);
    for (int p = 0; p < PARTS; p++)
      for (int port = 0; port < PORTS; port++) set_guaranteed(p, port, (3 * p + port) % PRIOS, 0);
    wait_cycles(200);
    for (int p = 0; p < PARTS; p++) gen_table[p] = 0;
    drain();
    check_pool("workload drained");

    // counter writes while every cycle brings an arrival for the same priority of the next port
    for (int p = 0; p < PARTS; p++) generator(p, 1024, GEN_ROUND, port_mask(1, 8'h08), 64, 64);
    wait_cycles(100);
    for (int p = 0; p < PARTS; p++) reg_write(port_address(p, 0, COUNTER + 3), 5000 + 100 * p);
    wait_cycles(100);
    drain();
    for (int p = 0; p < PARTS; p++) reg_write(port_address(p, 0, COUNTER + 3), 0);
    wait_cycles(THRESHOLD_LATENCY);
    for (int p = 0; p < PARTS; p++)
      reg_expect_value(part_address(p, SHARED_USAGE), 0, "usage after counter writes beside arrivals");
    resync_counters();
    check_pool("workload end");
  endtask

  // admission: guaranteed, shared and full-queue limits, drops and their counters

  task automatic test_admission();
    int pa = $urandom_range(PARTS - 1);
    int pb = pick_other(pa);
    int unsigned g_fixed[4] = '{3000, 5000, 0, 20000};
    int lengths[$];
    int tags[$];
    bit expect_admit[$];
    int unsigned c_local[4];
    int n_local[4];
    int drops_expected;
    int result;
    note($sformatf("admission: partitions %0d and %0d", pa, pb));

    // guaranteed limits with an empty pool
    set_pool(0, 3);
    for (int prio = 0; prio < 4; prio++) set_guaranteed(pa, 0, prio, g_fixed[prio]);
    pause(pa, 0, 8'hFF, 16'hFFFF);
    settle();
    drops_expected = 0;
    for (int prio = 0; prio < 4; prio++) begin
      int count = (prio == 3) ? 34 : (prio == 1) ? 8 : (prio == 2) ? 2 : 4;
      c_local[prio] = 0;
      n_local[prio] = 0;
      for (int k = 0; k < count; k++) begin
        int length = (prio == 0) ? 1000 : (prio == 3) ? 64 : $urandom_range(1518, 64);
        int tag = new_tag();
        bit admit = n_local[prio] < QUEUE_SLOTS && c_local[prio] + length <= g_fixed[prio];
        if (admit) begin
          c_local[prio] += length;
          n_local[prio]++;
        end else drops_expected++;
        send(pa, 0, prio, length, 0, tag);
        tags.push_back(tag);
        expect_admit.push_back(admit);
      end
    end
    // mismatch drops, one aimed at the full queue's local port and priority
    send_foreign(pa, ((pa + 3) % PARTS) * 4, 3, 64, new_tag());
    send_foreign(pa, ((pa + 5) % PARTS) * 4 + 2, 1, 1500, new_tag());
    send_foreign(pa, ((pa + 1) % PARTS) * 4 + 0, 3, 64, new_tag());
    wait_sent(pa, MODEL_LAG + 4);
    foreach (tags[k]) expect_tag(tags[k], expect_admit[k], "guaranteed limit");
    for (int prio = 0; prio < 4; prio++) begin
      reg_expect_value(port_address(pa, 0, COUNTER + prio), c_local[prio], "guaranteed counter");
      reg_expect_value(port_address(pa, 0, QUEUE_DEPTH + prio), n_local[prio], "guaranteed depth");
    end
    reg_expect_value(port_address(pa, 0, PORT_DROPS), drops_expected, "PORT_DROPS");
    reg_expect_value(part_address(pa, MISMATCH_DROPS), 3, "MISMATCH_DROPS");
    check_pool("guaranteed phase");
    pause(pa, 0, 8'hFF, 0);
    drain();
    expect_counters_zero(pa, 1, "guaranteed drained");
    check_pool("guaranteed drained");

    // shared limit against the threshold, over two partitions and three scales
    begin
      int unsigned g_shared[4] = '{2000, 2000, 2000, 1000};
      int unsigned usage_local;
      tags.delete();
      expect_admit.delete();
      set_pool(40000, 3);
      for (int k = 0; k < 3; k++) set_guaranteed(pa, 1, k, g_shared[k]);
      set_guaranteed(pb, 1, 0, g_shared[3]);
      pause(pa, 1, 8'hFF, 16'hFFFF);
      pause(pb, 1, 8'hFF, 16'hFFFF);
      settle();
      foreach (c_local[k]) c_local[k] = 0;
      foreach (n_local[k]) n_local[k] = 0;
      for (int phase = 0; phase < 3; phase++) begin
        int unsigned alpha = (phase == 0) ? 3 : (phase == 1) ? 1 : 5;
        reg_write(top_address(POOL_ALPHA), alpha);
        settle();
        for (int k = 0; k < 12; k++) begin
          int which = $urandom_range(3);
          int length = $urandom_range(3000, 800);
          int tag = new_tag();
          int unsigned t;
          bit admit;
          usage_local = 0;
          for (int j = 0; j < 4; j++)
            if (c_local[j] > g_shared[j]) usage_local += c_local[j] - g_shared[j];
          t = pool_threshold(40000, usage_local, alpha);
          admit = c_local[which] + length <= admission_limit(g_shared[which], t);
          if (admit) c_local[which] += length;
          if (which < 3) send(pa, 1, which, length, 0, tag);
          else send(pb, 1, 0, length, 0, tag);
          tags.push_back(tag);
          expect_admit.push_back(admit);
          wait_cycles(3 * THRESHOLD_LATENCY);
        end
        wait_all_sent(MODEL_LAG + 4);
        foreach (tags[k]) expect_tag(tags[k], expect_admit[k], $sformatf("shared limit, alpha %0d", alpha));
        tags.delete();
        expect_admit.delete();
        for (int j = 0; j < 3; j++) reg_expect(port_address(pa, 1, COUNTER + j), "shared counter");
        reg_expect(port_address(pb, 1, COUNTER), "shared counter");
        check_pool($sformatf("shared usage, alpha %0d", alpha));
      end
      pause(pa, 1, 8'hFF, 0);
      pause(pb, 1, 8'hFF, 0);
      drain();
      check_pool("shared drained");
    end

    // release behind an arrival on one counter, swept over the relative timing
    begin
      int q_port = 2;
      int q_prio = 5;
      int ci = counter_index(pa, q_port, q_prio);
      set_pool(1000000, 3);
      set_guaranteed(pa, q_port, q_prio, 1000);
      pause(pa, q_port, 8'(1 << q_prio), 16'hFFFF);
      settle();
      for (int d = -3; d <= 10; d++) begin
        longint t_commit;
        while (outstanding[ci] < 12) begin
          send(pa, q_port, q_prio, 1500);
          wait_sent(pa);
        end
        deq_mode[pa] = DEQ_PULSE;
        pause(pa, q_port, 8'(1 << q_prio), 0);
        wait_cycles(40);
        t_commit = cycle + 12;
        deq_pulses[pa].push_back(t_commit);
        send(pa, q_port, q_prio, 700 + 8 * (d + 3), t_commit + d);
        while (cycle < t_commit + d + 30) @(posedge clk);
        pause(pa, q_port, 8'(1 << q_prio), 16'hFFFF);
        wait_cycles(PAUSE_STOP + 4);
        deq_mode[pa] = DEQ_HIGH;
        wait_cycles(PAUSE_DRAIN + RELEASE_LAG + MODEL_LAG);
        // release lost between admission stages
        reg_expect(port_address(pa, q_port, COUNTER + q_prio), $sformatf("release behind arrival, offset %0d", d));
        reg_expect(port_address(pa, q_port, QUEUE_DEPTH + q_prio), $sformatf("depth behind arrival, offset %0d", d));
        reg_expect(part_address(pa, SHARED_USAGE), $sformatf("usage behind arrival, offset %0d", d));
      end
      pause(pa, q_port, 8'(1 << q_prio), 0);
      drain();
      check_pool("release sweep drained");
    end

    // admit and release on one counter at its guaranteed limit
    begin
      int q_port = 3;
      int q_prio = 1;
      int ci = counter_index(pa, q_port, q_prio);
      pause(pa, q_port, 8'(1 << q_prio), 16'hFFFF);
      wait_cycles(PAUSE_STOP + 4);
      for (int d = 0; d <= 8; d++) begin
        longint t_commit;
        while (outstanding[ci] < 12) begin
          send(pa, q_port, q_prio, 1000);
          wait_sent(pa);
        end
        pause(pa, q_port, 8'(1 << q_prio), 16'hFFFF);
        wait_cycles(PAUSE_STOP + PAUSE_DRAIN + RELEASE_LAG + MODEL_LAG);
        set_guaranteed(pa, q_port, q_prio, model.counter[ci]);
        deq_mode[pa] = DEQ_PULSE;
        pause(pa, q_port, 8'(1 << q_prio), 0);
        wait_cycles(40);
        t_commit = cycle + 12;
        deq_pulses[pa].push_back(t_commit);
        send(pa, q_port, q_prio, (d % 2 == 0) ? 1000 : 1200, t_commit + d);
        while (cycle < t_commit + d + 30) @(posedge clk);
        pause(pa, q_port, 8'(1 << q_prio), 16'hFFFF);
        wait_cycles(PAUSE_STOP + 4);
        deq_mode[pa] = DEQ_HIGH;
        wait_cycles(PAUSE_DRAIN + RELEASE_LAG + MODEL_LAG);
        // usage drift at the guaranteed limit
        reg_expect(part_address(pa, SHARED_USAGE), $sformatf("usage at the guaranteed limit, offset %0d", d));
        reg_expect(port_address(pa, q_port, COUNTER + q_prio), "counter at the guaranteed limit");
      end
      pause(pa, q_port, 8'(1 << q_prio), 0);
      drain();
      check_pool("guaranteed sweep drained");
    end

    // guaranteed limits moved and a counter written during traffic
    begin
      set_pool(200000, 3);
      settle();
      deq_mode[pb] = DEQ_RANDOM;
      deq_prob[pb] = 400;
      generator(pb, 700, GEN_RANDOM, 32'h0000_FFFF, 64, 2000);
      for (int k = 0; k < 6; k++) begin
        wait_cycles(300);
        set_guaranteed(pb, 0, k % 8, (k % 2 == 0) ? 30000 : 0);
        set_guaranteed(pb, 1, (k + 3) % 8, (k % 3) * 8000);
        if (k == 2 || k == 4) reg_write(port_address(pb, 1, COUNTER + 3), 0);
      end
      wait_cycles(300);
      drain();
      // usage drift on register writes and releases
      expect_counters_zero(pb, 2, "counters after traffic with register writes");
      reg_expect_value(part_address(pb, SHARED_USAGE), 0, "usage after traffic with register writes");
      reg_expect_value(top_address(POOL_USAGE), 0, "pool usage after traffic with register writes");
      resync_counters();
      for (int k = 0; k < 8; k++) begin
        set_guaranteed(pb, 0, k, 0);
        set_guaranteed(pb, 1, k, 0);
      end
    end

    // limit below headroom: the XOFF point clamps at zero
    begin
      int q_port = 1;
      int q_prio = 6;
      int unsigned g = 1000;
      int unsigned h = model.headroom[pa][q_port];
      int unsigned c = 0;
      int tag;
      longint t_first;
      longint seen;
      set_pool(0, 3);
      set_guaranteed(pa, q_port, q_prio, g);
      reg_write(port_address(pa, q_port, PORT_LOSSLESS), 8'(1 << q_prio));
      pause(pa, q_port, 8'hFF, 16'hFFFF);
      settle();
      tag = new_tag();
      send(pa, q_port, q_prio, 500, 0, tag);
      // another queue's arrival right behind the one that sets XOFF, so the bound is latched from the first
      send(pa, q_port, (q_prio + 1) % PRIOS, 64);
      wait_sent(pa);
      t_first = tag_cycle[tag];
      expect_tag(tag, 1, "limit below headroom, first frame");
      c = 500;
      // threshold and XOFF arithmetic wrap
      expect_request(pa, q_port, q_prio, 1, t_first, XOFF_LATENCY, "limit below headroom", seen);
      for (int k = 0; k < 6; k++) begin
        tag = new_tag();
        send(pa, q_port, q_prio, 1000, 0, tag);
        wait_sent(pa, 2);
        expect_tag(tag, c + 1000 <= 500 + h, "latched bound below headroom");
        if (c + 1000 <= 500 + h) c += 1000;
      end
      reg_expect_value(port_address(pa, q_port, PORT_XOFF), 1 << q_prio, "PORT_XOFF below headroom");
      reg_expect_value(port_address(pa, q_port, COUNTER + q_prio), c, "counter below headroom");
      pfc_log.delete();
      t_first = cycle;
      pause(pa, q_port, 8'hFF, 0);
      drain();
      expect_request(pa, q_port, q_prio, 0, t_first, int'(cycle - t_first) + SCAN_PERIOD + XOFF_LATENCY,
                     "XON after drain below headroom", seen);
      reg_expect_value(port_address(pa, q_port, PORT_XOFF), 0, "PORT_XOFF after drain");
      reg_write(port_address(pa, q_port, PORT_LOSSLESS), 0);
    end
    check_pool("admission end");
  endtask

  // lossless: XOFF points, latched bound, XON, headroom arithmetic

  task automatic headroom_case(int p, int port, int unsigned speed, int unsigned cable, int unsigned mtu);
    int unsigned status;
    int polls = 0;
    reg_write(port_address(p, port, PORT_SPEED), speed);
    reg_write(port_address(p, port, PORT_CABLE), cable);
    reg_write(port_address(p, port, PORT_MTU), mtu);
    do begin
      reg_read(part_address(p, HEADROOM_STATUS), status);
      polls++;
    end while (status[8 + port] && polls < 4);
    check(!status[8 + port], $sformatf("HEADROOM_STATUS busy %0d reads after the write", polls));
    reg_expect(port_address(p, port, PORT_HEADROOM), $sformatf("H for speed %0d cable %0d MTU %0d", speed, cable, mtu));
    reg_expect(port_address(p, port, PORT_DESC_XOFF), $sformatf("D for speed %0d cable %0d MTU %0d", speed, cable, mtu));
    reg_expect(part_address(p, HEADROOM_STATUS), "HEADROOM_STATUS D=0 flags");
  endtask

  // a lossless arrival over its limit with XOFF clear sets XOFF, latches B = C + L + H and is admitted.
  // The other seven partitions take the pool in three cycles, and the lossless arrivals follow before the
  // scan need have seen the threshold fall. The counter is written with the queue empty, so the scan
  // cannot set XOFF first and the first arrival always latches the bound.
  task automatic over_limit_threshold_fall(int pl);
    int port = 0;
    int prio = 6;
    int unsigned h = model.headroom[pl][port];
    // the trigger and three more frames, then one byte over B = C + 1518 + H and exactly up to it
    int lengths[6] = '{1518, 1518, 1518, 1518, h - 3 * 1518 + 1, h - 3 * 1518};
    bit admits[6] = '{1, 1, 1, 1, 0, 1};
    int unsigned bases[4] = '{20000, 3000, 20000, 3000};
    check(h == 5310, $sformatf("threshold fall: H %0d at the reset settings", h));
    set_pool(100000, 3);
    reg_write(port_address(pl, port, PORT_LOSSLESS), 8'(1 << prio));
    for (int round = 0; round < 4; round++) begin
      int unsigned base = bases[round];
      int tags[6];
      int tag;
      longint t_fall;
      longint t_start;
      longint seen;
      int unsigned drops_before;
      for (int p = 0; p < PARTS; p++)
        for (int q = 0; q < PORTS; q++)
          if (p != pl) pause(p, q, 8'hFF, 16'hFFFF);
      pause(pl, port, 8'(1 << prio), 16'hFFFF);
      reg_write(port_address(pl, port, COUNTER + prio), base);
      settle();
      drops_before = model.port_drops[pl][port];
      pfc_log.delete();
      t_start = cycle;
      wait_cycles(SCAN_PERIOD + XOFF_LATENCY);
      check(first_request(pl, port, prio, 1, t_start) < 0,
            $sformatf("round %0d: XOFF requested for an empty queue under its limit", round));

      // 21 jumbo frames in three cycles, then the lossless arrivals 8 to 11 cycles after T reaches 0
      t_fall = cycle + 6 + 5 * round;
      for (int p = 0; p < PARTS; p++)
        if (p != pl)
          for (int k = 0; k < 3; k++) send(p, k, round, MAX_LENGTH, t_fall + k);
      for (int k = 0; k < 6; k++) begin
        tags[k] = new_tag();
        send(pl, port, prio, lengths[k], t_fall + 2 + 2 * THRESHOLD_LAG + round + k, tags[k]);
      end
      wait_all_sent(MODEL_LAG + 4);
      for (int k = 0; k < 6; k++)
        expect_tag(tags[k], admits[k], $sformatf("round %0d: C %0d, lossless arrival %0d after the threshold fell",
                                                 round, base, k));
      check(model.threshold() == 0, $sformatf("round %0d: the jumbo frames left a threshold of %0d", round,
                                              model.threshold()));
      expect_request(pl, port, prio, 1, t_fall, int'(tag_cycle[tags[0]] - t_fall) + XOFF_LATENCY,
                     $sformatf("round %0d: XOFF after the threshold fell", round), seen);
      reg_expect_value(port_address(pl, port, COUNTER + prio), base + 1518 + h, "counter up to the latched bound");

      // the bound stays latched through later scans of the queue
      tag = new_tag();
      send(pl, port, prio, MIN_LENGTH, 0, tag);
      expect_tag(tag, 0, "lossless arrival over the bound, scans later");
      reg_expect_value(port_address(pl, port, PORT_DROPS), drops_before + 2, "PORT_DROPS against the latched bound");
      reg_expect_value(port_address(pl, port, PORT_XOFF), 1 << prio, "PORT_XOFF after the threshold fell");

      for (int p = 0; p < PARTS; p++)
        for (int q = 0; q < PORTS; q++) pause(p, q, 8'hFF, 0);
      drain();

      // the written bytes stay counted once the frames have left
      wait_cycles(2 * WRITE_SETTLE);
      reg_write(port_address(pl, port, COUNTER + prio), 0);
    end
    settle();
    reg_write(port_address(pl, port, PORT_LOSSLESS), 0);
  endtask

  // an empty lossless queue with no room under its limit: every arrival is admitted
  task automatic over_limit_empty_queue(int pl, int po);
    int port = 1;
    int prio = 5;
    int held_port = 0;
    int held_prio = 3;
    int unsigned h = model.headroom[pl][held_port];
    int tags[$];
    int tag;
    longint t_first;
    longint t_write;
    longint seen;
    int unsigned drops_before;
    int unsigned held_drops_before;
    int requests = 0;
    set_pool(50000, 3);
    reg_write(port_address(pl, port, PORT_LOSSLESS), 8'(1 << prio));
    reg_write(port_address(pl, held_port, PORT_LOSSLESS), 8'(1 << held_prio));
    pause(po, 2, 8'hFF, 16'hFFFF);
    pause(pl, held_port, 8'(1 << held_prio), 16'hFFFF);
    settle();
    for (int e = 0; e < PRIOS; e++) send(po, 2, e, MAX_LENGTH);
    wait_sent(po, MODEL_LAG + 4);
    check(model.threshold() == 0, $sformatf("empty lossless queue: the jumbo frames left a threshold of %0d",
                                            model.threshold()));
    drops_before = model.port_drops[pl][port];
    held_drops_before = model.port_drops[pl][held_port];
    pfc_log.delete();

    // egress running, so the queue is empty again before each arrival
    for (int k = 0; k < 20; k++) begin
      tag = new_tag();
      send(pl, port, prio, MIN_LENGTH + k * (1563 - MIN_LENGTH) / 19, 0, tag);
      tags.push_back(tag);
      wait_sent(pl, 49);
      if (k == 0) t_first = tag_cycle[tag];
    end
    foreach (tags[k]) expect_tag(tags[k], 1, "lossless arrival on an empty queue over its limit");
    expect_request(pl, port, prio, 1, t_first, XOFF_LATENCY, "XOFF set by an arrival over its limit", seen);
    foreach (pfc_log[k])
      if (pfc_log[k].part == pl && pfc_log[k].port == port && pfc_log[k].xoff[prio]) requests++;
    note($sformatf("empty lossless queue: %0d requests with XOFF", requests));
    reg_expect_value(port_address(pl, port, PORT_DROPS), drops_before, "PORT_DROPS of an empty lossless queue");

    // on a paused queue at G = 0 and T = 0: a 1518-byte trigger latches B = 1518 + H, three more
    // frames fit under it, and the bound holds one byte over it and exactly up to it two scans later
    tags.delete();
    for (int k = 0; k < 6; k++) tags.push_back(new_tag());
    for (int k = 0; k < 4; k++) send(pl, held_port, held_prio, 1518, 0, tags[k]);
    wait_sent(pl);
    expect_request(pl, held_port, held_prio, 1, tag_cycle[tags[0]], XOFF_LATENCY, "XOFF set by the trigger", seen);
    wait_cycles(2 * SCAN_PERIOD);
    send(pl, held_port, held_prio, h - 3 * 1518 + 1, 0, tags[4]);
    send(pl, held_port, held_prio, h - 3 * 1518, 0, tags[5]);
    wait_sent(pl);
    for (int k = 0; k < 4; k++)
      expect_tag(tags[k], 1, $sformatf("1518-byte frame %0d from the trigger on", k));
    expect_tag(tags[4], 0, "one byte over the bound latched two scans before");
    expect_tag(tags[5], 1, "exactly up to the bound latched two scans before");
    reg_expect_value(port_address(pl, held_port, PORT_DROPS), held_drops_before + 1,
                     "PORT_DROPS of lossless arrivals against their bound");
    reg_expect_value(port_address(pl, held_port, COUNTER + held_prio), 1518 + h, "counter up to the latched bound");

    // an arrival dropped at the counter's top still sets XOFF, which holds on the empty queue until
    // the counter is back under its limit
    wait_cycles(2 * WRITE_SETTLE);
    reg_write(port_address(pl, port, COUNTER + prio), MAX24 - 1000);
    settle();
    pfc_log.delete();
    tag = new_tag();
    send(pl, port, prio, 1518, 0, tag);
    wait_sent(pl);
    expect_tag(tag, 0, "lossless arrival past the counter's top");
    expect_request(pl, port, prio, 1, tag_cycle[tag], XOFF_LATENCY, "XOFF set by a dropped arrival", seen);
    wait_cycles(2 * SCAN_PERIOD);
    check(first_request(pl, port, prio, 0, tag_cycle[tag]) < 0, "XON on an empty queue over its limit");
    reg_expect_value(port_address(pl, port, PORT_XOFF), 1 << prio, "PORT_XOFF of an empty queue over its limit");
    reg_expect_value(port_address(pl, port, PORT_DROPS), drops_before + 1, "PORT_DROPS past the counter's top");
    wait_cycles(2 * WRITE_SETTLE);
    t_write = cycle;
    reg_write(port_address(pl, port, COUNTER + prio), 0);
    expect_request(pl, port, prio, 0, t_write, int'(cycle - t_write) + SCAN_PERIOD + XOFF_LATENCY,
                   "XON once the counter was cleared", seen);

    issued_not_released(pl, h);

    pause(po, 2, 8'hFF, 0);
    pause(pl, held_port, 8'hFF, 0);
    drain();
    reg_write(port_address(pl, port, PORT_LOSSLESS), 0);
    reg_write(port_address(pl, held_port, PORT_LOSSLESS), 0);
  endtask

  // frames issued but not committed stay counted: the queue is empty while C is over its limit of 0,
  // so XOFF holds with its first bound until the commits release the bytes
  task automatic issued_not_released(int pl, int unsigned h);
    int port = 2;
    int prio = 4;
    int tags[5];
    longint seen;
    longint t_release;
    longint last_commit = -1;
    int unsigned drops_before = model.port_drops[pl][port];
    reg_write(port_address(pl, port, PORT_LOSSLESS), 8'(1 << prio));
    settle();
    deq_mode[pl] = DEQ_LOW;
    pfc_log.delete();
    foreach (tags[k]) tags[k] = new_tag();
    for (int k = 0; k < 3; k++) send(pl, port, prio, 1518, 0, tags[k]);
    wait_sent(pl);
    for (int k = 0; k < 3; k++) expect_tag(tags[k], 1, $sformatf("issued frame %0d", k));
    expect_request(pl, port, prio, 1, tag_cycle[tags[0]], XOFF_LATENCY, "XOFF before the frames were issued", seen);

    wait_cycles(2 * SCAN_PERIOD + XOFF_LATENCY);
    reg_expect_value(port_address(pl, port, QUEUE_DEPTH + prio), 0, "depth with the frames issued");
    reg_expect_value(port_address(pl, port, COUNTER + prio), 3 * 1518, "counter with the frames issued");
    reg_expect_value(port_address(pl, port, PORT_XOFF), 1 << prio, "PORT_XOFF with the frames issued");

    // still judged against B = 1518 + H
    send(pl, port, prio, 1518, 0, tags[3]);
    send(pl, port, prio, h - 3 * 1518 + 1, 0, tags[4]);
    wait_sent(pl);
    expect_tag(tags[3], 1, "frame behind the issued ones, under the first bound");
    expect_tag(tags[4], 0, "one byte over the first bound, behind the issued frames");
    reg_expect_value(port_address(pl, port, PORT_DROPS), drops_before + 1, "PORT_DROPS behind the issued frames");
    check(first_request(pl, port, prio, 0, tag_cycle[tags[0]]) < 0, "XON with the issued bytes still counted");

    // the commits release the bytes, and XON follows the last of them
    commit_log.delete();
    log_commits = 1;
    t_release = cycle;
    deq_mode[pl] = DEQ_HIGH;
    expect_request(pl, port, prio, 0, t_release, RELEASE_LAG + SCAN_PERIOD + XOFF_LATENCY + 16,
                   "XON once the commits released the bytes", seen);
    log_commits = 0;
    foreach (commit_log[k])
      if (commit_log[k].part == pl && desc_port(commit_log[k].desc) % PORTS == port
          && desc_prio(commit_log[k].desc) == prio) last_commit = commit_log[k].cycle;
    commit_log.delete();
    check(last_commit >= 0 && seen > last_commit,
          $sformatf("XON at %0d, last commit of the queue at %0d", seen, last_commit));
    reg_write(port_address(pl, port, PORT_LOSSLESS), 0);
  endtask

  // a queue in XOFF keeps its own bound while the scan sets XOFF on other queues of its partition.
  // At MTU 64 and 7 m port 0 has D = 0, so its queue stays in XOFF while it holds a descriptor. It is
  // filled up to its bound, and 64-byte frames follow in every cycle while the threshold falls and
  // the scan sets XOFF, with larger bounds, on the eight queues of port 1.
  task automatic bound_beside_scan();
    int prio = 3;
    int flood = 400;
    int unsigned h[PARTS];
    int unsigned drops_before[PARTS];
    longint t_flood;
    set_pool(MAX24, 3);
    for (int p = 0; p < PARTS; p++) begin
      reg_write(port_address(p, 0, PORT_SPEED), 3);
      reg_write(port_address(p, 0, PORT_CABLE), 7);
      reg_write(port_address(p, 0, PORT_MTU), 64);
      reg_write(port_address(p, 0, PORT_LOSSLESS), 8'(1 << prio));
      reg_write(port_address(p, 1, PORT_LOSSLESS), 8'hFF);
      pause(p, 0, 8'hFF, 16'hFFFF);
      pause(p, 1, 8'hFF, 16'hFFFF);
    end
    settle();
    for (int p = 0; p < PARTS; p++) begin
      h[p] = model.headroom[p][0];
      check(model.desc_xoff[p][0] == 0, $sformatf("partition %0d port 0 has D %0d at MTU 64", p, model.desc_xoff[p][0]));
      reg_expect(port_address(p, 0, PORT_DESC_XOFF), "D at MTU 64 and 7 m");
      for (int e = 0; e < PRIOS; e++) send(p, 1, e, 4000);
      // the first frame sets XOFF and latches B = 500 + H, the second takes the counter up to B
      send(p, 0, prio, 500);
      send(p, 0, prio, h[p]);
    end
    wait_all_sent(MODEL_LAG + 4);
    for (int p = 0; p < PARTS; p++) drops_before[p] = model.port_drops[p][0];

    t_flood = cycle + 10;
    for (int p = 0; p < PARTS; p++)
      for (int k = 0; k < flood; k++) send(p, 0, prio, MIN_LENGTH, t_flood + k);
    wait_cycles(30);
    set_pool(0, 3);
    wait_all_sent(MODEL_LAG + 4);
    for (int p = 0; p < PARTS; p++) begin
      reg_expect_value(port_address(p, 1, PORT_XOFF), 8'hFF, "PORT_XOFF set by the scan beside arrivals");
      reg_expect_value(port_address(p, 0, QUEUE_DEPTH + prio), 2, "depth of a queue at its bound beside the scan");
      reg_expect_value(port_address(p, 0, COUNTER + prio), 500 + h[p], "counter at its bound beside the scan");
      reg_expect_value(port_address(p, 0, PORT_DROPS), drops_before[p] + flood, "PORT_DROPS at a bound beside the scan");
    end

    for (int p = 0; p < PARTS; p++) begin
      pause(p, 0, 8'hFF, 0);
      pause(p, 1, 8'hFF, 0);
    end
    drain();
    for (int p = 0; p < PARTS; p++) begin
      reg_write(port_address(p, 0, PORT_LOSSLESS), 0);
      reg_write(port_address(p, 1, PORT_LOSSLESS), 0);
      reg_write(port_address(p, 0, PORT_CABLE), 10);
      reg_write(port_address(p, 0, PORT_MTU), 1518);
    end
    settle();
  endtask

  // a counter write drops no scan step of another queue. The threshold falls to zero while a write
  // to a lossy queue lands, and every lossless queue of the partition must still request XOFF within
  // 8 cycles to the threshold, one scan of 32 cycles and 16 cycles to the pins
  task automatic scan_beside_write();
    int written = 31;
    int bound = THRESHOLD_LAG + SCAN_PERIOD / 2 + XOFF_LATENCY;
    int unsigned h_reset = headroom_bytes(3, 10, 1518);
    set_pool(100000, 3);
    for (int p = 0; p < PARTS; p++) begin
      for (int port = 0; port < PORTS; port++) reg_write(port_address(p, port, PORT_LOSSLESS), 0);
      pause(p, 0, 8'h01, 16'hFFFF);
    end
    for (int pt = 0; pt < PARTS; pt++) begin
      longint t_fall;
      longint latest = 0;
      for (int port = 0; port < PORTS; port++) begin
        if (model.headroom[pt][port] != h_reset) headroom_case(pt, port, 3, 10, 1518);
        reg_write(port_address(pt, port, PORT_LOSSLESS), (port == written / PRIOS) ? 8'h7F : 8'hFF);
        pause(pt, port, 8'hFF, 16'hFFFF);
      end
      settle();
      for (int q = 0; q < QUEUES; q++)
        if (q != written) send(pt, q / PRIOS, q % PRIOS, 1000);
      wait_sent(pt, SCAN_PERIOD + XOFF_LATENCY);
      check(model.threshold() > 1000 + h_reset, "scan beside a write: threshold not high before the fall");
      pfc_log.delete();

      // 21 jumbo frames in three cycles take the pool, and the write lands during the scan that follows
      @(posedge mgmt_clk);
      t_fall = cycle + 2;
      for (int p = 0; p < PARTS; p++)
        if (p != pt)
          for (int k = 0; k < 3; k++) send(p, 0, 0, MAX_LENGTH, t_fall + k);
      reg_write(port_address(pt, written / PRIOS, COUNTER + written % PRIOS), 0);
      while (cycle <= t_fall + bound) @(posedge clk);
      for (int q = 0; q < QUEUES; q++) begin
        longint seen;
        if (q == written) continue;
        seen = first_request(pt, q / PRIOS, q % PRIOS, 1, t_fall);
        if (seen < 0 || seen > t_fall + bound)
          fail($sformatf("partition %0d port %0d priority %0d: no XOFF within %0d cycles of the threshold fall beside a counter write",
                         pt, q / PRIOS, q % PRIOS, bound));
        else if (seen - t_fall > latest) latest = seen - t_fall;
      end
      note($sformatf("scan beside a write: partition %0d, last XOFF %0d cycles after the threshold fell", pt, latest));

      for (int p = 0; p < PARTS; p++) pause(p, 0, 8'h01, 0);
      for (int port = 0; port < PORTS; port++) pause(pt, port, 8'hFF, 0);
      drain();
      for (int port = 0; port < PORTS; port++) reg_write(port_address(pt, port, PORT_LOSSLESS), 0);
      for (int p = 0; p < PARTS; p++) pause(p, 0, 8'h01, 16'hFFFF);
    end
    for (int p = 0; p < PARTS; p++) pause(p, 0, 8'h01, 0);
    settle();
  endtask

  task automatic test_lossless();
    int pl = $urandom_range(PARTS - 1);
    int po = pick_other(pl);
    longint seen;
    longint t_cross;
    int tag;
    int result;
    note($sformatf("lossless: partitions %0d and %0d", pl, po));

    // lossless arrivals over the limit with XOFF clear
    over_limit_threshold_fall(pl);
    over_limit_empty_queue(pl, po);

    // headroom H and D for several speeds, cables and MTUs
    headroom_case(pl, 0, 3, 100, 1500);
    headroom_case(pl, 1, 0, 0, 64);
    headroom_case(pl, 2, 1, 4095, 9216);
    headroom_case(pl, 3, 2, 300, 20);
    headroom_case(po, 0, 3, 4095, 16383);
    headroom_case(po, 1, 2, 37, 1000);
    for (int k = 0; k < 4; k++)
      headroom_case($urandom_range(PARTS - 1), $urandom_range(3), $urandom_range(3), $urandom_range(600),
                    $urandom_range(9300, 40));
    for (int port = 0; port < PORTS; port++) begin
      headroom_case(pl, port, 3, 10, 1518);
      headroom_case(po, port, 3, 10, 1518);
    end

    // byte XOFF point, latched bound, XON after drain
    begin
      int port = 0;
      int prio = 3;
      int unsigned h = model.headroom[pl][port];
      int unsigned x = xoff_point(20000, h);
      int unsigned x_on = xon_point(x, 3072);
      int unsigned c = 0;
      int unsigned b = 0;
      longint t_xon;
      set_pool(0, 3);
      set_guaranteed(pl, port, prio, 20000);
      reg_write(port_address(pl, port, PORT_LOSSLESS), 8'(1 << prio));
      pause(pl, port, 8'hFF, 16'hFFFF);
      settle();
      pfc_log.delete();
      t_cross = -1;
      for (int k = 0; k < 24; k++) begin
        bit admit;
        tag = new_tag();
        admit = (b == 0) ? c + 1000 <= 20000 : c + 1000 <= b;
        send(pl, port, prio, 1000, 0, tag);
        wait_sent(pl, 24);
        expect_tag(tag, admit, "byte XOFF point and latched bound");
        if (admit) c += 1000;
        if (b == 0 && c >= x) begin
          b = c + h;
          t_cross = tag_cycle[tag];
        end
        // XOFF at the byte point, not before
        if (b == 0 && first_request(pl, port, prio, 1, 0) >= 0)
          fail($sformatf("XOFF requested at %0d bytes, below the XOFF point %0d", c, x));
      end
      check(t_cross > 0, "byte XOFF point never reached");
      expect_request(pl, port, prio, 1, t_cross, XOFF_LATENCY, "XOFF at the byte point", seen);
      reg_expect_value(port_address(pl, port, PORT_XOFF), 1 << prio, "PORT_XOFF at the byte point");
      // drain one frame at a time; XON once C < X_on
      deq_mode[pl] = DEQ_PULSE;
      pause(pl, port, 8'hFF, 0);
      wait_cycles(40);
      t_xon = -1;
      while (c > 0) begin
        longint t = cycle + 4;
        deq_pulses[pl].push_back(t);
        wait_cycles(8);
        c -= 1000;
        if (t_xon < 0 && c < x_on) t_xon = t;
        wait_cycles(40);
        if (t_xon < 0 && first_request(pl, port, prio, 0, t_cross) >= 0)
          fail($sformatf("XON requested at %0d bytes, above the XON point %0d", c, x_on));
        if (t_xon >= 0) break;
      end
      expect_request(pl, port, prio, 0, t_xon, RELEASE_LAG + SCAN_PERIOD + XOFF_LATENCY, "XON after drain", seen);
      deq_mode[pl] = DEQ_HIGH;
      drain();
    end

    // descriptor XOFF point
    begin
      int port = 1;
      int prio = 2;
      int unsigned d_point;
      headroom_case(pl, port, 3, 10, 1518);
      d_point = model.desc_xoff[pl][port];
      set_guaranteed(pl, port, prio, 200000);
      reg_write(port_address(pl, port, PORT_LOSSLESS), 8'(1 << prio));
      pause(pl, port, 8'hFF, 16'hFFFF);
      settle();
      pfc_log.delete();
      for (int k = 1; k <= d_point; k++) begin
        tag = new_tag();
        send(pl, port, prio, 64, 0, tag);
        wait_sent(pl, 20);
        if (k < d_point && first_request(pl, port, prio, 1, 0) >= 0)
          fail($sformatf("XOFF requested at %0d descriptors, below the descriptor point %0d", k, d_point));
      end
      expect_request(pl, port, prio, 1, tag_cycle[tag], XOFF_LATENCY, "XOFF at the descriptor point", seen);
      pfc_log.delete();
      t_cross = cycle;
      pause(pl, port, 8'hFF, 0);
      expect_request(pl, port, prio, 0, t_cross, PAUSE_STOP + PAUSE_DRAIN + SCAN_PERIOD + XOFF_LATENCY,
                     "XON below the descriptor point", seen);
      drain();
    end

    // the shared threshold falls under a paused lossless queue: latched bound
    begin
      int port = 2;
      int prio = 4;
      int unsigned h = model.headroom[pl][port];
      int unsigned pool = 60000;
      int unsigned c = 0;
      int unsigned c_other = 0;
      int unsigned b = 0;
      set_pool(pool, 3);
      set_guaranteed(pl, port, prio, 0);
      reg_write(port_address(pl, port, PORT_LOSSLESS), 8'(1 << prio));
      pause(pl, port, 8'hFF, 16'hFFFF);
      pause(po, 3, 8'hFF, 16'hFFFF);
      settle();
      pfc_log.delete();
      while (b == 0) begin
        int unsigned t = pool_threshold(pool, c + c_other, 3);
        tag = new_tag();
        send(pl, port, prio, 2000, 0, tag);
        wait_sent(pl, 3 * THRESHOLD_LATENCY);
        expect_tag(tag, c + 2000 <= t, "lossless fill");
        if (c + 2000 <= t) c += 2000;
        if (c >= xoff_point(pool_threshold(pool, c, 3), h)) b = c + h;
        if (c > pool) break;
      end
      expect_request(pl, port, prio, 1, cycle - 3 * THRESHOLD_LATENCY,
                     SCAN_PERIOD + XOFF_LATENCY + 3 * THRESHOLD_LATENCY, "XOFF on the shared point", seen);
      // another partition takes the pool
      for (int k = 0; k < 30; k++) begin
        int unsigned t = pool_threshold(pool, c + c_other, 3);
        tag = new_tag();
        send(po, 3, 0, 1500, 0, tag);
        wait_sent(po, 3 * THRESHOLD_LATENCY);
        expect_tag(tag, c_other + 1500 <= t, "pool taken by another partition");
        if (c_other + 1500 <= t) c_other += 1500;
      end
      // lossless drop when the shared threshold falls
      while (c + 2000 <= b + 2000) begin
        tag = new_tag();
        send(pl, port, prio, 2000, 0, tag);
        wait_sent(pl, 3 * THRESHOLD_LATENCY);
        expect_tag(tag, c + 2000 <= b, "latched bound after the threshold fell");
        if (c + 2000 > b) break;
        c += 2000;
      end

      pause(po, 3, 8'hFF, 0);
      pause(pl, port, 8'hFF, 0);
      drain();
      reg_expect_value(port_address(pl, port, PORT_XOFF), 0, "PORT_XOFF after drain");
    end

    // XOFF by the threshold scan; XON when the threshold rises, and for a queue emptied under a low threshold
    begin
      int port = 3;
      int prio = 1;
      int unsigned pool = 22000;
      set_pool(pool, 3);
      set_guaranteed(pl, port, prio, 0);
      reg_write(port_address(pl, port, PORT_LOSSLESS), 8'(1 << prio));
      pause(pl, port, 8'hFF, 16'hFFFF);
      settle();
      for (int k = 0; k < 3; k++) send(pl, port, prio, 2000);
      wait_sent(pl, 40);
      for (int round = 0; round < 2; round++) begin
        pfc_log.delete();
        pause(po, 2, 8'hFF, 16'hFFFF);
        wait_cycles(20);
        t_cross = cycle;
        for (int k = 0; k < 12; k++) begin
          send(po, 2, k % 8, 1500);
          wait_sent(po, 3 * THRESHOLD_LATENCY);
        end
        expect_request(pl, port, prio, 1, t_cross, int'(cycle - t_cross) + SCAN_PERIOD + XOFF_LATENCY,
                       "XOFF when the threshold falls", seen);
        check(model.xoff_state[counter_index(pl, port, prio)] != XS_CLEAR, "model: XOFF expected by the scan");
        pfc_log.delete();
        t_cross = cycle;
        if (round == 0) begin
          // XON when the threshold rises again, queue still paused and not empty
          pause(po, 2, 8'hFF, 0);
          expect_request(pl, port, prio, 0, t_cross, 40 + RELEASE_LAG + SCAN_PERIOD + XOFF_LATENCY,
                         "XON when the threshold rises", seen);
          for (int k = 0; k < 4000 && port_outstanding(po, 2) > 0; k++) @(posedge clk);
          check(port_outstanding(po, 2) == 0, "the other partition's queues did not drain");
          wait_cycles(RELEASE_LAG + MODEL_LAG);
        end else begin
          // XON never sent after the threshold rises with an empty paused queue
          pause(pl, port, 8'hFF, 0);
          expect_request(pl, port, prio, 0, t_cross, PAUSE_STOP + PAUSE_DRAIN + RELEASE_LAG + SCAN_PERIOD + XOFF_LATENCY,
                         "XON for a queue emptied under a low threshold", seen);
          pause(po, 2, 8'hFF, 0);
          drain();
          wait_cycles(SCAN_PERIOD + XOFF_LATENCY);
          reg_expect_value(port_address(pl, port, PORT_XOFF), 0, "PORT_XOFF once the threshold rose");
          check(first_request(pl, port, prio, 1, seen + 1) < 0, "XOFF requested again for an empty queue");
        end
      end
    end

    // 100 m cable at MTU 1500: a line-rate peer obeys the requests, nothing lossless is dropped
    begin
      int port = 0;
      int prio = 5;
      int ci = counter_index(po, port, prio);
      longint drops_before;
      reg_write(port_address(po, port, PORT_LOSSLESS), 0);
      headroom_case(po, port, 3, 100, 1500);
      set_pool(0, 3);
      set_guaranteed(po, port, prio, 30000);
      reg_write(port_address(po, port, PORT_SHAPER_RATE), LINE_RATE[1]);
      reg_write(port_address(po, port, PORT_LOSSLESS), 8'(1 << prio));
      settle();
      drops_before = model.port_drops[po][port];
      peer_part = po;
      peer_port = port;
      peer_prio = prio;
      peer_length = 1500;
      peer_gap = real'(1520) * 256.0 / real'(LINE_RATE[3]);
      peer_delay = int'(real'(100 * CABLE_BYTES[3]) * 256.0 / real'(LINE_RATE[3]));
      peer_next = real'(cycle + 4);
      peer_xoff = 0;
      peer_xoff_count = 0;
      peer_xon_count = 0;
      peer_on = 1;
      wait_cycles(14000);
      peer_on = 0;
      wait_cycles(MODEL_LAG + 4);
      note($sformatf("100 m peer: %0d XOFF, %0d XON, %0d frames admitted", peer_xoff_count, peer_xon_count,
                     commit_count[ci] + outstanding[ci]));
      // descriptor XOFF point on long cables
      check(model.port_drops[po][port] == drops_before,
            $sformatf("%0d lossless drops at 100 m and MTU 1500", model.port_drops[po][port] - drops_before));
      check(peer_xoff_count >= 1 && peer_xon_count >= 1, "the 100 m peer saw no XOFF and XON cycle");
      reg_write(port_address(po, port, PORT_SHAPER_RATE), 0);
      drain();
    end

    // D = 0: flagged, XOFF with the first queued descriptor
    begin
      int port = 1;
      int prio = 7;
      headroom_case(po, port, 3, 4095, 1500);
      check(model.desc_xoff[po][port] == 0, "the long-cable case has D = 0");
      set_guaranteed(po, port, prio, 100000);
      reg_write(port_address(po, port, PORT_LOSSLESS), 8'(1 << prio));
      pause(po, port, 8'hFF, 16'hFFFF);
      settle();
      pfc_log.delete();
      tag = new_tag();
      send(po, port, prio, 64, 0, tag);
      wait_sent(po);
      expect_request(po, port, prio, 1, tag_cycle[tag], XOFF_LATENCY, "XOFF with the first descriptor at D = 0", seen);
      pause(po, port, 8'hFF, 0);
      drain();
    end

    // every partition, one port each at its own speed, cable and MTU
    for (int p = 0; p < PARTS; p++)
      headroom_case(p, (p + 1) % PORTS, p % 4, 50 + 37 * p, 1000 + 1100 * p);

    // every queue of every partition: XOFF set by the scan when the threshold falls latches B = C + H
    begin
      int tags[$];
      bit expect_admit[$];
      headroom_case(po, 0, 3, 10, 1518);
      headroom_case(po, 1, 3, 10, 1518);
      for (int ci = 0; ci < COUNTERS; ci++)
        if (model.guaranteed[ci] != 0) set_guaranteed(ci / QUEUES, (ci % QUEUES) / PRIOS, ci % PRIOS, 0);
      set_pool(MAX24, 3);
      for (int p = 0; p < PARTS; p++)
        for (int port = 0; port < PORTS; port++) begin
          reg_write(port_address(p, port, PORT_LOSSLESS), 8'hFF);
          pause(p, port, 8'hFF, 16'hFFFF);
        end
      settle();
      pfc_log.delete();
      for (int p = 0; p < PARTS; p++)
        for (int q = 0; q < QUEUES; q++) begin
          tag = new_tag();
          send(p, q / PRIOS, q % PRIOS, 100 + 16 * q + p, 0, tag);
          tags.push_back(tag);
          expect_admit.push_back(1);
        end
      wait_all_sent(MODEL_LAG + XOFF_LATENCY);
      foreach (tags[k]) expect_tag(tags[k], expect_admit[k], "first frame of every queue, threshold high");
      // one descriptor far below the byte point sets no XOFF unless the port's D is 0 or 1
      foreach (pfc_log[k])
        if (pfc_log[k].xoff != 0 && model.desc_xoff[pfc_log[k].part][pfc_log[k].port] > 1)
          fail($sformatf("partition %0d port %0d XOFF %h for one descriptor under a high threshold", pfc_log[k].part,
                         pfc_log[k].port, pfc_log[k].xoff));
      tags.delete();
      expect_admit.delete();
      for (int port = 0; port < PORTS; port++)
        reg_expect_value(port_address(pl, port, PORT_XOFF), 0, "PORT_XOFF, threshold high");
      pfc_log.delete();
      set_pool(0, 3);
      settle();
      // the threshold is zero, so the scan sets XOFF everywhere with the bound at C + H
      for (int p = 0; p < PARTS; p++)
        for (int q = 0; q < QUEUES; q++) begin
          int unsigned h = model.headroom[p][q / PRIOS];
          int unsigned second = 1500;
          int unsigned third = (h < second || h - second + 1 > MAX_LENGTH) ? MAX_LENGTH : h - second + 1;
          int unsigned taken = (second <= h) ? second : 0;
          if (third < MIN_LENGTH) third = MIN_LENGTH;
          tag = new_tag();
          send(p, q / PRIOS, q % PRIOS, second, 0, tag);
          tags.push_back(tag);
          expect_admit.push_back(second <= h);
          tag = new_tag();
          send(p, q / PRIOS, q % PRIOS, third, 0, tag);
          tags.push_back(tag);
          expect_admit.push_back(taken + third <= h);
        end
      wait_all_sent(MODEL_LAG + 4);
      foreach (tags[k]) expect_tag(tags[k], expect_admit[k], "latched bound of a scan XOFF");
      for (int port = 0; port < PORTS; port++)
        reg_expect_value(port_address(po, port, PORT_XOFF), 8'hFF, "PORT_XOFF set by the scan");
      for (int p = 0; p < PARTS; p++)
        for (int port = 0; port < PORTS; port++) pause(p, port, 8'hFF, 0);
      drain();
    end

    // jumbo frames on a 1000 m cable at 100 Gb/s: H = 144456 bytes, above 2^17
    begin
      int port = 2;
      int prio = 0;
      int unsigned g = MAX_LENGTH;
      int unsigned h;
      int unsigned b = 0;
      int unsigned c = 0;
      int admitted = 0;
      int unsigned drops_before;
      headroom_case(po, port, 3, 1000, 9216);
      h = model.headroom[po][port];
      set_pool(0, 3);
      set_guaranteed(po, port, prio, g);
      reg_write(port_address(po, port, PORT_LOSSLESS), 8'(1 << prio));
      pause(po, port, 8'hFF, 16'hFFFF);
      settle();
      drops_before = model.port_drops[po][port];
      // the first frame fills the limit G and sets XOFF, later ones are taken up to B = C + H
      for (int k = 0; k < 18; k++) begin
        bit admit = c + MAX_LENGTH <= ((b == 0) ? g : b);
        tag = new_tag();
        send(po, port, prio, MAX_LENGTH, 0, tag);
        wait_sent(po, 2);
        expect_tag(tag, admit, "jumbo frames against a bound above 2^17 bytes");
        if (admit) begin
          c += MAX_LENGTH;
          admitted++;
        end
        if (b == 0) b = c + h;
      end
      reg_expect_value(port_address(po, port, COUNTER + prio), c, "counter under a bound above 2^17 bytes");
      reg_expect_value(port_address(po, port, QUEUE_DEPTH + prio), admitted, "depth under a bound above 2^17 bytes");
      reg_expect_value(port_address(po, port, PORT_DROPS), drops_before + 18 - admitted,
                       "PORT_DROPS under a bound above 2^17 bytes");
      pause(po, port, 8'hFF, 0);
      drain();
      set_guaranteed(po, port, prio, 0);
    end

    bound_beside_scan();
    scan_beside_write();
    check_pool("lossless end");
  endtask

  // PFC generation: requests on XOFF and XON, contents, refresh, latency

  task automatic test_pfc_gen();
    int pg = $urandom_range(PARTS - 1);
    int ph = pick_other(pg);
    int unsigned speeds[4] = '{3, 0, 2, 1};
    int unsigned refresh[4] = '{150, 30, 80, 60};
    logic [7:0] lossless[4] = '{8'h0C, 8'h81, 8'h50, 8'h03};
    int unsigned quanta[4] = '{16'h1234, 16'h00FF, 16'hABCD, 16'h0002};
    longint t_arrival[2][4];
    longint seen;
    int tag;
    note($sformatf("pfc_gen: partitions %0d and %0d", pg, ph));
    set_pool(0, 3);
    for (int side = 0; side < 2; side++) begin
      int p = side ? ph : pg;
      for (int port = 0; port < PORTS; port++) begin
        reg_write(port_address(p, port, PORT_SPEED), speeds[port]);
        reg_write(port_address(p, port, PORT_REFRESH), refresh[port]);
        reg_write(port_address(p, port, PORT_PAUSE_QUANTA), quanta[(port + side) % 4]);
        reg_write(port_address(p, port, PORT_LOSSLESS), lossless[port]);
        for (int e = 0; e < PRIOS; e++) if (lossless[port][e]) set_guaranteed(p, port, e, 1000);
        pause(p, port, 8'hFF, 16'hFFFF);
      end
    end
    settle();
    pfc_log.delete();

    // one frame per lossless priority sets XOFF at once (limit below headroom)
    for (int side = 0; side < 2; side++) begin
      int p = side ? ph : pg;
      for (int port = 0; port < PORTS; port++) begin
        for (int e = PRIOS - 1; e >= 0; e--)
          if (lossless[port][e]) begin
            tag = new_tag();
            send(p, port, e, 200, 0, tag);
            wait_sent(p);
            t_arrival[side][port] = tag_cycle[tag];
            // request latency bound
            expect_request(p, port, e, 1, t_arrival[side][port], XOFF_LATENCY, "XOFF request latency", seen);
            break;
          end
      end
    end
    // a second priority of each port joins
    for (int side = 0; side < 2; side++) begin
      int p = side ? ph : pg;
      for (int port = 0; port < PORTS; port++)
        for (int e = 0; e < PRIOS; e++)
          if (lossless[port][e]) begin
            send(p, port, e, 300);
            break;
          end
    end
    wait_all_sent(XOFF_LATENCY + 4);
    for (int side = 0; side < 2; side++) begin
      int p = side ? ph : pg;
      for (int port = 0; port < PORTS; port++) begin
        check(pfc_last_xoff[p][port] == lossless[port],
              $sformatf("partition %0d port %0d XOFF state %h after both priorities, expected %h",
                        p, port, pfc_last_xoff[p][port], lossless[port]));
        reg_expect_value(port_address(p, port, PORT_XOFF), lossless[port], "PORT_XOFF");
      end
    end

    // refresh every PORT_REFRESH quanta of the port's own speed
    begin
      longint t0 = cycle;
      wait_cycles(5000);
      for (int side = 0; side < 2; side++) begin
        int p = side ? ph : pg;
        for (int port = 0; port < PORTS; port++) begin
          longint last = -1;
          int intervals = 0;
          real q = quantum_cycles(speeds[port]);
          // one quantum of prescaler phase, plus the round robin over four ports
          real lo = (real'(refresh[port]) - 1.0) * q - 2.0;
          real hi = real'(refresh[port]) * q + 6.0;
          foreach (pfc_log[k])
            if (pfc_log[k].part == p && pfc_log[k].port == port && pfc_log[k].cycle >= t0) begin
              if (last >= 0) begin
                real gap = real'(pfc_log[k].cycle - last);
                intervals++;
                if (gap < lo || gap > hi)
                  fail($sformatf("partition %0d port %0d refresh after %0.0f cycles, expected %0.0f..%0.0f",
                                 p, port, gap, lo, hi));
              end
              last = pfc_log[k].cycle;
              if (pfc_log[k].xoff != lossless[port])
                fail($sformatf("refresh of partition %0d port %0d carries XOFF %h", p, port, pfc_log[k].xoff));
            end
          check(intervals >= int'(3000.0 / (real'(refresh[port]) * q)),
                $sformatf("partition %0d port %0d: %0d refresh intervals in 5000 cycles", p, port, intervals));
        end
      end
    end

    // XON once the queues drain, then no more refreshes
    pfc_log.delete();
    for (int port = 0; port < PORTS; port++) pause(pg, port, 8'hFF, 0);
    begin
      longint t0 = cycle;
      wait_cycles(40);
      for (int port = 0; port < PORTS; port++)
        for (int e = 0; e < PRIOS; e++)
          if (lossless[port][e]) begin
            expect_request(pg, port, e, 0, t0, 40 + RELEASE_LAG + SCAN_PERIOD + XOFF_LATENCY, "XON after drain", seen);
            break;
          end
      wait_cycles(3000);
      foreach (pfc_log[k])
        if (pfc_log[k].part == pg && pfc_log[k].cycle > t0 + 40 + RELEASE_LAG + SCAN_PERIOD + 2 * XOFF_LATENCY)
          fail($sformatf("request for partition %0d port %0d after XON on every port", pg, pfc_log[k].port));
    end

    // clearing the lossless bit clears the XOFF state
    pfc_log.delete();
    reg_write(port_address(ph, 2, PORT_LOSSLESS), 8'h10);
    wait_cycles(WRITE_SETTLE);
    reg_expect_value(port_address(ph, 2, PORT_XOFF), 8'h10, "XOFF after the lossless bit cleared");
    for (int port = 0; port < PORTS; port++) pause(ph, port, 8'hFF, 0);
    drain();
    wait_cycles(SCAN_PERIOD + XOFF_LATENCY);
    for (int port = 0; port < PORTS; port++)
      reg_expect_value(port_address(ph, port, PORT_XOFF), 0, "PORT_XOFF after drain");

    // every port of every partition at each speed in turn: refresh interval in quanta of its own speed
    begin
      int unsigned every = 10;
      for (int p = 0; p < PARTS; p++)
        for (int port = 0; port < PORTS; port++) begin
          int e = (p + port) % PRIOS;
          reg_write(port_address(p, port, PORT_LOSSLESS), 8'(1 << e));
          reg_write(port_address(p, port, PORT_REFRESH), every);
          set_guaranteed(p, port, e, 1000);
          pause(p, port, 8'hFF, 16'hFFFF);
        end
      settle();
      for (int p = 0; p < PARTS; p++)
        for (int port = 0; port < PORTS; port++) send(p, port, (p + port) % PRIOS, 200);
      wait_all_sent(XOFF_LATENCY + 4);
      for (int round = 0; round < 4; round++) begin
        longint t0;
        longint span = 1400;
        for (int p = 0; p < PARTS; p++)
          for (int port = 0; port < PORTS; port++)
            reg_write(port_address(p, port, PORT_SPEED), (p + port + round) % 4);
        wait_cycles(500);
        pfc_log.delete();
        t0 = cycle;
        wait_cycles(int'(span));
        for (int p = 0; p < PARTS; p++)
          for (int port = 0; port < PORTS; port++) begin
            int unsigned speed = (p + port + round) % 4;
            real q = quantum_cycles(speed);
            real lo = (real'(every) - 1.0) * q - 2.0;
            real hi = real'(every) * q + 6.0;
            longint last = -1;
            int intervals = 0;
            foreach (pfc_log[k])
              if (pfc_log[k].part == p && pfc_log[k].port == port && pfc_log[k].cycle >= t0) begin
                if (last >= 0) begin
                  real gap = real'(pfc_log[k].cycle - last);
                  intervals++;
                  if (gap < lo || gap > hi)
                    fail($sformatf("partition %0d port %0d at speed %0d: refresh after %0.0f cycles, expected %0.0f..%0.0f",
                                   p, port, speed, gap, lo, hi));
                end
                last = pfc_log[k].cycle;
              end
            check(intervals >= int'(real'(span) / hi) - 1,
                  $sformatf("partition %0d port %0d at speed %0d: %0d refresh intervals in %0d cycles", p, port, speed,
                            intervals, span));
          end
      end
      for (int p = 0; p < PARTS; p++)
        for (int port = 0; port < PORTS; port++) pause(p, port, 8'hFF, 0);
      drain();
    end

    // lossless bits cleared while their XOFF is refreshed every quantum; the monitor holds every
    // request's xoff within its enable. The write lands at a different point of the refresh each time.
    begin
      int port = 3;
      reg_write(port_address(pg, port, PORT_SPEED), 3);
      reg_write(port_address(pg, port, PORT_REFRESH), 1);
      set_guaranteed(pg, port, 4, 10000);
      set_guaranteed(pg, port, 5, 10000);
      pause(pg, port, 8'h30, 16'hFFFF);
      reg_write(port_address(pg, port, PORT_LOSSLESS), 8'hF0);
      settle();
      send(pg, port, 4, 9000);
      send(pg, port, 5, 9000);
      wait_sent(pg, MODEL_LAG + XOFF_LATENCY);
      for (int k = 0; k < 12; k++) begin
        int after = 0;
        longint t_set = cycle;
        if (k > 0) reg_write(port_address(pg, port, PORT_LOSSLESS), 8'hF0);
        while (pfc_last_xoff[pg][port] != 8'h30 && cycle < t_set + 400) @(posedge clk);
        check(pfc_last_xoff[pg][port] == 8'h30,
              $sformatf("trial %0d: refreshed XOFF %h before the lossless write, expected 30", k, pfc_last_xoff[pg][port]));
        wait_cycles(k % 5);
        pfc_log.delete();
        reg_write(port_address(pg, port, PORT_LOSSLESS), 8'hC0);
        wait_cycles(SCAN_PERIOD + XOFF_LATENCY);
        foreach (pfc_log[j])
          if (pfc_log[j].part == pg && pfc_log[j].port == port && pfc_log[j].enable == 8'hC0) after++;
        check(after > 0 && pfc_last_xoff[pg][port] == 0,
              $sformatf("trial %0d: %0d requests after the lossless write, last XOFF %h", k, after, pfc_last_xoff[pg][port]));
      end
      reg_expect_value(port_address(pg, port, PORT_XOFF), 0, "PORT_XOFF after the lossless bits were cleared");
      pause(pg, port, 8'h30, 0);
      drain();
      reg_write(port_address(pg, port, PORT_LOSSLESS), 0);
      reg_write(port_address(pg, port, PORT_REFRESH), 16'h8000);
      set_guaranteed(pg, port, 4, 0);
      set_guaranteed(pg, port, 5, 0);
    end
    check_pool("pfc_gen end");
  endtask

  // PFC reception: pause bound, timer expiry, release by time 0

  int paused_leaving;
  longint paused_last;

  // descriptors of (p, port, prio) committed after cycle from
  function automatic void count_after(int p, int port, int prio, longint from, longint to);
    paused_leaving = 0;
    paused_last = -1;
    foreach (commit_log[k])
      if (commit_log[k].part == p && desc_port(commit_log[k].desc) % PORTS == port
          && desc_prio(commit_log[k].desc) == prio && commit_log[k].cycle > from && commit_log[k].cycle <= to) begin
        paused_leaving++;
        paused_last = commit_log[k].cycle;
      end
  endfunction

  function automatic longint first_commit(int p, int port, int prio, longint from);
    foreach (commit_log[k])
      if (commit_log[k].part == p && desc_port(commit_log[k].desc) % PORTS == port
          && desc_prio(commit_log[k].desc) == prio && commit_log[k].cycle > from) return commit_log[k].cycle;
    return -1;
  endfunction

  task automatic pause_record_at(int p, int port, logic [7:0] enable, int unsigned quanta, output longint at);
    at = cycle + 3;
    pause(p, port, enable, quanta, at);
    while (cycle <= at) @(posedge clk);
    for (int e = 0; e < PRIOS; e++)
      if (enable[e]) check(pfc_rx_cycle[p][port][e] == at, "PFC record not handed in at its cycle");
  endtask

  task automatic expect_expiry(int p, int port, int prio, longint t_record, int unsigned quanta, string label);
    real q = quantum_cycles(model.speed(p, port));
    longint lo = t_record + longint'((real'(quanta) - 1.0) * q) - 2;
    longint hi = t_record + longint'(real'(quanta) * q + 1.0) + PAUSE_STOP + PAUSE_DRAIN + 8;
    longint first;
    while (cycle < hi + 2) @(posedge clk);
    first = first_commit(p, port, prio, t_record + PAUSE_DRAIN);
    if (first < lo || first > hi)
      fail($sformatf("%s: priority %0d of partition %0d port %0d resumed at %0d, expected %0d..%0d",
                     label, prio, p, port, first - t_record, lo - t_record, hi - t_record));
  endtask

  task automatic test_pfc_rx();
    int back_classes[2] = '{5, 3};
    int pr = $urandom_range(PARTS - 1);
    int ps = pick_other(pr);
    longint t_record;
    int unsigned paused;
    note($sformatf("pfc_rx: partitions %0d and %0d", pr, ps));
    // the timed priorities are strict, so they leave as soon as their timers run out
    reg_write(port_address(pr, 1, PORT_SPEED), 2);
    reg_write(port_address(pr, 1, PORT_TSA), 8'h10);
    reg_write(port_address(pr, 0, PORT_SPEED), 0);
    reg_write(port_address(ps, 2, PORT_SPEED), 1);
    reg_write(port_address(ps, 2, PORT_TSA), 8'h02);
    settle();
    log_commits = 1;
    generator(pr, 1024, GEN_FEED, port_mask(1, 8'h50) | port_mask(0, 8'h01) | port_mask(3, 8'h80), 64, 512, 20);
    generator(ps, 1024, GEN_FEED, port_mask(2, 8'h0F), 64, 1518, 20);
    wait_cycles(600);

    // deq_ready high: the paused priority stops within the bound
    pause_record_at(pr, 1, 8'h10, 100, t_record);
    wait_cycles(200);
    count_after(pr, 1, 4, t_record, cycle);
    // pause bound, deq_ready high
    check(paused_leaving <= IN_FLIGHT, $sformatf("%0d descriptors of a paused priority left", paused_leaving));
    check(paused_leaving == 0 || paused_last <= t_record + PAUSE_DRAIN,
          $sformatf("a paused priority left %0d cycles after the record", paused_last - t_record));
    count_after(pr, 1, 6, t_record, cycle);
    check(paused_leaving > 20, "a priority that was not paused stopped too");
    reg_read(port_address(pr, 1, PORT_PAUSED), paused);
    check(paused == 8'h10, $sformatf("PORT_PAUSED %h while priority 4 is paused", paused));
    expect_expiry(pr, 1, 4, t_record, 100, "timer expiry at 50G");
    reg_expect_value(port_address(pr, 1, PORT_PAUSED), 0, "PORT_PAUSED after expiry");

    // deq_ready held low across the record, then released
    deq_mode[pr] = DEQ_LOW;
    wait_cycles(30);
    pause_record_at(pr, 1, 8'h10, 16'hFFFF, t_record);
    wait_cycles(60);
    deq_mode[pr] = DEQ_HIGH;
    wait_cycles(300);
    count_after(pr, 1, 4, t_record, cycle);
    // pause bound, deq_ready held low
    check(paused_leaving <= IN_FLIGHT,
          $sformatf("%0d descriptors of a priority paused under a held deq_ready left", paused_leaving));
    count_after(pr, 1, 4, t_record + 60 + PAUSE_DRAIN + 2 * IN_FLIGHT, cycle);
    check(paused_leaving == 0, "a paused priority kept leaving after deq_ready rose");
    count_after(pr, 1, 6, t_record + 60, cycle);
    check(paused_leaving > 20, "the other priority did not take the port while the strict one was paused");

    // time 0 releases at once
    pause_record_at(pr, 1, 8'h10, 0, t_record);
    wait_cycles(80);
    begin
      longint first = first_commit(pr, 1, 4, t_record);
      check(first > 0 && first <= t_record + PAUSE_STOP + PAUSE_DRAIN + 8,
            $sformatf("priority released by time 0 resumed %0d cycles after the record", first - t_record));
    end

    // timers on ports of other speeds, a later record overwrites an earlier one, enable bits select
    begin
      longint t_slow;
      longint t_fast;
      longint t_other;
      pause_record_at(pr, 0, 8'h01, 20, t_slow);
      pause_record_at(pr, 3, 8'h80, 200, t_fast);
      pause_record_at(ps, 2, 8'h06, 1000, t_other);
      wait_cycles(40);
      pause_record_at(ps, 2, 8'h02, 40, t_other);
      pause(ps, 2, 8'h00, 0);
      expect_expiry(pr, 0, 0, t_slow, 20, "timer expiry at 10G");
      expect_expiry(pr, 3, 7, t_fast, 200, "timer expiry at 100G");
      expect_expiry(ps, 2, 1, t_other, 40, "a later record overwrites the timer");
      count_after(ps, 2, 2, t_other + PAUSE_DRAIN, cycle);
      check(paused_leaving == 0, "priority 2 resumed although its 1000-quanta pause still runs");
      count_after(ps, 2, 3, t_other, cycle);
      check(paused_leaving > 0, "a priority outside the enable vector was paused");
      pause_record_at(ps, 2, 8'h04, 0, t_other);
    end

    // an ETS class back from a pause gets its share again; a paused class has no eligible priority,
    // so the refills while it waits leave its deficit at zero
    foreach (back_classes[n]) begin
      int back = back_classes[n];
      logic [7:0] fed = 8'(1 << back) | 8'h40;
      longint t_back;
      longint t_end;
      longint total;
      longint bytes;
      generator(pr, 1024, GEN_FEED, port_mask(1, fed), 64, 512, 20);
      for (int k = 0; n > 0 && k < 4000; k++) begin
        int others = 0;
        for (int e = 0; e < PRIOS; e++) if (!fed[e]) others += outstanding[counter_index(pr, 1, e)];
        if (others == 0) break;
        @(posedge clk);
      end
      wait_cycles(100);
      pause_record_at(pr, 1, 8'(1 << back), 50, t_back);
      wait_cycles(2000);
      t_back = first_commit(pr, 1, back, t_back + PAUSE_DRAIN);
      t_end = cycle;
      check(t_back > 0, $sformatf("priority %0d did not resume after its pause", back));
      if (t_back > 0) begin
        bytes = port_bytes(pr, 1, back, 24'hFAC688, t_back, t_end, total);
        // DWRR share after a pause; a short window also allows one quantum of 1536 bytes
        if (real'(bytes) < 0.48 * real'(total) - 2048.0 || real'(bytes) > 0.52 * real'(total) + 2048.0)
          fail($sformatf("ETS class %0d took %0d of %0d bytes after its pause, weight share 0.5", back, bytes, total));
      end
    end

    // records during core operation of another partition do not leak
    reg_expect_value(port_address(ps, 0, PORT_PAUSED), 0, "PORT_PAUSED of a port without records");

    // every partition: a record loads the timers of its own port only. Records go to ports 0, 1, 2, 3
    // and 0 again, each port with two priorities on a short time and the rest held, so every short timer
    // is followed by a record of another port that holds its priority
    begin
      int unsigned short_time = 40;
      reg_write(port_address(pr, 0, PORT_SPEED), 3);
      reg_write(port_address(pr, 1, PORT_SPEED), 3);
      reg_write(port_address(pr, 1, PORT_TSA), 0);
      reg_write(port_address(ps, 2, PORT_SPEED), 3);
      reg_write(port_address(ps, 2, PORT_TSA), 0);
      settle();
      commit_log.delete();
      for (int p = 0; p < PARTS; p++) generator(p, 1024, GEN_FEED, 32'hFFFF_FFFF, 64, 256, 3);
      wait_cycles(400);
      for (int round = 0; round < 4; round++) begin
        longint t_first = cycle + 3;
        for (int p = 0; p < PARTS; p++)
          for (int k = 0; k < 5; k++) begin
            pause_record_t r;
            logic [7:0] short_set = 8'h03 << (2 * ((k + round) % 4));
            r.port = k % 4;
            r.enable = (k < 4) ? 8'hFF : ~(8'h03 << (2 * (round % 4)));
            for (int e = 0; e < PRIOS; e++) r.times[16 * e +: 16] = short_set[e] ? 16'(short_time) : 16'hFFFF;
            r.at = t_first;
            pause_queue[p].push_back(r);
          end
        wait_cycles(int'(real'(short_time) * quantum_cycles(3)) + PAUSE_STOP + PAUSE_DRAIN + 200);
        for (int p = 0; p < PARTS; p++)
          for (int port = 0; port < PORTS; port++)
            for (int e = 2 * ((port + round) % 4); e < 2 * ((port + round) % 4) + 2; e++) begin
              longint t_record = pfc_rx_cycle[p][port][e];
              real q = quantum_cycles(model.speed(p, port));
              longint lo = longint'((real'(short_time) - 1.0) * q) - 2;
              // the two priorities resume together, so one may wait for the other's deficit
              longint hi = longint'(real'(short_time) * q) + PAUSE_STOP + PAUSE_DRAIN + 160;
              longint first = first_commit(p, port, e, t_record + PAUSE_DRAIN);
              if (first < 0)
                fail($sformatf("round %0d: partition %0d port %0d priority %0d did not resume, timer of %0d quanta",
                               round, p, port, e, short_time));
              else if (first - t_record < lo || first - t_record > hi)
                fail($sformatf("round %0d: partition %0d port %0d priority %0d resumed after %0d cycles, expected %0d..%0d",
                               round, p, port, e, first - t_record, lo, hi));
            end
        for (int p = 0; p < PARTS; p++)
          for (int port = 0; port < PORTS; port++) pause(p, port, 8'hFF, 0);
        wait_cycles(200);
        commit_log.delete();
      end
    end
    log_commits = 0;
    commit_log.delete();
    drain();
    check_pool("pfc_rx end");
  endtask

  // ETS: strict classes, DWRR shares, transmit shaper and its credit cap

  function automatic longint port_bytes(int p, int port, int tc_class, int unsigned tc_map, longint from, longint to,
                                        output longint total);
    longint sum = 0;
    total = 0;
    foreach (commit_log[k])
      if (commit_log[k].part == p && desc_port(commit_log[k].desc) % PORTS == port
          && commit_log[k].cycle >= from && commit_log[k].cycle < to) begin
        total += desc_length(commit_log[k].desc);
        if (tc_of(tc_map, desc_prio(commit_log[k].desc)) == tc_class) sum += desc_length(commit_log[k].desc);
      end
    return sum;
  endfunction

  // rate of a backlogged shaped port, measured from commit to commit
  task automatic check_rate(int p, int port, longint from, longint to, string label);
    longint first = -1;
    longint last = -1;
    longint bytes = 0;
    longint last_bytes = 0;
    real rate = shaper_bytes_per_cycle(model.port_reg[p][port][PORT_SHAPER_RATE]);
    real measured;
    foreach (commit_log[k])
      if (commit_log[k].part == p && desc_port(commit_log[k].desc) % PORTS == port
          && commit_log[k].cycle >= from && commit_log[k].cycle < to) begin
        if (first < 0) first = commit_log[k].cycle;
        last = commit_log[k].cycle;
        last_bytes = desc_length(commit_log[k].desc) + 20;
        bytes += last_bytes;
      end
    if (last <= first) begin
      fail($sformatf("%s: partition %0d port %0d sent nothing", label, p, port));
      return;
    end
    measured = real'(bytes - last_bytes) / real'(last - first);
    note($sformatf("%s: partition %0d port %0d %0.4f bytes/cycle, rate %0.4f", label, p, port, measured, rate));
    if (measured < 0.99 * rate || measured > 1.01 * rate)
      fail($sformatf("%s: partition %0d port %0d sends %0.4f bytes/cycle, shaper rate %0.4f", label, p, port,
                     measured, rate));
  endtask

  task automatic test_ets();
    int pe = $urandom_range(PARTS - 1);
    int ps = (pe + 1) % PARTS;
    int pj = (pe + 2) % PARTS;
    int pc = (pe + 3) % PARTS;
    int unsigned map0 = 0;
    int tc0[8] = '{0, 0, 1, 2, 6, 7, 3, 3};
    longint t0;
    longint t1;
    longint total;
    longint bytes;
    note($sformatf("ets: partitions %0d (ETS), %0d and %0d (shaper), %0d (credit cap)", pe, ps, pj, pc));
    for (int e = 0; e < PRIOS; e++) map0 |= tc0[e] << (3 * e);

    // port 0: strict classes 6 and 7, ETS 50/30/20 and a class of weight 0; port 1: 10/20/70
    reg_write(port_address(pe, 0, PORT_TC_MAP), map0);
    reg_write(port_address(pe, 0, PORT_TSA), 8'hC0);
    reg_write(port_address(pe, 0, PORT_ETS_BW_LO), 32'h00_14_1E_32);
    reg_write(port_address(pe, 0, PORT_ETS_BW_HI), 32'h0);
    reg_write(port_address(pe, 1, PORT_ETS_BW_LO), 32'h00_46_14_0A);
    for (int e = 0; e < PRIOS; e++) begin
      queue_len_lo[counter_index(pe, 0, e)] = (e == 2) ? 9000 : (e == 3) ? 64 : 64;
      queue_len_hi[counter_index(pe, 0, e)] = (e == 2) ? 9000 : (e == 3) ? 256 : 1518;
      queue_len_lo[counter_index(pe, 1, e)] = (e == 1) ? 9216 : 64;
      queue_len_hi[counter_index(pe, 1, e)] = (e == 1) ? 9216 : 1518;
    end

    // shaper: four ports of one partition at four speeds, two jumbo ports of another
    for (int port = 0; port < PORTS; port++) begin
      int unsigned speed = 3 - port;
      reg_write(port_address(ps, port, PORT_SPEED), speed);
      reg_write(port_address(ps, port, PORT_SHAPER_RATE), LINE_RATE[speed]);
      mac_rate[ps][port] = LINE_RATE[speed];
      mac_capacity[ps][port] = 2 * 1518 + 20 + IN_FLIGHT * (1518 + 20);
    end
    for (int port = 0; port < 2; port++) begin
      reg_write(port_address(pj, port, PORT_SPEED), 3 - port);
      reg_write(port_address(pj, port, PORT_MTU), 9216);
      reg_write(port_address(pj, port, PORT_SHAPER_RATE), LINE_RATE[3 - port]);
      for (int e = 0; e < 2; e++) begin
        queue_len_lo[counter_index(pj, port, e)] = 64;
        queue_len_hi[counter_index(pj, port, e)] = 9216;
      end
    end
    // credit cap: 25G port paused for long, then released
    reg_write(port_address(pc, 2, PORT_SPEED), 1);
    reg_write(port_address(pc, 2, PORT_SHAPER_RATE), LINE_RATE[1]);
    settle();

    log_commits = 1;
    deq_mode[ps] = DEQ_MAC;
    generator(pe, 1024, GEN_FEED, port_mask(0, 8'hCF) | port_mask(1, 8'h07), 64, 1518, 20);
    generator(ps, 1024, GEN_FEED, port_mask(0, 8'h03) | port_mask(1, 8'h03) | port_mask(2, 8'h03) | port_mask(3, 8'h03),
              64, 1518, 12);
    generator(pj, 1024, GEN_FEED, port_mask(0, 8'h03) | port_mask(1, 8'h03), 64, 9216, 8);
    generator(pc, 1024, GEN_FEED, port_mask(2, 8'h03), 1518, 1518, 16);
    pause(pc, 2, 8'hFF, 16'hFFFF, cycle + 400);
    wait_cycles(1500);

    // DWRR shares with mixed sizes, weight 0 and priority inside a class
    t0 = cycle;
    wait_cycles(6000);
    t1 = cycle;
    for (int tc = 0; tc < 3; tc++) begin
      real share = model.ets_share(pe, 0, 8'h07, tc);
      bytes = port_bytes(pe, 0, tc, map0, t0, t1, total);
      if (total == 0 || (real'(bytes) - share * real'(total)) > 0.02 * real'(total) + 9216.0
          || (share * real'(total) - real'(bytes)) > 0.02 * real'(total) + 9216.0)
        fail($sformatf("port 0 class %0d took %0d of %0d bytes, weight share %0.3f", tc, bytes, total, share));
    end
    bytes = port_bytes(pe, 0, 3, map0, t0, t1, total);
    check(bytes == 0, $sformatf("a class of weight 0 took %0d bytes while others were eligible", bytes));
    count_after(pe, 0, 0, t0, t1);
    check(paused_leaving == 0, "priority 0 served while priority 1 of its class was eligible");
    for (int tc = 0; tc < 3; tc++) begin
      real share = model.ets_share(pe, 1, 8'h07, tc);
      bytes = port_bytes(pe, 1, tc, 24'hFAC688, t0, t1, total);
      if (total == 0 || (real'(bytes) - share * real'(total)) > 0.02 * real'(total) + 9216.0
          || (share * real'(total) - real'(bytes)) > 0.02 * real'(total) + 9216.0)
        fail($sformatf("port 1 class %0d took %0d of %0d bytes, weight share %0.3f", tc, bytes, total, share));
    end

    // strict classes first: class 6, then class 7 above it
    generator(pe, 1024, GEN_FEED, port_mask(0, 8'hDF) | port_mask(1, 8'h07), 64, 1518, 20);
    wait_cycles(200);
    t0 = cycle;
    wait_cycles(1500);
    bytes = port_bytes(pe, 0, 6, map0, t0, cycle, total);
    check(total > 0 && bytes == total, $sformatf("strict class 6 took %0d of %0d bytes", bytes, total));
    generator(pe, 1024, GEN_FEED, port_mask(0, 8'hFF) | port_mask(1, 8'h07), 64, 1518, 20);
    wait_cycles(200);
    t0 = cycle;
    wait_cycles(1500);
    bytes = port_bytes(pe, 0, 7, map0, t0, cycle, total);
    check(total > 0 && bytes == total, $sformatf("strict class 7 took %0d of %0d bytes", bytes, total));
    generator(pe, 1024, GEN_FEED, port_mask(0, 8'h0F), 64, 1518, 20);
    wait_cycles(600);
    bytes = port_bytes(pe, 0, 0, map0, cycle - 200, cycle, total);
    check(bytes > 0, "ETS classes not served once the strict classes went idle");

    // credit cap after a long pause
    begin
      longint t_release;
      longint sent = 0;
      real rate = shaper_bytes_per_cycle(LINE_RATE[1]);
      real worst = 0.0;
      pause_record_at(pc, 2, 8'hFF, 0, t_release);
      wait_cycles(3000);
      foreach (commit_log[k])
        if (commit_log[k].part == pc && desc_port(commit_log[k].desc) % PORTS == 2 && commit_log[k].cycle > t_release) begin
          real excess;
          sent += desc_length(commit_log[k].desc) + 20;
          excess = real'(sent) - rate * real'(commit_log[k].cycle - t_release);
          if (excess > worst) worst = excess;
        end
      note($sformatf("credit cap: burst %0.0f bytes above the rate after a long pause", worst));
      // shaper credit cap after a long pause
      check(worst <= real'(1518 + 1518 + 20) + rate * real'(PAUSE_STOP + PAUSE_DRAIN),
            $sformatf("port burst %0.0f bytes above its rate after a long pause, cap one MTU plus one frame", worst));
      check(sent > 0, "the shaped port sent nothing after its pause");
    end

    // shaper rates with mixed sizes; one deq_ready stalling four ports
    for (int port = 0; port < PORTS; port++) check_rate(ps, port, cycle - 10000, cycle, "shaper, four ports");
    for (int port = 0; port < 2; port++) check_rate(pj, port, cycle - 10000, cycle, "shaper, jumbo frames");
    check(mac_stalls[ps] == 0,
          $sformatf("the MAC's transmit FIFOs of 2 MTU + 20 bytes held deq_ready low %0d times", mac_stalls[ps]));

    log_commits = 0;
    commit_log.delete();
    for (int i = 0; i < COUNTERS; i++) queue_len_lo[i] = 0;
    deq_mode[ps] = DEQ_HIGH;
    drain();

    // every partition, shapers off: port 0 with strict class 4 over ETS classes, port 1 with priorities
    // rotated onto other classes, port 2 with weights 1, 2 and 3 against jumbo frames, so that one refill
    // round adds many quanta at once
    begin
      int unsigned rotated = 0;
      int unsigned maps[PORTS];
      logic [7:0] fed[PORTS] = '{8'h52, 8'hC4, 8'h70, 8'h00};
      for (int e = 0; e < PRIOS; e++) rotated |= ((e + 6) % 8) << (3 * e);
      set_pool(MAX24, 7);
      for (int p = 0; p < PARTS; p++) begin
        for (int port = 0; port < PORTS; port++)
          if (model.port_reg[p][port][PORT_SHAPER_RATE] != 0)
            reg_write(port_address(p, port, PORT_SHAPER_RATE), 0);
        if (model.port_reg[p][0][PORT_TC_MAP] != port_reset_value(PORT_TC_MAP))
          reg_write(port_address(p, 0, PORT_TC_MAP), port_reset_value(PORT_TC_MAP));
        reg_write(port_address(p, 0, PORT_TSA), 8'h10);
        reg_write(port_address(p, 1, PORT_TC_MAP), rotated);
        reg_write(port_address(p, 2, PORT_ETS_BW_HI), 32'h0C_03_02_01);
        for (int e = 0; e < PRIOS; e++) begin
          queue_len_lo[counter_index(p, 2, e)] = MAX_LENGTH;
          queue_len_hi[counter_index(p, 2, e)] = MAX_LENGTH;
        end
      end
      settle();
      log_commits = 1;
      for (int p = 0; p < PARTS; p++)
        generator(p, 1024, GEN_FEED, port_mask(0, fed[0]) | port_mask(1, fed[1]) | port_mask(2, fed[2]), 64, 1518, 12);
      wait_cycles(1000);
      t0 = cycle;
      wait_cycles(3000);
      t1 = cycle;
      for (int p = 0; p < PARTS; p++) begin
        for (int port = 0; port < PORTS; port++) maps[port] = model.port_reg[p][port][PORT_TC_MAP];
        bytes = port_bytes(p, 0, 4, maps[0], t0, t1, total);
        check(total > 0 && bytes == total,
              $sformatf("partition %0d: strict class 4 took %0d of %0d bytes", p, bytes, total));
        for (int port = 1; port < 3; port++) begin
          logic [7:0] classes = 0;
          int longest = (port == 2) ? MAX_LENGTH : 1518;
          for (int e = 0; e < PRIOS; e++) if (fed[port][e]) classes[tc_of(maps[port], e)] = 1;
          for (int tc = 0; tc < 8; tc++) begin
            real share = model.ets_share(p, port, classes, tc);
            real slack;
            if (!classes[tc]) continue;
            bytes = port_bytes(p, port, tc, maps[port], t0, t1, total);
            // 2% of the bytes, one maximum frame and one quantum of the class
            slack = 0.02 * real'(total) + real'(longest)
                    + 128.0 * real'(ets_weight(model.port_reg[p][port][PORT_ETS_BW_LO],
                                               model.port_reg[p][port][PORT_ETS_BW_HI], tc));
            if (total == 0 || real'(bytes) - share * real'(total) > slack || share * real'(total) - real'(bytes) > slack)
              fail($sformatf("partition %0d port %0d class %0d took %0d of %0d bytes, weight share %0.3f", p, port, tc,
                             bytes, total, share));
          end
        end
      end
      log_commits = 0;
      commit_log.delete();
      for (int i = 0; i < COUNTERS; i++) queue_len_lo[i] = 0;
      drain();
    end

    // shaper credit from its cap at 100 Gb/s, with the cap near one frame's charge. After every slot the
    // credit is min(MTU, c - charge + 4 x rate), and the issues must follow that rule slot by slot.
    begin
      int port = 3;
      int unsigned rate = LINE_RATE[3];
      int unsigned mtus[2] = '{64, 100};
      int frames = 30;
      reg_write(port_address(pc, port, PORT_SHAPER_RATE), rate);
      foreach (mtus[r]) begin
        longint issued[$];
        int slots[$];
        longint credit = 256 * longint'(mtus[r]);
        int slot = 0;
        real measured;
        reg_write(port_address(pc, port, PORT_MTU), mtus[r]);
        pause(pc, port, 8'hFF, 16'hFFFF);
        settle();
        for (int k = 0; k < frames; k++) send(pc, port, 0, MIN_LENGTH);
        wait_sent(pc, 100);
        commit_log.delete();
        log_commits = 1;
        pause(pc, port, 8'hFF, 0);
        wait_cycles(frames * 8 + 200);
        log_commits = 0;
        foreach (commit_log[k])
          if (commit_log[k].part == pc && desc_port(commit_log[k].desc) % PORTS == port) issued.push_back(commit_log[k].cycle);
        commit_log.delete();

        while (slots.size() < frames) begin
          if (credit >= 0) begin
            slots.push_back(slot);
            credit -= 256 * (MIN_LENGTH + 20);
          end
          credit += 4 * rate;
          if (credit > 256 * longint'(mtus[r])) credit = 256 * longint'(mtus[r]);
          slot++;
        end
        if (issued.size() != frames) begin
          fail($sformatf("shaper at MTU %0d: %0d of %0d frames left", mtus[r], issued.size(), frames));
          continue;
        end
        measured = real'((frames - 1) * (MIN_LENGTH + 20)) / real'(issued[frames - 1] - issued[0]);
        note($sformatf("shaper at MTU %0d: %0.2f bytes/cycle, %0.2f expected", mtus[r], measured,
                       real'((frames - 1) * (MIN_LENGTH + 20)) / real'(4 * slots[frames - 1])));
        for (int k = 1; k < frames; k++)
          if (issued[k] - issued[0] != 4 * slots[k]) begin
            fail($sformatf("shaper at MTU %0d: frame %0d left %0d cycles after the first, credit rule gives %0d",
                           mtus[r], k, issued[k] - issued[0], 4 * slots[k]));
            break;
          end
      end
      reg_write(port_address(pc, port, PORT_SHAPER_RATE), 0);
      reg_write(port_address(pc, port, PORT_MTU), 1518);
      drain();
    end
    check_pool("ets end");
  endtask

  // random traffic with random deq_ready

  task automatic test_random_ready();
    int unsigned size = $urandom_range(400000, 60000);
    int unsigned alpha = $urandom_range(7);
    note($sformatf("random_ready: pool %0d alpha %0d", size, alpha));
    set_pool(size, alpha);
    for (int k = 0; k < 12; k++)
      set_guaranteed($urandom_range(PARTS - 1), $urandom_range(3), $urandom_range(7), $urandom_range(30000));
    reg_write(port_address($urandom_range(PARTS - 1), $urandom_range(3), PORT_SHAPER_RATE), LINE_RATE[3]);
    settle();
    for (int phase = 0; phase < 4; phase++) begin
      for (int p = 0; p < PARTS; p++) begin
        int kind = $urandom_range(3);
        generator(p, $urandom_range(1024, 200), GEN_RANDOM,
                  (kind == 0) ? port_mask($urandom_range(3), 8'hFF) : 32'hFFFF_FFFF,
                  64, (kind == 1) ? 9216 : (kind == 2) ? 256 : 1518);
        gen_mismatch[p] = (phase == 2) ? 40 : 0;
        deq_mode[p] = DEQ_RANDOM;
        deq_prob[p] = (phase == 3) ? $urandom_range(1023, 900) : $urandom_range(1000, 50);
      end
      wait_cycles(2500);
    end
    for (int p = 0; p < PARTS; p++) gen_mismatch[p] = 0;
    generators_off();
    // every commit's release returns
    for (int p = 0; p < PARTS; p++) begin
      deq_mode[p] = DEQ_RANDOM;
      deq_prob[p] = 300;
    end
    // the shaped port may hold a few hundred kilobytes at 14.7 bytes per cycle
    wait_cycles(500);
    drain(80000);
    check_pool("random_ready drained");
    reg_expect_value(top_address(POOL_USAGE), 0, "pool usage after random traffic");
    for (int p = 0; p < PARTS; p++) begin
      reg_expect(part_address(p, MISMATCH_DROPS), "MISMATCH_DROPS after random traffic");
      for (int port = 0; port < PORTS; port++) reg_expect(port_address(p, port, PORT_DROPS), "PORT_DROPS after random traffic");
    end
    for (int k = 0; k < 12; k++)
      reg_expect_value(port_address($urandom_range(PARTS - 1), $urandom_range(3), COUNTER + $urandom_range(7)), 0,
                       "counter after random traffic");

    // every queue of every partition is empty again and takes a frame
    begin
      int tags[$];
      for (int p = 0; p < PARTS; p++)
        for (int q = 0; q < QUEUES; q++) begin
          int tag = new_tag();
          send(p, q / PRIOS, q % PRIOS, MIN_LENGTH, 0, tag);
          tags.push_back(tag);
        end
      wait_all_sent(MODEL_LAG + 4);
      foreach (tags[k]) expect_tag(tags[k], 1, "a frame for every queue after random traffic");
      drain();
      check_pool("random_ready end");
    end
  endtask

  // pool: threshold reach, over-full pool, alpha at its maximum

  task automatic test_pool();
    int ptrig = $urandom_range(PARTS - 1);
    int unsigned pool = 2000;
    int boundary[PARTS];
    int result;
    foreach (boundary[p]) boundary[p] = 0;
    note($sformatf("pool: trigger partition %0d", ptrig));
    set_pool(pool, 3);
    settle();
    for (int held = 0; held < 2; held++) begin
      for (int k = -1; k <= 12; k++) begin
        int tags[PARTS];
        longint t_trigger;
        // the trigger's queue is paused so its bytes stay in the pool for the whole round
        pause(ptrig, 0, 8'h01, 16'hFFFF);
        for (int p = 0; p < PARTS; p++) deq_mode[p] = held ? DEQ_LOW : DEQ_HIGH;
        wait_cycles(20);
        t_trigger = cycle + 4;
        if (k >= 0) send(ptrig, 0, 0, 1000, t_trigger, 0);
        for (int p = 0; p < PARTS; p++) begin
          tags[p] = 0;
          if (p == ptrig && k <= 0) continue;
          tags[p] = new_tag();
          send(p, 1, 2, 1500, t_trigger + ((k < 0) ? 0 : k), tags[p]);
        end
        wait_all_sent(MODEL_LAG + 2);
        for (int p = 0; p < PARTS; p++) begin
          if (tags[p] == 0) continue;
          tag_result(tags[p], result);
          if (k >= 0 && tag_cycle[tags[p]] != t_trigger + k)
            fail($sformatf("probe of partition %0d handed over at %0d, planned %0d", p, tag_cycle[tags[p]], t_trigger + k));
          // threshold reach: every partition's bound reflects an admission bound 8 cycles
          if (k >= THRESHOLD_LAG && result)
            fail($sformatf("partition %0d admitted 1500 bytes %0d cycles after the pool fell to %0d", p, k, pool - 1000));
          if (k < 0 && !result) fail($sformatf("partition %0d dropped 1500 bytes against a threshold of %0d", p, pool));
          if (result && k >= 0 && boundary[p] < k + 1) boundary[p] = k + 1;
        end
        pause(ptrig, 0, 8'h01, 0);
        drain(2000);
      end
      $display("pool: deq_ready %s, probes admitted up to offset %0d..%0d", held ? string'("held low") : string'("high"),
               min_of(boundary) - 1, max_of(boundary) - 1);
      foreach (boundary[p]) boundary[p] = 0;
    end
    check_pool("threshold reach");

    // over-full pool: free clamps at zero
    reg_write(port_address(ptrig, 2, COUNTER + 1), 50000);
    reg_write(port_address((ptrig + 1) % PARTS, 3, COUNTER + 6), 30000);
    set_pool(20000, 7);
    settle();
    check_pool("over-full pool");
    reg_expect_value(top_address(POOL_THRESHOLD), 0, "POOL_THRESHOLD of an over-full pool");
    begin
      int tag = new_tag();
      int tag2 = new_tag();
      set_guaranteed(ptrig, 1, 4, 100);
      pause(ptrig, 1, 8'h10, 16'hFFFF);
      settle();
      send(ptrig, 1, 4, 100, 0, tag);
      send(ptrig, 1, 4, 64, 0, tag2);
      wait_sent(ptrig);
      // threshold and XOFF arithmetic wrap, over-full pool
      expect_tag(tag, 1, "arrival bound G, pool over-full");
      expect_tag(tag2, 0, "arrival over G, pool over-full");
      pause(ptrig, 1, 8'h10, 0);
    end
    drain();
    reg_write(port_address(ptrig, 2, COUNTER + 1), 0);
    reg_write(port_address((ptrig + 1) % PARTS, 3, COUNTER + 6), 0);
    set_guaranteed(ptrig, 1, 4, 0);

    // alpha at its maximum with a large free pool: T saturates
    set_pool(MAX24, 7);
    settle();
    reg_expect_value(top_address(POOL_THRESHOLD), MAX24, "POOL_THRESHOLD at alpha 7");
    begin
      int pq = (ptrig + 2) % PARTS;
      int tag = new_tag();
      int tag2 = new_tag();
      set_guaranteed(pq, 0, 7, MAX24);
      reg_write(port_address(pq, 0, COUNTER + 7), MAX24 - 100);
      pause(pq, 0, 8'h80, 16'hFFFF);
      settle();
      send(pq, 0, 7, 64, 0, tag);
      send(pq, 0, 7, 64, 0, tag2);
      wait_sent(pq);
      // threshold and XOFF arithmetic wrap, alpha max
      expect_tag(tag, 1, "arrival below the saturated limit");
      expect_tag(tag2, 0, "arrival over the saturated limit");
      reg_expect_value(port_address(pq, 0, COUNTER + 7), MAX24 - 36, "counter near saturation");
      // usage saturates at 2^24 - 1 per partition
      set_guaranteed(pq, 0, 7, 0);
      reg_write(port_address(pq, 1, COUNTER + 0), 5000000);
      settle();
      reg_expect_value(part_address(pq, SHARED_USAGE), MAX24, "saturated partition usage");
      reg_expect(top_address(POOL_USAGE), "pool usage with a saturated partition");
      reg_expect_value(top_address(POOL_THRESHOLD), 0, "threshold of a pool taken by a saturated partition");
      pause(pq, 0, 8'h80, 0);
      wait_cycles(100);
      reg_write(port_address(pq, 0, COUNTER + 7), 0);
      reg_write(port_address(pq, 1, COUNTER + 0), 0);
      drain();
      resync_counters();
    end
    check_pool("pool end");
  endtask

  function automatic int min_of(int values[PARTS]);
    int m = values[0];
    foreach (values[k]) if (values[k] < m) m = values[k];
    return m;
  endfunction

  function automatic int max_of(int values[PARTS]);
    int m = values[0];
    foreach (values[k]) if (values[k] > m) m = values[k];
    return m;
  endfunction

  // registers: reset values, read/write, read-only and unmapped addresses

  // one register: reset value, all ones and a random pattern read back, then the old value restored
  task automatic register_check(int unsigned addr, bit deep, string label);
    int unsigned pattern;
    int unsigned saved;
    int unsigned offset = addr & 8'hFF;
    bit port_reg = (addr & 12'hFFF) >= 12'h100;
    bit headroom_reg = port_reg && (offset == PORT_SPEED || offset == PORT_CABLE || offset == PORT_MTU);
    if (reg_kind(addr) != REG_RW) begin
      reg_write(addr, $urandom());
      reg_expect(addr, {label, ", read-only after a write"});
      return;
    end
    void'(model.expected_read(addr, saved));
    if (!(port_reg && (offset == PORT_ETS_BW_LO || offset == PORT_ETS_BW_HI))) begin
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, {label, ", all ones"});
    end
    if (deep) begin
      pattern = $urandom();
      if (port_reg && (offset == PORT_ETS_BW_LO || offset == PORT_ETS_BW_HI))
        pattern = {8'($urandom_range(100)), 8'($urandom_range(100)), 8'($urandom_range(100)), 8'($urandom_range(100))};
      reg_write(addr, pattern);
      reg_expect(addr, {label, ", pattern"});
      if (headroom_reg) begin
        wait_cycles(HEADROOM_LATENCY + 4);
        reg_expect(addr - offset + PORT_HEADROOM, "H after a headroom register write");
        reg_expect(addr - offset + PORT_DESC_XOFF, "D after a headroom register write");
      end
      if (port_reg && offset >= COUNTER) begin
        wait_cycles(THRESHOLD_LATENCY);
        reg_expect(addr & 16'hF000 | SHARED_USAGE, "usage after a counter or limit write");
      end
    end
    reg_write(addr, saved);
    if (headroom_reg) wait_cycles(HEADROOM_LATENCY + 4);
  endtask

  // reset values of every register of the partition, then read/write behaviour, deep on one port
  task automatic register_sweep(int p, int deep_port, bit all_ports);
    for (int word = 0; word < 5; word++) begin
      reg_expect(part_address(p, word), $sformatf("partition %0d word %0d reset value", p, word));
      register_check(part_address(p, word), 1, "partition word");
    end
    for (int port = 0; port < PORTS; port++) begin
      if (!all_ports && port != deep_port) continue;
      for (int offset = 0; offset < 8'h28; offset++)
        reg_expect(port_address(p, port, offset), $sformatf("partition %0d port %0d offset %h reset value", p, port, offset));
      for (int offset = 0; offset < 8'h28; offset++) begin
        bit deep = port == deep_port;
        if (!deep && offset > PORT_ETS_BW_HI && offset != COUNTER + port && offset != GUARANTEED + 7 - port) continue;
        if (deep && offset >= COUNTER && (offset % PRIOS) != (p + port) % PRIOS && (offset % PRIOS) != 7 - port) begin
          if (offset < GUARANTEED || offset >= QUEUE_DEPTH) begin
            reg_write(port_address(p, port, offset), 32'hFFFF_FFFF);
            reg_expect(port_address(p, port, offset), "counter all ones");
            reg_write(port_address(p, port, offset), 0);
          end
          continue;
        end
        register_check(port_address(p, port, offset), deep, $sformatf("partition %0d port %0d offset %h", p, port, offset));
      end
      reg_expect_value(port_address(p, port, PORT_PAUSED), 0, "PORT_PAUSED without records");
    end
    // unmapped addresses read zero and ignore writes
    for (int k = 0; k < 3; k++) begin
      int unsigned word = (k == 0) ? $urandom_range(12'h0FF, 5)
                        : (k == 1) ? 12'h100 * $urandom_range(4, 1) + $urandom_range(8'hFF, 8'h28)
                        : $urandom_range(12'hFFF, 12'h500);
      reg_write(part_address(p, word), 32'hFFFF_FFFF);
      reg_expect_value(part_address(p, word), 0, "unmapped partition address");
    end
  endtask

  task automatic test_registers();
    int pa = $urandom_range(PARTS - 1);
    int pb = pick_other(pa);
    int unsigned data;
    note($sformatf("registers: full sweep of partitions %0d and %0d", pa, pb));
    // top registers
    for (int word = 0; word < 5; word++) reg_expect(top_address(word), "top reset value");
    reg_write(top_address(TOP_ID), 32'h1234_5678);
    reg_expect(top_address(TOP_ID), "TOP_ID after a write");
    reg_write(top_address(POOL_SIZE), 32'hFFFF_FFFF);
    reg_expect(top_address(POOL_SIZE), "POOL_SIZE all ones");
    reg_expect(top_address(POOL_THRESHOLD), "POOL_THRESHOLD after POOL_SIZE");
    for (int a = 0; a < 8; a++) begin
      reg_write(top_address(POOL_ALPHA), a | 32'hFFFF_FFF8);
      wait_cycles(THRESHOLD_LATENCY);
      reg_expect(top_address(POOL_ALPHA), "POOL_ALPHA");
      reg_expect(top_address(POOL_THRESHOLD), $sformatf("POOL_THRESHOLD at alpha %0d", a));
    end
    reg_write(top_address(POOL_SIZE), 12345);
    reg_write(top_address(POOL_USAGE), 32'hFFFF_FFFF);
    reg_write(top_address(POOL_THRESHOLD), 32'hFFFF_FFFF);
    reg_expect(top_address(POOL_USAGE), "POOL_USAGE after a write");
    reg_expect(top_address(POOL_THRESHOLD), "POOL_THRESHOLD after a write");
    for (int k = 0; k < 4; k++) begin
      int unsigned word = $urandom_range(12'hFFF, 5);
      reg_write(top_address(word), $urandom());
      reg_expect_value(top_address(word), 0, "unmapped top address");
    end
    for (int select = 9; select < 16; select += 3) begin
      reg_write((select << 12) | $urandom_range(12'hFFF), 32'hFFFF_FFFF);
      reg_expect_value((select << 12) | $urandom_range(12'hFFF), 0, "unmapped select");
    end
    set_pool(24'h40_0000, 3);

    // every partition: identity, one register each, and its own usage
    for (int p = 0; p < PARTS; p++) begin
      reg_expect(part_address(p, PART_ID), "PART_ID");
      reg_write(port_address(p, p % PORTS, PORT_PAUSE_QUANTA), 16'h1000 + p);
      reg_write(port_address(p, p % PORTS, COUNTER + p), 1000 * (p + 1));
    end
    wait_cycles(THRESHOLD_LATENCY);
    for (int p = 0; p < PARTS; p++) begin
      reg_expect(port_address(p, p % PORTS, PORT_PAUSE_QUANTA), "per-partition register");
      reg_expect(part_address(p, SHARED_USAGE), "per-partition usage");
    end
    reg_expect(top_address(POOL_USAGE), "POOL_USAGE over eight partitions");
    reg_expect(top_address(POOL_THRESHOLD), "POOL_THRESHOLD over eight partitions");
    for (int p = 0; p < PARTS; p++) reg_write(port_address(p, p % PORTS, COUNTER + p), 0);


    register_sweep(pa, $urandom_range(3), 1);
    register_sweep(pb, $urandom_range(3), 0);

    // every port of every partition: its class map and one guaranteed limit, the priority rotating so
    // that the eight partitions together cover every queue index
    for (int p = 0; p < PARTS; p++) begin
      for (int word = 0; word < 5; word++) reg_expect(part_address(p, word), $sformatf("partition %0d word %0d", p, word));
      for (int port = 0; port < PORTS; port++) begin
        int prio = (p + 3 * port) % PRIOS;
        reg_write(port_address(p, port, PORT_TC_MAP), $urandom());
        reg_expect(port_address(p, port, PORT_TC_MAP), "PORT_TC_MAP on every port");
        reg_write(port_address(p, port, GUARANTEED + prio), $urandom_range(MAX24, 1));
        reg_expect(port_address(p, port, GUARANTEED + prio), "GUARANTEED on every port");
        reg_expect(port_address(p, port, PORT_TC_MAP), "PORT_TC_MAP after a limit write");
        reg_write(port_address(p, port, PORT_TC_MAP), port_reset_value(PORT_TC_MAP));
        set_guaranteed(p, port, prio, 0);
      end
    end
    wait_cycles(THRESHOLD_LATENCY);
    wait_cycles(THRESHOLD_LATENCY);
    check_pool("registers end");
  endtask

  // core reset

  task automatic random_traffic(int cycles);
    for (int p = 0; p < PARTS; p++) begin
      generator(p, $urandom_range(1024, 300), GEN_RANDOM, 32'hFFFF_FFFF, 64, 1518);
      deq_mode[p] = DEQ_RANDOM;
      deq_prob[p] = $urandom_range(900, 100);
    end
    wait_cycles(cycles);
  endtask

  // registers back at their reset values after a core reset
  task automatic expect_reset_values(string label);
    for (int k = 0; k < 6; k++) begin
      int p = $urandom_range(PARTS - 1);
      int port = $urandom_range(3);
      reg_expect(port_address(p, port, $urandom_range(PORT_ETS_BW_HI)), label);
      reg_expect(port_address(p, port, GUARANTEED + $urandom_range(7)), label);
      reg_expect_value(port_address(p, port, QUEUE_DEPTH + $urandom_range(7)), 0, label);
      reg_expect_value(port_address(p, port, PORT_PAUSED), 0, label);
      reg_expect_value(port_address(p, port, PORT_XOFF), 0, label);
    end
    reg_expect(top_address(POOL_SIZE), label);
    reg_expect(top_address(POOL_ALPHA), label);
    check_pool(label);
  endtask

  // arrival held on the bus through the reset, handed over in the first cycle arr_ready is high
  task automatic first_cycle_arrival(int p, string label);
    int tag = new_tag();
    longint rise_cycle;
    while (rst_n || reset_edges < RESET_QUIET_EDGE) @(posedge clk);
    gen_prob[p] = 0;
    clear_bus(8'(1 << p));
    send(p, 0, 0, 64, 0, tag);
    while (!rst_n) @(posedge clk);
    rise_cycle = cycle;
    wait_sent(p, 1);
    check(tag_cycle[tag] >= rise_cycle && tag_cycle[tag] <= rise_cycle + READY_LATENCY,
          $sformatf("%s: arrival handed over %0d cycles after rst_n rose", label, tag_cycle[tag] - rise_cycle));
    check(tag_cycle[tag] == first_ready[p], $sformatf("%s: handed over at %0d, arr_ready first high at %0d", label,
                                                      tag_cycle[tag], first_ready[p]));
    expect_tag(tag, 1, label);
  endtask

  // the bus is cleared once arr_ready is low, so nothing arrives after the reset
  task automatic quiet_after_reset();
    while (rst_n || reset_edges < RESET_QUIET_EDGE) @(posedge clk);
    generators_off();
    clear_bus(8'hFF);
  endtask

  // withdraws what waits on the bus; the hold spans a whole falling edge
  task automatic clear_bus(logic [7:0] parts);
    for (int p = 0; p < PARTS; p++) if (parts[p]) arr_hold[p] = 1;
    @(posedge clk);
    @(posedge clk);
    for (int p = 0; p < PARTS; p++) if (parts[p]) arr_hold[p] = 0;
  endtask

  task automatic test_reset_core();
    int unsigned data;
    int transfer;
    int held[2] = '{0, 0};
    int completed[2] = '{0, 0};
    realtime t_req;
    longint window_start;
    longint window_end;
    note("reset_core: core reset in mid-traffic");
    set_pool(300000, 4);
    reg_write(port_address(2, 1, PORT_MTU), 9000);
    reg_write(port_address(5, 3, GUARANTEED + 2), 7777);
    settle();
    random_traffic(1500);
    // pause records during the reset are ignored
    fork
      core_reset(40, 0.37);
      quiet_after_reset();
      begin
        wait_cycles(12);
        for (int p = 0; p < PARTS; p++) pause(p, p % PORTS, 8'hFF, 16'hFFFF);
      end
    join
    for (int p = 0; p < PARTS; p++) deq_mode[p] = DEQ_HIGH;
    for (int k = 0; k < READY_LATENCY + 30; k++) begin
      @(posedge clk);
      // queues empty after a core reset
      if (deq_valid != 0) begin
        fail($sformatf("deq_valid %b after a core reset with no arrivals", deq_valid));
        break;
      end
    end
    expect_reset_values("after a core reset in traffic");

    // an arrival and a register access in the first cycle after the reset ends, minimum length
    random_traffic(800);
    fork
      core_reset(CORE_RESET_MIN, 0.71);
      first_cycle_arrival(3, "arrival in the first cycle after a minimum core reset");
      begin
        while (rst_n) @(posedge clk);
        while (!rst_n) @(posedge mgmt_clk);
        reg_read(top_address(TOP_ID), data);
        check(data == TOP_ID_VALUE, $sformatf("TOP_ID %h read in the first cycle after a core reset", data));
        reg_write(part_address(6, XON_DELTA), 4444);
        reg_expect(part_address(6, XON_DELTA), "write in the first cycle after a core reset");
      end
    join
    drain();
    expect_reset_values("after a minimum core reset");

    // core reset during a register read or write, swept over its register cycles
    begin
      realtime t0 = $realtime;
      reg_read(top_address(TOP_ID), data);
      transfer = int'(($realtime - t0) / 10.0) + 2;
      note($sformatf("register transfer takes %0d register cycles", transfer - 2));
    end
    for (int we = 0; we < 2; we++)
      for (int k = 0; k <= transfer; k++) begin
        int p = (k + we) % PARTS;
        int unsigned addr = (k % 3 == 2) ? top_address(POOL_SIZE) : part_address(p, XON_DELTA);
        int unsigned prior = 12000 + k;
        int unsigned value = 20000 + k;
        int unsigned reset_value = (k % 3 == 2) ? 24'h40_0000 : 3072;
        int unsigned rdata;
        bit ok;
        realtime t_start;
        realtime t_ack;
        realtime t_fall;
        string timing;
        reg_write(addr, prior);
        fork
          begin
            @(posedge mgmt_clk);
            t_start = $realtime;
            reg_access(we, addr, value, rdata, ok, 5000);
          end
          begin
            @(posedge mgmt_clk);
            #(10.0 * k + 2.3);
            core_reset(CORE_RESET_MIN, 0.13);
          end
        join
        write_open = 0;
        t_ack = last_ack_time;
        t_fall = last_ack_fall;
        // an acknowledge up to the first register edge of the reset carries the transfer from before it
        if (t_ack > core_first_mgmt_edge) held[we]++;
        else completed[we]++;
        timing = $sformatf("request at %0.1f ns, rst_n low %0.1f..%0.1f ns, first register edge %0.1f ns, reg_ack %0.1f..%0.1f ns",
                           t_start, core_fall_time, core_rise_time, core_first_mgmt_edge, t_ack, t_fall);
        // core reset during a register read: a transfer that meets the reset is held until it ends
        if (!ok) fail("transfer lost in a core reset");
        else if (we == 0) begin
          if (t_ack > core_first_mgmt_edge && rdata != reset_value)
            fail($sformatf("read meeting a core reset at cycle %0d returns %h, expected the reset value %h (%s)", k, rdata,
                           reset_value, timing));
          if (t_ack <= core_first_mgmt_edge && rdata != prior)
            fail($sformatf("read acknowledged before a core reset returns %h, expected %h (%s)", rdata, prior, timing));
        end else begin
          reg_read(addr, rdata);
          if (t_ack > core_first_mgmt_edge && rdata != value)
            fail($sformatf("write meeting a core reset at cycle %0d left %h, expected %h (%s)", k, rdata, value, timing));
          if (t_fall < core_fall_time && rdata != reset_value)
            fail($sformatf("write completed before a core reset left %h, expected the reset value (%s)", rdata, timing));
          if (rdata == value) model.write(addr, value);
        end
        reg_write(addr, reset_value);
      end
    note($sformatf("core reset sweep: reads %0d held, %0d done before; writes %0d held, %0d done before",
                   held[0], completed[0], held[1], completed[1]));
    check(held[0] > 0 && held[1] > 0 && completed[0] > 0 && completed[1] > 0,
          "the core reset sweep missed the held or the completed case");
    drain();
    expect_reset_values("after the register sweep");

    // a core reset clears the quanta prescalers: ports 0 and 2 run at other speeds before it and at the
    // reset speed after it, where both count every quantum in the same cycle. With a refresh of one
    // quantum their requests then come in pairs, one cycle apart at most for the round robin
    for (int p = 0; p < PARTS; p++) begin
      reg_write(port_address(p, 0, PORT_SPEED), 1);
      reg_write(port_address(p, 2, PORT_SPEED), 0);
    end
    wait_cycles(300);
    core_reset(CORE_RESET_MIN, 0.3);
    wait_cycles(READY_LATENCY + 4);
    set_pool(0, 3);
    for (int p = 0; p < PARTS; p++)
      for (int port = 0; port < PORTS; port += 2) begin
        reg_write(port_address(p, port, PORT_LOSSLESS), 8'h02);
        reg_write(port_address(p, port, PORT_REFRESH), 1);
        set_guaranteed(p, port, 1, 1000);
        pause(p, port, 8'hFF, 16'hFFFF);
      end
    settle();
    for (int p = 0; p < PARTS; p++)
      for (int port = 0; port < PORTS; port += 2) send(p, port, 1, 200);
    wait_all_sent(100);
    pfc_log.delete();
    window_start = cycle;
    wait_cycles(400);
    window_end = cycle;
    for (int p = 0; p < PARTS; p++) begin
      longint seen[2][$];
      foreach (pfc_log[k])
        if (pfc_log[k].part == p && pfc_log[k].port % 2 == 0) seen[pfc_log[k].port / 2].push_back(pfc_log[k].cycle);
      check(seen[0].size() >= 60 && seen[1].size() >= 60,
            $sformatf("partition %0d: %0d and %0d refresh requests of ports 0 and 2 in 400 cycles", p, seen[0].size(),
                      seen[1].size()));
      for (int side = 0; side < 2; side++)
        foreach (seen[side][k]) begin
          bit paired = 0;
          // a request at either end of the window may have its partner just outside it
          if (seen[side][k] <= window_start + 1 || seen[side][k] >= window_end - 1) continue;
          foreach (seen[1 - side][j])
            if (seen[1 - side][j] >= seen[side][k] - 1 && seen[1 - side][j] <= seen[side][k] + 1) paired = 1;
          if (!paired) begin
            fail($sformatf("partition %0d: refresh of port %0d at %0d without one of port %0d beside it",
                           p, 2 * side, seen[side][k], 2 - 2 * side));
            break;
          end
        end
    end
    for (int p = 0; p < PARTS; p++)
      for (int port = 0; port < PORTS; port += 2) pause(p, port, 8'hFF, 0);
    drain();

    // H is back at the reset settings' value right after a core reset, also for the port whose MTU
    // was written last before it. The read reaches the partition about 30 cycles after rst_n rises.
    // The engine recomputes the ports in order, so ports 2 and 3 are still waiting for it then.
    for (int p = 0; p < PARTS; p++)
      for (int port = 2; port < PORTS; port++) begin
        reg_write(port_address(p, port, PORT_MTU), 9000);
        wait_cycles(HEADROOM_LATENCY + 4);
        core_reset(CORE_RESET_MIN, 0.3);
        wait_cycles(12);
        reg_expect(port_address(p, port, PORT_HEADROOM), "H right after a core reset");
      end
    wait_cycles(HEADROOM_LATENCY);
    expect_reset_values("after the resets behind MTU writes");
  endtask

  // register reset, and both resets together

  task automatic mgmt_reset(int length);
    mgmt_rst_n = 0;
    repeat (length) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1;
  endtask

  task automatic test_reset_mgmt();
    int transfer;
    int unsigned data;
    note("reset_mgmt: register reset during transfers");
    begin
      realtime t0 = $realtime;
      reg_read(top_address(TOP_ID), data);
      transfer = int'(($realtime - t0) / 10.0) + 2;
    end
    for (int we = 0; we < 2; we++)
      for (int k = 0; k <= transfer; k++) begin
        int p = (k + 3 * we) % PARTS;
        int unsigned addr = part_address(p, XON_DELTA);
        int unsigned prior = 1000 + k;
        int unsigned value = 5000 + k;
        int unsigned rdata;
        bit ok;
        reg_write(addr, prior);
        fork
          reg_access(we, we ? addr : part_address(p, PART_ID), value, rdata, ok, 500);
          begin
            @(posedge mgmt_clk);
            #(10.0 * k + 2.7);
            mgmt_reset(MGMT_RESET_MIN);
          end
        join
        if (reg_req) begin
          @(posedge mgmt_clk);
          reg_req <= 0;
        end
        // an access in the first cycle after the register reset ends
        reg_read(top_address(TOP_ID), rdata);
        check(rdata == TOP_ID_VALUE, $sformatf("read after a register reset at cycle %0d returns %h", k, rdata));
        reg_read(addr, rdata);
        if (we) begin
          check(rdata == prior || rdata == value,
                $sformatf("write meeting a register reset at cycle %0d left %h, expected %h or %h", k, rdata, prior, value));
          model.write(addr, rdata);
        end else check(rdata == prior, $sformatf("read meeting a register reset changed the register to %h", rdata));
      end

    // a write pending when both resets fall is not applied after them, so the register keeps its
    // reset value. rst_n falls at steps across the transfer and mgmt_rst_n follows while it is low.
    // each reset falls 0.3 ns after a clk edge, which is never on a mgmt_clk edge
    for (int k = 0; k < 34; k++) begin
      int p = k % PARTS;
      int unsigned addr = part_address(p, XON_DELTA);
      int unsigned rdata;
      bit ok;
      realtime t_start;
      fork
        reg_access(1, addr, 9000 + k, rdata, ok, 500);
        begin
          @(posedge mgmt_clk);
          t_start = $realtime;
          #(2.5 * (k % 17));
          fork
            core_reset(CORE_RESET_MIN, 0.3);
            begin
              wait (!rst_n);
              #(k < 17 ? 4.0 : 16.0);
              mgmt_reset(MGMT_RESET_MIN);
            end
          join
        end
      join
      write_open = 0;
      reg_read(addr, rdata);
      check(rdata == 3072,
            $sformatf("write of %h pending at both resets left %0d (request at %0.1f ns, rst_n low %0.1f..%0.1f ns)",
                      addr, rdata, t_start, core_fall_time, core_rise_time));
    end

    // both resets together at minimum length from a random state
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 6; k++) begin
        int p = $urandom_range(PARTS - 1);
        int port = $urandom_range(3);
        reg_write(port_address(p, port, $urandom_range(PORT_ETS_BW_HI)), $urandom());
        reg_write(port_address(p, port, GUARANTEED + $urandom_range(7)), $urandom());
      end
      set_pool($urandom_range(MAX24), $urandom_range(7));
      random_traffic(600 + $urandom_range(600));
      fork
        begin
          @(negedge mgmt_clk);
          #(1.3 + 0.4 * round);
          fork
            core_reset(CORE_RESET_MIN, -1.0);
            mgmt_reset(MGMT_RESET_MIN);
          join
        end
        first_cycle_arrival(round, "arrival in the first cycle after both resets");
        begin
          while (mgmt_rst_n) @(posedge mgmt_clk);
          while (!mgmt_rst_n) @(posedge mgmt_clk);
          reg_read(top_address(TOP_ID), data);
          check(data == TOP_ID_VALUE, $sformatf("TOP_ID %h read in the first cycle after both resets", data));
        end
      join
      drain();
      expect_reset_values($sformatf("after both resets, round %0d", round));
    end
  endtask
