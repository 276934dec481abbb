# Estimator accuracy on the two-path channel

import argparse
import sys

import numpy as np

import csce_model
import gen_cases

NMSE_BOUND_DB = -28.0
ROW_NMSE_BOUND_DB = -25.0


def mixed_time_interpolate(stored, symbol, antenna):
    # Interpolate even subcarriers piecewise through RS 2, RS 6 and RS 10.
    # This is the rejected rule: RS 6 sits on the odd subcarrier next to each even one.
    merged = csce_model.time_interpolate(stored, symbol, antenna)
    for part in range(2):
        h2 = stored[(2, antenna)][part]
        h6 = stored[(6, antenna)][part]
        h10 = stored[(10, antenna)][part]
        if symbol <= 6:
            value = (h2 * (6 - symbol) + h6 * (symbol - 2)) >> 2
        else:
            value = (h6 * (10 - symbol) + h10 * (symbol - 6)) >> 2
        merged[0::2, part] = csce_model.saturate(value, 16)
    return merged


def run(mixed):
    # Build the case exactly as the generator does
    rows, responses = gen_cases.dr1_case()
    table = gen_cases.coefficient_classes()
    time_rule = mixed_time_interpolate if mixed else csce_model.time_interpolate
    label = "mixed time interpolation" if mixed else "specified time interpolation"
    print(f"check_dr1: two paths, second at {gen_cases.DR1_SECOND_PATH * 1e6:.0f} us, equal power,"
          f" SNR {gen_cases.DR1_SNR_DB:.0f} dB, {label}")

    # Run the model and compare every resource element
    outputs = csce_model.estimator(rows, gen_cases.DR1_MBSFN_ID, table, gen_cases.FREQ_TAPS, time_rule)
    if len(outputs) != 1:
        print("check_dr1: FAIL, the model produced no subframe")
        return 1
    output = outputs[0]
    nmse, row_error, worst = gen_cases.estimate_error(output["estimates"], responses)
    print(f"check_dr1: delay-spread class {output['class']}")
    for row, symbol in enumerate(csce_model.OUTPUT_SYMBOLS):
        print(f"check_dr1: symbol {symbol:2d} NMSE {gen_cases.decibel(row_error[row]):6.1f} dB")
    print(f"check_dr1: NMSE {gen_cases.decibel(nmse):.1f} dB (bound {NMSE_BOUND_DB:.1f} dB),"
          f" worst row {gen_cases.decibel(np.max(row_error)):.1f} dB (bound {ROW_NMSE_BOUND_DB:.1f} dB),"
          f" worst element error {gen_cases.decibel(worst ** 2):.1f} dB")

    # Hold overall and row errors to their bounds
    passed = gen_cases.decibel(nmse) <= NMSE_BOUND_DB and gen_cases.decibel(np.max(row_error)) <= ROW_NMSE_BOUND_DB
    print("check_dr1: PASS" if passed else "check_dr1: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Estimator accuracy on the two-path channel")
    parser.add_argument("--mixed-time", action="store_true",
                        help="interpolate even subcarriers through RS 6, which must fail the bounds")
    sys.exit(run(parser.parse_args().mixed_time))
