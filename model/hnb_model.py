from dataclasses import dataclass, field

# SCREEN AND TILES
SCREEN_W = 4096
SCREEN_H = 2048
TILE_SHIFT = 5
TILE = 1 << TILE_SHIFT
TILES_X = SCREEN_W >> TILE_SHIFT
TILES_Y = SCREEN_H >> TILE_SHIFT
TILES = TILES_X * TILES_Y

# PATCH WORD
PATCH_W = 672
COORD_IN_W = 20
POINT_W = 40
PATCH_ID_LSB = 640
PATCH_FLAGS_LSB = 664
ID_W = 24

# SUBDIVISION
FRACTION_SHIFT = 4          # 16.4 input to 16.8 internal
MAX_DEPTH = 6
BOUND_W = 18

# DESCRIPTOR
DESC_W = 192
D_XMIN, D_XMAX, D_YMIN, D_YMAX = 0, 18, 36, 54
D_SMIN, D_SMAX, D_DMIN, D_DMAX = 72, 90, 108, 126
D_ID, D_DEPTH, D_PATH, D_LAST, D_EOF = 144, 168, 171, 177, 178
BOUND_MIN = -(1 << (BOUND_W - 1))
BOUND_MAX = (1 << (BOUND_W - 1)) - 1

# LIST ENTRY AND BLOCKS
E_DEPTH = 24
E_PATH = 27
E_LINK = 38
BLOCK_ENTRIES = 8
BLOCK_BYTES = 64
BEAT_ENTRIES = 4

# SLICES AND LANES
SLICES = 4
LANES = 8
LANE_TILES = 256
TAIL_TABLE_BYTES = 1024

# REGISTERS
SPLIT_TILES_RESET = 4
SPLIT_TILES_MASK = (1 << 14) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


# PATCHES

@dataclass
class Patch:
    points: list                 # 16 (x, y) pairs, raw signed 16.4
    patch_id: int = 0
    end_of_frame: bool = False
    reserved: int = 0            # flag bits 671:665, ignored by the block

    def word(self):
        value = 0
        for k, (x, y) in enumerate(self.points):
            value |= to_field(x, COORD_IN_W) << (POINT_W * k)
            value |= to_field(y, COORD_IN_W) << (POINT_W * k + COORD_IN_W)
        value |= to_field(self.patch_id, ID_W) << PATCH_ID_LSB
        value |= int(self.end_of_frame) << PATCH_FLAGS_LSB
        value |= to_field(self.reserved, 7) << (PATCH_FLAGS_LSB + 1)
        return value

    @classmethod
    def from_word(cls, value):
        points = []
        for k in range(16):
            x = signed(value >> (POINT_W * k), COORD_IN_W)
            y = signed(value >> (POINT_W * k + COORD_IN_W), COORD_IN_W)
            points.append((x, y))
        patch_id = (value >> PATCH_ID_LSB) & ((1 << ID_W) - 1)
        end_of_frame = bool((value >> PATCH_FLAGS_LSB) & 1)
        reserved = (value >> (PATCH_FLAGS_LSB + 1)) & 0x7F
        return cls(points, patch_id, end_of_frame, reserved)


def pixels_to_raw(value):
    """Pixel value (float or int) to raw 16.4, rounded to nearest."""
    raw = int(round(value * (1 << FRACTION_SHIFT)))
    return max(-(1 << 19), min((1 << 19) - 1, raw))


# SUBDIVISION

def widen(points):
    return [(x << FRACTION_SHIFT, y << FRACTION_SHIFT) for x, y in points]


def average(a, b):
    return (a + b) >> 1


def split_curve(p0, p1, p2, p3):
    q0 = average(p0, p1)
    q1 = average(p1, p2)
    q2 = average(p2, p3)
    r0 = average(q0, q1)
    r1 = average(q1, q2)
    s = average(r0, r1)
    return (p0, q0, r0, s), (s, r1, q2, p3)


