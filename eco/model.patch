diff -ruN a/model/decap_model.py b/model/decap_model.py
--- a/model/decap_model.py
+++ b/model/decap_model.py
@@ -22,6 +22,17 @@
 ID_MPLS = 4
 ID_SPI = 5
 
+# flow key selection, KEY_FIELDS register bits
+KEY_SRC_ADDR = 0
+KEY_DST_ADDR = 1
+KEY_SRC_PORT = 2
+KEY_DST_PORT = 3
+KEY_PROTOCOL = 4
+KEY_DEPTH_TAG = 5
+KEY_FIELDS_MASK = 0x1F3F
+KEY_FIELDS_DEFAULT = 0x1F3F
+KEY_BYTES = 52
+
 # reasons
 REASON_OVERLONG = 1
 REASON_ETHERTYPE = 2
@@ -403,7 +414,7 @@
     return fields
 
 
-def flow_key(fields):
+def flow_key(fields, key_fields=KEY_FIELDS_DEFAULT):
     key = bytearray()
     key += fields.get("SRC_ADDR", 0).to_bytes(16, "big")
     key += fields.get("DST_ADDR", 0).to_bytes(16, "big")
@@ -416,10 +427,36 @@
         key += fields.get(f"ID{slot}", 0).to_bytes(4, "big")
     key.append((fields.get("ID0_KIND", 0) << 4) | fields.get("ID1_KIND", 0))
     key.append(fields.get("ID2_KIND", 0) << 4)
-    return bytes(key)
+    mask = key_mask(fields, key_fields)
+    return bytes(value & keep for value, keep in zip(key, mask))
+
+
+# the mask works per bit, because the kinds of two slots share byte 50
+def key_mask(fields, key_fields):
+    key_fields &= KEY_FIELDS_MASK
+    mask = bytearray(KEY_BYTES)
+    spans = {KEY_SRC_ADDR: range(0, 16), KEY_DST_ADDR: range(16, 32), KEY_SRC_PORT: range(32, 34),
+             KEY_DST_PORT: range(34, 36), KEY_PROTOCOL: range(36, 37), KEY_DEPTH_TAG: range(37, 38)}
+    for bit, span in spans.items():
+        if (key_fields >> bit) & 1:
+            for place in span:
+                mask[place] = 0xFF
+    kind_bits = {0: (50, 0x70), 1: (50, 0x07), 2: (51, 0x70)}
+    for slot in range(3):
+        kind = fields.get(f"ID{slot}_KIND", 0)
+        if ID_VNI <= kind <= ID_SPI and (key_fields >> (7 + kind)) & 1:
+            for place in range(38 + 4 * slot, 42 + 4 * slot):
+                mask[place] = 0xFF
+            place, bits = kind_bits[slot]
+            mask[place] |= bits
+    return bytes(mask)
+
 
+def record_hash(fields, key_fields=KEY_FIELDS_DEFAULT):
+    return zlib.crc32(flow_key(fields, key_fields)) & 0xFFFFFFFF
 
-def model_record(beats, table, descriptors, stages):
+
+def model_fields(beats, table, descriptors, stages):
     if not beats:
         raise ValueError("a window has at least one beat")
     if len(descriptors) < stages:
@@ -446,5 +483,10 @@
     fields["FLAG"] = int(walk.reason != 0)
     fields["CAPTURE_PORT"] = beats[0]["tuser"] & 1
     fields["LENGTH"] = valid_length
-    fields["HASH"] = zlib.crc32(flow_key(fields)) & 0xFFFFFFFF
+    return fields
+
+
+def model_record(beats, table, descriptors, stages, key_fields=KEY_FIELDS_DEFAULT):
+    fields = model_fields(beats, table, descriptors, stages)
+    fields["HASH"] = record_hash(fields, key_fields)
     return pack(fields, RECORD_FIELDS)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,10 +6,17 @@
 import decap_model
 import program
 import stack_flow
