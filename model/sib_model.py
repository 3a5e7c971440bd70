#!/usr/bin/env python3
# Alness-SIB reference model

import argparse
import os
import sys
from dataclasses import dataclass, field

CTUS = 510
AREAS = 64
REGIONS = 16
FULL_WORD = 0xFFFF
COLOC_IMAGE_BASE = 0x1000_0000
MASK_75 = (1 << 75) - 1


@dataclass
class Record:
    data: int
    ctu: int
    picture: int
    sos: int = 0
    indep: int = 0
    err: int = 0


@dataclass
class Bank:
    picture: int = 0
    valid: int = 0
    coloc_base: int = 0
    motion_base: int = 0
    factors: list = field(default_factory=lambda: [[0] * 16 for _ in range(2)])


@dataclass
class Picture:
    number: int
    validity: list = field(default_factory=list)
    records: dict = field(default_factory=dict)
    stored_areas: int = 0

    @property
    def commit_ctu(self):
        return len(self.validity)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def scale(factor, component):
    product = factor * component
    magnitude = (abs(product) + 127) >> 8
    result = -magnitude if product < 0 else magnitude
    return max(-32768, min(32767, result))


# Configuration banks

def configure(writes):
    banks = [Bank(), Bank()]
    for address, data in writes:
        bank_index = (address >> 8) - 1
        if bank_index not in (0, 1):
            continue
        bank = banks[bank_index]
        offset = address & 0xFF
        if offset == 0x00:
            bank.picture = data & 0xF
            bank.valid = (data >> 8) & 1
        elif offset == 0x01:
            bank.coloc_base = data & 0xFFFF_FF00
        elif offset == 0x02:
            bank.motion_base = data & 0xFFFF_FF00
        elif 0x40 <= offset < 0x60:
            bank.factors[(offset - 0x40) >> 4][offset & 0xF] = signed(data, 13)
    return banks


def bank_for(banks, picture):
    for bank in banks:
        if bank.valid and bank.picture == picture:
            return bank
    raise ValueError(f"no valid bank for picture {picture}: the block would wait")


# Concealment

def usable(entry, read_ok=True):
    available = (entry >> 75) & 1
    intra = (entry >> 74) & 1
    predicted = (entry >> 72) & 3
    return bool(read_ok and available and not intra and predicted)


def conceal_record(entry, factors, read_ok=True):
    record = 1 << 75
    if not usable(entry, read_ok):
        return record | (1 << 72)
    for lst in (0, 1):
        if not (entry >> (72 + lst)) & 1:
            continue
        reference = (entry >> (64 + 4 * lst)) & 0xF
        factor = factors[lst][reference]
        x = scale(factor, signed(entry >> (32 * lst), 16))
        y = scale(factor, signed(entry >> (32 * lst + 16), 16))
        record |= (x & 0xFFFF) << (32 * lst)
        record |= (y & 0xFFFF) << (32 * lst + 16)
        record |= reference << (64 + 4 * lst)
        record |= 1 << (72 + lst)
    return record


def motion_entry(record, concealed):
    return (record & MASK_75) | (1 << 75) | (concealed << 76)


# Writer

class Writer:
    def __init__(self):
        self.picture = None
        self.pictures = []
        self.discarding = True
        self.error_records = 0
        self.discarded_records = 0

    def accept(self, record):
        is_error = bool(record.err) or record.ctu > CTUS - 1
        is_start = bool(record.sos and record.indep) and not is_error
        if is_error:
            self.error_records += 1
        if not self._handle(record, is_error, is_start):
            self.discarded_records += 1

    def _handle(self, record, is_error, is_start):
        # start the first picture after reset
        if self.picture is None:
            if not is_start:
                return False
            self._start_picture(record.picture)
            return self._resync(record)

        # end the picture on a new number
        if record.picture != self.picture.number:
            self._end_picture()
            self._start_picture(record.picture)

        picture = self.picture
        if is_error:
            if not self.discarding and picture.commit_ctu < CTUS:
                self._commit_partial()
            self.discarding = True
            return False

        if picture.commit_ctu == CTUS:
            return False

        if self.discarding:
            return self._resync(record) if is_start else False

        current = picture.commit_ctu
        if record.ctu == current:
            self._store(record)
            return True
        if record.ctu < current and picture.stored_areas == 0:
            return False
        if record.ctu > current and is_start:
            self._commit_partial()
            return self._resync(record)

        # count an out-of-sequence record as an error
        self.error_records += 1
        self._commit_partial()
        self.discarding = True
        return False

    def _start_picture(self, number):
        self.picture = Picture(number)
        self.pictures.append(self.picture)
        self.discarding = True

    def _end_picture(self):
        while self.picture.commit_ctu < CTUS:
            self._commit_partial()

    def _resync(self, record):
        picture = self.picture
        self.discarding = False
        while picture.commit_ctu < record.ctu:
            self._commit(0)
        if record.ctu < picture.commit_ctu:
            return False
        self._store(record)
        return True

    def _store(self, record):
        picture = self.picture
        picture.records.setdefault(picture.commit_ctu, []).append(record.data)
        picture.stored_areas += 1
        if picture.stored_areas == AREAS:
            self._commit(FULL_WORD)

    def _commit_partial(self):
        complete = self.picture.stored_areas // 4
        self._commit((1 << complete) - 1)

    def _commit(self, word):
        picture = self.picture
        if word == 0:
            picture.records.pop(picture.commit_ctu, None)
        picture.validity.append(word)
        picture.stored_areas = 0


