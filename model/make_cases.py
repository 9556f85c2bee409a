# Bench case generator

import argparse
import os
import random
import sys

import fit_math
from solver_model import (ADDR_CONTROL, ADDR_CYCLES, ADDR_ENGINE, ADDR_ID, ADDR_MIN_HITS,
                          ADDR_RADIUS, ADDR_SHARE_LIMIT, ADDR_STATUS, ADDR_W_CHI, ADDR_W_HIT,
                          ADDR_W_HOLE, BLOCK_COUNTERS, CONTROL_COMMIT, ENGINE_COUNTERS, ENGINE_STRIDE,
                          ENGINES, ApbRegisters, Block, Config, Engine, UndefinedHit, cand_beat, hit_beat,
                          stream)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
DONT_CARE = 0xFFFFFFFF
VALUE_LIMIT = 32767
INDICES = 64

# Control operations
OP_WRITE = 0x01
OP_WRITE_ERROR = 0x02
OP_READ = 0x03
OP_READ_ERROR = 0x04
OP_WAIT_HITS = 0x05
OP_WAIT_CANDS = 0x06
OP_WAIT_TRAILERS = 0x07
OP_WAIT_CYCLES = 0x08
OP_CORE_RESET = 0x09
OP_APB_RESET = 0x0A
OP_SNAPSHOT = 0x0B
OP_SAMPLE = 0x0C
OP_IDLE = 0x0D
OP_PAUSE = 0x0E
OP_RESUME = 0x0F
OP_LOAD_START = 0x10
OP_LOAD_END = 0x11
OP_AIMED_SNAPSHOT = 0x12
OP_SNAPSHOT_RESET = 0x13
OP_END = 0xFF

KIND_EXACT = 0
KIND_LOST = 1
KIND_EITHER = 2


class HitBudget(Exception):
    """A sector ran out of hit indices on a layer."""


class Line:
    """A straight track in both projections."""

    def __init__(self, y_at, z_at):
        self.y_at = y_at
        self.z_at = z_at


def random_line(rng, spread=30000, tilt=None):
    # Draw end values at x = 0 and x = 255
    def one():
        start = rng.uniform(-spread, spread)
        if tilt is None:
            end = rng.uniform(-spread, spread)
        else:
            end = start + rng.uniform(-tilt, tilt)
        return lambda x: start + (end - start) * x / 255

    return Line(one(), one())


def line_through(rng, x, y, z, spread=30000, tilt=None):
    # Pivot a random line about one hit
    def one(value):
        far = 255 if x < 128 else 0
        if tilt is None:
            target = rng.uniform(-spread, spread)
        else:
            target = value + rng.uniform(-tilt, tilt) * abs(far - x) / 255
        return lambda at: value + (target - value) * (at - x) / (far - x)

    return Line(one(y), one(z))


def clip(value):
    return max(-VALUE_LIMIT - 1, min(VALUE_LIMIT, int(round(value))))


class EventSpec:
    def __init__(self, name, parity, hits, cands, per_engine):
        self.name = name
        self.parity = parity
        self.hits = hits
        self.cands = cands
        self.per_engine = per_engine


class EventBuilder:
    """Collects the hits and candidates of one event."""

    def __init__(self, rng, name, parity, config, engines=ENGINES):
        self.rng = rng
        self.name = name
        self.parity = parity
        self.config = config
        self.engines = engines
        self.hit_words = []
        self.hit_tail = []
        self.cands = [[] for _ in range(engines)]
        self.next_index = {}
        self.values = {}
        self.next_id = 0

    def free(self, sector, layer):
        return INDICES - self.next_index.get((sector, layer), 0)

    def new_hit(self, sector, layer, y, z):
        index = self.next_index.get((sector, layer), 0)
        if index >= INDICES:
            raise HitBudget(f"{self.name}: sector {sector} layer {layer}")
        self.next_index[(sector, layer)] = index + 1
        self.hit_words.append(hit_beat(y, z, index, layer, sector, self.parity))
        self.values[(sector, layer, index)] = (y, z)
        return index

    def send_twice(self, sector, layer, index, early_y, early_z):
        """Send a stored hit first with other values, then again with its own."""
        y, z = self.values[(sector, layer, index)]
        own = hit_beat(y, z, index, layer, sector, self.parity)
        self.hit_words[self.hit_words.index(own)] = hit_beat(early_y, early_z, index, layer, sector,
                                                             self.parity)
        self.hit_tail.append(own)

    def value(self, sector, layer, index):
        return self.values[(sector, layer, index)]

    def mark(self):
        return len(self.hit_words), len(self.values), dict(self.next_index)

    def rewind(self, mark):
        words, values, next_index = mark
        del self.hit_words[words:]
        for key in list(self.values)[values:]:
            del self.values[key]
        self.next_index = next_index

    def track(self, sector, layers, line, sigma=1.5, fixed=None):
        """Make hits along a line; fixed maps layers to existing hit indices."""
        slots = {}
        for layer in layers:
            if fixed and layer in fixed:
                slots[layer] = fixed[layer]
                continue
            x = self.config.radii[layer]
            y = clip(line.y_at(x) + self.rng.gauss(0.0, sigma))
            z = clip(line.z_at(x) + self.rng.gauss(0.0, sigma))
            slots[layer] = self.new_hit(sector, layer, y, z)
        return slots

    def candidate(self, sector, slots):
        cand_id = self.next_id
        self.next_id += 1
        self.cands[sector].append(cand_beat(slots, cand_id, sector, self.parity))
        return cand_id

    def raw_cand(self, slots, sector, parity=None):
        cand_id = self.next_id
        self.next_id += 1
        return cand_beat(slots, cand_id, sector, self.parity if parity is None else parity)

    def finish(self, order="interleave", hit_inserts=(), hit_end=(), cand_inserts=(), cand_end=()):
        # Shuffle hits, keep resent ones last
        hits = list(self.hit_words)
        self.rng.shuffle(hits)
        for position, data in hit_inserts:
            hits.insert(position, data)
        hits.extend(self.hit_tail)
        hits.extend(hit_end)
        if not hits:
            hits.append(hit_beat(0, 0, 0, 0, 0, self.parity, empty=True))
        hits[0] |= 1 << 46

        # Order candidates, keep each engine's own order
        queues = [list(engine_cands) for engine_cands in self.cands]
        cands = []
        if order == "sorted":
            for engine_cands in queues:
                cands.extend(engine_cands)
        else:
            while any(queues):
                weights = [len(queue) for queue in queues]
                chosen = self.rng.choices(range(self.engines), weights)[0]
                cands.append(queues[chosen].pop(0))
        for position, data in cand_inserts:
            cands.insert(position, data)
        cands.extend(cand_end)
        if not cands:
            cands.append(self.raw_cand({}, 0))

        hit_lines = [(int(k == len(hits) - 1), data) for k, data in enumerate(hits)]
        cand_lines = [(int(k == len(cands) - 1), data) for k, data in enumerate(cands)]
        return EventSpec(self.name, self.parity, hit_lines, cand_lines,
                         [len(engine_cands) for engine_cands in self.cands])


