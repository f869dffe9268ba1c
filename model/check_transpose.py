#!/usr/bin/env python3
"""Address check of the in-place transpose for every gap between tiles."""

import argparse
import functools
import sys

SIDE = 32
SAMPLES = SIDE * SIDE
TILE_CYCLES = 1024
READ_DISTANCE = 962

PACKINGS = {
    "diagonal": lambda u, v: (u >> 1, v >> 1, (u ^ v) & 1),
    "row": lambda u, v: (u, v >> 1),
    "column": lambda u, v: (u >> 1, v),
}


def write_location(phase, m):
    a, b = divmod(m, SIDE)
    return (a, b) if phase == 0 else (b, a)


def read_location(phase, m):
    a, b = divmod(m, SIDE)
    return (b, a) if phase == 0 else (a, b)


def source_position(m):
    a, b = divmod(m, SIDE)
    return SIDE * b + a


@functools.cache
def plans(packing):
    """Per phase, the (location, word) of each position's write and read."""
    word_of = PACKINGS[packing]
    result = []
    for phase in (0, 1):
        writes = [write_location(phase, m) for m in range(SAMPLES)]
        reads = [read_location(phase, m) for m in range(SAMPLES)]
        result.append(([(at, word_of(*at)) for at in writes], [(at, word_of(*at)) for at in reads]))
    return result


def port_schedule(starts, offset):
    """Per cycle, the tile that uses a port whose accesses begin offset cycles after each start."""
    users = [None] * (starts[-1] + offset + SAMPLES)
    for number, start in enumerate(starts):
        for cycle in range(start + offset, start + offset + SAMPLES):
            if users[cycle] is not None:
                raise ValueError(f"tiles {users[cycle]} and {number} share a port in cycle {cycle}")
            users[cycle] = number
    return users


def check(starts, packing, first_phase=0, distance=READ_DISTANCE):
    """First fault as a string, or None. Cycles count from the first write of tile 0."""
    plan = plans(packing)
    phases = [(first_phase + number) % 2 for number in range(len(starts))]
    writer = port_schedule(starts, 0)
    reader = port_schedule(starts, distance)
    writer += [None] * (len(reader) - len(writer))
    memory = {}

    for cycle, (write_tile, read_tile) in enumerate(zip(writer, reader)):
        if write_tile is not None:
            write_m = cycle - starts[write_tile]
            write_at, write_word = plan[phases[write_tile]][0][write_m]

        if read_tile is not None:
            m = cycle - starts[read_tile] - distance
            location, word = plan[phases[read_tile]][1][m]

            # Same word on both ports
            if write_tile is not None and word == write_word:
                return f"cycle {cycle} reads {location} and writes {write_at}, both in word {word}"

            # Read finds its own tile's sample
            wanted = (read_tile, source_position(m))
            found = memory.get(location)
            if found != wanted:
                if found is None or found[0] < read_tile:
                    return (f"cycle {cycle}: tile {read_tile} reads position {m} at {location} "
                            f"before its sample {wanted[1]} is written")
                return (f"cycle {cycle}: tile {read_tile} reads position {m} at {location}, "
                        f"which holds sample {found[1]} of tile {found[0]}")

        if write_tile is not None:
            memory[write_at] = (write_tile, write_m)
    return None


def sweep(packing, distance, largest_gap):
    """Yield (description, fault) for every case; fault is None when it passes."""
    for gap in range(largest_gap + 1):
        for first_phase in (0, 1):
            starts = [0, TILE_CYCLES + gap]
            yield f"2 tiles, phase {first_phase} first, gap {gap}", check(starts, packing, first_phase, distance)

        # Tiles two apart never overlap in time, so three tiles add only the
        # change of phase and the contents left by the middle tile.
        for second_gap in sorted({gap, largest_gap - gap}):
            starts = [0, TILE_CYCLES + gap, 2 * TILE_CYCLES + gap + second_gap]
            yield f"3 tiles, gaps {gap} and {second_gap}", check(starts, packing, 0, distance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--packing", choices=sorted(PACKINGS), default="diagonal")
    parser.add_argument("--distance", type=int, default=READ_DISTANCE,
                        help="cycles from the write of a position to its read")
    parser.add_argument("--largest-gap", type=int, default=None,
                        help="sweep gaps from 0 to this many cycles (default: the read distance)")
    args = parser.parse_args()
    largest_gap = args.distance if args.largest_gap is None else args.largest_gap

    cases = 0
    for description, fault in sweep(args.packing, args.distance, largest_gap):
        cases += 1
        if fault is not None:
            print(f"FAIL {args.packing} packing, read distance {args.distance}, {description}: {fault}")
            return 1

    print(f"PASS {args.packing} packing, read distance {args.distance}: {cases} cases with gaps "
          f"0 to {largest_gap}, no word read and written in one cycle, every read finds its own sample")
    return 0


if __name__ == "__main__":
    sys.exit(main())
