package corona_sag_tb_pkg;

  localparam real INF = 1.0e30;

  // every time in the model is in core cycles. The specification fixes the
  // latency and the bounds but not each pipeline depth, so the model keeps
  // wide windows here and treats a record whose fate depends on where it falls
  // inside a window as "maybe", to be settled by the payload it produced.
  localparam real D_LO = 3.0;           // rx pin edge to window check, least
  localparam real D_HI = 10.0;          // and most
  localparam real ORDER_GAP = 3.0;      // records this far apart on two lanes keep their order
  localparam real CLOSE_LO = 1.0;       // close to header launch, packer idle and xoff low
  localparam real CLOSE_HI = 5.0;
  localparam real LEAVE_EARLY = 6.0;    // last row read before the second-to-last payload launch
  localparam real RESTART_HI = 30.0;    // lane FIFO restart after a reset release
  localparam real TIMER_TOL = 3.0;
  localparam real COMPARE_LAG = 9.0;

  typedef enum int {
    FT_NONE, FT_PARITY, FT_STRAY, FT_OVERRUN, FT_LATE, FT_DUPLICATE,
    FT_ERROR, FT_COUNT, FT_WRITE
  } fate_kind_t;

  typedef struct {
    fate_kind_t kind;
    int round_id;
    int stab;
    int code;
    int tag;
  } fate_t;

  typedef struct {
    int t_count;
    int id_t;
    int id_n;
    int st_t;
    int st_n;
    bit [7:0] en_t;
    bit [7:0] en_n;
    bit [7:0] lane_en;
    bit z_en;
    bit x_en;
  } ctx_t;

  typedef struct {
    real x_lo;
    real x_hi;
    ctx_t prior;
    int epoch;
  } trans_t;

  typedef struct {
    int rec_id;
    int feed;
    real w_lo;
    real w_hi;
    real t_pin;
    bit maybe;
    int state;          // 0 open, 1 present, 2 absent
    bit other_counts;   // still counted here when its write did not happen
    bit guaranteed;
  } counted_t;

  typedef struct {
    int rec_id;
    int stab;
    int code;
    bit maybe;
    real t_pin;
    int lane;
    int group;
    bit guaranteed;
  } contrib_t;

  typedef struct {
    int lane_mask;
    real t_a;
    real t_r;
    bit stop;
  } fifo_win_t;

  typedef struct {
    real rise;
    real fall;
  } xoff_ep_t;

  typedef struct {
    int count;
    real t_lo;
    real t_hi;
  } count_ev_t;

  typedef struct {
    bit [31:0] value;
    bit undefined;
    real t_lo;
    real t_hi;
  } hist_wr_t;

  class prng_c;
    bit [63:0] s;
    function new(bit [63:0] seed);
      s = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (s == 0) s = 64'h1;
      void'(next());
    endfunction
    function bit [63:0] next();
      s ^= s << 13;
      s ^= s >> 7;
      s ^= s << 17;
      return s;
    endfunction
    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction
    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction
    function bit chance(int num, int den);
      return below(den) < num;
    endfunction
  endclass

  class record_c;
    int id;
    int lane;
    int intended;
    int group;
    int epoch;
    bit [15:0] data;
    real t_pin;
    real w_lo;
    real w_hi;
    bit guaranteed;
    bit [4:0] bumped;
  endclass

  class round_c;
    int id;
    int count;
    int epoch;
    int state;                // 0 open, 1 closed, 2 left, 3 dropped
    bit [7:0] en_copy;
    bit [7:0] en_close;
    bit [7:0] en_close_alt;   // lanes whose state at close is not certain
    bit [7:0] dis_during;
    real dis_lo[8];
    real dis_hi[8];
    real open_lo;
    real open_hi;
    real bec_lo;
    real bec_hi;
    real start_lo;
    real start_hi;
    real close_lo;
    real close_hi;
    int next_id;
    bit by_skip;
    bit counted_c;
    bit counted_m;
    byte recv[8][128];
    bit err_c[64];
    bit err_m[64];
    counted_t counted[$];
    contrib_t contribs[$];
    int to_min;
    int to_max;
    int sk_min;
    int sk_max;
    function new(int id_, int count_, int epoch_, bit [7:0] en, real t_lo, real t_hi);
      id = id_;
      count = count_ & 24'hFFFFFF;
      epoch = epoch_;
      state = 0;
      en_copy = en;
      en_close = 0;
      en_close_alt = 0;
      dis_during = 0;
      open_lo = t_lo;
      open_hi = t_hi;
      bec_lo = INF;
      bec_hi = INF;
      start_lo = INF;
      start_hi = INF;
      close_lo = INF;
      close_hi = INF;
      next_id = -1;
      by_skip = 0;
      counted_c = 0;
      counted_m = 0;
      for (int l = 0; l < 8; l++) begin
        dis_lo[l] = INF;
        dis_hi[l] = INF;
        for (int k = 0; k < 128; k++) recv[l][k] = 0;
      end
      for (int g = 0; g < 64; g++) begin
        err_c[g] = 0;
        err_m[g] = 0;
      end
    endfunction
  endclass

  class obs_round_c;
    int index;
    int epoch;
    int count;
    int round_id;
    bit [31:0] flit[$];
    real t[$];
    bit complete;
    bit truncated;
    bit left;
    real c_lo;
    real c_hi;
    real l_lo;
    real l_hi;
    function new();
      round_id = -1;
      complete = 0;
      truncated = 0;
      left = 0;
    endfunction
  endclass

  class reg_acc_c;
    int addr;
    bit we;
    bit [31:0] wdata;
    bit [31:0] rdata;
    real t_req;
    real t_ack;
    bit acked;
    bit cut_core;
    bit cut_reg;
    int lo_value[5];
    int count_seen[$];
    function new();
      acked = 0;
      cut_core = 0;
      cut_reg = 0;
    endfunction
  endclass

  typedef enum int {
    IT_REC, IT_CLOSE, IT_LEAVE, IT_COMPARE, IT_REG, IT_READ_HI, IT_CORE_RESET
  } item_kind_t;

  class item_c;
    item_kind_t kind;
    real key;
    int epoch;
    record_c rec;
    obs_round_c obs;
    reg_acc_c acc;
  endclass

  class sag_model_c;

    int n;
    int f;
    int rpl;
    int npay;
    real period;
    int verbose;

    // results
    int errors;
    int error_prints;
    int rounds_compared;
    int rounds_by_count;
    int latency_max;
    int lost_records;
    int maybe_records;
    int guaranteed_lost;
    int reads_checked;
    int jumps_seen;
    int round_errors;
    string failures[$];

    // items
    item_c items[$];
    int epoch;               // core resets processed
    int in_epoch;            // core resets seen by the bench
    real frontier;
    int next_rec_id;
    int next_round_id;
    record_c records[int];

    // register state
    bit [7:0] lane_en;
    bit z_en;
    bit x_en;
    int timeout;
    int skew_timeout;
    int timeout_alt;
    int skew_alt;
    bit [2:0] status;
    int cnt_lo[5];
    int cnt_hi[5];
    real clear_hi[5];
    bit [27:0] map_word[8][64];
    bit map_known[8][64];

    // window
    int t_count;
    int id_t;
    int id_n;
    round_c rounds[int];
    trans_t trans[$];
    int nt_c;
    int nt_p[$];
    int far_tag[8];
    int far_run_c[8];
    int far_run_m[8];
    count_ev_t count_evs[$];
    bit window_valid;
    real next_drop_lo[$];
    real next_drop_hi[$];
    int prune_limit = 4096;
    int pend_kind;           // skip that may have happened: -2 none, -1 advance, else the tag jumped to
    int pend_t;
    int pend_n;
    real pend_lo;

    // output side
    obs_round_c obs_all[$];
    int prev[1024];          // 0, 1, or 2 when unknown
    hist_wr_t hist[32][64][$];
    fifo_win_t fifo_wins[$];
    xoff_ep_t xoff_eps[$];
    int group_of_lane[8];

    function new();
      n = 1024;
      period = 0.8889;
      verbose = 0;
      errors = 0;
      error_prints = 0;
      rounds_compared = 0;
      rounds_by_count = 0;
      latency_max = -1;
      lost_records = 0;
      maybe_records = 0;
      guaranteed_lost = 0;
      reads_checked = 0;
      jumps_seen = 0;
      epoch = 0;
      in_epoch = 0;
      frontier = -INF;
      next_rec_id = 0;
      next_round_id = 0;
      window_valid = 0;
      pend_kind = -2;
      nt_c = -1;
      for (int l = 0; l < 8; l++) begin
        group_of_lane[l] = l;
        for (int w = 0; w < 64; w++) begin
          map_word[l][w] = 0;
          map_known[l][w] = 0;
        end
      end
      for (int s = 0; s < 1024; s++) prev[s] = 2;
      configure(1024);
      reset_registers();
    endfunction

    // called once N is read from ID; the timers reset to values that follow from N
    function void configure(int n_);
      n = n_;
      f = n / 64;
      rpl = n / 8;
      npay = n / 16;
      timeout = default_timeout();
      skew_timeout = default_skew();
      foreach (rounds[id]) begin
        rounds[id].to_min = timeout;
        rounds[id].to_max = timeout;
        rounds[id].sk_min = skew_timeout;
        rounds[id].sk_max = skew_timeout;
      end
    endfunction

    function int default_timeout();
      return n / 8 + n / 16 + 8;
    endfunction

    function int default_skew();
      return n / 16 - 8;
    endfunction

    function void reset_registers();
      lane_en = 0;
      z_en = 1;
      x_en = 1;
      timeout = default_timeout();
      skew_timeout = default_skew();
      timeout_alt = -1;
      skew_alt = -1;
      status = 0;
      for (int k = 0; k < 5; k++) begin
        cnt_lo[k] = 0;
        cnt_hi[k] = 0;
        clear_hi[k] = -INF;
      end
    endfunction

    function real ns(real cycles);
      return cycles * period;
    endfunction

    function void fail(string msg);
      errors++;
      if (failures.size() < 200) failures.push_back(msg);
      if (error_prints < 40) begin
        $display("ERROR model: %s", msg);
        error_prints++;
      end
    endfunction

    function void note(string msg);
      if (verbose > 0) $display("model: %s", msg);
    endfunction

    // item queue

    function void insert(item_c it);
      int i;
      if (it.key < frontier && it.kind != IT_REC) begin
        // an observation arrived after the model had passed its time
        fail($sformatf("bench ordering: item %0d at %0.1f ns behind the model at %0.1f ns",
                       it.kind, ns(it.key), ns(frontier)));
      end
      i = items.size();
      while (i > 0 && items[i-1].key > it.key) i--;
      items.insert(i, it);
    endfunction

    // inputs from the bench

    function void add_record(int lane, bit [15:0] data, real t_pin, int intended, bit guaranteed);
      record_c r = new();
      item_c it = new();
      r.id = next_rec_id++;
      r.lane = lane;
      r.data = data;
      r.t_pin = t_pin;
      r.w_lo = t_pin + D_LO;
      r.w_hi = t_pin + D_HI;
      r.intended = intended;
      r.guaranteed = guaranteed;
      r.group = group_of_lane[lane];
      r.epoch = in_epoch;
      records[r.id] = r;
      it.kind = IT_REC;
      it.key = r.w_hi;
      it.rec = r;
      it.epoch = in_epoch;
      insert(it);
    endfunction

    function void add_fifo_window(int lane_mask, real t_a, real t_r, bit stop);
      fifo_win_t w;
      w.lane_mask = lane_mask;
      w.t_a = t_a;
      w.t_r = t_r;
      w.stop = stop;
      fifo_wins.push_back(w);
    endfunction

    function void set_fifo_release(int lane_mask, real t_r);
      for (int i = fifo_wins.size() - 1; i >= 0; i--) begin
        if (fifo_wins[i].lane_mask == lane_mask && fifo_wins[i].t_r >= INF) begin
          fifo_wins[i].t_r = t_r;
          return;
        end
      end
    endfunction

    function void xoff_rise(real t);
      xoff_ep_t e;
      e.rise = t;
      e.fall = INF;
      xoff_eps.push_back(e);
    endfunction

    function void xoff_fall(real t);
      if (xoff_eps.size() > 0 && xoff_eps[$].fall >= INF) xoff_eps[$].fall = t;
    endfunction

    function bit xoff_overlaps(real lo, real hi, output real rise);
      rise = INF;
      foreach (xoff_eps[i]) begin
        if (xoff_eps[i].rise <= hi && xoff_eps[i].fall >= lo) begin
          if (xoff_eps[i].rise < rise) rise = xoff_eps[i].rise;
        end
      end
      return rise < INF;
    endfunction

    function void add_core_reset(real t_a);
      item_c it = new();
      it.kind = IT_CORE_RESET;
      it.key = t_a;
      it.epoch = in_epoch;
      insert(it);
      in_epoch++;
      add_fifo_window(8'hFF, t_a, INF, 0);
    endfunction

    function void core_reset_release(real t_r);
      set_fifo_release(8'hFF, t_r);
    endfunction

    function void add_reg(reg_acc_c acc);
      item_c it = new();
      item_c hi = new();
      it.kind = IT_REG;
      it.key = acc.t_req;
      it.acc = acc;
      it.epoch = in_epoch;
      insert(it);
      if (!acc.we) begin
        hi.kind = IT_READ_HI;
        hi.key = acc.t_ack + COMPARE_LAG;
        hi.acc = acc;
        hi.epoch = in_epoch;
        insert(hi);
      end
    endfunction

    function obs_round_c prev_obs(obs_round_c o);
      if (o.index > 0 && obs_all[o.index-1].epoch == o.epoch) return obs_all[o.index-1];
      return null;
    endfunction

    function void obs_header(obs_round_c o);
      obs_round_c p;
      item_c it = new();
      item_c cmp = new();
      real h;
      real rise;
      o.index = obs_all.size();
      o.epoch = in_epoch;
      obs_all.push_back(o);
      h = o.t[0];
      p = prev_obs(o);
      o.c_hi = h - CLOSE_LO;
      o.c_lo = h - CLOSE_HI;
      if (p != null && p.t.size() > 0 && p.t[$] >= h - 1.5) o.c_lo = p.l_lo;
      if (xoff_overlaps(h - 12.0, h, rise)) o.c_lo = rise - 6.0;
      if (p != null && o.c_lo < p.l_lo) o.c_lo = p.l_lo;
      it.kind = IT_CLOSE;
      it.key = o.c_lo;
      it.obs = o;
      it.epoch = in_epoch;
      insert(it);
      cmp.kind = IT_COMPARE;
      cmp.key = o.c_hi + COMPARE_LAG;
      cmp.obs = o;
      cmp.epoch = in_epoch;
      insert(cmp);
    endfunction

    function void obs_leave(obs_round_c o);
      item_c it = new();
      real a;
      // the last row is read at most LEAVE_EARLY packer cycles ahead of the
      // second-to-last payload flit; pauses in that stretch move it earlier
      a = o.t[o.t.size() - 2];
      o.l_lo = a - LEAVE_EARLY;
      for (int j = o.t.size() - 2; j > 0 && j > o.t.size() - 10; j--) begin
        if (o.t[j] - o.t[j-1] > 1.5) o.l_lo -= o.t[j] - o.t[j-1] - 1.0;
      end
      o.l_hi = o.t[$] + 0.5;
      o.left = 1;
      it.kind = IT_LEAVE;
      it.key = o.l_lo;
      it.obs = o;
      it.epoch = o.epoch;
      insert(it);
    endfunction

    function void obs_complete(obs_round_c o);
      o.complete = 1;
    endfunction

    function void obs_truncate(obs_round_c o);
      if (o.complete) return;
      o.truncated = 1;
    endfunction

    // window state

    function ctx_t cur_ctx();
      ctx_t c;
      c.t_count = t_count;
      c.id_t = id_t;
      c.id_n = id_n;
      c.st_t = rounds.exists(id_t) ? rounds[id_t].state : 3;
      c.st_n = rounds.exists(id_n) ? rounds[id_n].state : 3;
      c.en_t = rounds.exists(id_t) ? rounds[id_t].en_copy & ~rounds[id_t].dis_during : 0;
      c.en_n = rounds.exists(id_n) ? rounds[id_n].en_copy & ~rounds[id_n].dis_during : 0;
      c.lane_en = lane_en;
      c.z_en = z_en;
      c.x_en = x_en;
      return c;
    endfunction

    // the context after a skip that is not yet certain
    function ctx_t pend_ctx();
      ctx_t c = cur_ctx();
      c.t_count = rounds[pend_t].count;
      c.id_t = pend_t;
      c.id_n = pend_n;
      c.st_t = rounds[pend_t].state;
      c.st_n = rounds[pend_n].state;
      c.en_t = rounds[pend_t].en_copy & ~rounds[pend_t].dis_during;
      c.en_n = rounds[pend_n].en_copy & ~rounds[pend_n].dis_during;
      return c;
    endfunction

    function void drop_pending();
      if (pend_kind == -2) return;
      if (pend_kind >= 0 && rounds[pend_t].state == 0) rounds[pend_t].state = 3;
      if (rounds[pend_n].state == 0) rounds[pend_n].state = 3;
      pend_kind = -2;
    endfunction

    function void push_trans(real lo, real hi, ctx_t prior);
      trans_t t;
      t.x_lo = lo;
      t.x_hi = hi;
      t.prior = prior;
      t.epoch = epoch;
      trans.push_back(t);
    endfunction

    function round_c new_round(int count, bit [7:0] en, real t_lo, real t_hi);
      round_c r = new(next_round_id++, count, epoch, en, t_lo, t_hi);
      r.to_min = timeout;
      r.to_max = timeout;
      r.sk_min = skew_timeout;
      r.sk_max = skew_timeout;
      if (timeout_alt >= 0) begin
        if (timeout_alt < r.to_min) r.to_min = timeout_alt;
        if (timeout_alt > r.to_max) r.to_max = timeout_alt;
      end
      if (skew_alt >= 0) begin
        if (skew_alt < r.sk_min) r.sk_min = skew_alt;
        if (skew_alt > r.sk_max) r.sk_max = skew_alt;
      end
      rounds[r.id] = r;
      return r;
    endfunction

    function void count_event(int count, real lo, real hi);
      count_ev_t e;
      e.count = count & 24'hFFFFFF;
      e.t_lo = lo;
      e.t_hi = hi;
      count_evs.push_back(e);
      if (count_evs.size() > 64) void'(count_evs.pop_front());
    endfunction

    // open T and T+1 afresh, as after a core reset, a ROUND write or a jump
    function void open_both(int count, real lo, real hi);
      round_c a;
      round_c b;
      drop_pending();
      if (rounds.exists(id_t) && rounds[id_t].state == 0) rounds[id_t].state = 3;
      if (rounds.exists(id_n) && rounds[id_n].state == 0) rounds[id_n].state = 3;
      t_count = count & 24'hFFFFFF;
      a = new_round(t_count, lane_en, lo, hi);
      b = new_round(t_count + 1, lane_en, lo, hi);
      a.bec_lo = lo;
      a.bec_hi = hi;
      id_t = a.id;
      id_n = b.id;
      count_event(t_count, lo, hi);
    endfunction

    function int ahead(int tag);
      return (tag - t_count) & 31;
    endfunction

    // record classification against one context

    function void classify(record_c r, ctx_t c, ref fate_t out[$]);
      fate_t ft;
      int tag;
      int d;
      int tone;
      int fl;
      int ti;
      int rid;
      bit [7:0] en;
      int st;
      bit [27:0] word;
      bit [13:0] entry;
      int state;
      byte rv;
      tag = r.data[8:4];
      d = (tag - c.t_count) & 31;
      ft.kind = FT_NONE;
      ft.round_id = -1;
      ft.stab = -1;
      ft.code = 0;
      ft.tag = tag;
      if (!c.lane_en[r.lane]) begin
        out.push_back(ft);
        return;
      end
      if (d <= 1) begin
        rid = (d == 0) ? c.id_t : c.id_n;
        en = (d == 0) ? c.en_t : c.en_n;
        st = (d == 0) ? c.st_t : c.st_n;
        if (!en[r.lane]) begin
          out.push_back(ft);
          return;
        end
      end
      if (^r.data[15:1]) begin
        ft.kind = FT_PARITY;
        out.push_back(ft);
        return;
      end
      tone = r.data[12:9];
      if (tone >= f || d >= 17) begin
        ft.kind = FT_STRAY;
        out.push_back(ft);
        return;
      end
      if (d >= 2) begin
        ft.kind = FT_OVERRUN;
        out.push_back(ft);
        return;
      end
      if (st != 0) begin
        ft.kind = FT_LATE;
        out.push_back(ft);
        return;
      end
      fl = r.data[15:13];
      ti = fl * f + tone;
      rv = rounds[rid].recv[r.lane][ti];
      if (rv == 1) begin
        ft.kind = FT_DUPLICATE;
        out.push_back(ft);
        return;
      end
      if (rv == 2) begin
        ft.kind = FT_DUPLICATE;
        out.push_back(ft);
      end
      ft.round_id = rid;
      state = r.data[3:2];
      if (state == 3) begin
        ft.kind = FT_ERROR;
        out.push_back(ft);
        return;
      end
      if (!map_known[r.lane][{fl[2:0], tone[3:1]}]) begin
        fail($sformatf("lane %0d map word %0d used prior it was written", r.lane, {fl[2:0], tone[3:1]}));
      end
      word = map_word[r.lane][{fl[2:0], tone[3:1]}];
      entry = tone[0] ? word[27:14] : word[13:0];
      if (!entry[11] || int'(entry[9:0]) >= n || (entry[10] ? !c.x_en : !c.z_en)) begin
        ft.kind = FT_COUNT;
        out.push_back(ft);
        return;
      end
      ft.kind = FT_WRITE;
      ft.stab = entry[9:0];
      ft.code = (state == 0) ? 1 : (state == 1) ? 3 : 2;
      out.push_back(ft);
    endfunction

    function bit same_fate(fate_t a, fate_t b);
      return a.kind == b.kind && a.round_id == b.round_id && a.stab == b.stab && a.code == b.code;
    endfunction

    function void add_unique(ref fate_t list[$], fate_t ft);
      foreach (list[i]) if (same_fate(list[i], ft)) return;
      list.push_back(ft);
    endfunction

    // 0 passes, 1 may be lost, 2 lost in a lane FIFO reset or a stopped clock
    function int fifo_status(record_c r);
      int s = 0;
      foreach (fifo_wins[i]) begin
        fifo_win_t w = fifo_wins[i];
        if (!w.lane_mask[r.lane]) continue;
        if (!w.stop) begin
          if (r.t_pin >= w.t_a - D_HI - 1.0 && r.t_pin < w.t_a + 5.0 - D_LO && s < 1) s = 1;
          if (r.t_pin >= w.t_a + 5.0 - D_LO && r.t_pin < w.t_r) s = 2;
          if (r.t_pin >= w.t_r && r.t_pin < w.t_r + RESTART_HI && s < 1) s = 1;
        end else begin
          if (r.t_pin >= w.t_a - 5.0 && r.t_pin <= w.t_a + 0.5 && s < 1) s = 1;
          if (r.t_pin > w.t_a + 0.5 && r.t_pin < w.t_r) s = 2;
          if (r.t_pin >= w.t_r && r.t_pin < w.t_r + RESTART_HI && s < 1) s = 1;
        end
      end
      return s;
    endfunction

    function void process_record(record_c r);
      fate_t fates[$];
      fate_t one[$];
      int fs;
      bit accepted;
      fs = fifo_status(r);
      if (fs == 2) return;
      if (!window_valid) return;

      // the context now, and the one before each transition the record may precede
      foreach (trans[i]) begin
        if (trans[i].epoch == epoch && trans[i].x_hi >= r.w_lo) begin
          one.delete();
          classify(r, trans[i].prior, one);
          foreach (one[j]) add_unique(fates, one[j]);
        end
      end
      one.delete();
      classify(r, cur_ctx(), one);
      foreach (one[j]) add_unique(fates, one[j]);
      if (pend_kind != -2 && r.w_hi >= pend_lo) begin
        one.delete();
        classify(r, pend_ctx(), one);
        foreach (one[j]) add_unique(fates, one[j]);
      end

      // within the specification's bound a record of an open round is never
      // lost to the window, so the window losses give way to acceptance.
      // other outcomes (a lane or type just disabled) stay open.
      if (r.guaranteed && fs == 0) begin
        accepted = 0;
        foreach (fates[i]) begin
          if (fates[i].kind inside {FT_ERROR, FT_COUNT, FT_WRITE} &&
              rounds[fates[i].round_id].count == (r.intended & 24'hFFFFFF)) accepted = 1;
        end
        if (accepted) begin
          one.delete();
          foreach (fates[i]) begin
            if (fates[i].kind inside {FT_STRAY, FT_OVERRUN, FT_LATE}) continue;
            if (fates[i].kind inside {FT_ERROR, FT_COUNT, FT_WRITE} &&
                rounds[fates[i].round_id].count != (r.intended & 24'hFFFFFF)) continue;
            one.push_back(fates[i]);
          end
          fates = one;
        end else if (fates.size() == 1 && fates[0].kind inside {FT_PARITY, FT_DUPLICATE, FT_NONE}) begin
        end else begin
          guaranteed_lost++;
          fail($sformatf("record %04h of round %0d on lane %0d at %0.1f ns is lost although the lanes are within the specification's bound (fate %0d, T count %0d)",
                         r.data, r.intended, r.lane, ns(r.t_pin), fates[0].kind, t_count));
        end
      end

      if (fs == 1) begin
        fate_t none;
        none.kind = FT_NONE;
        none.round_id = -1;
        none.stab = -1;
        none.code = 0;
        none.tag = r.data[8:4];
        add_unique(fates, none);
      end
      apply_fates(r, fates);
      check_skip(r);
    endfunction

    // an open round T that has counted nothing leaves unsent once a newest tag is held or T+1 has
    // counted a record, two cycles after the window check of that record. When T may have counted
    // a record, the skip stays pending: later records are judged with and without it until the next
    // header shows which happened.
    function void check_skip(record_c r);
      round_c t;
      round_c nx;
      real lo;
      int chosen = -2;
      if (!window_valid || !rounds.exists(id_t) || !rounds.exists(id_n)) return;
      t = rounds[id_t];
      nx = rounds[id_n];
      if (t.state != 0 || t.counted_c) return;
      lo = r.w_lo;
      foreach (nx.counted[i]) if (nx.counted[i].w_lo < lo) lo = nx.counted[i].w_lo;
      if (nx.counted_c) chosen = -1;
      else if (!nx.counted_m && nt_c >= 0 && nt_p.size() == 0 && ahead(nt_c) inside {[2:16]}) chosen = nt_c;
      if (chosen != -2 && t.counted.size() == 0) begin
        skip_apply(chosen, lo + 1.0, r.w_hi + 3.0);
        return;
      end

      // a count of T+1 or a newest tag that is not certain
      if (chosen == -2) begin
        if (nx.counted_m) chosen = -1;
        else begin
          if (nt_c >= 0 && ahead(nt_c) inside {[2:16]}) chosen = nt_c;
          foreach (nt_p[i]) if (ahead(nt_p[i]) inside {[2:16]} && (chosen < 0 || ahead(nt_p[i]) > ahead(chosen))) chosen = nt_p[i];
        end
      end
      if (chosen == -2) return;

      // a further tag believed while a skip is pending replaces its step. The slot that the old
      // step gave to T+1 is kept when the new step lands on it.
      if (pend_kind != -2) begin
        int old_step = (pend_kind < 0) ? 1 : ahead(pend_kind);
        if (chosen >= 0 && ahead(chosen) > old_step) begin
          int target = (t_count + ahead(chosen)) & 24'hFFFFFF;
          bit keep = (rounds[pend_n].count == target);
          if (pend_kind >= 0 && rounds[pend_t].state == 0) rounds[pend_t].state = 3;
          if (!keep && rounds[pend_n].state == 0) rounds[pend_n].state = 3;
          if (keep) pend_t = pend_n;
          else begin
            round_c a = new_round(target, lane_en, pend_lo, INF);
            pend_t = a.id;
          end
          begin
            round_c b = new_round(target + 1, lane_en, pend_lo, INF);
            pend_n = b.id;
          end
          pend_kind = chosen;
          note($sformatf("round %0d may be skipped with a step of %0d", t_count, ahead(chosen)));
        end
        return;
      end
      pend_kind = chosen;
      pend_lo = lo + 1.0;
      if (chosen < 0) begin
        pend_t = id_n;
      end else begin
        round_c a = new_round(t_count + ahead(chosen), lane_en, lo + 1.0, INF);
        pend_t = a.id;
      end
      begin
        round_c b = new_round(rounds[pend_t].count + 1, lane_en, lo + 1.0, INF);
        pend_n = b.id;
      end
      note($sformatf("round %0d may be skipped from %0.1f ns (step %0d)", t_count, ns(pend_lo), (chosen < 0) ? 1 : ahead(chosen)));
    endfunction

    function void skip_apply(int chosen, real lo, real hi);
      ctx_t prior = cur_ctx();
      round_c nr;
      bit use_pending = (pend_kind != -2 && pend_kind == chosen);
      if (pend_kind != -2 && !use_pending) note($sformatf("pending step to %0d replaced by %0d", pend_kind, chosen));
      if (use_pending && pend_lo < lo) lo = pend_lo;
      if (!use_pending) drop_pending();
      pend_kind = -2;
      note($sformatf("round %0d skipped between %0.1f and %0.1f ns", t_count, ns(lo), ns(hi)));
      rounds[id_t].state = 3;
      if (chosen < 0) begin
        t_count = (t_count + 1) & 24'hFFFFFF;
        id_t = id_n;
        rounds[id_t].bec_lo = lo;
        rounds[id_t].bec_hi = hi;
        rounds[id_t].by_skip = 1;
        if (use_pending) nr = rounds[pend_n];
        else nr = new_round(t_count + 1, lane_en, lo, hi);
        nr.open_hi = hi;
        id_n = nr.id;
      end else begin
        int d = ahead(chosen);
        jumps_seen++;
        if (rounds.exists(id_n)) rounds[id_n].state = 3;
        t_count = (t_count + d) & 24'hFFFFFF;
        if (use_pending) nr = rounds[pend_t];
        else nr = new_round(t_count, lane_en, lo, hi);
        nr.open_hi = hi;
        nr.bec_lo = lo;
        nr.bec_hi = hi;
        nr.by_skip = 1;
        id_t = nr.id;
        if (use_pending) nr = rounds[pend_n];
        else nr = new_round(t_count + 1, lane_en, lo, hi);
        nr.open_hi = hi;
        id_n = nr.id;
      end
      count_event(t_count, lo, hi);
      filter_newest();
      push_trans(lo, hi, prior);
    endfunction

    function int counter_of(fate_kind_t k);
      case (k)
        FT_PARITY: return 0;
        FT_STRAY: return 1;
        FT_OVERRUN: return 2;
        FT_LATE: return 3;
        FT_DUPLICATE: return 4;
        default: return -1;
      endcase
    endfunction

    function void bump(int k, bit certain, real w_lo);
      if (certain && w_lo > clear_hi[k]) begin
        if (cnt_lo[k] < 16'hFFFF) cnt_lo[k]++;
      end
      if (cnt_hi[k] < 16'hFFFF) cnt_hi[k]++;
    endfunction

    function void apply_fates(record_c r, ref fate_t fates[$]);
      int nf = fates.size();
      int hits;
      bit any_far;
      bit all_far;
      int far_t;
      if (nf > 1) maybe_records++;

      // drop counters
      for (int k = 0; k < 5; k++) begin
        hits = 0;
        foreach (fates[i]) if (counter_of(fates[i].kind) == k) hits++;
        if (hits > 0) begin
          bump(k, hits == nf, r.w_lo);
          r.bumped[k] = 1;
        end
      end

      // far tags
      any_far = 0;
      all_far = 1;
      far_t = -1;
      foreach (fates[i]) begin
        if (fates[i].kind == FT_OVERRUN) begin
          any_far = 1;
          far_t = fates[i].tag;
        end else all_far = 0;
      end
      update_far(r, any_far, all_far, far_t);
      if (any_far && ahead(far_t) inside {[1:3]}) begin
        next_drop_lo.push_back(r.w_lo);
        next_drop_hi.push_back(r.w_hi);
        if (next_drop_lo.size() > 256) begin
          void'(next_drop_lo.pop_front());
          void'(next_drop_hi.pop_front());
        end
      end

      // round effects
      foreach (fates[i]) begin
        round_c rd;
        int fl;
        int tone;
        int g;
        bit counted_everywhere;
        counted_t ce;
        if (!(fates[i].kind inside {FT_ERROR, FT_COUNT, FT_WRITE})) continue;
        rd = rounds[fates[i].round_id];
        fl = r.data[15:13];
        tone = r.data[12:9];
        g = r.lane * 8 + fl;
        counted_everywhere = 1;
        foreach (fates[j]) begin
          if (!(fates[j].kind inside {FT_ERROR, FT_COUNT, FT_WRITE}) || fates[j].round_id != rd.id)
            counted_everywhere = 0;
        end
        // one counted entry per record and round
        begin
          bit seen = 0;
          foreach (rd.counted[k]) if (rd.counted[k].rec_id == r.id) seen = 1;
          if (!seen) begin
            ce.rec_id = r.id;
            ce.feed = g;
            ce.w_lo = r.w_lo;
            ce.w_hi = r.w_hi;
            ce.t_pin = r.t_pin;
            ce.maybe = !counted_everywhere;
            ce.state = counted_everywhere ? 1 : 0;
            ce.other_counts = 0;
            ce.guaranteed = r.guaranteed;
            foreach (fates[j]) begin
              if (fates[j].kind inside {FT_ERROR, FT_COUNT} && fates[j].round_id == rd.id) ce.other_counts = 1;
            end
            rd.counted.push_back(ce);
            if (counted_everywhere) begin
              rd.counted_c = 1;
              rd.recv[r.lane][fl * f + tone] = 1;
              if (r.w_hi < rd.start_hi) rd.start_hi = r.w_hi;
            end else begin
              rd.counted_m = 1;
              if (rd.recv[r.lane][fl * f + tone] == 0) rd.recv[r.lane][fl * f + tone] = 2;
            end
            if (r.w_lo < rd.start_lo) rd.start_lo = r.w_lo;
          end
        end
        if (fates[i].kind == FT_ERROR) begin
          if (nf == 1) rd.err_c[g] = 1;
          else rd.err_m[g] = 1;
        end
        if (fates[i].kind == FT_WRITE) begin
          contrib_t cb;
          cb.rec_id = r.id;
          cb.stab = fates[i].stab;
          cb.code = fates[i].code;
          cb.maybe = (nf > 1);
          cb.t_pin = r.t_pin;
          cb.lane = r.lane;
          cb.group = r.group;
          cb.guaranteed = r.guaranteed;
          rd.contribs.push_back(cb);
        end
      end
    endfunction

    function void update_far(record_c r, bit any_far, bit all_far, int t);
      int l = r.lane;
      if (!any_far) begin
        far_run_c[l] = 0;
        far_run_m[l] = 0;
        return;
      end
      if (t != far_tag[l]) begin
        far_tag[l] = t;
        far_run_m[l] = 0;
        far_run_c[l] = 0;
      end
      far_run_m[l]++;
      if (all_far) far_run_c[l]++;
      else far_run_c[l] = 0;
      if (far_run_c[l] >= 4) belief(t, 1, r.w_lo, r.w_hi);
      else if (far_run_m[l] >= 4) belief(t, 0, r.w_lo, r.w_hi);
    endfunction

    function void belief(int tag, bit certain, real w_lo, real w_hi);
      int d = ahead(tag);
      bit known = 0;
      if (d < 2 || d > 16) return;
      if (certain) begin
        if (nt_c < 0 || d > ahead(nt_c)) nt_c = tag;
      end else begin
        if (nt_c < 0 || d > ahead(nt_c)) begin
          foreach (nt_p[i]) if (nt_p[i] == tag) known = 1;
          if (!known) nt_p.push_back(tag);
        end
      end
      foreach (rounds[id]) begin
        if ((id == id_t || id == id_n) && rounds[id].state == 0) begin
          if (w_lo < rounds[id].start_lo) rounds[id].start_lo = w_lo;
          if (certain && w_hi < rounds[id].start_hi) rounds[id].start_hi = w_hi;
        end
      end
    endfunction

    function void filter_newest();
      int keep[$];
      if (nt_c >= 0 && !(ahead(nt_c) inside {[2:16]})) nt_c = -1;
      foreach (nt_p[i]) begin
        if (ahead(nt_p[i]) inside {[2:16]} && (nt_c < 0 || ahead(nt_p[i]) > ahead(nt_c))) keep.push_back(nt_p[i]);
      end
      nt_p = keep;
    endfunction

    // transitions observed at the tx pins

    function bit do_close(item_c it);
      obs_round_c o = it.obs;
      round_c r;
      ctx_t prior;
      if (it.epoch != epoch) return 1;
      if (!window_valid) begin
        fail($sformatf("round %0d sent at %0.1f ns prior the window was set up", o.count, ns(o.t[0])));
        return 1;
      end
      r = rounds[id_t];

      // a skip that the model could not place on its own
      for (int k = 0; k < 3 && r.count != o.count && !r.counted_c && r.state == 0; k++) begin
        int d = (o.count - r.count) & 24'hFFFFFF;
        real from = (pend_kind != -2 && pend_lo > r.bec_lo) ? pend_lo : r.bec_lo;
        if (d == 1) skip_apply(-1, from, o.c_lo);
        else if (d >= 2 && d <= 16 && !rounds[id_n].counted_c) skip_apply(o.count & 31, from, o.c_lo);
        else break;
        r = rounds[id_t];
      end
      drop_pending();
      if (r.count != o.count) begin
        fail($sformatf("round sent at %0.1f ns carries count %0d, expected round T = %0d", ns(o.t[0]), o.count, r.count));
      end
      if (r.state != 0) begin
        fail($sformatf("round %0d sent twice (second at %0.1f ns)", r.count, ns(o.t[0])));
      end
      o.round_id = r.id;
      note($sformatf("round %0d closed between %0.1f and %0.1f ns", r.count, ns(o.c_lo), ns(o.c_hi)));
      prior = cur_ctx();
      r.state = 1;
      r.close_lo = o.c_lo;
      r.close_hi = o.c_hi;

      r.next_id = id_n;
      r.en_close = r.en_copy & ~r.dis_during & lane_en;
      for (int l = 0; l < 8; l++) begin
        if (r.dis_during[l] && r.dis_hi[l] >= o.c_lo && r.dis_lo[l] <= o.c_hi) r.en_close_alt[l] = 1;
      end
      push_trans(o.c_lo, o.c_hi, prior);
      return 1;
    endfunction

    // records not yet processed that may still land before a leave
    function void peek_before(real l_hi, round_c nx, ref bit counted_m, ref int extra[$]);
      int run_t[8];
      int run_m[8];
      for (int l = 0; l < 8; l++) begin
        run_t[l] = far_tag[l];
        run_m[l] = far_run_m[l];
      end
      foreach (items[i]) begin
        fate_t one[$];
        record_c r;
        bit far;
        int tg;
        if (items[i].kind != IT_REC || items[i].epoch != epoch) continue;
        r = items[i].rec;
        if (r.w_lo > l_hi) continue;
        if (fifo_status(r) == 2) continue;
        classify(r, cur_ctx(), one);
        far = 0;
        foreach (one[j]) begin
          if (one[j].kind inside {FT_ERROR, FT_COUNT, FT_WRITE} && one[j].round_id == nx.id) counted_m = 1;
          if (one[j].kind == FT_OVERRUN) begin
            far = 1;
            tg = one[j].tag;
          end
        end
        if (far) begin
          if (run_t[r.lane] != tg) begin
            run_t[r.lane] = tg;
            run_m[r.lane] = 0;
          end
          run_m[r.lane]++;
          if (run_m[r.lane] >= 4) begin
            bit known = 0;
            foreach (extra[k]) if (extra[k] == tg) known = 1;
            if (!known) extra.push_back(tg);
          end
        end else run_m[r.lane] = 0;
      end
    endfunction

    function bit do_leave(item_c it);
      obs_round_c o = it.obs;
      obs_round_c nxt;
      round_c r;
      round_c nx;
      bit cm;
      int extra[$];
      int cand[$];
      int options[$];
      bit none_possible;
      int chosen;
      if (it.epoch != epoch) return 1;
      if (o.round_id < 0) return 1;
      r = rounds[o.round_id];
      if (r.id != id_t) begin
        fail($sformatf("round %0d left while it was not round T", r.count));
        return 1;
      end
      nx = rounds[id_n];

      // candidates for the newest tag when the round leaves
      cm = nx.counted_m;
      peek_before(o.l_hi, nx, cm, extra);
      none_possible = (nt_c < 0);
      if (nt_c >= 0) cand.push_back(nt_c);
      foreach (nt_p[i]) cand.push_back(nt_p[i]);
      foreach (extra[i]) begin
        bit known = 0;
        foreach (cand[j]) if (cand[j] == extra[i]) known = 1;
        if (!known && (nt_c < 0 || ahead(extra[i]) > ahead(nt_c)) && ahead(extra[i]) inside {[2:16]}) cand.push_back(extra[i]);
      end
      if (cand.size() > (nt_c >= 0 ? 1 : 0)) none_possible = 1;

      // jump options need the T+1 slot empty
      if (!nx.counted_c) begin
        foreach (cand[i]) if (ahead(cand[i]) inside {[2:16]}) options.push_back(cand[i]);
      end
      if (nx.counted_c || cm || none_possible || options.size() == 0) options.push_front(-1);

      chosen = options[0];
      if (options.size() > 1) begin
        nxt = (o.index + 1 < obs_all.size()) ? obs_all[o.index + 1] : null;
        if (nxt == null || nxt.epoch != o.epoch) begin
          foreach (items[i]) if (items[i].kind == IT_CORE_RESET && items[i].epoch == epoch) return do_leave_apply(o, r, -1);
          // no round followed for longer than any timer, so T+1 counted nothing: T jumped to a
          // tag that was certainly held, or advanced to an empty round
          if (horizon > o.l_hi + 255 + 3 + npay + 40) begin
            if (!nx.counted_c && nt_c >= 0 && ahead(nt_c) inside {[2:16]}) return do_leave_apply(o, r, nt_c);
            return do_leave_apply(o, r, -1);
          end
          return 0;
        end
        begin
          int d = (nxt.count - r.count) & 24'hFFFFFF;
          int tg = (r.count + d) & 31;
          chosen = -2;
          foreach (options[i]) begin
            if (options[i] == -1 && d == 1) chosen = -1;
            if (options[i] >= 0 && options[i] == tg && d == ahead(tg)) chosen = tg;
          end
          // an empty round reached by the leave may have been skipped before the next header,
          // so the step is the furthest one that falls short of the header's count
          if (chosen == -2) begin
            int best = 0;
            foreach (options[i]) begin
              int step = (options[i] < 0) ? 1 : ahead(options[i]);
              if (step < d && step > best) begin
                best = step;
                chosen = options[i];
              end
            end
          end
          if (chosen == -2) begin
            fail($sformatf("after round %0d the next round sent is %0d, which no admissible step gives", r.count, nxt.count));
            chosen = options[0];
          end
        end
      end
      return do_leave_apply(o, r, chosen);
    endfunction

    function bit do_leave_apply(obs_round_c o, round_c r, int chosen);
      ctx_t prior = cur_ctx();
      round_c nr;
      note($sformatf("round %0d left between %0.1f and %0.1f ns", r.count, ns(o.l_lo), ns(o.l_hi)));
      r.state = 2;
      if (chosen < 0) begin
        t_count = (t_count + 1) & 24'hFFFFFF;
        id_t = id_n;
        rounds[id_t].bec_lo = o.l_lo;
        rounds[id_t].bec_hi = o.l_hi;
        nr = new_round(t_count + 1, lane_en, o.l_lo, o.l_hi);
        id_n = nr.id;
        count_event(t_count, o.l_lo, o.l_hi);
      end else begin
        int d = ahead(chosen);
        jumps_seen++;
        note($sformatf("jump from %0d by %0d", r.count, d));
        if (rounds.exists(id_n)) rounds[id_n].state = 3;
        t_count = (t_count + d) & 24'hFFFFFF;
        nr = new_round(t_count, lane_en, o.l_lo, o.l_hi);
        nr.bec_lo = o.l_lo;
        nr.bec_hi = o.l_hi;
        id_t = nr.id;
        nr = new_round(t_count + 1, lane_en, o.l_lo, o.l_hi);
        id_n = nr.id;
        count_event(t_count, o.l_lo, o.l_hi);
      end
      filter_newest();
      push_trans(o.l_lo, o.l_hi, prior);
      return 1;
    endfunction

    // comparison of one sent round

    function void entry_options(round_c rd, ref contrib_t cs[$], int subset, ref int codes[$]);
      contrib_t inc[$];
      real last;
      contrib_t tail[$];
      bit same;
      int orc;
      foreach (cs[i]) begin
        if (!cs[i].maybe || subset[i]) inc.push_back(cs[i]);
      end
      codes.delete();
      if (inc.size() == 0) begin
        codes.push_back(0);
        return;
      end
      last = -INF;
      foreach (inc[i]) if (inc[i].t_pin > last) last = inc[i].t_pin;
      foreach (inc[i]) if (inc[i].t_pin > last - ORDER_GAP) tail.push_back(inc[i]);
      if (tail.size() == 1) begin
        codes.push_back(tail[0].code);
        return;
      end
      same = 1;
      orc = 0;
      foreach (tail[i]) begin
        orc |= tail[i].code;
        if (tail[i].t_pin != tail[0].t_pin || tail[i].group != tail[0].group) same = 0;
      end
      // records written by one lane keep their order
      if (!same) begin
        bit one_lane = 1;
        foreach (tail[i]) if (tail[i].lane != tail[0].lane) one_lane = 0;
        if (one_lane) begin
          contrib_t lt = tail[0];
          foreach (tail[i]) if (tail[i].t_pin > lt.t_pin) lt = tail[i];
          codes.push_back(lt.code);
          return;
        end
      end
      if (same) begin
        codes.push_back(orc);
        return;
      end
      codes.push_back(orc);
      foreach (tail[i]) begin
        bit known = 0;
        foreach (codes[j]) if (codes[j] == tail[i].code) known = 1;
        if (!known) codes.push_back(tail[i].code);
      end
    endfunction

    function void do_compare(item_c it);
      obs_round_c o = it.obs;
      round_c rd;
      contrib_t by_stab[int][$];
      int nflits;
      bit [63:0] mask_obs;
      bit rec_present[int];
      bit rec_absent[int];
      if (o.round_id < 0 || !rounds.exists(o.round_id)) return;
      rd = rounds[o.round_id];
      round_errors = 0;
      nflits = o.flit.size();
      if (nflits > 0 && o.flit[0][31:24] != 8'hA5) fail($sformatf("round %0d header 0 marker %02h", rd.count, o.flit[0][31:24]));

      foreach (rd.contribs[i]) by_stab[rd.contribs[i].stab].push_back(rd.contribs[i]);

      // payload, stabilizer by stabilizer
      for (int s = 0; s < n; s++) begin
        int k = s / 16;
        int b = s % 16;
        bit e_obs;
        bit l_obs;
        int p;
        contrib_t cs[$];
        int nm;
        int mpos[$];
        bit any_ok;
        int new_prev;
        bit prev_set;
        bit present_all[$];
        bit absent_all[$];
        if (3 + k >= nflits) break;
        e_obs = o.flit[3 + k][b];
        l_obs = o.flit[3 + k][16 + b];
        p = prev[s];
        if (by_stab.exists(s)) cs = by_stab[s];
        nm = 0;
        foreach (cs[i]) if (cs[i].maybe) begin
          mpos.push_back(i);
          nm++;
        end
        if (nm > 6) begin
          fail($sformatf("round %0d stabilizer %0d has %0d uncertain writes, left unchecked", rd.count, s, nm));
          prev[s] = 2;
          continue;
        end
        foreach (mpos[i]) begin
          present_all.push_back(1);
          absent_all.push_back(1);
        end
        any_ok = 0;
        prev_set = 0;
        new_prev = 2;
        for (int sub = 0; sub < (1 << nm); sub++) begin
          int subset;
          int codes[$];
          subset = 0;
          foreach (mpos[i]) if (sub[i]) subset |= (1 << mpos[i]);
          entry_options(rd, cs, subset, codes);
          foreach (codes[c]) begin
            bit e_exp;
            bit l_exp;
            bit e_known;
            int np;
            e_known = 1;
            case (codes[c])
              0: begin e_exp = 0; l_exp = 0; np = p; end
              1: begin e_exp = (p == 1); e_known = (p != 2); l_exp = 0; np = 0; end
              3: begin e_exp = (p == 0); e_known = (p != 2); l_exp = 0; np = 1; end
              default: begin e_exp = 0; l_exp = 1; np = p; end
            endcase
            if ((e_known ? e_exp == e_obs : 1) && l_exp == l_obs) begin
              any_ok = 1;
              if (!prev_set) begin
                new_prev = np;
                prev_set = 1;
              end else if (new_prev != np) new_prev = 2;
              foreach (mpos[i]) begin
                if (sub[i]) absent_all[i] = 0;
                else present_all[i] = 0;
              end
            end
          end
        end
        if (!any_ok) round_errors++;
        if (!any_ok && round_errors > 6) begin
          errors++;
          if (l_obs) new_prev = p;
          else new_prev = 2;
        end else if (!any_ok) begin
          int codes[$];
          int sub_all;
          sub_all = 0;
          entry_options(rd, cs, sub_all, codes);
          fail($sformatf("round %0d stabilizer %0d: event %0b leak %0b, expected from code %0d with previous outcome %0d (%0d writes, %0d uncertain%s)",
                         rd.count, s, e_obs, l_obs, codes[0], p, cs.size(), nm,
                         cs.size() > 0 ? $sformatf(", lane %0d record %04h at %0.1f ns", cs[0].lane, records.exists(cs[0].rec_id) ? records[cs[0].rec_id].data : 16'h0, ns(cs[0].t_pin)) : ""));
          foreach (cs[i]) begin
            if (cs[i].guaranteed && !cs[i].maybe && (e_obs == 0 && l_obs == 0)) begin
              lost_records++;
            end
          end
          // take the observed bits as the truth from here on
          if (l_obs) new_prev = p;
          else new_prev = 2;
        end else begin
          foreach (mpos[i]) begin
            if (present_all[i]) rec_present[cs[mpos[i]].rec_id] = 1;
            if (absent_all[i]) rec_absent[cs[mpos[i]].rec_id] = 1;
          end
        end
        prev[s] = new_prev;
      end
      if (round_errors > 6) fail($sformatf("round %0d: %0d stabilizers differ in all", rd.count, round_errors));
      if (nflits < 3 + npay && !o.truncated) fail($sformatf("round %0d has %0d flits", rd.count, nflits));

      // settle uncertain records that the payload showed
      foreach (rd.counted[i]) begin
        if (rd.counted[i].state != 0) continue;
        if (rec_present.exists(rd.counted[i].rec_id)) rd.counted[i].state = 1;
        else if (rec_absent.exists(rd.counted[i].rec_id) && !rd.counted[i].other_counts) begin
          rd.counted[i].state = 2;
        end
      end

      // mask
      if (nflits >= 3) begin
        mask_obs = {o.flit[2], o.flit[1]};
        check_mask(rd, mask_obs);
      end

      check_close_and_latency(rd, o);
      record_history(rd, o);
      rd.state = 2;
      rounds_compared++;
    endfunction

    function void check_mask(round_c rd, bit [63:0] mask_obs);
      for (int g = 0; g < 64; g++) begin
        int l = g / 8;
        int c_cert = 0;
        int c_max = 0;
        bit exp1;
        bit exp0;
        foreach (rd.counted[i]) begin
          if (rd.counted[i].feed != g) continue;
          if (rd.counted[i].state == 1) c_cert++;
          if (rd.counted[i].state != 2) c_max++;
        end
        // exp1: the bit must be set; exp0: it must be clear
        exp1 = 0;
        exp0 = 0;
        if (!rd.en_close[l] && !rd.en_close_alt[l]) exp1 = 1;
        else if (rd.err_c[g]) exp1 = 1;
        else if (c_max < f) exp1 = 1;
        else if (rd.en_close[l] && !rd.en_close_alt[l] && !rd.err_m[g] && c_cert >= f) exp0 = 1;
        if (exp1 && !mask_obs[g]) begin
          if (!rd.en_close[l] && !rd.en_close_alt[l] && g % 8 == 0)
            fail($sformatf("round %0d counts lane %0d, which is not enabled in its slot (opened %0.1f to %0.1f ns)",
                           rd.count, l, ns(rd.open_lo), ns(rd.open_hi)));
          else if (rd.en_close[l] || rd.en_close_alt[l])
            fail($sformatf("round %0d mask bit %0d clear, feedline has %0d of %0d records", rd.count, g, c_cert, f));
          else errors++;
        end
        if (exp0 && mask_obs[g]) begin
          fail($sformatf("round %0d mask bit %0d set, feedline complete", rd.count, g));
          lost_records++;
        end
      end
    endfunction

    function real feed_full(round_c rd, int g, bit certain);
      real ts[$];
      foreach (rd.counted[i]) begin
        if (rd.counted[i].feed != g) continue;
        if (certain && rd.counted[i].state != 1) continue;
        if (!certain && rd.counted[i].state == 2) continue;
        ts.push_back(certain ? rd.counted[i].w_hi : rd.counted[i].w_lo);
      end
      if (ts.size() < f) return INF;
      ts.sort();
      return ts[f - 1];
    endfunction

    // earliest close by lane order. It needs records of T+1 lost, in a lane FIFO reset since the round
    // became T or as an overrun two ahead since it opened, and then every lane of the slot to have
    // counted a record of T+1, or every lane FIFO in reset at once.
    function real lane_order_early(round_c rd, obs_round_c o);
      real first_at[8];
      real t_lost = INF;
      real t_down = INF;
      real t_moved = -INF;
      bit [7:0] lanes = rd.en_copy;
      foreach (fifo_wins[i]) begin
        fifo_win_t w = fifo_wins[i];
        // a stopped clock after a reset keeps the read side held until it runs again
        if ((w.lane_mask & lanes) == 0) continue;
        if (w.t_a - 2.0 > o.c_hi || w.t_r + RESTART_HI + D_HI < rd.bec_lo - 2.0) continue;
        if (w.t_a < t_lost) t_lost = (w.t_a > rd.bec_lo) ? w.t_a : rd.bec_lo;
        if ((w.lane_mask & lanes) == lanes && w.t_a < t_down) t_down = w.t_a;
      end
      foreach (next_drop_lo[i]) begin
        if (next_drop_hi[i] < rd.open_lo - 2.0 || next_drop_lo[i] > o.c_hi) continue;
        if (next_drop_lo[i] < t_lost) t_lost = next_drop_lo[i];
      end
      if (rd.by_skip && rd.bec_lo < t_lost) t_lost = rd.bec_lo;
      if (t_lost >= INF) return INF;
      for (int l = 0; l < 8; l++) first_at[l] = INF;
      if (rounds.exists(rd.next_id)) begin
        round_c nx = rounds[rd.next_id];
        foreach (nx.counted[i]) begin
          int l = nx.counted[i].feed / 8;
          if (nx.counted[i].state != 2 && nx.counted[i].w_lo < first_at[l]) first_at[l] = nx.counted[i].w_lo;
        end
      end
      // a lane whose FIFO read side is held does not hold the close back
      for (int l = 0; l < 8; l++) begin
        bit held = 0;
        foreach (fifo_wins[i]) begin
          fifo_win_t w = fifo_wins[i];
          if (w.lane_mask[l] && w.t_a - 2.0 <= o.c_hi && w.t_r + RESTART_HI + D_HI >= rd.bec_lo - 2.0) held = 1;
        end
        if (!lanes[l] || held || (rd.dis_during[l] && rd.dis_lo[l] < o.c_hi)) continue;
        if (first_at[l] > t_moved) t_moved = first_at[l];
      end
      if (t_moved < t_lost) t_moved = t_lost;
      if (t_down < INF) begin
        if (rd.start_lo > t_down) t_down = rd.start_lo;
        if (t_down < t_moved) t_moved = t_down;
      end
      return t_moved;
    endfunction

    function void check_close_and_latency(round_c rd, obs_round_c o);
      real comp_lo;
      real comp_hi;
      real nx_lo;
      real nx_hi;
      real early;
      real late;
      real t_to_lo;
      real t_sk_lo;
      real last_pin;
      bit any_lane;
      bit all_certain;
      real rise;
      comp_lo = -INF;
      comp_hi = -INF;
      any_lane = 0;
      all_certain = 1;
      last_pin = -INF;
      // a lane leaves the completion test when it fills or when it is disabled
      for (int l = 0; l < 8; l++) begin
        if (!rd.en_copy[l]) continue;
        for (int fl = 0; fl < 8; fl++) begin
          int g = l * 8 + fl;
          real lo = feed_full(rd, g, 0);
          real hi = feed_full(rd, g, 1);
          if (rd.dis_during[l]) begin
            if (rd.dis_lo[l] < lo) lo = rd.dis_lo[l];
            if (rd.dis_hi[l] < hi) hi = rd.dis_hi[l];
          end
          if (lo > comp_lo) comp_lo = lo;
          if (hi > comp_hi) comp_hi = hi;
        end
        if (rd.en_close[l]) any_lane = 1;
      end
      foreach (rd.counted[i]) begin
        int l = rd.counted[i].feed / 8;
        if (!rd.en_close[l]) continue;
        if (rd.counted[i].state == 0) all_certain = 0;
        if (rd.counted[i].state == 1 && rd.counted[i].t_pin > last_pin) last_pin = rd.counted[i].t_pin;
      end
      // with no lane left in the completion test a started slot closes at once
      if (rd.start_lo > comp_lo) comp_lo = rd.start_lo;
      if (rd.start_hi > comp_hi) comp_hi = rd.start_hi;
      nx_lo = INF;
      nx_hi = INF;
      if (rounds.exists(rd.next_id)) begin
        nx_lo = rounds[rd.next_id].start_lo;
        nx_hi = rounds[rd.next_id].start_hi;
      end
      t_to_lo = (rd.start_lo < INF) ? rd.start_lo + rd.to_min : INF;
      t_sk_lo = (nx_lo < INF) ? nx_lo + rd.sk_min : INF;
      early = comp_lo;
      if (t_to_lo < early) early = t_to_lo;
      if (t_sk_lo < early) early = t_sk_lo;
      begin
        real t_lane = lane_order_early(rd, o);
        if (t_lane < early) early = t_lane;
      end
      late = comp_hi;
      if (rd.start_hi < INF && rd.start_hi + rd.to_max < late) late = rd.start_hi + rd.to_max;
      if (nx_hi < INF && nx_hi + rd.sk_max < late) late = nx_hi + rd.sk_max;
      if (rd.bec_lo > early) early = rd.bec_lo;
      if (rd.bec_hi > late) late = rd.bec_hi;
      if (o.c_hi < early - TIMER_TOL)
        fail($sformatf("round %0d closed by %0.1f ns, prior any closing rule allows (%0.1f ns)", rd.count, ns(o.c_hi), ns(early)));
      if (late < INF && o.c_lo > late + TIMER_TOL)
        fail($sformatf("round %0d closed at %0.1f ns or later, a closing rule held by %0.1f ns (complete %0.1f to %0.1f, started %0.1f to %0.1f, next started %0.1f to %0.1f, round T from %0.1f)",
                       rd.count, ns(o.c_lo), ns(late), ns(comp_lo), ns(comp_hi), ns(rd.start_lo), ns(rd.start_hi), ns(nx_lo), ns(nx_hi), ns(rd.bec_hi)));

      // latency of a round that certainly closed by count as round T, with
      // xoff low and no lane disabled in it. The race against the timers is
      // judged on pin times, since the lanes share one pipeline depth to
      // within ORDER_GAP.
      if (any_lane && all_certain && comp_hi < INF && last_pin > -INF && (rd.en_copy & rd.dis_during) == 0 &&
          last_pin + ORDER_GAP < rd.start_lo - D_LO + rd.to_min &&
          (nx_lo >= INF || last_pin + ORDER_GAP < nx_lo - D_LO + rd.sk_min) &&
          rd.bec_hi <= comp_lo && !xoff_overlaps(last_pin, o.t[0], rise)) begin
        int lat = $rtoi($ceil(o.t[0] - last_pin - 1.0e-6));
        rounds_by_count++;
        if (lat > latency_max) latency_max = lat;
        if (lat > 16) fail($sformatf("round %0d latency %0d core cycles from its last record at %0.1f ns", rd.count, lat, ns(last_pin)));
      end
    endfunction

    function void record_history(round_c rd, obs_round_c o);
      int tag = rd.count & 31;
      for (int w = 0; w < npay / 4; w++) begin
        int last = 3 + 4 * w + 3;
        for (int j = 0; j < 4; j++) begin
          hist_wr_t hw;
          int k = 4 * w + j;
          if (last < o.flit.size()) begin
            hw.value = o.flit[3 + k];
            hw.undefined = 0;
            hw.t_lo = o.t[last] - 8.0;
            hw.t_hi = o.t[last] + 2.0;
          end else begin
            hw.value = 0;
            hw.undefined = 1;
            hw.t_lo = o.t[$] - 8.0;
            hw.t_hi = INF;
          end
          hist[tag][k].push_back(hw);
          if (hist[tag][k].size() > 4) void'(hist[tag][k].pop_front());
        end
      end
    endfunction

    // register accesses

    function bit round_busy(real lo, real hi, output bit maybe);
      // a round closed or being sent somewhere in [lo, hi]
      bit busy = 0;
      maybe = 0;
      foreach (rounds[id]) begin
        round_c r = rounds[id];
        if (r.epoch != epoch || r.close_lo >= INF) continue;
        begin
          real end_hi = INF;
          real end_lo = INF;
          foreach (obs_all[i]) if (obs_all[i].round_id == id && obs_all[i].left) begin
            end_lo = obs_all[i].l_lo;
            end_hi = obs_all[i].l_hi;
          end
          if (r.close_hi <= lo && end_lo >= hi) busy = 1;
          else if (r.close_lo <= hi && end_hi >= lo) maybe = 1;
        end
      end
      foreach (items[i]) begin
        if (items[i].epoch != epoch) continue;
        if (items[i].kind == IT_CLOSE && items[i].obs.c_lo <= hi) maybe = 1;
      end
      return busy;
    endfunction

    function void do_reg(item_c it);
      reg_acc_c a = it.acc;
      int addr = a.addr;
      ctx_t prior;
      if (a.we) note($sformatf("write %03h %08h from %0.1f to %0.1f ns", addr, a.wdata, ns(a.t_req), ns(a.t_ack)));
      if (a.cut_reg) begin
        // abandoned by reg_rst_n; a write that reached the core may have been done
        if (a.we && addr == 12'h003) begin
          timeout_alt = a.wdata[7:0];
          skew_alt = a.wdata[15:8];
        end else if (a.we) begin
          fail($sformatf("bench: write to %03h cut by reg_rst_n has no modelled outcome", addr));
        end
        return;
      end
      if (!a.we) begin
        read_low(a);
        return;
      end
      if (addr == 12'h000 || addr >= 12'h800) begin
        status[2] = 1;
        return;
      end
      if (addr >= 12'h200 && addr <= 12'h3FF) begin
        int lane = addr[8:6];
        if (lane_en[lane]) status[0] = 1;
        else begin
          map_word[lane][addr[5:0]] = a.wdata[27:0];
          map_known[lane][addr[5:0]] = 1;
        end
        return;
      end
      case (addr)
        12'h001: begin
          bit [7:0] new_en = a.wdata[7:0];
          bit [7:0] gone = lane_en & ~new_en;
          bit [7:0] come = new_en & ~lane_en;
          bit [7:0] old_en = lane_en;
          prior = cur_ctx();
          lane_en = new_en;
          // an open slot takes an enabled lane until it counts its first record. A slot opened
          // later copies the enables when it opens.
          if (come != 0) begin
            foreach (rounds[id]) begin
              round_c r = rounds[id];
              if ((id == id_t || id == id_n) && r.state == 0) begin
                case (first_count(r, a.t_req, a.t_ack, old_en))
                  0: begin
                    r.en_copy |= come;
                    r.dis_during &= ~come;
                    for (int l = 0; l < 8; l++) begin
                      if (come[l]) begin
                        r.dis_lo[l] = INF;
                        r.dis_hi[l] = INF;
                      end
                    end
                  end
                  2: fail($sformatf("bench: lane enable written at %0.1f ns overlaps the first record of round %0d",
                                    ns(a.t_req), r.count));
                  default: ;
                endcase
              end
            end
          end
          z_en = a.wdata[8];
          x_en = a.wdata[9];

          // a started round T with no lane left closes by count just after the write, even when
          // xoff holds its header back
          if (lane_en == 0 && rounds.exists(id_t) && rounds[id_t].state == 1 && rounds[id_t].counted_c &&
              rounds[id_t].close_hi > a.t_ack + 6.0)
            rounds[id_t].close_hi = a.t_ack + 6.0;
          if (gone != 0) begin
            foreach (rounds[id]) begin
              round_c r = rounds[id];
              if ((id == id_t || id == id_n) && r.state != 2 && r.state != 3) begin
                for (int l = 0; l < 8; l++) begin
                  if (gone[l] && !r.dis_during[l]) begin
                    r.dis_during[l] = 1;
                    r.dis_lo[l] = a.t_req;
                    r.dis_hi[l] = a.t_ack;
                  end
                end
              end
            end
          end
          push_trans(a.t_req, a.t_ack, prior);
        end
        12'h002: begin
          bit mb;
          bit busy = round_busy(a.t_req, a.t_ack, mb);
          int held = 0;
          foreach (rounds[id]) begin
            if ((id == id_t || id == id_n) && rounds[id].state == 0) begin
              int fc = first_count(rounds[id], a.t_req, a.t_ack, lane_en);
              if (fc > held) held = fc;
            end
          end
          if (lane_en != 0 || busy || held == 1) status[1] = 1;
          else if (mb) fail($sformatf("bench: ROUND write at %0.1f ns overlaps a round closing or leaving", ns(a.t_req)));
          else if (held == 2) fail($sformatf("bench: ROUND write at %0.1f ns overlaps the first record of an open slot", ns(a.t_req)));
          else begin
            prior = cur_ctx();
            nt_p.delete();
            if (nt_c >= 0) nt_p.push_back(nt_c);
            nt_c = -1;
            open_both(a.wdata[23:0], a.t_req, a.t_ack);
            filter_newest();
            push_trans(a.t_req, a.t_ack, prior);
          end
        end
        12'h003: begin
          timeout = a.wdata[7:0];
          skew_timeout = a.wdata[15:8];
          timeout_alt = -1;
          skew_alt = -1;
          foreach (rounds[id]) begin
            round_c r = rounds[id];
            if (r.state == 0 || r.state == 1) begin
              if (timeout < r.to_min) r.to_min = timeout;
              if (timeout > r.to_max) r.to_max = timeout;
              if (skew_timeout < r.sk_min) r.sk_min = skew_timeout;
              if (skew_timeout > r.sk_max) r.sk_max = skew_timeout;
            end
          end
        end
        12'h004: status &= ~a.wdata[2:0];
        12'h010, 12'h011, 12'h012, 12'h013, 12'h014: begin
          int k = addr - 12'h010;
          cnt_lo[k] = 0;
          cnt_hi[k] = 0;
          clear_hi[k] = a.t_ack;
          // increments already taken that may fall after the clear
          foreach (records[id]) begin
            if (records[id].epoch == epoch && records[id].bumped[k] &&
                records[id].w_hi >= a.t_req && records[id].w_hi <= frontier)
              cnt_hi[k]++;
          end
        end
        default: ;
      endcase
    endfunction

    // 1 when the slot certainly counted a record before lo, 0 when no record can have
    // been counted in it by hi, 2 when that is not certain. Only lanes that were enabled
    // can have counted one.
    function int first_count(round_c rd, real lo, real hi, bit [7:0] lanes);
      bit may = 0;
      foreach (rd.counted[i]) begin
        if (rd.counted[i].state == 1 && rd.counted[i].w_hi < lo) return 1;
        if (rd.counted[i].state != 2 && rd.counted[i].w_lo <= hi) may = 1;
      end
      foreach (items[i]) begin
        record_c r;
        if (items[i].kind != IT_REC || items[i].epoch != epoch) continue;
        r = items[i].rec;
        if (r.w_lo > hi || fifo_status(r) == 2 || !lanes[r.lane]) continue;
        if (r.data[8:4] == rd.count[4:0]) may = 1;
      end
      return may ? 2 : 0;
    endfunction

    function void read_low(reg_acc_c a);
      int addr = a.addr;
      bit [31:0] exp;
      bit check = 1;
      for (int k = 0; k < 5; k++) a.lo_value[k] = cnt_lo[k];
      a.count_seen.delete();
      exp = 0;
      if (addr >= 12'h010 && addr <= 12'h014) return;
      if (addr == 12'h002 || addr >= 12'h800) return;
      if (addr >= 12'h200 && addr <= 12'h3FF) begin
        int lane = addr[8:6];
        if (lane_en[lane]) begin
          status[0] = 1;
          exp = 0;
        end else if (!map_known[lane][addr[5:0]]) check = 0;
        else exp = {4'h0, map_word[lane][addr[5:0]]};
      end else begin
        case (addr)
          12'h000: exp = 32'hC05A_0000 + n;
          12'h001: exp = {22'h0, x_en, z_en, lane_en};
          12'h003: begin
            exp = {16'h0, skew_timeout[7:0], timeout[7:0]};
            if (timeout_alt >= 0 && a.rdata == {16'h0, skew_alt[7:0], timeout_alt[7:0]}) begin
              timeout = timeout_alt;
              skew_timeout = skew_alt;
              exp = a.rdata;
            end
            timeout_alt = -1;
            skew_alt = -1;
          end
          12'h004: exp = {29'h0, status};
          default: exp = 0;
        endcase
      end
      if (a.cut_core && a.rdata == 0) check = 0;
      if (check) begin
        reads_checked++;
        if (a.rdata !== exp) fail($sformatf("read %03h at %0.1f ns gave %08h, expected %08h", addr, ns(a.t_req), a.rdata, exp));
      end
    endfunction

    function void do_read_hi(item_c it);
      reg_acc_c a = it.acc;
      int addr = a.addr;
      if (a.cut_reg) return;
      if (a.cut_core && a.rdata == 0) return;
      if (addr >= 12'h010 && addr <= 12'h014) begin
        int k = addr - 12'h010;
        reads_checked++;
        if (int'(a.rdata) < a.lo_value[k] || int'(a.rdata) > cnt_hi[k] || a.rdata[31:16] != 0)
          fail($sformatf("counter %03h read %0d at %0.1f ns, expected %0d to %0d", addr, a.rdata, ns(a.t_req), a.lo_value[k], cnt_hi[k]));
      end else if (addr == 12'h002) begin
        bit ok = 0;
        for (int i = 0; i < count_evs.size(); i++) begin
          real from = count_evs[i].t_lo;
          real upto = (i + 1 < count_evs.size()) ? count_evs[i+1].t_hi : INF;
          if (from <= a.t_ack + 2.0 && upto >= a.t_req - 2.0 && a.rdata == {8'h0, count_evs[i].count[23:0]}) ok = 1;
        end
        if (pend_kind != -2 && pend_lo <= a.t_ack + 2.0 && a.rdata == {8'h0, rounds[pend_t].count[23:0]}) ok = 1;
        reads_checked++;
        if (!ok) fail($sformatf("ROUND read %0d at %0.1f ns, round T held another count throughout", a.rdata, ns(a.t_req)));
      end else if (addr >= 12'h800) begin
        int tag = addr[10:6];
        int k = addr[5:0];
        bit ok = 0;
        bit undefined = 1;
        int last_before = -1;
        hist_wr_t hq[$];
        if (k >= npay) return;
        hq = hist[tag][k];
        foreach (hq[i]) if (hq[i].t_hi < a.t_req - 2.0) last_before = i;
        foreach (hq[i]) begin
          bit cand = (i == last_before) || (hq[i].t_lo <= a.t_ack + 2.0 && i > last_before);
          if (!cand) continue;
          if (hq[i].undefined) continue;
          undefined = 0;
          if (hq[i].value == a.rdata) ok = 1;
        end
        if (last_before < 0) undefined = 1;
        if (last_before >= 0 && hq[last_before].undefined) undefined = 1;
        if (!undefined || ok) begin
          reads_checked++;
          if (!ok) fail($sformatf("history %03h read %08h at %0.1f ns, not a word written there", addr, a.rdata, ns(a.t_req)));
        end
      end
    endfunction

    // core reset

    function void do_core_reset(item_c it);
      note("core reset");
      epoch = it.epoch + 1;
      reset_registers();
      foreach (rounds[id]) if (rounds[id].state == 0 || rounds[id].state == 1) rounds[id].state = 3;
      trans.delete();
      pend_kind = -2;
      nt_c = -1;
      nt_p.delete();
      for (int l = 0; l < 8; l++) begin
        far_tag[l] = -1;
        far_run_c[l] = 0;
        far_run_m[l] = 0;
      end
      for (int s = 0; s < 1024; s++) prev[s] = 0;
      window_valid = 1;
      open_both(0, it.key, it.key);
      // every lane is disabled after reset, and both empty slots take the lanes that software enables
    endfunction

    // main loop

    function bit ready(item_c it, real h);
      case (it.kind)
        IT_LEAVE: return it.key < h;
        IT_COMPARE: return it.key < h && (it.obs.complete || it.obs.truncated);
        default: return it.key < h;
      endcase
    endfunction

    real horizon = -INF;

    function void advance(real h);
      horizon = h;
      while (items.size() > 0) begin
        item_c it = items[0];
        if (!ready(it, h)) break;
        if (it.kind == IT_LEAVE) begin
          if (!do_leave(it)) break;
          void'(items.pop_front());
        end else begin
          void'(items.pop_front());
          case (it.kind)
            IT_REC: if (it.epoch == epoch) process_record(it.rec);
            IT_CLOSE: void'(do_close(it));
            IT_COMPARE: if (it.epoch == epoch) do_compare(it);
            IT_REG: do_reg(it);
            IT_READ_HI: do_read_hi(it);
            IT_CORE_RESET: do_core_reset(it);
            default: ;
          endcase
        end
        if (it.key > frontier) frontier = it.key;
        prune(frontier);
      end
    endfunction

    // at the end of a run: nothing due may be left unsent
    function void final_check(real now);
      foreach (items[i]) begin
        if (items[i].kind == IT_LEAVE && items[i].epoch == epoch) void'(do_leave_apply(items[i].obs, rounds[items[i].obs.round_id], -1));
      end
      if (window_valid && rounds.exists(id_t)) begin
        round_c r = rounds[id_t];
        if (r.state == 0 && r.start_hi < INF && now - r.start_hi > r.to_max + 3 + npay + 20)
          fail($sformatf("round %0d started at %0.1f ns and was never sent", r.count, ns(r.start_hi)));
      end
    endfunction

    function void prune(real t);
      while (trans.size() > 0 && trans[0].x_hi < t - 2.0 * D_HI - 5.0) void'(trans.pop_front());
      // records behind the frontier go in batches, so that a model held back by a reset or a
      // stopped lane does not scan every record again for each item it then processes
      if (records.size() > prune_limit) begin
        int ids[$];
        foreach (records[id]) if (records[id].w_hi < t - 400.0) ids.push_back(id);
        foreach (ids[i]) records.delete(ids[i]);
        prune_limit = (records.size() > 2048) ? 2 * records.size() : 4096;
      end
    endfunction

  endclass

endpackage
