#!/usr/bin/env python3
"""Vector sets of release 1.3 against those of release 1.2: only bit 58 of
code block 0's word may differ, and it must be set there."""

import argparse
import sys
from pathlib import Path

SYMBOLS = 14
LDPC_WORDS_PER_SYMBOL = 32
LDPC_CB = 2
FIRST_CB_BIT = 58
LDPC_FILE = "expect_ldpc.memh"
SET_FILES = ("count.memh", "settings.memh", "grants.memh", "expect_info.memh", "expect_dmap.memh",
             "expect_dscr.memh", LDPC_FILE, "expect_ldpc_count.memh")
SHOWN_FAULTS = 5


class Unreadable(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def set_names(root):
    if not root.is_dir():
        raise Unreadable(f"no vector folder {root}")
    names = {path.name for path in root.iterdir() if path.is_dir()}
    if not names:
        raise Unreadable(f"no vector set in {root}")
    return names


def read_words(path):
    """Values of a memh file, which may hold // comment lines only."""
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("//"):
            continue
        try:
            words.append(int(line, 16))
        except ValueError:
            raise Unreadable(f"{path}:{number}: not a hex word: {line!r}") from None
    return words


def first_code_blocks(grants, counts, words):
    """Index of code block 0's word of every grant that has one, by grant."""
    if len(counts) != SYMBOLS * grants:
        raise Unreadable(f"{len(counts)} LDPC counts for {grants} grants")
    if len(words) != SYMBOLS * grants * LDPC_WORDS_PER_SYMBOL:
        raise Unreadable(f"{len(words)} LDPC words for {grants} grants")
    found = {}
    for grant in range(grants):
        for symbol in range(SYMBOLS):
            burst = SYMBOLS * grant + symbol
            for k in range(counts[burst]):
                index = burst * LDPC_WORDS_PER_SYMBOL + k
                if words[index] >> 62 == LDPC_CB and grant not in found:
                    found[grant] = index
    return found


def place(index):
    burst, k = divmod(index, LDPC_WORDS_PER_SYMBOL)
    return f"grant {burst // SYMBOLS} symbol {burst % SYMBOLS} word {k}"


def compare_ldpc(reference, checked, faults):
    """Changed LDPC words of one set; every other difference goes to faults."""
    grants = read_words(reference / "count.memh")
    counts = read_words(reference / "expect_ldpc_count.memh")
    before = read_words(reference / LDPC_FILE)
    after = read_words(checked / LDPC_FILE)
    if len(grants) != 1:
        raise Unreadable(f"{reference / 'count.memh'} holds {len(grants)} values, not one")
    if len(before) != len(after):
        faults.append(f"{LDPC_FILE}: {len(after)} words against {len(before)}")
        return 0
    first = first_code_blocks(grants[0], counts, before)
    flagged = {index: grant for grant, index in first.items()}

    changed = 0
    for index, (old, new) in enumerate(zip(before, after)):
        flip = old ^ new
        if index in flagged:
            if (old >> 36) & ((1 << 21) - 1):
                faults.append(f"{LDPC_FILE}: {place(index)}: first code block has LLR offset above 0")
            if flip != 1 << FIRST_CB_BIT or not (new >> FIRST_CB_BIT) & 1:
                faults.append(f"{LDPC_FILE}: {place(index)}: code block 0 {old:016x} became {new:016x}, "
                              f"expected bit {FIRST_CB_BIT} set and nothing else")
                continue
            changed += 1
        elif flip:
            bits = [bit for bit in range(64) if (flip >> bit) & 1]
            faults.append(f"{LDPC_FILE}: {place(index)}: {old:016x} became {new:016x} (bits {bits})")
    return changed


def compare_set(reference, checked, faults):
    for name in SET_FILES:
        if not (checked / name).is_file():
            faults.append(f"{name} missing")
        elif name != LDPC_FILE and read_words(reference / name) != read_words(checked / name):
            faults.append(f"{name} differs")
    extra = {path.name for path in checked.iterdir()} - set(SET_FILES)
    if extra:
        faults.append(f"files not in a vector set: {' '.join(sorted(extra))}")
    if (checked / LDPC_FILE).is_file():
        return compare_ldpc(reference, checked, faults)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vectors", type=Path, help="folder of the sets to check, one subfolder a set")
    parser.add_argument("--reference", type=Path, action="append", required=True,
                        help="folder of earlier sets (repeatable); each of its sets must be in vectors")
    arguments = parser.parse_args()

    total_faults = 0
    try:
        checked = set_names(arguments.vectors)
        references = {root: set_names(root) for root in arguments.reference}
        for name in sorted(checked - set().union(*references.values())):
            print(f"FAULT {name}: no reference set")
            total_faults += 1
        for root, names in references.items():
            for name in sorted(names):
                if name not in checked:
                    print(f"FAULT {name}: missing from {arguments.vectors}, present in {root}")
                    total_faults += 1
                    continue
                faults = []
                changed = compare_set(root / name, arguments.vectors / name, faults)
                print(f"{name:18} against {root}: {changed} words changed, {plural(len(faults), 'fault')}")
                for fault in faults[:SHOWN_FAULTS]:
                    print(f"FAULT {name}: {fault}")
                if len(faults) > SHOWN_FAULTS:
                    print(f"FAULT {name}: and {len(faults) - SHOWN_FAULTS} more")
                total_faults += len(faults)
    except Unreadable as error:
        print(f"vector comparison: FAIL, {error}")
        return 1

    if total_faults:
        print(f"vector comparison: FAIL, {plural(total_faults, 'fault')}")
        return 1
    print(f"vector comparison: PASS, {len(checked)} sets differ only in bit {FIRST_CB_BIT} of code block 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
