import argparse
import os
import sys

CHECKS = ("setup", "hold")


def slacks(path):
    if not os.path.isfile(path):
        raise LookupError(f"{path}: no slack file, so the session did not finish")
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                raise LookupError(f"{path}: unexpected line: {line.strip()}")
            pin, setup, _, hold, _ = words
            if "-" in (setup, hold):
                raise LookupError(f"{path}: no setup or hold path through {pin}")
            found[pin] = (float(setup), float(hold))
    if not found:
        raise LookupError(f"{path}: no pins")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        model = slacks(arguments.model)
        flat = slacks(arguments.flat)
        if list(model) != list(flat):
            raise LookupError("the two sessions measured different pins")
    except LookupError as error:
        print(f"view agreement at {arguments.corner} not measured: {error}")
        sys.exit(1)

    # table, model less flat
    names = [f"{check}_{name}" for check in CHECKS for name in ("model", "flat", "difference")]
    lines = [
        f"slack through each tile pin in ps, tiles by timing model and flat, corner {arguments.corner}, func",
        "",
        f"{'pin':30s}" + "".join(f" {name:>16s}" for name in names),
    ]
    differences = {check: [] for check in CHECKS}
    for pin in model:
        row = f"{pin:30s}"
        for index, check in enumerate(CHECKS):
            difference = model[pin][index] - flat[pin][index]
            row += f" {model[pin][index]:16.2f} {flat[pin][index]:16.2f} {difference:+16.2f}"
            differences[check].append((difference, pin))
        lines.append(row)

    # both ends, since the model is optimistic where the difference is above zero
    ranges = []
    for check in CHECKS:
        low, high = min(differences[check]), max(differences[check])
        ranges.append(f"{check} {low[0]:+.2f} ps ({low[1]}) to {high[0]:+.2f} ps ({high[1]})")
    lines.append("")
    lines.append(f"model less flat at {arguments.corner} over {len(model)} pins: {', '.join(ranges)}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
