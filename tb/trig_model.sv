// Reference model of the trigger block and its register port, one sample at a time
package trig_model_pkg;

  localparam int A_ID          = 'h00;
  localparam int A_CONTROL     = 'h01;
  localparam int A_LOWER       = 'h02;
  localparam int A_UPPER       = 'h03;
  localparam int A_HYSTERESIS  = 'h04;
  localparam int A_SLOPE_MIN   = 'h05;
  localparam int A_SLOPE_MAX   = 'h06;
  localparam int A_WIDTH_MIN   = 'h07;
  localparam int A_WIDTH_MAX   = 'h08;
  localparam int A_HOLDOFF     = 'h09;
  localparam int A_COMMIT      = 'h0F;
  localparam int A_STATUS      = 'h10;
  localparam int A_OVERRUN     = 'h11;
  localparam int A_MARKS       = 'h12;
  localparam int A_EVENT_INDEX = 'h13;
  localparam int A_EVENT_ENTRY = 'h14;

  localparam int LATENCY  = 15;
  localparam int RING     = 32;
  localparam int AGE_SAT  = 32767;

  // stages whose registers a status snapshot shows
  localparam int STAGE_WINDOW  = 3;
  localparam int STAGE_OVERRUN = 6;
  localparam int STAGE_FILE    = 9;
  localparam int STAGE_MARKS   = 13;

  typedef int unsigned shadow_t [16];

  typedef struct {
    int lane;
    int frac;
    bit is_exit;
    bit is_upper;
    bit slope_ok;
    int pos;
  } event_t;

  typedef struct {
    bit             valid;
    logic [159:0]   data;
    bit             trg;
    int             lane;
    int             frac;
    int             tag;
    int             mode;
    bit             slope_rule;
    int             holdoff;
    bit             held;
    bit             refused;
    bit             free;
  } block_t;

  typedef enum int {
    PORT_IDLE, PORT_LOCAL_ACK, PORT_LOAD, PORT_LOAD_LOW, PORT_COMMIT_ACK,
    PORT_SNAP, PORT_SNAP_ACK, PORT_SNAP_LOW
  } port_state_t;

  function automatic int sext(longint unsigned value, int bits);
    longint v = longint'(value & ((64'd1 << bits) - 1));
    if (v >= (64'sd1 <<< (bits - 1))) v -= (64'sd1 <<< bits);
    return int'(v);
  endfunction

  function automatic int unsigned field_mask(int addr);
    case (addr)
      A_CONTROL:                return 'hF;
      A_LOWER, A_UPPER:         return 'h3FF;
      A_HYSTERESIS:             return 'h1FF;
      A_SLOPE_MIN, A_SLOPE_MAX: return 'h1FFF;
      A_WIDTH_MIN, A_WIDTH_MAX: return 'hFF_FFFF;
      A_HOLDOFF:                return 'hFFFF;
      default:                  return 0;
    endcase
  endfunction

  function automatic int unsigned reset_value(int addr);
    case (addr)
      A_LOWER:     return 'h200;
      A_UPPER:     return 'h1FF;
      A_SLOPE_MIN: return 'h1000;
      A_SLOPE_MAX: return 'h0FFF;
      A_WIDTH_MAX: return 'hFF_FFFF;
      default:     return 0;
    endcase
  endfunction

  function automatic bit is_shadow(int addr);
    return addr >= A_CONTROL && addr <= A_HOLDOFF;
  endfunction

  function automatic bit is_core_status(int addr);
    return addr == A_STATUS || addr == A_OVERRUN || addr == A_MARKS || addr == A_EVENT_ENTRY;
  endfunction

  function automatic int sample_of(logic [159:0] data, int lane);
    return sext(64'(data[10*lane +: 10]), 10);
  endfunction

  // --------------------------------------------------------------------------------------
  // Block function: window bits, events, fractions, packer, event file, pairing, holdoff
  // --------------------------------------------------------------------------------------
  class trig_core_model;
    int depth;

    int mode, slope_rule, lower, upper, hyst, slope_min, slope_max, holdoff_setting;
    longint width_min, width_max;

    int hist[4];
    bit lower_bit, lower_known, upper_bit, upper_known;
    int block_count, overrun_count, mark_count;
    bit open_valid;
    int open_pos, open_age;
    int holdoff_left;
    bit held, refused;
    int unsigned file_entry[32];
    bit file_valid[32];
    int write_index;

    event_t events[$];
    string error;

    function new(int depth);
      this.depth = depth;
      error = "";
      reset();
    endfunction

    function void load(shadow_t r);
      mode            = r[A_CONTROL] & 7;
      slope_rule      = (r[A_CONTROL] >> 3) & 1;
      lower           = sext(r[A_LOWER], 10);
      upper           = sext(r[A_UPPER], 10);
      hyst            = r[A_HYSTERESIS] & 'h1FF;
      slope_min       = sext(r[A_SLOPE_MIN], 13);
      slope_max       = sext(r[A_SLOPE_MAX], 13);
      width_min       = r[A_WIDTH_MIN] & 'hFF_FFFF;
      width_max       = r[A_WIDTH_MAX] & 'hFF_FFFF;
      holdoff_setting = r[A_HOLDOFF] & 'hFFFF;
    endfunction

    // the marked block, valid or empty: new settings, bits cleared and unknown, no open event, no holdoff
    function void commit(shadow_t r);
      load(r);
      lower_bit    = 0;
      upper_bit    = 0;
      lower_known  = 0;
      upper_known  = 0;
      open_valid   = 0;
      holdoff_left = 0;
    endfunction

    function void reset();
      shadow_t r;
      foreach (r[i]) r[i] = reset_value(i);
      load(r);
      hist          = '{0, 0, 0, 0};
      lower_bit     = 0;
      lower_known   = 0;
      upper_bit     = 0;
      upper_known   = 0;
      block_count   = 0;
      overrun_count = 0;
      mark_count    = 0;
      open_valid    = 0;
      open_pos      = 0;
      open_age      = 0;
      holdoff_left  = 0;
      write_index   = 0;
      foreach (file_entry[i]) begin
        file_entry[i] = 0;
        file_valid[i] = 0;
      end
      events.delete();
    endfunction

    function event_t make_event(int lane, int x0, int x1, int threshold, bit is_exit, bit is_upper, bit slope_ok);
      event_t e;
      int num = threshold - x0;
      int den = x1 - x0;
      if (num < 0) num = -num;
      if (den < 0) den = -den;
      e.lane     = lane;
      e.is_exit  = is_exit;
      e.is_upper = is_upper;
      e.slope_ok = slope_ok;
      if (den == 0 || 32 * num >= 32 * den) begin
        error = $sformatf("model: fraction out of range, x0=%0d x1=%0d T=%0d", x0, x1, threshold);
        e.frac = 0;
      end else begin
        e.frac = (32 * num) / den;
      end
      e.pos = 32 * lane + e.frac;
      return e;
    endfunction

    function bit opens(event_t e);
      case (mode)
        4: return !e.is_exit;
        5: return e.is_exit;
        6: return !e.is_exit && !e.is_upper;
        7: return !e.is_exit && e.is_upper;
        default: return 0;
      endcase
    endfunction

    function bit closes(event_t e);
      case (mode)
        4: return e.is_exit;
        5: return !e.is_exit;
        6: return e.is_exit && e.is_upper;
        7: return e.is_exit && !e.is_upper;
        default: return 0;
      endcase
    endfunction

    function void process(bit valid, logic [159:0] data, output bit trg, output int trg_lane, output int trg_frac);
      int kept;
      bit found;
      event_t mark_event;

      trg      = 0;
      trg_lane = 0;
      trg_frac = 0;
      held     = 0;
      refused  = 0;
      events.delete();
      if (!valid) return;

      if (open_valid && open_age < AGE_SAT) open_age++;

      // events in lane order
      for (int lane = 0; lane < 16; lane++) begin
        int x1 = sample_of(data, lane);
        int x0 = hist[0];
        int d  = x1 + 2 * hist[0] - 2 * hist[2] - hist[3];
        bit slope_ok = d >= slope_min && d <= slope_max;
        int lower_force = (x1 > lower + hyst) ? 1 : (x1 < lower) ? 0 : -1;
        int upper_force = (x1 > upper) ? 1 : (x1 < upper - hyst) ? 0 : -1;
        bit lower_event = lower_known && lower_force >= 0 && lower_force != int'(lower_bit);
        bit upper_event = upper_known && upper_force >= 0 && upper_force != int'(upper_bit);
        event_t lower_ev, upper_ev;

        if (lower_event)
          lower_ev = make_event(lane, x0, x1, lower_force == 1 ? lower + hyst : lower,
                                lower_force == 0, 0, slope_ok);
        if (upper_event)
          upper_ev = make_event(lane, x0, x1, upper_force == 1 ? upper : upper - hyst,
                                upper_force == 1, 1, slope_ok);

        if (lower_event && upper_event && lower_force == 0) begin
          events.push_back(upper_ev);
          events.push_back(lower_ev);
        end else begin
          if (lower_event) events.push_back(lower_ev);
          if (upper_event) events.push_back(upper_ev);
        end

        if (lower_force >= 0) begin
          lower_bit   = lower_force[0];
          lower_known = 1;
        end
        if (upper_force >= 0) begin
          upper_bit   = upper_force[0];
          upper_known = 1;
        end
        hist[3] = hist[2];
        hist[2] = hist[1];
        hist[1] = hist[0];
        hist[0] = x1;
      end

      // packer and event file
      kept = events.size() > 4 ? 4 : events.size();
      if (events.size() > 4) begin
        overrun_count += events.size() - 4;
        if (overrun_count > 65535) overrun_count = 65535;
      end
      for (int i = 0; i < kept; i++) begin
        event_t e = events[i];
        file_entry[write_index] = (block_count << 12) | (e.lane << 8) | (e.frac << 3)
                                | (int'(e.is_exit) << 2) | (int'(e.is_upper) << 1) | int'(e.slope_ok);
        file_valid[write_index] = 1;
        write_index = (write_index + 1) % depth;
      end

      // candidates in event order
      found = 0;
      for (int i = 0; i < kept; i++) begin
        event_t e = events[i];
        bit candidate = 0;
        case (mode)
          1: candidate = !e.is_exit;
          2: candidate = e.is_exit;
          3: candidate = 1;
          4, 5, 6, 7: begin
            if (opens(e)) begin
              open_valid = 1;
              open_pos   = e.pos;
              open_age   = 0;
            end else if (closes(e)) begin
              if (open_valid) begin
                longint interval = 512 * longint'(open_age) + e.pos - open_pos;
                candidate = open_age < AGE_SAT && interval >= width_min && interval <= width_max;
              end
              open_valid = 0;
            end else begin
              open_valid = 0;
            end
          end
          default: ;
        endcase
        if (slope_rule && !e.slope_ok && candidate) begin
          refused   = 1;
          candidate = 0;
        end
        if (candidate && !found) begin
          found      = 1;
          mark_event = e;
        end
      end
      if (events.size() > 4) open_valid = 0;

      // holdoff and mark
      if (holdoff_left > 0) begin
        held = found;
        holdoff_left--;
      end else if (found) begin
        trg          = 1;
        trg_lane     = mark_event.lane;
        trg_frac     = mark_event.frac;
        mark_count   = (mark_count + 1) & 'hFFFF;
        holdoff_left = holdoff_setting;
      end

      block_count = (block_count + 1) % 16384;
    endfunction
  endclass

  // --------------------------------------------------------------------------------------
  // Whole block: pipeline, both domains, their crossings and the register port
  // --------------------------------------------------------------------------------------
  class trig_model;
    trig_core_model core;
    int depth;
    bit depth_known;

    // core domain
    bit     core_rst_s1, core_rst_s2;
    bit     core_defined;
    bit     core_in_reset;
    longint core_edge;
    longint core_last_reset;
    bit     running, ready;
    bit     load_req_s1, load_req_s2, snap_req_s1, snap_req_s2, flush_req_s1, flush_req_s2;
    int     load_phase;
    longint marker_edge;
    bit     load_answer, snap_answer, flush_answer;
    bit     abandoned;
    bit     accepted;
    block_t pipe[RING];
    bit     hist_lower_bit[RING], hist_lower_known[RING], hist_upper_bit[RING], hist_upper_known[RING];
    int     hist_write_index[RING], hist_overrun[RING], hist_marks[RING];
    int unsigned hist_entry[RING][32];
    bit     hist_entry_valid[RING][32];
    bit     hist_window_free[RING], hist_counts_free[RING];
    int unsigned snap_status, snap_entry, snap_overrun, snap_marks;
    int unsigned snap_status_mask, snap_entry_mask, snap_overrun_mask, snap_marks_mask;

    // Blocks judged with a mix of settings: from the marker of a load that a register reset cut
    // before the marker had passed every stage copy, until the next marker. The window bits are
    // free after a valid block of that kind until the next marker, and the counts and the event
    // file until the bench reads them back (adopt_counts).
    bit     mixed, window_free, counts_free;
    int     abandoned_markers, mixed_loads, abandoned_under_request;

    // loads begun by a marker, answered, and begun by the port on its own, and whether the port
    // had seen the load answer when the last core reset began
    int           markers, answers, automatic_loads;
    bit           answer_seen_at_reset;

    bit           exp_out_valid, exp_trg_valid, exp_data_known;
    int           exp_trg_lane, exp_trg_frac, exp_tag;
    block_t       exp_block;
    logic [159:0] exp_out_data;

    // register domain
    bit          reg_rst_s1, reg_rst_s2;
    bit          reg_defined;
    bit          reg_in_reset;
    longint      reg_edge;
    bit          running_s1, running_s2, ready_s1, ready_s2;
    bit          load_answer_s1, load_answer_s2, snap_answer_s1, snap_answer_s2;
    bit          flush_answer_s1, flush_answer_s2;
    shadow_t     shadow;
    shadow_t     load_settings;
    int          event_index;
    port_state_t state;
    bit          load_req, snap_req, reset_load_due, load_is_commit, hold_until_ready;
    bit          flush_req, flush_wait;
    int          snap_addr;

    bit          exp_ack;
    int unsigned exp_rdata, exp_rdata_mask;

    function new(int depth);
      this.depth  = depth;
      depth_known = 0;
      core        = new(depth);

      // synchronizers start as if released: the first edge that sees the low pin resets
      core_rst_s1       = 1;
      core_rst_s2       = 1;
      core_defined      = 0;
      core_in_reset     = 0;
      markers           = 0;
      answers           = 0;
      automatic_loads   = 0;
      answer_seen_at_reset = 0;
      core_edge         = 0;
      core_last_reset   = -1000;
      running           = 0;
      ready             = 0;
      load_req_s1       = 0;
      load_req_s2       = 0;
      snap_req_s1       = 0;
      snap_req_s2       = 0;
      flush_req_s1      = 1;
      flush_req_s2      = 1;
      load_phase        = 0;
      marker_edge       = 0;
      load_answer       = 0;
      snap_answer       = 0;
      flush_answer      = 0;
      abandoned         = 0;
      mixed             = 0;
      window_free       = 0;
      counts_free       = 0;
      abandoned_markers = 0;
      mixed_loads       = 0;
      abandoned_under_request = 0;
      accepted          = 0;
      snap_status       = 0;
      snap_entry        = 0;
      snap_overrun      = 0;
      snap_marks        = 0;
      snap_status_mask  = '1;
      snap_entry_mask   = '1;
      snap_overrun_mask = '1;
      snap_marks_mask   = '1;
      clear_pipe();
      for (int i = 0; i < RING; i++) record_status(i);
      exp_out_valid  = 0;
      exp_trg_valid  = 0;
      exp_data_known = 0;
      exp_trg_lane   = 0;
      exp_trg_frac   = 0;
      exp_tag        = -1;
      exp_out_data   = '0;

      reg_rst_s1     = 1;
      reg_rst_s2     = 1;
      reg_defined    = 0;
      reg_in_reset   = 0;
      reg_edge       = 0;
      running_s1     = 0;
      running_s2     = 0;
      ready_s1       = 0;
      ready_s2       = 0;
      load_answer_s1 = 0;
      load_answer_s2 = 0;
      snap_answer_s1 = 0;
      snap_answer_s2 = 0;
      flush_answer_s1 = 0;
      flush_answer_s2 = 0;
      reset_shadow();
      load_settings  = shadow;
      state          = PORT_IDLE;
      load_req       = 0;
      snap_req       = 0;
      reset_load_due = 1;
      load_is_commit = 0;
      hold_until_ready = 0;
      flush_req      = 1;
      flush_wait     = 1;
      snap_addr      = 0;
      exp_ack        = 0;
      exp_rdata      = 0;
      exp_rdata_mask = '1;
    endfunction

    function void set_depth(int d);
      depth       = d;
      core.depth  = d;
      depth_known = 1;
    endfunction

    function void reset_shadow();
      foreach (shadow[i]) shadow[i] = reset_value(i);
      event_index = 0;
    endfunction

    function void clear_pipe();
      for (int i = 0; i < RING; i++) begin
        pipe[i].valid = 0;
        pipe[i].data  = '0;
        pipe[i].trg   = 0;
        pipe[i].lane  = 0;
        pipe[i].frac  = 0;
        pipe[i].tag   = -1;
        pipe[i].mode  = 0;
        pipe[i].slope_rule = 0;
        pipe[i].holdoff = 0;
        pipe[i].held  = 0;
        pipe[i].refused = 0;
        pipe[i].free  = 0;
      end
    endfunction

    function void record_status(longint at_edge);
      int k = int'(at_edge % RING);
      hist_lower_bit[k]   = core.lower_bit;
      hist_lower_known[k] = core.lower_known;
      hist_upper_bit[k]   = core.upper_bit;
      hist_upper_known[k] = core.upper_known;
      hist_write_index[k] = core.write_index;
      hist_overrun[k]     = core.overrun_count;
      hist_marks[k]       = core.mark_count;
      hist_window_free[k] = window_free;
      hist_counts_free[k] = counts_free;
      for (int i = 0; i < 32; i++) begin
        hist_entry[k][i]       = core.file_entry[i];
        hist_entry_valid[k][i] = core.file_valid[i];
      end
    endfunction

    // Edge whose recorded state a stage's register shows just before edge s: the block
    // captured at s-1-stage, unless a reset edge came later and cleared the register.
    function int status_slot(longint s, int stage);
      longint e = s - 1 - stage;
      if (core_last_reset > e) e = core_last_reset;
      return int'(e % RING);
    endfunction

    function int unsigned status_word(int write_index, bit lower_bit, bit lower_known, bit upper_bit, bit upper_known);
      return (write_index << 8) | (int'(upper_known) << 3) | (int'(upper_bit && upper_known) << 2)
           | (int'(lower_known) << 1) | int'(lower_bit && lower_known);
    endfunction

    function void take_snapshot(longint s);
      int w = status_slot(s, STAGE_WINDOW);
      int f = status_slot(s, STAGE_FILE);
      int o = status_slot(s, STAGE_OVERRUN);
      int m = status_slot(s, STAGE_MARKS);
      snap_status  = status_word(hist_write_index[f], hist_lower_bit[w], hist_lower_known[w],
                                 hist_upper_bit[w], hist_upper_known[w]);
      snap_overrun = hist_overrun[o];
      if (event_index < depth)
        snap_entry = (int'(hist_entry_valid[f][event_index]) << 31) | hist_entry[f][event_index];
      else
        snap_entry = 0;
      snap_marks   = hist_marks[m];

      // what a mix of settings may have changed is not compared
      snap_status_mask  = '1;
      if (hist_window_free[w]) snap_status_mask &= ~32'hF;
      if (hist_counts_free[f]) snap_status_mask &= ~32'h1F00;
      snap_entry_mask   = hist_counts_free[f] ? 0 : '1;
      snap_overrun_mask = hist_counts_free[o] ? 0 : '1;
      snap_marks_mask   = hist_counts_free[m] ? 0 : '1;
    endfunction

    // The counts and the event file as read back after blocks judged with a mix of settings, once
    // no block of that kind is left in the pipeline and no event can change them.
    function void adopt_counts(int unsigned status, int unsigned overrun, int unsigned marks,
                               int unsigned entries[32]);
      core.write_index   = (status >> 8) & 'h1F;
      core.overrun_count = overrun & 'hFFFF;
      core.mark_count    = marks & 'hFFFF;
      for (int i = 0; i < 32; i++) begin
        core.file_valid[i] = i < depth ? entries[i][31] : 0;
        core.file_entry[i] = i < depth ? entries[i] & 'h3FF_FFFF : 0;
      end
      counts_free = 0;
      for (int k = 0; k < RING; k++) begin
        hist_write_index[k] = core.write_index;
        hist_overrun[k]     = core.overrun_count;
        hist_marks[k]       = core.mark_count;
        hist_counts_free[k] = 0;
        for (int i = 0; i < 32; i++) begin
          hist_entry[k][i]       = core.file_entry[i];
          hist_entry_valid[k][i] = core.file_valid[i];
        end
      end
    endfunction

    // what a status read shows once the input has been idle for a while
    function int unsigned idle_status();
      return status_word(core.write_index, core.lower_bit, core.lower_known, core.upper_bit, core.upper_known);
    endfunction

    function int unsigned idle_entry(int index);
      if (index >= depth) return 0;
      return (int'(core.file_valid[index]) << 31) | core.file_entry[index];
    endfunction

    // ---------------------------------------------------------------- clk_core edge
    function void core_clock(bit rst_pin, bit in_valid, logic [159:0] in_data, int tag);
      bit in_reset   = !core_rst_s2;
      bit ready_pre  = ready;
      bit flush_seen = flush_req_s2;
      bit marker     = 0;
      bit trg;
      int lane, frac, slot;
      block_t b;

      core_edge++;
      core_rst_s2 = core_rst_s1;
      core_rst_s1 = rst_pin;
      if (in_reset && !core_in_reset) answer_seen_at_reset = state == PORT_LOAD_LOW || state == PORT_COMMIT_ACK;
      core_in_reset = in_reset;
      accepted = 0;

      if (in_reset) begin
        core_defined = 1;
        core_last_reset = core_edge;
        core.reset();
        running      = 0;
        ready        = 0;
        load_phase   = 0;
        load_answer  = 0;
        snap_answer  = 0;
        flush_answer = 0;
        abandoned    = 0;
        mixed        = 0;
        window_free  = 0;
        counts_free  = 0;
        clear_pipe();
        exp_out_valid  = 0;
        exp_trg_valid  = 0;
        exp_trg_lane   = 0;
        exp_trg_frac   = 0;
        exp_data_known = 0;
        exp_tag        = -1;
      end else begin
        // load handshake, core side
        case (load_phase)
          // no marker while the flush is seen
          0: if (load_req_s2 && !flush_seen) begin
               markers++;
               marker      = 1;
               marker_edge = core_edge;
               load_phase  = 1;
             end
          // The load is complete once the marker has passed stage 13, which makes the core ready
          // even when the request has fallen meanwhile and gets no answer (a register reset, or a
          // request seen again after a core reset that came after the answer). A marker that a
          // flush abandoned, or that passes while the flush is seen, does neither.
          1: if (core_edge == marker_edge + 14) begin
               bit done = !abandoned && !flush_seen;
               if (done) begin
                 load_answer = load_req_s2;
                 answers    += int'(load_req_s2);
                 ready       = 1;
               end else begin
                 // a port without the flush takes it for the answer when the next request is seen
                 abandoned_markers++;
                 abandoned_under_request += int'(load_req_s2);
               end
               abandoned  = 0;
               load_phase = done && load_req_s2 ? 2 : 0;
             end else if (flush_seen) begin
               abandoned = 1;
             end
          2: if (!load_req_s2) begin
               load_answer = 0;
               load_phase  = 0;
             end
          default: ;
        endcase

        // the block captured at this edge
        if (marker) begin
          core.commit(load_settings);
          mixed       = 0;
          window_free = 0;
        end
        core.process(in_valid, in_data, trg, lane, frac);
        if (mixed && in_valid) begin
          window_free = 1;
          counts_free = 1;
        end
        slot = int'(core_edge % RING);
        pipe[slot].valid = in_valid;
        pipe[slot].data  = in_data;
        pipe[slot].trg   = trg;
        pipe[slot].lane  = lane;
        pipe[slot].frac  = frac;
        pipe[slot].tag   = in_valid ? tag : -1;
        pipe[slot].mode  = core.mode;
        pipe[slot].slope_rule = core.slope_rule;
        pipe[slot].holdoff = core.holdoff_setting;
        pipe[slot].held  = core.held;
        pipe[slot].refused = core.refused;
        pipe[slot].free  = mixed;
        accepted = in_valid;

        // status snapshot, none while the flush is seen
        if (!snap_answer && snap_req_s2 && ready_pre && !flush_seen) begin
          take_snapshot(core_edge);
          snap_answer = 1;
        end else if (snap_answer && !snap_req_s2) begin
          snap_answer = 0;
        end

        running      = 1;
        flush_answer = flush_seen;

        // output register
        b = pipe[int'((core_edge - LATENCY) % RING)];
        exp_out_valid = b.valid;
        exp_trg_valid = b.valid && b.trg;
        exp_trg_lane  = exp_trg_valid ? b.lane : 0;
        exp_trg_frac  = exp_trg_valid ? b.frac : 0;
        exp_tag       = b.tag;
        exp_block     = b;
        if (b.valid) begin
          exp_out_data   = b.data;
          exp_data_known = 1;
        end
      end

      record_status(core_edge);

      load_req_s2  = load_req_s1;
      load_req_s1  = load_req;
      snap_req_s2  = snap_req_s1;
      snap_req_s1  = snap_req;
      flush_req_s2 = flush_req_s1;
      flush_req_s1 = flush_req;
    endfunction

    // ---------------------------------------------------------------- clk_reg edge
    function void start_load(bit is_commit);
      load_req       = 1;
      load_settings  = shadow;
      load_is_commit = is_commit;
      if (!is_commit) automatic_loads++;
      reset_load_due = 0;
      state          = PORT_LOAD;
    endfunction

    function int unsigned local_read(int addr);
      if (addr == A_ID) return 32'h5447_0100 | (depth & 'hFF);
      if (is_shadow(addr)) return shadow[addr];
      if (addr == A_EVENT_INDEX) return event_index;
      return 0;
    endfunction

    function void reg_clock(bit rst_pin, bit req, bit write, int addr, int unsigned wdata);
      bit in_reset = !reg_rst_s2;
      bit core_read, commit_write, local_access;

      reg_edge++;
      reg_rst_s2 = reg_rst_s1;
      reg_rst_s1 = rst_pin;
      if (in_reset && !reg_in_reset) register_reset_begins();
      reg_in_reset = in_reset;

      core_read    = req && !write && is_core_status(addr);
      commit_write = req && write && addr == A_COMMIT;
      local_access = req && !core_read && !commit_write;

      if (in_reset) begin
        reg_defined = 1;
        reset_shadow();
        state          = PORT_IDLE;
        load_req       = 0;
        snap_req       = 0;
        reset_load_due = 1;
        hold_until_ready = 0;
        flush_req      = 1;
        flush_wait     = 1;
        exp_ack        = 0;
        exp_rdata      = 0;
        exp_rdata_mask = '1;
      end else begin
        exp_ack        = 0;
        exp_rdata      = 0;
        exp_rdata_mask = '1;
        case (state)
          PORT_IDLE: begin
            if (hold_until_ready && ready_s2) hold_until_ready = 0;
            if (load_answer_s2 || snap_answer_s2) begin
              // not idle until both answers are seen low
            end else if ((reset_load_due || !ready_s2) && running_s2) begin
              // a local access waits behind this load, and the load behind the flush
              if (!flush_wait) start_load(0);
            end else if (hold_until_ready) begin
              // a core reset came after the core answered: nothing until it is ready again
            end else if (local_access) begin
              exp_ack     = 1;
              if (!write) begin
                exp_rdata = local_read(addr);
                if (addr == A_ID && !depth_known) exp_rdata_mask = 32'hFFFF_FF00;
              end else if (is_shadow(addr)) begin
                shadow[addr] = wdata & field_mask(addr);
              end else if (addr == A_EVENT_INDEX) begin
                event_index = wdata & 'h1F;
              end
              state = PORT_LOCAL_ACK;
            end else if (commit_write && running_s2 && !flush_wait) begin
              start_load(1);
            end else if (core_read && ready_s2 && !flush_wait) begin
              snap_req    = 1;
              snap_addr   = addr;
              state       = PORT_SNAP;
            end
          end
          PORT_LOCAL_ACK, PORT_COMMIT_ACK: state = PORT_IDLE;
          PORT_LOAD: if (load_answer_s2) begin
            load_req = 0;
            state    = PORT_LOAD_LOW;
          end
          PORT_LOAD_LOW: if (!load_answer_s2) begin
            if (!ready_s2) hold_until_ready = 1;
            if (load_is_commit) begin
              exp_ack = 1;
              state   = PORT_COMMIT_ACK;
            end else begin
              state = PORT_IDLE;
            end
          end
          PORT_SNAP: if (!snap_answer_s2 && !ready_s2) begin
            // withdrawn, and taken again once the core is ready
            snap_req = 0;
            state    = PORT_IDLE;
          end else if (snap_answer_s2) begin
            snap_req = 0;
            exp_ack  = 1;
            case (snap_addr)
              A_STATUS: begin
                exp_rdata      = snap_status;
                exp_rdata_mask = snap_status_mask;
              end
              A_OVERRUN: begin
                exp_rdata      = snap_overrun;
                exp_rdata_mask = snap_overrun_mask;
              end
              A_MARKS: begin
                exp_rdata      = snap_marks;
                exp_rdata_mask = snap_marks_mask;
              end
              default: begin
                exp_rdata      = snap_entry;
                exp_rdata_mask = snap_entry_mask;
              end
            endcase
            state = PORT_SNAP_ACK;
          end
          // an answer that a core reset took down early is seen low here already
          PORT_SNAP_ACK: state = snap_answer_s2 ? PORT_SNAP_LOW : PORT_IDLE;
          PORT_SNAP_LOW: if (!snap_answer_s2) state = PORT_IDLE;
          default: state = PORT_IDLE;
        endcase

        // flush handshake, register side
        flush_wait = flush_wait && (flush_req || flush_answer_s2);
        flush_req  = flush_req && !flush_answer_s2;
      end

      // These synchronizers keep sampling through a register reset. An access in the first cycle
      // after that reset waits for the load when the core is running, which needs the flag at once.
      running_s2     = running_s1;
      running_s1     = running;
      ready_s2       = ready_s1;
      ready_s1       = ready;
      load_answer_s2 = load_answer_s1;
      load_answer_s1 = load_answer;
      snap_answer_s2 = snap_answer_s1;
      snap_answer_s1 = snap_answer;
      flush_answer_s2 = flush_answer_s1;
      flush_answer_s1 = flush_answer;
    endfunction

    // First clk_reg edge of a register reset. The shadow registers take their reset values here,
    // so a marker in flight copies them at every stage it has not reached yet, and a marker still
    // to come for the old request copies them at every stage.
    function void register_reset_begins();
      if (load_phase == 1 && core_edge < marker_edge + 13) begin
        bit valid_seen = 0;
        mixed_loads++;
        mixed = 1;
        for (longint e = marker_edge; e <= core_edge; e++) begin
          int k = int'(e % RING);
          pipe[k].free = 1;
          valid_seen |= pipe[k].valid;
          hist_window_free[k] = valid_seen;
          hist_counts_free[k] = valid_seen || counts_free;
        end
        window_free = valid_seen;
        counts_free = valid_seen || counts_free;
      end else if (load_phase == 0) begin
        foreach (load_settings[i]) load_settings[i] = reset_value(i);
      end
    endfunction

    // a load due after a register reset keeps the port busy through the flush
    function bit port_busy();
      return state != PORT_IDLE || load_req || snap_req || (running_s2 && (flush_wait || reset_load_due));
    endfunction

    function bit load_in_progress();
      return state == PORT_LOAD || state == PORT_LOAD_LOW || load_phase != 0;
    endfunction
  endclass

endpackage
