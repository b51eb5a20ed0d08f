#!/usr/bin/env python3
# Hand-off views of one level

import argparse
import concurrent.futures
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import signoff_config

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "views.tcl")

# Short corner names of the views, and sign-off's corners
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PARTITION = "cdm_demod"


class Failure(Exception):
    pass


def progress(text):
    print(f"views: {text}", flush=True)


def parse_args():
    parser = argparse.ArgumentParser(description="Build or check the hand-off views of one level")
    parser.add_argument("level", choices=["cdm_demod", "cdm_top"])
    parser.add_argument("--config", help="sign-off configuration; default signoff/LEVEL.toml")
    parser.add_argument("--flow-results", help="the flow's folder of the layout variant that sign-off reads; default from the configuration")
    parser.add_argument("--signoff-out", help="sign-off's output folder of a whole run; default build/signoff/LEVEL")
    parser.add_argument("--out", help="default build/views/LEVEL")
    parser.add_argument("--check-only", action="store_true", help="check the views already in --out and build nothing")
    parser.add_argument("--write-models", action="store_true",
                        help="write the partition's LEF and Liberty from sign-off's database as for the top, not from the flow's abstract")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per OpenROAD session")
    return parser.parse_args()


def absolute(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def show(path):
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def expand(text, variables):
    for name, value in variables.items():
        text = text.replace("$" + name, value)
    return os.path.expandvars(text)


def read_config(path):
    config = signoff_config.load(path)
    variables = {name: str(value) for name, value in config.get("vars", {}).items()}
    files = {key: expand(value, variables) for key, value in config.get("files", {}).items()}
    modes = [mode["name"] for mode in config.get("mode", [])]
    if "odb" not in files or "gds" not in files or not modes:
        raise Failure(f"{path} names no files.odb, files.gds or [[mode]]")
    blocks = {macro["name"]: expand(macro["gds"], variables) for macro in config.get("macro", []) if "gds" in macro}
    views = [expand(path, variables) for macro in config.get("macro", [])
             for path in [macro.get("lef"), macro.get("gds"), *macro.get("lib", {}).values()] if path]
    return variables, files, modes, blocks, views


def views_of(level, modes):
    """Every view file of the level: name and kind."""
    views = {f"{level}.gds": "gds", f"{level}.lef": "lef", f"{level}.v": "netlist", f"{level}.full.v": "netlist"}
    for short in CORNERS:
        views[f"{level}_{short}.lib"] = "liberty"
        views[f"{level}_{short}.spef"] = "spef"
    for mode in modes:
        for short in CORNERS:
            views[f"{level}_{mode}_{short}.sdc"] = "sdc"
    return views


def need(paths):
    """Stop, naming every input that is missing or empty."""
    problems = []
    for label, path in paths:
        if not os.path.isfile(path):
            problems.append(f"missing {label}: {path}")
        elif os.path.getsize(path) == 0:
            problems.append(f"empty {label}: {path}")
    if problems:
        raise Failure("\n".join(problems))


def run_openroad(name, environment, log, timeout):
    progress(f"[{name}] openroad on one thread, log {show(log)}")
    variables = dict(os.environ) | environment
    with open(log, "w") as handle:
        process = subprocess.Popen(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT],
                                   cwd=os.path.dirname(log), env=variables, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            output, _ = process.communicate(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise Failure(f"[{name}] openroad ran past {timeout} s; see {log}")
        handle.write(output)
    lines = output.splitlines()
    for line in lines:
        if line.startswith("views: "):
            progress(f"[{name}] {line[7:]}")
    errors = [line for line in lines if re.match(r"(\[ERROR|Error|Segmentation|Abort)", line)]
    if process.returncode or errors or "VIEWS\tdone" not in lines:
        raise Failure(f"[{name}] openroad failed (code {process.returncode}): {'; '.join(errors[:3]) or 'no end line'}; see {log}")
    return [line.split("\t")[1:] for line in lines if line.startswith("VIEWS\t")]


def session_libs(script):
    """The Liberty files that sign-off's own timing session read."""
    with open(script) as handle:
        for line in handle:
            if line.startswith("set ::so::libs "):
                return re.findall(r'"((?:[^"\\]|\\.)*)"', line)
    raise Failure(f"{script} names no libraries")


def write_sdc(source, target, label):
    """Sign-off's constraints as its timer wrote them back, with the loads in the library's pF.

    Sign-off writes them with its command units, in which capacitance is in fF, and the file does not say so.
    """
    progress(f"writing {show(target)} from {show(source)}")
    lines = []
    for line in open(source).read().replace("\\\n", " ").splitlines():
        load = re.match(r"^(set_load -(?:pin|wire)_load )(\S+)( .*)$", line)
        if load:
            line = f"{load.group(1)}{float(load.group(2)) / 1000:.6f}{load.group(3)}"
        elif re.search(r"capacitance|set_load|set_wire_load", line):
            raise Failure(f"{source}: no unit conversion is known for: {line}")
        lines.append(line)
    with open(target, "w") as handle:
        handle.write(f"# Constraints as sign-off read them, from its {label}, with loads in pF\n")
        handle.write("\n".join(lines) + "\n")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def copy(source, target):
    progress(f"copying {show(source)} to {show(target)}")
    shutil.copyfile(source, target)


def build(args, level, files, modes, block_views, flow_results, signoff_out, out):
    """Every view into out, from the flow's results and sign-off's output."""
    own_models = level != PARTITION or args.write_models
    layout = os.path.join(signoff_out, "layout")
    timing = os.path.join(signoff_out, "timing")
    report = os.path.join(signoff_out, "report.json")
    gds = os.path.join(flow_results, os.path.basename(files["gds"]))
    odb = os.path.join(flow_results, os.path.basename(files["odb"]))
    inputs = [("GDS", gds), ("flow database", odb), ("sign-off report", report), ("sign-off database", os.path.join(layout, "final.odb"))]
    for short, corner in CORNERS.items():
        inputs.append((f"{short} parasitics", os.path.join(signoff_out, "parasitics", corner + ".spef")))
        inputs.append((f"{short} func session", os.path.join(timing, "func", corner, "sta.tcl")))
        for mode in modes:
            inputs.append((f"{mode} constraints at {short}", os.path.join(timing, mode, corner, "effective.sdc")))
        if not own_models:
            inputs.append((f"{short} timing view", os.path.join(flow_results, f"{level}_{short}.lib")))
    if not own_models:
        inputs.append(("abstract", os.path.join(flow_results, f"{level}.lef")))
    need(inputs)

    # Check that sign-off judged this layout
    judged = json.load(open(report))
    verdict = judged.get("verdict", "no verdict")
    progress(f"sign-off of {level} in {show(signoff_out)}: {verdict}")
    notes = []
    for path in block_views:
        digest = judged.get("inputs", {}).get(path)
        if digest is None:
            notes.append(f"sign-off's report holds no hash of {path}, so that block view was not compared")
            progress(notes[-1])
        elif not os.path.isfile(absolute(path)) or sha256(absolute(path)) != digest:
            raise Failure(f"{path} is not the block view that sign-off read in {signoff_out}")
        else:
            progress(f"{path} is the block view that sign-off read")
    for label, path in (("database", odb), ("GDS", gds)):
        digest = judged.get("inputs", {}).get(os.path.relpath(path, ROOT))
        if digest is None and label == "GDS":
            notes.append(f"sign-off's report holds no hash of {show(path)}, so the GDS was not compared")
            progress(notes[-1])
            continue
        if digest is None:
            raise Failure(f"sign-off's report {report} holds no hash of {path}, so it did not judge this layout")
        progress(f"comparing {show(path)} with the {label} that sign-off read")
        if sha256(path) != digest:
            raise Failure(f"{path} is not the {label} that sign-off judged in {signoff_out}; run sign-off again")
    if not own_models:
        stale = [short for short in CORNERS if os.path.getmtime(os.path.join(flow_results, f"{level}_{short}.lib")) < os.path.getmtime(odb)]
        if stale or os.path.getmtime(os.path.join(flow_results, f"{level}.lef")) < os.path.getmtime(odb):
            raise Failure(f"the abstract in {flow_results} is older than {odb}; run make -f flow/flow.mk abstract again")

    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # Copy the layout and sign-off's parasitics and constraints
    copy(gds, os.path.join(out, f"{level}.gds"))
    for short, corner in CORNERS.items():
        copy(os.path.join(signoff_out, "parasitics", corner + ".spef"), os.path.join(out, f"{level}_{short}.spef"))
    for mode in modes:
        for short, corner in CORNERS.items():
            write_sdc(os.path.join(timing, mode, corner, "effective.sdc"), os.path.join(out, f"{level}_{mode}_{short}.sdc"),
                      f"timing/{mode}/{corner}/effective.sdc")

    # Copy the partition's abstract from the flow
    if not own_models:
        copy(os.path.join(flow_results, f"{level}.lef"), os.path.join(out, f"{level}.lef"))
        for short in CORNERS:
            copy(os.path.join(flow_results, f"{level}_{short}.lib"), os.path.join(out, f"{level}_{short}.lib"))

    # Write the netlists, and the top's abstract and timing models, from sign-off's database
    logs = os.path.join(out, "logs")
    os.makedirs(logs)
    common = {"VIEWS_LEVEL": level, "VIEWS_OUT": out, "VIEWS_ODB": os.path.join(layout, "final.odb")}
    sessions = {"netlists": common | {"VIEWS_TASK": "netlists"}}
    if own_models:
        for short, corner in CORNERS.items():
            sessions[short] = common | {
                "VIEWS_TASK": "model", "VIEWS_CORNER": short,
                "VIEWS_LIBS": " ".join(session_libs(os.path.join(timing, "func", corner, "sta.tcl"))),
                "VIEWS_SPEF": os.path.join(signoff_out, "parasitics", corner + ".spef"),
                "VIEWS_SDC": os.path.join(out, f"{level}_func_{short}.sdc"),
            }
        sessions["slow"]["VIEWS_LEF"] = "1"
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = {name: pool.submit(run_openroad, name, environment, os.path.join(logs, name + ".log"), args.timeout)
                   for name, environment in sessions.items()}
        results = {name: future.result() for name, future in futures.items()}
    macros = {fields[1]: (int(fields[2]), float(fields[3]), float(fields[4])) for fields in results["netlists"] if fields[0] == "macro"}
    physical = [fields[1] for fields in results["netlists"] if fields[0] == "physical"]

    with open(os.path.join(out, "sources.txt"), "w") as handle:
        handle.write(f"Views of {level}, written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC\n")
        handle.write(f"layout: {gds}\nsign-off: {signoff_out} ({verdict})\n")
        handle.writelines(note + "\n" for note in notes)
        handle.write(f"physical-only masters left out of {level}.v: {' '.join(physical)}\n")
        for name, (count, width, height) in macros.items():
            handle.write(f"macro {name}: {count} instances, {width} x {height} um\n")
    return macros, physical


def gds_cells(path):
    """Top cell, and bounding box and child count of every cell, by KLayout."""
    try:
        import klayout.db as db
    except ImportError:
        raise Failure("the klayout Python module is missing, so the GDS cannot be checked")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    cells = {}
    for cell in layout.each_cell():
        box = cell.bbox()
        cells[cell.name] = {"width": box.width() * layout.dbu, "height": box.height() * layout.dbu,
                            "children": cell.child_instances(), "empty": cell.is_empty() or box.empty()}
    placements = {}
    if len(tops) == 1:
        for instance in layout.cell(tops[0]).each_inst():
            name = instance.cell.name
            placements[name] = placements.get(name, 0) + instance.size()
    return tops, cells, placements


def check_gds(path, level, macros, blocks):
    progress(f"checking {show(path)} with KLayout")
    tops, cells, placements = gds_cells(path)
    problems = []
    if tops != [level]:
        problems.append(f"{path}: top cells {tops}, expected only {level}")
    for name, (count, width, height) in macros.items():
        cell = cells.get(name)
        if cell is None or cell["empty"]:
            problems.append(f"{path}: macro {name} is {'missing' if cell is None else 'empty'}, so its GDS was not merged")
        elif placements.get(name, 0) != count:
            problems.append(f"{path}: {placements.get(name, 0)} placements of {name}, the database has {count}")
        else:
            progress(f"{name}: {count} placements of {cell['width']:.2f} x {cell['height']:.2f} um (LEF {width} x {height} um), "
                     f"{cell['children']} child instances")

    # A hardened block inside must be that block's own layout
    for name, block_gds in blocks.items():
        if name not in macros or name not in cells:
            continue
        block_gds = absolute(block_gds)
        if not os.path.isfile(block_gds):
            problems.append(f"missing GDS of block {name}, for the comparison: {block_gds}")
            continue
        _, own, _ = gds_cells(block_gds)
        merged, alone = cells[name], own.get(name)
        if alone is None or (merged["width"], merged["height"], merged["children"]) != (alone["width"], alone["height"], alone["children"]):
            problems.append(f"{path}: {name} differs from {block_gds} in size or child count")
        else:
            progress(f"{name} inside equals {show(block_gds)} in size and child count")
    return problems


def head(path, size=1 << 20):
    with open(path, errors="replace") as handle:
        return handle.read(size)


def contains(path, word):
    with open(path, errors="replace") as handle:
        return any(line.startswith(word) for line in handle)


def check_views(out, level, modes, macros=None, physical=None, blocks=None):
    """Every view is there, not empty, and of its kind."""
    problems = []
    views = views_of(level, modes)
    for name, kind in views.items():
        path = os.path.join(out, name)
        if not os.path.isfile(path):
            problems.append(f"missing view {name} ({kind}) in {out}")
            continue
        if os.path.getsize(path) == 0:
            problems.append(f"empty view {name} ({kind}) in {out}")
            continue
        text = head(path) if kind != "gds" else ""
        wrong = {
            "lef": not re.search(rf"^MACRO {level}\s*$", text, re.M),
            "liberty": not re.search(rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)", text, re.M),
            "netlist": not re.search(rf"^module {level}\s*\(", text, re.M),
            "spef": f'*DESIGN "{level}"' not in text or not contains(path, "*D_NET "),
            "sdc": "create_clock" not in text,
            "gds": False,
        }[kind]
        if wrong:
            problems.append(f"view {name} is no {kind} view of {level}")
    if physical is not None and not problems:
        logic = open(os.path.join(out, f"{level}.v")).read()
        kept = [name for name in physical if re.search(rf"^\s*{re.escape(name)}\s", logic, re.M)]
        if kept:
            problems.append(f"{level}.v still holds physical-only cells: {' '.join(kept)}")
    if macros is not None and not problems:
        problems += check_gds(os.path.join(out, f"{level}.gds"), level, macros, blocks)
    return problems


def main():
    args = parse_args()
    level = args.level
    config = absolute(args.config or f"signoff/{level}.toml")
    out = absolute(args.out or f"build/views/{level}")
    try:
        variables, files, modes, blocks, block_views = read_config(config)
        if args.check_only:
            progress(f"checking the views of {level} in {out}")
            problems = check_views(out, level, modes)
        else:
            flow_results = absolute(args.flow_results or os.path.dirname(files["odb"]))
            signoff_out = absolute(args.signoff_out or f"build/signoff/{level}")
            progress(f"{level}: layout variant {variables.get('variant', '(none)')} from {show(flow_results)}, "
                     f"sign-off output {show(signoff_out)}")
            macros, physical = build(args, level, files, modes, block_views, flow_results, signoff_out, out)
            problems = check_views(out, level, modes, macros, physical, blocks)
    except Failure as failure:
        problems = str(failure).splitlines()
    if problems:
        for problem in problems:
            print(f"views: error: {problem}", file=sys.stderr, flush=True)
        progress(f"{level}: FAILED")
        return 1
    progress(f"{level}: every view is in {show(out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
