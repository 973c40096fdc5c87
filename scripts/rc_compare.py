#!/usr/bin/env python3
# Setup correlation tables

import csv
import os
import statistics
import sys


def progress(message):
    print(f"rc_compare: {message}", flush=True)


def read_table(path):
    with open(path) as channel:
        return list(csv.DictReader(channel, delimiter="\t"))


def read_paths(path):
    return {row["endpoint"]: row for row in read_table(path) if row["slack"]}


def number(text):
    return float(text) if text not in ("", None) else None


# Read the per-net totals of a SPEF
# Coupling capacitance counts in full on each of its two nets, as the timer sees it without coupling analysis.
def read_spef(path, wanted):
    names = {}
    totals = {}
    net = None
    section = None
    c_scale = 1000.0
    r_scale = 1.0
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                c_scale = float(line.split()[1]) * {"PF": 1000.0, "FF": 1.0}[line.split()[2]]
                continue
            if line.startswith("*R_UNIT"):
                r_scale = float(line.split()[1]) * {"OHM": 1.0, "KOHM": 1000.0}[line.split()[2]]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip():
                    index, name = line.split(None, 1)
                    names[index] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                net = name if name in wanted else None
                if net:
                    totals[net] = {"c_ground": 0.0, "c_coupling": 0.0, "r": 0.0, "resistors": 0}
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
            elif line.startswith("*"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    totals[net]["c_ground"] += float(fields[2]) * c_scale
                elif len(fields) == 4:
                    totals[net]["c_coupling"] += float(fields[3]) * c_scale
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net]["r"] += float(fields[3]) * r_scale
                    totals[net]["resistors"] += 1
    return totals


# Read per-layer lengths and via counts of report_wire_length
def read_wires(path):
    wires = {}
    with open(path) as channel:
        header = channel.readline().split()
        for line in channel:
            fields = line.replace(":", "").split()
            if len(fields) < len(header) - 1:
                continue
            row = dict(zip(header[1:], fields[1:]))
            wires[row["net"]] = {
                "length": float(row["total_wl"]),
                "vias": int(row["#vias"]),
                "layers": {f"M{i}": float(row[f"M{i}_wl"]) for i in range(1, 8)},
            }
    return wires


def stats(errors):
    if not errors:
        return "n/a"
    worst = max(errors, key=abs)
    return (f"mean {statistics.mean(errors):+.1f}, mean absolute {statistics.mean(abs(e) for e in errors):.1f}, "
            f"worst {worst:+.1f}, spread {statistics.pstdev(errors):.1f}")


