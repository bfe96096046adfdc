#!/usr/bin/env python3
"""Alternating case set of the top-level testbench, made with the reference model.

Blocks 0 to 7 alternate between a dense block, whose compressed output leaves the lane all
through its scan, and a block without a match, which leaves it all in the drain. Block 8 is
all zero except byte 4,000, block 9 all zero: short blocks that a lane can finish while the
egress still holds the block before.
"""

import importlib.util
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cwe_model as model  # noqa: E402

_spec = importlib.util.spec_from_file_location("top_generate", HERE / "generate.py")
generate = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(generate)

HEADER = "// Made by tests/cases/top/generate_alternating.py from the reference model. Do not edit.\n"
KIND_BASE = 0x40
KINDS = ("dense", "random", "single_one", "zero")


def dense_block(seed):
    """Random bytes in which, after every 5 to 12 literals, 4 bytes are copied from 8 to 64
    bytes back, each copy followed by a byte that differs from the one after its source."""
    rng = random.Random(f"dense-{seed}")
    out = bytearray(rng.randbytes(64))
    while len(out) < model.BLOCK_BYTES:
        out += rng.randbytes(rng.randint(5, 12))
        offset = rng.randint(8, 64)
        start = len(out) - offset
        out += out[start:start + 4]
        follow = out[start + 4] if start + 4 < len(out) else 0
        out.append((follow + rng.randint(1, 255)) % 256)
    return bytes(out[:model.BLOCK_BYTES])


def single_one_block():
    block = bytearray(model.BLOCK_BYTES)
    block[4000] = 0x01
    return bytes(block)


def entries():
    for index in range(8):
        if index % 2 == 0:
            yield "dense", dense_block(index)
        else:
            yield "random", model.random_block(3000 + index)
    yield "single_one", single_one_block()
    yield "zero", bytes(model.BLOCK_BYTES)


def main():
    rng = random.Random("top-alternating")
    rows = []
    for index, (kind, block) in enumerate(entries()):
        ref_tag = rng.getrandbits(32)
        packed = model.compress(block)
        if model.decompress(packed) != block or not 1 <= len(packed) <= 4114:
            raise SystemExit(f"alternating block {index} ({kind}) does not round-trip")
        code = KIND_BASE + KINDS.index(kind)
        rows.append((model.ingress_sectors(block, ref_tag), packed, ref_tag, code, f"{kind} {len(packed)} bytes"))
    generate.write_files("alternating", HEADER, rows)
    print(f"alternating: {len(rows)} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
