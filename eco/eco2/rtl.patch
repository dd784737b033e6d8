diff --git a/rtl/pea_pixel_loader.v b/rtl/pea_pixel_loader.v
index 2e174e2..637dcc3 100644
--- a/rtl/pea_pixel_loader.v
+++ b/rtl/pea_pixel_loader.v
@@ -163,7 +163,9 @@ module pea_pixel_loader (
       load_error <= (load_error & ~ctrl_edge) | drop;
   end
 
-  assign pix_ready = ready;
+  // The port is low from the first reset cycle. The register clears only at the edge after it, so a
+  // word offered in that cycle would otherwise be taken at the edge that resets the loader.
+  assign pix_ready = ready & ~core_rst;
   assign group_full = full;
   assign fill_group = group;
   assign load_error_flag = load_error;
