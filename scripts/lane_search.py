#!/usr/bin/env python3
import argparse
import itertools
import multiprocessing
import random
import sys
from collections import deque

LANES = 4
DEPTH = 12
SKEWS = range(4)
TRAINING_BLOCKS = 12
RUN_CYCLES = 160

# Lane words are (marker, index, odd), queued with their word number. A word
# that looks like no training word has marker 0.
PLAIN = (0, 0, 0)


# PARTNER STREAMS
def training(length):
    words = []
    for position in range(length):
        block = position // 4
        words.append((1, position % 4, block % 2))
    return words


def training_stream(cuts, before=4):
    """Training that restarts at each cut, given in words after the last start."""
    lanes = [[] for _ in range(LANES)]
    starts = []
    words = [PLAIN] * before
    for cut in cuts:
        starts.append(len(words))
        words += training(cut)
    starts.append(len(words))
    words += training(4 * TRAINING_BLOCKS)
    for lane in range(LANES):
        lanes[lane] = list(words)
    return lanes, starts


def frame_stream(frames, cut, phases, marker_rate, rng, restarts):
    """Data frames, then a training cut into the last frame after `cut` words.

    phases[lane] is None for random lane words, or the word offset of a fake
    training on that lane. Lane 3 of a control word never carries the marker.
    """
    length = 5 * frames + cut
    lanes = []
    for lane in range(LANES):
        words = []
        for position in range(length):
            control = position % 5 == 4
            if control and lane == 3:
                words.append(PLAIN)
            elif phases[lane] is not None:
                step = position - phases[lane]
                words.append((1, step % 4, (step // 4) % 2))
            elif rng.random() < marker_rate:
                words.append((1, rng.randrange(4), rng.randrange(2)))
            else:
                words.append(PLAIN)
        lanes.append(words)
    starts = [length]
    tail = []
    for cut_after in restarts:
        tail += training(cut_after)
        starts.append(length + len(tail))
    tail += training(4 * TRAINING_BLOCKS)
    for lane in range(LANES):
        lanes[lane] += tail
    return lanes, starts


# SEARCH AS THE RTL DOES IT
def run_search(lanes, skew, release, rule):
    queues = [deque() for _ in range(LANES)]
    locked = False
    checking = False
    count = 0
    overflows = 0
    held_at = None
    length = len(lanes[0])
    for cycle in range(RUN_CYCLES):
        # Lane words at the FIFO inputs
        arriving = []
        for lane in range(LANES):
            position = cycle - skew[lane]
            if cycle >= release and 0 <= position < length:
                arriving.append((lanes[lane][position], position))
            else:
                arriving.append(None)

        fill = [len(queue) for queue in queues]
        full = [f == DEPTH for f in fill]
        overflow = any(arriving[lane] is not None and full[lane] for lane in range(LANES))
        ready = [f != 0 for f in fill]
        head = [queues[lane][0] if ready[lane] else None for lane in range(LANES)]
        marker = [ready[lane] and head[lane][0][0] == 1 for lane in range(LANES)]
        index = [head[lane][0][1] if ready[lane] else 0 for lane in range(LANES)]
        odd = [head[lane][0][2] if ready[lane] else 0 for lane in range(LANES)]
        start = [marker[lane] and index[lane] == 0 for lane in range(LANES)]
        all_ready = all(ready)
        all_hold = all(start)

        drop = [False] * LANES
        if all_hold:
            drop = rule.drop(fill, odd)

        pop = [False] * LANES
        lock_now = False
        if locked:
            if all_ready:
                pop = [True] * LANES
        elif checking:
            if all_ready:
                pop = [True] * LANES
                ok = rule.check(count, marker, index, odd)
                if not ok:
                    checking = False
                elif count == rule.last:
                    checking = False
                    lock_now = True
                else:
                    count += 1
        elif all_hold:
            if any(drop):
                pop = drop
            else:
                pop = [True] * LANES
                checking = True
                count = 1
                rule.take(odd)
                held_at = [head[lane][1] for lane in range(LANES)]
        else:
            pop = [ready[lane] and not start[lane] for lane in range(LANES)]

        if overflow:
            overflows += 1
            queues = [deque() for _ in range(LANES)]
            locked = False
            checking = False
            count = 0
            continue

        for lane in range(LANES):
            if pop[lane]:
                queues[lane].popleft()
            if arriving[lane] is not None:
                queues[lane].append(arriving[lane])

        if lock_now:
            locked = True
            return cycle, held_at, overflows
    return None, None, overflows


class ReleaseRule:
    """Release 1.2: the held word and the next four, one parity per word."""

    last = 4

    def drop(self, fill, odd):
        drop = []
        for lane in range(LANES):
            earlier = False
            for other in range(LANES):
                if odd[other] != odd[lane]:
                    earlier |= fill[lane] >= fill[other]
                else:
                    earlier |= fill[lane] >= fill[other] + 4
            drop.append(earlier)
        return drop

    def take(self, odd):
        pass

    def check(self, count, marker, index, odd):
        return (all(marker) and len(set(index)) == 1 and len(set(odd)) == 1
                and index[0] == count % 4)


class PresentRule(ReleaseRule):
    """The held word and the next twelve. Blocks of the check alternate between
    the parity of word 0 and that of word 4, and those two are not both odd."""

    last = 12

    def check(self, count, marker, index, odd):
        if not ReleaseRule.check(self, count, marker, index, odd):
            return False
        if count == 4:
            self.block_odd = [self.block_odd[0], odd[0]]
            return not (self.block_odd[0] and odd[0])
        return odd[0] == self.block_odd[(count // 4) % 2]

    def take(self, odd):
        self.block_odd = [odd[0], None]


RULES = {"release": ReleaseRule, "present": PresentRule}


# CASES
def build(case):
    if case[0] == "training":
        _, cuts, skew, release, rule_name = case
        lanes, starts = training_stream(cuts)
        return "training", lanes, starts, skew, release, rule_name
    _, seed, rule_name = case
    rng = random.Random(seed)
    frames = rng.randrange(2, 5)
    cut = rng.randrange(5)
    mode = rng.randrange(3)
    if mode == 0:
        phases = [rng.choice([None] + list(range(8))) for _ in range(LANES)]
    elif mode == 1:
        phases = [rng.randrange(8)] * LANES
        phases[rng.randrange(LANES)] = rng.choice([None] + list(range(8)))
    else:
        phases = [None] * LANES
    restarts = [rng.randrange(1, 13) for _ in range(rng.randrange(3))]
    lanes, starts = frame_stream(frames, cut, phases, rng.choice([0.3, 0.7, 0.95]), rng, restarts)
    skew = tuple(rng.randrange(4) for _ in range(LANES))
    release = rng.randrange(0, starts[0] + 4)
    return f"frames {frames}+{cut} phases {phases} seed {seed}", lanes, starts, skew, release, rule_name


def judge(case):
    kind, lanes, starts, skew, release, rule_name = build(case)
    text = f"{kind} skew {skew} release {release} training starts {starts}"
    rule = RULES[rule_name]()
    cycle, held_at, overflows = run_search(lanes, skew, release, rule)
    if len(starts) == 1 and kind == "training":
        text += " unbroken"
    if cycle is None:
        return ("no lock", text, None, overflows)
    if len(set(held_at)) != 1:
        if min(held_at) < starts[0]:
            return ("wrong lock on data", text, held_at, overflows)
        return ("wrong lock", text, held_at, overflows)
    if held_at[0] < starts[0]:
        return ("lock on data", text, held_at, overflows)

    # From the first index 0 word of the last training that the last lane takes
    reference = 0
    for lane in range(LANES):
        position = starts[-1]
        while position + skew[lane] < release:
            position += 4
        reference = max(reference, position + skew[lane])
    return ("lock", text, cycle - reference, overflows)


def training_cases(rule_name):
    cuts_list = [()]
    cuts_list += [(a,) for a in range(1, 17)]
    cuts_list += [(a, b) for a in range(1, 17) for b in range(1, 13)]
    first = 4
    for cuts in cuts_list:
        for skew in itertools.product(SKEWS, repeat=LANES):
            for release in range(first - 3, first + min(sum(cuts) + 8, 24)):
                yield ("training", cuts, skew, release, rule_name)


def frame_cases(rule_name, samples, seed):
    for sample in range(samples):
        yield ("frames", seed * 10**7 + sample, rule_name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=sorted(RULES), default="present")
    parser.add_argument("--frames", type=int, default=200000, help="random frame cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", choices=("training", "frames"), help="run one family of cases")
    parser.add_argument("--show", type=int, default=3, help="cases printed per outcome")
    args = parser.parse_args()

    failed = False
    for family, cases in (("training", training_cases(args.rule)),
                          ("frames", frame_cases(args.rule, args.frames, args.seed))):
        if args.only and family != args.only:
            continue
        counts = {"lock": 0, "lock on data": 0, "wrong lock": 0, "wrong lock on data": 0, "no lock": 0}
        shown = dict((outcome, 0) for outcome in counts)
        shown["overflow"] = 0
        worst = None
        overflow_cases = 0
        unbroken_overflows = 0
        with multiprocessing.Pool(args.jobs) as pool:
            for outcome, text, detail, overflows in pool.imap_unordered(judge, cases, chunksize=256):
                counts[outcome] += 1
                if overflows:
                    overflow_cases += 1
                    unbroken_overflows += text.endswith("unbroken")
                    if shown["overflow"] < args.show:
                        shown["overflow"] += 1
                        print(f"overflow: {text}")
                if outcome == "lock":
                    if worst is None or detail > worst[0]:
                        worst = (detail, text)
                elif shown[outcome] < args.show:
                    shown[outcome] += 1
                    print(f"{outcome}: {text} held words {detail}")
        print(f"{family} ({args.rule}): {counts['lock']} locks, {counts['lock on data']} on data words, "
              f"{counts['wrong lock']} wrong locks, {counts['wrong lock on data']} wrong locks on data words, "
              f"{counts['no lock']} without lock, {overflow_cases} with an overflow "
              f"({unbroken_overflows} in an unbroken training)")
        if worst is not None and family == "training":
            print(f"  longest: {worst[0]} rx_clk cycles from index 0 of the last training on the last lane ({worst[1]})")
        failed |= counts["wrong lock"] + counts["wrong lock on data"] + counts["no lock"] != 0
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
