"""Checks of the arithmetic model against numpy and of the stream model against the interface."""

import math
import random

import numpy as np
import pytest

import check_transpose
import dpac_model as model
import dpac_stream as stream

WIDTHS = (14, 15, 16)
BITREV = [model.bitrev5(p) for p in range(32)]


def random_samples(rng, low=-2048, high=2047):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(model.SAMPLES)]


def as_complex(words):
    return np.array([complex(*w) for w in words])


def field_error(samples, mask, width):
    shift = width - 13
    field = model.tile_field(samples, mask, width)
    error = [complex(x - (i << shift), y - (q << shift)) for (x, y), (i, q) in zip(field, samples)]
    return np.abs(np.array(error)).reshape(32, 32)


# Tables

def test_tables():
    table = model.twiddle_table()
    assert table[0] == (16384, 0)
    assert table[4] == (11585, -11585)
    assert table[8] == (0, -16384)
    assert model.atan_table() == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
    coarse, fine = model.acos_tables()
    assert len(coarse) == 61 and len(fine) == 65
    assert coarse[0] == 16384 and fine[64] == 0
    assert max(model.TWIDDLE_OUTER) == 21 and max(model.TWIDDLE_INNER) == 12


# FFT graphs in floating point

def test_forward_graph_is_dft_over_32_in_bit_reversed_order():
    rng = np.random.default_rng(1)
    for _ in range(20):
        x = rng.normal(size=32) + 1j * rng.normal(size=32)
        out = np.array(model.fft32_forward(list(x), model.Exact()))
        assert np.max(np.abs(out - (np.fft.fft(x) / 32)[BITREV])) < 1e-12


def test_inverse_graph_is_32_ifft_from_bit_reversed_order():
    rng = np.random.default_rng(2)
    for _ in range(20):
        spectrum = rng.normal(size=32) + 1j * rng.normal(size=32)
        out = np.array(model.fft32_inverse(list(spectrum[BITREV]), model.Exact()))
        assert np.max(np.abs(out - 32 * np.fft.ifft(spectrum))) < 1e-12


# FFT graphs in fixed point

@pytest.mark.parametrize("width", WIDTHS)
def test_fixed_forward_within_rounding(width):
    rng = random.Random(3)
    arith = model.Fixed(width)
    shift = width - 13
    for _ in range(200):
        block = [(rng.randint(-2048, 2047) << shift, rng.randint(-2048, 2047) << shift) for _ in range(32)]
        out = as_complex(model.fft32_forward(block, arith))
        reference = (np.fft.fft(as_complex(block)) / 32)[BITREV]
        assert np.max(np.abs(out - reference)) < 3


@pytest.mark.parametrize("width", WIDTHS)
def test_fixed_inverse_within_rounding(width):
    rng = random.Random(4)
    arith = model.Fixed(width)
    limit = 1 << (width - 7)
    for _ in range(200):
        spectrum = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(32)]
        out = as_complex(model.fft32_inverse([spectrum[b] for b in BITREV], arith))
        reference = 32 * np.fft.ifft(as_complex(spectrum))
        assert np.max(np.abs(out - reference)) < 6


# Whole chain

@pytest.mark.parametrize("width", WIDTHS)
def test_unity_chain_returns_the_field(width):
    # The round-half-up butterflies leave a bias of about a quarter LSB in every
    # frequency, which adds up in sample (0, 0) and along column 0. Both are outside
    # the kept interior, so the interior is checked against the rounding noise.
    rng = random.Random(5)
    for _ in range(3):
        error = field_error(random_samples(rng), None, width)[4:28, 4:28]
        assert np.sqrt(np.mean(error**2)) < 22
        assert np.max(error) < 72

    assert np.max(field_error([(2047, -2048)] * model.SAMPLES, None, width)) == 0
    assert np.max(field_error([(0, 0)] * model.SAMPLES, None, width)) == 0


