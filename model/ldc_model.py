# Paragonite-LDC reference model

"""Bit-exact model of the predistorter at the level of its streams.

Build a configuration and turn it into register writes::

    cfg = Config(enable=1, out_w=64, out_h=24, src_w=64, src_h=24, cx=32, cy=12)
    cfg.center_x = [32] * 3
    cfg.center_y = [12] * 3
    writes = config_writes(cfg)

Map single pixels with ``map_pixel(cfg, ox, oy)`` and ``row_bounds(cfg, oy)``,
or run a whole source stream::

    result = run_stream([Frame(writes), Frame([])])
    result.outputs[0]    # output words of frame 0 in raster order
    result.errors[0]     # ERROR after frame 0's output, None where undefined

Every frame of ``run_stream`` is a list of register writes (a commit follows
when the list is not empty) and the shape of the source frame that is sent.
"""

from dataclasses import dataclass, field, replace
from typing import NamedTuple


# register map
CTRL = 0x000
STATUS = 0x004
COMMIT = 0x008
OUT_SIZE = 0x00C
SRC_SIZE = 0x010
WIN_OFFSET = 0x014
LENS_CENTER = 0x018
RSQ_SHIFT = 0x01C
ERROR = 0x080
FRAME_COUNT = 0x084


def color_register(base, color):
    return base + 0x20 * color


K1_BASE = 0x020
K2_BASE = 0x024
K3_BASE = 0x028
CENTER_BASE = 0x02C
STAT_RHO0_BASE = 0x030
STAT_RHO1_BASE = 0x034

# error bits
CLAMP = 1 << 0
SLOT = 1 << 1
SHORT_ROW = 1 << 2
LONG_ROW = 1 << 3
OUTSIDE = 1 << 4
MID_FRAME = 1 << 5

ERROR_NAMES = ["CLAMP", "SLOT", "SHORT_ROW", "LONG_ROW", "OUTSIDE", "MID_FRAME"]

COLORS = 3
RHO_MAX = 65535
CLAMP_TOLERANCE = 16
# rows after first(y) that the line buffer can hold for one output row
ROW_REACH = 15


def error_text(bits):
    if bits is None:
        return "undefined"
    names = [name for index, name in enumerate(ERROR_NAMES) if bits >> index & 1]
    return "|".join(names) if names else "0"


@dataclass
class Config:
    enable: int = 0
    clear_errors: int = 0
    out_w: int = 0
    out_h: int = 0
    src_w: int = 0
    src_h: int = 0
    wx: int = 0
    wy: int = 0
    cx: int = 0
    cy: int = 0
    rsq_shift: int = 0
    k1: list = field(default_factory=lambda: [0, 0, 0])
    k2: list = field(default_factory=lambda: [0, 0, 0])
    k3: list = field(default_factory=lambda: [0, 0, 0])
    center_x: list = field(default_factory=lambda: [0, 0, 0])
    center_y: list = field(default_factory=lambda: [0, 0, 0])
    # stationary radius per color, None when disabled
    stat_rho0: list = field(default_factory=lambda: [None, None, None])
    stat_rho1: list = field(default_factory=lambda: [None, None, None])

    def copy(self):
        return replace(self, k1=list(self.k1), k2=list(self.k2), k3=list(self.k3),
                       center_x=list(self.center_x), center_y=list(self.center_y),
                       stat_rho0=list(self.stat_rho0), stat_rho1=list(self.stat_rho1))

    def stationary(self, color):
        return [rho for rho in (self.stat_rho0[color], self.stat_rho1[color]) if rho is not None]


# register encoding

def stat_word(rho):
    return 0 if rho is None else (1 << 16) | (rho & 0xFFFF)


