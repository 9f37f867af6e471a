#!/usr/bin/env python3
import argparse
import csv
import os
import sys

# Units by instance prefix, longest first
UNITS = [
    ("u_fft.u_twiddle", "FFT twiddle multiplier"),
    ("u_fft.u_stage", "FFT butterfly"),
    ("u_fft.u_delay", "FFT delay line"),
    ("u_fft", "FFT"),
    ("u_basis.fifth", "basis generator, fifth-order term"),
    ("u_basis", "basis generator"),
    ("u_capture", "capture"),
    ("u_binsel", "bin select"),
    ("u_store", "spectra store"),
    ("u_weights", "weight table"),
    ("u_lane", "Gram lane"),
    ("u_sums", "Gram sums"),
    ("u_seq", "sequencer"),
    ("u_csr", "register file"),
    ("u_bridge", "register bridge"),
    ("u_ahb", "AHB-Lite slave"),
    ("u_reset", "core reset"),
]


def unit_of(pin):
    for prefix, unit in UNITS:
        if pin.startswith(prefix + ".") or pin.startswith(prefix):
            return unit
    if "/" not in pin and "." not in pin:
        return "port"
    return "other"


def register(pin):
    return pin.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "")


def endpoints(path, kind):
    if not os.path.exists(path):
        sys.exit(f"{path}: missing")
    rows = []
    with open(path) as facts:
        for fields in csv.reader(facts, delimiter="\t", quoting=csv.QUOTE_NONE):
            if fields[0] == "slack" and fields[1] == kind:
                if len(fields) < 7:
                    sys.exit(f"{path}: short slack line {fields}")
                rows.append((float(fields[4]), fields[2], fields[5], fields[6]))
    if not rows:
        sys.exit(f"{path}: no {kind} slack lines")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--count", type=int, default=10)  # endpoints per table
    args = parser.parse_args()

    timing = os.path.join(args.run, "timing")  # the run's timing facts
    setup = [(slack, check, end, start, "func")
             for slack, check, end, start in endpoints(os.path.join(timing, "func", "SS", "sta.tsv"), "max")]
    hold = [(slack, check, end, start, mode) for mode in ("func", "shift")
            for slack, check, end, start in endpoints(os.path.join(timing, mode, "FF", "sta.tsv"), "min")]

    for title, rows in (("setup, SS, func", setup), ("hold, FF, func and shift", hold)):
        # One line an endpoint: its worst check over the modes
        worst = {}
        for row in sorted(rows):
            worst.setdefault(row[2], row)
        print(f"{title}")
        print(f"{'slack ps':>8}  {'mode':5}  {'unit':34}  endpoint  <-  startpoint")
        for slack, check, end, start, mode in sorted(worst.values())[:args.count]:
            modes = "both" if title.startswith("hold") and sum(1 for r in rows if r[2] == end and r[0] == slack) > 1 else mode
            print(f"{slack * 1000:8.1f}  {modes:5}  {unit_of(end):34}  {register(end)}  <-  {register(start)}")
        print()


if __name__ == "__main__":
    main()
