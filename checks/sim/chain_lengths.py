#!/usr/bin/env python3
"""Read the flow's scan chain reports and write what the scan benches expect:
the chain lengths as a package, and a module that reads every chain's
registers in the report's order."""

import argparse
import fnmatch
import re
import sys

HEADER = "# chain scan_in scan_out length"
CHAIN = re.compile(r"^chain (\d+) (\S+)\[(\d+)\] (\S+)\[(\d+)\] (\d+)$")
ELEMENT = re.compile(r"^  (\d+) (flop|lockup) (\S+) (\S+)$")
EXCLUDED = re.compile(r"^# not scanned: (\S+) (\S+)$")

# scan ports of each level's own chains; at the top, port 6p + c runs
# through the top's segment of that port, then chain c of partition p
OWN_PORTS = {"part": range(0, 6), "top": range(0, 24)}

# every flop is scanned but the partitions' reset retiming and the TAP
LEFT_OUT = {"part": ("u_reset/stage*", "the partition's reset retiming"),
            "top": ("u_ctrl/u_tap/*", "the TAP")}
PARTITIONS = 4
PART_CHAINS = 6


class ReportError(Exception):
    pass


def read_report(path):
    chains = {}
    excluded = []
    current = None
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines or lines[0] != HEADER:
        raise ReportError(f"{path}:1: no header line '{HEADER}'")

    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        match = CHAIN.match(line)
        if match:
            port = int(match.group(1))
            if int(match.group(3)) != port or int(match.group(5)) != port:
                raise ReportError(f"{where}: chain {port} names other ports: {line}")
            if port in chains:
                raise ReportError(f"{where}: chain {port} listed twice")
            current = {"port": port, "length": int(match.group(6)), "elements": [], "line": number}
            chains[port] = current
            continue
        match = ELEMENT.match(line)
        if match:
            if current is None:
                raise ReportError(f"{where}: element before any chain: {line}")
            position = int(match.group(1))
            if position != len(current["elements"]):
                raise ReportError(f"{where}: position {position}, expected {len(current['elements'])}")
            current["elements"].append((match.group(2), match.group(3), match.group(4)))
            continue
        match = EXCLUDED.match(line)
        if match:
            excluded.append((match.group(1), match.group(2)))
            current = None
            continue
        raise ReportError(f"{where}: line not understood: {line!r}")

    for port, chain in chains.items():
        elements = chain["elements"]
        where = f"{path}:{chain['line']}"
        flops = [element for element in elements if element[0] == "flop"]
        if len(flops) != chain["length"]:
            raise ReportError(f"{where}: chain {port} gives length {chain['length']} but lists {len(flops)} flops")
        if not elements or elements[-1][0] != "lockup" or elements[-1][2] != "end":
            raise ReportError(f"{where}: chain {port} does not end in its lockup latch")
        # a lockup latch inside a chain stands exactly where the clock changes
        previous = None
        for index, (kind, name, domain) in enumerate(elements[:-1]):
            if kind == "lockup":
                following = elements[index + 1]
                if previous is None or following[0] != "flop" or domain != previous or following[2] == domain:
                    raise ReportError(f"{where}: chain {port} has lockup latch {name} where the clock does not change")
            elif previous is not None and domain != previous and elements[index - 1][0] != "lockup":
                raise ReportError(f"{where}: chain {port} changes clock at {name} with no lockup latch")
            if kind == "flop":
                previous = domain
    return chains, excluded


def flop_paths(scope, chain):
    return [f"{scope}.\\{name} .Q" for kind, name, domain in chain["elements"] if kind == "flop"]


def flop_names(partition, scope, chain):
    """(name below the top, hierarchical path, clock) of every flop"""
    prefix = "" if partition is None else f"u_part{partition}/"
    path = scope if partition is None else f"{scope}.u_part{partition}"
    return [(prefix + name, f"{path}.\\{name} ", domain)
            for kind, name, domain in chain["elements"] if kind == "flop"]


def left_out(path, level, excluded):
    pattern, owner = LEFT_OUT[level]
    strays = [f"{name} ({domain})" for name, domain in excluded if not fnmatch.fnmatchcase(name, pattern)]
    if strays:
        print(f"FAIL left out of the chains: {len(strays)} of {len(excluded)} registers are not of {owner}, "
              f"such as {', '.join(strays[:3])} ({path})")
        return True
    print(f"PASS left out of the chains: {len(excluded)} registers, all of {owner} ({path})")
    return False


