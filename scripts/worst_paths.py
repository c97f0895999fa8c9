#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Worst setup and hold paths from sign-off timing
# ============================================================================
import argparse
import os
import re
import sys
import textwrap

# Report, mode, corner and the check type that each table takes
GROUPS = [
    ("setup", "func", "slow_1p08V_125C", "max"),
    ("setup", "shift", "slow_1p08V_125C", "max"),
    ("hold", "func", "fast_1p32V_m40C", "min"),
    ("hold", "shift", "fast_1p32V_m40C", "min"),
]
CORNER_NAMES = {
    "slow_1p08V_125C": "slow corner (1.08 V, 125 C)",
    "fast_1p32V_m40C": "fast corner (1.32 V, -40 C)",
}
ROWS = 5

# The report prints four decimals
SLACK_ROUNDING = 0.00006

# Unit names by instance path, longest match first
UNITS = [
    ("u_component_siso/u_hamming_siso", "Hamming SISO"),
    ("u_component_siso/u_parity_siso", "parity SISO"),
    ("u_component_siso", "component SISO"),
    ("u_register_ring/u_core_domain", "register ring core side"),
    ("u_register_ring/u_ring_domain", "register ring ring side"),
    ("u_register_ring/u_snapshot_request_sync", "snapshot request synchronizer"),
    ("u_register_ring/u_snapshot_ack_sync", "snapshot acknowledge synchronizer"),
    ("u_register_ring/u_clear_request_sync", "clear request synchronizer"),
    ("u_register_ring/u_clear_ack_sync", "clear acknowledge synchronizer"),
    ("u_register_ring", "register ring"),
    ("u_core_reset_sync", "core reset synchronizer"),
    ("u_ring_reset_sync", "ring reset synchronizer"),
    ("u_input_buffer", "input buffer"),
    ("u_cube_store", "cube store"),
    ("u_access_crossbar", "crossbar"),
    ("u_extrinsic_update", "extrinsic update"),
    ("u_sequencer", "sequencer"),
]

# Registers with a plain name, and the bits per bank where they are per bank
REGISTERS = {
    "u_cube_store/bank_data": ("capture register", 32),
    "u_cube_store/a_address_q": ("port A address register", 9),
    "u_cube_store/a_data_q": ("port A channel data register", 8),
    "u_cube_store/a_enable_q": ("port A enable register", 1),
    "u_cube_store/a_write_q": ("port A write register", 1),
    "u_cube_store/b_address_q": ("port B address register", 9),
    "u_cube_store/b_data_q": ("port B extrinsic data register", 8),
    "u_cube_store/b_field_q": ("port B field register", 3),
    "u_cube_store/b_enable_q": ("port B enable register", 1),
    "u_input_buffer/write_data_q": ("write register", None),
    "u_input_buffer/write_address_q": ("write address register", None),
    "u_input_buffer/read_address_q": ("read address register", None),
    "u_input_buffer/frame0_data": ("frame 0 capture register", None),
    "u_input_buffer/frame1_data": ("frame 1 capture register", None),
    "u_access_crossbar/siso_extrinsic_a": ("extrinsic A output register", None),
    "u_access_crossbar/siso_extrinsic_b": ("extrinsic B output register", None),
    "u_access_crossbar/siso_channel": ("channel output register", None),
    "u_component_siso/apriori": ("a-priori register", None),
    "u_component_siso/out_extrinsic": ("output extrinsic register", None),
    "u_component_siso/out_apriori": ("output a-priori register", None),
    "u_extrinsic_update/hd_out_data": ("output beat register", None),
    "u_register_ring/u_ring_domain/ring_out_data": ("forwarding register", None),
    "u_register_ring/u_core_domain/snapshot_held": ("held snapshot register", None),
}

MACRO_PINS = {
    "DOUT": "read data",
    "DIN": "write data",
    "ADDR": "address",
    "BM": "bit mask",
    "MEN": "enable",
    "WEN": "write enable",
    "REN": "read enable",
}
CLOCK_PINS = ("CLK", "A_CLK", "B_CLK", "GATE")
ASYNC_PINS = ("RESET_B", "SET_B")
RESET_PORTS = ("rst_n", "ring_rst_n")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report parsing
# ----------------------------------------------------------------------------

