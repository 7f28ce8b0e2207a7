import numpy as np

POINTS = 64
TAPS = 16
HALF_TAPS = 8
REFERENCE_DELAY = 3
RIDGE = 0.01
TWIDDLE_MAX = 2047


def bin_of(frequency):
    return 4 * frequency - 127


def quarter_wave():
    return [int(np.floor(TWIDDLE_MAX * np.cos(2 * np.pi * p / 512) + 0.5)) for p in range(129)]


def twiddle(phase):
    # cos and sin from the quarter-wave table by symmetry
    table = quarter_wave()
    phase %= 512
    quadrant, offset = divmod(phase, 128)
    if quadrant == 0:
        cosine, sine = table[offset], table[128 - offset]
    elif quadrant == 1:
        cosine, sine = -table[128 - offset], table[offset]
    elif quadrant == 2:
        cosine, sine = -table[offset], -table[128 - offset]
    else:
        cosine, sine = table[128 - offset], -table[offset]
    return cosine, sine


def normal_matrix():
    columns = []
    for tap in range(TAPS):
        m = tap % HALF_TAPS
        column = []
        for f in range(POINTS):
            w = 2 * np.pi * bin_of(f) / 512
            a = np.exp(1j * w * (m - REFERENCE_DELAY))
            column.append(0.5j * a if tap < HALF_TAPS else -0.5 * a)
        columns.append(column)
    a = np.array(columns).T
    return np.real(a.conj().T @ a)


def projection_table():
    # a small ridge keeps the poorly observed tap combinations from amplifying measurement noise
    normal = normal_matrix()
    normal = normal + RIDGE * np.mean(np.diag(normal)) * np.eye(TAPS)
    g = np.linalg.inv(normal)
    scaled = g / (4 * TWIDDLE_MAX)
    shift = int(np.floor(np.log2(32767 / np.max(np.abs(scaled)))))
    while np.max(np.abs(np.floor(scaled * 2**shift + 0.5))) > 32767:
        shift -= 1
    table = [[int(np.floor(scaled[t][s] * 2**shift + 0.5)) for s in range(TAPS)] for t in range(TAPS)]
    return table, shift


if __name__ == "__main__":
    table, shift = projection_table()
    print("QS", shift)
    print("cond", np.linalg.cond(normal_matrix()))
    print(table[0][:4], max(abs(v) for row in table for v in row))
    print([twiddle(p) for p in (0, 1, 127, 128, 129, 256, 384, 511)])
