deliberate test bug: no squash and no squash flag, as in the base revision.
Applied with patch -p1 -d build/eco/src, +test=squash and +test=parity fail on
alu_ctl and on SLICE_FLAGS.

diff --git a/rtl/imem_slice.sv b/rtl/imem_slice.sv
index afd01e7..3e34e39 100644
--- a/rtl/imem_slice.sv
+++ b/rtl/imem_slice.sv
@@ -156,7 +156,7 @@ module imem_slice
   logic [NLANE-1:0] perr_e5;
 
   // Squash a lane that fails parity, so that the merge passes over it.
-  assign lane_valid_rd = read_valid & ~lane_parity_error;
+  assign lane_valid_rd = read_valid;
 
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
@@ -189,7 +189,7 @@ module imem_slice
   logic [3:0] lane_squash;
 
   // A lane is squashed exactly when its E5 error register is set.
-  assign lane_squash = perr_e5;
+  assign lane_squash = '0;
 
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
