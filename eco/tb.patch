--- a/tb/rast_tile_tb.sv
+++ b/tb/rast_tile_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [7:0] ADDRESS_SKIPPED    = 8'h1C;
   localparam logic [7:0] ADDRESS_DISCARDED  = 8'h20;
   localparam logic [7:0] ADDRESS_STALLS     = 8'h24;
+  localparam logic [7:0] ADDRESS_REALIGN    = 8'h28;
 
   real          period_ns;
   logic         clk_core;
@@ -189,6 +190,7 @@
   longint      count_discarded;
   longint      count_issued_low;
   longint      count_discarded_high;
+  longint      count_realign;
   longint      records_peak;
   longint      tiles_peak;
   bit          counter_loop_on;
@@ -564,6 +566,29 @@
       return tile;
     endfunction
 
+    // Tail of a tile whose start the core never saw. Such records reach the
+    // port only while the core realigns, and a few carry tile_end.
+    static function automatic void submit_tail(int count);
+      tile_check owner;
+      west_item  item;
+      owner          = new;
+      owner.number   = -1;
+      owner.accepted = 1;
+      for (int index = 0; index < count; index++) begin
+        item           = new;
+        item.data      = {random_word(), random_word(), random_word(), random_word()};
+        item.data[126] = random_chance(10);
+        item.data[127] = 1'b0;
+        item.gap       = 0;
+        if (west_gap_percent > 0 && random_chance(west_gap_percent))
+          item.gap = random_chance(60) ? 1 : random_range(1, west_gap_longest);
+        item.tile      = owner;
+        item.last      = 1'b0;
+        item.dropped   = 1'b1;
+        west_queue.push_back(item);
+      end
+    endfunction
+
     // Configuration change whose arrival in the core is not timed by the bench.
     // A tile that has sent no beat yet may use either side of it.
     static function automatic void open_window(int unsigned background, int unsigned threshold);
@@ -661,18 +686,19 @@
 
     static function automatic void west_accept(west_item item);
       count_records++;
+      if (item == reset_after_item) begin
+        core_reset_level = 1'b0;
+        reset_after_item = null;
+      end
       if (item.dropped) begin
         if (dropped_records == 0) first_drop_cycle = cycle;
         last_drop_cycle = cycle;
         dropped_records++;
+        count_realign++;
         return;
       end
       if (first_accept_cycle < 0) first_accept_cycle = cycle;
       item.tile.accepted++;
-      if (item == reset_after_item) begin
-        core_reset_level = 1'b0;
-        reset_after_item = null;
-      end
       if (item.last) begin
         item.tile.last_accept_cycle = cycle;
         count_requested      += longint'(item.tile.requested);
@@ -700,7 +726,7 @@
     endfunction
 
     static function automatic bit counter_address(logic [7:0] address);
-      return address >= ADDRESS_RECORDS && address <= ADDRESS_STALLS && address[1:0] == 2'b00;
+      return address >= ADDRESS_RECORDS && address <= ADDRESS_REALIGN && address[1:0] == 2'b00;
     endfunction
 
     static function automatic void register_idle_pins();
@@ -829,6 +855,7 @@
       count_discarded = 0;
       count_issued_low     = 0;
       count_discarded_high = 0;
+      count_realign        = 0;
     endfunction
 
     // The monitors drive the reset pins at their drive points. A level set
@@ -956,11 +983,13 @@
     static task automatic check_counters_exact();
       logic [7:0] order [$];
       wait_registers_idle();
