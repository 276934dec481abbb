# BEAMISH-CSCE reference model

import numpy as np

import tables

CIC_MODULUS = 1 << 24
SUBCARRIERS = 1200
PILOTS = 600
OUTPUT_SYMBOLS = tuple(range(2, 12))
RS_SYMBOLS = (2, 6, 10)


def wrap(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def saturate(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def mag(a, b):
    a = np.abs(a)
    b = np.abs(b)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


# Sample capture

def capture(samples):
    # Take rows {ant0_i, ant0_q, ant1_i, ant1_q} and return one row per group of 16
    samples = np.asarray(samples, dtype=np.int64)
    groups = len(samples) // 16
    output = np.zeros((groups, 4), dtype=np.int64)
    if groups == 0:
        return output
    for channel in range(4):
        x = samples[:, channel]

        # Run integrators on previous stage values
        i1 = np.cumsum(x) % CIC_MODULUS
        i1_before = np.concatenate(([0], i1[:-1]))
        i2 = np.cumsum(i1_before) % CIC_MODULUS
        i2_before = np.concatenate(([0], i2[:-1]))
        i3 = np.cumsum(i2_before) % CIC_MODULUS

        # Run combs on the last value of each group
        c0 = i3[15:16 * groups:16]
        c1 = np.diff(c0, prepend=0) % CIC_MODULUS
        c2 = np.diff(c1, prepend=0) % CIC_MODULUS
        c3 = wrap(np.diff(c2, prepend=0), 24)
        v = c3 >> 12

        # Apply compensation filter
        padded = np.concatenate((np.zeros(4, dtype=np.int64), v))
        y = (18 * padded[2:-2] - padded[4:] - padded[:-4]) >> 4
        output[:, channel] = saturate(y, 12)
    return output


def pack_sample(row):
    word = 0
    for channel in range(4):
        word |= (int(row[channel]) & 0xFFF) << (12 * channel)
    return word


# PSS matched-filter bank

def pss_metrics(decimated):
    # Return M_u[n] of every decimated sample, with a cleared history before sample 0
    decimated = np.asarray(decimated, dtype=np.int64)
    count = len(decimated)
    sign_i, sign_q = tables.pss_signs()
    sign_i = sign_i.reshape(3, 4, 32)
    sign_q = sign_q.reshape(3, 4, 32)
    metrics = np.zeros((count, 3), dtype=np.int64)
    for antenna in range(2):
        # Form the 128-sample history of every sample
        padded = np.concatenate((np.zeros((127, 2), dtype=np.int64), decimated[:, 2 * antenna:2 * antenna + 2]))
        history_i = np.lib.stride_tricks.sliding_window_view(padded[:, 0], 128).reshape(count, 4, 32)
        history_q = np.lib.stride_tricks.sliding_window_view(padded[:, 1], 128).reshape(count, 4, 32)

        # Correlate each segment against the conjugate taps
        ii = np.einsum("nsk,rsk->nrs", history_i, sign_i)
        qq = np.einsum("nsk,rsk->nrs", history_q, sign_q)
        qi = np.einsum("nsk,rsk->nrs", history_q, sign_i)
        iq = np.einsum("nsk,rsk->nrs", history_i, sign_q)
        metrics += mag(ii + qq, qi - iq).sum(axis=2)
    return metrics


# SSS detector

def sss_decode(record, n_id2):
    record = np.asarray(record, dtype=np.int64)
    q = np.where(record < 0, -1, 1)
    cosine, sine = tables.sss_trig()
    s_tilde, c_tilde, z_tilde = tables.sss_sequences()
    m0_table, m1_table = tables.sss_m_table()

    # Compute DFT bins of both antennas
    phase = np.outer(tables.sync_subcarriers(), np.arange(128)) % 128
    c = cosine[phase]
    s = sine[phase]
    bins = []
    for antenna in range(2):
        qi = q[:, 2 * antenna]
        qq = q[:, 2 * antenna + 1]
        bin_i = (c @ qi + s @ qq) >> 8
        bin_q = (c @ qq - s @ qi) >> 8
        bins.append((bin_i, bin_q))

    # Search even elements for the first shift
    m = np.arange(31)
    shifted = s_tilde[(m[None, :] + m[:, None]) % 31]
    c0 = c_tilde[(m + n_id2) % 31]
    c1 = c_tilde[(m + n_id2 + 3) % 31]
    even_score = np.zeros(31, dtype=np.int64)
    for bin_i, bin_q in bins:
        even_score += mag(shifted @ (bin_i[0::2] * c0), shifted @ (bin_q[0::2] * c0))
    first_shift = int(np.argmax(even_score))

    # Search odd elements for the second shift
    weight = c1 * z_tilde[(m + first_shift % 8) % 31]
    odd_score = np.zeros(31, dtype=np.int64)
    for bin_i, bin_q in bins:
        odd_score += mag(shifted @ (bin_i[1::2] * weight), shifted @ (bin_q[1::2] * weight))
    second_shift = int(np.argmax(odd_score))

    # Resolve half frame and N_ID1
    if first_shift < second_shift:
        half_frame, m0, m1 = 0, first_shift, second_shift
    else:
        half_frame, m0, m1 = 1, second_shift, first_shift
    match = np.nonzero((m0_table == m0) & (m1_table == m1))[0]
    valid = int(len(match) == 1)
    n_id1 = int(match[0]) if valid else 0
    return {"valid": valid, "half_frame": half_frame, "n_id1": n_id1, "n_id2": int(n_id2),
            "first_shift": first_shift, "second_shift": second_shift}


def search(decimated, window, cp_extended):
    # Return one record per completed window, with the SSS fields after that window's decode
    window = int(np.clip(window, 128, 9600))
    delay = 160 if cp_extended else 137
    metrics = pss_metrics(decimated)
    count = len(decimated)
    register = {"valid": 0, "half_frame": 0, "n_id1": 0, "n_id2": 0, "sss_index": 0}
    recording_end = -1
    records = []
    for w in range(count // window):
        start = w * window
        last = start + window - 1

        # Report window candidates
        block = metrics[start:last + 1]
        index = np.argmax(block, axis=0)
        metric = block[index, np.arange(3)]
        best_root = int(np.argmax(metric))
        record = {"window": w, "metric": [int(v) for v in metric], "index": [int(v) for v in index],
                  "best_root": best_root, "sss_job": False, "sss_complete": True}

        # Start an SSS job unless the recorder is still busy
        if recording_end <= last:
            capture_start = start + int(index[best_root]) - 127 - delay + window
            if capture_start <= last:
                capture_start += window
            recording_end = capture_start + 127
            record["sss_job"] = True
            record["capture_start"] = capture_start
            if recording_end < count:
                result = sss_decode(decimated[capture_start:capture_start + 128], best_root)
                register = dict(result, sss_index=int(index[best_root]))
            else:
                record["sss_complete"] = False
        record["sss"] = dict(register)
        records.append(record)
    return records


def pack_search_record(record):
    word = 0
    for root in range(3):
        word |= record["metric"][root] << (37 * root)
        word |= record["index"][root] << (37 * root + 23)
    sss = record["sss"]
    word |= record["best_root"] << 111
    word |= sss["sss_index"] << 113
    word |= sss["n_id1"] << 127
    word |= sss["half_frame"] << 135
    word |= sss["valid"] << 136
    return word


# RS extractor

def rs_slot_and_symbol(symbol, subframe):
    slot = {2: 2 * subframe, 6: 2 * subframe + 1, 10: 2 * subframe + 1}[symbol]
    l = {2: 2, 6: 0, 10: 4}[symbol]
    return slot, l


def gold_init(symbol, subframe, mbsfn_id):
    slot, l = rs_slot_and_symbol(symbol, subframe)
    return (1 << 9) * (7 * (slot + 1) + l + 1) * (2 * mbsfn_id + 1) + mbsfn_id


def reference_signs(symbol, subframe, mbsfn_id):
    bits = tables.gold_pilot_bits(gold_init(symbol, subframe, mbsfn_id), 2 * PILOTS)
    return 1 - 2 * bits[0::2], 1 - 2 * bits[1::2]


def extract_row(data_i, data_q, symbol, subframe, mbsfn_id):
    a, b = reference_signs(symbol, subframe, mbsfn_id)
    offset = 1 if symbol == 6 else 0
    y_i = np.asarray(data_i, dtype=np.int64)[offset::2]
    y_q = np.asarray(data_q, dtype=np.int64)[offset::2]
    ls_i = saturate((a * y_i + b * y_q) >> 1, 16)
    ls_q = saturate((a * y_q - b * y_i) >> 1, 16)
    return ls_i, ls_q


# Delay-spread estimator

def spread_class(rows):
    correlation_i = 0
    correlation_q = 0
    power = 0
    for ls_i, ls_q in rows:
        h_i = ls_i >> 8
        h_q = ls_q >> 8
        correlation_i += int(np.sum(h_i[:-1] * h_i[1:] + h_q[:-1] * h_q[1:]))
        correlation_q += int(np.sum(h_q[:-1] * h_i[1:] - h_i[:-1] * h_q[1:]))
        power += int(np.sum(h_i * h_i + h_q * h_q))
    magnitude = int(mag(correlation_i, correlation_q))
    return sum(1 for i in range(1, 8) if 8 * magnitude < (8 - i) * power)


# Interpolator

def time_interpolate(stored, symbol, antenna):
    # Take stored LS values {(symbol, antenna): (I, Q)} and return T(k) of one output row
    merged = np.zeros((SUBCARRIERS, 2), dtype=np.int64)
    for part in range(2):
        h2 = stored[(2, antenna)][part]
        h6 = stored[(6, antenna)][part]
        h10 = stored[(10, antenna)][part]
        merged[0::2, part] = saturate((h2 * (10 - symbol) + h10 * (symbol - 2)) >> 3, 16)
        merged[1::2, part] = h6
    return merged


def frequency_filter(merged, coefficients, taps):
    half = (taps - 1) // 2
    padded = np.concatenate((np.repeat(merged[:1], half, axis=0), merged, np.repeat(merged[-1:], half, axis=0)))
    total = np.zeros_like(merged)
    for j in range(-half, half + 1):
        total += int(coefficients[abs(j)]) * padded[half + j:half + j + SUBCARRIERS]
    return saturate(total >> 10, 16)


def interpolate(stored, coefficients, taps, time_rule=time_interpolate):
    # Return estimates indexed by symbol, antenna, subcarrier and I/Q
    estimates = np.zeros((len(OUTPUT_SYMBOLS), 2, SUBCARRIERS, 2), dtype=np.int64)
    for row, symbol in enumerate(OUTPUT_SYMBOLS):
        for antenna in range(2):
            merged = time_rule(stored, symbol, antenna)
            estimates[row, antenna] = frequency_filter(merged, coefficients, taps)
    return estimates


def estimator(rows, mbsfn_id, coefficient_table, taps=11, time_rule=time_interpolate):
    # Take FFT rows (subframe, symbol, antenna, I, Q) in link order and return each completed subframe
    outputs = []
    stored = {}
    for subframe, symbol, antenna, data_i, data_q in rows:
        if symbol not in RS_SYMBOLS:
            continue
        stored[(symbol, antenna)] = extract_row(data_i, data_q, symbol, subframe, mbsfn_id)
        if symbol == 10 and antenna == 1:
            spread = spread_class([stored[(s, a)] for s in (2, 6) for a in range(2)])
            estimates = interpolate(stored, coefficient_table[spread], taps, time_rule)
            outputs.append({"subframe": subframe, "class": spread, "estimates": estimates})
            stored = {}
    return outputs


def pack_estimates(estimates):
    # Pack {last, first, ant, sym, data} words in link order
    words = []
    for row, symbol in enumerate(OUTPUT_SYMBOLS):
        for antenna in range(2):
            data = (estimates[row, antenna, :, 0] & 0xFFFF) | ((estimates[row, antenna, :, 1] & 0xFFFF) << 16)
            side = (antenna << 36) | (symbol << 32)
            row_words = [int(d) | side for d in data]
            row_words[0] |= 1 << 37
            if symbol == 11 and antenna == 1:
                row_words[-1] |= 1 << 38
            words.extend(row_words)
    return words
