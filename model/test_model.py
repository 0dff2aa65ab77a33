# ------------------------------------------------------------------------------
# test_model.py    Tests of the reference model
# ------------------------------------------------------------------------------

import json
import pathlib
import random
import subprocess
import sys

import pytest

from model.reference import (APB_COMMIT, APB_CORE_STATUS, APB_CTRL, APB_ID, APB_PARAM, APB_RULE_HITS,
                             APB_SNAPSHOT, APB_STATUS, DIRECTIONS, FIFO_RECORDS, MASK32, OUTPUT_STAGE,
                             RESUME_FREE, RX, STATUS_ACCESS_ERR, STATUS_CORE_RESET, TX, Record, Rule,
                             Tracer, flit_bytes, run_scenario)

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = sorted((ROOT / "tests" / "cases").glob("model_*.json"))

# One hit per flit: slot 0 carries the tag in header byte 1.
TAG = 0xA5
TAG_RULE = {"match": TAG << 8, "mask": 0xFF00}
TAGGED = {"0": TAG << 8}
BAD = {"0": TAG << 8 | 0xBAD0000}
ALL_HIT = {str(s): TAG << 8 for s in range(16)}


def run(events, rules=(TAG_RULE,), **options):
    return run_scenario({"rules": list(rules), "options": options, "events": events})


def flits(direction, numbers, slots=TAGGED):
    return [{f"{direction}_flit": n, "slots": slots} for n in numbers]


def delivered(results, direction=RX):
    return [r["seq"] for r in results["records"]
            if not r.get("marker") and r["direction"] == direction]


def slot_zero(results, seq):
    for record in results["records"]:
        if not record.get("marker") and record["seq"] == seq and record["slot"] == 0:
            return int(record["value"], 16) & ((1 << 128) - 1)
    return None


def tagged_value(seq, slots=TAGGED):
    return int.from_bytes(flit_bytes(seq, slots)[:16], "little")


# ==============================================================================
# Capture
# ==============================================================================

def test_in_sequence_capture_and_cumulative_release():
    results = run(flits(RX, [0, 1, 2]) + [{"rx_accept": 2}])
    assert delivered(results) == [0, 1, 2]
    counters = results["counters"]
    assert counters["RX_CAPTURED"] == 3
    assert counters["RX_DELIVERED"] == 3
    assert counters["RX_ACCEPT_OOW"] == 0


def test_flit_off_expected_number_is_superseded():
    results = run(flits(RX, [4, 5, 9, 6]) + [{"rx_accept": 6}])
    assert delivered(results) == [4, 5, 6]
    assert results["counters"]["RX_SUPERSEDED"] == 1


def test_first_flit_after_core_reset_sets_expected_number():
    events = flits(RX, [0, 1]) + [{"core_reset": True}] + flits(RX, [200, 201, 7])
    results = run(events + [{"rx_accept": 201}])
    assert delivered(results) == [200, 201]
    assert results["counters"]["RX_SUPERSEDED"] == 1
    assert results["counters"]["RX_CAPTURED"] == 2


def test_tx_captures_any_number_and_replay_is_only_counted():
    results = run(flits(TX, [3, 9, 4]) + [{"tx_replay": 3}, {"tx_ack": 4}])
    assert delivered(results, TX) == [3, 9, 4]
    assert results["counters"]["TX_REPLAYS"] == 1
    assert results["counters"]["TX_CAPTURED"] == 3


def test_overflow_counts_once_and_advances_expected_number():
    events = flits(RX, [0]) + [{"rx_accept": 0}] + flits(RX, range(1, 18))
    events += [{"rx_accept": 17}, {"wait": 80}] + flits(RX, [18]) + [{"rx_accept": 18}]
    results = run(events)
    counters = results["counters"]
    assert counters["RX_OVERFLOWED"] == 2
    assert counters["RX_SUPERSEDED"] == 0
    assert delivered(results) == list(range(16)) + [18]
    assert counters["RX_ACCEPT_OOW"] == 1


def test_misframe_gap_drops_partial_flit_and_restores_expected():
    events = [{"rx_flit": 0, "slots": TAGGED, "beats": 5}, {"rx_idle": True}]
    results = run(events + flits(RX, [0]) + [{"rx_accept": 0}])
    assert delivered(results) == [0]
    assert results["counters"]["RX_MISFRAMED"] == 1
    assert results["counters"]["RX_CAPTURED"] == 1


def test_misframe_new_first_beat_starts_next_flit():
    events = [{"rx_flit": 0, "slots": TAGGED, "beats": 3}] + flits(RX, [0, 1])
    results = run(events + [{"rx_accept": 1}])
    assert delivered(results) == [0, 1]
    assert results["counters"]["RX_MISFRAMED"] == 1


def test_misframe_gap_then_more_beats_counts_twice():
    events = [{"rx_flit": 0, "slots": TAGGED, "beats": 4}, {"rx_orphan": 4}]
    results = run(events + [{"rx_orphan": 2}])
    assert results["counters"]["RX_MISFRAMED"] == 3
    assert results["counters"]["RX_CAPTURED"] == 0


def test_skipped_flit_that_misframes_keeps_expected_number():
    events = flits(RX, [0]) + [{"rx_flit": 7, "beats": 2}, {"rx_idle": True}]
    results = run(events + flits(RX, [1]) + [{"rx_accept": 1}])
    assert delivered(results) == [0, 1]
    assert results["counters"]["RX_SUPERSEDED"] == 1
    assert results["counters"]["RX_MISFRAMED"] == 1


# ==============================================================================
# Release
# ==============================================================================

def test_accept_out_of_window_releases_nothing():
    results = run(flits(RX, [0, 1]) + [{"rx_accept": 0}, {"rx_accept": 200}])
    assert delivered(results) == [0]
    assert results["counters"]["RX_ACCEPT_OOW"] == 1


