#!/usr/bin/env python3
"""Literal-run streams of the top-level testbench, made with the reference model.

Each stream has 80 blocks (ten rounds of eight). A literal-run block repeats, up to 4,096
bytes, a run of 600 to 1,400 random bytes and a stretch of 50 to 400 bytes of word text, both
lengths drawn anew for each run, so its scan emits runs of varied length whenever the text
behind a run gives a match.

    stream a: a block without a match or a literal-run block, with equal chance
    stream b: 40% blocks without a match, 30% literal-run blocks and 30% ordinary blocks
              (random, zero, small alphabets, dictionary words, text, byte runs, repeats,
              or blocks made of pieces of these)

One block in eight has a guard or reference tag error in one of its input sectors. With no
arguments the script writes the sets stream_a and stream_b of seed 1 into this folder.
Further sets go into a folder given on the command line, under the same file names:

    generate_literal_streams.py --seed 3 --stream a FOLDER
"""

import argparse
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
_spec = importlib.util.spec_from_file_location("top_literal_runs", HERE / "generate_literal_runs.py")
literal_runs = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(literal_runs)

BLOCKS = 80
SEED = 1
KIND_BASE = 0x60
KINDS = ("literal_run", "random", "ordinary")
FAULTS = ("guard", "ref", "both")

# The word text of the literal-run set: 23 short words and a newline, with a random byte
# after a pick one time in twenty
text = literal_runs.text


def literal_run_block(rng):
    out = bytearray()
    while len(out) < model.BLOCK_BYTES:
        out += rng.randbytes(rng.randint(600, 1400))
        out += text(rng, rng.randint(50, 400))
    return bytes(out[:model.BLOCK_BYTES])


def piece(rng, kind, length, out):
    if kind == "random":
        return rng.randbytes(length)
    if kind == "zero":
        return bytes(length)
    if kind == "text":
        return text(rng, length)
    if kind == "byte_run":
        return bytes([rng.randrange(256)]) * length
    if kind == "repeat":
        pattern = rng.randbytes(rng.randint(2, 12))
        return (pattern * (length // len(pattern) + 1))[:length]
    if kind == "alphabet":
        alphabet = rng.randbytes(rng.randint(2, 6))
        return bytes(rng.choice(alphabet) for _ in range(length))
    # A copy of an earlier part with one byte changed, or random bytes at the start
    if len(out) < length:
        return rng.randbytes(length)
    start = rng.randrange(len(out) - length + 1)
    copy = bytearray(out[start:start + length])
    copy[rng.randrange(length)] ^= rng.randint(1, 255)
    return bytes(copy)


PIECES = ("random", "zero", "text", "byte_run", "repeat", "alphabet", "copy")


def mixed_block(rng):
    out = bytearray()
    while len(out) < model.BLOCK_BYTES:
        out += piece(rng, rng.choice(PIECES), rng.randint(16, 1200), out)
    return bytes(out[:model.BLOCK_BYTES])


def ordinary_block(rng):
    """One of the model's generators, or a block made of pieces."""
    kind = rng.choice(("random", "zero", "alphabet", "dictionary", "text", "byte_run", "repetitive",
                       "mixed", "mixed", "mixed"))
    seed = rng.getrandbits(32)
    if kind == "alphabet":
        return kind, piece(rng, "alphabet", model.BLOCK_BYTES, b"")
    if kind == "byte_run":
        out = bytearray()
        while len(out) < model.BLOCK_BYTES:
            out += piece(rng, "byte_run", rng.randint(16, 1200), out)
        return kind, bytes(out[:model.BLOCK_BYTES])
    if kind == "mixed":
        return kind, mixed_block(rng)
    return kind, model.GENERATORS[kind](seed)


def blocks(stream, seed):
    for index in range(BLOCKS):
        rng = random.Random(f"literal-stream-{stream}-{seed}-{index}")
        draw = rng.random()
        if stream == "a":
            kind = "random" if draw < 0.5 else "literal_run"
        else:
            kind = "random" if draw < 0.4 else "literal_run" if draw < 0.7 else "ordinary"
        if kind == "random":
            yield kind, "random", rng.randbytes(model.BLOCK_BYTES)
        elif kind == "literal_run":
            yield kind, "literal_run", literal_run_block(rng)
        else:
            yield (kind, *ordinary_block(rng))


def write_set(folder, stream, seed):
    name = f"stream_{stream}"
    rng = random.Random(f"top-{name}-{seed}")
    rows = []
    counts = {kind: 0 for kind in KINDS}
    faults = 0
    for index, (kind, detail, block) in enumerate(blocks(stream, seed)):
        ref_tag = rng.getrandbits(32)
        corrupt = {}
        if rng.randrange(8) == 0:
            corrupt[rng.randrange(model.SECTORS_PER_BLOCK)] = rng.choice(FAULTS)
            faults += 1
        packed = model.compress(block)
        if model.decompress(packed) != block or not 1 <= len(packed) <= 4114:
            raise SystemExit(f"{name} block {index} ({detail}) does not round-trip")
        counts[kind] += 1
        code = KIND_BASE + KINDS.index(kind)
        fault_text = "".join(f", sector {s} {f} error" for s, f in corrupt.items())
        rows.append((model.ingress_sectors(block, ref_tag, corrupt), packed, ref_tag, code,
                     f"{detail} {len(packed)} bytes{fault_text}"))

    # write_files puts the files beside generate.py, so we point it at the folder asked for
    header = (f"// Made by tests/cases/top/generate_literal_streams.py --seed {seed} --stream {stream}"
              " from the reference model. Do not edit.\n")
    generate.HERE = folder
    generate.write_files(name, header, rows)
    print(f"{name} in {folder}: {len(rows)} blocks, seed {seed}, "
          + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS) + f", {faults} with a PI error")


def main():
    parser = argparse.ArgumentParser(description="Write a literal-run stream of the top-level testbench.")
    parser.add_argument("folder", nargs="?", type=Path, default=HERE)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--stream", choices=("a", "b"), action="append",
                        help="the stream to write (both when not given)")
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)
    for stream in arguments.stream or ("a", "b"):
        write_set(arguments.folder.resolve(), stream, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
