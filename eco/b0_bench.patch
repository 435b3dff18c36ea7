--- a/model/ldb_model.sv
+++ b/model/ldb_model.sv
@@ -157,6 +157,11 @@
     bit [31:0] mpr_known;
     bit mpr_done;
 
+    // B0 status read: bits 2:0 as taken in its cycle S
+    bit [2:0] status_low;
+    bit [2:0] status_low_known;
+    bit status_taken;
+
     function new();
       row_change = -1;
       slip_change = -1;
@@ -333,7 +338,18 @@
     timeline results [2];
     timeline map [2][ROWS];
 
+    // B0: live slip bits cycle by cycle and the sticky flag they set
+    burst update [2][$];
+    int hold_from [2][$];
+    int hold_to [2][$];
+    burst live_from [2];
+    bit live_value [2];
+    bit live_known [2];
+    bit flag_set;
+    bit flag_open;
+
     function new();
+      flag_open = 1;
       for (int s = 0; s < 2; s++) begin
         side_end[s] = -FOREVER;
         slip[s] = new();
@@ -428,6 +444,10 @@
     string errors [$];
     real period_ns;
 
+    // stepping, B0 when set, and the merged gap cycles checked
+    bit b0;
+    int merged_gaps;
+
     function new();
       for (int n = 0; n < NIBBLES; n++) begin
         nib[n] = new();
@@ -497,6 +517,9 @@
           nib[n].misaligned[1] = 1;
           for (int c = 0; c < CODES; c++) nib[n].active[c] = 0;
           for (int s = 0; s < 2; s++) begin
+            while (nib[n].update[s].size() > 0 && nib[n].update[s][$].capture_first + 7 >= cycle)
+              void'(nib[n].update[s].pop_back());
+            if (nib[n].hold_to[s].size() > 0 && nib[n].hold_to[s][$] > cycle) nib[n].hold_to[s][$] = cycle;
             nib[n].slip[s].cut(cycle);
             nib[n].results[s].cut(cycle);
             nib[n].slip[s].add(cycle, cycle + 3, '0, '1);
@@ -671,6 +694,18 @@
       b.committed = 1;
       side = (b.kind == BURST_WR) ? SIDE_HOST : SIDE_DRAM;
       realign(b, side);