def test_repeated_accept_counts_out_of_window():
    results = run(flits(RX, [0, 1]) + [{"rx_accept": 1}, {"rx_accept": 1}])
    assert delivered(results) == [0, 1]
    assert results["counters"]["RX_ACCEPT_OOW"] == 1


def test_accept_of_an_overflowed_flit_releases_older_entries_and_counts():
    events = flits(RX, [0]) + [{"rx_accept": 0}] + flits(RX, range(1, 17))
    results = run(events + [{"rx_accept": 16}])
    assert delivered(results) == list(range(16))
    assert results["counters"]["RX_ACCEPT_OOW"] == 1


def test_ack_releases_older_entries_only():
    results = run(flits(TX, [0, 1, 2]) + [{"tx_ack": 1}])
    assert delivered(results, TX) == [0, 1]


# ==============================================================================
# RX replays
# ==============================================================================

@pytest.mark.parametrize("in_flight", [0, 1, 3, 15])
def test_replay_rewinds_with_flits_in_flight(in_flight):
    events = flits(RX, [40, 41]) + [{"rx_accept": 41}, {"wait": 20}]
    events += flits(RX, range(42, 43 + in_flight))
    events += [{"rx_replay": 42}]
    events += flits(RX, range(43 + in_flight, 45 + in_flight))
    for n in range(42, 46 + in_flight):
        events += [{"wait": 4, "rx_flit": n, "slots": TAGGED}, {"rx_accept": n}]
    results = run(events)
    assert delivered(results) == list(range(40, 46 + in_flight))
    counters = results["counters"]
    assert counters["RX_REPLAYS"] == 1
    assert counters["RX_SUPERSEDED"] == (1 + in_flight) + 2


def test_replay_equal_to_expected_changes_nothing():
    corrupted = {"rx_flit": 99, "slots": BAD}
    events = flits(RX, [10]) + [{"rx_accept": 10}, corrupted, {"rx_replay": 11}]
    events += flits(RX, [12, 11, 12])
    results = run(events + [{"rx_accept": 12}])
    assert delivered(results) == [10, 11, 12]
    assert results["counters"]["RX_REPLAY_OOW"] == 0
    assert results["counters"]["RX_SUPERSEDED"] == 2


def test_replay_out_of_window_drops_unaccepted_entries():
    events = flits(RX, [0, 1, 2]) + [{"rx_accept": 0}, {"rx_replay": 77}]
    results = run(events + flits(RX, [1, 77]) + [{"rx_accept": 77}])
    assert delivered(results) == [0, 77]
    counters = results["counters"]
    assert counters["RX_REPLAY_OOW"] == 1
    assert counters["RX_SUPERSEDED"] == 3


def test_replay_aborts_capture_and_skips_its_beats_without_counts():
    events = flits(RX, [0]) + [{"rx_flit": 1, "slots": TAGGED, "beats": 3}]
    events += [{"rx_replay": 1}, {"rx_beats": 5}] + flits(RX, [1]) + [{"rx_accept": 1}]
    results = run(events)
    assert delivered(results) == [0, 1]
    assert results["counters"]["RX_MISFRAMED"] == 0
    assert results["counters"]["RX_SUPERSEDED"] == 1


def test_accept_is_applied_before_replay_in_one_cycle():
    events = flits(RX, [0, 1, 2]) + [{"rx_accept": 1, "rx_replay": 2}]
    results = run(events + flits(RX, [2]) + [{"rx_accept": 2}])
    assert delivered(results) == [0, 1, 2]


def test_replay_leaves_released_entries_alone():
    events = flits(RX, [0, 1]) + [{"rx_accept": 1, "rx_replay": 0}]
    results = run(events)
    assert delivered(results) == [0, 1]
    assert results["counters"]["RX_REPLAY_OOW"] == 1


# ==============================================================================
# Slot filter
# ==============================================================================

def test_match_and_mask_pick_slots_and_set_hit_vector():
    slots = {"0": 0x1100, "3": 0x2211, "9": 0x22FF}
    rules = [{"match": 0x2200, "mask": 0xFF00}, {"match": 0x11, "mask": 0xFF}]
    results = run([{"rx_flit": 5, "slots": slots}, {"rx_accept": 5}], rules=rules)
    picked = [(r["slot"], r["hits"]) for r in results["records"]]
    assert picked == [(3, 0b11), (9, 0b01)]
    assert results["counters"]["RULE_HITS[0]"] == 2
    assert results["counters"]["RULE_HITS[1]"] == 1


def test_rule_direction_and_enable_bits():
    rules = [dict(TAG_RULE, rx=False), dict(TAG_RULE, en=False), dict(TAG_RULE, tx=False)]
    events = flits(RX, [0]) + flits(TX, [0]) + [{"rx_accept": 0, "tx_ack": 0}]
    results = run(events, rules=rules)
    assert [(r["direction"], r["hits"]) for r in results["records"]] == [(RX, 4), (TX, 1)]


def test_record_enable_per_direction():
    events = [{"record": {"rx": False, "tx": True}}] + flits(RX, [0]) + flits(TX, [0])
    results = run(events + [{"rx_accept": 0, "tx_ack": 0}])
    assert [r["direction"] for r in results["records"]] == [TX]


def test_record_fields_are_placed_as_specified():
    slots = {"2": "00a5" + "11" * 14}
    event = {"tx_flit": 0x3C, "slots": slots, "timestamp": 0x123456789ABC}
    results = run([event, {"tx_ack": 0x3C}])
    value = int(results["records"][0]["value"], 16)
    assert value & ((1 << 128) - 1) == int.from_bytes(bytes.fromhex(slots["2"]), "little")
    assert value >> 128 & ((1 << 48) - 1) == 0x123456789ABC
    assert value >> 176 & 0xFF == 0x3C
    assert value >> 184 & 0xF == 2
    assert value >> 188 & 1 == 1
    assert value >> 189 & 1 == 0
    assert value >> 192 == 1


