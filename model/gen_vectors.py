#!/usr/bin/env python3
# Nith-SIC test vector generator

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nith_model as model

ANTENNAS = 64
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
CASE_NAMES = ("workload", "full", "partial", "mixed", "framing")


# Channel and symbols

def constellation_scale(mod):
    return 1.0 / np.sqrt(2.0 * (4 ** (mod + 1) - 1) / 3.0)


def random_levels(rng, mod, count):
    side = 2 ** (mod + 1)
    return 2 * rng.integers(0, side, count) - side + 1


def quantize(values, exponent, fraction):
    scaled = values * (2.0 ** (fraction - exponent))
    return (np.sign(scaled) * np.floor(np.abs(scaled) + 0.5)).astype(np.int64)


# Complex arithmetic is spelled out on real arrays with a fixed summation order, so that the
# stored cases do not depend on the BLAS build or the SIMD width of the machine.
def synthesize(rng, layers, mods, snr_db, correlation=0.0):
    half = np.sqrt(0.5)
    channel_re = rng.standard_normal((ANTENNAS, layers)) * half
    channel_im = rng.standard_normal((ANTENNAS, layers)) * half
    if correlation > 0.0 and layers > 1:
        channel_re[:, 1] = correlation * channel_re[:, 0] + (1.0 - correlation) * channel_re[:, 1]
        channel_im[:, 1] = correlation * channel_im[:, 0] + (1.0 - correlation) * channel_im[:, 1]

    # Draw unit-energy symbols
    levels_re = np.zeros((model.RES_PER_PRB, layers), dtype=np.int64)
    levels_im = np.zeros((model.RES_PER_PRB, layers), dtype=np.int64)
    symbol_re = np.zeros((model.RES_PER_PRB, layers))
    symbol_im = np.zeros((model.RES_PER_PRB, layers))
    for j in range(layers):
        levels_re[:, j] = random_levels(rng, mods[j], model.RES_PER_PRB)
        levels_im[:, j] = random_levels(rng, mods[j], model.RES_PER_PRB)
        symbol_re[:, j] = levels_re[:, j] * constellation_scale(mods[j])
        symbol_im[:, j] = levels_im[:, j] * constellation_scale(mods[j])

    # Receive through the channel with noise
    noise_var = ANTENNAS * 10.0 ** (-snr_db / 10.0)
    received_re = rng.standard_normal((model.RES_PER_PRB, ANTENNAS)) * np.sqrt(noise_var / 2.0)
    received_im = rng.standard_normal((model.RES_PER_PRB, ANTENNAS)) * np.sqrt(noise_var / 2.0)
    for j in range(layers):
        for antenna in range(ANTENNAS):
            h_re = channel_re[antenna, j]
            h_im = channel_im[antenna, j]
            received_re[:, antenna] = received_re[:, antenna] + (h_re * symbol_re[:, j] - h_im * symbol_im[:, j])
            received_im[:, antenna] = received_im[:, antenna] + (h_re * symbol_im[:, j] + h_im * symbol_re[:, j])

    # Form G = H^H H and y = H^H r
    gram = np.zeros((layers, layers), dtype=complex)
    for i in range(layers):
        for j in range(i, layers):
            total_re = 0.0
            total_im = 0.0
            for antenna in range(ANTENNAS):
                total_re += channel_re[antenna, i] * channel_re[antenna, j] + channel_im[antenna, i] * channel_im[antenna, j]
                total_im += channel_re[antenna, i] * channel_im[antenna, j] - channel_im[antenna, i] * channel_re[antenna, j]
            gram[i, j] = complex(total_re, total_im)
    vector_re = np.zeros((model.RES_PER_PRB, layers))
    vector_im = np.zeros((model.RES_PER_PRB, layers))
    for j in range(layers):
        for antenna in range(ANTENNAS):
            h_re = channel_re[antenna, j]
            h_im = channel_im[antenna, j]
            vector_re[:, j] = vector_re[:, j] + (h_re * received_re[:, antenna] + h_im * received_im[:, antenna])
            vector_im[:, j] = vector_im[:, j] + (h_re * received_im[:, antenna] - h_im * received_re[:, antenna])
    return gram, vector_re, vector_im, noise_var, (levels_re, levels_im)


