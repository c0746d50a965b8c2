--- a/model/chip.py
+++ b/model/chip.py
@@ -34,6 +34,7 @@
 
 DETECT_EN = 0x0001
 TRACK_EN = 0x0002
+READ_CLEARS = 0x0004
 
 RESET_VALUES = {
     CONTROL: 0x0000,
@@ -139,7 +140,7 @@
         if address == CONTROL:
             if value & 0x0100:
                 self.reset_datapath()
-            self.registers[CONTROL] = value & (DETECT_EN | TRACK_EN)
+            self.registers[CONTROL] = value & (DETECT_EN | TRACK_EN | READ_CLEARS)
         elif address == CHANNEL_DROPS:
             self.channel_drops = 0
         elif address == CHUNK_DROPS:
@@ -152,7 +153,12 @@
         self.timebase.pps()
 
     def read(self, address):
-        """A status register between frames, as an SPI read returns it."""
+        """A status register between frames, as an SPI read returns it.
+
+        With CONTROL.READ_CLEARS set, a read of a drop counter returns its
+        count and clears it, as a write does.
+        """
+        clears = bool(self.registers[CONTROL] & READ_CLEARS)
         if address == SECONDS:
             self.time_copy = self.timebase.samples
             return self.timebase.seconds
@@ -163,9 +169,15 @@
         if address == NOISE_FLOOR:
             return self.manager.floor
         if address == CHANNEL_DROPS:
-            return min(self.channel_drops, 0xFFFF)
+            count = min(self.channel_drops, 0xFFFF)
+            if clears:
+                self.channel_drops = 0
+            return count
         if address == CHUNK_DROPS:
-            return min(self.chunk_drops, 0xFFFF)
+            count = min(self.chunk_drops, 0xFFFF)
+            if clears:
+                self.chunk_drops = 0
+            return count
         if address == STATUS:
             return self.manager.busy_count() << 8
         busy = sum(1 << c for c in range(32) if self.manager.busy[c])
