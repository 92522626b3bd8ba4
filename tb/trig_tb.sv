// Self-checking testbench of trig_top against the reference model
module trig_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import trig_model_pkg::*;
  import trig_stim_pkg::*;

  logic         clk_core;
  logic         rst_core_n;
  logic         smp_in_valid;
  logic [159:0] smp_in_data;
  logic         smp_out_valid;
  logic [159:0] smp_out_data;
  logic         trg_valid;
  logic [3:0]   trg_lane;
  logic [4:0]   trg_frac;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  trig_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data),
    .trg_valid     (trg_valid),
    .trg_lane      (trg_lane),
    .trg_frac      (trg_frac),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string  test_name;
  int     seed;
  real    core_period_ns, reg_period_ns;
  longint core_ps, reg_ps;
  real    ratio;
  longint edge_budget;
  longint budget_base;

  trig_model    model;
  trig_stimulus stim;

  event core_tick;
  event reg_tick;
  event apply_pins;

  logic         want_rst_core_n, want_rst_reg_n, want_valid, want_req, want_write;
  logic [159:0] want_data;
  logic [7:0]   want_addr;
  logic [31:0]  want_wdata;

  // results
  int     errors;
  int     latency_min, latency_max;
  longint capture_edge[$];
  logic [159:0] capture_data[$];
  bit     throughput_window;
  longint throughput_cycles, throughput_blocks;
  int     marks_seen;
  int     mixed_blocks_seen, mixed_marks_seen;
  int     expectations_checked;

  // tallies for each mode, slope rule and holdoff (zero or not)
  int     cell_blocks[32], cell_marks[32], cell_held[32], cell_refused[32], cell_latency[32];

  // inputs
  bit     direct_inputs;
  int     in_tag;
  longint last_core_rise, last_reg_rise;
  longint reset_begin_ps;
  bit     core_was_in_reset;
  longint reg_reset_begin_ps;
  bit     reg_was_in_reset;
  longint marker_ps[$];

  // input kept busy by a process of its own while a run waits on the register port
  typedef enum int {FEED_NONE, FEED_LEVEL, FEED_CROSSING} feed_t;
  feed_t  feed_kind;
  int     feed_level;
  int     feed_part;

  // register requests
  typedef struct {
    bit          write;
    int          addr;
    int unsigned wdata;
    int          gap;
    int          id;
  } request_t;

  request_t    req_queue[$];
  request_t    req_current;
  bit          req_active;
  int          req_next_id;
  int unsigned req_result[int];
  longint      request_ack_ps[int];
  bit          req_done[int];
  int unsigned shadow_copy[16];
  int unsigned junk_state;

  class trig_bench;

    // ------------------------------------------------------------------------------ reporting
    function automatic void fail(string msg);
      errors++;
      if (errors <= 15)
        $display("BENCH FAIL t=%0t core_edge=%0d reg_edge=%0d: %s", $time, model.core_edge, model.reg_edge, msg);
    endfunction

    function automatic longint now_ps();
      real now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    function automatic int unsigned junk32();
      junk_state ^= junk_state << 13;
      junk_state ^= junk_state >> 17;
      junk_state ^= junk_state << 5;
      return junk_state;
    endfunction

    task automatic finish_run();
      if (model.core.error != "") fail(model.core.error);
      if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
      if (latency_max < 0) fail("no block reached the output");
      for (int c = 0; c < 32; c++) begin
        string holdoff = c % 2 ? "on" : "0";
        if (cell_blocks[c] == 0) continue;
        $display("cell mode %0d slope %0d holdoff %0s: %0d blocks, %0d marks, %0d held off, %0d refused by slope, mark latency %0d",
                 c / 4, (c / 2) % 2, holdoff, cell_blocks[c], cell_marks[c],
                 cell_held[c], cell_refused[c], cell_latency[c]);
      end
      $display("run %s: %0d core cycles, %0d reg cycles, %0d marks, %0d hand expectations",
               test_name, model.core_edge, model.reg_edge, marks_seen, expectations_checked);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d mismatches", errors);
      $finish;
    endtask

    // ------------------------------------------------------------------------------ clk_core
    function automatic void core_rise();
      last_core_rise = now_ps();
      if (last_reg_rise == last_core_rise) fail("clock edges coincide");
      model.core_clock(rst_core_n, smp_in_valid, smp_in_data, in_tag);
      if (model.markers > marker_ps.size()) marker_ps.push_back(last_core_rise);
      if (model.core_in_reset && !core_was_in_reset) reset_begin_ps = last_core_rise;
      core_was_in_reset = model.core_in_reset;
      if (model.core_in_reset) begin
        capture_edge.delete();
        capture_data.delete();
      end else if (model.accepted) begin
        capture_edge.push_back(model.core_edge);
        capture_data.push_back(smp_in_data);
      end
      // Each test's budget counts from its own start
      if (model.core_edge - budget_base > edge_budget) begin
        fail($sformatf("watchdog: %0d core cycles without finishing", edge_budget));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    endfunction

    function automatic void core_drive();
      bit valid;
      logic [159:0] data;
      int tag;
      if (direct_inputs) return;
      stim.next_block(valid, data, tag);
      want_valid = valid;
      want_data  = data;
      -> apply_pins;
      in_tag       = tag;
    endfunction

    function automatic void check_expectation(int tag);
      int kind = stim.expect_kind[tag];
      expectations_checked++;
      if (kind == 0 && trg_valid !== 1'b0)
        fail($sformatf("hand check %0d: no mark expected, got lane %0d fraction %0d", tag, trg_lane, trg_frac));
      if (kind == 1 && (trg_valid !== 1'b1 || trg_lane !== 4'(stim.expect_lane[tag]) || trg_frac !== 5'(stim.expect_frac[tag])))
        fail($sformatf("hand check %0d: mark at lane %0d fraction %0d expected, got valid %b lane %0d fraction %0d",
                       tag, stim.expect_lane[tag], stim.expect_frac[tag], trg_valid, trg_lane, trg_frac));
      if (kind == 2 && trg_valid !== 1'b1)
        fail($sformatf("hand check %0d: a mark expected", tag));
    endfunction

    // A mark counts only when the model expects it in this cycle, so its latency is that of its block.
    function automatic void tally_cell(int latency);
      block_t b = model.exp_block;
      int c;
      if (!model.exp_out_valid || b.free) return;
      c = 4 * b.mode + 2 * int'(b.slope_rule) + int'(b.holdoff != 0);
      cell_blocks[c]++;
      if (b.held) cell_held[c]++;
      if (b.refused) cell_refused[c]++;
      if (model.exp_trg_valid && trg_valid === 1'b1) begin
        cell_marks[c]++;
        if (latency > cell_latency[c]) cell_latency[c] = latency;
      end
    endfunction

    function automatic void core_sample();
      if (!model.core_defined) return;

      if (smp_out_valid !== model.exp_out_valid)
        fail($sformatf("smp_out_valid %b, expected %b", smp_out_valid, model.exp_out_valid));
      if (model.exp_data_known && smp_out_data !== model.exp_out_data)
        fail($sformatf("smp_out_data %h, expected %h", smp_out_data, model.exp_out_data));
      if (model.exp_out_valid && model.exp_block.free) begin
        // a block judged with a mix of settings: any mark of its own, none on an empty block
        mixed_blocks_seen++;
        if (trg_valid === 1'b1) mixed_marks_seen++;
        if (trg_valid !== 1'b0 && trg_valid !== 1'b1)
          fail($sformatf("trg_valid %b on a block judged with a mix of settings", trg_valid));
        if (trg_valid !== 1'b1 && (trg_lane !== 4'd0 || trg_frac !== 5'd0))
          fail($sformatf("trg_lane/trg_frac %0d/%0d without a mark", trg_lane, trg_frac));
      end else begin
        if (trg_valid !== model.exp_trg_valid)
          fail($sformatf("trg_valid %b, expected %b (expected lane %0d fraction %0d)", trg_valid,
                         model.exp_trg_valid, model.exp_trg_lane, model.exp_trg_frac));
        if (trg_lane !== 4'(model.exp_trg_lane) || trg_frac !== 5'(model.exp_trg_frac))
          fail($sformatf("trg_lane/trg_frac %0d/%0d, expected %0d/%0d", trg_lane, trg_frac,
                         model.exp_trg_lane, model.exp_trg_frac));
      end
      if (trg_valid === 1'b1) marks_seen++;

      if (model.exp_out_valid && model.exp_tag >= 0) check_expectation(model.exp_tag);

      // latency from the data itself
      if (smp_out_valid === 1'b1) begin
        int latency = -1;
        while (capture_data.size() != 0 && capture_data[0] !== smp_out_data) begin
          void'(capture_edge.pop_front());
          void'(capture_data.pop_front());
        end
        if (capture_data.size() != 0) begin
          latency = int'(model.core_edge - capture_edge[0]);
          if (latency_max < 0 || latency > latency_max) latency_max = latency;
          if (latency_min < 0 || latency < latency_min) latency_min = latency;
          void'(capture_edge.pop_front());
          void'(capture_data.pop_front());
        end
        tally_cell(latency);
      end

      if (throughput_window) begin
        throughput_cycles++;
        if (smp_out_valid === 1'b1) throughput_blocks++;
      end
    endfunction

    // ------------------------------------------------------------------------------ clk_reg
    function automatic void reg_rise();
      last_reg_rise = now_ps();
      if (last_reg_rise == last_core_rise) fail("clock edges coincide");
      model.reg_clock(rst_reg_n, reg_req, reg_write, int'(reg_addr), reg_wdata);
      if (model.reg_in_reset && !reg_was_in_reset) reg_reset_begin_ps = last_reg_rise;
      reg_was_in_reset = model.reg_in_reset;
    endfunction

    function automatic void reg_drive();
      if (!req_active && req_queue.size() != 0) begin
        if (req_queue[0].gap > 0) begin
          req_queue[0].gap--;
        end else begin
          req_current = req_queue.pop_front();
          req_active  = 1;
        end
      end
      if (req_active) begin
        want_req   = 1'b1;
        want_write = req_current.write;
        want_addr  = 8'(req_current.addr);
        want_wdata = req_current.wdata;
      end else begin
        want_req   = 1'b0;
        want_write = junk32() & 1;
        want_addr  = 8'(junk32());
        want_wdata = junk32();
      end
      -> apply_pins;
    endfunction

    function automatic void reg_sample();
      if (!model.reg_defined) return;
      if (reg_ack !== model.exp_ack)
        fail($sformatf("reg_ack %b, expected %b (port state %s)", reg_ack, model.exp_ack, model.state.name()));
      if (reg_ack === 1'b1 || model.exp_ack) begin
        if (((reg_rdata ^ model.exp_rdata) & model.exp_rdata_mask) != 0)
          fail($sformatf("reg_rdata %h for address %h, expected %h", reg_rdata, req_current.addr,
                         model.exp_rdata & model.exp_rdata_mask));
      end else if (reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata %h outside an acknowledge", reg_rdata));
      end
      if (reg_ack === 1'b1) begin
        if (!req_active) begin
          fail("reg_ack without a request");
        end else begin
          req_result[req_current.id] = reg_rdata;
          req_done[req_current.id]   = 1;
          request_ack_ps[req_current.id] = now_ps();
          req_active = 0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------------ pins
    function automatic void core_reset_pin(bit level);
      want_rst_core_n = level;
      -> apply_pins;
    endfunction

    function automatic void reg_reset_pin(bit level);
      want_rst_reg_n = level;
      -> apply_pins;
    endfunction

    function automatic void direct_inputs_pins(bit valid, logic [159:0] data);
      want_valid = valid;
      want_data  = data;
      -> apply_pins;
    endfunction

    // ------------------------------------------------------------------------------ register helpers
    function automatic int push_request(bit write, int addr, int unsigned wdata, int gap = 0);
      request_t r;
      r.write = write;
      r.addr  = addr;
      r.wdata = wdata;
      r.gap   = gap;
      r.id    = req_next_id++;
      req_queue.push_back(r);
      return r.id;
    endfunction

    task automatic wait_request(int id, output int unsigned rdata);
      int waited = 0;
      while (!req_done.exists(id)) begin
        @(reg_tick);
        if (++waited > 800) begin
          fail($sformatf("register transfer %0d to address %h never acknowledged", id, req_current.addr));
          finish_run();
        end
      end
      rdata = req_result[id];
    endtask

    task automatic write_reg(int addr, int unsigned value);
      int unsigned unused;
      int id = push_request(1, addr, value);
      wait_request(id, unused);
      if (is_shadow(addr)) shadow_copy[addr] = value & field_mask(addr);
    endtask

    task automatic read_reg(int addr, output int unsigned value);
      int id = push_request(0, addr, 0);
      wait_request(id, value);
    endtask

    task automatic expect_read(int addr, int unsigned expected, string what);
      int unsigned value;
      read_reg(addr, value);
      expectations_checked++;
      if (value !== expected) fail($sformatf("%s: read %h from address %h, expected %h", what, value, addr, expected));
    endtask

    task automatic set_reg(int addr, int value);
      int unsigned v = int'(value) & field_mask(addr);
      if (shadow_copy[addr] != v) write_reg(addr, v);
    endtask

    task automatic commit();
      write_reg(A_COMMIT, junk32());
    endtask

    task automatic set_window(int lower, int upper, int hyst);
      set_reg(A_LOWER, lower);
      set_reg(A_UPPER, upper);
      set_reg(A_HYSTERESIS, hyst);
    endtask

    task automatic set_mode(int mode, bit slope);
      set_reg(A_CONTROL, (int'(slope) << 3) | mode);
    endtask

    task automatic set_slope(int low, int high);
      set_reg(A_SLOPE_MIN, low);
      set_reg(A_SLOPE_MAX, high);
    endtask

    task automatic set_width(int low, int high);
      set_reg(A_WIDTH_MIN, low);
      set_reg(A_WIDTH_MAX, high);
    endtask

    task automatic set_holdoff(int n);
      set_reg(A_HOLDOFF, n);
    endtask

    // ------------------------------------------------------------------------------ flow helpers
    task automatic core_cycles(int n);
      repeat (n) @(core_tick);
    endtask

    task automatic reg_cycles(int n);
      repeat (n) @(reg_tick);
    endtask

    task automatic wait_stim();
      while (stim.busy()) @(core_tick);
    endtask

    // wait until every block sent so far has left
    task automatic drain();
      wait_stim();
      core_cycles(LATENCY + 3);
    endtask

    task automatic wait_port_idle();
      while (model.port_busy() || req_active || req_queue.size() != 0) @(reg_tick);
    endtask

    // a number of core cycles given for the ASAP7 clock ratio, scaled to this run's ratio
    function automatic int scaled(real cycles);
      return int'(cycles * ratio / 12.5) + 1;
    endfunction

    // core cycles from a COMMIT's acceptance to its acknowledge, roughly
    function automatic int commit_cycles();
      return int'(20 + 6 * ratio);
    endfunction

    task automatic pulse_reg_reset(int cycles);
      @(reg_tick);
      reg_reset_pin(1'b0);
      reg_cycles(cycles);
      reg_reset_pin(1'b1);
      foreach (shadow_copy[i]) shadow_copy[i] = reset_value(i);
    endtask

    // the tick after which the next clk_reg edge is the first out of reset
    task automatic wait_reg_release(int extra);
      while (!(model.reg_rst_s1 && !model.reg_rst_s2)) @(reg_tick);
      repeat (extra) @(reg_tick);
    endtask

    // the short core reset must fall and rise between two clk_reg edges, seen three core edges later
    function automatic bit short_reset_fits(int cycles);
      longint edge_k  = now_ps() - core_ps / 4;
      longint start   = edge_k + 3 * core_ps;
      longint stop    = edge_k + (3 + cycles) * core_ps;
      longint periods = (start - last_reg_rise) / reg_ps;
      longint previous = last_reg_rise + periods * reg_ps;
      return start > previous + 20 && stop + 20 < previous + reg_ps;
    endfunction

    task automatic start_up();
      core_reset_pin(1'b0);
      reg_reset_pin(1'b0);
      reg_cycles(6);
      // With clk_reg faster than clk_core, the register side could leave reset before it has seen
      // the core in reset, and take the core's flags before their reset for its first load.
      while (!model.core_in_reset || last_reg_rise < reset_begin_ps + 3 * reg_ps) @(reg_tick);
      reg_reset_pin(1'b1);
      reg_cycles(4);
      begin
        int unsigned id;
        read_reg(A_ID, id);
        if (id[31:8] !== 24'h544701) fail($sformatf("ID reads %h", id));
        if (id[7:0] < 8 || id[7:0] > 24) fail($sformatf("EVENT_DEPTH %0d outside 8 to 24", id[7:0]));
        model.set_depth(int'(id[7:0]));
      end
      @(core_tick);
      core_reset_pin(1'b1);
      // Accesses made during the first load are left to the reset runs, so that a run whose
      // RTL starts that load at another edge still begins in step with the model.
      while (!model.ready_s2 || model.port_busy()) @(reg_tick);
      begin
        int unsigned status;
        read_reg(A_STATUS, status);
      end
    endtask

    task automatic pulse_core_reset(int cycles);
      @(core_tick);
      core_reset_pin(1'b0);
      core_cycles(cycles);
      core_reset_pin(1'b1);
    endtask

    // every entry of the event log, as back-to-back requests
    task automatic dump_event_log();
      int unsigned value;
      int ids[$];
      for (int index = 0; index < model.depth; index++) begin
        ids.push_back(push_request(1, A_EVENT_INDEX, index));
        ids.push_back(push_request(0, A_EVENT_ENTRY, 0));
      end
      foreach (ids[i]) wait_request(ids[i], value);
    endtask

    // valid blocks of one level each, for hand-made sequences
    function automatic void blocks_of(int value, int n);
      stim.hold(value, 16 * n);
    endfunction

    // ------------------------------------------------------------------------------ runs
    // sustained traffic for power and throughput, every mode in turn
    task automatic test_workload();
      int modes[8] = '{1, 2, 3, 4, 5, 6, 7, 0};
      int part = 0;
      edge_budget = 12000;
      set_window(-120, 150, 16);
      set_slope(-900, 900);
      set_width(64, 40000);
      set_mode(3, 0);
      commit();
      workload_signal(part++);
      core_cycles(40);
      throughput_window = 1;
      $display("FIGURE workload_from_ns %0d", now_ps() / 1000);

      // every mode in turn, with the input valid in every cycle
      foreach (modes[i]) begin
        for (int c = 0; c < 350; c++) begin
          while (stim.segs.size() < 28) workload_signal(part++);
          @(core_tick);
        end
        set_mode(modes[i], i % 3 == 1);
        set_holdoff(i % 4);
        if (modes[i] >= 4) set_width(32 * (i + 1), 2000 + 6000 * i);
        commit();
      end
      for (int c = 0; c < 200; c++) begin
        while (stim.segs.size() < 28) workload_signal(part++);
        @(core_tick);
      end
      throughput_window = 0;
      $display("FIGURE workload_to_ns %0d", now_ps() / 1000);
      stim.clear();
      drain();
      if (throughput_blocks == throughput_cycles) $display("FIGURE samples_per_cycle 16");
      else $display("FIGURE samples_per_cycle %.3f", 16.0 * throughput_blocks / throughput_cycles);
      $display("FIGURE cycles %0d", model.core_edge);
      dump_event_log();
    endtask

    // a realistic mix: sines, noise, ramps and a square wave crossing the window
    function automatic void workload_signal(int part);
      stim.sine(10, 300, 97 + 13 * (part % 5), 640);
      stim.noisy(160, 30, 256);
      stim.ramp(160, -200, 300);
      stim.square(-300, 300, 21 + part % 23, 320);
      stim.ramp(-200, 40, 150);
      stim.noisy(40, 8, 200);
      stim.sine(-20, 480, 40, 300);
    endfunction

    // a short signal with every kind of event, gentle and steep edges
    function automatic void mode_pattern();
      stim.hold(-200, 32);
      stim.ramp(-200, 200, 64);       // gentle rise through the window
      stim.hold(200, 24);
      stim.hold(-200, 21);            // steep fall across the window
      stim.ramp(-200, 0, 40);         // gentle entry
      stim.hold(0, 30);
      stim.ramp(0, 300, 20);          // exit at the upper threshold
      stim.hold(300, 25);
      stim.ramp(300, 50, 60);         // entry at the upper threshold
      stim.hold(50, 19);
      stim.hold(-300, 33);            // steep exit at the lower threshold
      stim.hold(90, 17);              // jump into the far band
      stim.hold(150, 20);
      stim.hold(-150, 23);
      stim.ramp(-150, 150, 9);        // fast rise, both thresholds within a few samples
      stim.hold(150, 16);
    endfunction

    // Below, inside, above, inside: a candidate in most blocks in every mode. Steps of 200 meet
    // the slope bounds of 300, and the steps of 400 in some periods do not.
    function automatic void mode_staircase();
      for (int i = 0; i < 6; i++) begin
        stim.hold(i % 3 == 2 ? -400 : -200, 12);
        stim.hold(0, 12);
        stim.hold(i % 2 ? 200 : 400, 12);
        stim.hold(0, 12);
      end
    endfunction

    task automatic test_modes();
      // pulse inside the window: entry at lane 5 of its block (f = 23), exit at lane 9 three blocks later (f = 10)
      int width = 512 * 3 + (32 * 9 + 10) - (32 * 5 + 23);
      int limits[4][2] = '{'{width, width}, '{width + 1, 'hFFFFFF}, '{0, width - 1}, '{0, width}};
      int holdoffs[3] = '{0, 1, 5};
      int unsigned marks_before, marks_after;
      edge_budget = 16000;

      // each mode, without and with the slope rule, without and with holdoff
      set_window(-100, 100, 20);
      set_slope(-300, 300);
      set_width(0, 'hFFFFFF);
      for (int held = 0; held < 2; held++) begin
        for (int mode = 0; mode < 8; mode++) begin
          for (int slope = 0; slope < 2; slope++) begin
            set_mode(mode, slope);
            set_holdoff(6 * held);
            if (mode >= 4) set_width(mode * 40, 'hFFFFFF - mode);
            commit();
            mode_pattern();
            mode_staircase();
            wait_stim();
          end
        end
      end
      set_holdoff(0);
      drain();

      // slope bounds met exactly, one step in every lane: a step of h after a flat run has d = h
      set_mode(3, 1);
      set_width(0, 'hFFFFFF);
      commit();
      for (int lane = 0; lane < 16; lane++) begin
        for (int height = 299; height <= 301; height++) begin
          int base = -101 - (lane * 37 + height * 11) % 270;
          stim.hold(base, 16 + lane);
          if (height == 301) stim.expect_none();
          else stim.expect_mark(lane, (32 * (-80 - base)) / height);
          stim.hold(base + height, 16 - lane + 16 + lane);
          stim.hold(base, 16 - lane);
        end
      end
      drain();

      // slope over a rising run in every lane, history across the block boundary for lanes 0 to 3:
      // 0, 0, 128, 128, 200 gives d = 200 + 2 * 128 = 456, and the exit at U = 150 has f = 32 * 22 / 72
      set_window(-100, 150, 20);
      set_slope(456, 456);
      set_mode(2, 1);
      commit();
      for (int lane = 0; lane < 16; lane++) begin
        stim.hold(0, 16 + lane - 2);
        stim.hold(128, 2);
        stim.expect_mark(lane, 9);
        stim.hold(200, 32 - lane);
        stim.hold(0, 16);
      end
      drain();
      set_window(-100, 100, 20);
      set_slope(-300, 300);

      // width limits met exactly at either end
      set_mode(4, 0);
      foreach (limits[i]) begin
        set_width(limits[i][0], limits[i][1]);
        commit();
        blocks_of(-300, 2);
        stim.hold(-300, 5);
        stim.hold(0, 11 + 16 + 16 + 9);
        if (i == 1 || i == 2) stim.expect_none();
        else stim.expect_mark(9, 10);
        stim.hold(300, 7 + 16);
        blocks_of(-300, 1);
        drain();
      end

      // holdoff 0, 1 and N: twelve blocks with a candidate each
      set_mode(3, 0);
      set_width(0, 'hFFFFFF);
      foreach (holdoffs[i]) begin
        set_holdoff(holdoffs[i]);
        commit();
        blocks_of(0, 2);
        drain();
        read_reg(A_MARKS, marks_before);
        stim.expect_mark(8, 16);
        stim.square(0, 200, 8, 16);
        if (holdoffs[i] == 0) stim.expect_mark(0, 19);
        else stim.expect_none();
        stim.square(0, 200, 8, 16);
        if (holdoffs[i] == 1) stim.expect_mark(0, 19);
        stim.square(0, 200, 8, 16 * 10);
        blocks_of(200, 2);
        drain();
        read_reg(A_MARKS, marks_after);
        expectations_checked++;
        if (marks_after - marks_before != (12 + holdoffs[i]) / (holdoffs[i] + 1))
          fail($sformatf("holdoff %0d: %0d marks over twelve blocks", holdoffs[i], marks_after - marks_before));
        blocks_of(0, 2);
        drain();
      end
    endtask

    // invalid cycles between valid blocks
    task automatic test_gaps();
      edge_budget = 12000;
      set_window(-100, 100, 20);
      set_slope(-4096, 4095);
      set_width(0, 'hFFFFFF);

      // invalid cycle between valid blocks, event at lane 0 (x0 = -300 from the block before the gap)
      set_mode(1, 0);
      commit();
      blocks_of(-300, 2);
      stim.gap(1);
      stim.expect_mark(0, 23);
      blocks_of(0, 1);
      blocks_of(-300, 1);
      stim.gap(6);
      stim.expect_mark(0, 23);
      blocks_of(0, 1);
      drain();

      // exit at lane 15 and lane 0 around gaps
      set_mode(2, 0);
      commit();
      blocks_of(0, 2);
      stim.gap(3);
      stim.expect_mark(15, 10);
      stim.hold(0, 15);
      stim.hold(300, 1);
      stim.gap(2);
      blocks_of(300, 1);
      blocks_of(0, 1);
      stim.gap(17);
      stim.expect_mark(0, 10);
      blocks_of(300, 1);
      drain();

      // a pulse whose age counts valid blocks only: entry at lane 0, exit at lane 0 two valid blocks later
      set_mode(4, 0);
      set_width(512 * 2 + 10 - 23, 512 * 2 + 10 - 23);
      commit();
      blocks_of(-300, 2);
      stim.gap(3);
      blocks_of(0, 1);
      stim.gap(2);
      blocks_of(0, 1);
      stim.gap(7);
      stim.expect_mark(0, 10);
      blocks_of(300, 1);
      blocks_of(-300, 1);
      drain();

      // slope history carried over gaps, with the slope rule
      set_mode(3, 1);
      set_slope(-200, 200);
      set_width(0, 'hFFFFFF);
      commit();
      stim.gap_permille = 300;
      stim.gap_burst    = 4;
      for (int i = 0; i < 6; i++) begin
        stim.ramp(-300, 300, 30 + 7 * i);
        stim.hold(300, 5 + i);
        stim.ramp(300, -300, 6 + 5 * i);
        stim.hold(-300, 3 + 2 * i);
        stim.hold(0, 1);
        stim.hold(-300, 2);
      end
      wait_stim();

      // pair modes over bursts of invalid cycles
      for (int mode = 4; mode < 8; mode++) begin
        set_mode(mode, 0);
        set_width(40 * mode, 30000);
        commit();
        stim.sine(0, 350, 70 + 10 * mode, 700);
        stim.square(-350, 350, 13, 200);
        wait_stim();
      end
      stim.gap_permille = 0;
      drain();
    endtask

    // steps across the whole window and far-band jumps
    task automatic test_jumps();
      int half_periods[7] = '{1, 2, 3, 5, 8, 24, 40};
      int modes[4] = '{6, 7, 4, 5};
      edge_budget = 16000;
      set_window(-100, 100, 20);
      set_slope(-4096, 4095);

      // far-band jump: -150 then 90 for 1,000 samples then 150
      for (int pass = 0; pass < 4; pass++) begin
        case (pass)
          0: begin set_mode(1, 0); set_width(0, 'hFFFFFF); end
          1: set_mode(2, 0);
          2: begin set_mode(4, 0); set_width(31996, 31996); end
          default: set_width(31997, 'hFFFFFF);
        endcase
        commit();
        stim.hold(-150, 16 + 7);
        if (pass == 0) stim.expect_mark(7, 9);
        else if (pass == 1) stim.expect_none();
        stim.hold(90, 1000);
        if (pass == 0) stim.expect_none();
        else if (pass == 3) stim.expect_none();
        else stim.expect_mark(15, 5);
        stim.hold(150, 16 + 3);
        stim.hold(-150, 29);
        drain();
      end

      // one-sample steps across the whole window: both events in the same lane
      set_mode(6, 0);
      set_width(6, 6);
      commit();
      blocks_of(-512, 2);
      stim.hold(-512, 3);
      stim.expect_mark(3, 19);
      stim.hold(511, 13 + 16);
      stim.hold(-512, 16);
      drain();
      set_mode(7, 0);
      commit();
      blocks_of(511, 2);
      stim.hold(511, 11);
      stim.expect_mark(11, 19);
      stim.hold(-512, 5 + 16);
      stim.hold(511, 16);
      drain();

      // full-scale square waves in the transition-time and pulse-width modes
      foreach (modes[m]) begin
        set_mode(modes[m], m % 2);
        set_width(0, 'hFFFFFF);
        commit();
        foreach (half_periods[h]) stim.square(-512, 511, half_periods[h], 16 * 6 + h);
        stim.square(-300, 300, 11, 200);
        wait_stim();
      end
      drain();
    endtask

    // Pulses longer than the 14-bit block count, then at the age limit. The entry is at lane 5
    // (f = 23) and the exit at lane 9 (f = 10) of the block whose age is given.
    task automatic test_long();
      int ages[5] = '{16384 + 100, 16384 + 100, 32766, 32767, 32767 + 300};
      int marks_after[5] = '{0, 1, 2, 2, 2};
      edge_budget = 180000;
      set_window(-100, 100, 20);
      set_slope(-4096, 4095);
      set_mode(4, 0);

      foreach (ages[pass]) begin
        longint width = 512 * longint'(ages[pass]) + (32 * 9 + 10) - (32 * 5 + 23);
        int unsigned marks;
        // Against a short maximum, against a long minimum equal to the width, against both limits
        // at the longest interval that can be measured, then with a saturated age and any width.
        case (pass)
          0: set_width(0, 200 * 512);
          1, 2: set_width(int'(width), int'(width));
          default: set_width(0, 'hFFFFFF);
        endcase
        commit();
        blocks_of(-300, 2);
        stim.hold(-300, 5);
        // invalid cycles inside the pulse must not count
        stim.hold(0, 11 + 16 * 5000);
        stim.gap(5);
        stim.hold(0, 16 * 6000);
        stim.gap(1);
        stim.hold(0, 16 * (ages[pass] - 1 - 11000) + 9);
        if (pass == 1 || pass == 2) stim.expect_mark(9, 10);
        else stim.expect_none();
        // stays above, so that no other pair closes
        stim.hold(300, 7 + 32);
        drain();
        read_reg(A_MARKS, marks);
        expectations_checked++;
        if (marks != marks_after[pass])
          fail($sformatf("a pulse of age %0d leaves MARK_COUNT at %0d, expected %0d", ages[pass], marks, marks_after[pass]));
      end
      begin
        int unsigned status, entry;
        // the newest event carries the block count after its wraps at 16,384
        read_reg(A_STATUS, status);
        write_reg(A_EVENT_INDEX, ((status >> 8) + model.depth - 1) % model.depth);
        read_reg(A_EVENT_ENTRY, entry);
      end

      // Every stamp bit of every entry at both values. The file is filled twice, by a burst of
      // overrun blocks at block counts 0x1555 and 0x2AAA, and read back entry by entry.
      for (int burst = 0; burst < 2; burst++) begin
        int target = burst == 0 ? 'h1555 : 'h2AAA;
        drain();
        blocks_of(300, (target - model.core.block_count + 16384) % 16384);
        stim.square(-300, 300, 1, 16 * 8);
        stim.hold(300, 16 * 4);
        drain();
        dump_event_log();
      end
    endtask

    // commits with events in flight, onto a steady signal, and with the input idle
    task automatic test_commit();
      int unsigned status_before;
      edge_budget = 16000;
      set_window(-100, 100, 20);
      set_slope(-1500, 1500);
      set_width(0, 'hFFFFFF);
      set_mode(4, 0);
      commit();

      // commits of thresholds, limits and mode during sustained traffic with events in flight
      for (int i = 0; i < 30; i++) begin
        stim.square(-250, 250, 5 + (i % 7) * 3, 90);
        stim.noisy(95, 20, 60);
        stim.sine(0, 260, 31 + i, 100);
      end
      for (int i = 0; i < 14; i++) begin
        core_cycles(scaled(40 + 23 * (i % 5)));
        case (i % 4)
          0: set_window(-100 + 10 * i, 100 - 5 * i, i % 3 * 8);
          1: set_width(20 * i, 1200 + 300 * i);
          2: set_mode(4 + (i % 4), i % 2);
          default: ;
        endcase
        commit();
        if (i == 7) commit();
      end
      wait_stim();

      // a commit moving the window onto a steady signal gives no event and no fraction
      set_mode(3, 0);
      set_window(-100, 100, 20);
      commit();
      blocks_of(50, 4);
      drain();
      read_reg(A_STATUS, status_before);
      for (int i = 0; i < 4; i++) begin
        blocks_of(50, 100);
        core_cycles(30);
        case (i)
          0: set_window(60, 200, 10);    // signal now below
          1: set_window(-200, 40, 5);    // signal now above
          2: set_window(50, 50, 0);      // signal on both thresholds
          default: set_window(-100, 100, 20);
        endcase
        commit();
        for (int b = 0; b < 6; b++) begin
          stim.expect_none();
          blocks_of(50, 1);
        end
        drain();
      end
      begin
        int unsigned status;
        read_reg(A_STATUS, status);
        expectations_checked++;
        if ((status >> 8) != (status_before >> 8))
          fail($sformatf("events on a steady signal: write index from %0d to %0d", status_before >> 8, status >> 8));
      end

      // a commit while smp_in_valid is low the whole time
      set_mode(1, 0);
      drain();
      core_cycles(30);
      commit();
      core_cycles(30);
      blocks_of(-300, 2);
      stim.expect_mark(0, 23);
      blocks_of(0, 1);
      drain();
    endtask

    // core reset alone, short, synchronous, and in the middle of a commit
    task automatic test_core_reset();
      int unsigned value;
      int id;
      edge_budget = 60000;

      // core reset alone in mid-traffic after a commit: the automatic load brings the shadow values back
      set_window(-100, 100, 20);
      set_slope(-4096, 4095);
      set_width(0, 'hFFFFFF);
      set_mode(3, 0);
      commit();
      for (int i = 0; i < 150; i++) stim.square(-200, 200, 9 + i % 4, 64);
      core_cycles(200);
      set_mode(1, 0);
      set_window(-120, 110, 12);
      commit();
      core_cycles(150);
      pulse_core_reset(scaled(125));
      // a register access in the first cycle after the core reset ends
      while (model.core_in_reset) @(core_tick);
      id = push_request(0, A_STATUS, 0);
      wait_request(id, value);
      wait_stim();
      stim.hold(-300, 16);
      stim.expect_mark(0, (32 * (300 - 108)) / 300);
      blocks_of(0, 1);
      drain();

      // local access in the first cycle after a core reset proceeds
      pulse_core_reset(scaled(125));
      while (model.core_in_reset) @(core_tick);
      id = push_request(0, A_LOWER, 0);
      wait_request(id, value);
      expectations_checked++;
      if (value !== 32'h388) fail($sformatf("LOWER reads %h after a core reset", value));
      read_reg(A_MARKS, value);
      expectations_checked++;
      if (value !== 0) fail($sformatf("MARK_COUNT %0d after a core reset", value));

      // a short core reset between two clk_reg edges is still followed by a load
      set_window(-100, 100, 20);
      for (int i = 0; i < 2; i++) begin
        int cycles = (reg_ps - 2 * core_ps) / core_ps;
        if (cycles > 6) cycles = 6;
        if (cycles < 3) cycles = 3;
        set_mode(2, 0);
        commit();
        blocks_of(-300, 4);
        @(core_tick);
        while (!short_reset_fits(cycles)) @(core_tick);
        core_reset_pin(1'b0);
        core_cycles(cycles);
        core_reset_pin(1'b1);
        reg_cycles(10);
        wait_port_idle();
        drain();
        blocks_of(-300, 2);
        stim.expect_mark(3, 10);
        stim.hold(0, 3);
        stim.hold(300, 29);
        drain();
      end

      // the first block accepted is the one at the third clk_core edge after the release
      set_mode(3, 0);
      wait_stim();
      direct_inputs = 1;
      @(core_tick);
      direct_inputs_pins(1'b0, '0);
      core_reset_pin(1'b0);
      core_cycles(8);
      core_reset_pin(1'b1);
      for (int e = 1; e <= 5; e++) begin
        logic [159:0] data;
        for (int lane = 0; lane < 16; lane++) data[10*lane +: 10] = 10'(e * 64 + lane);
        direct_inputs_pins(1'b1, data);
        @(core_tick);
      end
      direct_inputs_pins(1'b0, '0);
      begin
        int first_seen = 0;
        repeat (LATENCY + 8) begin
          @(core_tick);
          if (smp_out_valid === 1'b1 && first_seen == 0) first_seen = int'(smp_out_data[9:0]) / 64;
        end
        expectations_checked++;
        if (first_seen != 3) fail($sformatf("first block out after a core reset is the one offered at edge %0d", first_seen));
      end
      direct_inputs = 0;
      reg_cycles(40);
      wait_port_idle();

      // A core reset during a commit, from the core already in reset when the COMMIT arrives to
      // past its acknowledge, one phase every few core cycles. Each ends on the shadow values.
      begin
        int step = ratio > 6.0 ? 3 : 1;
        int last = commit_cycles() + 10;
        int unseen = 0, unseen_unanswered = 0, seen = 0, seen_reloaded = 0, whole = 0;
        for (int delay = -step; delay <= last; delay += step) begin
          int markers, answers, automatic_loads;
          longint release_ps;
          bit entry_mode = (delay / step) % 2 == 0;
          int offset = 4 * ((delay / step) % 8);
          drain();
          set_mode(entry_mode ? 1 : 2, 0);
          set_window(-100 + offset, 100, 20);
          if (delay < 0) begin
            // the register side may not know of the reset yet
            @(reg_tick);
            id = push_request(1, A_COMMIT, 0);
            core_reset_pin(1'b0);
            core_cycles(int'(2 * ratio) + 3);
            core_reset_pin(1'b1);
          end else begin
            id = push_request(1, A_COMMIT, 0);
            while (!model.load_in_progress()) @(reg_tick);
            core_cycles(delay);
            pulse_core_reset(5);
          end
          markers = model.markers;
          answers = model.answers;
          automatic_loads = model.automatic_loads;
          while (model.core_in_reset) @(core_tick);
          release_ps = now_ps();
          wait_request(id, value);

          // the input has been idle since the reset, so the status is stable whenever the read lands
          read_reg(A_STATUS, value);
          expectations_checked++;
          if (value !== model.idle_status())
            fail($sformatf("STATUS %h after a reset during a commit, expected %h", value, model.idle_status()));

          // Answer not yet seen: the COMMIT completes after the core leaves reset. Answer seen:
          // another load follows, begun by the core for the request it still sees or by the port.
          expectations_checked++;
          if (request_ack_ps[id] < reset_begin_ps) begin
            whole++;
          end else if (model.answer_seen_at_reset) begin
            seen++;
            if (model.automatic_loads > automatic_loads) seen_reloaded++;
            if (model.markers == markers) fail($sformatf("no load after a core reset %0d cycles into a commit", delay));
          end else begin
            // The answer may still be on its way to the port, which then lowers the request. The
            // core's load for the request it saw after the reset makes it ready, unanswered.
            if (model.answers > answers) unseen++;
            else unseen_unanswered++;
            if (request_ack_ps[id] < release_ps)
              fail($sformatf("COMMIT acknowledged before the core left a reset %0d cycles into it", delay));
            if (model.markers == markers) fail($sformatf("no load after a core reset %0d cycles into a commit", delay));
          end
          blocks_of(-300, 2);
          if (entry_mode) stim.expect_mark(0, (32 * (220 + offset)) / 300);
          else stim.expect_none();
          blocks_of(0, 1);
          if (entry_mode) stim.expect_none();
          else stim.expect_mark(0, 10);
          blocks_of(300, 1);
          blocks_of(-300, 1);
          drain();
        end
        $display("core reset during a commit: %0d before the answer was seen (%0d answered after the reset, %0d not), %0d after (%0d reloaded by the port), %0d after the acknowledge",
                 unseen + unseen_unanswered, unseen, unseen_unanswered, seen, seen_reloaded, whole);
      end

      // A core reset around a status read, at every phase from before its acceptance to after its
      // acknowledge. The read completes with the old status if its answer is seen before the core
      // is seen not ready, or else after the load that follows the reset, with the status of the
      // idle core.
      begin
        int addresses[4] = '{A_STATUS, A_OVERRUN, A_MARKS, A_EVENT_ENTRY};
        int step = ratio > 6.0 ? 2 : 1;
        int untouched = 0, old_status = 0, new_status = 0;
        set_window(-100, 100, 20);
        set_mode(3, 0);
        commit();
        for (int delay = 0; delay <= int'(5 * ratio) + 12; delay += step) begin
          int unsigned before_reset;
          int address = addresses[(delay / step) % 4];
          longint ready_ps;
          blocks_of(-300, 2);
          blocks_of(0, 1);
          stim.square(0, 200, 1, 16);
          blocks_of(300, 1);
          drain();
          read_reg(address, before_reset);
          @(reg_tick);
          id = push_request(0, address, 0);
          core_cycles(delay);
          pulse_core_reset(5);
          while (model.core_in_reset || !model.ready) @(core_tick);
          ready_ps = now_ps();
          wait_request(id, value);
          expectations_checked++;
          if (value == before_reset && request_ack_ps[id] < ready_ps) begin
            if (request_ack_ps[id] < reset_begin_ps) untouched++;
            else old_status++;
          end else if (value == 0 && request_ack_ps[id] > ready_ps) begin
            new_status++;
          end else begin
            fail($sformatf("read of %h with a core reset %0d cycles in returned %h (before the reset %h)",
                           address, delay, value, before_reset));
          end
          wait_port_idle();
        end
        $display("core reset around a status read: %0d complete before the reset, %0d with the old status after it, %0d after the load",
                 untouched, old_status, new_status);
      end

      // A core reset after the answer was seen, still on when the COMMIT completes: the port
      // accepts nothing, not even a local read, until the core is ready again.
      begin
        longint release_edge;
        drain();
        set_mode(2, 0);
        set_window(-100, 100, 20);
        id = push_request(1, A_COMMIT, 0);
        while (model.state != PORT_LOAD_LOW) @(reg_tick);
        @(core_tick);
        core_reset_pin(1'b0);
        wait_request(id, value);
        id = push_request(0, A_LOWER, 0);
        reg_cycles(8);
        core_reset_pin(1'b1);
        release_edge = model.reg_edge;
        wait_request(id, value);
        expectations_checked++;
        if (model.reg_edge <= release_edge)
          fail("a local read was taken while the core was in reset after a load");
        read_reg(A_STATUS, value);
        reg_cycles(14);
        blocks_of(-300, 1);
        blocks_of(0, 1);
        stim.expect_mark(0, 10);
        blocks_of(300, 1);
        drain();
      end
    endtask

    // register reset alone, in mid-transfer, and the first access after it
    task automatic test_reg_reset();
      int unsigned value;
      int id;
      edge_budget = 16000;
      set_window(-100, 100, 20);
      set_slope(-4096, 4095);
      set_width(0, 'hFFFFFF);
      set_mode(3, 0);
      set_holdoff(2);
      commit();

      // register reset alone in mid-traffic: reset values loaded, counts kept
      for (int i = 0; i < 30; i++) stim.square(-200, 200, 7 + i % 5, 80);
      core_cycles(300);
      pulse_reg_reset(4);
      reg_cycles(30);
      for (int addr = A_CONTROL; addr <= A_HOLDOFF; addr++)
        expect_read(addr, reset_value(addr), "shadow register after a register reset");
      read_reg(A_MARKS, value);
      read_reg(A_OVERRUN, value);
      read_reg(A_STATUS, value);
      wait_stim();
      drain();
      read_reg(A_MARKS, value);

      // register reset in mid-transfer: no acknowledge, the held request is taken anew after the load
      set_mode(3, 0);
      set_window(-100, 100, 20);
      commit();
      blocks_of(-300, 1);
      blocks_of(0, 1);
      drain();
      @(reg_tick);
      id = push_request(0, A_STATUS, 0);
      pulse_reg_reset(4);
      wait_request(id, value);

      // A register reset during a commit, at every clk_reg edge of the load. The COMMIT is
      // abandoned and, still held, is taken anew after the load of the reset values, which find
      // no events. The input is idle until then, since the blocks of the cut load may be judged
      // with a mix of old and reset values.
      begin
        int cut = 0, whole = 0;
        for (int k = 0; k < int'(20.0 / ratio) + 6; k++) begin
          int automatic_loads;
          int unsigned status_before;
          longint reset_ps;
          drain();
          set_mode(1, 0);
          set_window(-100, 100, 20);
          commit();
          read_reg(A_STATUS, status_before);
          set_window(-100 + k, 100, 20);
          id = push_request(1, A_COMMIT, 0);
          while (!model.load_in_progress()) @(reg_tick);
          automatic_loads = model.automatic_loads;
          reg_cycles(k);
          @(reg_tick);
          reg_reset_pin(1'b0);
          while (!model.reg_in_reset) @(reg_tick);
          reset_ps = now_ps();
          reg_cycles(2);
          reg_reset_pin(1'b1);
          foreach (shadow_copy[i]) shadow_copy[i] = reset_value(i);
          wait_request(id, value);
          while (model.reg_in_reset) @(reg_tick);
          wait_port_idle();
          expectations_checked++;
          if (request_ack_ps[id] < reset_ps) begin
            whole++;
          end else begin
            cut++;
            if (model.automatic_loads == automatic_loads)
              fail($sformatf("COMMIT cut by a register reset was acknowledged before the load of the reset values (%0d)", k));
          end
          blocks_of(-300, 2);
          stim.expect_none();
          blocks_of(0, 1);
          blocks_of(300, 1);
          blocks_of(-300, 1);
          drain();
          read_reg(A_STATUS, value);
          expectations_checked++;
          if ((value >> 8) != (status_before >> 8))
            fail($sformatf("events found on the reset values after a register reset during a commit (%0d)", k));
        end
        $display("register reset during a commit: %0d cut and taken anew, %0d complete before the reset", cut, whole);
      end

      // an access in the first cycle after the register reset ends waits for the load
      for (int i = 0; i < 2; i++) begin
        // request sampled at the first edge out of reset, then at the one after
        pulse_reg_reset(3 + i);
        wait_reg_release(i);
        id = push_request(0, A_EVENT_INDEX, 0);
        wait_request(id, value);
      end

      // register reset while the core is in reset: local access proceeds at once
      @(core_tick);
      core_reset_pin(1'b0);
      reg_cycles(3);
      pulse_reg_reset(4);
      wait_reg_release(0);
      id = push_request(0, A_ID, 0);
      wait_request(id, value);
      set_mode(3, 0);
      set_window(-100, 100, 20);
      reg_cycles(3);
      @(core_tick);
      core_reset_pin(1'b1);
      read_reg(A_STATUS, value);
      blocks_of(-300, 1);
      stim.expect_mark(0, 23);
      blocks_of(0, 1);
      drain();
    endtask

    // more than four events in a block
    task automatic test_overrun();
      int unsigned count_before, count_after;
      int six_toggles[$]  = '{200, 0, 200, 0, 200, 0};
      int four_toggles[$] = '{200, 0, 200, 0};
      int ten_toggles[$]  = '{0, 200, 0, 200, 0, 200, 0, 200, 0, 200, 0, 0, 0, 0, 0, 0};
      edge_budget = 16000;
      set_window(-100, 100, 20);
      set_slope(-4096, 4095);
      set_width(0, 'hFFFFFF);
      set_mode(4, 0);
      commit();

      // block with six transitions then an exit in the next block: the open event is discarded
      for (int pass = 0; pass < 2; pass++) begin
        int toggles[$];
        toggles = pass == 0 ? six_toggles : four_toggles;
        read_reg(A_OVERRUN, count_before);
        blocks_of(0, 2);
        stim.samples(toggles);
        stim.hold(0, pass == 0 ? 10 : 12);
        stim.hold(0, 7);
        if (pass == 0) stim.expect_none();
        else stim.expect_mark(7, 16);
        stim.hold(200, 9);
        blocks_of(0, 1);
        drain();
        read_reg(A_OVERRUN, count_after);
        expectations_checked++;
        if (count_after - count_before != (pass == 0 ? 2 : 0))
          fail($sformatf("overrun count went from %0d to %0d", count_before, count_after));
      end

      // dense overruns in every mode
      for (int mode = 1; mode < 8; mode++) begin
        set_mode(mode, 0);
        commit();
        read_reg(A_OVERRUN, count_before);
        stim.square(0, 200, 1, 16 * 3);
        stim.square(-300, 300, 2, 16 * 2);
        stim.square(-300, 300, 3, 16 * 3);
        stim.samples(ten_toggles);
        blocks_of(0, 1);
        drain();
        read_reg(A_OVERRUN, count_after);
        expectations_checked++;
        // the first square alone drops 11, 12 and 12 events in its three blocks
        if (count_after - count_before < 35) fail($sformatf("overrun count grew by %0d only", count_after - count_before));
      end

      // Saturation at 65,535. A full-scale square of one-sample half period crosses the whole
      // window at every sample, 32 events a block of which 28 are dropped.
      begin
        int blocks;
        set_mode(3, 0);
        commit();
        read_reg(A_OVERRUN, count_before);
        blocks = (65535 - count_before) / 28 - 1;
        blocks_of(-512, 1);
        stim.square(511, -512, 1, 16 * blocks);
        blocks_of(-512, 1);
        drain();
        read_reg(A_OVERRUN, count_after);
        expectations_checked++;
        if (count_after != count_before + 28 * blocks)
          fail($sformatf("%0d overrun blocks took OVERRUN_COUNT from %0d to %0d", blocks, count_before, count_after));
        for (int pass = 0; pass < 2; pass++) begin
          stim.square(511, -512, 1, 16 * (pass == 0 ? 2 : 40));
          blocks_of(-512, 1);
          drain();
          read_reg(A_OVERRUN, count_after);
          expectations_checked++;
          if (count_after != 65535) fail($sformatf("OVERRUN_COUNT %0d past saturation", count_after));
        end
      end
    endtask

    // register map, back-to-back requests and the event log
    task automatic test_registers();
      int unsigned value;
      int ids[$];
      int unused_addresses[10] = '{'h0A, 'h0B, 'h0C, 'h0D, 'h0E, 'h15, 'h16, 'h3F, 'h80, 'hFF};
      int read_only[5] = '{A_ID, A_STATUS, A_OVERRUN, A_MARKS, A_EVENT_ENTRY};
      edge_budget = 16000;

      // reset values and ID
      for (int addr = A_CONTROL; addr <= A_HOLDOFF; addr++) expect_read(addr, reset_value(addr), "reset value");
      expect_read(A_COMMIT, 0, "COMMIT");
      expect_read(A_EVENT_INDEX, 0, "EVENT_INDEX");
      expect_read(A_STATUS, 0, "STATUS after reset");
      expect_read(A_OVERRUN, 0, "OVERRUN_COUNT after reset");
      expect_read(A_MARKS, 0, "MARK_COUNT after reset");
      expect_read(A_EVENT_ENTRY, 0, "EVENT_ENTRY after reset");
      foreach (unused_addresses[i]) expect_read(unused_addresses[i], 0, "unused address");

      // readback of every field, signed ones as written
      for (int addr = A_CONTROL; addr <= A_HOLDOFF; addr++) begin
        write_reg(addr, 32'hFFFF_FFFF);
        expect_read(addr, field_mask(addr), "all ones");
        write_reg(addr, 32'hA5A5_A5A5);
        expect_read(addr, 32'hA5A5_A5A5 & field_mask(addr), "pattern");
        write_reg(addr, 32'h5A5A_5A5A);
        expect_read(addr, 32'h5A5A_5A5A & field_mask(addr), "pattern");
      end
      write_reg(A_EVENT_INDEX, 32'hFFFF_FFFF);
      expect_read(A_EVENT_INDEX, 'h1F, "EVENT_INDEX");

      // writes to read-only and unused addresses have no effect
      foreach (read_only[i]) write_reg(read_only[i], 32'hFFFF_FFFF);
      foreach (unused_addresses[i]) write_reg(unused_addresses[i], 32'hFFFF_FFFF);
      expect_read(A_ID, 32'h5447_0100 | model.depth, "ID");
      expect_read(A_STATUS, 0, "STATUS after writes");
      expect_read(A_MARKS, 0, "MARK_COUNT after writes");

      // back-to-back requests with reg_req held high
      ids.push_back(push_request(1, A_LOWER, -100 & 'h3FF));
      ids.push_back(push_request(1, A_UPPER, 100));
      ids.push_back(push_request(0, A_LOWER, 0));
      ids.push_back(push_request(1, A_HYSTERESIS, 20));
      ids.push_back(push_request(0, A_STATUS, 0));
      ids.push_back(push_request(0, A_UPPER, 0));
      ids.push_back(push_request(1, A_CONTROL, 3));
      ids.push_back(push_request(0, A_ID, 0));
      ids.push_back(push_request(1, A_SLOPE_MIN, -4096 & 'h1FFF));
      ids.push_back(push_request(1, A_SLOPE_MAX, 4095));
      ids.push_back(push_request(1, A_WIDTH_MIN, 0));
      ids.push_back(push_request(1, A_WIDTH_MAX, 'hFFFFFF));
      ids.push_back(push_request(1, A_HOLDOFF, 0));
      ids.push_back(push_request(1, A_COMMIT, 0));
      ids.push_back(push_request(0, A_MARKS, 0));
      ids.push_back(push_request(0, A_CONTROL, 0));
      foreach (ids[i]) wait_request(ids[i], value);
      shadow_copy[A_LOWER]      = -100 & 'h3FF;
      shadow_copy[A_UPPER]      = 100;
      shadow_copy[A_HYSTERESIS] = 20;
      shadow_copy[A_CONTROL]    = 3;
      shadow_copy[A_SLOPE_MIN]  = -4096 & 'h1FFF;
      shadow_copy[A_SLOPE_MAX]  = 4095;
      shadow_copy[A_WIDTH_MIN]  = 0;
      shadow_copy[A_WIDTH_MAX]  = 'hFFFFFF;
      shadow_copy[A_HOLDOFF]    = 0;

      // event log: more events than entries, read through EVENT_INDEX and EVENT_ENTRY
      for (int i = 0; i < 7; i++) begin
        blocks_of(-300, 1);
        stim.hold(-300, i);
        stim.hold(0, 16 - i);
        stim.hold(300, 2 * i + 1);
        stim.hold(0, 15 - 2 * i);
      end
      // status reads on a running core, exact at the snapshot edge
      for (int i = 0; i < 6; i++) begin
        core_cycles(7 * i + 3);
        read_reg(i % 2 ? A_STATUS : A_EVENT_ENTRY, value);
      end
      drain();
      for (int index = 0; index < 32; index++) begin
        write_reg(A_EVENT_INDEX, index);
        read_reg(A_EVENT_ENTRY, value);
        if (index < model.depth) begin
          expectations_checked++;
          if (value[31] !== 1'b1) fail($sformatf("event entry %0d not valid", index));
        end else if (value !== 0) begin
          fail($sformatf("event entry %0d beyond the depth reads %h", index, value));
        end
      end
      // newest event: entry at the upper threshold, x0 = 300, x1 = 0, lane 13, block count 20
      read_reg(A_STATUS, value);
      write_reg(A_EVENT_INDEX, ((value >> 8) + model.depth - 1) % model.depth);
      read_reg(A_EVENT_ENTRY, value);
      expectations_checked++;
      if (value !== ((1 << 31) | (20 << 12) | (13 << 8) | (((32 * 220) / 300) << 3) | 3'b011))
        fail($sformatf("newest event entry %h", value));
      expect_read(A_OVERRUN, 0, "OVERRUN_COUNT");

      // Status reads on a running core, compared at the snapshot edge. The window bits, the
      // write index and the overrun count change in every block here, so a stage off by one shows.
      set_mode(3, 0);
      commit();
      stim.hold(0, 8);
      stim.square(0, 200, 16, 16 * 16 * 100);
      for (int i = 0; i < 24; i++) begin
        if (i == 12) begin
          stim.clear();
          stim.square(0, 200, 3, 16 * 16 * 100);
        end
        core_cycles(1 + i % 5);
        read_reg(i % 4 == 0 ? A_STATUS : i % 4 == 1 ? A_EVENT_ENTRY : i % 4 == 2 ? A_OVERRUN : A_MARKS, value);
      end
      stim.clear();
      drain();
    endtask

    // constrained-random settings, signals and commits
    function automatic void random_signal();
      int kind = stim.range(0, 6);
      int a = stim.range(-400, 400);
      int b = stim.range(-400, 400);
      int n = stim.range(8, 120);
      int pattern[$];
      case (kind)
        0: stim.hold(a, n);
        1: stim.ramp(a, b, n);
        2: stim.noisy(a, stim.range(1, 120), n);
        3: stim.square(a, b, stim.range(1, 30), n);
        4: stim.sine(a / 2, stim.range(20, 500), stim.range(8, 300), n);
        5: stim.gap(stim.range(1, 20));
        default: begin
          pattern = '{a, b, a, b, -a, b};
          stim.samples(pattern);
        end
      endcase
    endfunction

    task automatic test_random();
      int unsigned value;
      edge_budget = 24000;
      stim.gap_permille = 60;
      stim.gap_burst    = 6;
      for (int i = 0; i < 12; i++) begin
        int lower = stim.range(-400, 300);
        int upper = lower + stim.range(0, 400);
        int hyst, wmin, wait_cycles;
        if (upper > 511) upper = 511;
        // one setting in ten breaks H <= U - L, which the hardware does not check
        hyst = stim.range(0, 9) == 0 ? stim.range(0, 511) : stim.range(0, (upper - lower) / 2);
        wmin = stim.range(0, 3000);
        while (stim.segs.size() < 40) random_signal();
        set_window(lower, upper, hyst);
        set_mode(stim.range(0, 7), stim.range(0, 1));
        set_slope(stim.range(-1500, 0), stim.range(0, 1500));
        set_width(wmin, wmin + stim.range(0, 60000));
        set_holdoff(stim.range(0, 3) == 0 ? stim.range(0, 5) : 0);
        commit();
        write_reg(A_EVENT_INDEX, stim.range(0, 31));
        read_reg(A_EVENT_ENTRY, value);
        repeat (stim.range(0, 2)) begin
          case (stim.range(0, 5))
            0: read_reg(A_STATUS, value);
            1: read_reg(A_OVERRUN, value);
            2: read_reg(A_MARKS, value);
            3: begin
              write_reg(A_EVENT_INDEX, stim.range(0, 31));
              read_reg(A_EVENT_ENTRY, value);
            end
            default: read_reg(stim.range(0, 255), value);
          endcase
        end
        wait_cycles = stim.range(scaled(40), scaled(500));
        for (int c = 0; c < wait_cycles; c++) begin
          if (stim.segs.size() < 10) random_signal();
          @(core_tick);
        end
      end
      stim.clear();
      stim.gap_permille = 0;
      drain();
      dump_event_log();
    endtask

    // ------------------------------------------------------------------------------ cut commits
    // Ramps and steps across the windows of both settings of the cut commit runs, several events
    // in most blocks and fractions of every size.
    function automatic void crossing_signal(int part);
      stim.ramp(-300, 300, 37 + part % 11);
      stim.hold(300, 3 + part % 4);
      stim.ramp(300, -300, 21 + part % 7);
      stim.hold(-300, 2 + part % 3);
      stim.square(-300, 300, 7 + part % 5, 40);
      stim.samples('{-300, 0, -300, 250, -150, 300});
    endfunction

    task automatic feed_input();
      forever begin
        @(core_tick);
        case (feed_kind)
          FEED_LEVEL:    if (stim.segs.size() < 2) stim.hold(feed_level, 16 * 8);
          FEED_CROSSING: if (stim.segs.size() < 12) crossing_signal(feed_part++);
          default: ;
        endcase
      end
    endtask

    // stops the feed and lets every block sent so far leave
    task automatic stop_feed();
      feed_kind = FEED_NONE;
      drain();
    endtask

    // a requester reset with the port drops its request
    function automatic void withdraw_request(int id);
      if (req_active && req_current.id == id) req_active = 0;
      for (int i = req_queue.size() - 1; i >= 0; i--)
        if (req_queue[i].id == id) req_queue.delete(i);
    endfunction

    // The counts and the event log, read back and handed to the model once blocks judged with a
    // mix of settings have passed every stage. Nothing may change them meanwhile.
    task automatic read_back_counts(output int unsigned status, output int unsigned overrun, output int unsigned marks);
      int unsigned entries[32];
      read_reg(A_STATUS, status);
      read_reg(A_OVERRUN, overrun);
      read_reg(A_MARKS, marks);
      foreach (entries[i]) entries[i] = 0;
      for (int index = 0; index < model.depth; index++) begin
        write_reg(A_EVENT_INDEX, index);
        read_reg(A_EVENT_ENTRY, entries[index]);
      end
      model.adopt_counts(status, overrun, marks, entries);
    endtask

    // Whether a COMMIT accepted at the clk_reg edge at time accept, with the register domain in
    // reset from the next edge for three cycles, would have a load started at the first edge out
    // of reset seen by the core no later than the edge at which the COMMIT's marker passes stage
    // 13. A port without the flush would take that marker as the answer to the reset values' load.
    function automatic bit marker_meets_next_load(longint accept);
      longint request = accept + 4 * reg_ps;
      longint margin  = 20;
      if (accept % core_ps < margin || accept % core_ps > core_ps - margin) return 0;
      if (request % core_ps < margin || request % core_ps > core_ps - margin) return 0;
      return request / core_ps - accept / core_ps <= 14;
    endfunction

    // One cut commit. The core runs on settings a (MODE 3, L = -100, U = 100, H = 10) and the
    // shadow registers hold settings b (MODE 1, L = -200, U = 200, H = 10). A COMMIT is accepted
    // at edge a, and rst_reg_n falls just after edge a - 2 + delay for three cycles, so that the
    // register domain is in reset from edge a + 1 + delay. The requester drops the COMMIT there.
    // The load of the reset values must then end any mix, and the reset values find no events.
    task automatic cut_commit_case(int delay, int phase, bit aim, bit traffic, output real offset);
      int unsigned status_before, overrun_before, marks_before, status, overrun, marks, value;
      int marks_seen_before, markers_before, id;
      longint accept_edge, reset_ps;

      // settings a on a steady input, the counts read back
      feed_level = 0;
      feed_kind  = FEED_LEVEL;
      set_window(-100, 100, 10);
      set_mode(3, 0);
      commit();
      core_cycles(LATENCY + 3);
      read_back_counts(status_before, overrun_before, marks_before);
      marks_seen_before = marks_seen;

      // settings b in the shadow registers, not committed
      set_window(-200, 200, 10);
      set_mode(1, 0);
      if (traffic) begin
        feed_kind = FEED_CROSSING;
        core_cycles(40);
      end
      wait_port_idle();

      // COMMIT accepted at the second edge from here, the reset pin low from delay edges on
      reg_cycles(phase + 1);
      if (aim) begin
        for (int waited = 0; waited < 4000 && !marker_meets_next_load(last_reg_rise + 2 * reg_ps); waited++) @(reg_tick);
        expectations_checked++;
        if (!marker_meets_next_load(last_reg_rise + 2 * reg_ps))
          fail("cut commit: no COMMIT phase found that meets its marker with the next load");
      end
      accept_edge    = model.reg_edge + 2;
      markers_before = model.markers;
      id = push_request(1, A_COMMIT, 0);
      for (int k = 0; k <= delay + 3; k++) begin
        if (k == delay) reg_reset_pin(1'b0);
        if (k == delay + 3) reg_reset_pin(1'b1);
        if (k < delay + 3) @(reg_tick);
        if (model.reg_edge == accept_edge && !(model.load_req && model.load_is_commit))
          fail($sformatf("cut commit, delay %0d: COMMIT not accepted at the edge aimed at", delay));
      end
      while (!model.reg_in_reset) @(reg_tick);
      reset_ps = reg_reset_begin_ps;
      withdraw_request(id);
      foreach (shadow_copy[i]) shadow_copy[i] = reset_value(i);

      // the reset values' load, with the input as before
      while (model.reg_in_reset) @(reg_tick);
      wait_port_idle();
      if (model.markers > markers_before) offset = real'(reset_ps - marker_ps[markers_before]) / real'(core_ps);
      else offset = -1000.0;
      expectations_checked++;
      if (model.mixed) fail($sformatf("cut commit, delay %0d: a mix of settings outlasts the load of the reset values", delay));
      for (int addr = A_CONTROL; addr <= A_HOLDOFF; addr++)
        expect_read(addr, reset_value(addr), "shadow register after a cut commit");

      if (traffic) begin
        // Every mark of the mixed blocks counted, and from here on none: the reset values find
        // no events, so the counts stand still while the traffic goes on.
        core_cycles(LATENCY + 3);
        read_back_counts(status, overrun, marks);
        expectations_checked++;
        if (((marks - marks_before) & 'hFFFF) != ((marks_seen - marks_seen_before) & 'hFFFF))
          fail($sformatf("cut commit, delay %0d: MARK_COUNT went from %0d to %0d, %0d marks left the block",
                         delay, marks_before, marks, marks_seen - marks_seen_before));
        core_cycles(300);
      end else begin
        // 600 core cycles on the steady input, then a crossing of b's lower threshold
        core_cycles(600);
        status = status_before;
        overrun = overrun_before;
        marks = marks_before;
        feed_kind = FEED_NONE;
        wait_stim();
        blocks_of(-300, 2);
        stim.expect_none();
        blocks_of(0, 1);
        stim.expect_none();
        blocks_of(300, 1);
        stim.ramp(300, -300, 40);
        stim.ramp(-300, 300, 40);
      end
      stop_feed();
      read_reg(A_STATUS, value);
      expectations_checked++;
      if ((value >> 8) != (status >> 8))
        fail($sformatf("cut commit, delay %0d: events on the reset values, write index from %0d to %0d",
                       delay, status >> 8, value >> 8));
      expect_read(A_OVERRUN, overrun, "OVERRUN_COUNT after a cut commit");
      expect_read(A_MARKS, marks, "MARK_COUNT after a cut commit");
      if (!traffic) begin
        int unsigned entries[32];
        // nothing happened, so the model's own log is the right one
        foreach (entries[i]) entries[i] = model.idle_entry(i);
        model.adopt_counts(value, overrun, marks, entries);
      end
    endtask

    // A register reset at every clk_reg edge of a commit's load, from before its marker to past
    // its last stage copy, each edge at several phases of clk_core. With traffic the blocks of the
    // cut load may be judged with a mix; without it no mix can show. Where the clocks allow it, the
    // first case is aimed at the COMMIT phase that meets its marker with the next load.
    task automatic test_cut_commit(bit traffic);
      // A slow clk_reg meets clk_core at four phases, which the waits of one to four cycles reach.
      int phases = ratio > 1.0 ? 4 : 1;
      int last_delay = int'(18.0 / ratio) + 1;
      int before_marker = 0, early = 0, middle = 0, late = 0, after_copies = 0, aimed = 0;
      bit meeting_possible = 4 * reg_ps < 15 * core_ps - 40;
      edge_budget = 400000;
      fork
        feed_input();
      join_none
      set_slope(-4096, 4095);
      set_width(0, 'hFFFFFF);
      set_holdoff(0);
      for (int delay = 0; delay <= last_delay; delay++) begin
        for (int phase = 0; phase < phases; phase++) begin
          real offset;
          bit aim = delay == 0 && phase == 0 && meeting_possible;
          cut_commit_case(delay, phase, aim, traffic, offset);
          aimed += int'(aim);
          $display("cut commit, delay %0d phase %0d: register reset %.2f core cycles after the marker", delay, phase, offset);
          if (offset < 0.0) before_marker++;
          else if (offset >= 0.75 && offset <= 4.5) early++;
          else if (offset < 9.0) middle++;
          else if (offset < 13.0) late++;
          else after_copies++;
        end
      end
      $display("cut commits: %0d resets before the marker, %0d at 0.75 to 4.5 core cycles after it, %0d up to 9, %0d at 9 to 13, %0d later; %0d aimed at the next load",
               before_marker, early, middle, late, after_copies, aimed);
      $display("cut commits: %0d loads judged with a mix, %0d blocks of them left with %0d marks; %0d markers abandoned, %0d of them with a request up",
               model.mixed_loads, mixed_blocks_seen, mixed_marks_seen, model.abandoned_markers, model.abandoned_under_request);
      // the sweep must have reached what it is for
      expectations_checked++;
      if (early == 0 || late == 0)
        fail($sformatf("cut commits: no register reset at 0.75 to 4.5 (%0d) or at 9 to 13 (%0d) core cycles after the marker", early, late));
      if (traffic && mixed_blocks_seen == 0) fail("cut commits: no valid block judged with a mix of settings");
      if (ratio < 1.0 && model.abandoned_under_request == 0)
        fail("cut commits: no abandoned marker passed stage 13 with the next load's request up");
    endtask

    // ------------------------------------------------------------------------------ main
    task automatic setup();
      errors            = 0;
      latency_min       = -1;
      latency_max       = -1;
      throughput_window = 0;
      throughput_cycles = 0;
      throughput_blocks = 0;
      marks_seen        = 0;
      mixed_blocks_seen = 0;
      mixed_marks_seen  = 0;
      expectations_checked = 0;
      foreach (cell_blocks[i]) begin
        cell_blocks[i]  = 0;
        cell_marks[i]   = 0;
        cell_held[i]    = 0;
        cell_refused[i] = 0;
        cell_latency[i] = -1;
      end
      direct_inputs     = 0;
      in_tag            = -1;
      last_core_rise    = -1;
      last_reg_rise     = -1;
      reset_begin_ps    = -1;
      core_was_in_reset = 0;
      reg_reset_begin_ps = -1;
      reg_was_in_reset  = 0;
      feed_kind         = FEED_NONE;
      feed_level        = 0;
      feed_part         = 0;
      req_active        = 0;
      req_next_id       = 0;
      edge_budget       = 20000;
      budget_base       = 0;

      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.8;
      if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = core_period_ns < 2.0 ? 10.0 : 20.0;
      core_ps    = longint'(core_period_ns * 1000.0);
      reg_ps     = longint'(reg_period_ns * 1000.0);
      ratio      = real'(reg_ps) / real'(core_ps);
      junk_state = 32'h1357_9BDF ^ seed;
      $display("run %s seed %0d: clk_core %0d ps, clk_reg %0d ps", test_name, seed, core_ps, reg_ps);

      model = new(16);
      stim  = new(seed);
      foreach (shadow_copy[i]) shadow_copy[i] = reset_value(i);
    endtask

    // Tests joined by '+' run one after another in one simulation
    task automatic run();
      string tests[$];
      int    start;

      start_up();
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (tests[i]) begin
        run_one(tests[i]);
        if (i + 1 < tests.size()) drain();
      end
      drain();
      reg_cycles(4);
      finish_run();
    endtask

    task automatic run_one(string name);
      budget_base = model.core_edge;
      case (name)
        "workload":   test_workload();
        "modes":      test_modes();
        "gaps":       test_gaps();
        "jumps":      test_jumps();
        "long":       test_long();
        "commit":     test_commit();
        "core_reset": test_core_reset();
        "reg_reset":  test_reg_reset();
        "overrun":    test_overrun();
        "registers":  test_registers();
        "random":     test_random();
        "cut_commit": test_cut_commit(0);
        "cut_commit_traffic": test_cut_commit(1);
        default:      fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  trig_bench bench;

  // Pins are written only here, by a module process, so that Verilator sees every change.
  always @(apply_pins) begin
    rst_core_n   = want_rst_core_n;
    rst_reg_n    = want_rst_reg_n;
    smp_in_valid = want_valid;
    smp_in_data  = want_data;
    reg_req      = want_req;
    reg_write    = want_write;
    reg_addr     = want_addr;
    reg_wdata    = want_wdata;
  end

  initial begin
    clk_core        = 1'b0;
    clk_reg         = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    want_rst_core_n = 1'b0;
    want_rst_reg_n  = 1'b0;
    want_valid      = 1'b0;
    want_data       = '0;
    want_req        = 1'b0;
    want_write      = 1'b0;
    want_addr       = '0;
    want_wdata      = '0;
    rst_core_n      = 1'b0;
    rst_reg_n       = 1'b0;
    smp_in_valid    = 1'b0;
    smp_in_data     = '0;
    reg_req         = 1'b0;
    reg_write       = 1'b0;
    reg_addr        = '0;
    reg_wdata       = '0;
    bench = new;
    bench.setup();
    fork
      core_clock();
      reg_clock();
      bench.run();
    join_none
  end

  // clk_core: inputs a quarter period after the edge, outputs checked just before the next
  task automatic core_clock();
    longint quarter, half, sample;
    quarter = core_ps / 4;
    half    = core_ps / 2;
    sample  = core_ps - core_ps / 10;
    #((core_ps) / 1000.0);
    forever begin
      clk_core = 1'b1;
      bench.core_rise();
      #((quarter) / 1000.0);
      bench.core_drive();
      -> core_tick;
      #((half - quarter) / 1000.0);
      clk_core = 1'b0;
      #((sample - half) / 1000.0);
      bench.core_sample();
      #((core_ps - sample) / 1000.0);
    end
  endtask

  // clk_reg, 0.173 ns after clk_core
  task automatic reg_clock();
    longint quarter, half, sample, next_rise, phase;
    quarter   = reg_ps / 4;
    half      = reg_ps / 2;
    sample    = reg_ps - reg_ps / 10;
    next_rise = 173 + reg_ps / 10;
    forever begin
      // an edge that would land within 5 ps of a clk_core edge is moved 11 ps later,
      // because the model orders the two clocks by time
      phase = next_rise % core_ps;
      if (phase < 5 || phase > core_ps - 5) next_rise += 11;
      #((next_rise - bench.now_ps()) / 1000.0);
      clk_reg = 1'b1;
      bench.reg_rise();
      #((quarter) / 1000.0);
      bench.reg_drive();
      -> reg_tick;
      #((half - quarter) / 1000.0);
      clk_reg = 1'b0;
      #((sample - half) / 1000.0);
      bench.reg_sample();
      next_rise += reg_ps;
    end
  endtask

endmodule
