#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

CLK_PERIOD = 1.2412
FIFO_SLOTS = 16

# bench and design signals that the trace wrapper copies
PROBES = [
    ("clk", 1, "clk"),
    ("oe_clk", 1, "oe_clk"),
    ("in_valid", 1, "in_valid"),
    ("in_ready", 1, "in_ready"),
    ("in_data", 96, "in_data"),
    ("out_valid", 1, "out_valid"),
    ("out_ready", 1, "out_ready"),
    ("out_data", 96, "out_data"),
    ("handoff", 1, "dut.u_ingress.handoff"),
    ("update_tag", 4, "dut.u_ingress.update_tag"),
    ("active", 1, "dut.u_frontier.active"),
    ("cycle", 5, "dut.u_frontier.cycle"),
    ("issuing", 1, "dut.u_frontier.issuing"),
    ("lead_held", 1, "dut.u_egress.lead_held"),
    ("send_lead_arrival", 1, "dut.u_egress.send_lead_arrival"),
    ("send_lead_held", 1, "dut.u_egress.send_lead_held"),
    ("queue_count", 6, "dut.u_egress.queue_count"),
    ("fifo_write", 1, "dut.u_egress.fifo_write"),
    ("fifo_write_data", 96, "dut.u_egress.fifo_write_data"),
    ("fifo_count", 4, "dut.u_egress.fifo_count"),
    ("write_pointer", 4, "dut.u_fifo.write_pointer"),
    ("write_gray_sync", 4, "dut.u_fifo.write_gray_sync"),
    ("read_pointer", 4, "dut.u_fifo.read_pointer"),
    ("output_full", 1, "dut.u_fifo.output_full"),
    ("load", 1, "dut.u_fifo.load"),
]

# event pairs of each part, in clk cycles
PARTS = [
    ("accept", "hand-off"),
    ("hand-off", "issue"),
    ("issue", "write"),
    ("write", "sync"),
    ("sync", "load"),
    ("load", "transfer"),
]
PART_NAMES = ["admit", "issue", "rank", "cross", "read", "output"]


def wrapper_text():
    lines = ["`timescale 1ns/1ps", "module lead_trace;", "  ipe_tb bench ();", ""]
    for name, width, path in PROBES:
        span = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  wire {span}{name} = bench.{path};")
    lines += [
        "",
        "  initial begin",
        '    $dumpfile("lead_latency.vcd");',
        "    $dumpvars(1, lead_trace);",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def bench_files(root):
    files = []
    for line in (root / "tb" / "ipe_tb.f").read_text().split():
        if not line.startswith("+"):
            files.append(root / line)
    return files


def build(root, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    wrapper = folder / "lead_trace.sv"
    text = wrapper_text()
    if not wrapper.exists() or wrapper.read_text() != text:
        wrapper.write_text(text)
    binary = folder / "obj" / "bench"
    sources = bench_files(root) + [wrapper, root / "rtl" / "ipe_lanes.vh"]
    if binary.exists() and all(binary.stat().st_mtime > path.stat().st_mtime for path in sources):
        return binary
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace", "--trace-depth", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
               "--Mdir", str(folder / "obj"), "--top-module", "lead_trace", "-o", "bench",
               "-f", str(root / "tb" / "ipe_tb.f"), str(wrapper)]
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"bench build failed (exit {status}), see {folder / 'build.log'}")
    return binary


def simulate(binary, folder, plusargs):
    folder.mkdir(parents=True, exist_ok=True)
    command = [str(binary), "+verilator+seed+1", *plusargs, f"+period_ns={CLK_PERIOD}", "+verbose"]
    with open(folder / "bench.log", "w") as log:
        status = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    text = (folder / "bench.log").read_text()
    if status != 0 or "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text:
        sys.exit(f"bench run did not pass (exit {status}), see {folder / 'bench.log'}")


