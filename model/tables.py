# Synchronization and Gold tables

import os
import sys

import numpy as np

PSS_ROOTS = (25, 29, 34)
GOLD_ADVANCE = 1660
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def zadoff_chu(root):
    n = np.arange(62)
    first = np.exp(-1j * np.pi * root * n * (n + 1) / 63)
    second = np.exp(-1j * np.pi * root * (n + 1) * (n + 2) / 63)
    return np.where(n < 31, first, second)


def sync_subcarriers():
    return np.concatenate([np.arange(-31, 0), np.arange(1, 32)])


def pss_time(root):
    # Evaluate the 128-point inverse DFT directly
    subcarriers = sync_subcarriers()
    sequence = zadoff_chu(root)
    t = np.arange(128)
    phase = np.exp(2j * np.pi * np.outer(t, subcarriers) / 128)
    return phase @ sequence / 128


def pss_signs():
    # The smallest |Re| or |Im| of any tap is 0.00014, about 0.2% of the RMS value,
    # so no sign depends on rounding.
    sign_i = np.zeros((3, 128), dtype=np.int64)
    sign_q = np.zeros((3, 128), dtype=np.int64)
    for r, root in enumerate(PSS_ROOTS):
        p = pss_time(root)
        sign_i[r] = np.where(p.real >= 0, 1, -1)
        sign_q[r] = np.where(p.imag >= 0, 1, -1)
    return sign_i, sign_q


def sss_trig():
    m = np.arange(128)
    cosine = np.round(127 * np.cos(2 * np.pi * m / 128)).astype(np.int64)
    sine = np.round(127 * np.sin(2 * np.pi * m / 128)).astype(np.int64)
    return cosine, sine


def m_sequence(taps):
    # Run x(i+5) = xor of x(i+t) for t in taps, x(0..4) = 0,0,0,0,1
    x = [0, 0, 0, 0, 1]
    for i in range(26):
        bit = 0
        for t in taps:
            bit ^= x[i + t]
        x.append(bit)
    return np.array(x[:31], dtype=np.int64)


def sss_sequences():
    s_bits = m_sequence((2, 0))
    c_bits = m_sequence((3, 0))
    z_bits = m_sequence((4, 2, 1, 0))
    return 1 - 2 * s_bits, 1 - 2 * c_bits, 1 - 2 * z_bits


