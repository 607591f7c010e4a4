#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

import netlist
import pending

WORKLOADS = ("workload", "partial", "idle")
SRAM_LIB = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%s_typ_1p20V_25C.lib"
STATES = [(men, wen, ren) for men in (0, 1) for wen in (0, 1) for ren in (0, 1)]
CELL_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PAD_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
PAD_LEFS = ("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
            "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef")
MACROS = ["RM_IHPSG13_1P_%s_c2_bm_bist" % size for size in ("512x64", "512x16", "256x48", "512x32")]

LEVELS = ("root and trunk", "branch gates", "register-group trees", "leaf registers", "logic", "SRAMs", "pads")
TRUNK_CELL = re.compile(r"clock_(root|trunk_\w+|sram_\w+)$")
BRANCH_GATE = re.compile(r"u_core\.u_\w+_branch_gate\.u_cell$")

# workloads of the specification, and the video and report words that show them
FULL_LOAD = {"cells": 2048, "plots": 64, "conflicts": 32, "live": 256}
PARTIAL_LOAD = {"cells": 512, "plots": 16}
READ_FRAME_BITS = 48
SWEEP_BIT = 0x2000
CELL_BIT = 0x1000
NEW, DELETE = 1, 4


def clock_energies(master):
    """Energy in pJ of one A_CLK edge of a macro for each state of A_MEN, A_WEN and A_REN, and its leakage in mW."""
    text = open(os.path.expandvars(SRAM_LIB % master)).read()
    start = text.index("pin(A_CLK)")
    end = re.compile(r"\n\s*(pin|bus)\s*\(").search(text, start + 10).start()
    block = text[start:end]
    energies = [0.0] * 8
    groups = re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)'
                        r'\s*;?\s*\}\s*fall_power\("scalar"\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)', block)
    if not groups:
        raise ValueError("no internal power on A_CLK of %s" % master)
    for condition, rise, fall in groups:
        expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        for index, (men, wen, ren) in enumerate(STATES):
            if eval(expression, {}, {"A_MEN": men, "A_WEN": wen, "A_REN": ren}):
                energies[index] += float(rise) + float(fall)
    leakage = float(re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M).group(1)) * 1e-6
    return energies, leakage


class Library:
    """Pin directions, clock pins and the kind of every cell in the Liberty files that the power report reads,
    and the pad ring's cells from its LEF files."""

    def __init__(self, macros):
        self.pins = {}
        self.clocks = {}
        self.kind = {}
        self.select = {}
        self.tie = {}
        self.read(CELL_LIB, None)
        self.read(PAD_LIB, "pad")
        for macro in macros:
            self.read(SRAM_LIB % macro, "sram")
        self.pads = set()
        for path in PAD_LEFS:
            self.pads.update(re.findall(r"^MACRO\s+(\S+)", open(os.path.expandvars(path)).read(), re.M))
        self.pads.update(name for name, kind in self.kind.items() if kind == "pad")

    def read(self, path, kind):
        text = re.sub(r"/\*.*?\*/", "", open(os.path.expandvars(path)).read(), flags=re.S)
        token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*?)"?\s*;')
        stack = []
        cells = {}
        for match in token.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
                if match.group(1) == "cell":
                    cells[stack[-1][1]] = {"pins": {}, "groups": set(), "gating": False}
                elif len(stack) > 1 and stack[-2][0] == "cell":
                    cells[stack[-2][1]]["groups"].add(match.group(1))
            elif match.group(0) == "}":
                if stack:
                    stack.pop()
            elif stack and stack[0][0] == "library":
                names = [name for group, name in stack if group == "cell"]
                if not names:
                    continue
                cell = cells[names[0]]
                if stack[-1][0] == "cell" and match.group(3) == "clock_gating_integrated_cell":
                    cell["gating"] = True
                elif stack[-1][0] in ("pin", "bus") and match.group(3) in ("direction", "clock", "function"):
                    cell["pins"].setdefault(stack[-1][1], {})[match.group(3)] = match.group(4).strip()
        if not cells:
            raise ValueError("no cells read from %s" % path)
        for name, cell in cells.items():
            pins = cell["pins"]
            self.pins[name] = {pin: values.get("direction", "") for pin, values in pins.items()}
            self.clocks[name] = [pin for pin, values in pins.items() if values.get("clock") == "true"]
            inputs = [pin for pin, values in pins.items() if values.get("direction") == "input"]
            outputs = [values.get("function", "") for values in pins.values() if values.get("direction") == "output"]
            function = outputs[0].replace(" ", "") if len(outputs) == 1 else ""
            mux = re.match(r"\(!(\w+)\*(\w+)\)\+\(\1\*(\w+)\)$", function)
            if kind:
                self.kind[name] = kind
            elif cell["gating"]:
                self.kind[name] = "gate"
            elif cell["groups"] & {"ff", "latch"}:
                self.kind[name] = "register"
            elif len(inputs) == 1 and function == inputs[0]:
                self.kind[name] = "buffer"
            elif len(inputs) == 1 and function in ("!%s" % inputs[0], "!(%s)" % inputs[0]):
                self.kind[name] = "inverter"
            elif mux and sorted(inputs) == sorted(mux.groups()):
                self.kind[name] = "mux"
                self.select[name] = mux.groups()
            elif not inputs and function in ("0", "1"):
                self.kind[name] = "tie"
                self.tie[name] = int(function)
            else:
                self.kind[name] = "logic"


