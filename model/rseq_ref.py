# ============================================================================
# rseq_ref.py: cell-level reference model of the resequencer
# ============================================================================

import json
from collections import defaultdict
from dataclasses import dataclass, field

SEQ_MOD = 4096
HALF_SPACE = 2048
CREDITS_PER_PLANE = 64
TICK_CYCLES = 16
TICK_MOD = 1024
COUNTER_MOD = 1 << 32
CONTEXTS = 512
LANES = 4

TIMEOUT_RESET = 64
TIMEOUT_MIN = 40
WEIGHTS_RESET = (1, 1)

UNICAST = 0
MULTICAST = 1

# The sweep of the specification visits groups of four contexts, one per
# lane, and skips a lane that is written. The retry sweep, which waits on a
# blocked context, is kept as the form that the review found starving.
SWEEP_GROUPS = "groups"
SWEEP_RETRY = "retry"
SWEEP_POLICIES = (SWEEP_GROUPS, SWEEP_RETRY)


# ----------------------------------------------------------------------------
# Cells and contexts
# ----------------------------------------------------------------------------

@dataclass
class Cell:
    plane: int
    ctx: int
    seq: int
    length: int = 127
    sop: int = 1
    eop: int = 1

    @property
    def queue(self):
        return self.ctx >> 6


@dataclass
class Context:
    synced: bool = False
    expected: int = 0
    stamp: int = 0
    stamped: int = 0
    held: dict = field(default_factory=dict)

    def offset(self, seq):
        return (seq - self.expected) % SEQ_MOD


@dataclass
class LevelTurn:
    holder: int = UNICAST
    count: int = 0


def lane_of(ctx):
    return ctx % LANES


class HeaderSlots:
    """Cycles in which headers take the context engine, lane by lane.

    Each header is taken as uncontended: on the fabric pins in its arrival
    cycle h, in its receiver's input register in h + 1, issued in h + 2 and
    written back in h + 4.
    """

    def __init__(self, headers):
        self.on_pins = defaultdict(set)
        self.in_receiver = defaultdict(set)
        self.issued = defaultdict(set)
        self.written = defaultdict(set)
        for cycle, ctx in headers:
            lane = lane_of(ctx)
            self.on_pins[cycle].add(lane)
            self.in_receiver[cycle + 1].add(lane)
            self.issued[cycle + 2].add(lane)
            self.written[cycle + 4].add(lane)

    def retry_may_issue(self, lane, cycle):
        return (not self.issued[cycle] and lane not in self.in_receiver[cycle]
                and lane not in self.written[cycle] and lane not in self.on_pins[cycle])

    def parked_write(self, lane, cycle):
        """First cycle from cycle on in which no bank is written and no
        header of the lane waits."""
        while self.written[cycle] or lane in self.issued[cycle]:
            cycle += 1
        return cycle


def clamp_timeout(value):
    value &= 0x1FF
    return max(value, TIMEOUT_MIN)