def read_trace(path):
    names = {}
    values = {}
    in_scope = False
    clk_edges = []
    oe_edges = []
    with open(path) as trace:
        for line in trace:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if words[:3] == ["$scope", "module", "lead_trace"]:
                in_scope = True
            elif words[:1] == ["$scope"]:
                in_scope = False
            elif in_scope and words[:1] == ["$var"]:
                names[words[3]] = words[4]
                values[words[4]] = 0
        missing = {name for name, _, _ in PROBES} - set(values)
        if missing:
            sys.exit(f"trace lacks {', '.join(sorted(missing))}")

        time = 0
        changes = {}

        def close_step():
            # edges sample the values held before the step's changes
            if changes.get("clk") == 1 and values["clk"] == 0:
                clk_edges.append((time, dict(values)))
            if changes.get("oe_clk") == 1 and values["oe_clk"] == 0:
                oe_edges.append((time, dict(values)))
            values.update(changes)
            changes.clear()

        for line in trace:
            head = line[0]
            if head == "#":
                close_step()
                time = int(line[1:])
            elif head in "01xz":
                name = names.get(line[1:].strip())
                if name:
                    changes[name] = 1 if head == "1" else 0
            elif head == "b":
                bits, code = line[1:].split()
                name = names.get(code)
                if name:
                    changes[name] = int(re.sub("[xz]", "0", bits), 2)
        close_step()
    if not clk_edges or not oe_edges:
        sys.exit("trace holds no clock edges")
    return clk_edges, oe_edges


def gray_to_binary(gray):
    value = gray
    shift = gray >> 1
    while shift:
        value ^= shift
        shift >>= 1
    return value


def first(edges, start, test):
    for index in range(start, len(edges)):
        if test(edges[index][1]):
            return index
    return None


def after(edges, time):
    for index, (edge_time, _) in enumerate(edges):
        if edge_time > time:
            return index
    return len(edges)


def trace_leads(clk_edges, oe_edges):
    accepts = [index for index, (_, sample) in enumerate(clk_edges)
               if sample["in_valid"] and sample["in_ready"] and sample["in_data"] >> 92 == 1]
    handoffs = [index for index, (_, sample) in enumerate(clk_edges) if sample["handoff"]]
    if len(handoffs) < len(accepts):
        sys.exit(f"{len(accepts)} book updates accepted but {len(handoffs)} handed off")

    leads = []
    for update, (accept, handoff) in enumerate(zip(accepts, handoffs)):
        tag = clk_edges[accept][1]["in_data"] & 15
        if clk_edges[handoff][1]["update_tag"] != tag:
            sys.exit(f"update {update}: hand-off tag {clk_edges[handoff][1]['update_tag']}, accepted tag {tag}")
        issue = first(clk_edges, handoff + 1, lambda s: s["issuing"] and s["cycle"] == 0)
        if issue is None:
            sys.exit(f"update {update}: no first issue cycle in the trace")
        write = first(clk_edges, issue + 1,
                      lambda s: s["fifo_write"] and (s["send_lead_arrival"] or s["send_lead_held"]))
        if write is None:
            sys.exit(f"update {update}: the trace ends before a lead quote is written")
        if clk_edges[write][1]["fifo_write_data"] & 15 != tag:
            leads.append({"update": update, "lead": False})
            continue
        written = clk_edges[write][1]
        slot = written["write_pointer"]

        def covers(sample):
            return 1 <= (gray_to_binary(sample["write_gray_sync"]) - slot) % FIFO_SLOTS <= 8

        # the synchronizer output taken at an edge is seen before the next one
        start = after(oe_edges, clk_edges[write][0])
        sync = first(oe_edges, start + 1, covers)
        load = first(oe_edges, start, lambda s: s["load"] and s["read_pointer"] == slot)
        transfer = None if load is None else first(oe_edges, load + 1, lambda s: s["out_valid"] and s["out_ready"])
        if sync is None or transfer is None:
            sys.exit(f"update {update}: the trace ends before its lead quote is transferred")
        sync -= 1
        if oe_edges[transfer][1]["out_data"] & ((1 << 92) - 1) != written["fifo_write_data"] & ((1 << 92) - 1):
            sys.exit(f"update {update}: the word transferred after the load is not its lead quote")
        times = {
            "accept": clk_edges[accept][0],
            "hand-off": clk_edges[handoff][0],
            "issue": clk_edges[issue][0],
            "write": clk_edges[write][0],
            "sync": oe_edges[sync][0],
            "load": oe_edges[load][0],
            "transfer": oe_edges[transfer][0],
        }
        leads.append({
            "update": update,
            "lead": True,
            "times": times,
            "parts": [(times[end] - times[begin]) / 1000.0 / CLK_PERIOD for begin, end in PARTS],
            "total": (times["transfer"] - times["accept"]) / 1000.0 / CLK_PERIOD,
            "held": any(clk_edges[index][1]["lead_held"] for index in range(issue, write + 1)),
            "ahead": (slot - written["read_pointer"]) % FIFO_SLOTS,
            "output_full": written["output_full"],
            "write_count": written["fifo_count"],
            "queued": written["queue_count"],
        })
    return leads