class ClockNetwork:
    """The source of every clock pin, traced up through buffers, inverters, muxes, clock gates and dividing
    registers to a clock pad, with the ports that the functional constraints hold constant at their values."""

    def __init__(self, design, library, constants):
        self.design = design
        self.library = library
        self.constants = constants
        self.drivers = {}
        for name, (master, pins) in design.cells.items():
            if master not in library.kind:
                raise ValueError("%s is a %s, which no Liberty file describes" % (name, master))
            for pin, net in pins.items():
                if library.pins[master].get(pin) == "output":
                    self.drivers[net] = (name, pin)
        self.sources = {}
        self.cells = {}
        self.dividers = set()

    def clock_net(self, cell):
        master, pins = self.design.cells[cell]
        pin = self.library.clocks[master][0]
        if not pins.get(pin):
            raise ValueError("clock pin %s/%s is not connected" % (cell, pin))
        return pins[pin]

    def source(self, net):
        """Clock port of the net and the gates and dividers above it, nearest first."""
        if net in self.sources:
            if self.sources[net] is None:
                raise ValueError("clock network loops through net %s" % net)
            return self.sources[net]
        self.sources[net] = None
        if net not in self.drivers:
            raise ValueError("clock net %s has no driver" % net)
        cell, pin = self.drivers[net]
        master, pins = self.design.cells[cell]
        kind = self.library.kind[master]
        if kind == "pad":
            found = (pins.get("pad", cell), ())
        elif kind in ("buffer", "inverter"):
            found = self.source(pins[next(p for p, d in self.library.pins[master].items() if d == "input")])
            self.cells[cell] = found
        elif kind == "mux":
            select, first, second = self.library.select[master]
            value = self.constant(pins.get(select))
            if value is None:
                raise ValueError("clock mux %s (%s) has a select that the functional constraints leave free"
                                 % (cell, master))
            found = self.source(pins[second if value else first])
            self.cells[cell] = found
        elif kind == "tie":
            # a clock pin held by a tie cell, such as a spare clock gate's, never toggles
            found = ("tied-off", ())
        elif kind in ("gate", "register"):
            port, above = self.source(self.clock_net(cell))
            found = (port, (cell,) + above)
            if kind == "gate":
                self.cells[cell] = (port, above)
            else:
                self.dividers.add(cell)
        else:
            raise ValueError("clock net %s is driven by %s (%s), which is no pad, buffer, inverter, mux, clock "
                             "gate or register" % (net, cell, master))
        self.sources[net] = found
        return found

    def constant(self, net):
        if net not in self.drivers:
            return None
        cell, _ = self.drivers[net]
        master, pins = self.design.cells[cell]
        kind = self.library.kind[master]
        if kind == "pad":
            return self.constants.get(pins.get("pad"))
        if kind == "tie":
            return self.library.tie[master]
        if kind in ("buffer", "inverter"):
            value = self.constant(pins[next(p for p, d in self.library.pins[master].items() if d == "input")])
            if value is None:
                return None
            return value if kind == "buffer" else 1 - value
        return None