+      if (b0) begin
+        nibble_state s;
+        burst other;
+        s = nib[b.nibble];
+        s.update[side].push_back(b);
+        for (int i = s.update[side].size() - 1; i > 0; i--) begin
+          if (s.update[side][i - 1].capture_first <= b.capture_first) break;
+          other = s.update[side][i - 1];
+          s.update[side][i - 1] = b;
+          s.update[side][i] = other;
+        end
+      end
       if (b.dropped) return;
       b.slip_change = nib[b.nibble].slip[side].add(b.capture_first + 3, b.capture_first + 14,
                                                    b.slipped() ? 256'd1 : 256'd0,
@@ -778,6 +813,12 @@
       nib[n].strobe_reset[side] = value;
       nib[n].misaligned[side] = 1;
       if (value) nib[n].slip[side].add(last, last + 10, '0, '1);
+      if (value) begin
+        nib[n].hold_from[side].push_back(last);
+        nib[n].hold_to[side].push_back(FOREVER);
+      end else if (nib[n].hold_to[side].size() > 0) begin
+        nib[n].hold_to[side][$] = last;
+      end
       for (int i = 0; i < recent.size(); i++) begin
         b = recent[i];
         owner = (side == SIDE_HOST) ? (b.kind == BURST_WR) : (b.kind == BURST_RD);
@@ -792,6 +833,12 @@
         if (b.slip_change >= 0 && (b.undefined || b.uncertain)) begin
           nib[n].slip[side].known[b.slip_change] = '0;
         end
+
+        // a burst whose live bit has already been taken leaves that bit and the flag open
+        if (nib[n].live_from[side] == b && (b.undefined || b.uncertain)) begin
+          nib[n].live_known[side] = 0;
+          nib[n].flag_open = 1;
+        end
       end
     endfunction
 
@@ -930,12 +977,17 @@
         2'd0: begin
           case (b.mpr_addr[3:0])
             4'd0: begin
-              nib[n].slip[SIDE_HOST].sample(from, to, v, k);
-              b.mpr_value[0] = v[0];
-              b.mpr_known[0] = k[0];
-              nib[n].slip[SIDE_DRAM].sample(from, to, v, k);
-              b.mpr_value[1] = v[0];
-              b.mpr_known[1] = k[0];
+              if (b0) begin
+                b.mpr_value[2:0] = b.status_low;
+                b.mpr_known[2:0] = b.status_taken ? b.status_low_known : 3'b000;
+              end else begin
+                nib[n].slip[SIDE_HOST].sample(from, to, v, k);
+                b.mpr_value[0] = v[0];
+                b.mpr_known[0] = k[0];
+                nib[n].slip[SIDE_DRAM].sample(from, to, v, k);
+                b.mpr_value[1] = v[0];
+                b.mpr_known[1] = k[0];
+              end
               status.sample(from, to, v, k);
               b.mpr_value[4:3] = v[1:0];
               b.mpr_known[4:3] = k[1:0];
@@ -997,6 +1049,82 @@
       return 0;
     endfunction
 
+    // B0: hold state of a strobe domain in cycle t, 0 free, 1 being set, 2 held at 0
+    function int hold_state(int n, int side, int t);
+      for (int i = nib[n].hold_from[side].size() - 1; i >= 0; i--) begin
+        if (t >= nib[n].hold_from[side][i] && t <= nib[n].hold_from[side][i] + 10) return 1;
+        if (t > nib[n].hold_from[side][i] + 10 && t < nib[n].hold_to[side][i]) return 2;
+        if (nib[n].hold_to[side][i] < t - 100) break;
+      end
+      return 0;
+    endfunction
+
+    // B0: the live slip bits of cycle t, exact, and the sticky flag they set. A status read takes
+    // bits 0 and 1 as they stand in its cycle S and the flag as set up to S - 1, and clears it, so
+    // a live bit of cycle S sets it again.
+    function void follow_slip(int t);
+      int state;
+      burst b;
+      nibble_state s;
+      state = reset_state(t);
+      for (int n = 0; n < NIBBLES; n++) begin
+        s = nib[n];
+        for (int side = 0; side < 2; side++) begin
+          while (s.update[side].size() > 0 && s.update[side][0].capture_first + 7 <= t) begin
+            b = s.update[side].pop_front();
+            if (b.dropped && !b.uncertain) continue;
+            s.live_from[side] = b;
+            s.live_value[side] = b.slipped();
+            s.live_known[side] = b.slip_known() && b.capture_first + 7 == t;
+          end
+          case (hold_state(n, side, t))
+            1: if (s.live_value[side]) s.live_known[side] = 0;
+            2: begin
+              s.live_value[side] = 0;
+              s.live_known[side] = 1;
+            end
+            default: ;
+          endcase
+          if (state == 1 && s.live_value[side]) s.live_known[side] = 0;
+          if (state == 2) begin
+            s.live_value[side] = 0;
+            s.live_known[side] = 1;
+            s.live_from[side] = null;
+          end
+          if (!s.live_known[side]) s.live_value[side] = 1;
+        end
+
+        b = lookup(n, HOST_OUT, t + 3);
+        if (b != null && b.kind == BURST_MPR && b.out_first == t + 3 && b.mpr_addr[11:10] == 2'd0 && b.mpr_addr[3:0] == 4'd0) begin
+          b.status_low = {s.flag_set, s.live_value[SIDE_DRAM], s.live_value[SIDE_HOST]};
+          b.status_low_known = {s.flag_set || !s.flag_open, s.live_known[SIDE_DRAM], s.live_known[SIDE_HOST]};
+          b.status_taken = 1;
+          s.flag_set = 0;
+          s.flag_open = 0;
+        end
+
+        for (int side = 0; side < 2; side++) begin
+          if (s.live_known[side] && s.live_value[side]) s.flag_set = 1;
+          if (!s.live_known[side]) s.flag_open = 1;
+        end
+        if (state == 2) begin
+          s.flag_set = 0;
+          s.flag_open = 0;
+        end
+      end
+    endfunction
+
+    // B0: the cycle between two reads of different ranks that are one cycle apart at the host
+    function bit merged_gap(int n, int cycle);
+      burst first;
+      burst second;
+      if (data_state(lookup(n, HOST_OUT, cycle)) != 0) return 0;
+      first = lookup(n, HOST_OUT, cycle - 1);
+      second = lookup(n, HOST_OUT, cycle + 1);
+      if (data_state(first) != 1 || data_state(second) != 1) return 0;
+      return first.kind == BURST_RD && second.kind == BURST_RD && first.rank != second.rank;
+    endfunction
+
     function void framing(int prior, int now, int later, output bit en, output bit toggle, output bit care);
       care = !(prior == 2 || now == 2 || later == 2);
       en = 0;
@@ -1077,6 +1205,7 @@
       int side_step;
       state = reset_state(cycle);
       advance(cycle);
+      if (b0 && cycle > 3) follow_slip(cycle - 3);
       swept = swept_ports(cycle);
       for (int n = 0; n < NIBBLES; n++) begin
         nibble_expect e;
@@ -1100,6 +1229,10 @@
         // host read data and DQS
         framing(data_state(lookup(n, HOST_OUT, cycle - 1)), data_state(lookup(n, HOST_OUT, cycle)),
                 data_state(lookup(n, HOST_OUT, cycle + 1)), e.dqs_en, e.dqs_toggle, e.dqs_care);
+        if (b0 && merged_gap(n, cycle)) begin
+          e.dqs_toggle = 0;
+          if (e.dqs_care) merged_gaps++;
+        end
         b = lookup(n, HOST_OUT, cycle);
         e.rdata_care = 8'hff;
         if (b != null && data_state(b) != 0) begin
--- a/tb/ldb_core_tb.sv
+++ b/tb/ldb_core_tb.sv
@@ -92,6 +92,7 @@
   end
 
   string test_name;
+  string stepping;
   int trace_from = 0;
   int trace_to = -1;
   real low_ns;
@@ -108,6 +109,9 @@
   bit watched_frame [int];
   burst watched [int][NIBBLES];
 
+  // host DQS {enable, toggle} that the interface's gap table gives, by cycle, in every partition
+  bit [1:0] strobe_at [int];
+
   // partition register address of rank r, code c
   function automatic bit [7:0] partition_address(int n, int rank, int code);
     return 8'(32 + 32 * n + 8 * rank + code);
@@ -194,6 +198,8 @@
       compare("hphy_rdata", n, cycle, hphy_rdata[8 * n +: 8], e.rdata, e.rdata_care);
       compare("hphy_dqs_en", n, cycle, 8'(hphy_dqs_en[n]), 8'(e.dqs_en), 8'(e.dqs_care));
       compare("hphy_dqs_toggle", n, cycle, 8'(hphy_dqs_toggle[n]), 8'(e.dqs_toggle), 8'(e.dqs_care));
+      if (strobe_at.exists(cycle))
+        compare("hphy_dqs_en/toggle against the gap table", n, cycle, {6'd0, hphy_dqs_en[n], hphy_dqs_toggle[n]}, {6'd0, strobe_at[cycle]}, 8'h03);
       compare("hphy_odt", n, cycle, 8'(hphy_odt[n]), 8'(e.odt), 8'(e.odt_care));
       compare("dphy_wdata", n, cycle, dphy_wdata[8 * n +: 8], e.wdata, e.wdata_care);
       compare("dphy_mdqs_en", n, cycle, 8'(dphy_mdqs_en[n]), 8'(e.mdqs_en), 8'(e.mdqs_care));
@@ -524,6 +530,303 @@
 
   localparam int COMMON_SHAPES = 14;
 
+  // B0 stepping
+
+  // host DQS from the last data cycle of one burst to the first data cycle of the next
+  function automatic void expect_gap(int last_data, int gap, bit merged);
+    strobe_at[last_data] = 2'b11;
+    strobe_at[last_data + gap + 1] = 2'b11;
+    if (gap == 1) begin
+      strobe_at[last_data + 1] = merged ? 2'b10 : 2'b11;
+    end else if (gap >= 2) begin
+      strobe_at[last_data + 1] = 2'b10;
+      for (int c = last_data + 2; c < last_data + gap; c++) strobe_at[c] = 2'b00;
+      strobe_at[last_data + gap] = 2'b10;
+    end
+  endfunction
+
+  // Two reads whose host bursts lie gap cycles apart, the second frame shifted by the rank delays
+  // so that the gap holds at the host side. Returns the last data cycle of the first read.
+  function automatic int read_pair(int first_rank, int second_rank, int gap);
+    int start;
+    int offset;
+    offset = plan.delay[first_rank] - plan.delay[second_rank] + 4 + gap;
+    start = next_free() + 2;
+    while (!plan.fits(2, start, first_rank) || !plan.fits(2, start + offset, second_rank)) start++;
+    if (plan.read(first_rank, start) != start || plan.read(second_rank, start + offset) != start + offset)
+      fail($sformatf("bench: reads of ranks %0d and %0d not placed %0d cycles apart", first_rank, second_rank, offset));
+    return start + 1 + plan.rl + 7 + plan.delay[first_rank] + 3;
+  endfunction
+
+  // a read and an MPR read of the given address, in either order, one cycle apart at the host side
+  function automatic int read_beside_mpr(int rank, bit mpr_first, bit [11:0] address);
+    int start;
+    int second;
+    start = next_free() + 2;
+    if (mpr_first) begin
+      start = plan.mpr(address, start);
+      second = start + 7 - plan.delay[rank];
+      if (plan.read(rank, second) != second) fail($sformatf("bench: read of rank %0d not placed after the MPR read", rank));
+      return start + 3 + plan.rl + 7 + 3;
+    end
+    start = plan.read(rank, start);
+    second = start + plan.delay[rank] + 3;
+    if (plan.mpr(address, second) != second) fail($sformatf("bench: MPR read not placed after the read of rank %0d", rank));
+    return start + 1 + plan.rl + 7 + plan.delay[rank] + 3;
+  endfunction
+
+  task automatic rank_switch_b0();
+    int last_data;
+    int start;
+    int merged;
+    drain(10);
+    rank_delays(0, 0, 0, 0);
+
+    // Every ordered pair of ranks at host gaps of 0 to 4 cycles. Ranks 0 and 1 at a gap of one
+    // are the interface's example, with the frames ending five cycles apart.
+    merged = 0;
+    for (int gap = 0; gap <= 4; gap++)
+      for (int first = 0; first < RANKS; first++)
+        for (int second = 0; second < RANKS; second++) begin
+          if (gap == 0 && first != second) continue;
+          last_data = read_pair(first, second, gap);
+          expect_gap(last_data, gap, gap == 1 && first != second);
+          if (gap == 1 && first != second) merged++;
+        end
+    drain(10);
+
+    // MPR reads of registers, status and maps beside reads of every rank, and beside each other
+    for (int rank = 0; rank < RANKS; rank++) begin
+      expect_gap(read_beside_mpr(rank, 0, 12'h005), 1, 0);
+      expect_gap(read_beside_mpr(rank, 1, (rank % 2 == 0) ? 12'h000 : 12'h803), 1, 0);
+    end
+    start = plan.mpr(12'h001, next_free() + 2);
+    if (plan.mpr(12'h000, start + 5) != start + 5) fail("bench: MPR reads not placed one cycle apart");
+    expect_gap(start + 3 + plan.rl + 7 + 3, 1, 0);
+    drain(10);
+
+    // unequal rank delays, so that the frames lie further apart than the host bursts
+    rank_delays(3, 0, 6, 1);
+    for (int first = 0; first < RANKS; first++)
+      for (int second = 0; second < RANKS; second++) begin
+        if (first == second || plan.delay[first] < plan.delay[second]) continue;
+        expect_gap(read_pair(first, second, 1), 1, 1);
+        merged++;
+        expect_gap(read_pair(first, second, 2), 2, 0);
+      end
+    drain(10);
+
+    // reads dropped by a DRAM strobe-domain reset in partition 2 leave no strobe there
+    rank_delays(0, 0, 0, 0);
+    void'(control(partition_address(2, 0, 7), 8'h02));
+    for (int i = 0; i < 4; i++) void'(read_pair(i, (i + 1) % RANKS, 1));
+    void'(plan.control(partition_address(2, 0, 7), 8'h00, next_free() + plan.rl + 8));
+    for (int i = 0; i < 4; i++) void'(read_pair(i, (i + 2) % RANKS, 1));
+    drain();
+    if (model.merged_gaps < NIBBLES * merged)
+      fail($sformatf("bench: %0d merged gaps checked, the directed reads alone give %0d", model.merged_gaps, NIBBLES * merged));
+  endtask
+
+  // status reads whose bits 2:0 the test works out from the interface: the given bits in one
+  // partition (none for -1) and 0 in the others
+  int planned_frame [$];
+  int planned_nibble [$];
+  bit [2:0] planned_bits [$];
+
+  // a status read of the given address whose word is taken in cycle S; returns its frame start
+  function automatic int status_at(int s, bit [11:0] address, int n, bit [2:0] bits);
+    int start;
+    start = s - 7 - plan.rl;
+    if (plan.mpr(address, start) != start) fail($sformatf("bench: status read for cycle %0d not placed", s));
+    planned_frame.push_back(start);
+    planned_nibble.push_back(n);
+    planned_bits.push_back(bits);
+    watched_frame[start] = 1;
+    return start;
+  endfunction
+
+  function automatic void check_planned_status();
+    burst b;
+    bit [2:0] bits;
+    foreach (planned_frame[i])
+      for (int n = 0; n < NIBBLES; n++) begin
+        bits = (n == planned_nibble[i]) ? planned_bits[i] : 3'b000;
+        b = watched.exists(planned_frame[i]) ? watched[planned_frame[i]][n] : null;
+        if (b == null || !b.mpr_done)
+          fail($sformatf("bench: status read of frame %0d in nibble %0d was not checked", planned_frame[i], n));
+        else if (b.mpr_known[2:0] != 3'b111 || b.mpr_value[2:0] != bits)
+          fail($sformatf("bench: status read of frame %0d in nibble %0d: the model gives %03b (known %03b), the test %03b",
+                         planned_frame[i], n, b.mpr_value[2:0], b.mpr_known[2:0], bits));
+      end
+  endfunction
+
+  // A write whose host strobe never comes in partition n, and status reads that take their word
+  // delta cycles after its live bit rises, later, in the cycle in which a clean write clears the
+  // live bit, and after that. WL must exceed RL by 2 for a delta of -1.
+  function automatic void host_slip_at_status(int n, int delta);
+    int start;
+    int rise;
+    start = plan.write(0, next_free() + 4);
+    no_strobe(start, n);
+    rise = start + 1 + plan.wl + 7;
+    void'(status_at(rise + delta, 12'h000, n, (delta < 0) ? 3'b000 : (delta == 0) ? 3'b001 : 3'b101));
+    void'(status_at(rise + 30, 12'h000, n, 3'b101));
+    start = rise + 60 - 8 - plan.wl;
+    if (plan.write(0, start) != start) fail("bench: clean write not placed");
+    void'(status_at(rise + 60, 12'h000, n, 3'b100));
+    void'(status_at(rise + 70, 12'h000, n, 3'b000));
+  endfunction
+
+  // The same for a read whose DRAM strobe never comes. A status read can take its word in the
+  // rising cycle itself only for writes, since a read's own burst leaves the core then. One cycle
+  // before it needs a read of rank 3 at its delay of 7 and RL 22, the status read RL 14.
+  function automatic void dram_slip_at_status(int n, int delta);
+    int start;
+    int rise;
+    int rank;
+    rank = (delta < 0) ? 3 : 0;
+    if (delta < 0) void'(control(ldb_pkg::CW_RL, 8'd22));
+    start = plan.read(rank, next_free() + 4);
+    no_strobe(start, n);
+    rise = start + 1 + plan.rl + 7;
+    if (delta < 0) void'(plan.control(ldb_pkg::CW_RL, 8'd14, start + 2));
+    void'(status_at(rise + delta, 12'h000, n, (delta < 0) ? 3'b000 : 3'b110));
+    void'(status_at(rise + 40, 12'h000, n, 3'b110));
+    start = rise + 70 - 8 - plan.rl;
+    if (plan.read(0, start) != start) fail("bench: clean read not placed");
+    void'(status_at(rise + 72, 12'h000, n, 3'b100));
+    void'(status_at(rise + 82, 12'h000, n, 3'b000));
+  endfunction
+
+  // A slip whose live bit falls in the cycle after a status read's S, as a clean burst follows
+  // it. S is the bit's last cycle at 1, which sets the flag again at the edge that clears it, so
+  // the next status read still returns the slip. Reads take RL 22 and a rank delay of 7 for the
+  // clean one, to keep the status word clear of both bursts at the host side.
+  function automatic void slip_ends_after_status(int n, int side);
+    int start;
+    int rise;
+    bit [2:0] live;
+    live = (side == SIDE_HOST) ? 3'b001 : 3'b010;
+    if (side == SIDE_DRAM) void'(control(ldb_pkg::CW_RL, 8'd22));
+    start = plan.access((side == SIDE_HOST) ? 1 : 2, 0, next_free() + 4);
+    no_strobe(start, n);
+    rise = start + 1 + ((side == SIDE_HOST) ? plan.wl : plan.rl) + 7;
+    if (plan.access((side == SIDE_HOST) ? 1 : 2, 3, start + 20) != start + 20) fail("bench: clean burst not placed");
+    if (side == SIDE_DRAM) void'(plan.control(ldb_pkg::CW_RL, 8'd14, start + 22));
+    void'(status_at(rise + 19, 12'h000, n, live | 3'b100));
+    void'(status_at(rise + 40, 12'h000, n, 3'b100));
+    void'(status_at(rise + 50, 12'h000, n, 3'b000));
+  endfunction
+
+  task automatic slip_b0();
+    int start;
+    int rise;
+    drain(10);
+    void'(plan.mpr(12'h000, next_free()));
+    drain(10);
+    rank_delays(0, 0, 0, 7);
+
+    // The interface's example: a read with R = 200 slips, status reads at R = 300 and 310 see
+    // the slip, a clean read at R = 400 clears the live bit, and status reads follow at 410 and 420.
+    start = plan.read(0, next_free() + 4);
+    no_strobe(start, 1);
+    rise = start + 1 + plan.rl + 7;
+    void'(status_at(rise + 97, 12'h000, 1, 3'b110));
+    void'(status_at(rise + 107, 12'h000, 1, 3'b110));
+    start = rise + 192 - plan.rl;
+    if (plan.read(0, start) != start) fail("bench: clean read not placed");
+    void'(status_at(rise + 207, 12'h000, 1, 3'b100));
+    void'(status_at(rise + 217, 12'h000, 1, 3'b000));
+
+    // WL 15 and RL 14: a status read whose frame directly follows a slipped write's frame takes
+    // its word in that write's W + 7
+    void'(control(ldb_pkg::CW_WL, 8'd15));
+    start = plan.write(0, next_free() + 4);
+    no_strobe(start, 3);
+    rise = start + 1 + plan.wl + 7;
+    if (status_at(rise, 12'h000, 3, 3'b001) != start + 2) fail("bench: status read not right after the write");
+    void'(status_at(rise + 20, 12'h000, 3, 3'b101));
+    start = plan.write(0, next_free() + 20);
+    void'(status_at(start + 1 + plan.wl + 20, 12'h000, 3, 3'b100));
+    void'(status_at(start + 1 + plan.wl + 30, 12'h000, 3, 3'b000));
+
+    // status reads before, in and after the cycle in which a live bit rises
+    void'(control(ldb_pkg::CW_WL, 8'd16));
+    for (int delta = -1; delta <= 1; delta++) host_slip_at_status(delta + 1, delta);
+    dram_slip_at_status(4, -1);
+    dram_slip_at_status(5, 2);
+    slip_ends_after_status(4, SIDE_HOST);
+    slip_ends_after_status(5, SIDE_DRAM);
+
+    // a slip that the live bit has lost stays in the flag through MPR reads of other addresses
+    start = plan.write(0, next_free() + 4);
+    no_strobe(start, 2);
+    start = plan.write(0, start + 20);
+    for (int i = 0; i < 7; i++)
+      void'(plan.mpr((i < 4) ? 12'(1 << i) : 12'((i - 3) << 10), next_free()));
+    void'(status_at(next_free() + 30, 12'h3f0, 2, 3'b100));
+    void'(status_at(next_free() + 30, 12'h000, 2, 3'b000));
+    drain();
+  endtask
+
+  // slips in three partitions, one of them already cleared from its live bit, then a chip reset
+  task automatic chip_reset_b0();
+    int start;
+    drain(10);
+    void'(plan.mpr(12'h000, next_free()));
+    start = plan.read(0, next_free() + 4);
+    no_strobe(start, 1);
+    start = plan.write(0, next_free() + 4);
+    no_strobe(start, 4);
+    start = plan.read(0, next_free() + 4);
+    no_strobe(start, 2);
+    start = plan.read(0, start + 20);
+    drain(10);
+
+    // the reset, and a status read in its first free cycle
+    start = next_free() + 4;
+    plan.chip_reset(start, 3);
+    void'(status_at(plan.free + 7 + plan.rl, 12'h000, -1, 3'b000));
+    drain();
+  endtask
+
+  // A slip in one strobe domain, then that domain's reset alone: the live bit falls to 0 while
+  // the flag keeps the slip. A slip on the other side still sets it.
+  task automatic strobe_reset_b0(int n, int side);
+    int start;
+    int last;
+    int op;
+    bit [7:0] address;
+    bit [2:0] other;
+    op = (side == SIDE_HOST) ? 1 : 2;
+    address = partition_address(n, 0, 7);
+    other = (side == SIDE_HOST) ? 3'b010 : 3'b001;
+    drain(10);
+    void'(plan.mpr(12'h000, next_free()));
+    start = plan.access(op, 0, next_free() + 4);
+    no_strobe(start, n);
+
+    // the domain held in reset once the live bit is up
+    last = plan.control(address, (side == SIDE_HOST) ? 8'h01 : 8'h02, next_free() + 30);
+    void'(status_at(last + 30, 12'h000, n, 3'b100));
+    void'(status_at(last + 40, 12'h000, n, 3'b000));
+
+    // a slip and a clean burst on the other side while it is held
+    start = plan.access(3 - op, 0, next_free() + 4);
+    no_strobe(start, n);
+    void'(status_at(next_free() + 40, 12'h000, n, other | 3'b100));
+    void'(plan.access(3 - op, 0, next_free() + 4));
+    void'(status_at(next_free() + 40, 12'h000, n, 3'b100));
+    void'(status_at(next_free() + 30, 12'h000, n, 3'b000));
+
+    // released, then a burst of its own side
+    last = plan.control(address, 8'h00, next_free() + 20);
+    void'(status_at(last + 40, 12'h000, n, 3'b000));
+    void'(plan.access(op, 0, next_free() + 20));
+    void'(status_at(next_free() + 40, 12'h000, n, 3'b000));
+    drain(10);
+  endtask
+
   // runs
 
   task automatic test_workload();
@@ -568,6 +871,7 @@
       drain(10);
     end
     drain();
+    if (model.b0) rank_switch_b0();
   endtask
 
   task automatic test_strobe();
@@ -680,6 +984,7 @@
     void'(plan.mpr(12'h000, next_free() + 30));
     void'(plan.mpr(12'h006, next_free()));
     drain();
