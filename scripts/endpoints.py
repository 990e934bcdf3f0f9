#!/usr/bin/env python3
# Worst endpoints of one clock from a routed SDF

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*\(CELLTYPE \"([^\"]+)\"\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \(([-0-9.:]+)\) \(([-0-9.:]+)\)\)")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) \(([-0-9.:]+)\) \(([-0-9.:]+)\)\)")
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) \(([-0-9.:]+)\) \(([-0-9.:]+)\)\)")


def worst(*triples):
    return max(float(value) for triple in triples for value in triple.split(":")) / 1000.0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Name a clock that enters on a pin by its port, since nextpnr names its
# global buffer after the input buffer (rgmii_rxc$TRELLIS_IO_IN).
def clock_name(net):
    return net.split("$")[0] if net.endswith("$TRELLIS_IO_IN") else net


def split_pin(pin):
    instance, _, port = unescape(pin).rpartition("/")
    return instance, port


def read_sdf(path):
    edges = collections.defaultdict(list)
    fanout = collections.Counter()
    clock_of = {}
    iopaths = []
    checks = []
    kind = {}
    instance = None
    cell_type = None
    with open(path) as sdf:
        for line in sdf:
            hit = INTERCONNECT.match(line)
            if hit:
                source, sink = split_pin(hit.group(1)), split_pin(hit.group(2))
                delay = worst(hit.group(3), hit.group(4))
                if source[0].startswith("$gbuf$"):
                    clock_of[sink] = clock_name(source[0][len("$gbuf$"):])
                    continue
                edges[source].append((sink, delay, "net"))
                fanout[source] += 1
                continue
            hit = CELL.match(line)
            if hit:
                cell_type = hit.group(1)
                continue
            hit = INSTANCE.match(line)
            if hit:
                instance = unescape(hit.group(1))
                kind[instance] = cell_type
                continue
            hit = IOPATH.match(line)
            if hit:
                iopaths.append((instance, hit.group(1), hit.group(2), worst(hit.group(3), hit.group(4))))
                continue
            hit = SETUPHOLD.match(line)
            if hit:
                setup = max(float(v) for v in hit.group(3).split(":")) / 1000.0
                checks.append((instance, hit.group(1), hit.group(2), setup))
    return edges, fanout, clock_of, iopaths, checks, kind


def analyse(path, clock, period, count):
    edges, fanout, clock_of, iopaths, checks, kind = read_sdf(path)

    # start at clock-to-output arcs of the clock, propagate through the rest
    arrival = {}
    previous = {}
    for instance, source, sink, delay in iopaths:
        pin = (instance, source)
        if pin in clock_of:
            if clock_of[pin] == clock:
                out = (instance, sink)
                if delay > arrival.get(out, -1.0):
                    arrival[out] = delay
                    previous[out] = (pin, delay, "clk-to-q")
        else:
            edges[pin].append(((instance, sink), delay, "logic"))

    indegree = collections.Counter()
    for source, sinks in edges.items():
        for sink, _, _ in sinks:
            indegree[sink] += 1
    ready = [pin for pin in edges if indegree[pin] == 0]
    while ready:
        pin = ready.pop()
        for sink, delay, what in edges.get(pin, ()):
            if pin in arrival and arrival[pin] + delay > arrival.get(sink, -1.0):
                arrival[sink] = arrival[pin] + delay
                previous[sink] = (pin, delay, what)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    # a combinational loop leaves pins unordered, and their arrival unknown
    looped = [pin for pin in indegree if indegree[pin] > 0]
    if looped:
        raise SystemExit("endpoints: FAIL, %d pins on combinational loops, first %s/%s" % ((len(looped),) + looped[0]))

    ends = []
    for instance, data, clock_pin, setup in checks:
        pin = (instance, data)
        if clock_of.get((instance, clock_pin)) != clock or pin not in arrival:
            continue
        ends.append((period - arrival[pin] - setup, instance, data))
    ends.sort()
    return ends, arrival, previous, fanout, kind


def path_of(pin, previous):
    steps = []
    while pin in previous:
        source, delay, what = previous[pin]
        steps.append((source, pin, delay, what))
        if what == "clk-to-q":
            break
        pin = source
    return list(reversed(steps))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, default=20.0)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--paths", action="store_true", help="print each endpoint's path")
    args = parser.parse_args()

    ends, arrival, previous, fanout, kind = analyse(args.sdf, args.clock, args.period, args.count)
    if not ends:
        print("endpoints: FAIL, no endpoint of clock %s in %s" % (args.clock, args.sdf))
        return 1

    # one line per endpoint cell, worst first
    shown = set()
    rank = 0
    print("endpoints: %s, period %.3f ns, %d endpoints timed" % (args.clock, args.period, len(ends)))
    print("rank slack   arrival logic  wire   levels maxfan start -> endpoint")
    for slack, instance, data in ends:
        if instance in shown:
            continue
        shown.add(instance)
        rank += 1
        steps = path_of((instance, data), previous)
        logic = sum(d for _, _, d, w in steps if w != "net")
        wire = sum(d for _, _, d, w in steps if w == "net")
        levels = sum(1 for _, _, _, w in steps if w == "logic")
        maxfan = max((fanout[s] for s, _, _, w in steps if w == "net"), default=0)
        start = steps[0][0][0] if steps else "?"
        print("%4d %6.2f %7.2f %6.2f %6.2f %6d %6d %s -> %s.%s" % (
            rank, slack, arrival[(instance, data)], logic, wire, levels, maxfan, start, instance, data))
        if args.paths:
            for source, sink, delay, what in steps:
                extra = " fanout %d" % fanout[source] if what == "net" else ""
                print("       %-8s %5.2f %s/%s -> %s/%s%s" % (what, delay, source[0], source[1], sink[0], sink[1], extra))
        if rank >= args.count:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
