#!/usr/bin/env python3
# ============================================================================
# counter_patch.py
# Functional patch of the counter revision on release 1.3
# ============================================================================
"""Writes the counter revision's patch of release 1.3's routed layout as a
script of database edits. The fan-in cones of the changed registers are
copied from the synthesized changed RTL, the new registers become scan
flip-flops, the cones that lose every load are swept, and the new clock,
reset and scan-enable pins get leaf buffers of their own. New cells take
only sites whose Metal1 and Metal2 are clear of the wiring that stays, and
the new flip-flops join the scan chains of their clocks."""

import argparse
import collections
import math
import re
import sys

from eco_layout import FILL_PATTERN, Layout, read_sizes

OUTPUT_PINS = {"Q", "Y", "X", "GCLK", "L_HI", "L_LO"}
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
KEEP_PATTERN = re.compile(r"^(spare_|TAP_|FILLER_|PHY_|ANTENNA_)")
FANOUT = 8


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", text, re.M):
            direction, width, name = match.groups()
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                if net.strip():
                    pins[pin] = net.strip().lstrip("\\")
            self.cells[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("PIN", port))

    def sequential(self, name):
        master = self.cells[name][0]
        return "df" in master or "lgcp" in master or master.startswith("RM_")


def is_buffer(master):
    return re.match(r"sg13g2_buf_\d+$", master) is not None


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, synth, start, layout, sizes, changed_patterns):
        self.synth = synth
        self.start = start
        self.layout = layout
        self.sizes = sizes
        self.changed_patterns = changed_patterns
        self.new_cells = collections.OrderedDict()   # name -> master
        self.connections = collections.OrderedDict()  # (inst, pin) -> net
        self.net_map = {}
        self.counter = collections.Counter()
        self.removed = []
        self.kinds = {}
        self.place = {}
        self.notes = []

    def fresh(self, kind):
        self.counter[kind] += 1
        return f"counter_{kind}_{self.counter[kind]}"

    def start_net(self, inst, pin):
        return self.start.cells[inst][1].get(pin)

    # Nets of the start's netlist after the edits so far
    def net_of(self, inst, pin):
        if (inst, pin) in self.connections:
            return self.connections[(inst, pin)]
        if inst in self.new_cells:
            return None
        return self.start_net(inst, pin)

    # ------------------------------------------------------------------------
    # Registers of the change
    # ------------------------------------------------------------------------
    def changed_elements(self):
        found = []
        for name in self.synth.cells:
            if not self.synth.sequential(name):
                continue
            if any(pattern.match(name) for pattern in self.changed_patterns):
                found.append(name)
        unmatched = [p.pattern for p in self.changed_patterns if not any(p.match(n) for n in found)]
        if unmatched:
            raise SystemExit(f"counter_patch: no register matches {unmatched}")
        return found

    def map_leaf(self, net):
        """The start's net that carries a cone leaf of the synthesized netlist."""
        if net in self.net_map:
            return self.net_map[net]
        driver, pin = self.synth.driver[net]
        if driver == "PIN":
            port_net = self.layout.pins[net][0]
            loads = [(i, p) for i, p in self.start_loads(port_net)]
            if len(loads) == 1 and is_buffer(self.start.cells[loads[0][0]][0]):
                mapped = self.start_net(loads[0][0], "X")
            else:
                mapped = port_net
        elif driver in self.start.cells and driver not in self.new_cells:
            mapped = self.start_net(driver, pin)
            if mapped is None:
                raise SystemExit(f"counter_patch: {driver} has no {pin} net in the start")
        elif driver in self.new_cells:
            mapped = self.fresh("net")
        else:
            raise SystemExit(f"counter_patch: {driver} of the synthesized netlist is not in the start")
        self.net_map[net] = mapped
        return mapped

    def start_loads(self, net):
        return self.start.loads.get(net, [])

    def copy_cones(self, elements):
        """Copies the combinational fan-in of each element's data or enable
        pin; new registers are created first so that their outputs exist."""
        for name in elements:
            master, pins = self.synth.cells[name]
            if name in self.start.cells:
                continue
            twin = SCAN_TWIN.get(master, master)
            self.new_cells[name] = twin
            self.kinds[name] = "register" if "df" in master else "clock_gate"
            out_pin = "Q" if "df" in master else "GCLK"
            self.net_map[pins[out_pin]] = self.fresh("net")
            self.connections[(name, out_pin)] = self.net_map[pins[out_pin]]
        copied = {}
        constants = collections.defaultdict(list)
        stack = []
        for name in elements:
            pins = self.synth.cells[name][1]
            data_pin = "D" if "D" in pins else "GATE"
            stack.append(pins[data_pin])
            self.pending = getattr(self, "pending", [])
            self.pending.append((name, data_pin, pins[data_pin]))
        while stack:
            net = stack.pop()
            if net in self.net_map or net in copied:
                continue
            driver, pin = self.synth.driver.get(net, (None, None))
            if driver is None:
                raise SystemExit(f"counter_patch: {net} has no driver in the synthesized netlist")
            if driver == "PIN" or self.synth.sequential(driver):
                self.map_leaf(net)
                continue
            master, pins = self.synth.cells[driver]
            if master.startswith("sg13g2_tie"):
                constants[master].append(net)
                copied[net] = None
                continue
            cell = self.fresh("cell")
            self.new_cells[cell] = master
            self.kinds[cell] = "gate"
            copied[net] = cell
            self.net_map[net] = self.fresh("net")
            self.connections[(cell, pin)] = self.net_map[net]
            for input_pin, input_net in pins.items():
                if input_pin in OUTPUT_PINS:
                    continue
                stack.append(input_net)
                self.pending.append((cell, input_pin, input_net))
        # Constants get a tie cell for each eight loads
        for master, nets in constants.items():
            for net in nets:
                self.net_map[net] = ("constant", master)
        ties = collections.defaultdict(lambda: [None, 0])
        for inst, pin, net in self.pending:
            mapped = self.map_leaf(net) if net not in self.net_map else self.net_map[net]
            if isinstance(mapped, tuple):
                slot = ties[mapped[1]]
                if slot[0] is None or slot[1] == FANOUT:
                    tie = self.fresh("tie")
                    self.new_cells[tie] = mapped[1]
                    self.kinds[tie] = "tie"
                    slot[0] = self.fresh("net")
                    slot[1] = 0
                    self.connections[(tie, "L_HI" if mapped[1].endswith("hi") else "L_LO")] = slot[0]
                slot[1] += 1
                mapped = slot[0]
            self.connections[(inst, pin)] = mapped

    # ------------------------------------------------------------------------
    # Sweep
    # ------------------------------------------------------------------------
    def sweep(self):
        """Removes start cells whose outputs no longer reach a load."""
        loads = collections.defaultdict(set)
        drivers = collections.defaultdict(set)
        pins_of = collections.defaultdict(dict)
        for name, (master, pins) in self.start.cells.items():
            for pin, net in pins.items():
                pins_of[name][pin] = net
        for name in self.new_cells:
            pins_of[name] = {}
        lost = set()
        for (inst, pin), net in self.connections.items():
            old = pins_of[inst].get(pin)
            if old is not None and old != net:
                lost.add(old)
            if net is not None:
                pins_of[inst][pin] = net
        masters = {name: cell[0] for name, cell in self.start.cells.items()}
        masters.update(self.new_cells)
        for name, pins in pins_of.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers[net].add(name)
                else:
                    loads[net].add((name, pin))
        ports = {net for net, x, y in self.layout.pins.values()}
        removed = set()
        queue = [name for net in lost for name in drivers[net]]
        while queue:
            name = queue.pop()
            if name in removed or name in self.new_cells:
                continue
            master = masters[name]
            if KEEP_PATTERN.match(name) or FILL_PATTERN.match(master) or "antenna" in master \
                    or "df" in master or "lgcp" in master or master.startswith("RM_"):
                continue
            outputs = [net for pin, net in pins_of[name].items() if pin in OUTPUT_PINS]
            if not outputs or any(loads[net] or net in ports for net in outputs):
                continue
            removed.add(name)
            for pin, net in pins_of[name].items():
                if pin in OUTPUT_PINS:
                    continue
                loads[net].discard((name, pin))
                if not loads[net]:
                    queue.extend(drivers[net])
        self.removed = sorted(removed)
        self.pins_after = {n: p for n, p in pins_of.items() if n not in removed}

    # ------------------------------------------------------------------------
    # Placement
    # ------------------------------------------------------------------------
    def centre(self, name):
        if name in self.place:
            x, y, orient = self.place[name]
            width, height = self.sizes[self.new_cells[name]]
            return x + width / 2, y + height / 2
        master, x, y, orient, status = self.layout.cells[name]
        width, height = self.sizes[master]
        return x + width / 2, y + height / 2

    def driver_point(self, net):
        driver = self.start.driver.get(net)
        if driver is None:
            return (1e12, 1e12)
        if driver[0] == "PIN":
            name, x, y = self.layout.pins[driver[1]]
            return (x, y)
        return self.centre(driver[0])

    def net_members(self):
        members = collections.defaultdict(list)
        for name, pins in self.pins_after.items():
            for pin, net in pins.items():
                members[net].append(name)
        return members

    def targets(self, cells, members, skip_nets):
        """Mean of the connected cells, new cells moved towards their
        neighbours in a few rounds."""
        position = {}
        fixed = {}
        for name in cells:
            points = []
            for pin, net in self.pins_after[name].items():
                if net in skip_nets:
                    continue
                for other in members[net]:
                    if other != name and (other not in self.new_cells or other in self.place):
                        points.append(self.centre(other))
            fixed[name] = points
        everything = [p for points in fixed.values() for p in points]
        middle = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
        for name in cells:
            position[name] = middle if not fixed[name] else (
                sum(p[0] for p in fixed[name]) / len(fixed[name]), sum(p[1] for p in fixed[name]) / len(fixed[name]))
        for _ in range(20):
            updated = {}
            for name in cells:
                points = list(fixed[name])
                for pin, net in self.pins_after[name].items():
                    if net in skip_nets:
                        continue
                    for other in members[net]:
                        if other != name and other in position:
                            points.append(position[other])
                if points:
                    updated[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                else:
                    updated[name] = position[name]
            position = updated
        return position

    def legalize(self, cells, position, free, orient):
        """Each cell to the nearest run of clear free sites, largest first.
        free holds, for each row, sorted runs as [start, end) in nm."""
        step = self.layout.site_width
        row_height = self.sizes["_row_height"]
        row_ys = sorted(free)
        # Largest first, and the core domain's cells ahead of the ring's,
        # whose paths have six times the clock period
        order = sorted(cells, key=lambda n: (-self.sizes[self.new_cells[n]][0], "u_ring_domain" in n))
        for name in order:
            width = math.ceil(self.sizes[self.new_cells[name]][0] / step) * step
            tx, ty = position[name]
            tx = round((tx - width / 2) / step) * step
            ty -= row_height / 2
            best = None
            for row_y in sorted(row_ys, key=lambda y: abs(y - ty)):
                dy = abs(row_y - ty)
                if best is not None and dy >= best[0]:
                    break
                for start, end in free[row_y]:
                    if end - start < width:
                        continue
                    x = max(start, min(end - width, tx))
                    cost = dy + abs(x - tx)
                    if best is None or cost < best[0]:
                        best = (cost, row_y, x, start, end)
            if best is None:
                raise SystemExit(f"counter_patch: no clear sites for {name}")
            cost, row_y, x, start, end = best
            self.place[name] = (x, row_y, orient[row_y])
            runs = free[row_y]
            index = runs.index([start, end])
            pieces = [[start, x]] if x > start else []
            if x + width < end:
                pieces.append([x + width, end])
            runs[index:index + 1] = pieces

    # ------------------------------------------------------------------------
    # Clock, reset and scan-enable leaves
    # ------------------------------------------------------------------------
    def sink_candidates(self, synth_net, pin):
        """Start nets that feed pin on start cells whose synthesized pin is
        on synth_net, and the nets above them through buffers."""
        found = set()
        for inst, load_pin in self.synth.loads.get(synth_net, []):
            if load_pin != pin or inst not in self.start.cells:
                continue
            net = self.start_net(inst, pin)
            while net is not None and net not in found:
                found.add(net)
                driver = self.start.driver.get(net)
                if driver is None or driver[0] == "PIN" or not is_buffer(self.start.cells[driver[0]][0]):
                    break
                net = self.start_net(driver[0], "A")
        return found

    def leaves(self, groups, free, orient, members):
        """groups: list of (label, pin, sinks, candidate nets, leaf master,
        with branch). Adds leaf buffers of at most eight sinks each."""
        load_count = collections.Counter()
        for name, pins in self.pins_after.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    load_count[net] += 1
        report = []
        for label, pin, sinks, candidates, master, branch in groups:
            if not sinks:
                continue
            # Sinks in clusters of at most eight: the sink farthest from the
            # middle takes its nearest neighbours, and so on
            cx = sum(self.centre(n)[0] for n in sinks) / len(sinks)
            cy = sum(self.centre(n)[1] for n in sinks) / len(sinks)
            remaining = list(sinks)
            clusters = []
            size = math.ceil(len(sinks) / math.ceil(len(sinks) / FANOUT))
            while remaining:
                seed = max(remaining, key=lambda n: abs(self.centre(n)[0] - cx) + abs(self.centre(n)[1] - cy))
                sx, sy = self.centre(seed)
                remaining.sort(key=lambda n: abs(self.centre(n)[0] - sx) + abs(self.centre(n)[1] - sy))
                clusters.append(remaining[:size])
                remaining = remaining[size:]

            def distance(net):
                x, y = self.driver_point(net)
                return abs(x - cx) + abs(y - cy)

            usable = sorted((n for n in candidates if FANOUT - load_count[n] > 0), key=distance)
            if not usable:
                raise SystemExit(f"counter_patch: no net with a free load for {label}")
            parents = []
            branches = []
            if branch:
                count = math.ceil(len(clusters) / FANOUT)
                slots = [n for n in usable for _ in range(FANOUT - load_count[n])][:count]
                if len(slots) < count:
                    raise SystemExit(f"counter_patch: {label} finds {len(slots)} free loads for {count} branches")
                for index, source in enumerate(slots):
                    top = self.fresh("branch")
                    self.new_cells[top] = "sg13g2_buf_4"
                    self.kinds[top] = f"{label} branch"
                    self.connections[(top, "A")] = source
                    load_count[source] += 1
                    branch_net = self.fresh("net")
                    self.connections[(top, "X")] = branch_net
                    self.pins_after[top] = {"A": source, "X": branch_net}
                    share = len(clusters[index * FANOUT:(index + 1) * FANOUT])
                    parents.extend([branch_net] * share)
                    branches.append((top, index))
            else:
                for net in usable:
                    while FANOUT - load_count[net] > 0 and len(parents) < len(clusters):
                        parents.append(net)
                        load_count[net] += 1
                if len(parents) < len(clusters):
                    raise SystemExit(f"counter_patch: {label} finds {len(parents)} free loads for {len(clusters)} leaves")
            leaf_cells = []
            for cluster, parent in zip(clusters, parents):
                leaf = self.fresh("leaf")
                self.new_cells[leaf] = master
                self.kinds[leaf] = f"{label} leaf"
                leaf_net = self.fresh("net")
                self.connections[(leaf, "A")] = parent
                self.connections[(leaf, "X")] = leaf_net
                self.pins_after[leaf] = {"A": parent, "X": leaf_net}
                for sink in cluster:
                    self.connections[(sink, pin)] = leaf_net
                    self.pins_after[sink][pin] = leaf_net
                leaf_cells.append((leaf, cluster))
                report.append(f"{label:10s} {leaf:22s} {master:14s} parent {parent} sinks {len(cluster)}")
            # Leaves at their sinks' mean, the branch at its leaves' mean
            position = {}
            for leaf, cluster in leaf_cells:
                position[leaf] = (sum(self.centre(n)[0] for n in cluster) / len(cluster),
                                  sum(self.centre(n)[1] for n in cluster) / len(cluster))
            self.legalize([leaf for leaf, cluster in leaf_cells], position, free, orient)
            for top, index in branches:
                own = leaf_cells[index * FANOUT:(index + 1) * FANOUT]
                self.legalize([top], {top: (sum(self.centre(l)[0] for l, c in own) / len(own),
                                            sum(self.centre(l)[1] for l, c in own) / len(own))},
                              free, orient)
        return report

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------
    def stitch(self, chains, new_by_clock):
        """Shares each clock's new flip-flops among its chains, inserted at
        the link nearest to them."""
        report = []
        for clock, flops in new_by_clock.items():
            if not flops:
                continue
            own = [c for c in chains if c["clock"] == clock]
            flops = sorted(flops, key=lambda n: (self.centre(n)[1], self.centre(n)[0]))
            # Each new flip-flop goes to the shortest chain, so the lengths
            # end within one of each other where they started within one
            lengths = {c["index"]: len(c["flops"]) for c in own}
            shares = collections.Counter()
            for _ in flops:
                shortest = min(lengths, key=lambda i: (lengths[i], i))
                lengths[shortest] += 1
                shares[shortest] += 1
            own = [c for c in own if shares[c["index"]]]
            # Chains ordered by the height of the link nearest to the group
            cx = sum(self.centre(n)[0] for n in flops) / len(flops)
            cy = sum(self.centre(n)[1] for n in flops) / len(flops)
            picks = []
            for chain in own:
                best = None
                for index, flop in enumerate(chain["flops"]):
                    # A synchronizer's second stage keeps its first stage
                    # right ahead of it in the chain
                    if index and self.start_net(chain["flops"][index - 1], "Q") == self.start_net(flop, "D"):
                        continue
                    x, y = self.centre(flop)
                    cost = abs(x - cx) + abs(y - cy)
                    if best is None or cost < best[0]:
                        best = (cost, index, y)
                picks.append((best[2], chain, best[1]))
            picks.sort(key=lambda p: p[0])
            groups = []
            taken = 0
            for height, chain, index in picks:
                share = shares[chain["index"]]
                groups.append(flops[taken:taken + share])
                taken += share
            for (height, chain, index), group in zip(picks, groups):
                # The group in its own order from the link's side
                after = chain["flops"][index]
                ax, ay = self.centre(after)
                ordered = []
                remaining = list(group)
                px, py = ax, ay
                while remaining:
                    nearest = min(remaining, key=lambda n: abs(self.centre(n)[0] - px) + abs(self.centre(n)[1] - py))
                    remaining.remove(nearest)
                    ordered.append(nearest)
                    px, py = self.centre(nearest)
                ordered.reverse()
                link_net = self.pins_after[after]["SCD"]
                self.connections[(ordered[0], "SCD")] = link_net
                self.pins_after[ordered[0]]["SCD"] = link_net
                for first, second in zip(ordered, ordered[1:]):
                    net = self.pins_after[first]["Q"]
                    self.connections[(second, "SCD")] = net
                    self.pins_after[second]["SCD"] = net
                last_net = self.pins_after[ordered[-1]]["Q"]
                self.connections[(after, "SCD")] = last_net
                self.pins_after[after]["SCD"] = last_net
                chain["flops"][index:index] = ordered
                report.append(f"chain {chain['index']} ({clock}): {len(ordered)} new flip-flops ahead of {after}")
        return report


def read_chains(path):
    chains = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("chain "):
            _, index, clock, scan_in, scan_out, count = line.split()
            chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out, "flops": []})
        else:
            chains[-1]["flops"].append(line)
    return chains


