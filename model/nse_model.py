#!/usr/bin/env python3
"""Reference model of the nse_engine neighbor search.

Builds trees, writes load and query beats, walks queries through the radius
controller and gives the exact result beats and test counts.  The estimate
command gives the cycle figure of the lane issue policy, and the hold command
traces revision C1's query hold on an idle engine, cycle by cycle.
"""

import argparse
import heapq
import math
import random
import sys

NODE_BANK_WORDS = 1024
PARTICLE_BANK_WORDS = 1024
STACK_DEPTH = 16
WALK_BOUND = 2048
H_MAX = 65535
NUM_LANES = 4
CONTEXTS_PER_LANE = 8
NODE_STEP_CYCLES = 8
DROP_RETRY_CYCLES = 2

DEFAULT_CONFIG = {"window_lo": 60, "window_hi": 68, "restart_cap": 12}

ERROR_WALK_BOUND = 0
ERROR_STACK_OVERFLOW = 1


def config_word(config):
    return (config["window_lo"] & 0x1FF) | ((config["window_hi"] & 0x1FF) << 9) | ((config["restart_cap"] & 0xF) << 18)


class Node:
    def __init__(self, center, level, child_mask=0, first_child=0, bucket_address=0, bucket_count=0):
        self.center = center
        self.level = level
        self.child_mask = child_mask
        self.first_child = first_child
        self.bucket_address = bucket_address
        self.bucket_count = bucket_count

    @property
    def children(self):
        return bin(self.child_mask).count("1")


class Tree:
    def __init__(self, nodes, particles):
        self.nodes = nodes
        self.particles = particles

    def check_size(self):
        if len(self.nodes) > NODE_BANK_WORDS or len(self.particles) > PARTICLE_BANK_WORDS:
            raise ValueError("tree of %d nodes and %d particles does not fit the banks" % (len(self.nodes), len(self.particles)))


# tree construction

def build_tree(points, bucket):
    """Octree in breadth-first order over points given as (x, y, z, id)."""
    nodes = [Node((32768, 32768, 32768), 0)]
    members = [list(points)]
    particles = []
    index = 0
    while index < len(nodes):
        node = nodes[index]
        inside = members[index]
        if len(inside) > bucket and node.level < 15:
            quarter = 32768 >> (node.level + 1)
            node.first_child = len(nodes)
            for octant in range(8):
                subset = [p for p in inside
                          if all((p[axis] >= node.center[axis]) == bool((octant >> axis) & 1) for axis in range(3))]
                if not subset:
                    continue
                center = tuple(node.center[axis] + (quarter if (octant >> axis) & 1 else -quarter) for axis in range(3))
                node.child_mask |= 1 << octant
                nodes.append(Node(center, node.level + 1))
                members.append(subset)
        else:
            if len(inside) > 127:
                raise ValueError("bucket of %d particles" % len(inside))
            node.bucket_address = len(particles)
            node.bucket_count = len(inside)
            particles.extend(inside)
        index += 1
    tree = Tree(nodes, particles)
    tree.check_size()
    return tree


def unique_ids(rnd, count):
    ids = set()
    result = []
    while len(result) < count:
        value = rnd.getrandbits(32)
        if value not in ids:
            ids.add(value)
            result.append(value)
    return result


def uniform_points(rnd, count):
    seen = set()
    positions = []
    while len(positions) < count:
        p = (rnd.randrange(65536), rnd.randrange(65536), rnd.randrange(65536))
        if p not in seen:
            seen.add(p)
            positions.append(p)
    return [p + (i,) for p, i in zip(positions, unique_ids(rnd, count))]


