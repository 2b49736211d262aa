#!/usr/bin/env python3
"""Placement order of the top's 32 scan segments, with no hop over a limit.

Reads the placed scan cells, the lanes' scan pins and the scan ports that
flow/occ_top/scan_chains.tcl writes, and writes the registers to move, the
scan ports whose places are traded, and for each chain the top cells of its
way in (scan_in[i] to the lane's scan_in) and of its way out (the lane's
scan_out to scan_out[i]).

Each chain has two legs. Chain c's way in runs from a scan input on the south
edge up the west column to its lane. Its way out is of one of three kinds:
  east  up the west column, east along the north band and down the east
        column to a scan output under it (the chains named by --east)
  turn  up the west column to a turning point and back down it (--turn)
  west  down the west column
Scan ports of one kind (scan inputs, scan outputs under the west column,
scan outputs under the east column) may trade places, so that each leg ends
within a hop of its own port.

Registers move first, so that every narrow place that chains pass holds a
cell within a hop for each of them: cells off the macros; registers from
above the strip east of the list SRAMs into the corner where the chains turn
into the east column; the strip under the gap between the list SRAMs; cells
beside the list SRAMs down to the strip; cells by the scan ports; and along
the east column, the north band and the west column, every stretch of a hop's
length gets a cell for each chain that passes and a margin. A register moves
at most --near um, or --far um in the register port on host_clk.
Synchronizers, read registers at the SRAM pins and the combiner's registers
stay.

Then the legs are found:
1. The east legs together, as a minimum-cost flow through the cells (each
   cell used once, each hop within the limit, fewest hops first).
2. The turning legs up to their points, one flow for each point.
3. Every way in, every west leg and the turning legs' way back together, as
   one flow to the scan ports under the west column.
Where a flow falls short, the cells of its narrowest place (its minimum cut)
are the ones that every path would need, and unused cells from nearby move
beside them; the legs are then found again, up to --attempts times.
4. The remaining cells go in one at a time where they add the least wire,
   each hop still within the limit, into a chain below its share (scarce
   cells first); a cell that fits only a full chain goes in if that chain
   can give another cell to a chain with room.
5. A synchronizer's first stage goes right before its second stage, so that
   it never ends a run of its clock.
With --order-only (on legalized places) nothing moves, or with --adapt only
the cells that step 3's shortfalls call for.
Hop lengths are Manhattan distances between cell centres; the ports and lane
pins count as the legs' ends. The exit status is 1 when a cell is left out, a
leg has no path or a hop is over the limit.
"""
import argparse
import bisect
import heapq
import math
import sys
from collections import defaultdict


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Grid:
    """Points in square bins, for the points within a radius of a place."""

    def __init__(self, size):
        self.size = size
        self.bins = defaultdict(set)

    def key(self, p):
        return (int(p[0] // self.size), int(p[1] // self.size))

    def add(self, name, p):
        self.bins[self.key(p)].add(name)

    def remove(self, name, p):
        self.bins[self.key(p)].discard(name)

    def near(self, p, radius):
        kx, ky = self.key(p)
        reach = int(math.ceil(radius / self.size))
        for i in range(kx - reach, kx + reach + 1):
            for j in range(ky - reach, ky + reach + 1):
                yield from self.bins.get((i, j), ())


def read_places(path):
    cells, clocks, lane_pins, ports, macros = {}, {}, {}, {}, {}
    core = None
    with open(path) as f:
        for line in f:
            w = line.split()
            if not w:
                continue
            if w[0] == "core":
                core = tuple(float(v) for v in w[1:5])
            elif w[0] == "macro":
                macros[w[1]] = tuple(float(v) for v in w[2:6])
            elif w[0] == "lanepin":
                lane_pins[(w[1], w[2])] = (float(w[3]), float(w[4]))
            elif w[0] == "port":
                ports[w[1]] = (float(w[2]), float(w[3]))
            elif w[0] == "cell":
                cells[w[1]] = (float(w[2]), float(w[3]))
                clocks[w[1]] = w[4]
            else:
                raise SystemExit("scan_order: unparsed line: " + line.strip())
    if core is None or not cells:
        raise SystemExit("scan_order: no core or no scan cells in " + path)
    return core, macros, lane_pins, ports, cells, clocks


class MinCostFlow:
    """Successive shortest paths with potentials on a sparse graph."""

    def __init__(self, n):
        self.n = n
        self.graph = [[] for _ in range(n)]

    def add(self, u, v, cap, cost):
        self.graph[u].append([v, cap, cost, len(self.graph[v]), True])
        self.graph[v].append([u, 0, -cost, len(self.graph[u]) - 1, False])

    def run(self, s, t, want):
        n = self.n
        potential = [0.0] * n
        flow = 0
        # Bellman-Ford once for the potentials (costs are non-negative at the
        # start, so zeros serve)
        while flow < want:
            dist = [math.inf] * n
            dist[s] = 0.0
            prev = [None] * n
            heap = [(0.0, s)]
            while heap:
                d, u = heapq.heappop(heap)
                if d > dist[u]:
                    continue
                for i, (v, cap, cost, _, _) in enumerate(self.graph[u]):
                    if cap > 0:
                        nd = d + cost + potential[u] - potential[v]
                        if nd < dist[v] - 1e-9:
                            dist[v] = nd
                            prev[v] = (u, i)
                            heapq.heappush(heap, (nd, v))
            if dist[t] == math.inf:
                break
            for v in range(n):
                if dist[v] < math.inf:
                    potential[v] += dist[v]
            v = t
            while v != s:
                u, i = prev[v]
                edge = self.graph[u][i]
                edge[1] -= 1
                self.graph[v][edge[3]][1] += 1
                v = u
            flow += 1
        return flow


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("places")
    ap.add_argument("order")
    ap.add_argument("--limit", type=float, default=185.0)
    ap.add_argument("--east", default="0-12")
    ap.add_argument("--turn", default="13-15:150,3450;16-17:150,3000",
                    help="chains whose way out turns back at a point: chains:x,y;...")
    ap.add_argument("--corner-rows", type=int, default=5)
    ap.add_argument("--corner-columns", type=int, default=5)
    ap.add_argument("--gap-columns", type=int, default=5)
    ap.add_argument("--margin", type=int, default=3)
    ap.add_argument("--north-margin", type=int, default=3)
    ap.add_argument("--west-need", type=int, default=34)
    ap.add_argument("--south-band", type=float, default=150.0)
    ap.add_argument("--south-margin", type=int, default=10)
    ap.add_argument("--attempts", type=int, default=12)
    ap.add_argument("--pair-span", type=float, default=16.0,
                    help="furthest apart a synchronizer's two stages travel as one node")
    ap.add_argument("--order-only", action="store_true",
                    help="move no register, only order the chains on the places given")
    ap.add_argument("--adapt", action="store_true",
                    help="with --order-only, still move unused cells into a flow's narrowest place")
    ap.add_argument("--near", type=float, default=250.0, help="furthest move of a register")
    ap.add_argument("--far", type=float, default=1500.0, help="furthest move of a register that loads rarely")
    ap.add_argument("--spread", type=int, default=12,
                    help="largest difference in top cells between two chains")
    ap.add_argument("--lane-lengths", default="",
                    help="cells of the lane's eight chains, comma separated")
    args = ap.parse_args()

    def chain_set(text):
        out = set()
        for part in filter(None, text.split(",")):
            lo, _, hi = part.partition("-")
            out.update(range(int(lo), int(hi or lo) + 1))
        return out

    east = chain_set(args.east)
    turn = {}
    for part in filter(None, args.turn.split(";")):
        chains, _, point = part.partition(":")
        x, _, y = point.partition(",")
        for chain in chain_set(chains):
            turn[chain] = (float(x), float(y))
    limit = args.limit
    core, macros, lane_pins, ports, cells, clocks = read_places(args.places)

    # A synchronizer's second stage moves beside its first stage (the first
    # pass only: the later ones find them legalized side by side)
    early_moves = []
    if not args.order_only:
        for c in sorted(cells):
            if "first_stage" not in c:
                continue
            for second in ("sync_out", "second_stage"):
                partner = c.replace("first_stage", second)
                if partner in cells and distance(cells[c], cells[partner]) <= 40.0:
                    spot = (cells[c][0] + 5.0, cells[c][1])
                    early_moves.append((partner, spot))
                    cells[partner] = spot
                    break

    # A synchronizer's first stage and its second stage travel as one node,
    # so that the first stage is always followed by a cell of its own clock
    for c in sorted(cells):
        if "first_stage" not in c:
            continue
        for second in ("sync_out", "second_stage"):
            partner = c.replace("first_stage", second)
            if partner in cells and distance(cells[c], cells[partner]) <= args.pair_span:
                node = c + "|" + partner
                cells[node] = ((cells[c][0] + cells[partner][0]) / 2.0, (cells[c][1] + cells[partner][1]) / 2.0)
                clocks[node] = clocks[c]
                del cells[c], cells[partner]
                break

    def weight(c):
        return 1 + c.count("|")
    lane0 = macros["u_lane0"]
    west_x = (core[0] + lane0[0]) / 2.0
    east_x = (lane0[2] + core[2]) / 2.0
    lists = [b for name, b in macros.items() if name.startswith("u_cand_store")]
    north_y = (lane0[3] + min(b[1] for b in lists)) / 2.0

    placed = dict(cells)

    # Cells that global placement left over a macro go to the nearest side
    # of it that is free and inside the core, as legalization would take them
    def inside_macro(p, margin):
        return any(b[0] - margin < p[0] < b[2] + margin and b[1] - margin < p[1] < b[3] + margin
                   for b in macros.values())

    moves = list(early_moves)
    for c, p in sorted(cells.items()):
        if "|" in c:
            continue
        for b in macros.values():
            if b[0] - 2.0 < p[0] < b[2] + 2.0 and b[1] - 2.0 < p[1] < b[3] + 2.0:
                sides = [(b[0] - 12.0, p[1]), (b[2] + 12.0, p[1]), (p[0], b[1] - 12.0), (p[0], b[3] + 12.0)]
                sides = [q for q in sides if core[0] < q[0] < core[2] and core[1] < q[1] < core[3]
                         and not inside_macro(q, 2.0)]
                if sides:
                    q = min(sides, key=lambda q: distance(p, q))
                    moves.append((c, q))
                    cells[c] = q
                break
    off_macros = len(moves)

    # Registers into the corner north-east of u_lane0, where the chains turn
    # from the north band into the east column: the nearest of those east of
    # the list SRAMs, in a block of rows over the corner. Synchronizers,
    # read registers at the SRAMs' pins and the combiner's inputs stay.
    list_east = max(b[2] for b in lists)
    corner = (lane0[2], lane0[3])
    keep = ("first_stage", "sync_out", "read_register", "input_error")

    # Only the register port's registers, on host_clk with a 40 ns period,
    # may move far; any other register a short way only. The core's
    # threshold and status registers load in the core_clk cycle like the rest
    # (the combiner compares against its working thresholds every cycle, and
    # the status snapshot takes the live counters), and in run top-21 the
    # threshold registers moved up to 1.5 mm set the worst setup path. The
    # combiner's registers, on the top's critical path, stay where they are.
    relaxed = ("u_reg_file.",)

    def movable(c, to=None):
        if any(k in c for k in keep) or c.startswith("u_combiner."):
            return False
        reach = args.far if any(k in c for k in relaxed) else args.near
        return to is None or distance(cells[c], to) <= reach

    # They come from above the strip east of the list SRAMs, which the chains
    # do not pass, the furthest from the strip first, and fill the strip's
    # east end and the column's top.
    strip_top = min(b[1] for b in lists) + 40.0
    near = sorted((c for c, p in cells.items()
                   if p[0] > list_east and p[1] > strip_top and movable(c)),
                  key=lambda c: -cells[c][1])
    spots = []
    for row in range(args.corner_rows):
        for col in range(4):
            spots.append((lane0[2] + 16.0 + 32.0 * col, lane0[3] + 120.0 - 60.0 * row))
    for col in range(args.corner_columns):
        for row in range(3):
            spots.append((lane0[2] - 20.0 - 40.0 * col, lane0[3] + 20.0 + 25.0 * row))
    # and a second block in the strip under the gap between the list SRAMs,
    # where the north band holds fewest cells
    gap = (min(b[2] for b in lists) + max(b[0] for b in lists)) / 2.0
    strip = (lane0[3] + min(b[1] for b in lists)) / 2.0
    for row in range(3):
        for col in range(args.gap_columns):
            spots.append((gap + 40.0 * (col - (args.gap_columns - 1) / 2.0), strip - 26.0 + 26.0 * row))
    for spot in spots:
        for c in near:
            if movable(c, spot):
                near.remove(c)
                moves.append((c, spot))
                cells[c] = spot
                break

    # The cells left above the strip beside the list SRAMs come down to the
    # strip's top, where the chains along it reach them
    list_west = min(b[0] for b in lists)
    k = 0
    for c, p in sorted(cells.items()):
        q = (p[0], strip_top - 12.0 + 8.0 * (k % 4))
        if p[1] > strip_top and (lane0[0] < p[0] < list_west or p[0] > list_east) and p[0] < lane0[2] and movable(c, q):
            moves.append((c, q))
            cells[c] = q
            k += 1
    print("scan_order: %d cells moved down from beside the list SRAMs" % k)


    # Then every stretch of a hop's length along the east column and along
    # the north band gets as many cells as chains pass it, and a margin: the
    # nearest movable cell of the same column or band moves along it into the
    # stretch, from a stretch that keeps enough without it
    scan_ports = list(ports.values())

    def level(inside, axis, low, high, need, window, cross=None):
        moved = 0
        given_up = set()
        for _ in range(400):
            members = sorted((c for c, p in cells.items() if inside(p)), key=lambda c: cells[c][axis])
            along = [cells[c][axis] for c in members]
            counts = []
            start = low
            while start + window <= high + 1e-6:
                lo = bisect.bisect_left(along, start)
                hi = bisect.bisect_right(along, start + window)
                counts.append((hi - lo, start))
                start += 10.0
            counts_open = [entry for entry in counts if entry[1] not in given_up]
            if not counts_open:
                break
            worst, at = min(counts_open)
            if worst >= need:
                break
            centre = at + window / 2.0

            def spare(c):
                pos = cells[c][axis]
                for n, st in counts:
                    if st <= pos <= st + window and n <= need:
                        return False
                return True
            def target(c):
                p = list(cells[c])
                p[axis] = centre + (5.0 if cells[c][axis] > centre else -5.0) * (moved % 7) / 3.0
                if cross is not None:
                    p[1 - axis] = cross + 12.0 * (moved % 5 - 2)
                return tuple(p)
            candidates = [c for c in members if not (at <= cells[c][axis] <= at + window) and spare(c)
                          and movable(c, target(c))
                          and min(distance(cells[c], q) for q in scan_ports) > 2.0 * limit]
            if not candidates:
                print("scan_order: no cell to move into %.0f to %.0f (%d of %d)" % (at, at + window, worst, need))
                given_up.add(at)
                continue
            c = min(candidates, key=lambda c: abs(cells[c][axis] - centre))
            p = target(c)
            moves.append((c, tuple(p)))
            cells[c] = tuple(p)
            moved += 1
        return moved

    # Cells by the scan ports under the west column: a last cell for each
    # port within a hop, and a margin
    south_ports = [p for name, p in ports.items() if p[0] < lane0[0]]
    low = [c for c, p in cells.items() if p[0] < lane0[0] and p[1] < args.south_band]
    lift = sorted((c for c, p in cells.items() if p[0] < lane0[0] and p[1] >= args.south_band + 120.0
                   and movable(c, (p[0], core[1] + 50.0))),
                  key=lambda c: cells[c][1])
    wanted = len(south_ports) + args.south_margin - len(low)
    n_south = 0
    for k, c in enumerate(lift[:max(0, wanted)]):
        x = core[0] + 10.0 + (lane0[0] - core[0] - 30.0) * ((k * 7) % wanted) / max(1, wanted - 1)
        y = core[1] + 12.0 + 30.0 * (k % 4)
        moves.append((c, (x, y)))
        cells[c] = (x, y)
        n_south += 1
    # and by the scan outputs under the east column
    east_ports = [ports["scan_out[%d]" % c] for c in east]
    low = [c for c, p in cells.items() if p[0] > lane0[2] and any(distance(p, q) <= limit - 30.0 for q in east_ports)]
    lift = sorted((c for c, p in cells.items() if p[0] > lane0[2] and p[1] >= args.south_band + 150.0
                   and movable(c, (p[0], core[1] + 50.0))),
                  key=lambda c: cells[c][1])
    wanted = len(east_ports) + args.south_margin - len(low)
    left = min(q[0] for q in east_ports)
    right = max(q[0] for q in east_ports)
    for k, c in enumerate(lift[:max(0, wanted)]):
        x = left + (right - left) * ((k * 5) % wanted) / max(1, wanted - 1)
        y = core[1] + 12.0 + 30.0 * (k % 3)
        moves.append((c, (x, y)))
        cells[c] = (x, y)
        n_south += 1
    need = len(east) + args.margin
    n_east = level(lambda p: p[0] > lane0[2], 1, core[1], core[3], need, limit)
    n_north = level(lambda p: lane0[3] < p[1] < strip_top and lane0[0] < p[0] < lane0[2], 0, lane0[0], lane0[2],
                    need + args.north_margin, limit, strip)
    # the top of the west column, where the chains from u_lane0 and u_lane1
    # turn into the north band
    lane1 = macros["u_lane1"]
    n_west = level(lambda p: p[0] < lane0[0], 1, core[1], lane0[3], args.west_need, limit,
                   (core[0] + lane0[0]) / 2.0 + 40.0)
    print("scan_order: %d cells moved off macros" % off_macros)
    print("scan_order: %d cells moved into the corner and the gap, %d along the east column, %d along the north band, %d up the west column, %d down to the scan ports"
          % (len(spots), n_east, n_north, n_west, n_south))
    # a cell moved twice keeps its last place
    moves = list({c: spot for c, spot in moves}.items())
    if args.order_only:
        # a second pass on the legalized places: order only, nothing moves
        for c in cells:
            cells[c] = placed[c]
        moves = []
        if not args.adapt:
            args.attempts = 1
        print("scan_order: order only: none of the moves above is made")

    def find_paths():
        # Legs: (chain, kind, start, end, waypoints)
        place = dict(cells)
        legs = []
        for chain in range(32):
            lane = "u_lane%d" % (chain // 8)
            bit = chain % 8
            lane_in = lane_pins[(lane, "scan_in[%d]" % bit)]
            lane_out = lane_pins[(lane, "scan_out[%d]" % bit)]
            port_in = ports["scan_in[%d]" % chain]
            port_out = ports["scan_out[%d]" % chain]
            legs.append({"chain": chain, "way": "in", "start": port_in, "end": lane_in, "cells": []})
            kind = "east" if chain in east else "turn" if chain in turn else "west"
            legs.append({"chain": chain, "way": "out", "kind": kind, "start": lane_out, "end": port_out, "cells": []})

        free = set(cells)
        grid = Grid(100.0)
        for name, p in cells.items():
            grid.add(name, p)

        def neighbours(p, pool):
            for other in grid.near(p, limit):
                if other in pool and distance(p, place[other]) <= limit:
                    yield other

        def flow_paths(sources, places, capacities, pool, what):
            """Vertex-disjoint paths through pool, each hop within the limit, from
            each source point to one of the places (place j takes capacities[j]
            paths), of least hops and then least wire in all. Returns for each
            source its cells and the index of its place, or None."""
            names = sorted(pool)
            index = {name: k for k, name in enumerate(names)}
            n = len(names)
            first_source = 2 * n
            first_place = first_source + len(sources)
            source = first_place + len(places)
            sink = source + 1
            flow = MinCostFlow(sink + 1)
            for k, point in enumerate(sources):
                flow.add(source, first_source + k, 1, 0.0)
                for other in neighbours(point, pool):
                    flow.add(first_source + k, 2 * index[other], 1, 1000.0 + distance(point, place[other]))
            for j, capacity in enumerate(capacities):
                flow.add(first_place + j, sink, capacity, 0.0)
            place_grid = Grid(200.0)
            for j, point in enumerate(places):
                place_grid.add(j, point)
            for name in names:
                k = index[name]
                flow.add(2 * k, 2 * k + 1, 1, 0.0)
                p = place[name]
                for j in place_grid.near(p, limit):
                    if distance(p, places[j]) <= limit:
                        flow.add(2 * k + 1, first_place + j, 1, distance(p, places[j]))
                for other in neighbours(p, pool):
                    if other != name:
                        flow.add(2 * k + 1, 2 * index[other], 1, 1000.0 + distance(p, place[other]))
            # a source within a hop of a place needs no cell
            for k, point in enumerate(sources):
                for j in place_grid.near(point, limit):
                    if distance(point, places[j]) <= limit:
                        flow.add(first_source + k, first_place + j, 1, distance(point, places[j]))
            got = flow.run(source, sink, len(sources))
            if got < len(sources):
                print("scan_order: %s: only %d of %d paths within %.0f um hops" % (what, got, len(sources), limit))
                seen = {source}
                stack = [source]
                while stack:
                    u = stack.pop()
                    for v, cap, cost, rev, forward in flow.graph[u]:
                        if cap > 0 and v not in seen:
                            seen.add(v)
                            stack.append(v)
                cut = [names[k] for k in range(n) if 2 * k in seen and 2 * k + 1 not in seen]
                if cut:
                    cuts.append(cut)
                print("scan_order: %s: the cut: %s" % (what, " ".join("(%.0f %.0f)" % place[c] for c in sorted(cut, key=lambda c: place[c]))))
            result = []
            for k in range(len(sources)):
                path = []
                u = first_source + k
                end = None
                while True:
                    nxt = None
                    for v, cap, cost, rev, forward in flow.graph[u]:
                        if forward and cap == 0 and v != source:
                            nxt = v
                            break
                    if nxt is None:
                        break
                    if nxt >= first_place:
                        end = nxt - first_place
                        break
                    path.append(names[nxt // 2])
                    u = nxt + 1
                result.append(None if end is None else (path, end))
            return result

        port_moves = {}
        missing = 0

        # 1. The east legs together: lane pins to the scan outputs under the east
        # column, which trade places so that each leg ends within a hop of its own
        east_legs = [leg for leg in legs if leg.get("kind") == "east"]
        east_places = [leg["end"] for leg in east_legs]
        found = flow_paths([leg["start"] for leg in east_legs], east_places, [1] * len(east_places), free, "east")
        for leg, got in zip(east_legs, found):
            if got is None:
                missing += 1
                continue
            leg["cells"], j = got
            leg["end"] = east_places[j]
            port_moves["scan_out[%d]" % leg["chain"]] = east_places[j]
            free.difference_update(leg["cells"])

        # 2. The turning legs up to their turning points
        # (each turning point with its own chains, the highest first)
        turn_legs = [leg for leg in legs if leg.get("kind") == "turn"]
        for point in sorted(set(turn.values()), key=lambda p: -p[1]):
            group = [leg for leg in turn_legs if turn[leg["chain"]] == point]
            found = flow_paths([leg["start"] for leg in group], [point], [len(group)], free, "turn")
            for leg, got in zip(group, found):
                if got is None or not got[0]:
                    missing += 1
                    leg["broken"] = True
                    print("scan_order: turn: no path for chain %d" % leg["chain"])
                    continue
                leg["cells"] = got[0]
                free.difference_update(got[0])

        # 3. Every way in, every way down the west column and the turning legs'
        # way back, together to the scan ports under the west column, which trade
        # places among themselves
        west_group = [leg for leg in legs if leg.get("kind") != "east" and not leg.get("broken")]
        starts = []
        for leg in west_group:
            if leg["way"] == "in":
                starts.append(leg["end"])
            elif leg.get("kind") == "turn":
                starts.append(place[leg["cells"][-1]])
            else:
                starts.append(leg["start"])
        west_places = [leg["start"] if leg["way"] == "in" else leg["end"] for leg in west_group]
        found = flow_paths(starts, west_places, [1] * len(west_places), free, "west")
        for leg, got in zip(west_group, found):
            if got is None:
                missing += 1
                print("scan_order: west: no path for chain %d %s from (%.0f %.0f)" % ((leg["chain"], leg["way"]) + tuple(starts[west_group.index(leg)])))
                continue
            path, j = got
            end = west_places[j]
            name = "scan_%s[%d]" % (leg["way"], leg["chain"])
            port_moves[name] = end
            if leg["way"] == "in":
                leg["cells"] = path[::-1]
                leg["start"] = end
            else:
                leg["cells"] = leg["cells"] + path
                leg["end"] = end
            free.difference_update(path)
        return place, legs, free, grid, port_moves, missing

    # Paths, and where a flow falls short, cells that no path used move from
    # nearby into its narrowest place, and the paths are found again
    cuts = []
    for attempt in range(args.attempts):
        cuts.clear()
        place, legs, free, grid, port_moves, missing = find_paths()
        if not missing or not cuts:
            break
        cut = cuts[0]
        cx = sum(cells[c][0] for c in cut) / len(cut)
        cy = sum(cells[c][1] for c in cut) / len(cut)
        spare = sorted((c for c in free if movable(c, (cx, cy)) and c not in cut
                        and 150.0 <= distance(cells[c], (cx, cy))),
                       key=lambda c: distance(cells[c], (cx, cy)))
        wanted = 4 + 2 * missing
        for k, c in enumerate(spare[:wanted]):
            anchor = cells[cut[k % len(cut)]]
            for dx, dy in ((10.0, 8.0), (-10.0, -8.0), (10.0, -8.0), (-10.0, 8.0), (0.0, 0.0)):
                q = (anchor[0] + dx, anchor[1] + dy)
                if core[0] < q[0] < core[2] and core[1] < q[1] < core[3] and not inside_macro(q, 1.0):
                    break
            moves.append((c, q))
            cells[c] = q
        print("scan_order: attempt %d: %d legs without a path, %d cells moved to (%.0f %.0f)"
              % (attempt + 1, missing, min(wanted, len(spare)), cx, cy))
    moves = list({c: spot for c, spot in moves}.items())

    # 3. The rest, one at a time where they add the least wire
    lane_lengths = [int(v) for v in args.lane_lengths.split(",")] if args.lane_lengths else [0] * 8
    total_cells = sum(weight(c) for c in cells)
    total = total_cells + 4 * sum(lane_lengths)
    share = {}
    for chain in range(32):
        share[chain] = total / 32.0 - lane_lengths[chain % 8]
    count = defaultdict(int)
    for leg in legs:
        count[leg["chain"]] += sum(weight(c) for c in leg["cells"])
    cap = {chain: math.floor(share[chain] + args.spread / 2.0) for chain in range(32)}

    edges = Grid(200.0)

    def points(leg):
        return [leg["start"]] + [place[c] for c in leg["cells"]] + [leg["end"]]

    def index_leg(k):
        leg = legs[k]
        pts = points(leg)
        for m in range(1, len(pts)):
            mid = ((pts[m - 1][0] + pts[m][0]) / 2, (pts[m - 1][1] + pts[m][1]) / 2)
            edges.add((k, m), mid)

    def unindex_leg(k):
        leg = legs[k]
        pts = points(leg)
        for m in range(1, len(pts)):
            mid = ((pts[m - 1][0] + pts[m][0]) / 2, (pts[m - 1][1] + pts[m][1]) / 2)
            edges.remove((k, m), mid)

    for k in range(len(legs)):
        index_leg(k)

    def best_insertion(name, full_ok=False):
        p = place[name]
        best = None
        for (k, m) in edges.near(p, limit):
            leg = legs[k]
            chain = leg["chain"]
            if count[chain] >= cap[chain] and not full_ok:
                continue
            pts_a = leg["start"] if m == 1 else place[leg["cells"][m - 2]]
            pts_b = leg["end"] if m == len(leg["cells"]) + 1 else place[leg["cells"][m - 1]]
            da, db = distance(pts_a, p), distance(p, pts_b)
            if da > limit or db > limit:
                continue
            extra = da + db - distance(pts_a, pts_b)
            key = (extra + 30.0 * (count[chain] - share[chain]), k, m)
            if best is None or key < best:
                best = key
        return best

    def scarcity(name):
        x, y = place[name]
        if x > lane0[2]:
            return 0
        if y > lane0[3]:
            return 1
        return 2

    # scarce cells first, each kind until none more goes in
    for level_of in (0, 1, 2):
        progress = True
        while free and progress:
            progress = False
            for name in sorted((c for c in free if scarcity(c) <= level_of),
                               key=lambda c: (scarcity(c), -place[c][1], place[c][0])):
                found = best_insertion(name)
                if found is None:
                    continue
                _, k, m = found
                unindex_leg(k)
                legs[k]["cells"].insert(m - 1, name)
                index_leg(k)
                count[legs[k]["chain"]] += weight(name)
                free.discard(name)
                progress = True

    # A cell still out goes in where a chain is full, and that chain gives a
    # cell whose neighbours stay within a hop of each other to a chain with room
    def removable(k, m):
        leg = legs[k]
        pts = points(leg)
        return distance(pts[m - 1], pts[m + 1]) <= limit

    for name in sorted(free):
        p = place[name]
        done = False
        options = []
        for (k, m) in edges.near(p, limit):
            leg = legs[k]
            a = leg["start"] if m == 1 else place[leg["cells"][m - 2]]
            b = leg["end"] if m == len(leg["cells"]) + 1 else place[leg["cells"][m - 1]]
            if distance(a, p) <= limit and distance(p, b) <= limit:
                options.append((distance(a, p) + distance(p, b) - distance(a, b), k, m))
        for _, k, m in sorted(options):
            chain = legs[k]["chain"]
            unindex_leg(k)
            legs[k]["cells"].insert(m - 1, name)
            index_leg(k)
            count[chain] += weight(name)
            if count[chain] <= cap[chain]:
                done = True
                break
            # give one cell of this chain away
            for kk in (2 * chain, 2 * chain + 1):
                for mm in range(1, len(legs[kk]["cells"]) + 1):
                    cell = legs[kk]["cells"][mm - 1]
                    if cell == name or not removable(kk, mm):
                        continue
                    unindex_leg(kk)
                    legs[kk]["cells"].pop(mm - 1)
                    index_leg(kk)
                    count[chain] -= weight(cell)
                    found = best_insertion(cell)
                    if found is not None and legs[found[1]]["chain"] != chain:
                        _, k2, m2 = found
                        unindex_leg(k2)
                        legs[k2]["cells"].insert(m2 - 1, cell)
                        index_leg(k2)
                        count[legs[k2]["chain"]] += weight(cell)
                        done = True
                        break
                    unindex_leg(kk)
                    legs[kk]["cells"].insert(mm - 1, cell)
                    index_leg(kk)
                    count[chain] += weight(cell)
                if done:
                    break
            if done:
                break
            unindex_leg(k)
            legs[k]["cells"].remove(name)
            index_leg(k)
            count[chain] -= weight(name)
        if done:
            free.discard(name)

    # A cell still out goes in after a cell within a hop, with the stretch
    # after it reversed so that both new hops stay within the limit (2-opt)
    for name in sorted(free):
        p = place[name]
        best = None
        for k, leg in enumerate(legs):
            chain = leg["chain"]
            if count[chain] + weight(name) > cap[chain]:
                continue
            pts = points(leg)
            cells_k = leg["cells"]
            for m in range(len(cells_k) + 1):
                if distance(pts[m], p) > limit:
                    continue
                # cells_k[m:j+1] reversed follows the new cell
                for j in range(m, len(cells_k)):
                    nxt = pts[j + 2]
                    if distance(p, pts[j + 1]) <= limit and distance(pts[m + 1], nxt) <= limit:
                        extra = (distance(pts[m], p) + distance(p, pts[j + 1]) + distance(pts[m + 1], nxt)
                                 - distance(pts[m], pts[m + 1]) - distance(pts[j + 1], nxt))
                        if best is None or extra < best[0]:
                            best = (extra, k, m, j)
        if best is None:
            continue
        _, k, m, j = best
        unindex_leg(k)
        cells_k = legs[k]["cells"]
        legs[k]["cells"] = cells_k[:m] + [name] + cells_k[m:j + 1][::-1] + cells_k[j + 1:]
        index_leg(k)
        count[legs[k]["chain"]] += weight(name)
        free.discard(name)

    # A synchronizer's first stage goes right before its second stage, so
    # that it never ends a run of its clock and feeds a lockup latch
    where = {}
    for k, leg in enumerate(legs):
        for c in leg["cells"]:
            where[c] = k
    for c in sorted(where):
        if "first_stage" not in c:
            continue
        partner = None
        for second in ("sync_out", "second_stage"):
            name = c.replace("first_stage", second)
            if name in where:
                partner = name
                break
        if partner is None:
            continue
        def pts_around(k, m):
            leg = legs[k]
            before = leg["start"] if m == 0 else place[leg["cells"][m - 1]]
            after = leg["end"] if m + 1 >= len(leg["cells"]) else place[leg["cells"][m + 1]]
            return before, after

        def take(k, name):
            m = legs[k]["cells"].index(name)
            unindex_leg(k)
            legs[k]["cells"].pop(m)
            index_leg(k)
            count[legs[k]["chain"]] -= 1

        def put(k, m, name):
            unindex_leg(k)
            legs[k]["cells"].insert(m, name)
            index_leg(k)
            count[legs[k]["chain"]] += 1
            where[name] = k

        k, k2 = where[c], where[partner]
        m, m2 = legs[k]["cells"].index(c), legs[k2]["cells"].index(partner)
        if k == k2 and m2 == m + 1:
            continue
        before, after = pts_around(k, m)
        before2, after2 = pts_around(k2, m2)
        if distance(before, after) <= limit and distance(before2, place[c]) <= limit:
            take(k, c)
            put(k2, legs[k2]["cells"].index(partner), c)
        elif distance(before2, after2) <= limit and distance(place[partner], after) <= limit:
            take(k2, partner)
            put(k, legs[k]["cells"].index(c) + 1, partner)
        else:
            # else it must at least be followed by a cell of its own clock:
            # it goes where both hops stay within the limit and the next
            # cell has its clock
            leg = legs[k]
            m = leg["cells"].index(c)
            nxt = leg["cells"][m + 1] if m + 1 < len(leg["cells"]) else None
            if nxt is not None and clocks.get(nxt) == clocks.get(c):
                continue
            before, after = pts_around(k, m)
            best = None
            if distance(before, after) <= limit:
                for (k3, m3) in edges.near(place[c], limit):
                    leg3 = legs[k3]
                    if m3 > len(leg3["cells"]):
                        continue
                    nxt3 = leg3["cells"][m3 - 1] if m3 - 1 < len(leg3["cells"]) else None
                    if nxt3 is None or nxt3 == c or clocks.get(nxt3) != clocks.get(c):
                        continue
                    a = leg3["start"] if m3 == 1 else place[leg3["cells"][m3 - 2]]
                    if leg3["cells"][m3 - 2:m3 - 1] == [c]:
                        continue
                    da, db = distance(a, place[c]), distance(place[c], place[nxt3])
                    if da <= limit and db <= limit and (best is None or da + db < best[0]):
                        best = (da + db, k3, nxt3)
            if best is None:
                # else the pair goes in together where both outer hops fit
                m2 = legs[k2]["cells"].index(partner)
                b2, a2 = pts_around(k2, m2)
                pair = None
                if distance(before, after) <= limit and distance(b2, a2) <= limit \
                        and distance(place[c], place[partner]) <= limit:
                    for (k3, m3) in edges.near(place[c], limit):
                        leg3 = legs[k3]
                        pa = leg3["start"] if m3 == 1 else place[leg3["cells"][m3 - 2]]
                        pb = leg3["end"] if m3 == len(leg3["cells"]) + 1 else place[leg3["cells"][m3 - 1]]
                        if {c, partner} & set(leg3["cells"][max(0, m3 - 2):m3]):
                            continue
                        da, db = distance(pa, place[c]), distance(place[partner], pb)
                        if da <= limit and db <= limit and (pair is None or da + db < pair[0]):
                            pair = (da + db, k3, m3)
                if pair is None:
                    # else another cell takes the first stage's place, and
                    # the first stage goes before its second stage
                    swap = None
                    if distance(b2, place[c]) <= limit:
                        for x in grid.near(place[c], limit):
                            if x in (c, partner) or x not in where:
                                continue
                            kx = where[x]
                            mx = legs[kx]["cells"].index(x)
                            bx, ax = pts_around(kx, mx)
                            if distance(bx, ax) > limit or (kx, mx) in ((k, m - 1), (k, m + 1)):
                                continue
                            if distance(before, place[x]) <= limit and distance(place[x], after) <= limit:
                                cost = distance(before, place[x]) + distance(place[x], after)
                                if swap is None or cost < swap[0]:
                                    swap = (cost, x)
                    if swap is None:
                        print("scan_order: %s stays apart from its second stage and ends a run of its clock" % c)
                        continue
                    x = swap[1]
                    take(where[x], x)
                    mc = legs[k]["cells"].index(c)
                    take(k, c)
                    put(k, mc, x)
                    put(where[partner], legs[where[partner]]["cells"].index(partner), c)
                    continue
                _, k3, m3 = pair
                anchor = legs[k3]["cells"][m3 - 1] if m3 - 1 < len(legs[k3]["cells"]) else None
                take(k, c)
                take(k2, partner)
                at = legs[k3]["cells"].index(anchor) if anchor is not None else len(legs[k3]["cells"])
                put(k3, at, partner)
                put(k3, at, c)
                continue
            take(k, c)
            put(best[1], legs[best[1]]["cells"].index(best[2]), c)

    # Report
    worst = 0.0
    lengths = []
    for chain in range(32):
        lengths.append(count[chain] + lane_lengths[chain % 8])
    for leg in legs:
        pts = points(leg)
        for m in range(1, len(pts)):
            worst = max(worst, distance(pts[m - 1], pts[m]))
    spread = (max(lengths) - min(lengths)) / max(lengths) * 100.0
    print("scan_order: %d cells, %d left over, %d legs without a path, longest hop %.1f um, top cells %d to %d, chains %d to %d (%.2f%%)"
          % (sum(weight(c) for c in cells), len(free), missing, worst, min(count.values()), max(count.values()),
             min(lengths), max(lengths), spread))
    for chain in range(32):
        print("scan_order: chain %d: %d in, %d out (%s)" % (chain, len(legs[2 * chain]["cells"]),
              len(legs[2 * chain + 1]["cells"]), legs[2 * chain + 1].get("kind")))
    with open(args.order, "w") as f:
        for c, spot in moves:
            f.write("move %s %.2f %.2f\n" % (c, spot[0], spot[1]))
        for name, spot in sorted(port_moves.items()):
            if spot != ports[name]:
                f.write("port %s %.2f %.2f\n" % (name, spot[0], spot[1]))
        for leg in legs:
            f.write("%d %s %s\n" % (leg["chain"], leg["way"], " ".join(x for c in leg["cells"] for x in c.split("|"))))
        f.write("free %s\n" % " ".join(x for c in sorted(free) for x in c.split("|")))
    return 0 if not free and not missing and worst <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
