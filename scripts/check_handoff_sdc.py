"""Hand-off constraints check"""

import argparse
import re
import sys
from pathlib import Path

# The two clock ports may arrive this far apart, by the integration notes
ARRIVAL_DIFFERENCE_PS = 20.0
CLOCKS = ["clk_core", "clk_cfg"]

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate",
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "group_path", "set_units",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}
NUMERIC_OPTIONS = {"-period", "-setup", "-hold", "-pin_load", "-early", "-late", "-input_transition_rise",
                   "-input_transition_fall", "-max", "-min"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")

failures = []


def say(message):
    print(f"check_handoff_sdc: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


def commands_of(path):
    joined = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(joined.split("\n"), 1):
        if line.strip() and not line.lstrip().startswith("#"):
            yield number, line.strip()


QUERY = re.compile(r"\[(\w+)\s*(?:\{([^}]*)\}|([^\]\s]*))\s*\]")


def words_of(line):
    """The command's words with each object query as one word OBJECT, and the queried names"""
    names = [braced or bare for _, braced, bare in QUERY.findall(line)]
    return QUERY.sub("OBJECT", line).split(), names


def read_ports(path):
    ports = {}
    in_header = False
    with open(path) as handle:
        for line in handle:
            if not in_header:
                in_header = re.match(r"\s*module\s+agave_rce\b", line) is not None
                continue
            if ports and not line.strip():
                break
            found = re.match(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if found:
                direction, high, low, name = found.groups()
                bits = range(int(low), int(high) + 1) if high else [None]
                for bit in bits:
                    ports[name.strip() if bit is None else f"{name.strip()}[{bit}]"] = direction
    return ports


def record(command, words, names, clocks, own, between, delays, references):
    if command == "create_clock":
        clocks.add(words[words.index("-name") + 1])
    elif command == "set_clock_uncertainty":
        kind = "setup" if "-setup" in words else "hold"
        value = float(words[words.index(f"-{kind}") + 1])
        ends = [word.lstrip("-").split("_")[0] for word in words if word.endswith(("_from", "_to"))]
        if ends:
            between[(names[0], names[1], tuple(ends), kind)] = value
        else:
            own[(words[-1], kind)] = value
    elif command in ("set_input_delay", "set_output_delay"):
        values = [word for word in words[1:] if not word.startswith("-") and word != "OBJECT"]
        if not values or not NUMBER.match(values[0]):
            raise ValueError(values)
        sides = ["max"] if "-max" in words else ["min"] if "-min" in words else ["max", "min"]
        for side in sides:
            delays[(command, names[-1], side)] = values[:1]
        if "-reference_pin" in words:
            position = [index for index, word in enumerate(words) if word == "OBJECT"].index(words.index("-reference_pin") + 1)
            references.add(names[position])


def check(path, ports, netlist):
    say(f"reading {path}")
    own = {}
    between = {}
    delays = {}
    references = set()
    clocks = set()
    count = 0
    for number, line in commands_of(path):
        count += 1
        words, names = words_of(line)
        command = words[0]
        if command not in COMMANDS:
            fail(f"{path} line {number}: {command} is not a plain SDC command")
            continue
        if "$" in re.sub(r"\{[^}]*\}", "", line):
            fail(f"{path} line {number}: a variable is read")
        for query in QUERY.findall(line):
            if query[0] not in QUERIES:
                fail(f"{path} line {number}: [{query[0]} ...] is evaluated, not an object query")
        if "[" in re.sub(r"\{[^}]*\}", "", QUERY.sub("", line)):
            fail(f"{path} line {number}: a command is evaluated in brackets")
        for option, value in zip(words, words[1:]):
            if option in NUMERIC_OPTIONS and value not in ("OBJECT",) and not value.startswith("-") and not NUMBER.match(value):
                fail(f"{path} line {number}: {option} {value} is not a number")
        try:
            record(command, words, names, clocks, own, between, delays, references)
        except (ValueError, IndexError):
            fail(f"{path} line {number}: {command} cannot be read as plain SDC")
    say(f"{count} commands, clocks {sorted(clocks)}")

    # Clocks and their arrival difference
    for clock in CLOCKS:
        if clock not in clocks:
            fail(f"{path} creates no clock {clock}")
    for source in CLOCKS:
        for target in CLOCKS:
            if source == target:
                continue
            for kind in ("setup", "hold"):
                base = max(own.get((source, kind), 0.0), own.get((target, kind), 0.0))
                for edges in (("rise", "rise"), ("rise", "fall"), ("fall", "rise"), ("fall", "fall")):
                    value = between.get((source, target, edges, kind))
                    if value is None:
                        fail(f"{path} sets no {kind} uncertainty from {edges[0]} {source} to {edges[1]} {target}")
                    elif abs(value - base - ARRIVAL_DIFFERENCE_PS) > 0.01:
                        fail(f"{path} {kind} uncertainty from {edges[0]} {source} to {edges[1]} {target} is {value} ps, "
                             f"{value - base:.1f} ps over the clocks' own {base} ps, not {ARRIVAL_DIFFERENCE_PS}")
            say(f"{source} to {target}: setup {between.get((source, target, ('rise', 'rise'), 'setup'))} ps, "
                f"hold {between.get((source, target, ('rise', 'rise'), 'hold'))} ps over own "
                f"{own.get((target, 'setup'))} and {own.get((target, 'hold'))} ps")

    # Port budgets on every port
    missing = []
    for port, direction in sorted(ports.items()):
        if port in CLOCKS:
            continue
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for side in ("max", "min"):
            if (command, port, side) not in delays:
                missing.append(f"{port} {side}")
    for item in missing:
        fail(f"{path} gives {item} no delay")
    say(f"{len(ports) - len(CLOCKS) - len(set(item.split()[0] for item in missing))} of {len(ports) - len(CLOCKS)} ports have a max and min delay")

    # Reference registers present in the netlist
    for pin in sorted(references):
        instance = pin.rsplit("/", 1)[0]
        if f"\\{instance} " not in netlist and f" {instance} (" not in netlist:
            fail(f"{path} refers to {pin}, whose instance is not in the netlist")
    say(f"{len(references)} reference registers looked up in the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--sdc", nargs="*", help="constraints to check, default the views' two modes")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    paths = [Path(path) for path in arguments.sdc] if arguments.sdc else [views / "agave_rce_func.sdc", views / "agave_rce_shift.sdc"]
    netlist_path = views / "agave_rce.v"
    for path in [*paths, netlist_path]:
        if not path.is_file():
            fail(f"{path} is missing")
    if failures:
        say(f"FAIL {len(failures)} findings")
        return 1
    ports = read_ports(netlist_path)
    netlist = netlist_path.read_text()
    for path in paths:
        check(path, ports, netlist)
    if failures:
        say(f"FAIL {len(failures)} findings in {len(paths)} files")
        return 1
    say(f"PASS {len(paths)} files stand alone, state the {ARRIVAL_DIFFERENCE_PS:.0f} ps arrival difference and constrain every port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
