diff -ru a/model/ruo_model.py b/model/ruo_model.py
--- a/model/ruo_model.py
+++ b/model/ruo_model.py
@@ -294,7 +294,9 @@
     Descriptor writes go through one base shadow shared by all 16 kernels,
     and only KDT_CONFIG commits a descriptor. From release 1.4 a RANGE_SHIFT
     write with strobe bit 0 and a KDT_CONFIG write are refused with SLVERR
-    and no effect unless CTRL.drain_all and STATUS.idle are both 1. The
+    and no effect unless CTRL.drain_all and STATUS.idle are both 1. From
+    release 1.5 a core write (KDT_CONFIG, or MBIST_CTRL with bit 0 set) is
+    refused with SLVERR and no effect while a core reset is pending. The
     closing of the ingress is a timing matter and is not modelled. The
     read-only values come from
     ``sample``, which returns a dict keyed by register address.
@@ -303,6 +305,7 @@
     def __init__(self, descriptors, sample=None):
         self.descriptors = descriptors
         self.sample = sample or (lambda: {})
+        self.core_reset_pending = False
         self.reset()
 
     def reset(self):
@@ -342,7 +345,11 @@
         data &= MASK32
 
         kdt = self._kdt_word(address)
-        config_write = (address == RANGE_SHIFT and strobe & 1) or (kdt is not None and kdt[1] == 2)
+        kdt_config = kdt is not None and kdt[1] == 2
+        config_write = (address == RANGE_SHIFT and strobe & 1) or kdt_config
+        core_write = kdt_config or (address == MBIST_CTRL and data & 1)
+        if core_write and self.core_reset_pending:
+            return RESP_SLVERR
         if config_write and not self.config_open:
             return RESP_SLVERR
 
@@ -502,8 +509,13 @@
         self.registers = RegisterFile(self.descriptors, self._sample)
         self.core_reset()
 
+    def begin_core_reset(self):
+        """The core reset is pending: from core edge 3 of the reset until it ends."""
+        self.registers.core_reset_pending = True
+
     def core_reset(self):
         """Discard queued updates, window entries and counters, as a core reset does."""
+        self.registers.core_reset_pending = False
         self.queues = [[deque() for _ in range(1 << self.bucket_bits)]
                        for _ in range(BANKS)]
         self.windows = [Window(self.descriptors) for _ in range(LANES)]
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -215,6 +215,35 @@
     assert engine.registers.range_shift == 0
 
 
+def test_reset_guard():
+    engine = ruo.Engine()
+    old = Descriptor(reduction=0, size_log2=2, opcode=0x01, base=0x40)
+    new = Descriptor(reduction=2, size_log2=3, opcode=0x11, base=0x1000)
+    assert engine.load_descriptor(6, old) == ruo.RESP_OKAY
+    engine.write_register(ruo.CTRL, 1)
+
+    # core writes refused while the core reset is pending
+    engine.begin_core_reset()
+    base_lo, base_hi, config = ruo.descriptor_writes(6, new)
+    assert engine.write_register(*base_lo) == ruo.RESP_OKAY
+    assert engine.write_register(*base_hi) == ruo.RESP_OKAY
+    assert engine.write_register(*config) == ruo.RESP_SLVERR
+    assert engine.descriptors[6] == old
+    assert engine.write_register(ruo.MBIST_CTRL, 1) == ruo.RESP_SLVERR
+
+    # other writes keep their outcome
+    assert engine.write_register(ruo.MBIST_CTRL, 0) == ruo.RESP_OKAY
+    assert engine.write_register(ruo.RANGE_SHIFT, 4) == ruo.RESP_OKAY
+    assert engine.registers.range_shift == 4
+    assert engine.write_register(ruo.AGE_LIMIT, 9) == ruo.RESP_OKAY
+
+    # taken again once the reset has ended
+    engine.core_reset()
+    assert engine.write_register(*config) == ruo.RESP_OKAY
+    assert engine.descriptors[6] == new
+    assert engine.write_register(ruo.MBIST_CTRL, 1) == ruo.RESP_OKAY
+
+
 # -----------------------------------------------------------------------------
 # Hashing
 # -----------------------------------------------------------------------------