def case_constants(path):
    """Ports held constant by set_case_analysis in a mode's SDC."""
    text = open(path).read()
    found = re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]", text, re.M)
    if not found:
        raise ValueError("no set_case_analysis on a port in %s" % path)
    return {port: int(value) for value, port in found}


def classify(design, library, constants):
    """Clock-network level of every cell of the netlist, and the clock port of each clock-network cell."""
    network = ClockNetwork(design, library, constants)
    for name, (master, pins) in design.cells.items():
        kind = library.kind[master]
        if kind in ("register", "gate"):
            if not library.clocks[master]:
                raise ValueError("%s (%s) has no clock pin in its Liberty" % (name, master))
            source = network.source(network.clock_net(name))
            if kind == "gate":
                network.cells[name] = source
        elif kind == "sram":
            for pin in library.clocks[master]:
                if pins.get(pin):
                    network.source(pins[pin])

    branch = {name for name in network.cells if BRANCH_GATE.match(name)}
    levels = {}
    ports = {}
    for name, (port, above) in network.cells.items():
        ports[name] = port
        gates = [cell for cell in above if cell not in network.dividers]
        if library.kind[design.cells[name][0]] == "gate":
            if name in branch and gates:
                raise ValueError("branch gate %s sits below clock gate %s" % (name, gates[0]))
            if name not in branch and any(cell not in branch for cell in gates):
                raise ValueError("clock gate %s sits below register-group gate %s, which is not a branch gate"
                                 % (name, next(cell for cell in gates if cell not in branch)))
            levels[name] = "branch gates" if name in branch else "register-group trees"
        elif not above:
            levels[name] = "root and trunk"
        elif above[0] in branch:
            levels[name] = "branch gates"
        else:
            levels[name] = "register-group trees"

    for name, (master, _) in design.cells.items():
        if BRANCH_GATE.match(name) and name not in branch:
            raise ValueError("%s is named as a branch gate but is no clock gate on a clock network" % name)
        if TRUNK_CELL.match(name) and levels.get(name) != "root and trunk":
            raise ValueError("%s is named as a trunk cell but traces to %s" % (
                name, levels.get(name, "no clock network")))
        if name in levels:
            continue
        kind = library.kind[master]
        if kind == "register":
            levels[name] = "leaf registers"
        elif kind == "sram":
            levels[name] = "SRAMs"
        elif master in library.pads:
            levels[name] = "pads"
        else:
            levels[name] = "logic"
    return levels, ports, sorted(network.dividers)


def physical_level(name, master, library):
    """Level of a layout instance that the netlist leaves out: pad ring cells, fill and decap cells."""
    if master in library.pads:
        return "pads"
    if library.kind.get(master) == "logic" and "output" not in library.pins[master].values():
        return "logic"
    raise ValueError("%s (%s) is in the layout but not in the netlist, and is no pad, fill or decap cell"
                     % (name, master))


def read_hex(path):
    values = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


