#!/usr/bin/env python3
# ==============================================================================
# liberty_derate.py : late and early timing models with the SDC's derates
# ==============================================================================
# liberty_derate.py RAW.lib FIGURES.csv LATE.lib EARLY.lib
# RAW.lib is the model as write_timing_model writes it: no derates, and
# every clocked output at the latest arrival of its paths. FIGURES.csv is
# flow/views_liberty.tcl's table of each port arc timed without ("plain")
# and with ("derated") the func SDC's derates on the same database.
#
# Both models take each input's setup and hold margin with the derates:
# the raw margin plus the drop of the port's slack from plain to derated
# timing. The late model's clock-to-output tables hold each output's
# latest derated arrival, and the early model's its earliest, timed at
# each load of the table's axis on top of the tile's own port net. The
# transition tables stay as written. The parent reads the late model for
# setup and the early one for hold, and derates neither, since their
# derates are inside.
#
# Every arc of RAW.lib needs its figures, every table its axis as timed,
# and every figure must lie on the side of the raw one that a derate moves
# it to; anything else fails.
import csv
import re
import sys

TOLERANCE = 0.01  # ps, for the sign of each change

if len(sys.argv) != 5:
    sys.exit("usage: liberty_derate.py RAW.lib FIGURES.csv LATE.lib EARLY.lib")
raw_path, figures_path, late_path, early_path = sys.argv[1:]


def stop(message):
    print(f"FAIL liberty_derate: {message}")
    sys.exit(1)


