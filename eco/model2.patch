diff --git a/model/README.rst b/model/README.rst
index b684f66..eea1e91 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -84,10 +84,24 @@ Key                            Action
 ``core_reset``, ``apb_reset``  reset of the core or of the APB domain
 ``set_rules``, ``record``      new active rules or REC_EN bits
 ``tready``                     ``trace_tready`` from this cycle on
+``apb_read``, ``apb_write``    APB transfer at this byte offset, with ``data``
+                               for a write, and ``core_in_reset`` true for a
+                               transfer during a core reset
 =============================  =================================================
 
 Byte 0 of the flit is always the sequence number given with the flit, so a
-corrupted sequence byte is written as a flit with the corrupted number.
+corrupted sequence byte is written as a flit with the corrupted number. APB
+transfers come last in their event, and their responses are listed under
+``apb`` in the results, each with ``prdata`` and ``pslverr``.
+
+The APB registers follow the register map and responses of the Kington-FTR
+interface, section 5, as in release 1.3. A read-only write, a write-only read,
+an unmapped offset and a SNAPSHOT during a core reset end with ``pslverr``, and
+each sets ACCESS_ERR, which a STATUS read returns and then clears. ``set_rules``
+and ``record`` load the active rules directly, while a COMMIT written through
+APB loads them from the master copy that APB writes build. The model's
+COMMIT and SNAPSHOT act within their transfer, so the busy bits of STATUS read
+0, and a SNAPSHOT during a core reset leaves the counter copies as they were.
 
 4. Options
 ----------
diff --git a/model/__main__.py b/model/__main__.py
index 39369ce..3e10b1b 100644
--- a/model/__main__.py
+++ b/model/__main__.py
@@ -31,6 +31,13 @@ def main():
     print()
     for name, value in results["counters"].items():
         print(f"{name:18s} {value}")
+
+    if results["apb"]:
+        print()
+    for access in results["apb"]:
+        kind = "write" if access["write"] else "read"
+        print(f"{kind:5s} {access['address']:03x}  prdata {access['prdata']:08x}"
+              f"  pslverr {int(access['pslverr'])}")
     return 0
 
 
diff --git a/model/reference.py b/model/reference.py
index 3b1e93d..96cc37e 100644
--- a/model/reference.py
+++ b/model/reference.py
@@ -2,7 +2,7 @@
 # reference.py    Transaction-level reference model of the tracer
 # ------------------------------------------------------------------------------
 
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 
 ENTRIES = 16
 SLOTS = 16
@@ -388,6 +388,8 @@ class Tracer:
         self.tready = True
         self.now = 0
         self.delivered = []
+        self.apb = ApbRegisters(self)
+        self.apb_accesses = []
         self.core_reset()
 
     # ------------------------------------------------------------------
@@ -410,6 +412,7 @@ class Tracer:
     def apb_reset(self):
         self.rules = [Rule() for _ in range(self.rules_count)]
         self.record_enable = {RX: False, TX: False}
+        self.apb.reset()
 
     # ------------------------------------------------------------------
     # Time
@@ -558,9 +561,132 @@ class Tracer:
             "records": [r.summary(self.rules_count) for r in self.delivered],
             "waiting": [r.summary(self.rules_count) for r in self.stage + self.fifo],
             "counters": counters,
+            "apb": list(self.apb_accesses),
         }
 
 
