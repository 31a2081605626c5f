Revision 2 of chest, model: STATUS bits 5:2 OVERFLOW_LANE and ID 0x43480002.
Applied by make to a copy of the source in build/eco/src with patch -p1.

diff -ru a/model/chest_model.py b/model/chest_model.py
--- a/model/chest_model.py
+++ b/model/chest_model.py
@@ -18,7 +18,7 @@
 POOL_WORDS = 1024
 POOL_ENTRIES = 4 * POOL_WORDS
 
-ID_VALUE = 0x43480001
+ID_VALUE = 0x43480002
 
 # ---- register map -----------------------------------------------------------
 ADDRESS_ID = 0x0000
@@ -285,6 +285,8 @@
         self.staging = 0
         self.busy = 0
         self.overflow = 0
+        # Revision 2: OVERFLOW_LANE, one sticky bit for each partition
+        self.overflow_lane = [0] * PARTITIONS
         self.subbands = 0
         self.symbols = 0
         self.lanes_in = [deque() for _ in range(PARTITIONS)]
@@ -299,9 +301,16 @@
 
     # ---- AHB ----------------------------------------------------------------
 
+    def drop_word(self, lane):
+        """Partition `lane` received a word with no free place."""
+        self.overflow_lane[lane] = 1
+        self.overflow = 1
+
     def status(self):
+        lanes = sum(bit << k for k, bit in enumerate(self.overflow_lane))
         return (self.busy
                 | (self.overflow << 1)
+                | (lanes << 2)
                 | ((self.subbands & 0xFF) << 8)
                 | ((self.symbols & 0xFFFF) << 16))
 