-      order = '{ADDRESS_RECORDS, ADDRESS_TILES, ADDRESS_STALLS, ADDRESS_ISSUED, ADDRESS_SKIPPED, ADDRESS_DISCARDED};
+      order = '{ADDRESS_RECORDS, ADDRESS_TILES, ADDRESS_STALLS, ADDRESS_ISSUED, ADDRESS_SKIPPED, ADDRESS_DISCARDED,
+                ADDRESS_REALIGN};
       shuffle_addresses(order);
       foreach (order[index]) begin
         case (order[index])
           ADDRESS_RECORDS: reg_expect(order[index], 32'(count_records));
+          ADDRESS_REALIGN: reg_expect(order[index], 32'(count_realign));
           ADDRESS_TILES:   reg_expect(order[index], 32'(count_tiles));
           ADDRESS_STALLS:  reg_expect(order[index], 32'(count_stalls));
           ADDRESS_ISSUED:  reg_expect(order[index], 32'(count_issued));
@@ -974,11 +1003,12 @@
     static task automatic check_counters_bounded();
       logic [7:0] order [$];
       wait_registers_idle();
-      order = '{ADDRESS_RECORDS, ADDRESS_TILES, ADDRESS_STALLS, ADDRESS_ISSUED, ADDRESS_DISCARDED};
+      order = '{ADDRESS_RECORDS, ADDRESS_TILES, ADDRESS_STALLS, ADDRESS_ISSUED, ADDRESS_DISCARDED, ADDRESS_REALIGN};
       shuffle_addresses(order);
       foreach (order[index]) begin
         case (order[index])
           ADDRESS_RECORDS: reg_expect(order[index], 32'(count_records));
+          ADDRESS_REALIGN: reg_expect(order[index], 32'(count_realign));
           ADDRESS_TILES:   reg_expect(order[index], 32'(count_tiles));
           ADDRESS_STALLS:  reg_expect(order[index], 32'(count_stalls));
           ADDRESS_ISSUED:  reg_expect_range(order[index], count_issued_low, count_requested);
@@ -1259,7 +1289,7 @@
       if (writes >= 2) reg_write_task(ADDRESS_THRESHOLD, (mirror_threshold < 'h400) ? 'h7FF : 'h000);
       reg_expect_mirror(ADDRESS_BACKGROUND);
       reg_expect_mirror(ADDRESS_THRESHOLD);
-      for (int index = 0; index < 8; index++) reg_expect(8'('h10 + 4 * random_range(0, 5)), 0);
+      for (int index = 0; index < 8; index++) reg_expect(8'('h10 + 4 * random_range(0, 6)), 0);
       config_background = mirror_background;
       config_threshold  = mirror_threshold;
 
@@ -1346,11 +1376,14 @@
     // and drop the rest of it, and the next tile is the first after the reset.
     // With cut_after equal to the length, the reset falls between two tiles
     // and nothing is dropped. Saturation is off, so that every counter has an
-    // exact value and a dropped record counts only as accepted.
-    static task automatic west_cut_round(int cut_after, int length, bit next_empty);
-      tile_check cut;
-      tile_check next;
-      int        base;
+    // exact value and a dropped record counts only as accepted and as
+    // discarded by the realignment. With gaps, the sender drops west_valid
+    // now and then while the core realigns.
+    static task automatic west_cut_round(int cut_after, int length, bit next_empty, int gap_percent);
+      tile_check   cut;
+      tile_check   next;
+      int          base;
+      logic [31:0] data;
 
       ready_mode = READY_HIGH;
       wait_drained();
@@ -1358,7 +1391,10 @@
       sender_restarts = 1'b0;
       dropped_records = 0;
       void'(submit_tile(mixed_tile(random_range(2, 12), 20, 120)));
+      west_gap_percent = gap_percent;
+      west_gap_longest = 6;
       cut  = submit_tile(small_tile(length, 3, 40));
+      west_gap_percent = 0;
       base = west_queue.size() - length;
       reset_after_item = west_queue[base + cut_after - 1];
       if (next_empty) next = submit_tile(empty_tile());
@@ -1369,26 +1405,104 @@
       // is there in the first cycle after the reset ends.
       wait (!core_rst_n);
       repeat (random_range(4, 8) - 1) @(posedge clk_core);
-      release_core_reset();
+      release_core_reset_reading(ADDRESS_REALIGN);
       live_counter_read(ADDRESS_RECORDS, 1'b1);
       wait_west_ready(300);
       if (ready_rise_cycle - release_cycle > 47)
         fail($sformatf("west_ready rose %0d cycles after a core reset, above 47", ready_rise_cycle - release_cycle));
+      if (length - cut_after >= 200) realign_read_race(3);
       wait_drained();
       sender_restarts = 1'b1;
 
       if (dropped_records != length - cut_after)
         fail($sformatf("%0d records of tile %0d dropped after a core reset, expected %0d", dropped_records, cut.number,
                        length - cut_after));
-      if (dropped_records > 0 && last_drop_cycle - first_drop_cycle != longint'(dropped_records) - 1)
+      if (gap_percent == 0 && dropped_records > 0 &&
+          last_drop_cycle - first_drop_cycle != longint'(dropped_records) - 1)
         fail($sformatf("%0d dropped records took %0d cycles at the west port", dropped_records,
                        last_drop_cycle - first_drop_cycle + 1));
       if (next.beats != GROUPS) fail($sformatf("tile %0d after the core reset did not leave", next.number));
       $display("west cut: core reset after record %0d of %0d, %0d records dropped, tile %0d first after it",
                cut_after, length, dropped_records, next.number);
+
+      wait_registers_idle();
+      reg_read_task(ADDRESS_REALIGN, data);
+      if (longint'(data) != longint'(dropped_records))
+        fail($sformatf("REALIGN_DISCARDED read %0d after a core reset after record %0d of %0d, expected %0d",
+                       data, cut_after, length, dropped_records));
+      reg_read_task(ADDRESS_RECORDS, data);
+      if (longint'(data) != count_records)
+        fail($sformatf("RECORDS_ACCEPTED read %0d with %0d records dropped by the realignment, expected %0d", data,
+                       dropped_records, count_records));
+      reg_read_task(ADDRESS_DISCARDED, data);
+      if (longint'(data) != count_discarded)
+        fail($sformatf("RECORDS_DISCARDED read %0d with %0d records dropped by the realignment, expected %0d", data,
+                       dropped_records, count_discarded));
       check_counters_exact();
     endtask
 
+    // Core reset released while a counter read is presented, so that the
+    // register block registers the read at the first clk_reg edge after the
+    // pin rises. The core takes no record before west_ready rises, so the
+    // read returns 0, or a count taken after that.
+    static task automatic release_core_reset_reading(logic [7:0] address);
+      register_access access;
+      wait_registers_idle();
+      @(posedge clk_reg);
+      access = post_register(1'b0, address, 32'h0);
+      access.idle_before = 0;
+      #(REG_DRIVE_NS + 0.5);
+      if (register_active != access) fail("bench: counter read not presented before the core reset release");
+      release_core_reset();
+      register_wait_done(access);
+      if (longint'(access.result) > live_count(address))
+        fail($sformatf("register %02h read %0d in the first clk_reg cycle after a core reset, expected 0 to %0d",
+                       address, access.result, live_count(address)));
+    endtask
+
+    static function automatic bit dropping();
+      if (west_queue.size() == 0) return 1'b0;
+      return west_queue[0].dropped;
+    endfunction
+
+    // REALIGN_DISCARDED read back to back while dropped records still arrive.
+    // Each read lies between the counts at its request and its acknowledge,
+    // and at least `least` reads must span a discard.
+    static task automatic realign_read_race(int least);
+      register_access access;
+      longint         low;
+      longint         high;
+      longint         previous;
+      int             met;
+      int             reads;
+
+      while (dropped_records == 0) @(posedge core_drive);
+      wait_registers_idle();
+      previous = 0;
+      met      = 0;
+      reads    = 0;
+      while (dropping()) begin
+        low    = count_realign;
+        access = post_register(1'b0, ADDRESS_REALIGN, 32'h0);
+        access.idle_before = 0;
+        register_wait_done(access);
+        high = count_realign;
+        reads++;
+        if (longint'(access.result) < low || longint'(access.result) > high)
+          fail($sformatf("REALIGN_DISCARDED read %0d while records were dropped, expected %0d to %0d",
+                         access.result, low, high));
+        if (longint'(access.result) < previous)
+          fail($sformatf("REALIGN_DISCARDED read %0d after %0d while records were dropped", access.result,
+                         previous));
+        previous = longint'(access.result);
+        if (high > low) met++;
+      end
+      if (met < least)
+        fail($sformatf("bench: %0d of %0d REALIGN_DISCARDED reads met a discard, expected at least %0d", met,
+                       reads, least));
+      $display("realign race: %0d reads during the drop, %0d met a discard, last read %0d", reads, met, previous);
+    endtask
+
     // Core reset after cut_beats beats of a tile have left east. The monitor
     // is not told of the reset, and leaves the short tile only on a beat
     // marked first, which must be beat 0 of the first tile after the reset.
@@ -1436,9 +1550,10 @@
 
       // A sender and a receiver that are not reset with the core. The last
       // round drops more records than one list buffer SRAM holds.
-      west_cut_round(40, 100, 1'b0);
-      west_cut_round(60, 60, 1'b0);
-      west_cut_round(random_range(1, 40), 600, 1'b1);
+      west_cut_round(40, 100, 1'b0, 0);
+      west_cut_round(60, 60, 1'b0, 0);
+      west_cut_round(random_range(1, 40), 600, 1'b1, 0);
+      west_cut_round(random_range(1, 30), 150, 1'b0, 40);
       east_cut_round(10, READY_HIGH);
       east_cut_round(10, READY_TOGGLE);
       east_cut_round(random_range(1, 31), READY_RANDOM);
@@ -1468,6 +1583,9 @@
       register_access access;
       logic [31:0]    expected_threshold;
 
+      // a REALIGN_DISCARDED count for the register resets to leave alone
+      west_cut_round(random_range(5, 50), 80, 1'b0, 0);
+
       ready_mode       = READY_RANDOM;
       ready_percent    = 80;
       west_gap_percent = 10;
@@ -1540,8 +1658,20 @@
         mirror_background = RESET_BACKGROUND;
         mirror_threshold  = RESET_THRESHOLD;
         #(40.0 + 10.0 * pass);
-        release_register_reset();
-        if (pass % 2 == 0) reg_expect_mirror(ADDRESS_BACKGROUND);
+        if (pass % 2 == 0) begin
+          release_register_reset();
+          reg_expect_mirror(ADDRESS_BACKGROUND);
+        end else begin
+          // held across the release, so registered in the first cycle after it
+          @(posedge clk_reg);
+          access = post_register(1'b0, ADDRESS_REALIGN, 32'h0);
+          access.idle_before = 0;
+          set_register_reset(1'b1);
+          register_wait_done(access);
+          if (longint'(access.result) != count_realign)
+            fail($sformatf("REALIGN_DISCARDED read %0d in the first cycle after a register reset, expected %0d",
+                           access.result, count_realign));
+        end
         #500.0;
         close_window();
       end
@@ -1691,7 +1821,7 @@
     // waiting read, either long enough to be seen by the register block or
     // a short pulse whose release edge keeps the snapshot outstanding one
     // clk_reg cycle longer.
-    static task automatic core_release_round(int variant);
+    static task automatic core_release_round(int variant, logic [7:0] address, int tail_length);
       register_access write_access;
       register_access access;
       logic [31:0]    data;
@@ -1724,8 +1854,10 @@
       background        = random_word() & 32'h00FF_FFFF;
       config_background = (variant == READ_BEFORE_RELEASE) ? mirror_background : background;
       config_threshold  = mirror_threshold;
-      void'(submit_tile(mixed_tile(40, 20, 120)));
-      for (int index = 0; index < 4; index++) void'(submit_tile(mixed_tile(random_range(1, 20), 20, 140)));
+      if (tail_length == 0) begin
+        void'(submit_tile(mixed_tile(40, 20, 120)));
+        for (int index = 0; index < 4; index++) void'(submit_tile(mixed_tile(random_range(1, 20), 20, 140)));
+      end
 
       // Clock phase at least 0.1 ns from a core edge; the phase moves by about
       // 1 ps per clk_reg period, so a wait of 150 periods finds one. The
@@ -1752,7 +1884,7 @@
         write_access              = post_register(1'b1, ADDRESS_BACKGROUND, background);
         write_access.idle_before  = 0;
         write_access.slow_release = 1'b0;
-        access                    = post_register(1'b0, ADDRESS_RECORDS, 32'h0);
+        access                    = post_register(1'b0, address, 32'h0);
         access.idle_before        = 0;
       end
 
@@ -1764,7 +1896,7 @@
       core_release_cycle = cycle;
       if (variant == READ_BEFORE_RELEASE) begin
         @(posedge clk_reg);
-        access             = post_register(1'b0, ADDRESS_RECORDS, 32'h0);
+        access             = post_register(1'b0, address, 32'h0);
         access.idle_before = 0;
       end
 
@@ -1788,10 +1920,18 @@
         low = 0;
       end else begin
         #(sample_time + 2.0 * REG_HALF_NS - 0.1 - $realtime);
-        low = count_records;
+        low = live_count(address);
       end
       register_wait_done(access);
-      high = count_records;
+      high = live_count(address);
+
+      // Records for the new realignment to drop come after the read, which
+      // must therefore return 0 whatever the count before the reset.
+      if (tail_length > 0) begin
+        submit_tail(tail_length);
+        void'(submit_tile(mixed_tile(40, 20, 120)));
+        for (int index = 0; index < 4; index++) void'(submit_tile(mixed_tile(random_range(1, 20), 20, 140)));
+      end
 
       case (variant)
         READ_BEFORE_RELEASE: begin
@@ -1806,8 +1946,8 @@
             fail($sformatf("counter read answered at once after a core reset returned %0d", access.result));
           if (access.waited > access.expected_wait &&
               (longint'(access.result) < low || longint'(access.result) > high))
-            fail($sformatf("RECORDS_ACCEPTED read %0d just after a core reset, expected %0d to %0d", access.result,
-                           low, high));
+            fail($sformatf("%s read %0d just after a core reset, expected %0d to %0d", counter_name(address),
+                           access.result, low, high));
 
           // A read that waits for the snapshot left over from before the
           // reset is acknowledged at most three edges after E + 4.
@@ -1819,27 +1959,35 @@
           if (variant == READ_THEN_RESET) name = "waiting at a second core reset";
           else                            name = "waiting across a short core reset";
           if (longint'(access.result) > high)
-            fail($sformatf("RECORDS_ACCEPTED read %0d across two core resets, above the %0d accepted", access.result,
+            fail($sformatf("%s read %0d across two core resets, above %0d", counter_name(address), access.result,
                            high));
         end
       endcase
-      $display("core release: counter read %s took %0d cycles and returned %0d, %0d records accepted before it",
-               name, access.waited, access.result, low);
+      $display("core release: %s read %s took %0d cycles and returned %0d, %0d counted before it",
+               counter_name(address), name, access.waited, access.result, low);
       wait_drained();
       check_counters_bounded();
     endtask
 
     static task automatic run_registers();
-      logic [31:0] data;
-      logic [31:0] patterns [$];
-      record_list  records;
-      longint      discard_subtiles;
+      logic [31:0]    data;
+      logic [31:0]    patterns [$];
+      record_list     records;
+      longint         discard_subtiles;
+      register_access access;
 
       ready_mode = READY_HIGH;
 
       // reset values and the whole map
       for (int address = 0; address < 256; address++) reg_expect_mirror(8'(address));
 
+      // 0x28 is a counter now, answered through a snapshot at E + 4
+      access = post_register(1'b0, ADDRESS_REALIGN, 32'h0);
+      register_wait_done(access);
+      if (access.waited < access.expected_wait + 2)
+        fail($sformatf("REALIGN_DISCARDED read acknowledged at E + %0d like an unmapped address, expected E + 4",
+                       access.waited - access.expected_wait + 1));
+
       // read and write registers
       patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0800, 32'h0000_07FF};
       for (int bit_index = 0; bit_index < 32; bit_index++) patterns.push_back(32'h1 << bit_index);
@@ -1876,13 +2024,14 @@
       // counters from a core reset, after a known pattern
       drive_core_reset(1'b0);
       #50.0;
-      for (int address = 'h10; address <= 'h24; address += 4) reg_expect(8'(address), 0);
+      for (int address = 'h10; address <= 'h28; address += 4) reg_expect(8'(address), 0);
       release_core_reset();
       wait_west_ready(300);
       core_cycles(20);
-      for (int address = 'h10; address <= 'h24; address += 4) reg_expect(8'(address), 0);
+      for (int address = 'h10; address <= 'h28; address += 4) reg_expect(8'(address), 0);
       set_config('h101010, 'h000);
       ready_mode = READY_TOGGLE;
+      submit_tail(random_range(5, 40));
       for (int index = 0; index < 6; index++) void'(submit_tile(mixed_tile(random_range(2, 20), 40, 255)));
       void'(submit_tile(empty_tile()));
       wait_drained();
@@ -1892,6 +2041,7 @@
       wait_drained();
       ready_mode = READY_HIGH;
       check_counters_exact();
+      for (int address = 'h29; address <= 'h2C; address++) reg_expect(8'(address), 0);
 
       // Skipped and discarded subtiles in both halves, each record after the
       // flags have settled. A discarded record's subtiles may or may not count
@@ -1933,11 +2083,14 @@
         wait_drained();
       end
 
-      // counter reads at the edge of a core reset release
-      core_release_round(READ_AFTER_RELEASE);
-      core_release_round(READ_BEFORE_RELEASE);
-      core_release_round(READ_THEN_RESET);
-      core_release_round(READ_THEN_PULSE);
+      // Counter reads at the edge of a core reset release, the first two of
+      // a REALIGN_DISCARDED count that the reset must clear
+      core_release_round(READ_AFTER_RELEASE, ADDRESS_REALIGN, 300);
+      core_release_round(READ_BEFORE_RELEASE, ADDRESS_REALIGN, 40);
+      core_release_round(READ_AFTER_RELEASE, ADDRESS_RECORDS, 0);
+      core_release_round(READ_BEFORE_RELEASE, ADDRESS_RECORDS, 0);
+      core_release_round(READ_THEN_RESET, ADDRESS_RECORDS, 0);
+      core_release_round(READ_THEN_PULSE, ADDRESS_RECORDS, 0);
     endtask
 
     // Half-tile band: conic c = 2 with a = b = 0, centred half a pixel below
@@ -2309,6 +2462,75 @@
       $display("indefinite conic: 8 tiles at alpha 253 over their masks, pixel %08h for the last", expected);
     endtask
 
+    // Records before the first tile_start after every core reset, the
+    // power-up reset included, are dropped and counted. A second core reset
+    // during the drop starts the count again.
+    static task automatic run_realign();
+      logic [31:0] data;
+      record_list  records;
+      int          tail_length;
+      int          reset_after;
+
+      ready_mode       = READY_HIGH;
+      set_config('h405060, 'h000);
+      west_gap_percent = 20;
+      west_gap_longest = 5;
+      tail_length      = random_range(20, 60);
+      submit_tail(tail_length);
+      for (int index = 0; index < 5; index++) void'(submit_tile(mixed_tile(random_range(1, 20), 20, 140)));
+      west_gap_percent = 0;
+      wait_drained();
+      reg_read_task(ADDRESS_REALIGN, data);
+      if (longint'(data) != longint'(tail_length))
+        fail($sformatf("REALIGN_DISCARDED read %0d after power-up, expected the %0d records before tile_start",
+                       data, tail_length));
+      check_counters_exact();
+      for (int address = 'h29; address <= 'h2C; address++) reg_expect(8'(address), 0);
+
+      // a core reset while the core drops records, the sender going on
+      sender_restarts = 1'b0;
+      dropped_records = 0;
+      drive_core_reset(1'b0);
+      core_cycles(6);
+      release_core_reset();
+      tail_length = 500;
+      reset_after = random_range(50, 150);
+      submit_tail(tail_length);
+      reset_after_item = west_queue[reset_after];
+      for (int index = 0; index < 3; index++) void'(submit_tile(mixed_tile(random_range(1, 20), 20, 140)));
+      wait (!core_rst_n);
+      repeat (random_range(4, 8) - 1) @(posedge clk_core);
+      release_core_reset_reading(ADDRESS_REALIGN);
+      wait_west_ready(300);
+      realign_read_race(3);
+      wait_drained();
+      sender_restarts = 1'b1;
+      reg_read_task(ADDRESS_REALIGN, data);
+      if (longint'(data) != longint'(tail_length - reset_after - 1))
+        fail($sformatf("REALIGN_DISCARDED read %0d after a core reset in the middle of a drop, expected %0d", data,
+                       tail_length - reset_after - 1));
+      check_counters_exact();
+
+      // realignment ahead of a tile whose records saturation discards
+      set_config(config_background, 'h100);
+      drive_core_reset(1'b0);
+      core_cycles(6);
+      release_core_reset();
+      tail_length = random_range(10, 40);
+      submit_tail(tail_length);
+      records.push_back(flat_record(255, 200, 100, 50, 16'hFFFF));
+      for (int index = 0; index < 5; index++) records.push_back(random_gaussian(MASK_RECTANGLE, 60, 255));
+      void'(submit_tile(records));
+      west_queue[west_queue.size() - 5].gap = 80;
+      void'(submit_tile(empty_tile()));
+      wait_drained();
+      reg_expect(ADDRESS_DISCARDED, 32'(count_discarded));
+      reg_expect(ADDRESS_REALIGN, 32'(tail_length));
+      reg_expect(ADDRESS_RECORDS, 32'(count_records));
+      reg_expect(ADDRESS_TILES, 32'(count_tiles));
+      $display("realign: %0d records dropped, %0d discarded by saturation", count_realign, count_discarded);
+    endtask
+
     static task automatic run_arithmetic();
       ready_mode = READY_HIGH;
       set_config('h000000, 'h000);
@@ -2321,6 +2543,27 @@
       indefinite_conic_round();
     endtask
 
+    static function automatic string counter_name(logic [7:0] address);
+      case (address)
+        ADDRESS_RECORDS:   return "RECORDS_ACCEPTED";
+        ADDRESS_TILES:     return "TILES_COMPLETED";
+        ADDRESS_ISSUED:    return "SUBTILES_ISSUED";
+        ADDRESS_SKIPPED:   return "SUBTILES_SKIPPED";
+        ADDRESS_DISCARDED: return "RECORDS_DISCARDED";
+        ADDRESS_STALLS:    return "EAST_STALL_CYCLES";
+        default:           return "REALIGN_DISCARDED";
+      endcase
+    endfunction
+
+    static function automatic longint live_count(logic [7:0] address);
+      case (address)
+        ADDRESS_RECORDS: return count_records;
+        ADDRESS_TILES:   return count_tiles;
+        ADDRESS_REALIGN: return count_realign;
+        default:         return count_stalls;
+      endcase
+    endfunction
+
     // A counter read during traffic lies between the counts at request and
     // acknowledge. Right after a core reset the lower bound is zero, because the
     // register side may still see the core in reset.
@@ -2328,20 +2571,11 @@
       register_access access;
       longint         low;
       longint         high;
-      case (address)
-        ADDRESS_RECORDS: low = count_records;
-        ADDRESS_TILES:   low = count_tiles;
-        default:         low = count_stalls;
-      endcase
-      if (after_reset) low = 0;
+      low = after_reset ? 0 : live_count(address);
       access = post_register(1'b0, address, 32'h0);
       access.idle_before = 0;
       register_wait_done(access);
-      case (address)
-        ADDRESS_RECORDS: high = count_records;
-        ADDRESS_TILES:   high = count_tiles;
-        default:         high = count_stalls;
-      endcase
+      high = live_count(address);
       if (longint'(access.result) < low || longint'(access.result) > high)
         fail($sformatf("register %02h read %0d during traffic, expected %0d to %0d", address, access.result,
                        low, high));
@@ -2663,7 +2897,10 @@
       "workload":         bench::run_workload();
       "latency":          bench::run_latency();
       "core_reset":       bench::run_core_reset();
-      "core_reset_write": bench::run_core_reset_write();
+      "core_reset_write": begin
+        bench::run_realign();
+        bench::run_core_reset_write();
+      end
       "reg_reset":        bench::run_reg_reset();
       "backpressure":     bench::run_backpressure();
       "registers":        bench::run_registers();