class Case:
    """A case's video, its sweeps and its rounds from the reference files, with the live tracks at the end of
    each round counted from the reference reports (NEW adds one, DELETE takes one, MOVE keeps the count)."""

    def __init__(self, root, name):
        directory = os.path.join(root, name)
        meta = read_hex(os.path.join(directory, "meta.hex"))
        self.video = read_hex(os.path.join(directory, "video.hex"))
        if len(self.video) != meta[0]:
            raise ValueError("%s: %d video lines against %d in meta.hex" % (directory, len(self.video), meta[0]))
        reports = read_hex(os.path.join(directory, "reports.hex"))
        if len(reports) != meta[1] or len(reports) % 3:
            raise ValueError("%s: %d report words against %d in meta.hex" % (directory, len(reports), meta[1]))
        kinds = [reports[word] >> 28 for word in range(0, len(reports), 3)]
        if kinds.count(NEW) - kinds.count(DELETE) != meta[-1]:
            raise ValueError("%s: NEW less DELETE reports give %d tracks, meta.hex ends with %d" % (
                directory, kinds.count(NEW) - kinds.count(DELETE), meta[-1]))
        rounds = read_hex(os.path.join(directory, "rounds.hex"))
        if len(rounds) != rounds[0] + 1:
            raise ValueError("%s: rounds.hex does not hold %d rounds" % (directory, rounds[0]))
        self.rounds = []
        first = 0
        for number, row in enumerate(rounds[1:]):
            following, made = row >> 40, (row >> 24) & 0xFFFF
            live = kinds[:made].count(NEW) - kinds[:made].count(DELETE)
            self.rounds.append((number, first, following, (row >> 8) & 0xFF, row & 0xFF, live, made))
            first = following
        starts = [line for line, word in enumerate(self.video) if word & SWEEP_BIT]
        self.sweeps = []
        for start, end in zip(starts, starts[1:] + [len(self.video)]):
            cells = sum(1 for word in self.video[start + 1:end] if word & CELL_BIT and not word & SWEEP_BIT)
            self.sweeps.append((start, end, cells))


def window_lines(text, settle_us, start_ns, end_ns):
    """Video lines at the window's ends; the video starts settle_us before the window."""
    period = re.search(r"vid_clk ([\d.]+) ns", text)
    if not period:
        raise RuntimeError("no vid_clk period in the activity run's log")
    period = float(period.group(1))
    video_start = start_ns - settle_us * 1000.0
    return int((start_ns - video_start) / period), int((end_ns - video_start) / period), period


def evidence(workload, case, text, settle_us, start, end, nets, macros):
    """What the window holds, against the workload's definition; gives the figures and the misses."""
    played = re.search(r"case (\w+): (\d+) video lines", text)
    if not played or played.group(1) != workload or int(played.group(2)) != len(case.video):
        raise RuntimeError("the %s run did not play the case %s of %d video lines" % (
            workload, workload, len(case.video)))
    first, last, period = window_lines(text, settle_us, start, end)
    sweeps = [sweep for sweep in case.sweeps if sweep[0] < last and sweep[1] > first]
    rounds = [item for item in case.rounds if item[1] < last and item[2] > first]
    misses = []
    figures = {"lines": (first, last), "spacing": sorted({sweep[1] - sweep[0] for sweep in sweeps[:-1]})}
    if workload == "idle":
        words = sum(1 for word in case.video if word & (CELL_BIT | SWEEP_BIT))
        for port in ("vid_valid", "vid_sweep", "rpt_valid", "vid_clk", "spi_cs_n", "spi_sclk", "spi_mosi"):
            if port not in nets:
                raise RuntimeError("no activity of port %s in the idle run" % port)
        high = nets["vid_valid"][1] + nets["vid_sweep"][1] + nets["vid_valid"][4] + nets["vid_sweep"][4]
        selects = sum(sum(counts[4:]) for _, counts in macros.values())
        frames = nets["spi_cs_n"][4] / 2.0
        edges = nets["spi_sclk"][4]
        per_frame = 2 * READ_FRAME_BITS
        if words:
            misses.append("%d valid video words in the case" % words)
        if high:
            misses.append("vid_valid or vid_sweep high in the window")
        if not nets["vid_clk"][4]:
            misses.append("vid_clk stopped")
        if nets["rpt_valid"][4]:
            misses.append("records sent")
        if selects:
            misses.append("%d SRAM selects, so the host read memory" % selects)
        if not frames or abs(edges - per_frame * frames) > per_frame:
            misses.append("%d spi_sclk edges in %.1f frames, not %d-bit register reads" % (
                edges, frames, READ_FRAME_BITS))
        summary = ("%d of %d video words valid in the case, vid_valid and vid_sweep low through the window while "
                   "vid_clk made %d edges, no record, no SRAM select; SPI %.1f frames (%d spi_cs_n edges) with %d "
                   "spi_sclk edges, %d a %d-bit register read, and %d spi_mosi edges" % (
                       words, len(case.video), nets["vid_clk"][4], frames, nets["spi_cs_n"][4], edges, per_frame,
                       READ_FRAME_BITS, nets["spi_mosi"][4]))
        return summary, misses, figures

    spec = FULL_LOAD if workload == "workload" else PARTIAL_LOAD
    for sweep in sweeps:
        if sweep[2] != spec["cells"]:
            misses.append("sweep at line %d has %d cells" % (sweep[0], sweep[2]))
    for number, _, _, plots, conflicts, live, _ in rounds:
        if plots != spec["plots"]:
            misses.append("round %d has %d plots" % (number, plots))
        if "conflicts" in spec and conflicts != spec["conflicts"]:
            misses.append("round %d has %d conflicts" % (number, conflicts))
        if "live" in spec and live != spec["live"]:
            misses.append("round %d ends with %d live tracks" % (number, live))
    if not sweeps or not rounds:
        misses.append("no sweep or round in the window")
        return "window at video lines %d to %d holds no sweep or round" % (first, last), misses, figures
    def spread(values):
        return "/".join(str(value) for value in sorted(set(values)))

    received = re.search(r"PROBE window .* (\d+) records", text)
    before = max([item[6] for item in case.rounds if item[2] <= last] or [0])
    spacing = figures["spacing"][0] if figures["spacing"] else 0
    summary = ("window at video lines %d to %d: sweeps at lines %d to %d, %s cells each, %s lines (%.1f us) apart; "
               "rounds %d to %d with %s plots, %s conflicts and %s live tracks; %s records received by the window's "
               "end, where the reference has made %d before round %d and %d by its end" % (
                   first, last, sweeps[0][0], sweeps[-1][0], spread(s[2] for s in sweeps), spread(figures["spacing"]),
                   spacing * period / 1000.0, rounds[0][0], rounds[-1][0], spread(r[3] for r in rounds),
                   spread(r[4] for r in rounds), spread(r[5] for r in rounds),
                   received.group(1) if received else "no", before, rounds[-1][0], rounds[-1][6]))
    return summary, misses, figures


