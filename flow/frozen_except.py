"""Writes the except list of the ECO's [frozen] table from the ECO stage's reports.

The list holds every start cell that the ECO removed and every new sink of the clock tree: the new
registers of the patch, and the spare flops, whose clocks are tied but which the check counts as
sinks. It replaces the lines between the two marker comments of the configuration.
"""

import re
import sys
from pathlib import Path

BEGIN = "# except: written by flow/frozen_except.py from the ECO stage's reports"
END = "# end of the list written by flow/frozen_except.py"


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: frozen_except.py CONFIG REMOVED_REPORT PATCH_TCL")
    config, removed_report, patch_tcl = (Path(argument) for argument in sys.argv[1:])
    removed = [line.strip() for line in removed_report.read_text().splitlines() if line.strip()]
    registers = re.findall(r"^lappend patch_registers \{(.*)\}$", patch_tcl.read_text(), re.M)
    if not removed or not registers:
        raise SystemExit("frozen_except: no removed cell or no new register in the reports")
    names = sorted(name.replace("\\", "") for name in removed) + sorted(registers) + ["spare_*_flop"]
    lines = [BEGIN, "except = ["]
    row = "   "
    for name in names:
        item = f' "{name}",'
        if len(row) + len(item) > 100:
            lines.append(row)
            row = "   "
        row += item
    lines.append(row)
    lines.append("]")
    lines.append(END)
    text = config.read_text()
    start = text.index(BEGIN)
    stop = text.index(END) + len(END)
    config.write_text(text[:start] + "\n".join(lines) + text[stop:])
    print(f"frozen_except: {len(removed)} removed cells, {len(registers)} new registers and the spare flops")


if __name__ == "__main__":
    main()
