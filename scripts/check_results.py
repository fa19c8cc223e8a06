import os
import sys


class InputError(Exception):
    pass


# Items are PASS or FAIL. Figures and notes are printed for the reader and
# never judged. A run that judged nothing fails.
class Results:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def figure(self, name, text):
        print(f"FIGURE {name}: {text}", flush=True)

    def note(self, text):
        print(f"NOTE {text}", flush=True)

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed or not self.passed else 0


# A fact file holds one record a line, its kind first, and ends on "end".
# fields gives the number of fields of each kind. Any other line, a wrong
# count or a missing end line is an input error.
def read_facts(path, fields):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    records = {kind: [] for kind in fields}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if ended:
                raise InputError(f"{path}:{number}: text after the end line")
            if words == ["end"]:
                ended = True
                continue
            kind = words[0]
            if kind not in fields or len(words) - 1 != fields[kind]:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            records[kind].append(words[1:])
    if not ended:
        raise InputError(f"{path} has no end line, so it was cut short")
    return records


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def fail_input(results, text):
    results.item(False, "input", text)
    sys.exit(results.finish())
