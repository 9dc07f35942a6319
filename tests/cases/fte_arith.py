"""Engine arithmetic in Python, kept apart from the SystemVerilog model so that each checks the other."""

import math

import numpy as np

SAMPLES = 512
POINTS = 256


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def signed16(value):
    value = np.asarray(value, dtype=np.int64) & 0xFFFF
    return np.where(value >= 0x8000, value - 0x10000, value)


def truncated_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def wrap40(value):
    value &= (1 << 40) - 1
    return value - (1 << 40) if value >= (1 << 39) else value


def resample(samples, table):
    samples = np.asarray(samples, dtype=np.int64)
    table = np.asarray(table, dtype=np.int64)
    index = (table >> 16) & 0x1FF
    fraction = table & 0xFFFF
    effective = np.maximum.accumulate(index)
    table_order = bool(np.any(index[1:] < effective[:-1]))
    low = samples[effective]
    high = samples[np.minimum(effective + 1, SAMPLES - 1)]
    return low + ((fraction * (high - low)) >> 16), table_order


def twiddle(numerator, denominator):
    angle = 2 * math.pi * numerator / denominator
    return (math.floor(16384 * math.cos(angle) + 0.5),
            math.floor(-16384 * math.sin(angle) + 0.5))


def rotate(re, im, c, s):
    return (saturate((re * c - im * s + 8192) >> 14, 16),
            saturate((re * s + im * c + 8192) >> 14, 16))


def transform(x):
    z = np.asarray(x, dtype=np.int64).reshape(POINTS, 2)
    re, im = z[:, 0].copy(), z[:, 1].copy()
    for quarter in (64, 16, 4, 1):
        out_re, out_im = np.empty_like(re), np.empty_like(im)
        j = np.arange(quarter)
        table = [np.array([twiddle(m * jj * 64 // quarter, POINTS) for jj in j]) for m in range(4)]
        for base in range(0, POINTS, 4 * quarter):
            a = [(re[base + j + m * quarter], im[base + j + m * quarter]) for m in range(4)]
            t0 = ((a[0][0] + a[2][0]) >> 1, (a[0][1] + a[2][1]) >> 1)
            t2 = ((a[0][0] - a[2][0]) >> 1, (a[0][1] - a[2][1]) >> 1)
            t1 = ((a[1][0] + a[3][0]) >> 1, (a[1][1] + a[3][1]) >> 1)
            t3 = ((a[1][0] - a[3][0]) >> 1, (a[1][1] - a[3][1]) >> 1)
            outputs = [((t0[0] + t1[0]) >> 1, (t0[1] + t1[1]) >> 1),
                       ((t2[0] + t3[1]) >> 1, (t2[1] - t3[0]) >> 1),
                       ((t0[0] - t1[0]) >> 1, (t0[1] - t1[1]) >> 1),
                       ((t2[0] - t3[1]) >> 1, (t2[1] + t3[0]) >> 1)]
            for m, (y_re, y_im) in enumerate(outputs):
                if m == 0:
                    r, i = y_re, y_im
                else:
                    r, i = rotate(y_re, y_im, table[m][:, 0], table[m][:, 1])
                out_re[base + j + m * quarter] = r
                out_im[base + j + m * quarter] = i
        re, im = out_re, out_im
    order = np.array([int(np.base_repr(k, 4).zfill(4)[::-1], 4) for k in range(POINTS)])
    return re[order], im[order]


def power_spectrum(x):
    z_re, z_im = transform(x)
    power = []
    for k in range(POINTS):
        mirror = (POINTS - k) % POINTS
        a = (int(z_re[k]), int(z_im[k]))
        b = (int(z_re[mirror]), -int(z_im[mirror]))
        even = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
        odd = ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1)
        c, s = twiddle(k, 2 * POINTS)
        u = rotate(odd[1], -odd[0], c, s)
        x_re, x_im = even[0] + int(u[0]), even[1] + int(u[1])
        power.append(x_re * x_re + x_im * x_im)
    return power


def start_value(resampled, bin_lo, bin_hi, scale):
    power = power_spectrum(resampled)
    low = min(max(bin_lo, 1), 254)
    high = min(max(bin_hi, low), 254)
    peak = max(range(low, high + 1), key=lambda k: (power[k], -k))
    numerator = power[peak + 1] - power[peak - 1]
    denominator = 2 * (2 * power[peak] - power[peak - 1] - power[peak + 1])
    if denominator <= 0:
        delta, flat = 0, True
    else:
        delta, flat = min(max(truncated_divide(numerator * 256, denominator), -128), 128), False
    return ((256 * peak + delta) * scale) >> 8, flat


def fit(spectrum, model, trig, start, tolerance, max_iter, width=16):
    spectrum = np.asarray(spectrum, dtype=np.int64)
    model = np.asarray(model, dtype=np.uint64)
    slope = signed16(model & np.uint64(0xFFFF))
    offset = ((model >> np.uint64(16)) & np.uint64(0xFFFF)).astype(np.int64)
    amplitude = signed16((model >> np.uint64(32)) & np.uint64(0xFFFF))
    trig = np.asarray(trig, dtype=np.int64)
    cosine_table = signed16(trig & 0xFFFF)
    sine_table = signed16(trig >> 16)
    shift = max(0, 2 * width - 31)
    limit = max(max_iter, 1)
    estimate, count = start, 0
    flags = 0
    while True:
        theta = (((slope * estimate) >> 8) + offset) & 0xFFFF
        entry = theta >> 8
        model_value = saturate((amplitude * cosine_table[entry]) >> 15, 16)
        residual = saturate(spectrum - model_value, width)
        sine_term = saturate((amplitude * sine_table[entry]) >> 15, 16)
        jacobian = saturate((sine_term * slope) >> 13, width)
        sum_jr = wrap40(int(np.sum((jacobian * residual) >> shift)))
        sum_jj = wrap40(int(np.sum((jacobian * jacobian) >> shift)))
        sum_rr = wrap40(int(np.sum((residual * residual) >> shift)))
        if sum_jj == 0:
            flags |= 1 << 57
            break
        step = min(max(truncated_divide(256 * sum_jr, sum_jj), -32767), 32767)
        estimate = min(max(estimate + step, 0), (1 << 24) - 1)
        count += 1
        if abs(step) <= tolerance:
            break
        if count == limit:
            flags |= 1 << 56
            break
    return flags | (count << 48) | (((sum_rr >> 16) & 0xFFFFFF) << 24) | estimate


def column(samples, short, long, resampler, model, trig, recipe, width=16):
    resampled, table_order = resample(samples, resampler)
    start, flat = start_value(resampled, recipe["bin_lo"], recipe["bin_hi"], recipe["scale"])
    result = fit(resampled, model, trig, start, recipe["tolerance"], recipe["max_iter"], width)
    return result | (short << 58) | (long << 59) | (table_order << 60) | (flat << 61)