# Normalize the mantissa wherever the 5-bit exponent allows. From 2^-1 on the exponent stays 0, and
# the mantissa saturates once sigma^2 reaches 1.
def noise_fields(noise_var, exponent):
    value = noise_var * 2.0 ** -exponent
    noise_exp = 0
    while noise_exp < 31 and value * 2.0 ** (noise_exp + 1) < 1.0:
        noise_exp += 1
    mantissa = int(quantize(noise_var, exponent, 16 + noise_exp))

    # Step the exponent back when rounding carries into bit 16
    if mantissa == 1 << 16 and noise_exp > 0:
        noise_exp -= 1
        mantissa = 1 << 15
    return min(65535, mantissa), noise_exp


def scale_prb(gram, vector_re, vector_im, noise_var):
    layers = gram.shape[0]
    upper = [(i, j) for i in range(layers) for j in range(i, layers)]
    values = np.concatenate([np.array([gram[i, j].real for i, j in upper]),
                             np.array([gram[i, j].imag for i, j in upper]),
                             vector_re.ravel(), vector_im.ravel()])
    exponent = 0
    while np.abs(quantize(values, exponent, 15)).max() > 32767:
        exponent += 1
    gram_upper = [(0, 0)] * model.GRAM_ENTRIES
    for i, j in upper:
        gram_upper[model.gram_index(i, j)] = (int(quantize(gram[i, j].real, exponent, 15)),
                                              int(quantize(gram[i, j].imag, exponent, 15)))
    quantized_re = quantize(vector_re, exponent, 15)
    quantized_im = quantize(vector_im, exponent, 15)
    vectors = [[(int(quantized_re[r, j]), int(quantized_im[r, j])) if j < layers else (0, 0)
                for j in range(model.MAX_LAYERS)] for r in range(model.RES_PER_PRB)]
    noise_word, noise_exp = noise_fields(noise_var, exponent)
    return exponent, gram_upper, vectors, noise_word, noise_exp


class Prb:
    def __init__(self, rng, layers, codes, snr_db, tag, correlation=0.0):
        mods = [model.mod_index(code) for code in codes[:layers]]
        gram, vector_re, vector_im, noise_var, levels = synthesize(rng, layers, mods, snr_db, correlation)
        scaled = scale_prb(gram, vector_re, vector_im, noise_var)
        self.exponent, self.gram_upper, self.vectors, self.noise_var, self.noise_exp = scaled
        self.layers = layers
        self.codes = list(codes) + [0] * (model.MAX_LAYERS - len(codes))
        self.tag = tag
        self.snr_db = snr_db
        self.levels = levels

    def beats(self):
        return model.pack_prb(self.noise_var, self.noise_exp, self.exponent, self.layers, self.codes, self.tag,
                              self.gram_upper, self.vectors)

    def order(self):
        mods = [model.mod_index(code) if j < self.layers else 0 for j, code in enumerate(self.codes)]
        return model.factor(self.gram_upper, self.noise_var, self.noise_exp, self.layers, mods).order


def random_codes(rng, layers, all_mods):
    codes = [int(code) for code in rng.integers(0, 4, layers)]
    if all_mods and layers >= 4:
        codes[:4] = [int(code) for code in rng.permutation(4)]
    return codes + [0] * (model.MAX_LAYERS - layers)


def frame(beats, cut=None, drop_last=False):
    if cut is not None:
        beats = beats[:cut + 1]
    flags = [0] * len(beats)
    if not drop_last:
        flags[-1] = 1
    return list(zip(beats, flags))


# Cases

def case_workload(rng):
    prbs = [Prb(rng, 8, random_codes(rng, 8, True), 32.0, tag) for tag in range(12)]
    return [frame(prb.beats()) for prb in prbs], prbs


def case_full(rng):
    prbs = [Prb(rng, 8, random_codes(rng, 8, True), 32.0, 0x100 + tag) for tag in range(8)]
    return [frame(prb.beats()) for prb in prbs], prbs


def case_partial(rng):
    prbs = [Prb(rng, 4, random_codes(rng, 4, True), 32.0, 0x200 + tag) for tag in range(8)]
    return [frame(prb.beats()) for prb in prbs], prbs


