diff -ru a/model/cte_model.py b/model/cte_model.py
--- a/model/cte_model.py
+++ b/model/cte_model.py
@@ -43,7 +43,7 @@
 
 # reset value and writable bits of the plain read-write registers
 PLAIN_REGISTERS = {
-    "CTRL":       (0x00000002, 0x00000003),
+    "CTRL":       (0x00000002, 0x00000007),
     "IRQ_ENABLE": (0x00000000, 0x0000007F),
     "TIMEOUT":    (0x000003E8, 0x0000FFFF),
     "TICK_DIV":   (0x0000044C, 0x0000FFFF),
@@ -58,10 +58,11 @@
 }
 PLAIN_NAMES = {REGISTERS[name]: name for name in PLAIN_REGISTERS}
 
-ID_VALUE = 0x43544502
+ID_VALUE = 0x43544503
 DSCP_FIELDS = 4
 ENCAP_EN = 1 << 0
 DECAP_EN = 1 << 1
+CLEAR_ON_READ = 1 << 2
 
 IRQ_MISS, IRQ_MALFORMED, IRQ_TIMEOUT, IRQ_ERROR = 0, 1, 2, 3
 IRQ_NO_CONTEXT, IRQ_NO_BLOCK, IRQ_MBIST_DONE = 4, 5, 6
@@ -261,13 +262,22 @@
 
     def apb_reset(self):
         """APB reset (presetn). The clk-domain registers and tables keep their
-        values, and the model has no access in flight to abandon."""
+        values. The model takes an access at its launch edge, so a
+        clear-on-read read abandoned after that edge has already cleared its
+        counter, and one abandoned before it is never made."""
 
     # -------------------------------------------------------------------------
     # Registers
     # -------------------------------------------------------------------------
 
-    def write_register(self, address, value):
+    def write_register(self, address, value, events=()):
+        """Write a register. The counters named in events count an event on
+        the write's clear edge, after the clear."""
+        self.register_store(address, value)
+        for name in events:
+            self.event(name)
+
+    def register_store(self, address, value):
         address &= 0xFFC
         value &= 0xFFFFFFFF
         if address in PLAIN_NAMES:
@@ -290,7 +300,19 @@
         elif address == 0x300 and value & 1:
             self.mbist_start()
 
