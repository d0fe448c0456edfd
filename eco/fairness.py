#!/usr/bin/env python3
"""Byte shares of one group's backlogged aggregates in the Python model."""

import argparse
import importlib.util
import itertools
import math
import multiprocessing
import random
import sys
from collections import deque

SHARD = 0
GROUP = 0
STREAM = 0
# The time base's phase in the first ready cycle, as the bench has it
TICK_OFFSET = 256
HEAD_REUSE = 13

MIX_A = "64/700/1500"
MIX_B = "64/256/1024/1500"
MIX_C = "64/576/1300"


class Flow:
    """One flow's packets as the buffer manager holds them, repeated or given once."""

    def __init__(self, lengths, repeat):
        self.source = itertools.cycle(lengths) if repeat and lengths else iter(lengths)
        self.queue = deque()
        self.fill()

    def fill(self):
        while len(self.queue) < 2:
            length = next(self.source, None)
            if length is None:
                break
            self.queue.append(length)

    def arrive(self, lengths):
        self.queue.extend(lengths)


class Run:
    """One shard group driven as the bench drives it, with its buffer manager.

    A request waits for not_before and for req_ready, a grant is taken as
    soon as it is valid, and the buffer manager answers each taken grant with
    a HEAD (or EMPTY) that the block accepts at the next edge.
    """

    def __init__(self, model, members, flows, gap, quantum, once=(), trace=None):
        self.asfs = model
        self.model = model.Model(tick_offset=TICK_OFFSET)
        self.shard = self.model.shards[SHARD]
        self.shard.quantum[GROUP] = quantum
        self.members = members
        self.gap = gap
        self.trace = trace
        self.cycle = 0
        self.flows = {}
        self.updates = [deque(), deque()]
        self.requests = deque()
        self.bytes = {a: 0 for a in members}
        self.grants = {a: 0 for a in members}
        self.crossed = {a: 0 for a in members}
        self.new_turns = {a: 0 for a in members}
        self.log = []
        self.statuses = [0, 0, 0, 0]
        self.model.sweep_done(0)
        self.watch_pointer()
        for a, (lengths_l, lengths_c) in zip(members, flows):
            for flow, lengths in ((0, lengths_l), (1, lengths_c)):
                self.flows[(a, flow)] = Flow(lengths, a not in once)
                self.announce(a, flow)

    def watch_pointer(self):
        """Counts the pointer's crossings of each member: passes, new turns and an owed pick's circuits."""
        shard = self.shard
        pick = shard.pick
        size = self.asfs.GROUP_SIZE
        base = GROUP * size

        def watched(slot, cycle, end):
            pointer = shard.current[GROUP]
            pick(slot, cycle, end)
            if slot.group != GROUP or not slot.new_turn:
                return
            chosen = slot.aggregate
            # an owed pick of the released rule counts as one circuit
            if hasattr(shard, "rounds_owed"):
                circuits = int(shard.rounds_owed[chosen] > 0)
            else:
                circuits = slot.circuits
            for a in self.members:
                self.crossed[a] += circuits
            for i in range(size):
                a = base + (pointer - base + 1 + i) % size
                if a in self.crossed:
                    self.crossed[a] += 1
                if a == chosen:
                    break
            if chosen in self.new_turns:
                self.new_turns[chosen] += 1
        shard.pick = watched

    def update_word(self, a, op, length):
        return (((SHARD << 10) | a) << 17) | (op << 15) | ((length & 0x3FFF) << 1)

    def announce(self, a, flow):
        source = self.flows[(a, flow)]
        source.fill()
        if source.queue:
            self.updates[flow].append(self.update_word(a, self.asfs.HEAD, source.queue[0]))
            return True
        return False

    def arrive(self, a, flow, lengths):
        """Packets reach a flow; an empty flow announces its new head."""
        source = self.flows[(a, flow)]
        empty = not source.queue
        source.arrive(lengths)
        if empty:
            self.announce(a, flow)

    def send(self, count):
        for k in range(count):
            self.requests.append(((GROUP << 3) | (k % 8), self.next_request))
            self.next_request += self.gap

    def settle(self, limit=2000):
        for _ in range(limit):
            if not self.updates[0] and not self.updates[1]:
                break
            self.step()
        for _ in range(12):
            self.step()

    def step(self):
        model = self.model
        cycle = self.cycle
        winners = model.arbitrate(cycle)
        ready = model.ready(winners)
        valid = model.grant_valid(cycle)
        taken = [i for i in range(self.asfs.STREAMS) if valid >> i & 1]
        requests = []
        if self.requests and self.requests[0][1] <= cycle and ready >> STREAM & 1:
            channel, _ = self.requests.popleft()
            requests.append((STREAM, (SHARD << 5) | channel))
        updates = []
        for flow in (0, 1):
            if self.updates[flow]:
                updates.append((flow, self.updates[flow].popleft()))
        state = trace_state(self, cycle) if self.trace is not None else None
        grants = model.advance(cycle, winners, taken, requests, updates)
        if self.trace is not None:
            self.trace(self, cycle, state)
        for stream, (_, word, slot) in grants.items():
            self.answer(word, slot)
        self.cycle += 1

    def answer(self, word, slot):
        grant = self.asfs.decode_grant(word)
        self.statuses[grant["status"]] += 1
        if grant["status"] != self.asfs.GRANT:
            return
        a = grant["aggregate"] & 0x3FF
        flow = grant["flow"]
        source = self.flows[(a, flow)]
        if not source.queue or grant["length"] != source.queue[0]:
            raise RuntimeError("grant of %d bytes for aggregate %d flow %d, head is %s"
                               % (grant["length"], a, flow, list(source.queue)[:1]))
        source.queue.popleft()
        self.bytes[a] += grant["length"]
        self.grants[a] += 1
        self.log.append((self.cycle, a, grant["length"], slot.new_turn))
        if not self.announce(a, flow):
            self.updates[flow].append(self.update_word(a, self.asfs.EMPTY, 0))

    def run(self, rounds, warm=0, limit=4000000):
        """Requests every gap cycles until every member has been crossed `warm` and then `rounds` times.

        Bytes are counted from the first grant decided after the warm-up.
        """
        self.settle()
        self.next_request = self.cycle
        start = None
        while self.cycle < limit:
            if start is None and min(self.crossed.values()) >= warm:
                start = self.cycle
                self.crossed = {a: 0 for a in self.members}
                self.new_turns = {a: 0 for a in self.members}
                self.bytes = {a: 0 for a in self.members}
            if start is not None and min(self.crossed.values()) >= rounds:
                break
            if not self.requests:
                self.send(64)
            self.step()
        self.requests.clear()
        for _ in range(40):
            self.step()
        return self.cycle - start

    def shares(self, members=None):
        members = self.members if members is None else members
        mean = sum(self.bytes[a] for a in members) / len(members)
        return {a: 100.0 * self.bytes[a] / mean for a in members}


