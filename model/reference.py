# Nith-SIC double-precision reference

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nith_model as model

SCALE = np.array([1.0 / np.sqrt(2.0 * (4 ** (mod + 1) - 1) / 3.0) for mod in range(4)])


def gram_matrix(gram_upper, layers):
    gram = np.zeros((layers, layers), dtype=complex)
    for i in range(layers):
        for j in range(i, layers):
            re, im = gram_upper[model.gram_index(i, j)]
            gram[i, j] = complex(re, 0 if i == j else im) / 2.0 ** 15
            gram[j, i] = np.conj(gram[i, j])
    return gram


def slice_levels(values, mod):
    limit = model.LEVEL_LIMIT[mod]
    levels = 2.0 * np.floor(values / SCALE[mod] / 2.0) + 1.0
    return np.clip(levels, -limit, limit)


# The filter is taken from A^-1 rather than from sigma^2 A^-1, so that a noise variance of 0
# gives the zero-forcing result instead of a division by zero. The SINR is then infinite.
def reference_prb(gram_upper, noise_var, noise_exp, layers, mods, vectors):
    n = layers
    sigma2 = noise_var * 2.0 ** -(16 + noise_exp)
    gram = gram_matrix(gram_upper, n)
    inverse = np.linalg.inv(gram + sigma2 * np.eye(n))
    received = np.array([[complex(*vector[j]) for j in range(n)] for vector in vectors]) / 2.0 ** 15

    present = list(range(n))
    order = []
    sinr = np.zeros(n)
    equalized = np.zeros(received.shape, dtype=complex)
    levels_re = np.zeros(received.shape)
    levels_im = np.zeros(received.shape)
    for stage in range(n):

        # Pick the layer with the highest SINR
        diagonal = [inverse[j, j].real for j in present]
        k = present[int(np.argmin(diagonal))]
        q = sigma2 * inverse[k, k].real
        order.append(k)
        sinr[k] = np.inf if q <= 0.0 else 1.0 / q - 1.0

        # Filter, remove the bias and slice
        weights = inverse[k, present] / (1.0 - q)
        estimate = received[:, present] @ weights
        equalized[:, k] = estimate
        mod = mods[k]
        levels_re[:, k] = slice_levels(estimate.real, mod)
        levels_im[:, k] = slice_levels(estimate.imag, mod)
        decided = (levels_re[:, k] + 1j * levels_im[:, k]) * SCALE[mod]

        # Cancel the decision and downdate the inverse
        received = received - np.outer(decided, gram[:, k])
        present.remove(k)
        if present:
            column = inverse[:, k].copy()
            inverse = inverse - np.outer(column, inverse[k, :]) / inverse[k, k].real
    return order, sinr, equalized, (levels_re, levels_im)
