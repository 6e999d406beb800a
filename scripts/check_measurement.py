#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_measurement.py : power measurement settings against a snapshot
# ------------------------------------------------------------------
"""Compares the settings behind sign-off's power figure with a snapshot of a release."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# ------------------------------------------------------------------
# Kit facts
# ------------------------------------------------------------------

# Sign-off falls back on these where the configuration names no corner or
# rules of its own. Paths keep $FLOW_HOME so that the snapshot does not
# depend on where the kit is installed.
KIT_TYPICAL = {"asap7": "TT"}
KIT_RULES = {"asap7": "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"}
KIT_FOLDER = "$FLOW_HOME/platforms/{kit}"
TOOL_PATHS = {"FLOW_HOME": "/opt/orfs/flow", "PDK_ROOT": "/opt/pdk"}
TYPICAL_WORDS = r"(?<![a-z])(tt|typ|tc)(?![a-z])"
POWER_KEYS = ("sources", "volts", "macro_mw", "workload", "from_ns", "to_ns")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

def substitute(value, variables):
    if isinstance(value, dict):
        return {key: substitute(entry, variables) for key, entry in value.items()}
    if isinstance(value, list):
        return [substitute(entry, variables) for entry in value]
    if not isinstance(value, str):
        return value
    for name, text in variables.items():
        value = re.sub(rf"\$(\{{{name}\}}|{name}(?!\w))", lambda _: str(text), value)
    return value


def is_tables(value):
    return isinstance(value, list) and all(isinstance(entry, dict) for entry in value)


def merge(into, other, source, prefix=""):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value, source, f"{prefix}{key}.")
        elif prefix + key == "corner" and is_tables(value) and is_tables(into[key]):
            named = {entry.get("name"): entry for entry in into[key]}
            for entry in value:
                if entry.get("name") in named:
                    merge(named[entry["name"]], entry, source, f"corner {entry['name']}: ")
                else:
                    into[key].append(entry)
        elif is_tables(value) and is_tables(into[key]):
            into[key] = into[key] + value
        elif value != into[key]:
            raise Unreadable(f"{source}: {prefix}{key} is set twice, to different values")
    return into


def read_config(root, path, variables=None, parents=()):
    """The configuration with its includes added up, the limits files first."""
    if path in parents:
        raise Unreadable(f"{path} includes itself")
    try:
        config = tomllib.loads((root / path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}") from None
    variables = config.get("vars", {}) | (variables or {})
    included = substitute(config.pop("include", []), variables)
    included = [included] if isinstance(included, str) else included
    whole = {}
    for other in sorted(included, key=lambda name: not name.endswith(".limits.toml")):
        merge(whole, read_config(root, other, variables, (*parents, path)), other)
    return substitute(merge(whole, config, path), variables)


# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

class Files:
    """Digests of the files that the items name, and those that are missing."""

    def __init__(self, root):
        self.root = root
        self.missing = []

    def real(self, path):
        expanded = path
        for name, default in TOOL_PATHS.items():
            expanded = re.sub(rf"\$(\{{{name}\}}|{name}(?!\w))", lambda _: os.environ.get(name, default), expanded)
        return self.root / expanded

    def digest(self, path):
        try:
            return hashlib.sha256(self.real(path).read_bytes()).hexdigest()
        except OSError:
            self.missing.append(path)
            return "missing"

    def matches(self, pattern):
        """Paths of a pattern that may hold *, as written in the configuration."""
        if "*" not in pattern:
            return [pattern]
        found = sorted(glob.glob(str(self.real(pattern)), recursive=True))
        if not found:
            self.missing.append(pattern)
            return [pattern]
        base = pattern.split("*")[0].rpartition("/")[0]
        relative = [os.path.relpath(name, self.real(base)) for name in found]
        return [f"{base}/{name}" if base else name for name in relative]

    def listed(self, paths):
        return [{"path": path, "sha256": self.digest(path)} for pattern in paths or [] for path in self.matches(pattern)]

    def folder(self, path):
        """{file under the folder: digest}; an absent or empty folder counts as missing."""
        base = self.real(path)
        names = sorted(str(file.relative_to(base)) for file in base.rglob("*") if file.is_file()) if base.is_dir() else []
        if not names:
            self.missing.append(f"{path}/")
        return {name: self.digest(f"{path}/{name}") for name in names}


# ------------------------------------------------------------------
# Items
# ------------------------------------------------------------------

def is_typical(name, role=None):
    return role == "typical" or (role is None and re.search(TYPICAL_WORDS, name or "", re.I) is not None)


def power_corner(config, mode):
    """The corner named in [power], else the typical one of the mode, the [[corner]] tables or the kit."""
    if config.get("power", {}).get("corner"):
        return config["power"]["corner"]
    corners = config.get("corner", [])
    allowed = mode.get("corners")
    for entry in corners:
        if (allowed is None or entry.get("name") in allowed) and is_typical(entry.get("name"), entry.get("role")):
            return entry["name"]
    for name in allowed or []:
        if is_typical(name):
            return name
    if config.get("kit") not in KIT_TYPICAL:
        raise Unreadable(f"no typical corner is known for kit {config.get('kit')}")
    return KIT_TYPICAL[config["kit"]]


def extraction_rules(config, corner):
    entry = next((entry for entry in config.get("corner", []) if entry.get("name") == corner), {})
    if entry.get("rcx"):
        return entry["rcx"]
    if config.get("kit") not in KIT_RULES:
        raise Unreadable(f"no extraction rules are known for kit {config.get('kit')}")
    return KIT_RULES[config["kit"]]


def macro_views(config, entry, files):
    """LEF and Liberty of a macro: its own where [[macro]] names them, else the kit's, read in place."""
    name = entry["name"]
    kit = KIT_FOLDER.format(kit=config.get("kit"))
    lef = entry.get("lef") or f"{kit}/lef/{name}.lef"
    libs = entry.get("lib") or {"typical": f"{kit}/lib/**/{name}.lib"}
    if isinstance(libs, str):
        libs = {"typical": libs}
    return ({"path": lef, "sha256": files.digest(lef)},
            {role: files.listed([pattern]) for role, pattern in sorted(libs.items())})


