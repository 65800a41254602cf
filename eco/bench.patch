--- a/tb/mps_tb_pkg.sv
+++ b/tb/mps_tb_pkg.sv
@@ -348,6 +348,9 @@
 
     bit enable;
     bit [1:0] freeze;
+    bit [1:0] mute;
+    bit [1:0] mute_next;
+    longint mute_from;
     bit [7:0] level_mask;
     bit [11:0] min_latency;
     bit [9:0] hist_threshold;
@@ -394,6 +397,8 @@
     function void reset();
       enable = 1;
       freeze = 0;
+      mute = 0;
+      mute_from = -1;
       level_mask = 8'hff;
       min_latency = 0;
       hist_threshold = 10'h40;
@@ -466,8 +471,22 @@
       end
     endfunction
 
+    function bit passes(record_t rec, bit [1:0] muted);
+      return enable && !muted[rec.hart] && level_mask[rec.level] && rec.latency >= min_latency;
+    endfunction
+
     function bit qualifies(record_t rec);
-      return enable && level_mask[rec.level] && rec.latency >= min_latency;
+      return passes(rec, mute);
+    endfunction
+
+    function logic [31:0] ctrl_value();
+      return {27'd0, mute, freeze, enable};
+    endfunction
+
+    // records sampled at from_edge or later are filtered with the new bits
+    function void schedule_mute(bit [1:0] value, longint from_edge);
+      mute_next = value;
+      mute_from = from_edge;
     endfunction
 
     function operation_t make_operation(bit latency_table, record_t rec, longint at_edge);
@@ -582,6 +601,10 @@
 
       lane[0] = lane0;
       lane[1] = lane1;
+      if (mute_from >= 0 && at_edge >= mute_from) begin
+        mute = mute_next;
+        mute_from = -1;
+      end
       for (int b = 0; b < NUM_BANKS; b++) begin
         hist_claims[b] = 0;
         lat_claims[b] = 0;
--- a/tb/mps_bench_pkg.sv
+++ b/tb/mps_bench_pkg.sv
@@ -63,6 +63,7 @@
   int events_observed;
   bit defer_events;
   event_t deferred [$];
+  longint deferred_edges [$];
 
   // records held back from the model while it cannot know which are taken
   longint hold_from_edge;
@@ -444,6 +445,7 @@
           REG_CTRL: begin
             part[p].enable = data[0];
             part[p].freeze = data[2:1];
+            part[p].mute = data[4:3];
           end
           REG_LEVEL_MASK: part[p].level_mask = data[7:0];
           REG_MIN_LATENCY: part[p].min_latency = data[11:0];
@@ -662,13 +664,20 @@
       word1[63:32] = data;
     endtask
 
+    // the freeze bit is set and cleared by a read, modify and write of CTRL
+    task read_ctrl(int p, output logic [31:0] control);
+      reg_read(partition_address(p, REG_CTRL), control);
+      if (control !== part[p].ctrl_value())
+        fail($sformatf("p%0d CTRL reads 0x%08h, expected 0x%08h", p, control, part[p].ctrl_value()));
+    endtask
+
     task frozen_readout(int p, int h, bit resync = 1);
       logic [31:0] data;
       logic [31:0] control;
       logic [31:0] seen;
       logic [63:0] readout [128];
       longint start;
-      control = {29'd0, part[p].freeze, part[p].enable};
+      read_ctrl(p, control);
       control[1 + h] = 1;
       reg_write(partition_address(p, REG_CTRL), control);
       start = edge_count;
@@ -689,6 +698,7 @@
       check_readout(p, h, seen, readout);
       if (resync)
         part[p].resynchronize(h, int'(seen), readout);
+      read_ctrl(p, control);
       control[1 + h] = 0;
       reg_write(partition_address(p, REG_CTRL), control);
       part[p].readout_busy_until = edge_count + 8;
@@ -756,8 +766,19 @@
       end
     endfunction
 
+    // +next names a second test that runs after the first in the same run
     task run_test();
-      case (test_name)
+      string next;
+      run_named(test_name);
+      if ($value$plusargs("next=%s", next)) begin
+        test_name = next;
+        $display("test %s", test_name);
+        run_named(test_name);
+      end
+    endtask
+
+    task run_named(string name);
+      case (name)
         "workload": test_workload();
         "latency": test_latency();
         "reset_traffic": test_reset_traffic();
@@ -770,7 +791,8 @@
         "reservoir": test_reservoir();
         "hazards": test_hazards();
         "random": test_random();
-        default: fail($sformatf("unknown test %s", test_name));
+        "mute": test_mute();
+        default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
 
@@ -1460,7 +1482,7 @@
       check_read_write({4'd0, REG_SPILL_BASE_HI}, 32'h000003ff, "SPILL_BASE_HI");
       check_read_write({4'd0, REG_SPILL_LINES}, 32'h0000ffff, "SPILL_LINES");
       for (int p = 0; p < PARTITIONS; p++) begin
-        check_read_write(partition_address(p, REG_CTRL), 32'h7, $sformatf("p%0d CTRL", p));
+        check_read_write(partition_address(p, REG_CTRL), 32'h1f, $sformatf("p%0d CTRL", p), 32'hffffffe0);
         check_read_write(partition_address(p, REG_LEVEL_MASK), 32'hff, $sformatf("p%0d LEVEL_MASK", p));
         check_read_write(partition_address(p, REG_MIN_LATENCY), 32'hfff, $sformatf("p%0d MIN_LATENCY", p));
         check_read_write(partition_address(p, REG_HIST_THRESHOLD), 32'h3ff, $sformatf("p%0d HIST_THRESHOLD", p));
@@ -2015,6 +2037,86 @@
       reg_write({4'd0, REG_SPILL_BASE_LO}, 32'h10);
       sweep_and_check(1);
       check_all_counters();
+
+      hot_sum_bits();
+    endtask
+
+    // one key for each bit of the latency sum in each hot-table SRAM. Its first
+    // event carries that bit alone and its second every other bit below 19,
+    // which adds to the halved entry, and both sweeps spill and compare it.
+    task hot_sum_bits();
+      localparam int HITS = 160;
+      logic [47:0] pc [2][20];
+      logic [35:0] page [2][20];
+      int position [2][20];
+      logic [19:0] sum [2][20];
+      logic [19:0] expected_sum [2][20];
+      logic [19:0] expected_count;
+      logic [31:0] merged;
+
+      set_all_thresholds(HITS, 0);
+      reg_write({4'd0, REG_SPILL_THRESHOLD}, 1);
+      for (int bank = 0; bank < 2; bank++)
+        for (int bit_index = 0; bit_index < 20; bit_index++) begin
+          page[bank][bit_index] = random_page();
+          position[bank][bit_index] = 2 * (12 * bit_index + $urandom_range(11, 0)) + bank;
+          pc[bank][bit_index] = pc_at_hot_position(bit_index % PARTITIONS, 0, page[bank][bit_index], position[bank][bit_index]);
+        end
+
+      for (int round = 0; round < 2; round++) begin
+        for (int bank = 0; bank < 2; bank++)
+          for (int bit_index = 0; bit_index < 20; bit_index++) begin
+            if (round == 0) begin
+              sum[bank][bit_index] = 20'd1 << bit_index;
+              expected_sum[bank][bit_index] = sum[bank][bit_index];
+            end else begin
+              sum[bank][bit_index] = 20'h7ffff & ~(20'd1 << bit_index);
+              expected_sum[bank][bit_index] = (expected_sum[bank][bit_index] >> 1) + sum[bank][bit_index];
+            end
+          end
+        expected_count = (round == 0) ? HITS : HITS / 2 + HITS;
+        merged = cluster.events_merged;
+
+        // ten keys a partition in turn, on both lanes, so that each cycle
+        // makes one combined operation in each table
+        for (int slot = 0; slot < 10; slot++)
+          for (int pair = 0; pair < HITS / 2; pair++) begin
+            bundle_t bundle;
+            bundle = empty_bundle();
+            for (int p = 0; p < PARTITIONS; p++) begin
+              int bank;
+              int bit_index;
+              bank = slot % 2;
+              bit_index = p + PARTITIONS * (slot / 2);
+              for (int lane = 0; lane < 2; lane++) begin
+                int hit;
+                int latency;
+                hit = 2 * pair + lane;
+                latency = int'(sum[bank][bit_index]) / HITS + ((hit < int'(sum[bank][bit_index]) % HITS) ? 1 : 0);
+                bundle[2*p + lane] = make_record(pc[bank][bit_index], page[bank][bit_index], 0, latency, lane);
+              end
+            end
+            void'(send(bundle));
+          end
+        wait_quiet();
+
+        // every planned entry must be in the model before the spill is compared
+        if (cluster.events_merged != merged + 40)
+          fail($sformatf("latency sum keys made %0d events, expected 40", cluster.events_merged - merged));
+        for (int bank = 0; bank < 2; bank++)
+          for (int bit_index = 0; bit_index < 20; bit_index++) begin
+            logic [127:0] planned;
+            planned = {1'b1, 1'b0, 2'(bit_index % PARTITIONS), pc[bank][bit_index], page[bank][bit_index],
+                       expected_count, expected_sum[bank][bit_index]};
+            foreach (cluster.table_[position[bank][bit_index]][k])
+              if (cluster.table_[position[bank][bit_index]][k].value !== planned)
+                fail($sformatf("hot table model holds %s at position %0d, planned %s",
+                               entry_text(cluster.table_[position[bank][bit_index]][k].value),
+                               position[bank][bit_index], entry_text(planned)));
+          end
+        sweep_and_check(1);
+      end
+      check_all_counters();
     endtask
 
     // March C- is ten operations on each word, one a cycle, and the largest
@@ -2971,6 +3073,7 @@
           cluster.merged(deferred[k]);
       end
       deferred.delete();
+      deferred_edges.delete();
       check_all_counters();
     endtask
 
@@ -3101,6 +3204,320 @@
       check_cluster_counters();
     endtask
 
+    // both harts of every core send records; spaced, one record a partition
+    // every eight cycles, which keeps the reservoir model exact
+    function bundle_t mute_bundle(bit spaced, int cycle);
+      bundle_t bundle;
+      bundle = empty_bundle();
+      for (int p = 0; p < PARTITIONS; p++) begin
+        int hart;
+        if (spaced) begin
+          if (cycle % 8 == 0)
+            bundle[2*p + $urandom_range(1, 0)] = make_record(random_pc(), random_page(), $urandom_range(6, 0),
+                                                             $urandom_range(900, 32), (cycle / 8 + p) % 2);
+          continue;
+        end
+        hart = $urandom_range(1, 0);
+        bundle[2*p] = make_record(random_pc(), random_page(), $urandom_range(7, 0), pick_latency(), hart);
+        bundle[2*p + 1] = make_record(random_pc(), random_page(), $urandom_range(7, 0), pick_latency(),
+                                      ($urandom_range(3, 0) == 0) ? hart : 1 - hart);
+      end
+      return bundle;
+    endfunction
+
+    // the edges between acceptance and answer at which the write landing gives
+    // the filtered and qualifying counts read back (-1 if none); they differ
+    // only where no record of a changed hart lies between them
+    function void landing_edges(int p, bit [1:0] previous, bit [1:0] after, longint accepted, longint answered,
+                                logic [31:0] filtered, int qualified0, int qualified1, output longint first, output longint last);
+      first = -1;
+      last = -1;
+      for (longint at = accepted + 1; at < answered; at++) begin
+        bit [31:0] count;
+        int qualified [2];
+        count = part[p].filtered;
+        qualified[0] = part[p].qualified[0];
+        qualified[1] = part[p].qualified[1];
+        foreach (held_bundles[k]) begin
+          for (int lane = 0; lane < 2; lane++) begin
+            record_t rec;
+            rec = held_bundles[k][2*p + lane];
+            if (!rec.valid)
+              continue;
+            if (part[p].passes(rec, (held_edges[k] >= at) ? after : previous))
+              qualified[int'(rec.hart)]++;
+            else
+              count++;
+          end
+        end
+        if (count == filtered && qualified[0] == qualified0 && qualified[1] == qualified1) begin
+          if (first < 0)
+            first = at;
+          last = at;
+        end
+      end
+    endfunction
+
+    // the model's count of the records sampled up to an edge, from the tally
+    // kept while the held records were replayed
+    function bit [31:0] count_through(bit [3:0][31:0] base, bit [3:0][31:0] tally [$], longint first_edge, longint last_edge, int which);
+      longint index;
+      index = last_edge - first_edge;
+      if (index < 0 || tally.size() == 0)
+        return base[which];
+      if (index >= tally.size())
+        index = tally.size() - 1;
+      return tally[index][which];
+    endfunction
+
+    task check_counter_sum(int p, string name);
+      logic [31:0] count [4];
+      reg_read(partition_address(p, REG_RECORDS_OFFERED), count[0]);
+      reg_read(partition_address(p, REG_RECORDS_FILTERED), count[1]);
+      reg_read(partition_address(p, REG_RECORDS_PROCESSED), count[2]);
+      reg_read(partition_address(p, REG_RECORDS_DROPPED), count[3]);
+      if (count[0] != count[1] + count[2] + count[3])
+        fail($sformatf("p%0d %s: RECORDS_OFFERED %0d, but FILTERED %0d + PROCESSED %0d + DROPPED %0d", p, name,
+                       count[0], count[1], count[2], count[3]));
+    endtask
+
+    // a CTRL write to every partition while records flow, then counter reads;
+    // the model takes the held records once the counters show at which edge
+    // each write landed, since only the partition sees cfg_resp_valid
+    task mute_in_traffic(bit [1:0] values [PARTITIONS], bit spaced, int reads);
+      bit [1:0] previous [PARTITIONS];
+      longint accepted [PARTITIONS];
+      longint answered [PARTITIONS];
+      longint landed [PARTITIONS];
+      longint latest [PARTITIONS];
+      axi_transfer probes [$];
+      int probe_partition [$];
+      int probe_counter [$];
+      logic [11:0] counters [4];
+      logic [31:0] filtered [PARTITIONS];
+      logic [31:0] seen [PARTITIONS][2];
+      logic [31:0] skipped [PARTITIONS][2];
+      bit [3:0][31:0] base [PARTITIONS];
+      bit [3:0][31:0] tally [PARTITIONS][$];
+      longint first_edge;
+
+      counters = '{REG_RECORDS_OFFERED, REG_RECORDS_FILTERED, REG_RECORDS_PROCESSED, REG_RECORDS_DROPPED};
+      for (int c = 0; c < 600; c++)
+        void'(send(mute_bundle(spaced, c)));
+      hold_from_edge = edge_count + 1;
+      defer_events = 1;
+      cycles(spaced ? 80 : 24);
+
+      // writes, then counter reads back to back
+      for (int p = 0; p < PARTITIONS; p++) begin
+        axi_transfer transfer;
+        logic [31:0] control;
+        previous[p] = part[p].mute;
+        control = part[p].ctrl_value();
+        control[4:3] = values[p];
+        transfer = new(1, partition_address(p, REG_CTRL), control);
+        transfer_now(transfer);
+        if (transfer.killed || transfer.resp !== RESP_OKAY)
+          fail($sformatf("%s answered %b", transfer.text(), transfer.resp));
+        accepted[p] = transfer.accept_edge;
+        answered[p] = transfer.response_edge;
+        model_write(transfer.addr, control);
+      end
+      for (int r = 0; r < reads; r++) begin
+        axi_transfer transfer;
+        probe_partition.push_back(r % PARTITIONS);
+        probe_counter.push_back($urandom_range(3, 0));
+        transfer = new(0, partition_address(r % PARTITIONS, counters[probe_counter[r]]));
+        transfer_now(transfer);
+        probes.push_back(transfer);
+      end
+      if (plan.size() == 0)
+        fail("records ran out before the writes and reads were answered");
+      plan.delete();
+      wait_quiet();
+
+      // landing edges
+      for (int p = 0; p < PARTITIONS; p++) begin
+        reg_read(partition_address(p, REG_RECORDS_FILTERED), filtered[p]);
+        for (int h = 0; h < 2; h++) begin
+          reg_read(partition_address(p, h ? REG_RES_SEEN_1 : REG_RES_SEEN_0), seen[p][h]);
+          reg_read(partition_address(p, h ? REG_RES_SKIPPED_1 : REG_RES_SKIPPED_0), skipped[p][h]);
+        end
+        landing_edges(p, previous[p], values[p], accepted[p], answered[p], filtered[p],
+                      int'(seen[p][0] + skipped[p][0]), int'(seen[p][1] + skipped[p][1]), landed[p], latest[p]);
+        if (landed[p] < 0)
+          fail($sformatf("p%0d mute %b to %b: no landing edge from %0d to %0d gives RECORDS_FILTERED %0d and qualifying records %0d and %0d",
+                         p, previous[p], values[p], accepted[p] + 1, answered[p] - 1, filtered[p],
+                         seen[p][0] + skipped[p][0], seen[p][1] + skipped[p][1]));
+        else if (previous[p] != values[p])
+          $display("p%0d mute %b to %b landed %0d to %0d edges after acceptance", p, previous[p], values[p],
+                   landed[p] - accepted[p], latest[p] - accepted[p]);
+      end
+
+      // replay with the old bits up to the landing edge
+      for (int p = 0; p < PARTITIONS; p++) begin
+        base[p] = {part[p].dropped, part[p].processed, part[p].filtered, part[p].offered};
+        part[p].mute = previous[p];
+        part[p].schedule_mute(values[p], (landed[p] >= 0) ? landed[p] : answered[p]);
+      end
+      first_edge = (held_edges.size() > 0) ? held_edges[0] : edge_count;
+      foreach (held_bundles[k]) begin
+        for (int p = 0; p < PARTITIONS; p++) begin
+          part[p].step(held_edges[k], held_bundles[k][2*p], held_bundles[k][2*p + 1]);
+          tally[p].push_back({part[p].dropped, part[p].processed, part[p].filtered, part[p].offered});
+        end
+      end
+      for (int p = 0; p < PARTITIONS; p++) begin
+        part[p].mute = values[p];
+        part[p].mute_from = -1;
+      end
+      held_bundles.delete();
+      held_edges.delete();
+      hold_from_edge = NEVER;
+
+      // events seen meanwhile
+      defer_events = 0;
+      for (int k = 0; k < deferred.size(); k++) begin
+        event_t ev;
+        longint record_edge;
+        int latency;
+        ev = deferred[k];
+        if (!part[int'(ev.partition)].match_event(ev, record_edge, deferred_edges[k])) begin
+          fail($sformatf("event at edge %0d that the model did not make: %s", deferred_edges[k], event_text(ev)));
+          continue;
+        end
+        latency = int'(deferred_edges[k] - record_edge) + 1;
+        if (latency < 7 || !wait_agrees(ev.waited, latency))
+          fail($sformatf("event after %0d cycles with evt_wait %0d: %s", latency, ev.waited, event_text(ev)));
+        cluster.merged(ev);
+      end
+      deferred.delete();
+      deferred_edges.delete();
+
+      // a record is counted three edges after its sample, and a read takes the
+      // value that a counter holds between acceptance and answer
+      foreach (probes[r]) begin
+        int p;
+        int which;
+        bit [31:0] low;
+        bit [31:0] high;
+        p = probe_partition[r];
+        which = probe_counter[r];
+        low = count_through(base[p], tally[p], first_edge, probes[r].accept_edge - 3, which);
+        high = count_through(base[p], tally[p], first_edge, probes[r].response_edge - 4, which);
+        if (probes[r].killed || probes[r].resp !== RESP_OKAY)
+          fail($sformatf("%s answered %b", probes[r].text(), probes[r].resp));
+        else if (probes[r].rdata < low || probes[r].rdata > high)
+          fail($sformatf("p%0d counter at 0x%03h reads %0d in traffic, expected %0d to %0d", p, counters[which],
+                         probes[r].rdata, low, high));
+      end
+
+      for (int p = 0; p < PARTITIONS; p++) begin
+        for (int h = 0; h < 2; h++)
+          part[p].settle_counts(h, int'(seen[p][h]));
+        check_counter_sum(p, "after a mute write in traffic");
+      end
+      check_all_counters();
+    endtask
+
+    // CTRL mute bits: reset value, read-back, writes in traffic and a core reset
+    task test_mute();
+      logic [31:0] patterns [6];
+      bit [1:0] values [PARTITIONS];
+      bit [1:0] steps0 [6];
+      bit [1:0] steps1 [6];
+      deadline = edge_count + 80000;
+      if (!monitor_on) begin
+        power_on();
+      end else begin
+        generator = GEN_NONE;
+        wait_quiet();
+        assert_core_reset();
+        cycles(8);
+        release_core_reset();
+        wait_init(1);
+      end
+      hot_drops_allowed = 1;
+      cluster.hot_exact = 0;
+
+      // reset value and read-back of each bit
+      patterns = '{32'h09, 32'h11, 32'h19, 32'h1f, 32'h08, 32'h01};
+      for (int p = 0; p < PARTITIONS; p++) begin
+        reg_expect(partition_address(p, REG_CTRL), 32'h1, $sformatf("p%0d CTRL after reset", p));
+        foreach (patterns[k]) begin
+          reg_write(partition_address(p, REG_CTRL), patterns[k]);
+          reg_expect(partition_address(p, REG_CTRL), patterns[k], $sformatf("p%0d CTRL", p));
+        end
+      end
+
+      // each hart alone and both in partition 0, direct changes in partition 1
+      set_all_thresholds(1, 3);
+      for (int p = 0; p < PARTITIONS; p++) begin
+        reg_write(partition_address(p, REG_LEVEL_MASK), 32'h7f);
+        reg_write(partition_address(p, REG_MIN_LATENCY), 24);
+      end
+      steps0 = '{2'b01, 2'b00, 2'b10, 2'b00, 2'b11, 2'b00};
+      steps1 = '{2'b10, 2'b11, 2'b01, 2'b10, 2'b00, 2'b11};
+      for (int phase = 0; phase < 6; phase++) begin
+        values[0] = steps0[phase];
+        values[1] = steps1[phase];
+        values[2] = 2'($urandom_range(3, 0));
+        values[3] = 2'($urandom_range(3, 0));
+        mute_in_traffic(values, 0, 12);
+      end
+      frozen_readout(0, 0);
+      frozen_readout(1, 1);
+
+      // a core reset clears the bits while records flow
+      values = '{2'b11, 2'b01, 2'b10, 2'b11};
+      for (int p = 0; p < PARTITIONS; p++)
+        reg_write(partition_address(p, REG_CTRL), {27'd0, values[p], 3'b001});
+      for (int c = 0; c < 200; c++)
+        void'(send(mute_bundle(0, c)));
+      cycles(40);
+      assert_core_reset();
+      cycles(8);
+      release_core_reset();
+      plan.delete();
+      for (int c = 0; c < 120; c++)
+        void'(send(mute_bundle(0, c)));
+      wait_init(1);
+      hot_drops_allowed = 1;
+      cluster.hot_exact = 0;
+      for (int p = 0; p < PARTITIONS; p++)
+        reg_expect(partition_address(p, REG_CTRL), 32'h1, $sformatf("p%0d CTRL after a core reset with muted harts", p));
+      set_all_thresholds(1, 3);
+      for (int c = 0; c < 150; c++)
+        void'(send(mute_bundle(0, c)));
+      wait_quiet();
+      for (int p = 0; p < PARTITIONS; p++)
+        check_counter_sum(p, "after a core reset");
+      check_all_counters();
+
+      // an unmute shows in the hart's next reservoir slot
+      values = '{2'b01, 2'b10, 2'b11, 2'b01};
+      for (int p = 0; p < PARTITIONS; p++)
+        reg_write(partition_address(p, REG_CTRL), {27'd0, values[p], 3'b001});
+      values = '{2'b00, 2'b00, 2'b01, 2'b00};
+      mute_in_traffic(values, 1, 8);
+      frozen_readout(0, 0);
+      frozen_readout(1, 1);
+      frozen_readout(2, 1);
+      frozen_readout(3, 0);
+
+      // records of a hart both frozen and muted are filtered, not skipped
+      values = '{2'b01, 2'b10, 2'b11, 2'b10};
+      for (int p = 0; p < PARTITIONS; p++)
+        reg_write(partition_address(p, REG_CTRL), {27'd0, values[p], 3'b111});
+      for (int c = 0; c < 160; c++)
+        void'(send(mute_bundle(1, c)));
+      wait_quiet();
+      check_all_counters();
+      for (int p = 0; p < PARTITIONS; p++)
+        reg_write(partition_address(p, REG_CTRL), 32'h1);
+      smoke_events();
+    endtask
+
   endclass
 
 endpackage
--- a/tb/mps_cluster_tb.sv
+++ b/tb/mps_cluster_tb.sv
@@ -414,6 +414,7 @@
     end
     if (defer_events) begin
       deferred.push_back(ev);
+      deferred_edges.push_back(edge_count);
       return;
     end
     p = int'(ev.partition);
--- /dev/null
+++ b/tb/mps_partition_mute_tb.sv
@@ -0,0 +1,379 @@
+module mps_partition_mute_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam real PERIOD = 1.1765;
+  localparam int RESET_CYCLES = 8;
+  localparam int INIT_LIMIT = 400;
+  localparam int DRAIN_CYCLES = 16;
+  localparam int WATCHDOG_EDGES = 20000;
+
+  localparam logic [9:0] CTRL              = 10'h000;
+  localparam logic [9:0] STATUS            = 10'h001;
+  localparam logic [9:0] RECORDS_OFFERED   = 10'h008;
+  localparam logic [9:0] RECORDS_FILTERED  = 10'h009;
+  localparam logic [9:0] RECORDS_PROCESSED = 10'h00a;
+  localparam logic [9:0] RECORDS_DROPPED   = 10'h00b;
+  localparam logic [9:0] RES_SKIPPED_0     = 10'h00e;
+  localparam logic [9:0] RES_SKIPPED_1     = 10'h00f;
+  localparam logic [9:0] RES_SEEN_0        = 10'h010;
+  localparam logic [9:0] RES_SEEN_1        = 10'h011;
+
+  typedef struct packed {
+    logic [31:0]      offered;
+    logic [31:0]      filtered;
+    logic [31:0]      processed;
+    logic [31:0]      dropped;
+    logic [1:0][31:0] qualifying;
+  } counts_t;
+
+  logic        core_clk;
+  logic        core_rst_n;
+  logic        rec0_valid;
+  logic [47:0] rec0_pc;
+  logic [47:0] rec0_addr;
+  logic [2:0]  rec0_level;
+  logic [11:0] rec0_latency;
+  logic        rec0_hart;
+  logic        rec1_valid;
+  logic [47:0] rec1_pc;
+  logic [47:0] rec1_addr;
+  logic [2:0]  rec1_level;
+  logic [11:0] rec1_latency;
+  logic        rec1_hart;
+  wire         evt_valid;
+  logic        evt_ready;
+  wire         evt_table;
+  wire  [47:0] evt_pc;
+  wire  [35:0] evt_page;
+  wire  [9:0]  evt_count;
+  wire  [47:0] evt_detail;
+  wire  [3:0]  evt_wait;
+  logic        cfg_valid;
+  logic        cfg_write;
+  logic [9:0]  cfg_addr;
+  logic [31:0] cfg_wdata;
+  wire         cfg_resp_valid;
+  wire  [31:0] cfg_rdata;
+  logic        scan_en;
+  logic        test_mode;
+  logic [7:0]  scan_in;
+  wire  [7:0]  scan_out;
+  logic        mbist_start;
+  wire         mbist_done;
+  wire         mbist_fail;
+
+  mps_partition dut (
+    .core_clk       (core_clk),
+    .core_rst_n     (core_rst_n),
+    .rec0_valid     (rec0_valid),
+    .rec0_pc        (rec0_pc),
+    .rec0_addr      (rec0_addr),
+    .rec0_level     (rec0_level),
+    .rec0_latency   (rec0_latency),
+    .rec0_hart      (rec0_hart),
+    .rec1_valid     (rec1_valid),
+    .rec1_pc        (rec1_pc),
+    .rec1_addr      (rec1_addr),
+    .rec1_level     (rec1_level),
+    .rec1_latency   (rec1_latency),
+    .rec1_hart      (rec1_hart),
+    .evt_valid      (evt_valid),
+    .evt_ready      (evt_ready),
+    .evt_table      (evt_table),
+    .evt_pc         (evt_pc),
+    .evt_page       (evt_page),
+    .evt_count      (evt_count),
+    .evt_detail     (evt_detail),
+    .evt_wait       (evt_wait),
+    .cfg_valid      (cfg_valid),
+    .cfg_write      (cfg_write),
+    .cfg_addr       (cfg_addr),
+    .cfg_wdata      (cfg_wdata),
+    .cfg_resp_valid (cfg_resp_valid),
+    .cfg_rdata      (cfg_rdata),
+    .scan_en        (scan_en),
+    .test_mode      (test_mode),
+    .scan_in        (scan_in),
+    .scan_out       (scan_out),
+    .mbist_start    (mbist_start),
+    .mbist_done     (mbist_done),
+    .mbist_fail     (mbist_fail)
+  );
+
+  longint edge_count;
+  int error_count;
+  int write_count;
+
+  // Every edge in traffic samples one record of each hart, so each edge by
+  // which a write lands later moves the counts of a changed hart by one.
+  bit traffic;
+  string lane_order;
+  longint traffic_edges[$];
+
+  // clock
+  initial begin
+    core_clk = 0;
+    edge_count = 0;
+    forever begin
+      #(PERIOD / 2);
+      core_clk = 1;
+      edge_count++;
+      #(PERIOD / 2);
+      core_clk = 0;
+    end
+  end
+
+  // watchdog
+  initial begin
+    repeat (WATCHDOG_EDGES) @(posedge core_clk);
+    fail("watchdog: the test is still running");
+    finish_run();
+  end
+
+  function automatic void fail(string message);
+    error_count++;
+    $display("ERROR edge %0d: %s", edge_count, message);
+  endfunction
+
+  task automatic finish_run();
+    if (error_count == 0) begin
+      $display("%0d mute writes checked, finished at edge %0d", write_count, edge_count);
+      $display("BENCH PASS");
+    end else begin
+      $display("%0d errors", error_count);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  endtask
+
+  task automatic drive_records();
+    bit lane0_hart;
+
+    rec0_valid = traffic;
+    rec1_valid = traffic;
+    if (!traffic)
+      return;
+
+    case (lane_order)
+      "straight": lane0_hart = 0;
+      "crossed": lane0_hart = 1;
+      default: lane0_hart = 1'($urandom_range(1));
+    endcase
+    rec0_pc = {$urandom, $urandom};
+    rec0_addr = {$urandom, $urandom};
+    rec0_level = 3'($urandom);
+    rec0_latency = 12'($urandom);
+    rec0_hart = lane0_hart;
+    rec1_pc = {$urandom, $urandom};
+    rec1_addr = {$urandom, $urandom};
+    rec1_level = 3'($urandom);
+    rec1_latency = 12'($urandom);
+    rec1_hart = !lane0_hart;
+    traffic_edges.push_back(edge_count + 1);
+  endtask
+
+  // inputs change at the falling edge; edge_count + 1 is the edge that samples them
+  task automatic tick();
+    @(negedge core_clk);
+    cfg_valid = 0;
+    drive_records();
+  endtask
+
+  // one request; the answer edge is the rising edge that raised cfg_resp_valid
+  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
+                        output logic [31:0] read_data, output longint answer_edge);
+    longint accept_edge;
+
+    tick();
+    cfg_valid = 1;
+    cfg_write = write;
+    cfg_addr = address;
+    cfg_wdata = data;
+    accept_edge = edge_count + 1;
+    answer_edge = -1;
+    read_data = 'x;
+    for (int cycle = 0; cycle < 8 && answer_edge < 0; cycle++) begin
+      tick();
+      if (cfg_resp_valid === 1'b1) begin
+        answer_edge = edge_count;
+        read_data = cfg_rdata;
+      end
+    end
+
+    if (answer_edge < 0)
+      fail($sformatf("no answer to the request to word 0x%03h accepted at edge %0d", address, accept_edge));
+    else if (answer_edge != accept_edge + 1)
+      fail($sformatf("request to word 0x%03h accepted at edge %0d answered at edge %0d", address, accept_edge,
+                     answer_edge));
+  endtask
+
+  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
+    longint answer_edge;
+    access(0, address, '0, value, answer_edge);
+  endtask
+
+  task automatic write_register(input logic [9:0] address, input logic [31:0] value, output longint answer_edge);
+    logic [31:0] read_data;
+    access(1, address, value, read_data, answer_edge);
+  endtask
+
+  task automatic read_counts(output counts_t counts);
+    logic [31:0] seen;
+    logic [31:0] skipped;
+
+    read_register(RECORDS_OFFERED, counts.offered);
+    read_register(RECORDS_FILTERED, counts.filtered);
+    read_register(RECORDS_PROCESSED, counts.processed);
+    read_register(RECORDS_DROPPED, counts.dropped);
+    read_register(RES_SEEN_0, seen);
+    read_register(RES_SKIPPED_0, skipped);
+    counts.qualifying[0] = seen + skipped;
+    read_register(RES_SEEN_1, seen);
+    read_register(RES_SKIPPED_1, skipped);
+    counts.qualifying[1] = seen + skipped;
+  endtask
+
+  // counts of the logged records for a write that lands on edge landing
+  function automatic counts_t expected_counts(logic [1:0] old_mute, logic [1:0] new_mute, longint landing);
+    counts_t counts;
+    logic [1:0] mute;
+
+    counts = '0;
+    foreach (traffic_edges[i]) begin
+      mute = traffic_edges[i] >= landing ? new_mute : old_mute;
+      counts.offered += 2;
+      for (int hart = 0; hart < 2; hart++) begin
+        if (mute[hart])
+          counts.filtered += 1;
+        else
+          counts.qualifying[hart] += 1;
+      end
+    end
+    return counts;
+  endfunction
+
+  function automatic bit counts_match(counts_t seen, counts_t expected);
+    return seen.offered === expected.offered && seen.filtered === expected.filtered
+           && seen.qualifying === expected.qualifying;
+  endfunction
+
+  // landing edges that the counts allow
+  function automatic string fitting_edges(logic [1:0] old_mute, logic [1:0] new_mute, counts_t seen);
+    longint first_edge;
+    longint last_edge;
+    string edges;
+
+    first_edge = traffic_edges[0];
+    last_edge = traffic_edges[$] + 1;
+    edges = "";
+    for (longint landing = first_edge; landing <= last_edge; landing++)
+      if (counts_match(seen, expected_counts(old_mute, new_mute, landing)))
+        edges = {edges, edges == "" ? "" : " ", $sformatf("%0d", landing)};
+    if (edges == "")
+      return $sformatf("no landing edge from %0d to %0d", first_edge, last_edge);
+    return {"landing edge ", edges};
+  endfunction
+
+  task automatic mute_write(input logic [1:0] old_mute, input logic [1:0] new_mute);
+    counts_t earlier;
+    counts_t later;
+    counts_t seen;
+    counts_t expected;
+    logic [31:0] ctrl_value;
+    longint answer_edge;
+    string name;
+
+    name = $sformatf("mute %b to %b, lanes %s", old_mute, new_mute, lane_order);
+    read_counts(earlier);
+    traffic_edges.delete();
+
+    traffic = 1;
+    repeat ($urandom_range(2, 6)) tick();
+    write_register(CTRL, {27'd0, new_mute, 3'b001}, answer_edge);
+    repeat ($urandom_range(2, 6)) tick();
+    traffic = 0;
+    repeat (DRAIN_CYCLES) tick();
+
+    read_counts(later);
+    seen.offered = later.offered - earlier.offered;
+    seen.filtered = later.filtered - earlier.filtered;
+    seen.processed = later.processed - earlier.processed;
+    seen.dropped = later.dropped - earlier.dropped;
+    for (int hart = 0; hart < 2; hart++)
+      seen.qualifying[hart] = later.qualifying[hart] - earlier.qualifying[hart];
+    expected = expected_counts(old_mute, new_mute, answer_edge);
+    write_count++;
+
+    if (!counts_match(seen, expected))
+      fail($sformatf("%s, answered at edge %0d: offered, filtered and qualifying %0d, %0d, %0d and %0d, expected %0d, %0d, %0d and %0d, which fits %s",
+                     name, answer_edge, seen.offered, seen.filtered, seen.qualifying[0], seen.qualifying[1],
+                     expected.offered, expected.filtered, expected.qualifying[0], expected.qualifying[1],
+                     fitting_edges(old_mute, new_mute, seen)));
+    else
+      $display("%s: answered at edge %0d, counts fit %s", name, answer_edge,
+               fitting_edges(old_mute, new_mute, seen));
+
+    if (seen.processed + seen.dropped !== seen.qualifying[0] + seen.qualifying[1])
+      fail($sformatf("%s: RECORDS_PROCESSED %0d and RECORDS_DROPPED %0d for %0d qualifying records", name,
+                     seen.processed, seen.dropped, seen.qualifying[0] + seen.qualifying[1]));
+
+    read_register(CTRL, ctrl_value);
+    if (ctrl_value !== {27'd0, new_mute, 3'b001})
+      fail($sformatf("%s: CTRL reads 0x%08h", name, ctrl_value));
+  endtask
+
+  string lane_order_names[3] = '{"straight", "crossed", "random"};
+
+  // every change between the four mute states once, from and back to 00
+  logic [1:0] mute_sequence[13] = '{2'b00, 2'b01, 2'b00, 2'b10, 2'b00, 2'b11, 2'b01,
+                                    2'b10, 2'b01, 2'b11, 2'b10, 2'b11, 2'b00};
+
+  initial begin
+    logic [31:0] value;
+    int init_cycles;
+
+    core_rst_n = 0;
+    rec0_valid = 0;
+    rec1_valid = 0;
+    {rec0_pc, rec0_addr, rec0_level, rec0_latency, rec0_hart} = '0;
+    {rec1_pc, rec1_addr, rec1_level, rec1_latency, rec1_hart} = '0;
+    evt_ready = 1;
+    cfg_valid = 0;
+    cfg_write = 0;
+    cfg_addr = '0;
+    cfg_wdata = '0;
+    scan_en = 0;
+    test_mode = 0;
+    scan_in = '0;
+    mbist_start = 0;
+    traffic = 0;
+    lane_order = "straight";
+    error_count = 0;
+    write_count = 0;
+
+    // reset at the minimum length, then initialization
+    repeat (RESET_CYCLES) tick();
+    core_rst_n = 1;
+    init_cycles = 0;
+    do begin
+      read_register(STATUS, value);
+      init_cycles += 3;
+    end while (value[0] !== 1'b0 && init_cycles < INIT_LIMIT);
+    if (value[0] !== 1'b0)
+      fail($sformatf("STATUS reads 0x%08h after %0d cycles", value, init_cycles));
+    read_register(CTRL, value);
+    if (value !== 32'h1)
+      fail($sformatf("CTRL reads 0x%08h after reset", value));
+
+    foreach (lane_order_names[k]) begin
+      lane_order = lane_order_names[k];
+      for (int step = 1; step < $size(mute_sequence); step++)
+        mute_write(mute_sequence[step - 1], mute_sequence[step]);
+    end
+
+    finish_run();
+  end
+
+endmodule
