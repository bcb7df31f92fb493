#!/usr/bin/env python3
# usage: spef_net_rc.py FILE.spef PIN_CAP_FF NET [NET ...]
# PIN_CAP_FF is added at every load for the Elmore delay, since a SPEF without pin capacitance
# leaves it to the timer

import heapq
import sys


def units(header):
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    c_unit = header.get("*C_UNIT", "1 PF").split()
    r_unit = header.get("*R_UNIT", "1 OHM").split()
    return float(c_unit[0]) * scale[c_unit[1]], float(r_unit[0]) * scale[r_unit[1]]


def read(path, wanted):
    header = {}
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                header[key] = " ".join(words[1:])
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                section = None
                name = names.get(words[1], words[1]).replace("\\", "")
                current = None
                if name in wanted:
                    current = {"total": float(words[2]), "conn": [], "ground": {}, "coupling": 0.0,
                               "res": []}
                    nets[name] = current
            elif current is None:
                continue
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                current = None
            elif section == "*CONN" and key in ("*P", "*I"):
                current["conn"].append((words[1], words[2]))
            elif section == "*CAP":
                node, value = words[1], float(words[-1])
                if len(words) == 4:
                    current["coupling"] += value
                current["ground"][node] = current["ground"].get(node, 0.0) + value
            elif section == "*RES":
                current["res"].append((words[1], words[2], float(words[3])))
    return units(header), names, nets


def expand(node, names):
    head, _, tail = node.partition(":")
    name = names.get(head, head).replace("\\", "")
    return f"{name}:{tail}" if tail else name


def analyse(net, c_scale, r_scale, names, pin_cap):
    graph = {}
    for a, b, r in net["res"]:
        graph.setdefault(a, []).append((b, r * r_scale))
        graph.setdefault(b, []).append((a, r * r_scale))
    drivers = [node for node, direction in net["conn"] if direction == "O"]
    loads = [node for node, direction in net["conn"] if direction == "I"]
    if len(drivers) != 1:
        return None
    source = drivers[0]

    # shortest resistive path from the driver gives the tree of a net without loops
    distance = {source: 0.0}
    parent = {source: None}
    queue = [(0.0, source)]
    while queue:
        d, node = heapq.heappop(queue)
        if d > distance[node]:
            continue
        for other, r in graph.get(node, []):
            if other not in distance or d + r < distance[other]:
                distance[other] = d + r
                parent[other] = (node, r)
                heapq.heappush(queue, (d + r, other))

    downstream = {node: net["ground"].get(node, 0.0) * c_scale for node in distance}
    for load in loads:
        if load in downstream:
            downstream[load] += pin_cap
    for node in sorted(distance, key=distance.get, reverse=True):
        if parent[node]:
            downstream[parent[node][0]] += downstream[node]
    elmore = {source: 0.0}
    for node in sorted(distance, key=distance.get):
        if parent[node]:
            up, r = parent[node]
            elmore[node] = elmore[up] + r * downstream[node]

    reached = [load for load in loads if load in distance]
    far = max(reached, key=lambda load: distance[load]) if reached else None
    slow = max(reached, key=lambda load: elmore[load]) if reached else None
    return {
        "total_ff": net["total"] * c_scale,
        "coupling_ff": net["coupling"] * c_scale,
        "res_ohm": sum(r for _, _, r in net["res"]) * r_scale,
        "loads": len(loads),
        "unreached": len(loads) - len(reached),
        "far_load": expand(far, names) if far else "-",
        "far_ohm": distance[far] if far else 0.0,
        "slow_load": expand(slow, names) if slow else "-",
        "elmore_ps": elmore[slow] * 1e-3 if slow else 0.0,
    }


def main():
    path, pin_cap, wanted = sys.argv[1], float(sys.argv[2]), set(sys.argv[3:])
    (c_scale, r_scale), names, nets = read(path, wanted)
    for name in sys.argv[3:]:
        if name not in nets:
            print(f"{name}: not in {path}")
            continue
        figures = analyse(nets[name], c_scale, r_scale, names, pin_cap)
        if figures is None:
            print(f"{name}: no single driver")
            continue
        print(f"{name}: C {figures['total_ff']:.2f} fF (coupling {figures['coupling_ff']:.2f}), "
              f"R {figures['res_ohm']:.0f} ohm, {figures['loads']} loads "
              f"({figures['unreached']} unreached), "
              f"to {figures['far_load']} {figures['far_ohm']:.0f} ohm, "
              f"Elmore {figures['elmore_ps']:.1f} ps to {figures['slow_load']}")


if __name__ == "__main__":
    main()
