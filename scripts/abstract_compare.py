#!/usr/bin/env python3
"""Partition timing views against the partition's own timing on its boundary paths."""

import argparse
import bisect
import os
import re
import signal
import statistics
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typ", "fast")
# 10 ps: a fifth of the hold uncertainty, and well above the view's 5-decimal rounding
TOLERANCE_NS = 0.010

SESSION = r"""
foreach lib $libs { read_liberty $lib }
read_db $odb

# Same test as the view's session, which propagates the clock only on a built tree
set clock_net [[ord::get_db_block] findNet clk]
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 8}]
if {!$::clock_tree_built} { error "clk drives [llength [$clock_net getITerms]] pins directly: the database has no clock tree" }

# Constraints and parasitics as the view's session reads them, without the SDC's port
# drivers and loads
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
source $sdc
rename set_driving_cell {}
rename set_load {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_load set_load
read_spef $spef

set out [open $facts w]
proc emit {args} { puts $::out [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
sta::set_report_path_digits 6
sta::set_report_path_format full_clock_expanded

# Registers, without the SRAMs, as the view's session takes them for its mean latency
set registers {}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_memory]} { dict set registers [get_full_name $cell] 1 }
}
set clock_sources [lmap pin [[sta::find_clock clk] sources] { get_full_name $pin }]
set edge_time [ns [[sta::find_clock clk] time rise]]

# Mean clock arrival at the registers
# Pin arrivals are read only after a timing update, since get_property crashes the session before one.
sta::worst_slack_cmd max
set count 0
set total 0.0
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} continue
  set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  incr count
}
if {$count == 0 || $count != [dict size $registers]} {
  error "$count of [dict size $registers] registers take clk's rising edge, so their mean latency is not defined"
}
emit latency [format %.6f [expr {$total / $count}]]

# Output loads, which index the view's clock-to-output tables
foreach port [all_outputs] {
  set net [get_nets [get_full_name $port]]
  emit load [get_full_name $port] [format %.6f [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]]
}

# Delays of an input port's driving cell, the increments on the port's lines of a path report
proc port_increments {end name} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set found {}
  foreach line [split [sta::redirect_string_end] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words end] eq "(in)" && [lindex $words end-1] eq $name} { lappend found [lindex $words 0] }
  }
  return $found
}

# Clock-to-output at each output
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set path [$end path]
        set start [get_full_name [get_cells -of_objects [[$path start_path] pin]]]
        lassign {? ?} clock edge
        regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$path tag] -> clock edge
        emit output $name $side $rf $start [dict exists $registers $start] "$clock$edge" \
          [format %.6f [expr {[ns [$end data_arrival_time]] - $edge_time}]] [lindex [port_increments $end clk] 0]
      }
    }
  }
}

# Input paths to registers
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources} continue
  foreach side {max min} {
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
      if {![llength $ends]} continue
      set driver [lindex [port_increments [lindex $ends 0] $name] 0]
      foreach end $ends {
        set path [$end path]
        set endpoint [get_full_name [$path pin]]
        # An antenna diode's pin has no timing check, but rst_n's path-delay bound ends a path
        # there too (run 044: ANTENNA_12/A, 0.36 ns worse than any register or gate at the slow
        # corner), and the view has no such arc
        if {[string match sg13g2_antenna* [get_property [get_cells -of_objects [$path pin]] ref_name]]} continue
        if {[$end is_output_delay]} { error "$name reaches output $endpoint, which the view's arcs don't cover" }
        set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        emit input $name $side $rf $endpoint [$end check_role] [ns $data] $driver \
          [ns [$end target_clk_delay]] [ns [$end margin]]
      }
    }
  }
}

emit done
close $out
"""


class Failure(Exception):
    pass


# Liberty view
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.DOTALL)


