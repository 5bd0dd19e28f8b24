--- a/model/lpm_model.py
+++ b/model/lpm_model.py
@@ -494,3 +494,82 @@
         assert walked is naive, \
             f"changed root, {address:#x}: walk {walked} naive {naive}"
         return outcome, table
+
+
+# NODE TAGS AND RESET EPOCH
+
+TAG_CONTEXT_BITS = 7
+TAG_ENGINE_LSB = 7
+TAG_EPOCH_BIT = 9
+ENGINES = 4
+
+
+def request_tag(epoch, engine, context):
+    return (epoch << TAG_EPOCH_BIT) | (engine << TAG_ENGINE_LSB) | context
+
+
+def tag_fields(tag):
+    """Epoch, engine and context of a response tag. Bits [15:10] are ignored."""
+    epoch = (tag >> TAG_EPOCH_BIT) & 1
+    engine = (tag >> TAG_ENGINE_LSB) & 3
+    context = tag & ((1 << TAG_CONTEXT_BITS) - 1)
+    return epoch, engine, context
+
+
+class ResetEpoch:
+    """Epoch and sent flag on clk_core, with the response checks that use them.
+
+    Neither flop has a reset, so both start from whatever value power-up or scan shift left.
+    """
+
+    def __init__(self, epoch, sent):
+        self.epoch = epoch & 1
+        self.sent = bool(sent)
+        self.waiting = set()
+        self.dropped = 0
+
+    def request(self, engine, context):
+        """A request transfer on any channel. Returns its tag."""
+        self.sent = True
+        self.waiting.add((engine, context))
+        return request_tag(self.epoch, engine, context)
+
+    def response(self, tag):
+        """A response transfer. True when its context takes it, False when it is dropped.
+
+        An engine number of ENGINES or more is never waiting, so the waiting test covers it.
+        """
+        epoch, engine, context = tag_fields(tag)
+        if epoch != self.epoch or (engine, context) not in self.waiting:
+            self.dropped += 1
+            return False
+        self.waiting.remove((engine, context))
+        return True
+
+    def core_reset(self):
+        # The toggle comes in the first cycle with stage 3 asserted, after the ports have closed.
+        if self.sent:
+            self.epoch ^= 1
+            self.sent = False
+        self.waiting.clear()
+        self.dropped = 0
+
+    def cfg_reset(self):
+        """A clk_cfg reset alone touches no clk_core register, the epoch and sent flag included."""
+
+
+# CONSTANT REGISTERS
+
+REG_ID = 0x0000
+REG_REVISION = 0x0004
+ID_BASE = 0x4C504D00
+REVISION = 0x12                     # major and minor release, a nibble each
+
+
+def read_constant(address, engines=ENGINES):
+    """Read data of a register that no write, event or reset changes."""
+    if address == REG_ID:
+        return ID_BASE + engines
+    if address == REG_REVISION:
+        return REVISION
+    raise KeyError(f"{address:#06x} is not a constant register")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,7 +5,8 @@
 
 from lpm_model import (IPV4, IPV6, KIND_OUTSIDE, KIND_ROOT_INVALID, KIND_ROOT_RESULT,
                        KIND_WALK_DEFAULT, KIND_WALK_EXTERNAL, KIND_WALK_INTERNAL,
-                       Forwarding, Placement, Prefix)
+                       REG_ID, REG_REVISION, Forwarding, Placement, Prefix, ResetEpoch,
+                       read_constant, request_tag)
 
 DEFAULTS = {IPV4: 0x0000D04, IPV6: 0x0000D06}
 
@@ -137,6 +138,84 @@
     assert internal & {0, 1, 2} == {0, 2}
 
 
+# RESET EPOCH
+
+POWER_UP = [(epoch, sent) for epoch in (0, 1) for sent in (False, True)]
+
+
+def test_request_tag_format():
+    assert request_tag(1, 3, 0x7F) == 0x3FF
+    assert request_tag(0, 2, 5) == 0x105
+    for epoch, sent in POWER_UP:
+        tags = ResetEpoch(epoch, sent)
+        tag = tags.request(1, 9)
+        assert tag >> 10 == 0 and (tag >> 9) & 1 == epoch
+        # the fabric may set bits [15:10], never bit 9
+        assert tags.response(tag | 0xFC00)
+        tags.request(1, 9)
+        assert not tags.response(tag ^ (1 << 9))
+        assert tags.dropped == 1
+
+
+def test_epoch_late_response_dropped():
+    # A request before the reset, its response after the drain window, when a new lookup has
+    # taken the same context.
+    for epoch, sent in POWER_UP:
+        tags = ResetEpoch(epoch, sent)
+        old = tags.request(0, 5)
+        tags.core_reset()
+        assert tags.epoch == epoch ^ 1 and not tags.sent
+        new = tags.request(0, 5)
+        assert new ^ old == 1 << 9
+        assert not tags.response(old)
+        assert tags.dropped == 1
+        assert tags.response(new)
+        assert tags.dropped == 1
+
+
+def test_epoch_two_resets():
+    for epoch, sent in POWER_UP:
+        tags = ResetEpoch(epoch, sent)
+        owed = [tags.request(engine, context) for engine in range(4) for context in (0, 64, 127)]
+        tags.core_reset()
+        # second reset with no request between, as in a second reset inside the drain window
+        tags.core_reset()
+        assert tags.epoch == epoch ^ 1
+        new = [tags.request(engine, 64) for engine in range(4)]
+        for tag in owed:
+            assert not tags.response(tag)
+        assert tags.dropped == len(owed)
+        for tag in new:
+            assert tags.response(tag)
+        assert tags.dropped == len(owed)
+
+
+def test_epoch_power_up_reset():
+    # A reset with no request since power-up toggles only when the flag powered up set.
+    for epoch, sent in POWER_UP:
+        tags = ResetEpoch(epoch, sent)
+        tags.core_reset()
+        assert tags.epoch == epoch ^ int(sent) and not tags.sent
+
+
+def test_cfg_reset_keeps_epoch():
+    for epoch, sent in POWER_UP:
+        tags = ResetEpoch(epoch, sent)
+        tag = tags.request(2, 17)
+        tags.cfg_reset()
+        assert (tags.epoch, tags.sent) == (epoch, True)
+        assert tags.response(tag)
+        tags.cfg_reset()
+        tags.core_reset()
+        assert tags.epoch == epoch ^ 1
+
+
+def test_revision():
+    assert read_constant(REG_REVISION) == 0x12
+    assert read_constant(REG_REVISION) >> 8 == 0
+    assert read_constant(REG_ID) == 0x4C504D04
+
+
 if __name__ == "__main__":
     count = 0
     for name, function in list(globals().items()):
