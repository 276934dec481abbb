# Reference model self-checks

import filecmp
import os
import re
import sys
import tempfile
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_dr1  # noqa: E402
import csce_model  # noqa: E402
import gen_cases  # noqa: E402
import tables  # noqa: E402

# Figures of the N_ID1 table of 3GPP TS 36.211, table 6.11.2.1-1
STANDARD_M_PAIRS = {0: (0, 1), 29: (29, 30), 30: (0, 2), 58: (28, 30), 59: (0, 3), 87: (0, 4),
                    114: (0, 5), 140: (0, 6), 165: (0, 7), 167: (2, 9)}


# Problem finders, each returning an empty list for a good input

def pss_tap_problems(sign_i, sign_q):
    problems = []
    for r, root in enumerate(tables.PSS_ROOTS):
        spectrum = np.zeros(128, dtype=complex)
        spectrum[tables.sync_subcarriers() % 128] = tables.zadoff_chu(root)
        reference = np.fft.ifft(spectrum)
        if not np.array_equal(np.where(reference.real >= 0, 1, -1), sign_i[r]):
            problems.append(f"root {root}: I signs differ from numpy")
        if not np.array_equal(np.where(reference.imag >= 0, 1, -1), sign_q[r]):
            problems.append(f"root {root}: Q signs differ from numpy")
    return problems


def package_problems(directory):
    problems = []
    pattern = re.compile(r"localparam logic \[(\d+):0\] (\w+) = (\d+)'h([0-9a-f]+);")
    for file_name, _, _, entries in tables.package_contents():
        with open(os.path.join(directory, file_name)) as handle:
            text = handle.read()
        found = {name: (int(high) + 1, int(size), int(value, 16)) for high, name, size, value in pattern.findall(text)}
        if not text.startswith("// ") or "model/tables.py" not in text.splitlines()[1]:
            problems.append(f"{file_name}: title or generator line missing")
        for _, bits, name, word in entries:
            if found.get(name) != (bits, bits, word):
                problems.append(f"{file_name}: {name} differs from the tables")
    return problems


def gold_problems(x1_state, x2_columns):
    problems = []
    initial_values = [0, 1, 0x7FFFFFFF, 12345678] + [csce_model.gold_init(s, 9, 255) for s in (2, 6, 10)]
    for c_init in initial_values:
        packaged = tables.gold_pilot_bits(c_init, 1200, x1_state, x2_columns)
        direct = tables.gold_sequence_direct(c_init, 1260)[60:]
        if not np.array_equal(packaged, direct):
            problems.append(f"c_init {c_init:#x}: packaged start differs from the 1600-step run")
    return problems


def n_id1_table_problems(m0, m1):
    problems = []
    for n_id1, pair in STANDARD_M_PAIRS.items():
        if (m0[n_id1], m1[n_id1]) != pair:
            problems.append(f"N_ID1 {n_id1}: ({m0[n_id1]}, {m1[n_id1]}) instead of {pair}")
    if len(set(zip(m0.tolist(), m1.tolist()))) != 168:
        problems.append("pairs are not unique")
    if np.any(m0 >= m1):
        problems.append("m0 is not below m1")
    return problems


def sss_symbol_samples(n_id1, n_id2, subframe):
    # Quantize one ideal SSS symbol to both antennas
    spectrum = np.zeros(128, dtype=complex)
    spectrum[tables.sync_subcarriers() % 128] = tables.sss_symbol(n_id1, n_id2, subframe)
    body = np.fft.ifft(spectrum) * 128 * 40
    record = np.zeros((128, 4), dtype=np.int64)
    record[:, 0] = record[:, 2] = np.round(body.real)
    record[:, 1] = record[:, 3] = np.round(body.imag)
    return record


def sss_round_trip_problems(decode_root_offset):
    problems = []
    for n_id1 in range(168):
        n_id2 = n_id1 % 3
        for subframe in (0, 5):
            result = csce_model.sss_decode(sss_symbol_samples(n_id1, n_id2, subframe), (n_id2 + decode_root_offset) % 3)
            if (result["valid"], result["n_id1"], result["half_frame"]) != (1, n_id1, int(subframe == 5)):
                problems.append(f"N_ID1 {n_id1} subframe {subframe}: decoded {result}")
    return problems