def read_nets(path, window_ps):
    """Activity of the netlist's nets over the window. The time before the window, which the simulator
    counts as low, is taken off T0."""
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)")
    nets = {}
    inside = False
    for line in open(path):
        stripped = line.strip()
        if not inside:
            inside = stripped == "(INSTANCE dut"
            continue
        if stripped.startswith("(INSTANCE"):
            break
        match = entry.match(line)
        if match:
            t1, tz, tx, tc = (int(match.group(k)) for k in (3, 4, 5, 7))
            t1 = min(t1, window_ps)
            nets[match.group(1).replace("\\", "")] = (max(0, window_ps - t1 - tz - tx), t1, tz, tx, tc)
    if not nets:
        raise RuntimeError("no nets of the design in %s" % path)
    return nets


def pin_saif(nets, design, out_path, window_ps):
    """A SAIF of the design's pins, one INSTANCE a cell, from the activity of the netlist's nets.

    The simulator traces the nets of the netlist module alone, because tracing every cell's ports is far
    slower, and the power report annotates pins, so each net's figures are given to the pins on it. Names
    go unescaped, as the power report finds the instances of a flat netlist only that way."""

    def figures(values):
        return "(T0 %d) (T1 %d) (TZ %d) (TX %d) (TB 0) (TC %d)" % values

    with open(out_path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                  "(TIMESCALE 1 ps)\n(DURATION %d)\n(INSTANCE dut\n (NET\n" % window_ps)
        for name, values in nets.items():
            if "." not in name:
                out.write("  (%s %s)\n" % (name, figures(values)))
        out.write(" )\n")
        for cell, (master, connections) in design.cells.items():
            lines = []
            for pin, net in connections.items():
                if net in nets:
                    lines.append("   (%s %s)\n" % (pin, figures(nets[net])))
            if lines:
                out.write(" (INSTANCE %s\n  (NET\n%s  )\n )\n" % (cell, "".join(lines)))
        out.write(")\n)\n")


