#!/usr/bin/env python3
"""Replay a testbench trace (+trace) through the reference model; nonzero exit on a mismatch."""

import sys
from collections import defaultdict

from asfs_model import (Model, STREAMS, decode_grant, PLL_CONTROL_DEFAULT,
                        TICK_DEFAULT, QUANTUM_DEFAULT, RATE_BLOCK_DEFAULT, DEFAULT_CONFIG)

SWEEP_MIN = 256
SWEEP_MAX = 400
RESYNC_RISE = 4
# core_rst_n reaches the port logic at the first edge after it falls
PORT_RESET_EDGES = 1
MAX_REPORTS = 20

# The ports do not show the phase of the time base. The sweep takes 256
# cycles after the reset, so the time value has advanced by at least that
# much when the block first takes a request; the tests avoid outcomes that
# depend on the rest of the phase.
TICK_OFFSET = 256


def lock_resets(events):
    """Cycles where upd_resync rose with core_rst_n high (a reset through lock), and the cycles before."""
    resync = 0
    core_low_until = -1
    resets = set()
    grace = set()
    for cycle in sorted(events):
        for kind, args in events[cycle]:
            if kind == "CORE":
                core_low_until = cycle + RESYNC_RISE
            elif kind == "RDY":
                level = int(args[2])
                if level and not resync and cycle > core_low_until:
                    resets.add(cycle)
                    grace.update(range(cycle - RESYNC_RISE + 1, cycle))
                resync = level
    return resets, grace


# Trace lines are "TR <cycle> <kind> <fields>", where a cycle is counted in
# rising edges of clk_east and names the edge that ends it. Values are hex.
#
# | kind | fields | meaning |
# |------|--------|---------|
# | RDY  | req_ready mask, upd_ready mask, upd_resync | sampled at the edge, printed on change |
# | GV   | gnt_valid mask | sampled at the edge, printed on change |
# | GR   | gnt_ready mask | driven in the cycle, printed on change |
# | REQ  | stream, channel | request accepted at the edge |
# | UPD  | stream, update word | update accepted at the edge |
# | GNT  | stream, grant word | grant taken at the edge |
# | EXP  | stream, grant word | the testbench model's expected grant |
# | CMP  | 0 or 1 | the testbench compares against its model from here |
# | RTX  | six words, ring edge | ring packet taken by the block after this edge, and the ring_clk edge that took its last word |
# | RRX  | six words | ring packet received after this edge |
# | CORE, RING, REF | level | reset port changed after this edge |
# | RING | 0, ring edge | ring_rst_n fell, after this ring_clk edge |
# | CAL  | count | rate-block count of every shard in the first ready cycle after a core reset |
# | STOP | | the core clock stopped after this edge, and the core domain is in reset from here |
# | END  | | last edge of the run |
def parse(path):
    events = defaultdict(list)
    rate_block_start = None
    end = None
    with open(path) as log:
        for line in log:
            fields = line.split()
            if len(fields) < 3 or fields[0] != "TR":
                continue
            cycle = int(fields[1])
            kind = fields[2]
            args = fields[3:]
            if kind == "CAL":
                rate_block_start = int(args[0])
            elif kind == "END":
                end = cycle
            else:
                events[cycle].append((kind, args))
    return events, rate_block_start, end


