#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dwina_mud_model as mud
import gen_cases as gen

NAMES = ("QPSK", "16QAM", "64QAM")


def trial(rng, cfg, active, paths, snr_db, spread_db):
    """one block between two neighbours with the same load; returns truth and the first-pass decision"""
    plans = []
    for b in range(3):
        codes = [None] * mud.CODES
        for k in rng.choice(mud.CODES, active, replace=False):
            codes[int(k)] = int(rng.integers(0, 3))
        plans.append(gen.BlockPlan(b, codes, list(rng.uniform(-spread_db, spread_db, mud.CODES))))
    y = np.concatenate([gen.chips(cfg.scramble_init, p, gen.symbols(rng, p)) for p in plans])
    h = gen.channel_response(paths)
    up = np.zeros(2 * y.size, dtype=complex)
    up[0::2] = y
    x = np.convolve(up, h)[:up.size]
    noise = np.mean(np.abs(x) ** 2) / 10 ** (snr_db / 10)
    x += np.sqrt(noise / 2) * (rng.standard_normal(x.size) + 1j * rng.standard_normal(x.size))
    xi = np.clip(np.round(x.real), -128, 127).astype(np.int64)
    xq = np.clip(np.round(x.imag), -128, 127).astype(np.int64)
    words = mud.pack_samples(xi, xq)
    taps = gen.tap_set(h, 1.0, np.mean(np.abs(y) ** 2), noise + 1 / 6, cfg)
    tap_i, tap_q = mud.unpack_taps(taps)
    window = words[mud.CHIPS - mud.EDGE:2 * mud.CHIPS + mud.EDGE]
    si, sq = mud.unpack_samples(window)
    ei, eq = mud.equalize(si, sq, tap_i[:mud.EQ_TAPS], tap_q[:mud.EQ_TAPS], cfg.eq_shift)
    ci, cq = mud.block_code(cfg.scramble_init, 1)
    ri, rq = mud.despread(ei, eq, ci, cq)
    return plans[1].codes, mud.classify(cfg, ri, rq)


def measure(cfg, blocks, seed, active, paths, snr_db, spread_db):
    rng = np.random.default_rng(seed)
    table = np.zeros((4, 4), dtype=int)
    kurtosis = {0: [], 1: [], 2: [], None: []}
    energy = {True: [], False: []}
    for _ in range(blocks):
        codes, decision = trial(rng, cfg, active, paths, snr_db, spread_db)
        for k, mod in enumerate(codes):
            e = int(decision.energy[k])
            energy[mod is not None].append(e)
            if mod is None:
                table[3, int(decision.modulation[k]) if decision.active[k] else 3] += 1
                continue
            kurtosis[mod].append(32 * int(decision.fourth[k]) / max(e, 1) ** 2)
            table[mod, int(decision.modulation[k]) if decision.active[k] else 3] += 1
    return table, kurtosis, energy


def main():
    parser = argparse.ArgumentParser(description="modulation misclassification of the classifier, 32 symbols a code")
    parser.add_argument("--blocks", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--active", type=int, default=10, help="active codes a block")
    parser.add_argument("--snr", type=float, default=24.0, help="signal to noise at the input in dB")
    parser.add_argument("--spread", type=float, default=2.0, help="code power spread in dB, either way")
    parser.add_argument("--statistics", action="store_true", help="print the normalized fourth moment and energy")
    args = parser.parse_args()
    cfg = mud.Config()
    paths = [(3, 0.8, 30.0), (6, 0.45, -70.0), (12, 0.3, 140.0)]
    table, kurtosis, energy = measure(cfg, args.blocks, args.seed, args.active, paths, args.snr, args.spread)

    print("registers: ACTIVE_THRESHOLD %d, MOD_LOW %d (%.3f), MOD_HIGH %d (%.3f)"
          % (cfg.active_threshold, cfg.mod_low, cfg.mod_low / 256, cfg.mod_high, cfg.mod_high / 256))
    print("%d blocks, %d active codes a block, %.1f dB signal to noise, powers within %.1f dB"
          % (args.blocks, args.active, args.snr, args.spread))
    print("%-8s %8s %8s %8s %8s %8s %10s" % ("sent", "codes", "QPSK", "16QAM", "64QAM", "inactive", "wrong"))
    for row, name in enumerate(NAMES + ("inactive",)):
        total = table[row].sum()
        wrong = total - table[row, row]
        print("%-8s %8d %8d %8d %8d %8d %9.2f%%" % (name, total, *table[row], 100.0 * wrong / max(total, 1)))
    if args.statistics:
        for mod, values in kurtosis.items():
            if values:
                v = np.array(values)
                print("%s: fourth moment mean %.3f, deviation %.3f, 1%% %.3f, 99%% %.3f"
                      % (NAMES[mod], v.mean(), v.std(), np.percentile(v, 1), np.percentile(v, 99)))
        for act, values in energy.items():
            if not values:
                continue
            v = np.array(values)
            print("%s codes: energy min %d, 1%% %.0f, median %.0f, 99%% %.0f, max %d"
                  % ("active" if act else "inactive", v.min(), np.percentile(v, 1), np.median(v),
                     np.percentile(v, 99), v.max()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
