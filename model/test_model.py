# Reference model self-checks

import sys
import traceback

import fit_math
from solver_model import (ADDR_MIN_HITS, ADDR_SHARE_LIMIT, ApbRegisters, Block, Config, Engine,
                          cand_beat, hit_beat, stream)

DEFAULT = Config()


def line_hits(layers, y0, y_slope, z0, z_slope, config=DEFAULT):
    return {layer: (y0 + y_slope * config.radii[layer], z0 + z_slope * config.radii[layer])
            for layer in layers}


class Scene:
    """Hits and candidates of one engine, built by hand."""

    def __init__(self, config=DEFAULT):
        self.config = config
        self.engine = Engine(0)
        self.next_index = {}
        self.next_id = 0

    def hits(self, values):
        slots = {}
        for layer, (y, z) in values.items():
            index = self.next_index.get(layer, 0)
            self.next_index[layer] = index + 1
            self.engine.write_hit(layer, index, y, z)
            slots[layer] = index
        return slots

    def load(self, slots):
        self.engine.load(cand_beat(slots, self.next_id, 0, 0), self.config)
        self.next_id += 1

    def resolve(self):
        self.engine.resolve(self.config)
        return [(cand_id, decision) for _, cand_id, decision, _ in self.engine.trace]


def test_seed_table():
    assert fit_math.SEED[0] == 65027
    assert fit_math.SEED[63] == 32896
    assert all(fit_math.SEED[t] > fit_math.SEED[t + 1] for t in range(63))


def test_exact_line_has_zero_chi():
    values = line_hits(range(2, 11), 1000, 7, -3000, -11)
    hits = [(layer, y, z) for layer, (y, z) in values.items()]
    result = fit_math.fit(hits, DEFAULT.radii, 240, 64, 16)
    assert result.chi == 0
    assert result.score == 240 * 9


def test_reciprocal_power_of_two():
    for e in range(2, 28):
        exponent, r1 = fit_math.reciprocal(1 << e)
        assert exponent == e
        assert abs(r1 - (1 << 16)) <= 8, r1


def test_hold_pair():
    # T takes A's first hit, A takes B's shared hit only after the hold
    scene = Scene()
    slots_t = scene.hits(line_hits(range(0, 12), 100, 2, -50, 1))
    x0 = DEFAULT.radii[0]
    y1 = 100 + 2 * x0
    z1 = -50 + x0
    values_a = line_hits(range(1, 10), y1 - 3 * x0, 3, z1 + 2 * x0, -2)
    slots_a = {0: slots_t[0], **scene.hits(values_a)}
    x9 = DEFAULT.radii[9]
    y2, z2 = values_a[9]
    values_b = line_hits([5, 6, 7, 8, 10, 11, 12, 13], y2 + 4 * x9, -4, z2 - 5 * x9, 5)
    slots_b = {9: slots_a[9], **scene.hits(values_b)}
    for slots in (slots_t, slots_a, slots_b):
        scene.load(slots)

    trace = scene.resolve()
    assert trace == [(0, "accept"), (1, "strip"), (2, "hold"), (1, "accept"), (2, "strip"),
                     (2, "accept")], trace
    counters = scene.engine.counters
    assert counters["HOLDS"] == 1 and counters["DECISIONS"] == 5 and counters["STRIPPED"] == 2
    assert counters["MAX_LOOP"] == 28
    tusers = [tuser for tuser, _ in scene.engine.tracks]
    assert tusers == [11 << 12 | 2880, 8 << 12 | 2160, 7 << 12 | (1920 - 64)], [hex(t) for t in tusers]
    assert (scene.engine.tracks[1][1] & 0x7F) == 0


def test_equal_popped_score_accepts():
    # C pops at the same score that the loop candidate A had, so it is not held
    scene = Scene()
    slots_t = scene.hits(line_hits(range(0, 12), 100, 2, -50, 1))
    x0 = DEFAULT.radii[0]
    values_a = line_hits(range(1, 10), 100 + 2 * x0 - 3 * x0, 3, -50 + x0 + 2 * x0, -2)
    slots_a = {0: slots_t[0], **scene.hits(values_a)}
    slots_c = scene.hits(line_hits(range(4, 14), -700, 6, 900, -3))
    for slots in (slots_t, slots_c, slots_a):
        scene.load(slots)
    trace = scene.resolve()
    assert trace == [(0, "accept"), (2, "strip"), (1, "accept"), (2, "accept")], trace
    assert scene.engine.counters["HOLDS"] == 0


def test_strip_and_drop():
    scene = Scene()
    track = scene.hits(line_hits(range(0, 10), 300, 1, 300, -1))
    scene.load(track)
    two_shared = {**{layer: track[layer] for layer in (0, 1)},
                  **scene.hits(line_hits(range(2, 8), 900, -2, 40, 3))}
    scene.load(two_shared)
    one_shared = {4: track[4], **scene.hits(line_hits([1, 2, 3, 5, 6, 7, 8, 9], 5000, -7, 60, 1))}
    scene.load(one_shared)
    trace = scene.resolve()
    assert trace[0] == (0, "accept"), trace
    assert (1, "drop") in trace and (2, "strip") in trace and (2, "accept") in trace, trace
    assert scene.engine.counters["DROPPED"] == 1


