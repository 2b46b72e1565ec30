# =============================================================================
# 30_bench.patch
# Testbench of the ECN revision
# =============================================================================

--- a/tb/reasm_tb.sv
+++ b/tb/reasm_tb.sv
@@ -35,6 +35,11 @@
   localparam int        SYNC_CYCLES       = 3;
   localparam int        NUM_CODES         = 20;
 
+  localparam int NOT_ECT = 0;
+  localparam int ECT1    = 1;
+  localparam int ECT0    = 2;
+  localparam int CE      = 3;
+
   // Port trace of the sustained run on the frozen RTL (6ecacce). Every
   // restructured revision must give it unchanged; a functional change
   // records its new value with its cycle-match run.
@@ -179,6 +184,8 @@
     int           final_end   = 0;
     byte unsigned hop         = 0;
     byte unsigned frag_nh     = 0;
+    bit [2:0]     ecn_seen    = 3'b000;   // Not-ECT, ECT or CE, CE
+    int           zero_ecn    = 0;
     byte unsigned data [];
     int           serial      = 0;
     string        label       = "";
@@ -399,10 +406,11 @@
       return image;
     endfunction
 
-    // PL, Hop Limit and bytes from 40+E on are not compared
+    // PL, Hop Limit, the ECN field and bytes from 40+E on are not compared
     function bit image_matches(bit [511:0] reference, bit [511:0] image, int ext_len);
       for (int j = 0; j < 8; j++) begin
         if (j == 4 || j == 5 || j == 7) continue;
+        if (j == 1 && (reference[15:8] & 8'hcf) == (image[15:8] & 8'hcf)) continue;
         if (reference[8*j +: 8] != image[8*j +: 8]) return 1'b0;
       end
       for (int j = 8; j < 8 + ext_len; j++) begin
@@ -422,9 +430,28 @@
       c.nh_pos      = r.nh_pos;
       c.hop         = 0;
       c.frag_nh     = 0;
+      c.ecn_seen    = 3'b000;
+      c.zero_ecn    = 0;
       c.data        = new[0];
     endfunction
 
+    // ECN field, packet byte 1 bits 5:4
+    function int ecn_of(tb_packet p);
+      return (byte_at(p, 1) >> 4) & 3;
+    endfunction
+
+    function bit [2:0] ecn_flags(int ecn);
+      if (ecn == NOT_ECT) return 3'b001;
+      if (ecn == CE) return 3'b110;
+      return 3'b010;
+    endfunction
+
+    function tb_packet with_ecn(tb_packet p, int ecn);
+      p.data[1] = 8'((p.data[1] & 8'hcf) | (ecn << 4));
+      p.label   = $sformatf("%s ecn%0d", p.label, ecn);
+      return p;
+    endfunction
+
     function void discard(tb_context c, int code);
       count_event(code);
       c.state      = ST_DISCARDING;
@@ -460,6 +487,7 @@
       e.label  = c.label;
       pl = c.ext_len + c.final_end;
       for (int j = 0; j < 8; j++) e.data.push_back(c.image[8*j +: 8]);
+      e.data[1] = 8'((e.data[1] & 8'hcf) | ((c.ecn_seen[2] ? CE : c.zero_ecn) << 4));
       e.data[4] = 8'(pl >> 8);
       e.data[5] = 8'(pl);
       e.data[7] = c.hop;
@@ -488,6 +516,7 @@
       int         finish;
       int         join_prev;
       int         join_next;
+      bit [2:0]   ecn_seen;
 
       n = p.data.size();
       count_event(EV_FRAG_IN);
@@ -611,11 +640,17 @@
         if (c.iv_end[i] == start) join_prev = i;
         if (c.iv_start[i] == finish) join_next = i;
       end
