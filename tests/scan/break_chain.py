import re
import sys
from pathlib import Path

PIN = {"swap": re.compile(r"\.SI\(([^()]*)\)"), "hold": re.compile(r"\.SE\(([^()]*)\)")}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in PIN:
        raise SystemExit("usage: break_chain.py swap|hold NETLIST OUTPUT")
    mode, source, target = sys.argv[1:]
    text = Path(source).read_text()
    matches = list(PIN[mode].finditer(text))
    if len(matches) < 1000:
        raise SystemExit(f"{source}: only {len(matches)} scan pins")

    # Swap the scan inputs of two flops far apart in the list, or hold one flop out of shift.
    if mode == "swap":
        first, second = matches[len(matches) // 3], matches[2 * len(matches) // 3]
        edits = [(first, second.group(1)), (second, first.group(1))]
        print(f"swapped scan inputs {first.group(1)} and {second.group(1)}")
    else:
        middle = matches[len(matches) // 2]
        edits = [(middle, "1'b0")]
        print(f"scan enable {middle.group(1)} of one flop tied low")

    for match, net in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[: match.start(1)] + net + text[match.end(1):]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)


if __name__ == "__main__":
    main()
