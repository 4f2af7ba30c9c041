#!/usr/bin/env python3
# ==============================================================================
# request_mix_model.py : acquire and release rate model
# ==============================================================================
import argparse
import random
from collections import deque
from typing import NamedTuple

CYCLES        = 200_000
WARMUP        = 1_000
SEED          = 1
DIRECTIONS    = 2
BUFFER_SLOTS  = 5
CREDIT_DELAY  = 1
FLIT_DELAY    = 1
EJECT_DEPTH   = 4
THROUGH_RULE  = 1
BUBBLE_RULE   = 2

ACQUIRE = 0
RELEASE = 1
KINDS   = (ACQUIRE, RELEASE)


class Case(NamedTuple):
    name:            str
    draw:            str
    queue_depth:     int  = EJECT_DEPTH
    in_order:        bool = False
    registered_full: bool = False
    min_credits:     int  = THROUGH_RULE


CASES = [
    Case("independent types, eject queues of 4",  "independent"),
    Case("independent types, bubble-rule sender", "independent", min_credits=BUBBLE_RULE),
    Case("independent types, registered full",    "independent", registered_full=True),
    Case("independent types, one eject register", "independent", queue_depth=1, in_order=True),
    Case("workload pattern, eject queues of 4",   "workload"),
]


class Link:
    # A slot freed in cycle t holds its next flit at the buffer head in cycle
    # t + 4, the credit round trip. Each pipe stage adds one cycle to the one
    # that the counter and the buffer take on their own.
    def __init__(self, slots, min_credits):
        self.slots       = slots
        self.min_credits = min_credits
        self.credits     = 0
        self.credit_pipe = deque([slots] + [0] * (CREDIT_DELAY - 1))
        self.flit_pipe   = deque([None] * FLIT_DELAY)
        self.buffer      = deque()

    def head(self):
        return self.buffer[0] if self.buffer else None

    def clock(self, freed, offer):
        sent = None
        if offer is not None and self.credits >= self.min_credits:
            sent = offer
            self.credits -= 1

        if freed:
            self.buffer.popleft()

        self.flit_pipe.append(sent)
        arriving = self.flit_pipe.popleft()
        if arriving is not None:
            self.buffer.append(arriving)
        assert len(self.buffer) <= self.slots

        self.credit_pipe.append(1 if freed else 0)
        self.credits += self.credit_pipe.popleft()
        return sent is not None


def draw_independent(rng):
    return [rng.choice(KINDS) for _ in range(DIRECTIONS)]


def draw_workload(rng):
    acquire_direction = rng.randrange(DIRECTIONS)
    return [ACQUIRE if d == acquire_direction else RELEASE for d in range(DIRECTIONS)]


DRAWS = {"independent": draw_independent, "workload": draw_workload}


def run(case, cycles, seed, burst=None):
    rng     = random.Random(seed)
    draw    = DRAWS[case.draw]
    links   = [Link(BUFFER_SLOTS, case.min_credits) for _ in range(DIRECTIONS)]
    queues  = []
    pointer = [0, 0]
    served  = [0, 0]
    first   = [None, None]
    last    = [0, 0]
    warmup  = WARMUP if burst is None else 0

    # A burst is a fixed list of requests per direction, sent back to back.
    if burst is None:
        pending = None
    else:
        pending = [deque() for _ in range(DIRECTIONS)]
        for _ in range(burst):
            for d, kind in enumerate(draw(rng)):
                pending[d].append(kind)

    # An in-order queue holds both types, as the single eject register did.
    for _ in range(DIRECTIONS):
        if case.in_order:
            one = deque()
            queues.append({ACQUIRE: one, RELEASE: one})
        else:
            queues.append({ACQUIRE: deque(), RELEASE: deque()})

    offers = draw(rng) if pending is None else [p.popleft() for p in pending]

    for cycle in range(cycles):
        occupancy = [{kind: len(queues[d][kind]) for kind in KINDS} for d in range(DIRECTIONS)]

        # pool pipeline, one acquire and one release, round robin
        for kind in KINDS:
            for offset in range(DIRECTIONS):
                d = (pointer[kind] + offset) % DIRECTIONS
                queue = queues[d][kind]
                if queue and queue[0] == kind:
                    queue.popleft()
                    pointer[kind] = (d + 1) % DIRECTIONS
                    if cycle >= warmup:
                        served[kind] += 1
                        first[kind] = cycle if first[kind] is None else first[kind]
                        last[kind] = cycle
                    break

        # head-of-line ejection
        # Unless the full flag is registered, a queue accepts in the cycle its
        # last entry is taken, which lets one eject register run every cycle.
        freed = [False] * DIRECTIONS
        for d, link in enumerate(links):
            kind = link.head()
            if kind is None:
                continue
            if case.registered_full:
                filled = occupancy[d][kind]
            else:
                filled = len(queues[d][kind])
            if filled < case.queue_depth:
                queues[d][kind].append(kind)
                freed[d] = True

        # neighbours and links
        for d, link in enumerate(links):
            if link.clock(freed[d], offers[d]):
                offers[d] = None
        if pending is None:
            fresh  = draw(rng)
            offers = [fresh[d] if offers[d] is None else offers[d] for d in range(DIRECTIONS)]
        else:
            offers = [pending[d].popleft() if offers[d] is None and pending[d] else offers[d]
                      for d in range(DIRECTIONS)]
            if sum(served) == 2 * burst:
                break

    if burst is None:
        measured = cycles - WARMUP
        return served[ACQUIRE] / measured, served[RELEASE] / measured
    return tuple(served[kind] / (last[kind] - first[kind] + 1) for kind in KINDS)


def link_rate(slots, min_credits, cycles):
    link = Link(slots, min_credits)
    sent = 0
    for cycle in range(cycles):
        freed = link.head() is not None
        if link.clock(freed, ACQUIRE) and cycle >= WARMUP:
            sent += 1
    return sent / (cycles - WARMUP)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--seed",   type=int, default=SEED)
    parser.add_argument("--burst",  type=int, default=None)
    parser.add_argument("--seeds",  type=int, default=100)
    args = parser.parse_args()

    if args.burst is not None:
        print(f"bursts of {args.burst} requests per direction, seeds 1 to {args.seeds}")
        print()
        print(f"{'rate over the burst':42s} {'mean':>9s} {'lowest':>9s} {'highest':>9s}")
        for case in CASES:
            rates = []
            for seed in range(1, args.seeds + 1):
                rates.extend(run(case, 20 * args.burst, seed, args.burst))
            mean = sum(rates) / len(rates)
            print(f"{case.name:42s} {mean:9.3f} {min(rates):9.3f} {max(rates):9.3f}")
        return

    print(f"cycles {args.cycles}, seed {args.seed}, warm-up {WARMUP}")
    print()
    print(f"{'requests a cycle':42s} {'acquires':>9s} {'releases':>9s}")
    for case in CASES:
        acquires, releases = run(case, args.cycles, args.seed)
        print(f"{case.name:42s} {acquires:9.3f} {releases:9.3f}")

    print()
    print(f"{'link alone, flits a cycle':42s} {'4 slots':>9s} {'5 slots':>9s}")
    for name, min_credits in (("forwarding on one credit", THROUGH_RULE),
                              ("injecting on two credits", BUBBLE_RULE)):
        rates = [link_rate(slots, min_credits, args.cycles) for slots in (4, 5)]
        print(f"{name:42s} {rates[0]:9.3f} {rates[1]:9.3f}")


if __name__ == "__main__":
    main()
