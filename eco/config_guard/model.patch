diff -ru a/model/ruo_model.py b/model/ruo_model.py
--- a/model/ruo_model.py
+++ b/model/ruo_model.py
@@ -292,7 +292,11 @@
     The low two address bits select a byte lane and are ignored. Byte strobes
     apply to RW registers. Write-only registers take the whole data word.
     Descriptor writes go through one base shadow shared by all 16 kernels,
-    and only KDT_CONFIG commits a descriptor. The read-only values come from
+    and only KDT_CONFIG commits a descriptor. From release 1.4 a RANGE_SHIFT
+    write with strobe bit 0 and a KDT_CONFIG write are refused with SLVERR
+    and no effect unless CTRL.drain_all and STATUS.idle are both 1. The
+    closing of the ingress is a timing matter and is not modelled. The
+    read-only values come from
     ``sample``, which returns a dict keyed by register address.
     """
 
@@ -328,10 +332,20 @@
             return (address - KDT_FIRST) >> 4, (address & 0xF) >> 2
         return None
 
+    @property
+    def config_open(self):
+        """Configuration writes are taken only while drain_all and idle are both 1."""
+        return bool(self.drain_all and self.sample().get(STATUS, 0) & 1)
+
     def write(self, address, data, strobe=0xF):
         address &= 0xFFC
         data &= MASK32
 
+        kdt = self._kdt_word(address)
+        config_write = (address == RANGE_SHIFT and strobe & 1) or (kdt is not None and kdt[1] == 2)
+        if config_write and not self.config_open:
+            return RESP_SLVERR
+
         if address in RW_REGISTERS:
             field, _ = RW_REGISTERS[address]
             byte_mask = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
@@ -342,7 +356,6 @@
         if address == MBIST_CTRL or address in RO_REGISTERS:
             return RESP_OKAY
 
-        kdt = self._kdt_word(address)
         if kdt is None:
             return RESP_SLVERR
         kid, word = kdt
@@ -521,9 +534,19 @@
     def read_register(self, address):
         return self.registers.read(address)
 
+    def configure(self, address, data, strobe=0xF):
+        """A configuration write by the procedure: drain_all set, the write, drain_all restored."""
+        ctrl = self.registers.values[CTRL]
+        self.registers.write(CTRL, ctrl | 1)
+        response = self.registers.write(address, data, strobe)
+        self.registers.write(CTRL, ctrl)
+        return response
+
     def load_descriptor(self, kid, descriptor):
-        for address, data in descriptor_writes(kid, descriptor):
-            self.registers.write(address, data)
+        base_lo, base_hi, config = descriptor_writes(kid, descriptor)
+        self.registers.write(*base_lo)
+        self.registers.write(*base_hi)
+        return self.configure(*config)
 
     def bucket_of(self, vid):
         return bucket_of(vid, self.registers.range_shift, self.bucket_bits)
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -95,6 +95,7 @@
 
 def test_register_fields_and_strobes():
     registers = ruo.Engine().registers
+    registers.write(ruo.CTRL, 1)
     assert registers.write(ruo.RANGE_SHIFT, 0xFFFF_FFFF) == ruo.RESP_OKAY
     assert registers.read(ruo.RANGE_SHIFT) == (0x1F, ruo.RESP_OKAY)
     registers.write(ruo.AGE_LIMIT, 0x1234, strobe=0x2)
@@ -120,6 +121,7 @@
     engine = ruo.Engine()
     registers = engine.registers
     descriptor = Descriptor(reduction=4, size_log2=2, opcode=0x5A, base=0x0123_4567_89AB_CDEF)
+    registers.write(ruo.CTRL, 1)
     for address, data in ruo.descriptor_writes(9, descriptor):
         assert registers.write(address, data) == ruo.RESP_OKAY
     assert engine.descriptors[9] == descriptor
@@ -142,6 +144,7 @@
 
 def test_config_field_positions():
     registers = ruo.Engine().registers
+    registers.write(ruo.CTRL, 1)
     registers.write(ruo.kdt_address(0, 2), 0xFFFF_FFFF)
     assert registers.descriptors[0] == Descriptor(reduction=7, size_log2=3, opcode=0xFF, base=0)
     registers.write(ruo.kdt_address(1, 2), 0x0000_00C8)
@@ -150,7 +153,7 @@
 
 def test_resets():
     engine = ruo.Engine()
-    engine.write_register(ruo.RANGE_SHIFT, 7)
+    engine.configure(ruo.RANGE_SHIFT, 7)
     engine.write_register(ruo.kdt_address(2, 0), 0xABCD)
     engine.load_descriptor(1, Descriptor(reduction=0, size_log2=2, opcode=1, base=0x40))
     engine.accept(Update(vid=3, operand=1, kid=1))
@@ -163,15 +166,55 @@
     assert engine.descriptors[1].base == 0x40
     assert not engine.idle
 
-    engine.write_register(ruo.RANGE_SHIFT, 5)
+    assert engine.configure(ruo.RANGE_SHIFT, 5) == ruo.RESP_SLVERR
     engine.core_reset()
     assert engine.idle
+    assert engine.configure(ruo.RANGE_SHIFT, 5) == ruo.RESP_OKAY
+    engine.core_reset()
     assert engine.registers.range_shift == 5
     assert engine.descriptors[1].base == 0x40
     assert engine.read_register(ruo.ACCEPTED) == (0, ruo.RESP_OKAY)
     assert engine.drain_all() == []
 
 
+def test_configuration_guard():
+    engine = ruo.Engine()
+    descriptor = Descriptor(reduction=2, size_log2=3, opcode=0x11, base=0x1000)
+    config = ruo.kdt_address(4, 2)
+
+    # closed with drain_all at 0
+    assert engine.write_register(ruo.RANGE_SHIFT, 9) == ruo.RESP_SLVERR
+    assert engine.write_register(config, ruo.config_word(descriptor)) == ruo.RESP_SLVERR
+    assert engine.registers.range_shift == 0
+    assert engine.descriptors[4] is None
+
+    # other writes while closed
+    assert engine.write_register(ruo.RANGE_SHIFT, 9, strobe=0xE) == ruo.RESP_OKAY
+    assert engine.registers.range_shift == 0
+    assert engine.write_register(ruo.kdt_address(4, 0), 0x1000) == ruo.RESP_OKAY
+    assert engine.write_register(ruo.AGE_LIMIT, 7) == ruo.RESP_OKAY
+    assert engine.registers.shadow == 0x1000
+
+    # closed with drain_all at 1 while busy
+    engine.write_register(ruo.CTRL, 1)
+    engine.accept(Update(vid=3, operand=1, kid=0))
+    assert engine.write_register(ruo.RANGE_SHIFT, 9) == ruo.RESP_SLVERR
+    assert engine.write_register(config, ruo.config_word(descriptor)) == ruo.RESP_SLVERR
+    assert engine.descriptors[4] is None
+
+    # open once idle
+    engine.core_reset()
+    assert engine.write_register(ruo.RANGE_SHIFT, 9) == ruo.RESP_OKAY
+    assert engine.write_register(config, ruo.config_word(descriptor)) == ruo.RESP_OKAY
+    assert engine.registers.range_shift == 9
+    assert engine.descriptors[4] == descriptor
+
+    # an AXI reset clears drain_all and closes the guard
+    engine.axi_reset()
+    assert engine.write_register(ruo.RANGE_SHIFT, 2) == ruo.RESP_SLVERR
+    assert engine.registers.range_shift == 0
+
+
 # -----------------------------------------------------------------------------
 # Hashing
 # -----------------------------------------------------------------------------
@@ -207,7 +250,7 @@
 
 def test_range_shift_groups_vertices():
     engine = ruo.Engine()
-    engine.write_register(ruo.RANGE_SHIFT, 4)
+    engine.configure(ruo.RANGE_SHIFT, 4)
     assert len({engine.bucket_of(vid) for vid in range(0x120, 0x130)}) == 1
     assert engine.bucket_of(0x120) != engine.bucket_of(0x130)
 
@@ -484,7 +527,7 @@
     generator = random.Random(11)
     engine = engine_with((0, ruo.RED_INT_ADD), (1, ruo.RED_FP_ADD),
                          (2, ruo.RED_INT_MAX), (3, ruo.RED_FP_MIN))
-    engine.write_register(ruo.RANGE_SHIFT, 3)
+    engine.configure(ruo.RANGE_SHIFT, 3)
     vids = [generator.getrandbits(28) for _ in range(200)]
     updates = []
     atomics = []
