#!/usr/bin/env python3
# Reference vector generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sib_model as model

SEED = 20261222
SIZE_LIMIT = 4_000_000
PICTURE_A = 3
PICTURE_B = 5
MOTION_BASE_A = 0x2000_0000
MOTION_BASE_B = 0x2400_0000


class Stream:
    def __init__(self, generator):
        self.generator = generator
        self.records = []

    def one(self, picture, ctu, sos=0, indep=0, err=0):
        data = self.generator.getrandbits(128)
        self.records.append(model.Record(data, ctu, picture, sos, indep, err))

    def areas(self, picture, ctu, count, start=None):
        for area in range(count):
            first = area == 0 and start is not None
            self.one(picture, ctu, sos=int(first), indep=int(first and start == "indep"))

    def slices(self, picture, first, last, start="indep"):
        # break the run into independent and dependent slice segments
        ctu = first
        while ctu <= last:
            length = self.generator.randint(3, 24)
            for index in range(min(length, last - ctu + 1)):
                self.areas(picture, ctu + index, model.AREAS, start if index == 0 else None)
            ctu += length
            start = "indep" if self.generator.random() < 0.5 else "dep"


def build_stream(generator):
    stream = Stream(generator)
    a, b = PICTURE_A, PICTURE_B

    # discard after reset
    stream.areas(2, 17, 5)
    stream.one(a, 0, sos=1, indep=0)
    stream.one(a, 0, sos=1, indep=1, err=1)
    stream.one(a, 511)
    stream.areas(a, 1, 3)

    # start picture A at CTU 2, so CTUs 0 and 1 are skipped
    stream.slices(a, 2, 19)

    # error at area 37, dependent segment and a second error while discarding
    stream.areas(a, 20, 37)
    stream.one(a, 20, err=1)
    stream.areas(a, 20, 10)
    stream.areas(a, 21, 64)
    stream.areas(a, 22, 30, start="dep")
    stream.one(a, 22, err=1)
    stream.areas(a, 23, 64)
    stream.slices(a, 24, 44)

    # error in area 0, resync at the commit point
    stream.one(a, 45, err=1)
    stream.areas(a, 45, 63)
    stream.slices(a, 46, 69)

    # error at area 20, slice restarts behind the commit point
    stream.areas(a, 70, 20)
    stream.one(a, 70, err=1)
    stream.slices(a, 66, 94)

    # lost packet without error flag, so CTU 97 comes out of sequence
    stream.areas(a, 95, 50)
    stream.areas(a, 97, 30)
    stream.slices(a, 98, 99, start="dep")
    stream.slices(a, 100, 119)

    # independent start ahead of a CTU missing its last area
    stream.areas(a, 120, 63)
    stream.slices(a, 123, 139)

    # CTU address out of range
    stream.areas(a, 140, 12)
    stream.one(a, 510)
    stream.areas(a, 140, 20)
    stream.slices(a, 141, 159)

    # record of the previous CTU while a CTU is in progress
    stream.areas(a, 160, 30)
    stream.one(a, 159)
    stream.areas(a, 161, 40, start="dep")
    stream.slices(a, 163, 199)

    # long loss of 129 CTUs
    stream.areas(a, 200, 55)
    stream.one(a, 200, err=1)
    stream.slices(a, 330, 399)

    # error in the last area
    stream.areas(a, 400, 63)
    stream.one(a, 400, err=1)
    stream.slices(a, 401, 502)

    # losses in the last row, then picture B cuts CTU 509 short
    stream.areas(a, 503, 10)
    stream.one(a, 503, err=1)
    stream.areas(a, 504, 64)
    stream.slices(a, 506, 508)
    stream.areas(a, 509, 45)

    # picture B: first slice lost, first record an error, resync at CTU 7
    stream.one(b, 0, err=1)
    stream.areas(b, 0, 64)
    stream.areas(b, 1, 20, start="dep")
    stream.slices(b, 7, 29)

    # error in area 0 at a row start, resync ahead
    stream.one(b, 30, err=1)
    stream.areas(b, 30, 40)
    stream.slices(b, 33, 59)

    # partial CTU, slice restarts behind the commit point
    stream.areas(b, 60, 33)
    stream.one(b, 60, err=1)
    stream.areas(b, 60, 12)
    stream.slices(b, 58, 99)

    # loss of 41 CTUs, then the rest of six rows
    stream.areas(b, 100, 47)
    stream.one(b, 100, err=1)
    stream.slices(b, 141, 179)
    return stream.records