def register_values(cfg):
    values = {
        CTRL: (cfg.enable & 1) | (cfg.clear_errors & 1) << 1,
        OUT_SIZE: (cfg.out_w & 0x7FF) | (cfg.out_h & 0xFFF) << 16,
        SRC_SIZE: (cfg.src_w & 0x7FF) | (cfg.src_h & 0xFFF) << 16,
        WIN_OFFSET: (cfg.wx & 0x7FF) | (cfg.wy & 0x7FF) << 16,
        LENS_CENTER: (cfg.cx & 0x7FF) | (cfg.cy & 0x7FF) << 16,
        RSQ_SHIFT: cfg.rsq_shift & 0xF,
    }
    for color in range(COLORS):
        values[color_register(K1_BASE, color)] = cfg.k1[color] & 0xFFFF
        values[color_register(K2_BASE, color)] = cfg.k2[color] & 0xFFFF
        values[color_register(K3_BASE, color)] = cfg.k3[color] & 0xFFFF
        values[color_register(CENTER_BASE, color)] = (
            (cfg.center_x[color] & 0x7FF) | (cfg.center_y[color] & 0xFFF) << 16)
        values[color_register(STAT_RHO0_BASE, color)] = stat_word(cfg.stat_rho0[color])
        values[color_register(STAT_RHO1_BASE, color)] = stat_word(cfg.stat_rho1[color])
    return values


STAGED_ADDRESSES = sorted(register_values(Config()))


def config_writes(cfg, previous=None):
    """APB writes that stage cfg, only the changed registers when previous is given."""
    values = register_values(cfg)
    old = register_values(previous) if previous is not None else None
    return [(address, values[address]) for address in STAGED_ADDRESSES
            if old is None or old[address] != values[address]]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def decode_registers(registers):
    def get(address):
        return registers.get(address, 0)

    def stat(word):
        return word & 0xFFFF if word >> 16 & 1 else None

    cfg = Config(
        enable=get(CTRL) & 1,
        clear_errors=get(CTRL) >> 1 & 1,
        out_w=get(OUT_SIZE) & 0x7FF,
        out_h=get(OUT_SIZE) >> 16 & 0xFFF,
        src_w=get(SRC_SIZE) & 0x7FF,
        src_h=get(SRC_SIZE) >> 16 & 0xFFF,
        wx=get(WIN_OFFSET) & 0x7FF,
        wy=get(WIN_OFFSET) >> 16 & 0x7FF,
        cx=get(LENS_CENTER) & 0x7FF,
        cy=get(LENS_CENTER) >> 16 & 0x7FF,
        rsq_shift=get(RSQ_SHIFT) & 0xF,
    )
    for color in range(COLORS):
        cfg.k1[color] = signed16(get(color_register(K1_BASE, color)))
        cfg.k2[color] = signed16(get(color_register(K2_BASE, color)))
        cfg.k3[color] = signed16(get(color_register(K3_BASE, color)))
        center = get(color_register(CENTER_BASE, color))
        cfg.center_x[color] = center & 0x7FF
        cfg.center_y[color] = center >> 16 & 0xFFF
        cfg.stat_rho0[color] = stat(get(color_register(STAT_RHO0_BASE, color)))
        cfg.stat_rho1[color] = stat(get(color_register(STAT_RHO1_BASE, color)))
    return cfg


def apply_write(registers, address, data):
    if address in STAGED_ADDRESSES:
        registers[address] = data & 0xFFFFFFFF


# arithmetic

def radius_term(r2, shift):
    half = 1 << (shift - 1) if shift > 0 else 0
    return min((r2 + half) >> shift, RHO_MAX)


def powers(rho):
    rho2 = (rho * rho) >> 16
    rho3 = (rho2 * rho) >> 16
    return rho2, rho3


def scale(cfg, color, rho):
    rho2, rho3 = powers(rho)
    return (65536 + ((cfg.k1[color] * rho) >> 15) + ((cfg.k2[color] * rho2) >> 15)
            + ((cfg.k3[color] * rho3) >> 15))


def source_x(cfg, color, dx, s):
    return 64 * cfg.center_x[color] + ((dx * s) >> 10)


def source_y(cfg, color, dy, s):
    return 64 * cfg.center_y[color] + ((dy * s) >> 10)


def offsets(cfg, ox, oy):
    return cfg.wx + ox - cfg.cx, cfg.wy + oy - cfg.cy


def squared_radius(cfg, ox, oy):
    dx, dy = offsets(cfg, ox, oy)
    return dx * dx + dy * dy


def raster_squared_radius(cfg):
    """Squared radius in raster order by increments, as the generator computes it."""
    dx_start, dy = offsets(cfg, 0, 0)
    row_start = dx_start * dx_start + dy * dy
    for _ in range(cfg.out_h):
        r2 = row_start
        dx = dx_start
        row = []
        for _ in range(cfg.out_w):
            row.append(r2)
            r2 += 2 * dx + 1
            dx += 1
        yield row
        row_start += 2 * dy + 1
        dy += 1


