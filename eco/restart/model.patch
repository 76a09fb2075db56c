--- a/model/rid_model_pkg.sv
+++ b/model/rid_model_pkg.sv
@@ -398,6 +398,9 @@
             step = int'(data[30:21]);
             frames = int'(data[40:31]);
             adapt = data[41];
+
+            // Number cells and choose lanes from 0 again, as after a reset
+            cell_count = 0;
           end
           state = after;
         end
