Testbench of release 1.2.1: version 0x02, EVENT_COUNT checked modulo 2^16, rate polls across a core reset, the
full-length wrap run outside the regular set, and the case folder from CASES_ROOT where sign-off runs the copy

diff --git a/tb/hodder_gtl_tb.sv b/tb/hodder_gtl_tb.sv
index 337ad45..6aa589c 100644
--- a/tb/hodder_gtl_tb.sv
+++ b/tb/hodder_gtl_tb.sv
@@ -15,6 +15,26 @@ module hodder_gtl_tb;
   localparam real APB_PERIOD_NS = 20.0;
   localparam logic [15:0] INFO_ADDRESS = 16'h000C;
   localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
+  localparam logic [15:0] CTRL_ADDRESS = 16'h0000;
+  localparam logic [15:0] EVENT_COUNT_ADDRESS = 16'h0010;
+  localparam int VERSION = 2;
+
+  // Case files under the project's root, or under CASES_ROOT where a copy of the project is run from its parent
+`ifdef CASES_ROOT
+  localparam string CASES_ROOT = `CASES_ROOT;
+`else
+  localparam string CASES_ROOT = "tests/cases";
+`endif
+  localparam logic [15:0] SHORT_COUNT_ADDRESS = 16'h0014;
+  localparam logic [15:0] DROP_COUNT_ADDRESS = 16'h0018;
+  localparam logic [15:0] STRAY_COUNT_ADDRESS = 16'h001C;
+
+  // Full-length run past the wrap of EVENT_COUNT, outside the regular set
+  localparam int MAX_TEMPLATES = 64;
+  localparam int MAX_TEMPLATE_WORDS = 16;
+  localparam int WRAP_SPACING = 32;
+  localparam int WRAP_BLOCKS = 20;
+  localparam int WRAP_SETTLE_CYCLES = 200;
   localparam int MAX_STATUS_READS = 256;
   localparam int MAX_STATUS_EVENTS = 64;
   localparam int MAX_STATUS_LATENCY = 64;
@@ -148,6 +168,27 @@ module hodder_gtl_tb;
   // Decision cycle of each event number
   int decision_cycle [65536];
 
+  // Rate polls of EVENT_COUNT, and the core resets that the bench drove
+  int core_resets = 0;
+  int rate_polls = 0;
+  int poll_count = 0;
+  int poll_decisions = 0;
+  int poll_resets = 0;
+
+  // Templates of the full-length run, and the events made from them
+  bit wrap_mode = 0;
+  int templates = 0;
+  int template_words [MAX_TEMPLATES];
+  int template_offset [MAX_TEMPLATES][MAX_TEMPLATE_WORDS];
+  logic [63:0] template_data [MAX_TEMPLATES][MAX_TEMPLATE_WORDS];
+  int wrap_sent = 0;
+  int wrap_next = 0;
+
+  // Decisions between the polls of the full-length run: 61,440 in blocks of
+  // 4,096, then EVENT_COUNT at 0xFFFE, 0xFFFF, 0x0000 and 0x0001, and 127 more
+  int wrap_blocks [WRAP_BLOCKS] = '{4096, 4096, 4096, 4096, 4096, 4096, 4096, 4096, 4096, 4096, 4096, 4096, 4096,
+                                    4096, 4096, 4094, 1, 1, 1, 127};
+
   // STATUS reads at a fixed phase of both clocks, and the events they probe
   int apb_edges = 0;
   int apb_alignment = 0;
@@ -257,6 +298,8 @@ module hodder_gtl_tb;
     if (monitor_on) begin
       if ($isunknown(dec_valid)) begin
         fail("dec_valid is unknown");
+      end else if (dec_valid && wrap_mode) begin
+        check_wrap_decision();
       end else if (dec_valid) begin
         check_decision();
       end
@@ -330,6 +373,42 @@ module hodder_gtl_tb;
     end
   endtask
 