def interpolate(p00, p01, p10, p11, fx, fy):
    top = p00 * (64 - fx) + p01 * fx
    bottom = p10 * (64 - fx) + p11 * fx
    total = top * (64 - fy) + bottom * fy
    return min((total + 2048) >> 12, 1023)


# row bounds

class RowBounds(NamedTuple):
    lo: int
    hi: int
    first: int
    last: int


def clip_row(cfg, row):
    return min(max(row, 0), cfg.src_h - 1)


def row_radius_range(cfg, oy):
    dx_left, dy = offsets(cfg, 0, oy)
    dx_right = dx_left + cfg.out_w - 1
    rho_left = radius_term(dx_left * dx_left + dy * dy, cfg.rsq_shift)
    rho_right = radius_term(dx_right * dx_right + dy * dy, cfg.rsq_shift)
    rho_centre = None
    if cfg.wx <= cfg.cx <= cfg.wx + cfg.out_w - 1:
        rho_centre = radius_term(dy * dy, cfg.rsq_shift)
    least = rho_centre if rho_centre is not None else min(rho_left, rho_right)
    return rho_left, rho_right, rho_centre, least, max(rho_left, rho_right)


def row_bounds(cfg, oy, stationary=True):
    """Row bounds lo, hi and the rows first, last that output row oy may read."""
    _, dy = offsets(cfg, 0, oy)
    rho_left, rho_right, rho_centre, least, greatest = row_radius_range(cfg, oy)

    # probes shared by all colors
    probes = [(color, rho_left) for color in range(COLORS)]
    probes += [(color, rho_right) for color in range(COLORS)]
    if rho_centre is not None:
        probes += [(color, rho_centre) for color in range(COLORS)]

    # stationary radii inside the row's range
    if stationary:
        for color in range(COLORS):
            probes += [(color, rho) for rho in cfg.stationary(color) if least <= rho <= greatest]

    rows = [source_y(cfg, color, dy, scale(cfg, color, rho)) >> 6 for color, rho in probes]
    lo, hi = min(rows), max(rows)
    first = clip_row(cfg, lo)
    return RowBounds(lo, hi, first, min(clip_row(cfg, hi + 1), first + ROW_REACH))


# pixel mapping

class ColorPoint(NamedTuple):
    xs: int
    ys: int
    ys_unclamped: int
    clamp_error: bool
    black: bool
    fetch_right: bool
    fetch_bottom: bool


def window_black(cfg, xs, ys):
    x0, fx = xs >> 6, xs & 63
    y0, fy = ys >> 6, ys & 63
    return (xs < 0 or ys < 0 or x0 > cfg.src_w - 1 or y0 > cfg.src_h - 1
            or (x0 == cfg.src_w - 1 and fx != 0) or (y0 == cfg.src_h - 1 and fy != 0))


def map_pixel(cfg, ox, oy, bounds=None, clamp=True):
    """Per color source coordinate after the row clamp, with its black and fetch flags."""
    if bounds is None:
        bounds = row_bounds(cfg, oy)
    dx, dy = offsets(cfg, ox, oy)
    rho = radius_term(dx * dx + dy * dy, cfg.rsq_shift)
    points = []
    for color in range(COLORS):
        s = scale(cfg, color, rho)
        xs = source_x(cfg, color, dx, s)
        raw = source_y(cfg, color, dy, s)
        ys = min(max(raw, 64 * bounds.lo), 64 * bounds.hi + 63) if clamp else raw
        black = window_black(cfg, xs, ys)
        right = not black and (xs >> 6) + 1 <= cfg.src_w - 1
        bottom = not black and (ys >> 6) + 1 <= cfg.src_h - 1
        points.append(ColorPoint(xs, ys, raw, abs(ys - raw) > CLAMP_TOLERANCE, black,
                                 right, bottom))
    return points


# source stream

def source_pixel(x, y, frame):
    red = ((x * 37) ^ (y * 101) ^ (frame * 53)) & 1023
    green = ((x * 59 + 300) ^ (y * 17) ^ (frame * 71)) & 1023
    blue = ((x * 11) ^ (y * 83 + 600) ^ (frame * 97)) & 1023
    return red << 20 | green << 10 | blue


def channel(word, color):
    return word >> (20 - 10 * color) & 1023


