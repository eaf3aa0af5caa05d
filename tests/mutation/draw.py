#!/usr/bin/env python3
import argparse
import csv
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("mutants.tsv")
FIELDS = ["id", "file", "number", "operator", "line", "mutated", "check"]

# OPERATORS
# Each entry is (name, pattern, replacement); a line is eligible when the pattern matches.
OPERATORS = [
    ("eq-to-ne", r"==", "!="),
    ("ne-to-eq", r"!=", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("one-to-zero", r"1'b1", "1'b0"),
    ("zero-to-one", r"1'b0", "1'b1"),
    ("plus-one-to-minus-one", r"\+ 1\b", "- 1"),
    ("less-to-less-equal", r"(?<![<=])<(?![<=])", "<="),
    ("greater-equal-to-greater", r">=", ">"),
    ("plus-to-minus", r"(?<= )\+(?= )", "-"),
    ("lvcmos25-to-lvcmos33", r"LVCMOS25", "LVCMOS33"),
    ("lvcmos33-to-lvcmos25", r"LVCMOS33", "LVCMOS25"),
    ("site-to-next-row", r'SITE "([A-Z]+)(\d+)"', None),
]

# Files that may be drawn from, with the check that must catch a fault in them.
TARGETS = {
    "rtl/search/rank_unit.sv": "rank-test",
    "rtl/ingest/seed_cutter.sv": "feed-test",
    "rtl/collect/collector.sv": "feed-test",
    "constraints/seedacc.lpf": "pin-check",
    "rtl/search/search_lane.sv": "search-locate-test",
    "rtl/host/host_registers.sv": "host-test",
}

# SCOPES
# A file listed here is drawn only from its named sections (from a capitals comment to the next)
# and from lines elsewhere whose code names one of its identifiers. The lane's scope is its walk
# and locate logic, the register map's scope its locate registers.
SCOPES = {
    "rtl/search/search_lane.sv": (
        ["WALK JUDGEMENT"],
        re.compile(r"\w*(walk|locate|position_|interval|variants_done)\w*", re.IGNORECASE),
    ),
    "rtl/host/host_registers.sv": (
        [],
        re.compile(r"\b(locate_enable|LOCATE_BUDGET|index_errors?|INDEX_ERRORS|DEVICE_ID|FROM_ID)\b"),
    ),
}
SECTION = re.compile(r"^\s*// ([A-Z][A-Z0-9 ,/&-]*)$")


def scoped_lines(path, lines):
    scope = SCOPES.get(path)
    if scope is None:
        return set(range(1, len(lines) + 1))
    sections, identifiers = scope
    starts = [(number, match.group(1)) for number, text in enumerate(lines, 1)
              if (match := SECTION.match(text))]
    names = [name for _, name in starts]
    chosen = set()
    for wanted in sections:
        if names.count(wanted) != 1:
            sys.exit(f"{path}: section {wanted} found {names.count(wanted)} times")
        index = names.index(wanted)
        end = starts[index + 1][0] if index + 1 < len(starts) else len(lines) + 1
        chosen.update(range(starts[index][0], end))
    for number, text in enumerate(lines, 1):
        if identifiers.search(text.split("//")[0]):
            chosen.add(number)
    if not chosen:
        sys.exit(f"{path}: its scope holds no line")
    return chosen


def eligible_lines(path):
    lines = (ROOT / path).read_text().splitlines()
    scope = scoped_lines(path, lines)
    icarus = False
    for number, text in enumerate(lines, 1):
        # Lines that only Icarus reads are never compiled by the checks, and a line that occurs
        # twice cannot be told apart when the mutant is applied.
        directive = text.strip()
        if directive == "`ifdef __ICARUS__":
            icarus = True
        elif directive in ("`else", "`endif"):
            icarus = False
        if icarus or number not in scope or lines.count(text) != 1:
            continue
        code = text.split("//")[0] if path.endswith(".sv") else text
        if path.endswith(".lpf") and (text.lstrip().startswith("#") or "LOCATE" not in text and "IOBUF" not in text):
            continue
        if not code.strip():
            continue
        ops = [op for op in OPERATORS if re.search(op[1], code)]
        if ops:
            yield number, text, ops


def mutate(text, operator):
    name, pattern, replacement = operator
    if replacement is None:
        match = re.search(pattern, text)
        site = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
        return text[:match.start()] + site + text[match.end():]
    return re.sub(pattern, replacement, text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=20261220)
    parser.add_argument("--count", type=int, default=1, help="rows to draw per target file")
    parser.add_argument("files", nargs="*", help="target files to draw from (default: all)")
    args = parser.parse_args()

    rows = []
    if TABLE.exists():
        with TABLE.open() as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    taken = {(row["file"], row["line"]) for row in rows}
    # Later draws only add rows; a new seed offset keeps them from repeating earlier ones.

    rng = random.Random(args.seed + len(rows))
    # Identifiers are never reused, since a row whose line is gone leaves the table.
    next_id = max((int(row["id"][1:]) for row in rows), default=0) + 1
    for path in args.files or sorted(TARGETS):
        if path not in TARGETS:
            sys.exit(f"{path} is not a mutation target")
        candidates = [c for c in eligible_lines(path) if (path, c[1]) not in taken]
        for _ in range(args.count):
            if not candidates:
                sys.exit(f"{path}: no eligible line left")
            number, text, ops = candidates.pop(rng.randrange(len(candidates)))
            operator = ops[rng.randrange(len(ops))]
            rows.append({
                "id": f"m{next_id:02d}",
                "file": path,
                "number": str(number),
                "operator": operator[0],
                "line": text,
                "mutated": mutate(text, operator),
                "check": TARGETS[path],
            })
            taken.add((path, text))
            next_id += 1

    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