+      if (join_prev < 0 && join_next < 0 && c.iv_start.size() >= 4) begin
+        discard(c, EV_INTERVALS);
+        return;
+      end
+      ecn_seen = c.ecn_seen | ecn_flags(ecn_of(p));
+      if (ecn_seen[1:0] == 2'b11) begin
+        discard(c, EV_MISMATCH);
+        return;
+      end
+      c.ecn_seen = ecn_seen;
       if (join_prev < 0 && join_next < 0) begin
-        if (c.iv_start.size() >= 4) begin
-          discard(c, EV_INTERVALS);
-          return;
-        end
         c.iv_start.push_back(start);
         c.iv_end.push_back(finish);
       end else if (join_prev >= 0 && join_next >= 0) begin
@@ -632,8 +667,9 @@
       for (int j = 0; j < r.data_len; j++) c.data[start + j] = p.data[48 + r.ext_len + j];
       c.cells += cells_of(n);
       if (start == 0) begin
-        c.hop     = 8'(r.hop);
-        c.frag_nh = 8'(r.frag_nh);
+        c.hop      = 8'(r.hop);
+        c.frag_nh  = 8'(r.frag_nh);
+        c.zero_ecn = ecn_of(p);
       end
       if (!r.more) begin
         c.final_known = 1'b1;
@@ -913,7 +949,7 @@
       tb_packet copy;
       case (rnd() % 4)
         0: begin
-          p.data[1] ^= 8'h20;
+          p.data[1] ^= 8'h40;
           p.label = {p.label, " traffic class"};
           send(p);
         end
@@ -957,6 +993,21 @@
       foreach (list.packets[k]) send(list.packets[k]);
     endfunction
 
+    // fragments of the plan in the given order, each with its own ECN field
+    function void send_ecn(tb_dgram d, int order [$], int codes [$]);
+      foreach (order[k]) send(with_ecn(plan_frag(d, order[k]), codes[k]));
+    endfunction
+
+    // a datagram with the key of another, so it takes the same context
+    function tb_dgram same_key(tb_dgram d, string label);
+      tb_dgram other;
+      other = new_dgram(dgram_set(d), 0, 0, label);
+      other.src   = d.src;
+      other.dst   = d.dst;
+      other.ident = d.ident;
+      return other;
+    endfunction
+
     function tb_packet atomic_packet(int ext_count, int ext_bytes, int length, string label);
       tb_dgram d;
       d = new_dgram(int'(rnd() % 64), ext_count, ext_bytes, label);
@@ -1861,7 +1912,10 @@
     bench.plan_sizes(d, 200, 700, 6);
     bench.send(bench.plan_frag(d, 0));
     p = bench.plan_frag(d, 1);
-    p.data[1] ^= 8'h10;
+    p.data[1] ^= 8'h40;
+    bench.send(p);
+    p = bench.plan_frag(d, 1);
+    p.data[1] ^= 8'h08;
     bench.send(p);
     p = bench.plan_frag(d, 2);
     p.data[3] ^= 8'h01;
@@ -1989,6 +2043,237 @@
     check_all("atomic and order");
     test_chains();
     test_counter_width();
+    test_ecn();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // ECN: the aggregate, the Not-ECT and ECT mix, and the rebuilt codepoint
+  // ---------------------------------------------------------------------------
+  task automatic test_ecn();
+    tb_dgram  d;
+    tb_packet p;
+    int       codes [12][3];
+    int       falling [5][3];
+    int       mixes [8][3];
+    int       ascending [$];
+    int       rotated [$];
+
+    // agreeing fragments, and ECT(0) with ECT(1), with and without CE
+    codes = '{'{NOT_ECT, NOT_ECT, NOT_ECT}, '{ECT0, ECT0, ECT0}, '{ECT1, ECT1, ECT1}, '{CE, CE, CE},
+              '{ECT0, CE, ECT0}, '{ECT1, ECT1, CE}, '{ECT0, ECT1, ECT1}, '{ECT1, ECT0, ECT0},
+              '{ECT1, CE, ECT0}, '{CE, ECT0, ECT0}, '{ECT0, ECT0, ECT1}, '{CE, ECT1, ECT1}};
+    for (int i = 0; i < 12; i++) begin
+      d = bench.new_dgram(-1, -1, 0, $sformatf("ecn agree%0d", i));
+      bench.plan_equal(d, 16, 3, 16);
+      bench.send_ecn(d, '{0, 1, 2}, '{codes[i][0], codes[i][1], codes[i][2]});
+    end
+
+    // offset-0 fragment last, unlike the first-arriving one that set the reference
+    falling = '{'{ECT1, ECT1, ECT0}, '{CE, ECT0, ECT1}, '{ECT0, ECT0, CE}, '{ECT0, CE, ECT1}, '{NOT_ECT, NOT_ECT, NOT_ECT}};
+    for (int i = 0; i < 5; i++) begin
+      d = bench.new_dgram(-1, -1, 0, $sformatf("ecn offset-0 last%0d", i));
+      bench.plan_equal(d, 16, 3, 16);
+      bench.send_ecn(d, '{2, 1, 0}, '{falling[i][0], falling[i][1], falling[i][2]});
+    end
+    check_all("ecn accepted");
+
+    // Not-ECT with ECT(0), ECT(1) or CE, in both orders, also by the completing fragment
+    ascending = '{0, 1, 2};
+    rotated   = '{2, 0, 1};
+    mixes = '{'{ECT0, NOT_ECT, ECT0}, '{NOT_ECT, ECT1, NOT_ECT}, '{NOT_ECT, CE, NOT_ECT}, '{CE, NOT_ECT, CE},
+              '{NOT_ECT, NOT_ECT, ECT0}, '{ECT0, ECT0, NOT_ECT}, '{CE, CE, NOT_ECT}, '{NOT_ECT, NOT_ECT, CE}};
+    for (int i = 0; i < 8; i++) begin
+      d = bench.new_dgram(-1, -1, 0, $sformatf("ecn mix%0d", i));
+      bench.plan_equal(d, 16, 3, 16);
+      bench.send_ecn(d, (i % 2) ? rotated : ascending, '{mixes[i][0], mixes[i][1], mixes[i][2]});
+      bench.send(bench.with_ecn(bench.plan_frag(d, 1), mixes[i][0]));
+    end
+    check_all("ecn mixes");
+
+    // a mix together with each other discard, which keeps its own code
+    d = bench.new_dgram(-1, 0, 0, "ecn mix overlap");
+    bench.fill_payload(d, 48);
+    bench.send(bench.with_ecn(bench.make_frag(d, 0, 16, 1'b1), ECT0));
+    bench.send(bench.with_ecn(bench.make_frag(d, 8, 16, 1'b1), NOT_ECT));
+    bench.send(bench.with_ecn(bench.make_frag(d, 16, 32, 1'b0), NOT_ECT));
+    d = bench.new_dgram(-1, 0, 0, "ecn mix second last");
+    bench.fill_payload(d, 48);
+    bench.send(bench.with_ecn(bench.make_frag(d, 32, 16, 1'b0), NOT_ECT));
+    bench.send(bench.with_ecn(bench.make_frag(d, 16, 16, 1'b0), CE));
+    d = bench.new_dgram(-1, 0, 0, "ecn mix beyond end");
+    bench.fill_payload(d, 48);
+    bench.send(bench.with_ecn(bench.make_frag(d, 16, 16, 1'b0), ECT1));
+    bench.send(bench.with_ecn(bench.make_frag(d, 32, 16, 1'b1), NOT_ECT));
+    d = bench.new_dgram(-1, 0, 0, "ecn mix too long");
+    bench.fill_payload(d, 16);
+    bench.send(bench.with_ecn(bench.make_frag(d, 0, 16, 1'b1), NOT_ECT));
+    bench.send(bench.with_ecn(bench.make_frag(d, 65520, 24, 1'b1), ECT0));
+    d = bench.new_dgram(-1, 0, 0, "ecn mix fifth");
+    bench.fill_payload(d, 160);
+    for (int k = 0; k < 4; k++) bench.send(bench.with_ecn(bench.make_frag(d, 32 * k, 16, 1'b1), ECT0));
+    bench.send(bench.with_ecn(bench.make_frag(d, 128, 16, 1'b1), NOT_ECT));
+    bench.send(bench.with_ecn(bench.make_frag(d, 16, 16, 1'b1), NOT_ECT));
+    d = bench.new_dgram(-1, 0, 0, "ecn mix joins four");
+    bench.fill_payload(d, 160);
+    for (int k = 0; k < 4; k++) bench.send(bench.with_ecn(bench.make_frag(d, 32 * k, 16, 1'b1), NOT_ECT));
+    bench.send(bench.with_ecn(bench.make_frag(d, 16, 16, 1'b1), CE));
+    bench.send(bench.with_ecn(bench.make_frag(d, 48, 16, 1'b1), NOT_ECT));
+    check_all("ecn mix with other discards");
+
+    // fragments dropped alone leave the aggregate as it is
+    d = bench.new_dgram(-1, 1, 8, "ecn truncated");
+    bench.plan_equal(d, 64, 3, 40);
+    bench.send(bench.with_ecn(bench.plan_frag(d, 0), NOT_ECT));
+    p = bench.with_ecn(bench.plan_frag(d, 1), ECT0);
+    repeat (16) void'(p.data.pop_back());
+    bench.send(p);
+    bench.send_ecn(d, '{1, 2}, '{NOT_ECT, NOT_ECT});
+    d = bench.new_dgram(-1, 0, 0, "ecn truncated opener");
+    bench.plan_equal(d, 64, 3, 40);
+    p = bench.with_ecn(bench.plan_frag(d, 0), CE);
+    repeat (16) void'(p.data.pop_back());
+    bench.send(p);
+    bench.send_ecn(d, '{0, 1, 2}, '{NOT_ECT, NOT_ECT, NOT_ECT});
+    d = bench.new_dgram(-1, 2, 24, "ecn header mismatch");
+    bench.plan_equal(d, 64, 3, 40);
+    bench.send(bench.with_ecn(bench.plan_frag(d, 0), NOT_ECT));
+    p = bench.with_ecn(bench.plan_frag(d, 1), ECT0);
+    p.data[2] ^= 8'h01;
+    bench.send(p);
+    bench.send_ecn(d, '{1, 2}, '{NOT_ECT, NOT_ECT});
+
+    // atomic fragments keep their own codepoint and leave an open datagram with their key alone
+    d = bench.new_dgram(-1, 0, 0, "ecn beside atomic");
+    bench.plan_equal(d, 64, 3, 40);
+    bench.send(bench.with_ecn(bench.plan_frag(d, 0), NOT_ECT));
+    bench.send(bench.with_ecn(bench.make_frag(d, 0, 100, 1'b0), ECT0));
+    bench.send(bench.with_ecn(bench.make_frag(d, 0, 60, 1'b0), CE));
+    bench.send_ecn(d, '{1, 2}, '{NOT_ECT, NOT_ECT});
+    d = bench.new_dgram(-1, 0, 0, "ecn ect beside atomic");
+    bench.plan_equal(d, 64, 3, 40);
+    bench.send(bench.with_ecn(bench.plan_frag(d, 2), ECT1));
+    bench.send(bench.with_ecn(bench.make_frag(d, 0, 100, 1'b0), NOT_ECT));
+    bench.send_ecn(d, '{1, 0}, '{ECT1, ECT1});
+    check_all("ecn drops alone and atomics");
+  endtask
+
+  // The aggregate written by one fragment meets the next 1 to 4 cycles later
+  task automatic test_ecn_spacing();
+    tb_dgram d;
+    int      lengths [4];
+    int      pairs [4][2];
+    int      up [$];
+    int      down [$];
+
+    up      = '{0, 1, 2, 3, 4, 5};
+    down    = '{5, 4, 3, 2, 1, 0};
+    lengths = '{8, 80, 144, 208};
+    pairs   = '{'{NOT_ECT, ECT0}, '{ECT1, NOT_ECT}, '{CE, NOT_ECT}, '{NOT_ECT, CE}};
+    for (int s = 0; s < 4; s++) begin
+      for (int i = 0; i < 4; i++) begin
+        d = bench.new_dgram(-1, 0, 0, $sformatf("ecn spacing%0d mix%0d", s + 1, i));
+        bench.plan_equal(d, lengths[s], 6, lengths[s]);
+        bench.send_ecn(d, (i % 2) ? down : up,
+                       '{pairs[i][0], pairs[i][1], pairs[i][1], pairs[i][0], pairs[i][1], pairs[i][0]});
+      end
+      d = bench.new_dgram(-1, 0, 0, $sformatf("ecn spacing%0d ce before last", s + 1));
+      bench.plan_equal(d, lengths[s], 6, lengths[s]);
+      bench.send_ecn(d, '{0, 1, 2, 3, 4, 5}, '{ECT0, ECT0, ECT0, ECT0, CE, ECT0});
+      d = bench.new_dgram(-1, 0, 0, $sformatf("ecn spacing%0d ce first", s + 1));
+      bench.plan_equal(d, lengths[s], 6, lengths[s]);
+      bench.send_ecn(d, '{5, 4, 3, 2, 1, 0}, '{CE, ECT1, ECT1, ECT1, ECT1, ECT1});
+      d = bench.new_dgram(-1, 0, 0, $sformatf("ecn spacing%0d ce last", s + 1));
+      bench.plan_equal(d, lengths[s], 6, lengths[s]);
+      bench.send_ecn(d, '{0, 2, 4, 1, 3, 5}, '{ECT1, ECT1, ECT1, ECT1, ECT1, CE});
+    end
+    check_all("ecn spacings");
+
+    // a mixing duplicate for a complete datagram is late, and the datagram leaves as decided
+    egress_mode = EG_HOLD;
+    for (int s = 1; s <= 4; s++) begin
+      d = bench.new_dgram(-1, 0, 0, $sformatf("ecn late behind %0d", s));
+      bench.plan_equal(d, 16, 8, 16);
+      bench.send_ecn(d, '{0, 1, 2, 3, 4, 5, 6, 7}, '{ECT0, ECT0, ECT0, CE, ECT0, ECT0, ECT0, ECT0});
+      for (int k = 0; k < s - 1; k++) bench.send(bench.atomic_packet(0, 0, 8, "spacer"));
+      bench.send(bench.with_ecn(bench.plan_frag(d, 7), NOT_ECT));
+    end
+    wait_ingress_done();
+    repeat (100) @(negedge clk);
+    egress_mode = EG_READY;
+    check_all("ecn late duplicates");
+  endtask
+
+  // A context that is used again starts with an empty aggregate
+  task automatic test_ecn_reuse();
+    tb_dgram first [5];
+    tb_dgram again [5];
+    int      earlier [5][3];
+    int      later [5][3];
+
+    earlier = '{'{ECT0, CE, ECT0}, '{ECT1, ECT1, ECT1}, '{NOT_ECT, NOT_ECT, NOT_ECT}, '{CE, CE, CE}, '{NOT_ECT, ECT0, ECT0}};
+    later  = '{'{ECT0, ECT0, ECT0}, '{NOT_ECT, NOT_ECT, NOT_ECT}, '{ECT1, ECT0, ECT0}, '{NOT_ECT, NOT_ECT, NOT_ECT}, '{ECT0, ECT0, ECT0}};
+
+    // after a release
+    for (int i = 0; i < 5; i++) begin
+      first[i] = bench.new_dgram(-1, 0, 0, $sformatf("ecn first%0d", i));
+      bench.plan_equal(first[i], 32, 3, 32);
+      bench.send_ecn(first[i], '{0, 1, 2}, '{earlier[i][0], earlier[i][1], earlier[i][2]});
+    end
+    check_all("ecn before reuse");
+    for (int i = 0; i < 5; i++) begin
+      again[i] = bench.same_key(first[i], $sformatf("ecn again%0d", i));
+      bench.plan_equal(again[i], 32, 3, 32);
+      bench.send_ecn(again[i], '{0, 1, 2}, '{later[i][0], later[i][1], later[i][2]});
+    end
+    check_all("ecn after release");
+
+    // after a timeout in mid-datagram
+    for (int i = 0; i < 5; i++) begin
+      first[i] = bench.new_dgram(-1, 0, 0, $sformatf("ecn before timeout%0d", i));
+      bench.plan_equal(first[i], 32, 3, 32);
+      bench.send_ecn(first[i], '{0, 1}, '{earlier[i][0], earlier[i][1]});
+    end
+    check_all("ecn open before timeout");
+    expire_all(0);
+    for (int i = 0; i < 5; i++) begin
+      again[i] = bench.same_key(first[i], $sformatf("ecn after timeout%0d", i));
+      bench.plan_equal(again[i], 32, 3, 32);
+      bench.send_ecn(again[i], '{2, 1, 0}, '{later[i][0], later[i][1], later[i][2]});
+    end
+    check_all("ecn after timeout");
+  endtask
+
+  // After power-up from a random state, and after a core reset in mid-datagram
+  task automatic test_ecn_resets();
+    tb_dgram first [3];
+    tb_dgram again [3];
+    int      earlier [3][2];
+    int      later [3];
+
+    earlier = '{'{NOT_ECT, NOT_ECT}, '{ECT0, CE}, '{ECT1, ECT1}};
+    later  = '{ECT0, ECT1, NOT_ECT};
+    for (int i = 0; i < 3; i++) begin
+      first[i] = bench.new_dgram(-1, 0, 0, $sformatf("ecn after power-up%0d", i));
+      bench.plan_equal(first[i], 40, 3, 40);
+      bench.send_ecn(first[i], '{0, 1, 2}, '{later[i], later[i], later[i]});
+    end
+    check_all("ecn after power-up");
+
+    for (int i = 0; i < 3; i++) begin
+      first[i] = bench.new_dgram(-1, 0, 0, $sformatf("ecn before reset%0d", i));
+      bench.plan_equal(first[i], 40, 3, 40);
+      bench.send_ecn(first[i], '{0, 1}, '{earlier[i][0], earlier[i][1]});
+    end
+    wait_ingress_done();
+    repeat (100) @(negedge clk);
+    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+    wait_core_ready();
+    for (int i = 0; i < 3; i++) begin
+      again[i] = bench.same_key(first[i], $sformatf("ecn after reset%0d", i));
+      bench.plan_equal(again[i], 40, 3, 40);
+      bench.send_ecn(again[i], '{2, 1, 0}, '{later[i], later[i], later[i]});
+    end
+    check_all("ecn after core reset");
   endtask
 
   // Enough one-beat datagrams to carry the DGRAM_OUT counter past 16,384,
@@ -2274,6 +2559,7 @@
     timeout_window(32'd1, 2, "timeout, short tick");
     timeout_window(32'd7000, 2, "timeout, 7000-cycle tick");
     check_all("timeout windows");
+    test_ecn_reuse();
   endtask
 
   // Every way of one set through more than 32 generations: allocation, hits
@@ -2498,6 +2784,7 @@
     bench.send_all(d, 0);
     check_all("mixed beats");
     splice_backlog();
+    test_ecn_spacing();
     test_repeated_last();
   endtask
 
@@ -2748,6 +3035,7 @@
     reg_expect(REG_ID, ID_VALUE, "ID after power-up");
     check_counters("power-up");
     check_status("power-up");
+    test_ecn_resets();
     timeout_value = int'(TIMEOUT_RESET);
 
     for (int i = 0; i < 9; i++) begin
