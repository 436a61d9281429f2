#!/usr/bin/env python3
"""Exhaustive search of the hasher's write-queue occupancy under its probe reservation rule.

The state is the number of queue entries addressed to each bank, whether the point in the open-voxel
register writes a slot, and whether a point is in the select stage. In every cycle the search takes
every choice of candidate (none, a probe of either pair, a point that follows its voxel), of the bank
of the slot that the open voxel writes and whether that write merges, of a merge that retakes the entry
draining in the same cycle, of the select point's outcome (insert, no write, retry that cancels the
probe behind it), and applies the drain and reservation rules of doc/spec.rst (Load rate).
"""

import argparse
import itertools
import sys

BANKS = 4


def successors(state, depth, extra):
    counts, commit_writes, select_valid = state
    used = sum(counts)
    pending = [count > 0 for count in counts]

    # the open voxel's write: a new entry in any bank, or a merge into a bank that has an entry
    writes = [None]
    if commit_writes:
        writes = [(bank, merge) for bank in range(BANKS) for merge in (False, True) if pending[bank] or not merge]

    candidates = [None] + [(read, pair) for read in (False, True) for pair in (0, 1)]
    for write, candidate in itertools.product(writes, candidates):
        candidate_read = candidate is not None and candidate[0]
        pair = candidate[1] if candidate is not None else 0
        certain = sum(1 for bank in range(BANKS)
                      if pending[bank] and not (candidate_read and bank >> 1 == pair))
        room = used + int(write is not None) + select_valid <= depth + certain + extra
        issue = candidate is not None and room
        drains = [pending[bank] and not (issue and candidate_read and bank >> 1 == pair) for bank in range(BANKS)]

        retakes = [False]
        if write is not None and write[1] and drains[write[0]]:
            retakes = [False, True]
        # a new entry goes to one that is free at the start of the cycle, not to one that drains in it
        if write is not None and not write[1] and used == depth:
            yield None
            continue
        for retake in retakes:
            after = [count - int(drain) for count, drain in zip(counts, drains)]
            if write is not None:
                bank, merge = write
                if not merge or retake:
                    after[bank] += 1
            outcomes = [(False, False)]
            if select_valid:
                outcomes = [(True, False), (False, False), (False, True)]
            for inserts, retry in outcomes:
                yield tuple(after), inserts, int(issue and not retry)


def search(depth, extra):
    start = ((0,) * BANKS, False, 0)
    seen = {start}
    frontier = [start]
    peak = 0
    while frontier:
        following = []
        for state in frontier:
            for successor in successors(state, depth, extra):
                if successor is None:
                    return False, depth + 1, state, len(seen)
                used = sum(successor[0])
                if used > depth:
                    return False, used, state, len(seen)
                peak = max(peak, used)
                if successor not in seen:
                    seen.add(successor)
                    following.append(successor)
        frontier = following
    return True, peak, None, len(seen)


def main():
    parser = argparse.ArgumentParser(description="check the write queue's reservation rule")
    parser.add_argument("--depth", type=int, default=8, help="queue entries")
    parser.add_argument("--extra", type=int, default=0, help="entries promised beyond the rule, to see it fail")
    args = parser.parse_args()

    safe, peak, state, states = search(args.depth, args.extra)
    if not safe:
        print("queue overflow: %d entries after state %s (%d states searched)" % (peak, state, states))
        return 1
    print("%d reachable states, at most %d of %d entries used" % (states, peak, args.depth))
    if peak < args.depth:
        print("entry %d is never used" % (peak + 1))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
