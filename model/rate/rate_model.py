#!/usr/bin/env python3
# ============================================================================
# rate_model.py
# Cycle models of the lookup rate on random slices
# ============================================================================
import argparse
import random

SLICES = 4
PORTS = 8


# ----------------------------------------------------------------------------
# Freely ordered requests
# ----------------------------------------------------------------------------
# T requests held in any order. Every slice with a request takes one a cycle,
# and each request taken is replaced by one for a random slice.
def pool_rate(held, cycles, seed):
    rng = random.Random(seed)
    backlog = [0] * SLICES
    for _ in range(held):
        backlog[rng.randrange(SLICES)] += 1
    warm = cycles // 20
    served = 0
    for cycle in range(cycles):
        taken = 0
        for s in range(SLICES):
            if backlog[s]:
                backlog[s] -= 1
                taken += 1
        if cycle >= warm:
            served += taken
        for _ in range(taken):
            backlog[rng.randrange(SLICES)] += 1
    return served / (cycles - warm)


# ----------------------------------------------------------------------------
# Requests held by slice
# ----------------------------------------------------------------------------
# Each port holds its ingress and hold registers in order, and one queue
# entry for each slice. A slice's arbiter takes the queue entry or the
# ingress request of one port a cycle, in round-robin order.
def port_rate(cycles, seed):
    rng = random.Random(seed)
    queued = [[False] * SLICES for _ in range(PORTS)]
    waiting = [[rng.randrange(SLICES), rng.randrange(SLICES)] for _ in range(PORTS)]
    pointer = [0] * SLICES
    warm = cycles // 20
    served = 0
    for cycle in range(cycles):
        direct = [False] * PORTS
        for s in range(SLICES):
            for k in range(PORTS):
                p = (pointer[s] + k) % PORTS
                if queued[p][s]:
                    queued[p][s] = False
                elif waiting[p] and waiting[p][0] == s and not direct[p]:
                    direct[p] = True
                else:
                    continue
                pointer[s] = (p + 1) % PORTS
                if cycle >= warm:
                    served += 1
                break
        for p in range(PORTS):
            if direct[p]:
                waiting[p].pop(0)
            elif waiting[p] and not queued[p][waiting[p][0]]:
                queued[p][waiting[p][0]] = True
                waiting[p].pop(0)
            if len(waiting[p]) < 2:
                waiting[p].append(rng.randrange(SLICES))
    return served / (cycles - warm)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print("held  model   4 - 12/(2T + 3)")
    for held in (32, 48, 58, 64, 96, 117, 128):
        rate = pool_rate(held, args.cycles, args.seed)
        print(f"{held:4d}  {rate:.3f}   {4 - 12 / (2 * held + 3):.3f}")
    print(f"design's ports, six requests held by slice: {port_rate(args.cycles, args.seed):.3f}")


if __name__ == "__main__":
    main()
