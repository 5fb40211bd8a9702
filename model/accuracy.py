#!/usr/bin/env python3
# Nith-SIC fixed-point accuracy run

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors
import nith_model as model
import reference

SINR_CEILING = 65535 / 64.0


def run_prb(rng, layers, mod, snr_db):
    mods = [mod] * layers
    gram, vector_re, vector_im, noise_var, levels = gen_vectors.synthesize(rng, layers, mods, snr_db)
    scaled = gen_vectors.scale_prb(gram, vector_re, vector_im, noise_var)
    exponent, gram_upper, vectors, noise_word, noise_exp = scaled
    full_mods = mods + [0] * (model.MAX_LAYERS - layers)

    fac = model.factor(gram_upper, noise_word, noise_exp, layers, full_mods)
    outputs, decisions = model.detect_with_decisions(fac, vectors)
    fixed = np.array([[complex(*symbol) for symbol in row] for row in outputs]) / 2.0 ** 14
    fixed_re = np.array([[d[0] for d in row] for row in decisions])
    fixed_im = np.array([[d[1] for d in row] for row in decisions])

    order, sinr, double, double_levels = reference.reference_prb(gram_upper, noise_word, noise_exp, layers,
                                                                 full_mods, vectors)

    sent_re, sent_im = levels
    sent = (sent_re + 1j * sent_im) * reference.SCALE[mod]
    return {
        "fixed_error": np.abs(fixed - sent) ** 2,
        "double_error": np.abs(double - sent) ** 2,
        "difference": np.abs(fixed - double) ** 2,
        "fixed_wrong": (fixed_re != sent_re) | (fixed_im != sent_im),
        "double_wrong": (double_levels[0] != sent_re) | (double_levels[1] != sent_im),
        "fixed_sinr": np.array(fac.sinr[:layers]) / 64.0,
        "double_sinr": np.minimum(sinr, SINR_CEILING),
        "same_order": fac.order == order,
        "noise_word": noise_word,
        "noise_exp": noise_exp,
    }


def decibels(value):
    return 10.0 * np.log10(max(value, 1e-30))


def summarize(results):
    fixed_sinr = np.concatenate([r["fixed_sinr"] for r in results])
    double_sinr = np.concatenate([r["double_sinr"] for r in results])
    valid = (fixed_sinr > 0) & (double_sinr > 0)
    sinr_error = np.abs(10.0 * np.log10(fixed_sinr[valid]) - 10.0 * np.log10(double_sinr[valid]))
    return {
        "evm_fixed": decibels(np.mean(np.concatenate([r["fixed_error"].ravel() for r in results]))),
        "evm_double": decibels(np.mean(np.concatenate([r["double_error"].ravel() for r in results]))),
        "difference": decibels(np.mean(np.concatenate([r["difference"].ravel() for r in results]))),
        "ser_fixed": np.mean(np.concatenate([r["fixed_wrong"].ravel() for r in results])),
        "ser_double": np.mean(np.concatenate([r["double_wrong"].ravel() for r in results])),
        "sinr_mean": float(np.mean(sinr_error)) if sinr_error.size else float("nan"),
        "sinr_max": float(np.max(sinr_error)) if sinr_error.size else float("nan"),
        "saturated": float(np.mean(fixed_sinr >= SINR_CEILING)),
        "order": float(np.mean([r["same_order"] for r in results])),
        "noise_word": int(np.median([r["noise_word"] for r in results])),
        "noise_exp": int(np.median([r["noise_exp"] for r in results])),
    }


def measure(mod, layers, snr_db, prbs, seed):
    rng = np.random.default_rng([seed, mod, layers, int(round(10 * snr_db))])
    return summarize([run_prb(rng, layers, mod, snr_db) for _ in range(prbs)])


HEADER = ("| Modulation | Layers | SNR (dB) | noise_exp | noise_var | EVM fixed (dB) | EVM double (dB) | Fixed vs double (dB) "
          "| SER fixed | SER double | SINR error mean (dB) | SINR error max (dB) | SINR saturated | Same order |")
