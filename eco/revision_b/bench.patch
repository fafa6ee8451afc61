--- a/tb/natron_vca_tb.sv
+++ b/tb/natron_vca_tb.sv
@@ -209,6 +209,7 @@
   string       test_name = "workload";
   string       case_name = "";
   string       case_dir = "";
+  string       case_root = "";
   logic [31:0] info [0:15];
   logic [43:0] writes [0:MAX_WRITES-1];
   logic [31:0] expect_ofs [0:1023];
@@ -221,6 +222,7 @@
   int case_offsets = 0;
   int case_flags = 0;
   int case_scan_writes = 0;
+  int case_window_stalls = 0;
 
   // settings as software wrote them
   logic [31:0] ctrl_value = '0;
@@ -562,7 +564,11 @@
 
   task automatic load_case(input string name);
     case_name = name;
-    case_dir = {"tests/cases/", name};
+    // The cases of a patched copy lie in its own tree, which +cases= names.
+    if (!$value$plusargs("cases=%s", case_root)) begin
+      case_root = "tests/cases/";
+    end
+    case_dir = {case_root, name};
     for (int i = 0; i < 16; i++) begin
       info[i] = '0;
     end
@@ -574,8 +580,10 @@
     case_offsets = int'(info[4]);
     case_flags = int'(info[5]);
     case_scan_writes = int'(info[7]);
+    case_window_stalls = int'(info[8]);
     if (case_beats <= 0 || case_beats > MAX_BEATS || case_writes <= 0 || case_writes > MAX_WRITES
-        || case_records > MAX_RECORDS || case_offsets > 1024 || case_scan_writes > MAX_SCAN_WRITES) begin
+        || case_records > MAX_RECORDS || case_offsets > 1024 || case_scan_writes > MAX_SCAN_WRITES
+        || case_window_stalls < 0 || case_window_stalls > MAX_BEATS) begin
       fail($sformatf("case %s: info.hex unreadable or out of range (beats %0d, writes %0d, records %0d)",
                      name, case_beats, case_writes, case_records));
       return;
@@ -727,7 +735,10 @@
     end
   endtask
 
-  // accepted pixels per clk cycle over lines 16 to 47 of a tile row
+  // Accepted pixels per clk cycle over lines 16 to 47 of a tile row. Every stripe meets
+  // the same bank conflicts, so the lines take their beats plus the model's stall cycles
+  // of one stripe. Beats in the pipeline at either end allow a small tolerance when there
+  // are stalls; without them the rate must be exactly 16.
   task automatic measure_throughput(input int lead, input string figure);
     int row;
     int first_beat;
@@ -737,6 +748,8 @@
     longint total_end;
     real start_ns;
     real rate;
+    real expected;
+    real tolerance;
     row = case_tile_rows >= 2 ? 1 : 0;
     first_beat = (LINES_PER_TILE_ROW * row + 16) * BEATS_PER_LINE;
     last_beat = (LINES_PER_TILE_ROW * row + 48) * BEATS_PER_LINE;
@@ -747,13 +760,18 @@
     wait_count(lead, last_beat);
     total_end = scan_count[0] + scan_count[1] + scan_count[2] + scan_count[3];
     rate = 4.0 * real'(total_end - total_start) / real'(cycle - start_cycle);
+    expected = 16.0 * real'(last_beat - first_beat) / real'(last_beat - first_beat + case_window_stalls);
+    tolerance = case_window_stalls == 0 ? 0.0 : 0.005 * expected;
     $display("FIGURE %s %0.3f", figure, rate);
     if (figure == "pixels_per_cycle") begin
       $display("FIGURE window_start_ns %0.1f", start_ns);
       $display("FIGURE window_end_ns %0.1f", $realtime);
     end
-    if (rate < 16.0) begin
-      fail($sformatf("%s is %0.3f over %0d cycles of steady streaming, below 16", figure, rate, cycle - start_cycle));
+    note($sformatf("%s: %0.3f over %0d cycles, the model's %0d bank stall cycles give %0.3f",
+                   figure, rate, cycle - start_cycle, case_window_stalls, expected));
+    if (rate < expected - tolerance || (case_window_stalls > 0 && rate > expected + tolerance)) begin
+      fail($sformatf("%s is %0.3f over %0d cycles of steady streaming, expected %0.3f", figure, rate,
+                     cycle - start_cycle, expected));
     end
   endtask
 
@@ -993,7 +1011,7 @@
 
   // A further case after a core reset, which clears the rows that the last scan left open.
   // The map SRAM keeps its words through the reset, so an unchanged map is not written again.
-  task automatic next_case(input string name, input string what);
+  task automatic next_case(input string name, input string what, input string figure = "");
     logic [63:0] previous_map [0:511];
     bit same_map;
     core_reset(40, 1);
@@ -1016,7 +1034,7 @@
       pixel_gaps(s, 0, 0);
     end
     u_candidate.ready_percent = 100;
-    run_scan(what, 0, "");
+    run_scan(what, figure != "", figure);
   endtask
 
   // flush what a scan left, and take the count of classified contacts from the core
@@ -1617,7 +1635,8 @@
       "classes": watchdog_us = 650.0;
       "dense": watchdog_us = 600.0;
       "resets": watchdog_us = 400.0;
-      "drift", "hazards": watchdog_us = 450.0;
+      "drift": watchdog_us = 450.0;
+      "hazards": watchdog_us = 550.0;
       "flush": watchdog_us = 550.0;
       "edges": watchdog_us = 360.0;
       "rowstep": watchdog_us = 400.0;
@@ -1650,6 +1669,7 @@
       "hazards": begin
         test_plain(10, 1, 85);
         next_case("scatter", "contacts at random");
+        next_case("clustered", "contact IDs on one bank", "clustered_pixels_per_cycle");
       end
       "flush": test_flush();
       "rowstep": begin
--- a/tests/unit/acc/vca_accumulator_tb.sv
+++ b/tests/unit/acc/vca_accumulator_tb.sv
@@ -230,7 +230,7 @@
       return 1;
     endfunction
 
-    // bank cycles of a beat on the base bank mapping
+    // bank cycles of a beat, bank contact[1:0] ^ column[1:0]
     function int beat_cycles(item_t beat);
       int load[4];
       int cycles;
@@ -242,7 +242,7 @@
           if (beat.keep[i] && beat.column[4*i+:4] == beat.column[4*j+:4]
               && beat.contact[5*i+:5] == beat.contact[5*j+:5]) first = 0;
         end
-        if (first) load[beat.contact[5*j+:2]]++;
+        if (first) load[beat.contact[5*j+:2] ^ beat.column[4*j+:2]]++;
       end
       cycles = 1;
       for (int b = 0; b < 4; b++) if (load[b] > cycles) cycles = load[b];
