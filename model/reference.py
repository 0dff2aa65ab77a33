# ------------------------------------------------------------------------------
# reference.py    Transaction-level reference model of the tracer
# ------------------------------------------------------------------------------

from dataclasses import dataclass, field, replace

ENTRIES = 16
SLOTS = 16
SLOT_BYTES = 16
FIFO_ENTRIES = 128
FIFO_RECORDS = 127
FIFO_RESUME_FREE = 32
WRITES_PER_FRAME = 4
RESUME_FREE = 3
OUTPUT_STAGE = 2
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1

RULE_CFG_EN = 0
RULE_CFG_RX = 1
RULE_CFG_TX = 2
RULE_CFG_EXCL = 3

RX = "rx"
TX = "tx"
DIRECTIONS = (RX, TX)

FREE = "FREE"
CAPTURING = "CAPTURING"
OUTSTANDING = "OUTSTANDING"
RELEASED = "RELEASED"
READING = "READING"

COUNTER_NAMES = (
    "RX_CAPTURED", "RX_DELIVERED", "RX_SUPERSEDED", "RX_OVERFLOWED", "RX_MISFRAMED",
    "RX_REPLAYS", "RX_REPLAY_OOW", "RX_ACCEPT_OOW",
    "TX_CAPTURED", "TX_DELIVERED", "TX_OVERFLOWED", "TX_MISFRAMED", "TX_REPLAYS",
    "TX_ACK_OOW",
    "REC_WRITTEN", "REC_DROPPED", "MARKERS",
)

# Mirror rules from the protocol models, all on by default. Switching one off
# brings back the rule as first written, which the tests use to show its failure.
OPTION_NAMES = ("serial_release", "release_capturing", "confirm_in_step")


def before_or_at(number, limit):
    return (limit - number) % 256 < 128


# ==============================================================================
# Flit data and rules
# ==============================================================================

def flit_bytes(seq, slots=None):
    data = bytearray(SLOTS * SLOT_BYTES)
    for index, value in (slots or {}).items():
        start = int(index) * SLOT_BYTES
        if isinstance(value, int) or value.startswith("0x"):
            data[start:start + 8] = number(value).to_bytes(8, "little")
        else:
            raw = bytes.fromhex(value)
            data[start:start + len(raw)] = raw
    data[0] = seq & 0xFF
    return bytes(data)


def slot_header(data, slot):
    start = slot * SLOT_BYTES
    return int.from_bytes(data[start:start + 8], "little")


@dataclass
class Rule:
    match: int = 0
    mask: int = 0
    enable: bool = False
    rx: bool = False
    tx: bool = False
    exclude: bool = False

    @classmethod
    def from_config(cls, match, mask, config):
        return cls(match, mask, bool(config >> RULE_CFG_EN & 1), bool(config >> RULE_CFG_RX & 1),
                   bool(config >> RULE_CFG_TX & 1), bool(config >> RULE_CFG_EXCL & 1))

    def config(self):
        return (self.enable << RULE_CFG_EN | self.rx << RULE_CFG_RX | self.tx << RULE_CFG_TX
                | self.exclude << RULE_CFG_EXCL)

    def hits(self, header, direction):
        if not self.enable:
            return False
        if not (self.rx if direction == RX else self.tx):
            return False
        return ((header ^ self.match) & self.mask) == 0


# An exclude rule vetoes the slot, so no hit bit is kept. The exclude rules that
# matched are returned for RULE_HITS.
def filter_slot(rules, header, direction):
    matched = 0
    excludes = 0
    for index, rule in enumerate(rules):
        if rule.hits(header, direction):
            matched |= 1 << index
        if rule.exclude:
            excludes |= 1 << index
    excluded = matched & excludes
    return (0 if excluded else matched), excluded


@dataclass
class Entry:
    state: str = FREE
    seq: int = 0
    timestamp: int = 0
    data: bytes = b""
    released_at: int = 0
    early: bool = False


# ==============================================================================
# Mirror, one direction
# ==============================================================================

