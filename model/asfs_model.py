"""Cycle-level reference model of brocket-asfs, as seen at its ports."""

from collections import deque

SHARDS = 8
STREAMS = 4
AGGREGATES = 384
GROUPS = 4
GROUP_SIZE = AGGREGATES // GROUPS
CREDITS = 16
PIPELINE_TO_PORT = 10

NONE = 0
GRANT = 1
RATE = 2

HEAD = 1
EMPTY = 2

TOKEN = 0
DEFICIT = 1
HEAD_L = 2
HEAD_C = 3
CONFIG = 4

RESPONSE_OK = 0
RESPONSE_RETRY = 1
RESPONSE_ERROR = 2

TABLE_WORDS = {1: AGGREGATES, 2: AGGREGATES // 2, 3: AGGREGATES // 4,
               4: AGGREGATES // 4, 5: AGGREGATES}

PLL_CONTROL_DEFAULT = 9 | (4 << 6) | (1 << 9)
TICK_DEFAULT = 16
QUANTUM_DEFAULT = 1500
RATE_BLOCK_DEFAULT = 2048
SWEEP_CYCLES = 256
# rounds count: 3 owed down to 3 due
ROUNDS_OWED = 3
ROUNDS_DUE = -3

# ring edges from one node taking a packet's last word to the next node
# taking it, on an otherwise idle ring
RING_HOP = 7


def parity(value):
    return bin(value).count("1") & 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat15(value):
    return max(-16384, min(16383, value))


def sat16(value):
    return max(-32768, min(32767, value))


def config_word(rate, burst, weight_l, weight_c):
    word = (rate & 0xFFFF) | ((burst & 0x7FFFFF) << 16)
    word |= (weight_l & 0xF) << 39
    word |= (weight_c & 0xF) << 43
    return word | (parity(word) << 63)


def echo(data):
    word = data & ((1 << 63) - 1)
    return word | (parity(word) << 63)


def config_fields(word):
    return (word & 0xFFFF, (word >> 16) & 0x7FFFFF,
            (word >> 39) & 0xF, (word >> 43) & 0xF)


DEFAULT_CONFIG = config_word(0xFFFF, 0x7FFFFF, 0, 0)


def grant_word(channel, aggregate, flow, length, status, parity_error):
    word = (channel & 0xFF) << 32
    word |= (aggregate & 0x1FFF) << 19
    word |= (flow & 1) << 18
    word |= (length & 0x3FFF) << 4
    word |= (status & 3) << 2
    word |= (parity_error & 1) << 1
    return word


def decode_grant(word):
    return {
        "channel": (word >> 32) & 0xFF,
        "aggregate": (word >> 19) & 0x1FFF,
        "flow": (word >> 18) & 1,
        "length": (word >> 4) & 0x3FFF,
        "status": (word >> 2) & 3,
        "parity_error": (word >> 1) & 1,
    }


class Slot:
    """One pipeline slot of a shard: a request or a ring table access."""

    def __init__(self, dispatch, kind, stream=0, channel=0, access=None):
        self.dispatch = dispatch
        self.kind = kind
        self.stream = stream
        self.channel = channel
        self.group = (channel >> 3) & 3
        self.access = access
        self.aggregate = None
        self.new_turn = False
        self.circuits = 0
        self.config = None
        self.config_error = False
        self.head_length = [0, 0]
        self.head_error = [False, False]
        self.writes = set()
        self.word = None


def ring_place(shard):
    """Place of a shard on the ring, counted from the top node."""
    return shard + 1 if shard < 4 else 12 - shard


class RingAccess:
    """A ring packet as the master sent it, and what the model expects back."""

    def __init__(self, words, sent, taken_edge=None):
        self.words = list(words)
        self.sent = sent
        self.taken_edge = taken_edge
        header = words[0]
        self.response_bit = (header >> 15) & 1
        self.write = (header >> 14) & 1
        self.node = (header >> 8) & 0xF
        self.space = (header >> 4) & 0xF
        self.address = words[1]
        self.data = (words[2] << 48) | (words[3] << 32) | (words[4] << 16) | words[5]
        self.status = None
        self.value = None
        self.mask = (1 << 64) - 1
        self.placed = False
        self.table = self.node >= 1 and self.node <= SHARDS and self.space != 0

    def response(self):
        if self.response_bit or self.node > SHARDS:
            return list(self.words)
        header = (1 << 15) | (self.write << 14) | (self.status << 12)
        header |= (self.node << 8) | (self.space << 4)
        value = self.value if self.value is not None else 0
        return [header, self.address, (value >> 48) & 0xFFFF, (value >> 32) & 0xFFFF,
                (value >> 16) & 0xFFFF, value & 0xFFFF]


class Shard:
    def __init__(self, index):
        self.index = index
        self.quantum = [QUANTUM_DEFAULT] * GROUPS
        self.rate_block_period = RATE_BLOCK_DEFAULT
        self.default_config = DEFAULT_CONFIG
        self.inject = 0
        self.sticky = 0
        self.sweep()

    # table sweep after a core reset
    def sweep(self):
        self.tokens = [0] * AGGREGATES
        self.last = [0] * AGGREGATES
        self.deficit = [0] * AGGREGATES
        self.flow_deficit = [0] * AGGREGATES
        self.config = [self.default_config] * AGGREGATES
        self.length = [[0] * AGGREGATES, [0] * AGGREGATES]
        self.bad_token = [False] * AGGREGATES
        self.bad_deficit = [False] * (AGGREGATES // 2)
        self.bad_config = [False] * AGGREGATES
        self.bad_head = [[False] * AGGREGATES, [False] * AGGREGATES]
        self.head_known = [[False] * AGGREGATES, [False] * AGGREGATES]
        self.rate_blocked = [False] * AGGREGATES
        self.open_turn = [False] * AGGREGATES
        self.rounds = [0] * AGGREGATES
        self.fresh = [False] * AGGREGATES
        self.empty = [[True] * AGGREGATES, [True] * AGGREGATES]
        self.current = [g * GROUP_SIZE for g in range(GROUPS)]
        self.resume_from = [g * GROUP_SIZE for g in range(GROUPS)]
        # a pending inject bit takes the sweep's first write, row 0
        self.bad_token[0] = self.consume_inject(TOKEN)
        self.bad_deficit[0] = self.consume_inject(DEFICIT)
        self.bad_head[0][0] = self.consume_inject(HEAD_L)
        self.bad_head[1][0] = self.consume_inject(HEAD_C)
        self.bad_config[0] = self.consume_inject(CONFIG)
        self.clear_pipeline()

    def clear_pipeline(self):
        self.pipeline = {}
        self.head_writes = {}
        self.head_known_events = {}
        self.head_early = [[0] * AGGREGATES, [0] * AGGREGATES]
        self.early_events = {}
        self.lower_next = {}

    def consume_inject(self, table):
        bit = 1 << table
        if self.inject & bit:
            self.inject &= ~bit
            return True
        return False

    # updates from the top, accepted at edge `edge`
    def update(self, edge, flow, aggregate, op, length):
        if aggregate >= AGGREGATES or op not in (HEAD, EMPTY):
            return
        if op == HEAD:
            self.head_writes.setdefault(edge + 3, []).append((flow, aggregate, length))
            # the picker counts the head in the cycles after edges k+3 and k+4
            self.early_events.setdefault(edge + 4, []).append((flow, aggregate, 1))
            self.early_events.setdefault(edge + 6, []).append((flow, aggregate, -1))
        self.head_known_events.setdefault(edge + 5, []).append((flow, aggregate, op == HEAD))

    def older(self, slot, distance_low, distance_high):
        for distance in range(distance_low, distance_high + 1):
            other = self.pipeline.get(slot.dispatch - distance)
            if other is not None:
                yield other

    def forwarded(self, slot, name):
        return any(name in other.writes for other in self.older(slot, 1, 4))

    # pick, S1
    def pick(self, slot, cycle, end):
        group = slot.group
        base = group * GROUP_SIZE
        inflight = {}
        for other in self.older(slot, 1, 3):
            if other.kind == "req" and other.aggregate is not None:
                inflight[other.aggregate] = inflight.get(other.aggregate, 0) + 1

        def heads_free(a):
            heads = sum(int(self.head_known[f][a] or self.head_early[f][a] > 0) for f in (0, 1))
            return heads > inflight.get(a, 0) and not self.rate_blocked[a]

        pointer = self.current[group]
        offset = pointer - base
        chosen = None
        mode = None
        resume_offset = self.resume_from[group] - base
        for i in range(GROUP_SIZE):
            a = base + (resume_offset + i) % GROUP_SIZE
            if self.open_turn[a] and heads_free(a) and self.rounds[a] <= 0:
                chosen = a
                mode = "resume"
                break
        search = [base + (offset + 1 + i) % GROUP_SIZE for i in range(GROUP_SIZE)]
        if chosen is None:
            for a in search:
                if heads_free(a) and self.rounds[a] <= 0:
                    chosen = a
                    mode = "new"
                    break
        if chosen is None:
            held = [a for a in search if heads_free(a) and self.rounds[a] > 0]
            if held:
                chosen = held[0]
                mode = "owed"
                slot.circuits = min(self.rounds[a] for a in held)
        if chosen is None:
            return

        slot.aggregate = chosen
        end["resume_from"][group] = base + (chosen - base + 1) % GROUP_SIZE
        if mode in ("new", "owed"):
            slot.new_turn = True
            end["open_set"].add(chosen)
            end["current"][group] = chosen
            skipped = []
            for a in search:
                if a == chosen:
                    break
                skipped.append(a)
            self.lower_next.setdefault(cycle + 1, []).extend(skipped)
            if mode == "owed":
                end["circuits"][group] = slot.circuits

        # S1 reads: config and head fields
        a = chosen
        slot.config = config_fields(self.config[a])
        if not self.forwarded(slot, ("config", a)):
            slot.config_error = self.bad_config[a]
        for flow in (0, 1):
            slot.head_length[flow] = self.length[flow][a]
            slot.head_error[flow] = self.bad_head[flow][a]

    # decide, S4
    def decide(self, slot, cycle, now, end):
        a = slot.aggregate
        if a is None:
            slot.word = grant_word(slot.channel | (self.index << 5), 0, 0, 0, NONE, 0)
            return
        rate, burst, weight_l, weight_c = slot.config
        errors = 0
        if slot.config_error:
            errors |= 1 << CONFIG
        if slot.head_error[0]:
            errors |= 1 << HEAD_L
        if slot.head_error[1]:
            errors |= 1 << HEAD_C
        row = a >> 1
        if not self.forwarded(slot, ("token", a)) and self.bad_token[a]:
            errors |= 1 << TOKEN
        if not self.forwarded(slot, ("deficit", row)) and self.bad_deficit[row]:
            errors |= 1 << DEFICIT

        tokens = self.tokens[a]
        elapsed = min((now - self.last[a]) & 0xFFFF, 1023)
        refilled = min(burst, tokens + rate * elapsed)
        global_aggregate = (self.index << 10) | a
        channel = slot.channel | (self.index << 5)

        if refilled < 0:
            self.sticky |= errors
            slot.word = grant_word(channel, global_aggregate, 0, 0, RATE, int(errors != 0))
            self.tokens[a] = refilled
            self.last[a] = now & 0xFFFF
            self.write_token(slot, a)
            end["rate_set"].add(a)
            self.end_turn(slot, a, end)
            return

        known_l = self.head_known[0][a]
        known_c = self.head_known[1][a]
        if not known_l and not known_c:
            self.sticky |= errors
            slot.word = grant_word(channel, 0, 0, 0, NONE, int(errors != 0))
            return
        flow_deficit = self.flow_deficit[a]
        flow = 0 if known_l and (not known_c or flow_deficit >= 0) else 1
        length = slot.head_length[flow]
        self.sticky |= errors
        slot.word = grant_word(channel, global_aggregate, flow, length, GRANT, int(errors != 0))
        end["known_clear"].append((flow, a))
        self.tokens[a] = signed(refilled - length, 24)
        self.last[a] = now & 0xFFFF
        if known_l and known_c:
            if flow == 0:
                flow_deficit = sat15(flow_deficit - ((length * (weight_c + 1)) >> 3))
            else:
                flow_deficit = sat15(flow_deficit + ((length * (weight_l + 1)) >> 3))
            self.flow_deficit[a] = flow_deficit
        # The grant settles the rounds count into D. Quanta added never take D
        # above 3Q and never lower it.
        quantum = self.quantum[slot.group]
        base = 0 if self.fresh[a] else self.deficit[a]
        added = (int(slot.new_turn) - self.rounds[a]) * quantum
        deficit = min(base + added, max(base, 3 * quantum)) - length
        owed = 0
        if deficit <= 0:
            self.end_turn(slot, a, end)
        if deficit < 0:
            owed = min(ROUNDS_OWED, (-deficit + quantum - 1) // quantum)
        self.deficit[a] = sat16(deficit + owed * quantum)
        end["settled"].append((a, owed))
        self.write_token(slot, a)
        self.write_deficit(slot, row)

    def end_turn(self, slot, a, end):
        for distance in (1, 2, 3):
            younger = self.pipeline.get(slot.dispatch + distance)
            if younger is not None and younger.new_turn and younger.aggregate == a:
                return
        end["open_clear"].add(a)

    def cross(self, a, times):
        """The pointer goes past an aggregate."""
        for _ in range(times):
            if self.rounds[a] > 0:
                self.rounds[a] -= 1
            elif self.empty[0][a] and self.empty[1][a]:
                self.open_turn[a] = False
                self.rounds[a] = 0
                self.fresh[a] = True
            elif not self.fresh[a] and not self.rate_blocked[a]:
                self.rounds[a] = max(ROUNDS_DUE, self.rounds[a] - 1)

    def write_token(self, slot, a):
        slot.writes.add(("token", a))
        self.bad_token[a] = self.consume_inject(TOKEN)

    def write_deficit(self, slot, row):
        slot.writes.add(("deficit", row))
        self.bad_deficit[row] = self.consume_inject(DEFICIT)

    # table words as the ring sees them
    def token_word(self, a):
        word = (self.tokens[a] & 0xFFFFFF) | ((self.last[a] & 0xFFFF) << 24)
        return word | ((parity(word) ^ self.bad_token[a]) << 63)

    def deficit_word(self, row):
        word = 0
        for half in (0, 1):
            a = 2 * row + half
            field = (self.deficit[a] & 0xFFFF) | ((self.flow_deficit[a] & 0x7FFF) << 16)
            word |= field << (31 * half)
        return word | ((parity(word) ^ self.bad_deficit[row]) << 63)

    def head_word(self, flow, row):
        word = 0
        for k in range(4):
            a = 4 * row + k
            field = self.length[flow][a] & 0x3FFF
            field |= (parity(field) ^ self.bad_head[flow][a]) << 14
            word |= field << (15 * k)
        return word

    def config_read(self, a):
        word = self.config[a] & ((1 << 63) - 1)
        return word | ((parity(word) ^ self.bad_config[a]) << 63)

    # ring table access in a stolen slot
    def ring_s1(self, slot):
        access = slot.access
        space = access.space
        address = access.address
        if space == 5:
            if access.write:
                word = access.data & ((1 << 63) - 1) & ~(0xFFFF << 47)
                bad = self.consume_inject(CONFIG)
                self.config[address] = word | (parity(word) << 63)
                self.bad_config[address] = bad
                slot.writes.add(("config", address))
                access.value = echo(access.data)
                if bad:
                    access.mask &= ~(1 << 63)
            else:
                access.value = self.config_read(address)
        elif space in (3, 4):
            access.value = self.head_word(space - 3, address)

    def ring_s4(self, slot):
        access = slot.access
        space = access.space
        address = access.address
        if space == 1:
            if access.write:
                self.tokens[address] = signed(access.data & 0xFFFFFF, 24)
                self.last[address] = (access.data >> 24) & 0xFFFF
                self.bad_token[address] = self.consume_inject(TOKEN)
                slot.writes.add(("token", address))
                access.value = echo(access.data)
                if self.bad_token[address]:
                    access.mask &= ~(1 << 63)
            else:
                # The last refill time depends on the phase of the time base,
                # which the ports do not show, so it and the parity are not compared.
                access.value = self.token_word(address)
                access.mask &= ~((1 << 63) | (0xFFFF << 24))
        elif space == 2:
            if access.write:
                for half in (0, 1):
                    field = access.data >> (31 * half)
                    a = 2 * address + half
                    self.deficit[a] = signed(field & 0xFFFF, 16)
                    self.flow_deficit[a] = signed((field >> 16) & 0x7FFF, 15)
                self.bad_deficit[address] = self.consume_inject(DEFICIT)
                slot.writes.add(("deficit", address))
                access.value = echo(access.data)
                if self.bad_deficit[address]:
                    access.mask &= ~(1 << 63)
            else:
                access.value = self.deficit_word(address)

    def step(self, cycle, now_of, rate_block_clear):
        end = {"open_set": set(), "open_clear": set(), "current": {}, "resume_from": {}, "circuits": {},
               "settled": [], "known_clear": [], "rate_set": set()}

        for flow, a, length in self.head_writes.pop(cycle, []):
            self.length[flow][a] = length & 0x3FFF
            self.bad_head[flow][a] = self.consume_inject(HEAD_L + flow)
        for flow, a, change in self.early_events.pop(cycle, []):
            self.head_early[flow][a] += change

        picking = self.pipeline.get(cycle - 2)
        if picking is not None:
            if picking.kind == "req":
                self.pick(picking, cycle, end)
            else:
                self.ring_s1(picking)
        deciding = self.pipeline.get(cycle - 5)
        if deciding is not None:
            if deciding.kind == "req":
                self.decide(deciding, cycle, now_of(deciding.dispatch + 1), end)
            else:
                self.ring_s4(deciding)

        # end of cycle: the decision's rounds, then the pointer's circuits and passes
        for a, owed in end["settled"]:
            self.rounds[a] = owed
            self.fresh[a] = False
        for group, circuits in end["circuits"].items():
            for a in range(group * GROUP_SIZE, (group + 1) * GROUP_SIZE):
                self.cross(a, circuits)
        for a in self.lower_next.pop(cycle, []):
            self.cross(a, 1)
        for a in end["open_clear"]:
            self.open_turn[a] = False
        for a in end["open_set"]:
            self.open_turn[a] = True
        for group, a in end["current"].items():
            self.current[group] = a
        for group, a in end["resume_from"].items():
            self.resume_from[group] = a
        for flow, a in end["known_clear"]:
            self.head_known[flow][a] = False
        for flow, a, value in self.head_known_events.pop(cycle, []):
            self.head_known[flow][a] = value
            self.empty[flow][a] = not value
        if rate_block_clear:
            self.rate_blocked = [False] * AGGREGATES
        for a in end["rate_set"]:
            self.rate_blocked[a] = True

        for old in [d for d in self.pipeline if d < cycle - 8]:
            del self.pipeline[old]
        return deciding


class Model:
    """The top: request slots, arbiters, credits, grant FIFOs, time base, ring."""

    def __init__(self, tick_offset=0, rate_block_start=None):
        self.shards = [Shard(s) for s in range(SHARDS)]
        self.tick_period = TICK_DEFAULT
        self.pll_control = PLL_CONTROL_DEFAULT
        self.tick_offset = tick_offset
        self.rate_block_start = rate_block_start
        self.active = False
        self.first_ready = None
        self.reset_all_core()
        self.ring_outstanding = deque()
        self.pending_table = [deque() for _ in range(SHARDS)]

    def reset_all_core(self):
        self.slots = [None] * STREAMS
        self.round_robin = [STREAMS - 1] * SHARDS
        self.hold = [None] * SHARDS
        self.outstanding = [0] * STREAMS
        self.returning = [0] * STREAMS
        self.fifo = [deque() for _ in range(STREAMS)]
        for shard in self.shards:
            shard.clear_pipeline()

    # core reset and end of sweep
    def core_reset(self):
        self.active = False
        self.reset_all_core()

    def sweep_done(self, cycle):
        self.active = True
        self.first_ready = cycle
        # tick_offset counts the core cycles from the reset to the first ready cycle
        self.tick_count = self.tick_offset % self.tick_period
        self.time_value = (self.tick_offset // self.tick_period) & 0xFFFF
        self.time_history = {}
        self.time_cycle = cycle
        for shard in self.shards:
            shard.sweep()
            # The count ran from 0 at the reset and ended at P - 1 on its way.
            if self.rate_block_start is not None:
                shard.rate_block_count = self.rate_block_start % shard.rate_block_period

    # The tick and rate-block counts end in a cycle in which they are P - 1
    # or more, so a write of P takes effect from the count as it stands.
    def advance_time(self, cycle):
        while self.time_cycle <= cycle:
            self.time_history[self.time_cycle] = self.time_value
            if self.tick_count >= self.tick_period - 1:
                self.time_value = (self.time_value + 1) & 0xFFFF
                self.tick_count = 0
            else:
                self.tick_count += 1
            self.time_cycle += 1

    def now_of(self, cycle):
        if self.first_ready is None or cycle < self.first_ready:
            return 0
        self.advance_time(cycle)
        return self.time_history[cycle]

    def rate_block_clear(self, shard, cycle):
        """The count runs from 0 after a core reset; rate_block_start is its value in the first ready cycle."""
        if self.rate_block_start is None or self.first_ready is None or cycle < self.first_ready:
            return False
        clear = shard.rate_block_count >= shard.rate_block_period - 1
        shard.rate_block_count = 0 if clear else shard.rate_block_count + 1
        return clear

    # outputs of cycle c
    def arbitrate(self, cycle):
        winners = {}
        for s in range(SHARDS):
            if self.hold[s] == cycle:
                continue
            last = self.round_robin[s]
            for i in range(1, STREAMS + 1):
                stream = (last + i) % STREAMS
                slot = self.slots[stream]
                if slot is not None and (slot >> 5) == s:
                    winners[s] = stream
                    break
        return winners

    def ready(self, winners):
        mask = 0
        if not self.active:
            return 0
        for i in range(STREAMS):
            if self.outstanding[i] >= CREDITS:
                continue
            slot = self.slots[i]
            if slot is None or winners.get(slot >> 5) == i:
                mask |= 1 << i
        return mask

    def grant_valid(self, cycle):
        mask = 0
        for i in range(STREAMS):
            if self.fifo[i] and self.fifo[i][0][0] <= cycle:
                mask |= 1 << i
        return mask

    def unplaced_access(self, s):
        for access in self.pending_table[s]:
            if not access.placed:
                return access
        return None

    def place(self, s, cycle, access):
        """A ring table access takes the slot of shard s: nothing is dispatched to s in cycle c."""
        access.placed = True
        self.hold[s] = cycle
        self.shards[s].pipeline[cycle + 1] = Slot(cycle + 1, "ring", access=access)

    # transfers at edge c and the state for cycle c + 1
    def advance(self, cycle, winners, taken, requests, updates):
        if self.first_ready is not None and cycle >= self.first_ready:
            self.advance_time(cycle)
        for s in range(SHARDS):
            deciding = self.shards[s].step(cycle, self.now_of, self.rate_block_clear(self.shards[s], cycle))
            if deciding is not None and deciding.kind == "req":
                self.fifo[deciding.stream].append((deciding.dispatch + PIPELINE_TO_PORT, deciding.word,
                                                   deciding))
        # a grant taken at edge c returns its credit at edge c + 1
        grants = {}
        for i in range(STREAMS):
            self.outstanding[i] -= self.returning[i]
            self.returning[i] = 0
        for i in taken:
            grants[i] = self.fifo[i].popleft()
            self.returning[i] = 1
        for s, stream in winners.items():
            channel = self.slots[stream]
            self.shards[s].pipeline[cycle + 1] = Slot(cycle + 1, "req", stream, channel & 0x1F)
            self.round_robin[s] = stream
            self.slots[stream] = None
        for stream, channel in requests:
            self.slots[stream] = channel
            self.outstanding[stream] += 1
        for flow, word in updates:
            global_aggregate = (word >> 17) & 0x1FFF
            op = (word >> 15) & 3
            length = (word >> 1) & 0x3FFF
            shard = global_aggregate >> 10
            self.shards[shard].update(cycle, flow, global_aggregate & 0x3FF, op, length)
        return grants

    # ring
    def ring_sent(self, words, cycle, taken_edge=None):
        access = RingAccess(words, cycle, taken_edge)
        self.ring_outstanding.append(access)
        if access.table and not access.response_bit:
            self.pending_table[access.node - 1].append(access)
        return access

    def ring_drop(self, reset_edge=None):
        """A ring reset that falls after ring edge reset_edge.

        A table write that its shard has already passed to the core domain
        still lands. Only the oldest packet is followed, and only when it is
        the one in flight.
        """
        if reset_edge is not None and len(self.ring_outstanding) == 1 and self.active:
            access = self.ring_outstanding[0]
            if (access.table and access.write and not access.response_bit and not access.placed
                    and access.taken_edge is not None
                    and access.address < {1: AGGREGATES, 2: AGGREGATES // 2, 5: AGGREGATES}.get(access.space, 0)
                    and reset_edge >= access.taken_edge + RING_HOP * ring_place(access.node - 1) + 2):
                self.apply_unseen(access.node - 1, access)
        for s in range(SHARDS):
            self.pending_table[s].clear()
        self.ring_outstanding.clear()

    def register_access(self, access):
        node = access.node
        number = access.address
        if node == 0:
            if access.space != 0 or number > 2:
                return RESPONSE_ERROR, 0
            if number == 0:
                if access.write:
                    return RESPONSE_ERROR, 0
                value = 1 | (int(self.active) << 1) | (0xA5 << 8)
                access.mask = ~(1 << 2) & ((1 << 64) - 1)
                if not self.active or self.first_ready is None or self.first_ready > access.sent - 40:
                    access.mask &= ~3
                return RESPONSE_OK, value
            if number == 1:
                if access.write:
                    self.pll_control = access.data & 0x7FF
                    return RESPONSE_OK, access.data
                return RESPONSE_OK, self.pll_control
            if access.write:
                self.tick_period = max(8, access.data & 0xFFFF)
                return RESPONSE_OK, access.data
            return RESPONSE_OK, self.tick_period
        shard = self.shards[node - 1]
        if number > 8:
            return RESPONSE_ERROR, 0
        if access.write:
            if number == 0:
                return RESPONSE_ERROR, 0
            data = access.data
            if number == 1:
                shard.sticky &= ~(data & 0x1F)
            elif number == 2:
                shard.inject = data & 0x1F
            elif number <= 6:
                shard.quantum[number - 3] = max(1, data & 0x3FFF)
            elif number == 7:
                shard.rate_block_period = max(256, data & 0xFFFF)
            else:
                word = data & ((1 << 63) - 1) & ~(0xFFFF << 47)
                shard.default_config = word | (parity(word) << 63)
                access.mask = (1 << 63) - 1
            return RESPONSE_OK, data
        if number == 0 and (not self.active or self.first_ready > access.sent - 40):
            access.mask = 0
        value = [int(self.active), shard.sticky, shard.inject, shard.quantum[0], shard.quantum[1],
                 shard.quantum[2], shard.quantum[3], shard.rate_block_period,
                 shard.default_config][number]
        return RESPONSE_OK, value

    def ring_received(self, words, cycle):
        """Check one response packet; returns a list of mismatch strings."""
        if not self.ring_outstanding:
            return ["ring response with nothing outstanding: %s" % words]
        access = self.ring_outstanding.popleft()
        if access.response_bit or access.node > SHARDS:
            expected = list(access.words)
            if expected != list(words):
                return ["ring packet for node %d changed: sent %s got %s" % (access.node, access.words, words)]
            return []
        got_status = (words[0] >> 12) & 3
        retry_allowed = not self.active or self.first_ready is None or access.sent <= self.first_ready
        if access.table:
            s = access.node - 1
            if self.pending_table[s] and self.pending_table[s][0] is access:
                self.pending_table[s].popleft()
            limit = TABLE_WORDS.get(access.space)
            if limit is None or access.address >= limit or (access.write and access.space in (3, 4)):
                access.status = RESPONSE_ERROR
                access.value = 0
            elif got_status == RESPONSE_RETRY and retry_allowed and not access.placed:
                access.status = RESPONSE_RETRY
                access.value = 0
            elif not self.active:
                access.status = RESPONSE_RETRY
                access.value = 0
            else:
                access.status = RESPONSE_OK
                if not access.placed:
                    self.apply_unseen(s, access)
        elif got_status == RESPONSE_RETRY and not (access.node == 0 and access.address < 2) \
                and (not self.active or (self.first_ready is not None
                                         and access.sent <= self.first_ready - SWEEP_CYCLES)):
            # A core-domain register access sent before the last sweep began
            # may have met the core reset, and its RETRY can come after the sweep.
            access.status = RESPONSE_RETRY
            access.value = 0
        else:
            status, value = self.register_access(access)
            access.status = status
            access.value = value
        expected = access.response()
        mismatches = []
        for index in range(6):
            mask = 0xFFFF
            if index >= 2 and access.status == RESPONSE_OK:
                mask = (access.mask >> (16 * (5 - index))) & 0xFFFF
            if index >= 2 and access.status != RESPONSE_OK:
                mask = 0
            if (expected[index] ^ words[index]) & mask:
                mismatches.append("ring response word %d: expected %04x got %04x (request %s)"
                                  % (index, expected[index], words[index],
                                     " ".join("%04x" % w for w in access.words)))
        return mismatches

    def apply_unseen(self, s, access):
        """A table access whose slot showed at no port: every request of the window saw the same."""
        shard = self.shards[s]
        slot = Slot(-100, "ring", access=access)
        shard.ring_s1(slot)
        shard.ring_s4(slot)
        access.placed = True
