#!/usr/bin/env python3
import sys

CODES = {"A": 0, "C": 1, "G": 2, "T": 3}
STATUS_AMBIGUOUS = 3
LOCATE_BUDGET = 5


def pack(bases):
    value = 0
    for i, base in enumerate(bases):
        value |= base << (2 * i)
    return value


def main(script_path, expected_path, out_path):
    with open(expected_path) as handle:
        batches = []
        for line in handle:
            fields = line.split()
            if fields[0] == "batch":
                batches.append([])
            else:
                batches[-1].append(int(fields[0], 16))

    settings = {"length": 20, "stride": 10, "budget": 4, "mismatch": 1, "locate": 0}
    limits = {"length": (14, 32), "stride": (1, 255), "budget": (1, 8), "mismatch": (0, 1), "locate": (0, 1)}
    latched = None
    reads = []
    batch = 0
    seeds = 0
    with open(script_path) as handle, open(out_path, "w") as out:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] in settings:
                value = int(fields[1])
                low, high = limits[fields[0]]
                # A write that would leave locate set with a budget below 5 is refused.
                refused = (fields[0] == "budget" and settings["locate"] and value < LOCATE_BUDGET) or \
                          (fields[0] == "locate" and value == 1 and settings["budget"] < LOCATE_BUDGET)
                if low <= value <= high and not refused:
                    settings[fields[0]] = value
            elif fields[0] == "batch":
                latched = dict(settings)
                reads = []
            elif fields[0] == "read":
                reads.append(fields[1])
            elif fields[0] == "end":
                records = batches[batch]
                cursor = 0
                length = latched["length"]
                for read_number, bases in enumerate(reads):
                    count = (len(bases) - length) // latched["stride"] + 1 if len(bases) >= length else 0
                    for seed_number in range(count):
                        text = bases[seed_number * latched["stride"]:][:length]
                        header = records[cursor]
                        following = (header >> 67) & 7
                        variants = records[cursor + 1:cursor + 1 + following]
                        cursor += 1 + following
                        if (header >> 64) & 7 == STATUS_AMBIGUOUS:
                            continue
                        forward = [CODES[b] for b in text]
                        reverse = [3 - b for b in reversed(forward)]
                        out.write("seed %016x %016x %d %d %d %d %d %d %018x %d%s\n" % (
                            pack(forward), pack(reverse), length, latched["budget"], latched["mismatch"],
                            latched["locate"], seed_number, read_number, header, len(variants),
                            "".join(" %018x" % v for v in variants)))
                        seeds += 1
                if cursor != len(records):
                    sys.exit("batch %d: %d records left over" % (batch, len(records) - cursor))
                batch += 1
    if seeds == 0:
        sys.exit("no searchable seed in " + script_path)
    print("%d seeds" % seeds)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: lane_stimulus.py SCRIPT EXPECTED OUT")
    main(*sys.argv[1:])