@pytest.mark.parametrize("kx, ky", [(0, 0), (1, 0), (0, 1), (3, 29), (16, 16), (31, 5)])
def test_mask_selects_one_frequency(kx, ky):
    width = model.FFT_WIDTH
    rng = random.Random(6)
    samples = random_samples(rng)
    mask = [0] * model.SAMPLES
    mask[32 * model.bitrev5(kx) + model.bitrev5(ky)] = 128

    field = as_complex(model.tile_field(samples, mask, width)).reshape(32, 32)
    x = np.array([complex(i, q) for i, q in samples]).reshape(32, 32) * 2 ** (width - 13)
    rows, columns = np.indices((32, 32))
    wave = np.fft.fft2(x)[ky, kx] / 1024 * np.exp(2j * np.pi * (ky * rows + kx * columns) / 32)
    assert np.max(np.abs(field - wave)) < 5


def test_uniform_mask_gains():
    rng = random.Random(7)
    samples = random_samples(rng)
    field = model.tile_field(samples, [0] * model.SAMPLES, 15)
    assert all(z == (0, 0) for z in field)

    # A uniform gain keeps the shape, so 8188 * 255 / 128 rounds down and fits
    field = model.tile_field([(2047, 2047)] * model.SAMPLES, [255] * model.SAMPLES, 15)
    assert all(z == (16312, 16312) for z in field)


