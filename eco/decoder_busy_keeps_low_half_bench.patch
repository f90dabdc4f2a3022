--- a/tb/carlow_lpm_tb.sv
+++ b/tb/carlow_lpm_tb.sv
@@ -22,7 +22,8 @@
   localparam int     RING         = 64;
   localparam int     MAP_HISTORY  = 16;
   localparam int     ERROR_PRINTS = 40;
-  localparam string  CASES        = "tests/cases";
+  // The patched copy's case files, named from the project's root
+  localparam string  CASES        = "build/eco/source/tests/cases";
   localparam int     QUIET_TAIL   = 72;
 
   // Traffic of a pipe: idle, random lookups, six lookups in seven cycles, every cycle
@@ -93,6 +94,7 @@
   bit        slot_cross     [PIPES][RING];
   bit        slot_reference [PIPES][RING];
   bit [19:0] slot_model     [PIPES][RING];
+  string     slot_check     [PIPES][RING];
   bit [3:0]  last_status    [PIPES];
 
   // Stage-to-bank map of each partition, by the edge it took effect
@@ -152,6 +154,7 @@
   longint    status_seen      [16];
   longint    mixed_lookups    = 0;
   longint    refused_writes   = 0;
+  longint    taken_writes     = 0;
 
   // ==========================================================================
   // Error reporting
@@ -166,6 +169,13 @@
     fail({"bench: ", text});
   endfunction
 
+  // A failure of a named check is always printed, so that every check that
+  // fails can be told from the log.
+  function automatic void check_fail(string check, string text);
+    errors++;
+    $display("ERROR %0.2f ns, edge %0d: check %s: %s", $realtime, now, check, text);
+  endfunction
+
   function automatic int ring_index(longint capture);
     return int'(((capture % longint'(RING)) + longint'(RING)) % longint'(RING));
   endfunction
@@ -407,6 +417,7 @@
     slot_unknown[p][r]   = 1'b0;
     slot_cross[p][r]     = 1'b0;
     slot_reference[p][r] = 1'b0;
+    slot_check[p][r]     = "";
     slot_request[p][r]   = request;
 
     // Ignored while the block is in reset
@@ -449,7 +460,9 @@
         status = (verdict == VERDICT_OK) ? OK : BUSY;
         if (status == OK) enqueue_write(request[77:76], request[75:64], {request[63:0], data_low}, capture);
       end
-      data_flag = 1'b0;
+
+      // A write answered BUSY keeps the low half for its repeat
+      if (status != BUSY) data_flag = 1'b0;
     end
     else begin
       if (!address_exists(request[77:76], request[75:64])) begin
