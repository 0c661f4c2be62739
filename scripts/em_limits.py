"""The kit's average DC current limits, read from its technology LEF.

Wire layers give mA per um of width, cut layers mA per cut. The figures hold
for 11 years at 105 C (doc/plan.rst, Current density). The 125 C figures are
an estimate from Black's equation with the activation energy and exponent
below.
"""

import math
import re

ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617333e-5
KIT_CELSIUS = 105.0
DERATED_CELSIUS = 125.0


class LimitError(Exception):
    pass


def derating(kit_celsius=KIT_CELSIUS, derated_celsius=DERATED_CELSIUS):
    kit_kelvin = kit_celsius + 273.15
    derated_kelvin = derated_celsius + 273.15
    exponent = ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * (1.0 / derated_kelvin - 1.0 / kit_kelvin)
    return math.exp(exponent)


def read_limits(tech_lef):
    """Layer name -> (kind, figure in mA per um or per cut, default width in um)."""
    try:
        text = open(tech_lef).read()
    except OSError as error:
        raise LimitError(f"cannot read {tech_lef}: {error}")

    limits = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        figure = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        limits[name] = ("wire" if kind.group(1) == "ROUTING" else "cut",
                        float(figure.group(1)) if figure else None,
                        float(width.group(1)) if width else None)
    if not limits:
        raise LimitError(f"{tech_lef} has no routing or cut layer")
    return limits


def limit_ma(limits, layer, width_um=None, cuts=None):
    """The kit's figure for a wire of this width or a via of this many cuts, in mA."""
    if layer not in limits:
        raise LimitError(f"layer {layer} is not in the technology LEF")
    kind, figure, _ = limits[layer]
    if figure is None:
        raise LimitError(f"layer {layer} has no current figure in the technology LEF")
    if kind == "wire":
        if not width_um or width_um <= 0:
            raise LimitError(f"a {layer} wire has no width")
        return figure * width_um
    if not cuts or cuts <= 0:
        raise LimitError(f"a {layer} via has no cut")
    return figure * cuts
