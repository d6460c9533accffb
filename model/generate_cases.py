#!/usr/bin/env python3
"""Writes the testbench cases of tests/cases from the reference model."""

import argparse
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

    def expect(self, name, tree, queries, config):
        lines = [hex_line((model.config_word(config) << 32) | len(queries), 64)]
        results = []
        for index, (query, h0) in enumerate(queries):
            result = model.run_query(tree, query, h0, config)
            if result.error is None and result.count != model.brute_force_count(tree, query, result.h):
                raise ValueError("%s: query %d count differs from brute force" % (name, index))
            lines.append(hex_line(result.summary(index), 64))
            lines.append(hex_line((result.node_tests << 32) | result.particle_tests, 64))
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

    writer.write("contents.txt", writer.summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args()
    generate(arguments.out)


if __name__ == "__main__":
    main()
