# =============================================================================
# 10_model.patch
# Reference model of the ECN revision
# =============================================================================

--- a/model/reasm_model.py
+++ b/model/reasm_model.py
@@ -67,6 +67,19 @@
 EV_LATE = 18
 EV_TIMEOUT = 19
 
+# -----------------------------------------------------------------------------
+# ECN, Traffic Class bits 1:0 (packet byte 1 bits 5:4)
+# -----------------------------------------------------------------------------
+ECN_NOT_ECT = 0
+ECN_CE = 3
+ECN_SHIFT = 4
+ECN_BYTE_MASK = 0x30
+
+# Aggregate flags of a datagram, context bits 58:56
+SEEN_NOT_ECT = 1
+SEEN_ECT = 2
+SEEN_CE = 4
+
 EVENT_NAMES = {
     EV_FRAG_IN: "FRAG_IN",
     EV_DGRAM_OUT: "DGRAM_OUT",
@@ -140,6 +153,7 @@
     data_len: int = 0        # D, fragmentable bytes carried
     image: bytes = b""       # reference copy image, 64 bytes
     walk_past_end: bool = False
+    ecn: int = 0
 
 
 def _byte(packet: bytes, index: int) -> int:
@@ -155,6 +169,7 @@
     header.dst = bytes(_byte(packet, i) for i in range(24, 40))
     header.payload_len = (_byte(packet, 4) << 8) | _byte(packet, 5)
     header.hop_limit = _byte(packet, 7)
+    header.ecn = (_byte(packet, 1) & ECN_BYTE_MASK) >> ECN_SHIFT
     header.image = bytes(_byte(packet, i) for i in range(0, 8)) + bytes(
         _byte(packet, i) for i in range(40, 96)
     )
@@ -210,11 +225,21 @@
     for index in range(8 + new.ext_bytes):
         if index in (4, 5, 7):
             continue
-        if new.image[index] != reference[index]:
+        mask = 0xFF ^ ECN_BYTE_MASK if index == 1 else 0xFF
+        if (new.image[index] ^ reference[index]) & mask:
             return False
     return True
 
 
+def ecn_flags(ecn: int) -> int:
+    """Aggregate flags of one fragment's ECN codepoint."""
+    if ecn == ECN_NOT_ECT:
+        return SEEN_NOT_ECT
+    if ecn == ECN_CE:
+        return SEEN_ECT | SEEN_CE
+    return SEEN_ECT
+
+
 # -----------------------------------------------------------------------------
 # Lookup hash
 # -----------------------------------------------------------------------------
@@ -262,6 +287,8 @@
     hop_limit: int = 0
     frag_nh: int = 0
     zero_seen: bool = False
+    zero_ecn: int = 0         # ECN of the offset-0 fragment
+    ecn_seen: int = 0         # aggregate flags of the merged fragments
     intervals: list = field(default_factory=list)
     data: dict = field(default_factory=dict)   # offset in units -> bytes
 
@@ -511,6 +538,15 @@
         if not before and not after and len(context.intervals) == 4:
             self._discard(ctx, taken)
             return EV_INTERVALS
+
+        # Not-ECT with ECT(0), ECT(1) or CE. It ranks below every other
+        # discard and is counted with the reference-copy mismatches.
+        ecn_seen = context.ecn_seen | ecn_flags(header.ecn)
+        if ecn_seen & SEEN_NOT_ECT and ecn_seen & SEEN_ECT:
+            self._discard(ctx, taken)
+            return EV_MISMATCH
+        context.ecn_seen = ecn_seen
+
         merged = Interval(start, end, taken)
         for interval in before + after:
             merged.start = min(merged.start, interval.start)
@@ -525,6 +561,7 @@
             context.hop_limit = header.hop_limit
             context.frag_nh = header.frag_nh
             context.zero_seen = True
+            context.zero_ecn = header.ecn
         if not header.more:
             context.final_known = True
             context.final_end = end_bytes
@@ -565,6 +602,8 @@
         header[4] = payload_len >> 8
         header[5] = payload_len & 0xFF
         header[7] = context.hop_limit
+        ecn = ECN_CE if context.ecn_seen & SEEN_CE else context.zero_ecn
+        header[1] = (header[1] & ~ECN_BYTE_MASK) | (ecn << ECN_SHIFT)
         header[_next_header_position(header, context.last_hdr)] = context.frag_nh
         data = b"".join(context.data[offset] for offset in sorted(context.data))
         assert len(data) == context.final_end
