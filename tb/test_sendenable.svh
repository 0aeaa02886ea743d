  // Send enables of CONTROL after the send-list cases: stale lists, set at a cycle start, cleared mid-list, core reset

  // Every enabled cycle of list N: a provider frame and a miss early and mid-cycle, and the same pair due
  // in the last core cycles, whose answers come after the next cycle start
  localparam int ENABLE_LATE_SEND = 31216;
  localparam int ENABLE_LATE_MISS = 31240;

  real enable_starts[$];
  real core_period = 8.0;
  real reg_period = 20.0;
  real reg_rise = 0.0;
  bit [31:0] enable_misses[2];
  int enable_frames[2];

  task enable_start_monitor();
    forever begin
      @(ev_cycle);
      enable_starts.push_back(cyc_t0);
    end
  endtask

  task measure_clocks();
    real t;
    @(posedge vif.core_clk);
    t = $realtime;
    @(posedge vif.core_clk);
    core_period = $realtime - t;
    @(posedge vif.reg_clk);
    t = $realtime;
    @(posedge vif.reg_clk);
    reg_period = $realtime - t;
    reg_rise = $realtime;
  endtask

  // A bus cycle holds 3906 or 3907 core cycles, four of them exactly 15625 at RATE 0. A coming start is
  // therefore a whole number of four cycle lengths after one of the last four.
  function real next_start(int ahead = 0);
    int n;
    n = enable_starts.size();
    if (n < 4) begin
      return -1.0;
    end
    return enable_starts[n - 4 + ahead % 4] + real'((ahead / 4 + 1) * (cycle_len / 2)) * core_period;
  endfunction

  // The core_clk rise lead core cycles before a coming cycle start edge, the rise that ends the
  // app_cycle_start pulse and at which the pointers take the bits
  function real load_target(int lead, int ahead = 0);
    return next_start(ahead) < 0.0 ? -1.0 : next_start(ahead) + core_period / 2.0 - real'(lead) * core_period;
  endfunction

  // The falling reg_clk edge at which host_req must rise for that load, or -1 when no reg_clk rise gives
  // it. host_port takes the request at the next rise, and the first synchronizer flop at the core_clk rise
  // after it, three core cycles before the load.
  function real request_time(int lead, int ahead = 0);
    real target;
    real first;
    real rise;
    target = load_target(lead, ahead);
    if (target < 0.0) begin
      return -1.0;
    end
    first = target - 3.0 * core_period;
    rise = reg_rise + reg_period * $ceil((first - core_period - reg_rise) / reg_period);
    if (rise <= first - core_period + 0.01 || rise >= first - 0.01 || rise - reg_period / 2.0 < $realtime + 4.0) begin
      return -1.0;
    end
    return rise - reg_period / 2.0;
  endfunction

  // Order of the three loads that takes the fewest cycles. A load a core cycle before the start runs the
  // lists at once and takes two cycles, the others three, and a cycle that no reg_clk rise fits is waited.
  function void plan_loads(ref int order[$]);
    int leads[3];
    int perms[6][3];
    int best;
    int k;
    int waits;
    leads = '{1, 0, -1};
    perms = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    best = 1000;
    foreach (perms[i]) begin
      k = 0;
      foreach (perms[i][j]) begin
        waits = 0;
        while (request_time(leads[perms[i][j]], k) < 0.0 && waits < 8) begin
          k++;
          waits++;
        end
        k += leads[perms[i][j]] > 0 ? 2 : 3;
      end
      if (k < best) begin
        best = k;
        order = '{leads[perms[i][0]], leads[perms[i][1]], leads[perms[i][2]]};
      end
    end
  endfunction

  task set_at_start(bit [31:0] value, int lead);
    real target;
    real start;
    target = load_target(lead);
    start = next_start();
    wait_until(request_time(lead) - 2.0);
    write_control(value);
    host_checks++;
    if (control_loaded_at < target - 0.01 || control_loaded_at > target + 0.01) begin
      fail($sformatf("bench: CONTROL loaded at %0.3f, aimed at %0.3f", control_loaded_at, target));
    end
    if (cyc_t0 < start - 0.01 || cyc_t0 > start + 0.01) begin
      fail($sformatf("bench: cycle start at %0.3f, predicted %0.3f", cyc_t0, start));
    end
  endtask

  // Provider frames and SEND_MISSES of both ports since the last look
  task expect_sends(int frames0, int misses0, int frames1, int misses1, string what);
    bit [31:0] value;
    int frames[2];
    int misses[2];
    frames = '{frames0, frames1};
    misses = '{misses0, misses1};
    for (int p = 0; p < 2; p++) begin
      reg_read(port_reg(p, R_SEND_MISSES), value);
      host_checks += 2;
      if (int'(value - enable_misses[p]) != misses[p]) begin
        fail($sformatf("%s: PORT%0d_SEND_MISSES counted %0d, expected %0d", what, p, int'(value - enable_misses[p]),
                       misses[p]));
      end
      if (seen_prov[p] - enable_frames[p] != frames[p]) begin
        fail($sformatf("%s: %0d provider frames on tx%0d, expected %0d", what, seen_prov[p] - enable_frames[p], p,
                       frames[p]));
      end
      enable_misses[p] = value;
      enable_frames[p] = seen_prov[p];
    end
  endtask

  task sends_base();
    for (int p = 0; p < 2; p++) begin
      reg_read(port_reg(p, R_SEND_MISSES), enable_misses[p]);
      enable_frames[p] = seen_prov[p];
    end
  endtask

  task enable_entries();
    prov_full[0] = '{1'b0, 1'b0, 1'b0};
    prov_full[1] = '{1'b0, 1'b0, 1'b0};
    provider_entry(0, 16'h0E01, 1'b0, 0, 16'hFFFF, 0, 1'b1);
    provider_entry(1, 16'h0E11, 1'b1, 0, 16'hFFFF, 8, 1'b1);
  endtask

  function void enable_list(int p, ref send_word_model list[$]);
    bit [15:0] send;
    bit [15:0] miss;
    send = p == 0 ? 16'h0E01 : 16'h0E11;
    miss = p == 0 ? 16'h0E7F : 16'h0E8F;
    list = '{sw(send, 9000), sw(miss, 10000), sw(send, 16000), sw(miss, 17000), sw(send, ENABLE_LATE_SEND),
             sw(miss, ENABLE_LATE_MISS)};
  endfunction

  task run_sendenable();
    int c;
    int q;
    int x;
    int lead;
    int waits;
    int pending[$];
    string name;
    rx_job job;
    bit [31:0] rx_sec;
    bit [31:0] rx_ns;
    bit [31:0] value;
    int synced;
    send_word_model list0[$];
    send_word_model list1[$];
    sim_limit_ns = longint'($time) + 1000000;

    // Whole-block reset after the send-list cases, whose expectations are judged first. The resets are
    // asserted on a 40 ns boundary (the common period of core_clk and reg_clk), from which each of the
    // three CONTROL loads next to a cycle start below waits one cycle for a reg_clk rise, not up to five.
    check_expectations_final();
    wait_until(40.0 * $ceil($realtime / 40.0));
    all_resets_now();
    recover_after_all_resets("all resets after the send-list cases");

    // The SRAM keeps the lists across the reset. List 0 is written again with words that name its
    // provider entry, and list 1 keeps the send-list words, whose entries the reset cleared, so a
    // pointer that ran without its bit would send on tx0 and count misses on port 1.
    send_list_from = '{0, 0};
    fork
      enable_start_monitor();
    join_none
    measure_clocks();
    reg_expect(A_CONTROL, 32'h24, 32'hFFFF_FFFF, "CONTROL reset value");
    write_control(32'h27);
    time_check_on = 1'b1;
    align_cycle();
    set_phase_schedule(20000, 20000, 1000, 5000, 10000, 25000);
    enable_entries();
    load_entry(2, make_entry(16'h0E21, 1'b0, 1'b0, 2'b01, 0, 31250, 0, 0));
    load_entry(3, make_entry(16'h0E31, 1'b1, 1'b0, 2'b01, 0, 31250, 0, 0));
    enable_list(0, list0);
    enable_list(1, list1);
    set_send_list(0, list0);
    provider_predict_on = 1'b1;
    snapshot_counters();
    sends_base();
    synced = sync_checked;

    // Forwards both ways and a sync frame over two cycles: no send, no miss
    c = next_cycle();
    for (int n = 0; n < 2; n++) begin
      rx_push(0, new_job(rt_frame(16'h0E21, 64, 16'(n + 1), 8'h35, 1 + n), c + n, 1000.0, $sformatf("forward 0E21 n%0d", n)));
      rx_push(1, new_job(rt_frame(16'h0E31, 64, 16'(n + 1), 8'h35, 3 + n), c + n, 1000.0, $sformatf("forward 0E31 n%0d", n)));
    end
    job = new_job(sync_frame(16'h0080, 16'd21, 32'd1500, 32'd0, 30'd100, 20), c, 13500.0, "sync 0080 with the lists off");
    rx_push(0, job);
    wait_cycle_time(c, 20000.0);
    check_sync_registers(0, job, 16'd21, 32'd1500, rx_sec, rx_ns);
    wait_cycle_time(c + 2, 8000.0);
    expect_sends(0, 0, 0, 0, "stale lists, send enables clear");
    check_counters("stale lists");
    host_checks++;
    if (sync_checked != synced + 1) begin
      fail("sync frame not forwarded with the send enables clear");
    end

    // Both bits set by a write that CONTROL takes a core cycle before, at and a core cycle after the cycle
    // start edge. Each set is cleared in mid-list in the first cycle that runs the lists, whose late words
    // still answer after the next start.
    set_send_list(1, list1);
    q = c + 2;
    wait_cycle_time(q, 30000.0);
    plan_loads(pending);
    waits = 0;
    while (pending.size() > 0) begin
      wait_cycle_time(q, 30000.0);
      expect_sends(0, 0, 0, 0, "cycle that started with the bits clear");
      if (request_time(pending[0]) < 0.0) begin
        waits++;
        if (waits > 8) begin
          fail("bench: no reg_clk rise puts a CONTROL load next to a cycle start");
          break;
        end
        q++;
        wait_cycle_time(q, 8000.0);
        expect_sends(0, 0, 0, 0, "cycle that started with the bits clear");
        continue;
      end
      lead = pending.pop_front();
      name = lead > 0 ? "CONTROL loaded a core cycle before the cycle start" :
             (lead == 0 ? "CONTROL loaded at the cycle start" : "CONTROL loaded a core cycle after the cycle start");
      set_at_start(32'hE7, lead);
      x = q + 1;
      wait_cycle_time(x, 8000.0);
      expect_sends(0, 0, 0, 0, $sformatf("%s, late words of the cycle before", name));
      if (lead <= 0) begin
        wait_cycle_time(x, 30000.0);
        expect_sends(0, 0, 0, 0, $sformatf("%s, its cycle", name));
        x++;
        wait_cycle_time(x, 8000.0);
        expect_sends(0, 0, 0, 0, $sformatf("%s, late words of its cycle", name));
      end
      wait_cycle_time(x, 13000.0);
      write_control(32'h27);
      wait_cycle_time(x, 30000.0);
      expect_sends(2, 2, 2, 2, $sformatf("%s, first cycle with the bits, cleared in mid-list", name));
      wait_cycle_time(x + 1, 8000.0);
      expect_sends(1, 1, 1, 1, $sformatf("%s, late words answered with the bits clear", name));
      q = x + 1;
    end

    // Each bit alone, set in mid-cycle, starting only at the next cycle start
    write_control(32'h67);
    wait_cycle_time(q, 30000.0);
    expect_sends(0, 0, 0, 0, "send0_enable set in mid-cycle");
    wait_cycle_time(q + 1, 8000.0);
    expect_sends(0, 0, 0, 0, "send0_enable alone, late words of the cycle before");
    wait_cycle_time(q + 1, 30000.0);
    expect_sends(2, 2, 0, 0, "send0_enable alone");
    write_control(32'hA7);
    wait_cycle_time(q + 2, 8000.0);
    expect_sends(1, 1, 0, 0, "send1_enable alone, late words of list 0");
    wait_cycle_time(q + 2, 30000.0);
    expect_sends(0, 0, 2, 2, "send1_enable alone");
    write_control(32'hE7);

    // A read-modify-write of forward_nonrt, a host reset and a receive clear keep both bits
    wait_cycle_time(q + 3, 8000.0);
    expect_sends(0, 0, 1, 1, "both bits set, late words of list 1");
    wait_cycle_time(q + 3, 18000.0);
    reg_read(A_CONTROL, value);
    host_checks++;
    if (value[7:0] != 8'hE7) begin
      fail($sformatf("CONTROL read %02x before the read-modify-write, expected e7", value[7:0]));
    end
    write_control(value ^ 32'h20);
    reg_expect(A_CONTROL, value ^ 32'h20, 32'hFF, "CONTROL after a read-modify-write of forward_nonrt");
    host_lock.get(1);
    vif.reg_rst_n = 1'b0;
    wait_ns(RESET_NS);
    @(negedge vif.reg_clk);
    vif.reg_rst_n = 1'b1;
    host_lock.put(1);
    vif.rx_rst0_n = 1'b0;
    wait_ns(RESET_NS);
    vif.rx_rst0_n = 1'b1;
    wait_ns(2000.0);
    reg_expect(A_CONTROL, value ^ 32'h20, 32'hFF, "CONTROL after reg_rst_n and rx_rst0_n");
    wait_cycle_time(q + 3, 23000.0);
    snapshot_counters();
    wait_cycle_time(q + 3, 30000.0);
    expect_sends(2, 2, 2, 2, "both bits set");
    wait_cycle_time(q + 4, 8000.0);
    expect_sends(1, 1, 1, 1, "late words after the read-modify-write");
    wait_cycle_time(q + 4, 23000.0);
    expect_sends(2, 2, 2, 2, "cycle after the read-modify-write");

    // Core reset with both bits set: CONTROL at its reset value, no send until the host sets them again
    tx_cut_ok = '{1'b1, 1'b1};
    allow_time_jump(1);
    vif.core_rst_n = 1'b0;
    wait_ns(RESET_NS);
    @(negedge vif.reg_clk);
    vif.core_rst_n = 1'b1;
    model_core_reset();
    access_after_release("core_rst_n with the send bits set");
    reg_expect(A_CONTROL, 32'h24, 32'hFF, "CONTROL after core_rst_n");
    allow_time_jump(0);
    tx_cut_ok = '{1'b0, 1'b0};
    write_control(32'h27);
    align_cycle();
    // The lists are kept in the SRAM across the reset
    send_list_from = '{0, 0};
    enable_entries();
    provider_predict_on = 1'b1;
    snapshot_counters();
    sends_base();
    c = cur_cycle;
    wait_cycle_time(c + 1, 30000.0);
    expect_sends(0, 0, 0, 0, "cycles after core_rst_n, the bits not set again");
    write_control(32'hE7);
    wait_cycle_time(c + 2, 30000.0);
    expect_sends(2, 2, 2, 2, "bits set again after core_rst_n");
    write_control(32'h27);
    wait_cycle_time(c + 3, 8000.0);
    expect_sends(1, 1, 1, 1, "late words after the last cycle with the bits set");
    check_counters("send enables");
  endtask
