#!/usr/bin/env python3
# Nith-SIC model checks

import os
import sys
import tempfile
import traceback

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import accuracy
import gen_vectors
import nith_model as model

CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")

# Allowed gap between the fixed-point and double models at 27, 35 and 45 dB, per modulation:
# EVM (dB), SER ratio and excess, SINR error mean and max (dB)
BOUNDS = {
    0: {"evm": 0.4, "ser_ratio": 1.1, "ser_excess": 1e-3, "sinr_mean": 0.02, "sinr_max": 0.3},
    1: {"evm": 0.4, "ser_ratio": 1.1, "ser_excess": 1e-3, "sinr_mean": 0.02, "sinr_max": 0.3},
    2: {"evm": 0.5, "ser_ratio": 1.1, "ser_excess": 1e-3, "sinr_mean": 0.02, "sinr_max": 0.3},
    3: {"evm": 0.5, "ser_ratio": 1.1, "ser_excess": 2e-3, "sinr_mean": 0.02, "sinr_max": 0.3},
}


def read_meta(name):
    with open(os.path.join(CASES_DIR, name, "meta.txt")) as handle:
        return dict(line.rstrip("\n").split(" ", 1) for line in handle if line.strip())


def read_text(name, file_name):
    with open(os.path.join(CASES_DIR, name, file_name)) as handle:
        return handle.read()


def test_rounding_and_saturation():
    cases = [((3, 1), 2), ((-3, 1), -2), ((1, 1), 1), ((-1, 1), -1), ((5, 2), 1), ((6, 2), 2),
             ((-6, 2), -2), ((7, 0), 7), ((5, -2), 20), ((-5, -2), -20)]
    for (value, shift), expected in cases:
        assert model.rnd(value, shift) == expected, f"rnd({value}, {shift})"
    assert model.sat(1 << 23, 24) == (1 << 23) - 1
    assert model.sat(-(1 << 23) - 1, 24) == -(1 << 23)
    assert model.satu(-5, 16) == 0 and model.satu(1 << 16, 16) == 65535
    print("rounding: ties away from zero, saturation limits")


def test_reciprocal_and_constants():
    assert model.reciprocal(1) == (65535, 0)
    assert model.reciprocal(3) == (43691, 1)
    assert model.reciprocal(0) == model.reciprocal(1)
    for y in (2, 5, 1000, (1 << 20) - 1, 1 << 20, 123456789):
        m, p = model.reciprocal(y)
        assert 32768 <= m <= 65535
        assert abs(m * y / 2.0 ** (p + 16) - 1.0) < 2.0 ** -15, f"reciprocal({y})"
    for mod in range(4):
        points = 2 * (4 ** (mod + 1) - 1) / 3
        assert model.MOD_SCALE[mod] == round(2 ** 16 / np.sqrt(points))
        assert model.MOD_SCALE_INVERSE[mod] == round(2 ** 12 * np.sqrt(points))
        assert model.LEVEL_LIMIT[mod] == 2 ** (mod + 1) - 1
    print("reciprocal and modulation constants")


def test_header_fields():
    header = model.pack_header(0xFFFF, 31, 0xFF, 8, [7] * 8, 0xFFFF)
    prb = model.decode_prb([header] + [0] * (model.BEATS_PER_PRB - 1), False, model.BEATS_PER_PRB)
    fields = (prb.noise_var, prb.noise_exp, prb.exponent, prb.layers, prb.tag)
    assert fields == (0xFFFF, 31, 0xFF, 8, 0xFFFF), f"decoded {fields}"
    assert prb.codes == [7] * 8
    header = model.pack_header(0, 1, 0, 1, [0] * 8, 0)
    assert header == 1 << 27, f"noise_exp 1 packs as {header:#x}"
    prb = model.decode_prb([header] + [0] * (model.BEATS_PER_PRB - 1), False, model.BEATS_PER_PRB)
    assert (prb.noise_var, prb.noise_exp, prb.layers, prb.codes) == (0, 1, 1, [0] * 8)
    print("header: noise_exp in bits 31:27, next to layers_m1 and the modulation codes")


