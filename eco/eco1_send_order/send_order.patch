--- a/rtl/atc_miss_table.sv
+++ b/rtl/atc_miss_table.sv
@@ -87,6 +87,22 @@
         first_slot = {1'b1, SLOT_W'(i)};
   endfunction
 
+  // Lowest set bit of twice the slots, found by halves so that the depth
+  // grows with the log of the width
+  function automatic logic [SLOT_W+1:0] first_of_two(input logic [2*REQ_SLOTS-1:0] bits);
+    logic [2*REQ_SLOTS-1:0]           found;
+    logic [2*REQ_SLOTS-1:0][SLOT_W:0] index;
+    found = bits;
+    index = '0;
+    for (int width = 1; width < 2 * REQ_SLOTS; width = width * 2)
+      for (int i = 0; i < 2 * REQ_SLOTS; i += 2 * width) begin
+        if (!found[i])
+          index[i] = index[i + width] | (SLOT_W + 1)'(width);
+        found[i] = found[i] | found[i + width];
+      end
+    first_of_two = {found[0], index[0]};
+  endfunction
+
   function automatic logic [WAITER_W:0] first_waiter(input logic [WAITERS-1:0] bits);
     first_waiter = '0;
     for (int i = WAITERS - 1; i >= 0; i--)
@@ -465,13 +481,19 @@
   // --------------------------------------------------------------------------
   // Translation Request register
   // --------------------------------------------------------------------------
-  // A send register holds the next waiting slot, lowest first, so the slot
-  // read multiplexer is steered from flops. The request register shares the
-  // slot read port with the completion intake, so it waits in a cycle in
-  // which a completion is taken.
+  // A send register holds the next waiting slot, so the slot read
+  // multiplexer is steered from flops. Waiting slots are taken round robin
+  // from the slot after the one in the register, which keeps its slot while
+  // none waits, so a request waits behind at most 31 others. The search runs
+  // over the slots above the register's and then over all of them. The
+  // request register shares the slot read port with the completion intake,
+  // so it waits in a cycle in which a completion is taken.
   logic                 send_valid;
   logic [SLOT_W-1:0]    send_slot;
   logic [REQ_SLOTS-1:0] send_mask;
+  logic [REQ_SLOTS-1:0] send_above;
+  logic [REQ_SLOTS-1:0] send_wait;
+  logic [SLOT_W+1:0]    send_first;
   logic [SLOT_W:0]      send_next;
   logic                 send_load;
   logic [SLOT_W-1:0]    read_slot;
@@ -482,7 +504,14 @@
     send_mask = '1;
     if (send_valid)
       send_mask[send_slot] = 1'b0;
-    send_next = first_slot(slot_send & send_mask);
+    for (int i = 0; i < REQ_SLOTS; i++)
+      send_above[i] = SLOT_W'(i) > send_slot;
+    send_wait  = slot_send & send_mask;
+    send_first = first_of_two({send_wait, send_wait & send_above});
+    if (send_first[SLOT_W+1])
+      send_next = {1'b1, send_first[SLOT_W-1:0]};
+    else
+      send_next = {1'b0, send_slot};
   end
 
   assign send_load = send_valid && (!tr_valid || tr_ready) && !cpl_take;
