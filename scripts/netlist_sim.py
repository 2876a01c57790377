# Shared routines of the gate-level simulations

import glob
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ICG_MODEL = ROOT / "tb" / "models" / "asap7_icg.sv"
DEFERRED_SRAM_MODEL = ROOT / "tb" / "models" / "fakeram7_128x64.sv"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


class Progress:
    def __init__(self, name):
        self.name = name
        self.start = time.monotonic()

    def __call__(self, message):
        print(f"{self.name}: [{time.monotonic() - self.start:7.1f} s] {message}", flush=True)


def flow_results(revision):
    return ROOT / "build" / revision / "results" / "asap7" / "coucal_ha" / revision


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 kit cannot be found")
    platform = Path(flow_home) / "platforms" / "asap7"
    if not platform.is_dir():
        raise CheckError(f"no ASAP7 platform under {flow_home}")
    return platform


class Netlist:
    port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", re.M)
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\S)", re.M)

    def __init__(self, path, top):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"netlist {path} does not exist")
        text = self.path.read_text()
        start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
        if not start:
            raise CheckError(f"netlist {path} has no module {top}")
        end = text.find("endmodule", start.end())
        if end < 0:
            raise CheckError(f"module {top} in {path} has no endmodule")
        body = text[start.end():end]

        # Ports
        self.ports = {}
        for direction, msb, lsb, name in self.port_pattern.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            self.ports[name] = (direction, width)
        if not self.ports:
            raise CheckError(f"module {top} in {path} declares no ports")

        # Instances, keyed by the name without escapes as the flow's reports print it
        self.instances = {}
        self.cells = {}
        keywords = {"input", "output", "inout", "wire", "assign", "module", "reg"}
        for cell, raw, first in self.instance_pattern.findall(body):
            if cell in keywords:
                continue
            name = raw[1:].replace("\\", "") if raw.startswith("\\") else raw
            self.instances[name] = (cell, raw)
            connected = first != ")"
            unconnected, total = self.cells.get(cell, (0, 0))
            self.cells[cell] = (unconnected + (not connected), total + 1)

    def outputs(self):
        return {name: width for name, (direction, width) in self.ports.items() if direction == "output"}

    def reference(self, name):
        # Hierarchical name of an instance below the testbench's dut
        raw = self.instances[name][1]
        if not raw.startswith("\\"):
            raw = "\\" + raw
        return f"dut.{raw} "


def module_names(path):
    # Expand the macros first, since the clock-gate models are declared by one
    result = subprocess.run(["iverilog", "-g2012", "-E", "-o", "-", str(path)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"Icarus cannot read {path}:\n{result.stderr.strip()}")
    return set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", result.stdout, re.M))


def cell_models(netlist, build, progress):
    """Write the cell and macro models that the netlist needs and return the source list."""
    missing_tools = [tool for tool in ("yosys", "iverilog", "vvp") if not shutil.which(tool)]
    if missing_tools:
        raise CheckError(f"missing tools: {' '.join(missing_tools)}")
    platform = kit_dir()
    library = platform / "lib" / "NLDM"

    # Liberty files of every flavour that the netlist uses
    flavours = sorted({m.group(1) for cell in netlist.cells
                       if (m := re.search(r"_ASAP7_75t_([A-Z]+)$", cell))})
    libraries = []
    for flavour in flavours:
        if flavour not in VT_NAMES:
            raise CheckError(f"unknown ASAP7 flavour suffix _{flavour}")
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(str(library / f"asap7sc7p5t_{group}_{VT_NAMES[flavour]}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {VT_NAMES[flavour]} TT Liberty file, found {len(found)}")
            libraries.append(found[0])
    progress(f"cell models from {len(libraries)} Liberty files ({', '.join(VT_NAMES[f] for f in flavours)})")

    # Standard cells through Yosys; it leaves out the clock-gate cells
    cells_file = build / "asap7_cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libraries)
    script += f" write_verilog -noattr {cells_file}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not cells_file.is_file():
        raise CheckError(f"yosys could not write the cell models:\n{result.stderr.strip()}")

    # Directory macro from the kit's model, without its specify block, which Icarus cannot parse
    kit_model = platform / "verilog" / "fakeram_256x128.v"
    if not kit_model.is_file():
        raise CheckError(f"no kit model {kit_model}")
    text = kit_model.read_text()
    stripped, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
    if count != 1:
        raise CheckError(f"expected one specify block in {kit_model}, found {count}")
    sram_file = build / "fakeram_256x128.v"
    sram_file.write_text(f"// Generated by {Path(sys.argv[0]).name} from {kit_model} without its specify block\n" + stripped)

    # Every cell of the netlist needs a model; pin-less physical cells get an empty one
    sources = [cells_file, ICG_MODEL, sram_file, DEFERRED_SRAM_MODEL]
    known = set()
    for source in sources:
        known |= module_names(source)
    physical = []
    missing = []
    for cell, (unconnected, total) in sorted(netlist.cells.items()):
        if cell in known:
            continue
        if unconnected == total:
            physical.append(cell)
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f"no simulation model for {len(missing)} cells: {' '.join(missing[:10])}")
    physical_file = build / "asap7_physical.v"
    with open(physical_file, "w") as out:
        out.write(f"// Generated by {Path(sys.argv[0]).name}: empty models of the pin-less physical cells\n")
        for cell in physical:
            out.write(f"module {cell}; endmodule\n")
    progress(f"{len(netlist.cells)} cell types, {len(physical)} physical only ({' '.join(physical) or 'none'})")
    return sources + [physical_file]


def compile_bench(top, sources, output, progress, parameters=(), include=None):
    command = ["iverilog", "-g2012", "-s", top, "-o", str(output)]
    for name, value in parameters:
        command += ["-P", f"{top}.{name}={value}"]
    if include:
        command += ["-I", str(include)]
    command += [str(source) for source in sources]
    progress(f"compiling {top} with Icarus")
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 or not Path(output).is_file():
        raise CheckError("Icarus did not compile the bench:\n" + "\n".join(messages[:20]))
    # A warning can hide a port or width mismatch, so none is allowed
    warnings = [line for line in messages if "warning" in line.lower()]
    if warnings:
        raise CheckError(f"Icarus gave {len(warnings)} warnings:\n" + "\n".join(warnings[:10]))
    progress(f"compiled in {time.monotonic() - start:.0f} s")


def run_bench(image, arguments, progress, timeout, prefix, log):
    """Run a compiled bench, echo its progress lines and return every line it printed."""
    command = ["vvp", "-n", str(image)] + list(arguments)
    progress(f"simulating, log in {log}")
    start = time.monotonic()
    lines = []
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    try:
        with open(log, "w") as out:
            for line in process.stdout:
                out.write(line)
                line = line.rstrip("\n")
                lines.append(line)
                if line.startswith(prefix) or "error" in line.lower() or "fatal" in line.lower():
                    progress(line)
        process.wait()
    finally:
        watchdog.cancel()
        if process.poll() is None:
            process.kill()
    if time.monotonic() - start >= timeout:
        raise CheckError(f"simulation passed its limit of {timeout} s")
    progress(f"simulation ended in {time.monotonic() - start:.0f} s with status {process.returncode}")
    if process.returncode != 0:
        raise CheckError(f"vvp ended with status {process.returncode}")

    # Model messages, such as the kit SRAM's unknown-address warning, are counted
    others = [line for line in lines
              if not line.startswith((prefix, "report ")) and "$finish called" not in line]
    if others:
        progress(f"{len(others)} other simulator messages, first: {others[0][:100]}")
    return lines
