diff -ruN a/tb/decap_slice_tb.sv b/tb/decap_slice_tb.sv
--- a/tb/decap_slice_tb.sv
+++ b/tb/decap_slice_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [11:0] ADDR_DESC_LO = 12'h010;
   localparam logic [11:0] ADDR_DESC_HI = 12'h014;
   localparam logic [11:0] ADDR_DESC_WRITE = 12'h018;
+  localparam logic [11:0] ADDR_KEY_FIELDS = 12'h020;
   localparam logic [11:0] ADDR_CLASS = 12'h040;
   localparam logic [11:0] ADDR_WINDOWS = 12'h100;
   localparam logic [11:0] ADDR_RECORDS = 12'h104;
@@ -18,7 +19,11 @@
   localparam logic [11:0] ADDR_STALLS = 12'h10C;
 
   localparam logic [31:0] CLASS_MASK = 32'h0F3F_FFFF;
-  localparam logic [31:0] ID_FIXED = 32'h0001_1000;
+  localparam logic [31:0] ID_FIXED = 32'h0002_1000;
+  localparam logic [31:0] KEY_MASK = 32'h0000_1F3F;
+  localparam logic [15:0] KEY_DEFAULT = 16'h1F3F;
+  localparam logic [15:0] KEY_MAIN = 16'h103F;
+  localparam int MAX_KEYS = 16;
 
   // reserved TERMINAL and LEN_MODE codes, so that every walk reading it is flagged
   localparam logic [63:0] POISON = 64'h1800_0000_0000_E000;
@@ -106,6 +111,10 @@
   logic [7:0] window_beats [0:MAX_WINDOWS-1];
   logic [579:0] beats [0:MAX_BEATS-1];
   logic [511:0] records [0:MAX_WINDOWS-1];
+  logic [32*MAX_KEYS-1:0] window_hashes [0:MAX_WINDOWS-1];
+  logic [31:0] key_file [0:MAX_KEYS];
+  logic [15:0] key_settings [0:MAX_KEYS-1];
+  int key_count = 0;
   int window_first_beat [0:MAX_WINDOWS-1];
   int stages = 0;
   int write_total = 0;
@@ -120,6 +129,7 @@
   logic [31:0] staging_hi = '0;
 
   string test_name = "";
+  string cases_folder = "";
   int seed = 1;
   real period_ns = 0.909;
   real high_ns = 0.454;
@@ -205,6 +215,26 @@
   bit w_hold = 1'b0;
   bit core_b_forbidden = 1'b0;
   event write_accepted_event;
+  logic [11:0] axil_write_address = '0;
+  logic [31:0] axil_write_data = '0;
+  logic [3:0] axil_write_strobe = '0;
+
+  // KEY_FIELDS writes in order, each with its accepting edge and the edge that first saw its response
+  logic [31:0] key_model = '0;
+  logic [15:0] key_history [$];
+  int key_accept_edge [$];
+  int key_answer_edge [$];
+  int key_floor = 0;
+  bit key_write_open = 1'b0;
+  int key_records [0:MAX_KEYS-1];
+  int key_early_records = 0;
+  int key_prompt_records = 0;
+
+  // the synchronized resets on s_axil_aclk as the flop after each synchronizer holds them, and
+  // whether both stood at the last edge
+  bit core_axil_sync_reset = 1'b1;
+  bit axil_sync_reset = 1'b1;
+  bit key_default_held = 1'b0;
 
   function automatic int unsigned next_random();
     random_state = random_state ^ (random_state << 13);
@@ -254,6 +284,15 @@
       axil_after_release = axil_after_release + 1;
     if (axil_edge && rst_n && core_axil_after_release < 1000000)
       core_axil_after_release = core_axil_after_release + 1;
+
+    // KEY_FIELDS takes its power-up value at an s_axil_aclk edge where both synchronized resets stand
+    if (axil_edge) begin
+      if (core_axil_sync_reset && axil_sync_reset && !key_default_held)
+        reset_key_model();
+      key_default_held = core_axil_sync_reset && axil_sync_reset;
+      core_axil_sync_reset = !rst_n || core_axil_after_release < release_edges;
+      axil_sync_reset = !s_axil_aresetn || axil_after_release < release_edges;
+    end
     stream_accepted = s_axis_tvalid && s_axis_tready;
     if (!checks_on)
       return;
