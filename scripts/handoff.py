#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off views of both levels with their manifest
# ============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path
from typing import NamedTuple, Optional

from tally import Tally

ROOT = Path(__file__).resolve().parent.parent
SLICE = "bonaire_slice"
TOP = "bonaire_top"
CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
MODES = {"func": "functional-mode constraints", "shift": "scan shift constraints"}
BUDGETS = (1, 2)


class View(NamedTuple):
    level: str
    name: str
    what: str
    where: str
    source: str
    target: Optional[str]
    check: Optional[str] = None


# Hand-off table
# Sources are relative to --root, targets to the level's folder under --out.
# A view without a target is referred to where it stands and not copied.
VIEWS = [
    View(SLICE, "LEF", "abstract as the top's flow and sign-off read it, M5 obstruction cut to the outline",
         "n/a", f"build/slice/views/{SLICE}.lef", f"lef/{SLICE}.lef"),
    View(SLICE, "GDS", "layout with the pin shapes on drawn metal",
         "n/a", f"build/slice/final/{SLICE}.gds", f"gds/{SLICE}.gds"),
    *[View(SLICE, f"Liberty {corner}", "timing view written alone at its corner, from the SDC without port drivers",
           corner, f"build/slice/views/{SLICE}_{name}.lib", f"lib/{SLICE}_{name}.lib")
      for corner, name in CORNERS.items()],
    View(SLICE, "netlist", "gate netlist of the routed layout",
         "n/a", f"build/slice/final/{SLICE}.v", f"netlist/{SLICE}.v"),
    *[View(SLICE, f"SPEF {corner}", "parasitics extracted by the sign-off run",
           corner, f"build/signoff/{SLICE}/parasitics/{corner}.spef", f"spef/{SLICE}_{corner}.spef", "design")
      for corner in CORNERS],
    *[View(SLICE, f"SDC {mode}", what, mode, f"constraints/{SLICE}.{mode}.sdc", f"sdc/{SLICE}.{mode}.sdc")
      for mode, what in MODES.items()],
    View(TOP, "GDS", "layout after engineering change 1, merged with the slice's",
         "n/a", f"build/eco/final/{TOP}.gds", f"gds/{TOP}.gds", "slice cell"),
    View(TOP, "netlist", "gate netlist of the routed layout after engineering change 1",
         "n/a", f"build/eco/final/{TOP}.v", f"netlist/{TOP}.v"),
    *[View(TOP, f"SPEF {corner}", "parasitics extracted by the sign-off run of the ECO",
           corner, f"build/signoff/{TOP}_eco/parasitics/{corner}.spef", f"spef/{TOP}_{corner}.spef", "design")
      for corner in CORNERS],
    *[View(TOP, f"SDC {mode}", what, mode, f"constraints/{TOP}.{mode}.sdc", f"sdc/{TOP}.{mode}.sdc")
      for mode, what in MODES.items()],
    *[view for version in BUDGETS for view in (
        View(SLICE, f"budget v{version} report", f"port budget version {version} with its flat slack by port group",
             "func, shift", f"runs/budget_v{version}.rst", None),
        View(SLICE, f"budget v{version} table", f"flat slack of budget version {version} per port, context and mode",
             "func, shift", f"runs/budget_v{version}.tsv", None))],
]


def copy(source, target):
    """Copy and hash in one pass. The layout builds may rewrite a source meanwhile, which its size or date then shows."""
    before = source.stat()
    digest = hashlib.sha256()
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for chunk in iter(lambda: reader.read(1 << 20), b""):
            digest.update(chunk)
            writer.write(chunk)
    after = source.stat()
    changed = (before.st_size, before.st_mtime_ns) != (after.st_size, after.st_mtime_ns)
    return digest.hexdigest(), changed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for chunk in iter(lambda: reader.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def spef_design(path):
    """The name on the *DESIGN line of the SPEF header, or None."""
    with open(path, errors="replace") as reader:
        for number, line in enumerate(reader):
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                return match.group(1)
            if number > 100 or line.startswith(("*D_NET", "*NAME_MAP", "*PORTS")):
                return None
    return None


def slice_cell(path):
    """Problem with the slice's cell in a top GDS, or None and the count of its shapes and cells."""
    try:
        import klayout.db as db
    except ImportError:
        return "KLayout's Python module is not installed", None
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return "unreadable: " + " ".join(str(error).split()), None
    cell = layout.cell(SLICE)
    if cell is None:
        return f"no cell {SLICE}", None
    cells = [cell.cell_index(), *cell.called_cells()]
    shapes = sum(layout.cell(index).shapes(layer).size() for index in cells for layer in layout.layer_indexes())
    if not shapes:
        return f"cell {SLICE} holds no shapes", None
    return None, (shapes, len(cells))


def commit_of(root):
    """Short hash of HEAD and whether the working tree is clean, or None outside a git work tree."""
    def git(*arguments):
        return subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True, check=False)

    try:
        head = git("rev-parse", "--short", "HEAD")
        status = git("status", "--porcelain")
    except FileNotFoundError:
        return None
    if head.returncode or status.returncode:
        return None
    return head.stdout.strip(), not status.stdout.strip()