def test_noise_fields():
    for power in range(-40, 3):
        for fraction in (1.0, 1.37, 1.999):
            value = fraction * 2.0 ** power
            mantissa, noise_exp = gen_vectors.noise_fields(value * 2 ** 5, 5)
            sent = mantissa * 2.0 ** -(16 + noise_exp)
            if value >= 1.0:
                assert (mantissa, noise_exp) == (0xFFFF, 0), f"sigma^2 {value:g}"
            elif value * 2 ** 31 >= 0.5:
                assert mantissa >> 15 == 1, f"sigma^2 {value:g} gives mantissa {mantissa:#x}"
                assert abs(sent - value) <= 2.0 ** -(17 + noise_exp), f"sigma^2 {value:g}"
            else:
                assert noise_exp == 31 and mantissa < 1 << 15, f"sigma^2 {value:g}"

    # Check that a mantissa rounding up to 2^16 steps the exponent back
    carried = gen_vectors.noise_fields(2.0 ** -12 * (1 - 2.0 ** -18), 0)
    assert carried == (1 << 15, 11), f"carry gives {carried}"
    print("noise fields: mantissa normalized below 2^-1, 0 and 0xFFFF above, 31 at the bottom")

    for name in gen_vectors.CASE_NAMES:
        prbs, _ = model.split_prbs(model.read_beats(os.path.join(CASES_DIR, name, "input.hex")))
        assert all(prb.noise_var >> 15 == 1 for prb in prbs), f"{name}: a noise_var is not normalized"
        exponents = sorted(set(prb.noise_exp for prb in prbs))
        print(f"case {name}: every noise_var normalized, noise_exp {exponents[0]} to {exponents[-1]}")


# A single layer with gain g has SINR g / sigma^2, and its unbiased estimate of a noise-free vector
# is exact. Small gains put Q above 1.0, so the filter normalization takes a negative t.
def test_single_layer_noise_exponent():
    mantissa = 0xC000
    symbol = 3 * model.MOD_SCALE[1] / 2.0 ** 16
    worst_output = 0.0
    worst_sinr = 0.0
    for gain in (16384, 1024, 300):
        vector = round(gain * symbol)
        gram = [(gain, 0)] + [(0, 0)] * (model.GRAM_ENTRIES - 1)
        for noise_exp in range(32):
            fac = model.factor(gram, mantissa, noise_exp, 1, [1] + [0] * 7)
            output = model.detect_prb(fac, [[(vector, -vector)] + [(0, 0)] * 7])[0][0]
            error = max(abs(output[0] / 2.0 ** 14 - vector / gain), abs(output[1] / 2.0 ** 14 + vector / gain))
            assert error <= 2.0 ** -10, f"gain {gain} noise_exp {noise_exp}: output {output}"
            worst_output = max(worst_output, error)

            sinr = fac.sinr[0] / 64.0
            expected = gain / 2.0 ** 15 / (mantissa * 2.0 ** -(16 + noise_exp))
            if expected > accuracy.SINR_CEILING:
                assert fac.sinr[0] == 65535, f"gain {gain} noise_exp {noise_exp}: SINR {sinr}"
            else:
                gap = abs(sinr - expected)
                assert gap <= 1 / 64 + 0.005 * expected, f"gain {gain} noise_exp {noise_exp}: SINR {sinr}"
                worst_sinr = max(worst_sinr, gap)
    print(f"single layer: noise_exp 0 to 31, output error {worst_output:.1e}, SINR error {worst_sinr:.4f}")


def test_fixed_matches_double():
    for mod in range(4):
        bounds = BOUNDS[mod]
        for snr_db in (27.0, 35.0, 45.0):
            figures = accuracy.measure(mod, 8, snr_db, 4, 11)
            gap = abs(figures["evm_fixed"] - figures["evm_double"])
            print(f"accuracy {model.MOD_NAMES[mod]} {snr_db:g} dB: EVM gap {gap:.2f} dB, "
                  f"SER {figures['ser_fixed']:.2e} against {figures['ser_double']:.2e}, "
                  f"SINR error {figures['sinr_mean']:.3f}/{figures['sinr_max']:.3f} dB")
            assert gap <= bounds["evm"], f"{model.MOD_NAMES[mod]} EVM gap {gap:.2f} dB"
            assert figures["ser_fixed"] <= bounds["ser_ratio"] * figures["ser_double"] + bounds["ser_excess"], \
                f"{model.MOD_NAMES[mod]} SER {figures['ser_fixed']:.2e}"
            assert figures["sinr_mean"] <= bounds["sinr_mean"], f"{model.MOD_NAMES[mod]} SINR error mean"
            assert figures["sinr_max"] <= bounds["sinr_max"], f"{model.MOD_NAMES[mod]} SINR error max"


