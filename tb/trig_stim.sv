// Sample source for the testbench: waveform segments cut into 16-sample blocks
package trig_stim_pkg;

  typedef enum int {
    SEG_CONST,    // a for n samples
    SEG_RAMP,     // a to b over n samples, b included
    SEG_NOISE,    // a plus uniform noise of +-b
    SEG_SQUARE,   // a and b alternating every c samples
    SEG_SINE,     // a plus b * sin(2 pi i / c)
    SEG_GAP,      // n invalid cycles before the next block
    SEG_EXPECT,   // the block holding the next sample: a = 0 no mark, 1 mark at lane b fraction c, 2 any mark
    SEG_SAMPLES   // the listed samples
  } seg_kind_t;

  typedef struct {
    seg_kind_t kind;
    int        a, b, c, n;
    int        first;
  } seg_t;

  class trig_stimulus;
    seg_t         segs[$];
    int           list[$];
    int           done;
    int           last;
    int           pending_gap;
    int           gap_after;
    int           gap_permille;
    int           gap_burst;
    int           noise;
    int unsigned  state;
    int           tag_next;
    int           block_tag;
    int           expect_kind[int];
    int           expect_lane[int];
    int           expect_frac[int];

    function new(int unsigned seed);
      state        = seed * 32'h9E37_79B9 + 32'h1234_5679;
      if (state == 0) state = 1;
      done         = 0;
      last         = 0;
      pending_gap  = 0;
      gap_after    = 0;
      gap_permille = 0;
      gap_burst    = 1;
      noise        = 0;
      tag_next     = 0;
      block_tag    = -1;
    endfunction

    function int unsigned next_random();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in lo..hi
    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next_random() % (hi - lo + 1));
    endfunction

    function void add(seg_kind_t kind, int a, int b, int c, int n);
      seg_t s;
      s.kind  = kind;
      s.a     = a;
      s.b     = b;
      s.c     = c;
      s.n     = n;
      s.first = 0;
      segs.push_back(s);
    endfunction

    function void hold(int value, int n);                 add(SEG_CONST, value, 0, 0, n);       endfunction
    function void ramp(int from, int to, int n);          add(SEG_RAMP, from, to, 0, n);        endfunction
    function void noisy(int centre, int amplitude, int n); add(SEG_NOISE, centre, amplitude, 0, n); endfunction
    function void square(int low, int high, int half, int n); add(SEG_SQUARE, low, high, half, n); endfunction
    function void sine(int centre, int amplitude, int period, int n); add(SEG_SINE, centre, amplitude, period, n); endfunction
    function void gap(int cycles);                        add(SEG_GAP, 0, 0, 0, cycles);        endfunction
    function void expect_none();                          add(SEG_EXPECT, 0, 0, 0, 0);          endfunction
    function void expect_mark(int lane, int frac);        add(SEG_EXPECT, 1, lane, frac, 0);    endfunction
    function void expect_any();                           add(SEG_EXPECT, 2, 0, 0, 0);          endfunction

    function void samples(int values[$]);
      seg_t s;
      s.kind  = SEG_SAMPLES;
      s.a     = 0;
      s.b     = 0;
      s.c     = 0;
      s.n     = values.size();
      s.first = list.size();
      foreach (values[i]) list.push_back(values[i]);
      segs.push_back(s);
    endfunction

    function bit busy();
      return segs.size() != 0 || pending_gap != 0;
    endfunction

    function void clear();
      segs.delete();
      list.delete();
      done        = 0;
      pending_gap = 0;
      gap_after   = 0;
    endfunction

    function int clamp(int v);
      if (v > 511) return 511;
      if (v < -512) return -512;
      return v;
    endfunction

    // next sample of the head segment; expectations and gaps met on the way are taken here
    function int next_sample();
      int v;
      while (segs.size() != 0 && (segs[0].kind == SEG_GAP || segs[0].kind == SEG_EXPECT || segs[0].n == 0)) begin
        if (segs[0].kind == SEG_GAP) begin
          gap_after += segs[0].n;
        end else if (segs[0].kind == SEG_EXPECT) begin
          if (block_tag < 0) begin
            block_tag = tag_next++;
            expect_kind[block_tag] = segs[0].a;
            expect_lane[block_tag] = segs[0].b;
            expect_frac[block_tag] = segs[0].c;
          end
        end
        void'(segs.pop_front());
        done = 0;
      end
      if (segs.size() == 0) return last;

      case (segs[0].kind)
        SEG_CONST:   v = segs[0].a;
        SEG_RAMP:    v = segs[0].a + ((segs[0].b - segs[0].a) * (done + 1)) / segs[0].n;
        SEG_NOISE:   v = segs[0].a + range(-segs[0].b, segs[0].b);
        SEG_SQUARE:  v = ((done / segs[0].c) % 2 == 0) ? segs[0].a : segs[0].b;
        SEG_SINE:    v = segs[0].a + int'($rtoi(segs[0].b * $sin(6.283185307 * done / segs[0].c)));
        SEG_SAMPLES: v = list[segs[0].first + done];
        default:     v = last;
      endcase
      if (noise != 0 && segs[0].kind != SEG_SAMPLES) v += range(-noise, noise);
      v = clamp(v);
      done++;
      if (done >= segs[0].n) begin
        void'(segs.pop_front());
        done = 0;
        if (segs.size() == 0) list.delete();
      end
      last = v;
      return v;
    endfunction

    function logic [159:0] junk();
      logic [159:0] d;
      for (int i = 0; i < 5; i++) d[32*i +: 32] = next_random();
      return d;
    endfunction

    // one cycle of input
    function void next_block(output bit valid, output logic [159:0] data, output int tag);
      tag = -1;
      while (pending_gap == 0 && segs.size() != 0 && segs[0].kind == SEG_GAP) begin
        pending_gap += segs[0].n;
        void'(segs.pop_front());
      end
      if (pending_gap == 0 && segs.size() != 0 && gap_permille != 0 && range(0, 999) < gap_permille)
        pending_gap = range(1, gap_burst);
      if (pending_gap != 0 || segs.size() == 0) begin
        if (pending_gap != 0) pending_gap--;
        valid = 0;
        data  = junk();
        return;
      end
      block_tag = -1;
      for (int lane = 0; lane < 16; lane++) data[10*lane +: 10] = 10'(next_sample());
      tag          = block_tag;
      pending_gap += gap_after;
      gap_after    = 0;
      valid        = 1;
    endfunction
  endclass

endpackage
