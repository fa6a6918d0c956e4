--- a/model/aphid_model.py
+++ b/model/aphid_model.py
@@ -686,10 +686,13 @@
 
 
 class ConverterNode:
-    """Converter node: ``CONV_CTRL`` with ``en`` in bit 0 and ``gain`` in bits 2:1."""
+    """Converter node: ``CONV_CTRL`` with ``en`` in bit 0 and ``gain`` in bits 2:1.
+
+    ``CONV_CTRL`` resets to 0, so the converter is off until software sets ``en``.
+    """
 
     def __init__(self):
-        self.conv_ctrl = 1
+        self.conv_ctrl = 0
 
     def write_register(self, address, value):
         if address != 0x0000:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -544,7 +544,7 @@
     single.write(4, 0x0001, 501)
     assert single.read(4, 0x0001)["data"] == 500
 
-    assert top.read(1, 0x0000)["data"] == 1
+    assert top.read(1, 0x0000)["data"] == 0
     frame = encode_frame(True, 2, 0x0000, 0xFFFFFFFF)
     assert top.ring(frame) == frame
     answer = top.read(0, 0x0003)
@@ -565,6 +565,20 @@
         "status": 0, "acted": False, "refused": False}
 
 
+def test_ring_converter_off_from_reset():
+    top = TopModel()
+    answer = top.read(1, 0x0000)
+    assert answer["acted"] and answer["data"] == 0
+    assert top.write(1, 0x0000, 0xFFFFFFF9)["acted"]
+    assert top.read(1, 0x0000)["data"] == 0x1
+    assert top.write(1, 0x0000, 0x6)["acted"]
+    assert top.read(1, 0x0000)["data"] == 0x6
+    answer = top.write(1, 0x0001, 0x1)
+    assert answer["status"] == 0
+    assert top.read(1, 0x0000)["data"] == 0x6
+    assert TopModel().converter.conv_ctrl == 0
+
+
 def test_ring_kernel_refused_while_canceller_runs():
     top = TopModel()
     assert top.write(0, 0x1000 + 395, 0x00010002)["acted"]