@@ -535,6 +548,7 @@
       if (got[95] === 1'b1) status_seen[got[77:74]]++;
       if (got[95] === 1'b1 && got[94:92] === LOOKUP) lookups_answered[p]++;
       if (got[95] === 1'b1 && got[94:92] === CFG_WRITE && got[77:74] !== OK) refused_writes++;
+      if (got[95] === 1'b1 && got[94:92] === CFG_WRITE && got[77:74] === OK) taken_writes++;
 
       if (capture >= 0 && slot_edge[p][r] == capture && slot_taken[p][r]) begin
         if (slot_lookup[p][r]) begin
@@ -543,6 +557,11 @@
         else if (slot_unknown[p][r]) begin
           bench_fault($sformatf("pipe %0d %s reads a word that was never written", p, request_text(slot_request[p][r])));
         end
+        else if (got !== slot_expect[p][r] && slot_check[p][r] != "") begin
+          check_fail(slot_check[p][r], $sformatf("pipe %0d request %s captured at edge %0d: expected %s, got %s", p,
+                                                 request_text(slot_request[p][r]), capture,
+                                                 response_text(slot_expect[p][r]), response_text(got)));
+        end
         else if (got !== slot_expect[p][r]) begin
           fail($sformatf("pipe %0d request %s captured at edge %0d: expected %s, got %s", p,
                          request_text(slot_request[p][r]), capture, response_text(slot_expect[p][r]),
@@ -2081,6 +2100,195 @@
   endtask
 
   // ==========================================================================
+  // Run: retry
+  // ==========================================================================
+
+  // Sends one request on pipe 0 in the next cycle and names the check that
+  // its response serves
+  task automatic send_checked(bit [95:0] request, string check);
+    flush();
+    pipe_fifo[0].push_back(request);
+    cycle();
+    slot_check[0][ring_index(now)] = check;
+  endtask
+
+  task automatic read_checked(bit [1:0] table_code, bit [11:0] address, string check);
+    send_checked(read_request(next_tag(), table_code, address, 1'b0), check);
+    send_checked(read_request(next_tag(), table_code, address, 1'b1), check);
+  endtask
+
+  // Until a CFG_WRITE captured in the next cycle is surely taken
+  task automatic wait_free(bit [1:0] table_code, bit [11:0] address);
+    int waited = 0;
+    flush();
+    while (write_verdict(table_code, address, now + 1) != VERDICT_OK) begin
+      cycle();
+      waited++;
+      if (waited > 2000) begin
+        bench_fault($sformatf("write to table %0d address %03h never surely taken", table_code, address));
+        return;
+      end
+    end
+  endtask
+
+  // A CFG_WRITE beat alone, with the outcome that the check needs. One that
+  // must be taken waits until it surely is, and any other is sent at once.
+  task automatic write_beat(bit [1:0] table_code, bit [11:0] address, bit [63:0] high_half,
+                            bit [3:0] status, string check);
+    if (status == OK) wait_free(table_code, address);
+    send_checked(write_request(next_tag(), table_code, address, high_half), check);
+    expect_status(0, status, $sformatf("%s, CFG_WRITE beat alone to table %0d address %03h", check,
+                                       table_code, address));
+  endtask
+
+  // Four taken writes hold every credit, so that the next write finds none
+  task automatic take_credits();
+    settle();
+    cycles(2);
+    for (int i = 0; i < QUEUE_DEPTH; i++)
+      write_expect(RESULT_TABLE, {2'd0, spare_result_word(i)}, random_word(), OK);
+  endtask
+
+  // BUSY, BUSY again for the beat alone, then the beat alone taken with the
+  // kept low half, which a second beat alone no longer finds
+  task automatic retry_kept_low_half();
+    bit [11:0]  address;
+    bit [127:0] word;
+    step_name = "retry kept low half";
+    address   = {2'd0, spare_result_word(4)};
+    word      = random_word();
+
+    take_credits();
+    write_expect(RESULT_TABLE, address, word, BUSY);
+    write_beat(RESULT_TABLE, address, word[127:64], BUSY, "kept low half");
+    write_beat(RESULT_TABLE, address, word[127:64], OK, "kept low half");
+    read_checked(RESULT_TABLE, address, "kept low half");
+    write_beat(RESULT_TABLE, address, random64(), REJECTED, "kept low half");
+    read_checked(RESULT_TABLE, address, "kept low half");
+  endtask
+
+  // A CFG_DATA after BUSY replaces the kept low half, for a write taken at
+  // once and for one refused again and repeated by its beat alone
+  task automatic retry_new_low_half();
+    bit [11:0]  address;
+    bit [127:0] word;
+    step_name = "retry new low half";
+    address   = {2'd0, spare_result_word(6)};
+
+    take_credits();
+    write_expect(RESULT_TABLE, address, random_word(), BUSY);
+    word = random_word();
+    wait_free(RESULT_TABLE, address);
+    send_checked(data_request(next_tag(), word[63:0]), "new low half");
+    send_checked(write_request(next_tag(), RESULT_TABLE, address, word[127:64]), "new low half");
+    expect_status(0, OK, "new low half, CFG_WRITE after a CFG_DATA that follows BUSY");
+    read_checked(RESULT_TABLE, address, "new low half");
+
+    take_credits();
+    write_expect(RESULT_TABLE, address, random_word(), BUSY);
+    word = random_word();
+    send_checked(data_request(next_tag(), word[63:0]), "new low half");
+    write_beat(RESULT_TABLE, address, word[127:64], BUSY, "new low half");
+    write_beat(RESULT_TABLE, address, word[127:64], OK, "new low half");
+    read_checked(RESULT_TABLE, address, "new low half");
+  endtask
+
+  // A missing address is rejected ahead of BUSY and consumes the kept low
+  // half, so the repeat that follows is rejected and writes nothing
+  task automatic retry_rejected();
+    bit [1:0]  tables    [4] = '{NODE_TABLE, RESULT_TABLE, REGISTER_TABLE, MISSING_TABLE};
+    bit [11:0] addresses [4] = '{12'hC00, 12'h400, 12'h002, 12'h000};
+    bit [11:0]  address;
+    bit [127:0] word;
+    int         pick;
+    step_name = "retry rejected";
+    address   = {2'd0, spare_result_word(7)};
+    word      = random_word();
+    pick      = random_below(4);
+
+    write_word(RESULT_TABLE, address, word);
+    take_credits();
+    write_expect(RESULT_TABLE, address, random_word(), BUSY);
+    write_beat(RESULT_TABLE, address, random64(), BUSY, "rejected consumes");
+    if (write_verdict(RESULT_TABLE, address, now + 1) != VERDICT_BUSY)
+      bench_fault("the missing address was meant to meet a refused write");
+    write_beat(tables[pick], addresses[pick] | 12'(random_below(16)), random64(), REJECTED, "rejected consumes");
+    wait_free(RESULT_TABLE, address);
+    write_beat(RESULT_TABLE, address, random64(), REJECTED, "rejected consumes");
+    read_checked(RESULT_TABLE, address, "rejected consumes");
+  endtask
+
+  // A map write refused in the quiet period after a read, repeated by its
+  // beat alone on the 36th cycle and taken on the 37th, then one refused
+  // while a credit is out
+  task automatic retry_map_write();
+    bit [47:0] map_value;
+    longint    read_edge;
+    step_name = "retry map write";
+
+    settle();
+    cycles(int'(READ_QUIET) + 2);
+    map_value = map_with_owner(map_image[0], spare_bank[1], 4'(10 + random_below(6)));
+    read_checked(REGISTER_TABLE, MAP_REGISTER, "map write retry");
+    read_edge = now;
+    write_expect(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value}, BUSY);
+    while (now < read_edge + READ_QUIET - 1) cycle();
+    write_beat(REGISTER_TABLE, MAP_REGISTER, 64'd0, BUSY, "map write retry");
+    write_beat(REGISTER_TABLE, MAP_REGISTER, 64'd0, OK, "map write retry");
+    if (now != read_edge + READ_QUIET + 1) bench_fault("map write repeat not on the 37th cycle after the read");
+    read_checked(REGISTER_TABLE, MAP_REGISTER, "map write retry");
+
+    settle();
+    cycles(int'(READ_QUIET) + 2);
+    map_value = map_with_owner(map_image[0], spare_bank[1], 4'(10 + random_below(6)));
+    write_word(RESULT_TABLE, {2'd0, spare_result_word(0)}, random_word());
+    write_expect(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value}, BUSY);
+    write_beat(REGISTER_TABLE, MAP_REGISTER, 64'd0, BUSY, "map write retry");
+    write_beat(REGISTER_TABLE, MAP_REGISTER, 64'd0, OK, "map write retry");
+    read_checked(REGISTER_TABLE, MAP_REGISTER, "map write retry");
+  endtask
+
+  // A reset between BUSY and its repeat clears the low half, so the repeat
+  // in the first cycle after the reset is rejected
+  task automatic retry_reset();
+    bit [11:0]  address;
+    bit [127:0] word;
+    bit [47:0]  map_saved;
+    bit [12:0]  root_saved;
+    step_name  = "retry reset";
+    address    = {2'd0, spare_result_word(5)};
+    word       = random_word();
+    map_saved  = map_image[0];
+    root_saved = root_image[0];
+
+    write_word(RESULT_TABLE, address, word);
+    take_credits();
+    write_expect(RESULT_TABLE, address, random_word(), BUSY);
+    write_beat(RESULT_TABLE, address, random64(), BUSY, "reset clears");
+
+    // The reset drops every response in flight, so the repeat's is awaited
+    cycles(LATENCY + 1);
+    start_reset(2);
+    wait_reset_done();
+    write_beat(RESULT_TABLE, address, random64(), REJECTED, "reset clears");
+    read_checked(RESULT_TABLE, address, "reset clears");
+    repair_after_reset(map_saved, root_saved);
+    cycles(LATENCY);
+  endtask
+
+  // Every repeat rule of a write refused with BUSY, under traffic on pipes 1 to 7
+  task automatic run_retry();
+    side_traffic(MODE_RANDOM, 40);
+    focus_percent = 0;
+    retry_kept_low_half();
+    retry_new_low_half();
+    retry_rejected();
+    retry_map_write();
+    retry_reset();
+    credit_check("after the retry checks");
+  endtask
+
+  // ==========================================================================
   // Run: workload
   // ==========================================================================
 
@@ -2141,6 +2349,134 @@
     drain();
     settle();
     foreach (last_words[i]) read_both(RESULT_TABLE, {2'd0, last_words[i]});
+    workload_retry();
+  endtask
+
+  // Line rate on every pipe again, with writes refused and repeated. Every
+  // sixth write is a map write after a CFG_READ, refused in the quiet period
+  // and while credits are out, and one pipe at full load for 200 cycles
+  // fills its queue, so that result writes find no credit. A refused write
+  // is repeated by its CFG_WRITE beat alone in a later spare slot of pipe 0,
+  // the first whose outcome holds for any credit return delay.
+  task automatic workload_retry();
+    localparam int WARMUP     = 200;
+    localparam int WINDOW     = 3000;
+    localparam int MAP_EVERY  = 6;
+    localparam int BURST_FROM = 800;
+    localparam int BURST_TO   = 1000;
+    longint     answered_before [PIPES];
+    longint     refused_before, taken_before, total, lowest, answered, refused, lost;
+    real        window_us, total_rate, lowest_rate;
+    bit         written [RESULT_WORDS];
+    bit         pending, read_sent, repeat_sent;
+    bit [1:0]   table_code;
+    bit [11:0]  address;
+    bit [127:0] word;
+    bit [9:0]   last_word;
+    int         started, repeats, attempts, verdict, burst_pipe, r;
+    step_name = "workload retry";
+
+    foreach (written[i]) written[i] = 1'b0;
+    refused_before = refused_writes;
+    taken_before   = taken_writes;
+    pending        = 1'b0;
+    read_sent      = 1'b0;
+    started        = 0;
+    repeats        = 0;
+    last_word      = '0;
+    burst_pipe     = 1 + random_below(PIPES - 1);
+    set_modes(MODE_LINE, 0);
+
+    for (int i = 0; i < WARMUP + WINDOW || pending; i++) begin
+      if (i == WARMUP) begin
+        for (int p = 0; p < PIPES; p++) answered_before[p] = lookups_answered[p];
+      end
+
+      if (i == WARMUP + BURST_FROM) pipe_mode[burst_pipe] = MODE_FULL;
+      if (i == WARMUP + BURST_TO)   pipe_mode[burst_pipe] = MODE_LINE;
+
+      // Pipe 0's spare slot: a new packet, a read ahead of a map write, or a repeat
+      repeat_sent = 1'b0;
+      if (int'((now + 1) % 7) == pipe_phase[0]) begin
+        if (!pending && i < WARMUP + WINDOW) begin
+          if (started % MAP_EVERY == MAP_EVERY - 1 && !read_sent) begin
+            pipe_fifo[0].push_back(read_request(next_tag(), RESULT_TABLE, {2'd0, last_word}, 1'(random32())));
+            read_sent = 1'b1;
+          end
+          else begin
+            if (started % MAP_EVERY == MAP_EVERY - 1) begin
+              table_code = REGISTER_TABLE;
+              address    = MAP_REGISTER;
+              word       = {80'd0, map_with_owner(map_image[0], spare_bank[1], 4'(10 + random_below(6)))};
+              read_sent  = 1'b0;
+            end
+            else begin
+              r          = pick_route(8);
+              table_code = RESULT_TABLE;
+              address    = {2'd0, 10'(route_index[r] >> 3)};
+              word       = current_word(RESULT_TABLE, address);
+              word[16 * (route_index[r] % 8) +: 16] = 16'(random32());
+            end
+            pipe_fifo[0].push_back(data_request(next_tag(), word[63:0]));
+            pending  = 1'b1;
+            attempts = 0;
+            started++;
+          end
+        end
+        else if (pending) begin
+          verdict = write_verdict(table_code, address, now + 1);
+          if (verdict != VERDICT_OPEN) begin
+            pipe_fifo[0].push_back(write_request(next_tag(), table_code, address, word[127:64]));
+            repeat_sent = (attempts > 0);
+            if (attempts > 0) repeats++;
+            attempts++;
+            if (verdict == VERDICT_OK) begin
+              pending = 1'b0;
+              if (table_code == RESULT_TABLE) begin
+                written[address[9:0]] = 1'b1;
+                last_word             = address[9:0];
+              end
+            end
+          end
+        end
+      end
+      cycle();
+      if (repeat_sent) slot_check[0][ring_index(now)] = "workload retry";
+
+      // Window figures, before the last refused write is done
+      if (i == WARMUP + WINDOW - 1) begin
+        total  = 0;
+        lowest = -1;
+        for (int p = 0; p < PIPES; p++) begin
+          answered = lookups_answered[p] - answered_before[p];
+          total   += answered;
+          if (lowest < 0 || answered < lowest) lowest = answered;
+        end
+      end
+    end
+
+    // Refused and lost writes as the responses give them
+    set_modes(MODE_IDLE, 0);
+    drain();
+    window_us   = WINDOW * period_ns / 1000.0;
+    total_rate  = total / window_us;
+    lowest_rate = lowest / window_us;
+    refused     = refused_writes - refused_before;
+    lost        = longint'(started) - (taken_writes - taken_before);
+    $display("FIGURE retry_lookup_mpps %0.1f", total_rate);
+    $display("FIGURE retry_min_pipe_mpps %0.1f", lowest_rate);
+    $display("FIGURE retry_refused_writes %0d", refused);
+    $display("FIGURE retry_repeats %0d", repeats);
+    $display("FIGURE retry_lost_writes %0d", lost);
+    if (lowest_rate < 1190.0) fail($sformatf("a pipe at %0.1f Mpps with writes repeated, under 1,190", lowest_rate));
+    if (lost != 0) fail($sformatf("%0d of %0d writes never taken", lost, started));
+    if (repeats == 0) bench_fault("no write was repeated in the retry window");
+
+    // Every word written, read back whole
+    settle();
+    for (int w = 0; w < RESULT_WORDS; w++)
+      if (written[w]) read_checked(RESULT_TABLE, {2'd0, 10'(w)}, "workload retry");
+    read_checked(REGISTER_TABLE, MAP_REGISTER, "workload retry");
   endtask
 
   // ==========================================================================
@@ -2287,6 +2623,7 @@
       "reset":     build_and_load(150, -1);
       "fullload":  build_and_load(150, -1);
       "workload":  build_and_load(300, -1);
+      "retry":     build_and_load(150, -1);
       default:     ;
     endcase
 
@@ -2297,6 +2634,7 @@
       "reset":     run_reset();
       "fullload":  run_fullload();
       "workload":  run_workload();
+      "retry":     run_retry();
       "banks":     run_banks();
       default:     fail({"unknown run ", test_name});
     endcase
