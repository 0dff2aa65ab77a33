diff --git a/model/README.rst b/model/README.rst
index 7ac9502..b684f66 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -37,6 +37,13 @@ stage when ``trace_tready`` is high. Fixed pipeline delays are left out, so the
 which a record leaves differs from the RTL, while the record order, the markers
 and the counters are the same.
 
+A ``set_rules`` event stands for a COMMIT. Every slot of a frame is judged by
+the rules active at the end of that frame, so a COMMIT within a frame applies
+to the whole frame. Because the pipeline delays are left out as well, the
+slots next to a COMMIT can fall to the other rule set than in the RTL. In both,
+every slot is judged wholly by the old or wholly by the new rules, and each
+direction changes over once.
+
 3. Scenario file
 ----------------
 
@@ -46,7 +53,9 @@ A scenario is a JSON object with the keys below.
 Key                 Content
 ==================  ============================================================
 ``rules``           list of rules, each ``match``, ``mask`` (numbers or ``0x``
-                    strings) and ``en``, ``rx``, ``tx`` (default true)
+                    strings), ``en``, ``rx``, ``tx`` (default true) and
+                    ``excl`` (default false), or ``config`` with the RULE_CFG
+                    bits in place of the four flags
 ``rules_count``     RULES, default 8
 ``record``          ``{"rx": true, "tx": true}``, the REC_EN bits
 ``options``         mirror rules of section 4, each true by default
diff --git a/model/reference.py b/model/reference.py
index b961960..3b1e93d 100644
--- a/model/reference.py
+++ b/model/reference.py
@@ -16,6 +16,11 @@ OUTPUT_STAGE = 2
 MASK32 = 0xFFFFFFFF
 MASK48 = (1 << 48) - 1
 
+RULE_CFG_EN = 0
+RULE_CFG_RX = 1
+RULE_CFG_TX = 2
+RULE_CFG_EXCL = 3
+
 RX = "rx"
 TX = "tx"
 DIRECTIONS = (RX, TX)
@@ -72,6 +77,16 @@ class Rule:
     enable: bool = False
     rx: bool = False
     tx: bool = False
+    exclude: bool = False
+
+    @classmethod
+    def from_config(cls, match, mask, config):
+        return cls(match, mask, bool(config >> RULE_CFG_EN & 1), bool(config >> RULE_CFG_RX & 1),
+                   bool(config >> RULE_CFG_TX & 1), bool(config >> RULE_CFG_EXCL & 1))
+
+    def config(self):
+        return (self.enable << RULE_CFG_EN | self.rx << RULE_CFG_RX | self.tx << RULE_CFG_TX
+                | self.exclude << RULE_CFG_EXCL)
 
     def hits(self, header, direction):
         if not self.enable:
@@ -81,6 +96,20 @@ class Rule:
         return ((header ^ self.match) & self.mask) == 0
 
 
+# An exclude rule vetoes the slot, so no hit bit is kept. The exclude rules that
+# matched are returned for RULE_HITS.
+def filter_slot(rules, header, direction):
+    matched = 0
+    excludes = 0
+    for index, rule in enumerate(rules):
+        if rule.hits(header, direction):
+            matched |= 1 << index
+        if rule.exclude:
+            excludes |= 1 << index
+    excluded = matched & excludes
+    return (0 if excluded else matched), excluded
+
+
 @dataclass
 class Entry:
     state: str = FREE
@@ -498,21 +527,20 @@ class Tracer:
     # Slot filter and frame order
     # ------------------------------------------------------------------
 
+    # Every slot of a frame is judged by the rules active at the end of the frame,
+    # so a COMMIT (set_rules) never splits a slot or a frame between two rule sets.
     def frame_hits(self):
         ordered = sorted(self.frame_slots,
                          key=lambda item: (DIRECTIONS.index(item[0]), item[1], item[2]))
         records = []
         for direction, _, slot, entry in ordered:
-            header = slot_header(entry.data, slot)
-            vector = 0
+            vector, excluded = 0, 0
             if self.record_enable[direction]:
-                for index, rule in enumerate(self.rules):
-                    if rule.hits(header, direction):
-                        vector |= 1 << index
+                vector, excluded = filter_slot(self.rules, slot_header(entry.data, slot), direction)
+            for index in range(self.rules_count):
+                if (vector | excluded) >> index & 1:
+                    self.rule_hits[index] = (self.rule_hits[index] + 1) & MASK32
             if vector:
