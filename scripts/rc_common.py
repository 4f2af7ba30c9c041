# ==============================================================================
# rc_common.py : shared parts of the layer RC fit and its reports
# ==============================================================================
# Imported by fit_layer_rc.py and net_rc_bounds.py.
import gzip

import numpy

# Capacitance units of a SPEF header, in fF
SPEF_CAP_UNITS = {"PF": 1000.0, "FF": 1.0}


def percentile(values, fraction):
    # The value at that fraction of the sorted list, as check_net_rc.py reads it
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def error_figures(estimate, extracted):
    # Median of the signed relative error, and the median and 90th percentile
    # of its size
    signed = list(numpy.asarray(estimate) / numpy.asarray(extracted) - 1.0)
    size = [abs(value) for value in signed]
    return percentile(signed, 0.5), percentile(size, 0.5), percentile(size, 0.9)


def log_least_squares(matrix, target):
    # Least squares on the log of estimate over extracted, so that every net
    # counts by its ratio and the fit centres the ratio rather than leaning
    # low, as a fit on the plain relative error does when the ratios spread.
    # Gauss-Newton from the fit on the relative error, with the step halved
    # while it would take an estimate to zero or below. A start that does
    # so already has its values raised to a small positive floor.
    keep = (target > 0) & (matrix.sum(axis=1) > 0)
    matrix, target = matrix[keep], target[keep]
    solution, *_ = numpy.linalg.lstsq(matrix / target[:, None], numpy.ones_like(target), rcond=None)
    if (matrix @ solution).min() <= 0:
        solution = numpy.maximum(solution, 1e-3 * numpy.abs(solution).max())
    for _ in range(50):
        estimate = matrix @ solution
        residual = numpy.log(estimate / target)
        step, *_ = numpy.linalg.lstsq(matrix / estimate[:, None], -residual, rcond=None)
        while (matrix @ (solution + step)).min() <= 0:
            step /= 2
        solution = solution + step
        if numpy.abs(step).max() < 1e-9 * numpy.abs(solution).max():
            break
    return solution


def bare(name):
    # Names are matched without their escapes, which the SPEF and the
    # database place differently.
    return name.replace("\\", "")


def read_spef(path, wanted):
    # Total resistance (ohm), ground and coupling capacitance (fF) of each
    # net in wanted (bare names). Raises ValueError on a capacitance unit
    # or a line that it can't read.
    nets = {}
    names = {}
    cap_unit = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as spef:
        section = None
        current = None
        for number, line in enumerate(spef, start=1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2] not in SPEF_CAP_UNITS:
                    raise ValueError(f"{path}:{number}: capacitance unit not read: {line.strip()}")
                cap_unit = float(words[1]) * SPEF_CAP_UNITS[words[2]]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = bare(words[1])
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                name = names.get(line.split()[1], bare(line.split()[1]))
                current = name if name in wanted else None
                if current:
                    nets[current] = {"resistance": 0.0, "ground": 0.0, "coupling": 0.0}
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section and current and line.strip():
                words = line.split()
                try:
                    if section == "res":
                        nets[current]["resistance"] += float(words[3])
                    elif len(words) == 3:
                        nets[current]["ground"] += float(words[2]) * cap_unit
                    elif len(words) == 4:
                        nets[current]["coupling"] += float(words[3]) * cap_unit
                    else:
                        raise ValueError
                except (IndexError, TypeError, ValueError):
                    raise ValueError(f"{path}:{number}: line not read: {line.strip()}") from None
    return nets
