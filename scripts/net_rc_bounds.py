#!/usr/bin/env python3
# ==============================================================================
# net_rc_bounds.py : how close any layer RC table can bring the estimates
# ==============================================================================
# net_rc_bounds.py --cap NET_CAP.csv --lengths NET_LENGTH.csv
#                  --place NET_EST_PLACE.csv --grt NET_EST_GRT.csv
#                  --density NET_GUIDE_DENSITY.csv --spef SPEF --run NAME
# Over the nets that check_net_rc.py judges (signal nets of more than 10 um
# routed), the relative error in wire capacitance against the extraction of:
#   - the flow's estimates, as check_net_rc.py reads them;
#   - tables fitted on this run itself, to the placement estimate's Steiner
#     length (one value, and one for each direction) and to the global-route
#     estimate's length on each layer;
#   - the routed length of each net on each layer, which no estimate made
#     before routing can know better: the bound for any table of one value
#     per layer, and for any estimate built on one;
#   - both of the last with a second value per layer for each um times the
#     other nets' guides beside the net on that layer
#     (net_guide_density.py), a coupling term that the global route can
#     know;
#   - the ground and the coupling part of the extraction, each against its
#     own fit to the routed lengths, which shows where the spread lies;
#   - net capacitance with the pins' capacitance added, for reference.
# Each table is fitted twice: least squares on the log of the ratio (as
# fit_layer_rc.py fits the flow's table) and by a coordinate search for the
# lowest 90th percentile, started from the first. The fits are made and
# judged on the same nets, so they flatter the tables; they fit nothing into
# the flow. A missing or short input, an unparsed line or a net missing from
# an input fails.
import argparse
import csv
import sys

import numpy

from rc_common import bare, error_figures, log_least_squares, read_spef

MEDIAN_BAR = 0.05
P90_BAR = 0.15
MIN_LENGTH = 10.0
MIN_NETS = 1000

parser = argparse.ArgumentParser()
parser.add_argument("--cap", required=True)
parser.add_argument("--lengths", required=True)
parser.add_argument("--place", required=True)
parser.add_argument("--grt", required=True)
parser.add_argument("--density", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--run", required=True)
arguments = parser.parse_args()


def stop(message):
    print(f"FAIL net_rc_bounds: {message}")
    sys.exit(1)


def read_table(path, key="net"):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle)
            return reader.fieldnames or [], {row[key]: row for row in reader}
    except (OSError, KeyError) as error:
        stop(f"cannot read {path}: {error}")


def numbers(table, names, columns, path):
    try:
        return numpy.array([[float(table[name][column]) for column in columns] for name in names])
    except KeyError as error:
        stop(f"{path} lacks {error}")
    except (TypeError, ValueError):
        stop(f"{path} holds a value that is not a number")


# ---- nets, as check_net_rc.py takes them
_, cap_rows = read_table(arguments.cap)
names = []
for name, row in cap_rows.items():
    try:
        if row["type"] == "SIGNAL" and float(row["length_um"]) > MIN_LENGTH and float(row["extracted_ff"]) > 0:
            names.append(name)
    except (KeyError, TypeError, ValueError):
        stop(f"{arguments.cap}: net {name} not read")
if len(names) < MIN_NETS:
    stop(f"{len(names)} signal nets over {MIN_LENGTH:.0f} um, fewer than {MIN_NETS}")

extracted = numbers(cap_rows, names, ["extracted_ff"], arguments.cap)[:, 0]
steiner = numbers(cap_rows, names, ["steiner_um"], arguments.cap)[:, 0]
flow_place = numbers(cap_rows, names, ["placement_ff"], arguments.cap)[:, 0]
has_grt = numpy.array([cap_rows[name]["grt_ff"] != "" for name in names])
flow_grt = numpy.array([float(cap_rows[name]["grt_ff"]) if known else numpy.nan
                        for name, known in zip(names, has_grt)])

length_fields, length_rows = read_table(arguments.lengths)
metals = [field[:-3] for field in length_fields if field.endswith("_um") and field != "length_um"]
routed = numbers(length_rows, names, [f"{name}_um" for name in metals], arguments.lengths)

_, place_rows = read_table(arguments.place)
directions = numbers(place_rows, names, ["horizontal_um", "vertical_um"], arguments.place)
pins = numbers(place_rows, names, ["pin_ff"], arguments.place)[:, 0]

grt_fields, grt_rows = read_table(arguments.grt)
grt_layers = [field[:-3] for field in grt_fields if field.endswith("_um")]
grt_names = [name for name, known in zip(names, has_grt) if known]
grt_lengths = numpy.full((len(names), len(grt_layers)), numpy.nan)
grt_lengths[has_grt] = numbers(grt_rows, grt_names, [f"{name}_um" for name in grt_layers], arguments.grt)

density_fields, density_rows = read_table(arguments.density)
density_layers = [field[:-8] for field in density_fields if field.endswith("_density")]
if density_layers != grt_layers or metals != grt_layers:
    stop(f"{arguments.density}, {arguments.grt} and {arguments.lengths} name different layers")
density = numpy.full((len(names), len(grt_layers)), numpy.nan)
density[has_grt] = numbers(density_rows, grt_names, [f"{name}_density" for name in grt_layers],
                           arguments.density)

