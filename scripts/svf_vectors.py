#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

NEXT = {
    "RESET": ("IDLE", "RESET"), "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"), "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"), "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"), "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"), "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"), "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"), "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"), "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE = ("RESET", "IDLE", "DRPAUSE", "IRPAUSE")


class SvfError(Exception):
    pass


def statements(text):
    """Yields (line number, words) for each statement, with comments removed and
    each parenthesized value joined into one word."""
    body = []
    start = None
    for number, line in enumerate(text.splitlines(), 1):
        line = re.split(r"!|//", line, maxsplit=1)[0]
        parts = line.split(";")
        for index, part in enumerate(parts):
            if part.strip() and start is None:
                start = number
            body.append(part)
            if index < len(parts) - 1:
                joined = " ".join(body)
                body = []
                if joined.strip():
                    yield start, words_of(joined, start)
                start = None
    if " ".join(body).strip():
        raise SvfError(f"line {start}: statement without a closing ';'")


def words_of(text, number):
    words = []
    for match in re.finditer(r"\(([^()]*)\)|([^\s()]+)|([()])", text):
        if match.group(3):
            raise SvfError(f"line {number}: unbalanced parenthesis")
        if match.group(1) is not None:
            words.append(("value", re.sub(r"\s+", "", match.group(1))))
        else:
            words.append(("word", match.group(2).upper()))
    return words