def parse_point(kind, first, more, path):
    """Name and clock of a start or end point."""
    found = re.match(rf"^{kind}: (\S+)(?: \((.*)\))?$", first)
    if not found:
        raise ReportError(f"{path}: unparsed {kind.lower()} line '{first}'")
    name, description = found.group(1), found.group(2)
    if description is None:
        found = re.match(r"^\s+\((.*)\)$", more or "")
        if not found:
            raise ReportError(f"{path}: no description after '{first}'")
        description = found.group(1)
    if description == "internal path endpoint":
        return name, None
    found = re.search(r"(?:clocked by|against \S+ clock) (\S+)$", description)
    if not found:
        raise ReportError(f"{path}: unknown point description '{description}'")
    return name, found.group(1)


def parse_path(lines, number, path, check):
    index = 1 if lines[1].startswith("Endpoint:") else 2
    start, start_clock = parse_point("Startpoint", lines[0], lines[1] if index == 2 else None, path)
    start_lines = lines[:index]

    more = index + 1 < len(lines) and not lines[index + 1].startswith("Path Group:")
    end, end_clock = parse_point("Endpoint", lines[index], lines[index + 1] if more else None, path)
    end_lines = lines[index:index + 2 if more else index + 1]
    index += len(end_lines) - 1

    group = re.match(r"^Path Group: (.+)$", lines[index + 1])
    path_type = re.match(r"^Path Type: (max|min)$", lines[index + 2])
    if not group or not path_type:
        raise ReportError(f"{path}: path {number} has no path group or type after its endpoint")
    if path_type.group(1) != check:
        raise ReportError(f"{path}: path {number} is of type {path_type.group(1)}, expected {check}")
    header = start_lines + end_lines + lines[index + 1:index + 3]

    # Pins on the data path
    pins = []
    arrival = None
    slack = None
    for position, line in enumerate(lines):
        found = re.match(r"^[\s\d.-]*\s[v^]\s+(\S+)\s+\((\S+)\)$", line)
        if found:
            pins.append((position, found.group(1), found.group(2)))
        if re.match(r"^\s+-?[\d.]+\s+data arrival time$", line) and arrival is None:
            arrival = position
        found = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", line)
        if found:
            if slack is not None:
                raise ReportError(f"{path}: path {number} has two slack lines")
            slack = (found.group(1), found.group(2), line)
    if slack is None:
        raise ReportError(f"{path}: path {number} has no slack line")
    if arrival is None:
        raise ReportError(f"{path}: path {number} has no data arrival time")

    end_pins = [pin for position, pin, cell in pins if position == arrival - 1]
    if not end_pins:
        raise ReportError(f"{path}: path {number} has no pin before its data arrival time")
    end_pin = end_pins[0]

    start_pin = None
    for position, pin, cell in pins:
        if position >= arrival:
            break
        if cell == "in" and pin == start:
            start_pin = pin
            break
        if pin.startswith(start + "/") and pin[len(start) + 1:].split("[")[0] not in CLOCK_PINS:
            start_pin = pin
            break
    if start_pin is None:
        raise ReportError(f"{path}: path {number} never leaves its startpoint {start}")

    return {
        "number": number,
        "start": start,
        "end": end,
        "start_clock": start_clock,
        "end_clock": end_clock,
        "start_pin": start_pin,
        "end_pin": end_pin,
        "slack": slack[0],
        "status": slack[1],
        "header": header,
        "slack_line": slack[2],
    }


def read_report(path, check):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: report missing")
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Tool messages may come ahead of the first path
    blocks = []
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            blocks.append([])
        if blocks:
            blocks[-1].append(line)
        elif line.strip() and not line.startswith("["):
            raise ReportError(f"{path}:{number}: unparsed line before the first path")
    if not blocks:
        raise ReportError(f"{path}: no paths")

    paths = []
    for number, block in enumerate(blocks, 1):
        if len(block) < 6:
            raise ReportError(f"{path}: path {number} is cut short")
        try:
            paths.append(parse_path(block, number, path, check))
        except IndexError:
            raise ReportError(f"{path}: path {number} is cut short")
    return paths


# ----------------------------------------------------------------------------
# Scan chains from the layout netlist
# ----------------------------------------------------------------------------

