--- a/model/ldc_model.py
+++ b/model/ldc_model.py
@@ -35,6 +35,10 @@
 RSQ_SHIFT = 0x01C
 ERROR = 0x080
 FRAME_COUNT = 0x084
+RHO_MAX = 0x088
+
+# staged registers whose reset value is not 0
+RESET_VALUES = {RHO_MAX: 0xFF}
 
 
 def color_register(base, color):
@@ -59,7 +63,7 @@
 ERROR_NAMES = ["CLAMP", "SLOT", "SHORT_ROW", "LONG_ROW", "OUTSIDE", "MID_FRAME"]
 
 COLORS = 3
-RHO_MAX = 65535
+RHO_SATURATION = 65535
 CLAMP_TOLERANCE = 16
 # rows after first(y) that the line buffer can hold for one output row
 ROW_REACH = 15
@@ -93,6 +97,8 @@
     # stationary radius per color, None when disabled
     stat_rho0: list = field(default_factory=lambda: [None, None, None])
     stat_rho1: list = field(default_factory=lambda: [None, None, None])
+    # largest upper byte of rho inside the lens circle
+    rho_max: int = 0xFF
 
     def copy(self):
         return replace(self, k1=list(self.k1), k2=list(self.k2), k3=list(self.k3),
@@ -117,6 +123,7 @@
         WIN_OFFSET: (cfg.wx & 0x7FF) | (cfg.wy & 0x7FF) << 16,
         LENS_CENTER: (cfg.cx & 0x7FF) | (cfg.cy & 0x7FF) << 16,
         RSQ_SHIFT: cfg.rsq_shift & 0xF,
+        RHO_MAX: cfg.rho_max & 0xFF,
     }
     for color in range(COLORS):
         values[color_register(K1_BASE, color)] = cfg.k1[color] & 0xFFFF
@@ -147,7 +154,7 @@
 
 def decode_registers(registers):
     def get(address):
-        return registers.get(address, 0)
+        return registers.get(address, RESET_VALUES.get(address, 0))
 
     def stat(word):
         return word & 0xFFFF if word >> 16 & 1 else None
@@ -164,6 +171,7 @@
         cx=get(LENS_CENTER) & 0x7FF,
         cy=get(LENS_CENTER) >> 16 & 0x7FF,
         rsq_shift=get(RSQ_SHIFT) & 0xF,
+        rho_max=get(RHO_MAX) & 0xFF,
     )
     for color in range(COLORS):
         cfg.k1[color] = signed16(get(color_register(K1_BASE, color)))
@@ -186,7 +194,7 @@
 
 def radius_term(r2, shift):
     half = 1 << (shift - 1) if shift > 0 else 0
-    return min((r2 + half) >> shift, RHO_MAX)
+    return min((r2 + half) >> shift, RHO_SATURATION)
 
 
 def powers(rho):
@@ -299,6 +307,11 @@
     black: bool
     fetch_right: bool
     fetch_bottom: bool
+    masked: bool = False
+
+
+def outside_circle(cfg, rho):
+    return rho >> 8 > cfg.rho_max
 
 
 def window_black(cfg, xs, ys):
@@ -309,22 +322,27 @@
 
 
 def map_pixel(cfg, ox, oy, bounds=None, clamp=True):
-    """Per color source coordinate after the row clamp, with its black and fetch flags."""
+    """Per color source coordinate after the row clamp, with its black and fetch flags.
+
+    A pixel outside the lens circle is black in every color, fetches nothing
+    and has no clamp error, whatever its coordinates.
+    """
     if bounds is None:
         bounds = row_bounds(cfg, oy)
     dx, dy = offsets(cfg, ox, oy)
     rho = radius_term(dx * dx + dy * dy, cfg.rsq_shift)
+    masked = outside_circle(cfg, rho)
     points = []
     for color in range(COLORS):
         s = scale(cfg, color, rho)
         xs = source_x(cfg, color, dx, s)
         raw = source_y(cfg, color, dy, s)
         ys = min(max(raw, 64 * bounds.lo), 64 * bounds.hi + 63) if clamp else raw
-        black = window_black(cfg, xs, ys)
+        black = masked or window_black(cfg, xs, ys)
         right = not black and (xs >> 6) + 1 <= cfg.src_w - 1
         bottom = not black and (ys >> 6) + 1 <= cfg.src_h - 1
