#!/usr/bin/env python3
# Scan shift check

import argparse
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import ROOT, CheckError, Netlist, Progress, cell_models, compile_bench, flow_results, run_bench

BENCH = ROOT / "tb" / "scan_shift_tb.sv"
DOMAINS = ("clk", "ring_clk")
progress = Progress("scan shift")


class Chain:
    def __init__(self, index, domain, scan_in, scan_out, length, line):
        self.index = index
        self.domain = domain
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.line = line
        self.flops = []


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"chain file {path} does not exist")
    chains = []
    header = re.compile(r"chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line[0].isspace():
            fields = line.split()
            if len(fields) != 1 or not chains:
                raise CheckError(f"{path}:{number}: flop line outside a chain or with extra fields: {line.strip()[:80]}")
            chains[-1].flops.append(fields[0])
            continue
        match = header.fullmatch(line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: cannot parse: {line.strip()[:80]}")
        index, domain, scan_in, scan_out, length = match.groups()
        if int(length) < 1:
            raise CheckError(f"{path}:{number}: chain {index} has no flops")
        chains.append(Chain(int(index), domain, int(scan_in), int(scan_out), int(length), number))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def check_structure(chains, netlist, path):
    """Return the problems of the chain list against the netlist's ports and flops."""
    problems = []
    width = netlist.ports.get("scan_in", (None, 0))[1]
    if netlist.ports.get("scan_out", (None, 0))[1] != width or width == 0:
        raise CheckError("the netlist has no scan_in and scan_out ports of one width")

    # One chain per scan port pair
    seen = {}
    for chain in chains:
        where = f"{path.name}:{chain.line}"
        if chain.index in seen:
            problems.append(f"{where}: chain {chain.index} listed twice")
        seen[chain.index] = chain
        if chain.domain not in DOMAINS:
            problems.append(f"{where}: chain {chain.index} has unknown domain {chain.domain}")
        if not (chain.scan_in < width and chain.scan_out < width):
            raise CheckError(f"{where}: chain {chain.index} names a scan port beyond bit {width - 1}")
        if len(chain.flops) != chain.length:
            problems.append(f"{where}: chain {chain.index} lists {len(chain.flops)} flops, its header says {chain.length}")
    for index in range(width):
        if index not in seen:
            problems.append(f"chain {index} is missing from {path.name}")
    for port in ("scan_in", "scan_out"):
        bits = [getattr(chain, port) for chain in chains]
        for bit in sorted({bit for bit in bits if bits.count(bit) > 1}):
            problems.append(f"{port}[{bit}] starts or ends more than one chain")

    # Every listed flop is a scan flop of the netlist, on exactly one chain
    placed = {}
    for chain in chains:
        for flop in chain.flops:
            if flop in placed:
                problems.append(f"{flop} is listed on chain {placed[flop]} and chain {chain.index}")
            placed[flop] = chain.index
            if flop not in netlist.instances:
                problems.append(f"chain {chain.index}: {flop} is not in the netlist")
            elif not netlist.instances[flop][0].startswith("SDF"):
                problems.append(f"chain {chain.index}: {flop} is a {netlist.instances[flop][0]}, not a scan flop")
    unchained = [name for name, (cell, _) in netlist.instances.items()
                 if cell.startswith("SDF") and name not in placed]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    return problems


def patterns(chains, cycles):
    """Bits shifted into each chain: long runs of both values, a toggle, then a pseudo-random tail."""
    bits = {}
    for chain in chains:
        sequence = [0] * 24 + [1] * 24 + [0, 1] * 8
        state = 0xACE1 ^ (0x1F3 * (chain.index + 1))
        while len(sequence) < cycles:
            feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (feedback << 15)
            sequence.append(state & 1)
        bits[chain.index] = sequence[:cycles]
    return bits


def measure(sent, seen, overlap):
    """Length and inversion at which the sent bits emerge at the scan output, or None."""
    cycles = len(sent)
    sent_text = "".join(str(bit) for bit in sent)
    inverted_text = "".join(str(1 - bit) for bit in sent)
    for length in range(1, cycles - overlap + 2):
        window = seen[length - 1:]
        if window == sent_text[:cycles - length + 1]:
            return length, False
        if window == inverted_text[:cycles - length + 1]:
            return length, True
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("--revision", default="a0")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--build", type=Path)
    parser.add_argument("--window", type=int, default=256, help="bits compared after the longest chain has flushed")
    parser.add_argument("--stage-cycles", type=int, default=16, help="cycles at whose end every flop is read")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds")
    args = parser.parse_args()
    results = flow_results(args.revision)
    netlist_path = args.netlist or results / "6_final.v"
    chain_path = args.chains or results / "scan_chains.txt"
    build = args.build or ROOT / "build" / "netlist-checks" / args.revision / "scan-shift"
    build.mkdir(parents=True, exist_ok=True)
    if args.window < 128 or not 1 <= args.stage_cycles <= args.window // 2:
        raise CheckError("the window must be at least 128 bits and the stage cycles at most half of it")

    # Chains and netlist
    progress(f"netlist {netlist_path}")
    progress(f"chains {chain_path}")
    chains = read_chains(chain_path)
    netlist = Netlist(netlist_path, "coucal_ha")
    progress(f"{len(netlist.instances)} instances, {len(chains)} chains, "
             f"{sum(len(chain.flops) for chain in chains)} listed flops")
    problems = check_structure(chains, netlist, chain_path)
    for problem in problems[:20]:
        print(f"FAIL: {problem}", flush=True)
    if len(problems) > 20:
        print(f"FAIL: {len(problems) - 20} more problems", flush=True)

    # Shifted bits, one line per cycle with scan_in[0] rightmost
    width = netlist.ports["scan_in"][1]
    longest = max(max(chain.length, len(chain.flops)) for chain in chains)
    cycles = longest + args.window
    sent = patterns(chains, cycles)
    by_input = {chain.scan_in: sent[chain.index] for chain in chains}
    pattern_file = build / "patterns.txt"
    with open(pattern_file, "w") as out:
        out.write(f"// Generated by scan_shift.py, {cycles} cycles of scan_in[{width - 1}:0]\n")
        for cycle in range(cycles):
            out.write("".join(str(by_input[bit][cycle]) if bit in by_input else "0"
                              for bit in reversed(range(width))) + "\n")

    # Every listed flop's output, read at the end of the shift
    stage_include = build / "scan_stages.svh"
    with open(stage_include, "w") as out:
        out.write(f"// Generated by scan_shift.py from {chain_path}\n")
        out.write("task automatic write_stages(input int fd);\n")
        for chain in chains:
            for flop in chain.flops:
                if flop in netlist.instances and netlist.instances[flop][0].startswith("SDF"):
                    out.write(f'  $fwrite(fd, "%b", {netlist.reference(flop)}.QN);\n')
                else:
                    out.write('  $fwrite(fd, "?");\n')
        out.write('  $fwrite(fd, "\\n");\nendtask\n')

    # Build and run
    sources = cell_models(netlist, build, progress) + [netlist_path, BENCH]
    image = build / "scan_shift.vvp"
    compile_bench("scan_shift_tb", sources, image, progress, parameters=[("CHAINS", width)], include=build)
    output_file = build / "scan_out.txt"
    stage_file = build / "stages.txt"
    for stale in (output_file, stage_file):
        stale.unlink(missing_ok=True)
    run_bench(image, [f"+patterns={pattern_file}", f"+outputs={output_file}", f"+stages={stage_file}",
                      f"+cycles={cycles}", f"+stage_cycles={args.stage_cycles}"],
              progress, args.timeout, "scan shift:", build / "scan_shift.log")

    # Samples per scan output
    samples = output_file.read_text().split()
    if len(samples) != cycles or any(len(sample) != width for sample in samples):
        raise CheckError(f"{output_file} holds {len(samples)} samples, expected {cycles} of {width} bits")
    seen = {bit: "".join(sample[width - 1 - bit] for sample in samples).lower() for bit in range(width)}
    snapshots = stage_file.read_text().split()
    flop_count = sum(len(chain.flops) for chain in chains)
    if len(snapshots) != args.stage_cycles or any(len(line) != flop_count for line in snapshots):
        raise CheckError(f"{stage_file} holds {len(snapshots)} snapshots, "
                         f"expected {args.stage_cycles} of {flop_count} flops")

    # Compare each scan output with its chain's input
    # Chains are taken in the order of the file, which is also the order of the snapshots.
    failures = list(problems)
    offset = 0
    for chain in chains:
        expected = chain.length
        inverted = expected % 2 == 1
        out = seen[chain.scan_out]
        window = out[expected - 1:]
        unknown = [cycle for cycle in range(expected - 1, cycles) if out[cycle] not in "01"]
        reference = "".join(str(bit ^ inverted) for bit in sent[chain.index][:cycles - expected + 1])
        found = measure(sent[chain.index], out, 64)
        measured = f"{found[0]} {'inverted' if found[1] else 'true'}" if found else "none"
        passed = not unknown and window == reference
        line = (f"chain {chain.index} {chain.domain:<8} scan_out[{chain.scan_out}] expected {expected} "
                f"{'inverted' if inverted else 'true'}, measured {measured}")
        if unknown:
            line += f", {len(unknown)} unknown bits from cycle {unknown[0]}"
        print(f"{line}: {'PASS' if passed else 'FAIL'}", flush=True)
        if not passed:
            failures.append(f"chain {chain.index} at scan_out[{chain.scan_out}]")

        # Every stage holds the bit shifted in stage-1 cycles earlier, inverted once per stage
        wrong = []
        for stage, flop in enumerate(chain.flops, 1):
            for snapshot, cycle in zip(snapshots, range(cycles - args.stage_cycles, cycles)):
                value = snapshot[offset + stage - 1]
                bit = sent[chain.index][cycle - stage + 1] ^ (stage % 2)
                if value != str(bit):
                    wrong.append((stage, flop))
                    break
        offset += len(chain.flops)
        if wrong:
            stage, flop = wrong[0]
            print(f"chain {chain.index} stages: {len(wrong)} of {len(chain.flops)} wrong, "
                  f"first stage {stage} ({flop}): FAIL", flush=True)
            failures.append(f"chain {chain.index} stages")
        else:
            print(f"chain {chain.index} stages: all {len(chain.flops)} hold the shifted bits: PASS", flush=True)

    if failures:
        noun = "problem" if len(failures) == 1 else "problems"
        print(f"SCAN SHIFT FAIL: {len(failures)} {noun}: {'; '.join(failures[:5])}", flush=True)
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {flop_count} flops, every length and inversion as listed", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}", flush=True)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("SCAN SHIFT FAIL: the check crashed", flush=True)
        sys.exit(2)