+    if (model.b0) chip_reset_b0();
   endtask
 
   // strobe-domain reset of one partition and side, set and cleared in mid-traffic
@@ -725,6 +1030,11 @@
     strobe_domain_reset(0, SIDE_DRAM);
     strobe_domain_reset(5, SIDE_HOST);
     drain();
+    if (model.b0) begin
+      strobe_reset_b0(3, SIDE_DRAM);
+      strobe_reset_b0(1, SIDE_HOST);
+      drain();
+    end
   endtask
 
   task automatic test_cw_traffic();
@@ -972,6 +1282,7 @@
       void'(read_status_after(start, op));
     end
     drain();
+    if (model.b0) slip_b0();
   endtask
 
   // status reads after a mode-0 write, each of which must be checked as neither busy nor done
@@ -1564,11 +1875,15 @@
     void'($value$plusargs("trace_to=%d", trace_to));
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
+    stepping = "a0";
+    void'($value$plusargs("stepping=%s", stepping));
     random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ test_name.len();
     if (random_state == 0) random_state = 1;
 
     model = new();
     model.period_ns = period_ns;
+    model.b0 = (stepping == "b0");
+    if (stepping != "a0" && stepping != "b0") fail($sformatf("unknown stepping %s", stepping));
     plan = new();
     for (int n = 0; n < NIBBLES; n++) begin
       plans[SIDE_HOST][n] = new();
