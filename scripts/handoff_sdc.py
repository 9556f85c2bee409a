#!/usr/bin/env python3
# Hand-off constraints with plain port delays

import argparse
import os
import re
import sys
import textwrap

CLOCKS = ("core_clk", "apb_pclk")
SIGNOFF_SDC = "/opt/signoff/sdc.tcl"
GRADE_SOURCE = "source [file join [file dirname [info script]] long_life_grade.tcl]"
PASSED = {
    "create_clock", "set_clock_uncertainty", "set_timing_derate", "set_max_transition",
    "set_case_analysis", "set_driving_cell", "set_load", "set_max_delay", "set_false_path",
}
OBJECTS = {
    "get_ports", "get_pins", "get_clocks", "get_lib_cells", "all_clocks", "all_inputs",
    "all_outputs", "current_design",
}
NUMBER = re.compile(r"-?\d+(\.\d+)?")
BARE = re.compile(r"-?[\w.*/]+")
PATTERNS = re.compile(r"[\w.*/\[\] ]+")
PORT_LIST = re.compile(r"(.*) \[get_ports \{([^{}\s]+)\}\]")
LOOP = re.compile(r"for \{set (\w+) (\d+)\} \{\$(\w+) < (\d+)\} \{incr (\w+)\} \{")


class Refused(Exception):
    located = False


def say(text):
    print(f"handoff_sdc: {text}", flush=True)


# Read the mean clock arrivals that the corner's views session wrote
def read_arrivals(path, corner):
    arrivals = {}
    with open(path) as numbers:
        for number, line in enumerate(numbers, 1):
            named = re.search(r"\b(\w+) corner\b", line.partition("#")[2])
            if named and named.group(1) != corner:
                raise Refused(f"{path}:{number}: the means of the {named.group(1)} corner, not the {corner} corner")
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in CLOCKS or not NUMBER.fullmatch(fields[1]):
                raise Refused(f"{path}:{number}: expected a clock and a number, found: {line.strip()}")
            arrivals[fields[0]] = float(fields[1])
    missing = [clock for clock in CLOCKS if clock not in arrivals]
    if missing:
        raise Refused(f"{path} has no mean arrival for {', '.join(missing)}")
    return arrivals


# Split one Tcl command into its words
# A word is (kind, text): brace, quote, bracket, expand (for {*}) or bare.
def split_words(text):
    words = []
    at = 0
    while at < len(text):
        if text[at].isspace():
            at += 1
            continue
        if text.startswith("{*}", at):
            words.append(("expand", ""))
            at += 3
            continue
        opener = text[at]
        if opener in "{[":
            closer = "}" if opener == "{" else "]"
            depth = 0
            end = at
            while end < len(text):
                if text[end] == "\\":
                    end += 2
                    continue
                if text[end] == opener:
                    depth += 1
                elif text[end] == closer:
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if end >= len(text):
                raise Refused(f"unbalanced {opener}")
            kind = "brace" if opener == "{" else "bracket"
            words.append((kind, text[at + 1:end]))
            at = end + 1
        elif opener == '"':
            end = at + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= len(text):
                raise Refused("unbalanced quote")
            words.append(("quote", text[at + 1:end]))
            at = end + 1
        else:
            end = at
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(("bare", text[at:end]))
            at = end
        if at < len(text) and not text[at].isspace():
            raise Refused(f"no space after a word at: {text[at:at + 20]}")
    if words and words[-1][0] == "expand":
        raise Refused("{*} without a word")
    return words


