#!/usr/bin/env python3
# ============================================================================
# trellis_golden.py  Trellis stimulus and expected results
# ============================================================================
"""Writes the issue stream of four interleaved slots and the results that the
trellis must return, from the number formats of the block specification,
sections 3.7 to 3.10.

Usage: trellis_golden.py --states N --seed S --cycles C --out DIR [--corrupt K]
                         [--model LIB [--model-states N]]

With --model, every step is also run through the C model, built as a shared
library, and a difference in any entry fails the run.
"""

import argparse
import ctypes
import os
import random
import sys

LATENCY = 4
META_W = 45
UW_LEN = 32

# Events that the stream reaches, printed with the counts
reach = {"z_sat": 0, "k_clamp": 0, "e_clamp": 0, "bm_tie": 0, "acs_tie": 0,
         "moved": 0}


# ============================================================================
# Number formats
# ============================================================================

def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, x))


def clamp(x, low, high):
    return max(low, min(high, x))


def levels(qam):
    return 4 << qam


def level(index, m):
    return 2 * index - (m - 1)


def subset_bits(u, v):
    s0 = (u + v) & 1
    s1 = u & 1
    s2 = ((u >> 1) + (v >> 1)) & 1
    return (s2 << 2) | (s1 << 1) | s0


def subset(symbol, log_states):
    return subset_bits(symbol >> 5, symbol & 31) & ((1 << log_states) - 1)


def subset_index(symbol, log_states):
    u = symbol >> 5
    v = symbol & 31
    if log_states == 3:
        return ((u >> 1) << 3) | (v >> 2)
    if log_states == 2:
        return ((u >> 1) << 4) | (v >> 1)
    return (u << 4) | (v >> 1)


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


# ============================================================================
# Trellis step
# ============================================================================

def cancel(yt, taps, history, m):
    ps_i = 0
    ps_q = 0
    for (h_i, h_q), symbol in zip(taps, history):
        l_i = level(symbol >> 5, m)
        l_q = level(symbol & 31, m)
        ps_i += h_i * l_i - h_q * l_q
        ps_q += h_i * l_q + h_q * l_i
    z_i = yt[0] - ((ps_i + 4) >> 3)
    z_q = yt[1] - ((ps_q + 4) >> 3)
    if sat(z_i, 14) != z_i or sat(z_q, 14) != z_q:
        reach["z_sat"] += 1
    return sat(z_i, 14), sat(z_q, 14)


def slice_dimension(z, m):
    k_max = m // 4 - 1
    index = []
    square = []
    for r in range(4):
        w = z + 64 * (m - 1) - 128 * r + 256
        k = clamp(w >> 9, 0, k_max)
        if k != w >> 9:
            reach["k_clamp"] += 1
        idx = r + 4 * k
        e = clamp(z - 64 * (2 * idx - (m - 1)), -512, 511)
        if e != z - 64 * (2 * idx - (m - 1)):
            reach["e_clamp"] += 1
        index.append(idx)
        square.append(min((e * e) >> 6, 4095))
    return index, square


def branch_metrics(z, m, log_states):
    idx_i, sq_i = slice_dimension(z[0], m)
    idx_q, sq_q = slice_dimension(z[1], m)
    metric = [None] * (1 << log_states)
    decision = [None] * (1 << log_states)
    for c in range(16):
        ru = c >> 2
        rv = c & 3
        x = subset_bits(ru, rv) & ((1 << log_states) - 1)
        distance = sq_i[ru] + sq_q[rv]
        if metric[x] is None or distance < metric[x]:
            metric[x] = distance
            decision[x] = (idx_i[ru] << 5) | idx_q[rv]
        elif distance == metric[x]:
            reach["bm_tie"] += 1
    return metric, decision


def initial_state(states, log_states, uw_tail):
    start = subset(uw_tail[0], log_states)
    pm = [0 if x == start else 8191 for x in range(states)]
    history = [list(uw_tail) for _ in range(states)]
    return {"pm": pm, "history": history}