# ==============================================================================
# Exclude rules
# ==============================================================================

# Request headers: opcode in byte 1, address in bytes 2 to 7
WRITE = 0x21
READ = 0x20
ADDRESS_MASK = 0xFFFF_FFFF_FFFF_0000
WRITES = {"match": WRITE << 8, "mask": 0xFF00}
READS = {"match": READ << 8, "mask": 0xFF00}


def request(opcode, address):
    return opcode << 8 | address << 16


def address_rule(address, **flags):
    return dict({"match": address << 16, "mask": ADDRESS_MASK}, **flags)


def hit_records(results):
    return [(r["direction"], r["seq"], r["slot"], r["hits"]) for r in results["records"]
            if not r.get("marker")]


def rule_hits(results, rules):
    return [results["counters"][f"RULE_HITS[{r}]"] for r in range(rules)]


def test_include_rule_but_not_an_excluded_address():
    slots = {"1": request(WRITE, 0x1000), "2": request(WRITE, 0x2000),
             "3": request(READ, 0x1000), "4": request(WRITE, 0x3000)}
    rules = [WRITES, address_rule(0x1000, excl=True)]
    events = [{"rx_flit": 6, "slots": slots}, {"tx_flit": 9, "slots": slots}]
    results = run(events + [{"rx_accept": 6, "tx_ack": 9}], rules=rules)
    assert sorted(hit_records(results)) == [(RX, 6, 2, 0b01), (RX, 6, 4, 0b01),
                                            (TX, 9, 2, 0b01), (TX, 9, 4, 0b01)]
    assert all(int(r["value"], 16) >> 192 == 0b01 for r in results["records"])
    assert rule_hits(results, 2) == [4, 4]
    assert results["counters"]["REC_WRITTEN"] == 4


def test_exclude_rules_alone_record_nothing():
    rules = [dict(TAG_RULE, excl=True), {"mask": 0, "excl": True, "tx": False}]
    events = [{"rx_flit": 0, "slots": ALL_HIT}, {"tx_flit": 0, "slots": TAGGED}]
    results = run(events + [{"rx_accept": 0, "tx_ack": 0}], rules=rules)
    assert results["records"] == []
    counters = results["counters"]
    assert [counters[name] for name in ("REC_WRITTEN", "REC_DROPPED", "MARKERS")] == [0, 0, 0]
    assert counters["RX_DELIVERED"] == 1 and counters["TX_DELIVERED"] == 1
    assert rule_hits(results, 2) == [17, 16]


def test_exclude_rule_with_mask_zero_vetoes_every_slot_of_its_directions():
    rules = [TAG_RULE, {"mask": 0, "excl": True, "tx": False}]
    events = flits(RX, [0], ALL_HIT) + flits(TX, [0]) + [{"rx_accept": 0, "tx_ack": 0}]
    results = run(events, rules=rules)
    assert hit_records(results) == [(TX, 0, 0, 0b01)]
    assert rule_hits(results, 2) == [1, 16]

    results = run([{"record": {"rx": False, "tx": True}}] + events, rules=rules)
    assert hit_records(results) == [(TX, 0, 0, 0b01)]
    assert rule_hits(results, 2) == [1, 0]


def test_rule_hits_of_include_and_exclude_rules():
    slots = {"1": request(WRITE, 0x2000), "2": request(WRITE, 0x1000),
             "3": request(READ, 0x5000), "4": request(READ, 0x1000),
             "5": request(WRITE, 0x3000), "6": request(READ, 0x2000)}
    rules = [WRITES, address_rule(0x2000), address_rule(0x1000, excl=True), dict(READS, excl=True)]
    results = run([{"rx_flit": 3, "slots": slots}, {"rx_accept": 3}], rules=rules)
    assert hit_records(results) == [(RX, 3, 1, 0b0011), (RX, 3, 5, 0b0001)]
    assert rule_hits(results, 4) == [2, 1, 2, 3]


# Rule 0 turns from an include of writes into an exclude of address B and back.
# Every slot kind gets different hits from the two rule sets, and a mix (the write
# compare with the veto, or the address compare without it) a third value.
MIXED_KINDS = (request(WRITE, 0xB000), request(WRITE, 0xC000), request(READ, 0xB000),
               request(READ, 0xC000), 0)
INCLUDE_SET = [WRITES, READS]
EXCLUDE_SET = [address_rule(0xB000, excl=True), READS, {"mask": 0}]
JUDGED = {
    "include": {"hits": (0b001, 0b001, 0b010, 0b010, 0), "counted": (0b001, 0b001, 0b010, 0b010, 0)},
    "exclude": {"hits": (0, 0b100, 0, 0b110, 0b100), "counted": (0b001, 0b100, 0b001, 0b110, 0b100)},
}


def mixed_flit(seq, shift):
    return {str(s): MIXED_KINDS[(s + seq + shift) % len(MIXED_KINDS)] for s in range(16)}


def judged_slots(results, numbers, shifts):
    recorded = {(d, seq, slot): hits for d, seq, slot, hits in hit_records(results)}
    judged = {}
    counted = [0, 0, 0]
    for direction, shift in shifts.items():
        judged[direction] = []
        for n in numbers:
            for s in range(16):
                kind = (s + n + shift) % len(MIXED_KINDS)
                hits = recorded.get((direction, n, s), 0)
                names = [name for name in JUDGED if JUDGED[name]["hits"][kind] == hits]
                assert names, f"{direction} flit {n} slot {s} judged by neither rule set"
                judged[direction].append(names[0])
                for r in range(3):
                    counted[r] += JUDGED[names[0]]["counted"][kind] >> r & 1
    assert rule_hits(results, 3) == counted
    return judged


