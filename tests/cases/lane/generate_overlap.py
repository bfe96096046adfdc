#!/usr/bin/env python3
"""Writes the lane testbench's overlap run: blocks whose drain ends in a long literal run, so
that the next block's load runs up against the emitter's literal reads."""

import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

import cwe_model  # noqa: E402
import generate  # noqa: E402
import generate_arbiter  # noqa: E402

# Numbering continues the lists in generate.py and generate_arbiter.py
KINDS = ["long_tail"]
KIND_BASE = len(generate.KINDS) + len(generate_arbiter.KINDS)

# Matches in the first part of the block, then random literals to its end: the last sequence
# starts its literals at byte 1,477, 1,720 and 3,096
LONG_TAIL_PLANS = [
    [(40, 600, 9), (12, 300, 4), (25, 500, 13)],
    [(220, 1500, 16)],
    [(300, 1200, 5), (96, 1500, 11)],
]


def long_tail_block(seed):
    return cwe_model._planned_block("long-tail", seed, LONG_TAIL_PLANS[seed])


def blocks():
    """Back-to-back drains: blocks without a match and long tails, and between them blocks
    with a short last run, whose drain can outlast the next load when the output stops."""
    return [("random", cwe_model.random_block(20)),
            ("random", cwe_model.random_block(21)),
            ("long_tail", long_tail_block(0)),
            ("random", cwe_model.random_block(22)),
            ("long_tail", long_tail_block(1)),
            ("zero", cwe_model.zero_block()),
            ("text", cwe_model.text_block(20)),
            ("long_tail", long_tail_block(2)),
            ("random", cwe_model.random_block(23)),
            ("repetitive", cwe_model.repetitive_block(20)),
            ("dictionary", cwe_model.dictionary_block(20)),
            ("random", cwe_model.random_block(24))]


def kind_number(kind):
    if kind in KINDS:
        return KIND_BASE + KINDS.index(kind)
    return generate.KINDS.index(kind)


def main():
    tag = 0xA3
    inputs = []
    expected = []
    table = []
    for index, (kind, block) in enumerate(blocks()):
        packed = cwe_model.compress(block)
        assert cwe_model.decompress(packed) == block
        ref_tag = (0x40000000 + 0x00100011 * index) & 0xFFFFFFFF
        inputs += generate.beat_lines(block)
        expected.append(f"@{index * generate.EXPECTED_STRIDE:x}")
        expected += generate.beat_lines(packed)
        table.append(f"{tag:02x}{ref_tag:08x}{len(packed):04x}{kind_number(kind):02x}")
        tag = (tag + 0x25) & 0xFF
    header = f"// made by tests/cases/lane/{pathlib.Path(__file__).name} from model/cwe_model.py"
    for suffix, lines in (("input", inputs), ("expected", expected), ("blocks", table)):
        (HERE / f"overlap_{suffix}.hex").write_text("\n".join([header] + lines) + "\n")
    print(f"overlap: {len(table)} blocks")


if __name__ == "__main__":
    main()
