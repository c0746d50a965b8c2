#!/usr/bin/env python3
# Hand-off view read-back

import argparse
import filecmp
import os
import re
import shutil
import signal
import subprocess
import sys
import time

TOP = "dongola"
SUPPLIES = ["VDD", "VSS", "IOVDD", "IOVSS"]
MODES = ["func", "bist", "shift", "capture"]

# Corner: standard cell view, pad view, memory view, RC corner
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C", "max"),
    "typ_1p20V_25C": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C", "nom"),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C", "min"),
}

# Layers that a filled, sealed chip with pads must carry (GDS layer, datatype)
GDS_LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0),
    "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0), "Passiv": (9, 0),
    "EdgeSeal": (39, 0), "Activ.filler": (1, 22), "GatPoly.filler": (5, 22), "Metal1.filler": (8, 22),
    "Metal2.filler": (10, 22), "Metal3.filler": (30, 22), "Metal4.filler": (50, 22), "Metal5.filler": (67, 22),
    "TopMetal1.filler": (126, 22), "TopMetal2.filler": (134, 22),
}
BOND_PAD_UM = 70.0

# Warnings that the tools give on good views
# 198: the bond pads have no timing view, so they are black boxes.
# ORD-2011: the netlist sessions read abstracts without Liberty.
KNOWN_WARNINGS = {"198", "ORD-2011"}

END = "read-back: end"
TIMEOUT = 1200


class ReadBackError(Exception):
    pass


def say(message):
    print(f"read_back_views: {message}", flush=True)


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise ReadBackError(f"{name} not found")
    return path


def folder_of(variable, *parts):
    root = os.environ.get(variable)
    if not root:
        raise ReadBackError(f"{variable} is not set")
    path = os.path.join(root, *parts)
    if not os.path.isdir(path):
        raise ReadBackError(f"no folder {path}")
    return path


def run_tcl(program, name, body, logs):
    # Run a script in its own session and keep its log
    # Every script ends with a marker, so that a session that stops early on an error fails.
    script = os.path.join(logs, f"{name}.tcl")
    log = os.path.join(logs, f"{name}.log")
    with open(script, "w") as tcl:
        tcl.write("if {[catch {\n" + body + "\n} message]} {\n  puts \"Error: $message\"\n  exit 1\n}\n")
        tcl.write(f"puts \"{END}\"\n")
    if program == "openroad":
        command = [tool("openroad"), "-no_init", "-no_splash", "-exit", "-threads", "1", script]
    else:
        command = [tool("sta"), "-no_init", "-no_splash", "-exit", script]
    started = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ReadBackError(f"{program} timed out after {TIMEOUT} s, see {log}")
    with open(log) as output:
        text = output.read()
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if errors:
        raise ReadBackError(f"{errors[0]} (see {log})")
    if process.returncode != 0:
        raise ReadBackError(f"{program} exited with {process.returncode}, see {log}")
    if END not in text:
        raise ReadBackError(f"{program} stopped before the end of {script}, see {log}")
    warnings = []
    for line in text.splitlines():
        numbered = re.match(r"(?:Warning (\d+):|\[WARNING ([A-Z]+-\d+)\])", line)
        if numbered and (numbered.group(1) or numbered.group(2)) in KNOWN_WARNINGS:
            continue
        if re.match(r"(Warning|\[WARNING)", line):
            warnings.append(line)
    if warnings:
        raise ReadBackError(f"{warnings[0]} (see {log})")
    return text, time.time() - started


def tagged(text, tag):
    return [line.split()[1:] for line in text.splitlines() if line.startswith(tag + " ")]


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReadBackError(f"{path} is missing or empty")
    return os.path.abspath(path)


def tcl_list(paths):
    return " ".join("{" + path + "}" for path in paths)


def memories():
    names = os.environ.get("MEMORIES", "").split()
    if not names:
        raise ReadBackError("MEMORIES is not set; run from make")
    return names


