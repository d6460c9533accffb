#!/usr/bin/env python3
"""Writes the testbench cases of tests/cases from the reference model."""

import argparse
import math
import os
import random
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nse_model as model

BUCKET = 16
TYPICAL_ERROR = 0.02
RADIUS_FACTORS = [("plus3", 1.03), ("minus3", 0.97), ("plus20", 1.20), ("minus20", 0.80), ("times2", 2.00)]
RADIUS_QUERIES = 16
MAX_TREE_BEATS = 2048
MAX_QUERIES = 256
MAX_EXPECT_LINES = 16384
CLUSTERS = [(20000, 40000, 30000, 6000), (45000, 15000, 50000, 4000)]
OPEN_WINDOW = {"window_lo": 0, "window_hi": 511, "restart_cap": 12}
CAP0 = {"window_lo": 60, "window_hi": 68, "restart_cap": 0}
BOUNDARY_RADII = [65535, 65534, 46341, 32768, 32767, 23170, 16384, 8191, 4096, 1000, 256, 255, 17, 3, 2, 1]
BOUNDARY_QUERIES = 32
BOUNDARY_PARTICLES = 6
FULL_QUERIES = 8
ISSUE_CHAIN_LENGTH = 64
ISSUE_CHAIN_QUERIES = 32
CARRY_QUERIES = 8
RESTART_PARTICLES = 12
RESTART_QUERIES = 256
CUT_LEAVES = 8
CUT_BUCKET = 100
CUT_QUERY = (20000, 30000, 40000)
CUT_NEAR = [(1, 1, 1), (2, 2, 0), (4, 3, 2), (10, 5, 3), (20, 15, 10), (40, 30, 20), (80, 60, 40), (150, 120, 80),
            (300, 250, 150), (600, 500, 300), (1200, 1000, 600)]
CUT_FAR = 2100
CUT_WINDOW = (77, 74)
CUT_CAPS = (11, 2, 3, 4, 5)
LONG_LOAD_PARTICLES = 1000
LEAF_STOP_QUERIES = 64