def register_capture(samples, new_values=False):
    # Run capture one input sample at a time, as the registers do
    mask = (1 << 24) - 1
    outputs = []
    for channel in range(4):
        i1 = i2 = i3 = 0
        c0_previous = c1_previous = c2_previous = 0
        history = [0, 0, 0, 0]
        channel_output = []
        for n, x in enumerate(samples[:, channel]):
            if new_values:
                i1 = (i1 + int(x)) & mask
                i2 = (i2 + i1) & mask
                i3 = (i3 + i2) & mask
            else:
                i1, i2, i3 = (i1 + int(x)) & mask, (i2 + i1) & mask, (i3 + i2) & mask
            if n % 16 == 15:
                c0 = i3
                c1 = (c0 - c0_previous) & mask
                c2 = (c1 - c1_previous) & mask
                c3 = (c2 - c2_previous) & mask
                c0_previous, c1_previous, c2_previous = c0, c1, c2
                v = (c3 - (1 << 24) if c3 >> 23 else c3) >> 12
                y = (18 * history[1] - v - history[3]) >> 4
                channel_output.append(max(-2048, min(2047, y)))
                history = [v] + history[:3]
        outputs.append(channel_output)
    return np.array(outputs, dtype=np.int64).T


def capture_problems(capture_function, samples, reference_function=register_capture):
    reference = reference_function(samples)
    result = capture_function(samples)
    if result.shape != reference.shape or not np.array_equal(result, reference):
        return ["capture differs from the register-by-register run"]
    return []


def dc_gain_problems(capture_function):
    levels = np.array([1000, -1500, 2047, -2048])
    output = capture_function(np.tile(levels, (16 * 40, 1)))
    if not np.array_equal(output[8:], np.tile(levels, (len(output) - 8, 1))):
        return [f"DC output {output[-1].tolist()} for input {levels.tolist()}"]
    return []


def direct_pss_metric(decimated, n, root):
    # Evaluate one metric straight from the formula
    sign_i, sign_q = tables.pss_signs()
    total = 0
    for antenna in range(2):
        for segment in range(4):
            a_i = a_q = 0
            for t in range(32 * segment, 32 * segment + 32):
                position = n - 127 + t
                x_i, x_q = (decimated[position, 2 * antenna], decimated[position, 2 * antenna + 1]) if position >= 0 else (0, 0)
                a_i += x_i * sign_i[root, t] + x_q * sign_q[root, t]
                a_q += x_q * sign_i[root, t] - x_i * sign_q[root, t]
            total += max(abs(a_i), abs(a_q)) + (min(abs(a_i), abs(a_q)) >> 1)
    return total


def pss_metric_problems(decimated, metrics, roots):
    problems = []
    for n in (0, 5, 127, 403, 404, 1000):
        for root in range(3):
            expected = direct_pss_metric(decimated, n, roots[root])
            if metrics[n, root] != expected:
                problems.append(f"sample {n} root {root}: {metrics[n, root]} instead of {expected}")
    return problems


