#!/usr/bin/env python3
import argparse

import numpy as np

# CARRIER AND TRACKER CONSTANTS
N = 1024
L = 72
SYMBOL = N + L
LEAD = 4                                # search starts this many samples before the predicted body end
CONFIRM = 8
JUDGE = 10                              # judgement sample, counted from the predicted body end
TOLERANCE = 2
SETTLE_SYMBOLS = 3                      # symbols that the quantizer sees before the judged one
MEAN_MASK = (1 << 22) - 1
SIGMA = 6000.0
NOISE_SIGMA = 1800.0
BATCH = 2500

CASES = [("A aligned", L), ("B 71-sample prefix", L - 1), ("C 70-sample prefix", L - 2)]

START = SETTLE_SYMBOLS * SYMBOL         # first prefix sample of the judged symbol
BODY_END = START + SYMBOL - 1           # predicted body end p
LENGTH = BODY_END + JUDGE + 1
FIRST_TERM = BODY_END - LEAD - L + 1
KEEP = FIRST_TERM - N                   # first sample that the sums read


# SIGNAL
def rounded(x):
    return np.clip(np.trunc(x + np.where(x < 0, -0.5, 0.5)), -32767, 32767)


def draw(rng, shape, gaussian):
    if gaussian:
        return rounded(rng.normal(0.0, SIGMA, shape)).astype(np.int64)
    return rng.integers(-32768, 32768, shape, dtype=np.int64)


def signal_component(rng, trials, gaussian):
    bodies = [draw(rng, (trials, N), gaussian) for _ in range(SETTLE_SYMBOLS + 1)]
    next_end = draw(rng, (trials, L), gaussian)
    noise = rng.normal(0.0, NOISE_SIGMA, (trials, LENGTH)) if gaussian else None

    streams = []
    for _, prefix in CASES:
        parts = []
        masks = []
        for number, body in enumerate(bodies):
            length = prefix if number == SETTLE_SYMBOLS else L
            parts += [body[:, N - length:], body]
            masks += [np.ones(length, bool), np.zeros(N, bool)]
        used = LENGTH - sum(part.shape[1] for part in parts)
        parts.append(next_end[:, :used])
        masks.append(np.ones(used, bool))
        stream = np.concatenate(parts, axis=1)
        if gaussian:
            in_prefix = np.concatenate(masks)
            stream[:, in_prefix] = rounded(stream[:, in_prefix] + noise[:, in_prefix])
        streams.append(stream)
    return np.concatenate(streams, axis=0)


# QUANTIZER
def weight_shift(count):
    if count >= 16:
        return 5
    if count >= 8:
        return 4
    if count >= 4:
        return 3
    if count >= 2:
        return 2
    return count


def quantize(i_raw, q_raw):
    magnitude_sum = np.ascontiguousarray((np.abs(i_raw) + np.abs(q_raw)).T)
    threshold = np.empty((LENGTH - KEEP, i_raw.shape[0]), np.int64)
    mean = np.zeros(i_raw.shape[0], np.int64)
    for column in range(LENGTH):
        if column >= KEEP:
            threshold[column - KEEP] = mean >> 6
        shift = weight_shift(column)
        ceiling = (mean + (1 << shift) - 1) >> shift
        mean = (mean + (magnitude_sum[column] << (5 - shift)) - ceiling) & MEAN_MASK

    def level(x):
        x = x[:, KEEP:]
        return np.where(x < 0, -1, 1) * np.where(np.abs(x) > threshold.T, 3, 1)

    return level(i_raw), level(q_raw)