def hex_line(value, bits):
    return "%0*x" % (bits // 4, value)


class Writer:
    def __init__(self, folder):
        self.folder = folder
        self.summary = []

    def write(self, name, lines):
        with open(os.path.join(self.folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def tree(self, name, tree, beats):
        if len(beats) > MAX_TREE_BEATS:
            raise ValueError("%s: %d beats" % (name, len(beats)))
        self.write(name + ".tree.hex", [hex_line(b, 128) for b in beats])
        self.summary.append("tree %-16s nodes %4d particles %4d beats %4d" % (name, len(tree.nodes), len(tree.particles), len(beats)))

    def queries(self, name, queries, rnd):
        if len(queries) > MAX_QUERIES:
            raise ValueError("%s: %d queries" % (name, len(queries)))
        self.write(name + ".query.hex", [hex_line(model.query_beat(q, h0, i, rnd), 128) for i, (q, h0) in enumerate(queries)])

    def expect(self, name, tree, queries, config, boxes_hold_buckets=True):
        lines = [hex_line((model.config_word(config) << 32) | len(queries), 64)]
        results = []
        for index, (query, h0) in enumerate(queries):
            result = model.run_query(tree, query, h0, config)
            if boxes_hold_buckets and result.error is None and result.count != model.brute_force_count(tree, query, result.h):
                raise ValueError("%s: query %d count differs from brute force" % (name, index))
            lines.append(hex_line(result.summary(index), 64))
            lines.append(hex_line((result.bound_split << 63) | (result.node_tests << 32) | result.particle_tests, 64))
            lines.extend(hex_line(n, 64) for n in result.neighbors)
            results.append(result)
        if len(lines) > MAX_EXPECT_LINES:
            raise ValueError("%s: %d lines" % (name, len(lines)))
        self.write(name + ".expect.hex", lines)
        tests = [r.tests for r in results]
        self.summary.append("set  %-24s queries %3d tests/query %7.1f restarts/query %5.2f caps %3d errors %3d"
                            % (name, len(results), statistics.mean(tests), statistics.mean(r.restarts for r in results),
                               sum(r.cap for r in results), sum(r.error is not None for r in results)))
        return results


def interior_point(rnd):
    return tuple(rnd.randrange(8000, 57536) for _ in range(3))


def typical_queries(tree, rnd, count, error):
    queries = []
    for _ in range(count):
        query = interior_point(rnd)
        h64 = model.radius_for(tree, query, 64)
        queries.append((query, int(h64 * (1.0 + rnd.uniform(-error, error)))))
    return queries


def walk_bound_tree(rnd):
    """Octant 0 holds a two-node loop (node 3 points back to its parent); octant 7 a bucket."""
    nodes = [
        model.Node((32768, 32768, 32768), 0, child_mask=0x81, first_child=1),
        model.Node((16384, 16384, 16384), 1, child_mask=0x01, first_child=3),
        model.Node((49152, 49152, 49152), 1, bucket_address=0, bucket_count=24),
        model.Node((16384, 16384, 16384), 1, child_mask=0x01, first_child=1),
    ]
    particles = [(rnd.randrange(32768, 65536), rnd.randrange(32768, 65536), rnd.randrange(32768, 65536), ident)
                 for ident in model.unique_ids(rnd, 24)]
    return model.Tree(nodes, particles)


def stack_overflow_tree(rnd):
    """Octant 0 holds a chain of two-child groups 20 deep; octant 7 a bucket."""
    nodes = [
        model.Node((32768, 32768, 32768), 0, child_mask=0x81, first_child=1),
        None,
        model.Node((49152, 49152, 49152), 1, bucket_address=0, bucket_count=30),
    ]
    depth = 20
    for level in range(depth):
        internal = 2 * level + 1
        while len(nodes) <= internal + 3:
            nodes.append(None)
        nodes[internal] = model.Node((16384, 16384, 16384), 1, child_mask=0x03, first_child=internal + 2)
        if level:
            nodes[internal + 1] = model.Node((16384, 16384, 16384), 1)
    last = 2 * depth + 1
    nodes[last] = model.Node((16384, 16384, 16384), 1)
    nodes[last + 1] = model.Node((16384, 16384, 16384), 1)
    nodes = nodes[:last + 2]
    particles = [(rnd.randrange(32768, 65536), rnd.randrange(32768, 65536), rnd.randrange(32768, 65536), ident)
                 for ident in model.unique_ids(rnd, 30)]
    return model.Tree(nodes, particles)


def stack_depth_tree(rnd):
    """Groups of eight nested 16 deep, each with its first child internal and the rest leaves.

    Every walk fills the stack.  At depth 16 the first child is a box of one unit around
    STACK_TRAP, whose push overflows, and the last child pushes its leaves in place.
    """
    center = (32768, 32768, 32768)
    depth = model.STACK_DEPTH
    group_first = [1 + 8 * k for k in range(depth + 2)]
    nodes = [model.Node(center, 0, child_mask=0xFF, first_child=group_first[0])]
    particles = []
    ids = iter(model.unique_ids(rnd, 8 * 8 * (depth + 2)))

    def leaf():
        count = rnd.randrange(1, 6)
        node = model.Node(center, 0, bucket_address=len(particles), bucket_count=count)
        for _ in range(count):
            particles.append(tuple(rnd.randrange(65536) for _ in range(3)) + (next(ids),))
        return node

    for level in range(depth - 1):
        nodes.append(model.Node(center, 0, child_mask=0xFF, first_child=group_first[level + 1]))
        nodes.extend(leaf() for _ in range(7))
    nodes.append(model.Node(STACK_TRAP, 15, child_mask=0xFF, first_child=group_first[depth + 1]))
    nodes.extend(leaf() for _ in range(6))
    nodes.append(model.Node(center, 0, child_mask=0xFF, first_child=group_first[depth]))
    nodes.extend(leaf() for _ in range(8))
    nodes.extend(model.Node(center, 0) for _ in range(8))
    tree = model.Tree(nodes, particles)
    tree.check_size()
    return tree


def stack_depth_queries(tree, rnd):
    """Queries that overflow at once, queries that overflow once h reaches the trap, and
    queries that fill the stack and complete."""
    queries = [(STACK_TRAP, rnd.randrange(0, 65536)) for _ in range(STACK_TRAP_QUERIES)]
    for _ in range(STACK_TRAP_QUERIES):
        offset = [rnd.randrange(2000, 6000) for _ in range(3)]
        queries.append((tuple(t + o for t, o in zip(STACK_TRAP, offset)), rnd.randrange(200, 1500)))
    while len(queries) < STACK_DEPTH_QUERIES:
        query = interior_point(rnd)
        if model.node_distance(model.Node(STACK_TRAP, 15), query) > 65535 ** 2:
            queries.append((query, int(model.radius_for(tree, query, 64) * rnd.uniform(0.8, 1.2))))
    return queries


def walk_limit_tree(rnd):
    """Leaves that share buckets far from the queries, and small selector nodes.

    A query away from the selectors tests the root, its eight children, 16 leaves
    of one bucket of up to 127 particles and eight empty leaves in the tail:
    exactly 2048 tests.  A query right at a selector adds one particle test
    (2049), a further group of such leaves (3072), or a tree of 512 leaves with
    buckets of three, whose node steps and particles interleave past the bound.
    """
    far = 40000
    particles = [(rnd.randrange(far, 65536), rnd.randrange(far, 65536), rnd.randrange(far, 65536), ident)
                 for ident in model.unique_ids(rnd, 128 + 384)]
    center = (32768, 32768, 32768)
    body = [(0, 127)] * 14 + [(5, 120), (2, 117)]
    body_first = 9
    group_first = body_first + len(body)
    tail_first = group_first + 8
    spread_first = tail_first + 8
    nodes = [
        model.Node(center, 0, child_mask=0xFF, first_child=1),
        model.Node(WALK_LIMIT_SPREAD, 15, child_mask=0xFF, first_child=spread_first),
    ]
    nodes.extend(model.Node(center, 0, child_mask=0x0F, first_child=body_first + 4 * i) for i in range(4))
    nodes.append(model.Node(WALK_LIMIT_SINGLE, 15, bucket_address=127, bucket_count=1))
    nodes.append(model.Node(WALK_LIMIT_GROUP, 15, child_mask=0xFF, first_child=group_first))
    nodes.append(model.Node(center, 0, child_mask=0xFF, first_child=tail_first))
    nodes.extend(model.Node(center, 0, bucket_address=a, bucket_count=c) for a, c in body)
    nodes.extend(model.Node(center, 0, bucket_address=0, bucket_count=127) for _ in range(8))
    nodes.extend(model.Node((60000 + 100 * i, 60000, 60000), 15) for i in range(8))
    middle_first = spread_first + 8
    leaf_first = middle_first + 64
    nodes.extend(model.Node(center, 0, child_mask=0xFF, first_child=middle_first + 8 * i) for i in range(8))
    nodes.extend(model.Node(center, 0, child_mask=0xFF, first_child=leaf_first + 8 * i) for i in range(64))
    nodes.extend(model.Node(center, 0, bucket_address=128 + (3 * i) % 384, bucket_count=3) for i in range(512))
    return model.Tree(nodes, particles)


def issue_chain_tree(length):
    """Single-child nodes at every fourth address from the root, so every node lies in bank 0.

    The addresses between them hold leaves that no walk reaches.
    """
    center = (32768, 32768, 32768)
    nodes = [model.Node((0, 0, 0), 15) for _ in range(4 * length - 3)]
    for k in range(length - 1):
        nodes[4 * k] = model.Node(center, 0, child_mask=0x01, first_child=4 * (k + 1))
    nodes[4 * (length - 1)] = model.Node(center, 0)
    return model.Tree(nodes, [])


STACK_TRAP = (12000, 9000, 15000)
STACK_TRAP_QUERIES = 4
STACK_DEPTH_QUERIES = 24
STACK_FULL_WALK_NODES = 1 + 8 * (model.STACK_DEPTH + 1)
WALK_LIMIT_SINGLE = (3000, 3000, 7000)
WALK_LIMIT_GROUP = (7000, 5000, 1000)
WALK_LIMIT_SPREAD = (1500, 6000, 4000)


def primes_below(limit):
    sieve = bytearray([1]) * limit
    sieve[0:2] = b"\x00\x00"
    for n in range(2, math.isqrt(limit) + 1):
        if sieve[n]:
            sieve[n * n::n] = bytearray(len(sieve[n * n::n]))
    return [n for n in range(limit) if sieve[n]]


PRIMES = primes_below(65536)


def gaussian_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def prime_two_squares(p):
    for g in range(2, p):
        t = pow(g, (p - 1) // 4, p)
        if t * t % p == p - 1:
            break
    a, b = p, min(t, p - t)
    while b * b > p:
        a, b = b, a % b
    u = b
    v = math.isqrt(p - u * u)
    assert u * u + v * v == p
    return (u, v)


def two_squares(n, rnd):
    """A random representation n = b^2 + c^2, or None."""
    if n == 0:
        return (0, 0)
    value = (1, 0)
    rest = n
    factors = []
    for p in PRIMES:
        if p * p > rest:
            break
        if rest % p == 0:
            exponent = 0
            while rest % p == 0:
                rest //= p
                exponent += 1
            factors.append((p, exponent))
    if rest > 1:
        factors.append((rest, 1))
    for p, exponent in factors:
        if p == 2:
            for _ in range(exponent):
                value = gaussian_product(value, (1, 1))
        elif p % 4 == 3:
            if exponent % 2:
                return None
            value = gaussian_product(value, (p ** (exponent // 2), 0))
        else:
            u, v = prime_two_squares(p)
            for _ in range(exponent):
                value = gaussian_product(value, (u, v) if rnd.random() < 0.5 else (u, -v))
    return (abs(value[0]), abs(value[1]))


def three_squares(n, rnd):
    """Per-axis distances (0..65535) whose squares add up to n, in random order."""
    while True:
        a = rnd.randrange(0, min(math.isqrt(n), 65535) + 1)
        pair = two_squares(n - a * a, rnd)
        if pair is not None and max(pair) <= 65535:
            offsets = [a, pair[0], pair[1]]
            rnd.shuffle(offsets)
            return offsets


def place(rnd, query, distances, extra=0):
    """Per-axis positions at the given distances from the query (plus extra), in range."""
    position = []
    for q, d in zip(query, distances):
        options = [q + sign * (d + extra) for sign in (1, -1) if 0 <= q + sign * (d + extra) <= 65535]
        if not options:
            return None
        position.append(rnd.choice(options))
    return tuple(position)


def boundary_case(rnd):
    """Particles and leaf boxes at exactly D = h^2 and D = h^2 + 1 from each query.

    Each query has its own bucket of such particles and two leaves whose boxes
    touch its sphere or miss it by one, each with a particle well inside.
    """
    radii = list(BOUNDARY_RADII)
    while len(radii) < BOUNDARY_QUERIES:
        radii.append(rnd.randrange(300, 65536))
    rnd.shuffle(radii)
    ids = iter(model.unique_ids(rnd, BOUNDARY_QUERIES * (4 * BOUNDARY_PARTICLES + 2)))
    queries = []
    leaves = []
    particles = []
    for h in radii:
        if h > 30000:
            query = tuple(rnd.choice((rnd.randrange(0, 3000), rnd.randrange(62536, 65536))) for _ in range(3))
        else:
            query = tuple(rnd.randrange(0, 65536) for _ in range(3))
        queries.append((query, h))
        first = len(particles)
        for extra in [0] * BOUNDARY_PARTICLES + [1] * BOUNDARY_PARTICLES:
            position = None
            while position is None:
                position = place(rnd, query, three_squares(h * h + extra, rnd))
            particles.append(position + (next(ids),))
        level = max(l for l in range(16) if (32768 >> l) >= h or l == 0)
        leaves.append(model.Node(query, level, bucket_address=first, bucket_count=2 * BOUNDARY_PARTICLES))
        for extra in (0, 1):
            center = None
            while center is None:
                level = rnd.randrange(6, 16)
                distances = three_squares(h * h + extra, rnd)
                center = place(rnd, query, [d + (32768 >> level) if d else rnd.randrange(0, (32768 >> level) + 1)
                                            for d in distances])
            inside = None
            while inside is None:
                inside = place(rnd, query, [rnd.randrange(0, h // 2 + 1) for _ in range(3)])
            leaves.append(model.Node(center, level, bucket_address=len(particles), bucket_count=1))
            particles.append(inside + (next(ids),))
    tree = model.Tree(packed_tree(leaves), particles)
    tree.check_size()
    for index, (query, h) in enumerate(queries):
        first = 3 * index
        bucket = tree.particles[leaves[first].bucket_address:leaves[first].bucket_address + 2 * BOUNDARY_PARTICLES]
        distances = sorted(model.particle_distance(p, query) - h * h for p in bucket)
        if distances != [0] * BOUNDARY_PARTICLES + [1] * BOUNDARY_PARTICLES:
            raise ValueError("boundary particle off its sphere")
        if [model.node_distance(leaves[first + k], query) - h * h for k in (1, 2)] != [0, 1]:
            raise ValueError("boundary leaf off its sphere")
    return tree, queries


def packed_tree(leaves):
    """Leaves under internal nodes of level 0, eight to a group, root first."""
    center = (32768, 32768, 32768)
    levels = [leaves]
    while len(levels[-1]) > 8:
        count = (len(levels[-1]) + 7) // 8
        levels.append([model.Node(center, 0) for _ in range(count)])
    levels.append([model.Node(center, 0)])
    order = [node for level in reversed(levels) for node in level]
    address = {id(node): index for index, node in enumerate(order)}
    for upper, lower in zip(reversed(levels), list(reversed(levels))[1:]):
        for index, node in enumerate(upper):
            children = lower[8 * index:8 * index + 8]
            node.first_child = address[id(children[0])]
            node.child_mask = (1 << len(children)) - 1
    return order


def cap_cut_tree(rnd):
    """A root over eight leaves that cover the whole cube, so that every walk tests all their
    particles: a few near CUT_QUERY, one per doubling of h up to 2048, and the rest beyond
    CUT_FAR from it."""
    center = (32768, 32768, 32768)
    points = [tuple(q + d for q, d in zip(CUT_QUERY, offset)) for offset in CUT_NEAR]
    while len(points) < CUT_LEAVES * CUT_BUCKET:
        point = tuple(rnd.randrange(65536) for _ in range(3))
        if model.particle_distance(point, CUT_QUERY) > CUT_FAR * CUT_FAR:
            points.append(point)
    rnd.shuffle(points)
    particles = [p + (ident,) for p, ident in zip(points, model.unique_ids(rnd, len(points)))]
    nodes = [model.Node(center, 0, child_mask=(1 << CUT_LEAVES) - 1, first_child=1)]
    nodes += [model.Node(center, 0, bucket_address=CUT_BUCKET * i, bucket_count=CUT_BUCKET) for i in range(CUT_LEAVES)]
    tree = model.Tree(nodes, particles)
    tree.check_size()
    return tree


def full_queries(tree, rnd):
    """Points near the center whose h0 holds all particles."""
    queries = []
    while len(queries) < FULL_QUERIES:
        query = tuple(32768 + rnd.randrange(-4000, 4001) for _ in range(3))
        h0 = rnd.randrange(57000, 65536)
        if model.brute_force_count(tree, query, h0) == len(tree.particles):
            queries.append((query, h0))
    return queries


def generate(folder):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".hex"):
            os.remove(os.path.join(folder, name))
    writer = Writer(folder)
    default = model.DEFAULT_CONFIG

    # trees
    rnd = random.Random(101)
    uniform = model.build_tree(model.uniform_points(rnd, 1024), BUCKET)
    writer.tree("uniform", uniform, model.load_beats(uniform, rnd, interleave=True, noise=True))

    rnd = random.Random(102)
    clustered = model.build_tree(model.clustered_points(rnd, 1024, CLUSTERS), BUCKET)
    writer.tree("clustered", clustered, model.load_beats(clustered))

    rnd = random.Random(103)
    small = model.build_tree(model.uniform_points(rnd, 40), BUCKET)
    writer.tree("small40", small, model.load_beats(small, rnd, interleave=True))

    rnd = random.Random(104)
    bound = walk_bound_tree(rnd)
    writer.tree("walk_bound", bound, model.load_beats(bound))

    rnd = random.Random(105)
    overflow = stack_overflow_tree(rnd)
    writer.tree("stack_overflow", overflow, model.load_beats(overflow, rnd, interleave=True))

    # sustained workload, also the saturated and reset runs
    rnd = random.Random(201)
    queries = typical_queries(uniform, rnd, 128, TYPICAL_ERROR)
    writer.queries("workload", queries, rnd)
    results = writer.expect("workload", uniform, queries, default)
    if max(r.restarts for r in results) >= 12 or any(r.error is not None for r in results):
        raise ValueError("workload results depend on a restart cap of 12 to 15")

    # both streams, one query set against two small trees
    rnd = random.Random(106)
    stream_a = model.build_tree(model.uniform_points(rnd, 256), BUCKET)
    writer.tree("stream_a", stream_a, model.load_beats(stream_a, rnd, interleave=True, noise=True))
    stream_b = model.build_tree(model.uniform_points(rnd, 256), BUCKET)
    writer.tree("stream_b", stream_b, model.load_beats(stream_b, rnd, interleave=True, noise=True))
    rnd = random.Random(202)
    queries = typical_queries(stream_a, rnd, 64, TYPICAL_ERROR)
    writer.queries("stream", queries, rnd)
    writer.expect("stream_a", stream_a, queries, default)
    writer.expect("stream_b", stream_b, queries, default)

    # radius controller from h0 off by a factor
    for tree_name, tree, seed in (("uniform", uniform, 203), ("clustered", clustered, 204)):
        rnd = random.Random(seed)
        queries = []
        for _, factor in RADIUS_FACTORS:
            for _ in range(RADIUS_QUERIES):
                query = interior_point(rnd)
                queries.append((query, min(model.H_MAX, int(model.radius_for(tree, query, 64) * factor))))
        writer.queries("radius_" + tree_name, queries, rnd)
        writer.expect("radius_" + tree_name, tree, queries, default)

    # backpressure on the clustered tree
    rnd = random.Random(205)
    queries = typical_queries(clustered, rnd, 64, TYPICAL_ERROR)
    writer.queries("backpressure", queries, rnd)
    writer.expect("backpressure", clustered, queries, default)

    # corrupt trees and the clamp at 65535
    rnd = random.Random(206)
    queries = [((60000, 60000, 60000), 2000), ((10000, 10000, 10000), 100), ((50000, 40000, 60000), 30000),
               ((40000, 40000, 40000), 12000), ((20000, 20000, 20000), 0), ((63000, 50000, 45000), 5000)]
    writer.queries("corrupt_bound", queries, rnd)
    writer.expect("corrupt_bound", bound, queries, default)
    queries = [((60000, 60000, 60000), 3000), ((8000, 9000, 10000), 50), ((50000, 50000, 50000), 40000),
               ((45000, 45000, 45000), 9000), ((33000, 62000, 40000), 0), ((62000, 62000, 62000), 1)]
    writer.queries("corrupt_overflow", queries, rnd)
    writer.expect("corrupt_overflow", overflow, queries, default)
    queries = [((32768, 32768, 32768), 8192), ((100, 100, 100), 0), ((65535, 0, 30000), 65535),
               ((30000, 35000, 31000), 20000), ((32768, 32768, 32768), 8192), ((5000, 60000, 5000), 1)]
    writer.queries("corrupt_small40", queries, rnd)
    writer.expect("corrupt_small40", small, queries, default)
    writer.expect("corrupt_small40_low", small, queries, {"window_lo": 20, "window_hi": 45, "restart_cap": 12})

    # configuration changes
    rnd = random.Random(207)
    queries = typical_queries(uniform, rnd, 12, 0.05)
    queries += [(interior_point(rnd), 0), (interior_point(rnd), 65535), ((0, 0, 0), 9000), ((65535, 65535, 65535), 20000)]
    writer.queries("config", queries, rnd)
    for name, config in (("config_narrow", {"window_lo": 64, "window_hi": 64, "restart_cap": 15}),
                         ("config_low", {"window_lo": 20, "window_hi": 40, "restart_cap": 12}),
                         ("config_high", {"window_lo": 100, "window_hi": 130, "restart_cap": 4}),
                         ("config_cap0", {"window_lo": 60, "window_hi": 68, "restart_cap": 0}),
                         ("config_inverted", {"window_lo": 70, "window_hi": 50, "restart_cap": 12}),
                         ("config_default", default)):
        writer.expect(name, uniform, queries, config)

    # walk bound at exactly 2048 and 2049 tests, and past it through particle tests or mixed tests
    rnd = random.Random(107)
    limit = walk_limit_tree(rnd)
    writer.tree("walk_limit", limit, model.load_beats(limit, rnd, interleave=True))
    queries = [((1000, 2000, 3000), 100), ((5000, 700, 6000), 0), (WALK_LIMIT_SINGLE, 50), (WALK_LIMIT_SINGLE, 1),
               (WALK_LIMIT_GROUP, 100), (WALK_LIMIT_GROUP, 10), (WALK_LIMIT_SPREAD, 20), (WALK_LIMIT_SPREAD, 300)]
    writer.queries("walk_limit", queries, rnd)
    results = writer.expect("walk_limit_open", limit, queries, OPEN_WINDOW, boxes_hold_buckets=False)
    if [(r.tests, r.error) for r in results] != [(4096, None)] * 2 + [(2048, 0)] * 6:
        raise ValueError("walk_limit tree misses the bound")

    # exact sphere boundaries under a window that takes every first walk
    rnd = random.Random(108)
    boundary, queries = boundary_case(rnd)
    writer.tree("boundary", boundary, model.load_beats(boundary, rnd, interleave=True))
    writer.queries("boundary", queries, rnd)
    # a leaf that misses the sphere by one holds a particle inside it, which the walk must not count
    results = writer.expect("boundary_open", boundary, queries, OPEN_WINDOW, boxes_hold_buckets=False)
    if any(r.restarts or r.cap or r.error is not None for r in results):
        raise ValueError("boundary query not accepted at its first walk")

    # every particle inside, count 1024, ended by a restart cap of 0
    rnd = random.Random(109)
    full = model.build_tree(model.uniform_points(rnd, 1024), 127)
    writer.tree("full", full, model.load_beats(full, rnd, interleave=True))
    queries = full_queries(full, rnd)
    writer.queries("full", queries, rnd)
    results = writer.expect("full_cap0", full, queries, CAP0)
    if any(r.count != 1024 or not r.cap for r in results):
        raise ValueError("full query without all particles")

    # a full stack in every walk, beside walks that overflow it
    rnd = random.Random(111)
    stack = stack_depth_tree(rnd)
    writer.tree("stack_depth", stack, model.load_beats(stack, rnd, interleave=True))
    queries = stack_depth_queries(stack, rnd)
    writer.queries("stack_depth", queries, rnd)
    results = writer.expect("stack_depth", stack, queries, default)
    trapped = 2 * STACK_TRAP_QUERIES
    if ([(r.error, r.restarts > 0) for r in results[:trapped]]
            != [(model.ERROR_STACK_OVERFLOW, False)] * STACK_TRAP_QUERIES + [(model.ERROR_STACK_OVERFLOW, True)] * STACK_TRAP_QUERIES
            or any(r.error is not None or r.node_tests != STACK_FULL_WALK_NODES * len(r.walk_radii) for r in results[trapped:])):
        raise ValueError("stack_depth queries miss the overflow or the full stack")

    # node steps that all need bank 0, for the issue rotation
    rnd = random.Random(110)
    chain = issue_chain_tree(ISSUE_CHAIN_LENGTH)
    writer.tree("issue_chain", chain, model.load_beats(chain, rnd, interleave=True))
    queries = [(interior_point(rnd), rnd.randrange(32768, 65536)) for _ in range(ISSUE_CHAIN_QUERIES)]
    writer.queries("issue_chain", queries, rnd)
    writer.expect("issue_chain", chain, queries, default)

    # the cheapest query, for runs long enough to carry into the counters' high halves
    rnd = random.Random(112)
    root_leaf = model.Tree([model.Node((32768, 32768, 32768), 0)], [])
    writer.tree("root_leaf", root_leaf, model.load_beats(root_leaf))
    queries = [(interior_point(rnd), h0) for h0 in (0, 1, 65535)]
    queries += [(tuple(rnd.randrange(0, 65536) for _ in range(3)), rnd.randrange(0, 65536))
                for _ in range(CARRY_QUERIES - len(queries))]
    writer.queries("counter_carry", queries, rnd)
    results = writer.expect("counter_carry_open", root_leaf, queries, OPEN_WINDOW)
    if any((r.node_tests, r.particle_tests, r.restarts, r.cap, r.error) != (2, 0, 0, 0, None) for r in results):
        raise ValueError("counter_carry query not accepted at its first walk of one node")

    # a root leaf of 12 particles, below every window, so that each query restarts until the cap
    # or h = 65535 and holds its lane's radius controller for most of its time
    rnd = random.Random(113)
    points = model.uniform_points(rnd, RESTART_PARTICLES)
    root_bucket = model.Tree([model.Node((32768, 32768, 32768), 0, bucket_count=RESTART_PARTICLES)], points)
    writer.tree("root_bucket", root_bucket, model.load_beats(root_bucket, rnd, interleave=True))
    queries = [(tuple(rnd.randrange(0, 65536) for _ in range(3)), rnd.randrange(1, 4001)) for _ in range(RESTART_QUERIES)]
    writer.queries("restart_stream", queries, rnd)
    results = writer.expect("restart_stream", root_bucket, queries, default)
    if any(not r.cap or r.error is not None or r.restarts < 4 for r in results):
        raise ValueError("restart_stream query that does not restart up to the cap or h = 65535")

    # one query from h0 = 1 under an inverted window, every walk below it up to h = 2048, ended by
    # each of the restart caps that a change of CONFIG in flight can give
    rnd = random.Random(114)
    cut = cap_cut_tree(rnd)
    writer.tree("cap_cut", cut, model.load_beats(cut, rnd, interleave=True))
    queries = [(CUT_QUERY, 1)]
    writer.queries("cap_cut", queries, rnd)
    for cap in CUT_CAPS:
        results = writer.expect("cap_cut_%d" % cap, cut, queries,
                                {"window_lo": CUT_WINDOW[0], "window_hi": CUT_WINDOW[1], "restart_cap": cap})
        if (results[0].restarts, results[0].h, results[0].cap, results[0].count) != (cap, 1 << cap, 1, cap):
            raise ValueError("cap_cut query not ended by its cap with one neighbor per doubling")

    # a root leaf in a load of about 1,000 beats, whose particle records no walk reaches, and
    # queries from h0 = 65535 that stop at their first walk under the default window
    rnd = random.Random(115)
    long_leaf = model.Tree([model.Node((32768, 32768, 32768), 0)], model.uniform_points(rnd, LONG_LOAD_PARTICLES))
    writer.tree("root_leaf_long", long_leaf, model.load_beats(long_leaf, rnd, interleave=True))
    queries = [(tuple(rnd.randrange(0, 65536) for _ in range(3)), model.H_MAX) for _ in range(LEAF_STOP_QUERIES)]
    writer.queries("leaf_stop", queries, rnd)
    results = writer.expect("leaf_stop", long_leaf, queries, default, boxes_hold_buckets=False)
    if any((r.node_tests, r.particle_tests, r.restarts, r.cap, r.error) != (2, 0, 0, 1, None) for r in results):
        raise ValueError("leaf_stop query not stopped at its first walk of one node")

    writer.write("contents.txt", writer.summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args()
    generate(arguments.out)


if __name__ == "__main__":
    main()