def parse_liberty(text, path):
    """Groups as (kind, arguments, attributes, children); simple and complex attributes by name."""
    # The timing model leaves the semicolon off some lines, so statements end where the next begins
    tokens = [m.group(2) or m.group(3) or m.group(4) for m in TOKEN.finditer(text) if not m.group(1)]
    tokens = [t for t in tokens if t not in (None, "\\", ";")]
    root = (None, [], {}, [])
    stack, position = [root], 0
    try:
        while position < len(tokens):
            name = tokens[position]
            mark = tokens[position + 1] if name != "}" else None
            if name == "}":
                stack.pop()
                position += 1
            elif mark == ":":
                stack[-1][2][name] = tokens[position + 2].strip('"')
                position += 3
            elif mark == "(":
                end = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    stack[-1][3].append((name, arguments, {}, []))
                    stack.append(stack[-1][3][-1])
                    position += 1
                else:
                    stack[-1][2][name] = arguments
            else:
                raise Failure(f"{path}: cannot read the Liberty text near '{name}'")
    except (IndexError, ValueError):
        raise Failure(f"{path}: the Liberty text ends early")
    if len(stack) != 1:
        raise Failure(f"{path}: the Liberty text has unbalanced braces")
    return root[3]


def read_view(path):
    """Pin: {(timing type, table): (load axis or None, values)}."""
    libraries = parse_liberty(path.read_text(), path)
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise Failure(f"{path}: not one Liberty library")
    _, _, library, groups = libraries[0]
    if library.get("time_unit") != "1ns" or library.get("capacitive_load_unit") != ["1", "pF"]:
        raise Failure(f"{path}: units are not 1ns and 1pF")
    cells = [g[3] for g in groups if g[0] == "cell" and g[1] == ["fde_chan"]]
    if len(cells) != 1:
        raise Failure(f"{path}: no fde_chan cell")
    members = [(a[0], c) for k, a, _, c in cells[0] if k == "pin"]
    members += [(a[0], c) for k, _, _, bus in cells[0] if k == "bus" for kind, a, _, c in bus if kind == "pin"]

    pins = {}
    for name, children in members:
        pins[name] = arcs = {}
        for kind, _, timing, tables in children:
            arc = timing.get("timing_type")
            if kind != "timing" or arc in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if arc not in ("setup_rising", "hold_rising", "rising_edge") or timing.get("related_pin") != "clk":
                raise Failure(f"{path}: pin {name} has a {arc} arc from {timing.get('related_pin')}, which is not compared")
            for table, _, values, _ in tables:
                try:
                    row = [float(v) for v in ",".join(values["values"]).split(",")]
                    axis = [float(v) for v in ",".join(values["index_1"]).split(",")] if "index_1" in values else None
                except (KeyError, ValueError):
                    raise Failure(f"{path}: pin {name}, {arc} {table}: unreadable values")
                if len(axis or [0]) != len(row) or "index_2" in values:
                    raise Failure(f"{path}: pin {name}, {arc} {table}: not a table of load alone")
                arcs[(arc, table)] = (axis, row)
    if not pins:
        raise Failure(f"{path}: no pins")
    return pins


def table_at(axis, row, load):
    if axis is None or len(axis) == 1:
        return row[0]
    i = min(max(bisect.bisect_left(axis, load) - 1, 0), len(axis) - 2)
    return row[i] + (row[i + 1] - row[i]) * (load - axis[i]) / (axis[i + 1] - axis[i])


def view_figures(pins, loads, early, late):
    """(pin, arc): figure as the top's timer takes it, in ns."""
    figures = {}
    for name, arcs in pins.items():
        for arc, check in (("setup", "setup_rising"), ("hold", "hold_rising")):
            values = [arcs[(check, t)][1][0] for t in ("rise_constraint", "fall_constraint") if (check, t) in arcs]
            if values:
                figures[(name, arc)] = max(values)
        tables = [arcs[("rising_edge", t)] for t in ("cell_rise", "cell_fall") if ("rising_edge", t) in arcs]
        if tables:
            if name not in loads:
                raise Failure(f"the session gives no load for output {name}")
            values = [table_at(*table, loads[name]) for table in tables]
            figures[(name, "clock-to-output max")] = max(values) * late
            figures[(name, "clock-to-output min")] = min(values) * early
    return figures


