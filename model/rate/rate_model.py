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
# Request pools of the ports
# ----------------------------------------------------------------------------
# Each port holds its ingress register and a pool of depth requests in any
# order. A slice's arbiter takes one port a cycle, in round-robin order, and
# from it the port's pooled request for that slice, else its ingress request.
# Ready for the next cycle is set while the ingress register will be empty or
# the pool will have a free entry after this cycle's grants.
def pool_port_rate(depth, cycles, seed):
    rng = random.Random(seed)
    pools = [[] for _ in range(PORTS)]
    ingress = [rng.randrange(SLICES) for _ in range(PORTS)]
    ready = [True] * PORTS
    pointer = [0] * SLICES
    warm = cycles // 20
    served = 0
    for cycle in range(cycles):
        direct = [None] * PORTS
        taken = [[False] * SLICES for _ in range(PORTS)]
        for s in range(SLICES):
            for k in range(PORTS):
                p = (pointer[s] + k) % PORTS
                pooled = s in pools[p]
                if not pooled and ingress[p] != s:
                    continue
                taken[p][s] = True
                if not pooled:
                    direct[p] = s
                pointer[s] = (p + 1) % PORTS
                if cycle >= warm:
                    served += 1
                break
        for p in range(PORTS):
            free = len(pools[p]) < depth
            for s in range(SLICES):
                if taken[p][s] and direct[p] != s:
                    pools[p].remove(s)
            if ingress[p] is not None and (direct[p] == ingress[p] or free):
                if direct[p] != ingress[p]:
                    pools[p].append(ingress[p])
                ingress[p] = None
            if ready[p] and ingress[p] is None:
                ingress[p] = rng.randrange(SLICES)
            ready[p] = ingress[p] is None or len(pools[p]) < depth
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
    print("pool  ports' pools (held: pool and ingress register of eight ports)")
    for depth in (6, 7, 8, 9, 10):
        print(f"{depth:4d}  {pool_port_rate(depth, args.cycles, args.seed):.3f}   held {PORTS * (depth + 1)}")


if __name__ == "__main__":
    main()
