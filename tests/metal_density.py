#!/usr/bin/env python3
"""Metal density of a block's GDS over the density windows of the SG13G2 layout rules."""

import argparse
import hashlib
import math
import os
import sys
import time
import traceback

EXIT_OK, EXIT_ABOVE_MAX, EXIT_CANNOT_MEASURE = 0, 1, 2

# GDS layer numbers and datatypes, as the kit's density deck takes them
DRAWING, FILLER, SLIT = 0, 22, 24
PRBOUNDARY = (189, 0)           # prBoundary.drawing, the deck's chip outline
PRBOUNDARY_BOUNDARY = (189, 4)  # prBoundary.boundary, where the GDS carries the DEF's die area

WINDOW_UM = 800.0     # SG13G2 layout rules, section 5.18, M1Fil.h: "any 800 x 800 um2 chip area"
DECK_STEP_UM = 400.0  # the kit's density deck: half a window, from the chip's lower left
MAP_TILE_UM = 100.0   # tile of the coarse map

# (name, GDS layer, global min %, global max %, window min %, window max %, rule names)
LAYERS = [
    # SG13G2 layout rules, section 5.16, M1.j / M1.k; section 5.18, M1Fil.h / M1Fil.k
    ("Metal1", 8, 35.0, 60.0, 25.0, 75.0, ("M1.j", "M1.k", "M1Fil.h", "M1Fil.k")),
    # SG13G2 layout rules, section 5.17, M2.j / M2.k; section 5.18, M2Fil.h / M2Fil.k
    ("Metal2", 10, 35.0, 60.0, 25.0, 75.0, ("M2.j", "M2.k", "M2Fil.h", "M2Fil.k")),
    # SG13G2 layout rules, section 5.17, M3.j / M3.k; section 5.18, M3Fil.h / M3Fil.k
    ("Metal3", 30, 35.0, 60.0, 25.0, 75.0, ("M3.j", "M3.k", "M3Fil.h", "M3Fil.k")),
    # SG13G2 layout rules, section 5.17, M4.j / M4.k; section 5.18, M4Fil.h / M4Fil.k
    ("Metal4", 50, 35.0, 60.0, 25.0, 75.0, ("M4.j", "M4.k", "M4Fil.h", "M4Fil.k")),
    # SG13G2 layout rules, section 5.17, M5.j / M5.k; section 5.18, M5Fil.h / M5Fil.k
    ("Metal5", 67, 35.0, 60.0, 25.0, 75.0, ("M5.j", "M5.k", "M5Fil.h", "M5Fil.k")),
    # SG13G2 layout rules, section 5.22, TM1.c / TM1.d; section 5.23 (TM1Fil) gives no window density rule
    ("TopMetal1", 126, 25.0, 70.0, None, None, ("TM1.c", "TM1.d", None, None)),
    # SG13G2 layout rules, section 5.25, TM2.c / TM2.d; section 5.26 (TM2Fil) gives no window density rule
    ("TopMetal2", 134, 25.0, 70.0, None, None, ("TM2.c", "TM2.d", None, None)),
]
# A routed digital block has all of these; without one the GDS is not what it should be.
REQUIRED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

MACRO_MIN_AREA_UM2 = 2000.0  # a top-level instance at least this big counts as a macro
MAX_THREADS = 4


class CannotMeasure(Exception):
    pass