def tcl_name(name):
    """A name as the database keeps names read from DEF: hierarchy dividers
    and bus brackets escaped."""
    return "{" + re.sub(r"(?<!\\)([/\[\]])", r"\\\1", name) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized changed RTL")
    parser.add_argument("--start-netlist", required=True, help="release 1.3's routed netlist")
    parser.add_argument("--start-def", required=True, help="release 1.3's routed DEF")
    parser.add_argument("--chains", required=True, help="release 1.3's scan chains")
    parser.add_argument("--registers", required=True, help="patterns of the changed registers")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--removed", required=True, help="removed cells, one a line")
    arguments = parser.parse_args()

    patterns = []
    for line in open(arguments.registers):
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(re.compile(line + r"$"))

    sizes = read_sizes(arguments.lef)
    synth = Netlist(arguments.synth)
    start = Netlist(arguments.start_netlist)
    layout = Layout(arguments.start_def)
    patch = Patch(synth, start, layout, sizes, patterns)

    # Netlist
    elements = patch.changed_elements()
    patch.copy_cones(elements)
    for name in elements:
        if name in start.cells:
            continue
        master, pins = synth.cells[name]
        for pin in ("CLK", "RESET_B"):
            if pin in pins:
                patch.connections.setdefault((name, pin), None)
    patch.sweep()
    for name in patch.new_cells:
        patch.pins_after.setdefault(name, {})
        for (inst, pin), net in patch.connections.items():
            if inst == name and net is not None:
                patch.pins_after[name][pin] = net

    # Placement of the cones and registers
    changed_nets = set()
    for (inst, pin), net in patch.connections.items():
        if net is not None:
            changed_nets.add(net)
            old = start.cells.get(inst, (None, {}))[1].get(pin)
            if old:
                changed_nets.add(old)
    for name in patch.removed:
        changed_nets.update(start.cells[name][1].values())
    sites = layout.free_sites(sizes, set(patch.removed), changed_nets)
    free = {}
    for row_y, row_sites in sites.items():
        runs = []
        for site in row_sites:
            if runs and runs[-1][1] == site:
                runs[-1][1] = site + layout.site_width
            else:
                runs.append([site, site + layout.site_width])
        free[row_y] = runs
    orient = layout.row_orient()
    members = patch.net_members()
    clock_like = set()
    for (inst, pin), net in patch.connections.items():
        if pin in ("CLK", "RESET_B", "SCE", "SCD") and net:
            clock_like.add(net)
    # Registers first, each as near the middle of its own domain's cells of
    # release 1.3 as clear room allows, so that the new registers of a
    # domain stand together; then the gates between them and their inputs
    middles = {}
    for domain in ("u_core_domain", "u_ring_domain"):
        points = [patch.centre(n) for n in start.cells if f"u_register_ring/{domain}/" in n]
        middles[domain] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    registers = [n for n, kind in patch.kinds.items() if kind in ("register", "clock_gate")]
    patch.legalize(registers, {n: middles["u_ring_domain" if "u_ring_domain" in n else "u_core_domain"]
                               for n in registers}, free, orient)
    first = [n for n, kind in patch.kinds.items() if kind in ("gate", "tie")]
    position = patch.targets(first, members, clock_like)
    patch.legalize(first, position, free, orient)

    # Clock, reset and scan-enable leaves
    groups = []
    gate_parents = []
    by_clock = collections.defaultdict(list)
    by_reset = collections.defaultdict(list)
    tie_high = []
    new_registers = [n for n, kind in patch.kinds.items() if kind in ("register", "clock_gate")]
    for name in new_registers:
        master, pins = synth.cells[name]
        by_clock[pins["CLK"]].append(name)
        if "RESET_B" in pins:
            reset = pins["RESET_B"]
            if synth.cells.get(synth.driver[reset][0], ("",))[0].startswith("sg13g2_tiehi"):
                tie_high.append(name)
            else:
                by_reset[reset].append(name)
    for clock, sinks in by_clock.items():
        # A new clock gate drives a leaf buffer of its own
        if synth.driver[clock][0] in patch.new_cells:
            groups.append((f"clock {clock}", "CLK", sinks, {patch.net_map[clock]}, "sg13g2_buf_4", False))
            continue
        candidates = patch.sink_candidates(clock, "CLK")
        leaves = {n for n in candidates if all(
            "df" in start.cells[i][0] or "lgcp" in start.cells[i][0] for i, p in start.loads.get(n, []))}
        parents = {start.cells[start.driver[n][0]][1]["A"] for n in leaves if start.driver[n][0] != "PIN"}
        # A new leaf stands farther from its sinks than the tree's own, so it
        # is a size 4, whatever the tree's leaves are: the ring tree's size 8
        # drew twice the power for eight sinks at 20 MHz (run 29).
        master = "sg13g2_buf_4"
        # A new clock gate takes its clock beside the leaf buffers, one level
        # up, so that with its own leaf buffer its registers are clocked
        # about as late as the leaves' own
        gates = [n for n in sinks if patch.kinds[n] == "clock_gate"]
        for gate in gates:
            taken = collections.Counter()
            for name, pins in patch.pins_after.items():
                for pin, net in pins.items():
                    if net in parents and pin not in OUTPUT_PINS:
                        taken[net] += 1
            gx, gy = patch.centre(gate)
            usable = sorted((n for n in parents if taken[n] < FANOUT - 1),
                            key=lambda n: abs(patch.driver_point(n)[0] - gx) + abs(patch.driver_point(n)[1] - gy))
            if not usable:
                raise SystemExit(f"counter_patch: no free load for the clock of {gate}")
            patch.connections[(gate, "CLK")] = usable[0]
            patch.pins_after[gate]["CLK"] = usable[0]
            gate_parents.append(f"clock {clock} {gate} parent {usable[0]} sinks 1")
        groups.append((f"clock {clock}", "CLK", [n for n in sinks if n not in gates], parents, master, False))
    for reset, sinks in by_reset.items():
        groups.append((f"reset {reset}", "RESET_B", sinks, patch.sink_candidates(reset, "RESET_B"),
                       "sg13g2_buf_2", len(sinks) > FANOUT))
    flops = [n for n in new_registers if patch.kinds[n] == "register"]
    scan_enable = set()
    for name, (master, pins) in start.cells.items():
        if name.startswith("u_register_ring") and "SCE" in pins and master.startswith("sg13g2_sdf"):
            net = pins["SCE"]
            while net not in scan_enable:
                scan_enable.add(net)
                driver = start.driver.get(net)
                if driver is None or driver[0] == "PIN" or not is_buffer(start.cells[driver[0]][0]):
                    break
                net = start.cells[driver[0]][1]["A"]
    groups.append(("scan_en", "SCE", flops, scan_enable, "sg13g2_buf_2", True))
    leaf_report = gate_parents + patch.leaves(groups, free, orient, members)

    # Tie-high resets and the test inputs of new clock gates
    for index in range(0, len(tie_high), FANOUT):
        tie = patch.fresh("tie")
        patch.new_cells[tie] = "sg13g2_tiehi"
        patch.kinds[tie] = "tie"
        net = patch.fresh("net")
        patch.connections[(tie, "L_HI")] = net
        patch.pins_after[tie] = {"L_HI": net}
        for sink in tie_high[index:index + FANOUT]:
            patch.connections[(sink, "RESET_B")] = net
            patch.pins_after[sink]["RESET_B"] = net
        x = sum(patch.centre(s)[0] for s in tie_high[index:index + FANOUT]) / len(tie_high[index:index + FANOUT])
        y = sum(patch.centre(s)[1] for s in tie_high[index:index + FANOUT]) / len(tie_high[index:index + FANOUT])
        patch.legalize([tie], {tie: (x, y)}, free, orient)
    gates = [n for n in new_registers if patch.kinds[n] == "clock_gate"]
    if gates:
        test = set()
        for name in gates:
            test |= patch.sink_candidates(synth.cells[name][1]["SCE"], "SCE")
        load_count = collections.Counter()
        for name, pins in patch.pins_after.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    load_count[net] += 1
        cx = sum(patch.centre(g)[0] for g in gates) / len(gates)
        cy = sum(patch.centre(g)[1] for g in gates) / len(gates)
        usable = sorted((n for n in test if FANOUT - load_count[n] >= len(gates)),
                        key=lambda n: abs(patch.driver_point(n)[0] - cx) + abs(patch.driver_point(n)[1] - cy))
        if not usable:
            raise SystemExit("counter_patch: no test_mode net with free loads for the new clock gates")
        for name in gates:
            patch.connections[(name, "SCE")] = usable[0]
            patch.pins_after[name]["SCE"] = usable[0]
        leaf_report.append(f"test_mode  {len(gates)} clock gates on {usable[0]}")

    # Scan chains
    chains = read_chains(arguments.chains)
    by_scan_clock = {"clk": [], "ring_clk": []}
    for name in flops:
        domain = "ring_clk" if "u_ring_domain" in name else "clk"
        by_scan_clock[domain].append(name)
    scan_report = patch.stitch(chains, by_scan_clock)

    # Nets of the change
    before = collections.defaultdict(set)
    for name, (master, pins) in start.cells.items():
        for pin, net in pins.items():
            before[net].add((name, pin))
    after = collections.defaultdict(set)
    for name, pins in patch.pins_after.items():
        for pin, net in pins.items():
            after[net].add((name, pin))
    for (inst, pin), net in patch.connections.items():
        if net is None:
            raise SystemExit(f"counter_patch: {inst} {pin} left unconnected")
    nets = {}
    for net in set(before) | set(after):
        if before.get(net, set()) == after.get(net, set()):
            continue
        if net not in before:
            nets[net] = "new"
        elif not after.get(net):
            nets[net] = "removed"
        elif before[net] <= after[net]:
            nets[net] = "extended"
        else:
            nets[net] = "changed"

    # Script of edits
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/counter_patch.py from the synthesized changed RTL and\n"
                  "# release 1.3's routed layout; do not edit.\n")
        for name in patch.removed:
            out.write(f"counter_remove {tcl_name(name)}\n")
        for name, master in patch.new_cells.items():
            x, y, orient = patch.place[name]
            out.write(f"counter_cell {tcl_name(name)} {master} {x} {y} {orient}\n")
        for (inst, pin), net in patch.connections.items():
            if inst in patch.removed:
                continue
            out.write(f"counter_connect {tcl_name(inst)} {pin} {tcl_name(net)}\n")
        tree_cells = {n for n, kind in patch.kinds.items() if "leaf" in kind or "branch" in kind}
        for net, kind in sorted(nets.items()):
            members = after.get(net, set()) | before.get(net, set())
            tree = any(pin in ("CLK", "RESET_B", "SCE", "GCLK") or inst in tree_cells for inst, pin in members)
            out.write(f"counter_net {tcl_name(net)} {kind} {'tree' if tree else 'data'}\n")

    with open(arguments.chains_out, "w") as out:
        out.write("# Each chain: a header line, then its flops from scan input to scan output.\n")
        for chain in chains:
            out.write(f"chain {chain['index']} {chain['clock']} {chain['in']} {chain['out']} {len(chain['flops'])}\n")
            for flop in chain["flops"]:
                out.write(flop + "\n")

    with open(arguments.removed, "w") as out:
        out.write("# cell master reason\n")
        for name in patch.removed:
            out.write(f"{name} {start.cells[name][0]} dead\n")


    kinds = collections.Counter(patch.kinds.values())
    with open(arguments.report, "w") as out:
        out.write(f"changed elements: {len(elements)} ({sum(1 for e in elements if e in start.cells)} kept, "
                  f"{sum(1 for e in elements if e not in start.cells)} new)\n")
        out.write("new cells: " + ", ".join(f"{k} {n}" for k, n in sorted(kinds.items())) + "\n")
        out.write(f"removed cells: {len(patch.removed)}\n")
        masters = collections.Counter(start.cells[n][0] for n in patch.removed)
        out.write("removed by master: " + ", ".join(f"{m} {n}" for m, n in masters.most_common()) + "\n")
        counts = collections.Counter(nets.values())
        out.write("nets: " + ", ".join(f"{k} {n}" for k, n in sorted(counts.items())) + "\n")
        out.write("\n".join(leaf_report) + "\n")
        out.write("\n".join(scan_report) + "\n")
        lengths = [len(c["flops"]) for c in chains]
        out.write("chain lengths: " + " ".join(str(n) for n in lengths) + "\n")
        out.write("# cell master x y distance_um\n")
        for name, master in patch.new_cells.items():
            x, y, orient = patch.place[name]
            out.write(f"{name} {master} {x / 1000:.2f} {y / 1000:.2f}\n")
    print(f"counter_patch: {len(patch.new_cells)} new cells, {len(patch.removed)} removed, "
          f"{len(nets)} nets changed; chains {' '.join(str(len(c['flops'])) for c in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
