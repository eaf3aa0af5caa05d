#!/usr/bin/env python3
import sys
from pathlib import Path

ROW_WORDS = 26
MARK_WORDS = range(8, 14)


# Walks that pass a row without marks go on past their sample, and those with no other sample
# within 15 steps end in an index error. R is kept, so every other walk reads the right sample.
def clear_marks(index, every):
    rows = None
    for line in (index / "params.txt").read_text().splitlines():
        if line.startswith("rows "):
            rows = int(line.split()[1])
    if rows is None:
        sys.exit(f"{index}/params.txt has no rows line")

    cleared = 0
    for row in range(1, rows, every):
        with open(index / f"bank{row % 4}.bin", "r+b") as image:
            for word in MARK_WORDS:
                address = 8 * ((row // 4) * ROW_WORDS + word)
                image.seek(address)
                value = int.from_bytes(image.read(8), "little")
                marks = (0xFFF if word < 13 else 0xF) << 24
                cleared += bin(value & marks).count("1")
                image.seek(address)
                image.write((value & ~marks).to_bytes(8, "little"))
    if cleared == 0:
        sys.exit(f"no mark set in the rows of {index}")
    print(f"{cleared} marks cleared in rows 1, {1 + every}, {1 + 2 * every} and on")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: clear_marks.py INDEX_DIR EVERY")
    clear_marks(Path(sys.argv[1]), int(sys.argv[2]))