def cell_lefs():
    kit = folder_of("PDK_ROOT", "ihp-sg13g2", "libs.ref")
    platform = folder_of("FLOW_HOME", "platforms", "ihp-sg13g2")
    # The kit has no bond pad abstract, so it comes from the flow's platform
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
            os.path.join(platform, "lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{memory}.lef") for memory in memories()]
    return [need(lef) for lef in lefs]


def corner_libraries(corner):
    kit = folder_of("PDK_ROOT", "ihp-sg13g2", "libs.ref")
    platform = folder_of("FLOW_HOME", "platforms", "ihp-sg13g2")
    cell_view, pad_view, memory_view, _ = CORNERS[corner]
    libraries = [os.path.join(platform, "lib", f"sg13g2_stdcell_{cell_view}.lib"),
                 os.path.join(kit, "sg13g2_io", "lib", f"sg13g2_io_{pad_view}.lib")]
    libraries += [os.path.join(kit, "sg13g2_sram", "lib", f"{memory}_{memory_view}.lib") for memory in memories()]
    return [need(library) for library in libraries]


def read_gds(views, source):
    # Compare the stream with the signed-off one and open it
    path = need(os.path.join(views, f"{TOP}.gds"))
    need(source)
    if not filecmp.cmp(path, source, shallow=False):
        raise ReadBackError(f"{path} differs from {source}")
    try:
        import klayout.db
    except ImportError:
        raise ReadBackError("the klayout module is missing; run with $PYTHON_EXE")
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise ReadBackError(f"top cells {tops}, not [{TOP}]")
    present = {(info.layer, info.datatype) for info in layout.layer_infos()}
    missing = [name for name, pair in GDS_LAYERS.items() if pair not in present]
    if missing:
        raise ReadBackError(f"{len(present)} layers, without {', '.join(missing)}")
    pads = sum(1 for instance in layout.top_cell().each_inst() if instance.cell.name.startswith("sg13g2_IOPad"))
    if pads == 0:
        raise ReadBackError("no pad cells in the stream")
    box = layout.top_cell().dbbox()
    say(f"GDS: top cell {TOP}, {len(present)} layers, {pads} pads, {box.width():.2f} x {box.height():.2f} um, "
        f"same bytes as {source}")
    return box.width(), box.height()


def read_netlist(views, name, logs):
    # Link a netlist on the kit's abstracts
    path = need(os.path.join(views, name))
    body = f"""
foreach lef [list {tcl_list(cell_lefs())}] {{
  read_lef $lef
}}
read_verilog {path}
link_design {TOP}
set block [ord::get_db_block]
foreach term [$block getBTerms] {{
  puts "PORT [$term getName] [$term getIoType]"
}}
puts "INSTANCES [llength [$block getInsts]]"
puts "NETS [llength [$block getNets]]"
"""
    text, seconds = run_tcl("openroad", name.replace(".", "_"), body, logs)
    ports = {fields[0]: fields[1] for fields in tagged(text, "PORT")}
    instances = int(tagged(text, "INSTANCES")[0][0])
    if not ports or instances == 0:
        raise ReadBackError(f"{name} links to an empty design")
    say(f"{name}: linked, {len(ports)} ports, {instances} instances ({seconds:.0f} s)")
    return ports, instances


