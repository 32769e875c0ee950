diff --git a/rtl/apb_slave.sv b/rtl/apb_slave.sv
index 873de3d..536c0b8 100644
--- a/rtl/apb_slave.sv
+++ b/rtl/apb_slave.sv
@@ -120,9 +120,11 @@ module apb_slave (
     held_write <= write_pin;
   end
 
-  // Complete with the core's response, or with an error in reset, link down or for an orphan access phase
-  assign respond_done = request & acknowledge_sync & !error_mode;
-  assign respond_error = (error_mode & (setup_seen | !idle)) | orphan;
+  // Complete with the core's response, or with an error in reset, link down or for an orphan access phase. The held
+  // access is answered only while the pin register shows an access phase, so that the answer of an access that the
+  // master dropped at an APB reset never lands in the access phase of a later one.
+  assign respond_done = request & acknowledge_sync & !error_mode & access_seen;
+  assign respond_error = (error_mode & (setup_seen | (!idle & access_seen))) | orphan;
 
   // Remember the answer while its access phase stays on the pins. This flag has no reset, like the response it
   // follows, so that an APB reset just after an answer gives no second one.