-                for index in range(self.rules_count):
-                    if vector >> index & 1:
-                        self.rule_hits[index] = (self.rule_hits[index] + 1) & MASK32
                 start = slot * SLOT_BYTES
                 records.append(Record(direction, entry.seq, slot, entry.timestamp,
                                       entry.data[start:start + SLOT_BYTES], vector))
@@ -544,9 +572,13 @@ def number(value):
 def load_rules(tracer, rules):
     tracer.rules = [Rule() for _ in range(tracer.rules_count)]
     for index, rule in enumerate(rules):
-        tracer.rules[index] = Rule(number(rule.get("match", 0)), number(rule.get("mask", 0)),
-                                   bool(rule.get("en", True)), bool(rule.get("rx", True)),
-                                   bool(rule.get("tx", True)))
+        match, mask = number(rule.get("match", 0)), number(rule.get("mask", 0))
+        if "config" in rule:
+            tracer.rules[index] = Rule.from_config(match, mask, number(rule["config"]))
+        else:
+            tracer.rules[index] = Rule(match, mask, bool(rule.get("en", True)),
+                                       bool(rule.get("rx", True)), bool(rule.get("tx", True)),
+                                       bool(rule.get("excl", False)))
 
 
 def run_scenario(scenario):
diff --git a/model/test_model.py b/model/test_model.py
index 556d3f8..9b61c1b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,13 +4,14 @@
 
 import json
 import pathlib
+import random
 import subprocess
 import sys
 
 import pytest
 
-from model.reference import (FIFO_RECORDS, MASK32, OUTPUT_STAGE, RESUME_FREE, RX, TX, Record,
-                             Tracer, flit_bytes, run_scenario)
+from model.reference import (DIRECTIONS, FIFO_RECORDS, MASK32, OUTPUT_STAGE, RESUME_FREE, RX, TX,
+                             Record, Rule, Tracer, flit_bytes, run_scenario)
 
 ROOT = pathlib.Path(__file__).resolve().parents[1]
 CASES = sorted((ROOT / "tests" / "cases").glob("model_*.json"))
@@ -251,6 +252,209 @@ def test_record_fields_are_placed_as_specified():
     assert value >> 192 == 1
 
 
