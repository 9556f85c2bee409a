# Block reference model

from collections import deque

import fit_math

ENGINES = 6
STORE_SLOTS = 256
BUCKETS = 64
LOOP_LATENCY = 28
ID_VALUE = 0x7A510100

# Register addresses
ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_STATUS = 0x008
ADDR_MIN_HITS = 0x010
ADDR_SHARE_LIMIT = 0x014
ADDR_W_HIT = 0x018
ADDR_W_HOLE = 0x01C
ADDR_W_CHI = 0x020
ADDR_RADIUS = 0x040
ADDR_CYCLES = 0x100
ADDR_ENGINE = 0x200
ENGINE_STRIDE = 0x40

CONTROL_COMMIT = 1
CONTROL_SNAPSHOT = 2

BLOCK_COUNTERS = ("CYCLES", "EVENTS", "BAD_HITS", "BAD_CANDS", "RESYNC_HITS", "RESYNC_CANDS")
ENGINE_COUNTERS = ("ACCEPTED", "STRIPPED", "DROPPED", "LOAD_DROPPED", "ZERO_DET",
                   "OVERFLOW", "DECISIONS", "HOLDS", "MAX_LOOP")
COUNTER_BITS = {"CYCLES": 32, "MAX_LOOP": 8}


class Config:
    """One complete committed configuration."""

    def __init__(self, min_hits=7, share_limit=1, w_hit=240, w_hole=64, w_chi=16, radii=None):
        self.min_hits = min_hits
        self.share_limit = share_limit
        self.w_hit = w_hit
        self.w_hole = w_hole
        self.w_chi = w_chi
        self.radii = tuple(radii) if radii is not None else tuple(20 + 14 * layer for layer in range(16))

    def replace(self, **changes):
        fields = {"min_hits": self.min_hits, "share_limit": self.share_limit, "w_hit": self.w_hit,
                  "w_hole": self.w_hole, "w_chi": self.w_chi, "radii": self.radii}
        fields.update(changes)
        return Config(**fields)

    def key(self):
        return (self.min_hits, self.share_limit, self.w_hit, self.w_hole, self.w_chi, self.radii)

    def __eq__(self, other):
        return isinstance(other, Config) and self.key() == other.key()

    def __hash__(self):
        return hash(self.key())


