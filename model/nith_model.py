#!/usr/bin/env python3
# Nith-SIC bit-exact model

import argparse
import os
import sys
from dataclasses import dataclass

MAX_LAYERS = 8
GRAM_ENTRIES = 36
GRAM_BEATS = 5
RES_PER_PRB = 144
RES_PER_GROUP = 8
GROUPS = RES_PER_PRB // RES_PER_GROUP
BEATS_PER_PRB = 1 + GRAM_BEATS + RES_PER_PRB
LANES = 4

# Modulation constants, by index
MOD_SCALE = (46341, 20724, 10112, 5026)
MOD_SCALE_INVERSE = (5793, 12953, 26545, 53405)
LEVEL_LIMIT = (1, 3, 7, 15)
MOD_NAMES = ("QPSK", "16-QAM", "64-QAM", "256-QAM")


# Integer primitives

def rnd(x, k):
    if k <= 0:
        return x << -k
    half = 1 << (k - 1)
    if x >= 0:
        return (x + half) >> k
    return -((-x + half) >> k)


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if x > high:
        return high
    if x < low:
        return low
    return x


def satu(x, width):
    high = (1 << width) - 1
    if x > high:
        return high
    if x < 0:
        return 0
    return x


def lead(x):
    return x.bit_length() - 1


