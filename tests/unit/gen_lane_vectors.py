#!/usr/bin/env python3
"""Write stimulus and expected results for the dce_pixel_lane testbench."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dce_model as model  # noqa: E402

# record layout, one 384-bit word a line, kind in [383:380]
KIND_PIXEL = 0
KIND_CONFIG = 1
KIND_IDLE = 2
KIND_END = 15
RECORD_DIGITS = 96

DEPTH_MAX = model.DEPTH_MAX
CONF_MAX = model.CONF_MAX


def record(kind, payload):
    return format((kind << 380) | payload, "0%dx" % RECORD_DIGITS)


def config_record(config):
    table = 0
    for i, entry in enumerate(config.table):
        table |= entry << (8 * i)
    return record(KIND_CONFIG, table | (config.ratio << 256) | (config.shift << 264))


def pixel_record(center, inputs, expected):
    payload = model.pack_pixel(*center)
    for i, neighbor in enumerate(inputs):
        payload |= model.pack_pixel(*neighbor) << (62 * (i + 1))
    payload |= model.pack_pixel(*expected) << 310
    return record(KIND_PIXEL, payload)


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.pixels = 0
        self.config = model.Config()

    # pixel fields
    def guide(self):
        r = self.random
        return (r.randrange(1024), r.randrange(1024), r.randrange(1024))

    def near_guide(self, guide, spread):
        r = self.random
        return tuple(min(1023, max(0, c + r.randint(-spread, spread))) for c in guide)

    def depth(self):
        r = self.random
        choice = r.random()
        if choice < 0.1:
            return r.choice((0, 1, DEPTH_MAX, DEPTH_MAX - 1))
        return r.randrange(DEPTH_MAX + 1)

    def near_depth(self, center):
        r = self.random
        spread = max(1, (center * self.config.ratio) >> 8)
        spread = r.choice((spread, spread + 1, 2 * spread + 2, 16))
        return min(DEPTH_MAX, max(0, center + r.randint(-spread, spread)))

    def confidence(self):
        r = self.random
        choice = r.random()
        if choice < 0.1:
            return r.choice((0, 1, CONF_MAX, CONF_MAX - 1, 2048))
        return r.randrange(CONF_MAX + 1)

    # one vector; absent neighbors reach the lane with confidence 0 and random other fields
    def emit(self, center, neighbors):
        depth, conf = model.update_pixel(center, neighbors, self.config)
        inputs = []
        for neighbor in neighbors:
            if neighbor is None:
                inputs.append(self.guide() + (self.random.randrange(DEPTH_MAX + 1), 0))
            else:
                inputs.append(neighbor)
        self.lines.append(pixel_record(center, inputs, center[:3] + (depth, conf)))
        self.pixels += 1

    def random_pixel(self):
        r = self.random
        style = r.random()
        center_guide = self.guide()
        center_depth = self.depth()
        center_conf = 0 if r.random() < 0.2 else self.confidence()
        neighbors = []
        for _ in range(4):
            if r.random() < 0.08:
                neighbors.append(None)
                continue
            if style < 0.3:
                guide, depth = self.guide(), self.depth()
            else:
                guide = self.near_guide(center_guide, r.choice((0, 4, 30, 200)))
                depth = self.near_depth(center_depth)
            neighbors.append(guide + (depth, self.confidence()))
        self.emit(center_guide + (center_depth, center_conf), neighbors)

    # color-matched neighbors with chosen weights (table entry 0 is used)
    def weighted_pixel(self, weights, center_depth, center_conf, depths):
        entry = self.config.table[0]
        center_guide = self.guide()
        neighbors = []
        for weight, depth in zip(weights, depths):
            if weight is None:
                neighbors.append(None)
                continue
            conf = None
            for candidate in range((weight * 256) // max(entry, 1), CONF_MAX + 1):
                if (entry * candidate) >> 8 == weight:
                    conf = candidate
                    break
                if (entry * candidate) >> 8 > weight:
                    break
            if conf is None:
                return False
            neighbors.append(center_guide + (depth, conf))
        self.emit(center_guide + (center_depth, center_conf), neighbors)
        return True

    def weight_sum_cases(self):
        r = self.random
        targets = [1] + [1 << k for k in range(14)] + [CONF_MAX, CONF_MAX + 1, 16312]
        for target in targets:
            for _ in range(6):
                parts = []
                rest = target
                for _ in range(4):
                    part = min(rest, 4078)
                    parts.append(part)
                    rest -= part
                if rest:
                    continue
                r.shuffle(parts)
                weights = [p if p else None for p in parts]
                hole = r.random() < 0.5
                center_depth = self.depth()
                if hole:
                    depths = [r.choice((0, DEPTH_MAX, r.randrange(DEPTH_MAX + 1))) for _ in range(4)]
                else:
                    depths = [self.near_depth(center_depth) for _ in range(4)]
                self.weighted_pixel(weights, center_depth, 0 if hole else self.confidence() or 1,
                                    depths)

    def extreme_cases(self):
        r = self.random
        for _ in range(40):
            center_depth = r.choice((0, DEPTH_MAX, 1, DEPTH_MAX - 1))
            hole = r.random() < 0.5
            center = self.guide() + (center_depth, 0 if hole else r.choice((1, CONF_MAX)))
            neighbors = []
            for _ in range(4):
                depth = r.choice((0, DEPTH_MAX, center_depth))
                neighbors.append(self.near_guide(center[:3], 2) + (depth, r.choice((CONF_MAX, 1, 0))))
            self.emit(center, neighbors)

        # large numerator: hole center, all neighbors at full depth and weight, and negative moves
        for _ in range(20):
            guide = self.guide()
            self.emit(guide + (r.randrange(DEPTH_MAX + 1), 0),
                      [guide + (DEPTH_MAX, CONF_MAX)] * 4)
            self.emit(guide + (DEPTH_MAX, CONF_MAX),
                      [guide + (0, CONF_MAX)] * 4)
            self.emit(guide + (DEPTH_MAX, CONF_MAX),
                      [guide + (DEPTH_MAX - r.randrange(1 << 16), CONF_MAX) for _ in range(4)])

        # every neighbor absent or without weight
        for _ in range(20):
            center = self.guide() + (self.depth(), self.confidence())
            self.emit(center, [None] * 4)
            self.emit(center, [self.guide() + (self.depth(), 0) for _ in range(4)])

    def configure(self, config):
        self.config = config
        self.lines.append(config_record(config))

    def idle(self, cycles):
        self.lines.append(record(KIND_IDLE, cycles))

    def stream(self, count):
        r = self.random
        for _ in range(count):
            if r.random() < 0.01:
                self.idle(r.randint(1, 3))
            self.random_pixel()


def configurations(rng):
    tables = {
        "default": list(model.DEFAULT_TABLE),
        "zero": [0] * 32,
        "full": [255] * 32,
        "random": [rng.randrange(256) for _ in range(32)],
        "sparse": [rng.choice((0, 255, rng.randrange(256))) for _ in range(32)],
    }
    result = []
    for shift in range(16):
        ratio = (0, 255, 26, rng.randrange(256))[shift % 4]
        table = ("default", "random", "full", "sparse")[shift % 4]
        result.append(model.Config(tables[table], ratio, shift))
    result.append(model.Config(tables["zero"], 128, 2))
    result.append(model.Config(tables["full"], 0, 0))
    result.append(model.Config(tables["full"], 255, 15))
    result.append(model.Config([rng.randrange(256) for _ in range(32)], rng.randrange(256), rng.randrange(16)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=220000, help="random vectors in all")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=os.path.join(ROOT, "build", "lane", "lane_vectors.hex"))
    arguments = parser.parse_args()

    generator = Generator(arguments.seed)
    plans = configurations(generator.random)
    per_group = max(1, arguments.count // len(plans))
    for config in plans:
        generator.configure(config)
        generator.weight_sum_cases()
        generator.extreme_cases()
        generator.stream(per_group)
        generator.idle(14)
    generator.lines.append(record(KIND_END, 0))

    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(generator.lines) + "\n")
    print("%d pixel vectors, %d records in %s" % (generator.pixels, len(generator.lines), arguments.output))


if __name__ == "__main__":
    main()
