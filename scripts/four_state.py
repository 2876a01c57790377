#!/usr/bin/env python3
# Four-state reset check

import argparse
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import ROOT, CheckError, Netlist, Progress, cell_models, compile_bench, flow_results, run_bench

BENCH = ROOT / "tb" / "four_state_tb.sv"
INPUT_CREDITS = 8
progress = Progress("four state")


def is_control(name):
    return name.endswith("_valid") or name.endswith("_credit") or name in ("cl_req_ready", "cfg_out_frame")


def main():
    parser = argparse.ArgumentParser(description="Reset the netlist from unknown flops and look for unknown outputs.")
    parser.add_argument("--revision", default="a0")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--build", type=Path)
    parser.add_argument("--reset-cycles", type=int, default=100, help="core cycles with both resets low")
    parser.add_argument("--idle-cycles", type=int, default=600, help="core cycles checked after the release")
    parser.add_argument("--slice", type=int, default=11)
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds")
    args = parser.parse_args()
    netlist_path = args.netlist or flow_results(args.revision) / "6_final.v"
    build = args.build or ROOT / "build" / "netlist-checks" / args.revision / "four-state"
    build.mkdir(parents=True, exist_ok=True)

    # Netlist and models
    progress(f"netlist {netlist_path}")
    netlist = Netlist(netlist_path, "coucal_ha")
    outputs = netlist.outputs()
    controls = sorted(name for name in outputs if is_control(name))
    progress(f"{len(netlist.instances)} instances, {len(outputs)} outputs, control outputs: {' '.join(controls)}")
    sources = cell_models(netlist, build, progress) + [netlist_path, BENCH]

    # Build and run
    image = build / "four_state.vvp"
    compile_bench("four_state_tb", sources, image, progress)
    lines = run_bench(image, [f"+reset_cycles={args.reset_cycles}", f"+idle_cycles={args.idle_cycles}",
                              f"+slice={args.slice}"], progress, args.timeout, "four state:", build / "four_state.log")

    # Parse the bench's report
    report = {}
    credits = None
    start_unknown = None
    finished = False
    pattern = re.compile(r"report output (\S+) width (\d+) unknown_samples (\d+) first_unknown (-?\d+) "
                         r"known_from (-?\d+) unknown_at_end (\d+)")
    for line in lines:
        if match := pattern.fullmatch(line):
            name, *numbers = match.groups()
            report[name] = [int(number) for number in numbers]
        elif match := re.fullmatch(r"report credits ms_req_in_credit (\d+) ms_rsp_in_credit (\d+)", line):
            credits = (int(match.group(1)), int(match.group(2)))
        elif match := re.fullmatch(r"report start unknown_bits (\d+)", line):
            start_unknown = int(match.group(1))
        elif line == "four state: done":
            finished = True
    if not finished or credits is None or start_unknown is None:
        raise CheckError("the bench ended without its report")

    # The check means nothing unless the simulation starts from unknown flops
    failures = []
    total_bits = sum(outputs.values())
    if start_unknown == 0:
        failures.append("no output bit was unknown before reset")
        print("FAIL: every output bit was known before reset, so the flops did not start unknown", flush=True)
    else:
        print(f"start: {start_unknown} of {total_bits} output bits unknown before reset", flush=True)

    # Control outputs must stay known from the release on; data outputs are listed only
    for name, width in sorted(outputs.items()):
        if name not in report:
            failures.append(f"output {name} is not sampled by the bench")
            print(f"FAIL: output {name} is not sampled by the bench", flush=True)
            continue
        bench_width, samples, first, known_from, at_end = report[name]
        if bench_width != width:
            failures.append(f"output {name} is {width} bits in the netlist and {bench_width} in the bench")
            print(f"FAIL: {failures[-1]}", flush=True)
            continue
        known = f"known from cycle {known_from}" if known_from < args.idle_cycles else "unknown at the end"
        if is_control(name):
            if samples:
                print(f"control {name:<18} unknown in {samples} of {args.idle_cycles} cycles after reset, "
                      f"first at cycle {first}, {known}: FAIL", flush=True)
                failures.append(name)
            else:
                print(f"control {name:<18} known in every cycle after reset, {known}: PASS", flush=True)
        elif samples:
            print(f"data    {name:<18} {width:3} bits, unknown in {samples} cycles after reset, "
                  f"{at_end} unknown bits at the end (information)", flush=True)
        else:
            print(f"data    {name:<18} {width:3} bits, known in every cycle after reset (information)", flush=True)
    for name in sorted(set(report) - set(outputs)):
        failures.append(f"the bench samples {name}, which the netlist does not have")
        print(f"FAIL: {failures[-1]}", flush=True)

    # A check that never saw the slice leave reset has shown nothing
    # The interface returns eight credits on each input channel after the core reset.
    for name, count in zip(("ms_req_in_credit", "ms_rsp_in_credit"), credits):
        status = "PASS" if count == INPUT_CREDITS else "FAIL"
        print(f"credits {name:<18} {count} returned after reset, expected {INPUT_CREDITS}: {status}", flush=True)
        if count != INPUT_CREDITS:
            failures.append(f"{name} returned {count} credits")

    if failures:
        noun = "problem" if len(failures) == 1 else "problems"
        print(f"FOUR STATE FAIL: {len(failures)} {noun}: {'; '.join(failures[:6])}", flush=True)
        return 1
    print(f"FOUR STATE PASS: {len(controls)} control outputs known for {args.idle_cycles} cycles after reset", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FOUR STATE FAIL: {error}", flush=True)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("FOUR STATE FAIL: the check crashed", flush=True)
        sys.exit(2)