def collect(root, config_path):
    """{item: value} of one level's configuration, and the files that could not be read."""
    config = read_config(root, config_path)
    files = Files(root)
    try:
        design = json.loads((root / config["design"]).read_text())
    except KeyError:
        raise Unreadable(f"{config_path}: no design") from None
    except (OSError, ValueError) as error:
        raise Unreadable(f"design file: {error}") from None
    items = {}

    # Power table
    modes = config.get("mode", [])
    if not modes or not all(mode.get("name") for mode in modes):
        raise Unreadable(f"{config_path}: no [[mode]] with a name")
    power = config.get("power", {})
    mode_name = power.get("mode") or modes[0]["name"]
    mode = next((mode for mode in modes if mode["name"] == mode_name), None)
    if mode is None:
        raise Unreadable(f"power.mode {mode_name} is no [[mode]]")
    corner = power_corner(config, mode)
    items["power.mode"] = mode_name
    items["power.corner"] = corner
    for key in POWER_KEYS:
        items[f"power.{key}"] = power.get(key)

    # Modes and their SDC
    items["modes"] = [mode["name"] for mode in modes]
    for mode in modes:
        items[f"mode.{mode['name']}"] = {"sdc": files.listed(mode.get("sdc")), "vars": mode.get("vars", {}),
                                         "corners": mode.get("corners")}

    # Corners and parasitics
    items["kit"] = config.get("kit")
    items["corners"] = config.get("corner", [])
    items["platform"] = {key: files.listed(paths) for key, paths in sorted(config.get("platform", {}).items())}
    rules = extraction_rules(config, corner)
    items["parasitics.rules"] = {"path": rules, "sha256": files.digest(rules)}

    # Functional clock period
    items["clock.design"] = design.get("clocks")
    items["clock.vars"] = config.get("vars", {})
    items["clock.limits"] = [{key: clock.get(key) for key in ("name", "modes", "period_ns")}
                             for clock in config.get("timing", {}).get("clock", [])
                             if mode_name in clock.get("modes", [mode_name])]

    # Macros
    macros = config.get("macro", [])
    items["macros"] = [entry.get("name") for entry in macros]
    for entry in macros:
        if not entry.get("name"):
            raise Unreadable(f"{config_path}: a [[macro]] without a name")
        name = entry["name"]
        lef, libs = macro_views(config, entry, files)
        items[f"macro.{name}"] = entry
        items[f"macro.{name}.model"] = files.listed(entry.get("model"))
        items[f"macro.{name}.lef"] = lef
        items[f"macro.{name}.lib"] = libs

    # Bench and its data
    bench = design.get("bench")
    if not isinstance(bench, dict):
        raise Unreadable(f"{config['design']}: no bench")
    items["bench.top"] = bench.get("top")
    items["bench.files"] = files.listed(bench.get("files"))
    items["bench.inc"] = {folder: files.folder(folder) for folder in bench.get("inc") or []}
    items["bench.timescale"] = bench.get("timescale")
    items["bench.defines"] = bench.get("defines")
    items["bench.data"] = {folder: files.folder(folder) for folder in bench.get("data") or []}
    items["bench.seconds"] = bench.get("seconds")
    items["bench.plusargs"] = bench.get("plusargs")
    sim = config.get("sim", {})
    items["sim"] = {"models": files.listed(sim.get("models")), "delay_ps": sim.get("delay_ps")}
    return items, files.missing


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def shown(value):
    """Compact JSON with digests cut to 12 digits."""
    return re.sub(r"\b([0-9a-f]{12})[0-9a-f]{52}\b", r"\1", json.dumps(value, separators=(",", ":")))