-        points.append(ColorPoint(xs, ys, raw, abs(ys - raw) > CLAMP_TOLERANCE, black,
-                                 right, bottom))
+        clamp_error = not masked and abs(ys - raw) > CLAMP_TOLERANCE
+        points.append(ColorPoint(xs, ys, raw, clamp_error, black, right, bottom, masked))
     return points
 
 
@@ -631,7 +649,7 @@
             root = discriminant ** 0.5
             roots += [(-b - root) / (2 * a), (-b + root) / (2 * a)]
     radii = sorted({round(root * 65536) for root in roots})
-    return [rho for rho in radii if 0 <= rho <= RHO_MAX]
+    return [rho for rho in radii if 0 <= rho <= RHO_SATURATION]
 
 
 def check_rules(cfg):
@@ -654,7 +672,7 @@
         problems.append("offsets exceed 12 bits")
     r2_max = max(dx_left ** 2, dx_right ** 2) + max(dy_top ** 2, dy_bottom ** 2)
     half = 1 << (cfg.rsq_shift - 1) if cfg.rsq_shift else 0
-    if (r2_max + half) >> cfg.rsq_shift > RHO_MAX:
+    if (r2_max + half) >> cfg.rsq_shift > RHO_SATURATION:
         problems.append("rho saturates in the window")
 
     # scale sign and column order
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -103,6 +103,39 @@
     return black / (3 * cfg.out_w * cfg.out_h)
 
 
+def pixel_radii(cfg):
+    return [model.radius_term(r2, cfg.rsq_shift) for row in model.raster_squared_radius(cfg)
+            for r2 in row]
+
+
+def circle_limit(cfg, share):
+    """RHO_MAX that masks about the given share of the window's pixels."""
+    upper = sorted(rho >> 8 for rho in pixel_radii(cfg))
+    limit = upper[min(len(upper) - 1, int(len(upper) * (1 - share)))]
+    return max(0, limit - 1) if limit == upper[-1] else limit
+
+
+def check_circle(cfg, name):
+    """Pixels with all three colors visible inside and outside the circle, of which neither may be none."""
+    inside = outside = 0
+    circle = cfg.copy()
+    circle.rho_max = 0xFF
+    for oy in range(cfg.out_h):
+        bounds = model.row_bounds(cfg, oy)
+        for ox in range(cfg.out_w):
+            points = model.map_pixel(circle, ox, oy, bounds)
+            if any(point.black for point in points):
+                continue
+            if model.map_pixel(cfg, ox, oy, bounds)[0].masked:
+                outside += 1
+            else:
+                inside += 1
+    if not (inside and outside):
+        raise RuntimeError(f"{name}: RHO_MAX {cfg.rho_max} leaves {inside} pixels inside the"
+                           f" circle and {outside} outside with all three colors visible")
+    return inside, outside
+
+
 def settle_rows(cfg):
     """Shift every color's centre so that the top row's lo is source row 0."""
     lo = model.row_bounds(cfg, 0).lo
@@ -146,7 +179,7 @@
         far_y = max(abs(wy - cy), abs(wy + out_h - 1 - cy))
         r2_max = far_x ** 2 + far_y ** 2
         shift = 0
-        while model.radius_term(r2_max, shift) >= model.RHO_MAX and shift < 15:
+        while model.radius_term(r2_max, shift) >= model.RHO_SATURATION and shift < 15:
             shift += 1
         shift = min(15, shift + generator.randint(0, 2))
 
@@ -199,8 +232,26 @@
     first = random_map(generator)
     first.clear_errors = 1
     if seed == 1:
-        return staged([first, None, random_map(generator)])
-    return staged([first, random_map(generator, enable=0), random_map(generator)])
+        # The last frame's limit also cuts the first map, so that frame 1 would
+        # show it if it were taken without its commit.
+        last = random_map(generator)
+        last.rho_max = circle_limit(first, 0.5)
+        check_circle(last, "random1 frame 2")
+        early = first.copy()
+        early.rho_max = last.rho_max
+        check_circle(early, "random1 frame 1 at the limit of frame 2")
+        return staged([first, None, last])
+
+    # The disabled frame commits the last frame's limit, and the last frame keeps it unwritten.
+    disabled = random_map(generator, enable=0)
+    last = random_map(generator)
+    first.rho_max = circle_limit(first, 0.25)
+    disabled.rho_max = last.rho_max = circle_limit(last, 0.4)
+    check_circle(first, "random2 frame 0")
+    check_circle(last, "random2 frame 2")
+    if first.rho_max == last.rho_max:
+        raise RuntimeError("random2 keeps one limit across the disabled frame")
+    return staged([first, disabled, last])
 
 
 def case_backtoback():