def collect(view, root, out):
    """Manifest row of one view, its problem or None, and a note for its ok line."""
    source = root / view.source
    target = out / view.level / view.target if view.target else None
    row = {"file": str(target.relative_to(out)) if target else "(not copied)", "what": view.what,
           "level": view.level, "where": view.where, "bytes": "missing", "sha256": "n/a",
           "source": view.source, "status": "missing"}
    if target and target.exists():
        target.unlink()

    if not source.is_file():
        return row, f"{view.source} is missing", None
    size = source.stat().st_size
    row["bytes"] = str(size)
    if not size:
        row["status"] = "empty"
        return row, f"{view.source} is empty", None

    if target:
        row["sha256"], changed = copy(source, target)
        if changed:
            row["status"] = "changed while copied"
            return row, f"{view.source} changed while it was copied; copy it again once the build is done", None
    else:
        row["sha256"] = sha256(source)
    checked = target or source

    note = None
    if view.check == "design":
        design = spef_design(checked)
        if design != view.level:
            row["status"] = f"*DESIGN {design}" if design else "no *DESIGN"
            named = f"names *DESIGN {design}" if design else "has no *DESIGN line"
            return row, f"{view.source} {named}, not {view.level}", None
        note = f"*DESIGN {design}"
    elif view.check == "slice cell":
        problem, counts = slice_cell(checked)
        if problem:
            row["status"] = problem
            return row, f"{view.source}: {problem}", None
        note = f"cell {SLICE} holds {counts[0]} shapes in {counts[1]} cells"
    row["status"] = "ok"
    return row, None, note


def grid(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def manifest(rows, commit):
    if commit:
        state = "in a clean working tree" if commit[1] else "with uncommitted changes"
        built = f"Built from commit {commit[0]}, {state}."
    else:
        built = "Built outside a git work tree: the commit is unknown."
    failing = sum(row["status"] != "ok" for row in rows)
    verdict = (f"Incomplete: {failing} of {len(rows)} views are missing or fail their checks." if failing else
               f"All {len(rows)} views are present and pass their checks.")
    title = "Bonaire-SRE hand-off"
    lines = [".. written by scripts/handoff.py", "", title, "=" * len(title), "", built, verdict, "",
             "Copies stand under their level's folder beside this manifest. Rows marked (not copied) are",
             "referred to at their source path in the repository.", ""]
    header = ["File", "What", "Level", "Corner/mode", "Bytes", "sha256", "Source", "Status"]
    keys = ["file", "what", "level", "where", "bytes", "sha256", "source", "status"]
    return "\n".join(lines + grid(header, [[row[key] for key in keys] for row in rows])) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of both levels, with a manifest.")
    parser.add_argument("--root", type=Path, default=ROOT, help="tree the sources are read from")
    parser.add_argument("--out", type=Path, default=ROOT / "build/handoff", help="hand-off folder")
    args = parser.parse_args()

    tally = Tally()
    commit = commit_of(args.root)
    if commit:
        tally.item(True, f"commit {commit[0]}, {'clean' if commit[1] else 'with uncommitted changes'}")
    else:
        tally.item(False, f"commit: {args.root} is not in a git work tree")

    args.out.mkdir(parents=True, exist_ok=True)
    rows = []
    for view in VIEWS:
        row, problem, note = collect(view, args.root, args.out)
        rows.append(row)
        if problem:
            tally.item(False, f"{view.level} {view.name}: {problem}")
        else:
            tally.item(True, f"{view.level} {view.name}: {view.source}, {row['bytes']} bytes" +
                       (f", {note}" if note else ""))

    path = args.out / "MANIFEST.rst"
    path.write_text(manifest(rows, commit))
    print(f"manifest: {path}")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
