#!/usr/bin/env python3
"""Literal-run case sets of the top-level testbench, made with the reference model.

A literal-run block holds random bytes with three stretches of word text, so its scan emits
three runs of about 1,000 literals at once. The other blocks are random and have no match.
With no arguments the script writes the set literal_runs into this folder. Further sets go
into a folder given on the command line, under the same file names:

    generate_literal_runs.py --seed 3 --period 4 FOLDER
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

NAME = "literal_runs"
BLOCKS = 40
SEED = 1
PERIOD = 2
KIND_BASE = 0x50
KINDS = ("literal_run", "random")

# Text stretches of a literal-run block, as (first byte, end), random bytes elsewhere
TEXT_SPANS = ((1000, 1300), (2300, 2600), (3600, 3900))
ENTRIES = ("the ", "engine ", "block ", "sector ", "lane ", "data ", "flash ", "write ", "read ",
           "host ", "page ", "queue ", "tag ", "guard ", "buffer ", "match ", "and ", "history ",
           "token ", "literal ", "offset ", "length ", "with ", "\n")


def text(rng, length):
    out = bytearray()
    while len(out) < length:
        out += rng.choice(ENTRIES).encode()
        if rng.randrange(20) == 0:
            out.append(rng.randrange(256))
    return bytes(out[:length])


def literal_run_block(rng):
    out = bytearray()
    for start, end in TEXT_SPANS:
        out += rng.randbytes(start - len(out))
        out += text(rng, end - start)
    out += rng.randbytes(model.BLOCK_BYTES - len(out))
    return bytes(out)


def blocks(seed, period):
    """One random block in every period, the last of each group, literal-run blocks before it."""
    for index in range(BLOCKS):
        rng = random.Random(f"literal-runs-{seed}-{index}")
        if index % period == period - 1:
            yield "random", rng.randbytes(model.BLOCK_BYTES)
        else:
            yield "literal_run", literal_run_block(rng)


def write_set(folder, seed, period):
    rng = random.Random(f"top-{NAME}-{seed}")
    rows = []
    run_lengths = []
    for index, (kind, block) in enumerate(blocks(seed, period)):
        ref_tag = rng.getrandbits(32)
        packed = model.compress(block)
        if model.decompress(packed) != block or not 1 <= len(packed) <= 4114:
            raise SystemExit(f"{NAME} block {index} ({kind}) does not round-trip")
        if kind == "literal_run":
            run_lengths.append(len(packed))
        code = KIND_BASE + KINDS.index(kind)
        rows.append((model.ingress_sectors(block, ref_tag), packed, ref_tag, code, f"{kind} {len(packed)} bytes"))

    # write_files puts the files beside generate.py, so we point it at the folder asked for
    header = (f"// Made by tests/cases/top/generate_literal_runs.py --seed {seed} --period {period}"
              " from the reference model. Do not edit.\n")
    generate.HERE = folder
    generate.write_files(NAME, header, rows)
    print(f"{NAME} in {folder}: {len(rows)} blocks, seed {seed}, one random in {period}, "
          f"literal-run blocks of {min(run_lengths)} to {max(run_lengths)} bytes")


def main():
    parser = argparse.ArgumentParser(description="Write a literal-run case set of the top-level testbench.")
    parser.add_argument("folder", nargs="?", type=Path, default=HERE)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--period", type=int, choices=(2, 4), default=PERIOD,
                        help="one random block in this many")
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)
    write_set(arguments.folder.resolve(), arguments.seed, arguments.period)
    return 0


if __name__ == "__main__":
    sys.exit(main())