# The COMMIT cycles sweep both halves of the frame, paused frames included
def test_commit_between_include_and_exclude_in_mid_traffic():
    numbers = range(4)
    shifts = {RX: 0, TX: 2}
    traffic = []
    for n in numbers:
        traffic += [{"rx_flit": n, "slots": mixed_flit(n, shifts[RX])},
                    {"tx_flit": n, "slots": mixed_flit(n, shifts[TX])}]
    traffic += [{"rx_accept": 3, "tx_ack": 3}]

    within_flit = set()
    for commit in range(2, 30):
        commits = [{"at": commit, "set_rules": EXCLUDE_SET},
                   {"at": commit + 19, "set_rules": INCLUDE_SET}]
        results = run(traffic + commits, rules=INCLUDE_SET)
        assert results["counters"]["REC_DROPPED"] == 0
        for direction, judged in judged_slots(results, numbers, shifts).items():
            changes = [k for k in range(1, len(judged)) if judged[k] != judged[k - 1]]
            order = [judged[0]] + [judged[k] for k in changes]
            assert order == ["include", "exclude", "include"], (commit, direction, changes)
            within_flit.update(k for k in changes if k % 16)
    assert within_flit


def test_exclude_rules_survive_a_core_reset_but_not_an_apb_reset():
    slots = {"1": request(WRITE, 0x1000), "2": request(WRITE, 0x2000)}
    rules = [WRITES, address_rule(0x1000, excl=True)]
    before = flits(RX, [0], slots) + [{"rx_accept": 0}, {"wait": 20, "set_rules": rules}]
    after = [{"wait": 1, "rx_flit": 1, "slots": slots}, {"rx_accept": 1}]
    first = [(RX, 0, 1, 0b01), (RX, 0, 2, 0b01)]
    for resets, records, counted in (({"core_reset": True}, [(RX, 1, 2, 0b01)], [1, 1]),
                                     ({"apb_reset": True}, [], [2, 0]),
                                     ({"core_reset": True, "apb_reset": True}, [], [0, 0])):
        results = run(before + [dict(resets, wait=1)] + after, rules=rules[:1])
        assert hit_records(results) == first + records, resets
        assert rule_hits(results, 2) == counted, resets


def test_rule_config_bit_3_is_the_exclude_flag():
    rule = Rule.from_config(0x1234, 0xFF, 0xFFFF_FFF9)
    assert (rule.enable, rule.rx, rule.tx, rule.exclude) == (True, False, False, True)
    assert rule.config() == 0b1001
    assert all(Rule.from_config(0, 0, config).config() == config for config in range(16))

    slots = {"1": request(WRITE, 0x1000), "2": request(WRITE, 0x2000)}
    events = [{"rx_flit": 0, "slots": slots}, {"rx_accept": 0}]
    flags = run(events, rules=[WRITES, address_rule(0x1000, excl=True)])
    config = run(events, rules=[dict(WRITES, config=0b0111), address_rule(0x1000, config="0xf")])
    assert hit_records(config) == hit_records(flags) == [(RX, 0, 2, 0b01)]
    assert config["counters"] == flags["counters"]


@pytest.mark.parametrize("form", ["excl", "config"])
@pytest.mark.parametrize("case", CASES, ids=[c.stem for c in CASES])
def test_scenario_file_without_exclude_rules_gives_release_results(case, form):
    scenario = json.loads(case.read_text())
    assert not any(rule.get("excl") for rule in scenario["rules"])
    plain = run_scenario(scenario)
    for rule in scenario["rules"]:
        if form == "excl":
            rule["excl"] = False
        else:
            rule["config"] = sum(bool(rule.get(name, True)) << bit
                                 for bit, name in enumerate(("en", "rx", "tx")))
    assert run_scenario(scenario) == plain


def test_random_include_rules_keep_release_hit_vectors():
    generator = random.Random(12)
    masks = (0xFF00, 0xFF_0000, 0xFFFF00, 0)
    rules = [{"match": generator.randrange(4) << 8 | generator.randrange(4) << 16,
              "mask": generator.choice(masks), "en": generator.random() < 0.9,
              "rx": generator.random() < 0.8, "tx": generator.random() < 0.8} for _ in range(6)]
    events, expected = [], []
    for n in range(3):
        for direction in DIRECTIONS:
            slots = {s: generator.randrange(4) << 8 | generator.randrange(4) << 16
                     for s in range(1, 16)}
            events += [{"wait": 40, f"{direction}_flit": n, "slots": slots},
                       {"rx_accept": n} if direction == RX else {"tx_ack": n}]
            for s, header in slots.items():
                vector = sum(1 << r for r, rule in enumerate(rules)
                             if rule["en"] and rule[direction]
                             and ((header ^ rule["match"]) & rule["mask"]) == 0)
                if vector:
                    expected.append((direction, n, s, vector))
    results = run(events, rules=rules)
    assert results["counters"]["REC_DROPPED"] == 0
    assert hit_records(results) == expected
    assert rule_hits(results, 6) == [sum(v >> r & 1 for *_, v in expected) for r in range(6)]


# ==============================================================================
# Record merge and trace FIFO
# ==============================================================================

def records_of(results):
    return [(r["direction"], r["seq"], r["slot"]) if not r.get("marker") else ("marker", r["dropped"])
            for r in results["records"]]


def test_all_hit_flit_is_written_whole_while_the_read_out_pauses():
    results = run([{"rx_flit": 0, "slots": ALL_HIT}, {"rx_accept": 0}])
    assert records_of(results) == [(RX, 0, s) for s in range(16)]
    counters = results["counters"]
    assert counters["REC_WRITTEN"] == 16
    assert counters["REC_DROPPED"] == 0
    assert counters["MARKERS"] == 0
    assert counters["RULE_HITS[0]"] == 16


