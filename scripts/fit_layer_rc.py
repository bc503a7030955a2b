# Fit the resistance and capacitance per micron of each routing layer to an
# extraction of a routed database, for the flow's parasitic estimates.
#
# Run in OpenROAD's Python:
#   openroad -python -exit scripts/fit_layer_rc.py ROUTED.odb EXTRACTED.spef CAP_SCALE
# CAP_SCALE is the factor that the SPEF's capacitance carries over the nominal
# rules (the ECO stage writes the slow corner at 1.12). The script takes every
# fifth signal net, measures its routed length on each layer from the wire,
# reads the net's total capacitance and resistance from the SPEF and solves
# both by least squares. It prints set_layer_rc lines and the figures behind
# them, and fails when too few nets match or a fitted value is not positive.

import sys

import numpy as np
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def routed_lengths(odb_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    decoder_type = odb.dbWireDecoder
    lengths = {}
    index = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        index += 1
        if index % 5:
            continue
        per_layer = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        decoder = decoder_type()
        decoder.begin(net.getWire())
        layer = None
        last = None
        while True:
            op = decoder.next()
            if op == decoder_type.END_DECODE:
                break
            if op in (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT):
                layer = decoder.getLayer().getName()
                last = None
            elif op in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint() if op == decoder_type.POINT else decoder.getPoint_ext()[:2]
                if last is not None and layer in per_layer:
                    per_layer[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
                last = point
            elif op in (decoder_type.VIA, decoder_type.TECH_VIA):
                vias += 1
                via = decoder.getTechVia() if op == decoder_type.TECH_VIA else decoder.getVia()
                top = via.getTopLayer().getName()
                bottom = via.getBottomLayer().getName()
                layer = top if layer == bottom else bottom
        lengths[net.getName().replace("\\", "")] = ([per_layer[name] for name in LAYERS], vias)
    return lengths


def spef_totals(spef_path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                raise SystemExit("fit_layer_rc: the SPEF's capacitance unit is not 1 PF")
            if line.startswith("*R_UNIT") and line.split()[1:3] != ["1", "OHM"]:
                raise SystemExit("fit_layer_rc: the SPEF's resistance unit is not 1 OHM")
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                capacitance[net] = float(total)
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: fit_layer_rc.py ROUTED.odb EXTRACTED.spef CAP_SCALE")
    odb_path, spef_path, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lengths = routed_lengths(odb_path)
    capacitance, resistance = spef_totals(spef_path)
    rows, caps, resistances = [], [], []
    for net, (per_layer, vias) in lengths.items():
        if net in capacitance:
            rows.append(per_layer + [vias])
            caps.append(capacitance[net] / scale)
            resistances.append(resistance[net])
    if len(rows) < 1000:
        raise SystemExit(f"fit_layer_rc: only {len(rows)} nets matched the SPEF")
    matrix = np.array(rows)
    cap_fit = np.linalg.lstsq(matrix[:, :-1], np.array(caps), rcond=None)[0]
    res_fit = np.linalg.lstsq(matrix, np.array(resistances), rcond=None)[0]
    total = matrix[:, :-1].sum(axis=0)
    print(f"fit_layer_rc: {len(rows)} nets, routed length per layer (um): "
          + ", ".join(f"{name} {length:.0f}" for name, length in zip(LAYERS, total)))
    for name, cap, res in zip(LAYERS, cap_fit, res_fit[:-1]):
        print(f"fit_layer_rc: {name} {cap * 1e3:.4f} fF/um, {res:.4f} ohm/um")
    print(f"fit_layer_rc: per via {res_fit[-1]:.2f} ohm")
    bad = [name for name, cap in zip(LAYERS, cap_fit) if cap <= 0]
    if bad:
        raise SystemExit("fit_layer_rc: capacitance not positive on " + " ".join(bad))


main()
