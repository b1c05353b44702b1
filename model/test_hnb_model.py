import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hnb_model as model  # noqa: E402


def net(x_of, y_of):
    """Patch whose point (u, v) sits at x_of(u, v), y_of(u, v) in whole pixels."""
    points = [(16 * x_of(u, v), 16 * y_of(u, v)) for v in range(4) for u in range(4)]
    return model.Patch(points, 0x000123)


class Arithmetic(unittest.TestCase):

    def test_midpoint_split_of_one_row(self):
        low, high = model.split_curve(0, 16, 48, 96)
        self.assertEqual(low, (0, 8, 20, 36))
        self.assertEqual(high, (36, 52, 72, 96))

    def test_averages_round_down(self):
        self.assertEqual(model.split_curve(0, 1, 2, 3), ((0, 0, 0, 0), (0, 1, 2, 3)))
        self.assertEqual(model.split_curve(-1, 0, 0, 0), ((-1, -1, -1, -1), (-1, 0, 0, 0)))

    def test_bound_rounds_outward_and_widens(self):
        self.assertEqual(model.bound_min(0), -1)
        self.assertEqual(model.bound_min(-1), -2)
        self.assertEqual(model.bound_min(255), -1)
        self.assertEqual(model.bound_min(256), 0)
        self.assertEqual(model.bound_max(0), 1)
        self.assertEqual(model.bound_max(1), 2)
        self.assertEqual(model.bound_max(256), 2)
        self.assertEqual(model.bound_max(-256), 0)

    def test_input_is_scaled_to_16_8(self):
        patch = model.Patch([(-3, 5)] * 16)
        self.assertEqual(model.widen(patch.points)[0], (-48, 80))

    def test_u_at_even_depth_and_v_at_odd(self):
        points = [(256 * 30 * u, 256 * 20 * v) for v in range(4) for u in range(4)]
        low, high = model.split_patch(points, 0)
        self.assertEqual([x for x, _ in low[0:4]], [0, 3840, 7680, 11520])
        self.assertEqual([y for _, y in low[4:8]], [5120] * 4)
        low, high = model.split_patch(points, 1)
        self.assertEqual([y for _, y in low[0::4]], [0, 2560, 5120, 7680])
        self.assertEqual([y for _, y in high[0::4]], [7680, 10240, 12800, 15360])
        self.assertEqual([x for x, _ in high[0:4]], [0, 7680, 15360, 23040])


