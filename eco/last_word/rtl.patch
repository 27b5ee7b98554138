--- a/rtl/fme_result_fmt.sv
+++ b/rtl/fme_result_fmt.sv
@@ -330,7 +330,7 @@
     if (!rst_n) begin
       res_data <= 64'd0;
     end else begin
-      res_data <= {current_error, 1'b0, current_tag, current_pu, word_cost, word_vector};
+      res_data <= {current_error, current_final, current_tag, current_pu, word_cost, word_vector};
     end
   end
 
