"""Share of output phases within one 8-bit unit of a floating-point encode."""

import argparse
import math
import random

import numpy

import dpac_model as model


def float_phases(samples, width, scale):
    gain = 2 ** (width - 13)
    field = numpy.array([complex(i, q) * gain for i, q in samples]).reshape(32, 32)
    phases = []
    for r in range(4, 28):
        for c in range(4, 28):
            z = field[r][c]
            amplitude = min(model.CORDIC_GAIN * abs(z) * scale / 2**24, 1.0)
            turn = math.atan2(z.imag, z.real) / (2 * math.pi)
            swing = math.acos(amplitude) / (2 * math.pi)
            value = turn + swing if (r + c) % 2 == 0 else turn - swing
            phases.append(round(value * 256) % 256)
    return phases


def share_within_one(peak, width, tiles, seed):
    rng = random.Random(seed)
    limit = int(2047 * peak)
    scale = round(4096 * 4096 / (model.CORDIC_GAIN * math.sqrt(2) * limit * 2 ** (width - 13)))
    config = model.TileConfig(0, min(scale, 0xFFFF), 0)
    close = 0
    total = 0
    for _ in range(tiles):
        samples = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(model.SAMPLES)]
        fixed = model.tile_to_phases(samples, config, None, width)
        reference = float_phases(samples, width, config.scale)
        kept = [fixed[r][c] for r in range(4, 28) for c in range(4, 28)]
        for a, b in zip(kept, reference):
            error = (a - b) % 256
            close += min(error, 256 - error) <= 1
            total += 1
    return close / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for width in (14, 15, 16):
        for peak in (1.0, 0.25):
            share = share_within_one(peak, width, arguments.tiles, arguments.seed)
            print(f"width {width} peak {peak:.2f}: {100 * share:.1f}% within one unit")


if __name__ == "__main__":
    main()