@@ -344,13 +383,14 @@
     end
     window = expected_window.pop_front();
     accept = expected_accept.pop_front();
-    if (m_axis_tdata !== records[window]) begin
+    if (m_axis_tdata[511:32] !== records[window][511:32]) begin
       $display("window %0d: record mismatch", window);
-      $display("  expected %h", records[window]);
+      $display("  expected %h", {records[window][511:32], required_hash(window, accept)});
       $display("  actual   %h", m_axis_tdata);
-      $display("  differ   %h", records[window] ^ m_axis_tdata);
+      $display("  differ   %h", {records[window][511:32], required_hash(window, accept)} ^ m_axis_tdata);
       fail($sformatf("record mismatch at window %0d", window));
     end
+    check_hash(window, accept, m_axis_tdata[31:0]);
     records_count = records_count + 1;
     if (m_axis_tdata[32])
       flagged_count = flagged_count + 1;
@@ -361,6 +401,77 @@
     last_latency = head_first_valid - accept;
   endtask
 
+  // flow key settings
+  function automatic int key_column(input logic [15:0] setting);
+    for (int c = 0; c < key_count; c++)
+      if (key_settings[c] == setting)
+        return c;
+    return -1;
+  endfunction
+
+  function automatic int required_key(input int accept);
+    int required;
+    required = key_floor;
+    for (int k = key_floor; k < key_history.size(); k++)
+      if (key_answer_edge[k] >= 0 && key_answer_edge[k] <= accept)
+        required = k;
+    return required;
+  endfunction
+
+  function automatic logic [31:0] required_hash(input int window, input int accept);
+    int column;
+    column = key_column(key_history[required_key(accept)]);
+    return (column < 0) ? 32'h0 : window_hashes[window][32 * column +: 32];
+  endfunction
+
+  // the record may carry the setting in force when its last beat was accepted or a later one that was
+  // written before the record became valid, and never one older than the previous record's
+  task automatic check_hash(input int window, input int accept, input logic [31:0] hash);
+    int required;
+    int column;
+    int chosen;
+    required = required_key(accept);
+    chosen = -1;
+    for (int k = required; k < key_history.size() && chosen < 0; k++) begin
+      if (key_accept_edge[k] >= head_first_valid)
+        break;
+      column = key_column(key_history[k]);
+      if (column >= 0 && window_hashes[window][32 * column +: 32] == hash)
+        chosen = k;
+    end
+    if (chosen < 0) begin
+      $display("window %0d: HASH 0x%08h, accepted at edge %0d, record valid from edge %0d", window, hash, accept,
+               head_first_valid);
+      for (int k = key_floor; k < key_history.size(); k++) begin
+        column = key_column(key_history[k]);
+        $display("  KEY_FIELDS write %0d: 0x%04h, accepted at edge %0d, answered at edge %0d, HASH %s", k,
+                 key_history[k], key_accept_edge[k], key_answer_edge[k],
+                 (column < 0) ? "not in the case set" : $sformatf("0x%08h", window_hashes[window][32 * column +: 32]));
+      end
+      for (int c = 0; c < key_count; c++)
+        if (window_hashes[window][32 * c +: 32] == hash)
+          $display("  setting 0x%04h gives this HASH", key_settings[c]);
+      fail($sformatf("HASH mismatch at window %0d: none of the KEY_FIELDS settings allowed for it gives 0x%08h",
+                     window, hash));
+    end
+    if (chosen > required)
+      key_early_records = key_early_records + 1;
+    if (chosen == required && key_answer_edge[required] > 0 && accept >= key_answer_edge[required] &&
+        accept - key_answer_edge[required] < 4)
+      key_prompt_records = key_prompt_records + 1;
+    key_floor = chosen;
+    key_records[key_column(key_history[chosen])]++;
+  endtask
+
+  task automatic reset_key_model();
+    key_model = {16'h0, KEY_DEFAULT};
+    key_history.push_back(KEY_DEFAULT);
+    key_accept_edge.push_back(edge_count);
+    key_answer_edge.push_back(edge_count);
+    key_floor = key_history.size() - 1;
+    key_write_open = 1'b0;
+  endtask
+
   task automatic axil_monitor();
     bit aw_fire;
     bit w_fire;
@@ -403,14 +514,18 @@
       fail("s_axil_bvalid with no accepted write");
     if (b_hold && (!s_axil_bvalid || s_axil_bresp !== b_resp_held))
       fail("write response changed before it was taken");
-    if (s_axil_bvalid && write_bvalid_edge == 0)
+    if (s_axil_bvalid && write_bvalid_edge == 0) begin
       write_bvalid_edge = edge_count;
+      if (key_write_open)
+        key_answer_edge[key_answer_edge.size() - 1] = edge_count;
+    end
     if (b_fire) begin
       if (s_axil_bresp !== 2'b00)
         fail($sformatf("write response %0d, not OKAY", s_axil_bresp));
       write_aw_open = 1'b0;
       write_w_open = 1'b0;
       write_b_edge = edge_count;
+      key_write_open = 1'b0;
     end
     b_hold = s_axil_bvalid && !s_axil_bready;
     b_resp_held = s_axil_bresp;
@@ -444,15 +559,25 @@
       if (write_aw_open)
         fail("write address accepted before the previous write response was taken");
       write_aw_open = 1'b1;
+      axil_write_address = s_axil_awaddr;
     end
     if (w_fire) begin
       if (write_w_open)
         fail("write data accepted before the previous write response was taken");
       write_w_open = 1'b1;
+      axil_write_data = s_axil_wdata;
+      axil_write_strobe = s_axil_wstrb;
     end
     if ((aw_fire || w_fire) && write_aw_open && write_w_open) begin
       write_accept_edge = edge_count;
       write_bvalid_edge = 0;
+      key_write_open = {axil_write_address[11:2], 2'b00} == ADDR_KEY_FIELDS && axil_write_strobe != 4'b0000;
+      if (key_write_open) begin
+        key_model = merge_bytes(key_model, axil_write_data, axil_write_strobe) & KEY_MASK;
+        key_history.push_back(key_model[15:0]);
+        key_accept_edge.push_back(edge_count);
+        key_answer_edge.push_back(-1);
+      end
       ->write_accepted_event;
     end
   endtask
@@ -719,6 +844,35 @@
       fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", name, address, value, expected));
   endtask
 
+  // a listed setting under random strobes, with noise in the bytes left alone and in the unused bits
+  task automatic write_key_fields(input logic [15:0] setting);
+    logic [31:0] data;
+    logic [3:0] strobe;
+    if (key_column(setting) < 0)
+      fail($sformatf("KEY_FIELDS setting 0x%04h has no hashes in the case set", setting));
+    data = next_random();
+    strobe = 4'(random_below(16));
+    if (setting[7:0] != key_model[7:0])
+      strobe[0] = 1'b1;
+    if (setting[15:8] != key_model[15:8])
+      strobe[1] = 1'b1;
+    if (strobe[0])
+      data[5:0] = setting[5:0];
+    if (strobe[1])
+      data[12:8] = setting[12:8];
+    write_register(ADDR_KEY_FIELDS, data, strobe);
+    if (key_model[15:0] != setting)
+      fail($sformatf("KEY_FIELDS model holds 0x%04h after writing 0x%04h", key_model[15:0], setting));
+  endtask
+
+  function automatic logic [15:0] other_setting();
+    int column;
+    do
+      column = random_below(key_count);
+    while (key_settings[column] == key_model[15:0]);
+    return key_settings[column];
+  endfunction
+
   function automatic string counter_name(input int index);
     case (index)
       0: return "WINDOWS";
@@ -781,6 +935,24 @@
   endtask
 
   // case files
+
+  // the case sets stand in tests/cases of the tree that holds this file, so a patched copy of the
+  // tree reads its own sets from the project's root
+  function automatic string source_cases();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int i = path.len() - 1; i >= 0; i--) begin
+      if (path[i] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {path.substr(0, i), "tests/cases"};
+      end
+    end
+    return (slashes == 1) ? "tests/cases" : "../tests/cases";
+  endfunction
+
   task automatic require_file(input string path);
     int handle;
     handle = $fopen(path, "r");
@@ -793,12 +965,14 @@
   task automatic load_cases(input string set_name);
     string folder;
     int beat;
-    folder = {"tests/cases/", set_name, "/"};
+    folder = {cases_folder, "/", set_name, "/"};
     require_file({folder, "meta.hex"});
     require_file({folder, "writes.hex"});
     require_file({folder, "windows.hex"});
     require_file({folder, "beats.hex"});
     require_file({folder, "records.hex"});
+    require_file({folder, "keys.hex"});
+    require_file({folder, "hashes.hex"});
     $readmemh({folder, "meta.hex"}, meta);
     stages = int'(meta[0]);
     write_total = int'(meta[1]);
@@ -812,6 +986,22 @@
     $readmemh({folder, "windows.hex"}, window_beats, 0, window_total - 1);
     $readmemh({folder, "beats.hex"}, beats, 0, beat_total - 1);
     $readmemh({folder, "records.hex"}, records, 0, window_total - 1);
+    $readmemh({folder, "keys.hex"}, key_file);
+    key_count = int'(key_file[0]);
+    if (key_count < 2 || key_count > MAX_KEYS)
+      fail($sformatf("%skeys.hex lists %0d key settings", folder, key_count));
+    for (int c = 0; c < key_count; c++) begin
+      key_settings[c] = key_file[c + 1][15:0];
+      if ((key_file[c + 1] & ~KEY_MASK) != 0 || key_column(key_settings[c]) != c)
+        fail($sformatf("%skeys.hex: setting %0d is 0x%08h", folder, c, key_file[c + 1]));
+    end
+    if (key_settings[0] != KEY_DEFAULT)
+      fail($sformatf("%skeys.hex starts with 0x%04h, not the power-up value", folder, key_settings[0]));
+    $readmemh({folder, "hashes.hex"}, window_hashes, 0, window_total - 1);
+    for (int w = 0; w < window_total; w++)
+      if (window_hashes[w][31:0] != records[w][31:0])
+        fail($sformatf("%shashes.hex: window %0d has 0x%08h at power-up, records.hex 0x%08h", folder, w,
+                       window_hashes[w][31:0], records[w][31:0]));
 
     // beat counts and tlast must agree
     beat = 0;
@@ -858,6 +1048,7 @@
     s_axil_aresetn = 1'b0;
     axil_after_release = 0;
     axil_epoch = axil_epoch + 1;
+    key_write_open = 1'b0;
     write_aw_open = 1'b0;
     write_w_open = 1'b0;
     read_open = 1'b0;
@@ -1185,9 +1376,12 @@
     for (int p = 0; p < 3; p++)
       phase_count[p] = 0;
     queue_windows(0, window_total);
+    write_key_fields(KEY_MAIN);
 
     for (int r = 0; r < 13; r++) begin
       step = $sformatf("reset_core %0d", r);
+      if (r % 4 == 3)
+        write_key_fields(other_setting());
       wait_cycles(30 + random_below(60));
       hold_during_reset = random_below(2) == 0;
 
@@ -1271,9 +1465,14 @@
       else if (r % 2 == 0) begin
         if (r == 6)
           write_register(ADDR_CLASS, class_model[0], 4'hF);
+        else if (r % 4 == 0)
+          expect_register(ADDR_KEY_FIELDS, key_model, "KEY_FIELDS after a core reset");
         else
           check_counter(random_below(4));
       end
+      else if (r % 4 == 1) begin
+        write_key_fields(other_setting());
+      end
       else begin
         write_register(ADDR_CLASS + 12'(4 * (r % 16)), class_model[r % 16], 4'hF);
       end
@@ -1308,11 +1507,42 @@
       if (phase_count[p] < 3)
         fail($sformatf("only %0d core resets at slot phase %0d", phase_count[p], p));
     test_mode_resets();
+
+    // counters since the last reset, then overlapping resets of both domains in mid-traffic
+    step = "reset_core both";
+    check_counters();
+    if (pending_windows.size() < 200)
+      fail("too few windows left for traffic after both resets");
+    both_resets(1'b0);
+    wait_cycles(300);
     step = "reset_core drain";
     pending_windows.delete();
     wait_drain();
   endtask
 
+  // both domains in reset restore the power-up key fields, checked by an access in the first cycle after
+  task automatic both_resets(input bit together);
+    while (write_aw_open || write_w_open || read_open || s_axil_awvalid || s_axil_wvalid || s_axil_arvalid)
+      @(negedge clk);
+    wait_cycles(2 + random_below(6));
+    after_edge(0.25);
+    assert_core_reset();
+    if (!together) begin
+      repeat (1 + random_below(3)) @(posedge clk);
+      #(period_ns * 0.25);
+    end
+    assert_axil_reset();
+    repeat (3 + random_below(4)) @(posedge clk);
+    #(period_ns * 0.3);
+    release_axil_reset();
+    if (!together) begin
+      repeat (1 + random_below(3)) @(posedge clk);
+      #(period_ns * 0.3);
+    end
+    release_core_reset();
+    expect_register(ADDR_KEY_FIELDS, {16'h0, KEY_DEFAULT}, "KEY_FIELDS after both resets");
+  endtask
+
   task automatic wait_axil_idle();
     while (write_aw_open || write_w_open || read_open || s_axil_awvalid || s_axil_wvalid || s_axil_arvalid)
       @(negedge clk);
@@ -1392,13 +1622,29 @@
     gap_percent = 20;
     gap_max = 3;
     queue_windows(0, window_total);
+    write_key_fields(KEY_MAIN);
 
     for (int r = 0; r < 12; r++) begin
       step = $sformatf("reset_axil %0d", r);
       wait_cycles(20 + random_below(40));
+      if (r % 4 == 1)
+        write_key_fields(other_setting());
       kind = r % 5;
       entry = random_below(16);
-      if (kind == 0) begin
+
+      // a KEY_FIELDS write that the reset may drop, so it writes the value in force
+      if (kind == 0 && r == 10) begin
+        bready_hold = 1'b1;
+        fork
+          begin
+            bit done;
+            axil_write(ADDR_KEY_FIELDS, key_model, 4'hF, random_below(3), 0, done);
+          end
+        join_none
+        while (!s_axil_bvalid)
+          @(negedge clk);
+      end
+      else if (kind == 0) begin
         bready_hold = 1'b1;
         fork
           begin
@@ -1466,6 +1712,8 @@
       // an access in the first cycle after the release, reading a value kept through it
       if (kind == 2)
         expect_register(ADDR_DESC_HI, descriptor_model[stage][address][63:32], "DESC_HI");
+      else if (kind == 4 || r == 10)
+        expect_register(ADDR_KEY_FIELDS, key_model, "KEY_FIELDS after an AXI4-Lite reset");
       else
         expect_register(ADDR_CLASS + 12'(4 * entry), class_model[entry], "class entry");
       expect_register(ADDR_DESC_LO, staging_lo, "DESC_LO");
@@ -1474,6 +1722,13 @@
     step = "reset_axil drain";
     pending_windows.delete();
     wait_drain();
+
+    // counters of the whole run, then both domains together and traffic under the power-up key fields
+    step = "reset_axil both";
+    check_counters();
+    both_resets(1'b1);
+    queue_windows(0, 300);
+    wait_drain();
     for (int i = 0; i < 16; i++)
       expect_register(ADDR_CLASS + 12'(4 * i), class_model[i], "class entry");
   endtask
@@ -1592,7 +1847,7 @@
     unmapped[0] = 12'h008;
     unmapped[1] = 12'h00C;
     unmapped[2] = 12'h01C;
-    unmapped[3] = 12'h020;
+    unmapped[3] = 12'h024;
     unmapped[4] = 12'h03C;
     unmapped[5] = 12'h080;
     unmapped[6] = 12'h0FC;
@@ -1615,6 +1870,7 @@
     expect_register(ADDR_ID, {ID_FIXED[31:8], 8'(stages)}, "ID after a write");
     for (int i = 0; i < 16; i++)
       expect_register(ADDR_CLASS + 12'(4 * i), class_model[i], "class entry after unmapped writes");
+    expect_register(ADDR_KEY_FIELDS, 32'h0000_1F3F, "KEY_FIELDS after unmapped writes");
     check_counters();
 
     // byte strobes on the staging registers
@@ -1626,6 +1882,34 @@
     write_register(ADDR_DESC_HI, 32'h0102_0304, 4'b1010);
     expect_register(ADDR_DESC_HI, 32'h0165_0321, "DESC_HI after a partial write");
 
+    // unused bits and byte strobes of KEY_FIELDS
+    step = "registers key fields";
+    expect_register(ADDR_KEY_FIELDS, 32'h0000_1F3F, "KEY_FIELDS at power-up");
+    expect_register(ADDR_KEY_FIELDS | 12'h003, 32'h0000_1F3F, "KEY_FIELDS with address bits 1:0 set");
+    write_register(ADDR_KEY_FIELDS, 32'h0, 4'hF);
+    expect_register(ADDR_KEY_FIELDS, 32'h0, "KEY_FIELDS written with zeros");
+    write_register(ADDR_KEY_FIELDS | 12'h002, 32'hFFFF_FFFF, 4'hF);
+    expect_register(ADDR_KEY_FIELDS, 32'h0000_1F3F, "KEY_FIELDS written with ones");
+    write_register(ADDR_KEY_FIELDS, 32'h0, 4'b0001);
+    expect_register(ADDR_KEY_FIELDS, 32'h0000_1F00, "KEY_FIELDS after clearing byte 0");
+    write_register(ADDR_KEY_FIELDS, 32'h0, 4'b1100);
+    expect_register(ADDR_KEY_FIELDS, 32'h0000_1F00, "KEY_FIELDS after a write to bytes 3 and 2");
+    write_register(ADDR_KEY_FIELDS, 32'h0, 4'b0000);
+    expect_register(ADDR_KEY_FIELDS, 32'h0000_1F00, "KEY_FIELDS after a write with no strobe");
+    write_register(ADDR_KEY_FIELDS, 32'hA5A5_A5A5, 4'b0011);
+    expect_register(ADDR_KEY_FIELDS, 32'h0000_0525, "KEY_FIELDS after a write of 0xA5A5A5A5");
+    write_register(ADDR_KEY_FIELDS, 32'h5A5A_5A5A, 4'b0010);
+    expect_register(ADDR_KEY_FIELDS, 32'h0000_1A25, "KEY_FIELDS after a write of byte 1");
+    write_register(ADDR_KEY_FIELDS, 32'hFFFF_E0DA, 4'b0111);
+    expect_register(ADDR_KEY_FIELDS, 32'h0000_001A, "KEY_FIELDS after a write of unused bits");
+    write_register(ADDR_KEY_FIELDS, 32'hFFFF_FFFF, 4'b1110);
+    expect_register(ADDR_KEY_FIELDS, 32'h0000_1F1A, "KEY_FIELDS after a write of bytes 3 to 1");
+    expect_register(ADDR_ID, {ID_FIXED[31:8], 8'(stages)}, "ID after KEY_FIELDS writes");
+    for (int i = 0; i < 10; i++)
+      expect_register(unmapped[i], 32'h0, "unmapped address after KEY_FIELDS writes");
+    if (key_model !== 32'h0000_1F1A)
+      fail($sformatf("KEY_FIELDS model holds 0x%08h after the strobe writes", key_model));
+
     // byte strobes and reserved bits on every class entry, then its own value again
     for (entry = 0; entry < 16; entry++) begin
       old_value = class_model[entry];
@@ -1721,6 +2005,7 @@
       write_register(ADDR_DESC_WRITE, {20'h0, 4'h1, 1'b0, 7'(a)}, 4'h0);
     end
     step = "registers traffic after stage 0";
+    write_key_fields(KEY_MAIN);
     run_traffic_with_reads();
 
     // poison every stage one at a time, then restore all of them with bit 15
@@ -1742,9 +2027,188 @@
     if (equal_count == 0)
       fail("the program has no descriptor that is equal in every stage, so broadcast is untested");
     step = "registers traffic after broadcast";
+    write_key_fields(other_setting());
+    expect_register(ADDR_KEY_FIELDS, key_model, "KEY_FIELDS");
     run_traffic_with_reads();
   endtask
 
+  // every setting in turn with traffic flowing, then writes while records wait in the output buffer
+  task automatic test_keys();
+    int queued;
+    int pass_end;
+    int filler;
+    int held_records;
+    int early;
+    step = "keys settings";
+    ready_low_percent = 10;
+    gap_percent = 20;
+    gap_max = 3;
+    beat_gap_percent = 10;
+    queued = 0;
+    pass_end = 0;
+
+    // a whole pass under each setting, and windows of the set around each write
+    for (int i = 0; i <= key_count; i++) begin
+      if (i > 0) begin
+        step = $sformatf("keys setting 0x%04h", key_settings[i % key_count]);
+        while (records_total < pass_end)
+          @(negedge clk);
+        if (pending_windows.size() == 0 && expected_window.size() == 0)
+          fail("no traffic at the KEY_FIELDS write");
+        write_key_fields(key_settings[i % key_count]);
+      end
+      queue_windows(0, window_total);
+      queued = queued + window_total;
+      pass_end = queued;
+      filler = 60 + random_below(40);
+      queue_windows(random_below(window_total), filler);
+      queued = queued + filler;
+    end
+    wait_drain();
+    for (int c = 0; c < key_count; c++)
+      if (key_records[c] < window_total)
+        fail($sformatf("only %0d records checked under KEY_FIELDS 0x%04h", key_records[c], key_settings[c]));
+
+    // output held across each write
+    early = key_early_records;
+    for (int t = 0; t < 12; t++) begin
+      step = $sformatf("keys stalled output %0d", t);
+      queue_windows(random_below(window_total), 120);
+      wait_cycles(10 + random_below(40));
+      m_hold_low = 1'b1;
+      while (!m_axis_tvalid)
+        @(negedge clk);
+      wait_cycles((t % 3 == 0) ? 100 + random_below(100) : 2 + random_below(30));
+      held_records = records_total;
+      write_key_fields(other_setting());
+      wait_cycles(random_below(30));
+      if (records_total != held_records || !m_axis_tvalid)
+        fail("a record was taken while m_axis_tready was held low");
+      m_hold_low = 1'b0;
+    end
+    wait_drain();
+
+    // sparse windows, so that each write meets records with little wait in the FIFO
+    step = "keys sparse traffic";
+    ready_low_percent = 0;
+    gap_percent = 80;
+    gap_max = 8;
+    beat_gap_percent = 0;
+    for (int t = 0; t < 40; t++) begin
+      queue_windows(random_below(window_total), 8 + random_below(8));
+      wait_cycles(random_below(40));
+      write_key_fields(other_setting());
+    end
+    wait_drain();
+    $display("keys: %0d records, %0d with a KEY_FIELDS setting not yet in force (%0d with the output held), %0d within 3 cycles after a response",
+             records_total, key_early_records, key_early_records - early, key_prompt_records);
+    close_resets();
+  endtask
+
+  task automatic quarter_after(input int edges);
+    if (edges > 0) begin
+      repeat (edges) @(posedge clk);
+      #(period_ns * 0.25);
+    end
+  endtask
+
+  // one reset released within a few cycles of the other's assertion, in both orders and at both phases
+  // of s_axil_aclk, with a setting other than the power-up value in force
+  task automatic close_resets();
+    bit core_first;
+    bit aclk_phase;
+    int spacing;
+    int taken;
+    int kept;
+    logic [15:0] setting;
+    logic [31:0] value;
+    string order;
+    string outcomes [0:1][0:1];
+    ready_low_percent = 10;
+    gap_percent = 30;
+    gap_max = 4;
+    beat_gap_percent = 0;
+    taken = 0;
+    kept = 0;
+    outcomes = '{'{"", ""}, '{"", ""}};
+    for (int t = 0; t < 68; t++) begin
+      core_first = t % 2 == 0;
+      spacing = t / 2 % 17 - 8;
+      aclk_phase = 1'(t / 34);
+      order = core_first ? "rst_n" : "s_axil_aresetn";
+      step = $sformatf("keys close resets %0d, %s first, released %0d cycles after the other falls", t, order,
+                       spacing);
+      if (key_model[15:0] == KEY_DEFAULT)
+        write_key_fields(other_setting());
+      setting = key_model[15:0];
+      queue_windows(random_below(window_total), 10);
+      wait_cycles(5 + random_below(20));
+      wait_axil_idle();
+
+      // every change at a quarter period after a rising edge of clk, so that spacings are whole cycles
+      do
+        @(posedge clk);
+      while (s_axil_aclk != aclk_phase);
+      #(period_ns * 0.25);
+      if (core_first)
+        assert_core_reset();
+      else
+        assert_axil_reset();
+      quarter_after(2 + 2 * random_below(2));
+      if (spacing < 0) begin
+        if (core_first)
+          release_core_reset();
+        else
+          release_axil_reset();
+        quarter_after(-spacing);
+      end
+      if (core_first)
+        assert_axil_reset();
+      else
+        assert_core_reset();
+      if (spacing >= 0) begin
+        quarter_after(spacing);
+        if (core_first)
+          release_core_reset();
+        else
+          release_axil_reset();
+      end
+      quarter_after(3 + random_below(3));
+      if (core_first)
+        release_axil_reset();
+      else
+        release_core_reset();
+
+      // the read is accepted after the last edge at which both synchronized resets can stand, so the
+      // expected value is taken once it completes
+      read_register(ADDR_KEY_FIELDS, value);
+      if (value !== key_model)
+        fail($sformatf("KEY_FIELDS reads 0x%08h after resets close together, expected 0x%08h", value, key_model));
+
+      // overlapping inputs always restore the power-up value, and a gap of three s_axil_aclk cycles never
+      if (spacing >= 0 && key_model[15:0] != KEY_DEFAULT)
+        fail("the reset model kept KEY_FIELDS through overlapping resets");
+      if (spacing <= -6 && key_model[15:0] != setting)
+        fail("the reset model restored KEY_FIELDS after resets three s_axil_aclk cycles apart");
+      if (key_model[15:0] == setting) begin
+        kept++;
+        outcomes[t / 34][t % 2] = {outcomes[t / 34][t % 2], "k"};
+      end
+      else begin
+        taken++;
+        outcomes[t / 34][t % 2] = {outcomes[t / 34][t % 2], "P"};
+      end
+      wait_drain();
+    end
+    $display("keys close resets: KEY_FIELDS took 0x%04h in %0d trials (P) and kept its setting in %0d (k)", KEY_DEFAULT,
+             taken, kept);
+    for (int p = 0; p < 2; p++)
+      $display("  spacing -8 to 8, first release after a rising edge of clk %s one of s_axil_aclk: rst_n first %s, s_axil_aresetn first %s",
+               (p == 0) ? "without" : "with", outcomes[p][0], outcomes[p][1]);
+    if (taken == 0 || kept == 0)
+      fail("resets close together never straddle the point where KEY_FIELDS takes its power-up value");
+  endtask
+
   // every rotation of the class table gives the records of the set, because no two of its live entries
   // match one field and an entry of class 0 never matches
   task automatic test_classes();
@@ -1788,6 +2252,9 @@
   initial begin
     for (int i = 0; i < 16; i++)
       class_model[i] = '0;
+    for (int c = 0; c < MAX_KEYS; c++)
+      key_records[c] = 0;
+    reset_key_model();
     for (int s = 1; s <= MAX_STAGES; s++)
       for (int a = 0; a < 128; a++) begin
         descriptor_model[s][a] = '0;
@@ -1801,6 +2268,8 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("cases=%s", cases_folder))
+      cases_folder = source_cases();
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
     for (int i = 0; i < test_name.len(); i++)
       random_state = random_state * 31 + 32'(test_name[i]);
@@ -1817,6 +2286,7 @@
       "reset_core": load_cases("workload");
       "reset_axil": load_cases("workload");
       "registers": load_cases("directed");
+      "keys": load_cases("keys");
       "classes": load_cases("classes");
       default: fail($sformatf("unknown test %s", test_name));
     endcase
@@ -1825,6 +2295,8 @@
       edge_limit = edge_limit + 40 * window_total;
     if (test_name == "registers")
       edge_limit = edge_limit + 30000;
+    if (test_name == "keys")
+      edge_limit = edge_limit + 12 * (key_count + 8) * window_total + 68 * 300;
     if (test_name == "bursts")
       edge_limit = edge_limit + 8000;
     if (test_name == "classes")
@@ -1866,6 +2338,7 @@
       "reset_core": test_reset_core();
       "reset_axil": test_reset_axil();
       "registers": test_registers();
+      "keys": test_keys();
       "classes": test_classes();
       default: ;
     endcase
