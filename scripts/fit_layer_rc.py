#!/usr/bin/env python3
# ==============================================================================
# fit_layer_rc.py : layer and wire RC fitted to the flow's extraction
# ==============================================================================
# fit_layer_rc.py --cap NET_CAP.csv --lengths NET_LENGTH.csv --spef SPEF
#                 --kit setRC.tcl --rules RCX_RULES --run NAME --out TABLE.tcl
# NET_CAP.csv is report_net_cap.tcl's table and NET_LENGTH.csv
# net_length.py's, both from the same final database as SPEF.
import argparse
import csv
import re
import sys

import numpy

from rc_common import bare, log_least_squares, read_spef

MIN_SHARE = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--cap", required=True)
parser.add_argument("--lengths", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--kit", required=True)
parser.add_argument("--rules", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


# ---- kit values
kit_layers = {}
kit_wires = {}
for line in open(arguments.kit):
    words = line.split()
    if words[:1] == ["set_layer_rc"]:
        options = dict(zip(words[1::2], words[2::2]))
        name = options.get("-layer") or options.get("-via")
        kit_layers[name] = {key[1:]: float(value) for key, value in options.items()
                            if key in ("-resistance", "-capacitance")}
    elif words[:1] == ["set_wire_rc"]:
        options = dict(zip(words[2::2], words[3::2]))
        kit_wires[words[1][1:]] = {key[1:]: float(value) for key, value in options.items()}

# Resistance per um at the narrowest width of each metal, from the rules
rules_resistance = {}
lines = open(arguments.rules).read().splitlines()
for index, line in enumerate(lines):
    found = re.match(r"Metal (\d+) RESOVER 0$", line)
    if found:
        rules_resistance[f"M{found.group(1)}"] = float(lines[index + 2].split()[3])

# ---- nets
lengths = {}
with open(arguments.lengths) as handle:
    reader = csv.DictReader(handle)
    metals = [name[:-3] for name in reader.fieldnames if name.endswith("_um") and name != "length_um"]
    cuts = [name[:-5] for name in reader.fieldnames if name.endswith("_vias")]
    for row in reader:
        lengths[row["net"]] = ([float(row[f"{name}_um"]) for name in metals],
                               [float(row[f"{name}_vias"]) for name in cuts])

nets = []
with open(arguments.cap) as handle:
    for row in csv.DictReader(handle):
        extracted = float(row["extracted_ff"])
        if row["net"] in lengths and extracted > 0 and float(row["steiner_um"]) > 0:
            nets.append((row["net"], row["type"], float(row["steiner_um"]), extracted))
if len(nets) < 1000:
    sys.exit(f"fit_layer_rc: {len(nets)} nets with lengths and extraction, too few to fit")

metal_lengths = numpy.array([lengths[net][0] for net, *_ in nets])
via_counts = numpy.array([lengths[net][1] for net, *_ in nets])
extracted = numpy.array([value for *_, value in nets])
steiner = numpy.array([value for _, _, value, _ in nets])
is_clock = numpy.array([kind == "CLOCK" for _, kind, _, _ in nets])

# ---- layer capacitance
# Least squares (log ratio) over the per-layer routed lengths of every net.
# A layer with less than 1% of the routed length keeps the kit's value, taken
# off the target first.
share = metal_lengths.sum(axis=0) / metal_lengths.sum()
fitted = [index for index, name in enumerate(metals) if share[index] >= MIN_SHARE]
fixed = [index for index in range(len(metals)) if index not in fitted]
fixed_cap = numpy.array([kit_layers.get(metals[index], {}).get("capacitance", 0.0) for index in fixed])
target = extracted - metal_lengths[:, fixed] @ fixed_cap
capacitance = dict(zip([metals[index] for index in fitted],
                       log_least_squares(metal_lengths[:, fitted], target)))
for index in fixed:
    if metals[index] in kit_layers:
        capacitance[metals[index]] = kit_layers[metals[index]].get("capacitance")

# Cross-check: nets with 80% or more of their length on one layer
dominated = {}
for index in fitted:
    mask = metal_lengths[:, index] >= 0.8 * metal_lengths.sum(axis=1)
    if mask.sum() >= 20:
        dominated[metals[index]] = (int(mask.sum()), float(numpy.median(extracted[mask] / metal_lengths[mask].sum(axis=1))))

# ---- resistance from the SPEF
# Total resistance of each net, fitted over its per-layer lengths and vias.
try:
    spef_nets = read_spef(arguments.spef, {bare(net) for net, *_ in nets})
except ValueError as error:
    sys.exit(f"fit_layer_rc: {error}")
resistance_of = {name: entry["resistance"] for name, entry in spef_nets.items()}

have = numpy.array([resistance_of.get(bare(net), 0.0) > 0 for net, *_ in nets])
resistance = {}
via_resistance = {}
if have.sum() >= 1000:
    used_cuts = [index for index in range(len(cuts)) if via_counts[have, index].sum() >= 100]
    matrix = numpy.hstack([metal_lengths[have][:, fitted], via_counts[have][:, used_cuts]])
    total = numpy.array([resistance_of[bare(net)] for (net, *_), keep in zip(nets, have) if keep])
    solution = log_least_squares(matrix, total)
    # SPEF ohm against the kit's kilo-ohm
    for index, value in zip(fitted, solution[:len(fitted)]):
        resistance[metals[index]] = value / 1000.0
    for index, value in zip(used_cuts, solution[len(fitted):]):
        via_resistance[cuts[index]] = value / 1000.0

# A fitted value more than 20% off the extraction rules (metals) or the kit
# (vias) is not taken: it comes from too few wires or vias to hold.
for name in metals:
    if name in resistance and name in rules_resistance:
        if abs(resistance[name] / rules_resistance[name] - 1) > 0.2:
            print(f"fit_layer_rc: {name} resistance fit {resistance[name]:.4g} against rules "
                  f"{rules_resistance[name]:.4g}, rules kept")
            resistance[name] = rules_resistance[name]
for name in list(via_resistance):
    kit = kit_layers.get(name, {}).get("resistance")
    if kit is None or abs(via_resistance[name] / kit - 1) > 0.2:
        print(f"fit_layer_rc: {name} resistance fit {via_resistance[name]:.4g} against kit {kit}, kit kept")
        del via_resistance[name]

# ---- placement estimate: wire RC per um of Steiner length
# Capacitance by the same fit, which for one value is the geometric mean of
# extracted capacitance over Steiner length. Resistance is what the fitted
# layers give over the routed wire.
def wire_rc(mask):
    cap = float(numpy.exp(numpy.mean(numpy.log(extracted[mask] / steiner[mask]))))
    layer_res = numpy.array([resistance.get(metals[index], kit_layers.get(metals[index], {}).get("resistance", 0.0))
                             for index in range(len(metals))])
    res = (metal_lengths[mask] @ layer_res).sum() / steiner[mask].sum()
    return res, cap, int(mask.sum())


signal_rc = wire_rc(~is_clock)
clock_rc = wire_rc(is_clock)

# ---- table
columns = "{:<22} -resistance {:<12.5E} -capacitance {:.5E}"
with open(arguments.out, "w") as out:
    out.write("# " + "=" * 78 + "\n")
    out.write("# layer_rc_table.tcl : layer and wire RC fitted to the extraction\n")
    out.write("# " + "=" * 78 + "\n")
    out.write(f"# Generated by scripts/fit_layer_rc.py from run {arguments.run} ({len(nets)} nets of\n")
    out.write("# 10 um and more, OpenRCX with the kit's rules, slow corner). Not edited\n")
    out.write("# by hand. Units are kohm/um and fF/um.\n\n")

    out.write("# ---- routing layers\n")
    for name in metals:
        if name in capacitance:
            res = resistance.get(name, kit_layers.get(name, {}).get("resistance", rules_resistance.get(name)))
            cap = capacitance[name] if capacitance[name] is not None else 1e-10
            out.write("set_layer_rc " + columns.format(f"-layer {name}", res, cap) + "\n")
        elif name in rules_resistance:
            out.write(f"set_layer_rc {'-layer ' + name:<22} -resistance {rules_resistance[name]:.5E}\n")

    out.write("\n# ---- placement estimate, per um of Steiner length\n")
    out.write("set_wire_rc " + columns.format("-signal", *signal_rc[:2]) + "\n")
    out.write("set_wire_rc " + columns.format("-clock", *clock_rc[:2]) + "\n")

    out.write("\n# ---- vias\n")
    for name in cuts:
        value = via_resistance.get(name, kit_layers.get(name, {}).get("resistance"))
        if value is not None and value > 0:
            out.write(f"set_layer_rc {'-via ' + name:<22} -resistance {value:.5E}\n")

# ---- summary
print(f"fit_layer_rc: {len(nets)} nets, {int(have.sum())} with SPEF resistance")
print(f"{'layer':<6} {'share':>6} {'C fit':>9} {'C kit':>9} {'dominated':>16} {'R fit':>10} {'R rules':>10} {'R kit':>10}")
for index, name in enumerate(metals):
    kit = kit_layers.get(name, {})
    single = dominated.get(name)
    print(f"{name:<6} {share[index]:>6.1%} {capacitance.get(name) or 0:>9.4f} {kit.get('capacitance', 0):>9.4f} "
          f"{(f'{single[1]:.4f} ({single[0]})' if single else '-'):>16} "
          f"{resistance.get(name, 0):>10.4g} {rules_resistance.get(name, 0):>10.4g} {kit.get('resistance', 0):>10.4g}")
for name in cuts:
    print(f"{name:<6} via R fit {via_resistance.get(name, 0):.4g} kit {kit_layers.get(name, {}).get('resistance', 0):.4g}")
print(f"signal wire: R {signal_rc[0]:.4g} C {signal_rc[1]:.4g} over {signal_rc[2]} nets (kit {kit_wires.get('signal')})")
print(f"clock wire:  R {clock_rc[0]:.4g} C {clock_rc[1]:.4g} over {clock_rc[2]} nets (kit {kit_wires.get('clock')})")
print(f"fit_layer_rc: wrote {arguments.out}")