# Reader, concealment and motion writer

def run(records, config_writes, coloc, read_errors=frozenset()):
    """Return (output records, motion beats, counters) for one case.

    coloc maps a byte address to a 128-bit motion entry. read_errors holds
    the byte addresses of co-located beats that return an error response.
    """
    banks = configure(config_writes)
    writer = Writer()
    for record in records:
        writer.accept(record)

    outputs = []
    motion = []
    concealed_regions = 0
    pictures_sent = 0
    for picture in writer.pictures:
        bank = bank_for(banks, picture.number)
        for ctu, word in enumerate(picture.validity):
            stored = picture.records.get(ctu, [])
            burst = bank.motion_base + 256 * ctu
            for region in range(REGIONS):
                is_stored = (word >> region) & 1
                if is_stored:
                    region_records = stored[4 * region:4 * region + 4]
                else:
                    address = bank.coloc_base + 256 * ctu + 16 * region
                    if address not in coloc:
                        raise ValueError(f"co-located entry at {address:#x} is not in the image")
                    skip = conceal_record(coloc[address], bank.factors, address not in read_errors)
                    region_records = [skip] * 4
                    concealed_regions += 1
                for index, data in enumerate(region_records):
                    area = 4 * region + index
                    sop = int(ctu == 0 and area == 0)
                    outputs.append((data, ctu, area, sop, 1 - is_stored))
                motion.append((burst + 16 * region, motion_entry(region_records[0], 1 - is_stored)))
        if picture.commit_ctu == CTUS:
            pictures_sent += 1

    counters = {
        "ERROR_RECORDS": writer.error_records,
        "DISCARDED_RECORDS": writer.discarded_records,
        "CONCEALED_REGIONS": concealed_regions,
        "PICTURES": pictures_sent,
    }
    return outputs, motion, counters


# Vector files

def pack_input(record):
    return (record.data
            | record.ctu << 128
            | (record.picture & 0xF) << 140
            | record.sos << 144
            | record.indep << 145
            | record.err << 146)


def unpack_input(word):
    return Record(data=word & ((1 << 128) - 1),
                  ctu=(word >> 128) & 0x1FF,
                  picture=(word >> 140) & 0xF,
                  sos=(word >> 144) & 1,
                  indep=(word >> 145) & 1,
                  err=(word >> 146) & 1)


def pack_output(output):
    data, ctu, area, sop, conceal = output
    return data | ctu << 128 | area << 137 | sop << 143 | conceal << 144


def pack_motion(beat):
    address, data = beat
    return data | address << 128


