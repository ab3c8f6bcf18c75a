--- a/model/rast_model_pkg.sv
+++ b/model/rast_model_pkg.sv
@@ -18,7 +18,7 @@
   localparam longint EXPONENT_END     = 1424;
   localparam int     T_ONE            = 2048;
   localparam int     TILE_DRAIN       = 32;
-  localparam int     ID_VALUE         = 32'h5241_0108;
+  localparam int     ID_VALUE         = 32'h5241_0208;
   localparam int     RESET_BACKGROUND = 0;
   localparam int     RESET_THRESHOLD  = 8;
 
