# =============================================================================
# 20_rtl.patch
# RTL of the ECN revision
# =============================================================================

--- a/rtl/reasm.sv
+++ b/rtl/reasm.sv
@@ -113,6 +113,7 @@
 
   // Update and gather
   send_req_t                 send_req;
+  logic                      send_ce;
   logic                      send_req_valid;
   logic                      send_req_ready;
   release_req_t              release_req;
@@ -283,6 +284,7 @@
     .reclaim_req_valid   (reclaim_req_valid),
     .reclaim_req_ready   (reclaim_req_ready),
     .send_req            (send_req),
+    .send_ce             (send_ce),
     .send_req_valid      (send_req_valid),
     .send_req_ready      (send_req_ready),
     .event_valid         (update_event_valid),
@@ -348,6 +350,7 @@
     .rst_n               (core_rst_n),
     .scan_en             (scan_en),
     .send_req            (send_req),
+    .send_ce             (send_ce),
     .send_req_valid      (send_req_valid),
     .send_req_ready      (send_req_ready),
     .release_req         (release_req),
--- a/rtl/reasm_gather.sv
+++ b/rtl/reasm_gather.sv
@@ -17,6 +17,7 @@
 
   // Datagrams to send, and contexts to release
   input  send_req_t            send_req,
+  input  logic                 send_ce,
   input  logic                 send_req_valid,
   output logic                 send_req_ready,
   output release_req_t         release_req,
@@ -72,7 +73,9 @@
   // ---------------------------------------------------------------------------
   // Types
   // ---------------------------------------------------------------------------
