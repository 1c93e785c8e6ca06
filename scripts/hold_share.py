#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# A hold buffer is a cell that the resizer's hold repair inserted: it names them hold1, hold2 and
# so on, in the base's route stage and in the Stepping B ECO alike, and every later step keeps
# instance names. Only buffers and delay cells may carry such a name.
HOLD_NAME = re.compile(r"hold[0-9]+")
HOLD_CELLS = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+")
KIT_CELL = re.compile(r"\w+_ASAP7_75t_\w+")
NOT_LOGIC = ("WELLTAP", "SPACER")


class CannotRun(Exception):
    pass


def kit_lefs():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    return [folder / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]


def cell_areas(lefs):
    """{master: area in um2} for the kit's standard cells, taps and fill aside."""
    areas, skipped = {}, set()
    for lef in lefs:
        try:
            text = Path(lef).read_text()
        except OSError as error:
            raise CannotRun(f"{lef}: cannot be read ({error.strerror})")
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            if not kind or not size:
                raise CannotRun(f"{lef}: {name} has no CLASS or SIZE")
            if any(word in kind[1].split() for word in NOT_LOGIC):
                skipped.add(name)
                continue
            areas[name] = float(size[1]) * float(size[2])
    if not areas:
        raise CannotRun("the LEFs hold no standard cell")
    return areas, skipped


def instances(netlist):
    """(master, instance) pairs of a flat Verilog netlist as OpenROAD writes it."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise CannotRun(f"{netlist}: cannot be read ({error.strerror})")
    if not re.search(r"^\s*module\s", text, re.M):
        raise CannotRun(f"{netlist}: no module in it")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="hold buffers' share of a level's standard-cell area")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", help="cell LEFs; the kit's three flavours by default")
    parser.add_argument("--limit", type=float, default=8.0, help="percent")
    parser.add_argument("--allow-none", action="store_true", help="pass a netlist with no hold buffer")
    args = parser.parse_args()

    try:
        areas, skipped = cell_areas(args.lef or kit_lefs())
        total = held = 0.0
        cells = 0
        buffers = {}
        for master, name in instances(args.netlist):
            if master in skipped or master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in areas:
                if KIT_CELL.fullmatch(master):
                    raise CannotRun(f"{master} ({name}) is not in the LEFs")
                continue
            total += areas[master]
            cells += 1
            if HOLD_NAME.fullmatch(name.lstrip("\\")):
                if not HOLD_CELLS.fullmatch(master):
                    raise CannotRun(f"{name} is a {master}, not a buffer or delay cell")
                held += areas[master]
                buffers[master] = buffers.get(master, 0) + 1
        if not total:
            raise CannotRun(f"{args.netlist}: no standard cell in it")
        if not buffers and not args.allow_none:
            raise CannotRun(f"{args.netlist}: no hold buffer recognized (instances named hold<N>)")
    except CannotRun as problem:
        print(f"hold_share: cannot run: {problem}")
        return 2

    share = 100.0 * held / total
    verdict = "pass" if share <= args.limit else "FAIL"
    count = sum(buffers.values())
    print(f"hold_share: {verdict} {share:.2f}% of the standard-cell area is hold buffers, at most {args.limit:g}%")
    print(f"  {count} hold buffers, {held:.2f} of {total:.2f} um2 in the {cells} standard cells of {args.netlist}")
    for master, number in sorted(buffers.items()):
        print(f"  {number:6d} {master}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
