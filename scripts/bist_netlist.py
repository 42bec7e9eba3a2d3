#!/usr/bin/env python3
import argparse
import re
import sys

import netlist
import simulation

ID_VALUE = 0x58504302
ADDRESSES = {"ID": 0x000, "CTRL": 0x004, "STATUS": 0x008, "BIST_FAIL": 0x00C}
MACROS = ["w_hv", "w_vh", "power"]
PORTS = ["A", "B"]
WORDS = 256
MARCH_WRITES = 5
MARCH_READS = 5
TOP_PORTS = ["clk", "pclk", "rst_n", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
             "apb_prdata", "apb_pready", "apb_pslverr", "test_mode", "scan_en"]
LANE_PORTS = ["bist_req", "bist_en", "bist_port", "bist_write", "bist_read", "bist_fail"]
RESET_PCLK_CYCLES = 20
# pclk starts off every clk edge, as the two clocks are unrelated
PCLK_PHASE_NS = 3.31


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += not ok


def lanes(design):
    """The lane instances by their index in BIST_FAIL, taken from the trailing digits of their names."""
    found = {}
    for name, (cell, _) in design.module.instances.items():
        number = re.search(r"(\d+)$", name)
        if cell in design.blocks and number:
            found[int(number[1])] = name
    return [found[index] for index in sorted(found)]


def read_faults(path, design):
    """Forced pins as (lane, block instance, pin, value) from lines 'LANE/INSTANCE/PIN VALUE', and the lines refused."""
    faults, refused = [], []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        parts = words[0].split("/")
        if len(words) != 2 or len(parts) != 3 or words[1] not in ("0", "1"):
            refused.append(f"{line} (not LANE/INSTANCE/PIN 0|1)")
            continue
        lane, inner, pin = parts
        cell = design.module.instances.get(lane, (None,))[0]
        block = design.blocks.get(cell)
        name = next((n for n in (inner, "\\" + inner) if block and n in block.module.instances), None)
        if name is None or pin not in block.module.instances[name][1]:
            refused.append(f"{line} (no such pin in the netlists)")
            continue
        faults.append((lane, name, pin, words[1]))
    return faults, refused


def hierarchical(lane, instance, pin):
    # an escaped name ends at white space
    inner = f"{instance} " if instance.startswith("\\") else instance
    bus = re.fullmatch(r"(\w+)(\[\d+\])?", pin)
    return f"dut.{lane}.{inner}.{bus[1]}{bus[2] or ''}"