def read_lef(views, signal_ports, die, logs):
    # Read the abstract on the kit's technology
    path = need(os.path.join(views, f"{TOP}.lef"))
    tech = cell_lefs()[0]
    body = f"""
read_lef {tech}
read_lef {path}
set master [[ord::get_db] findMaster {TOP}]
if {{$master eq "NULL"}} {{
  error "no macro {TOP}"
}}
puts "MASTER [$master getType] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach term [$master getMTerms] {{
  foreach pin [$term getMPins] {{
    foreach box [$pin getGeometry] {{
      set size [lmap length [list [$box getDX] [$box getDY]] {{ord::dbu_to_microns $length}}]
      puts "PIN [$term getName] [[$box getTechLayer] getName] $size"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "OBS [[$box getTechLayer] getName] [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]"
}}
foreach layer [[ord::get_db_tech] getLayers] {{
  if {{[$layer getType] eq "ROUTING"}} {{
    puts "ROUTING [$layer getName]"
  }}
}}
"""
    text, seconds = run_tcl("openroad", "lef", body, logs)
    kind, width, height = tagged(text, "MASTER")[0]
    if kind != "BLOCK":
        raise ReadBackError(f"{TOP} is of class {kind}, not BLOCK")
    if die and (abs(float(width) - die[0]) > 0.005 or abs(float(height) - die[1]) > 0.005):
        raise ReadBackError(f"{TOP} is {width} x {height} um, the stream {die[0]:.2f} x {die[1]:.2f} um")
    pads = {}
    for term, layer, dx, dy in tagged(text, "PIN"):
        if layer == "TopMetal2" and abs(float(dx) - BOND_PAD_UM) < 0.005 and abs(float(dy) - BOND_PAD_UM) < 0.005:
            pads[term] = pads.get(term, 0) + 1
    expected = set(signal_ports) | set(SUPPLIES)
    terms = {fields[0] for fields in tagged(text, "PIN")}
    if terms != expected:
        raise ReadBackError(f"pins differ from the netlist's ports: extra {sorted(terms - expected)[:5]}, "
                            f"missing {sorted(expected - terms)[:5]}")
    padless = sorted(expected - set(pads))
    if padless:
        raise ReadBackError(f"pins without a bond pad on TopMetal2: {padless[:5]}")
    covered = {layer for layer, dx, dy in tagged(text, "OBS")
               if abs(float(dx) - float(width)) < 0.005 and abs(float(dy) - float(height)) < 0.005}
    open_layers = [fields[0] for fields in tagged(text, "ROUTING") if fields[0] not in covered]
    if open_layers:
        raise ReadBackError(f"no obstruction over the die on {', '.join(open_layers)}")
    say(f"LEF: {TOP} {width} x {height} um, {len(terms)} pins on {sum(pads.values())} bond pads, "
        f"die blocked on {len(covered)} routing layers ({seconds:.0f} s)")