@@ -208,8 +259,11 @@
                  center_x=[32] * 3, center_y=[225, 230, 235])
     settle_rows(first)
     first.clear_errors = 1
+    first.rho_max = circle_limit(first, 0.3)
+    check_circle(first, "backtoback frame 0")
     second = first.copy()
     second.clear_errors = 0
+    second.rho_max = 0xFF
     second.cy += 4
     second.k1 = [-3000] * 3
     program_stationary(second)
@@ -217,18 +271,42 @@
 
     # The last output row leaves source rows unread, and the next frame
     # follows at once. Rows 17 to 47 of the identity window wait for that row.
+    # The limit alternates over these frames. With the lens centre on the top
+    # row, the circle cuts most deeply into the last output rows.
     short = identity(32, 16, 32, 48)
+    short.cy = 0
+    short.center_y = [0] * 3
+    short.rho_max = 0
+    check_circle(short, "backtoback frame 3")
+    open_short = short.copy()
+    open_short.rho_max = 0xFF
     deep = deep_rows()
 
     # The bottom rows of the first map lie wholly below the source, and the
-    # identity map's last row has hi + 1 = SRC_H.
+    # identity map's last row has hi + 1 = SRC_H. Its limit changes at both
+    # ends while rows of the frame before are still to leave.
     below = below_source()
     full = identity(32, 40, 32, 40)
+    full.rho_max = circle_limit(full, 0.4)
+    check_circle(full, "backtoback frame 9")
+    open_full = full.copy()
+    open_full.rho_max = 0xFF
 
     # The last output row needs rows beyond the reach of the row before it.
     steep = steep_rows()
-    return staged([first, second, third, short, None, None, deep, below, None, full, None,
-                   steep, None])
+
+    # Small frames whose source fits in the buffer, so that each one starts
+    # while the stalled output is still in the frame before.
+    tiny = identity(32, 12, 48, 16)
+    tiny.cx = tiny.cy = 0
+    tiny.center_x = [0] * 3
+    tiny.center_y = [0] * 3
+    tiny.rho_max = 1
+    check_circle(tiny, "backtoback frame 13")
+    open_tiny = tiny.copy()
+    open_tiny.rho_max = 0xFF
+    return staged([first, second, third, short, open_short, short, deep, below, None, full,
+                   open_full, steep, None, tiny, open_tiny, tiny])
 
 
 def deep_rows():
@@ -294,14 +372,44 @@
         cfg.clear_errors = int(index != 1)
         program_stationary(cfg)
         configs += [cfg, None, None]
-    frames = staged(configs[:10]) + [Frame([])]
+
+    # Frame 13 is cut short like frame 0, but the output rows that read its
+    # missing rows lie outside the circle, so it sets MID_FRAME without SLOT.
+    # Frames 11 and 12 keep its events away from the read after frame 10.
+    cut = cut_circle()
+    frames = staged(configs[:10] + [None, None, None, cut, None, None])
     frames[0].sent_rows = 14
     frames[3].odd_row, frames[3].odd_length = 5, 20
     frames[6].odd_row, frames[6].odd_length = 7, 60
     frames[9].sent_rows = 31
+    frames[13].sent_rows = CUT_ROWS
     return frames
 
 
+CUT_ROWS = 30
+
+
+def cut_circle():
+    """A map whose rows from source row CUT_ROWS on are read only by pixels outside the circle.
+
+    The lens centre lies 20 rows above the window, so a limit of 2 takes
+    every output row from 8 on.
+    """
+    cfg = Config(enable=1, clear_errors=1, out_w=48, out_h=24, src_w=52, src_h=48, wy=20, cx=24,
+                 cy=0, rho_max=2)
+    cfg.center_x = [24] * 3
+    cfg.center_y = [0] * 3
+    check_circle(cfg, "midframe frame 13")
+    for rho_max, expected in ((0xFF, model.MID_FRAME | model.SLOT), (cfg.rho_max, model.MID_FRAME)):
+        trial = cfg.copy()
+        trial.rho_max = rho_max
+        result = model.run_stream([Frame(model.config_writes(trial), sent_rows=CUT_ROWS), Frame([])])
+        if result.errors[0] != expected:
+            raise RuntimeError(f"cut map with RHO_MAX {rho_max} gives ERROR"
+                               f" {model.error_text(result.errors[0])}")
+    return cfg
+
+
 def case_clamp():
     # Frame 0: K1 = 1200 and K2 = -600 leave the scale flat near rho = 65535,
     # where the products' truncation lifts some pixels above the end probes.
