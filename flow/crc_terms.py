#!/usr/bin/env python3
"""Prints the shared XOR terms of the CRC-32 register steps for link_pkg.sv."""
import itertools
from collections import Counter

POLY = 0xEDB88320
TERMS = 28


def step(crc, bits):
    for _ in range(bits):
        crc = (crc >> 1) ^ (POLY if crc & 1 else 0)
    return crc


def matrix_rows(bits):
    columns = [step(1 << j, bits) for j in range(32)]
    return [{j for j in range(32) if (columns[j] >> i) & 1} for i in range(32)]


# Terms take register bits only, never other terms, so that no term adds a
# LUT level to the CRC loop.
def search(rows):
    rows = [set(r) for r in rows]
    terms = []
    while len(terms) < TERMS:
        pairs = Counter()
        for r in rows:
            for p in itertools.combinations(sorted(v for v in r if v < 32), 2):
                pairs[p] += 1
        candidates = set()
        for p, _ in sorted(pairs.items(), key=lambda kv: (-kv[1], kv[0]))[:60]:
            others = Counter()
            for r in rows:
                if set(p) <= r:
                    others.update(v for v in r - set(p) if v < 32)
            near = [v for v, _ in sorted(others.items(), key=lambda kv: (-kv[1], kv[0]))[:10]]
            for q in itertools.combinations(near, 2):
                candidates.add(tuple(sorted(p + q)))
        best, uses = None, 1
        for c in sorted(candidates):
            n = sum(1 for r in rows if set(c) <= r)
            if n > uses:
                best, uses = c, n
        if best is None:
            break
        index = 32 + len(terms)
        for r in rows:
            if set(best) <= r:
                r -= set(best)
                r.add(index)
        terms.append(best)
    return terms, rows


def emit(name, bits):
    terms, rows = search(matrix_rows(bits))
    term_masks = [sum(1 << j for j in t) for t in terms] + [0] * (TERMS - len(terms))
    print(f"  localparam crc_terms_t {name}_TERMS = {{")
    print(",\n".join(f"    32'h{m:08X}" for m in reversed(term_masks)))
    print("  };")
    print(f"  localparam crc_rows_t {name}_ROWS = {{")
    lines = []
    for r in reversed(rows):
        inputs = sum(1 << j for j in r if j < 32)
        shared = sum(1 << (j - 32) for j in r if j >= 32)
        lines.append(f"    {{{TERMS}'h{shared:07X}, 32'h{inputs:08X}}}")
    print(",\n".join(lines))
    print("  };")


if __name__ == "__main__":
    emit("CRC_SHARED32", 32)
    emit("CRC_SHARED64", 64)
