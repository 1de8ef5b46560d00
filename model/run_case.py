import argparse
import sys

import casefile


def compare(produced, expected):
    for index, (mine, theirs) in enumerate(zip(produced, expected)):
        if mine != theirs:
            return f"word {index}: model {mine[0]:016x} {mine[1]}, file {theirs[0]:016x} {theirs[1]}"
    if len(produced) != len(expected):
        return f"model gives {len(produced)} words, file has {len(expected)}"
    return None


def main():
    parser = argparse.ArgumentParser(description="run test cases through the model and compare with their frames")
    parser.add_argument("cases", nargs="+", help="case inputs (NAME.in)")
    parser.add_argument("--print", action="store_true", help="print the frames instead of comparing them")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.cases:
        try:
            if not path.endswith(".in"):
                raise casefile.CaseError(f"{path}: not a case input")
            commands = casefile.parse_input(path)
            events = casefile.run(commands)
            if arguments.print:
                print("\n".join(casefile.frame_lines(events)))
                continue
            mismatch = compare(casefile.expected_words(events), casefile.parse_output(path[:-3] + ".out"))
            if mismatch:
                raise casefile.CaseError(f"{path}: {mismatch}")
            print(casefile.summary(path, commands, events))
        except (casefile.CaseError, OSError) as error:
            print(f"FAIL {error}", file=sys.stderr)
            failed = True
    if failed:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