+  // Check a decision of the full-length run against its template, in order
+  task automatic check_wrap_decision();
+    int template_index;
+    int latency;
+    if ($isunknown({dec_error, dec_event, dec_word})) begin
+      fail($sformatf("decision with unknown bits: event %h word %h error %b", dec_event, dec_word, dec_error));
+      return;
+    end
+    if (wrap_next >= wrap_sent) begin
+      fail($sformatf("decision for event %h, which was not sent", dec_event));
+      return;
+    end
+    template_index = wrap_next % templates;
+    if (dec_event !== 16'(wrap_next) || dec_word !== expected_word[template_index]
+        || dec_error !== expected_error[template_index]) begin
+      fail($sformatf("event %h: word %h error %b, expected event %h word %h error %b", dec_event, dec_word, dec_error,
+                     16'(wrap_next), expected_word[template_index], expected_error[template_index]));
+    end
+    latency = cycle - last_word_cycle[dec_event];
+    if (expected_flags[template_index] & 1) begin
+      worst_contract_latency = latency > worst_contract_latency ? latency : worst_contract_latency;
+      if (latency > CONTRACT_LATENCY_LIMIT) begin
+        fail($sformatf("event %h: latency %0d cycles, limit %0d", dec_event, latency, CONTRACT_LATENCY_LIMIT));
+      end
+    end else begin
+      malformed_decisions++;
+      worst_malformed_latency = latency > worst_malformed_latency ? latency : worst_malformed_latency;
+      if (latency > MALFORMED_LATENCY_LIMIT) begin
+        fail($sformatf("event %h: latency %0d cycles outside the contract, limit %0d", dec_event, latency,
+                       MALFORMED_LATENCY_LIMIT));
+      end
+    end
+    decisions++;
+    wrap_next++;
+  endtask
+
   // Pass over an expected decision that has not come
   task automatic skip_expected(input int index, input string reason);
     if (!(expected_flags[index] & 2)) begin
@@ -470,6 +549,11 @@ module hodder_gtl_tb;
     return segment_started[segment] && cycle >= segment_origin[segment] + target;
   endfunction
 
+  // Count every core reset that the bench drives
+  always @(negedge core_rst_n) begin
+    core_resets++;
+  end
+
   // Background core reset
   initial begin
     forever begin
@@ -848,7 +932,9 @@ module hodder_gtl_tb;
     end else if (kind == 3) begin
       expected = base + optional_missed;
     end
-    if (expected > 32'hFFFF) begin
+    if (address == EVENT_COUNT_ADDRESS) begin
+      expected = expected & 32'hFFFF;
+    end else if (expected > 32'hFFFF) begin
       expected = 32'hFFFF;
     end
     apb_read(address, response, data);
@@ -858,6 +944,184 @@ module hodder_gtl_tb;
     end
   endtask
 
+  // Poll EVENT_COUNT and then CTRL, as software does for a rate. With no core
+  // reset since the last poll the difference of the counts, modulo 2^16, must
+  // equal the decisions seen in between. After a core reset CTRL.run must read
+  // 0, since that is how software sees the reset.
+  task automatic rate_poll(input bit run_expected, input int events);
+    int response;
+    logic [31:0] count;
+    logic [31:0] control;
+    int difference;
+    int seen;
+    apb_read(EVENT_COUNT_ADDRESS, response, count);
+    check_response("rate poll", EVENT_COUNT_ADDRESS, RESPONSE_OKAY, response);
+    check_read_data(EVENT_COUNT_ADDRESS, response, count, events & 32'hFFFF, 32'hFFFF_FFFF);
+    apb_read(CTRL_ADDRESS, response, control);
+    check_response("rate poll", CTRL_ADDRESS, RESPONSE_OKAY, response);
+    check_read_data(CTRL_ADDRESS, response, control, {31'd0, run_expected}, 32'hFFFF_FFFF);
+
+    // Judge the difference against the previous poll
+    if (rate_polls == 0) begin
+      $display("bench: rate poll 0 reads EVENT_COUNT %h and CTRL.run %b, the base of the next difference", count[15:0],
+               control[0]);
+    end else if (core_resets != poll_resets) begin
+      if (control[0] !== 1'b0) begin
+        fail("a core reset since the last rate poll does not show as CTRL.run = 0");
+      end
+      $display("bench: rate poll %0d reads EVENT_COUNT %h and CTRL.run %b after a core reset, difference discarded",
+               rate_polls, count[15:0], control[0]);
+    end else begin
+      difference = (count - poll_count) & 32'hFFFF;
+      seen = decisions - poll_decisions;
+      if (difference != seen % 65536) begin
+        fail($sformatf("rate poll: EVENT_COUNT moved by %0d, but %0d decisions left since the last poll",
+                       difference, seen));
+      end
+      $display("bench: rate poll %0d reads EVENT_COUNT %h, %0d decisions since the last poll", rate_polls,
+               count[15:0], difference);
+    end
+    poll_count = count;
+    poll_decisions = decisions;
+    poll_resets = core_resets;
+    rate_polls++;
+  endtask
+
+  // Read the template events of the full-length run, one per opening word
+  task automatic load_templates(input string path);
+    int file;
+    int fields;
+    string line;
+    string command;
+    int word_cycle;
+    int valid;
+    int first;
+    int last_of;
+    int start;
+    logic [15:0] event_number;
+    logic [63:0] data;
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      fail($sformatf("cannot open %s", path));
+      finish_run();
+    end
+    while ($fgets(line, file)) begin
+      if (line.len() == 0 || line.substr(0, 0) == "#") begin
+        continue;
+      end
+      fields = $sscanf(line, "%s", command);
+      if (command == "end") begin
+        break;
+      end else if (command == "segment") begin
+        continue;
+      end
+      fields = $sscanf(line, "%s %d %d %d %h %h %d", command, word_cycle, valid, first, event_number, data, last_of);
+      if (command != "word" || fields != 7 || valid != 1 || (first == 0 && templates == 0)
+          || (first == 1 && templates >= MAX_TEMPLATES)) begin
+        fail($sformatf("unreadable template line in %s: %s", path, line));
+        finish_run();
+      end
+      if (first == 1) begin
+        if (expected_event[templates] !== event_number) begin
+          fail($sformatf("template %0d is event %h, but its decision is for %h", templates, event_number,
+                         expected_event[templates]));
+        end
+        template_words[templates] = 0;
+        start = word_cycle;
+        templates++;
+      end
+      if (template_words[templates - 1] >= MAX_TEMPLATE_WORDS || word_cycle - start >= WRAP_SPACING) begin
+        fail($sformatf("template %0d does not fit its slot at: %s", templates - 1, line));
+        finish_run();
+      end
+      template_offset[templates - 1][template_words[templates - 1]] = word_cycle - start;
+      template_data[templates - 1][template_words[templates - 1]] = data;
+      template_words[templates - 1]++;
+    end
+    $fclose(file);
+    if (templates == 0 || templates != expected_count) begin
+      fail($sformatf("%0d templates in %s for %0d decisions", templates, path, expected_count));
+      finish_run();
+    end
+  endtask
+
+  // Send events made from the templates, one every WRAP_SPACING cycles, numbered in order
+  task automatic play_wrap(input int count);
+    int template_index;
+    int word;
+    logic [15:0] number;
+    repeat (count) begin
+      template_index = wrap_sent % templates;
+      number = 16'(wrap_sent);
+      word = 0;
+      for (int slot = 0; slot < WRAP_SPACING; slot++) begin
+        core_edge();
+        #(OBJECT_DRIVE_NS - 0.001);
+        if (word < template_words[template_index] && template_offset[template_index][word] == slot) begin
+          obj_valid = 1;
+          obj_first = (word == 0);
+          obj_event = number;
+          obj_data = template_data[template_index][word];
+          if (word == 0) begin
+            wrap_sent++;
+          end
+          word++;
+          if (word == template_words[template_index]) begin
+            last_word_cycle[number] = cycle;
+          end
+        end else begin
+          obj_valid = 0;
+          obj_first = 0;
+        end
+      end
+    end
+    core_edge();
+    #(OBJECT_DRIVE_NS - 0.001);
+    obj_valid = 0;
+    obj_first = 0;
+  endtask
+
+  // Full-length run: more than 65,536 decisions, polled in pauses. EVENT_COUNT
+  // must read the decisions modulo 2^16 while SHORT_COUNT, which every one of
+  // these short events adds to, stops at 0xFFFF.
+  task automatic run_event_wrap();
+    int events;
+    int waited;
+    real wrap_cycles;
+    wrap_mode = 1;
+    load_templates({case_path, ".objects"});
+    run_control({case_path, ".control"});
+    events = 0;
+    foreach (wrap_blocks[block]) begin
+      events += wrap_blocks[block];
+    end
+    wrap_cycles = real'(events) * WRAP_SPACING + WRAP_BLOCKS * 400;
+    watchdog_us += int'(1.25 * wrap_cycles * core_period_ns / 1000.0);
+    $display("bench: %0d events from %0d templates, watchdog %0d us", events, templates, watchdog_us);
+    foreach (wrap_blocks[block]) begin
+      play_wrap(wrap_blocks[block]);
+      waited = 0;
+      while (wrap_next < wrap_sent) begin
+        core_edge();
+        waited++;
+        if (waited > WRAP_SETTLE_CYCLES) begin
+          fail($sformatf("%0d decisions missing after block %0d", wrap_sent - wrap_next, block));
+          finish_run();
+        end
+      end
+      repeat (8) core_edge();
+      rate_poll(1, wrap_next);
+      check_counter(SHORT_COUNT_ADDRESS, wrap_next, 0);
+      check_counter(DROP_COUNT_ADDRESS, 0, 0);
+      check_counter(STRAY_COUNT_ADDRESS, 0, 0);
+    end
+
+    // The templates' decisions were checked in order, so none is left for the report
+    expected_next = expected_count;
+    $display("bench: the full-length run ends in core cycle %0d, %0d decisions after its first poll", cycle,
+             wrap_next);
+  endtask
+
   // Expected decisions
   task automatic load_expected(input string path);
     int file;
@@ -1103,6 +1367,11 @@ module hodder_gtl_tb;
             end
           end
         end
+        "rate_poll": begin
+          fields = $sscanf(line, "%s %d %h", command, number, value);
+          settle_optional();
+          rate_poll(number[0], value + optional_decided);
+        end
         "write_when_stopped": begin
           fields = $sscanf(line, "%s %h %h", command, address, value);
           write_when_stopped(address[15:0], value);
@@ -1321,14 +1590,21 @@ module hodder_gtl_tb;
     units = data[7:0];
     version = data[15:8];
     $display("bench: NUM_UNITS %0d, version %0d", units, version);
-    if (version != 1 || (units != 12 && units != 16 && units != 20)) begin
+    if (version != VERSION || (units != 12 && units != 16 && units != 20)) begin
       fail($sformatf("INFO reads %h: no cases for this build", data));
       finish_run();
     end
-    case_path = $sformatf("tests/cases/u%0d/%s", units, test_name);
+    case_path = $sformatf("%s/u%0d/%s", CASES_ROOT, units, test_name);
     load_expected({case_path, ".decisions"});
     $display("bench: %0d expected decisions from %s.decisions", expected_count, case_path);
 
+    // The full-length run makes its own events
+    if (test_name == "event_wrap") begin
+      run_event_wrap();
+      report();
+      finish_run();
+    end
+
     // Run both streams, then let the last decisions out
     streams_request = 1;
     wait (objects_done && control_done);