def bench_latencies(log):
    found = {}
    for line in log.read_text().splitlines():
        match = re.search(r"update (\d+) lead quote after ([\d.]+) cycles,", line)
        if match:
            found[int(match.group(1))] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description="lead quote latency of a bench run, in parts, from a trace")
    parser.add_argument("--run", default="+test=heavy+egress_load", help="plusargs of the bench run")
    parser.add_argument("--seed", type=int, help="bench seed, which also sets the oe_clk phase")
    parser.add_argument("--updates", type=int, default=60, help="last book updates of the run to report")
    parser.add_argument("--slowest", type=int, default=5, help="updates listed, slowest first")
    parser.add_argument("--build", default="build/lead_latency", help="folder for the traced bench")
    parser.add_argument("--threads", type=int, default=2, help="threads of the bench build")
    parser.add_argument("--trace", help="read this trace, with bench.log beside it, instead of running")
    arguments = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    if arguments.trace:
        trace = pathlib.Path(arguments.trace)
    else:
        folder = pathlib.Path(arguments.build).resolve()
        binary = build(root, folder, arguments.threads)
        plusargs = arguments.run.split()
        if arguments.seed is not None:
            plusargs.append(f"+seed={arguments.seed}")
        run_folder = folder / ",".join(argument.lstrip("+") for argument in plusargs)
        simulate(binary, run_folder, plusargs)
        trace = run_folder / "lead_latency.vcd"

    leads = trace_leads(*read_trace(trace))[-arguments.updates:]
    timed = [lead for lead in leads if lead["lead"]]
    if len(timed) != len(leads):
        sys.exit(f"{len(leads) - len(timed)} of the last {len(leads)} updates sent no lead quote")

    # every total must be the bench's own figure for that update
    bench = bench_latencies(trace.parent / "bench.log")
    for lead in timed:
        if lead["update"] not in bench:
            sys.exit(f"update {lead['update']}: the bench printed no lead latency")
        if abs(bench[lead["update"]] - lead["total"]) > 0.006:
            sys.exit(f"update {lead['update']}: {lead['total']:.3f} cycles from the trace, "
                     f"{bench[lead['update']]:.2f} from the bench")

    worst = max(lead["total"] for lead in timed)
    mean = sum(lead["total"] for lead in timed) / len(timed)
    print(f"{len(timed)} lead quotes, {mean:.2f} cycles on average, at most {worst:.2f}")
    print(f"{'update':>6} {'total':>6}" + "".join(f" {name:>7}" for name in PART_NAMES)
          + f" {'ahead':>5} {'count':>5} {'full':>4} {'queued':>6} {'held':>4}")

    # the slowest updates, then the first of the window, which found the egress idle
    ranked = sorted(timed, key=lambda lead: (-lead["total"], lead["update"]))[:arguments.slowest]
    if timed[0] not in ranked:
        ranked.append(timed[0])
    for lead in ranked:
        print(f"{lead['update']:>6} {lead['total']:>6.2f}" + "".join(f" {part:>7.2f}" for part in lead["parts"])
              + f" {lead['ahead']:>5} {lead['write_count']:>5} {lead['output_full']:>4} {lead['queued']:>6}"
              + f" {'yes' if lead['held'] else 'no':>4}")


if __name__ == "__main__":
    main()