LOADED = {}


def load(path):
    """The model in folder `path`, one module a folder."""
    if path not in LOADED:
        spec = importlib.util.spec_from_file_location("asfs_model_%d" % len(LOADED), path + "/asfs_model.py")
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        LOADED[path] = module
    return LOADED[path]


def mean(values):
    return sum(values) / len(values)


def meets_condition(flows, gap):
    """At equal bytes, split equally between the two flows, no flow needs more than
    half of the requests that its head can serve, which is 1 / ceil(13 / gap)."""
    per_byte = [(1 / mean(l) + 1 / mean(c)) / 2 for l, c in flows]
    total = sum(per_byte)
    most = 1.0 / -(-HEAD_REUSE // gap)
    return all(1 / mean(lengths) / total <= most + 1e-12 for pair in flows for lengths in pair)


def within(case):
    """Whether a case meets the stated condition, with packets up to 2Q."""
    _, gap, quantum, flows = case
    longest = max(n for pair in flows for lengths in pair for n in lengths)
    return longest <= 2 * quantum and meets_condition(flows, gap)


def copies_for(sizes, gap, quantum, load_pct):
    """Copies of the mix that bring its busiest aggregate down to `load_pct` percent of its head rate.

    At equal bytes an aggregate takes quantum / n picks a round, and with
    requests every `gap` cycles a head comes back for every ceil(13 / gap)-th
    request, so two heads take at most 2 / ceil(13 / gap) of the requests.
    """
    picks = [quantum / n for n in sizes]
    share = max(picks) / sum(picks)
    most = 2.0 / -(-HEAD_REUSE // gap)
    return max(1, math.ceil(share / (most * load_pct / 100.0)))


def arrange(sizes, copies, order):
    if order == "grouped":
        return [n for n in sizes for _ in range(copies)]
    lengths = sizes * copies
    if order == "shuffled":
        random.Random(len(lengths)).shuffle(lengths)
    return lengths


def group_members(asfs, count, spacing=0):
    size = asfs.GROUP_SIZE
    if spacing <= 0:
        spacing = max(1, size // count)
    return [GROUP * size + k * spacing for k in range(count)]


def trace_state(run, cycle):
    """The group's state as the flip-flops hold it in this cycle."""
    shard = run.shard
    pipe = shard.pipeline
    fields = []
    for a in run.members:
        heads = "".join("LC"[f] if shard.head_known[f][a] or shard.head_early[f][a] > 0 else "-"
                        for f in (0, 1))
        flight = sum(1 for d in (1, 2, 3) if pipe.get(cycle - 2 - d) is not None
                     and pipe[cycle - 2 - d].aggregate == a)
        if hasattr(shard, "rounds_owed"):
            due = "+" if getattr(shard, "round_due", [False] * len(shard.open_turn))[a] else " "
            rounds = "%s%d" % (due, shard.rounds_owed[a])
        else:
            rounds = "%2s" % ("f" if shard.fresh[a] else shard.rounds[a])
        fields.append("%s%s %5d %s %d" % ("T" if shard.open_turn[a] else ".", heads, shard.deficit[a],
                                         rounds, flight))
    return shard.current[GROUP], fields


def trace_line(run, cycle, state):
    """One cycle: the state before it, the pick in S1 and the decision in S4."""
    shard = run.shard
    size = run.asfs.GROUP_SIZE
    base = GROUP * size
    pointer, fields = state
    events = []
    picking = shard.pipeline.get(cycle - 2)
    if picking is not None and picking.kind == "req":
        if picking.aggregate is None:
            events.append("S1 none")
        elif picking.new_turn:
            search = [base + (pointer - base + 1 + i) % size for i in range(size)]
            passed = [a - base for a in search[:search.index(picking.aggregate)] if a in run.members]
            events.append("S1 new %d%s" % (picking.aggregate - base,
                                           " passing " + ",".join(map(str, passed)) if passed else ""))
        else:
            events.append("S1 resume %d" % (picking.aggregate - base))
    deciding = shard.pipeline.get(cycle - 5)
    if deciding is not None and deciding.kind == "req" and deciding.aggregate is not None:
        grant = run.asfs.decode_grant(deciding.word)
        events.append("S4 %d %dB" % (deciding.aggregate - base, grant["length"]))
    print("%6d %3d | %s | %s" % (cycle, pointer - base, " | ".join(fields), "; ".join(events)))


def uniform(length):
    return ([length], [length])


# cases of the review, with the figures given there
REVIEW = [
    ("F1, every cycle, 10 x 1500 B and 10 x 3000 B", 1, 1500, [uniform(1500)] * 10 + [uniform(3000)] * 10),
    ("F1, every 2nd cycle, 6 x 1500 B and 6 x 3000 B", 2, 1500, [uniform(1500)] * 6 + [uniform(3000)] * 6),
    ("F1, every 8th cycle, 1600 B and 7 x (L 1600 B, C 3000 B)", 8, 1500,
     [uniform(1600)] + [([1600], [3000])] * 7),
    ("F2, every 4th cycle, 150 B and 7 x 160 B", 4, 1500, [uniform(150)] + [uniform(160)] * 7),
    ("F3, every 8th cycle, 1500 B at the pointer and 3000 B", 8, 1500, [uniform(1500), uniform(3000)]),
    ("F5, every 8th cycle, 7500 B (5Q) and 3 x 1500 B", 8, 1500, [uniform(7500)] + [uniform(1500)] * 3),
    ("F5, every cycle, 3750 B (2.5Q) and 12 x 1500 B", 1, 1500, [uniform(3750)] + [uniform(1500)] * 12),
]


def spacing_cases(mixes, gaps, load_pct, quantum, order="interleaved", label=""):
    cases = []
    for mix in mixes:
        sizes = [int(x) for x in mix.split("/")]
        for gap in gaps:
            copies = copies_for(sizes, gap, quantum, load_pct)
            lengths = arrange(sizes, copies, order)
            name = "%s%s, every %d, %d aggregates" % (label, mix, gap, len(lengths))
            cases.append((name, gap, quantum, [uniform(n) for n in lengths]))
    return cases


def random_cases(count, seed):
    """Groups that meet the condition, with lengths from 64 bytes to 2Q, every spacing and kind in turn."""
    rng = random.Random(seed)
    kinds = ["fixed", "small", "big", "mixed"]
    cases = []
    while len(cases) < count:
        gap = [1, 2, 4, 8][len(cases) % 4]
        kind = kinds[len(cases) // 4 % 4]
        least = -(-HEAD_REUSE // gap)
        while True:
            quantum = rng.choice([1024, 1500, 3000])
            top = min(2 * quantum, 16383)
            size = rng.randint(least, 3 * least + 8)
            flows = []
            for _ in range(size):
                if kind == "fixed":
                    pair = ([rng.randint(64, top)], [rng.randint(64, top)])
                elif kind == "small":
                    pair = ([rng.randint(64, 400)], [rng.randint(64, 400)])
                elif kind == "big":
                    pair = ([rng.randint(quantum, top)], [rng.randint(quantum, top)])
                else:
                    pair = tuple([rng.randint(64, top) for _ in range(rng.randint(1, 5))] for _ in range(2))
                flows.append(pair)
            if meets_condition(flows, gap):
                break
        cases.append(("random %d, every %d, %s, Q %d, %d aggregates" % (len(cases), gap, kind, quantum, size),
                      gap, quantum, flows))
    return cases


def measure(job):
    """Least share of one case on one model."""
    path, (name, gap, quantum, flows), rounds, warm = job
    asfs = load(path)
    members = group_members(asfs, len(flows))
    run = Run(asfs, members, flows, gap, quantum)
    cycles = run.run(rounds, warm)
    shares = run.shares()
    least = min(shares.values())
    return {"least": least, "most": max(shares.values()), "cycles": cycles,
            "first": shares[members[0]], "none": run.statuses[0],
            "turns": min(run.new_turns.values()), "crossed": min(run.crossed.values())}


def idle_return(path):
    """F4: X empties during its own turn, and packets reach both of its flows 10,000 cycles later."""
    asfs = load(path)
    members = group_members(asfs, 3)
    x = members[0]
    flows = [([100], []), uniform(1500), uniform(1500)]
    run = Run(asfs, members, flows, 8, 1500, once={x})
    run.settle()
    start = run.cycle
    run.next_request = start
    arrival = start + 10000
    while run.cycle < arrival + 400:
        if run.cycle == arrival:
            for flow in (0, 1):
                run.arrive(x, flow, [1500] * 4)
        if not run.requests:
            run.send(64)
        run.step()
    # X's first turn after the return: its grants up to its next new turn
    grants = [entry for entry in run.log if entry[0] >= arrival and entry[1] == x]
    turn = grants[:1] + list(itertools.takewhile(lambda entry: not entry[3], grants[1:]))
    others = sum(1 for entry in run.log if arrival <= entry[0] < grants[0][0] and entry[1] != x)
    return {"bytes": sum(entry[2] for entry in turn), "grants": len(turn), "others_first": others,
            "new_turn": grants[0][3]}


def run_jobs(jobs, workers):
    if workers <= 1:
        return [measure(job) for job in jobs]
    with multiprocessing.Pool(workers) as pool:
        return pool.map(measure, jobs, chunksize=1)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", action="append", default=[],
                        help="NAME=FOLDER holding asfs_model.py; repeat for a column each")
    parser.add_argument("--set", action="append", default=[],
                        choices=["spacing", "other", "review", "idle", "random", "custom"],
                        help="case sets to run; repeat")
    parser.add_argument("--gaps", default="1,2,4,8", help="cycles between the group's requests")
    parser.add_argument("--mixes", default=MIX_A, help="custom set: packet lengths, ';' between mixes")
    parser.add_argument("--copies", type=int, default=0, help="custom set: aggregates of each length")
    parser.add_argument("--load", type=float, default=50.0,
                        help="custom set: percentage of its head rate that the busiest aggregate needs")
    parser.add_argument("--quantum", type=int, default=1500)
    parser.add_argument("--rounds", type=int, default=100,
                        help="crossings by the pointer that every aggregate must reach")
    parser.add_argument("--warm", type=int, default=20,
                        help="crossings of every aggregate before the bytes are counted")
    parser.add_argument("--random", type=int, default=200, help="random groups that meet the condition")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--trace", default=None, help="FROM:TO cycles after the updates settle, custom set, one gap")
    parser.add_argument("--bar", type=float, default=None,
                        help="fail when a share within the condition is below this percentage on the last model")
    args = parser.parse_args(argv[1:])

    models = []
    for item in args.model or ["model=model"]:
        name, _, path = item.partition("=")
        models.append((name, path or name))
    gaps = [int(x) for x in args.gaps.split(",")]
    mixes = args.mixes.split(";")

    sets = []
    for kind in args.set or ["custom"]:
        if kind == "spacing":
            sets.append(("Half head load", spacing_cases([MIX_A, MIX_B, MIX_C], gaps, 50.0, 1500)))
        elif kind == "other":
            cases = [("bench configuration, " + MIX_A + ", every 4, 6 aggregates", 4, 1500,
                      [uniform(n) for n in [64, 700, 1500] * 2])]
            cases += spacing_cases([MIX_A, MIX_B, MIX_C], gaps, 50.0, 1500, "grouped", "grouped, ")
            cases += spacing_cases([MIX_A, MIX_B, MIX_C], gaps, 50.0, 1500, "shuffled", "shuffled, ")
            cases += spacing_cases([MIX_A, MIX_B], gaps, 50.0, 1024, label="Q 1024, ")
            cases += spacing_cases([MIX_A, MIX_B], gaps, 50.0, 3000, label="Q 3000, ")
            cases += spacing_cases(["64/1500/3000"], gaps, 50.0, 1500)
            cases += spacing_cases(["64/1500/6000"], gaps, 50.0, 1500)
            cases += spacing_cases([MIX_A, MIX_B, MIX_C], gaps, 88.0, 1500, label="88% head load, ")
            sets.append(("Other cases", cases))
        elif kind == "review":
            sets.append(("Review cases", REVIEW))
        elif kind == "random":
            sets.append(("Random groups that meet the condition", random_cases(args.random, args.seed)))
        elif kind == "custom":
            cases = []
            for mix in mixes:
                sizes = [int(x) for x in mix.split("/")]
                for gap in gaps:
                    copies = args.copies or copies_for(sizes, gap, args.quantum, args.load)
                    lengths = arrange(sizes, copies, "interleaved")
                    cases.append(("%s, every %d, %d aggregates" % (mix, gap, len(lengths)), gap, args.quantum,
                                  [uniform(n) for n in lengths]))
            sets.append(("Cases", cases))
        elif kind == "idle":
            print("F4: X empties in its own turn; packets reach both of its flows 10,000 cycles later")
            print("| model | X's first grant | grants to others before it | bytes of X's first turn |")
            print("|---|---|---|---|")
            for name, path in models:
                result = idle_return(path)
                print("| %s | %s | %d | %d in %d grants |" % (name, "new turn" if result["new_turn"] else "resume",
                                                             result["others_first"], result["bytes"],
                                                             result["grants"]))

    if args.trace:
        window = [int(x) for x in args.trace.split(":")]
        name, path = models[-1]
        asfs = load(path)
        sizes = [int(x) for x in mixes[0].split("/")]
        copies = args.copies or copies_for(sizes, gaps[0], args.quantum, args.load)
        lengths = arrange(sizes, copies, "interleaved")
        members = group_members(asfs, len(lengths))
        settled = {}

        def trace(run, cycle, state):
            if "start" in settled and window[0] <= cycle - settled["start"] <= window[1]:
                trace_line(run, cycle, state)
        run = Run(asfs, members, [uniform(n) for n in lengths], gaps[0], args.quantum, trace=trace)
        run.settle()
        settled["start"] = run.cycle
        names = ["%-15s" % ("%d (%d B)" % (a - members[0], n)) for a, n in zip(members, lengths)]
        print("%6s %3s | %s | %s" % ("cycle", "cur", " | ".join(names), "events"))
        run.run(args.rounds, args.warm)
        return 0

    failed = False
    for title, cases in sets:
        jobs = [(path, case, args.rounds, args.warm) for case in cases for _, path in models]
        results = run_jobs(jobs, args.jobs)
        print()
        print("%s: least share of the mean bytes, %% (%d cases; the first aggregate's share where the "
              "condition is not met)" % (title, len(cases)))
        print("| case | condition | %s | cycles | fewest new turns |" % " | ".join(name for name, _ in models))
        print("|---|---|%s---|---|" % ("---|" * len(models)))
        worst = [None] * len(models)
        below = [0] * len(models)
        for index, case in enumerate(cases):
            row = results[index * len(models):(index + 1) * len(models)]
            met = within(case)
            if met:
                for k, result in enumerate(row):
                    worst[k] = result["least"] if worst[k] is None else min(worst[k], result["least"])
                    below[k] += result["least"] < 95.0
                cells = ["%.1f" % r["least"] for r in row]
            else:
                cells = ["%.1f (first %.1f)" % (r["least"], r["first"]) for r in row]
            print("| %s | %s | %s | %d | %d |" % (case[0], "met" if met else "not met", " | ".join(cells),
                                                  row[-1]["cycles"], row[-1]["turns"]))
        if worst[0] is not None:
            print("| least where met | | %s | | |" % " | ".join("%.1f" % w for w in worst))
            print("| below 95%% where met | | %s | | |" % " | ".join(str(b) for b in below))
            if args.bar is not None and worst[-1] < args.bar:
                print("FAIL: %s: a share below %.1f%% on %s" % (title, args.bar, models[-1][0]))
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