class Generator:
    def __init__(self, grade, arrivals):
        self.grade = grade
        self.arrivals = arrivals
        self.objects = {}
        self.outside = None
        self.propagated = False
        self.lines = []
        self.comments = []

    # Hold comments and blank lines until the command below them is known
    def keep(self, line):
        self.comments.append(line)

    def emit(self, *lines):
        self.lines.extend(self.comments)
        self.comments = []
        self.lines.extend(lines)

    # Drop the label right above a dropped command
    def drop_label(self):
        while self.comments and self.comments[-1].startswith("#"):
            self.comments.pop()

    # Substitute the loop variable in a quoted word and unescape it
    def quoted(self, text, loop):
        if loop:
            text = text.replace(f"${loop[0]}", str(loop[1]))
        if "$" in text or re.search(r"\\[^\[\]]", text) or re.search(r"(?<!\\)[\[\]]", text):
            raise Refused(f'a quoted word that needs Tcl: "{text}"')
        value = text.replace("\\[", "[").replace("\\]", "]")
        return "{" + value + "}" if "[" in value else f'"{value}"'

    # Write one word of a command in plain SDC
    def word(self, kind, text, loop):
        if kind == "bracket":
            return self.query(text, loop)
        if kind == "brace":
            if not PATTERNS.fullmatch(text):
                raise Refused(f"a braced word that holds more than names: {{{text}}}")
            return "{" + text + "}"
        if kind == "quote":
            return self.quoted(text, loop)
        if kind == "bare" and text.startswith("$"):
            if text[1:] not in self.objects:
                raise Refused(f"a variable that holds no object query: {text}")
            return self.objects[text[1:]]
        if kind == "bare" and BARE.fullmatch(text):
            return text
        raise Refused(f"a word that plain SDC can't take: {text or '{*}'}")

    # Write an object query after checking every word of it
    def query(self, text, loop):
        words = split_words(text)
        if not words or words[0][0] != "bare" or words[0][1] not in OBJECTS:
            raise Refused(f"not an object query of plain SDC: [{text}]")
        parts = [words[0][1]] + [self.word(kind, word, loop) for kind, word in words[1:]]
        if any(part.startswith("[") for part in parts[1:]):
            raise Refused(f"a query inside a query: [{text}]")
        return "[" + " ".join(parts) + "]"

    # Write a port delay as a number against the clock's edge, both sides
    # from the same corner's mean
    # An input's delay may also stand without a clock, as the maximum of a
    # port that only a set_max_delay bounds, and either form may add to the
    # port's other delay with -add_delay.
    def delay(self, command, words, loop):
        add = ""
        if ("bare", "-add_delay") in words:
            words = [word for word in words if word != ("bare", "-add_delay")]
            add = " -add_delay"
        if (command == "set_input_delay" and len(words) == 3 and words[0] in (("bare", "-min"), ("bare", "-max"))
                and NUMBER.fullmatch(words[1][1])):
            return f"{command} {words[0][1]} {words[1][1]}{add} {self.word(*words[2], loop)}"
        if words[:2] != [("expand", ""), ("bare", "$outside")] or self.outside is None:
            raise Refused(f"{command} without {{*}}$outside from at_mean_arrival")
        words = words[2:]
        if len(words) != 3 or words[0] not in (("bare", "-min"), ("bare", "-max")) or not NUMBER.fullmatch(words[1][1]):
            raise Refused(f"{command} takes {{*}}$outside, -min or -max, a budget and the ports, and nothing else")
        side = words[0][1]
        budget = float(words[1][1])
        mean = self.arrivals[self.outside]
        value = budget + mean if command == "set_input_delay" else budget - mean
        return f"{command} -clock {self.outside} {side} {value:.3f}{add} {self.word(*words[2], loop)}"

    # Turn one command into lines of plain SDC, or refuse it
    def command(self, text, loop, plain):
        if ";" in text:
            raise Refused("more than one command on the line")
        if text.endswith("\\"):
            raise Refused("a command that goes on over the next line")
        words = split_words(text)
        head = words[0][1] if words[0][0] == "bare" else ""
        if plain and head not in PASSED:
            raise Refused("the grade holds more than plain commands")
        if loop and head in ("set", "source"):
            raise Refused(f"a {head} inside a loop")

        # Note the clock of the budgets and the port groups
        if head == "set":
            if len(words) != 3 or words[1][0] != "bare" or words[2][0] != "bracket":
                raise Refused("a set that holds no object query")
            name = words[1][1]
            inner = split_words(words[2][1])
            if inner[0] != ("bare", "at_mean_arrival"):
                self.objects[name] = self.query(words[2][1], loop)
            elif name != "outside" or len(inner) != 2 or inner[1][1] not in CLOCKS:
                raise Refused("at_mean_arrival takes one clock into $outside here")
            elif not self.propagated:
                raise Refused(f"at_mean_arrival before {SIGNOFF_SDC} is sourced")
            else:
                self.outside = inner[1][1]
            return []

        # Put the propagated clocks where the sign-off procedures were sourced
        if head == "source":
            if text != f"source {SIGNOFF_SDC}":
                raise Refused(f"a source of something other than the grade and {SIGNOFF_SDC}")
            self.drop_label()
            self.propagated = True
            return ["# Time the built tree",
                    "# The port delays count from the tree's mean arrival, so they hold only",
                    "# with propagated clocks.",
                    "set_propagated_clock [all_clocks]"]

        if head in ("set_input_delay", "set_output_delay"):
            return [self.delay(head, words[1:], loop)]
        if head in PASSED:
            return [" ".join([head] + [self.word(kind, word, loop) for kind, word in words[1:]])]
        raise Refused(f"a command that this script doesn't know: {head or text.split()[0]}")

    def line(self, stripped, plain=False):
        if not stripped or stripped.startswith("#"):
            self.keep(stripped)
        elif stripped == GRADE_SOURCE and not plain:
            self.read(self.grade, plain=True)
        else:
            lines = self.command(stripped, None, plain)
            if lines:
                self.emit(*lines)

    # Write each command of a loop once, over the ports of every pass
    def unroll(self, name, first, last, text):
        lines = [line for value in range(first, last) for line in self.command(text, (name, value), False)]
        ports = [PORT_LIST.fullmatch(line) for line in lines]
        if all(ports) and len({port.group(1) for port in ports}) == 1:
            names = " ".join(port.group(2) for port in ports)
            lines = [f"{ports[0].group(1)} [get_ports {{{names}}}]"]
        self.emit(*lines)

    # Read a file line by line, with its loops unrolled
    def read(self, path, plain=False):
        with open(path) as source:
            lines = source.read().splitlines()
        loop = None
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            try:
                if loop is not None:
                    if stripped == "}":
                        name, first, last, body = loop
                        loop = None
                        for number, text in body:
                            if not text or text.startswith("#"):
                                self.keep(text)
                            else:
                                self.unroll(name, first, last, text)
                    elif stripped.startswith("for"):
                        raise Refused("a loop inside a loop")
                    else:
                        loop[3].append((number, stripped))
                    continue
                header = LOOP.fullmatch(stripped)
                if header and not plain:
                    name, first, test, last, step = header.groups()
                    if not name == test == step:
                        raise Refused("a loop over more than one variable")
                    loop = (name, int(first), int(last), [])
                elif stripped.startswith("for"):
                    raise Refused("a loop of another form")
                else:
                    self.line(stripped, plain)
            except Refused as error:
                if error.located:
                    raise
                located = Refused(f"{path}:{number}: {error}: {lines[number - 1].strip()}")
                located.located = True
                raise located from None
        if loop is not None:
            raise Refused(f"{path} ends inside a loop")


