diff -ruN a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -5,6 +5,7 @@
   input  logic                           core_reset,
   input  logic                           axil_clk,
   input  logic                           axil_reset,
+  input  logic                           core_axil_reset,
   input  logic                           scan_en,
   input  logic [11:2]                    s_axil_awaddr,
   input  logic                           s_axil_awvalid,
@@ -31,6 +32,8 @@
   output logic [STAGES-1:0]              desc_we,
   output logic [6:0]                     desc_addr,
   output logic [63:0]                    desc_wdata,
+  output logic [5:0]                     key_field_mask,
+  output logic [4:0]                     key_kind_mask,
   input  logic                           window_accepted,
   input  logic                           record_taken,
   input  logic                           record_flagged,
@@ -42,11 +45,12 @@
   localparam logic [9:0] ADDRESS_DESC_LO = 10'h004;
   localparam logic [9:0] ADDRESS_DESC_HI = 10'h005;
   localparam logic [9:0] ADDRESS_DESC_WRITE = 10'h006;
+  localparam logic [9:0] ADDRESS_KEY_FIELDS = 10'h008;
   localparam logic [9:0] ADDRESS_WINDOWS = 10'h040;
   localparam logic [9:0] ADDRESS_RECORDS = 10'h041;
   localparam logic [9:0] ADDRESS_FLAGGED = 10'h042;
   localparam logic [9:0] ADDRESS_STALLS = 10'h043;
-  localparam logic [15:0] VERSION = 16'h0001;
+  localparam logic [15:0] VERSION = 16'h0002;
 
   logic              address_held;
   logic [11:2]       address_q;
@@ -71,6 +75,13 @@
   logic [6:0]        desc_request_address;
   logic              desc_pending;
 
+  logic              key_default;
+  logic              key_write;
+  logic              key_field_load;
+  logic              key_field_clk;
+  logic              key_kind_load;
+  logic              key_kind_clk;
+
   logic [1:0]        phase;
   logic              desc_write;
   logic              desc_done;
@@ -155,6 +166,36 @@
     end
   end
 
+  // flow key selection
+  // it takes its default only while both resets are asserted, because the flow
+  // table outside is not cleared by either reset alone and cannot mix two keys
+  assign key_default = axil_reset && core_axil_reset;
+  assign key_write = write_fire && write_address == ADDRESS_KEY_FIELDS;
+  assign key_field_load = key_default || (key_write && write_strobe[0]);
+  assign key_kind_load = key_default || (key_write && write_strobe[1]);
+
+  clock_gate u_key_field_gate (
+    .clk(axil_clk),
+    .enable(key_field_load),
+    .test_enable(scan_en),
+    .gated_clk(key_field_clk)
+  );
+
+  always_ff @(posedge key_field_clk) begin
+    key_field_mask <= key_default ? 6'h3F : write_data[5:0];
+  end
+
+  clock_gate u_key_kind_gate (
+    .clk(axil_clk),
+    .enable(key_kind_load),
+    .test_enable(scan_en),
+    .gated_clk(key_kind_clk)
+  );
+
+  always_ff @(posedge key_kind_clk) begin
+    key_kind_mask <= key_default ? 5'h1F : write_data[12:8];
+  end
+
   // descriptor write request
   always_comb begin
     for (int stage = 0; stage < STAGES; stage++)
@@ -258,6 +299,7 @@
         ADDRESS_STATUS: read_value = {31'd0, desc_pending};
         ADDRESS_DESC_LO: read_value = desc_lo;
         ADDRESS_DESC_HI: read_value = desc_hi;
+        ADDRESS_KEY_FIELDS: read_value = {19'd0, key_kind_mask, 2'd0, key_field_mask};
         ADDRESS_WINDOWS: read_value = windows_count;
         ADDRESS_RECORDS: read_value = records_count;
         ADDRESS_FLAGGED: read_value = flagged_count;
diff -ruN a/rtl/decap_slice.sv b/rtl/decap_slice.sv
--- a/rtl/decap_slice.sv
+++ b/rtl/decap_slice.sv
@@ -67,6 +67,8 @@
   logic [STAGES-1:0] desc_we;
   logic [6:0] desc_addr;
   logic [63:0] desc_wdata;
+  logic [5:0] key_field_mask;
+  logic [4:0] key_kind_mask;
 
   decap_pkg::walk_t walk [STAGES + 1];
   logic [1023:0] window [STAGES + 1];
@@ -210,6 +212,8 @@
     .reset(core_reset),
     .scan_en(scan_en),
     .extract_in(extract),
+    .key_field_mask(key_field_mask),
+    .key_kind_mask(key_kind_mask),
     .record(record),
     .record_valid(record_valid)
   );
@@ -237,6 +241,7 @@
     .core_reset(core_reset),
     .axil_clk(s_axil_aclk),
     .axil_reset(axil_reset),