# ---- figures
figures = {}
try:
    with open(figures_path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["port", "kind", "clock", "figure", "timing", "value"]:
            stop(f"{figures_path} has the columns {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            value = None
            if row["value"] != "none":
                try:
                    value = float(row["value"])
                except ValueError:
                    stop(f"{figures_path} line {line} unparsed")
            figures[(row["port"], row["clock"], row["figure"], row["timing"])] = value
except OSError as error:
    stop(f"cannot read {figures_path}: {error.strerror}")
if not figures:
    stop(f"{figures_path} holds no figure")


def figure(port, clock, name, timing):
    key = (port, clock, name, timing)
    if key not in figures:
        stop(f"no {timing} figure {name} for {port} from {clock}")
    return figures[key]


def timed(port, clock, name):
    # One figure, plain and derated, both of which must be timed.
    plain, derated = figure(port, clock, name, "plain"), figure(port, clock, name, "derated")
    if plain is None or derated is None:
        stop(f"{port}: {name} from {clock} is not timed ({plain}, {derated})")
    return plain, derated


# ---- loads of each output's table axis, as the outputs were timed
def loads_of(port, clock, timing="derated"):
    loads = []
    while (port, clock, f"load_{len(loads)}", timing) in figures:
        loads.append(figures[(port, clock, f"load_{len(loads)}", timing)])
    if not loads:
        stop(f"{figures_path} names no load for {port} from {clock}")
    return loads


# ---- new values of each table
# setup and hold: raw + (slack plain - slack derated), which must not be
# lower than raw. rising_edge: the derated latest (late) and earliest
# (early) arrival at each load; at each load the derated latest must not lie
# below the plain latest, and the derated earliest not above the plain
# earliest.
def new_values(port, clock, timing_type, table, axis, values):
    edge = "rise" if table in ("rise_constraint", "cell_rise") else "fall"
    if timing_type in ("setup_rising", "hold_rising"):
        check = "setup" if timing_type == "setup_rising" else "hold"
        plain, derated = timed(port, clock, f"{check}_{edge}")
        change = plain - derated
        if change < -TOLERANCE:
            stop(f"{port}: the derates lower the {check} margin of the {edge} edge by {-change:.3f} ps")
        return [value + change for value in values], [value + change for value in values]
    loads = loads_of(port, clock)
    if len(axis) != len(loads) or any(abs(a - b) > 1e-4 for a, b in zip(axis, loads)):
        stop(f"{port}: {table} has the load axis {axis}, timed at {loads}")
    if loads_of(port, clock, "plain") != loads:
        stop(f"{port}: timed at other loads without the derates")
    late, early = [], []
    for index in range(len(loads)):
        plain_max, latest = timed(port, clock, f"max_{edge}_{index}")
        plain_min, earliest = timed(port, clock, f"min_{edge}_{index}")
        if latest < plain_max - TOLERANCE or earliest > plain_min + TOLERANCE:
            stop(f"{port}: {table} at {loads[index]} fF reads {plain_min:.3f} to {plain_max:.3f} ps plain "
                 f"and {earliest:.3f} to {latest:.3f} ps derated")
        late.append(latest)
        early.append(earliest)
    return late, early


# ---- models
try:
    with open(raw_path) as handle:
        raw = handle.read().split("\n")
except OSError as error:
    stop(f"cannot read {raw_path}: {error.strerror}")

library = None
commented = False
late_lines, early_lines = [], []
pin = related = timing_type = table = None
axis = []
patched = {"setup_rising": 0, "hold_rising": 0, "rising_edge": 0}
most = {"late": (0.0, ""), "early": (0.0, ""), "check": (0.0, "")}

for line in raw:
    late_line = early_line = line
    match = re.match(r'^library \((\w+)\) \{$', line)
    if match:
        library = match.group(1)
        late_line = line
        early_line = f"library ({library}_early) {{"
    elif re.match(r'^\s*comment\s*: "";$', line) and not commented:
        commented = True
        indent = line[:len(line) - len(line.lstrip())]
        late_line = (f'{indent}comment : "late model: setup and hold with the func SDC derates, '
                     'clocked outputs at the latest derated arrival; generated by liberty_derate.py";')
        early_line = (f'{indent}comment : "early model: setup and hold with the func SDC derates, '
                      'clocked outputs at the earliest derated arrival; generated by liberty_derate.py";')
    elif (match := re.match(r'^\s*pin\("([^"]+)"\)', line)):
        pin, related, timing_type = match.group(1), None, None
    elif (match := re.match(r'^\s*related_pin : "([^"]+)";', line)):
        related = match.group(1)
    elif (match := re.match(r'^\s*timing_type : (\w+);', line)):
        timing_type = match.group(1)
    elif (match := re.match(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|'
                            r'rise_transition|fall_transition)\(', line)):
        table, axis = match.group(1), []
    elif (match := re.match(r'^\s*index_1\("([^"]*)"\);$', line)) and table:
        try:
            axis = [float(value) for value in match.group(1).split(",")]
        except ValueError:
            stop(f"{pin}: {table} axis unparsed")
    elif (match := re.match(r'^(\s*values\(")([^"]*)("\);)$', line)) and table:
        if timing_type in patched and table not in ("rise_transition", "fall_transition"):
            if pin is None or related is None:
                stop("a table outside a pin group or without its related pin")
            try:
                values = [float(value) for value in match.group(2).split(",")]
            except ValueError:
                stop(f"{pin}: {table} values unparsed")
            late, early = new_values(pin, related, timing_type, table, axis, values)
            late_line = match.group(1) + ",".join(f"{value:.5f}" for value in late) + match.group(3)
            early_line = match.group(1) + ",".join(f"{value:.5f}" for value in early) + match.group(3)
            patched[timing_type] += 1
            if timing_type == "rising_edge":
                most["late"] = max(most["late"], (late[0] - values[0], f"{pin} {table}"))
                most["early"] = min(most["early"], (early[0] - values[0], f"{pin} {table}"))
            else:
                most["check"] = max(most["check"], (late[0] - values[0], f"{pin} {timing_type} {table}"))
        table = None
    elif line.strip() == "}":
        table = None
    late_lines.append(late_line)
    early_lines.append(early_line)

if library is None:
    stop(f"{raw_path} has no library group")
if min(patched.values()) == 0:
    stop(f"{raw_path}: no table patched for some arc type ({patched})")

for path, lines in ((late_path, late_lines), (early_path, early_lines)):
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
    except OSError as error:
        stop(f"cannot write {path}: {error.strerror}")

print(f"liberty_derate: {library}: {patched['setup_rising']} setup, {patched['hold_rising']} hold "
      f"and {patched['rising_edge']} clock-to-output tables moved")
print(f"liberty_derate: largest check change {most['check'][0]:+.1f} ps ({most['check'][1]}), "
      f"at the first load late output {most['late'][0]:+.1f} ps ({most['late'][1]}), "
      f"early output {most['early'][0]:+.1f} ps ({most['early'][1]}), against the raw model")
