#!/usr/bin/env python3
"""Self-checks, error figures and the bank check of the reference model."""

import argparse
import importlib
import pathlib
import sys
import time
import traceback

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

from tx_ifft import BankConflict, bank_check  # noqa: E402
from tx_ifft.accuracy import measure  # noqa: E402


def run_tests(pattern):
    passed = failed = 0
    for path in sorted(HERE.glob("test_*.py")):
        module = importlib.import_module(path.stem)
        for name in sorted(dir(module)):
            if not name.startswith("test_") or pattern not in name:
                continue
            try:
                getattr(module, name)()
            except Exception:
                failed += 1
                print("FAIL %s.%s" % (path.stem, name))
                traceback.print_exc(limit=3)
            else:
                passed += 1
                print("pass %s.%s" % (path.stem, name))
    return passed, failed


def print_banks(summary):
    for run in summary["runs"]:
        periods = {}
        for numerology, period in run["periods"]:
            periods.setdefault(numerology, []).append(period)
        print("bank check, %d lanes: %d streams in %d cycles, no conflict"
              % (run["lanes"], run["streams"], run["cycles"]))
        print("  accesses: %s" % ", ".join("%s %d" % item for item in run["accesses"].items()))
        for numerology, values in sorted(periods.items()):
            print("  %s kHz stream period: %s cycles"
                  % (30 if numerology else 15, ", ".join(str(v) for v in sorted(set(values)))))


def command_selftest(args):
    start = time.time()
    passed, failed = run_tests(args.filter)
    try:
        print_banks(bank_check())
        passed += 1
    except BankConflict as conflict:
        print("FAIL bank check: %s" % conflict)
        failed += 1
    print("%.1f s" % (time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def command_error(args):
    print("%-5s %-7s %6s %8s %8s %8s %10s %8s"
          % ("n", "input", "trials", "rms", "max", "mean", "predicted", "bound"))
    for n in (2048, 1024):
        for kind in ("full", "small", "square"):
            figures = measure(n, kind, args.trials, args.seed)
            print("%-5d %-7s %6d %8.3f %8.3f %8.4f %10.3f %8.2f"
                  % (n, kind, args.trials, figures["rms"], figures["max"], figures["mean"],
                     figures["predicted_rms"], figures["bound"]))
    return 0


def command_banks(args):
    try:
        print_banks(bank_check())
    except BankConflict as conflict:
        print("FAIL bank check: %s" % conflict)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    selftest = commands.add_parser("selftest", help="run every model test and the bank check")
    selftest.add_argument("--filter", default="", help="run only tests whose name contains this")
    selftest.set_defaults(run=command_selftest)
    error = commands.add_parser("error", help="IFFT error against floating point, in LSB")
    error.add_argument("--trials", type=int, default=50)
    error.add_argument("--seed", type=int, default=1)
    error.set_defaults(run=command_error)
    banks = commands.add_parser("banks", help="bank, twiddle and buffer access check")
    banks.set_defaults(run=command_banks)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