def simulate(args, workload):
    work = os.path.join(args.work, workload)
    os.makedirs(work, exist_ok=True)
    raw = os.path.join(work, "raw.saif")
    log = os.path.join(work, "sim.log")
    settle = args.settle_us[WORKLOADS.index(workload)]
    for stale in (raw, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = [args.binary, "+test=" + workload, "+period_ns=%s" % args.period_ns, "+verilator+rand+reset+2",
               "+saif=" + raw, "+settle_ns=%d" % (settle * 1000), "+window_ns=%d" % (args.window_us * 1000)]
    return subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT), work


def read_sim(work, period_ns):
    text = open(os.path.join(work, "sim.log")).read()
    bench = re.search(r"^grodno_tb \w+: clk ([\d.]+) ns", text, re.M)
    if not bench or abs(float(bench.group(1)) - period_ns) >= 1e-3:
        raise RuntimeError("the bench in %s ran clk at %s ns, not %s ns" % (
            os.path.join(work, "sim.log"), bench.group(1) if bench else "no stated period", period_ns))
    window = re.search(r"PROBE window ([\d.]+) ns to ([\d.]+) ns, video playing (\d+), (\d+) bench errors", text)
    if not window or "PROBE FAIL" in text or window.group(3) != "1" or window.group(4) != "0":
        raise RuntimeError("no clean activity window in %s" % os.path.join(work, "sim.log"))
    start, end = float(window.group(1)), float(window.group(2))
    macros = {}
    for match in re.finditer(r"MACRO (\S+)\.probe (\S+) window ((?:\d+ ?){8})", text):
        macros[match.group(1)] = (match.group(2), [int(value) for value in match.group(3).split()])
    if len(macros) != 9:
        raise RuntimeError("%d macros counted in %s" % (len(macros), work))
    return start, end, macros


def report_power(args, work, saif):
    log = os.path.join(work, "power.log")
    instances = os.path.join(work, "instances.txt")
    masters = os.path.join(work, "masters.txt")
    for stale in (log, instances, masters):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, CHECK_DEF=args.def_file, CHECK_SDC=args.sdc, CHECK_SAIF=saif,
                       CHECK_SPEF=args.spef or "", CHECK_SCOPE="dut", CHECK_INSTANCES=instances,
                       CHECK_MASTERS=masters)
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", "scripts/power.tcl"],
                                stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=1200).returncode
    text = open(log).read()
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % group, text, re.M)
        if not match:
            raise RuntimeError("no %s row in the power report, see %s" % (group, log))
        groups[group] = float(match.group(4)) * 1e3
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if status != 0 or not annotated or not unannotated:
        raise RuntimeError("power report ended with exit %d or without annotation figures, see %s" % (status, log))
    share = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    return groups, share, read_instances(instances, masters, log)


def read_instances(instances, masters, log):
    """Power in mW and master of every layout instance, by name without escapes."""
    listed = re.search(r"^POWER instances (\d+)", open(log).read(), re.M)
    if not listed:
        raise RuntimeError("the power report wrote no instance list, see %s" % log)
    power = {}
    row = re.compile(r"^\s*([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+(\S+)\s*$")
    for line in open(instances):
        match = row.match(line)
        if match:
            power[match.group(5).replace("\\", "")] = float(match.group(4)) * 1e3
        elif line.strip() and not re.match(r"^\s*(Internal|Power|-+)\s", line + " "):
            raise RuntimeError("unparsed line in %s: %s" % (instances, line.strip()))
    cells = {}
    for line in open(masters):
        name, master = line.split()
        cells[name.replace("\\", "")] = master
    if len(power) != int(listed.group(1)) or set(power) != set(cells):
        raise RuntimeError("%d instance powers and %d masters for %s instances, see %s" % (
            len(power), len(cells), listed.group(1), instances))
    return {name: (cells[name], power[name]) for name in power}


def part_of(name, ports):
    return "trunk cells" if TRUNK_CELL.match(name) else "%s tree" % ports[name]


