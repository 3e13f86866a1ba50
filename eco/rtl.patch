--- a/rtl/tsm_list_manager.sv
+++ b/rtl/tsm_list_manager.sv
@@ -98,7 +98,8 @@
     SLOT_REFILL_RECEIVING,
     SLOT_REFILL_DISCARD,
     SLOT_REFILL_COMPLETE,
-    SLOT_REFILL_CONFIRMING
+    SLOT_REFILL_CONFIRMING,
+    SLOT_REFILL_CONFIRMED
   } slot_state_t;
 
   // number is the spill sequence or the refill position, count the spill length or the
@@ -358,6 +359,9 @@
   logic [IN_FLIGHT_SLOTS-1:0] slot_unsent_single;
   logic [IN_FLIGHT_SLOTS-1:0] slot_waiting;
   logic [IN_FLIGHT_SLOTS-1:0] slot_mergeable;
+  logic [IN_FLIGHT_SLOTS-1:0] slot_confirmed;
+  logic [IN_FLIGHT_SLOTS-1:0] slot_merge_ready;
+  logic [IN_FLIGHT_SLOTS-1:0] slot_confirm_ready;
   logic [IN_FLIGHT_SLOTS-1:0] slot_victim_match;
   logic [IN_FLIGHT_SLOTS-1:0] header_match;
   logic [IN_FLIGHT_SLOTS-1:0] spill_ack_match;
@@ -420,6 +424,7 @@
   slot_index_t spill_ack_slot;
   slot_index_t confirm_ack_slot;
   slot_index_t mergeable_slot;
+  slot_index_t confirmed_slot;
   slot_index_t unsent_spill_slot;
   slot_index_t unsent_single_slot;
   logic take_chunk;
@@ -441,6 +446,9 @@
       slot_waiting[i] = slots[i].valid && slots[i].state == SLOT_REFILL_WAITING;
       slot_mergeable[i] = slots[i].valid && slots[i].state == SLOT_REFILL_COMPLETE
                           && !slots[i].blocked;
+      slot_confirmed[i] = slots[i].valid && slots[i].state == SLOT_REFILL_CONFIRMED;
+      slot_merge_ready[i] = slot_mergeable[i] && bank_command_ready[bank_of(slots[i].counter)];
+      slot_confirm_ready[i] = slot_confirmed[i] && bank_command_ready[bank_of(slots[i].counter)];
       slot_victim_match[i] = slots[i].valid && slots[i].counter == op_counter;
       header_match[i] = slots[i].valid && slots[i].state == SLOT_REFILL_REQUESTED
                         && slots[i].counter == rx_counter;
@@ -461,7 +469,8 @@
   assign header_slot = lowest(slot_header_match);
   assign spill_ack_slot = lowest(slot_spill_ack_match);
   assign confirm_ack_slot = lowest(slot_confirm_ack_match);
-  assign mergeable_slot = lowest(slot_mergeable);
+  assign mergeable_slot = |slot_merge_ready ? lowest(slot_merge_ready) : lowest(slot_mergeable);
+  assign confirmed_slot = lowest(slot_confirm_ready);
   assign unsent_spill_slot = lowest(slot_unsent_spill);
   assign unsent_single_slot = lowest(slot_unsent_single);
 
@@ -755,6 +764,18 @@
             slot_edit.state = SLOT_REFILL_REQUESTED;
             slot_edit.sent = 1'b0;
           end
+        end else if (|slot_confirm_ready && !fire_any) begin
+          // A confirm whose bank had no room when its acknowledgement came. It goes only when its
+          // bank has room and no fire request is at any bank's head, since serving those is what
+          // makes room. A confirm that waits leaves the idle cycle to the branches below.
+          main_start = 1'b1;
+          op_slot_next = confirmed_slot;
+          command_bank_next = bank_of(slots[confirmed_slot].counter);
+          command_q_next = empty_command(slots[confirmed_slot].counter);
+          command_q_next.write_refilling = 1'b1;
+          command_q_next.refilling = 1'b0;
+          return_state_next = STATE_CONFIRM_DONE;
+          state_next = STATE_COMMAND;
         end else if (spill_wanted && victim_valid && |slot_free && !spill_skip) begin
           // Spills and merges go ahead of posts, which can arrive without a break under load.
           // The table slots bound both, so posts still get their turn.
@@ -765,13 +786,17 @@
           op_slot_next = free_slot;
           state_next = STATE_SPILL_CHECK;
         end else if (|slot_mergeable) begin
+          // A merge goes to a slot whose bank can take its lock now, so that a full fire queue
+          // holds back only the merges of its own bank. While none can go, posts wait too.
           main_start = 1'b1;
           op_slot_next = mergeable_slot;
           op_counter_next = slots[mergeable_slot].counter;
           command_bank_next = bank_of(slots[mergeable_slot].counter);
           command_q_next = lock_command(slots[mergeable_slot].counter);
-          return_state_next = STATE_MERGE_START;
-          state_next = STATE_COMMAND;
+          if (|slot_merge_ready) begin
+            return_state_next = STATE_MERGE_START;
+            state_next = STATE_COMMAND;
+          end
         end else if (post_valid && !post_blocked) begin
           main_start = 1'b1;
           op_counter_next = post_counter;
@@ -784,9 +809,15 @@
       end
 
       // Bank command and its reply
+      // An operation's first command that finds its bank's fire queue full is withdrawn, since
+      // only fires served from idle free that queue. The operation starts again from idle; its
+      // lock is not set yet, and nothing else has changed.
       STATE_COMMAND: begin
         if (bank_command_ready[command_bank]) begin
           state_next = STATE_REPLY;
+        end else if (return_state == STATE_POST_START || return_state == STATE_MERGE_START
+                     || return_state == STATE_SPILL_START || return_state == STATE_CONFIRM_DONE) begin
+          state_next = STATE_IDLE;
         end
       end
 
@@ -880,6 +911,11 @@
           end
           BEAT_CONFIRM_ACK: begin
             if (|slot_confirm_ack_match) begin
+              // The slot keeps the acknowledgement until the bank takes the command
+              slot_edit_valid = 1'b1;
+              slot_edit_index = confirm_ack_slot;
+              slot_edit = slots[confirm_ack_slot];
+              slot_edit.state = SLOT_REFILL_CONFIRMED;
               op_slot_next = confirm_ack_slot;
               command_bank_next = bank_of(rx_counter);
               command_q_next = empty_command(rx_counter);