def read_timing(views, corner, signal_ports, logs):
    # Read the model and the wires of one corner with the netlist
    # Drivers without parasitics are allowed only where no wire can be: outputs that drive nothing, and the port nets,
    # which join a bond pad to its pad cell by abutment.
    rc = CORNERS[corner][3]
    model = need(os.path.join(views, f"{TOP}_{corner}.lib"))
    spef = need(os.path.join(views, f"{TOP}_{rc}.spef"))
    netlist = need(os.path.join(views, f"{TOP}.v"))
    body = f"""
foreach library [list {tcl_list(corner_libraries(corner))}] {{
  read_liberty $library
}}
read_liberty {model}
read_verilog {netlist}
link_design {TOP}
read_spef {spef}
report_parasitic_annotation -report_unannotated > [file join {logs} annotation_{corner}.txt]
set report [open [file join {logs} annotation_{corner}.txt]]
set lines [split [read $report] "\\n"]
close $report
foreach line $lines {{
  if {{[regexp {{^Found (\\d+) (partially )?unannotated drivers}} $line -> count partial]}} {{
    puts "FOUND [expr {{$partial eq "" ? "none" : "partial"}}] $count"
    continue
  }}
  set name [string trim $line]
  if {{$name eq ""}} {{
    continue
  }}
  set pin [get_pins -quiet $name]
  if {{$pin eq ""}} {{
    set pin [get_ports -quiet $name]
  }}
  if {{$pin eq ""}} {{
    puts "UNANNOTATED unknown $name"
    continue
  }}
  if {{[get_ports -quiet $name] ne ""}} {{
    set net [get_nets -quiet $name]
  }} else {{
    set net [get_nets -quiet -of_objects $pin]
  }}
  set others {{}}
  if {{$net ni {{"" NULL}}}} {{
    foreach other [get_pins -quiet -of_objects $net] {{
      if {{[get_full_name $other] ne $name}} {{
        lappend others [get_property [get_cells -of_objects $other] ref_name]
      }}
    }}
  }}
  if {{[llength $others] == 0}} {{
    puts "UNANNOTATED unloaded $name"
  }} elseif {{[get_ports -quiet $name] ne "" || [get_ports -quiet [get_full_name $net]] ne ""}} {{
    puts "UNANNOTATED port $name $others"
  }} else {{
    puts "UNANNOTATED loaded $name"
  }}
}}
set cell [get_lib_cells {TOP}_{corner}/{TOP}]
if {{$cell eq ""}} {{
  error "no cell {TOP} in {TOP}_{corner}"
}}
foreach pin [get_lib_pins -of_objects $cell] {{
  puts "MODEL_PIN [get_name $pin]"
}}
"""
    text, seconds = run_tcl("sta", f"timing_{corner}", body, logs)
    found = {fields[0]: int(fields[1]) for fields in tagged(text, "FOUND")}
    if set(found) != {"none", "partial"}:
        raise ReadBackError(f"no annotation summary from the timer, see {logs}")
    unannotated = tagged(text, "UNANNOTATED")
    if len(unannotated) != found["none"] + found["partial"]:
        raise ReadBackError(f"{len(unannotated)} drivers classified of {found['none'] + found['partial']} reported")
    loaded = [fields[1] for fields in unannotated if fields[0] in ("loaded", "unknown")]
    ports = [fields for fields in unannotated if fields[0] == "port"]
    # Only pad cells and bond pads may sit on a port net
    for fields in ports:
        if not all(re.fullmatch(r"sg13g2_IOPad\w+|bondpad_70x70", other) for other in fields[2:]):
            loaded.append(fields[1])
    if found["partial"]:
        raise ReadBackError(f"{found['partial']} partially annotated drivers at {corner}")
    if loaded:
        raise ReadBackError(f"{len(loaded)} loaded nets without parasitics at {corner}, first {loaded[0]}")
    pins = {fields[0] for fields in tagged(text, "MODEL_PIN")}
    missing = sorted(set(signal_ports) - pins)
    if missing:
        raise ReadBackError(f"model pins missing at {corner}: {missing[:5]}")
    unloaded = sum(1 for fields in unannotated if fields[0] == "unloaded")
    say(f"{corner}: model {TOP}_{corner} read with {len(signal_ports)} ports; {TOP}_{rc}.spef leaves 0 loaded nets "
        f"unannotated ({len(ports)} port nets by abutment, {unloaded} drivers without load) ({seconds:.0f} s)")


def model_arcs(views, corner):
    # Count the model's arcs and take its clock-to-output delays at the first load
    with open(need(os.path.join(views, f"{TOP}_{corner}.lib"))) as text:
        model = text.read()
    arcs = 0
    bare = []
    delays = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', model, flags=re.S):
        timings = re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", body, flags=re.S)
        arcs += len(timings)
        if not timings and pin not in SUPPLIES:
            bare.append(pin)
        for arc in timings:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            edge = re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)", arc)
            rise = re.search(r'cell_rise\([^)]*\)\s*\{[^}]*?values\("([-\d.]+)', arc)
            if related and edge and rise:
                delays[(pin, related.group(1), edge.group(1))] = float(rise.group(1))
    if arcs == 0:
        raise ReadBackError(f"the {corner} model has no arcs")
    return arcs, bare, delays


