--- tb/hrc_tb_pkg.sv
+++ tb/hrc_tb_pkg.sv
@@ -18,6 +18,7 @@
   localparam int PIXELS_MIXED = 2;
   localparam int PIXELS_LOW_CONTRAST = 3;
   localparam int ERROR_PRINT_LIMIT = 40;
+  localparam int ADDRESS_MATCH_DISABLE = 'h07;
 
   typedef struct {
     int lines;
@@ -40,6 +41,7 @@
     bit flushable;
     int phase;
     bit bit_error;
+    logic [3:0] out_of_service;
   } clip_info_t;
 
 
@@ -113,6 +115,7 @@
     logic [31:0] stream_register[7];
     logic [31:0] stream_threshold[32];
     int stream_swath_hi;
+    logic [3:0] stream_match_disable;
     window_t stream_nominal[32];
     window_t stream_failure[32];
     logic [15:0] stream_nominal_rows[32];
@@ -143,6 +146,9 @@
     window_t bit_error_nominal;
     int bit_error_results[4];
 
+    // MATCHED and FLAT results by the partition that they name, and class
+    int served[4][32];
+
     // Fab-side activity
     int ready_mode;
     int ready_duty;
@@ -386,6 +392,7 @@
       for (int index = 0; index < 32; index++)
         stream_threshold[index] = '0;
       stream_swath_hi = 0;
+      stream_match_disable = '0;
       packet_state = 0;
     endfunction
 
@@ -415,6 +422,7 @@
       clip.flushable = flush_level || moment - flush_fall_time < 3 * fab_period;
       clip.phase = current_phase;
       clip.bit_error = bit_error_set && clip.class_id == bit_error_class;
+      clip.out_of_service = stream_match_disable;
       if (outstanding.exists(clip.tag))
         fail($sformatf("tag %0d sent while still in flight", clip.tag));
       outstanding[clip.tag] = clip;
@@ -475,6 +483,8 @@
           address = int'(record[59:52]);
           if (address < 7)
             stream_register[address] = record[31:0];
+          else if (address == ADDRESS_MATCH_DISABLE && record[3:0] != 4'hF)
+            stream_match_disable = record[3:0];
           else if (address >= ADDRESS_THRESHOLD && address < ADDRESS_THRESHOLD + 32)
             stream_threshold[address - ADDRESS_THRESHOLD] = record[31:0];
         end
@@ -562,6 +572,14 @@
           note = $sformatf(" (its window went to partition %0d)", expected[44:43]);
       if (word !== expected)
         fail($sformatf("%s: result %h, expected %h%s", describe(clip), word, expected, note));
+
+      // Partition out of service when the clip was sent
+      if (status == STATUS_MATCHED || status == STATUS_FLAT) begin
+        if (clip.out_of_service[word[44:43]])
+          fail($sformatf("%s: result %h names partition %0d, out of service (match_disable %b) when the clip was sent",
+                         describe(clip), word, word[44:43], clip.out_of_service));
+        served[word[44:43]][clip.class_id]++;
+      end
       result_status[tag] = int'(status);
       if (status < 4)
         status_count[status]++;
@@ -1249,6 +1267,9 @@
       array_row_step = 0;
       for (int p = 0; p < 4; p++)
         bit_error_results[p] = 0;
+      for (int p = 0; p < 4; p++)
+        for (int class_id = 0; class_id < 32; class_id++)
+          served[p][class_id] = 0;
       bit_error_set = 0;
       bit_error_partition = 0;
       bit_error_class = 0;
--- tb/hrc_tb_tests.svh
+++ tb/hrc_tb_tests.svh
@@ -900,6 +900,316 @@
                          bit_error_results[p], bit_error_class));
     endtask
 