def clustered_points(rnd, count, clusters):
    """Half the points uniform, half in gaussian clusters given as (x, y, z, sigma)."""
    seen = set()
    positions = []
    while len(positions) < count:
        if len(positions) % 2:
            cx, cy, cz, sigma = clusters[(len(positions) // 2) % len(clusters)]
            p = tuple(min(65535, max(0, int(round(rnd.gauss(c, sigma))))) for c in (cx, cy, cz))
        else:
            p = (rnd.randrange(65536), rnd.randrange(65536), rnd.randrange(65536))
        if p not in seen:
            seen.add(p)
            positions.append(p)
    return [p + (i,) for p, i in zip(positions, unique_ids(rnd, count))]


# walk

def node_distance(node, query):
    half = 32768 >> node.level
    total = 0
    for axis in range(3):
        d = max(0, abs(query[axis] - node.center[axis]) - half)
        total += d * d
    return total


def particle_distance(particle, query):
    return sum((particle[axis] - query[axis]) ** 2 for axis in range(3))


class WalkResult:
    def __init__(self):
        self.node_tests = 0
        self.particle_tests = 0
        self.count = 0
        self.inside = []
        self.error = None
        self.pending_particles = 0

    @property
    def tests(self):
        return self.node_tests + self.particle_tests

    @property
    def split_exact(self):
        """Whether the engine issues the same node and particle tests as this walk.

        A walk that ends without an error, or with a stack overflow before any
        bucket, issues them in every order.  A walk-bound walk that has streamed
        a bucket issues 2048 tests whose split depends on how node steps and
        particles interleave.
        """
        return self.error is None or (self.particle_tests == 0 and self.pending_particles == 0)


def walk(tree, query, h):
    """One walk in node-step order.

    Node steps of a context are strictly sequential, so the node order and the
    stack depth are exact.  Particle tests are counted when their bucket is
    queued, so at an error only the total of a walk-bound walk is exact once a
    bucket has been streamed (split_exact tells).
    """
    radius2 = h * h
    result = WalkResult()
    stack = [(0, 1)]
    while stack:
        if result.tests >= WALK_BOUND:
            result.error = ERROR_WALK_BOUND
            return result
        address, left = stack.pop()
        if left > 1:
            stack.append(((address + 1) % NODE_BANK_WORDS, left - 1))
        node = tree.nodes[address] if address < len(tree.nodes) else Node((0, 0, 0), 0)
        result.node_tests += 1
        if node_distance(node, query) > radius2:
            continue
        if node.child_mask:
            if len(stack) == STACK_DEPTH:
                result.error = ERROR_STACK_OVERFLOW
                return result
            stack.append((node.first_child, node.children))
        elif node.bucket_count:
            for offset in range(node.bucket_count):
                particle_address = (node.bucket_address + offset) % PARTICLE_BANK_WORDS
                if result.tests >= WALK_BOUND:
                    result.error = ERROR_WALK_BOUND
                    result.pending_particles = node.bucket_count - offset
                    return result
                result.particle_tests += 1
                particle = tree.particles[particle_address] if particle_address < len(tree.particles) else (0, 0, 0, 0)
                if particle_distance(particle, query) <= radius2:
                    result.count += 1
                    result.inside.append(particle[3])
    return result


# radius controller

class QueryResult:
    def __init__(self):
        self.walk_radii = []
        self.node_tests = 0
        self.particle_tests = 0
        self.restarts = 0
        self.cap = 0
        self.error = None
        self.h = 0
        self.count = 0
        self.neighbors = []
        self.bound_split = False

    @property
    def tests(self):
        return self.node_tests + self.particle_tests + (WALK_BOUND if self.bound_split else 0)

    def summary(self, tag):
        beat = (tag & 0xFFFF) | (1 << 16) | (self.cap << 17)
        if self.error is not None:
            beat |= (1 << 18) | (self.error << 19)
        beat |= (self.count & 0xFFF) << 20
        beat |= (self.h & 0xFFFF) << 32
        beat |= (self.restarts & 0x1F) << 48
        return beat


def run_query(tree, query, h0, config=DEFAULT_CONFIG):
    lo = config["window_lo"]
    hi = config["window_hi"]
    cap = config["restart_cap"]
    result = QueryResult()
    h = max(h0, 1)
    lower = upper = 0
    below = above = False
    while True:
        counting = walk(tree, query, h)
        result.walk_radii.append(h)
        result.h = h
        if counting.split_exact:
            result.node_tests += counting.node_tests
            result.particle_tests += counting.particle_tests
        elif counting.error == ERROR_WALK_BOUND:
            result.bound_split = True
        else:
            raise ValueError("particle tests before a stack overflow depend on timing")
        if counting.error is not None:
            result.error = counting.error
            result.count = 0
            return result
        n = counting.count
        if lo <= n <= hi:
            break
        if n < lo:
            below = True
            lower = h
            following = (lower + upper) >> 1 if above else min(2 * h, H_MAX)
        else:
            above = True
            upper = h
            following = (lower + upper) >> 1 if below else max(h >> 1, 1)
        if result.restarts >= cap or following == h or (below and above and upper - lower <= 1):
            result.cap = 1
            break
        result.restarts += 1
        h = following
    final = walk(tree, query, h)
    result.walk_radii.append(h)
    result.node_tests += final.node_tests
    result.particle_tests += final.particle_tests
    result.count = final.count
    result.neighbors = sorted(final.inside)
    return result


def brute_force_count(tree, query, h):
    return sum(1 for p in tree.particles if particle_distance(p, query) <= h * h)


def radius_for(tree, query, neighbors):
    """Smallest h whose sphere holds at least the given number of particles."""
    distances = sorted(particle_distance(p, query) for p in tree.particles)
    d = distances[neighbors - 1]
    return math.isqrt(d - 1) + 1 if d else 0


# query hold (revision C1)

class QueryHold:
    """The core's copy of QUERY_HOLD, the gate on query_ready and HELD, one core cycle a step.

    A step gets the copy of the next cycle, whether the dispatch would raise query_ready in
    the next cycle without the hold, whether a context is busy in this cycle and whether the
    core is in reset.  It gives query_ready and HELD of the next cycle."""

    def __init__(self, late=False):
        self.late = late
        self.copy = 0
        self.ready = [0, 0, 0]
        self.held = 0

    def step(self, copy_next, ready_unheld, busy, reset=False):
        drained = not busy and not self.ready[0] and not self.ready[1] and not (self.late and self.ready[2])
        self.held = int(not reset and self.copy and drained and copy_next)
        self.ready = [int(ready_unheld and not self.copy)] + self.ready[:2]
        self.copy = copy_next
        return self.ready[0], self.held


def hold_trace(late, rise=4, fall=14, cycles=20):
    """An idle engine whose query_ready is 1 but for the hold, with the copy at 1 from
    cycle rise to cycle fall - 1."""
    hold = QueryHold(late)
    rows = [(0, 0, 1, 0)]
    for cycle in range(cycles - 1):
        copy_next = int(rise <= cycle + 1 < fall)
        ready, held = hold.step(copy_next, True, False)
        rows.append((cycle + 1, copy_next, ready, held))
    return rows


def command_hold(arguments):
    for late in (False, True):
        rows = hold_trace(late, arguments.rise, arguments.fall, max(arguments.cycles, arguments.fall + 2))
        print("%s acceptance, copy 1 from cycle %d to %d" % ("late" if late else "same-cycle", arguments.rise,
                                                              arguments.fall - 1))
        print("cycle copy query_ready HELD")
        for cycle, copy, ready, held in rows:
            print("%5d %4d %11d %4d" % (cycle, copy, ready, held))
        held = [cycle for cycle, _, _, held in rows if held]
        closed = min(cycle for cycle, _, ready, _ in rows if cycle > arguments.rise and not ready)
        reopened = min(cycle for cycle, _, ready, _ in rows if cycle >= arguments.fall and ready)
        print("query_ready 0 from the cycle after the copy rises, back in the cycle after it falls: %s"
              % ("yes" if (closed, reopened) == (arguments.rise + 1, arguments.fall + 1) else "no"))
        if held:
            print("HELD from %d cycles after the copy rises to the cycle before it falls: %s"
                  % (held[0] - arguments.rise, "yes" if held[-1] == arguments.fall - 1 else "no"))
        else:
            print("HELD stays 0, since the copy falls before the drain condition has held")


# beats

def node_record(node):
    x, y, z = node.center
    return (x | (y << 16) | (z << 32) | (node.level << 48) | (node.child_mask << 52)
            | (node.first_child << 60) | (node.bucket_address << 70) | (node.bucket_count << 80))


def particle_record(particle):
    x, y, z, ident = particle
    return x | (y << 16) | (z << 32) | (ident << 48)


IGNORED_LOAD_BITS = (((1 << 4) - 1) << 122) | (((1 << 25) - 1) << 87)


def load_beats(tree, rnd=None, interleave=False, noise=False):
    """Load beats for a tree: nodes and particles, last-beat bit on the final one."""
    items = [(0, a, node_record(n)) for a, n in enumerate(tree.nodes)]
    items += [(1, a, particle_record(p)) for a, p in enumerate(tree.particles)]
    if interleave:
        rnd.shuffle(items)
    beats = []
    for target, address, record in items:
        beat = record | (target << 126) | (address << 112)
        if noise:
            beat |= rnd.getrandbits(128) & IGNORED_LOAD_BITS
            if target:
                beat |= rnd.getrandbits(7) << 80
        beats.append(beat)
    beats[-1] |= 1 << 127
    return beats


def query_beat(query, h0, tag, rnd=None):
    beat = query[0] | (query[1] << 16) | (query[2] << 32) | ((h0 & 0xFFFF) << 48) | ((tag & 0xFFFF) << 64)
    if rnd is not None:
        beat |= rnd.getrandbits(48) << 80
    return beat


# lane issue policy estimate

class Context:
    def __init__(self):
        self.busy = False
        self.walks = []
        self.stack = []
        self.node_ready = 0
        self.node_in_flight = False
        self.streaming = None
        self.queued = None
        self.in_flight = 0


def estimate(tree, query_source, cycles, seed):
    """Cycle model of the lane issue policy with every context kept busy.

    A node step may issue 8 cycles after the previous one of its context.  Lane
    L owns node and particle bank (phase + L) mod 4.  Classes in order: owned
    node step, owned particle, node step to another bank (granted when that
    bank's owner does not request it, round-robin among the others).
    """
    rnd = random.Random(seed)
    lanes = [[Context() for _ in range(CONTEXTS_PER_LANE)] for _ in range(NUM_LANES)]
    rotation = [0] * NUM_LANES
    other_rotation = [0] * NUM_LANES
    events = []
    tests = 0
    queries = 0
    query_tests = 0
    conflicts = 0

    def start_query(ctx, now):
        ctx.walks = list(query_source(rnd))
        ctx.busy = True
        start_walk(ctx, now)

    def start_walk(ctx, now):
        query, h = ctx.walks[0]
        ctx.query = query
        ctx.radius2 = h * h
        ctx.stack = [(0, 1)]
        ctx.node_ready = now
        ctx.node_in_flight = False
        ctx.streaming = None
        ctx.queued = None
        ctx.in_flight = 0

    for lane in lanes:
        for ctx in lane:
            start_query(ctx, 0)

    for now in range(cycles):
        while events and events[0][0] <= now:
            _, _, lane_index, context_index, kind, address = heapq.heappop(events)
            ctx = lanes[lane_index][context_index]
            if kind == "node":
                ctx.node_in_flight = False
                node = tree.nodes[address]
                if node_distance(node, ctx.query) <= ctx.radius2:
                    if node.child_mask:
                        ctx.stack.append((node.first_child, node.children))
                    elif node.bucket_count:
                        ctx.queued = (node.bucket_address, node.bucket_count)
            else:
                ctx.in_flight -= 1

        for lane in lanes:
            for ctx in lane:
                if ctx.streaming is None and ctx.queued is not None:
                    first, count = ctx.queued
                    ctx.streaming = [first & ~3, first, first + count, 0]
                    ctx.queued = None
                if (ctx.busy and not ctx.stack and not ctx.node_in_flight and ctx.streaming is None
                        and ctx.queued is None and ctx.in_flight == 0):
                    ctx.walks.pop(0)
                    if ctx.walks:
                        start_walk(ctx, now + 1)
                    else:
                        queries += 1
                        start_query(ctx, now + 3)

        requests = [None] * NUM_LANES
        for lane_index, lane in enumerate(lanes):
            owned = (now + lane_index) % 4
            order = [(rotation[lane_index] + c) % CONTEXTS_PER_LANE for c in range(CONTEXTS_PER_LANE)]
            ready = [c for c in order
                     if lane[c].stack and not lane[c].node_in_flight and lane[c].node_ready <= now and lane[c].queued is None]
            owned_node = [c for c in ready if lane[c].stack[-1][0] % 4 == owned]
            if owned_node:
                c = owned_node[0]
                requests[lane_index] = ("node", c, lane[c].stack[-1][0], 1)
                continue
            particle = None
            for c in order:
                group = lane[c].streaming
                if group and group[1] <= group[0] + owned < group[2] and not (group[3] >> owned) & 1:
                    particle = c
                    break
            if particle is not None:
                requests[lane_index] = ("particle", particle, lane[particle].streaming[0] + owned, 2)
                continue
            if ready:
                c = ready[0]
                requests[lane_index] = ("node", c, lane[c].stack[-1][0], 3)

        owner_requests = {(now + i) % 4 for i in range(NUM_LANES)
                          if requests[i] and requests[i][3] == 1}
        contenders = {}
        for i in range(NUM_LANES):
            if requests[i] and requests[i][3] == 3:
                contenders.setdefault(requests[i][2] % 4, []).append(i)
        winners = set()
        for bank, group in contenders.items():
            if bank in owner_requests:
                continue
            group.sort(key=lambda i: (i - other_rotation[bank]) % NUM_LANES)
            winners.add(group[0])
            other_rotation[bank] = (group[0] + 1) % NUM_LANES

        for lane_index in range(NUM_LANES):
            request = requests[lane_index]
            if request is None:
                continue
            kind, c, address, priority = request
            ctx = lanes[lane_index][c]
            if priority == 3 and lane_index not in winners:
                conflicts += 1
                ctx.node_ready = now + DROP_RETRY_CYCLES
                continue
            rotation[lane_index] = (c + 1) % CONTEXTS_PER_LANE
            tests += 1
            if kind == "node":
                top_address, left = ctx.stack.pop()
                if left > 1:
                    ctx.stack.append((top_address + 1, left - 1))
                ctx.node_in_flight = True
                ctx.node_ready = now + NODE_STEP_CYCLES
                heapq.heappush(events, (now + NODE_STEP_CYCLES - 1, rnd.random(), lane_index, c, "node", address))
            else:
                group = ctx.streaming
                group[3] |= 1 << (address % 4)
                ctx.in_flight += 1
                heapq.heappush(events, (now + 6, rnd.random(), lane_index, c, "particle", address))
                if all((group[3] >> b) & 1 or not group[1] <= group[0] + b < group[2] for b in range(4)):
                    group[0] += 4
                    group[3] = 0
                    if group[0] >= group[2]:
                        ctx.streaming = None

    return {"tests": tests, "cycles": cycles, "queries": queries, "conflicts": conflicts}


def typical_source(tree, config, error):
    """Queries in the interior with h0 within the given fraction of the 64-neighbor radius."""
    def source(rnd):
        query = tuple(rnd.randrange(8000, 57536) for _ in range(3))
        h64 = radius_for(tree, query, 64)
        h0 = int(h64 * (1.0 + rnd.uniform(-error, error)))
        result = run_query(tree, query, h0, config)
        return [(query, h) for h in result.walk_radii]
    return source


def command_estimate(arguments):
    tree = build_tree(uniform_points(random.Random(arguments.tree_seed), arguments.particles), arguments.bucket)
    figures = estimate(tree, typical_source(tree, DEFAULT_CONFIG, arguments.error), arguments.cycles, arguments.seed)
    efficiency = figures["tests"] / (NUM_LANES * figures["cycles"])
    print("issue policy estimate: %d lanes, %d contexts, %d-particle uniform tree, bucket %d, h0 within %.0f%%"
          % (NUM_LANES, NUM_LANES * CONTEXTS_PER_LANE, arguments.particles, arguments.bucket, 100 * arguments.error))
    print("cycles %d tests %d queries %d conflicts %d"
          % (figures["cycles"], figures["tests"], figures["queries"], figures["conflicts"]))
    print("issue efficiency %.3f" % efficiency)
    print("cycles per 800 tests %.1f" % (800 / (NUM_LANES * efficiency)))
    if figures["queries"]:
        print("cycles per query %.1f" % (figures["cycles"] / figures["queries"]))


def command_query(arguments):
    tree = build_tree(uniform_points(random.Random(arguments.tree_seed), arguments.particles), arguments.bucket)
    query = (arguments.x, arguments.y, arguments.z)
    result = run_query(tree, query, arguments.h0)
    print("walks %s" % result.walk_radii)
    print("node tests %d particle tests %d restarts %d cap %d error %s count %d h %d"
          % (result.node_tests, result.particle_tests, result.restarts, result.cap, result.error, result.count, result.h))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    estimate_parser = commands.add_parser("estimate", help="cycle estimate of the lane issue policy")
    estimate_parser.add_argument("--particles", type=int, default=1024)
    estimate_parser.add_argument("--bucket", type=int, default=16)
    estimate_parser.add_argument("--error", type=float, default=0.02)
    estimate_parser.add_argument("--cycles", type=int, default=40000)
    estimate_parser.add_argument("--tree-seed", type=int, default=101)
    estimate_parser.add_argument("--seed", type=int, default=1)
    estimate_parser.set_defaults(handler=command_estimate)

    hold_parser = commands.add_parser("hold", help="cycle trace of the query hold on an idle engine")
    hold_parser.add_argument("--rise", type=int, default=4)
    hold_parser.add_argument("--fall", type=int, default=14)
    hold_parser.add_argument("--cycles", type=int, default=20)
    hold_parser.set_defaults(handler=command_hold)

    query_parser = commands.add_parser("query", help="one query on a uniform tree")
    query_parser.add_argument("x", type=int)
    query_parser.add_argument("y", type=int)
    query_parser.add_argument("z", type=int)
    query_parser.add_argument("h0", type=int)
    query_parser.add_argument("--particles", type=int, default=1024)
    query_parser.add_argument("--bucket", type=int, default=16)
    query_parser.add_argument("--tree-seed", type=int, default=101)
    query_parser.set_defaults(handler=command_query)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