class ScanChains:
    def __init__(self, path):
        self.path = path
        self.drivers = None
        self.scan_inputs = None

    def load(self):
        if not os.path.isfile(self.path):
            raise ReportError(f"{self.path}: netlist missing, which the scan chain of a scan path needs")
        with open(self.path) as handle:
            text = handle.read()
        self.drivers = {}
        self.scan_inputs = {}
        for statement in text.split(";"):
            found = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                continue
            instance = found.group(2).lstrip("\\")
            pins = {pin: net.strip().lstrip("\\")
                    for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found.group(3))}
            if "SCD" in pins:
                self.scan_inputs[instance] = pins["SCD"]
            for output in ("Q", "X", "Y"):
                if output in pins:
                    self.drivers[pins[output]] = (instance, pins)

    def chain_of(self, start, end):
        """Chain index of the scan link from start into end."""
        if self.drivers is None:
            self.load()
        if end not in self.scan_inputs:
            raise ReportError(f"{self.path}: {end} has no scan input")
        net = self.scan_inputs[end]
        previous = None
        for _ in range(len(self.drivers) + 1):
            found = re.match(r"^scan_in\[(\d+)\]$", net)
            if found:
                if previous is None and start != f"scan_in[{found.group(1)}]":
                    raise ReportError(f"{self.path}: {end} follows scan_in[{found.group(1)}], not {start}")
                return int(found.group(1))
            if net not in self.drivers:
                raise ReportError(f"{self.path}: no driver for scan net {net}")
            instance, pins = self.drivers[net]
            if instance in self.scan_inputs:
                if previous is None and instance != start:
                    raise ReportError(f"{self.path}: {end} follows {instance} in its chain, not {start}")
                previous = instance
                net = self.scan_inputs[instance]
            elif set(pins) <= {"A", "X", "Y"}:
                net = pins["A"]
            else:
                raise ReportError(f"{self.path}: scan net {net} is driven by {instance}, not a buffer or flop")
        raise ReportError(f"{self.path}: scan chain through {end} does not reach a scan input")


# ----------------------------------------------------------------------------
# Path descriptions
# ----------------------------------------------------------------------------

def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix + "/"):
            return prefix, unit
    return "", "top level"


def point_parts(name, pin):
    """Unit and plain name of a register, macro pin or gate."""
    found = re.match(r"^(u_cube_store/u_bank_|u_input_buffer/u_llr_ram_)(\d+)/u_sram$", name)
    if found:
        memory = "bank" if "bank" in found.group(1) else "input frame RAM"
        pin_name = pin[len(name) + 1:].split("[")[0]
        port, _, role = pin_name.partition("_")
        return None, f"{memory} {found.group(2)} SRAM port {port} {MACRO_PINS.get(role, role)}"

    prefix, unit = unit_of(name)
    local = name[len(prefix) + 1:] if prefix else name
    found = re.match(r"^([A-Za-z]\w*?)((?:\[\d+\])*)\$_\w+$", local)
    if not found:
        gate = local.rsplit("/", 1)[0] if pin == name else local
        gate_pin = pin.rsplit("/", 1)[-1]
        return unit, f"gate {gate} (pin {gate_pin})"
    register = found.group(1)
    indices = [int(value) for value in re.findall(r"\[(\d+)\]", found.group(2))]
    key = f"{prefix}/{register}" if prefix else register
    if key in REGISTERS:
        phrase, bank_bits = REGISTERS[key]
        if bank_bits and indices:
            return unit, f"bank {indices[0] // bank_bits} {phrase}"
        return unit, phrase
    if register in ("meta", "stable"):
        return unit, ("first" if register == "meta" else "second") + " stage"
    return unit, f"{register} register"


def point_phrase(name, pin):
    if is_port(name):
        return name
    unit, local = point_parts(name, pin)
    if unit is None:
        return local
    return f"the {unit}'s {local}"


def is_port(name):
    return "/" not in name and "$" not in name and not name.startswith("_")


def describe(path, check, chains):
    start = point_phrase(path["start"], path["start_pin"])
    end = point_phrase(path["end"], path["end_pin"])
    end_pin = path["end_pin"].rsplit("/", 1)[-1]
    start_port = is_port(path["start"])
    end_port = is_port(path["end"])

    if end_pin in ASYNC_PINS:
        kind = "recovery" if check == "max" else "removal"
        if path["start"] in RESET_PORTS:
            return f"reset port {path['start']} into the reset of {end} ({kind}), with the synchronizer bypassed by test_mode"
        return f"reset release from {start} into the reset of {end} ({kind})"

    if end_pin == "SCD":
        chain = chains.chain_of(path["start"], path["end"])
        if start_port:
            return f"scan input of chain {chain} into its first flop, {end}"
        return f"scan chain {chain} link from {start} into {end}"

    found = re.match(r"^scan_out\[(\d+)\]$", path["end"])
    if found:
        return f"last flop of chain {found.group(1)}, {start}, out to {path['end']}"

    if path["end_clock"] is None:
        return f"{start} into {end}, bounded by a maximum delay"
    if start_port:
        return f"input port {start} into {end}"
    if end_port:
        return f"{start} out to output port {end}"
    if path["start_clock"] != path["end_clock"]:
        return f"{path['start_clock']} to {path['end_clock']} crossing from {start} into {end}"
    if "SRAM" in start:
        return f"{start} into {end}"

    start_unit, start_local = point_parts(path["start"], path["start_pin"])
    end_unit, end_local = point_parts(path["end"], path["end_pin"])
    if start_unit is not None and start_unit == end_unit:
        return f"{start_unit} pipeline from the {start_local} into the {end_local}"
    return f"{start} into {end}"