def main():
    directory = sys.argv[1]
    reference = sys.argv[2] if len(sys.argv) > 2 else "extracted"
    estimate = sys.argv[3] if len(sys.argv) > 3 else "estimate"

    # Compare the paths of the reference's worst endpoints
    endpoints = open(os.path.join(directory, f"{reference}_endpoints.txt")).read().split()
    extracted = read_paths(os.path.join(directory, f"{reference}_paths.tsv"))
    labels = sorted(name[:-len("_paths.tsv")] for name in os.listdir(directory)
                    if name.startswith(estimate) and name.endswith("_paths.tsv"))
    progress(f"{len(endpoints)} endpoints, views {', '.join(labels)}")
    print(f"\nReference {reference}: slack {number(extracted[endpoints[0]]['slack']):.1f} to "
          f"{number(extracted[endpoints[-1]]['slack']):.1f} ps over {len(endpoints)} endpoints")
    for label in labels:
        view = read_paths(os.path.join(directory, f"{label}_paths.tsv"))
        shared = [e for e in endpoints if e in view]
        rows = {}
        for field in ("slack", "arrival", "launch_clock", "capture_clock", "wire", "cell"):
            rows[field] = [number(view[e][field]) - number(extracted[e][field]) for e in shared
                           if number(view[e][field]) is not None and number(extracted[e][field]) is not None]
        data_path = [number(view[e]["arrival"]) - number(view[e]["launch_clock"])
                     - number(extracted[e]["arrival"]) + number(extracted[e]["launch_clock"]) for e in shared]
        own = os.path.join(directory, f"{label}_endpoints.txt")
        overlap = ""
        if os.path.exists(own):
            overlap = f", {len(set(open(own).read().split()) & set(endpoints))} of its own worst shared"
        print(f"\n{label} ({len(shared)} endpoints{overlap})")
        print(f"  slack error         {stats(rows['slack'])}")
        print(f"  data path delay     {stats(data_path)}")
        print(f"  wire delay          {stats(rows['wire'])}")
        print(f"  cell delay          {stats(rows['cell'])}")
        print(f"  launch clock        {stats(rows['launch_clock'])}")
        print(f"  capture clock       {stats(rows['capture_clock'])}")

    # Compare the clock arrival at every register
    clock_reference = os.path.join(directory, f"{reference}_clock_pins.tsv")
    clock_estimate = os.path.join(directory, f"{estimate}_clock_pins.tsv")
    if os.path.exists(clock_reference) and os.path.exists(clock_estimate):
        reference_arrival = {row["pin"]: float(row["arrival"]) for row in read_table(clock_reference)}
        estimate_arrival = {row["pin"]: float(row["arrival"]) for row in read_table(clock_estimate)}
        errors = [estimate_arrival[p] - reference_arrival[p] for p in reference_arrival if p in estimate_arrival]
        print(f"\nRegister clock pins ({len(errors)}): arrival error {stats(errors)}")

    # Compare the nets of those paths by the layer that carries most of their routed wire
    nets = {}
    for line in open(os.path.join(directory, f"{reference}_nets.txt")):
        name, kind = line.rstrip("\n").split("\t")
        nets[name] = kind
    routed = read_wires(os.path.join(directory, f"{reference}_wires.csv"))
    global_routes = read_wires(os.path.join(directory, f"{estimate}_wires.csv"))
    progress(f"reading parasitics of {len(nets)} nets")
    spef_reference = read_spef(os.environ.get("SPEF", os.path.join(directory, f"{reference}.spef")), nets)
    spef_estimate = read_spef(os.path.join(directory, f"{estimate}.spef"), nets)
    groups = {}
    net_rows = []
    for name, kind in nets.items():
        if name not in spef_reference or name not in spef_estimate or name not in routed or name not in global_routes:
            continue
        layers = routed[name]["layers"]
        layer = max(layers, key=layers.get)
        key = (kind, layer)
        group = groups.setdefault(key, {"nets": 0, "routed": 0.0, "global": 0.0, "vias": 0, "global_vias": 0,
                                        "c_ext": 0.0, "c_est": 0.0, "cc_ext": 0.0, "r_ext": 0.0, "r_est": 0.0})
        reference_net = spef_reference[name]
        estimate_net = spef_estimate[name]
        group["nets"] += 1
        group["routed"] += routed[name]["length"]
        group["vias"] += routed[name]["vias"]
        group["global"] += global_routes[name]["length"]
        group["global_vias"] += global_routes[name]["vias"]
        group["c_ext"] += reference_net["c_ground"] + reference_net["c_coupling"]
        group["cc_ext"] += reference_net["c_coupling"]
        group["c_est"] += estimate_net["c_ground"] + estimate_net["c_coupling"]
        group["r_ext"] += reference_net["r"]
        group["r_est"] += estimate_net["r"]
        net_rows.append((routed[name]["length"], name, kind, layer, routed[name]["vias"],
                         global_routes[name]["length"], global_routes[name]["vias"],
                         reference_net["c_ground"] + reference_net["c_coupling"],
                         estimate_net["c_ground"] + estimate_net["c_coupling"], reference_net["r"], estimate_net["r"]))
    print("\nNets of the worst paths by their main routed layer")
    print(f"{'kind':6} {'layer':5} {'nets':>5} {'routed um':>10} {'global um':>10} {'vias':>6} {'g vias':>6} "
          f"{'C ext fF':>9} {'C est fF':>9} {'C ratio':>7} {'coupling':>8} {'R ext':>9} {'R est':>9} {'R ratio':>7}")
    for (kind, layer), group in sorted(groups.items()):
        print(f"{kind:6} {layer:5} {group['nets']:5d} {group['routed']:10.1f} {group['global']:10.1f} "
              f"{group['vias']:6d} {group['global_vias']:6d} {group['c_ext']:9.1f} {group['c_est']:9.1f} "
              f"{group['c_ext'] / max(group['c_est'], 1e-9):7.3f} {group['cc_ext'] / max(group['c_ext'], 1e-9):8.2f} "
              f"{group['r_ext']:9.0f} {group['r_est']:9.0f} {group['r_ext'] / max(group['r_est'], 1e-9):7.3f}")
    for kind in ("data", "clock"):
        total = {key: sum(group[key] for (k, _), group in groups.items() if k == kind)
                 for key in ("nets", "routed", "global", "vias", "global_vias", "c_ext", "c_est", "r_ext", "r_est")}
        print(f"{kind:6} all   {total['nets']:5d} {total['routed']:10.1f} {total['global']:10.1f} "
              f"{total['vias']:6d} {total['global_vias']:6d} {total['c_ext']:9.1f} {total['c_est']:9.1f} "
              f"{total['c_ext'] / max(total['c_est'], 1e-9):7.3f} {'':8} {total['r_ext']:9.0f} {total['r_est']:9.0f} "
              f"{total['r_ext'] / max(total['r_est'], 1e-9):7.3f}")

    # Sum the wire delay of each net over the paths that both views time through the same pins
    steps = {}
    for view_label in (reference, estimate):
        for row in read_table(os.path.join(directory, f"{view_label}_points.tsv")):
            steps.setdefault(view_label, {}).setdefault(row["endpoint"], []).append(row)
    delays = {}
    for endpoint in endpoints:
        reference_steps = steps[reference].get(endpoint, [])
        estimate_steps = steps[estimate].get(endpoint, [])
        if [row["pin"] for row in reference_steps] != [row["pin"] for row in estimate_steps]:
            continue
        for reference_row, estimate_row in zip(reference_steps, estimate_steps):
            if reference_row["kind"] != "wire":
                continue
            entry = delays.setdefault(reference_row["net"], [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += float(reference_row["increment"])
            entry[2] += float(estimate_row["increment"])
    print("\nNets with the largest wire delay error, summed over paths with the same pins in both views")
    print(f"{'net':30} {'paths':>5} {'extracted ps':>12} {'estimate ps':>11} {'error ps':>8}")
    for name, (paths, reference_delay, estimate_delay) in sorted(delays.items(),
                                                                 key=lambda item: item[1][2] - item[1][1])[:15]:
        print(f"{name[:30]:30} {paths:5d} {reference_delay / paths:12.2f} {estimate_delay / paths:11.2f} "
              f"{(estimate_delay - reference_delay) / paths:8.2f}")

    print("\nLongest nets of the worst paths")
    print(f"{'net':48} {'kind':5} {'layer':5} {'routed':>7} {'vias':>5} {'global':>7} {'g vias':>6} "
          f"{'C ext':>6} {'C est':>6} {'R ext':>7} {'R est':>7}")
    for row in sorted(net_rows, reverse=True)[:25]:
        length, name, kind, layer, vias, global_length, global_vias, c_ext, c_est, r_ext, r_est = row
        print(f"{name[:48]:48} {kind:5} {layer:5} {length:7.1f} {vias:5d} {global_length:7.1f} {global_vias:6d} "
              f"{c_ext:6.1f} {c_est:6.1f} {r_ext:7.0f} {r_est:7.0f}")
    progress("done")


if __name__ == "__main__":
    main()