class Subdivision(unittest.TestCase):

    def setUp(self):
        # 90 x 60 pixels at the origin: 3 x 2 tiles, so one split in u
        self.patch = net(lambda u, v: 30 * u, lambda u, v: 20 * v)

    def test_whole_bound(self):
        bound = model.octagon(model.widen(self.patch.points))
        self.assertEqual(bound, model.Bound(-1, 91, -1, 61, -1, 151, -61, 91))
        self.assertEqual(model.tile_count(bound), 6)

    def test_halves(self):
        result = model.subdivide(self.patch, 4)
        self.assertEqual(result.splits, 1)
        low, high = result.descriptors
        self.assertEqual((low.depth, low.path, high.depth, high.path), (1, 0, 1, 1))
        self.assertEqual(low.bound, model.Bound(-1, 46, -1, 61, -1, 106, -61, 46))
        self.assertEqual(high.bound, model.Bound(44, 91, -1, 61, 44, 151, -16, 91))
        self.assertEqual((low.last, high.last), (False, True))

    def test_count_at_threshold_is_not_split(self):
        result = model.subdivide(self.patch, 6)
        self.assertEqual(len(result.descriptors), 1)
        self.assertEqual(result.descriptors[0].depth, 0)
        self.assertEqual(result.splits, 0)

    def test_lists(self):
        self.patch.end_of_frame = True
        frame = model.run_frame(model.Config(split_tiles=4), [self.patch])
        low = 0x000123 | (1 << 24)
        high = low | (1 << 27)
        expected = {(0, 0): [low], (1, 0): [low, high], (2, 0): [high],
                    (0, 1): [low], (1, 1): [low, high], (2, 1): [high]}
        for tile, entries in enumerate(frame.lists):
            position = (tile % 128, tile // 128)
            self.assertEqual(entries, expected.get(position, []), position)
        self.assertEqual(frame.summary(), {"patches": 1, "descriptors": 2, "appends": 8,
                                           "splits": 1, "blocks": 0})

    def test_full_split_gives_64_descriptors_at_depth_6(self):
        patch = net(lambda u, v: 100 * u, lambda u, v: 100 * v)
        result = model.subdivide(patch, 0)
        self.assertEqual(len(result.descriptors), 64)
        self.assertEqual(result.splits, 63)
        self.assertEqual({item.depth for item in result.descriptors}, {6})
        self.assertEqual(sorted(item.path for item in result.descriptors), list(range(64)))

    def test_depth_limit_holds_above_threshold(self):
        # a 4000 x 2000 patch still covers more than one tile per leaf at depth 6
        patch = net(lambda u, v: 1300 * u, lambda u, v: 650 * v)
        result = model.subdivide(patch, 1)
        self.assertEqual({item.depth for item in result.descriptors}, {6})
        self.assertTrue(all(model.tile_count(item.bound) > 1 for item in result.descriptors))


class TileTest(unittest.TestCase):

    def bound(self, **fields):
        wide = dict(xmin=-1000, xmax=1000, ymin=-1000, ymax=1000,
                    smin=-2000, smax=2000, dmin=-2000, dmax=2000)
        wide.update(fields)
        return model.Bound(**wide)

    def test_x_edges(self):
        self.assertTrue(model.tile_hit(self.bound(xmax=31), 0, 0))
        self.assertFalse(model.tile_hit(self.bound(xmax=31), 1, 0))
        self.assertTrue(model.tile_hit(self.bound(xmin=32), 1, 0))
        self.assertFalse(model.tile_hit(self.bound(xmin=32), 0, 0))

    def test_y_edges(self):
        self.assertTrue(model.tile_hit(self.bound(ymin=63), 0, 1))
        self.assertFalse(model.tile_hit(self.bound(ymin=64), 0, 1))

    def test_sum_edges(self):
        self.assertTrue(model.tile_hit(self.bound(smin=62), 0, 0))
        self.assertFalse(model.tile_hit(self.bound(smin=63), 0, 0))
        self.assertTrue(model.tile_hit(self.bound(smax=64), 1, 1))
        self.assertFalse(model.tile_hit(self.bound(smax=63), 1, 1))

    def test_difference_edges(self):
        self.assertTrue(model.tile_hit(self.bound(dmin=31), 0, 0))
        self.assertFalse(model.tile_hit(self.bound(dmin=32), 0, 0))
        self.assertTrue(model.tile_hit(self.bound(dmax=-31), 0, 0))
        self.assertFalse(model.tile_hit(self.bound(dmax=-32), 0, 0))
        self.assertTrue(model.tile_hit(self.bound(dmin=33 - 32), 1, 0))

    def test_diagonal_line_cuts_corner_tiles(self):
        # the line x = y from (10, 10) to (90, 90)
        patch = net(lambda u, v: 10 + 80 * u // 3, lambda u, v: 10 + 80 * u // 3)
        bound = model.octagon(model.widen(patch.points))
        self.assertEqual((bound.dmin, bound.dmax), (-1, 1))
        self.assertEqual(model.hit_tiles(bound),
                         [(0, 0), (1, 0), (0, 1), (1, 1), (2, 1), (1, 2), (2, 2)])

    def test_patch_straddling_left_edge(self):
        patch = net(lambda u, v: -50 + 20 * u, lambda u, v: 10 + 3 * v)
        bound = model.octagon(model.widen(patch.points))
        self.assertEqual((bound.xmin, bound.xmax), (-51, 11))
        self.assertEqual(model.tile_count(bound), 1)
        self.assertEqual(model.hit_tiles(bound), [(0, 0)])

    def test_patch_straddling_bottom_right_corner(self):
        patch = net(lambda u, v: 4080 + 40 * u, lambda u, v: 2040 + 30 * v)
        bound = model.octagon(model.widen(patch.points))
        self.assertEqual(model.tile_range(bound), (127, 127, 63, 63))
        self.assertEqual(model.hit_tiles(bound), [(127, 63)])

    def test_widening_reaches_back_onto_screen(self):
        # ends at x = -1: its bound reaches x = 0, so column 0 counts
        patch = net(lambda u, v: -40 + 13 * u, lambda u, v: 100 + 3 * v)
        bound = model.octagon(model.widen(patch.points))
        self.assertEqual(bound.xmax, 0)
        self.assertEqual(model.tile_count(bound), 1)

    def test_off_screen_patch(self):
        patch = net(lambda u, v: 5000 + 30 * u, lambda u, v: 100 + 30 * v)
        result = model.subdivide(patch, 0)
        self.assertEqual(len(result.descriptors), 1)
        self.assertEqual(result.descriptors[0].depth, 0)
        self.assertEqual(model.tile_count(result.descriptors[0].bound), 0)
        self.assertEqual(model.hit_tiles(result.descriptors[0].bound), [])

    def test_patch_below_screen_is_off(self):
        patch = net(lambda u, v: 100 + 30 * u, lambda u, v: 2049 + 30 * v)
        bound = model.octagon(model.widen(patch.points))
        self.assertEqual(bound.ymin, 2048)
        self.assertEqual(model.tile_count(bound), 0)


class Encoding(unittest.TestCase):

    def test_patch_word_fields(self):
        points = [(-1, 2)] + [(0, 0)] * 14 + [(0x7FFFF, -0x80000)]
        patch = model.Patch(points, 0xABCDEF, True)
        word = patch.word()
        self.assertEqual(word & 0xFFFFF, 0xFFFFF)
        self.assertEqual((word >> 20) & 0xFFFFF, 2)
        self.assertEqual((word >> 600) & 0xFFFFF, 0x7FFFF)
        self.assertEqual((word >> 620) & 0xFFFFF, 0x80000)
        self.assertEqual((word >> 640) & 0xFFFFFF, 0xABCDEF)
        self.assertEqual(word >> 664, 1)
        self.assertEqual(model.Patch.from_word(word), patch)

    def test_descriptor_word_fields(self):
        bound = model.Bound(-1, 2, 3, 4, 5, 6, -131072, 131071)
        word = model.Descriptor(bound, 0x123456, 5, 0x2A, last=True).word()
        self.assertEqual(word & 0x3FFFF, 0x3FFFF)
        self.assertEqual((word >> 18) & 0x3FFFF, 2)
        self.assertEqual((word >> 108) & 0x3FFFF, 0x20000)
        self.assertEqual((word >> 126) & 0x3FFFF, 0x1FFFF)
        self.assertEqual((word >> 144) & 0xFFFFFF, 0x123456)
        self.assertEqual((word >> 168) & 7, 5)
        self.assertEqual((word >> 171) & 0x3F, 0x2A)
        self.assertEqual(word >> 177, 1)

    def test_end_of_frame_descriptor(self):
        word = model.end_of_frame_descriptor().word()
        self.assertEqual(word >> 178, 1)
        self.assertEqual(word & 0x3FFFF, 131071)
        self.assertEqual((word >> 18) & 0x3FFFF, 0x20000)
        self.assertEqual((word >> 144) & 0xFFFFFFFF, 0)

    def test_entry_fields(self):
        entry = model.Descriptor(model.Bound(0, 0, 0, 0, 0, 0, 0, 0), 0xFFFFFF, 6, 0x3F).entry()
        self.assertEqual(entry, 0x1FEFFFFFF)

    def test_tail_table_position(self):
        self.assertEqual(model.tile_home(3, 6), (1, 5, 16))
        self.assertEqual(model.tail_offset(3, 6), 1024 * 13 + 64)
        self.assertEqual(model.tail_offset(127, 63), 32 * 1024 - 4)
        self.assertEqual(model.tail_offset(0, 0), 0)

    def test_tail_words(self):
        self.assertEqual(model.expected_tail(0x1000, 2, 5), 0x1000 + 128 + 5)
        self.assertEqual(model.expected_tail(0x1000, 2, 11), 3)
        self.assertEqual(model.expected_tail(0x1000, 2, 16), 0)


class Pool(unittest.TestCase):

    def test_pool_at_zero_starts_at_the_next_block(self):
        config = model.Config(pool_base=0, pool_limit=0x6400)
        self.assertEqual(model.pool_first(config), 0x40)
        self.assertEqual(model.pool_blocks(config), 399)

    def test_pool_elsewhere_starts_at_its_base(self):
        config = model.Config(pool_base=0x40, pool_limit=0x6400)
        self.assertEqual(model.pool_first(config), 0x40)
        self.assertEqual(model.pool_blocks(config), 399)
        self.assertEqual(model.pool_blocks(model.Config(pool_base=0x1000, pool_limit=0x2000)), 64)

    def test_empty_pools(self):
        self.assertEqual(model.pool_blocks(model.Config(pool_base=0, pool_limit=0)), 0)
        self.assertEqual(model.pool_blocks(model.Config(pool_base=0, pool_limit=0x40)), 0)
        self.assertEqual(model.pool_blocks(model.Config(pool_base=0x80, pool_limit=0x80)), 0)
        self.assertEqual(model.pool_blocks(model.Config(pool_base=0x80, pool_limit=0x40)), 0)


if __name__ == "__main__":
    unittest.main()
