#!/usr/bin/env python3
import argparse
import random
import sys
from collections import defaultdict

LENGTH = 20
COMPLEMENT = str.maketrans("ACGT", "TGCA")
SETTINGS = ["length 20", "stride 10", "mismatch 1"]


def reverse_complement(bases):
    return bases.translate(COMPLEMENT)[::-1]


def read_fasta(path):
    sequences = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith(">"):
                sequences.append([])
            elif line:
                sequences[-1].append(line)
    return ["".join(lines) for lines in sequences]


def batches(reads, size):
    lines = []
    for start in range(0, len(reads), size):
        lines += ["batch"] + [f"read {read}" for read in reads[start:start + size]] + ["end"]
    return lines


def write_script(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# PLANTED REFERENCE
# Exact patterns placed k times on the forward strand, and one-mismatch seeds absent from the text
# whose variants are placed as listed: (seed position, copies). Positions below 10 are found by
# case A, the others by case B. The last plan has nine occurrences, one more than locate takes.
EXACT_COPIES = [2, 3, 4, 5, 6, 7, 8, 9]
MISMATCH_PLANS = [
    [(3, 1), (15, 1)],
    [(2, 2), (9, 1), (17, 1)],
    [(1, 1), (6, 1), (12, 2), (18, 1)],
    [(1, 1), (4, 1), (6, 1), (9, 1), (10, 1), (13, 1), (16, 1), (19, 1)],
    [(5, 5), (14, 4)],
]


class Planted:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.exact = []
        self.mismatch = []
        self.sequences = []
        self.walks = None       # the two-occurrence pattern whose walks take 7 steps and none

    def bases(self, count):
        return "".join(self.random.choice("ACGT") for _ in range(count))

    def fresh(self):
        while True:
            kmer = self.bases(LENGTH)
            if sum(a != b for a, b in zip(kmer, reverse_complement(kmer))) > 4:
                return kmer

    def build(self):
        inserts = []
        for copies in EXACT_COPIES:
            kmer = self.fresh()
            self.exact.append((kmer, copies))
            inserts += [kmer] * copies
        for plan in MISMATCH_PLANS:
            kmer = self.fresh()
            self.mismatch.append((kmer, plan))
            for position, copies in plan:
                base = self.random.choice([b for b in "ACGT" if b != kmer[position]])
                inserts += [kmer[:position] + base + kmer[position + 1:]] * copies
        self.random.shuffle(inserts)
        half = len(inserts) // 2
        for part in (inserts[:half], inserts[half:]):
            pieces = [self.bases(3000)]
            for kmer in part:
                pieces += [kmer, self.bases(self.random.randint(40, 90))]
            pieces.append(self.bases(3000))
            self.sequences.append("".join(pieces))

        # The first sequence starts at text position 0. One copy of the walked pattern is placed at
        # a position of 7 mod 16 and followed by A, so it is the interval's low bound and walks 7
        # steps back to a sample. The other is placed at a multiple of 16 and followed by T, so
        # its first step is marked.
        kmer = self.fresh()
        text = self.sequences[0]
        first = len(text) + (7 - len(text)) % 16 + 160
        second = first + 9 + 160
        text += self.bases(first - len(text)) + kmer + "A"
        text += self.bases(second - len(text)) + kmer + "T" + self.bases(500)
        self.sequences[0] = text
        self.exact.append((kmer, 2))
        self.walks = (kmer, first, second)

    def check(self):
        counts = defaultdict(int)
        for sequence in self.sequences:
            for strand in (sequence, reverse_complement(sequence)):
                for start in range(len(strand) - LENGTH + 1):
                    counts[strand[start:start + LENGTH]] += 1
        problems = []
        for kmer, copies in self.exact:
            if counts[kmer] != copies:
                problems.append(f"{kmer}: {counts[kmer]} occurrences, {copies} planned")
        for kmer, plan in self.mismatch:
            found = {}
            for position in range(LENGTH):
                for base in "ACGT":
                    variant = kmer[:position] + base + kmer[position + 1:]
                    if base != kmer[position] and counts[variant]:
                        found[position] = found.get(position, 0) + counts[variant]
            if counts[kmer] or found != dict(plan):
                problems.append(f"{kmer}: variants {sorted(found.items())}, planned {plan}")
        if problems:
            sys.exit("walk_cases: " + "; ".join(problems))

    def fasta(self):
        lines = []
        for number, sequence in enumerate(self.sequences):
            lines.append(f">planted_{number}")
            lines += [sequence[i:i + 70] for i in range(0, len(sequence), 70)]
        return "\n".join(lines) + "\n"


def planted(args):
    reference = Planted(args.seed)
    reference.build()
    reference.check()
    with open(args.out, "w") as handle:
        handle.write(reference.fasta())

    # Each planted seed as a read of its own, three times at B = 5 and twice at B = 8, with
    # background reads between them.
    seeds = [kmer for kmer, _ in reference.exact] + [kmer for kmer, _ in reference.mismatch]
    background = []
    for _ in range(24):
        sequence = reference.random.choice(reference.sequences)
        start = reference.random.randrange(len(sequence) - 150)
        read = list(sequence[start:start + 150])
        where = reference.random.randrange(150)
        read[where] = reference.random.choice([b for b in "ACGT" if b != read[where]])
        background.append("".join(read))
    first = seeds * 3 + background[:12]
    second = seeds * 2 + background[12:]
    reference.random.shuffle(first)
    reference.random.shuffle(second)
    write_script(args.script, SETTINGS + ["budget 5", "locate 1"] + batches(first, 40)
                 + ["budget 8"] + batches(second, 40))


# The model's seeds.txt must show the two walks of the walked pattern: rank 0 at the first copy
# after 7 steps, then rank 1 at the second after none.
def check(args):
    reference = Planted(args.seed)
    reference.build()
    _, first, second = reference.walks
    expected = [f"position 0 {first} 7", f"position 1 {second} 0"]
    with open(args.seeds) as handle:
        lines = [line.strip() for line in handle]
    found = sum(lines[i:i + 2] == expected for i in range(len(lines) - 1))
    if found == 0:
        sys.exit(f"walk_cases: no seed in {args.seeds} walks {first} in 7 steps and then {second} in none")
    print(f"{found} seeds walk text position {first} in 7 steps and then {second} in none")


# FIRST STEPS AT ONE BANK
# Candidates are every 20-mer of the reference's forward strands, each as a read of its own. The
# model's trace of their search then gives every lookup with its bank and words.
def candidates(args):
    reads = []
    for sequence in read_fasta(args.reference):
        for start in range(len(sequence) - LENGTH + 1):
            kmer = sequence[start:start + LENGTH]
            if "N" not in kmer:
                reads.append(kmer)
    write_script(args.out, SETTINGS + ["budget 5", "locate 1"] + batches(reads, 255))


def trace_lookups(path):
    seeds = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            label = tuple(int(field) for field in fields[:3])
            bank = int(fields[fields.index("bank") + 1])
            words = bin(int(fields[fields.index("counts") + 1], 16)).count("1") + int(fields[fields.index("symbols") + 1])
            first = fields[3:5] == ["walk", "first"]
            seeds[label].append((bank, words, first))
    return seeds


def script_reads(path):
    batch, reads = -1, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "batch":
                batch, read = batch + 1, 0
            elif fields and fields[0] == "read":
                reads[(batch, read, 0)] = fields[1]
                read += 1
    return reads


# A seed is kept when every lookup it sends to the bank is one walk first step of 26 words (long)
# or of 24 words (short), so the bank's return queue holds only such records. Four long seeds to
# one short one put 76 words in three records (26, 26 and 24) often enough for two more long
# first steps to be picked on one room flag with 52 words free.
def first_steps(args):
    reads = script_reads(args.candidates)
    kept = {26: [], 24: []}
    for label, lookups in trace_lookups(args.trace).items():
        at_bank = [(words, first) for bank, words, first in lookups if bank == args.bank]
        if len(at_bank) == 1 and at_bank[0][1] and at_bank[0][0] in kept:
            kept[at_bank[0][0]].append(reads[label])
    if len(kept[26]) < 4 or len(kept[24]) < 4:
        sys.exit(f"walk_cases: {len(kept[26])} long and {len(kept[24])} short seeds for bank {args.bank}")
    rng = random.Random(args.seed)
    chosen = [rng.choice(kept[26]) if rng.randrange(5) else rng.choice(kept[24]) for _ in range(args.seeds)]
    write_script(args.out, SETTINGS + ["budget 5", "locate 1"] + batches(chosen, 200))
    print(f"{len(kept[26])} long and {len(kept[24])} short seeds for bank {args.bank}, {args.seeds} chosen")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("planted")
    command.add_argument("--out", required=True)
    command.add_argument("--script", required=True)
    command.add_argument("--seed", type=int, default=41)
    command.set_defaults(run=planted)
    command = commands.add_parser("check")
    command.add_argument("--seeds", required=True)
    command.add_argument("--seed", type=int, default=41)
    command.set_defaults(run=check)
    command = commands.add_parser("candidates")
    command.add_argument("--reference", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=candidates)
    command = commands.add_parser("first-steps")
    command.add_argument("--candidates", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--bank", type=int, required=True)
    command.add_argument("--seeds", type=int, default=400)
    command.add_argument("--seed", type=int, default=43)
    command.add_argument("--out", required=True)
    command.set_defaults(run=first_steps)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
