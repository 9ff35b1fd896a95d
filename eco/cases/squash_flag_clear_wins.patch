deliberate test bug: a clear of a squash flag wins over its set in the same cycle.
Applied with patch -p1 -d build/eco/src, +test=squash fails where it sweeps the
squashes across a clear of the flags (flags read 0x0f at offset 5).

diff --git a/rtl/imem_slice.sv b/rtl/imem_slice.sv
index afd01e7..c9da69d 100644
--- a/rtl/imem_slice.sv
+++ b/rtl/imem_slice.sv
@@ -199,7 +199,7 @@ module imem_slice
     end else begin
       clear_q <= st_clear;
       parity_flags <= (parity_flags & ~clear_q[3:0]) | perr_e5;
-      squash_flags <= (squash_flags & ~clear_q[7:4]) | lane_squash;
+      squash_flags <= (squash_flags | lane_squash) & ~clear_q[7:4];
     end
   end
 
