#!/usr/bin/env python3
"""Input cases of the top-level testbench, made with the reference model."""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cwe_model as model  # noqa: E402

HEADER = "// Made by tests/cases/top/generate.py from the reference model. Do not edit.\n"
CASE_WORDS = 258


def near_miss_block(seed):
    """Random phrases, each followed by copies that differ from it in one byte, at offsets 4 to
    16 and at varied byte alignments, so that a window compare must stop at each of its bytes."""
    rng = random.Random(f"near-miss-{seed}")
    out = bytearray()
    offset = 4
    while len(out) < model.BLOCK_BYTES:
        phrase = rng.randbytes(rng.randint(24, 40))
        out += phrase + rng.randbytes(rng.randint(1, 8))
        for _ in range(2):
            copy = bytearray(phrase)
            copy[offset] ^= rng.randint(1, 255)
            out += copy + rng.randbytes(rng.randint(1, 8))
            offset = 4 + (offset - 3) % 13
    return bytes(out[:model.BLOCK_BYTES])


GENERATORS = dict(model.GENERATORS, near_miss=near_miss_block)
KIND_CODES = {name: code for code, name in enumerate(GENERATORS, start=1)}


def mixed(count):
    kinds = ("random", "text", "repetitive")
    return [(kinds[i % 3], i) for i in range(count)]


# The order of the misc set matters: the completion-order run takes blocks 0 to 2 and the
# ring run blocks 2 and 4.
SETS = {
    "workload": mixed(32),
    "random": [("random", 1000 + i) for i in range(24)],
    "dictionary": [("dictionary", i) for i in range(24)],
    "near_miss": [("near_miss", i) for i in range(8)],
    "misc": [
        ("random", 2000),
        ("repetitive", 2000),
        ("text", 2000),
        ("zero", 0),
        ("dictionary", 2000),
        ("older_candidate", 0),
        ("bucket_chain", 0),
        ("end_rule", 0),
        ("length_code", 0),
        ("end_rule", 2),
        ("end_rule", 3),
        ("random", 2001),
    ],
}

# Reference tags that wrap within the block's input or output sectors
WRAPPING_TAGS = {("workload", 5): 0xFFFFFFFC, ("near_miss", 5): 0xFFFFFFFC, ("misc", 0): 0xFFFFFFFB,
                 ("misc", 3): 0xFFFFFFFF}


def hex_word(data):
    return f"{int.from_bytes(data, 'little'):032x}\n"


def write_files(name, header, rows):
    """Write a case set: rows of (ingress stream, compressed bytes, reference tag, kind code,
    comment)."""
    ingress = [header]
    compressed = [header]
    table = [header]
    for index, (stream, packed, ref_tag, code, comment) in enumerate(rows):
        ingress += [hex_word(stream[i:i + 16]) for i in range(0, len(stream), 16)]
        compressed.append(f"@{index * CASE_WORDS:x}\n")
        padded = packed + bytes(-len(packed) % 16)
        compressed += [hex_word(padded[i:i + 16]) for i in range(0, len(padded), 16)]
        table.append(f"{ref_tag:08x}{len(packed):04x}{code:02x}00  // {comment}\n")

    (HERE / f"{name}_ingress.hex").write_text("".join(ingress))
    (HERE / f"{name}_compressed.hex").write_text("".join(compressed))
    (HERE / f"{name}_blocks.hex").write_text("".join(table))


def write_set(name, entries):
    rng = random.Random(f"top-{name}")
    rows = []
    for index, (kind, seed) in enumerate(entries):
        block = GENERATORS[kind](seed)
        ref_tag = WRAPPING_TAGS.get((name, index), rng.getrandbits(32))
        packed = model.compress(block)
        if model.decompress(packed) != block or not 1 <= len(packed) <= 4114:
            raise SystemExit(f"{name} block {index} ({kind} {seed}) does not round-trip")
        rows.append((model.ingress_sectors(block, ref_tag), packed, ref_tag, KIND_CODES[kind], f"{kind} {seed}"))
    write_files(name, HEADER, rows)


def main():
    for name, entries in SETS.items():
        write_set(name, entries)
        print(f"{name}: {len(entries)} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