# Check the result for anything that only Tcl can read
def refuse_tcl(lines):
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if "$" in line or re.match(r"\s*(source|set|for|proc|foreach|if)\b", line) or "/opt/" in line:
            raise Refused(f"line {number} of the result still needs Tcl: {line}")
        if "at_mean_arrival" in line or "mean_clock_arrival" in line or "-reference_pin" in line:
            raise Refused(f"line {number} of the result still names a register: {line}")


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints for one corner with plain port delays")
    parser.add_argument("constraints", help="constraints/MODE.sdc")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--corner", required=True, help="the corner that the file times, such as slow")
    parser.add_argument("--arrivals", required=True, help="mean arrivals of that corner's views session")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    corner = args.corner

    try:
        arrivals = read_arrivals(args.arrivals, corner)
        say(f"{corner} corner means from {args.arrivals}: "
            + ", ".join(f"{clock} {arrivals[clock]:.3f}" for clock in CLOCKS))
        generator = Generator(args.grade, arrivals)
        say(f"reading {args.constraints} with {args.grade}")
        generator.read(args.constraints)
        body = generator.lines + generator.comments
        if not generator.propagated:
            raise Refused(f"{args.constraints} never sources {SIGNOFF_SDC}, so its port budgets have no reference")
        delays = len([line for line in body if line.startswith(("set_input_delay", "set_output_delay"))])
        if delays == 0:
            raise Refused(f"{args.constraints} sets no port delay")
        refuse_tcl(body)
    except (Refused, OSError) as error:
        say(str(error))
        sys.exit(1)

    # Write the header and the commands
    mode = os.path.splitext(os.path.basename(args.constraints))[0]
    title = body.pop(0) if body and body[0].startswith("#") else f"# {mode} mode"
    paragraphs = [
        f"Generated by scripts/handoff_sdc.py from {args.constraints} and {args.grade}, with the mean clock "
        f"arrivals that the {corner} views session measured on the final layout. Change the sources, not this "
        "file.",
        f"Each port delay is its budget counted from the mean clock arrival at the block's registers at the "
        f"{corner} corner, written as a number against the clock's edge, to which the timer adds no tree "
        "latency. Input -max is the budget plus the mean, input -min the mean, output -max the budget less "
        f"the mean and output -min the mean negated. Time setup and hold at the {corner} corner with this "
        "file, and any other corner with its own file, since the mean differs from corner to corner. The "
        "sources name a reference register instead, whose derated arrival the timer takes, late or early by "
        "the check. That moves every port check by about half the derate spread, and the router and "
        "OpenSTA read it differently at the outputs.",
    ]
    header = [f"{title}, {corner} corner"]
    for paragraph in paragraphs:
        header += textwrap.wrap(paragraph, width=76, initial_indent="# ", subsequent_indent="# ") + ["#"]
    header.append(f"# Mean clock arrival at the registers, {corner} corner, ps")
    for clock in CLOCKS:
        header.append(f"#   {clock}: {arrivals[clock]:.3f}")
    with open(args.output, "w") as output:
        output.write("\n".join(header + body).rstrip("\n") + "\n")
    say(f"wrote {args.output}: {delays} port delay lines")


if __name__ == "__main__":
    main()