def reciprocal(y):
    if y <= 0:
        y = 1
    p = lead(y)
    m = min(65535, ((1 << (p + 17)) + y) // (2 * y))
    return m, p


def scale(x, m, p):
    return sat(rnd(x * m, p - 4), 24)


# Complex values are (real, imaginary) pairs of ints

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def round_complex(a, k, width):
    return (sat(rnd(a[0], k), width), sat(rnd(a[1], k), width))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def unpack_complex(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_complex(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def gram_index(i, j):
    return 8 * i - i * (i - 1) // 2 + j - i


def mod_index(code):
    return code if code < 4 else 0


# Factor engine

@dataclass
class Factorization:
    layers: int
    mods: list
    order: list
    sinr: list
    filter_weights: list
    cancel_columns: list
    bias: list
    filter_rows: list
    cancel_rows: list

    def bias_word(self, stage):
        mantissa, shift = self.bias[stage]
        return mantissa | (shift << 16)

    def ram_lines(self, rows):
        lines = []
        for row in rows:
            for word in range(4):
                lines.append(row[2 * word] | (row[2 * word + 1] << 32))
        return lines

    def filter_ram(self):
        return self.ram_lines(self.filter_rows)

    def cancel_ram(self):
        return self.ram_lines(self.cancel_rows)

    def order_word(self):
        word = 0
        for stage, layer in enumerate(self.order):
            word |= layer << (3 * stage)
        return word

    def sinr_word(self):
        word = 0
        for layer, value in enumerate(self.sinr):
            word |= value << (16 * layer)
        return word


def factor(gram_upper, noise_var, noise_exp, layers, mods):
    n = layers

    # Take the mantissa as Q4.20 without a shift. s then stands for sigma^2 2^(E-4).
    s = noise_var

    def gram(i, j):
        if i <= j:
            return gram_upper[gram_index(i, j)]
        return conj(gram_upper[gram_index(j, i)])

    # Load the regularized Gram
    work = [[None] * n for _ in range(n)]
    for i in range(n):
        for j in range(i):
            entry = gram(i, j)
            work[i][j] = (entry[0] << 5, entry[1] << 5)
        work[i][i] = ((gram(i, i)[0] << 5) + rnd(noise_var, noise_exp - 4), 0)

    # Factor as L D L^H
    e = [0] * n
    for k in range(n):
        m, p = reciprocal(max(work[k][k][0], 1))
        e[k] = scale(s, m, p)
        column = [None] * n
        for i in range(k + 1, n):
            column[i] = work[i][k]
        for i in range(k + 1, n):
            work[i][k] = (scale(column[i][0], m, p), scale(column[i][1], m, p))
        for j in range(k + 1, n):
            other = conj(column[j])
            for i in range(j, n):
                product = cmul(work[i][k], other)
                exact = ((work[i][j][0] << 20) - product[0], (work[i][j][1] << 20) - product[1])
                work[i][j] = round_complex(exact, 20, 24)
            work[j][j] = (work[j][j][0], 0)

    # Invert L
    for j in range(n - 1):
        for i in range(j + 1, n):
            acc_re = work[i][j][0] << 20
            acc_im = work[i][j][1] << 20
            for k in range(j + 1, i):
                product = cmul(work[i][k], work[k][j])
                acc_re += product[0]
                acc_im += product[1]
            work[i][j] = round_complex((-acc_re, -acc_im), 20, 24)

    # Form Q = 2^(E-4) sigma^2 A^-1 = W^H diag(e) W
    for j in range(n):
        u = [None] * n
        u[j] = (e[j], 0)
        for k in range(j + 1, n):
            u[k] = round_complex((work[k][j][0] * e[k], work[k][j][1] * e[k]), 20, 24)
        for i in range(j, n):
            acc_re = u[i][0] << 20
            acc_im = u[i][1] << 20
            for k in range(i + 1, n):
                product = cmul(conj(work[k][i]), u[k])
                acc_re += product[0]
                acc_im += product[1]
            work[i][j] = round_complex((acc_re, acc_im), 20, 24)
        work[j][j] = (work[j][j][0], 0)

    def q_entry(i, j):
        if i >= j:
            return work[i][j]
        return conj(work[j][i])

    present = list(range(n))
    order = []
    sinr = [0] * MAX_LAYERS
    filter_weights = []
    cancel_columns = []
    bias = []
    for stage in range(n):

        # Pick the leaving layer
        k = min(present, key=lambda j: (work[j][j][0], j))
        q = work[k][k][0]
        mq, pq = reciprocal(max(q, 1))
        order.append(k)
        sinr[k] = satu(rnd(mq, pq - 6 - noise_exp) - 64, 16)

        # Normalize the filter row
        row = [(0, 0)] * MAX_LAYERS
        for j in present:
            row[j] = q_entry(k, j)
        largest = max(max(abs(row[j][0]), abs(row[j][1])) for j in present)
        shift = 0
        if largest > 0:
            shift = min(31, max(-4, 19 - lead(largest)))
        weights = [round_complex(value, 5 - shift, 16) for value in row]
        filter_weights.append(weights)

        # Build the bias word
        y = s * ((1 << 20) - rnd(q, noise_exp - 4))
        mb, pb = reciprocal(max(y, 1))
        b = mb * MOD_SCALE_INVERSE[mods[k]]
        h = lead(b)
        mantissa = rnd(b, h - 15)
        if mantissa == 65536:
            mantissa = 32768
            h += 1
        bias_shift = min(63, max(0, pb + shift + 5 - h))
        bias.append((mantissa, bias_shift))

        # Scale the Gram column for cancellation
        column = [(0, 0)] * MAX_LAYERS
        for j in present:
            if j != k:
                entry = gram(j, k)
                column[j] = round_complex((entry[0] * MOD_SCALE[mods[k]], entry[1] * MOD_SCALE[mods[k]]), 16, 16)
        cancel_columns.append(column)

        # Remove the layer from Q
        if stage < n - 1:
            present.remove(k)
            held = {i: q_entry(i, k) for i in present}
            ratio = {i: (scale(held[i][0], mq, pq), scale(held[i][1], mq, pq)) for i in present}
            for j in present:
                other = conj(held[j])
                for i in present:
                    if i < j:
                        continue
                    product = cmul(ratio[i], other)
                    exact = ((work[i][j][0] << 20) - product[0], (work[i][j][1] << 20) - product[1])
                    work[i][j] = round_complex(exact, 20, 24)
                work[j][j] = (work[j][j][0], 0)

    # Lay out the rows of the present stages only
    filter_rows = []
    cancel_rows = []
    for stage in range(n):
        filter_rows.append([pack_complex(value) for value in filter_weights[stage]])
        mantissa, bias_shift = bias[stage]
        word = mantissa | (bias_shift << 16)
        if stage == 0:
            row = [0] * MAX_LAYERS
            row[0] = word
        else:
            row = [pack_complex(value) for value in cancel_columns[stage - 1]]
            row[order[stage - 1]] = word
        cancel_rows.append(row)

    return Factorization(n, list(mods), order, sinr, filter_weights, cancel_columns, bias,
                         filter_rows, cancel_rows)


# Detection

def slice_part(value, limit):
    level = min(limit, 2 * (abs(value) >> 19) + 1)
    return -level if value < 0 else level


def detect_prb(fac, vectors):
    return detect_with_decisions(fac, vectors)[0]


def detect_with_decisions(fac, vectors):
    n = fac.layers
    outputs = []
    decisions = []
    for vector in vectors:
        x = [(vector[j][0] << 6, vector[j][1] << 6) for j in range(n)]
        symbol_out = [None] * n
        decided = [None] * n
        previous = None
        for stage in range(n):

            # Cancel the previous decision
            if stage > 0:
                row = fac.cancel_rows[stage]
                for j in range(n):
                    product = cmul(unpack_complex(row[j]), previous)
                    x[j] = (sat(x[j][0] - (product[0] << 6), 24), sat(x[j][1] - (product[1] << 6), 24))

            # Filter and sum by lane
            weights = fac.filter_weights[stage]
            terms = [(0, 0)] * MAX_LAYERS
            for j in range(n):
                terms[j] = round_complex(cmul(weights[j], x[j]), 16, 24)
            partials = []
            for lane in range(LANES):
                first = terms[lane]
                second = terms[lane + LANES]
                partials.append((sat(first[0] + second[0], 24), sat(first[1] + second[1], 24)))
            z = (sat(sum(p[0] for p in partials), 24), sat(sum(p[1] for p in partials), 24))

            # Correct bias and slice
            mantissa, bias_shift = fac.bias[stage]
            v = (sat(rnd(z[0] * mantissa, bias_shift), 24), sat(rnd(z[1] * mantissa, bias_shift), 24))
            k = fac.order[stage]
            mod = fac.mods[k]
            limit = LEVEL_LIMIT[mod]
            previous = (slice_part(v[0], limit), slice_part(v[1], limit))
            decided[k] = previous
            symbol_out[k] = round_complex((v[0] * MOD_SCALE[mod], v[1] * MOD_SCALE[mod]), 20, 16)
        outputs.append(symbol_out)
        decisions.append(decided)
    return outputs, decisions


# Stream framing

@dataclass
class Prb:
    noise_var: int
    noise_exp: int
    exponent: int
    layers: int
    codes: list
    tag: int
    gram_words: list
    vector_words: list
    frame_error: bool
    beats_taken: int

    @property
    def mods(self):
        return [mod_index(self.codes[j]) if j < self.layers else 0 for j in range(MAX_LAYERS)]

    @property
    def mod_error(self):
        return any(self.codes[j] >= 4 for j in range(self.layers))

    def gram_upper(self):
        return [unpack_complex(word) for word in self.gram_words]

    def vectors(self):
        return [[unpack_complex(word) for word in words] for words in self.vector_words]

    def job_mod(self):
        word = 0
        for layer, mod in enumerate(self.mods):
            word |= mod << (2 * layer)
        return word


def beat_word(tdata, index):
    return (tdata >> (32 * index)) & 0xFFFFFFFF


def split_prbs(input_beats):
    prbs = []
    pending = []
    for tdata, tlast in input_beats:
        pending.append(tdata)
        if tlast or len(pending) == BEATS_PER_PRB:
            error = len(pending) != BEATS_PER_PRB or not tlast
            taken = len(pending)
            pending += [0] * (BEATS_PER_PRB - len(pending))
            prbs.append(decode_prb(pending, error, taken))
            pending = []
    return prbs, len(pending)


def decode_prb(beats, frame_error, taken):
    header = beats[0]
    codes = [(header >> (32 + 3 * j)) & 7 for j in range(MAX_LAYERS)]
    gram_words = [beat_word(beats[1 + e // 8], e % 8) for e in range(GRAM_ENTRIES)]
    vector_words = [[beat_word(beats[1 + GRAM_BEATS + r], j) for j in range(MAX_LAYERS)]
                    for r in range(RES_PER_PRB)]
    return Prb(noise_var=header & 0xFFFF,
               noise_exp=(header >> 27) & 0x1F,
               exponent=(header >> 16) & 0xFF,
               layers=((header >> 24) & 7) + 1,
               codes=codes,
               tag=(header >> 64) & 0xFFFF,
               gram_words=gram_words,
               vector_words=vector_words,
               frame_error=frame_error,
               beats_taken=taken)


def output_header(prb, fac):
    tdata = fac.sinr_word()
    tdata |= prb.tag << 128
    tdata |= prb.exponent << 144
    tdata |= (prb.layers - 1) << 152
    for j in range(prb.layers):
        tdata |= prb.mods[j] << (160 + 3 * j)
    tdata |= int(prb.mod_error) << 184
    return tdata


def process_prb(prb):
    fac = factor(prb.gram_upper(), prb.noise_var, prb.noise_exp, prb.layers, prb.mods)
    symbols = detect_prb(fac, prb.vectors())
    beats = [output_header(prb, fac)]
    for group in range(GROUPS):
        for layer in range(prb.layers):
            tdata = 0
            for slot in range(RES_PER_GROUP):
                tdata |= pack_complex(symbols[RES_PER_GROUP * group + slot][layer]) << (32 * slot)
            beats.append(tdata)
    output = [(tdata, 0) for tdata in beats]
    output[-1] = (beats[-1], 1)
    return fac, symbols, output


def run_stream(input_beats):
    prbs, leftover = split_prbs(input_beats)
    output_beats = []
    counters = {"prbs": 0, "frame_errors": 0, "mod_errors": 0, "leftover_beats": leftover}
    for prb in prbs:
        output_beats += process_prb(prb)[2]
        counters["prbs"] += 1
        counters["frame_errors"] += int(prb.frame_error)
        counters["mod_errors"] += int(prb.mod_error)
    return output_beats, counters


# Beat packing and files

def pack_header(noise_var, noise_exp, exponent, layers, codes, tag):
    tdata = noise_var | (exponent << 16) | ((layers - 1) << 24) | (noise_exp << 27) | (tag << 64)
    for j, code in enumerate(codes):
        tdata |= code << (32 + 3 * j)
    return tdata


def pack_words(words):
    tdata = 0
    for index, word in enumerate(words):
        tdata |= (word & 0xFFFFFFFF) << (32 * index)
    return tdata


def pack_prb(noise_var, noise_exp, exponent, layers, codes, tag, gram_upper, vectors):
    beats = [pack_header(noise_var, noise_exp, exponent, layers, codes, tag)]
    gram_words = [pack_complex(value) for value in gram_upper]
    for beat in range(GRAM_BEATS):
        beats.append(pack_words(gram_words[8 * beat:8 * beat + 8]))
    for vector in vectors:
        beats.append(pack_words([pack_complex(value) for value in vector]))
    return beats


def format_beat(tdata, tlast):
    return f"{int(tlast):x}{tdata:064x}"


def parse_beat(line):
    line = line.strip()
    return int(line[1:], 16), int(line[0], 16) & 1


def read_beats(path):
    with open(path) as handle:
        return [parse_beat(line) for line in handle if line.strip()]


def write_beats(path, beats):
    with open(path, "w") as handle:
        for tdata, tlast in beats:
            handle.write(format_beat(tdata, tlast) + "\n")


def job_word(prb):
    return (prb.noise_var | (prb.exponent << 16) | ((prb.layers - 1) << 24) | (int(prb.mod_error) << 27)
            | (prb.job_mod() << 32) | (prb.tag << 48) | (prb.noise_exp << 64))


UNWRITTEN_LINE = "x" * 16


def ram_image(lines):
    return [f"{line:016x}" for line in lines] + [UNWRITTEN_LINE] * (4 * MAX_LAYERS - len(lines))


def write_factor_dump(prbs, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    files = {name: open(os.path.join(out_dir, name), "w")
             for name in ("job.hex", "gram.hex", "filter.hex", "cancel.hex", "result.hex",
                          "vectors.hex", "output.hex", "summary.txt")}
    try:
        for number, prb in enumerate(prbs):
            fac, _, output = process_prb(prb)

            # Write the job and its Gram words
            files["job.hex"].write(f"{job_word(prb):018x}\n")
            for word in prb.gram_words:
                files["gram.hex"].write(f"{word:08x}\n")

            # Write the coefficient RAM images and results
            for line in ram_image(fac.filter_ram()):
                files["filter.hex"].write(line + "\n")
            for line in ram_image(fac.cancel_ram()):
                files["cancel.hex"].write(line + "\n")
            files["result.hex"].write(f"{fac.sinr_word():032x}{fac.order_word():06x}\n")

            # Write the detection stimulus and response
            for words in prb.vector_words:
                files["vectors.hex"].write(f"{pack_words(words):064x}\n")
            for tdata, tlast in output:
                files["output.hex"].write(format_beat(tdata, tlast) + "\n")

            bias = " ".join(f"{fac.bias_word(stage):06x}" for stage in range(prb.layers))
            files["summary.txt"].write(
                f"prb {number} layers {prb.layers} noise_var {prb.noise_var} noise_exp {prb.noise_exp} mods "
                f"{' '.join(str(m) for m in prb.mods[:prb.layers])} mod_error {int(prb.mod_error)} "
                f"frame_error {int(prb.frame_error)} order {' '.join(str(k) for k in fac.order)} "
                f"sinr {' '.join(str(fac.sinr[j]) for j in range(prb.layers))} bias {bias}\n")
            print(f"factor-dump: PRB {number} layers {prb.layers} order {fac.order}")
    finally:
        for handle in files.values():
            handle.close()


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Nith-SIC bit-exact model.",
        epilog="factor-dump writes, per PRB and concatenated in PRB order: job.hex (1 line of 18 hex "
               "digits: bits 15:0 noise_var, 23:16 exponent, 26:24 layers_m1, 27 mod_error, 47:32 job_mod, "
               "63:48 tag, 68:64 noise_exp, 71:69 zero), gram.hex (36 lines, Gram RAM words e = 0..35), "
               "filter.hex and cancel.hex (32 lines, row s word w at line 4s+w, with x in the rows of "
               "stages n..7, which the engine does not write), result.hex "
               "(1 line: res_sinr[127:0] then res_order[23:0]), vectors.hex (144 lines, vec_data), "
               "output.hex (1 + 18n output beats) and summary.txt.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="run an input beat file and write the output beats")
    run.add_argument("input")
    run.add_argument("output")
    dump = commands.add_parser("factor-dump", help="write the factor results of every PRB of a case")
    dump.add_argument("case_dir")
    dump.add_argument("out_dir")
    args = parser.parse_args(argv)

    if args.command == "run":
        beats = read_beats(args.input)
        output, counters = run_stream(beats)
        write_beats(args.output, output)
        print(" ".join(f"{key} {value}" for key, value in counters.items()))
        return 0

    prbs, leftover = split_prbs(read_beats(os.path.join(args.case_dir, "input.hex")))
    if leftover:
        print(f"factor-dump: {leftover} beats after the last complete PRB are ignored")
    write_factor_dump(prbs, args.out_dir)
    print(f"factor-dump: {len(prbs)} PRBs written to {args.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