def expect_ports(path, chains, ports):
    found = sorted(chains)
    if found != list(ports):
        raise ReportError(f"{path}: chains {found}, expected scan ports {list(ports)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--part-report", required=True)
    parser.add_argument("--top-report")
    parser.add_argument("--scope", required=True, help="hierarchical name of the level in the bench")
    parser.add_argument("--output", required=True)
    parser.add_argument("--timed", help="also write the register names and the clock pins that the timed benches read")
    arguments = parser.parse_args()

    try:
        part_chains, part_excluded = read_report(arguments.part_report)
        expect_ports(arguments.part_report, part_chains, OWN_PORTS["part"])
        lengths = {}
        origins = {}
        registers = {}
        names = {}
        if arguments.level == "part":
            for port, chain in part_chains.items():
                lengths[port] = chain["length"]
                origins[port] = f"chain {port} of {arguments.part_report}"
                registers[port] = flop_paths(arguments.scope, chain)
                names[port] = flop_names(None, arguments.scope, chain)
        else:
            if not arguments.top_report:
                raise ReportError("the top needs --top-report")
            top_chains, top_excluded = read_report(arguments.top_report)
            expect_ports(arguments.top_report, top_chains, OWN_PORTS["top"])
            for partition in range(PARTITIONS):
                for chain in range(PART_CHAINS):
                    port = PART_CHAINS * partition + chain
                    segment = top_chains[port]
                    lengths[port] = segment["length"] + part_chains[chain]["length"]
                    origins[port] = (f"chain {port} of {arguments.top_report}, then u_part{partition}, "
                                     f"chain {chain} of {arguments.part_report}")
                    registers[port] = (flop_paths(arguments.scope, segment)
                                       + flop_paths(f"{arguments.scope}.u_part{partition}", part_chains[chain]))
                    names[port] = (flop_names(None, arguments.scope, segment)
                                   + flop_names(partition, arguments.scope, part_chains[chain]))
    except ReportError as error:
        print(f"FAIL chain report: {error}")
        return 1

    ports = sorted(lengths)
    if ports != list(range(len(ports))):
        print(f"FAIL chain report: scan ports {ports} are not 0 to {len(ports) - 1}")
        return 1

    for port in ports:
        print(f"read scan port {port}: {lengths[port]} flops ({origins[port]})")
    failed = left_out(arguments.part_report, "part", part_excluded)
    if arguments.level == "top":
        failed |= left_out(arguments.top_report, "top", top_excluded)
    if failed:
        return 1

    sources = arguments.part_report + (f" {arguments.top_report}" if arguments.level == "top" else "")
    with open(arguments.output, "w") as package:
        package.write(f"// written by checks/sim/chain_lengths.py from {sources}\n")
        package.write("package chain_lengths_pkg;\n")
        package.write(f"  localparam int PORTS = {len(ports)};\n")
        package.write("  localparam int LENGTH [PORTS] = '{" + ", ".join(str(lengths[port]) for port in ports) + "};\n")
        package.write("  localparam string ORIGIN [PORTS] = '{\n")
        package.write(",\n".join(f'    "{origins[port]}"' for port in ports))
        package.write("\n  };\nendpackage\n\n")

        # every chain's registers by position, counted in flops; they are read
        # only when asked, since a wire on every register output slowed a
        # timed run by a third
        package.write("module chain_order;\n\n")
        package.write("  function automatic logic register_value(int port, int position);\n")
        package.write("    case (port)\n")
        for port in ports:
            package.write(f"      {port}: case (position)\n")
            for position, path in enumerate(registers[port]):
                package.write(f"        {position}: return {path};\n")
            package.write("        default: return 1'bx;\n      endcase\n")
        package.write("      default: return 1'bx;\n    endcase\n  endfunction\n\nendmodule\n")

    if arguments.timed:
        write_timed(arguments.timed, sources, ports, names)
    return 0


def write_timed(path, sources, ports, names):
    """Register names by chain position, and a module that measures when a
    rising clock edge reaches the clock pins of clk_core registers."""
    longest = max(len(names[port]) for port in ports)
    # every 16th register: watching all 20,000 clock pins slowed a timed run
    # by a third, and the sample's mean agreed to the picosecond
    pins = [path for port in ports for name, path, domain in names[port] if domain == "clk_core"][::16]
    with open(path, "w") as output:
        output.write(f"// written by checks/sim/chain_lengths.py from {sources}\n")
        output.write("package chain_names_pkg;\n")
        output.write(f"  localparam int LONGEST = {longest};\n")
        output.write(f"  localparam string NAME [{len(ports)}][LONGEST] = '{{\n")
        rows = []
        for port in ports:
            padded = [name for name, path, domain in names[port]] + [""] * (longest - len(names[port]))
            rows.append("    '{" + ", ".join(f'"{name}"' for name in padded) + "}")
        output.write(",\n".join(rows))
        output.write("\n  };\nendpackage\n\n")

        output.write("module clock_arrival (\n  input logic clock\n);\n\n")
        output.write("  timeunit 1ns;\n  timeprecision 1ps;\n\n")
        output.write(f"  localparam int REGISTERS = {len(pins)};\n\n")
        output.write("  bit armed;\n  int seen;\n  realtime stamp [REGISTERS];\n\n")
        for index, pin in enumerate(pins):
            output.write(f"  initial begin wait (armed); @(posedge {pin}.CLK); "
                         f"stamp[{index}] = $realtime; seen++; end\n")
        output.write("""
  // arrival of the next rising edge of the clock port at every register,
  // from the port's edge; registers that see none within the limit are counted
  task automatic measure(input realtime limit, output int count, output realtime mean,
                         output realtime earliest, output realtime latest);
    realtime start;
    realtime total;
    @(negedge clock);
    armed = 1'b1;
    @(posedge clock);
    start = $realtime;
    fork
      wait (seen == REGISTERS);
      #(limit);
    join_any
    disable fork;
    count = seen;
    total = 0.0;
    earliest = limit;
    latest = 0.0;
    foreach (stamp[index]) begin
      if (stamp[index] < start) continue;
      total += stamp[index] - start;
      if (stamp[index] - start < earliest) earliest = stamp[index] - start;
      if (stamp[index] - start > latest) latest = stamp[index] - start;
    end
    mean = (count > 0) ? total / count : 0.0;
  endtask

  // the same on the third edge, which ends the run with a FAIL line of the
  // check if a register sees no edge within 20 ns
  task automatic third_edge(input string check, output int count, output realtime mean,
                            output realtime earliest, output realtime latest);
    repeat (2) @(posedge clock);
    measure(20ns, count, mean, earliest, latest);
    if (count != REGISTERS) begin
      $display("FAIL %s: %0d of %0d clk_core registers saw the clock edge", check, count, REGISTERS);
      $finish;
    end
  endtask

endmodule
""")


if __name__ == "__main__":
    sys.exit(main())