try:
    spef = read_spef(arguments.spef, {bare(name) for name in names})
except (OSError, ValueError) as error:
    stop(str(error))
missing = [name for name in names if bare(name) not in spef]
if missing:
    stop(f"{len(missing)} nets missing from {arguments.spef}, first {missing[0]}")
ground = numpy.array([spef[bare(name)]["ground"] for name in names])
coupling = numpy.array([spef[bare(name)]["coupling"] for name in names])
if numpy.median(numpy.abs((ground + coupling) / extracted - 1)) > 0.01:
    stop("the SPEF's ground and coupling capacitance do not add up to the extracted wire capacitance")


# ---- fits
def p90_of(matrix, target, values):
    return error_figures(matrix @ values, target)[2]


def lowest_p90(matrix, target, start):
    # Coordinate search: scale one value at a time by 1 +- step, keep what
    # lowers the 90th percentile, halve the step when nothing does.
    values = start.copy()
    best = p90_of(matrix, target, values)
    step = 0.08
    while step > 5e-4:
        better = False
        for index in range(len(values)):
            for sign in (1, -1):
                trial = values.copy()
                trial[index] *= 1 + sign * step
                figure = p90_of(matrix, target, trial)
                if figure < best - 1e-6:
                    values, best, better = trial, figure, True
        if not better:
            step /= 2
    return values


def fitted(matrix, target):
    # Columns with no length keep no value
    used = matrix.sum(axis=0) > 0
    values = numpy.zeros(matrix.shape[1])
    values[used] = log_least_squares(matrix[:, used], target)
    searched = values.copy()
    searched[used] = lowest_p90(matrix[:, used], target, values[used])
    return values, searched


lines = []


def row(title, estimate, target, note=""):
    bias, median, p90 = error_figures(estimate, target)
    result = "meets both" if median <= MEDIAN_BAR and p90 <= P90_BAR else (
        "fails the 90th percentile" if median <= MEDIAN_BAR else
        "fails the median" if p90 <= P90_BAR else "fails both")
    lines.append(f"  {title:<60} {bias:>+7.1%} {median:>7.1%} {p90:>7.1%}  {result}{note}")


def values_note(columns, values):
    return "\n" + " " * 6 + ", ".join(f"{name} {value:.4f}" for name, value in zip(columns, values) if value != 0)


def fits(title, matrix, target, columns, keep=slice(None)):
    matrix, target = matrix[keep], target[keep]
    values, searched = fitted(matrix, target)
    row(f"{title}, least squares", matrix @ values, target, values_note(columns, values))
    row(f"{title}, lowest 90th percentile", matrix @ searched, target, values_note(columns, searched))


count = len(names)
grt_count = int(has_grt.sum())
print(f"net_rc_bounds: run {arguments.run}, {count} signal nets of more than {MIN_LENGTH:.0f} um routed "
      f"({grt_count} with a global-route estimate), slow corner")
print(f"bars {MEDIAN_BAR:.0%} at the median and {P90_BAR:.0%} at the 90th percentile; "
      "fits made on this run's own nets (fF/um)")
print(f"  {'wire capacitance against extracted':<60} {'bias':>7} {'median':>7} {'p90':>7}")

lines.append("placement estimate")
row("flow table (as make net-rc)", flow_place, extracted)
fits("one value per um of Steiner length", steiner[:, None], extracted, ["signal"])
fits("horizontal and vertical values", directions, extracted, ["horizontal", "vertical"])
lines.append("global-route estimate")
row("flow table (as make net-rc)", flow_grt[has_grt], extracted[has_grt])
fits("one value per layer of the guides", grt_lengths, extracted, grt_layers, has_grt)
beside = [f"{name}*" for name in grt_layers]
fits("each layer with the guides beside", numpy.c_[grt_lengths, grt_lengths * density],
     extracted, grt_layers + beside, has_grt)
lines.append("routed length on each layer (bound for any table of one value per layer)")
fits("one value per layer", routed, extracted, metals)
fits("each layer with the guides beside", numpy.c_[routed, routed * density],
     extracted, metals + beside, has_grt)
lines.append("parts of the extraction, each against a fit to the routed lengths")
values, _ = fitted(routed, ground)
row("ground part", routed @ values, ground)
has_coupling = coupling > 0
values, _ = fitted(routed[has_coupling], coupling[has_coupling])
row("coupling part (nets with any)", routed[has_coupling] @ values, coupling[has_coupling])
ground_values, _ = fitted(routed, ground)
row("fitted ground part plus extracted coupling", routed @ ground_values + coupling, extracted)
lines.append("net capacitance, wire and pins (for reference)")
row("placement estimate, flow table", flow_place + pins, extracted + pins)
row("global-route estimate, flow table", flow_grt[has_grt] + pins[has_grt], extracted[has_grt] + pins[has_grt])
values, _ = fitted(routed, extracted)
row("routed length, one value per layer", routed @ values + pins, extracted + pins)
print("\n".join(lines))
print("a value marked * is per um and per other net's guide beside it, on that layer")
share = coupling / extracted
print(f"coupling share of extracted wire capacitance: {numpy.median(share):.1%} at the median, "
      f"{numpy.percentile(share, 10):.1%} to {numpy.percentile(share, 90):.1%} from the 10th to the 90th percentile")