def test_five_hits_in_one_frame_lose_none():
    rx_slots = {"0": TAG << 8, "1": TAG << 8, "2": TAG << 8}
    tx_slots = {"1": TAG << 8, "3": TAG << 8}
    events = [{"rx_flit": 4, "slots": rx_slots}, {"tx_flit": 9, "slots": tx_slots}]
    results = run(events + [{"rx_accept": 4, "tx_ack": 9}])
    assert records_of(results) == [(RX, 4, 0), (RX, 4, 1), (RX, 4, 2), (TX, 9, 1), (TX, 9, 3)]
    assert results["counters"]["REC_DROPPED"] == 0


def all_hit_behind_outstanding_tx(outstanding, accept_wait=0):
    events = flits(TX, range(outstanding), slots={})
    return events + [{"rx_flit": 0, "slots": ALL_HIT}, {"wait": accept_wait, "rx_accept": 0}]


def test_pause_needs_more_than_resume_free_entries_in_both_mirrors():
    results = run(all_hit_behind_outstanding_tx(16 - RESUME_FREE - 1))
    assert records_of(results) == [(RX, 0, s) for s in range(16)]

    results = run(all_hit_behind_outstanding_tx(16 - RESUME_FREE))
    assert records_of(results) == [(RX, 0, s) for s in range(8)] + [
        (RX, 0, s) for s in range(12, 16)] + [("marker", 4)]
    assert results["counters"]["REC_DROPPED"] == 4


def test_frame_alignment_sets_which_hits_a_full_mirror_drops():
    results = run(all_hit_behind_outstanding_tx(16 - RESUME_FREE, accept_wait=1))
    assert records_of(results) == [(RX, 0, s) for s in (0, 1, 2, 3, 8, 9, 10, 11)] + [
        ("marker", 8)]
    assert results["counters"]["REC_DROPPED"] == 8
    assert results["counters"]["RULE_HITS[0]"] == 16


def test_capture_during_a_pause_ends_it_at_resume_free():
    events = flits(TX, range(12), slots={}) + [{"rx_flit": 0, "slots": ALL_HIT}]
    events += [{"wait": 1, "rx_accept": 0}, {"wait": 3, "tx_flit": 12}]
    results = run(events)
    assert records_of(results) == [(RX, 0, s) for s in (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11)] + [
        ("marker", 4)]
    assert results["counters"]["TX_OVERFLOWED"] == 0


def test_release_during_a_pause_reads_after_it():
    events = [{"rx_flit": 0, "slots": ALL_HIT}, {"tx_flit": 5, "slots": TAGGED}]
    events += [{"rx_accept": 0}, {"wait": 4, "tx_ack": 5}]
    results = run(events)
    assert records_of(results) == [(RX, 0, s) for s in range(16)] + [(TX, 5, 0)]
    assert results["counters"]["TX_DELIVERED"] == 1


def test_replay_during_a_pause_keeps_the_released_flit():
    events = [{"rx_flit": 0, "slots": ALL_HIT}, {"rx_accept": 0}]
    events += flits(RX, [1]) + [{"wait": 4, "rx_replay": 1}]
    events += flits(RX, [1]) + [{"rx_accept": 1}]
    results = run(events)
    assert records_of(results) == [(RX, 0, s) for s in range(16)] + [(RX, 1, 0)]
    assert results["counters"]["RX_SUPERSEDED"] == 1


def test_core_reset_during_a_pause_loses_the_frame():
    events = [{"rx_flit": 0, "slots": ALL_HIT}, {"rx_accept": 0}, {"wait": 4, "core_reset": True}]
    results = run(events + flits(RX, [7]) + [{"rx_accept": 7}])
    assert records_of(results) == [(RX, 7, 0)]
    assert results["counters"]["REC_WRITTEN"] == 1
    assert results["counters"]["REC_DROPPED"] == 0


def test_apb_reset_during_a_pause_stops_the_slots_read_after_it():
    events = [{"rx_flit": 0, "slots": ALL_HIT}, {"rx_accept": 0}, {"wait": 4, "apb_reset": True}]
    results = run(events)
    assert records_of(results) == [(RX, 0, s) for s in range(12)]
    assert results["counters"]["RULE_HITS[0]"] == 12
    assert results["counters"]["REC_DROPPED"] == 0


def test_rx_before_tx_within_a_frame():
    events = flits(TX, [7]) + flits(RX, [3]) + [{"tx_ack": 7, "rx_accept": 3}]
    results = run(events)
    assert [(r["direction"], r["seq"]) for r in results["records"]] == [(RX, 3), (TX, 7)]


def test_fifo_fills_to_127_then_drops_and_resumes_with_32_free():
    two_hits = {"0": TAG << 8, "8": TAG << 8}
    events = [{"tready": False}]
    for n in range(80):
        events += [{"at": 4 * n, "rx_flit": n, "slots": two_hits}, {"rx_accept": n}]
    events += [{"wait": 40, "tready": True}]
    results = run(events)
    records = results["records"]
    waiting = FIFO_RECORDS + OUTPUT_STAGE
    markers = [i for i, r in enumerate(records) if r.get("marker")]
    assert markers == [waiting]
    assert records[waiting]["dropped"] == 160 - waiting
    counters = results["counters"]
    assert counters["REC_WRITTEN"] == waiting
    assert counters["REC_DROPPED"] == 160 - waiting


def frame_with_hits(tracer, occupied, hits, frame=50):
    tracer.fifo = [Record(RX, 0, 0, 0, bytes(16), 1)] * occupied
    tracer.frame_hits = lambda: [Record(RX, n, 0, 0, bytes(16), 1) for n in range(hits)]
    tracer.frame_end(frame)


