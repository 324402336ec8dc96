# ============================================================================
# figures.py: figures, verdicts and tables of the project checks
# ============================================================================

import csv
import os
import sys


class Check:
    """Collects the figures and faults of one check and writes its verdict."""

    def __init__(self, name, figures_path, stage=None):
        self.name = name
        self.figures_path = figures_path
        self.stage = stage
        self.figures = []
        self.faults = []
        self.notes = []

    def figure(self, key, value):
        if isinstance(value, float):
            value = f"{value:.1f}"
        self.figures.append((key, value))
        print(f"FIGURE {key} {value}")

    def fail(self, message):
        self.faults.append(message)

    def note(self, message):
        self.notes.append(message)

    def finish(self):
        for note in self.notes:
            print(f"note: {note}")
        for fault in self.faults:
            print(f"FAIL: {fault}")
        verdict = "FAIL" if self.faults else "PASS"
        print(f"{self.name}: {verdict}")
        if self.figures_path:
            os.makedirs(os.path.dirname(os.path.abspath(self.figures_path)), exist_ok=True)
            with open(self.figures_path, "w") as output:
                if self.stage:
                    output.write(f"STAGE {self.stage}\n")
                for key, value in self.figures:
                    output.write(f"FIGURE {key} {value}\n")
                for fault in self.faults:
                    output.write(f"FAIL {fault}\n")
                output.write(f"RESULT {verdict}\n")
        return 1 if self.faults else 0


def read_table(path, check):
    """Rows of a tab-separated table written by a timing script."""
    if not os.path.isfile(path):
        reasons = []
        log = os.path.splitext(path)[0] + ".log"
        if os.path.isfile(log):
            with open(log, errors="replace") as session:
                reasons = [line[len("FAIL: "):].strip() for line in session if line.startswith("FAIL: ")]
        check.fail(f"{reasons[0]}, so {path} was not written" if reasons else f"table {path} was not written")
        return []
    with open(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        check.fail(f"table {path} has no rows")
    return rows


def number(row, key, path, check):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        check.fail(f"{path}: column {key} unreadable in row {dict(row)}")
        return None


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)


def exit_with(check):
    sys.exit(check.finish())