def step(state, states, log_states, yt, taps, qam, force, force_sub):
    m = levels(qam)
    metric = []
    decision = []
    for p in range(states):
        z = cancel(yt, taps, state["history"][p], m)
        bm, dec = branch_metrics(z, m, log_states)
        if force:
            forced = force_sub & (states - 1)
            bm = [b if x == forced else 8191 for x, b in enumerate(bm)]
        metric.append(bm)
        decision.append(dec)

    pm = []
    history = []
    entries = []
    for x in range(states):
        candidates = [(state["pm"][p] + metric[p][x]) & 0xFFFF for p in range(states)]
        best = None
        for p in range(states):
            beaten = False
            for q in range(states):
                if q == p:
                    continue
                difference = signed16(candidates[q] - candidates[p])
                if difference < 0 or (difference == 0 and q < p):
                    beaten = True
            if not beaten:
                assert best is None, "two survivors win"
                best = p
        assert best is not None, "no survivor wins"
        for p, value in enumerate(candidates):
            assert 0 <= signed16(value - candidates[best]) < 16383, "metric spread"
            if p != best and value == candidates[best]:
                reach["acs_tie"] += 1
        if best != x:
            reach["moved"] += 1
        pm.append(candidates[best])
        history.append([decision[best][x]] + state["history"][best][:2])
        entries.append((best << (10 - log_states)) | subset_index(decision[best][x], log_states))
    return {"pm": pm, "history": history}, entries


# ============================================================================
# Issue stream
# ============================================================================

def random_point(rng, m, outside):
    if outside:
        return (rng.randrange(32) << 5) | rng.randrange(32)
    return (rng.randrange(m) << 5) | rng.randrange(m)


def random_tap(rng, leading):
    if rng.random() < 0.3:
        return rng.randrange(-512, 512)
    spread = 40 if leading else 20
    return clamp(int(rng.gauss(0, spread)), -512, 511)


def new_block(rng, states):
    qam = rng.randrange(4)
    # Full-scale taps on the largest constellation drive z into saturation
    extreme = rng.random() < 0.1
    if extreme:
        qam = 3
    m = levels(qam)
    if extreme:
        taps = [(rng.choice([-512, -511, 511, 510]), rng.choice([-512, -511, 511, 510]))
                for _ in range(3)]
    else:
        taps = [(random_tap(rng, k == 0), random_tap(rng, k == 0)) for k in range(3)]
    # Unique-word symbols outside the constellation test the exact level of
    # registered symbols.
    outside = rng.random() < 0.1
    uw = [random_point(rng, m, outside) for _ in range(UW_LEN)]
    if rng.random() < 0.1:
        length = 512
    else:
        length = rng.randrange(UW_LEN + 1, 200)
    return {
        "qam": qam, "taps": taps, "uw": uw, "length": length, "extreme": extreme,
        "next": 0, "skip": rng.choice([0.0, 0.1, 0.3, 0.6]),
    }


def sample(rng, block, state_history):
    m = levels(block["qam"])
    if block["extreme"] and rng.random() < 0.5:
        return rng.choice([-4096, -4095, 4094, 4095]), rng.choice([-4096, -4095, 4094, 4095])
    if rng.random() < 0.2:
        return rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)
    # A point of the constellation with the ISI of a plausible history and
    # some noise, so that decisions and ties are realistic
    point = random_point(rng, m, False)
    taps = [(512, 0)] + block["taps"]
    history = [point] + state_history
    y_i = 0
    y_q = 0
    for (h_i, h_q), symbol in zip(taps, history):
        l_i = level(symbol >> 5, m)
        l_q = level(symbol & 31, m)
        y_i += (h_i * l_i - h_q * l_q) >> 3
        y_q += (h_i * l_q + h_q * l_i) >> 3
    noise = rng.choice([0, 4, 16, 64])
    y_i += int(rng.gauss(0, noise)) if noise else 0
    y_q += int(rng.gauss(0, noise)) if noise else 0
    return sat(y_i, 13), sat(y_q, 13)