class ApbRegisters:
    """Working and committed registers as the APB side stores them."""

    def __init__(self, engines=ENGINES):
        self.engines = engines
        self.reset()

    def reset(self):
        self.working = Config()
        self.committed = Config()

    def store(self, address, data):
        # Apply the stored-value rules of each working register
        address &= 0xFFC
        working = self.working
        if address == ADDR_MIN_HITS:
            self.working = working.replace(min_hits=min(16, max(3, data & 0x1F)))
        elif address == ADDR_SHARE_LIMIT:
            self.working = working.replace(share_limit=max(1, data & 0x3))
        elif address == ADDR_W_HIT:
            self.working = working.replace(w_hit=data & 0xFF)
        elif address == ADDR_W_HOLE:
            self.working = working.replace(w_hole=data & 0xFF)
        elif address == ADDR_W_CHI:
            self.working = working.replace(w_chi=data & 0xFF)
        elif ADDR_RADIUS <= address < ADDR_RADIUS + 64:
            radii = list(working.radii)
            radii[(address - ADDR_RADIUS) // 4] = data & 0xFF
            self.working = working.replace(radii=radii)
        elif address == ADDR_CONTROL:
            if data & CONTROL_COMMIT:
                self.committed = self.working
        else:
            return True
        return False

    def load(self, address):
        # Read a register that lives on the APB side
        address &= 0xFFC
        working = self.working
        if address == ADDR_ID:
            return ID_VALUE | self.engines, False
        values = {ADDR_MIN_HITS: working.min_hits, ADDR_SHARE_LIMIT: working.share_limit,
                  ADDR_W_HIT: working.w_hit, ADDR_W_HOLE: working.w_hole, ADDR_W_CHI: working.w_chi}
        if address in values:
            return values[address], False
        if ADDR_RADIUS <= address < ADDR_RADIUS + 64:
            return working.radii[(address - ADDR_RADIUS) // 4], False
        if self.is_counter(address) or address == ADDR_STATUS:
            raise ValueError(f"register {address:#x} is not held on the APB side")
        return 0, True

    def is_counter(self, address):
        if ADDR_CYCLES <= address < ADDR_CYCLES + 4 * len(BLOCK_COUNTERS):
            return True
        offset = address - ADDR_ENGINE
        return (0 <= offset < ENGINE_STRIDE * self.engines
                and offset % ENGINE_STRIDE < 4 * len(ENGINE_COUNTERS))


# Beat fields

def hit_beat(y, z, index, layer, sector, parity, first=False, empty=False):
    return ((y & 0xFFFF) | (z & 0xFFFF) << 16 | (index & 0x3F) << 32 | (layer & 0xF) << 38
            | (sector & 0x7) << 42 | (parity & 1) << 45 | int(first) << 46 | int(empty) << 47)


def decode_hit(data):
    def signed16(value):
        return value - 0x10000 if value & 0x8000 else value

    return {"y": signed16(data & 0xFFFF), "z": signed16((data >> 16) & 0xFFFF),
            "index": (data >> 32) & 0x3F, "layer": (data >> 38) & 0xF,
            "sector": (data >> 42) & 0x7, "parity": (data >> 45) & 1,
            "first": (data >> 46) & 1, "empty": (data >> 47) & 1}


def cand_beat(slots, cand_id, sector, parity):
    """Build a candidate beat from a {layer: index} map."""
    data = 0
    for layer, index in slots.items():
        data |= (0x40 | (index & 0x3F)) << (7 * layer)
    return data | (cand_id & 0xFFF) << 112 | (sector & 0x7) << 124 | (parity & 1) << 127


def cand_slots(data):
    slots = {}
    for layer in range(fit_math.LAYERS):
        slot = (data >> (7 * layer)) & 0x7F
        if slot & 0x40:
            slots[layer] = slot & 0x3F
    return slots


def cand_fields(data):
    return {"id": (data >> 112) & 0xFFF, "sector": (data >> 124) & 0x7, "parity": (data >> 127) & 1}


def clear_slot(data, layer):
    return data & ~(0x7F << (7 * layer))


class UndefinedHit(Exception):
    """A candidate names a hit address never written since power-up."""


class Candidate:
    __slots__ = ("address", "data", "slots", "score", "count", "popped")

    def __init__(self, address, data, slots, score, count):
        self.address = address
        self.data = data
        self.slots = slots
        self.score = score
        self.count = count
        self.popped = None

    @property
    def cand_id(self):
        return (self.data >> 112) & 0xFFF


class Engine:
    """One sector engine at frame level."""

    def __init__(self, number):
        self.number = number
        self.hits = {}
        self.clear_counters()
        self.start_event()

    def clear_counters(self):
        self.counters = dict.fromkeys(ENGINE_COUNTERS, 0)

    def start_event(self):
        self.stored = 0
        self.buckets = [[] for _ in range(BUCKETS)]
        self.tracks = []
        self.trace = []
        self.written = set()
        self.stale_reads = 0

    def count(self, name, amount=1):
        self.counters[name] += amount

    def write_hit(self, layer, index, y, z):
        self.hits[(layer, index)] = [y, z, 0]
        self.written.add((layer, index))

    def hit_word(self, layer, index):
        if (layer, index) not in self.hits:
            raise UndefinedHit(f"engine {self.number} layer {layer} index {index}")
        if (layer, index) not in self.written:
            self.stale_reads += 1
        return self.hits[(layer, index)]

    def fit_slots(self, slots, config):
        layer_hits = []
        for layer, index in sorted(slots.items()):
            y, z, _ = self.hit_word(layer, index)
            layer_hits.append((layer, y, z))
        return fit_math.fit(layer_hits, config.radii, config.w_hit, config.w_hole, config.w_chi)

    def push(self, candidate):
        self.buckets[fit_math.bucket_of(candidate.score)].append(candidate)

    def pop(self):
        for bucket in reversed(self.buckets):
            if bucket:
                return bucket.pop()
        return None

    def queue_empty(self):
        return not any(self.buckets)

    def load(self, data, config):
        # Drop short candidates and overflow
        slots = cand_slots(data)
        if len(slots) < config.min_hits:
            self.count("LOAD_DROPPED")
            return
        if self.stored == STORE_SLOTS:
            self.count("OVERFLOW")
            return
        address = self.stored
        self.stored += 1

        # Fit over all valid slots and push
        result = self.fit_slots(slots, config)
        if result.score is None:
            self.count("ZERO_DET")
            self.count("LOAD_DROPPED")
            return
        self.push(Candidate(address, data, slots, result.score, result.n))

    def resolve(self, config):
        loop = None
        frame = 0
        while not (self.queue_empty() and loop is None):
            held = None
            entered = None
            candidate = self.pop()
            if candidate is not None:
                held, entered = self.decide(frame, candidate, loop, config)

            # Push held first, then the loop candidate
            if held is not None:
                self.push(held)
            if loop is not None:
                self.push(loop)
                self.counters["MAX_LOOP"] = max(self.counters["MAX_LOOP"], LOOP_LATENCY)
            loop = entered
            frame += 1
        return frame

    def decide(self, frame, candidate, loop, config):
        popped = candidate.score
        candidate.popped = popped
        shared = [layer for layer, index in candidate.slots.items()
                  if self.hit_word(layer, index)[2] >= config.share_limit]

        # Hold or accept a clean candidate
        if not shared:
            if loop is not None and loop.popped > popped:
                self.count("HOLDS")
                self.trace.append((frame, candidate.cand_id, "hold", popped))
                return candidate, None
            for layer, index in candidate.slots.items():
                word = self.hit_word(layer, index)
                word[2] = min(3, word[2] + 1)
            self.tracks.append(((candidate.count - 1) << 12 | popped, candidate.data))
            self.count("ACCEPTED")
            self.count("DECISIONS")
            self.trace.append((frame, candidate.cand_id, "accept", popped))
            return None, None

        # Drop when too few hits would remain
        self.count("DECISIONS")
        if len(candidate.slots) - len(shared) < config.min_hits:
            self.count("DROPPED")
            self.trace.append((frame, candidate.cand_id, "drop", popped))
            return None, None

        # Strip shared slots and refit
        for layer in shared:
            del candidate.slots[layer]
            candidate.data = clear_slot(candidate.data, layer)
        result = self.fit_slots(candidate.slots, config)
        if result.score is None:
            self.count("DROPPED")
            self.count("ZERO_DET")
            self.trace.append((frame, candidate.cand_id, "drop_zero_det", popped))
            return None, None
        candidate.score = min(result.score, popped)
        candidate.count = result.n
        self.count("STRIPPED")
        self.trace.append((frame, candidate.cand_id, "strip", popped))
        return None, candidate


class EventResult:
    def __init__(self, parity, tracks, frames, traces):
        self.parity = parity
        self.tracks = tracks
        self.frames = frames
        self.traces = traces

    @property
    def accepted(self):
        return sum(len(engine_tracks) for engine_tracks in self.tracks)

    def trailer(self):
        return 0, (self.parity << 127) | ((self.accepted & 0xFFF) << 112)

    def beats(self):
        """Output beats in canonical order as (tlast, tuser, tdata)."""
        lines = []
        for engine_tracks in self.tracks:
            lines.extend((0, tuser, data) for tuser, data in engine_tracks)
        tuser, data = self.trailer()
        lines.append((1, tuser, data))
        return lines


class Block:
    """The whole block at frame level, driven by the two input streams."""

    def __init__(self, engines=ENGINES):
        self.engine_count = engines
        self.engines = [Engine(number) for number in range(engines)]
        self.config = Config()
        self.owed = 0
        self.core_reset()

    def both_resets(self):
        # Forget the events that core resets cut, once both reset pins were low at once
        self.owed = 0
        self.core_reset()

    def core_reset(self):
        # Owe the cut event's remaining candidate beats to the candidate stream
        if getattr(self, "started", False) and self.phase != "resolve":
            self.owed += 1

        # Clear counters and event state, keep the stores
        self.counters = dict.fromkeys(BLOCK_COUNTERS, 0)
        for engine in self.engines:
            engine.clear_counters()
            engine.start_event()
        self.resync = True
        self.phase = "hits"
        self.parity = None
        self.started = False

    def count(self, name, amount=1):
        self.counters[name] += amount

    def feed_hits(self, stream, limit=None):
        """Take hit beats until the one with tlast, or until limit beats."""
        taken = 0
        while self.phase == "hits" and stream and (limit is None or taken < limit):
            tlast, data = stream.popleft()
            taken += 1
            fields = decode_hit(data)

            # Find the next event after a core reset
            if self.resync:
                if not fields["first"]:
                    self.count("RESYNC_HITS")
                    continue
                self.resync = False
            if not self.started:
                self.started = True
                self.parity = fields["parity"]
                for engine in self.engines:
                    engine.start_event()

            # Store a good hit
            if fields["empty"]:
                pass
            elif fields["sector"] >= self.engine_count:
                self.count("BAD_HITS")
            else:
                self.engines[fields["sector"]].write_hit(fields["layer"], fields["index"],
                                                         fields["y"], fields["z"])
            if tlast:
                self.phase = "cands"
        return taken

    def feed_cands(self, stream, limit=None):
        """Take candidate beats until the one with tlast, or until limit beats."""
        taken = 0
        while self.phase == "cands" and stream and (limit is None or taken < limit):
            tlast, data = stream.popleft()
            taken += 1
            fields = cand_fields(data)

            # Drop what is left of the cut events first
            if self.owed:
                self.count("RESYNC_CANDS")
                if tlast:
                    self.owed -= 1
                continue
            if fields["parity"] != self.parity:
                self.count("RESYNC_CANDS")
                continue
            if fields["sector"] >= self.engine_count:
                self.count("BAD_CANDS")
            else:
                self.engines[fields["sector"]].load(data, self.config)
            if tlast:
                self.phase = "resolve"
        return taken

    def resolve(self):
        assert self.phase == "resolve"
        frames = [engine.resolve(self.config) for engine in self.engines]
        result = EventResult(self.parity, [list(engine.tracks) for engine in self.engines], frames,
                             [list(engine.trace) for engine in self.engines])
        self.count("EVENTS")
        self.phase = "hits"
        self.started = False
        return result

    def run_event(self, hits, cands, config=None):
        """Run one whole event from the streams under a configuration."""
        if config is not None:
            self.config = config
        self.feed_hits(hits)
        self.feed_cands(cands)
        if self.phase != "resolve":
            raise ValueError("streams ended inside an event")
        return self.resolve()

    def stale_reads(self):
        return sum(engine.stale_reads for engine in self.engines)

    def snapshot(self):
        """Counter values in counters.hex line order."""
        values = [0] * 128
        for k, name in enumerate(BLOCK_COUNTERS):
            values[k] = self.counters[name] & ((1 << COUNTER_BITS.get(name, 16)) - 1)
        for engine in self.engines:
            for j, name in enumerate(ENGINE_COUNTERS):
                values[8 + 9 * engine.number + j] = (
                    engine.counters[name] & ((1 << COUNTER_BITS.get(name, 16)) - 1))
        return values


def stream(lines):
    return deque(lines)