+    // Partition disable (CONFIG 0x07)
+
+    // Kept out of intended_register, so that restore_registers after a core reset leaves the
+    // register cleared
+    function void push_disable(input logic [31:0] data);
+      push(config_record(ADDRESS_MATCH_DISABLE[7:0], data));
+    endfunction
+
+    function void clear_served();
+      for (int p = 0; p < 4; p++)
+        for (int class_id = 0; class_id < 32; class_id++)
+          served[p][class_id] = 0;
+    endfunction
+
+    function int served_by(input int partition);
+      int total;
+      total = 0;
+      for (int class_id = 0; class_id < 32; class_id++)
+        total += served[partition][class_id];
+      return total;
+    endfunction
+
+    // Each partition in service scored at least the given number of windows since clear_served.
+    // Those out of service are judged clip by clip in check_result.
+    function void expect_service(input logic [3:0] out, input int least, input string when);
+      $display("note: %s, match_disable %b: windows scored by partitions 0 to 3: %0d %0d %0d %0d", when, out,
+               served_by(0), served_by(1), served_by(2), served_by(3));
+      for (int p = 0; p < 4; p++)
+        if (!out[p] && served_by(p) < least)
+          fail($sformatf("%s: partition %0d, in service, scored %0d windows, against %0d at least", when, p,
+                         served_by(p), least));
+    endfunction
+
+    // Ready windows of one class behind one that waits two lines, so that the issue queue is full
+    // when its head opens and every slot in service takes a window
+    function void push_held_burst(input int count, input int class_id);
+      void'(push_window(0, class_id, random_col(), px_lines_cur - 14));
+      for (int index = 0; index < count; index++)
+        void'(push_window(0, class_id, random_col(), ready_row(4)));
+    endfunction
+
+    function logic [3:0] parse_partitions(input string setting);
+      logic [3:0] out;
+      byte c;
+      out = '0;
+      for (int index = 0; index < setting.len(); index++) begin
+        c = setting.getc(index);
+        if (c >= "0" && c <= "3")
+          out[c - "0"] = 1'b1;
+      end
+      return out;
+    endfunction
+
+    // Block set up as for test_workload, swath 0 running
+    task setup_out_of_service();
+      setup_block(16, 4096);
+      generator_classes = 16;
+      pix_style = PIXELS_MIXED;
+      pix_duty = 50;
+      plan_swath(1 << 30, 0);
+      wait_lines(0, 24);
+    endtask
+
+    // Workload traffic with the partitions set in out taken out of service: out in random traffic,
+    // the four phases of test_workload, back in random traffic. Returns the cycles per window.
+    task workload_out(input logic [3:0] out, output real cycles);
+      string names[4];
+      realtime all_times[$];
+      names = '{"random", "array48", "array68", "array128"};
+
+      // Taken out behind clips in flight
+      start_generator(GENERATOR_RANDOM, 300, -1);
+      while (generator_count > 150)
+        @(posedge vif.fab_clk);
+      push_disable({28'd0, out});
+      wait_generator();
+      drain(10000.0);
+
+      // Phases of test_workload
+      clear_served();
+      for (int phase = 0; phase < 4; phase++)
+        phase_times[phase].delete();
+      run_generator(GENERATOR_RANDOM, 500, 0, 0);
+      run_generator(GENERATOR_ARRAY, 400, 1, 48);
+      run_generator(GENERATOR_ARRAY, 400, 2, 68);
+      run_generator(GENERATOR_ARRAY, 400, 3, 128);
+      stop_generator();
+      drain(20000.0);
+      expect_service(out, 100, $sformatf("workload with partitions %b out", out));
+      for (int phase = 0; phase < 4; phase++) begin
+        $display("workload %s, match_disable %b: %0d windows served, %0.2f core cycles per window", names[phase],
+                 out, phase_times[phase].size(), window_cycles(phase_times[phase], 10, 10));
+        for (int index = 0; index < phase_times[phase].size(); index++)
+          all_times.push_back(phase_times[phase][index]);
+      end
+      all_times.sort();
+      cycles = 0.0;
+      if (all_times.size() < 100)
+        fail($sformatf("%0d workload windows served with match_disable %b", all_times.size(), out));
+      else
+        cycles = window_cycles(all_times, 20, 20);
+      $display("note: match_disable %b: %0.2f core cycles per window over %0d windows", out, cycles,
+               all_times.size() - 40);
+
+      // A slot is held 17 cycles a window, and slot i feeds partition i alone
+      if (cycles < 0.98 * 17.0 / real'(4 - $countones(out)))
+        fail($sformatf("%0.2f core cycles per window with %0d slots in service, below their %0.2f", cycles,
+                       4 - $countones(out), 17.0 / real'(4 - $countones(out))));
+
+      // Put back behind clips in flight
+      start_generator(GENERATOR_RANDOM, 400, -1);
+      while (generator_count > 300)
+        @(posedge vif.fab_clk);
+      clear_served();
+      push_disable(32'h0);
+      wait_generator();
+      drain(10000.0);
+      expect_service(4'h0, 10, $sformatf("after partitions %b came back", out));
+      for (int phase = 0; phase < 4; phase++)
+        phase_times[phase].delete();
+    endtask
+
+    // Workload traffic with one partition out (+out=K) or two (+out=K,J)
+    task test_partition_out();
+      string setting;
+      logic [3:0] out;
+      real cycles;
+      watchdog_ns = 60000.0;
+      out = '0;
+      if ($value$plusargs("out=%s", setting))
+        out = parse_partitions(setting);
+      if ($countones(out) < 1 || $countones(out) > 2) begin
+        fail("partition_out needs +out=K or +out=K,J with partitions 0 to 3");
+        return;
+      end
+      setup_out_of_service();
+      workload_out(out, cycles);
+      $display("FIGURE cycles_per_window_%s_out %0.2f", $countones(out) == 1 ? "one" : "two", cycles);
+    endtask
+
+    // Out of service and back between bursts of one class, each write right behind a burst. The next
+    // burst's rows are taken once the write is sent, as it waits for the band to drain.
+    task partition_reenable();
+      logic [3:0] masks[6];
+      int class_id;
+      masks = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0110, 4'b1001};
+      foreach (masks[index]) begin
+        class_id = index % 8;
+        push_held_burst(16, class_id);
+        push_disable({28'd0, masks[index]});
+        wait_sent();
+        push_held_burst(16, class_id);
+        drain(5000.0);
+        clear_served();
+        push_held_burst(16, class_id);
+        drain(5000.0);
+        expect_service(masks[index], 2, $sformatf("class %0d with partitions %b out", class_id, masks[index]));
+        push_held_burst(16, class_id);
+        clear_served();
+        push_disable(32'h0);
+        wait_sent();
+        push_held_burst(24, class_id);
+        drain(5000.0);
+        expect_service(4'h0, 2, $sformatf("class %0d after partitions %b came back", class_id, masks[index]));
+      end
+    endtask
+
+    task test_partition_reenable();
+      watchdog_ns = 40000.0;
+      setup_out_of_service();
+      partition_reenable();
+    endtask
+
+    // All ones is ignored: from the reset value, over one bit set, and in a wider word
+    task partition_all_ones();
+      logic [31:0] writes[8];
+      logic [3:0] in_force[8];
+      writes = '{32'h0000_000F, 32'h0000_0004, 32'h0000_000F, 32'hFFFF_FFFF, 32'h0000_0013, 32'h0000_0001,
+                 32'h0000_000F, 32'h0000_0010};
+      in_force = '{4'h0, 4'h4, 4'h4, 4'h4, 4'h3, 4'h1, 4'h1, 4'h0};
+      foreach (writes[index]) begin
+        push_disable(writes[index]);
+        clear_served();
+        push_held_burst(16, index % 8);
+        drain(5000.0);
+        push_held_burst(16, (index + 1) % 8);
+        drain(5000.0);
+        expect_service(in_force[index], 2, $sformatf("after a write of %h", writes[index]));
+      end
+    endtask
+
+    task test_partition_all_ones();
+      watchdog_ns = 40000.0;
+      setup_out_of_service();
+      partition_all_ones();
+    endtask
+
+    // Fabric reset keeps the register, core reset clears it
+    task partition_resets();
+      int partitions[2];
+      logic [3:0] out;
+      partitions = '{0, 3};
+      foreach (partitions[index]) begin
+        out = 4'b1 << partitions[index];
+        push_disable({28'd0, out});
+        push_held_burst(16, 1);
+        drain(5000.0);
+
+        // Fabric reset in traffic
+        start_generator(GENERATOR_RANDOM, 1 << 30, -1);
+        wait_fab(200);
+        ready_mode = READY_LOW;
+        wait_fab(40);
+        begin_reset(1, 10, 0, 1, 20, px_lines_cur - 18);
+        end_reset();
+        restore_registers();
+        fence();
+        clear_served();
+        push_held_burst(16, 2);
+        drain(5000.0);
+        push_held_burst(16, 3);
+        drain(5000.0);
+        expect_service(out, 2, $sformatf("after a fabric reset with partition %0d out", partitions[index]));
+
+        // Core reset in traffic; the probe clip maps with the cleared registers
+        start_generator(GENERATOR_RANDOM, 1 << 30, -1);
+        wait_fab(200);
+        ready_mode = READY_LOW;
+        wait_fab(40);
+        begin_reset(0, 21, 0, 0, 10, 10);
+        plan_swath(1 << 30, 0);
+        end_reset();
+        restore_registers();
+        fence();
+        wait_lines(0, 24);
+        clear_served();
+        push_held_burst(16, 4);
+        drain(5000.0);
+        push_held_burst(16, 5);
+        drain(5000.0);
+        expect_service(4'h0, 2, $sformatf("after a core reset with partition %0d out", partitions[index]));
+      end
+    endtask
+
+    task test_partition_resets();
+      watchdog_ns = 40000.0;
+      setup_out_of_service();
+      generator_classes = 8;
+      partition_resets();
+    endtask
+
+    // A class's templates reloaded while a partition is out, which then scores the class again
+    task partition_reload();
+      int class_id;
+      for (int p = 0; p < 4; p++) begin
+        class_id = 8 + p;
+        push_disable(32'(1 << p));
+        push_class(class_id, random_template(100), random_template(100));
+        wait_sent();
+        clear_served();
+        push_held_burst(16, class_id);
+        drain(5000.0);
+        expect_service(4'b1 << p, 2, $sformatf("class %0d reloaded with partition %0d out", class_id, p));
+        clear_served();
+        push_disable(32'h0);
+        push_held_burst(16, class_id);
+        drain(5000.0);
+        push_held_burst(16, class_id);
+        drain(5000.0);
+        expect_service(4'h0, 2, $sformatf("class %0d after partition %0d came back", class_id, p));
+        if (served[p][class_id] < 2)
+          fail($sformatf("partition %0d scored %0d windows of its reloaded class %0d, against 2 at least", p,
+                         served[p][class_id], class_id));
+      end
+    endtask
+
+    task test_partition_reload();
+      watchdog_ns = 40000.0;
+      setup_out_of_service();
+      partition_reload();
+    endtask
+
+    // All of the above in one run: each partition out and a pair out in workload traffic, then the
+    // other sequences
+    task test_partition_disable();
+      real cycles;
+      real worst;
+      logic [3:0] pair;
+      string setting;
+      watchdog_ns = 150000.0;
+      pair = 4'b0110;
+      if ($value$plusargs("pair=%s", setting))
+        pair = parse_partitions(setting);
+      setup_out_of_service();
+      worst = 0.0;
+      for (int p = 0; p < 4; p++) begin
+        workload_out(4'b1 << p, cycles);
+        if (cycles > worst)
+          worst = cycles;
+      end
+      $display("FIGURE cycles_per_window_one_out %0.2f", worst);
+      workload_out(pair, cycles);
+      $display("FIGURE cycles_per_window_two_out %0.2f", cycles);
+      partition_reenable();
+      partition_all_ones();
+      partition_reload();
+      generator_classes = 8;
+      partition_resets();
+    endtask
+
     task run_test();
       case (test_name)
         "workload": test_workload();
@@ -913,6 +1223,12 @@
         "short_reset": test_short_reset();
         "mixed": test_mixed();
         "template_error": test_template_error();
+        "partition_out": test_partition_out();
+        "partition_reenable": test_partition_reenable();
+        "partition_all_ones": test_partition_all_ones();
+        "partition_resets": test_partition_resets();
+        "partition_reload": test_partition_reload();
+        "partition_disable": test_partition_disable();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
