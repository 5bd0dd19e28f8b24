diff -ruN a/model/lpm_model.py b/model/lpm_model.py
--- a/model/lpm_model.py
+++ b/model/lpm_model.py
@@ -563,7 +563,7 @@
 REG_ID = 0x0000
 REG_REVISION = 0x0004
 ID_BASE = 0x4C504D00
-REVISION = 0x12                     # major and minor release, a nibble each
+REVISION = 0x13                     # major and minor release, a nibble each
 
 
 def read_constant(address, engines=ENGINES):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -211,7 +211,7 @@
 
 
 def test_revision():
-    assert read_constant(REG_REVISION) == 0x12
+    assert read_constant(REG_REVISION) == 0x13
     assert read_constant(REG_REVISION) >> 8 == 0
     assert read_constant(REG_ID) == 0x4C504D04
 