# Session
def run_session(corner, args, libs, work):
    facts = work / "facts.tsv"
    facts.unlink(missing_ok=True)
    paths = {"libs": libs, "odb": [args.odb], "spef": [args.views / f"fde_chan_{corner}.spef"], "sdc": [args.sdc], "facts": [facts]}
    if any(re.search(r"[{}\\\s]", str(p.resolve())) for v in paths.values() for p in v):
        raise Failure(f"a path of the {corner} session has a space, brace or backslash")
    script = work / "session.tcl"
    script.write_text("".join(f"set {k} {{{' '.join(str(p.resolve()) for p in v)}}}\n" for k, v in paths.items()) + SESSION)

    # The view's session runs outside sign-off, so its SDC takes the flow's branch
    environment = {k: v for k, v in os.environ.items() if k != "SIGNOFF_MODE"}
    log = work / "session.log"
    start = time.monotonic()
    with open(log, "w") as output:
        session = subprocess.Popen(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], cwd=work,
                                   stdout=output, stderr=subprocess.STDOUT, env=environment, start_new_session=True)
        try:
            session.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(session.pid, signal.SIGKILL)
            session.wait()
            raise Failure(f"the {corner} session timed out after {args.timeout} s ({log})")
    lines = facts.read_text().split("\n") if facts.is_file() else []
    if session.returncode != 0 or "done" not in lines[-3:]:
        tail = " / ".join(log.read_text().strip().split("\n")[-3:])
        raise Failure(f"the {corner} session failed (exit {session.returncode}): {tail}")
    return [line.split("\t") for line in lines if line and line != "done"], time.monotonic() - start