# SUMS AND METRIC
def metric(i_value, q_value):
    now = slice(FIRST_TERM - KEEP, LENGTH - KEEP)
    past = slice(0, LENGTH - KEEP - N)
    i_now, q_now = i_value[:, now], q_value[:, now]
    i_past, q_past = i_value[:, past], q_value[:, past]

    term_re = i_now * i_past + q_now * q_past
    term_im = q_now * i_past - i_now * q_past
    term_e = i_now ** 2 + q_now ** 2 + i_past ** 2 + q_past ** 2
    deficit = term_e - 2 * term_re

    def moving(term):
        total = np.cumsum(np.pad(term, ((0, 0), (1, 0))), axis=1)
        return total[:, L:] - total[:, :-L]

    p_re = moving(term_re)
    p_im = moving(term_im)
    energy = moving(term_e)

    # One's complement reads a negative part one low.
    abs_re = np.where(p_re < 0, -p_re - 1, p_re)
    abs_im = np.where(p_im < 0, -p_im - 1, p_im)
    larger = np.maximum(abs_re, abs_im)
    half_smaller = np.minimum(abs_re, abs_im) >> 1
    blend = half_smaller >= (larger >> 3)
    value = np.where(blend, 2 * larger - 2 * (larger >> 3) + 2 * half_smaller, 2 * larger) - energy
    strong = 4 * value + energy >= 0
    return value, strong, deficit[:, L - 1:]


# PEAK SEARCH AND JUDGEMENT
def judge(value, strong, deficit):
    rows = value.shape[0]
    peak = value[:, 0].copy()
    passed = strong[:, 0].copy()
    age = np.zeros(rows, np.int64)
    place = np.zeros(rows, np.int64)
    aligned = np.zeros(rows, bool)
    alone = np.zeros(rows, bool)
    copy = np.zeros(rows, bool)
    searching = np.ones(rows, bool)
    found = np.zeros(rows, bool)

    for count in range(1, LEAD + JUDGE + 1):
        sample = value[:, count]
        greater = searching & (sample > peak)
        equal = searching & (sample == peak)
        if count == LEAD:
            aligned = greater | equal
            alone = greater
            copy = sample + 8 * deficit[:, count] <= 0
        else:
            aligned &= ~greater
            alone &= ~(greater | equal)
        peak = np.where(greater, sample, peak)
        place = np.where(greater | equal, count, place)
        passed = np.where(greater | equal, strong[:, count], passed)
        age = np.where(greater | equal, 0, np.where(searching, age + 1, age))
        confirm = searching & (age == CONFIRM)
        found |= confirm
        searching &= ~confirm

    near = (place >= LEAD - TOLERANCE) & (place <= LEAD + TOLERANCE)
    counted = found & (aligned | near)
    exact = deficit[:, LEAD] == 0
    flags = {"old": counted & alone, "new": counted & alone & copy}
    for rule in ("old", "new"):
        flags[rule + " exact"] = flags[rule] & exact
        flags[rule + " weak"] = flags[rule] & ~passed
    flags["tie"] = aligned & ~alone
    flags["above"] = ~aligned
    flags["copy"] = alone & ~copy
    return flags


# TRIALS
def run(rng, trials, gaussian):
    totals = {}
    done = 0
    while done < trials:
        size = min(BATCH, trials - done)
        i_raw = signal_component(rng, size, gaussian)
        q_raw = signal_component(rng, size, gaussian)
        flags = judge(*metric(*quantize(i_raw, q_raw)))
        for number, (name, _) in enumerate(CASES):
            rows = slice(number * size, (number + 1) * size)
            for key, flag in flags.items():
                totals[name, key] = totals.get((name, key), 0) + int(flag[rows].sum())
        done += size
    return totals


def report(label, totals, trials):
    for name, _ in CASES:
        for rule in ("old", "new"):
            ok = totals[name, rule]
            line = f"{label} {name:<19} {rule} rule  ok {ok / trials:.4f} ({ok} of {trials})"
            if name.startswith("A"):
                causes = [("tie", "tie"), ("above p", "above")] + ([("copy", "copy")] if rule == "new" else [])
                shares = [f"{cause} {totals[name, key] / trials:.4f}" for cause, key in causes]
                line += ", lost to " + ", ".join(shares)
            else:
                line += f", {totals[name, rule + ' exact']} of them with p equal to its partner"
            line += f", threshold fails in {totals[name, rule + ' weak']}"
            print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    report("uniform ", run(rng, arguments.trials, False), arguments.trials)
    report("gaussian", run(rng, arguments.trials, True), arguments.trials)


if __name__ == "__main__":
    main()