def case_mixed(rng):
    sequence = (8, 4, 1, 8, 2, 3, 5, 6, 7, 8, 1, 4)
    prbs = []
    for index, layers in enumerate(sequence):
        while True:
            prb = Prb(rng, layers, random_codes(rng, layers, True), 34.0, 0x300 + index)
            order = prb.order()

            # Keep drawing until the PRB exercises its ordering case
            following = sequence[index + 1] if index + 1 < len(sequence) else layers
            if following < layers and order[-1] < following:
                continue
            if index == 3 and order[0] == 0:
                continue
            break
        prbs.append(prb)
    return [frame(prb.beats()) for prb in prbs], prbs


def case_framing(rng):
    def clean(tag):
        return Prb(rng, 4, random_codes(rng, 4, True), 30.0, tag)

    plan = [
        ("early tlast in the header beat", clean(0x400), {"cut": 0}),
        ("clean", clean(0x401), {}),
        ("early tlast in a Gram beat", clean(0x402), {"cut": 3}),
        ("clean", clean(0x403), {}),
        ("early tlast in a vector beat", clean(0x404), {"cut": 77}),
        ("clean", clean(0x405), {}),
        ("missing tlast", clean(0x406), {"drop_last": True}),
        ("clean", clean(0x407), {}),
        ("unknown code on a present layer", Prb(rng, 4, [1, 5, 3, 0], 30.0, 0x408), {}),
        ("clean", clean(0x409), {}),
        ("unknown code on an absent layer", Prb(rng, 3, [2, 0, 3, 7, 6, 0, 0, 4], 30.0, 0x40A), {}),
        ("clean", clean(0x40B), {}),
    ]
    return [frame(prb.beats(), **options) for _, prb, options in plan], [prb for _, prb, _ in plan]


CASE_BUILDERS = {
    "workload": (case_workload, 101),
    "full": (case_full, 102),
    "partial": (case_partial, 103),
    "mixed": (case_mixed, 104),
    "framing": (case_framing, 105),
}


def build_case(name):
    builder, seed = CASE_BUILDERS[name]
    rng = np.random.default_rng(seed)
    framed, prbs = builder(rng)
    input_beats = [beat for prb_beats in framed for beat in prb_beats]
    output_beats, counters = model.run_stream(input_beats)
    decoded, _ = model.split_prbs(input_beats)
    orders = [model.factor(prb.gram_upper(), prb.noise_var, prb.noise_exp, prb.layers, prb.mods).order
              for prb in decoded]
    meta = [
        ("case", name),
        ("generator", "model/gen_vectors.py"),
        ("seed", seed),
        ("prbs", counters["prbs"]),
        ("in_beats", len(input_beats)),
        ("out_beats", len(output_beats)),
        ("frame_errors", counters["frame_errors"]),
        ("mod_errors", counters["mod_errors"]),
        ("layers", " ".join(str(prb.layers) for prb in decoded)),
        ("stages_mean", f"{sum(prb.layers for prb in decoded) / len(decoded):.2f}"),
        ("snr_db", " ".join(f"{prb.snr_db:g}" for prb in prbs)),
        ("orders", " ".join("".join(str(k) for k in order) for order in orders)),
    ]
    return input_beats, output_beats, meta, counters


def meta_hex(meta):
    values = dict(meta)
    words = [values[key] for key in ("prbs", "in_beats", "out_beats", "frame_errors", "mod_errors")]
    words += [int(layers) for layers in values["layers"].split()]
    return "".join(f"{int(word):08x}\n" for word in words)


def render_case(name):
    input_beats, output_beats, meta, _ = build_case(name)
    return {
        "input.hex": "".join(model.format_beat(*beat) + "\n" for beat in input_beats),
        "expected.hex": "".join(model.format_beat(*beat) + "\n" for beat in output_beats),
        "meta.txt": "".join(f"{key} {value}\n" for key, value in meta),
        "meta.hex": meta_hex(meta),
    }