@dataclass
class Frame:
    """One source frame: register writes before it, rows sent, and one odd row.

    strict=False lets the frame's configuration break the programming rules.
    exact=False marks a frame whose pixels and ERROR depend on timing, so
    run_stream gives None for them and for ERROR after every later frame.
    source picks the index of the source pattern, by default the frame's own.
    """
    writes: list
    sent_rows: int = None
    odd_row: int = None
    odd_length: int = 0
    strict: bool = True
    exact: bool = True
    source: int = None


class RenderedFrame(NamedTuple):
    pixels: list
    errors: int
    bounds: list


def render_frame(cfg, image, held_rows):
    """Output pixels of one enabled frame from the rows that the line buffer holds."""
    bounds = [row_bounds(cfg, oy) for oy in range(cfg.out_h)]
    errors = 0
    pixels = []
    for oy in range(cfg.out_h):
        for ox in range(cfg.out_w):
            word = 0
            for color, point in enumerate(map_pixel(cfg, ox, oy, bounds[oy])):
                if point.clamp_error:
                    errors |= CLAMP
                if point.black:
                    continue

                # fetch the neighbourhood, given-up rows and rows past last(y) give black
                x0, fx = point.xs >> 6, point.xs & 63
                y0, fy = point.ys >> 6, point.ys & 63
                rows = [y0, y0 + 1] if point.fetch_bottom else [y0]
                if any(row >= held_rows or row > bounds[oy].last for row in rows):
                    errors |= SLOT
                    continue
                p00 = channel(image[y0][x0], color)
                p01 = channel(image[y0][x0 + 1], color) if point.fetch_right else 0
                p10 = p11 = 0
                if point.fetch_bottom:
                    p10 = channel(image[y0 + 1][x0], color)
                    p11 = channel(image[y0 + 1][x0 + 1], color) if point.fetch_right else 0
                value = interpolate(p00, p01, p10, p11, fx, fy)
                word |= value << (20 - 10 * color)
            pixels.append(word)
    return RenderedFrame(pixels, errors, bounds)


def frame_sent(cfg, frame):
    return cfg.src_h if frame.sent_rows is None else frame.sent_rows


def source_image(cfg, frame, index):
    """Rows of a source frame as the line buffer holds them."""
    if frame.source is not None:
        index = frame.source
    image = []
    for y in range(min(frame_sent(cfg, frame), cfg.src_h)):
        length = frame.odd_length if y == frame.odd_row else cfg.src_w
        row = [source_pixel(x, y, index) for x in range(min(length, cfg.src_w))]
        row += [0] * (cfg.src_w - len(row))
        image.append(row)
    return image


# stream

class StreamResult(NamedTuple):
    outputs: list
    errors: list
    configs: list
    sequential_errors: list
    bounds: list


class Event(NamedTuple):
    bits: int
    earliest: float
    latest: float
    frame: int
    output: bool


def run_stream(frames, strict=True):
    """Outputs and ERROR of a whole source stream, starting from reset.

    errors[f] is the ERROR register after frame f's output, or None where the
    order of events allowed by the design leaves it undefined.
    """
    registers = {}
    current = Config()
    configs, outputs, bounds, commits, output_errors = [], [], [], [], []
    for index, frame in enumerate(frames):
        for address, data in frame.writes:
            apply_write(registers, address, data)
        if frame.writes:
            current = decode_registers(registers)
        commits.append(bool(frame.writes))
        configs.append(current)

        if strict:
            problems = check_rules(current) if current.enable and frame.strict else []
            if frame_sent(current, frame) < current.src_h and index == len(frames) - 1:
                problems.append("the last frame ends in mid-frame and would never finish")
            if problems:
                raise ValueError(f"frame {index}: " + "; ".join(problems))

        if current.enable:
            held = min(frame_sent(current, frame), current.src_h)
            rendered = render_frame(current, source_image(current, frame, index), held)
            outputs.append(rendered.pixels)
            bounds.append(rendered.bounds)
            output_errors.append(rendered.errors)
        else:
            outputs.append([])
            bounds.append([])
            output_errors.append(0)

    errors, sequential = error_checks(frames, configs, commits, outputs, bounds, output_errors)

    # drop what depends on timing
    inexact = [index for index, frame in enumerate(frames) if not frame.exact]
    if inexact:
        outputs = [[None] * len(pixels) if not frames[index].exact else pixels
                   for index, pixels in enumerate(outputs)]
        errors = [None if index >= inexact[0] else value for index, value in enumerate(errors)]
    return StreamResult(outputs, errors, configs, sequential, bounds)


