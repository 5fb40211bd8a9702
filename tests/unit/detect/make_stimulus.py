#!/usr/bin/env python3
# Detection unit bench stimulus

import argparse
import os
import sys
import types

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_vectors
import nith_model as model


def draw(rng, layers, tag, snr_db=32.0, codes=None, accept=None, correlation=0.0):
    while True:
        prb = gen_vectors.Prb(rng, layers, codes or gen_vectors.random_codes(rng, layers, True),
                              snr_db, tag, correlation)
        if accept is None or accept(prb.order()):
            return prb


def every_mod_codes(layers, mod):
    return [mod] * layers + [0] * (model.MAX_LAYERS - layers)


def run_mixed(rng):
    prbs = []

    # Leave last on a layer at or above the next layer count, then shrink
    prbs.append(draw(rng, 8, 0x500, accept=lambda order: order[-1] >= 4))
    prbs.append(draw(rng, 4, 0x501, accept=lambda order: order[-1] >= 1))
    prbs.append(draw(rng, 1, 0x502))
    prbs.append(draw(rng, 8, 0x503, accept=lambda order: order[0] != 0))

    # Every layer count with every modulation on all its layers
    tag = 0x510
    for layers in range(1, 9):
        for mod in range(4):
            prbs.append(draw(rng, layers, tag, 34.0, every_mod_codes(layers, mod)))
            tag += 1

    # Mixed modulations within a PRB
    for layers in (8, 5, 3, 8):
        prbs.append(draw(rng, layers, tag))
        tag += 1
    return prbs


def run_corner(rng):
    prbs = []
    for index in range(16):
        layers = 1 + index % 8
        prb = draw(rng, layers, 0x600 + index, float(rng.uniform(5.0, 45.0)),
                   correlation=0.98 if index % 4 == 1 else 0.0)

        # Extreme noise and zero Gram rows give unusual coefficients and saturate the datapath
        if index % 4 == 2:
            prb.noise_var = 0 if index % 8 == 2 else 0xFFFF
        if index % 4 == 3:
            zero = int(rng.integers(0, layers))
            for i in range(layers):
                prb.gram_upper[model.gram_index(min(i, zero), max(i, zero))] = (0, 0)
        if index % 8 == 7:
            prb.vectors = [[(32767 if (r + j) % 2 else -32768, -32768 if r % 3 else 32767)
                            if j < layers else (0, 0) for j in range(model.MAX_LAYERS)]
                           for r in range(model.RES_PER_PRB)]
        prbs.append(prb)
    return prbs


def random_part(rng):
    if rng.random() < 0.1:
        return int(rng.choice([-32768, 32767]))
    return int(rng.integers(-32768, 32768))


def random_complex(rng):
    return (random_part(rng), random_part(rng))


def synthetic_prb(rng, tag):
    """Random coefficient rows with the structure the factor engine guarantees.

    A departed or absent layer has a zero filter weight, and the cancellation row of stage s
    carries the bias word of stage s at the position of the layer that left at stage s-1.
    """
    layers = int(rng.integers(1, model.MAX_LAYERS + 1))
    mods = [int(mod) for mod in rng.integers(0, 4, layers)] + [0] * (model.MAX_LAYERS - layers)
    order = [int(layer) for layer in rng.permutation(layers)]
    present = list(range(layers))
    filter_weights, filter_rows, cancel_rows, bias = [], [], [], []
    for stage in range(layers):
        weights = [(0, 0)] * model.MAX_LAYERS
        for layer in present:
            weights[layer] = random_complex(rng)
        filter_weights.append(weights)
        filter_rows.append([model.pack_complex(value) for value in weights])

        # Keep most shifts near the working range, and some anywhere, to reach both saturation and zero
        shift = int(rng.integers(14, 31)) if rng.random() < 0.7 else int(rng.integers(0, 64))
        mantissa = int(rng.integers(32768, 65536))
        bias.append((mantissa, shift))
        row = [0] * model.MAX_LAYERS
        if stage == 0:
            row[0] = mantissa | (shift << 16)
        else:
            for layer in present:
                row[layer] = model.pack_complex(random_complex(rng))
            row[order[stage - 1]] = mantissa | (shift << 16)
        cancel_rows.append(row)
        present = [layer for layer in present if layer != order[stage]]

    sinr = [int(value) for value in rng.integers(0, 65536, layers)] + [0] * (model.MAX_LAYERS - layers)
    fac = model.Factorization(layers, mods, order, sinr, filter_weights, [], bias, filter_rows, cancel_rows)
    vectors = [[random_complex(rng) if j < layers else (0, 0) for j in range(model.MAX_LAYERS)]
               for _ in range(model.RES_PER_PRB)]
    header = types.SimpleNamespace(tag=tag, exponent=int(rng.integers(0, 256)), layers=layers, mods=mods,
                                   mod_error=bool(rng.random() < 0.3), noise_var=int(rng.integers(0, 65536)))
    return header, fac, vectors