def sha256(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for chunk in iter(lambda: f.read(1 << 20), b""):
            h.update(chunk)
    return h.hexdigest()


def fmt_area(a):
    return f"{a:,.0f} um2"


def fmt_box(x1, y1, x2, y2):
    return f"({x1:.2f},{y1:.2f})-({x2:.2f},{y2:.2f})"


def positions(lo, length, step, extent, flush):
    """Lower edges (dbu) of windows of `extent` inside [lo, lo+length] on `step`, plus the one
    flush with the upper edge when `flush`; a single window at lo when the block is shorter."""
    if length <= extent:
        return [lo]
    out = list(range(lo, lo + length - extent + 1, step))
    if flush and out[-1] != lo + length - extent:
        out.append(lo + length - extent)
    return out


def deck_windows(x0, y0, w, h, win, step):
    """Lower-left corners (dbu) of the windows of the kit deck's with_density_backup: the base grid
    from the lower left, then the top row, right column and corner windows it adds when the grid
    does not reach the top or right edge (as the kit's density deck does). A block smaller than a window keeps
    one window at its lower left, measured over the part inside the block."""
    nx = max(1 + (w - win) // step, 1) if w >= win else 1
    ny = max(1 + (h - win) // step, 1) if h >= win else 1
    out = [(x0 + i * step, y0 + j * step) for j in range(ny) for i in range(nx)]
    need_top = h > win + (ny - 1) * step
    need_right = w > win + (nx - 1) * step
    top_y = y0 + max(h - win, 0)
    right_x = x0 + max(w - win, 0)
    if need_top:
        out += [(x0 + i * step, top_y) for i in range(max(2, nx))]
    if need_right:
        out += [(right_x, y0 + j * step) for j in range(max(2, ny))]
    if (need_top and w > win) or (need_right and h > win):
        out += [(right_x, top_y + j * step) for j in range(2)]
    # The deck keeps only the windows inside the chip's box (select_inside); the corner call can
    # place one past the top edge, which it so drops.
    seen, uniq = set(), []
    for p in out:
        if p not in seen and p[0] + win <= x0 + max(w, win) and p[1] + win <= y0 + max(h, win):
            seen.add(p)
            uniq.append(p)
    return uniq


class Grid:
    """Areas on the cut grid: columns x0 + i*g and x0 + i*g + ox, rows likewise, with 2D prefix
    sums so that the area of any box whose edges lie on cuts is four look-ups."""

    def __init__(self, np, x0, y0, g, ox, oy, nx, ny):
        self.np = np
        xs = []
        for i in range(nx):
            xs += [x0 + i * g, x0 + i * g + ox]
        xs.append(x0 + nx * g)
        ys = []
        for j in range(ny):
            ys += [y0 + j * g, y0 + j * g + oy]
        ys.append(y0 + ny * g)
        self.xi = {}
        for i, x in enumerate(xs):
            self.xi.setdefault(x, i)
        self.yi = {}
        for j, y in enumerate(ys):
            self.yi.setdefault(y, j)
        self.shape = (2 * nx, 2 * ny)

    def prefix(self, cells):
        s = self.np.zeros((cells.shape[0] + 1, cells.shape[1] + 1))
        s[1:, 1:] = cells.cumsum(0).cumsum(1)
        return s

    def area(self, s, x1, y1, x2, y2):
        try:
            i1, i2, j1, j2 = self.xi[x1], self.xi[x2], self.yi[y1], self.yi[y2]
        except KeyError as e:
            raise CannotMeasure(f"internal: window edge {e} is not on the cut grid")
        return s[i2, j2] - s[i1, j2] - s[i2, j1] + s[i1, j1]


def measure(args):
    import numpy as np
    import klayout.db as db

    t_start = time.time()
    if not os.path.isfile(args.gds):
        raise CannotMeasure(f"GDS file {args.gds} is missing")
    step_um = args.step
    if step_um <= 0 or abs(round(step_um * 1000) - step_um * 1000) > 1e-6 \
            or round(MAP_TILE_UM * 1000) % round(step_um * 1000) != 0:
        raise CannotMeasure(f"--step {step_um} must divide {MAP_TILE_UM:g} um (and so 400 and 800 um)")
    threads = max(1, min(args.threads, MAX_THREADS))

    ly = db.Layout()
    ly.read(args.gds)
    dbu = ly.dbu
    tops = ly.top_cells()
    if args.top:
        top = ly.cell(args.top)
        if top is None:
            raise CannotMeasure(f"no cell {args.top} in {args.gds}")
    else:
        if len(tops) != 1:
            raise CannotMeasure(f"{len(tops)} top cells in {args.gds} ({', '.join(c.name for c in tops[:5])}); "
                                "give --top")
        top = tops[0]
    t_read = time.time() - t_start

    def um(v):
        return v * dbu

    def to_dbu(v):
        return int(round(v / dbu))

    # Outline
    layout_box = top.bbox()
    outline = db.Region()
    li = ly.find_layer(*PRBOUNDARY)
    if li is not None:
        outline = db.Region(top.begin_shapes_rec(li))
    if not outline.is_empty():
        outline_src = f"prBoundary {PRBOUNDARY[0]}/{PRBOUNDARY[1]} (the layer the kit deck uses)"
    else:
        li = ly.find_layer(*PRBOUNDARY_BOUNDARY)
        if li is not None:
            outline = db.Region(top.shapes(li))
        if not outline.is_empty():
            outline_src = (f"prBoundary.boundary {PRBOUNDARY_BOUNDARY[0]}/{PRBOUNDARY_BOUNDARY[1]} of the top cell "
                           "(the DEF DIEAREA; the kit deck reads 189/0 only and, without it, uses the layout's box)")
        else:
            outline = db.Region(layout_box)
            outline_src = "the layout's bounding box (no prBoundary 189/0 or 189/4 in the top cell)"
    outline.merge()
    obox = outline.bbox()
    if obox.empty() or outline.area() == 0:
        raise CannotMeasure("empty block outline")
    outline_is_box = outline.count() == 1 and outline.area() == obox.area()
    x0, y0, w, h = obox.left, obox.bottom, obox.width(), obox.height()
    outline_area_um2 = um(um(outline.area()))

    # Layers
    missing = []
    layer_idx = {}
    for name, gl, *_ in LAYERS:
        found = {dt: ly.find_layer(gl, dt) for dt in (DRAWING, FILLER, SLIT)}
        found = {dt: (i if i is not None and not top.begin_shapes_rec(i).at_end() else None)
                 for dt, i in found.items()}  # a layer without shapes under the top cell counts as absent
        layer_idx[name] = found
        if found[DRAWING] is None and found[FILLER] is None:
            missing.append((name, gl))
    req_missing = [f"{n} {gl}/{DRAWING}" for n, gl in missing if n in REQUIRED]
    if req_missing:
        raise CannotMeasure(f"layer(s) the rules need are missing from {args.gds}: {', '.join(req_missing)}")

    # Macros: large top-level instances, whose layout must be in the GDS
    macros = []
    for inst in top.each_inst():
        cbox = inst.cell.bbox()
        if cbox.empty() or um(cbox.width()) * um(cbox.height()) < MACRO_MIN_AREA_UM2:
            continue
        for t in inst.cell_inst.each_cplx_trans():  # each member of an array
            macros.append((inst.cell.name, cbox.transformed(t)))
    macro_region = db.Region()
    for _, b in macros:
        macro_region.insert(b)
    macro_region.merge()
    empty_macros = set()
    metal_layers = [i for f in layer_idx.values() for i in (f[DRAWING], f[FILLER]) if i is not None]
    for cname in {n for n, _ in macros}:
        c = ly.cell(cname)
        if all(c.begin_shapes_rec(i).at_end() for i in metal_layers):
            empty_macros.add(cname)
    if empty_macros:
        raise CannotMeasure("macro(s) without metal shapes in the GDS (abstracts?): " + ", ".join(sorted(empty_macros)))

    # Tiling pass
    g = to_dbu(step_um)
    win = to_dbu(WINDOW_UM)
    ox, oy = w % g, h % g
    nx = max(math.ceil(w / g), win // g)
    ny = max(math.ceil(h / g), win // g)

    class Receiver(db.TileOutputReceiver):
        def __init__(self):
            self.tiles = {}

        def put(self, ix, iy, tile, obj, dbu_, clip):
            self.tiles[(ix, iy)] = obj

    tp = db.TilingProcessor()
    tp.dbu = dbu
    tp.threads = threads
    tp.tile_size(um(g), um(g))
    tp.tile_origin(um(x0), um(y0))
    tp.tiles(nx, ny)
    tp.var("ox", ox)
    tp.var("oy", oy)
    tp.input("outl", outline)
    if not macro_region.is_empty():
        tp.input("mac", macro_region)
    quads = ("Box.new(b.left,b.bottom,cx,cy)", "Box.new(cx,b.bottom,b.right,cy)",
             "Box.new(b.left,cy,cx,b.top)", "Box.new(cx,cy,b.right,b.top)")
    script = ["var b = _tile.bbox", "var cx = b.left + ox", "var cy = b.bottom + oy"]
    receivers = {}
    for k, (name, gl, *_) in enumerate(LAYERS):
        found = layer_idx[name]
        src = [found[dt] for dt in (DRAWING, FILLER) if found[dt] is not None]
        if not src:
            continue
        tp.input(f"d{k}", db.RecursiveShapeIterator(ly, top, src))
        if found[SLIT] is not None:
            tp.input(f"s{k}", db.RecursiveShapeIterator(ly, top, [found[SLIT]]))
            script.append(f"var m{k} = d{k} - s{k}")
        else:
            script.append(f"var m{k} = d{k}.merged")
        if not outline_is_box:
            script.append(f"m{k} = m{k} & outl")
        parts = [f"m{k}.area({q})" for q in quads]
        parts.append(f"(m{k} & mac).area(b)" if not macro_region.is_empty() else "0")
        receivers[k] = Receiver()
        tp.output(f"o{k}", receivers[k])
        script.append(f"_output(o{k}, [{', '.join(parts)}])")
    receivers["outl"] = Receiver()
    tp.output("oo", receivers["outl"])
    oparts = [f"outl.area({q})" for q in quads]
    oparts.append("(outl & mac).area(b)" if not macro_region.is_empty() else "0")
    script.append(f"_output(oo, [{', '.join(oparts)}])")
    tp.queue("; ".join(script))
    t0 = time.time()
    tp.execute("metal density")
    t_tiles = time.time() - t0

    grid = Grid(np, x0, y0, g, ox, oy, nx, ny)

    def cells_of(rec):
        cells = np.zeros(grid.shape)
        over_macro = 0.0
        for (ix, iy), v in rec.tiles.items():
            v = list(v)
            cells[2 * ix, 2 * iy] = v[0]
            cells[2 * ix + 1, 2 * iy] = v[1]
            cells[2 * ix, 2 * iy + 1] = v[2]
            cells[2 * ix + 1, 2 * iy + 1] = v[3]
            over_macro += v[4]
        if len(rec.tiles) != nx * ny:
            raise CannotMeasure(f"internal: {len(rec.tiles)} of {nx * ny} tiles came back")
        return cells, over_macro

    o_cells, o_macro = cells_of(receivers["outl"])
    o_sum = grid.prefix(o_cells)

    # Windows
    x1, y1 = x0 + w, y0 + h
    fine = [(x, y) for y in positions(y0, h, g, win, True) for x in positions(x0, w, g, win, True)]
    deck = deck_windows(x0, y0, w, h, win, to_dbu(DECK_STEP_UM))

    fine_set, deck_set = set(fine), set(deck)

    def grid_of(x, y):
        return "fine+deck" if (x, y) in fine_set and (x, y) in deck_set else ("deck" if (x, y) in deck_set else "fine")

    def clip(x, y):
        return x, y, min(x + win, x1), min(y + win, y1)

    def window_area(s, x, y):
        return grid.area(s, *clip(x, y))

    full = {}  # fine windows and deck windows that are whole 800 x 800 um squares in the outline

    def is_full(x, y):
        return x + win <= x1 and y + win <= y1 and um(um(window_area(o_sum, x, y))) >= WINDOW_UM * WINDOW_UM * 0.999999

    lines = []
    p = lines.append
    tsv = ["layer\tx1_um\ty1_um\tx2_um\ty2_um\tgrid\tdensity_pct\tmin_pct\tmax_pct\tfill_to_add_um2\tabove_max"]
    summary = []
    above = []

    p(f"Metal density of {args.name}")
    p("=" * len(lines[-1]))
    p(f"GDS            : {args.gds}")
    p(f"GDS sha256     : {sha256(args.gds)}")
    p(f"top cell       : {top.name}, read flat with every instance ({len(macros)} macro instance(s) included)")
    p(f"outline        : {outline_src}")
    p(f"outline box    : {fmt_box(um(x0), um(y0), um(x1), um(y1))} um, {um(w):.2f} x {um(h):.2f} um, "
      f"{fmt_area(outline_area_um2)}" + ("" if outline_is_box else " (not a rectangle: windows count the area inside it)"))
    if layout_box != obox:
        p(f"layout box     : {fmt_box(um(layout_box.left), um(layout_box.bottom), um(layout_box.right), um(layout_box.top))} um "
          "differs from the outline; metal outside the outline is not counted")
    else:
        p("layout box     : the same as the outline")
    p("metal          : drawing + filler - slit (datatypes 0, 22, 24), as in the kit's density deck")
    p(f"windows        : {WINDOW_UM:.0f} x {WINDOW_UM:.0f} um, fine: {len(fine)} windows inside the block on a "
      f"{step_um:g} um step from the lower left plus those flush with the top and right edges; "
      f"deck grid: {len(deck)} windows ({DECK_STEP_UM:.0f} um step from the lower left, and the deck's extra "
      "top/right/corner windows, less those reaching past the block, which the deck drops)")
    p("rules          : SG13G2 layout rules 5.16-5.18 (Mn.j/Mn.k global 35..60 %, MnFil.h/MnFil.k any 800x800 um 25..75 %), "
      "5.22/5.25 (TM1.c/TM1.d, TM2.c/TM2.d global 25..70 %); 5.23/5.26 give no TopMetal window density rule, "
      "so TopMetal windows are shown for information")
    if macros:
        by_master = {}
        for n, b in macros:
            by_master.setdefault(n, []).append(b)
        for n, bs in sorted(by_master.items()):
            p(f"macro          : {len(bs)} x {n}")
        p(f"macro area     : {fmt_area(um(um(macro_region.area())))} "
          f"({100.0 * macro_region.area() / outline.area():.1f} % of the outline)")
    absent = [f"{n} {gl}/{DRAWING}" for n, gl in missing]
    if absent:
        p(f"absent layers  : {', '.join(absent)}: no shapes, so 0 % (the chip's fill must supply all of it)")
    p("")

    n_tiles_x = math.ceil(w / to_dbu(MAP_TILE_UM))
    n_tiles_y = math.ceil(h / to_dbu(MAP_TILE_UM))
    mt = to_dbu(MAP_TILE_UM)

    detail = []
    d = detail.append
    for k, (name, gl, gmin, gmax, wmin, wmax, rules) in enumerate(LAYERS):
        if k in receivers:
            m_cells, m_macro = cells_of(receivers[k])
        else:
            m_cells, m_macro = np.zeros(grid.shape), 0.0
        m_sum = grid.prefix(m_cells)
        in_outline = um(um(grid.area(m_sum, x0, y0, x1, y1)))
        glob = 100.0 * in_outline / outline_area_um2

        def dens(x, y):
            oa = window_area(o_sum, x, y)
            return 100.0 * window_area(m_sum, x, y) / oa if oa > 0 else 0.0, um(um(oa))

        fine_d = [(*dens(x, y), x, y) for (x, y) in fine]
        for dv, oa, x, y in fine_d + [(*dens(x, y), x, y) for (x, y) in deck if (x, y) not in fine_set]:
            if oa <= 0:
                continue
            add = (wmin - dv) / 100.0 * oa if wmin is not None and dv < wmin else 0.0
            tsv.append(f"{name}\t{um(x):.3f}\t{um(y):.3f}\t{um(clip(x, y)[2]):.3f}\t{um(clip(x, y)[3]):.3f}\t"
                       f"{grid_of(x, y)}\t{dv:.3f}\t"
                       f"{'' if wmin is None else f'{wmin:g}'}\t{'' if wmax is None else f'{wmax:g}'}\t{add:.0f}\t"
                       f"{'yes' if wmax is not None and dv > wmax else 'no'}")
        # Whole 800 x 800 um windows inside the outline; for a block smaller than a window, the
        # windows over their part inside it, as the deck measures its one window then
        fine_eval = [t for t in fine_d if is_full(t[2], t[3])] or [t for t in fine_d if t[1] > 0]
        deck_d = [(dens(x, y), x, y) for (x, y) in deck if window_area(o_sum, x, y) > 0]
        fmin = min(fine_eval)
        fmax = max(fine_eval)

        d(f"{name} (GDS {gl}/{DRAWING})")
        d("-" * len(detail[-1]))
        gstate = []
        if glob < gmin:
            need = (gmin - glob) / 100.0 * outline_area_um2
            gstate.append(f"below the {gmin:g} % minimum ({rules[0]}): fill must add {fmt_area(need)} over the block")
        if glob > gmax:
            gstate.append(f"ABOVE the {gmax:g} % maximum ({rules[1]})")
            msg = (f"ABOVE MAXIMUM: {name} global density {glob:.2f} % > {gmax:g} % ({rules[1]}) over "
                   f"{fmt_box(um(x0), um(y0), um(x1), um(y1))}; fill cannot mend this")
            above.append(msg)
        d(f"global          : {glob:.2f} % ({fmt_area(in_outline)} in {fmt_area(outline_area_um2)}), "
          f"limits {gmin:g}..{gmax:g} % ({rules[0]}/{rules[1]}): " + ("; ".join(gstate) if gstate else "within"))
        d(f"fine windows    : min {fmin[0]:.2f} % at {fmt_box(*map(um, clip(fmin[2], fmin[3])))}, "
          f"max {fmax[0]:.2f} % at {fmt_box(*map(um, clip(fmax[2], fmax[3])))}"
          + ("" if wmin is None else f", limits {wmin:g}..{wmax:g} % ({rules[2]}/{rules[3]})")
          + ("" if wmin is not None else ", no window rule for this layer"))
        worst_need = 0.0
        n_below = 0
        if wmin is not None:
            below = sorted(t for t in fine_eval if t[0] < wmin)
            n_below = len(below)
            if below:
                worst_need = max((wmin - dv) / 100.0 * oa for dv, oa, _, _ in below)
                d(f"below minimum   : {len(below)} of {len(fine_eval)} fine windows below {wmin:g} % ({rules[2]}); "
                  f"fill must add up to {fmt_area(worst_need)} in the sparsest window; the sparsest:")
                for dv, oa, x, y in below[:5]:
                    add = (wmin - dv) / 100.0 * oa
                    d(f"    {fmt_box(*map(um, clip(x, y)))}  {dv:6.2f} %  fill adds {fmt_area(add)}")
            else:
                d(f"below minimum   : none of {len(fine_eval)} fine windows below {wmin:g} % ({rules[2]})")
            over = sorted((t for t in fine_eval if t[0] > wmax), reverse=True)
            if over:
                d(f"ABOVE maximum   : {len(over)} fine windows above {wmax:g} % ({rules[3]}); fill cannot mend these:")
                for dv, oa, x, y in over[:10]:
                    d(f"    {fmt_box(*map(um, clip(x, y)))}  {dv:6.2f} %")
                dv, oa, x, y = over[0]
                above.append(f"ABOVE MAXIMUM: {name} window {fmt_box(*map(um, clip(x, y)))} density "
                             f"{dv:.2f} % > {wmax:g} % ({rules[3]}); {len(over)} fine window(s) above; fill cannot mend this")
            else:
                d(f"above maximum   : none of {len(fine_eval)} fine windows above {wmax:g} % ({rules[3]})")
        else:
            d("densest windows : " + ", ".join(f"{dv:.2f} % at ({um(x):.2f},{um(y):.2f})"
                                               for dv, oa, x, y in sorted(fine_eval, reverse=True)[:3]))
        d("deck grid       : window lower-left (um), size inside the block, density"
          + ("" if wmin is None else ", fill to add for the minimum"))
        deck_over = []
        for (dv, oa), x, y in deck_d:
            cx1, cy1, cx2, cy2 = clip(x, y)
            note = ""
            if wmin is not None:
                if dv < wmin:
                    note = f"  fill adds {fmt_area((wmin - dv) / 100.0 * oa)}"
                elif dv > wmax:
                    note = "  ABOVE MAXIMUM"
                    deck_over.append((dv, x, y))
            d(f"    ({um(x):8.2f},{um(y):8.2f})  {um(cx2 - cx1):6.2f} x {um(cy2 - cy1):6.2f}  {dv:6.2f} %{note}")
        for dv, x, y in deck_over:
            # The deck grid's windows are among the fine ones unless the block is smaller than a window
            if not any(m.startswith(f"ABOVE MAXIMUM: {name} window") for m in above):
                above.append(f"ABOVE MAXIMUM: {name} window {fmt_box(*map(um, clip(x, y)))} density "
                             f"{dv:.2f} % > {wmax:g} % ({rules[3]}) on the deck grid; fill cannot mend this")

        # Where: macros, the rest, and the tile map
        if macros:
            mac_area = um(um(o_macro))
            rest_area = outline_area_um2 - mac_area
            m_mac = um(um(m_macro))
            d(f"over macros     : {100.0 * m_mac / mac_area:.2f} % over {fmt_area(mac_area)}; elsewhere "
              f"{100.0 * (in_outline - m_mac) / rest_area:.2f} % over {fmt_area(rest_area)}")
        tmap = np.zeros((n_tiles_x, n_tiles_y))
        tarea = np.zeros((n_tiles_x, n_tiles_y))
        for i in range(n_tiles_x):
            for j in range(n_tiles_y):
                tx1, ty1 = x0 + i * mt, y0 + j * mt
                tx2, ty2 = min(tx1 + mt, x1), min(ty1 + mt, y1)
                oa = grid.area(o_sum, tx1, ty1, tx2, ty2)
                tarea[i, j] = oa
                tmap[i, j] = 100.0 * grid.area(m_sum, tx1, ty1, tx2, ty2) / oa if oa > 0 else float("nan")
        lo_lim = wmin if wmin is not None else gmin
        valid = tarea > 0
        sparse = int(((tmap < lo_lim) & valid).sum())
        dense = int(((tmap > (wmax if wmax is not None else gmax)) & valid).sum())
        d(f"tile map        : {MAP_TILE_UM:.0f} x {MAP_TILE_UM:.0f} um tiles, a digit is the density in tens of % "
          "(0 = under 10 %, 9 = 90 % or more), M = tile mostly over a macro; top row first, "
          f"x from {um(x0):.0f} um left to right")
        mac_frac = np.zeros((n_tiles_x, n_tiles_y))
        if macros:
            for i in range(n_tiles_x):
                for j in range(n_tiles_y):
                    tb = db.Box(x0 + i * mt, y0 + j * mt, min(x0 + (i + 1) * mt, x1), min(y0 + (j + 1) * mt, y1))
                    mac_frac[i, j] = macro_region.area(tb) / tb.area() if tb.area() else 0
        for j in reversed(range(n_tiles_y)):
            row = "".join(str(min(9, int(tmap[i, j] // 10))) if valid[i, j] else " " for i in range(n_tiles_x))
            marks = "".join("M" if mac_frac[i, j] >= 0.5 else "." for i in range(n_tiles_x)) if macros else ""
            d(f"    {um(y0 + j * mt):7.0f}  {row}   {marks}")
        d(f"sparse tiles    : {sparse} of {int(valid.sum())} tiles below {lo_lim:g} %"
          + (f", {int(((tmap < lo_lim) & valid & (mac_frac >= 0.5)).sum())} of them mostly over macros" if macros else "")
          + f"; {dense} tiles above {(wmax if wmax is not None else gmax):g} %")
        order = sorted(((tmap[i, j], i, j) for i in range(n_tiles_x) for j in range(n_tiles_y) if valid[i, j]))

        def where(i, j):
            tag = " (macro)" if macros and mac_frac[i, j] >= 0.5 else ""
            return f"({um(x0 + i * mt):.0f},{um(y0 + j * mt):.0f}) {tmap[i, j]:.1f} %{tag}"
        d("sparsest tiles  : " + ", ".join(where(i, j) for _, i, j in order[:4]))
        d("densest tiles   : " + ", ".join(where(i, j) for _, i, j in order[::-1][:4]))
        # Column and row profile, to show straps and channels
        col = [100.0 * grid.area(m_sum, x0 + i * mt, y0, min(x0 + (i + 1) * mt, x1), y1)
               / grid.area(o_sum, x0 + i * mt, y0, min(x0 + (i + 1) * mt, x1), y1) for i in range(n_tiles_x)]
        rowp = [100.0 * grid.area(m_sum, x0, y0 + j * mt, x1, min(y0 + (j + 1) * mt, y1))
                / grid.area(o_sum, x0, y0 + j * mt, x1, min(y0 + (j + 1) * mt, y1)) for j in range(n_tiles_y)]
        d("column profile  : " + " ".join(f"{v:.0f}" for v in col) + " %  (100 um columns, left to right)")
        d("row profile     : " + " ".join(f"{v:.0f}" for v in rowp) + " %  (100 um rows, bottom to top)")
        d("")

        fill_need = max((gmin - glob) / 100.0 * outline_area_um2 if glob < gmin else 0.0, 0.0)
        verdict = "OVER MAX" if any(a.startswith(f"ABOVE MAXIMUM: {name} ") for a in above) else \
            ("fill needed" if (glob < gmin or n_below) else "ok")
        wtxt = f"windows {fmin[0]:.1f}..{fmax[0]:.1f} %" + (f" ({wmin:g}..{wmax:g})" if wmin is not None else " (no window rule)")
        summary.append(f"SUMMARY {args.name} {name:<9}: global {glob:6.2f} % ({gmin:g}..{gmax:g}), {wtxt}, "
                       + (f"fill adds >= {fmt_area(fill_need)} globally" if fill_need > 0 else "no global shortfall")
                       + (f", up to {fmt_area(worst_need)} in the sparsest window" if worst_need > 0 else "")
                       + f": {verdict}")

    for s in summary:
        p(s)
    p("")
    lines.extend(detail)
    if above:
        p("Above a maximum (fill cannot mend these):")
        for a in above:
            p(a)
        p("")
    status = EXIT_ABOVE_MAX if above else EXIT_OK
    timing = (f"read {t_read:.1f} s, tiles {t_tiles:.1f} s, total {time.time() - t_start:.1f} s, "
              f"{threads} threads")
    p("Not measured: Activ and GatPoly density, the slit rule Slt.i, and windows of the chip that straddle the "
      "block's edge (they depend on what surrounds the block).")
    p(f"Run: {timing}")
    if status == EXIT_OK:
        p(f"RESULT: PASS {args.name}: nothing above a maximum; shortfalls below the minima are what the chip's fill must add")
    else:
        p(f"RESULT: FAIL {args.name}: {len(above)} layer figure(s) above a maximum, which fill cannot mend")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as f:
        f.write(text)
    if args.windows:
        os.makedirs(os.path.dirname(os.path.abspath(args.windows)), exist_ok=True)
        with open(args.windows, "w") as f:
            f.write("\n".join(tsv) + "\n")
    for s in summary:
        print(s)
    for a in above:
        print(a)
    print(lines[-1])
    return status


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    ap.add_argument("--gds", required=True, help="GDS file of the block")
    ap.add_argument("--name", required=True, help="label for the report")
    ap.add_argument("--out", required=True, help="text report to write")
    ap.add_argument("--step", type=float, default=20.0, help="step of the fine window grid, um; must divide 100 (default 20)")
    ap.add_argument("--windows", default=None, help="also write every window (fine and deck grid) of every layer to this TSV")
    ap.add_argument("--top", default=None, help="top cell (default: the layout's only top cell)")
    ap.add_argument("--threads", type=int, default=MAX_THREADS, help=f"threads, at most {MAX_THREADS}")
    args = ap.parse_args()
    try:
        return measure(args)
    except CannotMeasure as e:
        msg = f"CANNOT MEASURE {args.name}: {e}"
    except Exception:
        msg = f"CANNOT MEASURE {args.name}: exception\n{traceback.format_exc()}"
    print(msg)
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as f:
            f.write(msg + "\nRESULT: FAIL (cannot measure)\n")
    except OSError:
        pass
    return EXIT_CANNOT_MEASURE


if __name__ == "__main__":
    sys.exit(main())