-from decap_model import (DESCRIPTOR_FIELDS, KIND_ETHERTYPE, KIND_GTPU_EXT, KIND_IP, KIND_IP_INNER, KIND_UDP_DST,
-                         KIND_UDP_SRC, decode_record, model_record, unpack, window_data)
-
-SETS = ("directed", "workload", "depth", "bursts", "random1", "random2", "malformed")
+from decap_model import (DESCRIPTOR_FIELDS, KEY_FIELDS_DEFAULT, KIND_ETHERTYPE, KIND_GTPU_EXT, KIND_IP,
+                         KIND_IP_INNER, KIND_UDP_DST, KIND_UDP_SRC, decode_record, flow_key, model_fields,
+                         model_record, pack, record_hash, unpack, window_data)
+
+SETS = ("directed", "workload", "depth", "bursts", "random1", "random2", "malformed", "keys")
+
+# key settings with hashes in every case set, the power-up value first
+KEY_MAIN = 0x103F
+KEY_FIELD_BITS = (0, 1, 2, 3, 4, 5, 8, 9, 10, 11, 12)
+KEY_SETTINGS = ([KEY_FIELDS_DEFAULT, KEY_MAIN] + [KEY_FIELDS_DEFAULT & ~(1 << bit) for bit in KEY_FIELD_BITS]
+                + [0x0000, 0x152A, 0x0A15])
 
 ETHERTYPES = {"ipv4": 0x0800, "ipv6": 0x86DD, "mpls": 0x8847, "eth": 0x6558}
 IP_PROTOCOLS = {"udp": 17, "tcp": 6, "icmp": 1, "icmp6": 58, "gre": 47, "hbh": 0,
@@ -412,6 +419,9 @@
         loaded = loaded or self.program
         return model_record(beats, loaded.table, loaded.memories, self.stages)
 
+    def details(self, beats):
+        return model_fields(beats, self.program.table, self.program.memories, self.stages)
+
     # windows are chosen with the source program, so that a faulty derived program cannot hide its errors
     def fields(self, beats):
         return decode_record(self.record(beats, self.reference))
@@ -1494,6 +1504,94 @@
     return cases
 
 
+# flow key settings
+
+def keys_set(stages):
+    cases = CaseSet("keys", stages)
+    add = cases.add
+    body = bytes(range(64))
+    for label, beats in directed_set(stages).cases:
+        add(label, beats)
+
+    def hash_of(beats, setting):
+        return record_hash(cases.details(beats), setting)
+
+    # one gtp-u flow whose teid changes at a handover to another base station, with and without
+    # an uplink pdu container of qfi 9
+    user = ipv4(17, udp(50123, 443, body), "10.45.0.7", "142.250.74.46")
+    flow = {}
+    for teid, station in ((0x00C0FFEE, "192.0.2.10"), (0x00BEEF01, "192.0.2.30")):
+        for flags in (0x30, 0x34):
+            extensions = [(0x85, bytes([0x10, 0x09]))] if flags & 0x04 else []
+            tunnel = udp(2152, 2152, gtpu(teid, user, flags, extensions))
+            beats = make_window(ethernet(0x0800, ipv4(17, tunnel, station, "192.0.2.20")), tuser=teid & 1)
+            add(f"keys-gtpu-flow-teid-{teid:#010x}-flags-{flags:#04x}", beats)
+            flow[(teid, flags)] = beats
+    for flags in (0x30, 0x34):
+        first, second = flow[(0x00C0FFEE, flags)], flow[(0x00BEEF01, flags)]
+        if hash_of(first, KEY_MAIN) != hash_of(second, KEY_MAIN):
+            raise AssertionError(f"gtp-u flow with flags {flags:#04x}: two TEIDs hash apart under {KEY_MAIN:#06x}")
+        if hash_of(first, KEY_FIELDS_DEFAULT) == hash_of(second, KEY_FIELDS_DEFAULT):
+            raise AssertionError(f"gtp-u flow with flags {flags:#04x}: two TEIDs hash alike at power-up")
+
+    # udp-encapsulated esp in both directions with two spis
+    by_spi = {}
+    for spi in (0xC0FFEE01, 0xC0FFEE02):
+        forward = make_window(ethernet(0x0800, ipv4(17, udp(4500, 51234, esp(spi, body * 2)),
+                                                     "198.51.100.7", "203.0.113.9")))
+        backward = make_window(ethernet(0x0800, ipv4(17, udp(51234, 4500, esp(spi, body * 2)),
+                                                      "203.0.113.9", "198.51.100.7")), tuser=1)
+        add(f"keys-esp-spi-{spi:#010x}-forward", forward)
+        add(f"keys-esp-spi-{spi:#010x}-backward", backward)
+        by_spi[spi] = (hash_of(forward, KEY_MAIN), hash_of(backward, KEY_MAIN))
+    if any(first != second for first, second in by_spi.values()) or len(set(by_spi.values())) != 2:
+        raise AssertionError(f"esp windows under {KEY_MAIN:#06x}: hashes by spi {by_spi}")
+
+    # an mpls label ahead of gtp-u puts the label in slot 0 and the teid in slot 1
+    stacked = make_window(ethernet(0x8847, mpls([0x1234A], ipv4(17, udp(2152, 2152, gtpu(0x00C0FFEE, user)),
+                                                                "192.0.2.10", "192.0.2.20"))))
+    add("keys-mpls1-ipv4-gtpu-label-slot-0-teid-slot-1", stacked)
+    stacked_key = flow_key(cases.details(stacked), KEY_FIELDS_DEFAULT & ~(1 << 11))
+    if stacked_key[50] != 0x02 or stacked_key[38:42] != bytes(4):
+        raise AssertionError(f"mpls label left out of the mpls and gtp-u stack: key bytes 38 to 51 "
+                             f"{stacked_key[38:].hex()}")
+
+    # each identifier kind in each slot, behind one mpls label per slot ahead of it
+    inner = ipv4(17, udp(3000, 443, body), "172.16.0.1", "172.16.0.2")
+    carriers = {
+        1: ipv4(17, udp(49152, 4789, vxlan(0x00ABCD, ethernet(0x0800, inner))), "10.9.0.1", "10.9.0.2"),
+        2: ipv4(17, udp(2152, 2152, gtpu(0x7E1D0000, inner)), "10.9.0.1", "10.9.0.2"),
+        3: ipv4(47, gre(0x0800, inner, key=0x6E7C0001), "10.9.0.1", "10.9.0.2"),
+        5: ipv4(17, udp(4500, 4500, esp(0x5B100001, body)), "10.9.0.1", "10.9.0.2"),
+    }
+    for slot in range(3):
+        labels = [0x100 + slot * 16 + index for index in range(slot)]
+        stacks = {kind: mpls(labels, carrier) if labels else carrier for kind, carrier in carriers.items()}
+        stacks[4] = mpls(labels + [0x0ABCD], inner)
+        for kind in sorted(stacks):
+            packet = ethernet(0x8847 if labels or kind == 4 else 0x0800, stacks[kind])
+            beats = make_window(packet, tuser=slot & 1)
+            details = cases.details(beats)
+            if details.get(f"ID{slot}_KIND") != kind:
+                raise AssertionError(f"identifier kind {kind} does not reach slot {slot}")
+            add(f"keys-kind-{kind}-slot-{slot}", beats)
+
+    # ordinary stacks
+    rng = random.Random(1100)
+    drawn_count = 0
+    while drawn_count < 120:
+        drawn = random_window(rng, stages)
+        if drawn:
+            add("keys-random-" + drawn[0], drawn[1])
+            drawn_count += 1
+
+    # every setting must change some hash of the set
+    for setting in KEY_SETTINGS[1:]:
+        if all(hash_of(beats, setting) == hash_of(beats, KEY_FIELDS_DEFAULT) for _, beats in cases.cases):
+            raise AssertionError(f"key setting {setting:#06x} gives the power-up hash for every window")
+    return cases
+
+
 # output
 
 def hex_lines(values, digits):
@@ -1506,6 +1604,15 @@
     beats = [beat for _, window in cases.cases for beat in window]
     records = [cases.record(window) for _, window in cases.cases]
     cases.check_reference(records)
+    if KEY_SETTINGS[0] != KEY_FIELDS_DEFAULT:
+        raise AssertionError("the first key setting must be the power-up value")
+    hashes = []
+    for index, ((label, window), record) in enumerate(zip(cases.cases, records)):
+        details = cases.details(window)
+        row = [record_hash(details, setting) for setting in KEY_SETTINGS]
+        if pack(dict(details, HASH=row[0]), decap_model.RECORD_FIELDS) != record:
+            raise AssertionError(f"{cases.name} window {index} ({label}): fields and record disagree")
+        hashes.append(sum(value << (32 * column) for column, value in enumerate(row)))
     files = {
         "meta.hex": hex_lines([cases.stages, len(writes), len(cases.cases), len(beats)], 8),
         "writes.hex": hex_lines([(address << 32) | data for address, data in writes], 12),
@@ -1513,6 +1620,8 @@
         "beats.hex": hex_lines([(beat["tuser"] << 577) | (beat["tlast"] << 576) | (beat["tkeep"] << 512)
                                 | beat["tdata"] for beat in beats], 145),
         "records.hex": hex_lines(records, 128),
+        "keys.hex": hex_lines([len(KEY_SETTINGS)] + KEY_SETTINGS, 8),
+        "hashes.hex": hex_lines(hashes, 8 * len(KEY_SETTINGS)),
         "labels.txt": "".join(label + "\n" for label, _ in cases.cases),
     }
     for name, text in files.items():
@@ -1590,6 +1699,54 @@
         chain = fields(make_window(packet), stages)
         expect(f"5g user packet at {stages} stages", (chain["FLAG"], chain["TUPLE"], chain["PORTS"]), (0, 1, 1))
 
+    # key settings on the hand-decoded gtp-u record
+    def details(beats, stages=6):
+        return model_fields(beats, table, program.stage_descriptors(stages, memory), stages)
+
+    user_fields = details(make_window(packet, tuser=1))
+    expect("power-up key fields", KEY_SETTINGS[0], 0x1F3F)
+    expect("5g user packet key at power-up", flow_key(user_fields, 0x1F3F), key)
+    main_key = key[:38] + bytes(14)
+    expect("5g user packet key with 0x103F", flow_key(user_fields, 0x103F), main_key)
+    expect("5g user packet hash with 0x103F", record_hash(user_fields, 0x103F), bitwise_crc32(main_key))
+    expect("unused key field bits ignored", (record_hash(user_fields, 0xFFFF), record_hash(user_fields, 0xE0C0)),
+           (bitwise_crc32(key), bitwise_crc32(bytes(52))))
+    spans = {0: range(0, 16), 1: range(16, 32), 2: range(32, 34), 3: range(34, 36), 4: range(36, 37),
+             5: range(37, 38), 8: (), 9: (38, 39, 40, 41, 50), 10: (), 11: (), 12: ()}
+    for bit, span in spans.items():
+        wanted = bytes(0 if place in span else value for place, value in enumerate(key))
+        expect(f"5g user packet key with bit {bit} clear", flow_key(user_fields, 0x1F3F & ~(1 << bit)), wanted)
+
+    # a teid change keeps the hash under 0x103F, an spi change does not
+    moves = [details(make_window(ethernet(0x0800, ipv4(17, udp(2152, 2152, gtpu(teid, user)), station, "192.0.2.20"))))
+             for teid, station in ((0x00C0FFEE, "192.0.2.10"), (0x00BEEF01, "192.0.2.30"))]
+    expect("teid change, hashes alike with 0x103F, apart at power-up",
+           (record_hash(moves[0], 0x103F) == record_hash(moves[1], 0x103F),
+            record_hash(moves[0], 0x1F3F) == record_hash(moves[1], 0x1F3F)), (True, False))
+    other = details(make_window(ethernet(0x0800, ipv4(17, udp(4500, 51234, esp(0xABCE, bytes(40))), "1.1.1.1",
+                                                       "2.2.2.2"))))
+    reverse = details(make_window(ethernet(0x0800, ipv4(17, udp(51234, 4500, esp(0xABCD, bytes(40))), "2.2.2.2",
+                                                         "1.1.1.1"))))
+    expect("esp spi change, hashes apart with 0x103F", record_hash(other, 0x103F) != record_hash(reverse, 0x103F),
+           True)
+
+    # byte 50 cleared per bit, with the mpls label of slot 0 left out and the teid of slot 1 kept
+    stacked = ethernet(0x8847, mpls([0x1234A], ipv4(17, udp(2152, 2152, gtpu(0x00C0FFEE, user)), "192.0.2.10",
+                                                    "192.0.2.20")))
+    stacked_fields = details(make_window(stacked))
+    expect("mpls and gtp-u stack, kinds of slots 0 and 1", (stacked_fields.get("ID0_KIND"),
+                                                           stacked_fields.get("ID1_KIND")), (4, 2))
+    expect("mpls and gtp-u stack, bytes 38 to 51 at power-up", flow_key(stacked_fields, 0x1F3F)[38:],
+           (0x1234A).to_bytes(4, "big") + (0x00C0FFEE).to_bytes(4, "big") + bytes(4) + bytes([0x42, 0x00]))
+    expect("mpls and gtp-u stack, bytes 38 to 51 without mpls", flow_key(stacked_fields, 0x173F)[38:],
+           bytes(4) + (0x00C0FFEE).to_bytes(4, "big") + bytes(4) + bytes([0x02, 0x00]))
+    expect("mpls and gtp-u stack, bytes 38 to 51 without teid", flow_key(stacked_fields, 0x1D3F)[38:],
+           (0x1234A).to_bytes(4, "big") + bytes(8) + bytes([0x40, 0x00]))
+    whole_byte = bytearray(flow_key(stacked_fields, 0x173F))
+    whole_byte[50] = 0
+    expect("mpls and gtp-u stack, byte 50 cleared whole hashes apart",
+           bitwise_crc32(bytes(whole_byte)) != record_hash(stacked_fields, 0x173F), True)
+
     # gre key place and presence
     inner = ipv4(6, tcp(1, 2, bytes(20)))
     keyed = fields(make_window(ethernet(0x0800, ipv4(47, gre(0x0800, inner, True, 0x11223344, 9))), tuser=0))
@@ -1720,6 +1877,7 @@
         "random1": lambda: shifted_set(stages),
         "random2": lambda: random_set(stages, 2),
         "malformed": lambda: malformed_set(stages),
+        "keys": lambda: keys_set(stages),
     }
     for name in SETS:
         cases = builders[name]()