def write_synthetic(name, count, rng, out_root):
    folder = os.path.join(out_root, name)
    os.makedirs(folder, exist_ok=True)
    files = {file_name: open(os.path.join(folder, file_name), "w")
             for file_name in ("job.hex", "filter.hex", "cancel.hex", "result.hex", "vectors.hex",
                               "output.hex", "layers.hex")}
    try:
        for index in range(count):
            header, fac, vectors = synthetic_prb(rng, 0x800 + index)
            symbols = model.detect_prb(fac, vectors)

            # Write the job, the coefficient RAM images and the result fields
            job_mod = sum(mod << (2 * layer) for layer, mod in enumerate(header.mods))
            job = (header.noise_var | (header.exponent << 16) | ((header.layers - 1) << 24)
                   | (int(header.mod_error) << 27) | (job_mod << 32) | (header.tag << 48))
            files["job.hex"].write(f"{job:018x}\n")
            for line in model.ram_image(fac.filter_ram()):
                files["filter.hex"].write(line + "\n")
            for line in model.ram_image(fac.cancel_ram()):
                files["cancel.hex"].write(line + "\n")
            files["result.hex"].write(f"{fac.sinr_word():032x}{fac.order_word():06x}\n")
            files["layers.hex"].write(f"{header.layers:x}\n")

            # Write the vectors and the expected beats
            for vector in vectors:
                files["vectors.hex"].write(f"{model.pack_words([model.pack_complex(v) for v in vector]):064x}\n")
            beats = [model.output_header(header, fac)]
            for group in range(model.GROUPS):
                for layer in range(header.layers):
                    beats.append(model.pack_words([model.pack_complex(symbols[model.RES_PER_GROUP * group + slot][layer])
                                                   for slot in range(model.RES_PER_GROUP)]))
            for number, tdata in enumerate(beats):
                files["output.hex"].write(model.format_beat(tdata, number == len(beats) - 1) + "\n")
    finally:
        for handle in files.values():
            handle.close()
    print(f"make_stimulus: run {name}, {count} PRBs of random coefficients")


def run_uniform(rng, layers, count):
    return [draw(rng, layers, 0x700 + 16 * layers + index) for index in range(count)]


def write_run(name, prbs, out_root):
    beats = []
    for prb in prbs:
        beats += gen_vectors.frame(prb.beats())
    decoded, leftover = model.split_prbs(beats)
    assert leftover == 0
    folder = os.path.join(out_root, name)
    model.write_factor_dump(decoded, folder)
    with open(os.path.join(folder, "layers.hex"), "w") as handle:
        for prb in decoded:
            handle.write(f"{prb.layers:x}\n")
    print(f"make_stimulus: run {name}, {len(decoded)} PRBs, layers "
          f"{' '.join(str(prb.layers) for prb in decoded)}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the detection unit bench stimulus.")
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args(argv)

    rng = np.random.default_rng(args.seed)
    write_run("mixed", run_mixed(rng), args.out_dir)
    write_run("corner", run_corner(rng), args.out_dir)
    write_synthetic("synthetic", 16, rng, args.out_dir)
    for layers in range(1, 9):
        write_run(f"uniform{layers}", run_uniform(rng, layers, 6), args.out_dir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
