--- a/rtl/dce_bank_arbiter.sv
+++ b/rtl/dce_bank_arbiter.sv
@@ -22,6 +22,8 @@
   logic [GENERATORS-1:0][GENERATORS-1:0]              ahead;
   logic [GENERATORS-1:0]                              blocked;
   logic [BANKS-1:0][GENERATORS-1:0]                   wanting;
+  logic [1:0]                                         fill_age;
+  logic [BANKS-1:0]                                   fill_win;
 
   // round robin order in each bank
   // The turn is one-hot, so h comes before g when the turn lies after g and
@@ -58,27 +60,27 @@
     end
 
     assign blocked[g] = |(read_request & same[g] & ahead[g]);
-    assign read_grant[g] = read_request[g] & ~blocked[g];
+    assign read_grant[g] = read_request[g] & ~blocked[g] & ~|(read_bank[g] & fill_win);
   end
 
   for (genvar k = 0; k < BANKS; k++) begin : g_bank
     for (genvar g = 0; g < GENERATORS; g++) begin : g_read
       assign wanting[k][g] = read_request[g] & read_bank[g][k];
-      assign bank_read[k][g] = wanting[k][g] & ~|(wanting[k] & precedes[k][g]);
+      assign bank_read[k][g] = wanting[k][g] & ~fill_win[k] & ~|(wanting[k] & precedes[k][g]);
     end
 
-    // fill write at base priority
-    assign bank_write[k] = write_request & write_bank[k] & ~|wanting[k];
+    // fill write at base priority, or outright after four refusals
+    assign bank_write[k] = write_request & write_bank[k] & (fill_win[k] | ~|wanting[k]);
 
-    // A bank that any read wants grants one of them, so neither its enable
-    // nor its turn waits for the grants.
+    // A bank that any read wants grants one of them or the winning fill
+    // write, so neither its enable nor its turn waits for the grants.
     assign bank_enable[k] = (|wanting[k]) | (write_request & write_bank[k]);
 
-    // turn past the winner
+    // turn past the winner, held while the fill write wins
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         turn[k] <= GENERATORS'(1);
-      end else if (|wanting[k]) begin
+      end else if (|wanting[k] & ~fill_win[k]) begin
         turn[k] <= {bank_read[k][GENERATORS-2:0], bank_read[k][GENERATORS-1]};
       end
     end
@@ -86,4 +88,21 @@
 
   assign write_grant = |bank_write;
 
+  // fill write age
+  // The win is registered at the fourth refusal, a cycle before it acts, so that each bank's grant sees one flop
+  // and not the age compare.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fill_age <= '0;
+      fill_win <= '0;
+    end else begin
+      fill_win <= {BANKS{write_request & ~write_grant & fill_age == 2'd3}} & write_bank;
+      if (write_grant) begin
+        fill_age <= '0;
+      end else if (write_request) begin
+        fill_age <= fill_age + 1'b1;
+      end
+    end
+  end
+
 endmodule
