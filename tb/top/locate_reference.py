#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

LENGTH = 20
COMPLEMENT = str.maketrans("ACGT", "TGCA")


def reverse_complement(bases):
    return bases.translate(COMPLEMENT)[::-1]


# REFERENCE
class Reference:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.sequences = []          # lists of segments, joined by N runs
        self.kmers = None

    def bases(self, count):
        return "".join(self.random.choice("ACGT") for _ in range(count))

    def fresh_kmer(self):
        # A pattern whose reverse complement is far from itself, so no strand can hold both.
        while True:
            kmer = self.bases(LENGTH)
            if sum(a != b for a, b in zip(kmer, reverse_complement(kmer))) > 4:
                return kmer

    # Segments of both strands in text order, each with its text position.
    def text_segments(self):
        forward = [segment for sequence in self.sequences for segment in sequence]
        reverse = [reverse_complement(segment) for segment in reversed(forward)]
        placed, position = [], 0
        for segment in forward + reverse:
            placed.append((position, segment))
            position += len(segment) + 1
        return placed, position

    def count(self):
        self.kmers = {}
        for start, segment in self.text_segments()[0]:
            for offset in range(len(segment) - LENGTH + 1):
                kmer = segment[offset:offset + LENGTH]
                self.kmers.setdefault(kmer, []).append(start + offset)

    def occurrences(self, kmer):
        return len(self.kmers.get(kmer, ()))

    def fasta(self):
        lines = []
        for number, sequence in enumerate(self.sequences):
            body = ("N" * 7).join(sequence)
            lines.append(f">locate_{number}")
            lines += [body[i:i + 70] for i in range(0, len(body), 70)]
        return "\n".join(lines) + "\n"


def variants_of(seed_kmer, position, base):
    return seed_kmer[:position] + base + seed_kmer[position + 1:]


def neighbours(kmer):
    for position in range(LENGTH):
        for base in "ACGT":
            if base != kmer[position]:
                yield position, base, variants_of(kmer, position, base)


# FEATURES
# Exact patterns placed k times on the forward strand, and one-mismatch seeds absent from the text
# whose variants are placed as listed: (seed position, copies). Positions below 10 are found by
# case A, the others by case B.
EXACT_COPIES = {"exact_3": 3, "exact_8": 8, "exact_9": 9}
MISMATCH_PLANS = {
    "mismatch_8": [(1, 1), (4, 1), (6, 1), (9, 1), (10, 1), (13, 1), (16, 1), (19, 1)],
    "mismatch_3": [(3, 2), (15, 1)],
    "mismatch_6": [(5, 3), (12, 3)],
    "mismatch_10": [(2, 2), (7, 2), (11, 2), (14, 2), (18, 2)],
}


