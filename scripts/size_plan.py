#!/usr/bin/env python3
# Planned cell count of the block

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Logic cells a register bit needs besides its flop, by the kind of logic in front of it.
# Each kind is measured on the synthesized netlist of run signoff-04 over the register groups
# named in CALIBRATION, with every cell counted with the registers that it feeds. A register
# with nothing in front of it costs no logic when it feeds logic, which takes the inverted
# output of DFFHQNx1, and one inverter when it feeds another register, a macro or a port.
COSTS = {
    "stage": 0.00,
    "pipeline": 1.00,
    "reset": 1.31,
    "enable": 2.65,
    "reset_enable": 3.84,
    "counter": 3.50,
    "select2": 4.47,
    "select5": 4.27,
    "select8": 12.43,
    "add16": 2.91,
    "add32": 4.41,
    "shift": 5.36,
    "compare": 2.09,
    "onehot50": 45.71,
    "onehot64": 50.18,
    "select32": 67.29,
}

# register groups of each kind, and the operand bits that a compare is counted by
CALIBRATION = {
    "stage": (["u_capture.in_data"], None),
    "pipeline": (["u_engine.butterfly_twiddle", "u_engine.output_y0"], None),
    "reset": (["u_engine.read_tag", "u_engine.output_tag", "u_engine.multiply_tag", "u_engine.twiddle_tag"], None),
    "enable": (["u_handoff.report_value", "u_handoff.report_lag", "u_engine.u_read_crossbar.return_*"], None),
    "reset_enable": (["u_engine.current_*"], None),
    "counter": (["u_capture.drop_*", "u_capture.window_timeouts", "u_handoff.tap_skip", "u_handoff.tap_fault",
                 "u_handoff.status_timeouts", "u_handoff.drop_status"], None),
    "select2": (["u_capture.read_word"], None),
    "select5": (["u_engine.u_butterfly.shifted_*"], None),
    "select8": (["u_engine.u_read_crossbar.operand"], None),
    "add16": (["u_engine.u_butterfly.sum_*", "u_engine.u_butterfly.diff_*", "u_engine.u_butterfly.a?"], None),
    "add32": (["u_xspec.u_lane_?.low_sum"], None),
    "shift": (["u_xspec.u_lane_?.aligned"], None),
    "compare": (["u_peak.insert_above_high", "u_peak.insert_above_low"], 64 * 15),
    "onehot50": (["u_xspec.nrm_re", "u_xspec.nrm_im"], None),
    "onehot64": (["u_peak.probe"], None),
    "select32": (["u_ring.u_registers.table_word"], None),
}

# The complex multiplier is synthesized alone with the flow's settings (--measure): cells and flops
# without its 64 operand flops.
MULTIPLIER_CELLS = 6931
MULTIPLIER_FLOPS = 582

# Cells of the signoff-04 database (eco-cm3-02) by stage, counted by instance name: placement
# removes the synthesis buffers and adds its own repair and the scan enable tree, and the clock
# tree, hold repair and ECO port buffers follow.
STAGES = {"synthesized": 81865, "flops": 13703, "placed": 79341, "clock_tree": 990, "hold": 4669, "fixed": 25}

MULTIPLIER_KERNEL = r"""
module k_complex_multiplier (input logic clk, input logic [15:0] a_re, a_im, b_re, b_im, output logic [32:0] re, im);
  logic [15:0] r0, r1, r2, r3;
  always_ff @(posedge clk) begin r0 <= a_re; r1 <= a_im; r2 <= b_re; r3 <= b_im; end
  fft_complex_multiplier u_multiplier (.clk(clk), .a_re(r0), .a_im(r1), .b_re(r2), .b_im(r3), .product_re(re), .product_im(im));
endmodule
"""

KERNEL_SDC = """create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
"""