def test_cases_match_fresh_generation():
    with open(os.path.join(CASES_DIR, "README")) as handle:
        assert handle.read() == gen_vectors.README, "tests/cases/README is stale"
    for name in gen_vectors.CASE_NAMES:
        fresh = gen_vectors.render_case(name)
        for file_name, text in fresh.items():
            stored = read_text(name, file_name)
            if stored != text:
                stored_lines = stored.splitlines()
                fresh_lines = text.splitlines()
                line = next((i for i, (a, b) in enumerate(zip(stored_lines, fresh_lines)) if a != b),
                            min(len(stored_lines), len(fresh_lines)))
                raise AssertionError(f"{name}/{file_name} differs from a fresh generation at line {line + 1}")
        print(f"case {name}: files equal a fresh generation")


def test_cases_match_model():
    for name in gen_vectors.CASE_NAMES:
        meta = read_meta(name)
        input_beats = model.read_beats(os.path.join(CASES_DIR, name, "input.hex"))
        expected = model.read_beats(os.path.join(CASES_DIR, name, "expected.hex"))
        output, counters = model.run_stream(input_beats)
        assert len(output) == len(expected) == int(meta["out_beats"])
        for index, (got, want) in enumerate(zip(output, expected)):
            assert got == want, f"{name}: output beat {index} differs"
        assert len(input_beats) == int(meta["in_beats"])
        for key in ("prbs", "frame_errors", "mod_errors"):
            assert counters[key] == int(meta[key]), f"{name}: {key}"
        prbs, leftover = model.split_prbs(input_beats)
        assert leftover == 0
        assert [prb.layers for prb in prbs] == [int(n) for n in meta["layers"].split()]
        print(f"case {name}: {len(output)} output beats and counters agree with the model")


def test_coefficient_rows():
    prbs, _ = model.split_prbs(model.read_beats(os.path.join(CASES_DIR, "mixed", "input.hex")))
    for prb in prbs:
        fac = model.factor(prb.gram_upper(), prb.noise_var, prb.noise_exp, prb.layers, prb.mods)
        assert sorted(fac.order) == list(range(prb.layers))
        assert fac.cancel_rows[0] == [fac.bias_word(0)] + [0] * 7
        for stage in range(1, prb.layers):
            assert fac.cancel_rows[stage][fac.order[stage - 1]] == fac.bias_word(stage)
            for gone in fac.order[:stage]:
                assert fac.filter_rows[stage][gone] == 0
        for stage in range(prb.layers):
            assert fac.bias_word(stage) >> 22 == 0
            assert fac.bias[stage][0] >> 15 == 1
        lines = fac.filter_ram()
        assert len(lines) == len(fac.cancel_ram()) == 4 * prb.layers, "rows beyond stage n-1 are written"
        if prb.layers > 1:
            assert lines[4 * 1 + 2] == fac.filter_rows[1][4] | (fac.filter_rows[1][5] << 32)
    print(f"coefficient rows: layout of {len(prbs)} mixed PRBs, no rows beyond the last stage")