class Mirror:
    def __init__(self, direction, counters, options):
        self.direction = direction
        self.prefix = "RX_" if direction == RX else "TX_"
        self.counters = counters
        self.options = options
        self.reset()

    def reset(self):
        self.entries = [Entry() for _ in range(ENTRIES)]
        self.wp = 0
        self.rp = 0
        self.used = 0
        self.expected = None
        self.in_step = False
        self.capture = None
        self.run_of_orphans = False
        self.read_busy_until = 0
        self.reading = None
        self.started = None

    def count(self, name, amount=1):
        key = self.prefix + name
        self.counters[key] = (self.counters[key] + amount) & MASK32

    # ------------------------------------------------------------------
    # Capture
    # ------------------------------------------------------------------

    def first_beat(self, seq, data, timestamp, beats):
        self.run_of_orphans = False
        if self.capture is not None:
            self.misframe()

        capture = {"seq": seq, "entry": None, "taken": 1, "counted_skip": True}
        self.capture = capture

        if self.direction == RX and self.expected is not None and seq != self.expected:
            self.count("SUPERSEDED")
        else:
            if self.direction == RX:
                self.expected = (seq + 1) % 256
            if self.used < ENTRIES:
                entry = self.entries[self.wp]
                entry.state = CAPTURING
                entry.seq = seq
                entry.timestamp = timestamp
                entry.data = data
                entry.early = False
                capture["entry"] = self.wp
            else:
                self.count("OVERFLOWED")

        self.more_beats(beats - 1)

    def more_beats(self, beats):
        if self.capture is None:
            if beats > 0 and not self.run_of_orphans:
                self.count("MISFRAMED")
                self.run_of_orphans = True
            return
        self.capture["taken"] += beats
        if self.capture["taken"] >= 8:
            index = self.capture["entry"]
            if index is not None:
                entry = self.entries[index]
                entry.state = RELEASED if entry.early else OUTSTANDING
                self.wp = (self.wp + 1) % ENTRIES
                self.used += 1
                self.count("CAPTURED")
            self.capture = None

    def idle_beat(self):
        self.run_of_orphans = False
        if self.capture is not None:
            self.misframe()

    def misframe(self):
        capture = self.capture
        self.capture = None
        if capture["counted_skip"]:
            self.count("MISFRAMED")
        if capture["entry"] is not None:
            self.entries[capture["entry"]] = Entry()
            if self.direction == RX:
                self.expected = capture["seq"]

    # ------------------------------------------------------------------
    # Release
    # ------------------------------------------------------------------

    def in_use(self):
        return [(self.rp + k) % ENTRIES for k in range(self.used)]

    def release(self, seq, now):
        order = self.in_use()
        outstanding = [i for i in order if self.entries[i].state == OUTSTANDING]
        matched = any(self.entries[i].seq == seq for i in outstanding)
        index = self.capture["entry"] if self.capture else None
        capture_named = (self.options["release_capturing"] and not matched
                         and index is not None and self.entries[index].seq == seq)
        named = matched or capture_named

        if (self.direction == RX and self.options["confirm_in_step"]
                and not self.in_step and not named):
            self.count("ACCEPT_OOW")
            self.drop_unreleased()
            self.expected = None
            return

        if named:
            self.in_step = True
        else:
            self.count("ACCEPT_OOW" if self.direction == RX else "ACK_OOW")

        if capture_named:
            self.entries[index].early = True
            chosen = outstanding
        else:
            if self.options["serial_release"]:
                marks = [k for k, i in enumerate(order)
                         if i in outstanding and before_or_at(self.entries[i].seq, seq)]
            else:
                marks = [k for k, i in enumerate(order)
                         if i in outstanding and self.entries[i].seq == seq]
            span = order[:marks[-1] + 1] if marks else []
            chosen = [i for i in span if i in outstanding]

        for i in chosen:
            self.entries[i].state = RELEASED
            self.entries[i].released_at = now

    # ------------------------------------------------------------------
    # Replay
    # ------------------------------------------------------------------

    def replay(self, seq):
        self.count("REPLAYS")
        if self.direction == TX:
            return

        order = self.in_use()
        found = None
        for k, i in enumerate(order):
            if self.entries[i].state == OUTSTANDING and self.entries[i].seq == seq:
                found = k
        index = self.capture["entry"] if self.capture else None
        if found is None and index is not None and self.entries[index].seq == seq:
            found = len(order)

        trusted = self.in_step or not self.options["confirm_in_step"]
        if found is not None:
            self.drop_from(found)
            self.expected = seq
        elif self.expected is not None and seq == self.expected and trusted:
            pass
        else:
            self.count("REPLAY_OOW")
            self.drop_unreleased()
            self.expected = seq

    def drop_unreleased(self):
        order = self.in_use()
        kept = sum(1 for i in order if self.entries[i].state in (RELEASED, READING))
        self.drop_from(kept)

    def drop_from(self, position):
        order = self.in_use()
        for i in order[position:]:
            self.entries[i] = Entry()
            self.count("SUPERSEDED")
        if self.capture is not None and self.capture["entry"] is not None:
            self.entries[self.capture["entry"]] = Entry()
            self.count("SUPERSEDED")
            self.capture["entry"] = None
            self.capture["counted_skip"] = False
        self.used = min(self.used, position)
        self.wp = (self.rp + self.used) % ENTRIES

    # ------------------------------------------------------------------
    # Read-out, one clk_h cycle
    # ------------------------------------------------------------------

    def free_entries(self):
        return ENTRIES - self.used

    # A held read keeps its beat, so the read under way ends one cycle later
    def hold_cycle(self):
        if self.reading is not None:
            self.read_busy_until += 1
            start, entry = self.started
            self.started = (start + 1, entry)

    def read_cycle(self, now):
        groups = []
        if self.reading is not None and self.read_busy_until <= now:
            self.entries[self.reading] = Entry()
            self.rp = (self.rp + 1) % ENTRIES
            self.used -= 1
            self.reading = None

        if self.reading is None and self.used > 0:
            entry = self.entries[self.rp]
            if entry.state == RELEASED and entry.released_at < now:
                entry.state = READING
                self.reading = self.rp
                self.read_busy_until = now + 4
                self.count("DELIVERED")
                self.started = (now, entry)

        if self.reading is not None:
            start, entry = self.started
            group = now - start
            groups.append((group, entry))
        return groups