+  // New fields go on top, so the frozen bits keep their places
   typedef struct packed {
+    logic                 ce;
     logic                 atomic;
     logic [CTX_W-1:0]     ctx;
     logic [GEN_W-1:0]     gen;
@@ -111,6 +114,7 @@
 
   // One buffer read, from issue to return
   typedef struct packed {
+    logic                 ce;            // CE into lane 0 with fix_fixed
     logic [CELL_W-1:0]    cell_number;
     logic                 free;
     logic [2:0]           rotation;
@@ -172,6 +176,7 @@
     job_in.last_hdr    = send_req.last_hdr;
     job_in.frag_nh     = send_req.frag_nh;
     job_in.payload_len = {10'd0, send_req.ext_len, 3'd0} + send_req.data_bytes[15:0];
+    job_in.ce          = send_ce;
   end
 
   assign job_count      = job_write - issue_job;
@@ -362,8 +367,9 @@
   // Every datagram's header comes from its first cell, as the offset-0
   // fragment stored it, so no header image is read from the lookup. The
   // lookup's compare makes those bytes equal to the reference copy but for
-  // Payload Length, which is patched, and Hop Limit, which must be the
-  // offset-0 fragment's.
+  // Payload Length, which is patched, and Hop Limit and the ECN field, which
+  // must be the offset-0 fragment's. The ECN field is patched to CE when any
+  // fragment carried CE.
   logic unused_header_data;
 
   assign header_read_valid  = 1'b0;
@@ -431,6 +437,7 @@
     issue_desc.remove           = cell_head.head_cell && (is_low ? issue_narrow : !issue_narrow);
     issue_desc.remove_lane      = is_low ? 3'd5 + issue_fields.ext_len : issue_fields.ext_len - 3'd3;
     issue_desc.fix_fixed        = cell_head.head_cell && is_low;
+    issue_desc.ce               = issue_fields.ce;
     issue_desc.chain_low        = cell_head.head_cell && is_low && (issue_fields.last_hdr != 3'd0);
     issue_desc.chain_high       = cell_head.head_cell && !is_low && !issue_narrow
                                   && (issue_fields.last_hdr != 3'd0);
@@ -564,6 +571,9 @@
       if (return_desc.last_hdr == 3'd0) begin
         return_lane[0][55:48] = return_desc.frag_nh;
       end
+      if (return_desc.ce) begin
+        return_lane[0][13:12] = 2'b11;
+      end
     end
   end
 
--- a/rtl/reasm_lookup.sv
+++ b/rtl/reasm_lookup.sv
@@ -333,7 +333,9 @@
     s1_update_gen         <= update_slot ? key_update.gen : '0;
     s1_fields.seq         <= picked.seq;
     s1_fields.drop        <= picked.drop;
-    s1_fields.cause       <= picked.cause;
+    // Cause bits 1:0 carry the ECN field of a request that is not dropped,
+    // since its cause is EV_NONE and the image is zero for the others
+    s1_fields.cause       <= event_t'(picked.cause | 5'(picked_unfrag[13:12]));
     s1_fields.atomic      <= picked.atomic && !picked.drop;
     s1_fields.offset      <= picked.offset;
     s1_fields.more        <= picked.more;
@@ -695,10 +697,11 @@
   logic [LANES-1:0]              lane_differs;
   logic                          mismatch;
 
-  // Payload Length (bytes 4 and 5) and Hop Limit (byte 7) are not compared
+  // Payload Length (bytes 4 and 5), Hop Limit (byte 7) and the ECN field
+  // (byte 1 bits 5:4) are not compared
   always_comb begin
     difference      = ref_rdata ^ s5_unfrag;
-    lane_differs[0] = |difference[31:0] || |difference[55:48];
+    lane_differs[0] = |difference[11:0] || |difference[31:14] || |difference[55:48];
     for (int k = 1; k < LANES; k++) begin
       lane_differs[k] = |difference[64*k +: 64];
     end
--- a/rtl/reasm_lookup_queue.sv
+++ b/rtl/reasm_lookup_queue.sv
@@ -160,11 +160,12 @@
     end
   end
 
-  // A drop by the engine keeps its own cause
+  // A drop by the engine keeps its own cause. A fragment that nobody drops
+  // keeps the request's cause too, which carries its ECN field.
   always_comb begin
     loaded.seq         = next_seq;
     loaded.drop        = request.drop || outcome.drop;
-    loaded.cause       = request.drop ? request.cause : outcome.cause;
+    loaded.cause       = (outcome.drop && !request.drop) ? outcome.cause : request.cause;
     loaded.atomic      = request.atomic;
     loaded.opened      = outcome.opened;
     loaded.ctx         = outcome.ctx;
--- a/rtl/reasm_update.sv
+++ b/rtl/reasm_update.sv
@@ -40,6 +40,7 @@
   output logic               reclaim_req_valid,
   input  logic               reclaim_req_ready,
   output send_req_t          send_req,
+  output logic               send_ce,
   output logic               send_req_valid,
   input  logic               send_req_ready,
 
@@ -360,6 +361,16 @@
   assign u2_drop_early = u2_drop || u2_length_bad || u2_oversize ||
                          (u2_atomic && (u2_no_cells || !u2_has_cells));
 
+  // ECN field of a fragment that is not dropped, from the cause bits
+  logic u2_not_ect;
+  logic u2_ce;
+
+  assign u2_not_ect = !u2_atomic && u2_cause[1:0] == 2'b00;
+  assign u2_ce      = !u2_atomic && u2_cause[1:0] == 2'b11;
+
+  // The last code also carries the fragment's ECN flags in bits 1:0 to U4,
+  // where they are read only when the fragment is not dropped early. An
+  // atomic fragment has no flags, so its code stays EV_NO_CELLS.
   always_comb begin
     if (u2_drop) begin
       u2_drop_cause = u2_cause;
@@ -368,7 +379,7 @@
     end else if (u2_oversize) begin
       u2_drop_cause = EV_OVERSIZE;
     end else begin
-      u2_drop_cause = EV_NO_CELLS;
+      u2_drop_cause = event_t'({3'b011, u2_ce, u2_not_ect});
     end
   end
 
@@ -713,7 +724,19 @@
                       (u4_more && terms.final_known && terms.past_final);
   assign fifth      = terms.count_full && !any_prev && !any_next;
 
-  assign discard_term = u4_cells_missing || u4_too_long || beyond_end || |terms.overlap || fifth;
+  // ECN flags of the fragment (bit 0 Not-ECT, bit 1 CE) and the datagram's
+  // aggregate (bit 0 Not-ECT seen, bit 1 ECT or CE seen, bit 2 CE seen)
+  logic       fragment_not_ect;
+  logic       fragment_ce;
+  logic [2:0] fragment_ecn;
+  logic       ecn_mix;
+
+  assign fragment_not_ect = u4_drop_cause[0];
+  assign fragment_ce      = u4_drop_cause[1];
+  assign fragment_ecn     = {fragment_ce, !fragment_not_ect, fragment_not_ect};
+  assign ecn_mix          = (s.ecn[0] && !fragment_not_ect) || (s.ecn[1] && fragment_not_ect);
+
+  assign discard_term = u4_cells_missing || u4_too_long || ecn_mix || beyond_end || |terms.overlap || fifth;
   assign discard      = open_rules && discard_term;
   assign merge        = open_rules && !discard_term;
 
@@ -726,8 +749,10 @@
       discard_cause = EV_BEYOND_END;
     end else if (|terms.overlap) begin
       discard_cause = EV_OVERLAP;
-    end else begin
+    end else if (fifth) begin
       discard_cause = EV_INTERVALS;
+    end else begin
+      discard_cause = EV_MISMATCH;
     end
   end
 
@@ -824,6 +849,9 @@
       result_state.hop_limit = u4_hop_limit;
       result_state.frag_nh   = u4_frag_nh;
     end
+    if (open_rules) begin
+      result_state.ecn = s.ecn | fragment_ecn;
+    end
     // Open: discarding (11) on a discard term, else complete (10) or open (01)
     if (open_rules) begin
       result_state.state = context_state_t'({discard_term || whole, discard_term || !whole});
@@ -1019,8 +1047,10 @@
     .pop               (reclaim_pop)
   );
 
-  // Send requests
+  // Send requests. The CE flag is the top bit, so the frozen bits keep
+  // their places in the queue.
   typedef struct packed {
+    logic      ce;
     logic      waits;
     send_req_t request;
   } send_entry_t;
@@ -1046,6 +1076,7 @@
 
   always_comb begin
     send_entry.waits = send_waits;
+    send_entry.ce    = !u5_atomic_send && u5_state.ecn[2];
     if (u5_atomic_send) begin
       send_entry.request.atomic     = 1'b1;
       send_entry.request.ctx        = '0;
@@ -1087,6 +1118,7 @@
   );
 
   assign send_req       = send_head.request;
+  assign send_ce        = send_head.ce;
   assign send_req_valid = send_pending && (!send_head.waits || send_passes != '0);
   assign send_pop       = send_req_valid && send_req_ready;
 
