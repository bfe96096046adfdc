#!/usr/bin/env python3
"""Arbiter case set of the top-level testbench: the lane's blocks that hold one macro of a
history copy for a long stretch, with their input sectors."""

import importlib.util
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases" / "lane"))

import cwe_model as model  # noqa: E402
import generate_arbiter as lane_arbiter  # noqa: E402

# The lane's generate.py sits first on the path, so this folder's is loaded by its file name
_spec = importlib.util.spec_from_file_location("top_generate", HERE / "generate.py")
generate = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(generate)

HEADER = "// Made by tests/cases/top/generate_arbiter.py from the reference model. Do not edit.\n"
KIND_BASE = len(generate.GENERATORS) + 1


def main():
    rng = random.Random("top-arbiter")
    rows = []
    for index, (kind, block) in enumerate(lane_arbiter.blocks()):
        ref_tag = rng.getrandbits(32)
        packed = model.compress(block)
        if model.decompress(packed) != block or len(packed) != 4114:
            raise SystemExit(f"arbiter block {index} ({kind}) is not an incompressible block")
        code = KIND_BASE + lane_arbiter.KINDS.index(kind)
        rows.append((model.ingress_sectors(block, ref_tag), packed, ref_tag, code, kind))
    generate.write_files("arbiter", HEADER, rows)
    print(f"arbiter: {len(rows)} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
