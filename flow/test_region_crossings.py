#!/usr/bin/env python3
"""Self-test of check_region_crossings.py on small netlists with planted crossings."""
import json
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_region_crossings as checker

HEADER = "rule,net,source,destination,reason\n"

# output ports of each primitive; every other port is an input
OUTPUTS = {"TRELLIS_FF": {"Q"}, "LUT4": {"Z"}, "CCU2C": {"S0", "S1", "COUT"}, "TRELLIS_DPR16X4": {"DO"},
           "PDPW16KD": {"DO0"}, "DP16KD": {"DOA0"}, "MULT18X18D": {"P0"}, "TRELLIS_IO": {"O"}}


class Netlist:
    """A top module built cell by cell, with a net per name."""

    def __init__(self):
        self.bits = {}
        self.modules = {}
        self.cells = {}
        self.ports = {}

    def net(self, name):
        if name not in self.bits:
            self.bits[name] = len(self.bits) + 2
        return self.bits[name]

    def cell(self, name, kind, connections, parameters=None, src="", cells=None):
        target = self.cells if cells is None else cells
        target[name] = {
            "type": kind, "parameters": parameters or {}, "attributes": {"src": src},
            "port_directions": {port: "output" if port in OUTPUTS.get(kind, ()) else "input" for port in connections},
            "connections": {port: [self.net(net) if isinstance(net, str) else net for net in nets]
                            for port, nets in connections.items()}}

    def register(self, name, data, output, reset=None, src="rtl/lib/register_stage.sv:11.3"):
        connections = {"CLK": ["clock"], "DI": [data], "Q": [output]}
        if reset:
            connections["LSR"] = [reset]
        self.cell(name, "TRELLIS_FF", connections, src=src)

    def lut(self, name, inputs, output):
        self.cell(name, "LUT4", dict({port: [net] for port, net in zip("ABCD", inputs)}, Z=[output]))

    def port(self, name, direction):
        self.ports[name] = {"direction": direction, "bits": [self.net(name)]}

    def write(self, path):
        names = {name: {"hide_name": 0, "bits": [bit]} for name, bit in self.bits.items()}
        top = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": self.ports,
               "cells": self.cells, "netnames": names}
        with open(path, "w") as handle:
            json.dump({"modules": dict(self.modules, qru_top=top)}, handle)


def base():
    """A clean design: timer boundary and chain registers, one antenna, a registered crossing each way."""
    netlist = Netlist()
    netlist.port("clock_25m", "input")
    netlist.cell("clocks.pll", "EHXPLLL", {"CLKI": ["clock_25m"], "CLKOP": ["clock"]})
    netlist.cells["clocks.pll"]["port_directions"]["CLKOP"] = "output"
    netlist.register("timer.count_TRELLIS_FF_Q", "timer.count_next", "timer.count")
    netlist.lut("timer.count_next_LUT4_Z", ["timer.count"], "timer.count_next")
    netlist.register("timer.boundary_TRELLIS_FF_Q", "timer.count", "timer.boundary")
    netlist.register("chain[0].rx_boundary_local_TRELLIS_FF_Q", "timer.boundary", "chain[0].rx_boundary_local")
    netlist.register("chain[0].rx.sample_TRELLIS_FF_Q", "chain[0].rx_boundary_local", "chain[0].rx.sample")
    netlist.register("timer.seen_TRELLIS_FF_Q", "chain[0].rx.sample", "timer.seen")
    netlist.register("chain[1].rx.sample_TRELLIS_FF_Q", "chain[1].rx.sample", "chain[1].rx.sample")
    return netlist


def plant_after(netlist):
    # the boundary compare moved beside the chain's local register
    netlist.lut("chain[0].rx_boundary_local_TRELLIS_FF_Q_DI_LUT4_Z", ["timer.boundary", "timer.count"],
                "chain[0].rx_boundary_local_TRELLIS_FF_Q_DI")
    netlist.cells["chain[0].rx_boundary_local_TRELLIS_FF_Q"]["connections"]["DI"] = [
        netlist.net("chain[0].rx_boundary_local_TRELLIS_FF_Q_DI")]


def plant_before(netlist):
    # the timer's next-count logic drives the chain's register as well as its own
    netlist.cells["chain[0].rx_boundary_local_TRELLIS_FF_Q"]["connections"]["DI"] = [netlist.net("timer.count_next")]


def plant_reset(netlist):
    netlist.register("timer_reset_copy.chain_TRELLIS_FF_Q", "timer.count", "timer_reset",
                     src="rtl/lib/reset_sync.sv:13.3")
    netlist.register("chain[0].rx.held_TRELLIS_FF_Q", "chain[0].rx.sample", "chain[0].rx.held", reset="timer_reset")
    netlist.register("timer.held_TRELLIS_FF_Q", "timer.count", "timer.held", reset="timer_reset")