def write_hex(path, bits, words):
    digits = bits // 4
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_hex(path, bits):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:]]
    if len(words) != count:
        raise ValueError(f"{path}: header says {count} words, file holds {len(words)}")
    if any(len(line) != bits // 4 for line in lines):
        raise ValueError(f"{path}: a line is not {bits // 4} hex digits wide")
    return words


def write_expected(directory, outputs, motion):
    write_hex(os.path.join(directory, "model_out.hex"), 160, [pack_output(o) for o in outputs])
    write_hex(os.path.join(directory, "model_motion.hex"), 160, [pack_motion(m) for m in motion])


def run_case(case_directory, output_directory):
    config = [(w >> 32, w & 0xFFFF_FFFF) for w in read_hex(os.path.join(case_directory, "model_config.hex"), 48)]
    coloc_words = read_hex(os.path.join(case_directory, "model_coloc.hex"), 128)
    coloc = {COLOC_IMAGE_BASE + 16 * i: word for i, word in enumerate(coloc_words)}
    records = [unpack_input(w) for w in read_hex(os.path.join(case_directory, "model_in.hex"), 160)]
    outputs, motion, counters = run(records, config, coloc)
    write_expected(output_directory, outputs, motion)
    return len(outputs), len(motion), counters


# Self-test

def show(value):
    if isinstance(value, int) and value > 0xFFFF:
        return f"{value:#x}"
    if isinstance(value, (list, tuple)):
        return "(" + ", ".join(show(v) for v in value) + ")"
    return str(value)


def self_test():
    failures = 0

    def check(name, got, expected):
        nonlocal failures
        status = "ok" if got == expected else "FAIL"
        if got != expected:
            failures += 1
        print(f"self-test {status:4} {name}: got {show(got)}, expected {show(expected)}")

    # check scaling rounding and clipping
    check("scale 256 x -1234", scale(256, -1234), -1234)
    check("scale 128 x -3", scale(128, -3), -1)
    check("scale 128 x 3", scale(128, 3), 1)
    check("scale 1 x 128", scale(1, 128), 0)
    check("scale 1 x 129", scale(1, 129), 1)
    check("scale -1 x 129", scale(-1, 129), -1)
    check("scale 4095 x 32767", scale(4095, 32767), 32767)
    check("scale -4096 x 32767", scale(-4096, 32767), -32768)
    check("scale -4096 x -32768", scale(-4096, -32768), 32767)
    check("factor register 0x1FFF", signed(0xFFFF_FFFF, 13), -1)

    # build a case in one picture with one bank
    factors = [[256] * 16, [256] * 16]
    factors[0][2] = 512
    factors[1][5] = -128
    config = [(0x0101, 0x1000_0000), (0x0102, 0x2000_0000)]
    config += [(0x0140 + 16 * lst + i, factors[lst][i] & 0x1FFF) for lst in (0, 1) for i in range(16)]
    config += [(0x0100, 0x100 | 7)]
    entry_l0 = (100 & 0xFFFF) | (-7 & 0xFFFF) << 16 | 2 << 64 | 1 << 72 | 1 << 75
    entry_both = entry_l0 | (40 << 32) | (-3 & 0xFFFF) << 48 | 5 << 68 | 1 << 73
    entry_intra = entry_both | 1 << 74
    coloc = {COLOC_IMAGE_BASE + 16 * i: entry_both for i in range(CTUS * REGIONS)}
    coloc[COLOC_IMAGE_BASE + 256 * 1 + 16 * 9] = entry_l0
    coloc[COLOC_IMAGE_BASE + 256 * 1 + 16 * 10] = entry_intra

    def ctu_records(ctu, areas, first=0, start=False):
        return [Record(data=(ctu << 8) | a, ctu=ctu, picture=7,
                       sos=int(start and a == first), indep=int(start and a == first))
                for a in range(first, first + areas)]

    # CTU 0 whole, CTU 1 cut by an error at area 37, resync behind at CTU 0, CTU 2 whole
    stream = ctu_records(0, 64, start=True) + ctu_records(1, 37)
    stream.append(Record(data=0, ctu=1, picture=7, err=1))
    stream += ctu_records(1, 20, first=38)
    stream += ctu_records(0, 64, start=True) + ctu_records(1, 64) + ctu_records(2, 64)
    outputs, motion, counters = run(stream, config, coloc)
    writer = Writer()
    for record in stream:
        writer.accept(record)
    check("partial CTU validity", writer.pictures[0].validity, [0xFFFF, 0x01FF, 0xFFFF])
    check("resync behind stores CTU 2 area 5", outputs[128 + 5][0], (2 << 8) | 5)
    check("stored record of CTU 1 area 35", outputs[64 + 35][:5], ((1 << 8) | 35, 1, 35, 0, 0))
    check("discarded records", counters["DISCARDED_RECORDS"], 1 + 20 + 64 + 64)

    # check the concealed records of CTU 1
    l0_only = (200 & 0xFFFF) | (-14 & 0xFFFF) << 16 | 2 << 64 | 1 << 72 | 1 << 75
    check("concealed L0 region", outputs[64 + 36][0], l0_only)
    check("concealed intra region", outputs[64 + 40][0], 1 << 72 | 1 << 75)
    both = l0_only | ((-20 & 0xFFFF) << 32) | (1 << 48) | 5 << 68 | 1 << 73
    check("concealed both lists", outputs[64 + 44][0], both)
    check("concealed flag", outputs[64 + 36][4], 1)
    check("motion entry of region 9", motion[16 + 9], (0x2000_0100 + 16 * 9, l0_only & MASK_75 | 3 << 75))
    check("sop on CTU 0 area 0", [o[3] for o in outputs].count(1), 1)

    print(f"self-test {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Alness-SIB reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--case", help="directory holding model_config, model_coloc and model_in")
    parser.add_argument("--output", help="directory for model_out.hex and model_motion.hex")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if arguments.case and arguments.output:
        os.makedirs(arguments.output, exist_ok=True)
        outputs, beats, counters = run_case(arguments.case, arguments.output)
        print(f"model: {outputs} output records, {beats} motion beats, {counters}")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
