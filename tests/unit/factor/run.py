#!/usr/bin/env python3
# Factor engine unit run

import argparse
import os
import re
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import nith_model  # noqa: E402

RTL = ["nith_factor.sv", "nith_factor_seq.sv", "nith_factor_mac.sv", "nith_factor_round.sv",
       "nith_recip.sv", "nith_gram_ram.sv", "nith_clock_gate.sv"]
MACROS = ["ICGx1_ASAP7_75t_L.sv", "fakeram7_256x32.sv"]
KINDS = ("channel", "near_singular", "singular", "raw", "zero", "strong_diagonal")


def quantize(gram, rng):
    # Scale the largest part to a random fraction of full scale and round to Q1.15
    peak = max(np.abs(gram.real).max(), np.abs(gram.imag).max(), 1e-30)
    scaled = gram * (32767 * rng.uniform(0.3, 1.0) / peak)
    return np.round(scaled.real).astype(int), np.round(scaled.imag).astype(int)


def random_gram(kind, n, rng):
    if kind == "raw":
        return rng.integers(-32768, 32768, (8, 8)), rng.integers(-32768, 32768, (8, 8))
    if kind == "zero":
        return np.zeros((8, 8), int), np.zeros((8, 8), int)
    if kind == "strong_diagonal":
        re = rng.integers(-300, 300, (8, 8))
        im = rng.integers(-300, 300, (8, 8))
        np.fill_diagonal(re, 32767)
        return re, im
    h = (rng.standard_normal((64, 8)) + 1j * rng.standard_normal((64, 8))) / np.sqrt(2)
    if kind == "near_singular" and n > 1:
        first, second = rng.choice(n, 2, replace=False)
        h[:, second] = h[:, first] + 1e-3 * rng.standard_normal(64)
    if kind == "singular" and n > 1:
        first, second = rng.choice(n, 2, replace=False)
        h[:, second] = h[:, first]
    return quantize(h.conj().T @ h, rng)


def random_job(rng):
    n = int(rng.integers(1, 9))
    kind = KINDS[int(rng.integers(0, len(KINDS)))]
    re, im = random_gram(kind, n, rng)
    gram_upper = []
    for i in range(8):
        for j in range(i, 8):
            if i < n and j < n:
                gram_upper.append((int(re[i, j]), int(im[i, j])))
            else:
                gram_upper.append((int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))))
    choice = rng.uniform()
    noise_exp = int(rng.integers(0, 32))
    if choice < 0.1:
        noise_var = 0
    elif choice < 0.2:
        noise_var = 0xFFFF
    elif choice < 0.3:
        noise_var = int(rng.integers(0, 0x10000))
    else:
        noise_var = int(rng.integers(0x8000, 0x10000))
    mods = [int(rng.integers(0, 4)) if j < n else 0 for j in range(8)]
    return gram_upper, noise_var, noise_exp, n, mods


def write_dump(out_dir, jobs):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "job.hex"), "w") as job_file, \
            open(os.path.join(out_dir, "gram.hex"), "w") as gram_file, \
            open(os.path.join(out_dir, "filter.hex"), "w") as filter_file, \
            open(os.path.join(out_dir, "cancel.hex"), "w") as cancel_file, \
            open(os.path.join(out_dir, "result.hex"), "w") as result_file:
        for number, (gram_upper, noise_var, noise_exp, n, mods) in enumerate(jobs):
            fac = nith_model.factor(gram_upper, noise_var, noise_exp, n, mods)
            job_mod = sum(mod << (2 * layer) for layer, mod in enumerate(mods))
            job = noise_var | ((number & 0xFF) << 16) | ((n - 1) << 24) | ((number & 1) << 27) \
                | (job_mod << 32) | ((number * 40503 & 0xFFFF) << 48) | (noise_exp << 64)
            job_file.write(f"{job:018x}\n")
            for value in gram_upper:
                gram_file.write(f"{nith_model.pack_complex(value):08x}\n")
            for line in nith_model.ram_image(fac.filter_ram()):
                filter_file.write(line + "\n")
            for line in nith_model.ram_image(fac.cancel_ram()):
                cancel_file.write(line + "\n")
            result_file.write(f"{fac.sinr_word():032x}{fac.order_word():06x}\n")


def count_lines(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.strip())


def main():
    parser = argparse.ArgumentParser(description="Run the factor engine unit testbench.")
    parser.add_argument("--prbs", type=int, default=400, help="random PRBs (default 400)")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "factor"))
    args = parser.parse_args()

    # Generate the random set and the model's own cases
    print(f"run: generating {args.prbs} random PRBs with seed {args.seed}", flush=True)
    rng = np.random.default_rng(args.seed)
    sets = []
    random_dir = os.path.join(args.build, "random")
    write_dump(random_dir, [random_job(rng) for _ in range(args.prbs)])
    sets.append(("random", random_dir))
    cases = os.path.join(ROOT, "tests", "cases")
    for case in sorted(os.listdir(cases)) if os.path.isdir(cases) else []:
        if not os.path.isfile(os.path.join(cases, case, "input.hex")):
            continue
        case_dir = os.path.join(args.build, "cases", case)
        print(f"run: model factor dump of case {case}", flush=True)
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "nith_model.py"), "factor-dump",
                        os.path.join(cases, case), case_dir], check=True, stdout=subprocess.DEVNULL)
        sets.append((case, case_dir))

    # Build the harness
    print("run: building the testbench with Verilator", flush=True)
    sources = [os.path.join(ROOT, "tests", "unit", "factor", "nith_factor_tb.sv")]
    sources += [os.path.join(ROOT, "rtl", name) for name in RTL]
    sources += [os.path.join(ROOT, "tb", "macros", name) for name in MACROS]
    object_dir = os.path.join(args.build, "obj")
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-Wno-UNOPTFLAT", "-j", "3", "--top-module", "nith_factor_tb",
                            "--Mdir", object_dir] + sources, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print("run: FAIL, the build failed")
        return 1

    # Run every set
    failed = []
    for name, directory in sets:
        prbs = count_lines(os.path.join(directory, "job.hex"))
        print(f"run: set {name}, {prbs} PRBs", flush=True)
        run = subprocess.run([os.path.join(object_dir, "Vnith_factor_tb"), f"+dir={directory}",
                              f"+prbs={prbs}"], capture_output=True, text=True)
        output = run.stdout + run.stderr
        for line in output.splitlines():
            if line.startswith(("unit:", "FAIL", "UNIT")):
                print(f"  {line}")
        if not re.search(r"^UNIT PASS", output, re.MULTILINE):
            failed.append(name)

    if failed:
        print(f"run: FAIL in {' '.join(failed)}")
        return 1
    print(f"run: PASS, {len(sets)} sets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