# ==============================================================================
# Tracer
# ==============================================================================

@dataclass
class Record:
    direction: str
    seq: int
    slot: int
    timestamp: int
    data: bytes
    hits: int
    marker: bool = False
    dropped: int = 0

    def value(self, rules):
        if self.marker:
            return (self.dropped & MASK32) | ((self.timestamp & MASK48) << 128) | (1 << 189)
        word = int.from_bytes(self.data, "little")
        word |= (self.timestamp & MASK48) << 128
        word |= (self.seq & 0xFF) << 176
        word |= (self.slot & 0xF) << 184
        word |= (1 if self.direction == TX else 0) << 188
        word |= (self.hits & ((1 << rules) - 1)) << 192
        return word

    def summary(self, rules):
        if self.marker:
            return {"marker": True, "dropped": self.dropped, "timestamp": self.timestamp,
                    "value": f"{self.value(rules):064x}"}
        return {"direction": self.direction, "seq": self.seq, "slot": self.slot,
                "timestamp": self.timestamp, "hits": self.hits,
                "value": f"{self.value(rules):064x}"}


@dataclass
class Tracer:
    rules_count: int = 8
    options: dict = field(default_factory=dict)

    def __post_init__(self):
        self.options = {name: bool(self.options.get(name, True)) for name in OPTION_NAMES}
        self.rules = [Rule() for _ in range(self.rules_count)]
        self.record_enable = {RX: False, TX: False}
        self.tready = True
        self.now = 0
        self.delivered = []
        self.apb = ApbRegisters(self)
        self.apb_accesses = []
        self.core_reset()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def core_reset(self):
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.rule_hits = [0] * self.rules_count
        self.mirrors = {d: Mirror(d, self.counters, self.options) for d in DIRECTIONS}
        self.reset_time = self.now
        self.fifo = []
        self.stage = []
        self.drop_mode = False
        self.pending = 0
        self.pending_frame = None
        self.frame_slots = []
        self.held = None

    def apb_reset(self):
        self.rules = [Rule() for _ in range(self.rules_count)]
        self.record_enable = {RX: False, TX: False}
        self.apb.reset()

    # ------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------

    def advance_to(self, until):
        while self.now < until:
            self.clock_h_cycle()

    def clock_h_cycle(self):
        now = self.now
        if now % 2 == 0:
            self.frame_start()
        for direction in DIRECTIONS:
            mirror = self.mirrors[direction]
            if self.held is not None:
                mirror.hold_cycle()
                continue
            for group, entry in mirror.read_cycle(now):
                for lane in range(4):
                    slot = 4 * group + lane
                    self.frame_slots.append((direction, now, slot, entry))
        if now % 2 == 1:
            self.frame_end(now // 2)
        self.now += 1

    def busy(self):
        reading = any(m.reading is not None or any(
            e.state == RELEASED for e in m.entries) for m in self.mirrors.values())
        return (reading or self.frame_slots or self.held is not None
                or (self.tready and (self.fifo or self.stage)))

    def drain(self, limit=100000):
        for _ in range(limit):
            if not self.busy():
                return
            self.clock_h_cycle()
        raise RuntimeError("scenario does not drain")

    # ------------------------------------------------------------------
    # Trace FIFO and output stage
    # ------------------------------------------------------------------

    def frame_start(self):
        if self.tready and self.stage:
            self.delivered.append(self.stage.pop(0))
        if len(self.stage) < OUTPUT_STAGE and self.fifo:
            self.stage.append(self.fifo.pop(0))

    def write(self, record):
        self.fifo.append(record)
        if record.marker:
            self.counters["MARKERS"] = (self.counters["MARKERS"] + 1) & MASK32
        else:
            self.counters["REC_WRITTEN"] = (self.counters["REC_WRITTEN"] + 1) & MASK32

    def drop(self, frame):
        self.counters["REC_DROPPED"] = (self.counters["REC_DROPPED"] + 1) & MASK32
        self.pending = min(self.pending + 1, MASK32)
        if self.pending_frame is None:
            self.pending_frame = frame

    def marker(self, slot_time):
        record = Record(RX, 0, 0, slot_time, b"", 0, marker=True, dropped=self.pending)
        self.pending = 0
        self.pending_frame = None
        self.write(record)

    def mirrors_roomy(self):
        return all(m.free_entries() > RESUME_FREE for m in self.mirrors.values())

    # The merge takes four hits per clk_q cycle. While more remain and both mirrors
    # have room, the read-out holds for one clk_q cycle and the rest wait.
    def frame_end(self, frame):
        if self.held is None:
            hits = self.frame_hits()
            self.frame_slots = []
        else:
            hits = self.held
            self.held = None
        picks = hits[:WRITES_PER_FRAME]
        rest = hits[WRITES_PER_FRAME:]
        if rest and self.mirrors_roomy():
            self.held = rest
            rest = []
        self.write_cycle(frame, picks, rest)

    def write_cycle(self, frame, picks, excess):
        free_slots = WRITES_PER_FRAME
        base_time = 4 * frame - 2 * self.reset_time

        if self.drop_mode and FIFO_ENTRIES - len(self.fifo) >= FIFO_RESUME_FREE:
            self.drop_mode = False
            self.marker(base_time)
            free_slots -= 1

        for record in picks:
            if self.drop_mode or free_slots == 0:
                self.drop(frame)
            elif len(self.fifo) >= FIFO_RECORDS:
                self.drop_mode = True
                self.drop(frame)
            else:
                self.write(record)
                free_slots -= 1
        for record in excess:
            self.drop(frame)

        later = self.pending_frame is not None and self.pending_frame < frame
        if (not self.drop_mode and self.pending and later and free_slots > 0
                and len(self.fifo) < FIFO_ENTRIES):
            self.marker(base_time + WRITES_PER_FRAME - free_slots)

    # ------------------------------------------------------------------
    # Slot filter and frame order
    # ------------------------------------------------------------------

    # Every slot of a frame is judged by the rules active at the end of the frame,
    # so a COMMIT (set_rules) never splits a slot or a frame between two rule sets.
    def frame_hits(self):
        ordered = sorted(self.frame_slots,
                         key=lambda item: (DIRECTIONS.index(item[0]), item[1], item[2]))
        records = []
        for direction, _, slot, entry in ordered:
            vector, excluded = 0, 0
            if self.record_enable[direction]:
                vector, excluded = filter_slot(self.rules, slot_header(entry.data, slot), direction)
            for index in range(self.rules_count):
                if (vector | excluded) >> index & 1:
                    self.rule_hits[index] = (self.rule_hits[index] + 1) & MASK32
            if vector:
                start = slot * SLOT_BYTES
                records.append(Record(direction, entry.seq, slot, entry.timestamp,
                                      entry.data[start:start + SLOT_BYTES], vector))
        return records

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------

    def results(self):
        counters = dict(self.counters)
        for index, value in enumerate(self.rule_hits):
            counters[f"RULE_HITS[{index}]"] = value
        return {
            "records": [r.summary(self.rules_count) for r in self.delivered],
            "waiting": [r.summary(self.rules_count) for r in self.stage + self.fifo],
            "counters": counters,
            "apb": list(self.apb_accesses),
        }


# ==============================================================================
# APB registers
# ==============================================================================

APB_ID = 0x000
APB_PARAM = 0x004
APB_CTRL = 0x008
APB_STATUS = 0x00C
APB_COMMIT = 0x010
APB_SNAPSHOT = 0x014
APB_CORE_STATUS = 0x08C
APB_RULE_HITS = 0x0C0
APB_RULE_BASE = 0x100
APB_RULE_STEP = 0x020
APB_RULE_CFG = 0x010
ID_VALUE = 0x4B465452

PARAM_EXCLUDE = 8
PARAM_ACCESS_ERR = 9
STATUS_CORE_RESET = 0
STATUS_ACCESS_ERR = 3

# Counter copies from 040h, with no register at 078h and 07Ch
COUNTER_OFFSETS = dict(zip(COUNTER_NAMES, [0x040 + 4 * index for index in range(14)] + [0x080, 0x084, 0x088]))

READ_WRITE = "RW"
READ_ONLY = "RO"
WRITE_ONLY = "WO"


# The pclk side of the APB port, one transfer at a time. COMMIT and SNAPSHOT
# act within their transfer, so the busy bits of STATUS read 0.
class ApbRegisters:
    def __init__(self, tracer):
        self.tracer = tracer
        self.reset()

    def reset(self):
        self.master = [Rule() for _ in range(self.tracer.rules_count)]
        self.record_enable = 0
        self.copies = {}
        self.access_err = False

    def register_class(self, address):
        rules = self.tracer.rules_count
        if address >= APB_RULE_BASE:
            index, field = divmod(address - APB_RULE_BASE, APB_RULE_STEP)
            return READ_WRITE if index < rules and field <= APB_RULE_CFG else None
        if address >= APB_RULE_HITS:
            return READ_ONLY if (address - APB_RULE_HITS) // 4 < rules else None
        if address in COUNTER_OFFSETS.values() or address in (APB_ID, APB_PARAM, APB_STATUS, APB_CORE_STATUS):
            return READ_ONLY
        if address == APB_CTRL:
            return READ_WRITE
        if address in (APB_COMMIT, APB_SNAPSHOT):
            return WRITE_ONLY
        return None

    def read_value(self, address, core_in_reset):
        if address >= APB_RULE_BASE:
            index, field = divmod(address - APB_RULE_BASE, APB_RULE_STEP)
            rule = self.master[index]
            words = (rule.match & MASK32, rule.match >> 32, rule.mask & MASK32, rule.mask >> 32, rule.config())
            return words[field // 4]
        if address == APB_ID:
            return ID_VALUE
        if address == APB_PARAM:
            return self.tracer.rules_count | 1 << PARAM_EXCLUDE | 1 << PARAM_ACCESS_ERR
        if address == APB_CTRL:
            return self.record_enable
        if address == APB_STATUS:
            return self.access_err << STATUS_ACCESS_ERR | core_in_reset << STATUS_CORE_RESET
        return self.copies.get(address, 0)

    def store(self, address, data):
        if address == APB_CTRL:
            self.record_enable = data & 3
            return
        index, field = divmod(address - APB_RULE_BASE, APB_RULE_STEP)
        rule = self.master[index]
        if field == APB_RULE_CFG:
            self.master[index] = Rule.from_config(rule.match, rule.mask, data & 0xF)
            return
        shift = 32 * (field // 4 % 2)
        if field < 8:
            rule.match = rule.match & ~(MASK32 << shift) | data << shift
        else:
            rule.mask = rule.mask & ~(MASK32 << shift) | data << shift

    def commit(self):
        self.tracer.rules = [replace(rule) for rule in self.master]
        self.tracer.record_enable = {RX: bool(self.record_enable & 1), TX: bool(self.record_enable & 2)}

    def snapshot(self):
        self.copies = {offset: self.tracer.counters[name] for name, offset in COUNTER_OFFSETS.items()}
        for index, value in enumerate(self.tracer.rule_hits):
            self.copies[APB_RULE_HITS + 4 * index] = value

    # A SNAPSHOT during a core reset ends with an error, and the copies are left
    # as they were, one of the outcomes that the interface allows
    def access(self, write, address, data=0, core_in_reset=False):
        address &= 0xFFC
        kind = self.register_class(address)
        if write:
            error = kind in (None, READ_ONLY) or (address == APB_SNAPSHOT and core_in_reset)
            read_data = 0
            if kind == READ_WRITE:
                self.store(address, data & MASK32)
            elif address == APB_COMMIT:
                self.commit()
            elif address == APB_SNAPSHOT and not core_in_reset:
                self.snapshot()
        else:
            error = kind in (None, WRITE_ONLY)
            read_data = 0 if kind is None else self.read_value(address, core_in_reset)
            if address == APB_STATUS:
                self.access_err = False
        if error:
            self.access_err = True
        return read_data, error


# ==============================================================================
# Scenario files
# ==============================================================================

def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def load_rules(tracer, rules):
    tracer.rules = [Rule() for _ in range(tracer.rules_count)]
    for index, rule in enumerate(rules):
        match, mask = number(rule.get("match", 0)), number(rule.get("mask", 0))
        if "config" in rule:
            tracer.rules[index] = Rule.from_config(match, mask, number(rule["config"]))
        else:
            tracer.rules[index] = Rule(match, mask, bool(rule.get("en", True)),
                                       bool(rule.get("rx", True)), bool(rule.get("tx", True)),
                                       bool(rule.get("excl", False)))


def run_scenario(scenario):
    tracer = Tracer(scenario.get("rules_count", 8), scenario.get("options", {}))
    load_rules(tracer, scenario.get("rules", []))
    enable = scenario.get("record", {"rx": True, "tx": True})
    tracer.record_enable = {RX: bool(enable.get("rx")), TX: bool(enable.get("tx"))}

    for event in scenario.get("events", []):
        if "at" in event:
            if event["at"] < tracer.now:
                raise ValueError(f"event at {event['at']} is before cycle {tracer.now}")
            tracer.advance_to(event["at"])
        if "wait" in event:
            tracer.advance_to(tracer.now + event["wait"])
        apply_event(tracer, event)

    tracer.drain()
    return tracer.results()


def apply_event(tracer, event):
    # Within one clk_adp edge: acknowledge or accept, then replay, then the beat.
    if "tx_ack" in event:
        tracer.mirrors[TX].release(number(event["tx_ack"]) & 0xFF, tracer.now)
    if "rx_accept" in event:
        tracer.mirrors[RX].release(number(event["rx_accept"]) & 0xFF, tracer.now)
    if "tx_replay" in event:
        tracer.mirrors[TX].replay(number(event["tx_replay"]) & 0xFF)
    if "rx_replay" in event:
        tracer.mirrors[RX].replay(number(event["rx_replay"]) & 0xFF)

    for direction in DIRECTIONS:
        mirror = tracer.mirrors[direction]
        if f"{direction}_flit" in event:
            seq = number(event[f"{direction}_flit"]) & 0xFF
            data = flit_bytes(seq, event.get("slots"))
            timestamp = event.get("timestamp", 2 * (tracer.now - tracer.reset_time))
            mirror.first_beat(seq, data, timestamp, event.get("beats", 8))
        if f"{direction}_beats" in event:
            mirror.more_beats(event[f"{direction}_beats"])
        if event.get(f"{direction}_idle"):
            mirror.idle_beat()
        if f"{direction}_orphan" in event:
            mirror.idle_beat()
            mirror.more_beats(event[f"{direction}_orphan"])

    if event.get("core_reset"):
        tracer.core_reset()
    if event.get("apb_reset"):
        tracer.apb_reset()
    if "set_rules" in event:
        load_rules(tracer, event["set_rules"])
    if "record" in event:
        tracer.record_enable = {RX: bool(event["record"].get("rx")),
                                TX: bool(event["record"].get("tx"))}
    if "tready" in event:
        tracer.tready = bool(event["tready"])
    for key in ("apb_read", "apb_write"):
        if key in event:
            write = key == "apb_write"
            address = number(event[key])
            read_data, error = tracer.apb.access(write, address, number(event.get("data", 0)),
                                                 bool(event.get("core_in_reset")))
            tracer.apb_accesses.append({"write": write, "address": address, "prdata": read_data,
                                        "pslverr": error})