def split_patch(points, depth):
    """Halves (low, high) of a 16-point net; u at even depth, v at odd."""
    low = list(points)
    high = list(points)
    for line in range(4):
        if depth % 2 == 0:
            index = [4 * line + u for u in range(4)]
        else:
            index = [4 * v + line for v in range(4)]
        xs = split_curve(*[points[k][0] for k in index])
        ys = split_curve(*[points[k][1] for k in index])
        for position, k in enumerate(index):
            low[k] = (xs[0][position], ys[0][position])
            high[k] = (xs[1][position], ys[1][position])
    return low, high


@dataclass(frozen=True)
class Bound:
    xmin: int
    xmax: int
    ymin: int
    ymax: int
    smin: int
    smax: int
    dmin: int
    dmax: int


def bound_min(value):
    return (value >> 8) - 1


def bound_max(value):
    return ((value + 255) >> 8) + 1


def octagon(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    ss = [x + y for x, y in points]
    ds = [x - y for x, y in points]
    return Bound(bound_min(min(xs)), bound_max(max(xs)),
                 bound_min(min(ys)), bound_max(max(ys)),
                 bound_min(min(ss)), bound_max(max(ss)),
                 bound_min(min(ds)), bound_max(max(ds)))


def tile_range(bound):
    """Clamped tile ranges (tx0, tx1, ty0, ty1), or None off screen."""
    if bound.xmax < 0 or bound.xmin > SCREEN_W - 1:
        return None
    if bound.ymax < 0 or bound.ymin > SCREEN_H - 1:
        return None
    tx0 = max(bound.xmin, 0) >> TILE_SHIFT
    tx1 = min(bound.xmax, SCREEN_W - 1) >> TILE_SHIFT
    ty0 = max(bound.ymin, 0) >> TILE_SHIFT
    ty1 = min(bound.ymax, SCREEN_H - 1) >> TILE_SHIFT
    return tx0, tx1, ty0, ty1


def tile_count(bound):
    span = tile_range(bound)
    if span is None:
        return 0
    tx0, tx1, ty0, ty1 = span
    return (tx1 - tx0 + 1) * (ty1 - ty0 + 1)


@dataclass
class Descriptor:
    bound: Bound
    patch_id: int
    depth: int
    path: int
    last: bool = False
    end_of_frame: bool = False

    def word(self):
        b = self.bound
        value = 0
        for lsb, item in ((D_XMIN, b.xmin), (D_XMAX, b.xmax),
                          (D_YMIN, b.ymin), (D_YMAX, b.ymax),
                          (D_SMIN, b.smin), (D_SMAX, b.smax),
                          (D_DMIN, b.dmin), (D_DMAX, b.dmax)):
            assert BOUND_MIN <= item <= BOUND_MAX
            value |= to_field(item, BOUND_W) << lsb
        value |= to_field(self.patch_id, ID_W) << D_ID
        value |= self.depth << D_DEPTH
        value |= self.path << D_PATH
        value |= int(self.last) << D_LAST
        value |= int(self.end_of_frame) << D_EOF
        return value

    def entry(self):
        return self.patch_id | (self.depth << E_DEPTH) | (self.path << E_PATH)


def end_of_frame_descriptor():
    empty = Bound(BOUND_MAX, BOUND_MIN, BOUND_MAX, BOUND_MIN,
                  BOUND_MAX, BOUND_MIN, BOUND_MAX, BOUND_MIN)
    return Descriptor(empty, 0, 0, 0, end_of_frame=True)


@dataclass
class Subdivision:
    descriptors: list
    splits: int


def subdivide(patch, split_tiles):
    """Descriptors of one patch, low half first, and its split passes."""
    split_tiles &= SPLIT_TILES_MASK
    points = widen(patch.points)
    whole = octagon(points)
    if tile_count(whole) <= split_tiles:
        only = Descriptor(whole, patch.patch_id, 0, 0, last=True)
        return Subdivision([only], 0)

    descriptors = []
    splits = 0
    stack = [(points, 0, 0)]
    while stack:
        net, depth, path = stack.pop()
        splits += 1
        halves = split_patch(net, depth)
        pending = []
        for side, half in enumerate(halves):
            half_path = path | (side << depth)
            bound = octagon(half)
            if depth + 1 == MAX_DEPTH or tile_count(bound) <= split_tiles:
                descriptors.append(Descriptor(bound, patch.patch_id, depth + 1, half_path))
            else:
                pending.append((half, depth + 1, half_path))
        stack.extend(reversed(pending))

    descriptors.sort(key=lambda item: path_order(item.depth, item.path))
    descriptors[-1].last = True
    return Subdivision(descriptors, splits)


def path_order(depth, path):
    """Depth-first position of a node, low half first."""
    key = 0
    for level in range(MAX_DEPTH):
        if level < depth:
            key = key * 3 + 1 + ((path >> level) & 1)
        else:
            key = key * 3
    return key


# TILE TEST

def ranges_meet(low, high, bound_low, bound_high):
    return low <= bound_high and bound_low <= high


def tile_hit(bound, tx, ty):
    x = tx << TILE_SHIFT
    y = ty << TILE_SHIFT
    return (ranges_meet(x, x + TILE - 1, bound.xmin, bound.xmax)
            and ranges_meet(y, y + TILE - 1, bound.ymin, bound.ymax)
            and ranges_meet(x + y, x + y + 2 * TILE - 2, bound.smin, bound.smax)
            and ranges_meet(x - y - (TILE - 1), x - y + TILE - 1, bound.dmin, bound.dmax))


def hit_tiles(bound):
    span = tile_range(bound)
    if span is None:
        return []
    tx0, tx1, ty0, ty1 = span
    return [(tx, ty) for ty in range(ty0, ty1 + 1) for tx in range(tx0, tx1 + 1)
            if tile_hit(bound, tx, ty)]


def tile_index(tx, ty):
    return TILES_X * ty + tx


# SLICES, LANES AND TAILS

def tile_home(tx, ty):
    """(slice, lane, lane-local tile) of a screen tile."""
    slice_number = (tx % 2) + 2 * (ty % 2)
    lx = tx >> 1
    ly = ty >> 1
    lane = (lx % 4) + 4 * (ly % 2)
    local = (lx >> 2) + 16 * (ly >> 1)
    return slice_number, lane, local


def tail_offset(tx, ty):
    slice_number, lane, local = tile_home(tx, ty)
    return TAIL_TABLE_BYTES * (LANES * slice_number + lane) + 4 * local


def first_block(list_base, tile):
    return list_base + BLOCK_BYTES * tile


def expected_tail(list_base, tile, count):
    """Tail word, with address bits zero where the block comes from the pool."""
    blocks, rest = divmod(count, BLOCK_ENTRIES)
    address = first_block(list_base, tile) if blocks == 0 else 0
    return address | rest


# FRAMES

@dataclass
class Config:
    split_tiles: int = SPLIT_TILES_RESET
    list_base: int = 0
    tail_base: int = 0
    pool_base: int = 0
    pool_limit: int = 0


def pool_first(config):
    """First block that the allocator grants.

    A link of zero ends a list, so a pool that starts at address 0 starts one
    block higher and holds one block fewer.
    """
    return config.pool_base if config.pool_base else BLOCK_BYTES


def pool_blocks(config):
    return max(0, (config.pool_limit - pool_first(config)) // BLOCK_BYTES)


@dataclass
class Frame:
    config: Config
    patches: list
    descriptors: list = field(default_factory=list)   # per patch
    lists: list = field(default_factory=list)          # per tile, entries
    splits: int = 0
    accepted: int = 0

    def summary(self):
        appends = sum(len(entries) for entries in self.lists)
        blocks = sum(len(entries) // BLOCK_ENTRIES for entries in self.lists)
        descriptors = sum(len(items) for items in self.descriptors)
        return {
            "patches": len(self.descriptors),
            "descriptors": descriptors,
            "appends": appends,
            "splits": self.splits,
            "blocks": blocks,
        }

    def tails(self):
        return [expected_tail(self.config.list_base, tile, len(entries))
                for tile, entries in enumerate(self.lists)]


def run_frame(config, patches):
    """Bin the patches of one frame, up to the first end-of-frame patch."""
    frame = Frame(config, list(patches))
    frame.lists = [[] for _ in range(TILES)]
    for patch in patches:
        result = subdivide(patch, config.split_tiles)
        frame.descriptors.append(result.descriptors)
        frame.splits += result.splits
        frame.accepted += 1

        per_tile = {}
        for descriptor in result.descriptors:
            for tx, ty in hit_tiles(descriptor.bound):
                per_tile.setdefault(tile_index(tx, ty), []).append(descriptor.entry())
        for tile, entries in per_tile.items():
            frame.lists[tile].extend(sorted(entries))

        if patch.end_of_frame:
            break
    return frame


# THROUGHPUT FIGURES

def lane_tests(bound):
    """Tiles that each lane walks for one descriptor, keyed by (slice, lane)."""
    span = tile_range(bound)
    counts = {}
    if span is None:
        return counts
    tx0, tx1, ty0, ty1 = span
    for ty in range(ty0, ty1 + 1):
        for tx in range(tx0, tx1 + 1):
            slice_number, lane, _ = tile_home(tx, ty)
            counts[(slice_number, lane)] = counts.get((slice_number, lane), 0) + 1
    return counts


def beats_between(first, end):
    """Write beats for entry positions first to end - 1 of one block."""
    if end <= first:
        return 0
    return (end - 1) // BEAT_ENTRIES - first // BEAT_ENTRIES + 1


def lane_cache_estimate(frame, slots=16):
    """Evictions and write beats of a 16-slot cache per lane.

    The victim is the least recently used slot among those whose filled part is
    whole beats, else the least recently used slot. The block's own choice may
    differ, so the figures are estimates.
    """
    streams = {}
    for items in frame.descriptors:
        for descriptor in items:
            for tx, ty in hit_tiles(descriptor.bound):
                slice_number, lane, local = tile_home(tx, ty)
                streams.setdefault((slice_number, lane), []).append(local)

    evictions = 0
    partial = 0
    beats = 0
    for stream in streams.values():
        count = {}
        cached = {}            # tile: install position, in use order
        for tile in stream:
            position = count.get(tile, 0) % BLOCK_ENTRIES
            if tile in cached:
                install = cached.pop(tile)
            else:
                if len(cached) == slots:
                    whole = [item for item, first in cached.items()
                             if (count[item] % BLOCK_ENTRIES - first) % BEAT_ENTRIES == 0]
                    victim = whole[0] if whole else next(iter(cached))
                    first = cached.pop(victim)
                    fill = count[victim] % BLOCK_ENTRIES
                    evictions += 1
                    partial += int(not whole)
                    beats += beats_between(first, fill)
                install = position
            count[tile] = count.get(tile, 0) + 1
            if position == BLOCK_ENTRIES - 1:
                beats += beats_between(install, BLOCK_ENTRIES)
                install = 0
            cached[tile] = install
        for tile, first in cached.items():
            beats += beats_between(first, count[tile] % BLOCK_ENTRIES)
    return {"evictions": evictions, "partial_evictions": partial, "beats": beats}


def throughput(frame):
    """Rates that a testbench can compare with its measurements."""
    summary = frame.summary()
    tests = {}
    tested = 0
    for items in frame.descriptors:
        for descriptor in items:
            for key, count in lane_tests(descriptor.bound).items():
                tests[key] = tests.get(key, 0) + count
                tested += count
    patches = max(summary["patches"], 1)
    descriptors = max(summary["descriptors"], 1)
    data_beats = sum(-(-len(entries) // BEAT_ENTRIES) for entries in frame.lists)
    busiest = max(tests.values()) if tests else 0
    bound_cycles = max(summary["descriptors"], summary["splits"], data_beats, busiest)
    cache = lane_cache_estimate(frame)
    return {
        "evictions": cache["evictions"],
        "partial_evictions": cache["partial_evictions"],
        "cache_beats": cache["beats"],
        "descriptors_per_patch": summary["descriptors"] / patches,
        "splits_per_patch": summary["splits"] / patches,
        "tiles_tested_per_descriptor": tested / descriptors,
        "appends_per_descriptor": summary["appends"] / descriptors,
        "busiest_lane_tests": busiest,
        "data_beats_min": data_beats,
        "cycles_min": bound_cycles,
        "appends_per_cycle_max": summary["appends"] / max(bound_cycles, 1),
    }
