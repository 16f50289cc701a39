"""Reference model commands"""

import argparse
import sys

from .window import WindowConfig


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    vectors = commands.add_parser("window-vectors", help="write partition-level vectors")
    vectors.add_argument("--out", required=True)
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--steps", type=int, default=60)
    vectors.add_argument("--freeze-en", type=int, default=1)
    vectors.add_argument("--freeze-level", type=int, default=8)
    vectors.add_argument("--mark-level", type=int, default=4)
    vectors.add_argument("--frame-len", type=int, default=12)
    vectors.add_argument("--default-sets", action="store_true",
                         help="write the standard sets into subfolders of --out")

    cases = commands.add_parser("cases", help="write the testbench cases")
    cases.add_argument("--out", default="tests/cases")
    cases.add_argument("--only", nargs="*", default=None)
    cases.add_argument("--error-rate", type=float, default=None,
                       help="pre-FEC error rate p (default: the code's highest accepted rate)")

    commands.add_parser("selftest", help="run the model's own checks")

    curve = commands.add_parser("threshold", help="measure post-decoder error rate against pre-FEC rate")
    curve.add_argument("--positions", type=int, default=1000)
    curve.add_argument("--seed", type=int, default=7)
    curve.add_argument("--rates", type=float, nargs="*", default=None)

    commands.add_parser("min-weight", help="search low-weight codewords at a frame end and inside a frame")
    commands.add_parser("cycles", help="search 4-cycles and checks with two punctured members")

    args = parser.parse_args(argv)

    if args.command == "window-vectors":
        from .vectors import write_default_sets, write_window_vectors
        if args.default_sets:
            write_default_sets(args.out, args.steps)
            return 0
        cfg = WindowConfig(args.freeze_en, args.freeze_level, args.mark_level, args.frame_len)
        count, retired = write_window_vectors(args.out, args.seed, args.steps, cfg)
        print(f"window vectors: {count} steps, {retired} positions retired, written to {args.out}")
        return 0

    if args.command == "cases":
        from .gen_cases import ACCEPTED_ERROR_RATE, generate
        rate = ACCEPTED_ERROR_RATE if args.error_rate is None else args.error_rate
        return generate(args.out, args.only, rate)

    if args.command == "selftest":
        from .checks import selftest
        return selftest()

    if args.command == "threshold":
        from .checks import threshold_curve
        threshold_curve(args.positions, args.seed, args.rates)
        return 0

    if args.command == "min-weight":
        from .checks import min_weight_report
        return min_weight_report()

    if args.command == "cycles":
        from .checks import cycle_report
        return cycle_report()

    return 1


if __name__ == "__main__":
    sys.exit(main())