class Player:
    def __init__(self):
        self.state = None
        self.trst = 1
        self.vectors = []
        self.end = {"IR": "IDLE", "DR": "IDLE"}
        self.last = {"IR": {}, "DR": {}}
        self.compared = 0
        self.scans = 0

    def clock(self, tms, tdi=0, tdo=0, care=0, line=0, bit=-1):
        self.vectors.append((self.trst, tms, tdi, tdo, care, line, bit))
        if self.trst and self.state is not None:
            self.state = NEXT[self.state][tms]

    def go(self, target, line):
        if target == "RESET":
            for _ in range(5):
                self.clock(1, line=line)
            self.state = "RESET"
            return
        if self.state is None:
            raise SvfError(f"line {line}: the TAP state is unknown, so {target} cannot be reached (TRST or STATE RESET first)")
        if self.trst == 0:
            raise SvfError(f"line {line}: {target} cannot be reached while TRST is on")
        # Shortest path, which is the path the SVF standard gives between these states
        paths = deque([(self.state, [])])
        seen = {self.state}
        while paths:
            state, path = paths.popleft()
            if state == target:
                break
            for tms in (0, 1):
                following = NEXT[state][tms]
                if following not in seen:
                    seen.add(following)
                    paths.append((following, path + [tms]))
        for tms in path:
            self.clock(tms, line=line)
        if path == [] and target not in STABLE:
            raise SvfError(f"line {line}: already in {target}")

    def scan(self, kind, words, line):
        if not words or words[0][0] != "word" or not words[0][1].isdigit():
            raise SvfError(f"line {line}: S{kind}R needs a length")
        length = int(words[0][1])
        if length < 1:
            raise SvfError(f"line {line}: S{kind}R of length 0")
        values = {}
        rest = words[1:]
        while rest:
            if len(rest) < 2 or rest[0][0] != "word" or rest[1][0] != "value":
                raise SvfError(f"line {line}: cannot read S{kind}R past {rest[0][1]}")
            name, value = rest[0][1], rest[1][1]
            if name not in ("TDI", "TDO", "MASK", "SMASK"):
                raise SvfError(f"line {line}: unknown S{kind}R field {name}")
            if name in values:
                raise SvfError(f"line {line}: {name} given twice")
            if not re.fullmatch(r"[0-9A-Fa-f]+", value):
                raise SvfError(f"line {line}: {name} ({value}) is not hexadecimal")
            number = int(value, 16)
            if number >> length:
                raise SvfError(f"line {line}: {name} ({value}) is wider than {length} bits")
            values[name] = number
            rest = rest[2:]

        # TDI and MASK carry over from the last scan of the same length, TDO never
        last = self.last[kind] if self.last[kind].get("length") == length else {}
        if "TDI" not in values and "TDI" not in last:
            raise SvfError(f"line {line}: S{kind}R without TDI and no earlier scan of {length} bits")
        tdi = values.get("TDI", last.get("TDI"))
        mask = values.get("MASK", last.get("MASK", (1 << length) - 1))
        tdo = values.get("TDO")
        self.last[kind] = {"length": length, "TDI": tdi, "MASK": mask}

        self.go(f"{kind}SHIFT", line)
        for bit in range(length):
            care = int(tdo is not None and (mask >> bit) & 1)
            expected = (tdo >> bit) & 1 if care else 0
            self.clock(int(bit == length - 1), (tdi >> bit) & 1, expected, care, line, bit)
            self.compared += care
        self.scans += 1
        self.go(self.end[kind], line)

    def runtest(self, words, line):
        rest = [word for kind, word in words]
        state = rest.pop(0) if rest and rest[0] in STABLE else "IDLE"
        if len(rest) < 2 or not rest[0].isdigit() or rest[1] != "TCK":
            raise SvfError(f"line {line}: RUNTEST needs a count of TCK cycles")
        count = int(rest[0])
        rest = rest[2:]
        end = state
        if rest[:1] == ["ENDSTATE"] and len(rest) == 2 and rest[1] in STABLE:
            end = rest[1]
        elif rest:
            raise SvfError(f"line {line}: cannot read RUNTEST past {rest[0]}")
        if self.trst == 0:
            if state != "RESET":
                raise SvfError(f"line {line}: RUNTEST in {state} while TRST is on")
        elif self.state != state:
            self.go(state, line)
        tms = 1 if state == "RESET" else 0
        for _ in range(count):
            self.clock(tms, line=line)
        if self.trst and end != state:
            self.go(end, line)

    def play(self, text):
        for line, words in statements(text):
            if words[0][0] != "word":
                raise SvfError(f"line {line}: statement starts with a value")
            command, arguments = words[0][1], words[1:]
            plain = [word for kind, word in arguments]
            if command in ("SIR", "SDR"):
                self.scan(command[1:], arguments, line)
            elif command == "RUNTEST":
                self.runtest(arguments, line)
            elif command in ("ENDIR", "ENDDR"):
                if plain[:1] == [] or plain[0] not in STABLE or len(plain) != 1:
                    raise SvfError(f"line {line}: {command} needs one stable state")
                self.end[command[3:]] = plain[0]
            elif command == "STATE":
                if not plain or any(state not in NEXT for state in plain) or plain[-1] not in STABLE:
                    raise SvfError(f"line {line}: STATE needs states ending in a stable one")
                for state in plain:
                    self.go(state, line)
            elif command == "TRST":
                if plain not in (["ON"], ["OFF"]):
                    raise SvfError(f"line {line}: TRST {' '.join(plain)} is not supported")
                self.trst = 0 if plain == ["ON"] else 1
                if plain == ["ON"]:
                    self.state = "RESET"
            elif command in ("HIR", "TIR", "HDR", "TDR"):
                if plain != ["0"]:
                    raise SvfError(f"line {line}: {command} other than 0 is not supported")
            elif command == "FREQUENCY":
                if len(plain) != 2 or plain[1] != "HZ":
                    raise SvfError(f"line {line}: FREQUENCY needs a value in HZ")
                try:
                    float(plain[0])
                except ValueError:
                    raise SvfError(f"line {line}: FREQUENCY {plain[0]} is not a number")
            else:
                raise SvfError(f"line {line}: {command} is not supported")
        if not self.vectors or self.scans == 0:
            raise SvfError("no scan in the file")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("svf")
    parser.add_argument("vectors")
    arguments = parser.parse_args()

    player = Player()
    try:
        with open(arguments.svf) as handle:
            player.play(handle.read())
    except (OSError, SvfError) as error:
        sys.exit(f"svf_vectors: {arguments.svf}: {error}")

    # One line a tck cycle: trst_n, tms, tdi, tdo expected, compare, SVF line, bit of the scan
    with open(arguments.vectors, "w") as handle:
        for vector in player.vectors:
            handle.write(" ".join(str(value) for value in vector) + "\n")
    print(f"svf_vectors: {len(player.vectors)} TCK cycles, {player.scans} scans, {player.compared} bits compared, "
          f"written to {arguments.vectors}")


if __name__ == "__main__":
    main()