class Replay:
    def __init__(self, events, rate_block_start, end):
        self.model = Model(tick_offset=TICK_OFFSET, rate_block_start=rate_block_start)
        self.events = events
        self.end = end
        self.errors = []
        self.ready_seen = 0
        self.update_ready_seen = 0
        self.resync_seen = 0
        self.valid_seen = 0
        self.grant_ready = 0
        self.core_low = False
        self.reset_at = None
        self.release_at = None
        self.waiting_first_ready = True
        self.grants = 0
        self.requests = 0
        self.ring_checked = 0
        self.latency = []
        self.accepted = [[] for _ in range(STREAMS)]
        self.grace_until = -1
        self.port_reset_at = None
        self.model_errors = []
        self.compare_bench = "--models" in sys.argv
        self.bench_comparing = False
        self.grace_transfers = 0
        self.void_transfers = 0
        self.steals = 0
        self.sweeps = []
        self.check_sweep_length = True
        self.lock_resets, self.lock_grace = lock_resets(events)

    def error(self, cycle, text):
        self.errors.append("cycle %d: %s" % (cycle, text))

    def core_reset(self, reset_at):
        self.model.core_reset()
        self.reset_at = reset_at
        self.waiting_first_ready = True
        for queue in self.accepted:
            queue.clear()

    def ring_reset(self, reset_edge=None):
        model = self.model
        model.ring_drop(reset_edge)
        model.pll_control = PLL_CONTROL_DEFAULT
        model.tick_period = TICK_DEFAULT
        for shard in model.shards:
            shard.quantum = [QUANTUM_DEFAULT] * 4
            shard.rate_block_period = RATE_BLOCK_DEFAULT
            shard.default_config = DEFAULT_CONFIG
            shard.inject = 0
            shard.sticky = 0

    def run(self):
        model = self.model
        last = self.end
        for cycle in range(0, last + 1):
            lines = self.events.get(cycle, [])
            requests = []
            updates = []
            grants = {}
            bench_expected = {}
            for kind, args in lines:
                if kind == "RDY":
                    self.ready_seen = int(args[0], 16)
                    self.update_ready_seen = int(args[1], 16)
                    self.resync_seen = int(args[2])
                elif kind == "GV":
                    self.valid_seen = int(args[0], 16)
                elif kind == "GR":
                    self.grant_ready = int(args[0], 16)
                elif kind == "REQ":
                    requests.append((int(args[0]), int(args[1], 16)))
                elif kind == "UPD":
                    updates.append((int(args[0]), int(args[1], 16)))
                elif kind == "GNT":
                    grants[int(args[0])] = int(args[1], 16)
                elif kind == "EXP":
                    bench_expected[int(args[0])] = int(args[1], 16)
                elif kind == "CMP":
                    self.bench_comparing = args[0] == "1"

            # A reset through lock shows first as upd_resync. The cycles just
            # before it are not compared, because the reset reached the core
            # up to three cycles before upd_resync rose.
            if cycle in self.lock_resets and model.active:
                self.core_reset(cycle)
                self.grace_until = cycle
            if cycle in self.lock_grace and model.active:
                self.grace_until = max(self.grace_until, cycle)

            if not model.active and self.waiting_first_ready and self.ready_seen and not self.core_low:
                if self.release_at is not None:
                    sweep = cycle - self.release_at
                    if sweep < SWEEP_MIN or (self.check_sweep_length and self.sweeps and sweep > SWEEP_MAX):
                        self.error(cycle, "sweep took %d cycles after core_rst_n rose" % sweep)
                    self.sweeps.append(sweep)
                model.sweep_done(cycle)
                self.waiting_first_ready = False
                self.release_at = None

            winners = model.arbitrate(cycle)
            ready = model.ready(winners)
            if ready != self.ready_seen and model.active:
                for stream in range(STREAMS):
                    bit = 1 << stream
                    slot = model.slots[stream]
                    if ready & bit and not self.ready_seen & bit and slot is not None:
                        shard = slot >> 5
                        access = model.unplaced_access(shard)
                        if access is not None and access.sent < cycle:
                            model.place(shard, cycle, access)
                            self.steals += 1
                winners = model.arbitrate(cycle)
                ready = model.ready(winners)
            valid = model.grant_valid(cycle)
            taken = [i for i in range(STREAMS) if valid >> i & 1 and self.grant_ready >> i & 1]
            # edges after core_rst_n fell and before the reset reaches the ports
            void = self.port_reset_at is not None and cycle <= self.port_reset_at
            if void:
                self.void_transfers += len(requests) + len(grants) + len(updates)

            if cycle <= self.grace_until:
                self.grace_transfers += len(requests) + len(grants) + len(updates)
                requests = []
                updates = []
                grants = {}
                taken = []
            else:
                if ready != self.ready_seen:
                    self.error(cycle, "req_ready %x, model %x" % (self.ready_seen, ready))
                if valid != self.valid_seen:
                    self.error(cycle, "gnt_valid %x, model %x" % (self.valid_seen, valid))
                if not model.active:
                    if self.update_ready_seen:
                        self.error(cycle, "upd_ready %x while the core is in reset or sweeping"
                                   % self.update_ready_seen)
                    if self.reset_at is not None and cycle > self.reset_at + RESYNC_RISE \
                            and not self.resync_seen:
                        self.error(cycle, "upd_resync low while the core is in reset or sweeping")
                elif self.resync_seen and cycle > model.first_ready + 1:
                    self.error(cycle, "upd_resync high after the sweep")
                for stream, channel in requests:
                    if not ready >> stream & 1:
                        self.error(cycle, "request accepted on stream %d with the model's ready low" % stream)
                if not model.active:
                    for flow, _ in updates:
                        self.error(cycle, "update accepted on stream %d while the core is in reset" % flow)
                    updates = []
                    requests = []

            expected = model.advance(cycle, winners, taken, requests, updates)
            for stream, channel in requests:
                self.accepted[stream].append(cycle)
                self.requests += 1
            for stream in range(STREAMS):
                want = expected.get(stream)
                if not self.compare_bench or not self.bench_comparing or cycle <= self.grace_until or void:
                    continue
                if want is not None and bench_expected.get(stream) != want[1]:
                    self.model_errors.append("cycle %d: stream %d testbench model %s, reference model %s"
                                             % (cycle, stream, bench_expected.get(stream), decode_grant(want[1])))
                elif want is None and stream in bench_expected:
                    self.model_errors.append("cycle %d: stream %d testbench model expects a grant, reference none"
                                             % (cycle, stream))
            for stream in range(STREAMS):
                got = grants.get(stream)
                want = expected.get(stream)
                if want is None and got is None:
                    continue
                if want is None:
                    self.error(cycle, "unexpected grant on stream %d: %010x" % (stream, got))
                    continue
                if got is None:
                    self.error(cycle, "grant on stream %d not taken: model %010x" % (stream, want[1]))
                    continue
                if void:
                    continue
                if self.accepted[stream]:
                    self.latency.append(cycle - self.accepted[stream].pop(0))
                self.grants += 1
                if got != want[1]:
                    self.error(cycle, "stream %d grant %s, model %s" % (stream, decode_grant(got),
                                                                       decode_grant(want[1])))

            if void and cycle == self.port_reset_at:
                self.core_reset(self.reset_at)
                self.port_reset_at = None

            for kind, args in lines:
                if kind == "CORE":
                    if args[0] == "0":
                        self.core_low = True
                        self.reset_at = cycle
                        self.port_reset_at = cycle + PORT_RESET_EDGES
                    else:
                        self.core_low = False
                        self.release_at = cycle
                        self.waiting_first_ready = True
                elif kind == "REF" and args[0] == "0":
                    self.check_sweep_length = False
                elif kind == "STOP" and model.active:
                    # no core edge shows this reset
                    self.core_reset(cycle)
                elif kind == "RING" and args[0] == "0":
                    self.ring_reset(int(args[1]) if len(args) > 1 else None)
                elif kind == "RTX":
                    model.ring_sent([int(word, 16) for word in args[:6]], cycle,
                                    int(args[6]) if len(args) > 6 else None)
                elif kind == "RRX":
                    self.ring_checked += 1
                    for text in model.ring_received([int(word, 16) for word in args], cycle):
                        self.error(cycle, text)
            if len(self.errors) > MAX_REPORTS and not self.compare_bench:
                break

    def report(self):
        for text in self.errors[:MAX_REPORTS]:
            print("MISMATCH " + text)
        for text in self.model_errors[:MAX_REPORTS]:
            print("MODELS DIFFER " + text)
        if self.compare_bench:
            print("replay: %d differences between the testbench model and the reference model"
                  % len(self.model_errors))
        worst = max(self.latency) if self.latency else 0
        print("replay: %d requests, %d grants, %d ring responses, %d slots taken by ring accesses, "
              "latency max %d (gnt_ready low included), sweeps %s, %d void transfers before a core reset reached "
              "the ports, %d transfers before a reset through lock not compared, %d mismatches"
              % (self.requests, self.grants, self.ring_checked, self.steals, worst, self.sweeps,
                 self.void_transfers, self.grace_transfers, len(self.errors)))
        return 1 if self.errors or self.model_errors else 0


def main(argv):
    if len(argv) < 2:
        print("usage: replay.py LOG [--models]  (--models also compares the testbench's own model)")
        return 2
    events, calibration, end = parse(argv[1])
    if end is None:
        print("replay: no END line, the trace is incomplete")
        return 1
    if not events:
        print("replay: no trace lines")
        return 1
    replay = Replay(events, calibration, end)
    replay.run()
    return replay.report()


if __name__ == "__main__":
    sys.exit(main(sys.argv))