def square_with_low_pass_boost():
    samples = [(2047, 2047) if n // 32 < 16 and n % 32 < 16 else (0, 0) for n in range(model.SAMPLES)]
    low = {0, 1, 2, 3, 29, 30, 31}
    mask = [255 if model.bitrev5(n // 32) in low and model.bitrev5(n % 32) in low else 0
            for n in range(model.SAMPLES)]
    return samples, mask


# Saturation

def counting_sat(counter):
    plain = model.sat

    def sat(value, width):
        result = plain(value, width)
        if result != value:
            counter.append(value)
        return result
    return sat


def extreme_blocks(width):
    shift = width - 13
    corners = [(-2048, -2048), (-2048, 2047), (2047, -2048), (2047, 2047)]
    blocks = [[corner] * 32 for corner in corners]
    for k in range(32):
        # Nearest corner to a unit phasor that lines up with frequency k
        blocks.append([min(corners, key=lambda c: abs(complex(*c) - 4096 * np.exp(2j * np.pi * k * n / 32)))
                       for n in range(32)])
    rng = random.Random(8)
    for _ in range(200):
        blocks.append([rng.choice(corners) for _ in range(32)])
    return [[(i << shift, q << shift) for i, q in block] for block in blocks]


@pytest.mark.parametrize("width", WIDTHS)
def test_forward_fft_never_saturates(width, monkeypatch):
    events = []
    monkeypatch.setattr(model, "sat", counting_sat(events))
    arith = model.Fixed(width)
    for block in extreme_blocks(width):
        once = model.fft32_forward(block, arith)
        model.fft32_forward(once, arith)
    assert events == []


@pytest.mark.parametrize("width", WIDTHS)
def test_unity_chain_never_saturates(width, monkeypatch):
    events = []
    monkeypatch.setattr(model, "sat", counting_sat(events))
    rng = random.Random(9)
    corners = [(-2048, -2048), (-2048, 2047), (2047, -2048), (2047, 2047)]
    for _ in range(3):
        model.tile_field([rng.choice(corners) for _ in range(model.SAMPLES)], None, width)
    model.tile_field([(-2048, -2048)] * model.SAMPLES, None, width)
    assert events == []


def test_saturation_counter_sees_overload(monkeypatch):
    events = []
    monkeypatch.setattr(model, "sat", counting_sat(events))
    # The overshoot of a boosted low pass on a square goes past the W-bit range
    field = model.tile_field(*square_with_low_pass_boost(), 15)
    assert events and max(max(abs(x), abs(y)) for x, y in field) == 16383


# Encode

def turn_units(radians):
    return radians / (2 * math.pi) * model.PHASE_TURN


def angle_distance(a, b, turn=model.PHASE_TURN):
    return abs((a - b + turn / 2) % turn - turn / 2)


@pytest.mark.parametrize("width", WIDTHS)
def test_cordic_against_numpy(width):
    rng = random.Random(10)
    top = (1 << (width - 1)) - 1
    for _ in range(3000):
        x, y = rng.randint(-top - 1, top), rng.randint(-top - 1, top)
        size = math.hypot(x, y)
        if size < 2048:
            continue
        magnitude, phase = model.cordic_vector(x, y, width)
        assert angle_distance(phase, turn_units(np.angle(complex(x, y)))) < 16
        assert abs(magnitude - model.CORDIC_GAIN * size) < 8


def test_arccos_error_under_half_an_output_unit():
    worst = max(abs(model.arccos(a) - turn_units(math.acos(a / 4096))) for a in range(4097))
    coarse = max(abs(model.arccos(a) - turn_units(math.acos(a / 4096))) for a in range(3840))
    assert worst < 128
    assert coarse < 8


def test_encode_against_float():
    width = model.FFT_WIDTH
    rng = random.Random(11)
    checked = 0
    for _ in range(5000):
        x, y = rng.randint(-11000, 11000), rng.randint(-11000, 11000)
        scale, offset = rng.randint(600, 4096), rng.randint(0, 255)
        row, column = rng.randint(0, 31), rng.randint(0, 31)
        amplitude = model.CORDIC_GAIN * math.hypot(x, y) * scale / 2**24
        if math.hypot(x, y) < 2048 or 0.99 < amplitude < 1.01:
            continue
        sign = 1 if (row + column) % 2 == 0 else -1
        ideal = (np.angle(complex(x, y)) + sign * math.acos(min(amplitude, 1))) / (2 * math.pi) * 256 + offset
        phase = model.encode_sample((x, y), row, column, scale, offset, width)
        assert angle_distance(phase, ideal, 256) <= 1
        checked += 1
    assert checked > 3000


def test_offset_adds_exactly():
    rng = random.Random(12)
    samples = random_samples(rng)
    base = model.tile_to_phases(samples, model.TileConfig(scale=900), None, 15)
    moved = model.tile_to_phases(samples, model.TileConfig(scale=900, offset=77), None, 15)
    assert all((b + 77) % 256 == m for row_b, row_m in zip(base, moved) for b, m in zip(row_b, row_m))


def test_scale_example_at_full_scale():
    largest = math.hypot(2048, 2048) * 2 ** (15 - 13)
    assert abs(largest - 11600) < 50
    scale = round(4096 * 4096 / (model.CORDIC_GAIN * largest))
    assert abs(scale - 880) <= 1
    magnitude, _ = model.cordic_vector(-8192, -8192, 15)
    assert model.amplitude(magnitude, 880) == 4096
    assert model.amplitude(magnitude, scale) >= 4090


# Transpose addresses

def test_transpose_diagonal_packing_every_gap():
    faults = [(case, fault) for case, fault in check_transpose.sweep("diagonal", 962, 962) if fault]
    assert faults == []


@pytest.mark.parametrize("packing, cycle", [("row", 993), ("column", 992)])
def test_transpose_neighbour_packings_collide(packing, cycle):
    for gap in (0, 1, 62, 450, 962):
        fault = check_transpose.check([0, 1024 + gap], packing)
        assert fault.startswith(f"cycle {cycle} reads")


# Stream model

def tile_outputs(result, start, count=576):
    first = start + stream.LATENCY
    return [o for o in result.outputs[first:first + 24 * 32] if o.valid][:count]


def expected_interior(samples, config=None, mask=None, width=model.FFT_WIDTH):
    phases = model.tile_to_phases(samples, config or model.TileConfig(), mask, width)
    return [phases[r][c] for r in range(4, 28) for c in range(4, 28)]


def test_latency_markers_and_idle_outputs():
    rng = random.Random(20)
    samples = random_samples(rng)
    stimulus = stream.reset(2) + stream.idle(3) + stream.tile(samples) + stream.idle(3100)
    result = stream.simulate(stimulus)
    start = 5

    assert result.tiles[0].start == start
    assert all(not o.care for o in result.outputs[:4])
    assert all(o.care for o in result.outputs[4:])

    valid = [t for t, o in enumerate(result.outputs) if o.valid]
    assert len(valid) == 576 and valid[0] == start + 2278
    for line in range(24):
        cycles = range(valid[0] + 32 * line, valid[0] + 32 * line + 24)
        assert [result.outputs[t].valid for t in cycles] == [1] * 24
        assert result.outputs[cycles[0]].line_start and result.outputs[cycles[-1]].line_end
        assert sum(o.line_start + o.line_end for o in (result.outputs[t] for t in cycles)) == 2

    assert [o.phase for o in tile_outputs(result, start)] == expected_interior(samples)
    assert all(o.phase == 0 and not o.line_start and not o.line_end
               for o in result.outputs if o.care and not o.valid)


def test_back_to_back_tiles_and_missing_samples():
    rng = random.Random(21)
    first, second = random_samples(rng), random_samples(rng)
    missing = {1, 500, 1023}
    stimulus = stream.reset(1) + stream.idle(1) + stream.tile(first) + stream.tile(second, missing)
    stimulus += stream.idle(3400)
    result = stream.simulate(stimulus)

    assert [t.start for t in result.tiles] == [2, 1026]
    holes = [(0, 0) if n in missing else s for n, s in enumerate(second)]
    assert [o.phase for o in tile_outputs(result, 1026)] == expected_interior(holes)
    assert result.outputs[1026 + 2278].line_start


def test_first_accepted_word_after_reset():
    rng = random.Random(22)
    samples = random_samples(rng)

    # Tile start in the first cycle with rst_n high is ignored, and its samples are strays
    early = stream.simulate(stream.reset(4) + stream.tile(samples) + stream.idle(3100))
    assert early.tiles == []
    assert (4, "word_ignored") in early.events and (5, "stray_sample") in early.events
    assert not any(o.valid for o in early.outputs)

    late = stream.simulate(stream.reset(4) + stream.idle(1) + stream.tile(samples) + stream.idle(3100))
    assert [t.start for t in late.tiles] == [5]
    assert late.outputs[5 + 2278].valid


def test_errors_inside_a_tile():
    rng = random.Random(23)
    samples = random_samples(rng)
    words = stream.tile(samples)
    words[100] = stream.header(stream.TAG_SCALE, 123)
    words[101] = stream.payload(0x123456)
    words[300] = stream.sample_word(*samples[300], tile_start=1)
    stimulus = stream.reset(1) + stream.idle(1) + words + [stream.payload(7)] + stream.idle(3100)
    result = stream.simulate(stimulus)

    expected = list(samples)
    expected[100] = expected[101] = (0, 0)
    assert len(result.tiles) == 1 and result.tiles[0].scale == 0x1000
    assert [o.phase for o in tile_outputs(result, 2)] == expected_interior(expected)
    names = [name for _, name in result.events]
    assert names.count("packet_word_in_tile") == 2
    assert "tile_start_in_tile" in names and "payload_discarded" in names


def test_configuration_is_captured_at_tile_start():
    rng = random.Random(24)
    first, second = random_samples(rng), random_samples(rng)
    stimulus = stream.reset(1) + stream.idle(1) + stream.scale_packet(950) + stream.offset_packet(40)
    stimulus += stream.tile(first)
    stimulus += stream.scale_packet(700) + stream.color_packet(3) + [stream.header(9, 0)] + stream.offset_packet(5)
    stimulus += stream.tile(second) + stream.idle(3400)
    result = stream.simulate(stimulus)

    one, two = result.tiles
    assert (one.scale, one.offset, one.color) == (950, 40, 0)
    assert (two.scale, two.offset, two.color) == (700, 5, 0)
    assert [o.phase for o in tile_outputs(result, two.start)] == \
        expected_interior(second, model.TileConfig(scale=700, offset=5))


def test_mask_loading_and_abandoning():
    rng = random.Random(25)
    samples = random_samples(rng)
    mask = [rng.randint(0, 255) for _ in range(model.SAMPLES)]
    full = stream.mask_packet(1, mask)
    cut = full[:300]

    stimulus = stream.reset(1) + stream.idle(1) + full + stream.color_packet(1)
    stimulus += stream.tile(samples)
    stimulus += stream.mask_packet(3, mask) + stream.idle(2100)
    stimulus += cut + stream.tile(samples) + stream.idle(3400)
    result = stream.simulate(stimulus)

    loaded, unloaded = result.tiles
    assert loaded.mask == tuple(mask) and unloaded.mask is None
    assert [o.phase for o in tile_outputs(result, loaded.start)] == expected_interior(samples, mask=mask)
    assert [o.phase for o in tile_outputs(result, unloaded.start)] == expected_interior(samples)
    names = [name for _, name in result.events]
    assert "bad_color" in names and "mask_abandoned_by_tile" in names


def run_mask_header_after_tile(delay):
    """A tile of color 0 with its mask loaded, then a new mask header delay cycles after its start."""
    rng = random.Random(26)
    samples = random_samples(rng)
    mask = [rng.randint(0, 255) for _ in range(model.SAMPLES)]
    stimulus = stream.reset(1) + stream.idle(1) + stream.mask_packet(0, mask)
    start = len(stimulus)
    stimulus += stream.tile(samples) + stream.idle(delay - 1024) + stream.mask_packet(0, mask)
    stimulus += stream.idle(2400)
    return stream.simulate(stimulus), start, samples, mask


def test_host_rule_broken():
    for delay in (1024, 1052, 1053, 2069):
        result, start, _, _ = run_mask_header_after_tile(delay)
        assert result.tiles[0].host_rule_broken
        kept = [start + 2146 + 32 * r + c for r in range(4, 28) for c in range(4, 28)]
        assert all(not result.outputs[t].care for t in kept)
        assert all(result.outputs[t].care for t in range(kept[0], kept[-1]) if t not in kept)


def test_mask_header_at_the_earliest_legal_cycle():
    result, start, samples, mask = run_mask_header_after_tile(2070)
    assert not result.tiles[0].host_rule_broken and result.tiles[0].mask == tuple(mask)
    assert [o.phase for o in tile_outputs(result, start)] == expected_interior(samples, mask=mask)


def test_reset_in_mid_traffic():
    rng = random.Random(27)
    samples = random_samples(rng)
    stimulus = stream.reset(1) + stream.idle(1) + stream.scale_packet(900) + stream.color_packet(2)
    start = len(stimulus)
    reset_at = start + 2278 + 100
    stimulus += stream.tile(samples) + stream.tile(samples)
    stimulus += stream.idle(reset_at - len(stimulus))
    stimulus += stream.reset(1) + stream.idle(1) + stream.tile(samples) + stream.idle(3400)
    result = stream.simulate(stimulus)

    outputs = result.outputs
    assert outputs[reset_at].care and outputs[reset_at].valid
    assert [outputs[reset_at + k].care for k in range(1, 5)] == [0, 0, 0, 1]
    after = [t for t in range(reset_at + 4, len(outputs)) if outputs[t].valid]
    restart = result.tiles[-1]
    assert after[0] == restart.start + 2278 and restart.start == reset_at + 2
    assert (restart.scale, restart.color) == (0x1000, 0)
    assert len(after) == 576


def test_header_abandons_a_mask_packet():
    rng = random.Random(28)
    mask = [rng.randint(0, 255) for _ in range(model.SAMPLES)]
    stimulus = stream.reset(1) + stream.idle(1) + stream.mask_packet(2, mask)[:400]
    stimulus += stream.scale_packet(1234) + stream.mask_packet(2, mask)[400:] + stream.color_packet(2)
    stimulus += stream.tile(random_samples(rng)) + stream.idle(1100)
    result = stream.simulate(stimulus)

    names = [name for _, name in result.events]
    assert "mask_abandoned_by_header" in names and "mask_loaded" not in names
    assert names.count("payload_discarded") == 512 - 399
    assert result.tiles[0].mask_sampled and result.tiles[0].mask is None
    assert (result.tiles[0].scale, result.tiles[0].color) == (1234, 2)
