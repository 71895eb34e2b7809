#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE.parent / "scan_shift"))

from scan_chains import BUFFER, INVERTER, SCAN_FLOP, Netlist, follow, read_directions  # noqa: E402

CHAINS = 8
VTS = ("RVT", "LVT", "SLVT")

# Each damage breaks one part of the check, which must then fail with this verdict.
DAMAGE = {
    "select": ("scan inputs", "counterexample"),
    "feedthrough": ("scan outputs", "other driver"),
}


def cell_models(flow_home):
    models = sorted((flow_home / "platforms/asap7/verilog/stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    models += sorted((ROOT / "tb/models").glob("fakeram*.sv"))
    if not any("SEQ" in model.name for model in models):
        sys.exit(f"check_scan_ports: no ASAP7 cell models under {flow_home}")
    return models


def liberty(flow_home):
    folder = flow_home / "platforms/asap7/lib/NLDM"
    macros = [folder / "fakeram_256x64.lib", folder / "fakeram7_256x32.lib"]
    sequential = [path for vt in VTS for path in sorted(folder.glob(f"asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib"))]
    logic = [path for kind in ("AO", "OA", "SIMPLE", "INVBUF") for vt in VTS
             for path in sorted(folder.glob(f"asap7sc7p5t_{kind}_{vt}_TT_nldm_*.lib.gz"))]
    missing = [str(path) for path in macros if not path.is_file()]
    if missing or len(sequential) != len(VTS) or len(logic) != 4 * len(VTS):
        sys.exit(f"check_scan_ports: ASAP7 Liberty incomplete under {folder}")
    return macros, sequential, logic


def chain_head(netlist, index):
    endpoints = follow(netlist, f"scan_in[{index}]")
    if len(endpoints) != 1 or endpoints[0][0] != "flop":
        sys.exit(f"check_scan_ports: scan_in[{index}] does not lead to one scan flop")
    return endpoints[0][1]


def scan_out_source(netlist, index):
    net = f"scan_out[{index}]"
    buffers = 0
    inverters = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if netlist.ports.get(net) == "input":
            return None, f"driven from input port {net}"
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, f"net {net} has no driver"
        name, pin = driver
        if name == "=":
            net = pin
            continue
        master, pins, _ = netlist.instances[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            polarity = "inverted" if inverters % 2 else "true"
            return name, f"QN of {name} through {buffers} buffers and {inverters} inverters, {polarity}"
        if BUFFER.match(master) and "A" in pins:
            buffers += 1
        elif INVERTER.match(master) and "A" in pins:
            inverters += 1
        else:
            return None, f"driven by pin {pin} of {name} ({master})"
        net = pins["A"]
    return None, f"loops at net {net}"


def replace_pin(netlist, instance, pin, net):
    start, end = netlist.instances[instance][2][pin]
    return netlist.text[:start] + net + netlist.text[end:]


def damage(netlist, kind, out_path):
    if kind == "select":
        head = chain_head(netlist, 3)
        text = replace_pin(netlist, head, "SE", "1'b1")
        detail = f"SE of {head}, the head of chain 3, tied to 1"
    else:
        buffer, pin = netlist.drivers.get("scan_out[3]", (None, None))
        if buffer in (None, "=") or "A" not in netlist.instances[buffer][1]:
            sys.exit("check_scan_ports: scan_out[3] has no port buffer to damage")
        if netlist.ports.get("db_valid") != "input":
            sys.exit("check_scan_ports: no input port db_valid")
        text = replace_pin(netlist, buffer, "A", "db_valid")
        detail = f"input of {buffer}, the port buffer of scan_out[3], moved to db_valid"
    out_path.write_text(text)
    return detail


# The state elements are cut out: each flop becomes an input for its output and outputs for its
# next state (from the Liberty next_state) and its clock, and each latch, clock gate and macro
# becomes inputs for its outputs and outputs for its input pins. Two copies that share every input
# but scan_in are then compared on all outputs, which is one cycle from any state.
def write_script(netlist_path, flow_home, work, timeout):
    macros, sequential, logic = liberty(flow_home)
    show = "-show in_scan_in,in_scan_in_other,in_test_mode"
    lines = [
        "read_liberty -lib " + " ".join(map(str, macros)),
        "read_liberty -lib " + " ".join(map(str, sequential)),
        "read_liberty -overwrite -ignore_miss_func " + " ".join(map(str, sequential)),
        "blackbox DLL* DHL*",
    ]
    lines += [f"read_liberty {path}" for path in logic]
    lines += [
        f"read_verilog {netlist_path}",
        "hierarchy -check -top athabasca",
        "flatten",
        "opt_clean -purge",
        f"tee -q -o {work / 'state.txt'} stat",
        "expose -evert t:DLL* t:DHL* t:ICG* t:fakeram*",
        "expose -evert-dff t:$_DFF_*",
        "opt_clean",
        "select -assert-none t:* t:$_AND_ %d t:$_OR_ %d t:$_NOT_ %d t:$_XOR_ %d t:$_MUX_ %d",
        "check -assert",
        f"tee -q -o {work / 'outputs.txt'} select -count o:*",
        "",
        "rename athabasca gold",
        "copy gold gate",
        "cd gate",
        "rename scan_in scan_in_other",
        "add -input scan_in 8",
        "cd gold",
        "add -input scan_in_other 8",
        "cd",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "opt_merge",
        "opt_clean",
        "",
        f"tee -o {work / 'functional.txt'} sat -prove-asserts -set in_scan_en 0 {show} -timeout {timeout}",
        f"tee -o {work / 'shift.txt'} sat -prove-asserts -set in_scan_en 1 {show} -timeout {timeout}",
    ]
    script = work / "prove.ys"
    script.write_text("\n".join(lines) + "\n")
    return script


def sat_result(path):
    if not path.is_file():
        return "error", "no result"
    text = path.read_text()
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "proved", ""
    if "SAT proof finished - model found: FAIL!" in text:
        values = re.findall(r"^\s*\\(in_\w+)\s+\S+\s+(\S+)", text, re.MULTILINE)
        return "counterexample", ", ".join(f"{name[3:]} = 0x{value}" for name, value in values)
    if "Interrupted SAT solver: TIMEOUT!" in text:
        return "undecided", "solver timeout"
    return "error", "no verdict in the solver output"


def state_counts(path):
    counts = {}
    for count, kind in re.findall(r"^\s+(\d+)\s+(\S+)\s*$", path.read_text(), re.MULTILINE):
        key = ("flops" if kind.startswith("$_DFF") else "latches" if kind.startswith(("DLL", "DHL"))
               else "clock gates" if kind.startswith("ICG") else "macros" if kind.startswith("fakeram") else None)
        if key:
            counts[key] = counts.get(key, 0) + int(count)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage", choices=sorted(DAMAGE))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each SAT instance")
    parser.add_argument("--limit", type=int, default=1800, help="seconds for the whole Yosys run")
    arguments = parser.parse_args()
    flow_home = Path(arguments.flow_home)
    work = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*.txt"):
        stale.unlink()

    netlist_path = Path(arguments.netlist).resolve()
    if not netlist_path.is_file():
        sys.exit(f"check_scan_ports: missing netlist {netlist_path}")
    directions = read_directions(cell_models(flow_home))
    netlist = Netlist(netlist_path, directions)
    netlist.finish()
    print(f"netlist: {netlist_path}")

    if arguments.damage:
        damaged = work / "damaged.v"
        print(f"damage {arguments.damage}: {damage(netlist, arguments.damage, damaged)}")
        netlist_path = damaged
        netlist = Netlist(netlist_path, directions)
        netlist.finish()

    results = []

    # scan outputs
    problems = []
    for index in range(CHAINS):
        flop, detail = scan_out_source(netlist, index)
        print(f"scan_out[{index}]: {detail}")
        if flop is None:
            problems.append(f"scan_out[{index}] {detail}")
    if problems:
        results.append(("scan outputs", "other driver", "; ".join(problems), None))
    else:
        results.append(("scan outputs", "flop output",
                        "every scan_out bit is the output of one scan flop through buffers and inverters", None))

    # scan inputs
    started = time.time()
    script = write_script(netlist_path, flow_home, work, arguments.timeout)
    try:
        with open(work / "yosys.log", "w") as log:
            code = subprocess.run(["yosys", "-q", "-l", str(work / "prove.log"), "-s", str(script)],
                                  cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=arguments.limit).returncode
    except subprocess.TimeoutExpired:
        code = f"no result within {arguments.limit} s"
    elapsed = time.time() - started
    functional = sat_result(work / "functional.txt")
    shift = sat_result(work / "shift.txt")
    if (work / "state.txt").is_file() and (work / "outputs.txt").is_file():
        counts = state_counts(work / "state.txt")
        outputs = re.search(r"(\d+) objects", (work / "outputs.txt").read_text())
        print("model cut: " + ", ".join(f"{key} {count}" for key, count in counts.items()) +
              f"; outputs compared {outputs.group(1) if outputs else '?'}")
    if code != 0 and functional[0] == "error":
        functional = ("error", f"yosys ended with {code}, see {work / 'prove.log'}")

    if functional[0] == "proved":
        detail = "with scan_en at 0 no output, next state, clock or macro input depends on scan_in"
    else:
        detail = f"with scan_en at 0: {functional[0]} {functional[1]}".rstrip()
    results.append(("scan inputs", functional[0], detail, elapsed))

    # The same comparison with scan_en at 1 must find the chain heads, or the model has lost them.
    if shift[0] == "counterexample":
        detail = f"with scan_en at 1 scan_in reaches a flop ({shift[1]})"
    elif shift[0] == "proved":
        detail = "with scan_en at 1 scan_in reaches no flop either, so the model has lost the chains"
    else:
        detail = f"with scan_en at 1: {shift[0]} {shift[1]}".rstrip()
    results.append(("scan inputs in shift", shift[0], detail, None))

    wanted = {"scan outputs": "flop output", "scan inputs": "proved", "scan inputs in shift": "counterexample"}
    failed = {}
    for part, verdict, detail, seconds in results:
        timing = f" ({seconds:.0f} s)" if seconds is not None else ""
        print(f"{part}: {'pass' if verdict == wanted[part] else 'fail'}, {detail}{timing}")
        if verdict != wanted[part]:
            failed[part] = verdict

    # a damage passes only on its own failure, never on an error or an undecided proof
    if arguments.damage:
        part, verdict = DAMAGE[arguments.damage]
        if failed == {part: verdict}:
            print(f"SCAN_PORTS PASS damage {arguments.damage}: {part} fail with {verdict}")
            return 0
        print(f"SCAN_PORTS FAIL damage {arguments.damage}: expected only {part} to fail with {verdict}, "
              f"got {', '.join(f'{name} {result}' for name, result in failed.items()) or 'no failure'}")
        return 1
    if failed:
        print(f"SCAN_PORTS FAIL {', '.join(failed)}")
        return 1
    print("SCAN_PORTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
