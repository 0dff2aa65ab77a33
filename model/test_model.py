# ------------------------------------------------------------------------------
# test_model.py    Tests of the reference model
# ------------------------------------------------------------------------------

import json
import pathlib
import subprocess
import sys

import pytest

from model.reference import (FIFO_RECORDS, MASK32, OUTPUT_STAGE, RESUME_FREE, RX, TX, Record,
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