def build_factors(generator, fixed):
    factors = [[generator.randint(-4096, 4095) for _ in range(16)] for _ in range(2)]
    for index, value in enumerate(fixed):
        factors[index // 16][index % 16] = value
    return factors


def build_config(generator):
    writes = []
    setups = [
        (0, PICTURE_A, MOTION_BASE_A, [256, 128, 4095, -4096, 0, 1, -1, 512]),
        (1, PICTURE_B, MOTION_BASE_B | 0x5A, [-256, 2048, -4095, 3, 256, 4095]),
    ]
    for bank, picture, motion_base, fixed in setups:
        offset = 0x100 * (bank + 1)
        factors = build_factors(generator, fixed)
        writes.append((offset + 0x01, model.COLOC_IMAGE_BASE))
        writes.append((offset + 0x02, motion_base))
        for lst in (0, 1):
            for reference in range(16):
                value = factors[lst][reference] & 0x1FFF
                # set unused upper bits on one register, which the bank must ignore
                if lst == 1 and reference == 15:
                    value |= 0xFFFF_E000
                writes.append((offset + 0x40 + 16 * lst + reference, value))
        writes.append((offset, 0x100 | picture))
    return writes


def build_coloc(generator):
    entries = []
    extremes = [-32768, -32767, -1, 0, 1, 32767]
    for _ in range(model.CTUS * model.REGIONS):
        kind = generator.random()
        components = []
        for _ in range(4):
            if generator.random() < 0.2:
                components.append(generator.choice(extremes))
            else:
                components.append(generator.randint(-32768, 32767))
        entry = 0
        for index, value in enumerate(components):
            entry |= (value & 0xFFFF) << (16 * index)
        entry |= generator.getrandbits(8) << 64
        entry |= generator.randint(1, 3) << 72
        entry |= 1 << 75
        if kind < 0.08:
            entry &= ~(1 << 75)
        elif kind < 0.16:
            entry |= 1 << 74
        elif kind < 0.22:
            entry &= ~(3 << 72)
        entry |= generator.getrandbits(1) << 76
        entry |= generator.getrandbits(51) << 77
        entries.append(entry)
    return entries


def main():
    parser = argparse.ArgumentParser(description="write the reference vector files")
    parser.add_argument("--output", default="tests/cases")
    arguments = parser.parse_args()
    generator = random.Random(SEED)

    config = build_config(generator)
    coloc_entries = build_coloc(generator)
    records = build_stream(generator)
    coloc = {model.COLOC_IMAGE_BASE + 16 * i: entry for i, entry in enumerate(coloc_entries)}
    outputs, motion, counters = model.run(records, config, coloc)

    # write the five files
    os.makedirs(arguments.output, exist_ok=True)
    path = arguments.output
    model.write_hex(os.path.join(path, "model_config.hex"), 48, [a << 32 | d for a, d in config])
    model.write_hex(os.path.join(path, "model_coloc.hex"), 128, coloc_entries)
    model.write_hex(os.path.join(path, "model_in.hex"), 160, [model.pack_input(r) for r in records])
    model.write_expected(path, outputs, motion)

    # report the case
    concealed = sum(o[4] for o in outputs)
    print(f"make_vectors: {len(config)} ring writes, {len(coloc_entries)} co-located entries")
    print(f"make_vectors: {len(records)} input records, {len(outputs)} output records "
          f"({concealed} concealed), {len(motion)} motion beats")
    for name, value in counters.items():
        print(f"make_vectors: {name} {value}")
    names = ["model_config.hex", "model_coloc.hex", "model_in.hex", "model_out.hex", "model_motion.hex"]
    total = sum(os.path.getsize(os.path.join(path, name)) for name in names)
    print(f"make_vectors: {total} bytes in five files")
    if total >= SIZE_LIMIT:
        print(f"make_vectors: FAIL, the files exceed {SIZE_LIMIT} bytes")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