def test_drop_mode_ends_only_with_32_free_entries():
    tracer = Tracer()
    tracer.mirrors[TX].used = 16 - RESUME_FREE
    tracer.drop_mode = True
    tracer.pending = 5
    tracer.pending_frame = 1

    frame_with_hits(tracer, occupied=97, hits=1)
    assert tracer.drop_mode and tracer.pending == 6
    assert len(tracer.fifo) == 97

    frame_with_hits(tracer, occupied=96, hits=5)
    assert not tracer.drop_mode
    written = tracer.fifo[96:]
    assert written[0].marker and written[0].dropped == 6
    assert [r.seq for r in written[1:]] == [0, 1, 2]
    assert tracer.pending == 2
    assert tracer.counters["MARKERS"] == 1


def test_resume_marker_and_pause_share_a_frame():
    tracer = Tracer()
    tracer.drop_mode = True
    tracer.pending = 5
    tracer.pending_frame = 1

    frame_with_hits(tracer, occupied=96, hits=6)
    written = tracer.fifo[96:]
    assert written[0].marker and written[0].dropped == 5
    assert [r.seq for r in written[1:]] == [0, 1, 2]
    assert tracer.pending == 1
    assert [r.seq for r in tracer.held] == [4, 5]

    tracer.frame_end(51)
    assert [r.seq for r in tracer.fifo[100:] if not r.marker] == [4, 5]
    assert tracer.fifo[-1].marker and tracer.fifo[-1].dropped == 1
    assert tracer.held is None


def test_pending_marker_waits_for_a_later_frame_and_a_free_slot():
    tracer = Tracer()
    tracer.mirrors[RX].used = 16 - RESUME_FREE
    frame_with_hits(tracer, occupied=0, hits=6, frame=10)
    assert tracer.pending == 2 and not any(r.marker for r in tracer.fifo)

    frame_with_hits(tracer, occupied=0, hits=4, frame=11)
    assert not any(r.marker for r in tracer.fifo)

    frame_with_hits(tracer, occupied=126, hits=1, frame=12)
    assert tracer.fifo[-1].marker and tracer.fifo[-1].dropped == 2
    assert len(tracer.fifo) == 128


# ==============================================================================
# Resets and counters
# ==============================================================================

def test_core_reset_clears_counters_and_keeps_rules():
    events = flits(RX, [0]) + [{"rx_accept": 0}, {"wait": 10, "core_reset": True}]
    results = run(events + flits(RX, [5]) + [{"rx_accept": 5}])
    assert delivered(results) == [0, 5]
    assert results["counters"]["RX_CAPTURED"] == 1
    assert results["counters"]["REC_WRITTEN"] == 1


def test_apb_reset_stops_recording_while_mirror_runs():
    events = [{"apb_reset": True}] + flits(RX, [0]) + [{"rx_accept": 0}]
    results = run(events)
    assert results["records"] == []
    assert results["counters"]["RX_DELIVERED"] == 1


def test_counters_wrap_at_32_bits():
    tracer = Tracer()
    tracer.counters["RX_SUPERSEDED"] = MASK32
    tracer.mirrors[RX].expected = 3
    tracer.mirrors[RX].first_beat(9, flit_bytes(9), 0, 8)
    assert tracer.counters["RX_SUPERSEDED"] == 0


# ==============================================================================
# Counterexamples of the Murphi models
# ==============================================================================

def overflow_then_cumulative_ack():
    events = flits(TX, range(16)) + flits(TX, [16])
    events += [{"tx_ack": 16}, {"wait": 10}] + flits(TX, [17]) + [{"tx_ack": 17}]
    return events


def test_exact_release_locks_the_mirror_after_an_overflow():
    results = run(overflow_then_cumulative_ack(), serial_release=False)
    assert delivered(results, TX) == []
    counters = results["counters"]
    assert counters["TX_ACK_OOW"] == 2
    assert counters["TX_OVERFLOWED"] == 2


def test_serial_release_recovers_after_an_overflow():
    results = run(overflow_then_cumulative_ack())
    assert delivered(results, TX) == list(range(16)) + [17]
    assert results["counters"]["TX_ACK_OOW"] == 1


def corrupted_sequence_byte_during_replay(second_replay):
    events = flits(RX, [9]) + [{"rx_accept": 9}]
    events += [{"rx_flit": 10, "slots": BAD}, {"rx_replay": 10}]
    events += [{"rx_flit": 10, "slots": BAD}]
    if second_replay:
        events += [{"rx_replay": 10}]
    events += flits(RX, [10]) + [{"rx_accept": 10}]
    return events


def test_silent_retry_controller_lets_a_corrupt_flit_through():
    results = run(corrupted_sequence_byte_during_replay(second_replay=False))
    assert delivered(results) == [9, 10]
    assert slot_zero(results, 10) == tagged_value(10, BAD)


def test_replay_for_every_failed_flit_keeps_the_good_copy():
    results = run(corrupted_sequence_byte_during_replay(second_replay=True))
    assert delivered(results) == [9, 10]
    assert slot_zero(results, 10) == tagged_value(10)


def corrupted_first_flit_after_reset():
    return [{"rx_flit": 255, "slots": BAD}, {"rx_replay": 0}] + flits(RX, [0]) + [
        {"rx_accept": 0}]


def test_first_flit_after_reset_trusted_records_a_corrupt_flit():
    results = run(corrupted_first_flit_after_reset(), confirm_in_step=False)
    assert delivered(results) == [255, 0]


def test_confirming_step_after_reset_drops_the_corrupt_flit():
    results = run(corrupted_first_flit_after_reset())
    assert delivered(results) == [0]
    assert results["counters"]["RX_REPLAY_OOW"] == 1


def stale_first_flit_after_reset():
    events = flits(RX, [0, 1]) + [{"rx_accept": 1}, {"wait": 20, "core_reset": True}]
    events += flits(RX, [9, 2, 3]) + [{"rx_accept": 3}]
    return events + flits(RX, [4, 5]) + [{"rx_accept": 5}]