def measure(folder):
    """Synthesize fft_complex_multiplier behind operand registers with the synthesis settings of flow/config.mk."""
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    keep = ("CORNER", "ASAP7_USE_VT", "SYNTH_HIERARCHICAL", "SYNTH_ARGS", "ADDER_MAP_FILE", "SYNTH_HDL_FRONTEND")
    settings = [line.rstrip() for line in open(os.path.join(ROOT, "flow", "config.mk"))
                if re.match(r"export\s+(\w+)\s*\??=", line) and line.split()[1] in keep]
    if len(settings) != len(keep):
        sys.exit(f"FAIL flow/config.mk gives {len(settings)} of the {len(keep)} synthesis settings")
    dont_use = ""
    for line in open(os.path.join(ROOT, "flow", "settings.mk")):
        if line.startswith("export SYNTH_DONT_USE"):
            dont_use = line.split("=", 1)[1].strip()
    with open(os.path.join(folder, "kernel.sv"), "w") as out:
        out.write(MULTIPLIER_KERNEL)
    with open(os.path.join(folder, "kernel.sdc"), "w") as out:
        out.write(KERNEL_SDC)
    with open(os.path.join(folder, "config.mk"), "w") as out:
        out.write("export DESIGN_NAME = k_complex_multiplier\nexport PLATFORM = asap7\n"
                  f"export VERILOG_FILES = {folder}/kernel.sv {ROOT}/rtl/fft_multiplier.sv "
                  f"{ROOT}/rtl/fft_complex_multiplier.sv\nexport SDC_FILE = {folder}/kernel.sdc\n" +
                  "\n".join(settings) + "\n")
    work = os.path.join(folder, "work")
    print(f"size: synthesizing fft_complex_multiplier in {work}", flush=True)
    with open(work + ".log", "w") as log:
        status = subprocess.run(["make", "--no-print-directory", "-C", FLOW_HOME, f"DESIGN_CONFIG={folder}/config.mk",
                                 f"WORK_HOME={work}", "NUM_CORES=1", f"DONT_USE_CELLS={dont_use}", "synth"],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    cells = flops = None
    for dirpath, _, files in os.walk(work):
        if "synth_stat.txt" in files:
            for line in open(os.path.join(dirpath, "synth_stat.txt")):
                fields = line.split()
                if len(fields) == 3 and fields[2] == "cells":
                    cells = int(fields[0])
                elif len(fields) == 3 and fields[2].startswith("DFF"):
                    flops = (flops or 0) + int(fields[0])
    if status or cells is None or flops is None:
        sys.exit(f"FAIL the multiplier kernel did not synthesize, log in {work}.log")
    print(f"size: complex multiplier {cells - 64} cells, {flops - 64} flops "
          f"(kernel {cells} cells with 64 operand flops)")


class Group:
    """Register group of one table row, with the logic in front of its flops."""

    def __init__(self, row, basis):
        self.row = row
        self.basis = basis
        self.flops = 0
        self.logic = 0.0

    def registers(self, bits, kind="stage"):
        self.flops += bits
        self.logic += bits * COSTS[kind]
        return self

    def logic_of(self, kind, bits):
        self.logic += bits * COSTS[kind]
        return self

    def cells(self, count):
        self.logic += count
        return self

    def block(self, cells, flops, count):
        self.flops += flops * count
        self.logic += (cells - flops) * count
        return self


def census():
    groups = []

    def group(row, basis):
        groups.append(Group(row, basis))
        return groups[-1]

    # snapshot capture and loader
    group("capture", "input registers: 256 data bits, beat address and bank") \
        .registers(262).registers(2, "reset")
    group("capture", "C0 and C1 port registers: 256 write data bits and 5 address bits each") \
        .registers(512, "enable").registers(10, "select2").registers(6, "reset")
    group("capture", "C0 and C1 read registers, 256 bits each, loaded or rotated by 32 bits") \
        .registers(512, "select2")
    group("capture", "loader outputs: 32 symbol bits from either read register, index and lane") \
        .registers(32, "select2").registers(11, "reset_enable").registers(4, "reset")
    group("capture", "read sideband, three stages") \
        .registers(42, "pipeline").registers(3, "reset")
    group("capture", "framing, three 16-bit event counters, window time-out with prescaler") \
        .registers(14, "reset").registers(6, "counter").registers(3, "enable").registers(72, "counter") \
        .registers(1, "reset").logic_of("compare", 32)
    group("capture", "lane collection and loader: window counts, bank tags, two next-lane searches") \
        .registers(45, "reset_enable").registers(22, "counter").registers(28, "enable").registers(4, "reset") \
        .registers(8, "counter").logic_of("compare", 22).cells(2 * 40)

    # engine bank ports
    group("bank ports", "11 ports (A0 to A3, B0 to B3, T1 to T3): 8 address, 32 write and 32 read bits") \
        .registers(11 * 4, "reset").registers(11 * 8, "select2").registers(11 * 64, "enable")

    # engine read crossbar
    group("read crossbar", "X registers of 11 banks, 32 bits each").registers(352, "enable")
    group("read crossbar", "O registers: 4 x 32 bits, each from 8 banks; 96 twiddle bits") \
        .registers(128, "select8").registers(96, "pipeline")

    # engine butterfly
    group("butterfly", "block shift of 8 x 16 bits by 0 to 4").registers(128, "select5")
    group("butterfly", "8 sums and differences, then 8 combining adders, 16 bits each").registers(256, "add16")
    group("butterfly", "twiddle and tag delay, three stages") \
        .registers(288, "pipeline").registers(72, "reset")

    # engine multipliers
    group("multipliers", "operands of 3 complex multipliers, 64 bits each; cross-spectrum pre-adders") \
        .registers(128, "select2").registers(64, "enable").logic_of("add16", 64).registers(56, "reset")
    group("multipliers", "3 complex 16x16 multipliers: 4 carry-save products, 2 stages, exact sums") \
        .block(MULTIPLIER_CELLS, MULTIPLIER_FLOPS, 3)
    group("multipliers", "round15 of 6 products, 16 bits each") \
        .registers(96, "enable").logic_of("add16", 96).registers(3, "reset")

    # engine write crossbar
    group("write crossbar", "y0 and write tag delay, five stages") \
        .registers(160, "pipeline").registers(120, "reset")
    group("write crossbar", "write registers: 4 x 32 bits from the stage, the loader or the normalizing pass") \
        .registers(128, "select8").registers(32, "select5").registers(8, "pipeline").registers(4, "reset")

    # engine control
    group("engine control", "sequencer: state, counts, issue registers") \
        .registers(65, "reset_enable").logic_of("counter", 15).logic_of("compare", 30).cells(40)
    group("engine control", "load packer and normalizing writer") \
        .registers(82, "enable").registers(42, "pipeline").registers(12, "reset") \
        .logic_of("compare", 40).logic_of("add16", 26)
    group("engine control", "address registers of the three bank sets, read enables, twiddle write") \
        .registers(32).registers(40, "select5").registers(40, "pipeline").registers(14, "reset").cells(40)
    group("engine control", "read tags, five stages and the operand tag, 31 bits").registers(178, "reset")
    group("engine control", "twiddle access tags and read data") \
        .registers(22, "reset").registers(32, "reset_enable").logic_of("select5", 32)
    group("engine control", "estimate parameters, two copies; block exponents") \
        .registers(173, "reset_enable").registers(8, "reset_enable").logic_of("add16", 12)
    group("engine control", "block scaling OR, top 3 magnitude bits of the written words") \
        .registers(6, "reset").cells(48)
    group("engine control", "cross-spectrum, profile and status outputs") \
        .registers(110, "reset_enable").registers(3, "reset").registers(16, "counter")

    # cross-spectrum accumulator
    group("accumulator", "product, bin and read tracking pipelines") \
        .registers(10, "reset").registers(122, "pipeline")
    group("accumulator", "S0 to S3 port registers: 64-bit write data, address from 3 sources") \
        .registers(4, "reset").registers(27, "enable").logic_of("select5", 24) \
        .registers(256, "enable").logic_of("select5", 64)
    group("accumulator", "S0 to S3 read registers").registers(4, "reset").registers(256, "enable")
    group("accumulator", "2 lanes: product delay, alignment shift, old word, 64-bit add in two halves, clamp") \
        .registers(2 * 102, "pipeline").registers(2 * 64, "shift").registers(2 * 64, "reset") \
        .logic_of("select5", 128).registers(2 * 33, "add32").registers(2 * 64, "pipeline") \
        .registers(2 * 32, "add32").registers(2 * 32, "pipeline").registers(2 * 65, "reset")
    group("accumulator", "magnitude OR of bits 62 to 14, thermometer and shift encoder") \
        .registers(49, "select2").registers(98, "pipeline").cells(49 * 2) \
        .registers(56, "reset_enable").cells(6 * 8).registers(4, "reset")
    group("accumulator", "normalized output: 2 x 16 bits picked at one of 50 offsets") \
        .registers(1, "reset").registers(10, "enable").registers(32, "onehot50")

    # peak picker
    group("peak list", "sorted list: 64 entries of 26 bits, each loaded, shifted down or held") \
        .registers(1664, "select2").registers(64, "reset_enable")
    group("peak list", "compare of each candidate with all 64 entries, split at bit 7") \
        .registers(128).logic_of("compare", 64 * 15).registers(64, "reset").registers(26, "enable") \
        .registers(2, "reset")
    group("peak walk", "walk select, probe (64-way select of 26 bits), head and its guard zone") \
        .registers(64, "reset_enable").registers(27, "onehot64").registers(26, "enable") \
        .registers(1, "reset_enable").registers(21, "add16").logic_of("compare", 10)
    group("peak walk", "take decision against 8 taken peaks; taken lags, values and zones") \
        .registers(2).logic_of("compare", 8 * 25 + 21).registers(2, "reset").registers(9, "reset_enable") \
        .registers(212, "reset_enable").registers(168, "enable")
    group("peak walk", "readout copy of the report, parameters of the scan") \
        .registers(231, "reset_enable").registers(67, "reset_enable")
    group("peak walk", "floor in profile units: 32 bits shifted left or right by up to 31") \
        .registers(16).logic_of("select5", 30).logic_of("add16", 12).cells(20)
    group("peak walk", "input, three-lag maximum test, candidate register and count, state") \
        .registers(26, "enable").registers(2, "reset_enable").registers(41, "enable").logic_of("compare", 45) \
        .registers(26, "enable").registers(9, "counter").registers(11, "reset")

    # tap handoff
    group("handoff", "report registers").registers(246, "enable")
    group("handoff", "tap table: 32 entries of 20 bits, valid bits") \
        .registers(640, "enable").registers(32, "reset_enable")
    group("handoff", "seed product, one gain bit a cycle, then shift and saturation") \
        .registers(16, "select8").registers(8, "select2").registers(9, "counter").logic_of("compare", 9) \
        .registers(32, "select5").logic_of("add16", 24).registers(8, "select2").cells(25)
    group("handoff", "guard zone bounds, covering test, tap states and targets") \
        .registers(10, "select8").registers(24, "add16").logic_of("compare", 96) \
        .registers(120, "enable").registers(12, "reset_enable")
    group("handoff", "commands and statuses: sequence, time-out, matching, five counters") \
        .registers(13, "reset_enable").registers(7, "reset").registers(16, "counter") \
        .registers(22, "enable").logic_of("select5", 16).registers(34, "enable") \
        .logic_of("compare", 27).logic_of("add16", 8).registers(80, "counter")

    # ring node and register file
    group("ring node", "ring side: input queue, output flit, held request, response flit") \
        .registers(128, "enable").registers(5, "reset").registers(1, "reset_enable") \
        .registers(64, "select2").registers(57, "enable").registers(58, "select5")
    group("ring node", "link and core states, synchronizers, core side access and response") \
        .registers(19, "reset").registers(92, "enable").registers(33, "select2")
    group("register file", "129 parameter bits with clamps, read decode, tap table read") \
        .registers(129, "reset_enable").logic_of("compare", 42).registers(32, "select8") \
        .registers(21, "select32").registers(13).registers(2, "reset").registers(33, "select2")

    # top level
    group("top", "5 clock gates, 4 synchronizers, handshake port gating").registers(8, "reset").cells(30)
    return groups


# table rows, with the register name patterns that each covers, first match wins
ROWS = [
    ("capture", ["u_capture.*"]),
    ("bank ports", ["u_engine.u_port_*", "u_engine.u_bank_*"]),
    ("read crossbar", ["u_engine.u_read_crossbar.*"]),
    ("butterfly", ["u_engine.u_butterfly.*", "u_engine.butterfly_*"]),
    ("multipliers", ["u_engine.g_multiplier*", "u_engine.multiply_*", "u_engine.rounded*"]),
    ("write crossbar", ["u_engine.u_write_crossbar.*", "u_engine.output_*"]),
    ("engine control", ["u_engine.*"]),
    ("accumulator", ["u_xspec.*"]),
    ("peak list", ["u_peak.list*", "u_peak.insert_*"]),
    ("peak walk", ["u_peak.*"]),
    ("handoff", ["u_handoff.*"]),
    ("register file", ["u_ring.u_registers.*"]),
    ("ring node", ["u_ring.*"]),
    ("top", ["*"]),
]

UNIT_CLOCKS = {"capture_clk": "u_capture.", "engine_clk": "u_engine.", "xspec_clk": "u_xspec.",
               "peak_clk": "u_peak.", "handoff_clk": "u_handoff.", "ring_clk": "u_ring."}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\((.*?)\)\s*(?:,|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?")


def row_of(register):
    for row, patterns in ROWS:
        if any(fnmatch.fnmatchcase(register, pattern) for pattern in patterns):
            return row
    return "top"


def synthesized(path):
    """Cells of the flat netlist by register group. Flops and macros keep their hierarchical
    names. Every other cell is shared out among the register groups that its outputs reach,
    or, when it reaches only ports, among those that drive it."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read the netlist: {error}")
    cells = []
    for kind, name, body in INSTANCE.findall(text):
        if kind in ("module", "input", "output", "inout", "wire", "reg", "assign"):
            continue
        pins = {pin: [net.replace(" ", "") for net in NET.findall(nets)] for pin, nets in PIN.findall(body)}
        cells.append((kind, name.lstrip("\\").rstrip(), pins))
    if not cells:
        sys.exit(f"FAIL no cell instances in {path}")
    sinks = defaultdict(list)
    drivers = {}
    for index, (_, _, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = index
                else:
                    sinks[net].append(index)

    # register group of every flop, clock gate and macro
    owner = {}
    for index, (kind, name, pins) in enumerate(cells):
        if kind.startswith(("DFF", "SDF", "ICG", "fakeram")):
            if re.fullmatch(r"_\d+_", name):
                name = UNIT_CLOCKS.get((pins.get("CLK") or [""])[0], "") + name
            owner[index] = re.split(r"[\[$]", name)[0]

    sys.setrecursionlimit(max(20000, sys.getrecursionlimit()))
    memo = {}

    def reach(index, forward):
        key = (index, forward)
        if key in memo:
            return memo[key]
        memo[key] = frozenset()
        found = set()
        for pin, nets in cells[index][2].items():
            if (pin in OUTPUT_PINS) != forward:
                continue
            for net in nets:
                for other in (sinks[net] if forward else [drivers[net]] if net in drivers else []):
                    found |= {owner[other]} if other in owner else reach(other, forward)
        memo[key] = frozenset(found)
        return memo[key]

    counts = defaultdict(float)
    flops = defaultdict(int)
    macros = shared = backward = 0
    for index, (kind, _, _) in enumerate(cells):
        if kind.startswith("fakeram"):
            macros += 1
            continue
        if index in owner:
            counts[owner[index]] += 1
            flops[owner[index]] += kind.startswith(("DFF", "SDF"))
            continue
        groups = reach(index, True)
        if not groups:
            groups = reach(index, False) or {"top"}
            backward += 1
        shared += len({row_of(group) for group in groups}) > 1
        for group in groups:
            counts[group] += 1 / len(groups)
    print(f"size: {len(cells) - macros} cells and {macros} macros; {shared} cells shared between rows, "
          f"{backward} that reach only ports counted with their drivers", flush=True)
    return counts, flops


def calibrate(counts, flops):
    """Kind costs measured on this netlist, beside the recorded ones."""
    print()
    print(f"{'kind':14s} {'recorded':>9s} {'measured':>9s}  groups")
    for kind, (patterns, operands) in CALIBRATION.items():
        names = [name for name in counts if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        cells = sum(counts[name] for name in names)
        bits = sum(flops[name] for name in names)
        measured = (cells - bits) / (operands or bits) if names and bits else float("nan")
        print(f"{kind:14s} {COSTS[kind]:9.2f} {measured:9.2f}  {', '.join(patterns)}")


def main():
    parser = argparse.ArgumentParser(description="planned cells of the block, unit by unit")
    parser.add_argument("--netlist", help="synthesized netlist to compare the plan with")
    parser.add_argument("--measure", metavar="FOLDER", help="synthesize the complex multiplier alone in FOLDER")
    args = parser.parse_args()
    if args.measure:
        measure(args.measure)
        return

    groups = census()
    planned = defaultdict(lambda: [0.0, 0.0])
    print(f"{'unit':15s} {'basis':100s} {'flops':>6s} {'logic':>6s} {'total':>6s}")
    for group in groups:
        print(f"{group.row:15s} {group.basis:100s} {group.flops:6.0f} {group.logic:6.0f} "
              f"{group.flops + group.logic:6.0f}")
        planned[group.row][0] += group.flops
        planned[group.row][1] += group.logic

    counts = None
    if args.netlist:
        print(f"size: reading {args.netlist}", flush=True)
        counts, flops = synthesized(args.netlist)
        by_row = defaultdict(float)
        flops_by_row = defaultdict(int)
        for name, count in counts.items():
            by_row[row_of(name)] += count
            flops_by_row[row_of(name)] += flops[name]
        calibrate(counts, flops)

    print()
    print(f"{'unit':15s} {'flops':>6s} {'logic':>6s} {'planned':>8s}" +
          (f" {'synthesized':>12s} {'flops':>6s} {'ratio':>6s}" if counts else ""))
    for row, _ in ROWS:
        line = f"{row:15s} {planned[row][0]:6.0f} {planned[row][1]:6.0f} {sum(planned[row]):8.0f}"
        if counts:
            line += f" {by_row[row]:12.0f} {flops_by_row[row]:6d} {by_row[row] / sum(planned[row]):6.2f}"
        print(line)
    plan_flops = sum(value[0] for value in planned.values())
    plan_total = sum(sum(value) for value in planned.values())
    line = f"{'total':15s} {plan_flops:6.0f} {plan_total - plan_flops:6.0f} {plan_total:8.0f}"
    if counts:
        synth_total = sum(by_row.values())
        line += f" {synth_total:12.0f} {sum(flops_by_row.values()):6d} {synth_total / plan_total:6.2f}"
    print(line)

    # cells that placement, clock tree, hold repair and the ECO leave
    placement = STAGES["placed"] / STAGES["synthesized"]
    clock_tree = STAGES["clock_tree"] / STAGES["flops"]
    hold = STAGES["hold"] / STAGES["flops"]
    placed = plan_total * placement + plan_flops * (clock_tree + hold) + STAGES["fixed"]
    print()
    print(f"placement       {placement:.4f} of the synthesized cells: {plan_total * placement:8.0f}")
    print(f"clock tree      {clock_tree:.4f} a flop:                    {plan_flops * clock_tree:8.0f}")
    print(f"hold buffers    {hold:.4f} a flop:                    {plan_flops * hold:8.0f}")
    print(f"ECO and repair  {STAGES['fixed']:6d} cells:                    {STAGES['fixed']:8d}")
    print(f"FIGURE planned_cells_synthesized {plan_total:.0f}")
    print(f"FIGURE planned_cells_placed {placed:.0f}")


if __name__ == "__main__":
    main()