# Event content

def window(rng, length, containing=None):
    low = 0
    high = fit_math.LAYERS - length
    if containing is not None:
        low = max(low, containing - length + 1)
        high = min(high, containing)
    start = rng.randint(low, high)
    return list(range(start, start + length))


def sharing_engine(builder, sector, tracks, crossings=0, clones=0, merges=0, triples=0,
                   tilt=None, sigma=1.5):
    """Real tracks plus candidates that share their hits, in random load order."""
    rng = builder.rng
    least = builder.config.min_hits
    longest = min(fit_math.LAYERS, least + 5)
    made = []
    ghosts = []

    # Make real tracks, some with a hole
    for _ in range(tracks):
        length = rng.randint(least + 1, longest)
        layers = window(rng, length)
        if length > least + 1 and rng.random() < 0.25:
            layers.pop(rng.randrange(1, length - 1))
        line = random_line(rng, tilt=tilt)
        made.append((builder.track(sector, layers, line, sigma), line))

    # Cross a real track at one of its hits
    for _ in range(crossings):
        slots, _ = rng.choice(made)
        layer = rng.choice(sorted(slots))
        y, z = builder.value(sector, layer, slots[layer])
        line = line_through(rng, builder.config.radii[layer], y, z, tilt=tilt)
        layers = window(rng, rng.randint(least + 1, longest), containing=layer)
        ghosts.append(builder.track(sector, layers, line, sigma, fixed={layer: slots[layer]}))

    # Cross three tracks at one new hit
    for _ in range(triples):
        layer = rng.randrange(2, fit_math.LAYERS - 2)
        x = builder.config.radii[layer]
        y = clip(rng.uniform(-20000, 20000))
        z = clip(rng.uniform(-20000, 20000))
        index = builder.new_hit(sector, layer, y, z)
        for _ in range(3):
            line = line_through(rng, x, y, z, tilt=tilt)
            layers = window(rng, rng.randint(least + 1, longest), containing=layer)
            made.append((builder.track(sector, layers, line, sigma, fixed={layer: index}), line))

    # Copy a real track with ends trimmed and one extra hit
    for _ in range(clones):
        slots, line = rng.choice(made)
        layers = sorted(slots)
        if len(layers) < least + 1:
            continue
        kept = layers[rng.randint(0, 1):]
        kept = kept[:len(kept) - rng.randint(0, 1)]
        clone = {layer: slots[layer] for layer in kept}
        spare = [layer for layer in range(fit_math.LAYERS) if layer not in slots]
        if spare:
            extra = rng.choice(spare)
            clone.update(builder.track(sector, [extra], line, sigma * 3))
        if len(clone) >= least:
            ghosts.append(clone)

    # Join the front of one track to the back of another
    for _ in range(merges):
        for _ in range(20):
            (front, _), (back, _) = rng.sample(made, 2)
            split = rng.randint(3, fit_math.LAYERS - 3)
            merged = {layer: index for layer, index in front.items() if layer < split}
            merged.update({layer: index for layer, index in back.items() if layer >= split})
            if len(merged) >= least and min(merged) < split <= max(merged):
                ghosts.append(merged)
                break

    candidates = [slots for slots, _ in made] + ghosts
    rng.shuffle(candidates)
    for slots in candidates:
        builder.candidate(sector, slots)
    return len(candidates)


