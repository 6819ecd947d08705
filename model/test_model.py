# Reference model checks

import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ldc_model as model  # noqa: E402
from ldc_model import Config, Frame  # noqa: E402

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))


def centred_config(out_w, out_h, shift=0, k1=0, k2=0, k3=0):
    cfg = Config(enable=1, out_w=out_w, out_h=out_h, src_w=out_w, src_h=out_h,
                 cx=out_w // 2, cy=out_h // 2, rsq_shift=shift)
    cfg.k1, cfg.k2, cfg.k3 = [k1] * 3, [k2] * 3, [k3] * 3
    cfg.center_x = [out_w // 2] * 3
    cfg.center_y = [out_h // 2] * 3
    return cfg


def window_radius_range(cfg):
    far_x = max(abs(cfg.wx - cfg.cx), abs(cfg.wx + cfg.out_w - 1 - cfg.cx))
    far_y = max(abs(cfg.wy - cfg.cy), abs(cfg.wy + cfg.out_h - 1 - cfg.cy))
    near_x = 0 if cfg.wx <= cfg.cx <= cfg.wx + cfg.out_w - 1 else min(
        abs(cfg.wx - cfg.cx), abs(cfg.wx + cfg.out_w - 1 - cfg.cx))
    near_y = 0 if cfg.wy <= cfg.cy <= cfg.wy + cfg.out_h - 1 else min(
        abs(cfg.wy - cfg.cy), abs(cfg.wy + cfg.out_h - 1 - cfg.cy))
    return (model.radius_term(near_x ** 2 + near_y ** 2, cfg.rsq_shift),
            model.radius_term(far_x ** 2 + far_y ** 2, cfg.rsq_shift))


def sweep_map(generator, monotone):
    """A random cubic map, monotone in the window or with a stationary radius inside it."""
    out_w = generator.randint(32, 256)
    out_h = generator.randint(8, 24)
    cfg = Config(enable=1, out_w=out_w, out_h=out_h, src_w=1024, src_h=2048,
                 wx=generator.randint(0, 1000), wy=generator.randint(0, 1000))
    cfg.cx = cfg.wx + generator.randint(-out_w // 2, out_w + out_w // 2)
    cfg.cy = cfg.wy + generator.randint(-3 * out_h, 4 * out_h)
    while window_radius_range(cfg)[1] >= model.RHO_MAX:
        cfg.rsq_shift += 1
    rho_min, rho_max = window_radius_range(cfg)

    # coefficients per color
    for color in range(3):
        while True:
            k2 = generator.randint(-16000, 16000)
            k3 = generator.randint(-12000, 12000)
            if monotone:
                k1 = generator.randint(-16000, 16000)
            else:
                radius = generator.uniform(rho_min, rho_max) / 65536
                k1 = round(-(2 * k2 * radius + 3 * k3 * radius * radius))
            if abs(k1) < 32768:
                break
        cfg.k1[color], cfg.k2[color], cfg.k3[color] = k1, k2, k3
        radii = model.stationary_radii(k1, k2, k3) + [None, None]
        cfg.stat_rho0[color], cfg.stat_rho1[color] = radii[0], radii[1]

    inside = any(rho_min <= rho <= rho_max for color in range(3) for rho in cfg.stationary(color))
    if inside == monotone:
        return None
    cfg.center_x = [1024] * 3
    cfg.center_y = [1024] * 3
    return cfg


# squared radius

def test_incremental_radius_matches_direct():
    generator = random.Random(11)
    frames = 0
    for _ in range(40):
        out_w = generator.randint(32, 300)
        out_h = generator.randint(1, 40)
        cfg = Config(enable=1, out_w=out_w, out_h=out_h, wx=generator.randint(0, 1700),
                     wy=generator.randint(0, 1900))
        cfg.cx = generator.randint(0, 2047)
        cfg.cy = generator.randint(0, 2047)
        for oy, row in enumerate(model.raster_squared_radius(cfg)):
            assert len(row) == out_w
            for ox, r2 in enumerate(row):
                assert r2 == model.squared_radius(cfg, ox, oy), (ox, oy)
        frames += 1
    print(f"incremental squared radius equal on {frames} frames")


# row bounds

def test_probes_bound_every_fetch():
    generator = random.Random(5)
    tested = {True: 0, False: 0}
    unbounded = 0
    largest_clamp = 0
    for attempt in range(240):
        monotone = attempt % 3 == 0
        cfg = sweep_map(generator, monotone)
        if cfg is None or model.check_rules(cfg):
            continue
        tested[monotone] += 1

        for oy in range(cfg.out_h):
            bounds = model.row_bounds(cfg, oy)
            plain = model.row_bounds(cfg, oy, stationary=False)
            for ox in range(cfg.out_w):
                for point in model.map_pixel(cfg, ox, oy, bounds):
                    largest_clamp = max(largest_clamp, abs(point.ys - point.ys_unclamped))
                    assert not point.clamp_error, (cfg, ox, oy)
                    if point.black:
                        continue
                    row = point.ys >> 6
                    assert bounds.first <= row <= bounds.last, (cfg, ox, oy)
                    if point.fetch_bottom:
                        assert row + 1 <= bounds.last, (cfg, ox, oy)

                # Without the stationary probes, count the colors that only a
                # clamp beyond the truncation tolerance would keep in bounds.
                if not monotone:
                    for point in model.map_pixel(cfg, ox, oy, plain):
                        unbounded += point.clamp_error

    print(f"maps tested: {tested[True]} monotone, {tested[False]} with a stationary radius,"
          f" largest clamp {largest_clamp}, colors beyond the tolerance without stationary"
          f" probes {unbounded}")
    assert tested[True] >= 15 and tested[False] >= 40
    assert unbounded > 0


def test_clamp_sets_error_beyond_tolerance():
    cfg = Config(enable=1, out_w=320, out_h=24, src_w=328, src_h=36, cx=160, cy=80)
    cfg.k1, cfg.k2 = [-4096] * 3, [8192] * 3
    cfg.center_x, cfg.center_y = [164] * 3, [86] * 3
    cfg.stat_rho0 = [16384] * 3
    assert model.check_rules(cfg) == []
    with_probe = any(point.clamp_error for oy in range(24) for ox in range(320)
                     for point in model.map_pixel(cfg, ox, oy))
    cfg.stat_rho0 = [None] * 3
    without_probe = any(point.clamp_error for oy in range(24) for ox in range(320)
                        for point in model.map_pixel(cfg, ox, oy))
    assert not with_probe
    assert without_probe


def test_clamp_keeps_the_whole_coordinate():
    # K1 = -1 gives s = 65535 at rho = 1, so dy = 1 lands 63/64 below the centre row's next row.
    cfg = Config(enable=1, out_w=32, out_h=4, src_w=64, src_h=64, cx=8, cy=1, rsq_shift=0)
    cfg.k1 = [-1] * 3
    cfg.center_x = [20] * 3
    cfg.center_y = [9] * 3
    below = model.RowBounds(lo=10, hi=12, first=10, last=13)
    (point, _, _) = model.map_pixel(cfg, 8, 2, below)
    assert point.ys_unclamped == 64 * 9 + 63
    assert point.ys == 64 * 10

    cfg.center_y = [13] * 3
    above = model.RowBounds(lo=10, hi=12, first=10, last=13)
    (point, _, _) = model.map_pixel(cfg, 8, 2, above)
    assert point.ys_unclamped == 64 * 13 + 63
    assert point.ys == 64 * 12 + 63


def clamps_across_rows(cfg):
    """Visible colors clamped up into lo(y) and down into hi(y) from the next row, by less than a row."""
    up = down = 0
    for oy in range(cfg.out_h):
        bounds = model.row_bounds(cfg, oy)
        for ox in range(cfg.out_w):
            for point in model.map_pixel(cfg, ox, oy, bounds):
                if point.black:
                    continue
                up += 64 * bounds.lo - 64 < point.ys_unclamped < 64 * bounds.lo
                down += 64 * bounds.hi + 63 < point.ys_unclamped < 64 * bounds.hi + 128
    return up, down


def test_clamp_case_clamps_across_rows_both_ways():
    import gen_cases
    result = model.run_stream(gen_cases.case_clamp())
    totals = [clamps_across_rows(cfg) for cfg in result.configs[:3]]
    print(f"clamped up, down per frame: {totals}")
    assert sum(up for up, _ in totals) > 0
    assert sum(down for _, down in totals) > 0
    assert result.errors[:3] == [0, 0, 0]


# rows beyond the reach of one output row

def test_rows_past_first_plus_15_are_black():
    import gen_cases
    cfg = gen_cases.wide_span()
    cfg.clear_errors = 1
    assert any("spans" in problem for problem in model.check_rules(cfg))
    result = model.run_stream([Frame(model.config_writes(cfg), strict=False)])
    assert result.errors == [model.SLOT]
    pixels = result.outputs[0]
    capped = 0
    for oy in range(cfg.out_h):
        bounds = model.row_bounds(cfg, oy)
        assert bounds.last == min(model.clip_row(cfg, bounds.hi + 1), bounds.first + 15)
        capped += bounds.last < model.clip_row(cfg, bounds.hi + 1)
        for ox in range(cfg.out_w):
            word = pixels[oy * cfg.out_w + ox]
            for color, point in enumerate(model.map_pixel(cfg, ox, oy, bounds)):
                if not point.black and (point.ys >> 6) + point.fetch_bottom > bounds.last:
                    assert model.channel(word, color) == 0, (ox, oy, color)
    assert capped == cfg.out_h


def test_strict_stream_refuses_a_wide_span():
    import gen_cases
    cfg = gen_cases.wide_span()
    with pytest.raises(ValueError):
        model.run_stream([Frame(model.config_writes(cfg))])


def test_inexact_frame_leaves_pixels_and_later_errors_undefined():
    cfg = stream_config()
    frames = [Frame(model.config_writes(cfg)), Frame([], exact=False), Frame([])]
    result = model.run_stream(frames)
    assert result.errors[0] == 0 and result.errors[1:] == [None, None]
    assert all(pixel is None for pixel in result.outputs[1])
    assert None not in result.outputs[2]


def test_frame_can_reuse_another_source():
    cfg = stream_config()
    same = model.run_stream([Frame(model.config_writes(cfg)), Frame([], source=0)])
    assert same.outputs[1] == same.outputs[0]
    other = model.run_stream([Frame(model.config_writes(cfg)), Frame([])])
    assert other.outputs[1] != other.outputs[0]


def test_steep_map_outreaches_the_row_before_within_the_rules():
    import gen_cases
    cfg = gen_cases.steep_rows()
    assert model.check_rules(cfg) == []
    before, last = model.row_bounds(cfg, cfg.out_h - 2), model.row_bounds(cfg, cfg.out_h - 1)
    print(f"rows before last {before}, last {last}")
    assert last.hi - last.lo == 12
    assert last.lo - before.lo >= 3
    assert last.last == last.hi + 1 < cfg.src_h - 1
    assert last.last >= before.first + 16
    result = model.run_stream([Frame(model.config_writes(cfg)), Frame([])])
    assert result.errors == [0, 0]


# identity

def test_identity_reproduces_source():
    cfg = centred_config(64, 24)
    cfg.clear_errors = 1
    result = model.run_stream([Frame(model.config_writes(cfg))])
    pixels = result.outputs[0]
    assert len(pixels) == 64 * 24
    for oy in range(24):
        for ox in range(64):
            assert pixels[oy * 64 + ox] == model.source_pixel(ox, oy, 0), (ox, oy)
    assert pixels[-64:] == [model.source_pixel(ox, 23, 0) for ox in range(64)]
    assert [pixels[oy * 64 + 63] for oy in range(24)] == [
        model.source_pixel(63, oy, 0) for oy in range(24)]
    assert result.errors == [0]


# arithmetic

@pytest.mark.parametrize("r2, shift, rho", [
    (5, 1, 3), (4, 2, 1), (5, 2, 1), (6, 2, 2), (7, 0, 7),
    (70000, 0, 65535), (131069, 1, 65535), (131071, 1, 65535), (262139, 2, 65535),
])
def test_radius_term_rounds_half_up_and_saturates(r2, shift, rho):
    assert model.radius_term(r2, shift) == rho


@pytest.mark.parametrize("samples, fx, fy, value", [
    ((1, 0, 0, 0), 32, 0, 1),
    ((1, 0, 0, 0), 33, 0, 0),
    ((0, 0, 3, 0), 0, 42, 2),
    ((0, 0, 3, 0), 0, 43, 2),
    ((1023, 1023, 1023, 1023), 17, 45, 1023),
    ((1023, 1023, 1023, 1023), 0, 0, 1023),
    ((100, 200, 300, 400), 16, 48, 275),
    ((0, 1, 0, 0), 63, 0, 1),
])
def test_interpolation_rounding(samples, fx, fy, value):
    assert model.interpolate(*samples, fx, fy) == value


def test_products_truncate_towards_minus_infinity():
    cfg = Config()
    cfg.k1 = [-1, 1, -32768]
    assert model.scale(cfg, 0, 1) == 65535
    assert model.scale(cfg, 1, 1) == 65536
    assert model.scale(cfg, 2, 65535) == 65536 - 65535
    assert model.powers(65535) == (65534, 65533)
    cfg.center_y = [10, 0, 0]
    assert model.source_y(cfg, 0, -1, 65537) == 640 - 65
    assert model.source_y(cfg, 0, 1, 65537) == 640 + 64


def test_window_rule():
    cfg = Config(src_w=10, src_h=5)
    assert not model.window_black(cfg, 9 * 64, 4 * 64)
    assert model.window_black(cfg, 9 * 64 + 1, 0)
    assert model.window_black(cfg, 0, 4 * 64 + 1)
    assert model.window_black(cfg, -1, 0)
    assert model.window_black(cfg, 0, -64)
    assert not model.window_black(cfg, 8 * 64 + 63, 3 * 64 + 63)


# registers

def test_register_round_trip():
    cfg = centred_config(1024, 2048, shift=9, k1=-32768, k2=32767, k3=-5)
    cfg.src_w, cfg.src_h = 1024, 2048
    cfg.wx, cfg.wy, cfg.cx, cfg.cy = 1023, 2047, 2047, 5
    cfg.center_x, cfg.center_y = [2047, 0, 5], [4095, 1, 7]
    cfg.stat_rho0 = [65535, None, 0]
    cfg.stat_rho1 = [None, 12, None]
    cfg.clear_errors = 1
    registers = {}
    for address, data in model.config_writes(cfg):
        model.apply_write(registers, address, data)
    assert model.decode_registers(registers) == cfg
    assert (model.K1_BASE + 0x40, 0x8000) in model.config_writes(cfg)
    assert (model.STAT_RHO0_BASE, 0x1FFFF) in model.config_writes(cfg)


def test_changed_writes_only():
    cfg = centred_config(64, 24)
    later = cfg.copy()
    later.k2[1] = -7
    assert model.config_writes(later, cfg) == [(model.K2_BASE + 0x20, 0xFFF9)]


# stream

def stream_config():
    cfg = centred_config(64, 24, k1=3000)
    cfg.clear_errors = 1
    return cfg


def test_short_and_long_rows():
    cfg = stream_config()
    short = model.source_image(cfg, Frame([], odd_row=3, odd_length=10), 0)
    assert short[3][9] == model.source_pixel(9, 3, 0)
    assert short[3][10:] == [0] * 54
    long = model.source_image(cfg, Frame([], odd_row=3, odd_length=70), 0)
    assert len(long[3]) == 64
    result = model.run_stream([Frame(model.config_writes(cfg), odd_row=3, odd_length=10),
                               Frame([]), Frame([]),
                               Frame([(model.CTRL, 3)], odd_row=5, odd_length=65),
                               Frame([]), Frame([])])
    assert result.errors[0] == model.SHORT_ROW
    assert result.errors[3] == model.LONG_ROW
    assert result.errors[1] is None and result.errors[5] == model.LONG_ROW


def test_mid_frame_start_gives_black():
    cfg = centred_config(64, 24)
    frames = [Frame(model.config_writes(cfg), sent_rows=10), Frame([])]
    result = model.run_stream(frames)
    assert result.errors[0] == model.MID_FRAME | model.SLOT
    first, second = result.outputs
    assert all(pixel == 0 for pixel in first[12 * 64:])
    assert any(pixel != 0 for pixel in first[:8 * 64])
    assert all(pixel != 0 for pixel in second[8 * 64:16 * 64])


def test_extra_rows_set_outside_after_the_next_frame():
    cfg = stream_config()
    result = model.run_stream([Frame(model.config_writes(cfg), sent_rows=30), Frame([])])
    assert result.errors == [None, model.OUTSIDE]


def test_configuration_is_kept_and_disabled_frames_are_silent():
    cfg = stream_config()
    off = cfg.copy()
    off.enable = 0
    result = model.run_stream([Frame(model.config_writes(cfg)), Frame([]),
                               Frame(model.config_writes(off, cfg)), Frame([])])
    assert [len(pixels) for pixels in result.outputs] == [1536, 1536, 0, 0]
    assert result.configs[1] == result.configs[0]
    assert result.outputs[0] != result.outputs[1]


def test_last_frame_cut_short_is_refused():
    cfg = stream_config()
    with pytest.raises(ValueError):
        model.run_stream([Frame(model.config_writes(cfg), sent_rows=10)])


def test_rule_checker_finds_breaks():
    cfg = stream_config()
    assert model.check_rules(cfg) == []
    narrow = cfg.copy()
    narrow.out_w = 31
    assert model.check_rules(narrow)
    saturated = cfg.copy()
    saturated.cx, saturated.cy = 600, 600
    assert any("saturates" in problem for problem in model.check_rules(saturated))
    wrong_root = centred_config(64, 24, k1=-4096, k2=8192)
    wrong_root.stat_rho0 = [16000] * 3
    assert any("not a root" in problem for problem in model.check_rules(wrong_root))


# committed case files

def read_case(name):
    path = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases", f"{name}.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py, do not edit"
    assert all(len(line) == 8 for line in lines[1:])
    words = iter(int(line, 16) for line in lines[1:])
    assert next(words) == 0x4C444331
    frames = []
    for _ in range(next(words)):
        writes = [(next(words), next(words)) for _ in range(next(words))]
        src_w, src_h, sent, odd_row, odd_length = (next(words) for _ in range(5))
        out_w, out_h = next(words), next(words)
        count = next(words)
        assert count == out_w * out_h
        assert (out_w == 0) or out_w >= 32
        pixels = [next(words) for _ in range(count)]
        assert all(pixel < 1 << 30 or pixel == 0xFFFFFFFF for pixel in pixels)
        frames.append((writes, src_w, src_h, sent, odd_row, odd_length, out_w, out_h, pixels,
                       next(words)))
    assert next(words) == 0x454E4431
    assert next(words, None) is None
    return frames


@pytest.mark.parametrize("name", ["worst", "shared", "random1", "random2", "backtoback",
                                  "midframe", "identity", "clamp", "reset", "array", "lateral",
                                  "commit"])
def test_case_file_format(name):
    frames = read_case(name)
    pixels = sum(len(frame[8]) for frame in frames)
    print(f"{name}.hex: {len(frames)} frames, {pixels} pixels")
    assert 0 < pixels <= 30000


def test_identity_case_equals_source():
    (frame,) = read_case("identity")
    out_w, out_h, pixels = frame[6], frame[7], frame[8]
    assert pixels == [model.source_pixel(ox, oy, 0) for oy in range(out_h) for ox in range(out_w)]
    assert frame[9] == 0


def test_commit_case_gives_two_sizes_of_one_source():
    running, committed = read_case("commit")
    assert running[1:4] == committed[1:4]
    assert running[6] != committed[6]
    assert len(running[0]) == len(committed[0]) == len(model.STAGED_ADDRESSES)
    assert running[8] != committed[8]


def test_case_files_are_current():
    script = os.path.join(MODEL_DIR, "gen_cases.py")
    completed = subprocess.run([sys.executable, script, "--check"], capture_output=True,
                               text=True)
    print(completed.stdout[-2000:])
    assert completed.returncode == 0
