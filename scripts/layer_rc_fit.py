# =============================================================================
# layer_rc_fit.py
# Per-layer wire resistance and capacitance fitted to an extraction
# =============================================================================
# Usage: ODB=route.odb SPEF=final.spef openroad -python -no_init -exit \
#          scripts/layer_rc_fit.py > flow/vcvt/layer_rc.tcl
#
# Reads the routed wires of every signal and clock net from the database,
# and each net's total capacitance and summed resistance from the SPEF that
# the flow's extraction wrote for it. Least squares then give the
# capacitance per micron of each routing layer, and the resistance per
# micron of each layer and per via of each cut. Prints them as Tcl for the
# top's estimates, in the kit's units (kohm and fF per micron), with the
# signal wire estimate as the length-weighted mean over the fitted nets.
import collections
import os
import sys

import numpy as np
import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["M1", "M2", "M3", "M4", "M5", "M6"]
MIN_LENGTH = 5.0  # um; shorter nets are mostly pin access


def routed_lengths(block):
    dbu = block.getDbUnitsPerMicron()
    decoder_class = odb.dbWireDecoder
    result = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        decoder = decoder_class()
        decoder.begin(net.getWire())
        lengths = collections.Counter()
        vias = collections.Counter()
        layer = None
        previous = None
        while True:
            op = decoder.next()
            if op == decoder_class.END_DECODE:
                break
            if op in (decoder_class.PATH, decoder_class.JUNCTION, decoder_class.SHORT, decoder_class.VWIRE):
                layer = decoder.getLayer().getName()
                previous = None
            elif op in (decoder_class.VIA, decoder_class.TECH_VIA):
                via = decoder.getTechVia() if op == decoder_class.TECH_VIA else decoder.getVia()
                vias[via.getBottomLayer().getName()] += 1
                layer = decoder.getLayer().getName()
            elif op in (decoder_class.POINT, decoder_class.POINT_EXT):
                point = decoder.getPoint()
                if previous is not None:
                    lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                previous = (point[0], point[1])
        result[net.getName().replace("\\", "")] = (lengths, vias)
    return result


def spef_nets(path):
    names = {}
    capacitance = {}
    resistance = {}
    units = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                fields = line.split()
                units[fields[0]] = (float(fields[1]), fields[2])
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance[current] = float(fields[2])
                resistance[current] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    resistance[current] += float(fields[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        sys.exit(f"layer_rc_fit: unexpected SPEF units {units}")
    return capacitance, resistance


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["ODB"])
    block = database.getChip().getBlock()
    wires = routed_lengths(block)
    capacitance, resistance = spef_nets(os.environ["SPEF"])

    rows_c, rows_r, cap, res = [], [], [], []
    for name, (lengths, vias) in wires.items():
        if name not in capacitance or sum(lengths.values()) < MIN_LENGTH:
            continue
        rows_c.append([lengths.get(layer, 0.0) for layer in LAYERS])
        rows_r.append([lengths.get(layer, 0.0) for layer in LAYERS] + [vias.get(cut, 0) for cut in CUTS])
        cap.append(capacitance[name] * 1e3)      # pF to fF
        res.append(resistance[name] * 1e-3)      # ohm to kohm
    if len(cap) < 1000:
        sys.exit(f"layer_rc_fit: only {len(cap)} nets matched between database and SPEF")
    rows_c = np.array(rows_c)
    rows_r = np.array(rows_r)
    c_fit = np.linalg.lstsq(rows_c, np.array(cap), rcond=None)[0]
    r_fit = np.linalg.lstsq(rows_r, np.array(res), rcond=None)[0]
    if (c_fit <= 0).any() or (r_fit[: len(LAYERS)] <= 0).any():
        sys.exit(f"layer_rc_fit: non-positive fit {c_fit} {r_fit}")
    residual = np.median(np.abs(rows_c @ c_fit - cap) / np.array(cap))
    weights = rows_c.sum(axis=0) / rows_c.sum()

    print("# Generated by scripts/layer_rc_fit.py; do not edit.")
    print(f"# Source: {os.environ.get('SOURCE', os.environ['SPEF'])}")
    print(f"# {len(cap)} nets of at least {MIN_LENGTH:g} um; median capacitance error {residual:.1%}")
    for layer, c_value, r_value in zip(LAYERS, c_fit, r_fit):
        print(f"set_layer_rc -layer {layer} -resistance {r_value:.5e} -capacitance {c_value:.5e}")
    for cut, r_value in zip(CUTS, r_fit[len(LAYERS):]):
        if r_value > 0:
            via = "V" + cut[1:]
            print(f"set_layer_rc -via {via} -resistance {r_value:.4e}")
    print(f"set_wire_rc -signal -resistance {float(weights @ r_fit[: len(LAYERS)]):.5e} "
          f"-capacitance {float(weights @ c_fit):.5e}")
    print("set_wire_rc -clock -layer M5")


main()