@@ -1626,6 +1941,8 @@
     endcase
 
     foreach (plans[s, n]) if (plans[s][n].slot.size() != 0) fail($sformatf("bench: strobe %0d/%0d has beats left", s, n));
+    check_planned_status();
+    if (model.b0) $display("stepping B0: %0d merged rank-switch gaps and %0d planned status reads checked", model.merged_gaps, planned_frame.size());
     $display("FIGURE cycles %0d", cycle_now);
     if (test_name == "workload") begin
       $display("FIGURE write_bits_per_cycle %0.2f", 8.0 * real'(write_beats) / real'(write_last - write_first + 1));
--- a/tb/ldb_nibble_tb.sv
+++ b/tb/ldb_nibble_tb.sv
@@ -480,9 +480,14 @@
     real period_arg;
     int last;
     string test_name;
+    string stepping;
 
+    // B0 changes nothing that this bench drives: every read is to rank 0 and no beat slips, so
+    // the strobe and status bit 2 are those of A0 in both steppings.
     test_name = "training_status";
     void'($value$plusargs("test=%s", test_name));
+    stepping = "a0";
+    void'($value$plusargs("stepping=%s", stepping));
     period_arg = 0.833;
     void'($value$plusargs("period_ns=%f", period_arg));
     period_ps = $rtoi(period_arg * 1000.0 + 0.5);
@@ -513,8 +518,8 @@
     ctl_cw_data = 0;
     ctl_mpr_addr = 0;
 
-    if (test_name != "training_status") begin
-      $display("BENCH FAIL: unknown test %s", test_name);
+    if (test_name != "training_status" || (stepping != "a0" && stepping != "b0")) begin
+      $display("BENCH FAIL: unknown test %s or stepping %s", test_name, stepping);
       $finish;
     end
     plan_test();
