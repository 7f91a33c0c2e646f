#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Shift simulation through every scan chain of a placed netlist
# ============================================================================
"""Chain lengths come from the records that the stitch step writes, so a
chain passes only if its output repeats its input after exactly that many
shifts, in either polarity."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
FLAVOURS = ("R", "L", "SL")
MACRO_MODELS = ["views/models/fakeram_256x128.sv", "views/models/fakeram7_128x64.sv",
                "views/models/droop_sensor_stim_pkg.sv", "views/models/droop_sensor.sv"]
PERIOD_NS = 10
MARGIN_CYCLES = 64


def read_chains(path):
    chains = {}
    blocks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "chain" and words[2] == "block":
            blocks[int(words[1])] = (words[3], int(words[4]))
        elif len(words) >= 4 and words[0] == "chain":
            chains[int(words[1])] = (words[2], int(words[3]))
    return chains, blocks


# The kit models only RVT cells, so each flavour gets a renamed copy.
def cell_models(scratch):
    files = []
    for source in sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v")):
        text = source.read_text()
        for flavour in FLAVOURS:
            target = scratch / source.name.replace("RVT", f"{flavour}VT")
            renamed = text if flavour == "R" else re.sub(r"_ASAP7_75t_R\b",
                                                         f"_ASAP7_75t_{flavour}", text)
            # Primitives are shared by every flavour and are kept in the first copy.
            if flavour != "R":
                renamed = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", renamed, flags=re.S)
            target.write_text(renamed)
            files.append(target)
    return files + [CELL_MODELS / "empty.v"]


def ports_of(netlist, top):
    text = Path(netlist).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not header:
        sys.exit(f"scan_shift.py: no module {top} in {netlist}")
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\])?\s*([^;]+);",
                                              body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def bench_text(top, ports, lengths, clocks, stream_cycles, seed):
    random.seed(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    chains = sorted(lengths)
    width = max(chains) + 1
    lines += [f"  reg [{width - 1}:0] stream [0:{stream_cycles - 1}];",
              f"  reg [{width - 1}:0] seen [0:{stream_cycles - 1}];",
              "  integer cycle, chain, errors, inverted, length;"]

    # Every other input is held, resets released, test mode and shift on.
    lines.append("  initial begin")
    for name, (direction, _) in ports.items():
        if direction != "input":
            continue
        if name in clocks:
            lines.append(f"    {name} = 1'b0;")
        elif name in ("test_mode", "scan_en") or name.endswith("rst_n"):
            lines.append(f"    {name} = '1;")
        else:
            lines.append(f"    {name} = '0;")
    for cycle in range(stream_cycles):
        word = sum(random.getrandbits(1) << chain for chain in chains)
        lines.append(f"    stream[{cycle}] = {width}'h{word:x};")
    lines.append("  end")
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")

    # Inputs change and outputs are read at the falling edge.
    lines += ["  initial begin",
              "    errors = 0;",
              f"    #{PERIOD_NS};",
              f"    for (cycle = 0; cycle < {stream_cycles}; cycle = cycle + 1) begin",
              "      seen[cycle] = scan_out;",
              "      scan_in = stream[cycle];",
              f"      #{PERIOD_NS};",
              "    end"]
    for chain in chains:
        lines += [f"    chain = {chain};",
                  f"    length = {lengths[chain]};",
                  "    inverted = (seen[length][chain] !== stream[0][chain]);",
                  f"    for (cycle = length; cycle < {stream_cycles}; cycle = cycle + 1)",
                  "      if (seen[cycle][chain] !== (stream[cycle - length][chain] ^ inverted)) begin",
                  "        if (errors < 20)",
                  "          $display(\"SCAN FAIL chain %0d cycle %0d: out %b, in %0d cycles before %b\",",
                  "                   chain, cycle, seen[cycle][chain], length,",
                  "                   stream[cycle - length][chain]);",
                  "        errors = errors + 1;",
                  "      end",
                  f"    $display(\"chain {chain}: {lengths[chain]} stages%s\", inverted ? \", inverted\" : \"\");"]
    lines += ["    if (errors == 0) $display(\"SCAN PASS\");",
              "    else $display(\"SCAN FAIL: %0d errors\", errors);",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def break_chain(netlist, target, chain_line):
    """Cuts a chain in a copy of the netlist: the scan input of its middle
    flop is tied low."""
    names = chain_line.split()[4:]
    victim = names[len(names) // 2].replace("\\", "")
    text = Path(netlist).read_text()
    pattern = re.compile(rf"(\s\\?{re.escape(victim)}\s*\(.*?\.SI\()([^)]*)(\))", re.S)
    broken, count = pattern.subn(r"\g<1>1'b0\3", text, count=1)
    if count != 1:
        sys.exit(f"scan_shift.py: cannot find the scan input of {victim}")
    Path(target).write_text(broken)
    return victim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-netlist", help="placed netlist of the hardened block")
    parser.add_argument("--block-chains", help="chain record of the hardened block")
    parser.add_argument("--clocks", nargs="+", default=["core_clk"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", action="store_true",
                        help="cut the first chain in a copy of the netlist, to see the check fail")
    args = parser.parse_args()

    simulator = os.environ.get("SIM", "")
    if not simulator:
        sys.exit("scan_shift.py: no simulator command (set SIM)")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    chains, blocks = read_chains(args.chains)
    lengths = {chain: length for chain, (_, length) in chains.items()}
    if blocks:
        if not (args.block_netlist and args.block_chains):
            sys.exit("scan_shift.py: chains run through blocks, give --block-netlist and --block-chains")
        block_chains, _ = read_chains(args.block_chains)
        for chain, (_, bit) in blocks.items():
            lengths[chain] = block_chains[bit][1]
    if not lengths:
        sys.exit(f"scan_shift.py: no chains in {args.chains}")

    netlist = Path(args.netlist)
    if args.break_chain:
        first = min(chains)
        line = next(line for line in Path(args.chains).read_text().splitlines()
                    if line.startswith(f"chain {first} "))
        victim = break_chain(netlist, out / "broken.v", line)
        netlist = out / "broken.v"
        print(f"scan shift: chain {first} cut at {victim}")

    ports = ports_of(netlist, args.top)
    longest = max(lengths.values())
    bench = out / "scan_shift_tb.sv"
    bench.write_text(bench_text(args.top, ports, lengths, args.clocks,
                                longest + MARGIN_CYCLES, args.seed))

    files = cell_models(out) + [ROOT / name for name in MACRO_MODELS]
    files += [netlist] + ([Path(args.block_netlist)] if args.block_netlist else []) + [bench]
    command = shlex.split(simulator) + ["--top", "scan_shift_tb", "-nospecify"] + \
        [str(path) for path in files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    text = result.stdout + result.stderr
    (out / "scan_shift.log").write_text(text)
    for line in text.splitlines():
        if line.startswith(("chain ", "SCAN")):
            print(line)
    passed = result.returncode == 0 and "SCAN PASS" in text.splitlines()
    if not passed and "SCAN" not in text:
        print("\n".join(text.strip().splitlines()[-10:]))
    print(f"scan shift {args.top}: {'PASS' if passed else 'FAIL'}, {len(lengths)} chains")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