def test_factor_dump_format():
    input_beats = model.read_beats(os.path.join(CASES_DIR, "mixed", "input.hex"))
    prbs, _ = model.split_prbs(input_beats)
    chosen = [prbs[1], prbs[2]]
    with tempfile.TemporaryDirectory() as folder:
        model.write_factor_dump(chosen, folder)
        with open(os.path.join(folder, "job.hex")) as handle:
            jobs = handle.read().split()
        with open(os.path.join(folder, "filter.hex")) as handle:
            filter_lines = handle.read().split()
        with open(os.path.join(folder, "cancel.hex")) as handle:
            cancel_lines = handle.read().split()
    assert len(filter_lines) == len(cancel_lines) == 32 * len(chosen)
    for number, prb in enumerate(chosen):
        word = int(jobs[number], 16)
        assert len(jobs[number]) == 18
        assert (word & 0xFFFF, (word >> 16) & 0xFF, (word >> 24) & 7, (word >> 27) & 1) == \
            (prb.noise_var, prb.exponent, prb.layers - 1, int(prb.mod_error))
        assert ((word >> 32) & 0xFFFF, (word >> 48) & 0xFFFF) == (prb.job_mod(), prb.tag)
        assert (word >> 64) == prb.noise_exp, f"PRB {number}: noise_exp {word >> 64} in the job word"
        fac = model.process_prb(prb)[0]
        for lines, image in ((filter_lines, fac.filter_ram()), (cancel_lines, fac.cancel_ram())):
            block = lines[32 * number:32 * number + 32]
            assert [int(line, 16) for line in block[:4 * prb.layers]] == image
            assert all(line == "x" * 16 for line in block[4 * prb.layers:]), "unwritten rows are not x"
    print(f"factor dump: job words carry noise_exp, rows from stage n on read x ({len(chosen)} PRBs)")


def test_framing_outcomes():
    input_beats = model.read_beats(os.path.join(CASES_DIR, "framing", "input.hex"))
    prbs, leftover = model.split_prbs(input_beats)
    assert leftover == 0
    assert [prb.beats_taken for prb in prbs] == [1, 150, 4, 150, 78, 150, 150, 150, 150, 150, 150, 150]
    assert [prb.frame_error for prb in prbs] == [True, False] * 4 + [False] * 4
    assert [prb.mod_error for prb in prbs] == [False] * 8 + [True, False, False, False]
    print("framing: PRB boundaries follow the beat count and tlast")

    # Check that truncated PRBs are padded with zeros
    assert all(word == 0 for word in prbs[0].gram_words)
    assert all(word == 0 for word in prbs[2].gram_words[24:]) and any(prbs[2].gram_words[:24])
    assert all(word == 0 for words in prbs[4].vector_words[72:] for word in words)
    assert any(word for words in prbs[4].vector_words[:72] for word in words)
    print("framing: early tlast pads the rest of the PRB with zeros")

    # Check every PRB is sent in full and matches the same PRB sent alone
    stream_output, _ = model.run_stream(input_beats)
    start = 0
    position = 0
    for index, prb in enumerate(prbs):
        alone, _ = model.run_stream(input_beats[start:start + prb.beats_taken])
        start += prb.beats_taken
        assert len(alone) == 1 + 18 * prb.layers
        assert alone[-1][1] == 1 and all(tlast == 0 for _, tlast in alone[:-1])
        assert (alone[0][0] >> 128) & 0xFFFF == 0x400 + index
        assert stream_output[position:position + len(alone)] == alone, f"PRB {index} differs in the stream"
        position += len(alone)
    assert position == len(stream_output)
    print("framing: every PRB is sent in full, and the PRB after an error is unaffected")

    # Check the unknown modulation codes in the output header
    header = model.process_prb(prbs[8])[2][0][0]
    assert (header >> 184) & 1 == 1
    assert [(header >> (160 + 3 * j)) & 7 for j in range(8)] == [1, 0, 3, 0, 0, 0, 0, 0]
    header = model.process_prb(prbs[10])[2][0][0]
    assert (header >> 184) & 1 == 0
    assert [(header >> (160 + 3 * j)) & 7 for j in range(8)] == [2, 0, 3, 0, 0, 0, 0, 0]
    meta = read_meta("framing")
    assert (int(meta["frame_errors"]), int(meta["mod_errors"])) == (4, 1)
    print("framing: unknown codes read 0, mod_error only for present layers")


TESTS = [
    test_rounding_and_saturation,
    test_reciprocal_and_constants,
    test_header_fields,
    test_noise_fields,
    test_single_layer_noise_exponent,
    test_fixed_matches_double,
    test_cases_match_fresh_generation,
    test_cases_match_model,
    test_coefficient_rows,
    test_factor_dump_format,
    test_framing_outcomes,
]


if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        print(f"running {test.__name__}")
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"FAIL {test.__name__}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