def summary(value):
    text = shown(value)
    if len(text) <= 120:
        return text
    files = len(re.findall(r'"sha256"|"[0-9a-f]{12}"', text))
    return f"{files} files, contents as in the snapshot" if files else f"{len(value)} entries as in the snapshot"


def difference(old, new):
    if isinstance(old, dict) and isinstance(new, dict):
        keys = sorted(set(old) | set(new), key=str)
        parts = [f"{key}: {difference(old.get(key), new.get(key))}" for key in keys if old.get(key) != new.get(key)]
        return "; ".join(parts)
    text = f"snapshot {shown(old)}, now {shown(new)}"
    if isinstance(old, list) and isinstance(new, list) and all(isinstance(entry, (str, int, float)) for entry in old + new):
        dropped = [entry for entry in old if entry not in new]
        added = [entry for entry in new if entry not in old]
        text += f" (dropped {shown(dropped)}, added {shown(added)})" if dropped or added else " (order changed)"
    return text


class Items:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name:<30} {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def compare(items, level, snapshot, present, missing):
    for name in list(snapshot) + [name for name in present if name not in snapshot]:
        if name not in present:
            items.item(name, False, f"snapshot {shown(snapshot[name])}, now absent")
        elif name not in snapshot:
            items.item(name, False, f"not in the snapshot, now {shown(present[name])}")
        elif snapshot[name] == present[name]:
            items.item(name, True, summary(present[name]))
        else:
            items.item(name, False, difference(snapshot[name], present[name]))
    for path in missing:
        items.item("file", False, f"{path} of level {level} is missing")


# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

def commit_of(root):
    """The short commit of a clean checkout; a snapshot of local changes would name no commit."""
    def git(*words):
        return subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True, check=True).stdout.strip()
    try:
        changed = git("status", "--porcelain", "--untracked-files=no")
        commit = git("rev-parse", "--short", "HEAD")
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"{root} is no git checkout: {error}") from None
    if changed:
        raise Unreadable(f"{root} has changes to committed files, so the snapshot would stand for no commit")
    return commit


def write_snapshot(args, root):
    levels = {}
    for level in args.level:
        present, missing = collect(root, args.config or f"signoff/{level}.toml")
        if missing:
            raise Unreadable(f"level {level}: missing {', '.join(missing)}")
        levels[level] = present
    snapshot = {"generated": f"generated by scripts/check_measurement.py --snapshot from commit {commit_of(root)}; do not edit",
                "levels": levels}
    args.reference.write_text(json.dumps(snapshot, indent=1) + "\n")
    print(f"check_measurement: wrote {', '.join(levels)} to {args.reference}")


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, help="level to check or record; may repeat")
    parser.add_argument("--config", help="sign-off configuration of a single level (default signoff/LEVEL.toml)")
    parser.add_argument("--root", type=Path, default=Path("."), help="project root that paths are relative to")
    parser.add_argument("--reference", type=Path, help="snapshot file (default ROOT/signoff/measurement.json)")
    parser.add_argument("--snapshot", action="store_true", help="write the snapshot from a clean checkout instead of checking")
    args = parser.parse_args()
    if args.config and len(args.level) > 1:
        parser.error("--config goes with a single --level")
    root = args.root.resolve()
    args.reference = args.reference or root / "signoff/measurement.json"

    if args.snapshot:
        try:
            write_snapshot(args, root)
        except (Unreadable, AttributeError, KeyError, TypeError) as error:
            print(f"check_measurement: no snapshot written: {error}")
            return 1
        return 0

    items = Items()
    try:
        snapshot = json.loads(args.reference.read_text())
    except (OSError, ValueError) as error:
        snapshot = {}
        items.item("snapshot", False, f"{args.reference}: {error}")
    for level in args.level if snapshot else []:
        config = args.config or f"signoff/{level}.toml"
        if level not in snapshot.get("levels", {}):
            items.item("snapshot", False, f"{args.reference} holds no level {level}")
            continue
        try:
            present, missing = collect(root, config)
        except Unreadable as error:
            items.item("config", False, f"level {level}: {error}")
            continue
        except (AttributeError, KeyError, TypeError) as error:
            items.item("config", False, f"level {level}: {config} has an entry of an unexpected form ({error!r})")
            continue
        compare(items, level, snapshot["levels"][level], present, missing)
    print(f"check_measurement: {items.passed} passed, {items.failed} failed")
    return 1 if items.failed or not items.passed else 0


if __name__ == "__main__":
    sys.exit(main())