def level_power(levels, ports, library, instances, groups):
    """Power in mW of each level, and of each clock port's share of a clock level. The levels must add up to the
    report's total and their standard cells to its cell power, so that the split and the ratios rest on the
    same figures."""
    power = collections.Counter()
    parts = collections.Counter()
    for name, (master, watts) in instances.items():
        level = levels.get(name) or physical_level(name, master, library)
        power[level] += watts
        if name in ports:
            parts[(level, part_of(name, ports))] += watts
    missing = [name for name in levels if name not in instances]
    if missing:
        raise RuntimeError("%d netlist cells have no power in the report, first %s" % (len(missing), missing[0]))
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    standard = sum(power[level] for level in LEVELS if level not in ("SRAMs", "pads"))
    if abs(standard - cells) > 1e-3 * cells or abs(sum(power.values()) - groups["Total"]) > 1e-3 * groups["Total"]:
        raise RuntimeError("the levels add to %.3f mW of cells and %.3f mW in all, the report gives %.3f and %.3f mW"
                           % (standard, sum(power.values()), cells, groups["Total"]))
    return power, parts


def level_table(results, counts, part_counts):
    """The level table in mW, one column a workload, with the clock ports' shares under each clock level."""
    columns = [results[workload] for workload in WORKLOADS]
    lines = ["%-30s %7s %10s %10s %10s %13s %10s" % ("level (mW)", "cells", "full load", "partial", "idle",
                                                    "partial/full", "idle/full")]

    def row(label, count, values):
        if not count:
            return "%-30s %7s %10s %10s %10s" % (label, "absent", "absent", "absent", "absent")
        full, partial, idle = values
        return "%-30s %7d %10.3f %10.3f %10.3f %12.1f%% %9.1f%%" % (
            label, count, full, partial, idle, 100.0 * partial / full if full else 0.0,
            100.0 * idle / full if full else 0.0)

    for level in LEVELS:
        lines.append(row(level, counts[level], [column["levels"][level] for column in columns]))
        parts = sorted((part != "trunk cells", part) for (owner, part) in part_counts if owner == level)
        if len(parts) > 1:
            for _, part in parts:
                lines.append(row("  " + part, part_counts[(level, part)],
                                 [column["parts"][(level, part)] for column in columns]))
    lines.append(row("total", sum(counts.values()), [sum(column["levels"].values()) for column in columns]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="the activity probe built on the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--source", required=True, help="what the netlist is, for the figure")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cases", default="tests/cases", help="the cases that the testbench plays")
    parser.add_argument("--sdc", default="constraints/func.sdc",
                        help="the functional mode, whose constant ports set the clock muxes, read by the power report")
    parser.add_argument("--period-ns", type=float, default=8.68, help="clk period of the bench")
    parser.add_argument("--settle-us", type=int, nargs=3, default=[1500, 300, 300],
                        help="time from the video's start to the window, for workload, partial and idle")
    parser.add_argument("--window-us", type=int, default=300)
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--partial-limit", type=float, default=40.0)
    args = parser.parse_args()

    results = {}
    misses = []
    try:
        design = netlist.Netlist(args.netlist)
        library = Library(MACROS)
        levels, ports, dividers = classify(design, library, case_constants(args.sdc))
        counts = collections.Counter(levels.values())
        part_counts = collections.Counter((levels[name], part_of(name, ports)) for name in ports)
        print("levels of %d netlist cells: %s; clocks divided by %s" % (
            len(levels), ", ".join("%s %d" % (level, counts[level]) for level in LEVELS),
            ", ".join(dividers) or "no register"))

        runs = [simulate(args, workload) for workload in WORKLOADS]
        for process, _ in runs:
            if process.wait(timeout=1800) != 0:
                raise RuntimeError("activity run ended with exit %d" % process.returncode)
        for index, (workload, (_, work)) in enumerate(zip(WORKLOADS, runs)):
            start, end, macros = read_sim(work, args.period_ns)
            window_ps = int(round((end - start) * 1000))
            nets = read_nets(os.path.join(work, "raw.saif"), window_ps)
            saif = os.path.join(work, "pins.saif")
            pin_saif(nets, design, saif, window_ps)
            groups, share, instances = report_power(args, work, saif)
            if share < 95.0:
                raise RuntimeError("only %.1f%% of the pins of the %s run have activity" % (share, workload))
            sram = 0.0
            for master, counts_by_state in macros.values():
                energies, leakage = clock_energies(master)
                sram += sum(c * e for c, e in zip(counts_by_state, energies)) / (end - start) + leakage
            cells = groups["Total"] - groups["Macro"] - groups["Pad"]
            power, parts = level_power(levels, ports, library, instances, groups)
            report_sram = power["SRAMs"]
            power["SRAMs"] = sram
            text = open(os.path.join(work, "sim.log")).read()
            summary, missed, figures = evidence(workload, Case(args.cases, workload), text, args.settle_us[index],
                                                start, end, nets, macros)
            misses.extend("%s: %s" % (workload, miss) for miss in missed)
            results[workload] = {"cells": cells, "sram": sram, "levels": power, "parts": parts, "figures": figures}
            print("%-8s window %.0f to %.0f us: cells %.3f mW (clock %.3f), SRAM %.3f mW from access counts "
                  "(%.3f mW by the power report), pads %.3f mW, %.1f%% of pins annotated" %
                  (workload, start / 1e3, end / 1e3, cells, groups["Clock"], sram, report_sram, groups["Pad"],
                   share))
            print("%-8s %s" % (workload, summary))
        if results["partial"]["figures"]["spacing"] != results["workload"]["figures"]["spacing"]:
            misses.append("partial: sweeps %s lines apart, full load %s" % (
                results["partial"]["figures"]["spacing"], results["workload"]["figures"]["spacing"]))
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        print("CHECK power: FAIL did not run: %s" % error)
        pending.update("own_power_idle_ratio", "power did not run: %s" % error)
        pending.update("own_power_partial_ratio", "power did not run: %s" % error)
        return 1

    table = level_table(results, counts, part_counts)
    with open(os.path.join(args.work, "levels.txt"), "w") as out:
        out.write("".join(line + "\n" for line in table))
    for line in table:
        print("POWER " + line)

    basis = "%s, %s, typical corner, estimate" % (args.source, "extracted SPEF" if args.spef else "estimated wires")
    if misses:
        text = "the activity windows are not the specified workloads: %s (%s)" % ("; ".join(misses), basis)
        print("CHECK power: FAIL " + text)
        pending.update("own_power_idle_ratio", text)
        pending.update("own_power_partial_ratio", text)
        return 1
    full, partial, idle = (results[w] for w in WORKLOADS)
    idle_ratio = 100.0 * idle["cells"] / full["cells"]
    partial_ratio = 100.0 * (partial["cells"] + partial["sram"]) / (full["cells"] + full["sram"])
    idle_text = "idle cell power %.1f%% of full load (%.3f of %.3f mW, limit %.0f%%), %s" % (
        idle_ratio, idle["cells"], full["cells"], args.idle_limit, basis)
    partial_text = "partial-load cells and SRAMs %.1f%% of full load (%.3f of %.3f mW, limit %.0f%%), %s" % (
        partial_ratio, partial["cells"] + partial["sram"], full["cells"] + full["sram"], args.partial_limit, basis)
    idle_ok = idle_ratio <= args.idle_limit
    partial_ok = partial_ratio <= args.partial_limit
    ok = idle_ok and partial_ok
    print("CHECK power: %s idle %.1f%% (limit %.0f%%), partial %.1f%% (limit %.0f%%); full load %.2f mW cells "
          "and %.2f mW SRAMs (%s)" % ("PASS" if ok else "FAIL", idle_ratio, args.idle_limit, partial_ratio,
                                      args.partial_limit, full["cells"], full["sram"], basis))
    for key, good, text in (("own_power_idle_ratio", idle_ok, idle_text),
                            ("own_power_partial_ratio", partial_ok, partial_text)):
        if good:
            pending.clear(key)
        else:
            pending.update(key, text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