def sss_m_table():
    m0 = np.zeros(168, dtype=np.int64)
    m1 = np.zeros(168, dtype=np.int64)
    for n_id1 in range(168):
        q_prime = n_id1 // 30
        q = (n_id1 + q_prime * (q_prime + 1) // 2) // 30
        m_prime = n_id1 + q * (q + 1) // 2
        m0[n_id1] = m_prime % 31
        m1[n_id1] = (m0[n_id1] + m_prime // 31 + 1) % 31
    return m0, m1


def sss_symbol(n_id1, n_id2, subframe):
    s_tilde, c_tilde, z_tilde = sss_sequences()
    m0_table, m1_table = sss_m_table()
    m0 = m0_table[n_id1]
    m1 = m1_table[n_id1]
    n = np.arange(31)
    c0 = c_tilde[(n + n_id2) % 31]
    c1 = c_tilde[(n + n_id2 + 3) % 31]
    s0 = s_tilde[(n + m0) % 31]
    s1 = s_tilde[(n + m1) % 31]
    z0 = z_tilde[(n + m0 % 8) % 31]
    z1 = z_tilde[(n + m1 % 8) % 31]
    d = np.zeros(62, dtype=np.int64)
    if subframe == 0:
        d[0::2] = s0 * c0
        d[1::2] = s1 * c1 * z0
    else:
        d[0::2] = s1 * c0
        d[1::2] = s0 * c1 * z1
    return d


def gold_registers(c_init, steps):
    # Run both registers directly and return x1, x2 over steps + 31 entries
    length = steps + 31
    x1 = np.zeros(length, dtype=np.int64)
    x2 = np.zeros(length, dtype=np.int64)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(length - 31):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return x1, x2


def gold_sequence_direct(c_init, length):
    x1, x2 = gold_registers(c_init, 1600 + length)
    return x1[1600:1600 + length] ^ x2[1600:1600 + length]


def gold_start_tables():
    x1, _ = gold_registers(0, GOLD_ADVANCE)
    x1_state = x1[GOLD_ADVANCE:GOLD_ADVANCE + 31].copy()
    columns = np.zeros((31, 31), dtype=np.int64)
    for j in range(31):
        _, x2 = gold_registers(1 << j, GOLD_ADVANCE)
        columns[j] = x2[GOLD_ADVANCE:GOLD_ADVANCE + 31]
    return x1_state, columns


GOLD_X1_STATE, GOLD_X2_COLUMNS = gold_start_tables()


def gold_pilot_bits(c_init, count=1200, x1_state=None, x2_columns=None):
    # Start both registers from the packaged states, which hold x(1660) to x(1690)
    x1_state = GOLD_X1_STATE if x1_state is None else x1_state
    x2_columns = GOLD_X2_COLUMNS if x2_columns is None else x2_columns
    x1 = np.zeros(count + 31, dtype=np.int64)
    x2 = np.zeros(count + 31, dtype=np.int64)
    x1[:31] = x1_state
    for j in range(31):
        if (c_init >> j) & 1:
            x2[:31] ^= x2_columns[j]

    # Advance to c(60) .. c(60 + count - 1)
    for n in range(count):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return x1[:count] ^ x2[:count]


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (width * index)
    return word


def literal(word, bits):
    digits = (bits + 3) // 4
    return f"{bits}'h{word:0{digits}x}"


def package_contents():
    # Build PSS tap signs
    sign_i, sign_q = pss_signs()
    pss = ("pss_taps_pkg.sv", "PSS tap signs", "pss_taps_pkg", [
        ("root r at [128*r +: 128], bit t set where sI is -1", 384, "PSS_NEG_I", pack((sign_i < 0).reshape(-1), 1)),
        ("root r at [128*r +: 128], bit t set where sQ is -1", 384, "PSS_NEG_Q", pack((sign_q < 0).reshape(-1), 1)),
    ])

    # Build SSS tables
    cosine, sine = sss_trig()
    s_tilde, c_tilde, z_tilde = sss_sequences()
    m0, m1 = sss_m_table()
    sss = ("sss_tables_pkg.sv", "SSS tables", "sss_tables_pkg", [
        ("round(127 cos(2 pi m / 128)) at [8*m +: 8]", 1024, "SSS_COS", pack(cosine, 8)),
        ("round(127 sin(2 pi m / 128)) at [8*m +: 8]", 1024, "SSS_SIN", pack(sine, 8)),
        ("bit n set where s~(n) is -1", 31, "SSS_S_NEG", pack(s_tilde < 0, 1)),
        ("bit n set where c~(n) is -1", 31, "SSS_C_NEG", pack(c_tilde < 0, 1)),
        ("bit n set where z~(n) is -1", 31, "SSS_Z_NEG", pack(z_tilde < 0, 1)),
        ("m0 of N_ID1 n at [5*n +: 5]", 840, "SSS_M0", pack(m0, 5)),
        ("m1 of N_ID1 n at [5*n +: 5]", 840, "SSS_M1", pack(m1, 5)),
    ])

    # Build Gold start states
    gold = ("gold_pkg.sv", "Gold sequence start states", "gold_pkg", [
        ("bit i is x1(1660 + i)", 31, "GOLD_X1_STATE", pack(GOLD_X1_STATE, 1)),
        ("column j at [31*j +: 31], bit i is x2(1660 + i) for c_init = 1 << j", 961, "GOLD_X2_COLUMNS",
         pack(GOLD_X2_COLUMNS.reshape(-1), 1)),
    ])
    return [pss, sss, gold]


def package_text(title, name, entries):
    lines = [f"// {title}", "// Generated by model/tables.py, do not edit.", "", f"package {name};", ""]
    for comment, bits, identifier, word in entries:
        lines.append(f"  // {comment}")
        lines.append(f"  localparam logic [{bits - 1}:0] {identifier} = {literal(word, bits)};")
        lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def write_packages(directory):
    for file_name, title, name, entries in package_contents():
        path = os.path.join(directory, file_name)
        with open(path, "w") as handle:
            handle.write(package_text(title, name, entries))
        print(f"tables: wrote {path}")


if __name__ == "__main__":
    target = sys.argv[1] if len(sys.argv) > 1 else os.path.join(REPOSITORY, "rtl")
    write_packages(target)