# ============================================================================
# C model
# ============================================================================

class ModelRecord(ctypes.Structure):
    _fields_ = [("h_i", ctypes.c_int * 3), ("h_q", ctypes.c_int * 3),
                ("qam", ctypes.c_int), ("grid", ctypes.c_int),
                ("uw", ctypes.c_uint16 * UW_LEN)]


class ModelTrellis(ctypes.Structure):
    _fields_ = [("states", ctypes.c_int), ("pm", ctypes.c_uint16 * 8),
                ("hist", (ctypes.c_uint16 * 3) * 8)]


class Model:
    def __init__(self, path, states):
        self.lib = ctypes.CDLL(path)
        self.states = states
        self.slots = [None] * 4
        self.steps = 0
        self.differences = 0

    def step(self, slot, block, k, yt, entries):
        if k == 0:
            record = ModelRecord()
            for n in range(3):
                record.h_i[n] = block["taps"][n][0]
                record.h_q[n] = block["taps"][n][1]
            record.qam = block["qam"]
            for n in range(UW_LEN):
                record.uw[n] = block["uw"][n]
            trellis = ModelTrellis()
            trellis.states = self.states
            self.slots[slot] = (record, trellis)
        record, trellis = self.slots[slot]
        # The model forces steps 480 to 511, so a short block's last 32 steps
        # are numbered as those.
        first_forced = block["length"] - UW_LEN
        step = k if k < first_forced else 512 - UW_LEN + (k - first_forced)
        result = (ctypes.c_uint16 * 8)()
        self.lib.rsse_trellis_step(ctypes.byref(trellis), ctypes.byref(record), step,
                                   yt[0], yt[1], result)
        self.steps += 1
        if list(result)[:len(entries)] != entries:
            self.differences += 1
            if self.differences <= 5:
                print("model differs at slot %d step %d: %s against %s"
                      % (slot, k, list(result)[:len(entries)], entries))