# ----------------------------------------------------------------------------
# Excerpt
# ----------------------------------------------------------------------------

def sentence(text):
    return text[0].upper() + text[1:] + "."


def wrap(text):
    return textwrap.wrap(text, 78) + [""]


def worst(paths):
    ranked = sorted(paths, key=lambda path: (float(path["slack"]), path["number"]))
    return ranked[:ROWS]


def endpoint_slacks(path, check):
    """Worst slack of every endpoint from the timing table."""
    if not os.path.isfile(path):
        raise ReportError(f"{path}: endpoint table missing")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", check]:
                continue
            if len(fields) < 6:
                raise ReportError(f"{path}:{number}: unparsed slack line")
            try:
                slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed slack '{fields[4]}'")
    if not slacks:
        raise ReportError(f"{path}: no {check} slacks")
    return slacks


# A report cut off between two paths still parses, so the rows are held to
# the endpoint slacks of the same run.
def compare_with_endpoints(rows, slacks, report, table):
    lowest = sorted(slacks.values())[:len(rows)]
    for row, expected in zip(rows, lowest):
        if abs(float(row["slack"]) - expected) > SLACK_ROUNDING:
            raise ReportError(f"{report}: worst slacks {', '.join(row['slack'] for row in rows)} "
                              f"do not match {table}, which gives {', '.join(f'{value:.4f}' for value in lowest)}")
        if row["end_pin"] not in slacks or abs(float(row["slack"]) - slacks[row["end_pin"]]) > SLACK_ROUNDING:
            raise ReportError(f"{report}: endpoint {row['end_pin']} is not in {table} with slack {row['slack']}")


def excerpt(folder, title, run):
    chains = ScanChains(os.path.join(folder, "layout", "final.v"))
    source = f"run {run}'s sign-off" if run else f"the sign-off run in ``{folder}``"
    out = [title, "=" * len(title), ""]
    out += wrap(f"The tables below were generated by ``scripts/worst_paths.py`` from the "
                f"timing reports of {source}. The report gives the five worst paths of every "
                "path group, so the five worst of a mode are among them. They are listed worst "
                "first, with their number in the report, and slack is in ns as the report "
                "prints it.")

    for report, mode, corner, check in GROUPS:
        path = os.path.join(folder, "timing", mode, corner, f"{report}.rpt")
        paths = read_report(path, check)
        rows = worst(paths)
        table = os.path.join(folder, "timing", mode, corner, "sta.tsv")
        compare_with_endpoints(rows, endpoint_slacks(table, check), path, table)

        out += wrap(f"The five worst {report} paths of the {mode} mode at the "
                    f"{CORNER_NAMES[corner]} are given in the table below.")
        out += [
            ".. list-table::",
            "   :header-rows: 1",
            "   :widths: 6 24 24 8 10 28",
            "",
            "   * - No.",
            "     - Startpoint",
            "     - Endpoint",
            "     - Slack (ns)",
            "     - Clocks",
            "     - What it does",
        ]
        for row in rows:
            end_clock = row["end_clock"] or "none"
            out += [
                f"   * - {row['number']} of {len(paths)}",
                f"     - ``{row['start']}``",
                f"     - ``{row['end_pin'] if row['end_clock'] is None else row['end']}``",
                f"     - {row['slack']}" + (" (violated)" if row["status"] == "VIOLATED" else ""),
                f"     - {row['start_clock']} to {end_clock}",
                f"     - {sentence(describe(row, check, chains))}",
            ]
        out += [""] + wrap(f"The report gives the worst {report} path of the {mode} mode as follows.")
        out += ["::", ""]
        out += ["  " + line.rstrip() for line in rows[0]["header"]]
        out += ["  ...", "  " + rows[0]["slack_line"].rstrip(), ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run as reStructuredText")
    parser.add_argument("folder", help="sign-off output folder")
    parser.add_argument("title", help="section title")
    parser.add_argument("--run", help="run number named in the text")
    parser.add_argument("--output", help="file to write instead of standard output")
    arguments = parser.parse_args()

    try:
        text = excerpt(arguments.folder, arguments.title, arguments.run)
    except (ReportError, OSError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