def error_checks(frames, configs, commits, outputs, bounds, output_errors):
    """ERROR after every frame's output, in stream order and as the design allows.

    Source events sit on a scale of source positions (frame start at T[f],
    row r complete at T[f] + 1 + r). Output events and the reads of ERROR
    only have a window on that scale, so a value is given only when every
    order within those windows gives the same bits.
    """
    count = len(frames)
    starts = []
    position = 0.0
    for index, frame in enumerate(frames):
        starts.append(position)
        position += 2 + max(frame_sent(configs[index], frame), configs[index].src_h)
    infinity = float("inf")

    def start(index):
        return starts[index] if index < count else infinity

    def retired_before(index):
        # Frame starts wait for two frames back to leave the generator, so a
        # large enabled frame after index bounds when index has fully drained.
        for later in range(index + 1, count):
            if configs[later].enable and len(outputs[later]) >= 256:
                return start(later + 2)
        return infinity

    events, clears, checks = [], [], []
    for index, frame in enumerate(frames):
        cfg = configs[index]
        base = starts[index]
        sent = frame_sent(cfg, frame)
        held = min(sent, cfg.src_h)
        if commits[index] and cfg.clear_errors:
            clears.append(base)

        # source events
        if frame.odd_row is not None and frame.odd_row < held:
            row_position = base + 1 + frame.odd_row
            if frame.odd_length < cfg.src_w:
                events.append(Event(SHORT_ROW, row_position - 0.5, row_position - 0.5,
                                    index, False))
            if frame.odd_length > cfg.src_w:
                events.append(Event(LONG_ROW, row_position + 0.5, row_position + 0.5,
                                    index, False))
        if sent > cfg.src_h:
            outside = base + 1 + cfg.src_h - 0.5
            events.append(Event(OUTSIDE, outside, outside, index, False))
        given_up = sent < cfg.src_h and index + 1 < count
        if given_up:
            events.append(Event(MID_FRAME, start(index + 1) - 0.01, start(index + 1) + 0.01,
                                index, False))

        # output events and the read of ERROR
        if cfg.enable:
            last = max(row.last for row in bounds[index])
            needs_given_up = last >= held
            bits = output_errors[index]
            if bits & CLAMP:
                events.append(Event(CLAMP, base + 0.1, start(index + 2), index, True))
            if bits & SLOT:
                events.append(Event(SLOT, start(index + 1) + 0.1, retired_before(index),
                                    index, True))
            earliest = start(index + 1) + 0.02 if needs_given_up else base + 1 + last + 0.2
        else:
            earliest = base + 0.2
        checks.append((earliest, retired_before(index) - 0.1))

    errors, sequential = [], []
    for index in range(count):
        earliest, latest = checks[index]
        value = 0
        defined = True
        for bit in (1 << position for position in range(6)):
            state = bit_state(bit, index, earliest, latest, events, clears)
            if state is None:
                defined = False
            else:
                value |= state
        errors.append(value if defined else None)
        sequential.append(sequential_value(index, events, clears, starts))
        if defined and value != sequential[-1]:
            raise AssertionError(f"frame {index}: inconsistent ERROR model")
    return errors, sequential


def bit_state(bit, check, earliest, latest, events, clears):
    """1 or 0 when the bit is certain at the read after frame check, else None."""
    relevant = [event for event in events if event.bits & bit]

    def relation(event):
        if event.output and event.frame <= check:
            return "before"
        if event.output and event.frame >= check + 2:
            return "after"
        if event.latest <= earliest:
            return "before"
        if event.earliest >= latest:
            return "after"
        return "maybe"

    # An event window's latest end is exclusive, so a clear there follows it.
    def clear_maybe_between(event):
        return any(event.earliest <= clear < latest for clear in clears)

    def clear_surely_between(event):
        return any(event.latest <= clear <= earliest for clear in clears)

    surely_set = any(relation(event) == "before" and not clear_maybe_between(event)
                     for event in relevant)
    surely_clear = all(relation(event) == "after" or clear_surely_between(event)
                       for event in relevant)
    if surely_set:
        return bit
    if surely_clear:
        return 0
    return None