def session_figures(rows, where):
    """Mean clock arrival, output loads, and {(pin, arc): (ns, path end or register, transition)}."""
    latency, loads, figures, clock = None, {}, {}, {}

    def keep(key, value, through, rf, worse):
        if key not in figures or worse(value, figures[key][0]) == value:
            figures[key] = (value, through, rf)

    # Every figure counts from the pins, without the delays of the SDC's driving cells
    for row in rows:
        try:
            kind = row[0]
            if kind == "latency":
                latency = float(row[1])
            elif kind == "load":
                loads[row[1]] = float(row[2])
            elif kind == "output":
                _, pin, side, rf, start, is_register, edge, arrival, driver = row
                if is_register != "1" or edge != "clk^":
                    raise Failure(f"{where}: {pin} has a {side} path from {start} on {edge}, which the view's arcs don't cover")
                if clock.setdefault(side, float(driver)) != float(driver):
                    raise Failure(f"{where}: the clk pin's driving cell differs between paths ({driver} at {pin})")
                arrival = float(arrival) - float(driver)
                keep((pin, f"clock-to-output {side}"), arrival, start, rf, max if side == "max" else min)
            elif kind == "input":
                _, pin, side, rf, endpoint, _, data, driver, capture, margin = row
                data = float(data) - float(driver)
                if side == "max":
                    arc, value = "setup", data - (float(capture) - clock["min"])
                else:
                    arc, value = "hold", float(capture) - clock["max"] - data
                keep((pin, arc), value + float(margin), endpoint, rf, max)
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise Failure(f"{where}: unreadable line {row}")
    if latency is None or len(clock) != 2:
        raise Failure(f"{where}: no mean clock arrival or no clk driving cell")
    return latency - (clock["max"] + clock["min"]) / 2, loads, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True, help="the partition's final database")
    parser.add_argument("--views", type=Path, required=True, help="folder of fde_chan_CORNER.lib and .spef, fde_chan_clock_CORNER.txt")
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"),
                        help="a corner and the Liberty files that its view was written with")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/fde_chan.func.sdc")
    parser.add_argument("--work", type=Path, default=ROOT / "build/abstract_compare")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help="ns")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each corner's session")
    parser.add_argument("--top-derate", type=float, nargs=2, default=(0.95, 1.05), metavar=("EARLY", "LATE"),
                        help="the top SDC's cell derates, which its timer applies to the view's clock-to-output arcs")
    args = parser.parse_args()
    early, late = args.top_derate
    failures, table, started = [], [], time.monotonic()
    try:
        # Every input before the first session
        libs = {entry[0]: [Path(p) for p in entry[1:]] for entry in args.liberty}
        if sorted(libs) != sorted(CORNERS) or not all(libs.values()):
            raise Failure(f"--liberty needs files for each of {', '.join(CORNERS)}")
        views = {}
        for corner in CORNERS:
            view, clock = args.views / f"fde_chan_{corner}.lib", args.views / f"fde_chan_clock_{corner}.txt"
            for path in [args.odb, args.sdc, args.views / f"fde_chan_{corner}.spef", view, clock, *libs[corner]]:
                if not path.is_file() or path.stat().st_size == 0:
                    raise Failure(f"{path}: missing or empty")
            try:
                views[corner] = (read_view(view), float(clock.read_text().strip()))
            except ValueError:
                raise Failure(f"{clock}: not one number")

        print(f"{args.views} against {args.odb} and {args.sdc}, view minus session, ns. Every figure counts from the pins: "
              "the SDC's driving cells and output loads are left out, as the view leaves them out, and any delay on a port's own line "
              "is taken off.")
        print(f"Clock-to-output is read at the session's total capacitance on the output net, times the top's cell derate ({early:g} "
              f"min, {late:g} max). Setup and hold are the view's scalars, which that derate leaves alone. The clk pin's tree arcs are "
              "not compared. A negative setup, hold or clock-to-output max difference is optimistic at the top, as is a positive "
              "clock-to-output min one.")
        for corner in CORNERS:
            work = args.work.resolve() / corner
            work.mkdir(parents=True, exist_ok=True)
            rows, seconds = run_session(corner, args, libs[corner], work)
            latency, loads, session = session_figures(rows, work / "facts.tsv")
            view, view_latency = views[corner]
            abstract = view_figures(view, loads, early, late)
            for keys, text in ((set(session) - set(abstract), "the view has no arc for"),
                               (set(abstract) - set(session), "the session has no path for the view's")):
                if keys:
                    failures.append(f"{corner}: {text} " + ", ".join(f"{p} {a}" for p, a in sorted(keys)[:8]))

            compared = []
            for key in sorted(set(session) & set(abstract)):
                value, through, rf = session[key]
                compared.append((abstract[key] - value, key))
                table.append((corner, *key, abstract[key], value, abstract[key] - value, rf, through))
            if not compared:
                raise Failure(f"{corner}: nothing to compare")
            worst, (pin, arc) = max(compared, key=lambda c: abs(c[0]))
            print(f"\n{corner}: {len({key[0] for _, key in compared})} pins, {len(compared)} arcs, session {seconds:.0f} s; "
                  f"worst {worst:+.4f} at {pin} {arc}, mean {statistics.fmean(d for d, _ in compared):+.4f}")
            print(f"  {'arc':21} {'pins':>5} {'mean':>8} {'worst':>8} {'over':>5}")
            for group in sorted({key[1] for _, key in compared}):
                part = [d for d, key in compared if key[1] == group]
                print(f"  {group:21} {len(part):5} {statistics.fmean(part):+8.4f} {max(part, key=abs):+8.4f} "
                      f"{sum(abs(d) > args.tolerance for d in part):5}")
            print(f"  register latency: view {view_latency:.3f}, session mean {latency:.3f}, difference {view_latency - latency:+.3f}")
            if abs(worst) > args.tolerance:
                failures.append(f"{corner}: {pin} {arc} differs by {worst:+.4f} ns, beyond {args.tolerance:g} ns")
            if abs(view_latency - latency) > args.tolerance:
                failures.append(f"{corner}: the register latency differs by {view_latency - latency:+.3f} ns")
    except (Failure, OSError) as failure:
        failures.append(str(failure))

    if table:
        path = args.work.resolve() / "pins.tsv"
        path.write_text("corner\tpin\tarc\tview_ns\tsession_ns\tdifference_ns\ttransition\tthrough\n"
                        + "".join(f"{c}\t{p}\t{a}\t{v:.5f}\t{s:.5f}\t{d:+.5f}\t{rf}\t{t}\n" for c, p, a, v, s, d, rf, t in table))
        print(f"\nEvery pin: {path}")
    print(f"Run time {time.monotonic() - started:.0f} s")
    if failures:
        print("FAIL\n  " + "\n  ".join(failures))
        return 1
    print(f"PASS: every arc and the register latency within {args.tolerance:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
