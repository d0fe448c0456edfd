#!/usr/bin/env python3
"""Byte shares of one group's backlogged aggregates in the Python model."""

import argparse
import importlib
import math
import random
import sys
from collections import deque

SHARD = 0
GROUP = 0
STREAM = 0
# The time base's phase in the first ready cycle, as the bench has it
TICK_OFFSET = 256


class Run:
    """One shard group driven as the bench drives it, with its buffer manager.

    A request waits for not_before and for req_ready, a grant is taken as
    soon as it is valid, and the buffer manager answers each taken grant with
    a HEAD (or EMPTY) that the block accepts at the next edge.
    """

    def __init__(self, model, members, lengths, gap, packets, trace=None):
        self.asfs = model
        self.model = model.Model(tick_offset=TICK_OFFSET)
        self.shard = self.model.shards[SHARD]
        self.members = members
        self.lengths = lengths
        self.gap = gap
        self.trace = trace
        self.cycle = 0
        self.count = {}
        self.updates = [deque(), deque()]
        self.requests = deque()
        self.bytes = {a: 0 for a in members}
        self.grants = {a: 0 for a in members}
        self.turns = {a: 0 for a in members}
        self.statuses = [0, 0, 0, 0]
        self.model.sweep_done(0)
        self.watch_credits()
        for a, length in zip(members, lengths):
            for flow in (0, 1):
                self.count[(a, flow)] = packets
                self.updates[flow].append(self.update_word(a, self.asfs.HEAD, length))

    def watch_credits(self):
        """Marks a decision that takes a round due, where the model has them."""
        shard = self.shard
        decide = shard.decide

        def marked(slot, cycle, now, end):
            due = getattr(shard, "round_due", None)
            slot.credited = bool(due and slot.aggregate is not None and due[slot.aggregate])
            return decide(slot, cycle, now, end)
        shard.decide = marked

    def update_word(self, a, op, length):
        return (((SHARD << 10) | a) << 17) | (op << 15) | ((length & 0x3FFF) << 1)

    def length(self, a):
        return self.lengths[self.members.index(a)]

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
        if grant["length"] != self.length(a):
            raise RuntimeError("grant of %d bytes for aggregate %d, head is %d"
                               % (grant["length"], a, self.length(a)))
        self.bytes[a] += grant["length"]
        self.grants[a] += 1
        if slot.new_turn or getattr(slot, "credited", False):
            self.turns[a] += 1
        self.count[(a, flow)] -= 1
        if self.count[(a, flow)] > 0:
            self.updates[flow].append(self.update_word(a, self.asfs.HEAD, self.length(a)))
        else:
            self.updates[flow].append(self.update_word(a, self.asfs.EMPTY, 0))

    def backlogged(self):
        return all(self.count[(a, flow)] > 0 for a in self.members for flow in (0, 1))

    def run(self, turns, limit=2000000):
        """Requests every gap cycles until every aggregate has begun `turns` turns."""
        self.settle()
        start = self.cycle
        self.next_request = start
        while min(self.turns.values()) < turns and self.cycle - start < limit:
            if not self.requests:
                self.send(64)
            self.step()
            if not self.backlogged():
                raise RuntimeError("an aggregate ran out of packets; raise --packets")
        self.requests.clear()
        for _ in range(40):
            self.step()
        return self.cycle - start

    def shares(self):
        mean = sum(self.bytes.values()) / len(self.members)
        return {a: 100.0 * self.bytes[a] / mean for a in self.members}


def load(model_dir):
    sys.path.insert(0, model_dir)
    return importlib.import_module("asfs_model")