@@ -335,18 +443,36 @@
     if not (count and largest <= model.CLAMP_TOLERANCE):
         raise RuntimeError(f"clamp frame 2 clamps {count} colors by up to {largest}")
 
-    # Frames 4 to 7 break the programming rules and come last, so that their
-    # SLOT bits never meet a clearing commit. Frame 3 repeats frame 2 so that
-    # the ERROR read after frame 2 cannot see them.
-    frames = staged([flat, ring, under, None, wide_span(), end_probe_span(), folded(),
-                     folded_apart()])
-    for frame in frames[4:]:
+    # Frames 5 to 8 break the programming rules and come last, so that their
+    # SLOT bits never meet a clearing commit. Frame 4 repeats frame 3 so that
+    # the ERROR read after frame 3 cannot see them.
+    frames = staged([flat, ring, under, masked_clamps(), None, wide_span(), end_probe_span(),
+                     folded(), folded_apart()])
+    for frame in frames[5:]:
         frame.strict = False
-    frames[6].exact = False
     frames[7].exact = False
+    frames[8].exact = False
     return frames
 
 
+def masked_clamps():
+    """The unprobed map, whose pixels clamp beyond a quarter row, with those pixels outside the circle.
+
+    They clamp near rho = 16384, where the scale has its minimum, so a limit
+    just below that masks them and ERROR.CLAMP stays 0.
+    """
+    cfg = unprobed_rows()
+    cfg.clear_errors = 0
+    clamped = [model.radius_term(model.squared_radius(cfg, ox, oy), cfg.rsq_shift) >> 8
+               for oy in range(cfg.out_h) for ox in range(cfg.out_w)
+               if any(point.clamp_error for point in model.map_pixel(cfg, ox, oy))]
+    if not clamped:
+        raise RuntimeError("unprobed map has no pixel that clamps beyond the tolerance")
+    cfg.rho_max = min(clamped) - 1
+    check_circle(cfg, "clamp frame 3")
+    return cfg
+
+
 def wide_span():
     """Colors 18 to 20 rows apart within each row, beyond the 15 rows that the buffer holds."""
     cfg = lens(96, 12, 104, 64, k1=(7776, 6480, 5184), rsq_shift=3, cx=48, cy=500,
@@ -412,6 +538,8 @@
     second.clear_errors = 0
     second.k1 = [9000, 11000, 13000]
     second.center_y = [11, 12, 13]
+    second.rho_max = circle_limit(second, 0.3)
+    check_circle(second, "reset frame 1")
     # The third frame keeps the second configuration, which shows whether a
     # commit withdrawn by presetn was taken all the same.
     return [Frame(model.config_writes(first)), Frame(model.config_writes(second)), Frame([])]
@@ -427,7 +555,9 @@
     committed.out_w, committed.out_h = 40, 16
     committed.wx, committed.wy = 4, 2
     committed.k1 = [9000, 11000, 13000]
+    committed.rho_max = circle_limit(committed, 0.3)
     program_stationary(committed)
+    check_circle(committed, "commit frame 1")
     return [Frame(model.config_writes(running)), Frame(model.config_writes(committed), source=0)]
 
 
@@ -450,19 +580,30 @@
     return staged([cfg, shifted])
 
 
+def probed_rows():
+    """A map whose scale has its minimum inside each row, with its stationary probes."""
+    cfg = lens(96, 12, 104, 36, k1=(-4096,) * 3, k2=(8192,) * 3, rsq_shift=0, wx=16, cx=160, cy=80,
+               center_x=[148] * 3, center_y=[86] * 3)
+    settle_rows(cfg)
+    return cfg
+
+
+def unprobed_rows():
+    cfg = probed_rows()
+    cfg.stat_rho0 = [None] * 3
+    cfg.stat_rho1 = [None] * 3
+    return cfg
+
+
 def case_unprobed():
     # Frame 0 leaves out the stationary probes of a map whose scale has its
     # minimum inside each row, so pixels clamp by more than a quarter row and
     # set ERROR.CLAMP. Frame 1 adds the probes and keeps the bit, since a
     # clearing commit there could be taken before the read after frame 0.
-    probed = lens(96, 12, 104, 36, k1=(-4096,) * 3, k2=(8192,) * 3, rsq_shift=0, wx=16, cx=160, cy=80,
-                  center_x=[148] * 3, center_y=[86] * 3)
-    settle_rows(probed)
+    probed = probed_rows()
     probed.clear_errors = 0
-    unprobed = probed.copy()
+    unprobed = unprobed_rows()
     unprobed.clear_errors = 1
-    unprobed.stat_rho0 = [None] * 3
-    unprobed.stat_rho1 = [None] * 3
     if clamp_moves(unprobed)[0] <= model.CLAMP_TOLERANCE:
         raise RuntimeError("unprobed map clamps within the tolerance")
     if clamp_moves(probed)[0] > model.CLAMP_TOLERANCE:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -42,7 +42,7 @@
                  wx=generator.randint(0, 1000), wy=generator.randint(0, 1000))
     cfg.cx = cfg.wx + generator.randint(-out_w // 2, out_w + out_w // 2)
     cfg.cy = cfg.wy + generator.randint(-3 * out_h, 4 * out_h)
-    while window_radius_range(cfg)[1] >= model.RHO_MAX:
+    while window_radius_range(cfg)[1] >= model.RHO_SATURATION:
         cfg.rsq_shift += 1
     rho_min, rho_max = window_radius_range(cfg)
 
@@ -322,14 +322,24 @@
     cfg.stat_rho0 = [65535, None, 0]
     cfg.stat_rho1 = [None, 12, None]
     cfg.clear_errors = 1
+    cfg.rho_max = 0x5A
     registers = {}
     for address, data in model.config_writes(cfg):
         model.apply_write(registers, address, data)
     assert model.decode_registers(registers) == cfg
+    assert (model.RHO_MAX, 0x5A) in model.config_writes(cfg)
     assert (model.K1_BASE + 0x40, 0x8000) in model.config_writes(cfg)
     assert (model.STAT_RHO0_BASE, 0x1FFFF) in model.config_writes(cfg)
 
 
+def test_rho_max_resets_to_full_circle():
+    assert model.decode_registers({}).rho_max == 0xFF
+    registers = {}
+    model.apply_write(registers, model.RHO_MAX, 0xFFFFFF12)
+    assert model.decode_registers(registers).rho_max == 0x12
+    assert model.register_values(Config())[model.RHO_MAX] == 0xFF
+
+
 def test_changed_writes_only():
     cfg = centred_config(64, 24)
     later = cfg.copy()
@@ -337,6 +347,81 @@
     assert model.config_writes(later, cfg) == [(model.K2_BASE + 0x20, 0xFFF9)]
 
 
+# lens circle
+
+def circle_config(rho_max):
+    cfg = centred_config(64, 24, k1=3000)
+    cfg.clear_errors = 1
+    cfg.rho_max = rho_max
+    return cfg
+
+
+def test_circle_blacks_all_colors_outside_and_nothing_inside():
+    open_result = model.run_stream([Frame(model.config_writes(circle_config(0xFF)))])
+    cfg = circle_config(1)
+    result = model.run_stream([Frame(model.config_writes(cfg))])
+    masked = 0
+    for oy in range(cfg.out_h):
+        for ox in range(cfg.out_w):
+            index = oy * cfg.out_w + ox
+            rho = model.radius_term(model.squared_radius(cfg, ox, oy), cfg.rsq_shift)
+            points = model.map_pixel(cfg, ox, oy)
+            if rho >> 8 > 1:
+                masked += 1
+                assert result.outputs[0][index] == 0, (ox, oy)
+                assert all(point.black and not point.fetch_right and not point.fetch_bottom
+                           for point in points)
+            else:
+                assert result.outputs[0][index] == open_result.outputs[0][index], (ox, oy)
+                assert not any(point.masked for point in points)
+    print(f"{masked} of {cfg.out_w * cfg.out_h} pixels outside the circle")
+    assert 0 < masked < cfg.out_w * cfg.out_h
+    assert result.errors == open_result.errors == [0]
+
+
+def test_full_limit_masks_nothing():
+    cfg = Config()
+    assert not model.outside_circle(cfg, model.RHO_SATURATION)
+    cfg.rho_max = 0xFE
+    assert model.outside_circle(cfg, 0xFF00)
+    assert not model.outside_circle(cfg, 0xFEFF)
+
+
+def test_masked_clamps_set_no_error():
+    import gen_cases
+    cfg = gen_cases.masked_clamps()
+    cfg.clear_errors = 1
+    open_cfg = cfg.copy()
+    open_cfg.rho_max = 0xFF
+    assert model.run_stream([Frame(model.config_writes(open_cfg))]).errors == [model.CLAMP]
+    assert model.run_stream([Frame(model.config_writes(cfg))]).errors == [0]
+
+
+def test_masked_rows_of_a_cut_frame_set_no_slot_error():
+    # The lens centre lies 20 rows above the window, so the circle takes every output row from 8
+    # on, and those rows alone read source rows from 30 on, which the cut frame never sends.
+    cfg = Config(enable=1, clear_errors=1, out_w=64, out_h=24, src_w=64, src_h=48, wy=20,
+                 cx=32, cy=0, center_x=[32] * 3, center_y=[0] * 3)
+    for rho_max, errors in ((0xFF, model.MID_FRAME | model.SLOT), (2, model.MID_FRAME)):
+        cfg.rho_max = rho_max
+        result = model.run_stream([Frame(model.config_writes(cfg), sent_rows=30), Frame([])])
+        assert result.errors[0] == errors, rho_max
+
+
+def test_limit_belongs_to_its_frame():
+    cfg = circle_config(1)
+    off = cfg.copy()
+    off.enable = 0
+    off.rho_max = 0
+    frames = [Frame(model.config_writes(cfg)), Frame([]), Frame(model.config_writes(off, cfg)),
+              Frame([(model.CTRL, 1)]), Frame([(model.RHO_MAX, 0xFF)])]
+    result = model.run_stream(frames)
+    assert [config.rho_max for config in result.configs] == [1, 1, 0, 0, 0xFF]
+    assert result.outputs[2] == []
+    assert result.outputs[0] != result.outputs[3]
+    assert result.outputs[4].count(0) < result.outputs[3].count(0)
+
+
 # stream
 
 def stream_config():
@@ -453,6 +538,45 @@
     assert frame[9] == 0
 
 
+def frame_limits(frames):
+    """RHO_MAX that each frame of a case runs with."""
+    limit = 0xFF
+    limits = []
+    for writes, *_ in frames:
+        limit = dict(writes).get(model.RHO_MAX, limit) & 0xFF
+        limits.append(limit)
+    return limits
+
+
+def test_cases_write_rho_max_and_cut_the_circle():
+    for name in ["worst", "shared", "random1", "random2", "backtoback", "midframe", "identity",
+                 "clamp", "reset", "array", "lateral", "commit"]:
+        assert model.RHO_MAX in dict(read_case(name)[0][0]), name
+    cut = {}
+    for name in ["random1", "random2", "backtoback", "midframe", "clamp", "reset", "commit"]:
+        frames = read_case(name)
+        cut[name] = [index for index, limit in enumerate(frame_limits(frames))
+                     if limit < 0xFF and frames[index][6] and 0 in frames[index][8]]
+    print(f"frames inside a circle: {cut}")
+    assert all(cut.values())
+
+
+def test_masked_cases_expect_no_clamp_or_slot():
+    clamp = read_case("clamp")
+    assert frame_limits(clamp)[3] < 0xFF and clamp[3][9] == 0
+    midframe = read_case("midframe")
+    assert frame_limits(midframe)[13] < 0xFF and midframe[13][3] < midframe[13][2]
+    assert midframe[13][9] == model.MID_FRAME
+
+
+def test_random2_keeps_the_limit_of_its_disabled_frame():
+    frames = read_case("random2")
+    limits = frame_limits(frames)
+    assert frames[1][6] == 0 and model.RHO_MAX in dict(frames[1][0])
+    assert model.RHO_MAX not in dict(frames[2][0])
+    assert limits[0] != limits[1] == limits[2] < 0xFF
+
+
 def test_commit_case_gives_two_sizes_of_one_source():
     running, committed = read_case("commit")
     assert running[1:4] == committed[1:4]