-    def read_register(self, address):
+    def read_register(self, address, events=()):
+        """Read a register. The counters named in events count an event on
+        the read's clear edge, which the value leaves out and a clear-on-read
+        does not clear."""
+        value = self.register_value(address)
+        address &= 0xFFC
+        if self.plain["CTRL"] & CLEAR_ON_READ and 0x200 <= address < 0x200 + 4 * len(COUNTER_NAMES):
+            self.counters[COUNTER_NAMES[(address - 0x200) // 4]] = 0
+        for name in events:
+            self.event(name)
+        return value
+
+    def register_value(self, address):
         address &= 0xFFC
         if address in PLAIN_NAMES:
             return self.plain[PLAIN_NAMES[address]]
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -672,13 +672,13 @@
 
 def test_register_reset_values():
     model = CteModel()
-    expected = {0x000: 0x43544502, 0x004: 2, 0x008: 0, 0x014: 0x3E8, 0x018: 0x44C,
+    expected = {0x000: 0x43544503, 0x004: 2, 0x008: 0, 0x014: 0x3E8, 0x018: 0x44C,
                 0x02C: 0x147F, 0x030: 0x40, 0x034: 0x18100800, 0x038: 0x38302820,
                 0x03C: 0, 0x040: 0, 0x300: 0}
     assert {address: model.read_register(address) for address in expected} == expected
     model.write_register(0x040, 5)
     model.write_register(0x000, 5)
-    assert model.read_register(0x040) == 0 and model.read_register(0x000) == 0x43544502
+    assert model.read_register(0x040) == 0 and model.read_register(0x000) == 0x43544503
 
 
 def id_value(text):
@@ -686,9 +686,148 @@
     return int(match[1].replace("_", ""), 16)
 
 
-def test_id_of_release_1_1():
-    assert id_value(PACKAGE_TEXT) == 0x43544502
-    assert CteModel().read_register(R["ID"]) == 0x43544502
+def test_id_of_release_1_3():
+    assert id_value(PACKAGE_TEXT) == 0x43544503
+    assert CteModel().read_register(R["ID"]) == 0x43544503
+
+
+# -----------------------------------------------------------------------------
+# Clear-on-read counters
+# -----------------------------------------------------------------------------
+
+def counter_address(name):
+    return R["COUNTER"] + 4 * COUNTER_NAMES.index(name)
+
+
+def counting_model(clear_on_read):
+    model = CteModel()
+    model.write_register(R["CTRL"], 0b110 if clear_on_read else 0b010)
+    for position, name in enumerate(COUNTER_NAMES):
+        model.counters[name] = 100 + position
+    return model
+
+
+def test_ctrl_bit_2():
+    model = CteModel()
+    model.write_register(R["CTRL"], 0xFFFFFFFF)
+    assert model.read_register(R["CTRL"]) == 0b111
+    model.apb_reset()
+    assert model.read_register(R["CTRL"]) == 0b111
+    model.write_register(R["MBIST_CTRL"], 1)
+    assert model.read_register(R["CTRL"]) == 0b110
+    model.reset()
+    assert model.read_register(R["CTRL"]) == 0b010
+
+
+def test_read_with_bit_at_0_keeps_counters():
+    model = counting_model(False)
+    for name in COUNTER_NAMES:
+        assert model.read_register(counter_address(name)) == model.read_register(counter_address(name))
+    assert model.counters == counting_model(False).counters
+
+
+@pytest.mark.parametrize("name", COUNTER_NAMES)
+def test_clear_on_read_clears_only_its_counter(name):
+    model = counting_model(True)
+    before = dict(model.counters)
+    assert model.read_register(counter_address(name)) == before[name]
+    assert model.read_register(counter_address(name)) == 0
+    assert {key: value for key, value in model.counters.items() if key != name} == \
+        {key: value for key, value in before.items() if key != name}
+
+
+@pytest.mark.parametrize("clear_on_read", [False, True])
+def test_unused_counter_words(clear_on_read):
+    model = counting_model(clear_on_read)
+    before = dict(model.counters)
+    for address in (0x238, 0x23C):
+        assert model.read_register(address) == 0
+        model.write_register(address, 0xFFFFFFFF)
+    assert model.counters == before
+
+
+@pytest.mark.parametrize("clear_on_read", [False, True])
+def test_write_clears_in_either_setting(clear_on_read):
+    model = counting_model(clear_on_read)
+    model.write_register(counter_address("REASM_DONE"), 0x1234)
+    assert model.counters["REASM_DONE"] == 0
+    model.write_register(counter_address("REASM_DONE"), 0, events=["REASM_DONE"])
+    assert model.counters["REASM_DONE"] == 1
+
+
+def test_event_at_the_clear_edge():
+    model = counting_model(True)
+    assert model.read_register(counter_address("ENCAP_MISS"), events=["ENCAP_MISS"]) == 103
+    assert model.read_register(counter_address("ENCAP_MISS")) == 1
+    model.event("ENCAP_MISS")
+    assert model.read_register(counter_address("ENCAP_MISS")) == 1
+
+    model = counting_model(False)
+    assert model.read_register(counter_address("ENCAP_MISS"), events=["ENCAP_MISS"]) == 103
+    assert model.read_register(counter_address("ENCAP_MISS")) == 104
+
+
+def test_carry_into_the_high_half():
+    model = counting_model(True)
+    model.counters["DECAP_FRAMES_IN"] = 0xFFFF
+    model.event("DECAP_FRAMES_IN")
+    assert model.read_register(counter_address("DECAP_FRAMES_IN")) == 0x10000
+    assert model.counters["DECAP_FRAMES_IN"] == 0
+    model.counters["DECAP_FRAMES_IN"] = 0xFFFF
+    assert model.read_register(counter_address("DECAP_FRAMES_IN"), events=["DECAP_FRAMES_IN"]) == 0xFFFF
+    assert model.read_register(counter_address("DECAP_FRAMES_IN")) == 1
+
+
+def test_full_counter():
+    model = counting_model(False)
+    model.counters["REASM_DONE"] = 0xFFFFFFFE
+    for _ in range(3):
+        model.event("REASM_DONE")
+    assert model.read_register(counter_address("REASM_DONE")) == 0xFFFFFFFF
+    model.write_register(R["CTRL"], 0b110)
+    assert model.read_register(counter_address("REASM_DONE")) == 0xFFFFFFFF
+    assert model.read_register(counter_address("REASM_DONE")) == 0
+    model.counters["REASM_DONE"] = 0xFFFFFFFF
+    assert model.read_register(counter_address("REASM_DONE"), events=["REASM_DONE"]) == 0xFFFFFFFF
+    assert model.read_register(counter_address("REASM_DONE")) == 1
+
+
+def test_reads_add_up_to_the_events():
+    model = counting_model(True)
+    model.read_register(counter_address("DECAP_FRAMES_IN"))
+    total, sent = 0, 0
+    for step in range(2000):
+        edge = []
+        if step % 3 != 1:
+            edge = ["DECAP_FRAMES_IN"]
+            sent += 1
+        if step % 7 == 0:
+            total += model.read_register(counter_address("DECAP_FRAMES_IN"), events=edge)
+        else:
+            for name in edge:
+                model.event(name)
+    total += model.read_register(counter_address("DECAP_FRAMES_IN"))
+    assert total == sent
+
+
+def test_read_abandoned_by_presetn():
+    launched = counting_model(True)
+    launched.read_register(counter_address("DECAP_MALFORMED"))
+    launched.apb_reset()
+    assert launched.read_register(counter_address("DECAP_MALFORMED")) == 0
+
+    unlaunched = counting_model(True)
+    unlaunched.apb_reset()
+    assert unlaunched.read_register(counter_address("DECAP_MALFORMED")) == 106
+
+
+def test_core_reset_clears_the_bit():
+    model = counting_model(True)
+    model.reset()
+    assert model.read_register(R["CTRL"]) == 0b010
+    model.event("ENCAP_MISS")
+    assert model.read_register(counter_address("ENCAP_MISS")) == 1
+    assert model.read_register(counter_address("ENCAP_MISS")) == 1
 
 
 def test_idle_change_next_frame_checksum():
