#!/usr/bin/env python3
"""Fit wire capacitance per micron on each routing layer, estimated and extracted.

Reads two dumps of scripts/layer_rc_dump.tcl (estimate first, extracted second), fits each net's wire
capacitance as a constant plus the net's global routing guide length on each layer, and prints both fits
and their ratio. flow/top/layer_rc.tcl takes its values from this table. Fails on a missing or unparsed
file, or on too few nets to fit.
"""
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 2 or len(fields) % 2:
                sys.exit(f"layer_rc_fit: {path}:{number}: cannot parse {line.strip()!r}")
            lengths = dict(zip(fields[2::2], map(float, fields[3::2])))
            nets[fields[0]] = (float(fields[1]) * 1e15, lengths)
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layer_rc_fit.py ESTIMATE_DUMP EXTRACTED_DUMP")
    estimate, extracted = read(sys.argv[1]), read(sys.argv[2])
    names = sorted(set(estimate) & set(extracted))
    if len(names) < 100:
        sys.exit(f"layer_rc_fit: only {len(names)} nets in both dumps")
    features = np.array([[1.0] + [estimate[n][1].get(layer, 0.0) for layer in LAYERS] for n in names])
    fits = {}
    for label, dump in (("estimate", estimate), ("extracted", extracted)):
        values = np.array([dump[n][0] for n in names])
        fits[label] = np.linalg.lstsq(features, values, rcond=None)[0]
    print(f"{len(names)} nets; wire capacitance in fF/um")
    print(f"{'layer':8} {'estimate':>9} {'extracted':>9} {'ratio':>6}")
    for index, layer in enumerate(LAYERS, 1):
        est, ext = fits["estimate"][index], fits["extracted"][index]
        print(f"{layer:8} {est:9.4f} {ext:9.4f} {ext / est:6.2f}")
    long_nets = [n for n in names if extracted[n][0] > 30.0]
    if long_nets:
        ratio = sum(extracted[n][0] for n in long_nets) / sum(estimate[n][0] for n in long_nets)
        print(f"nets over 30 fF extracted: {len(long_nets)}, extracted over estimated {ratio:.2f}")


if __name__ == "__main__":
    main()