def pack(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def generate(states, seed, cycles, corrupt, model=None):
    rng = random.Random(seed)
    log_states = {2: 1, 4: 2, 8: 3}[states]
    slots = [None] * 4
    idle = [rng.randrange(0, 12) for _ in range(4)]
    golden = [None] * 4
    expected = {}
    stimulus = []
    reset_left = 3
    counts = {"steps": 0, "skips": 0, "inits": 0, "forced": 0, "resets": 1, "blocks": 0,
              "late_active": 0}
    cancelled = []

    for t in range(cycles):
        slot = t % 4
        rst = 1 if reset_left > 0 else 0
        if reset_left > 0:
            reset_left -= 1
        elif rng.random() < 0.0004:
            reset_left = rng.randrange(1, 9)
            rst = 1
            counts["resets"] += 1
            reset_left -= 1

        if rst:
            slots = [None] * 4
            golden = [None] * 4
            idle = [rng.randrange(0, 40) for _ in range(4)]
            for back in range(1, LATENCY):
                cancelled.append(t + LATENCY - back)
            cancelled.append(t + LATENCY)

        step_bit = 0
        init_bit = 0
        force_bit = 0
        force_sub = rng.randrange(8)
        yt = (rng.randrange(-4096, 4096), rng.randrange(-4096, 4096))
        taps = [(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(3)]
        qam = rng.randrange(4)
        uw_tail = [rng.randrange(1024) for _ in range(3)]
        meta = rng.getrandbits(META_W)

        finished = False
        if not rst:
            block = slots[slot]
            if block is None:
                if idle[slot] > 0:
                    idle[slot] -= 1
                else:
                    block = new_block(rng, states)
                    slots[slot] = block
                    counts["blocks"] += 1
            if block is None:
                # Idle turn. Init and force bits without a step must be ignored.
                init_bit = 1 if rng.random() < 0.2 else 0
                force_bit = rng.randrange(2)
            else:
                k = block["next"]
                taps = block["taps"]
                qam = block["qam"]
                uw_tail = [block["uw"][31], block["uw"][30], block["uw"][29]]
                skipping = rng.random() < block["skip"]
                if k >= block["length"] - UW_LEN:
                    force_bit = 1
                    offset = k - (block["length"] - UW_LEN)
                    # Bits above L are not read; they are random here.
                    force_sub = subset(block["uw"][offset], 3)
                    force_sub = (force_sub & (states - 1)) | (rng.randrange(8) & ~(states - 1))
                if skipping:
                    init_bit = 1 if rng.random() < 0.2 else 0
                    counts["skips"] += 1
                else:
                    step_bit = 1
                    init_bit = 1 if k == 0 else 0
                    if k == 0:
                        golden[slot] = initial_state(states, log_states, uw_tail)
                        counts["inits"] += 1
                    yt = sample(rng, block, golden[slot]["history"][0])
                    golden[slot], entries = step(golden[slot], states, log_states, yt,
                                                 taps, qam, force_bit, force_sub)
                    expected[t + LATENCY] = (meta, entries)
                    if model is not None:
                        model.step(slot, block, k, yt, entries)
                    counts["steps"] += 1
                    counts["forced"] += force_bit
                    block["next"] = k + 1
                    finished = block["next"] == block["length"]

        active = 1 if any(s is not None for s in slots) else 0
        # A block that starts while every other slot is idle may find
        # in_active still low in its first step, which must keep the clock on
        # by itself.
        others = [s for n, s in enumerate(slots) if n != slot and s is not None]
        if step_bit and init_bit and not others and rng.random() < 0.5:
            active = 0
            counts["late_active"] += 1
        if rst:
            active = rng.randrange(2)
        if finished:
            slots[slot] = None
            idle[slot] = rng.choice([0, 0, 0, 1, 3, 20, 200])
        stimulus.append(pack([
            (rst, 1), (active, 1), (step_bit, 1), (init_bit, 1), (force_bit, 1),
            (force_sub, 3),
            (yt[0], 13), (yt[1], 13),
            (taps[0][0], 10), (taps[0][1], 10), (taps[1][0], 10), (taps[1][1], 10),
            (taps[2][0], 10), (taps[2][1], 10),
            (qam, 2),
            (uw_tail[2], 10), (uw_tail[1], 10), (uw_tail[0], 10),
            (meta, META_W),
        ]))

    for t in cancelled:
        expected.pop(t, None)

    lines = []
    valid_seen = 0
    for t in range(cycles):
        if t in expected:
            meta, entries = expected[t]
            word = 0
            for x in reversed(range(states)):
                word = (word << 10) | entries[x]
            if corrupt is not None and valid_seen == corrupt:
                word ^= 1 << (7 % (10 * states))
            valid_seen += 1
            lines.append(pack([(1, 1), (meta, META_W), (word, 80)]))
        else:
            lines.append(0)
    return stimulus, lines, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--states", type=int, default=8, choices=[2, 4, 8])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--corrupt", type=int, default=None)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", default=None)
    parser.add_argument("--model-states", type=int, default=None)
    args = parser.parse_args()

    model_states = args.model_states or args.states
    model = Model(args.model, model_states) if args.model else None
    stimulus, lines, counts = generate(args.states, args.seed, args.cycles, args.corrupt, model)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        for word in stimulus:
            f.write("%044x\n" % word)
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        for word in lines:
            f.write("%032x\n" % word)
    print(" ".join("%s=%d" % item for item in list(counts.items()) + list(reach.items())))
    if model is not None:
        print("model: %d steps, %d differences" % (model.steps, model.differences))
        if model.steps == 0 or model.differences:
            sys.exit(1)


if __name__ == "__main__":
    main()
