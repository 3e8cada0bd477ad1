#!/usr/bin/env python3
"""Write tests/cases/host_maps.hex from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dlt_model as dm  # noqa: E402

REPO = Path(__file__).resolve().parents[1]
HOST_MAPS = REPO / "tests" / "cases" / "host_maps.hex"
LINES_PER_MAP = 48
SEED = 0x1E27


def C(n):
    return n - 4


def R(n):
    return 7 + n


def BA(n):
    return 25 + n


def BG(n):
    return 27 + n


SUB, RANK = 30, 31


def build_map(order, const_value, hashed, rng, sources, terms=2):
    """order[i] is the coordinate on pa[i] (None: constant bit); hashed PA bits get row bits XORed in."""
    rows = []
    for i, c in enumerate(order):
        row = 0 if c is None else 1 << c
        rows.append(row | ((const_value >> i) & 1) << dm.CONST)
    for bit in hashed:
        for c in rng.sample(sources, terms):
            rows[bit] ^= 1 << c
    free = sum(1 << c for c in order if c is not None)

    slots = dm.proposed_slots(rows)
    slot_mask = sum(1 << bit for bit in slots)
    used_pa = sum(1 << i for i, row in enumerate(rows) if row & dm.COORD_MASK)
    base = (rng.getrandbits(32) & used_pa & ~slot_mask) | (const_value & ~used_pa)
    address = dm.AddressMap(rows, base, dm.PA_MASK & ~slot_mask, slots)
    return address, free


def build_maps():
    rng = random.Random(SEED)
    maps = []

    # plain linear, 2R x8 16 Gb
    order = [C(n) for n in range(4, 10)] + [BA(0), BA(1), BG(0), BG(1), BG(2), RANK, SUB]
    order += [R(n) for n in range(16)] + [None] * 3
    maps.append(build_map(order, 0, [], rng, []))

    # XOR bank hashing, 1R x8 32 Gb, placed at PA[37:35] = 5
    order = [C(n) for n in range(4, 10)] + [SUB, BG(0), BG(1), BG(2), BA(0), BA(1)]
    order += [R(n) for n in range(17)] + [None] * 3
    maps.append(build_map(order, 0b101 << 29, range(7, 12), rng, [R(n) for n in range(17)]))

    # 8 channels with 4 KB interleave: PA[14:12] is channel 5 on this DIMM
    order = [C(n) for n in range(4, 10)] + [None] * 3 + [BG(0), BG(1), BG(2), BA(0), BA(1), SUB, RANK]
    order += [R(n) for n in range(16)]
    maps.append(build_map(order, 0b101 << 6, range(9, 14), rng, [R(n) for n in range(16)]))

    # 2R x4 64 Gb with R17 and C10, subchannel hashed too
    order = [C(4), C(5), SUB, BG(0), BG(1), BG(2)] + [C(n) for n in range(6, 11)]
    order += [BA(0), BA(1), RANK] + [R(n) for n in range(18)]
    maps.append(build_map(order, 0, [2, 3, 4, 5, 11, 12], rng, [R(n) for n in range(18)], 3))
    return maps


def check_map(address, free):
    """The map must be a bijection between the DIMM's coordinates and its PAs."""
    columns = [address.column(c) for c in range(dm.COORD_BITS) if free >> c & 1]
    basis = {}
    for vector in columns:
        for bit, bv in basis.items():
            if vector >> bit & 1:
                vector ^= bv
        if not vector:
            raise AssertionError("two coordinates give the same PA")
        basis[(vector & -vector).bit_length() - 1] = vector
    used = [i for i, row in enumerate(address.rows) if row & dm.COORD_MASK]
    if len(used) != len(columns):
        raise AssertionError("the DIMM's PAs are not the PA bits that its coordinates reach")
    if any(address.column(c) for c in range(dm.COORD_BITS) if not free >> c & 1):
        raise AssertionError("an unused coordinate reaches the PA")
    if not dm.stores_can_enable(address.slot_sel, address.window_mask):
        raise AssertionError("window and slot selectors would be refused")

    slots = set()
    for index in range(dm.SLOTS):
        pa = address.window_base & address.window_mask
        for k, bit in enumerate(address.slot_sel):
            pa |= ((index >> k) & 1) << bit
        x = address.coordinates(pa, free)
        if x is None or address.pa(x) != pa or not address.in_window(pa):
            raise AssertionError(f"window PA 0x{pa:08x} has no coordinates on this DIMM")
        slots.add(address.slot(pa))
    if len(slots) != dm.SLOTS:
        raise AssertionError("the window does not reach every slot")


def map_lines(address, free):
    lines = list(address.rows)
    lines += address.slot_sel
    lines += [address.window_base, address.window_mask, free]
    lines += [0] * (LINES_PER_MAP - len(lines))
    return lines


def render(maps):
    return "".join(f"{value:09x}\n" for address, free in maps for value in map_lines(address, free))


def read_host_maps(path=HOST_MAPS):
    """The file back as [(AddressMap, free coordinate mask)]."""
    values = [int(line, 16) for line in Path(path).read_text().split()]
    maps = []
    for m in range(len(values) // LINES_PER_MAP):
        block = values[LINES_PER_MAP * m:LINES_PER_MAP * (m + 1)]
        address = dm.AddressMap(block[0:32], block[41], block[42], block[32:41])
        maps.append((address, block[43]))
    return maps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare with the file in the repository instead of writing it")
    args = parser.parse_args()

    maps = build_maps()
    for address, free in maps:
        check_map(address, free)
    text = render(maps)

    if args.check:
        if not HOST_MAPS.exists() or HOST_MAPS.read_text() != text:
            print(f"{HOST_MAPS.relative_to(REPO)} is out of date; run model/make_cases.py")
            return 1
        print(f"{HOST_MAPS.relative_to(REPO)} is up to date")
        return 0
    HOST_MAPS.write_text(text)
    print(f"wrote {HOST_MAPS.relative_to(REPO)}: {len(maps)} maps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