def test_zero_determinant():
    config = DEFAULT.replace(min_hits=3, radii=(60, 60, 60) + DEFAULT.radii[3:])
    scene = Scene(config)
    track = scene.hits(line_hits(range(3, 9), 10, 4, 20, 1, config))
    scene.load(track)
    flat = scene.hits({0: (100, 5), 1: (104, 6), 2: (98, 4)})
    scene.load(flat)
    bent = {5: track[5], **scene.hits({0: (400, 9), 1: (403, 8), 2: (401, 9)})}
    scene.load(bent)
    trace = scene.resolve()
    counters = scene.engine.counters
    assert counters["ZERO_DET"] == 2 and counters["LOAD_DROPPED"] == 1, counters
    assert (2, "drop_zero_det") in trace, trace


def test_overflow():
    scene = Scene()
    track = scene.hits(line_hits(range(0, 8), 10, 1, 10, 1))
    for _ in range(258):
        scene.load(track)
    scene.load({layer: track[layer] for layer in range(3)})
    assert scene.engine.stored == 256
    scene.resolve()
    counters = scene.engine.counters
    assert counters["OVERFLOW"] == 2 and counters["LOAD_DROPPED"] == 1, counters
    assert counters["ACCEPTED"] == 1 and counters["DROPPED"] == 255 and counters["DECISIONS"] == 256


def test_share_limit_two():
    config = DEFAULT.replace(share_limit=2)
    scene = Scene(config)
    shared = scene.hits({6: (0, 0)})[6]
    x = config.radii[6]
    layers = [layer for layer in range(1, 11) if layer != 6]
    for slope in (3, -4, 6):
        values = line_hits(layers, -slope * x, slope, slope * x, -slope, config)
        scene.load({6: shared, **scene.hits(values)})
    decisions = [decision for _, decision in scene.resolve()]
    assert decisions[:3] == ["accept", "accept", "strip"], decisions


def block_event(hits, cands):
    hit_lines = [(int(k == len(hits) - 1), data | (1 << 46 if k == 0 else 0)) for k, data in enumerate(hits)]
    cand_lines = [(int(k == len(cands) - 1), data) for k, data in enumerate(cands)]
    return hit_lines, cand_lines


def test_bad_sectors_and_parity():
    block = Block()
    values = line_hits(range(0, 8), 50, 2, 70, -1)
    hits = [hit_beat(y, z, 0, layer, 1, 0) for layer, (y, z) in values.items()]
    hits.append(hit_beat(0, 0, 0, 0, 7, 0))
    slots = {layer: 0 for layer in range(8)}
    wrong = (1, cand_beat(slots, 5, 1, 1))
    hit_lines, cand_lines = block_event(hits, [cand_beat(slots, 1, 1, 0), cand_beat(slots, 2, 6, 0)])
    cand_lines.insert(1, wrong)
    result = block.run_event(stream(hit_lines), stream(cand_lines))
    assert block.counters["BAD_HITS"] == 1 and block.counters["BAD_CANDS"] == 1
    assert block.counters["RESYNC_CANDS"] == 1
    assert result.accepted == 1
    assert result.beats()[-1] == (1, 0, 1 << 112)


def test_resync_after_core_reset():
    block = Block()
    values = line_hits(range(0, 8), 50, 2, 70, -1)
    slots = {layer: 0 for layer in range(8)}
    cut_hits, cut_cands = block_event([hit_beat(y, z, 0, layer, 2, 1) for layer, (y, z) in values.items()],
                                      [cand_beat(slots, 1, 2, 1)])
    next_hits, next_cands = block_event([hit_beat(y, z, 0, layer, 3, 0) for layer, (y, z) in values.items()],
                                        [cand_beat(slots, 2, 3, 0)])
    hits = stream(cut_hits + next_hits)
    cands = stream(cut_cands + next_cands)
    block.feed_hits(hits, 3)
    block.core_reset()
    result = block.run_event(hits, cands)
    assert block.counters["RESYNC_HITS"] == 5 and block.counters["RESYNC_CANDS"] == 1
    assert [len(tracks) for tracks in result.tracks] == [0, 0, 0, 1, 0, 0]
    assert result.parity == 0


def test_empty_event():
    block = Block()
    hits = [(1, hit_beat(0, 0, 0, 0, 0, 1, first=True, empty=True))]
    cands = [(1, cand_beat({}, 0, 0, 1))]
    result = block.run_event(stream(hits), stream(cands))
    assert result.beats() == [(1, 0, 1 << 127)]
    assert block.engines[0].counters["LOAD_DROPPED"] == 1


def test_register_limits():
    registers = ApbRegisters()
    registers.store(ADDR_MIN_HITS, 1)
    assert registers.load(ADDR_MIN_HITS) == (3, False)
    registers.store(ADDR_MIN_HITS, 20)
    assert registers.load(ADDR_MIN_HITS) == (16, False)
    registers.store(ADDR_SHARE_LIMIT, 0)
    assert registers.load(ADDR_SHARE_LIMIT) == (1, False)
    assert registers.load(0x00C) == (0, True)
    assert registers.load(0x000) == (0x7A510106, False)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