def plant_hierarchy(netlist):
    # a submodule instance, as the SRAM controller keeps its own module
    inner = {}
    netlist.modules["sram_controller$qru_top.memory"] = {
        "attributes": {}, "ports": {"ready": {"direction": "output", "bits": [9000]},
                                    "request": {"direction": "input", "bits": [9001]}},
        "cells": inner, "netnames": {"ready": {"hide_name": 0, "bits": [9000]},
                                     "request": {"hide_name": 0, "bits": [9001]},
                                     "ready_next": {"hide_name": 0, "bits": [9002]}}}
    inner["ready_LUT4_Z"] = {"type": "LUT4", "parameters": {}, "attributes": {},
                             "port_directions": {"A": "input", "Z": "output"},
                             "connections": {"A": [9001], "Z": [9000]}}
    inner["ready_next_TRELLIS_FF_Q"] = {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
                                        "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                                        "connections": {"CLK": [netlist.net("clock")], "DI": [9000], "Q": [9002]}}
    netlist.register("uplink.state_TRELLIS_FF_Q", "uplink.ready", "uplink.state")
    netlist.register("uplink.request_TRELLIS_FF_Q", "uplink.state", "uplink.request")
    netlist.cell("memory", "sram_controller$qru_top.memory", {"request": ["uplink.request"], "ready": ["memory_ready"]})
    netlist.register("uplink.ready_TRELLIS_FF_Q", "memory_ready", "uplink.ready")


def plant_ebr(netlist, mode):
    netlist.cell("uplink.buffer.group[15].bank[2].block", "PDPW16KD",
                 {"CLKR": ["clock"], "ADR0": ["timer.count"], "DO0": ["uplink.buffer.bank_data"]}, {"REGMODE": mode})
    netlist.register("uplink.word_TRELLIS_FF_Q", "uplink.buffer.bank_data", "uplink.word")
    netlist.register("uplink.frame_TRELLIS_FF_Q", "uplink.word", "uplink.frame")


def plant_memory_read(netlist):
    # a distributed RAM read address from another region is logic after the crossing
    netlist.cell("dac.memory.0.0", "TRELLIS_DPR16X4",
                 {"WCK": ["clock"], "WRE": ["chain[0].rx.sample"], "RAD": ["timer.count"], "DO": ["dac.word"]})
    netlist.register("dac.word_TRELLIS_FF_Q", "dac.word", "dac.word_q")


def plant_port(netlist):
    netlist.port("pps", "input")
    netlist.lut("timer.pps_edge_LUT4_Z", ["pps", "timer.count"], "timer.pps_edge")
    netlist.register("timer.pps_seen_TRELLIS_FF_Q", "timer.pps_edge", "timer.pps_seen")


def plant_long_hop(netlist):
    netlist.register("adc.toggle_TRELLIS_FF_Q", "adc.strobe", "adc.toggle")
    netlist.register("adc.strobe_TRELLIS_FF_Q", "adc.toggle", "adc.strobe")
    netlist.register("dac.strobe_TRELLIS_FF_Q", "adc.strobe", "dac.strobe")
    netlist.register("dac.sample_TRELLIS_FF_Q", "dac.strobe", "dac.sample")


def plant_unknown(netlist):
    netlist.cell("timer.mystery", "SB_LUT4", {"I0": ["timer.count"], "O": ["timer.mystery"]})


def run(netlist, allow=HEADER):
    """Faults, groups by rule and long-hop nets of one netlist with one allow list."""
    with tempfile.TemporaryDirectory() as folder:
        path, allow_path = os.path.join(folder, "qru.json"), os.path.join(folder, "allow.csv")
        netlist.write(path)
        with open(allow_path, "w") as handle:
            handle.write(allow)
        faults, text, _ = checker.check([f"T={path}"], allow_path, checker.CROSSINGS, quiet=True)
    return faults, text


def section(text, title):
    start = text.find(f"## {title}")
    if start < 0:
        return ""
    end = text.find("\n## ", start + 1)
    return text[start:end if end > 0 else len(text)]


def case_clean():
    faults, text = run(base())
    assert not faults, faults


def case_logic_after():
    netlist = base()
    plant_after(netlist)
    faults, text = run(netlist)
    assert faults, "no finding"
    assert "`timer.boundary`" in section(text, "Logic after the crossing"), text
    assert "`timer.count`" in section(text, "Logic after the crossing"), text


def case_logic_before():
    netlist = base()
    plant_before(netlist)
    faults, text = run(netlist)
    assert "`timer.count_next` | timer (timer) | chain[0] (chain0_rx)" in section(text, "Logic before the crossing"), text


def case_reset():
    netlist = base()
    plant_reset(netlist)
    faults, text = run(netlist)
    found = section(text, "Reset from another region")
    assert "`timer_reset` | timer_reset_copy (timer) | chain[0].rx (chain0_rx)" in found, text
    assert "timer (timer)" not in found.split("`timer_reset`")[1].split("|")[3], "a load in the copy's own region"


def case_allowed():
    netlist = base()
    plant_after(netlist)
    allow = HEADER + f"{checker.AFTER},timer.*,timer.*,chain[[]0].*,compare kept beside the chain\n"
    faults, text = run(netlist, allow)
    assert not faults, faults
    assert "| 2 | logic after the crossing | `timer.*` | `timer.*` | `chain[[]0].*` | 2 | 2 |" in text, text


def case_stale():
    allow = HEADER + f"{checker.AFTER},uplink.*,*,*,no such crossing\n"
    faults, _ = run(base(), allow)
    assert any("allow-list" in fault and "matches nothing" in fault for fault in faults), faults


def case_allow_without_reason():
    allow = HEADER + f"{checker.AFTER},timer.*,*,*,\n"
    try:
        run(base(), allow)
    except checker.CheckError as error:
        assert "no reason" in str(error)
        return
    raise AssertionError("an entry without a reason was accepted")


def case_allow_unknown_crossing():
    allow = HEADER + f"{checker.BEFORE},*,*,crossing:no such crossing,listed nowhere\n"
    try:
        run(base(), allow)
    except checker.CheckError as error:
        assert "lists no crossing" in str(error)
        return
    raise AssertionError("an unknown crossing was accepted")


def case_crossing_reference():
    netlist = base()
    plant_reset(netlist)
    netlist.cells["chain[0].rx.held_TRELLIS_FF_Q"]["attributes"]["src"] = "rtl/lib/reset_sync.sv:13.3"
    allow = HEADER + f"{checker.RESET},*,*,crossing:peer resets,reset synchronizer\n"
    faults, text = run(netlist, allow)
    assert not faults, faults


def case_hierarchy():
    netlist = base()
    plant_hierarchy(netlist)
    faults, text = run(netlist)
    assert "`memory_ready` | memory (bottom) | uplink (top)" in section(text, "Logic before the crossing"), text
    assert "`uplink.request` | uplink (top) | memory (bottom)" in section(text, "Logic after the crossing"), text


def case_ebr():
    netlist = base()
    plant_ebr(netlist, "NOREG")
    faults, text = run(netlist)
    assert "`uplink.buffer.bank_data` | uplink (slots) | uplink (top)" in section(text, "Logic before the crossing"), text
    netlist = base()
    plant_ebr(netlist, "OUTREG")
    faults, text = run(netlist)
    assert "bank_data" not in section(text, "Logic before the crossing"), text


def case_memory_read():
    netlist = base()
    plant_memory_read(netlist)
    faults, text = run(netlist)
    assert "`timer.count` | timer (timer) | dac (right)" in section(text, "Logic after the crossing"), text
    assert "`chain[0].rx.sample`" not in section(text, "Logic after the crossing"), "a RAM write port is a register input"


def case_port():
    netlist = base()
    plant_port(netlist)
    faults, text = run(netlist)
    assert "`pps` | port (pins) | timer (timer)" in section(text, "Logic on both sides"), text


def case_long_hop():
    netlist = base()
    plant_long_hop(netlist)
    faults, text = run(netlist)
    assert not faults, faults
    assert "`adc.strobe` | adc (left) | dac (right)" in section(text, "Registered hops"), text


def case_unknown_cell():
    netlist = base()
    plant_unknown(netlist)
    try:
        run(netlist)
    except checker.CheckError as error:
        assert "SB_LUT4" in str(error)
        return
    raise AssertionError("an unknown cell type was accepted")


def case_missing_netlist():
    try:
        checker.check(["T=/nonexistent/qru.json"], checker.ALLOW, checker.CROSSINGS, quiet=True)
    except checker.CheckError as error:
        assert "cannot read" in str(error)
        return
    raise AssertionError("a missing netlist was accepted")


def main():
    cases = [(name, function) for name, function in globals().items() if name.startswith("case_")]
    passed = failed = 0
    for name, function in cases:
        try:
            function()
            passed += 1
            print(f"PASS {name[len('case_'):]}")
        except Exception as error:
            failed += 1
            print(f"FAIL region-crossings {name[len('case_'):]}: {type(error).__name__} {str(error)[:2000]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