def sequential_value(check, events, clears, starts):
    """ERROR when every frame's source and output are done before the next frame starts."""
    def moment(event):
        if event.output:
            return starts[event.frame + 1] - 0.05 if event.frame + 1 < len(starts) else 1e18
        return event.earliest

    timeline = [(clear, 0, 0) for clear in clears]
    timeline += [(moment(event), 1, event.bits) for event in events]
    limit = starts[check + 1] - 0.005 if check + 1 < len(starts) else 1e19
    value = 0
    for when, kind, bits in sorted(timeline):
        if when > limit:
            break
        value = value | bits if kind else 0
    return value


# programming rules

def stationary_radii(k1, k2, k3):
    """Roots of the scale's derivative in rho, rounded, that fit 16 bits."""
    a, b, c = 3 * k3 / 32768, 2 * k2 / 32768, k1 / 32768
    roots = []
    if a == 0:
        if b != 0:
            roots.append(-c / b)
    else:
        discriminant = b * b - 4 * a * c
        if discriminant >= 0:
            root = discriminant ** 0.5
            roots += [(-b - root) / (2 * a), (-b + root) / (2 * a)]
    radii = sorted({round(root * 65536) for root in roots})
    return [rho for rho in radii if 0 <= rho <= RHO_MAX]


def check_rules(cfg):
    """List of the programming rules that cfg breaks (empty when it keeps them)."""
    problems = []
    if not 32 <= cfg.out_w <= 1024:
        problems.append(f"OUT_W {cfg.out_w} outside 32..1024")
    if not 1 <= cfg.out_h <= 2048:
        problems.append(f"OUT_H {cfg.out_h} outside 1..2048")
    if not (1 <= cfg.src_w <= 1024 and 1 <= cfg.src_h <= 2048):
        problems.append("source size outside its range")
    if cfg.wx + cfg.out_w - 1 > 2047 or cfg.wy + cfg.out_h - 1 > 2047:
        problems.append("panel coordinates exceed 11 bits")
    if problems:
        return problems

    dx_left, dy_top = offsets(cfg, 0, 0)
    dx_right, dy_bottom = offsets(cfg, cfg.out_w - 1, cfg.out_h - 1)
    if min(dx_left, dy_top) < -2048 or max(dx_right, dy_bottom) > 2047:
        problems.append("offsets exceed 12 bits")
    r2_max = max(dx_left ** 2, dx_right ** 2) + max(dy_top ** 2, dy_bottom ** 2)
    half = 1 << (cfg.rsq_shift - 1) if cfg.rsq_shift else 0
    if (r2_max + half) >> cfg.rsq_shift > RHO_MAX:
        problems.append("rho saturates in the window")

    # scale sign and column order
    previous = [None] * cfg.out_w
    for oy in range(cfg.out_h):
        dy = cfg.wy + oy - cfg.cy
        for ox in range(cfg.out_w):
            dx = cfg.wx + ox - cfg.cx
            rho = radius_term(dx * dx + dy * dy, cfg.rsq_shift)
            column = []
            for color in range(COLORS):
                s = scale(cfg, color, rho)
                if s <= 0:
                    problems.append(f"scale not positive at ({ox}, {oy})")
                    return problems
                column.append(source_y(cfg, color, dy, s))
            if previous[ox] is not None and any(
                    now <= before for now, before in zip(column, previous[ox])):
                problems.append(f"ys does not increase down column {ox} at row {oy}")
                return problems
            previous[ox] = column

    # bounds order and span
    last_bounds = None
    for oy in range(cfg.out_h):
        bounds = row_bounds(cfg, oy)
        if bounds.hi - bounds.lo > 12:
            problems.append(f"row {oy} spans {bounds.hi - bounds.lo} rows")
        if last_bounds and (bounds.lo < last_bounds.lo or bounds.hi < last_bounds.hi):
            problems.append(f"row bounds decrease at row {oy}")
        last_bounds = bounds

    # stationary radii
    for color in range(COLORS):
        roots = stationary_radii(cfg.k1[color], cfg.k2[color], cfg.k3[color])
        for rho in cfg.stationary(color):
            if rho not in roots:
                problems.append(f"stationary radius {rho} of color {color} is not a root")
    return problems
