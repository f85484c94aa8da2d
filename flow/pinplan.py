#!/usr/bin/env python3
"""Pin assignment of qru_top, taken from the Trellis chip database."""
import argparse
import collections
import json
import os
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
LPF_PATH = "constr/pins.lpf"
DOC_PATH = "doc/pins.rst"
DOC_BEGIN = ".. generated port table, begin"
DOC_END = ".. generated port table, end"

VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
EDGE_BANKS = {2, 3, 6, 7}
CONFIG_BANK = 8
COMPLEMENT = {"A": "B", "C": "D"}


class PlanError(Exception):
    pass


Pin = collections.namedtuple("Pin", "name row col pio bank function side")
Port = collections.namedtuple("Port", "name direction io_type banks clock")


def side_of(row, col, rows, cols):
    if row == 0:
        return "top"
    if row == rows:
        return "bottom"
    if col == 0:
        return "left"
    if col == cols:
        return "right"
    raise PlanError(f"pio at row {row}, column {col} is on no edge")


def load_pins(path):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        raise PlanError(f"cannot read chip database {path}: {error}")
    if PACKAGE not in database.get("packages", {}) or "pio_metadata" not in database:
        raise PlanError(f"{path} has no {PACKAGE} package or no pio_metadata section")

    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}
    rows = max(entry["row"] for entry in database["pio_metadata"])
    cols = max(entry["col"] for entry in database["pio_metadata"])
    pins = {}
    for name, site in database["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in metadata:
            raise PlanError(f"package pin {name} at {key} has no pio_metadata entry")
        entry = metadata[key]
        pins[name] = Pin(name, site["row"], site["col"], site["pio"], entry["bank"],
                         entry.get("function", ""), side_of(site["row"], site["col"], rows, cols))
    return pins


def bank_summary(pins):
    summary = {}
    for pin in pins.values():
        entry = summary.setdefault(pin.bank, {"side": set(), "count": 0, "rows": set(), "cols": set()})
        entry["side"].add(pin.side)
        entry["count"] += 1
        entry["rows"].add(pin.row)
        entry["cols"].add(pin.col)
    for bank, entry in summary.items():
        if len(entry["side"]) != 1:
            raise PlanError(f"bank {bank} spans more than one edge: {sorted(entry['side'])}")
    return summary


def port_list(prefix, width, direction, io_type, banks, clock=None):
    if width == 1:
        return [Port(prefix, direction, io_type, banks, clock)]
    return [Port(f"{prefix}[{bit}]", direction, io_type, banks, clock) for bit in range(width)]


def top_ports():
    ports = []
    ports += port_list("clock_25m", 1, "in", "LVCMOS33", {2}, "URC_GPLL")
    ports += port_list("reset_n", 1, "in", "LVCMOS33", {2})
    ports += port_list("pps", 1, "in", "LVCMOS33", {2})
    ports += port_list("spi_sck", 1, "in", "LVCMOS33", {2})
    ports += port_list("spi_cs_n", 1, "in", "LVCMOS33", {2})
    ports += port_list("spi_mosi", 1, "in", "LVCMOS33", {2})
    ports += port_list("spi_miso", 1, "out", "LVCMOS33", {2})

    ports += port_list("adc_data", 8, "in", "LVDS", {7})
    ports += [Port("adc_bit_clock[0]", "in", "LVDS", {7}, "ULC_GPLL")]
    ports += [Port(f"adc_bit_clock[{bit}]", "in", "LVDS", {7}, None) for bit in range(1, 4)]
    ports += port_list("adc_frame_clock", 4, "in", "LVDS", {7})
    ports += port_list("dac_data", 8, "out", "LVDS", {3})
    ports += port_list("dac_clock", 4, "out", "LVDS", {3})

    for index in (0, 1):
        bank = {index}
        ports += port_list(f"rgmii{index}_txc", 1, "out", "LVCMOS25", bank)
        ports += port_list(f"rgmii{index}_tx_ctl", 1, "out", "LVCMOS25", bank)
        ports += port_list(f"rgmii{index}_txd", 4, "out", "LVCMOS25", bank)
        ports += port_list(f"rgmii{index}_rxc", 1, "in", "LVCMOS25", bank, "PCLKT")
        ports += port_list(f"rgmii{index}_rx_ctl", 1, "in", "LVCMOS25", bank)
        ports += port_list(f"rgmii{index}_rxd", 4, "in", "LVCMOS25", bank)
    ports += port_list("mdc", 1, "out", "LVCMOS25", {0, 1})
    ports += port_list("mdio", 1, "inout", "LVCMOS25", {0, 1})
    ports += port_list("phy_reset_n", 1, "out", "LVCMOS25", {0, 1})

    sram = {4, 6}
    ports += port_list("sram_clock", 1, "out", "LVCMOS33", sram)
    ports += port_list("sram_ce_n", 1, "out", "LVCMOS33", sram)
    ports += port_list("sram_we_n", 1, "out", "LVCMOS33", sram)
    ports += port_list("sram_adv_ld", 1, "out", "LVCMOS33", sram)
    ports += port_list("sram_bw_n", 4, "out", "LVCMOS33", sram)
    ports += port_list("sram_address", 18, "out", "LVCMOS33", sram)
    ports += port_list("sram_dq", 36, "inout", "LVCMOS33", sram)
    return ports


def in_bank(pins, bank, pios=None):
    chosen = [pin for pin in pins.values() if pin.bank == bank and (pios is None or pin.pio in pios)]
    return sorted(chosen, key=lambda pin: (pin.row, pin.col, pin.pio))


def by_function(pins, bank, function):
    found = [pin for pin in pins.values() if pin.bank == bank and pin.function == function]
    if len(found) != 1:
        raise PlanError(f"bank {bank} has {len(found)} pins with function {function}")
    return found[0]


def nearest(candidates, anchor, count):
    ordered = sorted(candidates, key=lambda pin: (abs(pin.col - anchor.col) + abs(pin.row - anchor.row),
                                                  pin.col, pin.pio))
    if len(ordered) < count:
        raise PlanError(f"{count} pins wanted near {anchor.name}, {len(ordered)} free")
    return ordered[:count]


def assign(pins):
    plan = {}

    # adc pairs, four per converter, bit clock 0 first on the pll input pair
    true_pins = in_bank(pins, 7, {"A", "C"})
    for converter in range(4):
        group = true_pins[4 * converter:4 * converter + 4]
        plan[f"adc_bit_clock[{converter}]"] = group[0].name
        plan[f"adc_frame_clock[{converter}]"] = group[1].name
        plan[f"adc_data[{2 * converter}]"] = group[2].name
        plan[f"adc_data[{2 * converter + 1}]"] = group[3].name

    # dac pairs, three per converter
    a_pins = in_bank(pins, 3, {"A"})
    for converter in range(4):
        group = a_pins[3 * converter:3 * converter + 3]
        plan[f"dac_data[{2 * converter}]"] = group[0].name
        plan[f"dac_data[{2 * converter + 1}]"] = group[1].name
        plan[f"dac_clock[{converter}]"] = group[2].name

    # board control in bank 2
    oscillator = by_function(pins, 2, "URC_GPLL0T_IN")
    plan["clock_25m"] = oscillator.name
    free = [pin for pin in in_bank(pins, 2) if pin.row != oscillator.row]
    for port, pin in zip(["reset_n", "pps", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso"], free):
        plan[port] = pin.name

    # rgmii, one port per top bank, receive clock on the primary clock input
    for index, bank in ((0, 0), (1, 1)):
        receive_clock = by_function(pins, bank, f"PCLKT{bank}_0")
        plan[f"rgmii{index}_rxc"] = receive_clock.name
        others = [f"rgmii{index}_rx_ctl"] + [f"rgmii{index}_rxd[{bit}]" for bit in range(4)] + \
                 [f"rgmii{index}_txc", f"rgmii{index}_tx_ctl"] + [f"rgmii{index}_txd[{bit}]" for bit in range(4)]
        if index == 1:
            others += ["mdc", "mdio", "phy_reset_n"]
        taken = set(plan.values())
        free = [pin for pin in in_bank(pins, bank) if pin.name not in taken and pin != receive_clock]
        for port, pin in zip(others, nearest(free, receive_clock, len(others))):
            plan[port] = pin.name

    # sram, data, control and the top address bits in bank 6, the rest of the address in bank 4
    left = in_bank(pins, 6)
    bottom = in_bank(pins, 4)
    left_ports = ["sram_clock", "sram_ce_n", "sram_we_n", "sram_adv_ld"] + \
                 [f"sram_bw_n[{bit}]" for bit in range(4)] + \
                 [f"sram_dq[{bit}]" for bit in range(36)] + \
                 [f"sram_address[{bit}]" for bit in range(14, 18)]
    bottom_ports = [f"sram_address[{bit}]" for bit in range(14)]
    if len(left_ports) > len(left) or len(bottom_ports) > len(bottom):
        raise PlanError(f"sram needs {len(left_ports)} pins in bank 6 and {len(bottom_ports)} in bank 4, "
                        f"the package has {len(left)} and {len(bottom)}")
    for port, pin in zip(left_ports, left):
        plan[port] = pin.name
    for port, pin in zip(bottom_ports, bottom):
        plan[port] = pin.name
    return plan


def check(plan, ports, pins):
    errors = []
    names = {port.name for port in ports}
    for port in plan:
        if port not in names:
            errors.append(f"{port}: not a port of qru_top")

    owner = {}
    bank_vccio = {}
    for port in ports:
        site = plan.get(port.name)
        if site is None:
            errors.append(f"{port.name}: no pin")
            continue
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{port.name}: {site} is not a pin of {PACKAGE}")
            continue

        used = [pin]
        if port.io_type == "LVDS":
            if pin.bank not in EDGE_BANKS:
                errors.append(f"{port.name}: LVDS on {site} in bank {pin.bank}, only banks 2, 3, 6 and 7 have it")
            if pin.pio not in COMPLEMENT:
                errors.append(f"{port.name}: LVDS on {site} ({pin.pio}), a pair is located on its A or C pin")
            elif port.direction != "in" and pin.pio != "A":
                errors.append(f"{port.name}: LVDS output on {site} ({pin.pio}), true LVDS outputs are A/B pairs only")
            else:
                partner = [other for other in pins.values()
                           if (other.row, other.col, other.pio) == (pin.row, pin.col, COMPLEMENT[pin.pio])]
                if not partner:
                    errors.append(f"{port.name}: complement of {site} is not bonded")
                used += partner

        for item in used:
            if item.name in owner:
                errors.append(f"{port.name}: pin {item.name} is already used by {owner[item.name]}")
            else:
                owner[item.name] = port.name

        if pin.bank == CONFIG_BANK:
            errors.append(f"{port.name}: {site} is a configuration pin (bank {CONFIG_BANK})")
        if pin.bank not in port.banks:
            errors.append(f"{port.name}: {site} is in bank {pin.bank}, the board puts it in "
                          f"bank {' or '.join(str(bank) for bank in sorted(port.banks))}")

        vccio = VCCIO[port.io_type]
        first = bank_vccio.setdefault(pin.bank, (vccio, port.name))
        if first[0] != vccio:
            errors.append(f"{port.name}: {port.io_type} needs {vccio} V but bank {pin.bank} "
                          f"is at {first[0]} V for {first[1]}")

        if port.clock == "ULC_GPLL" and not (pin.function.startswith("ULC_GPLL") and pin.function.endswith("T_IN")):
            errors.append(f"{port.name}: {site} ({pin.function or 'no function'}) does not feed the upper-left PLL")
        if port.clock == "URC_GPLL" and not (pin.function.startswith("URC_GPLL") and pin.function.endswith("T_IN")):
            errors.append(f"{port.name}: {site} ({pin.function or 'no function'}) does not feed the upper-right PLL")
        if port.clock == "PCLKT" and not pin.function.startswith("PCLKT"):
            errors.append(f"{port.name}: {site} ({pin.function or 'no function'}) is not a primary clock input")

    if errors:
        raise PlanError("pin plan rejected:\n  " + "\n  ".join(errors))
    return bank_vccio


def lpf_text(plan, ports, pins):
    lines = ["# generated by flow/pinplan.py from the Trellis chip database, do not edit"]
    for port in ports:
        lines.append("")
        lines.append(f'LOCATE COMP "{port.name}" SITE "{plan[port.name]}";')
        extra = " DIFFRESISTOR=100" if port.io_type == "LVDS" and port.direction == "in" else ""
        lines.append(f'IOBUF PORT "{port.name}" IO_TYPE={port.io_type}{extra};')
    return "\n".join(lines) + "\n"


def table_text(plan, ports, pins, summary, bank_vccio):
    rows = []
    for port in ports:
        pin = pins[plan[port.name]]
        partner = ""
        if port.io_type == "LVDS":
            partner = next(other.name for other in pins.values()
                           if (other.row, other.col, other.pio) == (pin.row, pin.col, COMPLEMENT[pin.pio]))
        rows.append((port.name, port.direction, pin.name, partner, str(pin.bank), port.io_type, pin.function))

    headers = ("Port", "Dir", "Pin", "Complement", "Bank", "Standard", "Pin function")
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    out = [DOC_BEGIN, "", rule, " ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join((cell or "-").ljust(w) for cell, w in zip(row, widths)).rstrip())
    out += [rule, ""]

    used = collections.Counter()
    for port in ports:
        pin = pins[plan[port.name]]
        used[pin.bank] += 2 if port.io_type == "LVDS" else 1
    bank_headers = ("Bank", "Edge", "Bonded", "Used", "VCCIO")
    bank_rows = []
    for bank in sorted(summary):
        vccio = bank_vccio.get(bank, ("-",))[0]
        bank_rows.append((str(bank), next(iter(summary[bank]["side"])), str(summary[bank]["count"]),
                          str(used[bank]), vccio))
    bank_rows.append(("all", "", str(sum(entry["count"] for entry in summary.values())),
                      str(sum(used.values())), ""))
    widths = [max(len(bank_headers[i]), *(len(row[i]) for row in bank_rows)) for i in range(len(bank_headers))]
    rule = " ".join("=" * width for width in widths)
    out += [rule, " ".join(h.ljust(w) for h, w in zip(bank_headers, widths)).rstrip(), rule]
    for row in bank_rows:
        out.append(" ".join((cell or "-").ljust(w) for cell, w in zip(row, widths)).rstrip())
    out += [rule, "", DOC_END]
    return "\n".join(out)


def splice_doc(text, table):
    if text.count(DOC_BEGIN) != 1 or text.count(DOC_END) != 1:
        raise PlanError(f"{DOC_PATH} must hold the lines '{DOC_BEGIN}' and '{DOC_END}' exactly once")
    head, rest = text.split(DOC_BEGIN)
    _, tail = rest.split(DOC_END)
    return head + table + tail


def main():
    parser = argparse.ArgumentParser(description="write the pin assignment of qru_top")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--force", action="append", default=[], metavar="PORT=PIN",
                        help="override one assignment before the checks (an empty PIN removes it)")
    parser.add_argument("--check", action="store_true",
                        help="write nothing, fail if the committed files differ from a fresh run")
    parser.add_argument("--summary", action="store_true", help="print the bank counts")
    arguments = parser.parse_args()

    try:
        pins = load_pins(arguments.database)
        summary = bank_summary(pins)
        ports = top_ports()
        plan = assign(pins)
        for item in arguments.force:
            port, separator, pin = item.partition("=")
            if not separator:
                raise PlanError(f"--force {item}: expected PORT=PIN")
            if pin:
                plan[port] = pin
            else:
                plan.pop(port, None)
        bank_vccio = check(plan, ports, pins)
        lpf = lpf_text(plan, ports, pins)
        table = table_text(plan, ports, pins, summary, bank_vccio)

        lpf_path = os.path.join(arguments.root, LPF_PATH)
        doc_path = os.path.join(arguments.root, DOC_PATH)
        try:
            with open(doc_path) as handle:
                doc = handle.read()
        except OSError as error:
            raise PlanError(f"cannot read {doc_path}: {error}")
        new_doc = splice_doc(doc, table)

        if arguments.summary:
            for bank in sorted(summary):
                entry = summary[bank]
                print(f"bank {bank}: {next(iter(entry['side']))}, {entry['count']} pins, "
                      f"rows {min(entry['rows'])}-{max(entry['rows'])}, "
                      f"columns {min(entry['cols'])}-{max(entry['cols'])}")

        if arguments.check:
            stale = []
            try:
                with open(lpf_path) as handle:
                    if handle.read() != lpf:
                        stale.append(lpf_path)
            except OSError:
                stale.append(lpf_path)
            if new_doc != doc:
                stale.append(doc_path)
            if stale:
                raise PlanError("out of date, run flow/pinplan.py: " + ", ".join(stale))
            print(f"pinplan: {len(ports)} ports checked, {lpf_path} and {doc_path} are current")
            return 0

        with open(lpf_path, "w") as handle:
            handle.write(lpf)
        with open(doc_path, "w") as handle:
            handle.write(new_doc)
        print(f"pinplan: {len(ports)} ports placed, wrote {lpf_path} and the table in {doc_path}")
        return 0
    except PlanError as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