README = """\
These cases are generated by model/gen_vectors.py from fixed seeds. Do not edit
them by hand. Regenerate them with

    python3 model/gen_vectors.py cases

Each case folder contains input.hex (one input beat per line), expected.hex
(one output beat per line), meta.txt and meta.hex. A beat line has 65 hex
digits: the first is the flag digit (bit 0 is tlast), and the other 64 are
tdata[255:0], most significant first.

meta.txt holds key and value lines: prbs, in_beats, out_beats, frame_errors,
mod_errors, layers (one count per PRB), stages_mean, snr_db (per PRB), orders
(the leaving order k(0) k(1) ... of each PRB) and the seed. meta.hex holds the
same counts for $readmemh, one 32-bit word per line in this order: prbs,
in_beats, out_beats, frame_errors, mod_errors, then the layer count of each
PRB.

The SNR is the matched-filter SNR of one layer, 64 Es/N0 for 64 receive
antennas, unit-energy symbols and a unit-variance Rayleigh channel that is flat
over the PRB. Gram entries, vectors and noise variance share the smallest
exponent at which no Gram entry or vector part saturates in Q1.15.

At that scale the noise variance is sent as noise_var * 2^-(16 + noise_exp).
noise_exp is chosen so that noise_var has bit 15 set. From sigma^2 = 2^-1 on,
noise_exp is 0 and noise_var saturates at 0xFFFF once sigma^2 reaches 1.
Below 2^-32 noise_exp stays at 31. Every PRB of these cases has a normalized
noise_var.

| Case | PRBs | Layers | Content |
|---|---|---|---|
| workload | 12 | 8 | Back-to-back PRBs with mixed modulations |
| full | 8 | 8 | Mixed modulations, for the full-load power run |
| partial | 8 | 4 | Mixed modulations, for the partial-load power run |
| mixed | 12 | 8 4 1 8 2 3 5 6 7 8 1 4 | Every modulation within and across PRBs. A PRB followed by a smaller one leaves last on a layer at or above the next layer count, and the fourth PRB's first leaving layer is not 0 |
| framing | 12 | 4 and 3 | Early tlast in the header, a Gram beat (beat 3) and a vector beat (beat 77), a missing tlast, an unknown code on a present layer and on an absent layer, each followed by a clean PRB |
"""


def write_cases(names):
    os.makedirs(CASES_DIR, exist_ok=True)
    with open(os.path.join(CASES_DIR, "README"), "w") as handle:
        handle.write(README)
    for name in names:
        print(f"gen_vectors: building case {name}")
        files = render_case(name)
        folder = os.path.join(CASES_DIR, name)
        os.makedirs(folder, exist_ok=True)
        for file_name, text in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)
        print(f"gen_vectors: wrote {folder}")


# Random factor jobs for unit benches

def factor_jobs(count, seed, out_dir):
    rng = np.random.default_rng(seed)
    beats = []
    for index in range(count):
        layers = 1 + index % 8
        codes = random_codes(rng, layers, True)
        kind = index % 10
        snr_db = float(rng.uniform(15.0, 40.0))
        correlation = 0.98 if kind == 3 else 0.0
        prb = Prb(rng, layers, codes, snr_db, index & 0xFFFF, correlation)

        # Alternate a zero mantissa with the smallest noise variance the fields can carry
        if kind == 5:
            if (index // 10) % 2:
                prb.noise_exp = 31
            else:
                prb.noise_var = 0

        # Walk the largest mantissa through exponents 0 to 4, where the diagonal term is shifted left
        if kind == 7:
            prb.noise_var = 0xFFFF
            prb.noise_exp = (index // 10) % 5
        if kind == 9:
            zero = int(rng.integers(0, layers))
            for i in range(layers):
                low, high = min(i, zero), max(i, zero)
                prb.gram_upper[model.gram_index(low, high)] = (0, 0)

            # Give every other zero row the largest noise variance, where rounding can take
            # sigma^2 P(k,k) to 1.0 or above. The others set Q(k,k) to 2^(E-4), which saturates
            # Q4.20 from E = 7 on.
            if index % 20 == 19:
                prb.noise_var = 0xFFFF
                prb.noise_exp = 0
        beats += frame(prb.beats())
        print(f"gen_vectors: job {index} layers {layers} kind {kind}")
    prbs, _ = model.split_prbs(beats)
    model.write_factor_dump(prbs, out_dir)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Nith-SIC test vector generator.")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write tests/cases")
    cases.add_argument("names", nargs="*", default=list(CASE_NAMES))
    jobs = commands.add_parser("factor-jobs", help="write random factor jobs and their factor dump")
    jobs.add_argument("out_dir")
    jobs.add_argument("--count", type=int, default=240)
    jobs.add_argument("--seed", type=int, default=7)
    args = parser.parse_args(argv)

    if args.command == "cases":
        write_cases(args.names)
    else:
        factor_jobs(args.count, args.seed, args.out_dir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