+# ==============================================================================
+# Exclude rules
+# ==============================================================================
+
+# Request headers: opcode in byte 1, address in bytes 2 to 7
+WRITE = 0x21
+READ = 0x20
+ADDRESS_MASK = 0xFFFF_FFFF_FFFF_0000
+WRITES = {"match": WRITE << 8, "mask": 0xFF00}
+READS = {"match": READ << 8, "mask": 0xFF00}
+
+
+def request(opcode, address):
+    return opcode << 8 | address << 16
+
+
+def address_rule(address, **flags):
+    return dict({"match": address << 16, "mask": ADDRESS_MASK}, **flags)
+
+
+def hit_records(results):
+    return [(r["direction"], r["seq"], r["slot"], r["hits"]) for r in results["records"]
+            if not r.get("marker")]
+
+
+def rule_hits(results, rules):
+    return [results["counters"][f"RULE_HITS[{r}]"] for r in range(rules)]
+
+
+def test_include_rule_but_not_an_excluded_address():
+    slots = {"1": request(WRITE, 0x1000), "2": request(WRITE, 0x2000),
+             "3": request(READ, 0x1000), "4": request(WRITE, 0x3000)}
+    rules = [WRITES, address_rule(0x1000, excl=True)]
+    events = [{"rx_flit": 6, "slots": slots}, {"tx_flit": 9, "slots": slots}]
+    results = run(events + [{"rx_accept": 6, "tx_ack": 9}], rules=rules)
+    assert sorted(hit_records(results)) == [(RX, 6, 2, 0b01), (RX, 6, 4, 0b01),
+                                            (TX, 9, 2, 0b01), (TX, 9, 4, 0b01)]
+    assert all(int(r["value"], 16) >> 192 == 0b01 for r in results["records"])
+    assert rule_hits(results, 2) == [4, 4]
+    assert results["counters"]["REC_WRITTEN"] == 4
+
+
+def test_exclude_rules_alone_record_nothing():
+    rules = [dict(TAG_RULE, excl=True), {"mask": 0, "excl": True, "tx": False}]
+    events = [{"rx_flit": 0, "slots": ALL_HIT}, {"tx_flit": 0, "slots": TAGGED}]
+    results = run(events + [{"rx_accept": 0, "tx_ack": 0}], rules=rules)
+    assert results["records"] == []
+    counters = results["counters"]
+    assert [counters[name] for name in ("REC_WRITTEN", "REC_DROPPED", "MARKERS")] == [0, 0, 0]
+    assert counters["RX_DELIVERED"] == 1 and counters["TX_DELIVERED"] == 1
+    assert rule_hits(results, 2) == [17, 16]
+
+
+def test_exclude_rule_with_mask_zero_vetoes_every_slot_of_its_directions():
+    rules = [TAG_RULE, {"mask": 0, "excl": True, "tx": False}]
+    events = flits(RX, [0], ALL_HIT) + flits(TX, [0]) + [{"rx_accept": 0, "tx_ack": 0}]
+    results = run(events, rules=rules)
+    assert hit_records(results) == [(TX, 0, 0, 0b01)]
+    assert rule_hits(results, 2) == [1, 16]
+
+    results = run([{"record": {"rx": False, "tx": True}}] + events, rules=rules)
+    assert hit_records(results) == [(TX, 0, 0, 0b01)]
+    assert rule_hits(results, 2) == [1, 0]
+
+
+def test_rule_hits_of_include_and_exclude_rules():
+    slots = {"1": request(WRITE, 0x2000), "2": request(WRITE, 0x1000),
+             "3": request(READ, 0x5000), "4": request(READ, 0x1000),
+             "5": request(WRITE, 0x3000), "6": request(READ, 0x2000)}
+    rules = [WRITES, address_rule(0x2000), address_rule(0x1000, excl=True), dict(READS, excl=True)]
+    results = run([{"rx_flit": 3, "slots": slots}, {"rx_accept": 3}], rules=rules)
+    assert hit_records(results) == [(RX, 3, 1, 0b0011), (RX, 3, 5, 0b0001)]
+    assert rule_hits(results, 4) == [2, 1, 2, 3]
+
+
+# Rule 0 turns from an include of writes into an exclude of address B and back.
+# Every slot kind gets different hits from the two rule sets, and a mix (the write
+# compare with the veto, or the address compare without it) a third value.
+MIXED_KINDS = (request(WRITE, 0xB000), request(WRITE, 0xC000), request(READ, 0xB000),
+               request(READ, 0xC000), 0)
+INCLUDE_SET = [WRITES, READS]
+EXCLUDE_SET = [address_rule(0xB000, excl=True), READS, {"mask": 0}]
+JUDGED = {
+    "include": {"hits": (0b001, 0b001, 0b010, 0b010, 0), "counted": (0b001, 0b001, 0b010, 0b010, 0)},
+    "exclude": {"hits": (0, 0b100, 0, 0b110, 0b100), "counted": (0b001, 0b100, 0b001, 0b110, 0b100)},
+}
+
+
+def mixed_flit(seq, shift):
+    return {str(s): MIXED_KINDS[(s + seq + shift) % len(MIXED_KINDS)] for s in range(16)}
+
+
+def judged_slots(results, numbers, shifts):
+    recorded = {(d, seq, slot): hits for d, seq, slot, hits in hit_records(results)}
+    judged = {}
+    counted = [0, 0, 0]
+    for direction, shift in shifts.items():
+        judged[direction] = []
+        for n in numbers:
+            for s in range(16):
+                kind = (s + n + shift) % len(MIXED_KINDS)
+                hits = recorded.get((direction, n, s), 0)
+                names = [name for name in JUDGED if JUDGED[name]["hits"][kind] == hits]
+                assert names, f"{direction} flit {n} slot {s} judged by neither rule set"
+                judged[direction].append(names[0])
+                for r in range(3):
+                    counted[r] += JUDGED[names[0]]["counted"][kind] >> r & 1
+    assert rule_hits(results, 3) == counted
+    return judged
+
+
+# The COMMIT cycles sweep both halves of the frame, paused frames included
+def test_commit_between_include_and_exclude_in_mid_traffic():
+    numbers = range(4)
+    shifts = {RX: 0, TX: 2}
+    traffic = []
+    for n in numbers:
+        traffic += [{"rx_flit": n, "slots": mixed_flit(n, shifts[RX])},
+                    {"tx_flit": n, "slots": mixed_flit(n, shifts[TX])}]
+    traffic += [{"rx_accept": 3, "tx_ack": 3}]
+
+    within_flit = set()
+    for commit in range(2, 30):
+        commits = [{"at": commit, "set_rules": EXCLUDE_SET},
+                   {"at": commit + 19, "set_rules": INCLUDE_SET}]
+        results = run(traffic + commits, rules=INCLUDE_SET)
+        assert results["counters"]["REC_DROPPED"] == 0
+        for direction, judged in judged_slots(results, numbers, shifts).items():
+            changes = [k for k in range(1, len(judged)) if judged[k] != judged[k - 1]]
+            order = [judged[0]] + [judged[k] for k in changes]
+            assert order == ["include", "exclude", "include"], (commit, direction, changes)
+            within_flit.update(k for k in changes if k % 16)
+    assert within_flit
+
+
+def test_exclude_rules_survive_a_core_reset_but_not_an_apb_reset():
+    slots = {"1": request(WRITE, 0x1000), "2": request(WRITE, 0x2000)}
+    rules = [WRITES, address_rule(0x1000, excl=True)]
+    before = flits(RX, [0], slots) + [{"rx_accept": 0}, {"wait": 20, "set_rules": rules}]
+    after = [{"wait": 1, "rx_flit": 1, "slots": slots}, {"rx_accept": 1}]
+    first = [(RX, 0, 1, 0b01), (RX, 0, 2, 0b01)]
+    for resets, records, counted in (({"core_reset": True}, [(RX, 1, 2, 0b01)], [1, 1]),
+                                     ({"apb_reset": True}, [], [2, 0]),
+                                     ({"core_reset": True, "apb_reset": True}, [], [0, 0])):
+        results = run(before + [dict(resets, wait=1)] + after, rules=rules[:1])
+        assert hit_records(results) == first + records, resets
+        assert rule_hits(results, 2) == counted, resets
+
+
+def test_rule_config_bit_3_is_the_exclude_flag():
+    rule = Rule.from_config(0x1234, 0xFF, 0xFFFF_FFF9)
+    assert (rule.enable, rule.rx, rule.tx, rule.exclude) == (True, False, False, True)
+    assert rule.config() == 0b1001
+    assert all(Rule.from_config(0, 0, config).config() == config for config in range(16))
+
+    slots = {"1": request(WRITE, 0x1000), "2": request(WRITE, 0x2000)}
+    events = [{"rx_flit": 0, "slots": slots}, {"rx_accept": 0}]
+    flags = run(events, rules=[WRITES, address_rule(0x1000, excl=True)])
+    config = run(events, rules=[dict(WRITES, config=0b0111), address_rule(0x1000, config="0xf")])
+    assert hit_records(config) == hit_records(flags) == [(RX, 0, 2, 0b01)]
+    assert config["counters"] == flags["counters"]
+
+
+@pytest.mark.parametrize("form", ["excl", "config"])
+@pytest.mark.parametrize("case", CASES, ids=[c.stem for c in CASES])
+def test_scenario_file_without_exclude_rules_gives_release_results(case, form):
+    scenario = json.loads(case.read_text())
+    assert not any(rule.get("excl") for rule in scenario["rules"])
+    plain = run_scenario(scenario)
+    for rule in scenario["rules"]:
+        if form == "excl":
+            rule["excl"] = False
+        else:
+            rule["config"] = sum(bool(rule.get(name, True)) << bit
+                                 for bit, name in enumerate(("en", "rx", "tx")))
+    assert run_scenario(scenario) == plain
+
+
+def test_random_include_rules_keep_release_hit_vectors():
+    generator = random.Random(12)
+    masks = (0xFF00, 0xFF_0000, 0xFFFF00, 0)
+    rules = [{"match": generator.randrange(4) << 8 | generator.randrange(4) << 16,
+              "mask": generator.choice(masks), "en": generator.random() < 0.9,
+              "rx": generator.random() < 0.8, "tx": generator.random() < 0.8} for _ in range(6)]
+    events, expected = [], []
+    for n in range(3):
+        for direction in DIRECTIONS:
+            slots = {s: generator.randrange(4) << 8 | generator.randrange(4) << 16
+                     for s in range(1, 16)}
+            events += [{"wait": 40, f"{direction}_flit": n, "slots": slots},
+                       {"rx_accept": n} if direction == RX else {"tx_ack": n}]
+            for s, header in slots.items():
+                vector = sum(1 << r for r, rule in enumerate(rules)
+                             if rule["en"] and rule[direction]
+                             and ((header ^ rule["match"]) & rule["mask"]) == 0)
+                if vector:
+                    expected.append((direction, n, s, vector))
+    results = run(events, rules=rules)
+    assert results["counters"]["REC_DROPPED"] == 0
+    assert hit_records(results) == expected
+    assert rule_hits(results, 6) == [sum(v >> r & 1 for *_, v in expected) for r in range(6)]
+
+
 # ==============================================================================
 # Record merge and trace FIFO
 # ==============================================================================