+# ==============================================================================
+# APB registers
+# ==============================================================================
+
+APB_ID = 0x000
+APB_PARAM = 0x004
+APB_CTRL = 0x008
+APB_STATUS = 0x00C
+APB_COMMIT = 0x010
+APB_SNAPSHOT = 0x014
+APB_CORE_STATUS = 0x08C
+APB_RULE_HITS = 0x0C0
+APB_RULE_BASE = 0x100
+APB_RULE_STEP = 0x020
+APB_RULE_CFG = 0x010
+ID_VALUE = 0x4B465452
+
+PARAM_EXCLUDE = 8
+PARAM_ACCESS_ERR = 9
+STATUS_CORE_RESET = 0
+STATUS_ACCESS_ERR = 3
+
+# Counter copies from 040h, with no register at 078h and 07Ch
+COUNTER_OFFSETS = dict(zip(COUNTER_NAMES, [0x040 + 4 * index for index in range(14)] + [0x080, 0x084, 0x088]))
+
+READ_WRITE = "RW"
+READ_ONLY = "RO"
+WRITE_ONLY = "WO"
+
+
+# The pclk side of the APB port, one transfer at a time. COMMIT and SNAPSHOT
+# act within their transfer, so the busy bits of STATUS read 0.
+class ApbRegisters:
+    def __init__(self, tracer):
+        self.tracer = tracer
+        self.reset()
+
+    def reset(self):
+        self.master = [Rule() for _ in range(self.tracer.rules_count)]
+        self.record_enable = 0
+        self.copies = {}
+        self.access_err = False
+
+    def register_class(self, address):
+        rules = self.tracer.rules_count
+        if address >= APB_RULE_BASE:
+            index, field = divmod(address - APB_RULE_BASE, APB_RULE_STEP)
+            return READ_WRITE if index < rules and field <= APB_RULE_CFG else None
+        if address >= APB_RULE_HITS:
+            return READ_ONLY if (address - APB_RULE_HITS) // 4 < rules else None
+        if address in COUNTER_OFFSETS.values() or address in (APB_ID, APB_PARAM, APB_STATUS, APB_CORE_STATUS):
+            return READ_ONLY
+        if address == APB_CTRL:
+            return READ_WRITE
+        if address in (APB_COMMIT, APB_SNAPSHOT):
+            return WRITE_ONLY
+        return None
+
+    def read_value(self, address, core_in_reset):
+        if address >= APB_RULE_BASE:
+            index, field = divmod(address - APB_RULE_BASE, APB_RULE_STEP)
+            rule = self.master[index]
+            words = (rule.match & MASK32, rule.match >> 32, rule.mask & MASK32, rule.mask >> 32, rule.config())
+            return words[field // 4]
+        if address == APB_ID:
+            return ID_VALUE
+        if address == APB_PARAM:
+            return self.tracer.rules_count | 1 << PARAM_EXCLUDE | 1 << PARAM_ACCESS_ERR
+        if address == APB_CTRL:
+            return self.record_enable
+        if address == APB_STATUS:
+            return self.access_err << STATUS_ACCESS_ERR | core_in_reset << STATUS_CORE_RESET
+        return self.copies.get(address, 0)
+
+    def store(self, address, data):
+        if address == APB_CTRL:
+            self.record_enable = data & 3
+            return
+        index, field = divmod(address - APB_RULE_BASE, APB_RULE_STEP)
+        rule = self.master[index]
+        if field == APB_RULE_CFG:
+            self.master[index] = Rule.from_config(rule.match, rule.mask, data & 0xF)
+            return
+        shift = 32 * (field // 4 % 2)
+        if field < 8:
+            rule.match = rule.match & ~(MASK32 << shift) | data << shift
+        else:
+            rule.mask = rule.mask & ~(MASK32 << shift) | data << shift
+
+    def commit(self):
+        self.tracer.rules = [replace(rule) for rule in self.master]
+        self.tracer.record_enable = {RX: bool(self.record_enable & 1), TX: bool(self.record_enable & 2)}
+
+    def snapshot(self):
+        self.copies = {offset: self.tracer.counters[name] for name, offset in COUNTER_OFFSETS.items()}
+        for index, value in enumerate(self.tracer.rule_hits):
+            self.copies[APB_RULE_HITS + 4 * index] = value
+
+    # A SNAPSHOT during a core reset ends with an error, and the copies are left
+    # as they were, one of the outcomes that the interface allows
+    def access(self, write, address, data=0, core_in_reset=False):
+        address &= 0xFFC
+        kind = self.register_class(address)
+        if write:
+            error = kind in (None, READ_ONLY) or (address == APB_SNAPSHOT and core_in_reset)
+            read_data = 0
+            if kind == READ_WRITE:
+                self.store(address, data & MASK32)
+            elif address == APB_COMMIT:
+                self.commit()
+            elif address == APB_SNAPSHOT and not core_in_reset:
+                self.snapshot()
+        else:
+            error = kind in (None, WRITE_ONLY)
+            read_data = 0 if kind is None else self.read_value(address, core_in_reset)
+            if address == APB_STATUS:
+                self.access_err = False
+        if error:
+            self.access_err = True
+        return read_data, error
+
+
 # ==============================================================================
 # Scenario files
 # ==============================================================================
@@ -637,3 +763,11 @@ def apply_event(tracer, event):
                                 TX: bool(event["record"].get("tx"))}
     if "tready" in event:
         tracer.tready = bool(event["tready"])
+    for key in ("apb_read", "apb_write"):
+        if key in event:
+            write = key == "apb_write"
+            address = number(event[key])
+            read_data, error = tracer.apb.access(write, address, number(event.get("data", 0)),
+                                                 bool(event.get("core_in_reset")))
+            tracer.apb_accesses.append({"write": write, "address": address, "prdata": read_data,
+                                        "pslverr": error})
diff --git a/model/test_model.py b/model/test_model.py
index 9b61c1b..b6152ba 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,8 +10,10 @@ import sys
 
 import pytest
 
-from model.reference import (DIRECTIONS, FIFO_RECORDS, MASK32, OUTPUT_STAGE, RESUME_FREE, RX, TX,
-                             Record, Rule, Tracer, flit_bytes, run_scenario)
+from model.reference import (APB_COMMIT, APB_CORE_STATUS, APB_CTRL, APB_ID, APB_PARAM, APB_RULE_HITS,
+                             APB_SNAPSHOT, APB_STATUS, DIRECTIONS, FIFO_RECORDS, MASK32, OUTPUT_STAGE,
+                             RESUME_FREE, RX, STATUS_ACCESS_ERR, STATUS_CORE_RESET, TX, Record, Rule,
+                             Tracer, flit_bytes, run_scenario)
 
 ROOT = pathlib.Path(__file__).resolve().parents[1]
 CASES = sorted((ROOT / "tests" / "cases").glob("model_*.json"))
@@ -788,6 +790,173 @@ def test_release_of_the_capturing_entry_completes_as_released():
     assert results["counters"]["RX_ACCEPT_OOW"] == 0
 
 
+# ==============================================================================
+# APB responses
+# ==============================================================================
+
+ACCESS_ERR = 1 << STATUS_ACCESS_ERR
+READ_ONLY = (APB_ID, APB_PARAM, APB_STATUS, 0x040, 0x074, 0x080, 0x088, APB_CORE_STATUS, APB_RULE_HITS,
+             APB_RULE_HITS + 20)
+WRITE_ONLY = (APB_COMMIT, APB_SNAPSHOT)
+READ_WRITE = (APB_CTRL, 0x100, 0x104, 0x108, 0x10C, 0x110, 0x1B0)
+UNMAPPED = (0x018, 0x03C, 0x078, 0x07C, 0x090, 0x0BC, 0x0D8, 0x0FC, 0x114, 0x11C, 0x1C0, 0x7FC, 0xFFC)
+ERROR_CAUSES = {
+    "unmapped read": (False, 0x018, False),
+    "unmapped write": (True, 0x1C0, False),
+    "read-only write": (True, APB_RULE_HITS, False),
+    "write-only read": (False, APB_COMMIT, False),
+    "snapshot in a core reset": (True, APB_SNAPSHOT, True),
+}
+
+
+def counted_tracer():
+    tracer = Tracer(6)
+    for index, name in enumerate(tracer.counters):
+        tracer.counters[name] = 100 + index
+    tracer.rule_hits = [200 + r for r in range(6)]
+    assert tracer.apb.access(True, APB_SNAPSHOT) == (0, False)
+    return tracer
+
+
+def read_status(registers):
+    value, error = registers.access(False, APB_STATUS)
+    assert not error
+    return value
+
+
+def test_param_reads_the_release_bits():
+    assert Tracer(6).apb.access(False, APB_PARAM) == (0x306, False)
+    assert Tracer(10).apb.access(False, APB_PARAM) == (0x30A, False)
+
+
+@pytest.mark.parametrize("address", READ_ONLY)
+def test_read_only_write_ends_with_an_error_and_is_ignored(address):
+    registers = counted_tracer().apb
+    before = registers.access(False, address)
+    assert before[1] is False
+    assert registers.access(True, address, ~before[0] & MASK32) == (0, True)
+    assert read_status(registers) == ACCESS_ERR
+    assert registers.access(False, address) == before
+
+
+@pytest.mark.parametrize("address", WRITE_ONLY)
+def test_write_only_read_ends_with_an_error_reads_0_and_has_no_effect(address):
+    tracer = Tracer(6)
+    registers = tracer.apb
+    for offset, value in ((0x100, 0x1234), (0x110, 0b0111), (APB_CTRL, 3)):
+        registers.access(True, offset, value)
+    tracer.counters["RX_CAPTURED"] = 7
+    assert registers.access(False, address) == (0, True)
+    assert tracer.rules[0] == Rule()
+    assert tracer.record_enable == {RX: False, TX: False}
+    assert registers.access(False, 0x040) == (0, False)
+    assert read_status(registers) == ACCESS_ERR
+
+    assert registers.access(True, APB_COMMIT) == (0, False)
+    assert tracer.rules[0] == Rule(0x1234, 0, True, True, True)
+    assert registers.access(True, APB_SNAPSHOT) == (0, False)
+    assert registers.access(False, 0x040) == (7, False)
+    assert read_status(registers) == 0
+
+
+def test_read_write_registers_answer_okay_and_keep_their_fields():
+    registers = Tracer(6).apb
+    for address in READ_WRITE:
+        assert registers.access(True, address, MASK32) == (0, False)
+    assert registers.access(False, APB_CTRL) == (3, False)
+    assert [registers.access(False, a)[0] for a in (0x100, 0x104, 0x108, 0x10C)] == [MASK32] * 4
+    assert registers.access(False, 0x110) == (0xF, False)
+    assert registers.access(True, 0x1B0, 0xFFFF_FFF9) == (0, False)
+    assert registers.access(False, 0x1B0) == (0x9, False)
+    assert read_status(registers) == 0
+
+
+@pytest.mark.parametrize("address", UNMAPPED)
+def test_unmapped_offset_ends_with_an_error_reads_0_and_changes_nothing(address):
+    registers = counted_tracer().apb
+    before = [registers.access(False, a) for a in READ_WRITE + READ_ONLY if a != APB_STATUS]
+    assert registers.access(False, address) == (0, True)
+    assert read_status(registers) == ACCESS_ERR
+    assert registers.access(True, address, MASK32) == (0, True)
+    assert read_status(registers) == ACCESS_ERR
+    assert [registers.access(False, a) for a in READ_WRITE + READ_ONLY if a != APB_STATUS] == before
+
+
+@pytest.mark.parametrize("cause", ERROR_CAUSES)
+def test_access_err_is_set_by_each_cause_and_cleared_by_a_status_read(cause):
+    write, address, core_in_reset = ERROR_CAUSES[cause]
+    registers = Tracer(6).apb
+    assert read_status(registers) == 0
+    assert registers.access(write, address, 0, core_in_reset) == (0, True)
+    status, error = registers.access(False, APB_STATUS, core_in_reset=core_in_reset)
+    assert status == ACCESS_ERR | core_in_reset << STATUS_CORE_RESET and not error
+    assert read_status(registers) == 0
+
+
+def test_snapshot_in_a_core_reset_keeps_the_copies():
+    tracer = counted_tracer()
+    tracer.counters["RX_CAPTURED"] = 0
+    assert tracer.apb.access(True, APB_SNAPSHOT, core_in_reset=True) == (0, True)
+    assert tracer.apb.access(False, 0x040) == (100, False)
+
+
+def test_okay_accesses_neither_set_nor_clear_access_err():
+    tracer = Tracer(6)
+    registers = tracer.apb
+    assert registers.access(True, APB_ID)[1]
+    for write, address in ((False, APB_ID), (False, 0x040), (True, APB_CTRL), (False, APB_CTRL),
+                           (True, 0x110), (True, APB_COMMIT), (True, APB_SNAPSHOT)):
+        assert registers.access(write, address, 1)[1] is False
+        assert registers.access_err
+    assert read_status(registers) == ACCESS_ERR
+    assert read_status(registers) == 0
+
+
+def test_status_read_after_an_error_returns_the_flag_and_the_error_after_it_sets_it_again():
+    registers = Tracer(6).apb
+    registers.access(False, 0x018)
+    assert read_status(registers) == ACCESS_ERR
+    assert registers.access(True, APB_STATUS) == (0, True)
+    assert read_status(registers) == ACCESS_ERR
+    assert read_status(registers) == 0
+
+
+def test_apb_reset_clears_access_err_and_a_core_reset_keeps_it():
+    tracer = Tracer(6)
+    tracer.apb.access(True, APB_PARAM)
+    tracer.core_reset()
+    assert tracer.apb.access_err
+    tracer.apb_reset()
+    assert read_status(tracer.apb) == 0
+
+
+def test_address_bits_1_0_are_ignored():
+    registers = Tracer(6).apb
+    assert registers.access(False, APB_ID + 3) == (0x4B465452, False)
+    assert registers.access(False, APB_COMMIT + 1) == (0, True)
+    assert registers.access(False, APB_STATUS + 2) == (ACCESS_ERR, False)
+    assert registers.access(True, APB_CTRL + 3, 2) == (0, False)
+    assert registers.access(False, APB_CTRL) == (2, False)
+
+
+def test_scenario_apb_accesses_give_their_responses():
+    events = [{"apb_write": "0x004", "data": 1}, {"apb_read": "0x00c"}, {"apb_read": "0x00c"},
+              {"apb_write": "0x014", "core_in_reset": True}, {"wait": 3, "apb_reset": True},
+              {"apb_read": 12}, {"apb_read": 4}]
+    responses = [(a["write"], a["address"], a["prdata"], a["pslverr"]) for a in run(events)["apb"]]
+    assert responses == [(True, 0x004, 0, True), (False, 0x00C, ACCESS_ERR, False), (False, 0x00C, 0, False),
+                         (True, 0x014, 0, True), (False, 0x00C, 0, False), (False, 0x004, 0x308, False)]
+
+
+def test_scenario_commit_through_apb_loads_the_master_copy():
+    header = {"0": TAG << 8}
+    writes = [{"apb_write": a, "data": d} for a, d in ((0x100, TAG << 8), (0x108, 0xFF00), (0x110, 0b0111),
+                                                       (APB_CTRL, 3), (APB_COMMIT, 0))]
+    results = run(writes + flits(RX, [0], header) + [{"rx_accept": 0}], rules=())
+    assert delivered(results) == [0]
+    assert not any(a["pslverr"] for a in results["apb"])
+
+
 # ==============================================================================
 # Scenario files
 # ==============================================================================