def bench(design, lane_names, faults, clk_ns, pclk_ns, limit):
    ready = [p for p in design.module.ports if re.fullmatch(r"in\d+_ready", p)]
    signals = {port: port for port in TOP_PORTS + ready}
    signals["test_mode"], signals["scan_en"] = "1'b0", "1'b0"
    count = len(lane_names)
    lines = ["`timescale 1ns/1ps", "module tb;",
             f"  localparam int LANES = {count};",
             f"  localparam int LIMIT = {limit};",
             "",
             "  logic clk = 1'b0;", "  logic pclk = 1'b0;", "  logic rst_n = 1'b1;", "  logic presetn = 1'b1;",
             "  logic apb_psel = 1'b0;", "  logic apb_penable = 1'b0;", "  logic apb_pwrite = 1'b0;",
             f"  logic [{simulation.width(design, 'apb_paddr') - 1}:0] apb_paddr = '0;",
             "  logic [31:0] apb_pwdata = '0;", "  wire [31:0] apb_prdata;", "  wire apb_pready;",
             "  wire apb_pslverr;"]
    lines += [f"  wire {port};" for port in ready]
    lines += ["",
              "  longint cycle = 0;", "  int run_cycles = 0;", "  int starts = 0;", "  int unknown_req = 0;",
              "  int operations [LANES][2][2];", "  int unknown_operations [LANES];", "  bit apb_stuck = 1'b0;",
              "  logic request_before = 1'b0;",
              "",
              f"  always #{clk_ns / 2:g} clk = ~clk;",
              "  initial begin",
              f"    #{PCLK_PHASE_NS:g};",
              f"    forever #{pclk_ns / 2:g} pclk = ~pclk;",
              "  end",
              "",
              simulation.instance(design, signals)]

    lines += ["  // broadcast at each lane's pins, sampled between clk edges"]
    lines += ["  always @(negedge clk) begin", "    cycle++;",
              f"    if ($isunknown(dut.{lane_names[0]}.bist_req)) unknown_req++;",
              f"    if (dut.{lane_names[0]}.bist_req === 1'b1) run_cycles++;",
              f"    if (dut.{lane_names[0]}.bist_req === 1'b1 && request_before !== 1'b1) starts++;",
              f"    request_before = dut.{lane_names[0]}.bist_req;"]
    for index, lane in enumerate(lane_names):
        pins = f"dut.{lane}"
        lines += [f"    if ($isunknown({{{pins}.bist_en, {pins}.bist_port, {pins}.bist_write, {pins}.bist_read}}))",
                  f"      unknown_operations[{index}]++;",
                  f"    else if ({pins}.bist_en && {pins}.bist_write) operations[{index}][{pins}.bist_port][0]++;",
                  f"    else if ({pins}.bist_en && {pins}.bist_read) operations[{index}][{pins}.bist_port][1]++;"]
    lines += ["  end", ""]

    if faults:
        lines += ["  // injected faults", "  initial begin"]
        for lane, instance, pin, value in faults:
            lines += [f"    force {hierarchical(lane, instance, pin)} = 1'b{value};",
                      f'    $display("fault: {lane}/{instance.lstrip(chr(92))}/{pin} held at {value}");']
        lines += ["  end", ""]

    lines += ["""  // one APB access; pready is taken between pclk edges and the access ends at the next rising edge
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read,
                     output logic error);
    int waits = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready !== 1'b1) apb_stuck = 1'b1;
    read = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb(1'b0, address, '0, value, error);
    if (error !== 1'b0) $display("apb: read of 0x%03x ends with pslverr %b", address, error);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic error;
    apb(1'b1, address, value, ignored, error);
    if (error !== 1'b0) $display("apb: write of 0x%03x ends with pslverr %b", address, error);
  endtask
"""]

    ready_bits = "{" + ", ".join(ready) + "}" if ready else "1'b1"
    lines += [f"""  initial begin
    logic [31:0] value;
    logic [31:0] status;
    longint written;

    // both resets from all-X, released between edges once the clocks have run
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat ({RESET_PCLK_CYCLES}) @(posedge pclk);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge pclk);
    #2;
    presetn = 1'b1;

    // the sweep and the register file's re-send after the release
    do read_register('h{ADDRESSES['STATUS']:03x}, status);
    while (status[7:0] !== 8'h00 && cycle < 4 * LIMIT && !apb_stuck);
    $display("after reset: STATUS 0x%08x at cycle %0d", status, cycle);
    read_register('h{ADDRESSES['ID']:03x}, value);
    $display("ID: 0x%08x", value);

    // BIST start, then STATUS until done
    write_register('h{ADDRESSES['CTRL']:03x}, 32'h1);
    written = cycle;
    do read_register('h{ADDRESSES['STATUS']:03x}, status);
    while (!(status[5] === 1'b1 && status[4] === 1'b0) && cycle - written < 2 * LIMIT && !apb_stuck);
    $display("after BIST: STATUS 0x%08x, %0d cycles after the CTRL write", status, cycle - written);
    read_register('h{ADDRESSES['BIST_FAIL']:03x}, value);
    $display("BIST_FAIL: 0x%08x", value);
    $display("run: %0d cycles with bist_req high, %0d starts, %0d cycles unknown", run_cycles, starts, unknown_req);
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: port A %0d writes %0d reads, port B %0d writes %0d reads, %0d cycles unknown", lane,
               operations[lane][0][0], operations[lane][0][1], operations[lane][1][0], operations[lane][1][1],
               unknown_operations[lane]);

    // the lanes sweep once more and open again
    written = cycle;
    do read_register('h{ADDRESSES['STATUS']:03x}, status);
    while (status[3:0] !== 4'h0 && cycle - written < LIMIT && !apb_stuck);
    @(negedge clk);
    $display("reopened: STATUS 0x%08x, in_ready %b", status, {ready_bits});
    if (apb_stuck) $display("apb: an access never saw pready");
    $display("bist run done");
    $finish;
  end
endmodule
"""]
    return "\n".join(lines)


def number(text):
    return None if re.search(r"[xXzZ]", text) else int(text, 16)