def test_stale_first_flit_after_reset_keeps_the_mirror_out_of_step():
    results = run(stale_first_flit_after_reset(), confirm_in_step=False)
    assert delivered(results) == [0, 1]
    assert results["counters"]["RX_ACCEPT_OOW"] == 2
    assert results["counters"]["RX_SUPERSEDED"] == 4


def test_unmatched_accept_before_step_drops_the_stale_flit():
    results = run(stale_first_flit_after_reset())
    assert delivered(results) == [0, 1, 4, 5]
    counters = results["counters"]
    assert counters["RX_ACCEPT_OOW"] == 1
    assert counters["RX_SUPERSEDED"] == 3
    assert counters["RX_CAPTURED"] == 3


def test_first_beat_before_late_replay_loses_the_retransmission():
    events = [{"rx_flit": 20, "slots": BAD, "beats": 5}]
    events += flits(RX, [20]) + [{"rx_replay": 20}]
    events += [{"rx_flit": 20, "slots": BAD}, {"rx_accept": 20}]
    results = run(events)
    assert delivered(results) == [20]
    assert slot_zero(results, 20) == tagged_value(20, BAD)


def overflow_then_replay(accept_first):
    events = flits(RX, range(16)) + [{"rx_accept": 14}]
    release = [{"rx_accept": 15}]
    replay = [{"rx_flit": 16, "slots": BAD}, {"rx_replay": 16}]
    events += release + replay if accept_first else replay + release
    return events + [{"wait": 90}] + flits(RX, [16]) + [{"rx_accept": 16}]


def test_replay_before_accept_drops_an_accepted_flit():
    results = run(overflow_then_replay(accept_first=False))
    assert delivered(results) == list(range(15)) + [16]
    assert results["counters"]["RX_ACCEPT_OOW"] == 1


def test_accept_before_replay_keeps_every_accepted_flit():
    results = run(overflow_then_replay(accept_first=True))
    assert delivered(results) == list(range(17))
    assert results["counters"]["RX_REPLAY_OOW"] == 1


def accept_during_capture():
    events = flits(RX, [0, 1]) + [{"rx_accept": 0}]
    return events + [{"rx_flit": 2, "slots": TAGGED, "beats": 7}, {"rx_accept": 2},
                     {"rx_beats": 1}]


def test_accept_of_a_flit_still_capturing_is_out_of_window():
    results = run(accept_during_capture(), release_capturing=False)
    assert delivered(results) == [0, 1]
    assert results["counters"]["RX_ACCEPT_OOW"] == 1


def test_release_of_the_capturing_entry_completes_as_released():
    results = run(accept_during_capture())
    assert delivered(results) == [0, 1, 2]
    assert results["counters"]["RX_ACCEPT_OOW"] == 0


# ==============================================================================
# APB responses
# ==============================================================================

ACCESS_ERR = 1 << STATUS_ACCESS_ERR
READ_ONLY = (APB_ID, APB_PARAM, APB_STATUS, 0x040, 0x074, 0x080, 0x088, APB_CORE_STATUS, APB_RULE_HITS,
             APB_RULE_HITS + 20)
WRITE_ONLY = (APB_COMMIT, APB_SNAPSHOT)
READ_WRITE = (APB_CTRL, 0x100, 0x104, 0x108, 0x10C, 0x110, 0x1B0)
UNMAPPED = (0x018, 0x03C, 0x078, 0x07C, 0x090, 0x0BC, 0x0D8, 0x0FC, 0x114, 0x11C, 0x1C0, 0x7FC, 0xFFC)
ERROR_CAUSES = {
    "unmapped read": (False, 0x018, False),
    "unmapped write": (True, 0x1C0, False),
    "read-only write": (True, APB_RULE_HITS, False),
    "write-only read": (False, APB_COMMIT, False),
    "snapshot in a core reset": (True, APB_SNAPSHOT, True),
}


def counted_tracer():
    tracer = Tracer(6)
    for index, name in enumerate(tracer.counters):
        tracer.counters[name] = 100 + index
    tracer.rule_hits = [200 + r for r in range(6)]
    assert tracer.apb.access(True, APB_SNAPSHOT) == (0, False)
    return tracer


def read_status(registers):
    value, error = registers.access(False, APB_STATUS)
    assert not error
    return value


def test_param_reads_the_release_bits():
    assert Tracer(6).apb.access(False, APB_PARAM) == (0x306, False)
    assert Tracer(10).apb.access(False, APB_PARAM) == (0x30A, False)


@pytest.mark.parametrize("address", READ_ONLY)
def test_read_only_write_ends_with_an_error_and_is_ignored(address):
    registers = counted_tracer().apb
    before = registers.access(False, address)
    assert before[1] is False
    assert registers.access(True, address, ~before[0] & MASK32) == (0, True)
    assert read_status(registers) == ACCESS_ERR
    assert registers.access(False, address) == before


@pytest.mark.parametrize("address", WRITE_ONLY)
def test_write_only_read_ends_with_an_error_reads_0_and_has_no_effect(address):
    tracer = Tracer(6)
    registers = tracer.apb
    for offset, value in ((0x100, 0x1234), (0x110, 0b0111), (APB_CTRL, 3)):
        registers.access(True, offset, value)
    tracer.counters["RX_CAPTURED"] = 7
    assert registers.access(False, address) == (0, True)
    assert tracer.rules[0] == Rule()
    assert tracer.record_enable == {RX: False, TX: False}
    assert registers.access(False, 0x040) == (0, False)
    assert read_status(registers) == ACCESS_ERR

    assert registers.access(True, APB_COMMIT) == (0, False)
    assert tracer.rules[0] == Rule(0x1234, 0, True, True, True)
    assert registers.access(True, APB_SNAPSHOT) == (0, False)
    assert registers.access(False, 0x040) == (7, False)
    assert read_status(registers) == 0


