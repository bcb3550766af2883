#!/usr/bin/env python3
"""Header queue occupancy of the four streams at line rate, from a cycle model of the extractors and the arbiter."""

import argparse
import math
import random
import sys

CORE_MHZ = 1062.5
BLOCK_MHZ = 303.03 * 66 / 132
CYCLES_PER_BLOCK = CORE_MHZ / BLOCK_MHZ
SYNC_INTERVAL = 64
WORD_DWORDS = 8
STREAMS = 4
SIZES = list(range(8, 33, 4))


def packet_sizes(seed, count):
    generator = random.Random(seed)
    return [generator.choice(SIZES) for _ in range(count)]


def word_arrivals(phase, words):
    # One block slot in SYNC_INTERVAL carries the SYNC ordered set on both lanes and gives no stream word.
    arrivals = []
    slot = 0
    while len(arrivals) < words:
        if slot % SYNC_INTERVAL != SYNC_INTERVAL - 1:
            arrivals.append(math.ceil(phase + slot * CYCLES_PER_BLOCK))
        slot += 1
    return arrivals


def header_ready_cycles(sizes, arrivals):
    # A header is queued once the word with its first payload dword is in (every size here has a payload).
    ready = []
    dword = 0
    for size in sizes:
        word = (dword + 1) // WORD_DWORDS
        if word >= len(arrivals):
            break
        ready.append(arrivals[word])
        dword += size // 4
    return ready


def simulate(ready_lists, cycles, depth):
    queues = [0] * STREAMS
    next_header = [0] * STREAMS
    last_push = [-1] * STREAMS
    peak = [0] * STREAMS
    drops = [0] * STREAMS
    pointer = 0

    for cycle in range(cycles):
        start = list(queues)

        # arbiter, round robin over entries queued before this cycle
        for offset in range(STREAMS):
            stream = (pointer + offset) % STREAMS
            if start[stream] > 0:
                queues[stream] -= 1
                pointer = (stream + 1) % STREAMS
                break

        # extractors, one header per cycle each, dropped on a queue that was full at the start of the cycle
        for stream in range(STREAMS):
            ready = ready_lists[stream]
            index = next_header[stream]
            if index < len(ready) and ready[index] <= cycle and last_push[stream] < cycle:
                next_header[stream] += 1
                last_push[stream] = cycle
                if start[stream] >= depth:
                    drops[stream] += 1
                else:
                    queues[stream] += 1

        for stream in range(STREAMS):
            peak[stream] = max(peak[stream], queues[stream])

    offered = [sum(1 for r in ready_lists[s] if r < cycles) for s in range(STREAMS)]
    return peak, drops, offered


def stimulus(seeds, cycles, phases, burst_word=None, burst_packets=0):
    words = int(cycles / CYCLES_PER_BLOCK) + 2
    ready_lists = []
    for stream in range(STREAMS):
        sizes = packet_sizes(seeds[stream], words * WORD_DWORDS)
        if burst_packets:
            # replace packets from the first one that starts in burst_word by a run of 8-byte packets
            dword = 0
            for index, size in enumerate(sizes):
                if dword >= burst_word * WORD_DWORDS:
                    sizes[index:index + burst_packets] = [8] * burst_packets
                    break
                dword += size // 4
        ready_lists.append(header_ready_cycles(sizes, word_arrivals(phases[stream], words)))
    return ready_lists


def longest_burst(seeds, cycles, phases, depth, starts):
    # the latest burst leaves 600 words behind it so that its backlog drains inside the run
    words = int(cycles / CYCLES_PER_BLOCK) - 600
    low, high = 0, 4096
    while low < high:
        count = (low + high + 1) // 2
        absorbed = True
        for start in range(starts):
            word = (start + 1) * words // (starts + 1)
            ready_lists = stimulus(seeds, cycles, phases, word, count)
            _, drops, _ = simulate(ready_lists, cycles, depth)
            if sum(drops):
                absorbed = False
                break
        if absorbed:
            low = count
        else:
            high = count - 1
    return low


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1, help="stream s uses seed + s")
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--phase", choices=["aligned", "spread"], default="aligned",
                        help="aligned: all four streams deliver a word in the same cycle")
    parser.add_argument("--burst-starts", type=int, default=64, help="0 skips the burst search")
    parser.add_argument("--seed-sweep", type=int, default=0, help="also run this many further seed sets")
    arguments = parser.parse_args()

    seeds = [arguments.seed + stream for stream in range(STREAMS)]
    if arguments.phase == "aligned":
        phases = [0.0] * STREAMS
    else:
        phases = [stream * CYCLES_PER_BLOCK / STREAMS for stream in range(STREAMS)]

    ready_lists = stimulus(seeds, arguments.cycles, phases)
    peak, drops, offered = simulate(ready_lists, arguments.cycles, arguments.depth)

    print(f"stimulus: {arguments.cycles} cycles, sizes 8..32 bytes in 4-byte steps, seeds {seeds}, "
          f"SYNC every {SYNC_INTERVAL} blocks, phases {arguments.phase}")
    print(f"offered headers per cycle: {sum(offered) / arguments.cycles:.3f}")
    print(f"{'stream':>6} {'headers':>8} {'peak':>5} {'drops':>6}")
    for stream in range(STREAMS):
        print(f"{stream:>6} {offered[stream]:>8} {peak[stream]:>5} {drops[stream]:>6}")
    print(f"peak occupancy {max(peak)}, drops {sum(drops)} at depth {arguments.depth}")

    if arguments.seed_sweep:
        worst = 0
        for index in range(1, arguments.seed_sweep + 1):
            sweep_seeds = [arguments.seed + STREAMS * index + stream for stream in range(STREAMS)]
            sweep_peak, _, _ = simulate(stimulus(sweep_seeds, arguments.cycles, phases), arguments.cycles, 1 << 20)
            worst = max(worst, max(sweep_peak))
        print(f"worst peak over {arguments.seed_sweep} further seed sets: {worst}")

    if arguments.burst_starts:
        burst = longest_burst(seeds, arguments.cycles, phases, arguments.depth, arguments.burst_starts)
        print(f"longest burst of 8-byte packets on all four streams at once without a drop at depth "
              f"{arguments.depth}: {burst} packets per stream ({arguments.burst_starts} start points)")

    return 1 if sum(drops) else 0


if __name__ == "__main__":
    sys.exit(main())
