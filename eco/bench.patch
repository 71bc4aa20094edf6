--- a/tb/corona_sag_tb_pkg.sv
+++ b/tb/corona_sag_tb_pkg.sv
@@ -235,6 +235,8 @@
     bit cut_reg;
     int lo_value[5];
     int count_seen[$];
+    bit [7:0] parity_lo;
+    bit [7:0] parity_hi;
     function new();
       acked = 0;
       cut_core = 0;
@@ -296,6 +298,10 @@
     int timeout_alt;
     int skew_alt;
     bit [2:0] status;
+    bit [7:0] parity_lo;      // PARITY_LANE bits set for certain
+    bit [7:0] parity_hi;      // and those that may be set
+    real parity_clear_hi[8];
+    reg_acc_c status_reads[$];
     int cnt_lo[5];
     int cnt_hi[5];
     real clear_hi[5];
@@ -398,6 +404,9 @@
       timeout_alt = -1;
       skew_alt = -1;
       status = 0;
+      parity_lo = 0;
+      parity_hi = 0;
+      for (int l = 0; l < 8; l++) parity_clear_hi[l] = -INF;
       for (int k = 0; k < 5; k++) begin
         cnt_lo[k] = 0;
         cnt_hi[k] = 0;
@@ -999,6 +1008,15 @@
       if (cnt_hi[k] < 16'hFFFF) cnt_hi[k]++;
     endfunction
 
+    // a parity drop sets its lane's PARITY_LANE bit in the cycle that PARITY_DROPS counts it, so a
+    // record that a counter write may have lost sets it only as a maybe. Reads still in flight may
+    // see the bit when the record can come before their acknowledge.
+    function void flag_parity(record_c r, bit certain);
+      parity_hi[r.lane] = 1;
+      if (certain && r.w_lo > clear_hi[0] && r.w_lo > parity_clear_hi[r.lane]) parity_lo[r.lane] = 1;
+      foreach (status_reads[i]) if (r.w_lo <= status_reads[i].t_ack) status_reads[i].parity_hi[r.lane] = 1;
+    endfunction
+
     function void apply_fates(record_c r, ref fate_t fates[$]);
       int nf = fates.size();
       int hits;
@@ -1014,6 +1032,7 @@
         if (hits > 0) begin
           bump(k, hits == nf, r.w_lo);
           r.bumped[k] = 1;
+          if (k == 0) flag_parity(r, hits == nf);
         end
       end
 
@@ -1896,7 +1915,22 @@
             end
           end
         end
-        12'h004: status &= ~a.wdata[2:0];
+        12'h004: begin
+          status &= ~a.wdata[2:0];
+          for (int l = 0; l < 8; l++) begin
+            if (a.wdata[8 + l]) begin
+              parity_lo[l] = 0;
+              parity_hi[l] = 0;
+              parity_clear_hi[l] = a.t_ack;
+            end
+          end
+          // sets already taken that may fall in or after the cycle of the write, where a set wins
+          foreach (records[id]) begin
+            if (records[id].epoch == epoch && records[id].bumped[0] && a.wdata[8 + records[id].lane] &&
+                records[id].w_hi >= a.t_req && records[id].w_hi <= frontier)
+              parity_hi[records[id].lane] = 1;
+          end
+        end
         12'h010, 12'h011, 12'h012, 12'h013, 12'h014: begin
           int k = addr - 12'h010;
           cnt_lo[k] = 0;
@@ -1962,7 +1996,13 @@
             timeout_alt = -1;
             skew_alt = -1;
           end
-          12'h004: exp = {29'h0, status};
+          12'h004: begin
+            // PARITY_LANE is judged once every record that the read can see is in
+            exp = {16'h0, a.rdata[15:8], 5'h0, status};
+            a.parity_lo = parity_lo;
+            a.parity_hi = parity_hi;
+            status_reads.push_back(a);
+          end
           default: exp = 0;
         endcase
       end
@@ -1976,6 +2016,12 @@
     function void do_read_hi(item_c it);
       reg_acc_c a = it.acc;
       int addr = a.addr;
