--- a/model/coswig_model.py
+++ b/model/coswig_model.py
@@ -46,7 +46,7 @@
 WIN_DATA = 0x11
 
 REGISTER_RESET = {
-    ID: 0xC05B,
+    ID: 0xC05C,
     CTRL: 0x0000,
     IRQ_ENABLE: 0x0000,
     MIN_SWEEP: 0x0800,
