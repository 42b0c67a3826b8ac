#!/usr/bin/env python3
# ===========================================================================
# check_bank_map.py: bank conflict and capacity proof
# ===========================================================================

import argparse
import os
import sys

import bank_map
import fft_model as model

import numpy as np

SHOWN = 3


class Report:
    def __init__(self):
        self.failures = {}

    def fail(self, kind, message):
        self.failures.setdefault(kind, []).append(message)

    def total(self):
        return sum(len(messages) for messages in self.failures.values())


def physical(table, length, lines):
    """Half, pair, bank and row of every sample of a batch, indexed [line, storage position]."""
    count = bank_map.counts(table)
    rank = np.array(bank_map.ranks(table))
    entry = np.array(table)
    pairs = (lines + 1) // 2
    base = np.zeros((pairs + 1, bank_map.BANKS), dtype=int)
    for pair in range(pairs):
        for bank in range(bank_map.BANKS):
            base[pair + 1, bank] = base[pair, bank] + count[(bank - pair) % bank_map.BANKS]
    line = np.arange(lines)[:, None]
    pair = line // 2
    half = np.broadcast_to(line % 2, (lines, length))
    bank = (entry[None, :] + pair) % bank_map.BANKS
    row = base[pair, bank] + rank[None, :]
    return half, bank, row


def check_butterflies(table, length, report):
    _, bank, _ = physical(table, length, bank_map.LINES_MAX[length])
    for index, (radix, groups, _) in enumerate(model.passes(length)):
        banks = np.sort(bank[:, groups], axis=2)
        clash = np.any(banks[:, :, 1:] == banks[:, :, :-1], axis=2)
        for line, butterfly in zip(*np.nonzero(clash)):
            positions = groups[butterfly].tolist()
            report.fail("butterfly", f"N={length} pass {index} (radix {radix}) line {line}: "
                        f"positions {positions} share a bank")


def check_batch(table, length, lines, report):
    half, bank, row = physical(table, length, lines)

    # capacity and unique rows
    if row.max() >= bank_map.ROWS:
        report.fail("capacity", f"N={length} lines={lines}: row {row.max()} beyond {bank_map.ROWS - 1}")
    keys = (half * bank_map.BANKS + bank) * (1 << 16) + row
    if len(np.unique(keys)) != keys.size:
        report.fail("capacity", f"N={length} lines={lines}: two samples share a bank and row")

    # input and output beats
    for name, order in (("input", model.input_positions(length)), ("output", model.output_positions(length))):
        stream_half = half[:, order].ravel()
        stream_bank = bank[:, order].ravel()
        beat = np.arange(lines * length) // 4
        keys = (beat * 2 + stream_half) * bank_map.BANKS + stream_bank
        _, first, occurrences = np.unique(keys, return_index=True, return_counts=True)
        for index in first[occurrences > 1]:
            report.fail("beat", f"N={length} lines={lines} {name} beat {beat[index]}: "
                        f"two samples of half {stream_half[index]} in bank {stream_bank[index]}")


def check_generated(tables, report):
    for path, text in ((bank_map.PACKAGE_FILE, bank_map.render_package(tables)),
                       (bank_map.DOC_FILE, bank_map.render_doc(tables))):
        name = os.path.relpath(path, bank_map.ROOT)
        try:
            with open(path) as handle:
                if handle.read() != text:
                    report.fail("generated", f"{name} does not match the table file, rerun {bank_map.GENERATOR}")
        except OSError as error:
            report.fail("generated", f"{name}: {error.strerror}")


def break_tables(tables):
    """Give the first two input samples of every length the same bank."""
    broken = {}
    for length, table in tables.items():
        order = model.input_positions(length)
        broken[length] = list(table)
        broken[length][order[1]] = broken[length][order[0]]
    return broken


def main():
    parser = argparse.ArgumentParser(description="bank map proof")
    parser.add_argument("--table", default=bank_map.TABLE_FILE, help="table file")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="check a deliberately broken table (must fail)")
    arguments = parser.parse_args()

    try:
        tables, _ = bank_map.read_table_file(arguments.table)
    except (OSError, ValueError) as error:
        sys.exit(f"error: cannot read the bank table file: {error}")

    report = Report()
    if arguments.broken:
        tables = break_tables(tables)
    else:
        check_generated(tables, report)

    for length in model.LENGTHS:
        before = report.total()
        check_butterflies(tables[length], length, report)
        for lines in range(1, bank_map.LINES_MAX[length] + 1):
            check_batch(tables[length], length, lines, report)
        status = "ok" if report.total() == before else "FAIL"
        print(f"{status:4} N={length:2} counts={bank_map.counts(tables[length])} "
              f"lines 1 to {bank_map.LINES_MAX[length]}, passes {model.pass_count(length)}, "
              f"beat phases {bank_map.phases(length)}")

    for kind, messages in report.failures.items():
        print(f"{kind}: {len(messages)} failures")
        for message in messages[:SHOWN]:
            print(f"  {message}")
    if report.total():
        sys.exit(f"error: bank map check failed with {report.total()} failures")
    print("bank map check passed")


if __name__ == "__main__":
    main()