def compare_models(views):
    # Order the clock-to-output delays by corner
    # Each model comes from a session with its corner alone. A fast model with the slow corner's delays would hide hold
    # misses at the next level.
    slow_arcs, bare, slow = model_arcs(views, "slow_1p08V_125C")
    typical_arcs, _, typical = model_arcs(views, "typ_1p20V_25C")
    fast_arcs, _, fast = model_arcs(views, "fast_1p32V_m40C")
    if not slow_arcs == typical_arcs == fast_arcs or not set(slow) == set(typical) == set(fast):
        raise ReadBackError(f"the models differ in their arcs ({slow_arcs}, {typical_arcs} and {fast_arcs})")
    common = sorted(slow)
    if not common:
        raise ReadBackError("no clock-to-output arc in the models")
    for key in common:
        if not fast[key] < typical[key] < slow[key]:
            pin, clock, edge = key
            raise ReadBackError(f"{clock} to {pin} takes {fast[key]:.3f}, {typical[key]:.3f} and {slow[key]:.3f} ns "
                                f"(fast, typical, slow)")
    ratio = max(fast[key] / slow[key] for key in common)
    say(f"models: {slow_arcs} arcs at slow; fast clock-to-output at most {ratio:.2f} of slow on {len(common)} "
        f"output arcs; {len(bare)} pins without arcs ({' '.join(bare)})")


def read_sdc(views, mode, logs):
    # Read one mode's constraints with the netlist, without the mode variable
    path = need(os.path.join(views, f"{TOP}_{mode}.sdc"))
    netlist = need(os.path.join(views, f"{TOP}.v"))
    with open(path) as text:
        if "SIGNOFF_MODE" in text.read():
            raise ReadBackError(f"{path} still refers to the mode variable")
    body = f"""
foreach library [list {tcl_list(corner_libraries("slow_1p08V_125C"))}] {{
  read_liberty $library
}}
read_verilog {netlist}
link_design {TOP}
read_sdc {path}
foreach clock [all_clocks] {{
  puts "CLOCK [get_name $clock] [get_property $clock is_generated] [get_property $clock period]"
}}
"""
    text, seconds = run_tcl("sta", f"sdc_{mode}", body, logs)
    clocks = tagged(text, "CLOCK")
    if not clocks:
        raise ReadBackError(f"{path} defines no clock")
    names = ", ".join(name if generated == "1" else f"{name} {float(period):g} ns"
                      for name, generated, period in clocks)
    say(f"{mode}: {os.path.basename(path)} read, clocks {names} ({seconds:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back with a tool that uses it")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--gds", required=True, help="the signed-off stream that the GDS view copies")
    args = parser.parse_args()

    logs = os.path.join(args.views, "read_back")
    os.makedirs(logs, exist_ok=True)
    os.environ.pop("SIGNOFF_MODE", None)
    failures = []

    def attempt(view, step, *arguments):
        try:
            return step(*arguments)
        except (ReadBackError, OSError, ValueError, IndexError) as error:
            say(f"{view}: FAILED: {error}")
            failures.append(view)
            return None

    die = attempt("GDS", read_gds, args.views, args.gds)
    plain = attempt("netlist", read_netlist, args.views, f"{TOP}.v", logs)
    supplied = attempt("netlist with supplies", read_netlist, args.views, f"{TOP}.pg.v", logs)
    if plain and supplied:
        extra = set(supplied[0]) - set(plain[0])
        if extra != set(SUPPLIES) or supplied[1] < plain[1]:
            say(f"netlists: FAILED: the netlist with supplies adds ports {sorted(extra)} and "
                f"{supplied[1] - plain[1]} instances")
            failures.append("netlists")
    signal_ports = plain[0] if plain else {}
    if not signal_ports:
        say("LEF and Liberty: FAILED: no netlist ports to compare with")
        failures.append("ports")
    attempt("LEF", read_lef, args.views, signal_ports, die, logs)
    for corner in CORNERS:
        attempt(f"Liberty and SPEF {corner}", read_timing, args.views, corner, signal_ports, logs)
    attempt("models", compare_models, args.views)
    for mode in MODES:
        attempt(f"SDC {mode}", read_sdc, args.views, mode, logs)

    if failures:
        say(f"FAILED: {', '.join(failures)}")
        return 1
    say("every view read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