def build(seed):
    reference = Reference(seed)
    rng = reference.random
    features = {}

    # Walk sequence: one long segment from text position 0, then short segments after N runs
    # whose starts are not multiples of 16.
    walk_segments = [reference.bases(400)]
    for length in (61, 75, 90, 47, 83):
        walk_segments.append(reference.bases(length))
    reference.sequences.append(walk_segments)

    # Feature sequences: background with the placed copies, each between fresh flanks
    inserts = []
    for name, copies in EXACT_COPIES.items():
        kmer = reference.fresh_kmer()
        features[name] = kmer
        inserts += [kmer] * copies
    for name, plan in MISMATCH_PLANS.items():
        kmer = reference.fresh_kmer()
        features[name] = kmer
        for position, copies in plan:
            base = rng.choice([b for b in "ACGT" if b != kmer[position]])
            inserts += [variants_of(kmer, position, base)] * copies
    rng.shuffle(inserts)
    for half in (inserts[: len(inserts) // 2], inserts[len(inserts) // 2:]):
        parts = [reference.bases(60)]
        for kmer in half:
            parts += [kmer, reference.bases(rng.randint(30, 70))]
        reference.sequences.append(["".join(parts)])

    reference.count()
    verify(reference, features)
    return reference, features


# The text must hold each feature exactly as planned, counted on both strands.
def verify(reference, features):
    problems = []
    for name, copies in EXACT_COPIES.items():
        found = reference.occurrences(features[name])
        if found != copies:
            problems.append(f"{name}: {found} occurrences, {copies} planned")
    for name, plan in MISMATCH_PLANS.items():
        kmer = features[name]
        if reference.occurrences(kmer):
            problems.append(f"{name}: the seed itself occurs")
        found = {position: reference.occurrences(variant)
                 for position, _, variant in neighbours(kmer) if reference.occurrences(variant)}
        planned = dict(plan)
        if found != planned:
            problems.append(f"{name}: variants {sorted(found.items())}, planned {sorted(planned.items())}")
    if problems:
        sys.exit("locate_reference: " + "; ".join(problems))


# READS
def background_reads(reference, count, length=150, substitution=True):
    rng = reference.random
    segments = [s for _, s in reference.text_segments()[0] if len(s) >= length]
    reads = []
    while len(reads) < count:
        segment = rng.choice(segments)
        start = rng.randrange(len(segment) - length + 1)
        read = list(segment[start:start + length])
        if substitution:
            where = rng.randrange(length)
            read[where] = rng.choice([b for b in "ACGT" if b != read[where]])
        reads.append("".join(read))
    return reads


def walk_reads(reference):
    placed, _ = reference.text_segments()
    first_start, first = placed[0]
    assert first_start == 0
    reads = [first[1:151]]      # seeds at text positions 1, 11, ..., 131, so 31 and 111 walk 15 steps
    for start, segment in placed[1:len(reference.sequences[0])]:
        if start % 16 == 0:
            continue
        room = 15 - start % 16     # steps back to the segment start with no multiple of 16 on the way
        for offset in sorted({0, 1, room} & set(range(room + 1))):
            reads.append(segment[offset:offset + LENGTH])
    return reads


def batch(reads):
    return ["batch"] + [f"read {r}" for r in reads] + ["end"]


def scripts(reference, features):
    exact = [features[name] for name in EXACT_COPIES]
    mismatch = [features[name] for name in MISMATCH_PLANS]
    unique = background_reads(reference, 4, substitution=False)
    noisy = background_reads(reference, 4)

    text = {}
    text["exact"] = ["budget 5", "locate 1"] + batch(exact + [unique[0][:40]] + noisy[:2]) + \
        ["budget 8"] + batch(exact + unique[1:3])
    text["variants"] = ["budget 5", "locate 1"] + batch(mismatch + noisy[:2]) + \
        ["budget 8"] + batch(mismatch + noisy[2:4])
    shown = [features["exact_3"], features["mismatch_8"], features["mismatch_10"]]
    text["refused"] = ["# refused, B is 4", "locate 1"] + batch(shown) + ["budget 5", "locate 1"] + batch(shown) + \
        ["# refused, locate is set", "budget 4"] + batch(shown)
    text["walks"] = ["budget 5", "locate 1"] + batch(walk_reads(reference))
    text["bank_reset"] = ["budget 5", "locate 1"]
    for _ in range(8):
        text["bank_reset"] += batch(background_reads(reference, 5) + [features["exact_8"]])
    mixed = exact[:2] + mismatch[:2] + noisy[:1]
    text["switch"] = ["budget 5"] + batch(mixed) + ["locate 1"] + batch(mixed) + ["locate 0"] + batch(mixed) + \
        ["budget 8", "locate 1"] + batch(mixed) + ["locate 0", "budget 4"] + batch(mixed)
    text["index_error"] = ["budget 5", "locate 1"]
    for _ in range(3):
        text["index_error"] += batch(background_reads(reference, 4) + exact[:2])
    text["index_error"] += batch(walk_reads(reference))
    text["clear"] = batch(exact + mismatch + noisy[:2]) + ["budget 8"] + batch(exact + mismatch) + \
        ["mismatch 0"] + batch(exact + mismatch + unique[:1])
    return text


# DAMAGED INDEX
# Clearing every sample mark of some rows makes walks run past the samples they should end at, so
# some end with an index error, at the 15-step limit or at a segment start left unmarked. R is left
# alone, so the other walks still read the right samples.
def damage(folder, every):
    folder = Path(folder)
    rows = next(int(line.split()[1]) for line in (folder / "index" / "params.txt").read_text().splitlines()
                if line.startswith("rows "))
    cleared = 0
    for row in range(1, rows, every):
        with open(folder / "index" / f"bank{row % 4}.bin", "r+b") as image:
            for word in range(8, 14):
                address = (row // 4 * 26 + word) * 8
                image.seek(address)
                value = int.from_bytes(image.read(8), "little")
                mask = 0xFFF << 24 if word < 13 else 0xF << 24
                cleared += bin(value & mask).count("1")
                image.seek(address)
                image.write((value & ~mask).to_bytes(8, "little"))
    return f"marks cleared in rows 1 to {rows - 1} in steps of {every}: {cleared}"


# CHECKS ON THE MODEL'S OUTPUT
# Each feature must show in the model's own files for its case, so an input that stops showing it
# fails the case.
class ModelCase:
    def __init__(self, folder):
        folder = Path(folder)
        self.batches = []           # settings latched into each batch
        self.refusals = []          # (line, reason)
        self.has_locate_line = False
        self.read_script(folder / "script.txt")
        self.seeds = self.read_seeds(folder / "seeds.txt")
        self.headers = self.read_expected(folder / "expected.txt")

    # Script, with the register rules of the model and the device
    def read_script(self, path):
        registers = {"length": 20, "stride": 10, "budget": 4, "mismatch": 1, "locate": 0}
        for line in path.read_text().splitlines():
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            command = fields[0]
            if command in registers:
                value = int(fields[1])
                self.has_locate_line |= command == "locate"
                if command == "budget" and registers["locate"] and value < 5:
                    self.refusals.append((line, "budget with locate set"))
                elif command == "locate" and value == 1 and registers["budget"] < 5:
                    self.refusals.append((line, "locate with B below 5"))
                elif command == "budget" and not 1 <= value <= 8:
                    self.refusals.append((line, "out of range"))
                else:
                    registers[command] = value
            elif command == "batch":
                self.batches.append(dict(registers))

    @staticmethod
    def read_seeds(path):
        seeds = []
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields[0] == "seed":
                batch, read, index, status, lo, hi, found = map(int, fields[1:8])
                seeds.append({"batch": batch, "read": read, "index": index, "status": status, "lo": lo, "hi": hi,
                              "found": found, "variants": [], "positions": [], "errors": []})
            elif fields[0] == "variant":
                seeds[-1]["variants"].append(tuple(map(int, fields[1:6])))
            elif fields[0] == "position" and fields[2] == "error":
                seeds[-1]["errors"].append(int(fields[3]))
            elif fields[0] == "position":
                rank, position, steps = map(int, fields[1:4])
                seeds[-1]["positions"].append((rank, position, steps))
            else:
                raise SystemExit(f"{path}: cannot read '{line}'")
        return seeds

    # Header fields of every seed in expected.txt, by (batch, read, seed)
    @staticmethod
    def read_expected(path):
        headers = {}
        batch, skip = -1, 0
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields[0] == "batch":
                batch = int(fields[1])
                continue
            if skip:
                skip -= 1
                continue
            record = int(fields[0], 16)
            following = record >> 67 & 7
            headers[(batch, record >> 56 & 0xFF, record >> 48 & 0xFF)] = {
                "located": record >> 70, "following": following, "status": record >> 64 & 7}
            skip = following
        return headers

    def header(self, seed):
        return self.headers[(seed["batch"], seed["read"], seed["index"])]

    def budget(self, seed):
        return self.batches[seed["batch"]]["budget"]

    def located(self, seed, kind):
        positions = len(seed["positions"])
        per_record = 3 if kind == 1 else 2
        header = self.header(seed)
        return positions > 0 and header["located"] == kind and header["following"] == -(-positions // per_record)


def exact_counts(case):
    missing = []
    for count in (1, 3, 8, 9):
        seeds = [s for s in case.seeds if s["status"] == 0 and s["hi"] - s["lo"] == count and
                 case.batches[s["batch"]]["locate"]]
        if count <= 8:
            seeds = [s for s in seeds if len(s["positions"]) == count and case.located(s, 1)]
        else:
            seeds = [s for s in seeds if not s["positions"] and case.header(s)["located"] == 0]
        if not seeds:
            missing.append(f"an exact seed of {count} occurrences {'located' if count <= 8 else 'not located'}")
    return missing


def mismatch_seeds(case, test):
    budgets = {case.budget(s) for s in case.seeds if s["status"] == 1 and case.located(s, 2) and test(s)}
    return budgets >= {5, 8}


def eight_variants(case):
    def test(seed):
        cases = {v[0] for v in seed["variants"]}
        return seed["found"] == 8 and all(v[4] - v[3] == 1 for v in seed["variants"]) and cases == {0, 1} \
            and len(seed["positions"]) == 8
    return [] if mismatch_seeds(case, test) else ["a located one-mismatch seed of eight one-occurrence variants "
                                                  "of both cases at B = 5 and at B = 8"]


def odd_even(case):
    missing = []
    for name, parity in (("odd", 1), ("even", 0)):
        def test(seed):
            return seed["found"] >= 2 and len(seed["positions"]) >= 3 and len(seed["positions"]) % 2 == parity
        if not mismatch_seeds(case, test):
            missing.append(f"a located one-mismatch seed of two or more variants and an {name} number of positions "
                           "at B = 5 and at B = 8")
    return missing


def locate_shown(case):
    missing = []
    for number, settings in enumerate(case.batches):
        located = any(case.header(s)["located"] for s in case.seeds if s["batch"] == number)
        if located != bool(settings["locate"]):
            missing.append(f"batch {number} with locate {settings['locate']} and located seeds {located}")
    return missing


def budget_shown(case):
    missing = []
    for number, settings in enumerate(case.batches):
        seeds = [s for s in case.seeds if s["batch"] == number]
        budget = settings["budget"]
        if not any(s["status"] == 1 and case.header(s)["located"] == 0 and s["found"] >= budget and
                   case.header(s)["following"] == budget - 1 for s in seeds):
            missing.append(f"batch {number}: no unlocated seed with B - 1 = {budget - 1} variant records")
    return missing


def refusals(case):
    reasons = {reason for _, reason in case.refusals}
    missing = [f"a refused write ({reason})" for reason in ("locate with B below 5", "budget with locate set")
               if reason not in reasons]
    if {b["locate"] for b in case.batches} != {0, 1}:
        missing.append("batches with locate clear and set")
    return missing + locate_shown(case) + budget_shown(case)


def switch(case):
    changes = sum(a["locate"] != b["locate"] for a, b in zip(case.batches, case.batches[1:]))
    missing = [] if changes >= 3 else [f"locate switched {changes} times between batches, 3 wanted"]
    return missing + locate_shown(case)


def positions(case):
    return [p for s in case.seeds for p in s["positions"]]


def long_walk(case):
    return [] if any(steps == 15 for _, _, steps in positions(case)) else ["a walk of 15 steps"]


def segment_start_walk(case):
    return [] if any((p - steps) % 16 for _, p, steps in positions(case)) else \
        ["a walk that ends at a sample p - k that is not a multiple of 16"]


def position_one(case):
    return [] if any(p == 1 for _, p, _ in positions(case)) else ["an occurrence at text position 1"]


def many_walks(case):
    few = [b for b in range(len(case.batches)) if sum(len(s["positions"]) for s in case.seeds if s["batch"] == b) < 40]
    return [f"at least 40 walks in every batch, batches {few} have fewer"] if few or not case.batches else []


def index_errors(case):
    missing = []
    if not any(s["status"] == 5 and case.header(s)["status"] == 5 for s in case.seeds):
        missing.append("a seed that ends with an index error")
    steps = {k for s in case.seeds for k in s["errors"]}
    if 15 not in steps or not steps - {15}:
        missing.append("walk errors at the 15-step limit and before it (a code 20 or a separator step)")
    if not positions(case):
        missing.append("a located seed beside them")
    return missing


def no_locate(case):
    missing = []
    if case.has_locate_line:
        missing.append("a script without a locate line")
    if positions(case) or any(h["located"] for h in case.headers.values()):
        missing.append("no located seed")
    return missing


FEATURES = {f.__name__: f for f in (exact_counts, eight_variants, odd_even, refusals, switch, long_walk,
                                     segment_start_walk, position_one, many_walks, index_errors, no_locate)}


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="reference.fa and one script per case")
    write.add_argument("--out", required=True)
    write.add_argument("--seed", type=int, default=31)
    check = commands.add_parser("check", help="features that the model's output must show")
    check.add_argument("case", help="case folder with script.txt, seeds.txt and expected.txt")
    check.add_argument("features", nargs="+", choices=sorted(FEATURES))
    broken = commands.add_parser("damage", help="clear the sample marks of some rows of a case's index")
    broken.add_argument("case")
    broken.add_argument("--every", type=int, default=3)
    args = parser.parse_args()

    if args.command == "damage":
        print(damage(args.case, args.every))
        return
    if args.command == "write":
        reference, features = build(args.seed)
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "reference.fa").write_text(reference.fasta())
        for name, lines in scripts(reference, features).items():
            (out / f"{name}.txt").write_text("\n".join(lines) + "\n")
        return

    case = ModelCase(args.case)
    missing = [m for feature in args.features for m in FEATURES[feature](case)]
    for line in missing:
        print(f"{args.case}: missing {line}")
    if missing:
        sys.exit(1)
    print(f"{args.case}: shows {', '.join(args.features)}")


if __name__ == "__main__":
    main()