def copies_for(sizes, gap, quantum, load):
    """Copies of the mix that bring its busiest aggregate down to `load` percent of its head rate.

    At equal bytes an aggregate takes quantum / n picks a round, and with
    requests every `gap` cycles a head comes back for every ceil(13 / gap)-th
    request, so two heads take at most 2 / ceil(13 / gap) of the requests.
    """
    picks = [quantum / n for n in sizes]
    share = max(picks) / sum(picks)
    most = 2.0 / -(-13 // gap)
    return max(1, math.ceil(share / (most * load / 100.0)))


def arrange(sizes, copies, order):
    if order == "grouped":
        return [n for n in sizes for _ in range(copies)]
    lengths = sizes * copies
    if order == "shuffled":
        random.Random(len(lengths)).shuffle(lengths)
    return lengths


def group_members(count, spacing):
    if spacing <= 0:
        spacing = max(1, 96 // count)
    return [GROUP * 96 + k * spacing for k in range(count)]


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
        due = "+" if getattr(shard, "round_due", [False] * len(shard.open_turn))[a] else " "
        fields.append("%s%s %5d%s %d %d" % ("T" if shard.open_turn[a] else ".", heads, shard.deficit[a], due,
                                          shard.rounds_owed[a], flight))
    return shard.current[GROUP], fields


def trace_line(run, cycle, state):
    """One cycle: the state before it, the pick in S1 and the decision in S4."""
    shard = run.shard
    base = GROUP * 96
    pointer, fields = state
    events = []
    picking = shard.pipeline.get(cycle - 2)
    if picking is not None and picking.kind == "req":
        if picking.aggregate is None:
            events.append("S1 none")
        elif picking.new_turn:
            search = [base + (pointer - base + 1 + i) % 96 for i in range(96)]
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


def trace_header(run):
    names = ["%-15s" % ("%d (%d B)" % (a - GROUP * 96, run.length(a))) for a in run.members]
    print("%6s %3s | %s | %s" % ("cycle", "cur", " | ".join(names), "events"))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default="model", help="folder holding asfs_model.py")
    parser.add_argument("--gaps", default="1,2,4,8", help="cycles between the group's requests")
    parser.add_argument("--mixes", default="64/700/1500", help="packet lengths, one aggregate each, ';' between mixes")
    parser.add_argument("--copies", default=None, help="aggregates of each length, instead of --load")
    parser.add_argument("--load", type=float, default=50.0,
                        help="percentage of its head rate that the busiest aggregate needs at equal bytes")
    parser.add_argument("--spacing", type=int, default=0,
                        help="distance between members in the group (0: spread evenly)")
    parser.add_argument("--turns", type=int, default=100,
                        help="credited rounds (new turns and rounds due) that every aggregate must reach")
    parser.add_argument("--packets", type=int, default=100000, help="packets queued in each flow")
    parser.add_argument("--order", default="interleaved", choices=["interleaved", "grouped", "shuffled"],
                        help="how the lengths follow each other in the group")
    parser.add_argument("--quantum", type=int, default=1500)
    parser.add_argument("--trace", default=None, help="FROM:TO cycles after the updates settle, one gap only")
    parser.add_argument("--bar", type=float, default=None, help="fail when a share is below this percentage")
    args = parser.parse_args(argv[1:])

    model = load(args.model)
    worst_all = None
    print("| gap | mix | aggregates | cycles | turns (least) | grants | NONE | shares % (least first) | min % |")
    print("|---|---|---|---|---|---|---|---|---|")
    for mix in args.mixes.split(";"):
        for gap in [int(x) for x in args.gaps.split(",")]:
            sizes = [int(x) for x in mix.split("/")]
            copies = int(args.copies) if args.copies else copies_for(sizes, gap, args.quantum, args.load)
            lengths = arrange(sizes, copies, args.order)
            members = group_members(len(lengths), args.spacing)
            window = None
            if args.trace:
                window = [int(x) for x in args.trace.split(":")]
            run = Run(model, members, lengths, gap, args.packets)
            run.shard.quantum[GROUP] = args.quantum
            if window:
                settled = {}

                def trace(r, c, state, settled=settled):
                    if "start" in settled and window[0] <= c - settled["start"] <= window[1]:
                        trace_line(r, c, state)
                run.trace = trace
                run.settle()
                settled["start"] = run.cycle
                trace_header(run)
            cycles = run.run(args.turns)
            shares = run.shares()
            ordered = sorted(shares.items(), key=lambda item: item[1])
            least = ordered[0][1]
            worst_all = least if worst_all is None else min(worst_all, least)
            text = ", ".join("%d (%d B) %.1f" % (a, run.length(a), s) for a, s in ordered)
            print("| %d | %s | %d | %d | %d | %d | %d | %s | %.1f |"
                  % (gap, mix, len(members), cycles, min(run.turns.values()),
                     sum(run.grants.values()), run.statuses[0], text, least))
    print("least share over all runs: %.1f%%" % worst_all)
    if args.bar is not None and worst_all < args.bar:
        print("FAIL: a share below %.1f%%" % args.bar)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