def clamp_weights(value):
    unicast = value & 0xF
    multicast = (value >> 8) & 0xF
    return (unicast or 1, multicast or 1)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class Resequencer:
    """Predicts delivery, counters and credits for a sequence of arrivals.

    Times are core cycles. Stalls are half-open intervals of cycles in which
    eg_valid is high and eg_ready low; they only stop the age ticks.
    """

    def __init__(self, window=16, stalls=(), sweep_policy=SWEEP_GROUPS):
        if not 8 <= window <= 16:
            raise ValueError(f"window {window} outside 8..16")
        if sweep_policy not in SWEEP_POLICIES:
            raise ValueError(f"unknown sweep policy {sweep_policy}")
        self.window = window
        self.sweep_policy = sweep_policy
        self.stalls = sorted(tuple(interval) for interval in stalls)
        self.timeout = TIMEOUT_RESET
        self.weights = WEIGHTS_RESET
        self.snapshots = {}
        self.core_reset()

    # ---- resets -------------------------------------------------------------

    def core_reset(self):
        self.contexts = {}
        self.queues = [[] for _ in range(8)]
        self.turns = [LevelTurn() for _ in range(4)]
        self.credits = [CREDITS_PER_PLANE] * 4
        self.drop_count = 0
        self.dup_count = 0
        self.timeout_count = 0
        self.delivered = []
        self.headers = []
        self.timeouts = []
        self.aged = {}
        self.sweep_pointer = 0
        self.sweep_done = 0

    def apb_reset(self):
        self.timeout = TIMEOUT_RESET
        self.weights = WEIGHTS_RESET

    def write(self, register, value):
        if register == "TIMEOUT":
            self.timeout = clamp_timeout(value)
        elif register == "WEIGHTS":
            self.weights = clamp_weights(value)
        else:
            raise ValueError(f"register {register} is not writable")

    # ---- age ----------------------------------------------------------------

    def counted_cycles(self, cycle):
        stalled = 0
        for start, end in self.stalls:
            stalled += max(0, min(end, cycle) - start)
        return cycle - stalled

    def tick(self, cycle):
        return (self.counted_cycles(cycle) // TICK_CYCLES) % TICK_MOD

    def age(self, ctx, cycle):
        return (self.tick(cycle) - self.context(ctx).stamp) % TICK_MOD

    # ---- classification -----------------------------------------------------

    def context(self, ctx):
        return self.contexts.setdefault(ctx, Context())

    def _release_run(self, state):
        released = []
        while state.expected in state.held:
            released.append(state.held.pop(state.expected))
            state.expected = (state.expected + 1) % SEQ_MOD
        return released

    def _enqueue(self, released):
        for cell in released:
            self.queues[cell.queue].append(cell)

    def _restamp(self, state, old_expected, was_empty, cycle):
        if state.expected != old_expected or (was_empty and state.held):
            state.stamp = self.tick(cycle)
            state.stamped = cycle

    def arrive(self, cell, cycle=0):
        self.headers.append((cycle, cell.ctx))
        if self.credits[cell.plane] == 0:
            self.drop_count = (self.drop_count + 1) % COUNTER_MOD
            return "nocredit"
        self.credits[cell.plane] -= 1

        state = self.context(cell.ctx)
        old_expected = state.expected
        was_empty = not state.held
        if not state.synced:
            state.synced = True
            state.expected = cell.seq
            old_expected = None

        offset = state.offset(cell.seq)
        if offset >= HALF_SPACE or (offset < self.window and cell.seq in state.held):
            self.dup_count = (self.dup_count + 1) % COUNTER_MOD
            self.credits[cell.plane] += 1
            return "duplicate"

        if offset < self.window:
            state.held[cell.seq] = cell
            released = self._release_run(state)
            outcome = "keep"
        else:
            shift = offset - self.window + 1
            released = []
            given_up = 0
            for step in range(shift):
                number = (state.expected + step) % SEQ_MOD
                if number in state.held:
                    released.append(state.held.pop(number))
                else:
                    given_up += 1
            state.expected = (state.expected + shift) % SEQ_MOD
            state.held[cell.seq] = cell
            released += self._release_run(state)
            self.drop_count = (self.drop_count + given_up) % COUNTER_MOD
            outcome = "slide"

        assert len(released) <= self.window
        self._restamp(state, old_expected, was_empty, cycle)
        self._enqueue(released)
        return outcome

    # ---- timeout sweep ------------------------------------------------------

    def sweep(self, ctx, cycle):
        state = self.context(ctx)
        if not state.held or self.age(ctx, cycle) < self.timeout:
            return 0
        first = min(state.held, key=state.offset)
        given_up = state.offset(first)
        state.expected = first
        released = self._release_run(state)
        state.stamp = self.tick(cycle)
        state.stamped = cycle
        self.timeout_count = (self.timeout_count + given_up) % COUNTER_MOD
        self.timeouts.append((ctx, cycle, given_up))
        self._enqueue(released)
        return given_up

    def sweep_all(self, cycle):
        return sum(self.sweep(ctx, cycle) for ctx in sorted(self.contexts))

    def aged_cycle(self, ctx):
        state = self.context(ctx)
        cycle = state.stamped
        while (self.tick(cycle) - state.stamp) % TICK_MOD < self.timeout:
            cycle += 1
        return cycle

    def run_sweep(self, start, end):
        """Runs the sweep from cycle start to end in the slots that the
        recorded headers leave. A visit issued in cycle t compares in t + 1."""
        slots = HeaderSlots(self.headers)
        for ctx, state in self.contexts.items():
            if state.held:
                self.aged[ctx] = self.aged_cycle(ctx)
        visit = self._visit_groups if self.sweep_policy == SWEEP_GROUPS else self._visit_retry
        cycle = start
        while cycle < end:
            if any(state.held for state in self.contexts.values()):
                cycle = visit(slots, cycle)
            cycle += 1

    def _visit_retry(self, slots, cycle):
        ctx = self.sweep_pointer
        if slots.retry_may_issue(lane_of(ctx), cycle):
            self.sweep(ctx, cycle + 1)
            self.sweep_pointer = (ctx + 1) % CONTEXTS
        return cycle

    def _visit_groups(self, slots, cycle):
        if slots.issued[cycle]:
            return cycle
        group = self.sweep_pointer // LANES
        open_lanes = [lane for lane in range(LANES)
                      if not self.sweep_done & (1 << lane) and lane not in slots.written[cycle]]
        if not open_lanes:
            return cycle
        lane = open_lanes[0]
        given_up = self.sweep(LANES * group + lane, cycle + 1)
        self.sweep_done |= 1 << lane
        if self.sweep_done == (1 << LANES) - 1:
            self.sweep_pointer = (self.sweep_pointer + LANES) % CONTEXTS
            self.sweep_done = 0
        if given_up:
            # Nothing issues until the parked entry is written
            return slots.parked_write(lane, cycle + 3)
        return cycle

    def timeout_delay(self, ctx):
        """Cycles from the age reaching TIMEOUT to the timeout's release list
        entering the release FIFO, two cycles after the compare, or None if
        no visit timed the context out."""
        for visited, cycle, _ in self.timeouts:
            if visited == ctx:
                return cycle + 2 - self.aged[ctx]
        return None

    # ---- egress scheduler ---------------------------------------------------

    def _pick_level(self, level):
        turn = self.turns[level]
        sender = turn.holder if self.queues[level + 4 * turn.holder] else 1 - turn.holder
        if sender != turn.holder:
            turn.holder = sender
            turn.count = 0
        turn.count += 1
        if turn.count >= self.weights[sender]:
            turn.holder = 1 - sender
            turn.count = 0
        return self.queues[level + 4 * sender].pop(0)

    def pick(self):
        for level in (3, 2, 1, 0):
            if self.queues[level] or self.queues[4 + level]:
                return self._pick_level(level)
        return None

    def egress(self, cells=None):
        sent = 0
        while cells is None or sent < cells:
            cell = self.pick()
            if cell is None:
                break
            self.credits[cell.plane] += 1
            self.delivered.append(cell)
            sent += 1
        return sent

    # ---- results ------------------------------------------------------------

    def cells_in_use(self):
        return 4 * CREDITS_PER_PLANE - sum(self.credits)

    def config(self):
        return {"timeout": self.timeout, "weights": list(self.weights)}

    def counters(self):
        return {"drop": self.drop_count, "dup": self.dup_count, "timeout": self.timeout_count}

    def delivered_by_context(self):
        order = {}
        for cell in self.delivered:
            order.setdefault(cell.ctx, []).append(cell.seq)
        return order

    def egress_order(self):
        return [[cell.ctx, cell.seq] for cell in self.delivered]


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------

def expand_cells(event):
    cycle = event.get("cycle", 0)
    spacing = event.get("spacing", 9)
    if "seqs" in event:
        seqs = event["seqs"]
    else:
        skip = set(event.get("skip", []))
        seqs = [(event["first"] + k) % SEQ_MOD for k in range(event["count"])]
        seqs = [seq for seq in seqs if seq not in skip]
    for index, seq in enumerate(seqs):
        yield cycle + index * spacing, Cell(
            plane=event["plane"], ctx=event["ctx"], seq=seq,
            length=event.get("len", 127), sop=event.get("sop", 1), eop=event.get("eop", 1))


def run_events(model, events, auto_egress):
    outcomes = []
    for event in events:
        operation = event["op"]
        cycle = event.get("cycle", 0)
        if operation in ("cell", "cells"):
            single = dict(event, seqs=[event["seq"]]) if operation == "cell" else event
            for arrival_cycle, cell in expand_cells(single):
                outcomes.append(model.arrive(cell, arrival_cycle))
                if auto_egress:
                    model.egress()
        elif operation == "sweep":
            if event["ctx"] == "all":
                model.sweep_all(cycle)
            else:
                model.sweep(event["ctx"], cycle)
        elif operation == "sweep_run":
            model.run_sweep(event["from"], event["to"])
        elif operation == "egress":
            cells = event.get("cells", "all")
            model.egress(None if cells == "all" else cells)
        elif operation == "write":
            model.write(event["reg"], event["value"])
        elif operation == "snapshot":
            model.snapshots[event["label"]] = {
                "delivered": model.delivered_by_context(), "counters": model.counters(),
                "credits": list(model.credits)}
        elif operation == "core_reset":
            model.core_reset()
        elif operation == "apb_reset":
            model.apb_reset()
        else:
            raise ValueError(f"unknown operation {operation}")
        if auto_egress:
            model.egress()
    return outcomes


def run_case(case, variant):
    settings = {**case, **variant}
    model = Resequencer(window=settings.get("window", 16), stalls=settings.get("stalls", ()),
                        sweep_policy=settings.get("sweep_policy", SWEEP_GROUPS))
    auto_egress = settings.get("egress", "auto") == "auto"
    outcomes = run_events(model, variant["events"], auto_egress)
    return model, outcomes


def case_variants(case):
    """Yields each variant of a case with the shared prefix and suffix applied."""
    prefix = case.get("prefix", [])
    suffix = case.get("suffix", [])
    variants = case.get("variants", [{"name": case["name"], "events": case.get("events", []),
                                      "expect": case.get("expect", {})}])
    for variant in variants:
        events = prefix + variant["events"] + suffix
        expect = {**case.get("expect", {}), **variant.get("expect", {})}
        yield {**variant, "events": events, "expect": expect}


def load_case(path):
    with open(path) as handle:
        return json.load(handle)