def pss_peak_problems(decimated):
    # Expect the peak where the last PSS sample leaves the capture filters
    placement = gen_cases.CELL_WINDOW - 1 - gen_cases.CELL_OFFSET
    filter_delay = (len(gen_cases.interpolation_filter()) - 1) / 2 / 16 + 24.5 / 16 + 2
    expected = placement + filter_delay
    problems = []
    metrics = csce_model.pss_metrics(decimated)
    for w in range(len(decimated) // gen_cases.CELL_WINDOW):
        block = metrics[w * gen_cases.CELL_WINDOW:(w + 1) * gen_cases.CELL_WINDOW]
        root, index = np.argmax(block.max(axis=0)), np.argmax(block.max(axis=1))
        if root != gen_cases.CELL_N_ID2 or abs(index - expected) > 2:
            problems.append(f"window {w}: root {root} index {index}, expected root {gen_cases.CELL_N_ID2} near {expected:.1f}")
    return problems


def search_problems(decimated):
    problems = []
    records = csce_model.search(decimated, gen_cases.CELL_WINDOW, 0)
    if len(records) != gen_cases.CELL_WINDOWS:
        problems.append(f"{len(records)} windows instead of {gen_cases.CELL_WINDOWS}")
    for record in records:
        sss = record["sss"]
        half_frame = 1 if record["window"] % 2 == 0 else 0
        expected = (1, gen_cases.CELL_N_ID1, gen_cases.CELL_N_ID2, half_frame)
        if (sss["valid"], sss["n_id1"], sss["n_id2"], sss["half_frame"]) != expected:
            problems.append(f"window {record['window']}: {sss}")
    return problems


def job_rule_problems(decimated, expected_jobs):
    # Compare SSS jobs with the expected pattern, and check that a window without a job repeats the line before
    problems = []
    records = csce_model.search(decimated, gen_cases.CELL_WINDOW, 0)
    jobs = [record["sss_job"] for record in records]
    if jobs != expected_jobs[:len(jobs)] or len(jobs) < 4:
        problems.append(f"jobs {jobs} instead of {expected_jobs}")
    for w in range(1, len(records)):
        if not records[w]["sss_job"] and records[w]["sss"] != records[w - 1]["sss"]:
            problems.append(f"window {w}: SSS fields changed without a decode")
    return problems


def direct_estimates(rows, mbsfn_id, table, symbol, antenna, subcarriers):
    # Evaluate LS, class, time interpolation and filter straight from the formulas
    received = {(row[1], row[2]): (row[3], row[4]) for row in rows if row[1] in csce_model.RS_SYMBOLS}
    subframe = rows[0][0]
    ls = {}
    for (rs_symbol, rs_antenna), (data_i, data_q) in received.items():
        bits = tables.gold_sequence_direct(csce_model.gold_init(rs_symbol, subframe, mbsfn_id), 2 * 630)
        values = []
        for m in range(600):
            a = 1 - 2 * int(bits[2 * (m + 30)])
            b = 1 - 2 * int(bits[2 * (m + 30) + 1])
            k = 2 * m + (1 if rs_symbol == 6 else 0)
            y_i, y_q = int(data_i[k]), int(data_q[k])
            values.append((max(-32768, min(32767, (a * y_i + b * y_q) >> 1)), max(-32768, min(32767, (a * y_q - b * y_i) >> 1))))
        ls[(rs_symbol, rs_antenna)] = values

    # Sum correlation and power of symbols 2 and 6
    r_i = r_q = power = 0
    for key in ((2, 0), (2, 1), (6, 0), (6, 1)):
        h = [(value_i >> 8, value_q >> 8) for value_i, value_q in ls[key]]
        for m in range(600):
            power += h[m][0] ** 2 + h[m][1] ** 2
            if m < 599:
                r_i += h[m][0] * h[m + 1][0] + h[m][1] * h[m + 1][1]
                r_q += h[m][1] * h[m + 1][0] - h[m][0] * h[m + 1][1]
    magnitude = max(abs(r_i), abs(r_q)) + (min(abs(r_i), abs(r_q)) >> 1)
    spread = sum(1 for i in range(1, 8) if 8 * magnitude < (8 - i) * power)

    # Interpolate in time, then filter the chosen subcarriers
    def merged(k, part):
        k = min(max(k, 0), 1199)
        if k % 2:
            return ls[(6, antenna)][k // 2][part]
        value = (ls[(2, antenna)][k // 2][part] * (10 - symbol) + ls[(10, antenna)][k // 2][part] * (symbol - 2)) >> 3
        return max(-32768, min(32767, value))

    half = (gen_cases.FREQ_TAPS - 1) // 2
    estimates = []
    for k in subcarriers:
        pair = []
        for part in range(2):
            total = sum(int(table[spread][abs(j)]) * merged(k + j, part) for j in range(-half, half + 1))
            pair.append(max(-32768, min(32767, total >> 10)))
        estimates.append(tuple(pair))
    return spread, estimates


def estimator_formula_problems(table):
    # Compare the model with the direct formulas on the first subframe of the workload
    problems = []
    rows, _ = gen_cases.workload_case()
    rows = [row for row in rows if row[0] == gen_cases.WORKLOAD_SUBFRAMES[0]]
    output = csce_model.estimator(rows, gen_cases.WORKLOAD_MBSFN_ID, gen_cases.coefficient_classes(), gen_cases.FREQ_TAPS)[0]
    subcarriers = [0, 1, 2, 3, 4, 5, 6, 598, 599, 600, 601, 1194, 1197, 1198, 1199]
    for symbol, antenna in ((2, 0), (4, 1), (6, 0), (11, 1)):
        spread, estimates = direct_estimates(rows, gen_cases.WORKLOAD_MBSFN_ID, table, symbol, antenna, subcarriers)
        if spread != output["class"]:
            problems.append(f"class {output['class']} instead of {spread}")
        for k, estimate in zip(subcarriers, estimates):
            model = tuple(int(v) for v in output["estimates"][symbol - 2, antenna, k])
            if model != estimate:
                problems.append(f"symbol {symbol} antenna {antenna} subcarrier {k}: {model} instead of {estimate}")
    return problems


def record_layout_problems(pack_function):
    record = {"metric": [0x123456, 0x2ABCDE, 0x7FFFFF], "index": [0x1234, 0x2345, 0x3FFF], "best_root": 2,
              "sss": {"sss_index": 0x1ABC, "n_id1": 167, "half_frame": 1, "valid": 1}}
    word = pack_function(record)
    fields = [(0, 23, 0x123456), (23, 14, 0x1234), (37, 23, 0x2ABCDE), (60, 14, 0x2345), (74, 23, 0x7FFFFF),
              (97, 14, 0x3FFF), (111, 2, 2), (113, 14, 0x1ABC), (127, 8, 167), (135, 1, 1), (136, 1, 1), (137, 23, 0)]
    return [f"bits {low}+{width} hold {(word >> low) & ((1 << width) - 1):#x}"
            for low, width, value in fields if (word >> low) & ((1 << width) - 1) != value]


def case_file_problems(directory):
    problems = []
    with tempfile.TemporaryDirectory() as fresh:
        gen_cases.main(fresh)
        for name in sorted(os.listdir(fresh)):
            if not filecmp.cmp(os.path.join(fresh, name), os.path.join(directory, name), shallow=False):
                problems.append(f"{name} differs from a fresh run of the generator")
    return problems


# Shared inputs

def search_input():
    return csce_model.capture(gen_cases.cell_case())


def random_samples(seed, count):
    return np.random.default_rng(seed).integers(-2048, 2048, (count, 4))


# Checks of good inputs

def test_pss_taps_match_numpy():
    assert pss_tap_problems(*tables.pss_signs()) == []


def test_packages_match_tables():
    assert package_problems(os.path.join(gen_cases.REPOSITORY, "rtl")) == []


def test_gold_start_matches_direct_run():
    assert gold_problems(tables.GOLD_X1_STATE, tables.GOLD_X2_COLUMNS) == []


def test_n_id1_table():
    assert n_id1_table_problems(*tables.sss_m_table()) == []


def test_sss_round_trip():
    assert sss_round_trip_problems(0) == []


def test_capture_matches_registers():
    assert capture_problems(csce_model.capture, random_samples(5, 16 * 300)) == []


def test_capture_dc_gain():
    assert dc_gain_problems(csce_model.capture) == []


def test_pss_metric_formula():
    decimated = search_input()
    assert pss_metric_problems(decimated, csce_model.pss_metrics(decimated), (0, 1, 2)) == []


def test_pss_peak_on_search_case():
    assert pss_peak_problems(search_input()) == []


def test_sss_decode_on_search_case():
    assert search_problems(search_input()) == []


def test_sss_job_rule_after_late_capture():
    # Move the PSS to index 200, so each capture lands in window w + 2 and blocks window w + 1
    decimated = search_input()[204:]
    assert job_rule_problems(decimated, [True, False] * 3) == []


def test_search_record_layout():
    assert record_layout_problems(csce_model.pack_search_record) == []


def test_estimator_formula():
    assert estimator_formula_problems(gen_cases.coefficient_classes()) == []


def test_dr1_bound():
    assert check_dr1.run(mixed=False) == 0


def test_case_files_current():
    assert case_file_problems(gen_cases.CASE_DIRECTORY) == []


# Checks of bad inputs, each of which must be rejected

def test_pss_taps_reject_flipped_sign():
    sign_i, sign_q = tables.pss_signs()
    sign_i[1, 72] = -sign_i[1, 72]
    assert pss_tap_problems(sign_i, sign_q) != []


def test_packages_reject_changed_digit():
    with tempfile.TemporaryDirectory() as directory:
        for file_name, title, name, entries in tables.package_contents():
            text = tables.package_text(title, name, entries)
            if file_name == "gold_pkg.sv":
                text = text.replace("31'h", "31'h1", 1)
            with open(os.path.join(directory, file_name), "w") as handle:
                handle.write(text)
        assert package_problems(directory) != []


def test_packages_reject_missing_file():
    with tempfile.TemporaryDirectory() as directory:
        try:
            package_problems(directory)
        except FileNotFoundError:
            return
        raise AssertionError("missing package was not reported")


def test_gold_start_rejects_flipped_bit():
    columns = np.array(tables.GOLD_X2_COLUMNS, copy=True)
    columns[17, 4] ^= 1
    assert gold_problems(tables.GOLD_X1_STATE, columns) != []


def test_n_id1_table_rejects_swapped_entries():
    m0, m1 = tables.sss_m_table()
    m0[[30, 59]] = m0[[59, 30]]
    m1[[30, 59]] = m1[[59, 30]]
    assert n_id1_table_problems(m0, m1) != []


def test_sss_round_trip_rejects_wrong_root():
    assert len(sss_round_trip_problems(1)) > 100


def test_capture_rejects_new_value_integrators():
    reference = lambda samples: register_capture(samples, new_values=True)  # noqa: E731
    assert capture_problems(csce_model.capture, random_samples(5, 16 * 300), reference) != []


def test_capture_dc_gain_rejects_gain_error():
    assert dc_gain_problems(lambda samples: csce_model.capture(samples) * 15 // 16) != []


def test_pss_metric_formula_rejects_wrong_root():
    decimated = search_input()
    assert pss_metric_problems(decimated, csce_model.pss_metrics(decimated), (1, 2, 0)) != []


def test_pss_peak_rejects_shifted_input():
    samples = gen_cases.cell_case()
    assert pss_peak_problems(csce_model.capture(samples[16 * 40:])) != []


def test_sss_decode_rejects_inverted_antenna():
    decimated = search_input()
    decimated[:, 1] = -decimated[:, 1] - 1
    decimated[:, 3] = -decimated[:, 3] - 1
    assert search_problems(decimated) != []


def test_sss_job_rule_rejects_unshifted_input():
    assert job_rule_problems(search_input(), [True, False] * 3) != []


def test_search_record_layout_rejects_moved_field():
    assert record_layout_problems(lambda record: csce_model.pack_search_record(record) << 1) != []


def test_estimator_formula_rejects_changed_coefficient():
    table = gen_cases.coefficient_classes()
    table[:, (gen_cases.FREQ_TAPS - 1) // 2] += 1
    assert estimator_formula_problems(table) != []


def test_dr1_bound_rejects_mixed_time_interpolation():
    assert check_dr1.run(mixed=True) != 0


def test_case_files_reject_changed_line():
    with tempfile.TemporaryDirectory() as directory:
        gen_cases.main(directory)
        path = os.path.join(directory, "est_dr1_exp.hex")
        with open(path) as handle:
            lines = handle.readlines()
        lines[5000] = lines[5000][:-2] + ("0" if lines[5000][-2] != "0" else "1") + "\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        assert case_file_problems(directory) != []


def main():
    started = time.time()
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        print(f"test_model: running {name}", flush=True)
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"test_model: FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"test_model: pass {name}")
    print(f"test_model: {time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