def random_event(run, name, config, counts, **options):
    """Sharing content in every engine; counts gives real tracks per engine."""
    builder = EventBuilder(run.rng, name, run.next_parity(), config)
    for sector, tracks in enumerate(counts):
        share = max(1, tracks // 3)
        sharing_engine(builder, sector, tracks, crossings=share, clones=max(1, share // 2),
                       merges=max(1, share // 2), **options)
    return builder


# Directed constructs

def local_decisions(builder, sector, slot_list):
    """Resolve candidates alone in a fresh engine holding the builder's hits."""
    engine = Engine(sector)
    for (hit_sector, layer, index), (y, z) in builder.values.items():
        if hit_sector == sector:
            engine.write_hit(layer, index, y, z)
    for slots in slot_list:
        engine.load(cand_beat(slots, 0, sector, 0), builder.config)
    engine.resolve(builder.config)
    return [decision for _, _, decision, _ in engine.trace]


def r6_construct(builder, sector):
    """Track T, A sharing a hit with T and one with B, B popped while A is stripped."""
    rng = builder.rng
    radii = builder.config.radii
    expected = ["accept", "strip", "hold", "accept", "strip", "accept"]
    for _ in range(200):
        mark = builder.mark()
        slots_t = builder.track(sector, range(0, 12), random_line(rng))
        y1, z1 = builder.value(sector, 0, slots_t[0])
        line_a = line_through(rng, radii[0], y1, z1)
        slots_a = builder.track(sector, range(0, 10), line_a, fixed={0: slots_t[0]})
        y2, z2 = builder.value(sector, 9, slots_a[9])
        line_b = line_through(rng, radii[9], y2, z2)
        slots_b = builder.track(sector, range(5, 14), line_b, fixed={9: slots_a[9]})
        if local_decisions(builder, sector, [slots_t, slots_a, slots_b]) == expected:
            for slots in (slots_t, slots_a, slots_b):
                builder.candidate(sector, slots)
            return expected
        builder.rewind(mark)
    raise RuntimeError("no hold construct found")


def r1_construct(builder, sector):
    """Two candidates that share a hit and whose scores differ by one chi-square step."""
    rng = builder.rng
    config = builder.config
    for _ in range(50000):
        mark = builder.mark()
        slots_p = builder.track(sector, range(2, 10), random_line(rng, tilt=3000), sigma=5.0)
        y, z = builder.value(sector, 6, slots_p[6])
        line_q = line_through(rng, config.radii[6], y, z, tilt=3000)
        slots_q = builder.track(sector, range(3, 11), line_q, sigma=5.0, fixed={6: slots_p[6]})
        fit_p = fit_slots(builder, sector, slots_p)
        fit_q = fit_slots(builder, sector, slots_q)
        steps = ((config.w_chi * fit_p.chi) >> 8, (config.w_chi * fit_q.chi) >> 8)
        if (0 < fit_q.chi - fit_p.chi <= 4 and steps[1] == steps[0] + 1
                and fit_p.score == fit_q.score + 1
                and fit_math.bucket_of(fit_p.score) == fit_math.bucket_of(fit_q.score)
                and local_decisions(builder, sector, [slots_p, slots_q]) == ["accept", "strip", "accept"]):
            builder.candidate(sector, slots_p)
            builder.candidate(sector, slots_q)
            return fit_p.chi, fit_q.chi
        builder.rewind(mark)
    raise RuntimeError("no chi-square pair found")


def fit_slots(builder, sector, slots):
    layer_hits = [(layer, *builder.value(sector, layer, index)) for layer, index in sorted(slots.items())]
    config = builder.config
    return fit_math.fit(layer_hits, config.radii, config.w_hit, config.w_hole, config.w_chi)


# Bench run

class Run:
    """One bench run: streams, control program and expected results."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.apb = ApbRegisters()
        self.events = []
        self.kinds = []
        self.configs = []
        self.alternates = []
        self.cuts = {}
        self.control = []
        self.snapshots = []
        self.dont_care = {0}
        self.parity = 0
        self.core_config = Config()

    def next_parity(self):
        parity = self.parity
        self.parity ^= 1
        return parity

    def add(self, builder, kind=KIND_EXACT, alternate=None, **finish):
        self.events.append(builder.finish(**finish))
        self.kinds.append(kind)
        self.configs.append(self.core_config)
        self.alternates.append(alternate)
        return len(self.events) - 1

    def op(self, code, a=0, b=0):
        self.control.append((code, a, b))

    def write(self, address, data):
        error = self.apb.store(address, data)
        self.op(OP_WRITE_ERROR if error else OP_WRITE, address, data)

    def read(self, address):
        data, error = self.apb.load(address)
        if error:
            self.op(OP_READ_ERROR, address, 0)
        else:
            self.op(OP_READ, address, data)

    def hits_through(self, event):
        return sum(len(spec.hits) for spec in self.events[:event + 1])

    def cands_through(self, event):
        return sum(len(spec.cands) for spec in self.events[:event + 1])

    def trailers_through(self, event):
        return sum(1 for kind in self.kinds[:event + 1] if kind != KIND_LOST)

    def commit_after(self, event, config, snapshot=False):
        """Commit while the event resolves, so the next event starts on it."""
        self.op(OP_WAIT_CANDS, 0, self.cands_through(event))
        self.write(ADDR_CONTROL, CONTROL_COMMIT)
        self.op(OP_PAUSE)
        assert self.apb.committed == config
        self.op(OP_WAIT_TRAILERS, 0, self.trailers_through(event))
        if snapshot:
            self.snapshot()
        self.op(OP_WAIT_CYCLES, 0, 300)
        self.op(OP_RESUME)
        self.core_config = config

    def write_config(self, config):
        # Write the working registers that differ
        current = self.apb.working
        for address, old, new in ((ADDR_MIN_HITS, current.min_hits, config.min_hits),
                                  (ADDR_SHARE_LIMIT, current.share_limit, config.share_limit),
                                  (ADDR_W_HIT, current.w_hit, config.w_hit),
                                  (ADDR_W_HOLE, current.w_hole, config.w_hole),
                                  (ADDR_W_CHI, current.w_chi, config.w_chi)):
            if old != new:
                self.write(address, new)
        for layer in range(fit_math.LAYERS):
            if current.radii[layer] != config.radii[layer]:
                self.write(ADDR_RADIUS + 4 * layer, config.radii[layer])
        assert self.apb.working == config

    def snapshot(self):
        self.snapshots.append(len(self.events))
        self.op(OP_SNAPSHOT, len(self.snapshots) - 1, 0)

    def simulate(self, switch=None, block=None):
        """Run the model over the whole run; kind 2 events from switch on use their alternate."""
        block = Block() if block is None else block
        hits = stream(line for spec in self.events for line in spec.hits)
        cands = stream(line for spec in self.events for line in spec.cands)
        hit_total = len(hits)
        cand_total = len(cands)
        results = []
        groups = []
        for number, spec in enumerate(self.events):
            while len(groups) < len(self.snapshots) and self.snapshots[len(groups)] == number:
                groups.append(block.snapshot())
            config = self.configs[number]
            if self.kinds[number] == KIND_EITHER and switch is not None and number >= switch:
                config = self.alternates[number]
            block.config = config
            if number in self.cuts:
                phase, count = self.cuts[number]
                if phase == "hits":
                    block.feed_hits(hits, count)
                elif phase == "hits_taken":
                    block.feed_hits(hits, count - (hit_total - len(hits)))
                elif phase == "cands_taken":
                    block.feed_hits(hits)
                    block.feed_cands(cands, count - (cand_total - len(cands)))
                else:
                    block.feed_hits(hits)
                    block.feed_cands(cands, count if phase == "cands" else None)
                block.core_reset()
                results.append(None)
                continue
            results.append(block.run_event(hits, cands))
        assert not hits and not cands, "streams not consumed"
        while len(groups) < len(self.snapshots):
            groups.append(block.snapshot())
        assert block.stale_reads() == 0, "a candidate reads a hit of an earlier event"
        return results, groups

    def expect(self):
        """Expected beats of every event and counter groups over all switch points."""
        either = [number for number, kind in enumerate(self.kinds) if kind == KIND_EITHER]
        outcomes = [self.simulate()] + [self.simulate(switch) for switch in either]
        results, base_groups = outcomes[0]
        alternates = outcomes[1][0] if either else None

        # Exact events come out the same at every switch point
        for other_results, _ in outcomes[1:]:
            for number, kind in enumerate(self.kinds):
                if kind == KIND_EXACT:
                    assert other_results[number].beats() == results[number].beats()

        # Keep counters that every switch point agrees on
        groups = []
        for group_number, values in enumerate(base_groups):
            merged = list(values)
            for _, other_groups in outcomes[1:]:
                for line, value in enumerate(other_groups[group_number]):
                    if value != merged[line]:
                        merged[line] = DONT_CARE
            for line in self.dont_care:
                merged[line] = DONT_CARE
            groups.append(merged)
        return results, alternates, groups

    def write_files(self):
        results, alternates, groups = self.expect()
        tracks = []
        tracks_b = []
        events = []
        for number, kind in enumerate(self.kinds):
            lines_a = [] if kind == KIND_LOST else results[number].beats()
            lines_b = alternates[number].beats() if kind == KIND_EITHER else []
            tracks.extend(lines_a)
            tracks_b.extend(lines_b)
            events.append(kind << 30 | len(lines_b) << 16 | len(lines_a))

        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        files = {
            "hits.hex": [f"{tlast:x}{data:016x}" for tlast, data in
                         (line for spec in self.events for line in spec.hits)],
            "cands.hex": [f"{tlast:x}{data:032x}" for tlast, data in
                          (line for spec in self.events for line in spec.cands)],
            "tracks.hex": [f"{tlast:x}{tuser:04x}{data:032x}" for tlast, tuser, data in tracks],
            "tracks_b.hex": [f"{tlast:x}{tuser:04x}{data:032x}" for tlast, tuser, data in tracks_b],
            "events.hex": [f"{value:08x}" for value in events],
            "control.hex": [f"{code:02x}{a:06x}{b:08x}" for code, a, b in self.control],
            "counters.hex": [f"{value:08x}" for values in groups for value in values],
        }
        order = ["hits.hex", "cands.hex", "tracks.hex", "tracks_b.hex", "events.hex",
                 "control.hex", "counters.hex"]
        files["sizes.hex"] = [f"{len(files[name]):08x}" for name in order] + ["00000000"]
        for file_name, lines in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
        return results, groups

    def cycles(self):
        return sum(estimate_cycles(spec, result) for spec, result in zip(self.events, self.simulate()[0])
                   if result is not None)


def estimate_cycles(spec, result):
    # Rough event length: hits, candidate loading, resolve frames
    load_free = [0] * ENGINES
    time = len(spec.hits)
    for _, data in spec.cands:
        sector = (data >> 124) & 0x7
        time += 1
        if sector < ENGINES:
            time = max(time, load_free[sector] - 16)
            load_free[sector] = max(load_free[sector], time) + 4
    time = max([time] + load_free)
    return time + 16 * max(result.frames) + 48


def counter_line(name, engine=None):
    if engine is None:
        return BLOCK_COUNTERS.index(name)
    return 8 + 9 * engine + ENGINE_COUNTERS.index(name)


def check_trace(result, engine, expected):
    decisions = [decision for _, _, decision, _ in result.traces[engine]]
    assert decisions == expected, (engine, result.traces[engine])


def differs(run, number, config):
    """The event's beats change when run on another configuration."""
    saved = run.configs[number]
    before = run.simulate()[0][number].beats()
    run.configs[number] = config
    after = run.simulate()[0][number].beats()
    run.configs[number] = saved
    return before != after


# Runs

def short_candidate(builder, sector, hits):
    # Give a candidate too few hits to be stored
    layers = window(builder.rng, hits)
    return builder.candidate(sector, builder.track(sector, layers, random_line(builder.rng)))


def run_smoke():
    run = Run("smoke", 101)
    config = Config()

    # Put short candidates first in each engine's load order, then last
    for number in range(2):
        builder = EventBuilder(run.rng, f"smoke{number}", run.next_parity(), config)
        for sector in range(ENGINES):
            if number == 0:
                short_candidate(builder, sector, config.min_hits - 1)
            sharing_engine(builder, sector, 3, crossings=1)
            if number == 1:
                short_candidate(builder, sector, 1 + sector % 3)
        run.add(builder)

    run.read(ADDR_ID)
    run.read(ADDR_W_HIT)
    run.read(ADDR_RADIUS + 4 * 15)
    run.op(OP_WAIT_TRAILERS, 0, 2)
    run.op(OP_READ, ADDR_STATUS, 0x2)
    run.snapshot()
    run.op(OP_READ, ADDR_STATUS, 0x6)
    run.op(OP_END)

    _, groups = run.simulate()
    for engine in range(ENGINES):
        assert groups[-1][counter_line("LOAD_DROPPED", engine)] >= 2
    return run


def run_sharing():
    run = Run("sharing", 202)
    config = Config()

    # Directed pairs beside random sharing
    builder = EventBuilder(run.rng, "sharing0", run.next_parity(), config)
    for sector in (0, 1, 4, 5):
        sharing_engine(builder, sector, 14, crossings=6, clones=4, merges=4)
    r6_construct(builder, 2)
    r1_construct(builder, 3)
    first = run.add(builder)

    limit_two = config.replace(share_limit=2)
    run.write_config(limit_two)
    run.commit_after(first, limit_two, snapshot=True)

    builder = EventBuilder(run.rng, "sharing1", run.next_parity(), limit_two)
    for sector in range(ENGINES):
        sharing_engine(builder, sector, 6, crossings=4, clones=2, triples=2)
    second = run.add(builder)

    run.op(OP_WAIT_TRAILERS, 0, 2)
    run.snapshot()
    run.op(OP_END)

    # Confirm the directed frame orders
    results, _ = run.simulate()
    check_trace(results[first], 2, ["accept", "strip", "hold", "accept", "strip", "accept"])
    check_trace(results[first], 3, ["accept", "strip", "accept"])
    assert differs(run, second, config)
    return run


def run_backpressure():
    run = Run("backpressure", 303)
    config = Config()
    for number in range(4):
        counts = [run.rng.randint(5, 12) for _ in range(ENGINES)]
        run.add(random_event(run, f"backpressure{number}", config, counts))
    run.dont_care.update(counter_line("MAX_LOOP", engine) for engine in range(ENGINES))
    run.op(OP_WAIT_TRAILERS, 0, 4)
    run.snapshot()
    run.op(OP_END)
    return run


def run_malformed():
    run = Run("malformed", 404)
    config = Config()
    rng = run.rng

    # Bad sectors on both streams, one candidate of the wrong parity
    builder = random_event(run, "malformed0", config, [5] * ENGINES)
    bad_hit = hit_beat(123, -45, 3, 4, 7, builder.parity)
    bad_last = hit_beat(-7, 9, 1, 2, 6, builder.parity)
    some_slots = {layer: 0 for layer in range(2, 10)}
    wrong_parity = builder.raw_cand(some_slots, 2, parity=builder.parity ^ 1)
    bad_cand = builder.raw_cand(some_slots, 7)
    run.add(builder, hit_inserts=[(7, bad_hit)], hit_end=[bad_last],
            cand_inserts=[(5, wrong_parity)], cand_end=[bad_cand])

    # A hit sent twice, the later value counts
    builder = random_event(run, "malformed1", config, [4] * ENGINES)
    line = random_line(rng)
    slots = builder.track(1, range(2, 11), line)
    y, z = builder.value(1, 5, slots[5])
    builder.send_twice(1, 5, slots[5], y + 3000, z - 2000)
    builder.candidate(1, slots)
    run.add(builder)

    builder = random_event(run, "malformed2", config, [12, 4, 4, 4, 4, 4])
    fence = run.add(builder)

    # Registers that store a limited value
    run.read(ADDR_ID)
    run.op(OP_READ_ERROR, 0x00C, 0)
    run.write(0x00C, 0x55)
    run.op(OP_READ_ERROR, ADDR_ENGINE + ENGINE_STRIDE * ENGINES, 0)
    run.write(ADDR_MIN_HITS, 20)
    run.read(ADDR_MIN_HITS)
    run.write(ADDR_MIN_HITS, 1)
    run.read(ADDR_MIN_HITS)
    run.write(ADDR_SHARE_LIMIT, 0)
    run.read(ADDR_SHARE_LIMIT)
    equal_three = config.replace(min_hits=3, radii=(60, 60, 60) + config.radii[3:])
    run.write_config(equal_three)
    run.commit_after(fence, equal_three)

    # Empty event
    builder = EventBuilder(rng, "malformed3", run.next_parity(), equal_three)
    run.add(builder)

    # Overflow, zero determinant after a strip, short candidates
    builder = EventBuilder(rng, "malformed4", run.next_parity(), equal_three)
    load = {layer: 0 for layer in range(3, 16)}
    for _ in range(260):
        layers = sorted(sorted(load, key=lambda layer: (load[layer], rng.random()))[:3])
        for layer in layers:
            load[layer] += 1
        builder.candidate(0, builder.track(0, layers, random_line(rng)))
    line = random_line(rng)
    slots_t = builder.track(1, range(3, 9), line)
    y, z = builder.value(1, 5, slots_t[5])
    builder.candidate(1, slots_t)
    line = line_through(rng, equal_three.radii[5], y, z)
    slots_z = builder.track(1, [0, 1, 2, 5], line, fixed={5: slots_t[5]})
    builder.candidate(1, slots_z)
    builder.candidate(1, builder.track(1, [0, 1, 2], random_line(rng)))
    four = builder.track(1, [9, 10, 11, 12], random_line(rng))
    builder.candidate(1, four)
    builder.candidate(1, {**{layer: four[layer] for layer in (10, 11)},
                          **builder.track(1, [13], random_line(rng))})
    builder.candidate(1, builder.track(1, [5, 6, 7, 8], random_line(rng)) | {4: slots_t[4]})
    for _ in range(3):
        builder.candidate(2, builder.track(2, rng.sample(range(3, 16), 2), random_line(rng)))
    for sector in (2, 3, 4, 5):
        sharing_engine(builder, sector, 5, crossings=2, merges=1)
    overflow = run.add(builder)

    all_equal = equal_three.replace(radii=(100,) * fit_math.LAYERS)
    run.write_config(all_equal)
    run.commit_after(overflow, all_equal)

    # Every candidate has a zero determinant
    builder = EventBuilder(rng, "malformed5", run.next_parity(), equal_three)
    for sector in range(ENGINES):
        sharing_engine(builder, sector, 2)
    builder.candidate(3, builder.track(3, [4, 9], random_line(rng)))
    last = run.add(builder)

    run.op(OP_WAIT_TRAILERS, 0, run.trailers_through(last))
    run.snapshot()
    run.op(OP_END)

    results, groups = run.simulate()
    final = groups[-1]
    assert results[overflow].accepted > 0 and results[last].accepted == 0
    assert final[counter_line("OVERFLOW", 0)] == 4
    assert final[counter_line("BAD_HITS")] == 2 and final[counter_line("BAD_CANDS")] == 1
    assert final[counter_line("RESYNC_CANDS")] == 1
    assert "drop_zero_det" in [decision for _, _, decision, _ in results[overflow].traces[1]]
    return run


def reset_run(name, seed, phase, length, new_config, snapshot_delay=None):
    run = Run(name, seed)
    config = Config()
    run.dont_care.update((counter_line("RESYNC_HITS"), counter_line("RESYNC_CANDS")))

    first = run.add(random_event(run, f"{name}0", config, [10, 8, 8, 8, 8, 8]))
    run.write_config(new_config)
    run.commit_after(first, new_config)

    # Event cut by the core reset
    builder = random_event(run, f"{name}1", new_config, [20, 4, 4, 4, 4, 4])
    cut = run.add(builder, kind=KIND_LOST)
    if phase == "hits":
        count = 12
        run.op(OP_WAIT_HITS, 0, run.hits_through(first) + count)
    elif phase == "cands":
        # Change working registers without a commit: the resend after the
        # reset must carry the committed set, not these.
        run.op(OP_WRITE, ADDR_W_HIT, 100)
        run.op(OP_WRITE, ADDR_RADIUS + 4 * 5, 7)
        uncommitted = new_config.replace(w_hit=100, radii=new_config.radii[:5] + (7,) + new_config.radii[6:])
        count = 12
        run.op(OP_WAIT_CANDS, 0, run.cands_through(first) + count)
    else:
        count = None
        run.op(OP_WAIT_CANDS, 0, run.cands_through(cut))
        run.op(OP_WAIT_CYCLES, 0, 100)
    run.cuts[cut] = (phase, count)
    if snapshot_delay is None:
        run.op(OP_CORE_RESET, 0, length)
    else:
        run.op(OP_SNAPSHOT_RESET, snapshot_delay, length)
    run.op(OP_READ_ERROR, ADDR_CYCLES + 4, 0)
    run.op(OP_WAIT_CYCLES, 0, 400)
    run.op(OP_READ, ADDR_STATUS, 0x2)

    for number in range(3):
        counts = [run.rng.randint(4, 9) for _ in range(ENGINES)]
        last = run.add(random_event(run, f"{name}{number + 2}", new_config, counts))
        assert differs(run, last, config)
        if phase == "cands":
            assert differs(run, last, uncommitted)

    run.op(OP_WAIT_TRAILERS, 0, run.trailers_through(last))
    run.snapshot()
    run.op(OP_END)

    spec = run.events[cut]
    assert len(spec.hits) > 200 and len(spec.cands) > 40 and spec.per_engine[0] >= 30
    return run


# Several cut events in a row
CUT_RESET_CYCLES = 20

# Beats that can still be taken between the end of a wait op and the edge at
# which the reset reaches the logic: the op's own cycle, the reset's random
# phase, edges 1 to 3 after the fall, and the few cycles by which the directed
# bench may delay a reset. A cut must land this far inside the stretch of
# beats that it aims at, or it can fall into the next event. No APB access
# comes between two cuts, because the wait op would only start after it and
# could find its count long passed.
CUT_SLACK = 16


class ParityOnlyBlock(Block):
    """The release 1.2 ingress, which tells a cut event's candidates by parity alone."""

    def core_reset(self):
        super().core_reset()
        self.owed = 0


def parity_only_differs(run):
    """Some whole event comes out otherwise, or the streams fall apart, under parity alone."""
    results, _ = run.simulate()
    try:
        others, _ = run.simulate(block=ParityOnlyBlock())
    except (AssertionError, ValueError, UndefinedHit):
        return True
    return any(kind == KIND_EXACT and results[number].beats() != others[number].beats()
               for number, kind in enumerate(run.kinds))


def cut_run(name, seed, plan, new_config, whole=3):
    """Core resets that cut one event each, then whole events.

    Step k of the plan cuts the k-th cut event once a number of beats of an
    earlier or the same cut event have been taken: (stream, cut event, beats).
    """
    run = Run(name, seed)
    config = Config()
    run.dont_care.update((counter_line("RESYNC_HITS"), counter_line("RESYNC_CANDS")))

    first = run.add(random_event(run, f"{name}0", config, [6] * ENGINES))
    run.write_config(new_config)
    run.commit_after(first, new_config)

    # Events cut by the core resets
    cut = []
    for number in range(len(plan)):
        counts = [run.rng.randint(2, 3) for _ in range(ENGINES)]
        cut.append(run.add(random_event(run, f"{name}{number + 1}", new_config, counts), kind=KIND_LOST))

    # Place each reset after a given number of beats
    for number, (stream_name, event, beats) in enumerate(plan):
        assert event <= number
        spec = run.events[cut[event]]
        if stream_name == "hits":
            assert beats + CUT_SLACK < len(spec.hits)
            taken = run.hits_through(cut[event] - 1) + beats
            run.op(OP_WAIT_HITS, 0, taken)
        else:
            assert beats + CUT_SLACK < len(spec.cands)
            taken = run.cands_through(cut[event] - 1) + beats
            run.op(OP_WAIT_CANDS, 0, taken)
        run.cuts[cut[number]] = (f"{stream_name}_taken", taken)
        run.op(OP_CORE_RESET, 0, CUT_RESET_CYCLES)
    run.op(OP_READ_ERROR, ADDR_CYCLES + 4, 0)
    run.op(OP_WAIT_CYCLES, 0, 400)
    run.op(OP_READ, ADDR_STATUS, 0x2)

    # Whole events on the committed configuration
    for number in range(whole):
        counts = [run.rng.randint(2, 3) for _ in range(ENGINES)]
        last = run.add(random_event(run, f"{name}{len(plan) + number + 1}", new_config, counts))
        assert differs(run, last, config)

    run.op(OP_WAIT_TRAILERS, 0, run.trailers_through(last))
    run.snapshot()
    run.op(OP_END)

    assert parity_only_differs(run), f"{name}: parity alone gives the same tracks"
    return run


# Two resets close together
# The bench holds the hit source after the beats that each wait op names, so a
# cut event has exactly that many beats taken, and sweeps the reset edges itself.
# The run at the end of an APB reset fills sectors 0 to 2 only, so that a block
# of three engines gives the same tracks and the bench can run it on both sizes.
OVERLAP_ENGINES = 3


def whole_beats(run, cut_hits, restart=None, clear=False, engines=ENGINES):
    """Beats of the whole events after core resets that cut events at the given hit counts.

    The count of cut events is cleared after the last cut when clear is set, and both
    sources restart at event restart when it is given. None if the streams fall apart.
    """
    block = Block(engines)
    hits = stream(line for spec in run.events for line in spec.hits)
    cands = stream(line for spec in run.events for line in spec.cands)
    total = len(hits)
    for taken in cut_hits:
        block.feed_hits(hits, taken - (total - len(hits)))
        block.core_reset()
    if clear:
        block.both_resets()
    if restart is not None:
        hits = stream(line for spec in run.events[restart:] for line in spec.hits)
        cands = stream(line for spec in run.events[restart:] for line in spec.cands)
    beats = []
    try:
        for _ in range(len(run.events) - len(cut_hits)):
            beats.append(block.run_event(hits, cands).beats())
    except (ValueError, UndefinedHit):
        return None
    if hits or cands or block.stale_reads():
        return None
    return beats


def overlap_run(name, seed, plan, whole, engines=ENGINES):
    """Core resets that cut the first events a few hit beats in, an APB reset, then whole events.

    Each step of the plan is "hits" (wait for three hit beats of the next event to
    cut), "core" (cut it with a core reset) or "apb" (an APB reset).
    """
    run = Run(name, seed)
    config = Config()
    cut_count = plan.count("core")
    for number in range(cut_count + whole):
        counts = [run.rng.randint(2, 3) for _ in range(engines)]
        kind = KIND_LOST if number < cut_count else KIND_EXACT
        run.add(random_event(run, f"{name}{number}", config, counts), kind=kind)

    # Place the ops
    cut_hits = []
    for step in plan:
        if step == "hits":
            event = len(cut_hits)
            assert len(run.events[event].hits) > 3 + CUT_SLACK
            cut_hits.append(run.hits_through(event - 1) + 3)
            run.op(OP_WAIT_HITS, 0, cut_hits[-1])
        elif step == "core":
            run.cuts[len(cut_hits) - 1] = ("hits_taken", cut_hits[-1])
            run.op(OP_CORE_RESET, 0, CUT_RESET_CYCLES)
        else:
            run.op(OP_APB_RESET, 0, 4)
    run.op(OP_WAIT_TRAILERS, 0, whole)
    run.op(OP_END)

    # Same tracks whether the sources restart after the count is cleared or go on
    results, _ = run.simulate()
    expected = [results[number].beats() for number in range(cut_count, len(run.events))]
    assert whole_beats(run, cut_hits) == expected
    assert whole_beats(run, cut_hits, restart=cut_count, clear=True) == expected
    if engines < ENGINES:
        assert whole_beats(run, cut_hits, engines=engines) == expected
    return run, cut_hits, expected


def run_overlap_apb_end():
    run, cut_hits, expected = overlap_run("overlap_apb_end", 1616, ["hits", "apb", "core"], 5,
                                          engines=OVERLAP_ENGINES)
    assert whole_beats(run, cut_hits, restart=1) != expected, "a count left at 1 goes unseen"
    return run


def run_apb_after_core():
    run, cut_hits, expected = overlap_run("apb_after_core", 1717, ["hits", "core", "hits", "core", "apb"], 3)
    assert whole_beats(run, cut_hits, clear=True) != expected, "a cleared count goes unseen"
    assert whole_beats(run, cut_hits, restart=2) != expected, "a count left at 2 goes unseen"
    return run


def run_apb_reset():
    run = Run("apb_reset", 808)
    config = Config()
    heavy = config.replace(w_chi=64, share_limit=2)

    first = run.add(random_event(run, "apb_reset0", config, [10, 8, 8, 8, 8, 8]))
    run.write_config(heavy)
    run.commit_after(first, heavy)
    run.add(random_event(run, "apb_reset1", heavy, [6] * ENGINES))

    # Reset the APB side while an event streams in
    middle = run.add(random_event(run, "apb_reset2", heavy, [8] * ENGINES))
    run.op(OP_WAIT_HITS, 0, run.hits_through(middle - 1) + len(run.events[middle].hits) // 2)
    run.op(OP_APB_RESET, 0, 6)
    run.apb.reset()
    run.read(ADDR_W_CHI)
    run.read(ADDR_SHARE_LIMIT)
    fence = run.add(random_event(run, "apb_reset3", heavy, [10] * ENGINES))
    assert differs(run, middle, config) and differs(run, fence, config)

    # Commit the reset values
    run.commit_after(fence, config)
    last = run.add(random_event(run, "apb_reset4", config, [6] * ENGINES))
    assert differs(run, last, heavy)

    run.op(OP_WAIT_TRAILERS, 0, run.trailers_through(last))
    run.snapshot()
    run.op(OP_END)
    return run


def run_commit_straddle():
    run = Run("commit_straddle", 909)
    config = Config()
    shifted = config.replace(radii=[radius + 1 + 2 * (layer % 2) for layer, radius in enumerate(config.radii)])

    def event(number, kind=KIND_EXACT, alternate=None, base=config):
        builder = random_event(run, f"commit_straddle{number}", base, [6] * ENGINES, tilt=2500)
        return run.add(builder, kind=kind, alternate=alternate)

    for number in range(3):
        event(number)

    # Rewrite every radius and commit during the third event
    run.op(OP_WAIT_HITS, 0, run.hits_through(1) + len(run.events[2].hits) // 2)
    run.write_config(shifted)
    run.write(ADDR_CONTROL, CONTROL_COMMIT)

    either = []
    for number in range(3, 7):
        either.append(event(number, KIND_EITHER, shifted))
    run.core_config = shifted
    for number in range(7, 9):
        last = event(number, base=shifted)
    run.op(OP_WAIT_TRAILERS, 0, run.trailers_through(last))
    run.snapshot()
    run.op(OP_END)

    results, _ = run.simulate()
    alternates, _ = run.simulate(either[0])
    assert all(results[number].beats() != alternates[number].beats() for number in either)
    return run


def workload_engine(builder, sector, copies=0):
    """Clean four-hit tracks, then sharers with a hole, then three-hit tracks, then copies."""
    rng = builder.rng
    load = [0] * fit_math.LAYERS

    def place(pattern, containing=None):
        starts = [start for start in range(fit_math.LAYERS - pattern[-1])
                  if containing is None or containing - start in pattern]
        best = min(starts, key=lambda start: (max(load[start + offset] for offset in pattern
                                                 if start + offset != containing), rng.random()))
        layers = [best + offset for offset in pattern]
        for layer in layers:
            if layer != containing:
                load[layer] += 1
        return layers

    clean = []
    for _ in range(180):
        clean.append(builder.track(sector, place((0, 1, 2, 3)), random_line(rng), sigma=1.0))
    sharers = []
    for _ in range(30):
        partner = rng.choice(clean)
        layer = rng.choice(sorted(partner))
        y, z = builder.value(sector, layer, partner[layer])
        layers = place((0, 1, 3, 4), containing=layer)
        line = line_through(rng, builder.config.radii[layer], y, z)
        sharers.append(builder.track(sector, layers, line, sigma=1.0, fixed={layer: partner[layer]}))
    short = [builder.track(sector, place((0, 1, 2)), random_line(rng), sigma=1.0) for _ in range(30)]
    assert max(load) <= INDICES, load

    candidates = clean + sharers + short
    rng.shuffle(candidates)
    candidates += [dict(slots) for slots in rng.sample(short, copies)]
    for slots in candidates:
        builder.candidate(sector, slots)


OVERFLOW_COPIES = 20
IDLE_CYCLES = 24000
WRAP_CYCLES = 1 << 16


def run_workload():
    run = Run("workload", 1010)
    config = Config()
    sustained = config.replace(min_hits=3)

    warm = run.add(random_event(run, "workload0", config, [8] * ENGINES))
    run.write_config(sustained)
    run.commit_after(warm, sustained)
    run.op(OP_LOAD_START)

    # Full events, interleaved and sorted by sector, the last one overflowing
    for number, order in enumerate(("interleave", "sorted", "interleave")):
        builder = EventBuilder(run.rng, f"workload{number + 1}", run.next_parity(), sustained)
        for sector in range(ENGINES):
            workload_engine(builder, sector, copies=OVERFLOW_COPIES if number == 2 else 0)
        full = run.add(builder, order=order)
        run.op(OP_WAIT_CANDS, 0, run.cands_through(full))
        for _ in range(8):
            run.op(OP_SAMPLE)
            run.op(OP_WAIT_CYCLES, 0, 96)

    # Idle, then snapshots just before and after the low half of the cycle counter wraps
    run.op(OP_WAIT_TRAILERS, 0, run.trailers_through(full))
    run.op(OP_LOAD_END)
    run.op(OP_IDLE, 0, IDLE_CYCLES)
    run.op(OP_AIMED_SNAPSHOT, 0, WRAP_CYCLES - 16)
    run.snapshot()
    run.op(OP_END)

    # Confirm a clean start of every resolve phase
    results, _ = run.simulate()
    for result in results[1:]:
        for engine in range(ENGINES):
            decisions = [decision for _, _, decision, _ in result.traces[engine]]
            clean_run = decisions.index("strip") if "strip" in decisions else len(decisions)
            assert clean_run >= 170, (engine, clean_run)
            assert "hold" in decisions
    assert run.cycles() + IDLE_CYCLES < WRAP_CYCLES - 1000
    _, groups = run.simulate()
    for engine in range(ENGINES):
        assert groups[-1][counter_line("OVERFLOW", engine)] == OVERFLOW_COPIES - 16
    return run


RUNS = {
    "smoke": run_smoke,
    "sharing": run_sharing,
    "backpressure": run_backpressure,
    "malformed": run_malformed,
    "reset_hits": lambda: reset_run("reset_hits", 505, "hits", 24, Config(w_chi=48)),
    "reset_cands": lambda: reset_run("reset_cands", 606, "cands", 32,
                                     Config(min_hits=6, share_limit=2)),
    "reset_resolve": lambda: reset_run("reset_resolve", 707, "resolve", 48,
                                       Config(w_hit=200, w_hole=100), snapshot_delay=3),
    "apb_reset": run_apb_reset,
    "commit_straddle": run_commit_straddle,
    "workload": run_workload,
    "reset_twice_hits": lambda: cut_run("reset_twice_hits", 1111, [("hits", 0, 4), ("hits", 1, 4)],
                                        Config(w_chi=40)),
    "reset_twice_drop": lambda: cut_run("reset_twice_drop", 1212, [("hits", 0, 4), ("cands", 0, 4)],
                                        Config(w_hole=90)),
    "reset_hits_cands": lambda: cut_run("reset_hits_cands", 1313,
                                        [("hits", 0, 4), ("cands", 1, 3), ("hits", 2, 4)],
                                        Config(min_hits=6)),
    "reset_three_hits": lambda: cut_run("reset_three_hits", 1414,
                                        [("hits", 0, 4), ("hits", 1, 4), ("hits", 2, 4)],
                                        Config(w_hit=220)),
    "reset_three_drop": lambda: cut_run("reset_three_drop", 1515,
                                        [("hits", 0, 4), ("hits", 1, 4), ("cands", 1, 4)],
                                        Config(w_chi=24, share_limit=2)),
    "overlap_apb_end": run_overlap_apb_end,
    "apb_after_core": run_apb_after_core,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench runs' case folders.")
    parser.add_argument("names", nargs="*", help="runs to write (default all)")
    names = parser.parse_args().names or list(RUNS)
    total = 0
    for name in names:
        run = RUNS[name]()
        results, groups = run.write_files()
        cycles = run.cycles()
        total += cycles
        tracks = sum(result.accepted for result in results if result is not None)
        print(f"{name}: {len(run.events)} events, {sum(len(s.hits) for s in run.events)} hits, "
              f"{sum(len(s.cands) for s in run.events)} candidates, {tracks} tracks, "
              f"about {cycles} cycles")
    print(f"all runs: about {total} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