+      if (addr == 12'h004) begin
+        foreach (status_reads[i]) if (status_reads[i] == a) begin
+          status_reads.delete(i);
+          break;
+        end
+      end
       if (a.cut_reg) return;
       if (a.cut_core && a.rdata == 0) return;
       if (addr >= 12'h010 && addr <= 12'h014) begin
@@ -1983,6 +2029,11 @@
         reads_checked++;
         if (int'(a.rdata) < a.lo_value[k] || int'(a.rdata) > cnt_hi[k] || a.rdata[31:16] != 0)
           fail($sformatf("counter %03h read %0d at %0.1f ns, expected %0d to %0d", addr, a.rdata, ns(a.t_req), a.lo_value[k], cnt_hi[k]));
+      end else if (addr == 12'h004) begin
+        bit [7:0] seen = a.rdata[15:8];
+        if ((seen & ~a.parity_hi) != 0 || (a.parity_lo & ~seen) != 0)
+          fail($sformatf("STATUS read %08h at %0.1f ns, PARITY_LANE expected %02h, with %02h possibly set as well",
+                         a.rdata, ns(a.t_req), a.parity_lo, a.parity_hi & ~a.parity_lo));
       end else if (addr == 12'h002) begin
         bit ok = 0;
         for (int i = 0; i < count_evs.size(); i++) begin
--- a/tb/corona_sag_tb.sv
+++ b/tb/corona_sag_tb.sv
@@ -742,6 +742,9 @@
 
   always @(posedge reg_ack) last_ack_rise = now_cyc();
 
+  real core_rise_t = 0.0;
+  always @(posedge core_clk) core_rise_t = now_cyc();
+
   // reg_ack and reg_rdata during the resets
   initial begin
     int low_edges;
@@ -1496,6 +1499,9 @@
 
     // a feedline completed around the timer close
     timer_drain(3);
+
+    // sticky parity flags of every lane
+    parity_flags();
   endtask
 
   task automatic run_missing();
@@ -2532,6 +2538,299 @@
     reg_write(12'h003, {16'h0, 8'(m.default_skew()), 8'(m.default_timeout())});
   endtask
 
+  // sticky parity flags
+
+  // good records with the parity bit inverted
+  function automatic void parity_records(int lane, int tag, int count);
+    for (int k = 0; k < count; k++) begin
+      beat_t b;
+      b.frame = 1;
+      b.data = make_record(k % 8, k % f, tag, k % 2);
+      b.data[1] = ~b.data[1];
+      b.round = -1;
+      b.guar = 0;
+      lane_q[lane].push_back(b);
+    end
+  endfunction
+
+  // reg_clk runs at 4.5 core cycles, so its falling edges take two phases in turn and drift slowly
+  // against core_clk. This waits for the edge whose phase lies 0.1 to 0.6 cycles after a core_clk rise,
+  // so that an access started two falling edges later meets the core_clk edges alike in every trial.
+  task automatic aligned_reg_edge();
+    real phase;
+    do begin
+      @(negedge reg_clk);
+      phase = now_cyc() - core_rise_t;
+    end while (phase < 0.1 || phase >= 0.6);
+  endtask
+
+  // one access from the second falling edge after an aligned one, and one bad record pushed offset
+  // core cycles after the aligned edge
+  task automatic flag_trial(int addr, bit we, bit [31:0] wdata, int lane, int tag, int offset, output bit [31:0] rdata);
+    bit [31:0] d;
+    aligned_reg_edge();
+    fork
+      begin
+        @(negedge reg_clk);
+        reg_access(addr, we, wdata, d);
+      end
+      begin
+        cycles(offset);
+        parity_records(lane, tag, 1);
+      end
+    join
+    rdata = d;
+    cycles(16);
+  endtask
+
+  // a lane disabled while its bad record is in the lookup pipeline: the record is counted and
+  // flagged, or neither
+  task automatic flag_disable_sweep(int lane, int tag, int first, int last, inout int drops);
+    int outcome[$];
+    int count[2] = '{0, 0};
+    bit [31:0] d;
+    for (int offset = first; offset <= last; offset++) begin
+      bit by_count;
+      bit by_flag;
+      flag_trial(12'h001, 1, {22'h0, 2'b11, run_lanes & ~(8'h1 << lane)}, lane, tag, offset, d);
+      reg_read(12'h010, d);
+      by_count = int'(d[15:0]) != drops;
+      drops = d[15:0];
+      reg_read(12'h004, d);
+      by_flag = d[8 + lane];
+      if (by_count != by_flag)
+        fail($sformatf("parity flags: lane %0d disabled against a record pushed at +%0d, PARITY_DROPS rises by %0b and PARITY_LANE is %0b",
+                       lane, offset, by_count, by_flag));
+      reg_write(12'h001, {22'h0, 2'b11, run_lanes});
+      reg_write(12'h004, 32'h100 << lane);
+      outcome.push_back(by_count ? 0 : 1);
+      count[outcome[$]]++;
+      if (count[1] > 2) break;
+    end
+    $display("parity flags: lane %0d disabled, record pushed %0d to %0d cycles after the edge: %s (C counted, D dropped)",
+             lane, first, first + outcome.size() - 1, sweep_text(outcome, "CD"));
+    if (!in_order(outcome)) fail("parity flags: disable sweep outcomes out of pin order");
+    if (count[0] == 0 || count[1] == 0) fail("parity flags: the disable sweep does not cross the CONTROL write");
+  endtask
+
+  // a STATUS read in the cycle that sets a bit returns it clear, as a PARITY_DROPS read in that
+  // cycle returns the count without the record. Each offset is tried with both registers, and the
+  // first offset at which the count is not yet seen puts the record in the cycle of the read.
+  task automatic flag_read_sweep(int lane, int tag, int first, int last, inout int drops);
+    int outcome[$];
+    int count[2] = '{0, 0};
+    bit [31:0] d;
+    bit [31:0] flag = 32'h100 << lane;
+    for (int offset = first; offset <= last; offset++) begin
+      bit by_flag;
+      bit by_count;
+      flag_trial(12'h004, 0, 0, lane, tag, offset, d);
+      by_flag = d[8 + lane];
+      drops++;
+      reg_check(12'h004, flag);
+      reg_write(12'h004, flag);
+      flag_trial(12'h010, 0, 0, lane, tag, offset, d);
+      by_count = int'(d[15:0]) == drops + 1;
+      drops++;
+      reg_check(12'h010, drops);
+      reg_write(12'h004, flag);
+      if (by_flag != by_count)
+        fail($sformatf("parity flags: record pushed at +%0d, a STATUS read gives lane %0d bit %0b but a PARITY_DROPS read gives the record counted %0b",
+                       offset, lane, by_flag, by_count));
+      outcome.push_back(by_count ? 0 : 1);
+      count[outcome[$]]++;
+      if (count[1] > 2) break;
+    end
+    $display("parity flags: lane %0d read, record pushed %0d to %0d cycles after the edge: %s (C counted before the read, N not yet)",
+             lane, first, first + outcome.size() - 1, sweep_text(outcome, "CN"));
+    if (!in_order(outcome)) fail("parity flags: read sweep outcomes out of pin order");
+    if (count[0] == 0 || count[1] == 0) fail("parity flags: the read sweep does not cross the cycle of the read");
+  endtask
+
+  // a write 1 to clear in the cycle that sets the bit leaves it set, and a PARITY_DROPS write in the
+  // cycle of a parity drop loses the count and sets nothing. The counter write shows its own
+  // coincidence, count and bit both clear, which places the STATUS write of the same offset.
+  task automatic flag_write_sweep(int lane, int tag, int first, int last, inout int drops);
+    int outcome[$];
+    int count[3] = '{0, 0, 0};
+    string when[3] = '{"before", "in the cycle of", "after"};
+    bit [31:0] d;
+    bit [31:0] flag = 32'h100 << lane;
+    for (int offset = first; offset <= last; offset++) begin
+      bit kept;
+      bit by_count;
+      bit by_flag;
+      int order;
+      flag_trial(12'h004, 1, flag, lane, tag, offset, d);
+      reg_read(12'h004, d);
+      kept = d[8 + lane];
+      reg_write(12'h004, flag);
+      flag_trial(12'h010, 1, 0, lane, tag, offset, d);
+      reg_read(12'h010, d);
+      by_count = d[15:0] != 0;
+      drops = d[15:0];
+      reg_read(12'h004, d);
+      by_flag = d[8 + lane];
+      reg_write(12'h004, flag);
+
+      // 0 counted before the counter write, 1 lost in its cycle, 2 counted after it
+      order = by_count ? 2 : by_flag ? 0 : 1;
+      if (by_count && !by_flag)
+        fail($sformatf("parity flags: record pushed at +%0d counted after a PARITY_DROPS write without setting lane %0d", offset, lane));
+      if (kept != (order != 0))
+        fail($sformatf("parity flags: record pushed at +%0d comes %s a PARITY_DROPS write, but a write 1 to clear at that offset leaves lane %0d bit %0b",
+                       offset, when[order], lane, kept));
+      outcome.push_back(order);
+      count[order]++;
+      if (count[2] > 1) break;
+    end
+    $display("parity flags: lane %0d written, record pushed %0d to %0d cycles after the edge: %s (B before the write, L lost in its cycle, A after)",
+             lane, first, first + outcome.size() - 1, sweep_text(outcome, "BLA"));
+    if (!in_order(outcome)) fail("parity flags: write sweep outcomes out of pin order");
+    if (count[1] == 0) fail("parity flags: no record met a PARITY_DROPS write in its cycle");
+    if (count[1] > 1) fail($sformatf("parity flags: %0d offsets lost to the PARITY_DROPS write, which spans more than its cycle", count[1]));
+    if (count[0] == 0 || count[2] == 0) fail("parity flags: the write sweep does not cross the cycle of the write");
+  endtask
+
+  task automatic parity_flags();
+    bit [31:0] d;
+    int tag;
+    int drops;
+    int per_lane;
+    int t_count;
+    reg_read(12'h002, d);
+    tag = d[23:0] + 5;
+
+    // the parity errors of the rounds above flagged every lane
+    reg_check(12'h004, 32'h0000_FF00);
+    reg_write(12'h004, 32'hFFFF_FFFF);
+    reg_check(12'h004, 0);
+    reg_write(12'h010, 0);
+    drops = 0;
+
+    // each lane alone, cleared alone
+    for (int l = 0; l < 8; l++) begin
+      parity_records(l, tag, 1);
+      cycles(30);
+      drops++;
+      reg_check(12'h004, 32'h100 << l);
+      reg_check(12'h010, drops);
+      reg_write(12'h004, 32'h100 << l);
+    end
+    reg_check(12'h004, 0);
+
+    // two lanes in the same cycles, then all eight
+    for (int l = 0; l < 8; l++) begin
+      int other = (l + 1 + l % 4) % 8;
+      parity_records(l, tag, 8);
+      parity_records(other, tag, 8);
+      cycles(40);
+      drops += 16;
+      reg_check(12'h004, (32'h100 << l) | (32'h100 << other));
+      reg_check(12'h010, drops);
+      reg_write(12'h004, 32'h100 << other);
+      reg_check(12'h004, 32'h100 << l);
+      reg_write(12'h004, 32'h100 << l);
+    end
+    for (int l = 0; l < 8; l++) parity_records(l, tag, 8);
+    cycles(40);
+    drops += 64;
+    reg_check(12'h004, 32'h0000_FF00);
+    reg_check(12'h010, drops);
+    reg_write(12'h004, 32'hFFFF_00FF);
+    reg_check(12'h004, 32'h0000_FF00);
+    reg_write(12'h004, 32'h0000_FF00);
+    reg_check(12'h004, 0);
+
+    // disabled lanes flag nothing
+    reg_write(12'h001, {22'h0, 2'b11, run_lanes & 8'h5A});
+    for (int l = 0; l < 8; l++) parity_records(l, tag, 4);
+    cycles(40);
+    drops += 16;
+    reg_check(12'h004, 32'h0000_5A00);
+    reg_check(12'h010, drops);
+    reg_write(12'h001, {22'h0, 2'b11, run_lanes});
+    reg_write(12'h004, 32'h0000_5A00);
+
+    // lane 4 left out of slot T, which counts a record while it is disabled, and then enabled again.
+    // Its bad record of T flags nothing, and one of T+1 is counted and flagged.
+    reg_read(12'h002, d);
+    t_count = d[23:0];
+    reg_write(12'h001, {22'h0, 2'b11, run_lanes & ~8'h10});
+    push_record(0, 1, 0, t_count, 0, -1, 0);
+    cycles(30);
+    reg_write(12'h001, {22'h0, 2'b11, run_lanes});
+    parity_records(4, t_count, 2);
+    cycles(30);
+    reg_check(12'h004, 0);
+    reg_check(12'h010, drops);
+    parity_records(4, t_count + 1, 1);
+    cycles(30);
+    drops++;
+    reg_check(12'h004, 32'h0000_1000);
+    reg_check(12'h010, drops);
+    reg_write(12'h004, 32'h0000_1000);
+    wait_done(t_count);
+
+    // the cases that hinge on one core cycle
+    flag_disable_sweep(3, tag, 1, 24, drops);
+    flag_read_sweep(6, tag, 1, 24, drops);
+    flag_write_sweep(1, tag, 1, 24, drops);
+
+    // PARITY_DROPS held at 0xFFFF, and the bits still set
+    per_lane = (16'hFFFF - drops) / 8 + 1;
+    for (int l = 0; l < 8; l++) parity_records(l, tag, per_lane);
+    stop_traffic();
+    cycles(30);
+    reg_check(12'h010, 32'h0000_FFFF);
+    reg_write(12'h004, 32'h0000_FF00);
+    reg_check(12'h004, 0);
+    parity_records(2, tag, 1);
+    cycles(30);
+    reg_check(12'h004, 32'h0000_0400);
+    parity_records(5, tag, 1);
+    cycles(30);
+    reg_check(12'h004, 32'h0000_2400);
+    reg_check(12'h010, 32'h0000_FFFF);
+    reg_write(12'h004, 32'h0000_2400);
+    reg_write(12'h010, 0);
+
+    // records that reach a lane FIFO in reset are dropped without a count or a flag, and neither
+    // rx_rst_n nor reg_rst_n clears a flag
+    parity_records(7, tag, 1);
+    cycles(30);
+    fork
+      rx_reset_pulse(60.0);
+      begin
+        cycles(20);
+        for (int l = 0; l < 8; l++) parity_records(l, tag, 8);
+      end
+    join
+    stop_traffic();
+    cycles(40);
+    reg_check(12'h004, 32'h0000_8000);
+    reg_check(12'h010, 1);
+    reg_reset_pulse(60.0);
+    reg_check(12'h004, 32'h0000_8000);
+    for (int l = 0; l < 8; l++) parity_records(l, tag, 1);
+    cycles(40);
+    reg_check(12'h004, 32'h0000_FF00);
+    reg_check(12'h010, 9);
+
+    // core_rst_n while bad records arrive on every lane, and an access in the first reg_clk cycle after it
+    for (int l = 0; l < 8; l++) parity_records(l, tag, 500);
+    cycles(30);
+    reg_check(12'h004, 32'h0000_FF00);
+    core_reset_pulse(100.0 + rng.range(0, 40));
+    reg_check(12'h004, 0);
+    reg_check(12'h010, 0);
+    reg_check(12'h001, 32'h0000_0300);
+    stop_traffic();
+    cycles(30);
+    reg_check(12'h004, 0);
+    reg_check(12'h010, 0);
+  endtask
+
   // top level
 
   initial begin