def test_read_write_registers_answer_okay_and_keep_their_fields():
    registers = Tracer(6).apb
    for address in READ_WRITE:
        assert registers.access(True, address, MASK32) == (0, False)
    assert registers.access(False, APB_CTRL) == (3, False)
    assert [registers.access(False, a)[0] for a in (0x100, 0x104, 0x108, 0x10C)] == [MASK32] * 4
    assert registers.access(False, 0x110) == (0xF, False)
    assert registers.access(True, 0x1B0, 0xFFFF_FFF9) == (0, False)
    assert registers.access(False, 0x1B0) == (0x9, False)
    assert read_status(registers) == 0


@pytest.mark.parametrize("address", UNMAPPED)
def test_unmapped_offset_ends_with_an_error_reads_0_and_changes_nothing(address):
    registers = counted_tracer().apb
    before = [registers.access(False, a) for a in READ_WRITE + READ_ONLY if a != APB_STATUS]
    assert registers.access(False, address) == (0, True)
    assert read_status(registers) == ACCESS_ERR
    assert registers.access(True, address, MASK32) == (0, True)
    assert read_status(registers) == ACCESS_ERR
    assert [registers.access(False, a) for a in READ_WRITE + READ_ONLY if a != APB_STATUS] == before


@pytest.mark.parametrize("cause", ERROR_CAUSES)
def test_access_err_is_set_by_each_cause_and_cleared_by_a_status_read(cause):
    write, address, core_in_reset = ERROR_CAUSES[cause]
    registers = Tracer(6).apb
    assert read_status(registers) == 0
    assert registers.access(write, address, 0, core_in_reset) == (0, True)
    status, error = registers.access(False, APB_STATUS, core_in_reset=core_in_reset)
    assert status == ACCESS_ERR | core_in_reset << STATUS_CORE_RESET and not error
    assert read_status(registers) == 0


def test_snapshot_in_a_core_reset_keeps_the_copies():
    tracer = counted_tracer()
    tracer.counters["RX_CAPTURED"] = 0
    assert tracer.apb.access(True, APB_SNAPSHOT, core_in_reset=True) == (0, True)
    assert tracer.apb.access(False, 0x040) == (100, False)


def test_okay_accesses_neither_set_nor_clear_access_err():
    tracer = Tracer(6)
    registers = tracer.apb
    assert registers.access(True, APB_ID)[1]
    for write, address in ((False, APB_ID), (False, 0x040), (True, APB_CTRL), (False, APB_CTRL),
                           (True, 0x110), (True, APB_COMMIT), (True, APB_SNAPSHOT)):
        assert registers.access(write, address, 1)[1] is False
        assert registers.access_err
    assert read_status(registers) == ACCESS_ERR
    assert read_status(registers) == 0


def test_status_read_after_an_error_returns_the_flag_and_the_error_after_it_sets_it_again():
    registers = Tracer(6).apb
    registers.access(False, 0x018)
    assert read_status(registers) == ACCESS_ERR
    assert registers.access(True, APB_STATUS) == (0, True)
    assert read_status(registers) == ACCESS_ERR
    assert read_status(registers) == 0


def test_apb_reset_clears_access_err_and_a_core_reset_keeps_it():
    tracer = Tracer(6)
    tracer.apb.access(True, APB_PARAM)
    tracer.core_reset()
    assert tracer.apb.access_err
    tracer.apb_reset()
    assert read_status(tracer.apb) == 0


def test_address_bits_1_0_are_ignored():
    registers = Tracer(6).apb
    assert registers.access(False, APB_ID + 3) == (0x4B465452, False)
    assert registers.access(False, APB_COMMIT + 1) == (0, True)
    assert registers.access(False, APB_STATUS + 2) == (ACCESS_ERR, False)
    assert registers.access(True, APB_CTRL + 3, 2) == (0, False)
    assert registers.access(False, APB_CTRL) == (2, False)


def test_scenario_apb_accesses_give_their_responses():
    events = [{"apb_write": "0x004", "data": 1}, {"apb_read": "0x00c"}, {"apb_read": "0x00c"},
              {"apb_write": "0x014", "core_in_reset": True}, {"wait": 3, "apb_reset": True},
              {"apb_read": 12}, {"apb_read": 4}]
    responses = [(a["write"], a["address"], a["prdata"], a["pslverr"]) for a in run(events)["apb"]]
    assert responses == [(True, 0x004, 0, True), (False, 0x00C, ACCESS_ERR, False), (False, 0x00C, 0, False),
                         (True, 0x014, 0, True), (False, 0x00C, 0, False), (False, 0x004, 0x308, False)]


def test_scenario_commit_through_apb_loads_the_master_copy():
    header = {"0": TAG << 8}
    writes = [{"apb_write": a, "data": d} for a, d in ((0x100, TAG << 8), (0x108, 0xFF00), (0x110, 0b0111),
                                                       (APB_CTRL, 3), (APB_COMMIT, 0))]
    results = run(writes + flits(RX, [0], header) + [{"rx_accept": 0}], rules=())
    assert delivered(results) == [0]
    assert not any(a["pslverr"] for a in results["apb"])


# ==============================================================================
# Scenario files
# ==============================================================================

@pytest.mark.parametrize("case", CASES, ids=[c.stem for c in CASES])
def test_scenario_file_gives_its_expected_results(case):
    scenario = json.loads(case.read_text())
    results = run_scenario(scenario)
    expect = scenario["expect"]
    order = [[r["direction"], r["seq"], r["slot"]] if not r.get("marker")
             else ["marker", r["dropped"]] for r in results["records"]]
    assert order == expect["records"]
    for name, value in expect["counters"].items():
        assert results["counters"][name] == value, name


def test_command_line_prints_records_and_counters():
    case = CASES[0]
    output = subprocess.run([sys.executable, "-m", "model", str(case)], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout
    assert "RX_CAPTURED" in output
    assert output.splitlines()[0].startswith("   0  ")
