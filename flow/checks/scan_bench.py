import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
parser.add_argument("--partition-netlist")
parser.add_argument("--partition-chains", help="the partition's scan_chains.txt")
parser.add_argument("--partition-ports", type=int, default=8, help="scan ports of each partition")
parser.add_argument("--models", nargs="*", default=[], help="cell and SRAM models")
parser.add_argument("--extra-cycles", type=int, default=64)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def chain_lengths(path):
    lengths = {}
    for line in open(path):
        found = re.match(r"chain (\d+) (\d+)", line)
        if found:
            lengths[int(found.group(1))] = int(found.group(2))
    return lengths


def ports(netlist, design):
    """Direction and width of each port of the design's module."""
    text = open(netlist).read()
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(design), text, re.S).group(1)
    found = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", body, re.M):
        found[name] = (direction, int(msb) + 1 if msb else 1)
    return found


# CHAINS
lengths = chain_lengths(args.chains)
if args.partition_chains:
    partition = chain_lengths(args.partition_chains)
    module = re.findall(r"^module\s+(\w+)", open(args.partition_netlist).read(), re.M)[-1]
    partitions = len(re.findall(r"^\s*%s\s" % re.escape(module), open(args.netlist).read(), re.M))
    for instance in range(partitions):
        for index, length in partition.items():
            lengths[instance * args.partition_ports + index] = length
port_list = ports(args.netlist, args.design)
width = port_list["scan_in"][1]
missing = [index for index in range(width) if index not in lengths]
if missing:
    raise SystemExit(f"no chain listed for scan_in {missing}")

os.makedirs(args.out, exist_ok=True)

# BENCH
clocks = [name for name in port_list if re.fullmatch(r"(core|rx|ring)_clk\d*", name)]
connections = []
for name, (direction, bits) in sorted(port_list.items()):
    if name in clocks:
        connections.append(f"    .{name}(clock)")
    elif name == "scan_en":
        connections.append(f"    .{name}(1'b1)")
    elif name in ("scan_in", "scan_out"):
        connections.append(f"    .{name}({name})")
    elif direction == "input":
        connections.append(f"    .{name}({bits}'d0)")
    else:
        connections.append(f"    .{name}()")
longest = max(lengths.values())
length_list = ", ".join(str(lengths[index]) for index in range(width))
connection_text = ",\n".join(connections)

bench = f"""`timescale 1ns/1ps
module scan_bench;
  localparam int CHAINS = {width};
  localparam int CYCLES = {longest + args.extra_cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int errors [CHAINS];

  {args.design} dut (
{connection_text}
  );

  // Every clock shifts at 100 MHz, and inputs change on the falling edge.
  always #5 clock = ~clock;

  // Each flop passes on the complement of what it holds, through QN, so a chain of
  // odd length delivers the pattern inverted.
  initial begin
    int failed;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = $urandom_range(1);
      end
    end
    scan_in = pattern[0];
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ LENGTH[chain][0])) begin
          if (errors[chain] == 0) begin
            $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], cycle,
                     pattern[cycle - LENGTH[chain]][chain] ^ LENGTH[chain][0]);
          end
          errors[chain]++;
        end
      end
      scan_in = pattern[cycle];
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, LENGTH[chain], errors[chain], CYCLES - 1 - LENGTH[chain]);
      failed += errors[chain] != 0;
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end
endmodule
"""
with open(os.path.join(args.out, "scan_bench.sv"), "w") as out:
    out.write(bench)

netlists = [args.netlist] + ([args.partition_netlist] if args.partition_netlist else [])
with open(os.path.join(args.out, "files.f"), "w") as out:
    for path in args.models + netlists + [os.path.join(args.out, "scan_bench.sv")]:
        out.write(os.path.abspath(path) + "\n")