+    .core_axil_reset(core_axil_reset),
     .scan_en(scan_en),
     .s_axil_awaddr(s_axil_awaddr[11:2]),
     .s_axil_awvalid(s_axil_awvalid && access_ready),
@@ -263,6 +268,8 @@
     .desc_we(desc_we),
     .desc_addr(desc_addr),
     .desc_wdata(desc_wdata),
+    .key_field_mask(key_field_mask),
+    .key_kind_mask(key_kind_mask),
     .window_accepted(window_accepted),
     .record_taken(record_taken),
     .record_flagged(record_flagged),
diff -ruN a/rtl/flow_hash.sv b/rtl/flow_hash.sv
--- a/rtl/flow_hash.sv
+++ b/rtl/flow_hash.sv
@@ -3,6 +3,8 @@
   input  logic reset,
   input  logic scan_en,
   input  decap_pkg::extract_t extract_in,
+  input  logic [5:0] key_field_mask,
+  input  logic [4:0] key_kind_mask,
   output logic [511:0] record,
   output logic record_valid
 );
@@ -42,6 +44,9 @@
   logic key_clock;
   logic valid_q;
   extract_t extract_q;
+  logic [7:0] kind_select;
+  extract_t masked_in;
+  extract_t record_fields_q;
 
   // slot phase
   always_ff @(posedge clk) begin
@@ -68,8 +73,40 @@
     .gated_clk(key_clock)
   );
 
+  // key selection, applied as the key is loaded
+  // the key register holds the selected fields, so the trees see no added gate, and
+  // a copy of the fields as they came holds them for the record
+  assign kind_select = {2'b00, key_kind_mask, 1'b0};
+
+  always_comb begin
+    masked_in = extract_in;
+    if (!key_field_mask[0])
+      masked_in.source_address = '0;
+    if (!key_field_mask[1])
+      masked_in.destination_address = '0;
+    if (!key_field_mask[2])
+      masked_in.source_port = '0;
+    if (!key_field_mask[3])
+      masked_in.destination_port = '0;
+    if (!key_field_mask[4])
+      masked_in.protocol = '0;
+    if (!key_field_mask[5]) begin
+      masked_in.ipv6 = 1'b0;
+      masked_in.esp = 1'b0;
+      masked_in.fragment = 1'b0;
+      masked_in.depth = '0;
+    end
+    for (int slot = 0; slot < 3; slot++) begin
+      if (!kind_select[extract_in.id_kind[slot]]) begin
+        masked_in.id[slot] = '0;
+        masked_in.id_kind[slot] = '0;
+      end
+    end
+  end
+
   always_ff @(posedge key_clock) begin
-    extract_q <= extract_in;
+    extract_q <= masked_in;
+    record_fields_q <= extract_in;
   end
 
   // key, byte 0 first
@@ -111,25 +148,25 @@
     record[32] = extract_q.flag;
     record[33] = extract_q.tuple;
     record[34] = extract_q.ports;
-    record[35] = extract_q.ipv6;
-    record[36] = extract_q.esp;
-    record[37] = extract_q.fragment;
+    record[35] = record_fields_q.ipv6;
+    record[36] = record_fields_q.esp;
+    record[37] = record_fields_q.fragment;
     record[38] = extract_q.id_overflow;
     record[39] = extract_q.capture_port;
     record[43:40] = extract_q.reason;
-    record[47:44] = extract_q.depth;
-    record[55:48] = extract_q.protocol;
+    record[47:44] = record_fields_q.depth;
+    record[55:48] = record_fields_q.protocol;
     record[63:56] = extract_q.length;
-    record[191:64] = extract_q.source_address;
-    record[319:192] = extract_q.destination_address;
-    record[335:320] = extract_q.source_port;
-    record[351:336] = extract_q.destination_port;
-    record[383:352] = extract_q.id[0];
-    record[415:384] = extract_q.id[1];
-    record[447:416] = extract_q.id[2];
-    record[450:448] = extract_q.id_kind[0];
-    record[454:452] = extract_q.id_kind[1];
-    record[458:456] = extract_q.id_kind[2];
+    record[191:64] = record_fields_q.source_address;
+    record[319:192] = record_fields_q.destination_address;
+    record[335:320] = record_fields_q.source_port;
+    record[351:336] = record_fields_q.destination_port;
+    record[383:352] = record_fields_q.id[0];
+    record[415:384] = record_fields_q.id[1];
+    record[447:416] = record_fields_q.id[2];
+    record[450:448] = record_fields_q.id_kind[0];
+    record[454:452] = record_fields_q.id_kind[1];
+    record[458:456] = record_fields_q.id_kind[2];
     record[471:464] = extract_q.ip_offset;
     record[479:472] = extract_q.l4_offset;
   end