def main():
    parser = argparse.ArgumentParser(description="Runs memory BIST over APB on the top's netlist with the lanes' netlists and judges every macro.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of the hardened lane")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="simulation model of the cells and macros")
    parser.add_argument("--clk-ns", type=float, required=True, help="core clock period, ns")
    parser.add_argument("--pclk-ns", type=float, default=20.0)
    parser.add_argument("--cycle-limit", type=int, required=True, help="clk cycles from the start to done")
    parser.add_argument("--fault", help="file of pins held at 0 or 1, one 'LANE/INSTANCE/PIN VALUE' a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, run in the output folder")
    args = parser.parse_args()

    design = netlist.load(args.netlist, args.lib, args.block)
    report = Report()
    ports = design.module.ports
    missing = [p for p in TOP_PORTS if p not in ports]
    lane_names = lanes(design)
    for lane in lane_names:
        block_ports = design.blocks[design.cell(lane)].module.ports
        missing += [f"{lane}/{p}" for p in LANE_PORTS if p not in block_ports]
    report.check("ports", not missing and len(lane_names) == 4,
                 f"{len(lane_names)} lanes ({', '.join(lane_names)})" + (f", missing {', '.join(missing)}" if missing else ""))
    faults = []
    if args.fault:
        faults, refused = read_faults(args.fault, design)
        report.check("fault", bool(faults) and not refused,
                     f"{len(faults)} pins held from {args.fault}" + (f", refused {'; '.join(refused)}" if refused else ""))
    if report.failed:
        return 1

    files = args.model + args.block + [args.netlist]
    text = bench(design, lane_names, faults, args.clk_ns, args.pclk_ns, args.cycle_limit)
    status, log = simulation.run(args.out, files, text, args.simulate)

    # register file up after the resets
    found = re.search(r"^ID: 0x(\S+)", log, re.M)
    value = number(found[1]) if found else None
    report.check("ID", value == ID_VALUE, f"0x{found[1]}, 0x{ID_VALUE:08x} expected" if found else "never read")
    found = re.search(r"^after reset: STATUS 0x(\S+) at cycle (\d+)", log, re.M)
    value = number(found[1]) if found else None
    report.check("reset", value is not None and value & 0xFF == 0,
                 f"STATUS 0x{found[1]} at clk cycle {found[2]}, no lane busy and nothing pending"
                 if found else "no result in the simulation log")

    # done and the run length in the core, from bist_req at the lanes' pins
    found = re.search(r"^after BIST: STATUS 0x(\S+), (\d+) cycles after the CTRL write", log, re.M)
    value = number(found[1]) if found else None
    report.check("BIST done", value is not None and value & 0x30 == 0x20,
                 f"STATUS 0x{found[1]} with done set and running clear, seen {found[2]} clk cycles after the CTRL write"
                 if found else "no result in the simulation log")
    found = re.search(r"^run: (\d+) cycles with bist_req high, (\d+) starts, (\d+) cycles unknown", log, re.M)
    if found:
        cycles, starts, unknown = int(found[1]), int(found[2]), int(found[3])
        report.check("BIST cycles", 0 < cycles <= args.cycle_limit and starts == 1 and unknown == 0,
                     f"{cycles:,} clk cycles from start to done in the core (limit {args.cycle_limit:,}), "
                     f"{starts} start, {unknown} cycles unknown")
    else:
        report.check("BIST cycles", False, "no result in the simulation log")

    # every March operation reaches every lane, on both ports
    expected = (MARCH_WRITES * WORDS, MARCH_READS * WORDS)
    for index in range(len(lane_names)):
        found = re.search(rf"^lane {index}: port A (\d+) writes (\d+) reads, port B (\d+) writes (\d+) reads, (\d+) cycles unknown",
                          log, re.M)
        if not found:
            report.check(f"March lane {index}", False, "no result in the simulation log")
            continue
        counts = [int(c) for c in found.groups()]
        report.check(f"March lane {index}", counts[:4] == list(expected) * 2 and counts[4] == 0,
                     f"port A {counts[0]} writes and {counts[1]} reads, port B {counts[2]} writes and {counts[3]} reads "
                     f"({expected[0]} each expected), {counts[4]} cycles unknown")

    # fail bits of every macro
    found = re.search(r"^BIST_FAIL: 0x(\S+)", log, re.M)
    fail = number(found[1]) if found else None
    bits = 6 * len(lane_names)
    for index in range(len(lane_names)):
        for macro, name in enumerate(MACROS):
            if fail is None:
                report.check(f"macro lane {index} {name}", False,
                             f"BIST_FAIL 0x{found[1]} unknown" if found else "BIST_FAIL never read")
                continue
            states = [(fail >> (6 * index + 2 * macro + port)) & 1 for port in range(2)]
            report.check(f"macro lane {index} {name}", states == [0, 0],
                         ", ".join(f"port {p} {'set' if s else 'clear'}" for p, s in zip(PORTS, states)))
    report.check("BIST_FAIL", fail == 0,
                 f"0x{fail:06x}, {bin(fail).count('1')} of {bits} bits set" if fail is not None
                 else (f"0x{found[1]} unknown" if found else "never read"))

    # the lanes open again after their sweep
    found = re.search(r"^reopened: STATUS 0x(\S+), in_ready (\S+)", log, re.M)
    value = number(found[1]) if found else None
    report.check("reopened", value is not None and value & 0xFF == 0x20 and set(found[2]) == {"1"},
                 f"STATUS 0x{found[1]}, in_ready {found[2]}" if found else "no result in the simulation log")

    for line in re.findall(r"^(?:apb|fault): .*$", log, re.M):
        print(line)
    done = "bist run done" in log
    report.check("BIST simulation", status == 0 and done,
                 f"exit {status}, {'finished' if done else 'never finished'}, log {args.out}/sim.log")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