RULE = "|" + "|".join("---" for _ in range(14)) + "|"


def table_row(mod, layers, snr_db, figures):
    return (f"| {model.MOD_NAMES[mod]} | {layers} | {snr_db:g} | {figures['noise_exp']} | {figures['noise_word']} "
            f"| {figures['evm_fixed']:.1f} | {figures['evm_double']:.1f} | {figures['difference']:.1f} "
            f"| {figures['ser_fixed']:.2e} | {figures['ser_double']:.2e} "
            f"| {figures['sinr_mean']:.3f} | {figures['sinr_max']:.3f} "
            f"| {100 * figures['saturated']:.0f}% | {100 * figures['order']:.0f}% |")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare the bit-exact model with the double reference.")
    parser.add_argument("--prbs", type=int, default=24, help="PRBs per modulation, layer count and SNR")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--snr", type=float, nargs="+", default=[20.0, 25.0, 30.0, 35.0, 40.0, 45.0, 50.0])
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "accuracy.txt"))
    args = parser.parse_args(argv)

    start = time.time()
    rows = []
    gaps = {snr_db: 0.0 for snr_db in args.snr}
    for mod in range(4):
        for layers in (8, 4):
            for snr_db in args.snr:
                figures = measure(mod, layers, snr_db, args.prbs, args.seed)
                rows.append(table_row(mod, layers, snr_db, figures))
                gaps[snr_db] = max(gaps[snr_db], figures["evm_fixed"] - figures["evm_double"])
                print(f"accuracy: {model.MOD_NAMES[mod]} n={layers} {snr_db:g} dB "
                      f"EVM fixed {figures['evm_fixed']:.1f} double {figures['evm_double']:.1f} "
                      f"SER {figures['ser_fixed']:.1e}/{figures['ser_double']:.1e} "
                      f"({time.time() - start:.0f} s)")

    command = "python3 model/accuracy.py --prbs {} --seed {} --snr {}".format(
        args.prbs, args.seed, " ".join(f"{snr:g}" for snr in args.snr))
    with open(args.output, "w") as handle:
        summary = ", ".join(f"{gap:.2f} dB at {snr_db:g} dB" for snr_db, gap in gaps.items())
        handle.write(ACCURACY_TEXT.format(command=command, prbs=args.prbs, summary=summary,
                                          table="\n".join([HEADER, RULE] + rows)))
    print(f"accuracy: wrote {args.output} in {time.time() - start:.0f} s")
    return 0


ACCURACY_TEXT = """\
Nith-SIC model accuracy
=======================

The bit-exact model (model/nith_model.py) is compared with a double-precision
MMSE-SIC of the same algorithm and leaving order (model/reference.py). Both
models detect the same integer inputs, so the table shows the error of the
fixed-point arithmetic alone. Every layer of a PRB carries the same
modulation. Each row is {prbs} PRBs of 144 REs on a flat i.i.d. Rayleigh
channel with 64 receive antennas.

Run it again with this command (the seed fixes every channel, symbol and noise draw):

    {command}

The SNR is the matched-filter SNR of one layer (64 Es/N0) in dB. noise_exp
and noise_var are the median header fields, so sigma^2 is about
noise_var * 2^-(16 + noise_exp) at the Gram's scale. EVM is measured
against the transmitted symbols, and "Fixed vs double" is the mean squared
difference between the two equalized outputs, both in dB relative to unit
symbol energy. The SINR error is the absolute difference in dB between the
reported Q10.6 SINR and the double SINR clipped to 1023.984, over the layers
where both are above 0. The ceiling is 30.1 dB, so from about 30 dB on most
layers report it (column "SINR saturated") and the SINR error says little
there. "Same order" is the share of PRBs with the same leaving order in both
models.

The largest EVM loss of the fixed-point model against the double model over
all rows of one SNR is {summary}.

{table}
"""


if __name__ == "__main__":
    sys.exit(main())
