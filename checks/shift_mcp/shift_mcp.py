#!/usr/bin/env python3
# ===========================================================================
# shift_mcp.py: scan enable at the endpoints of the shift multicycle
# ===========================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import check_lib as lib

HERE = Path(__file__).resolve().parent
LAUNCH = {f"scan_clk{group}" for group in range(4)}
CAPTURE = "scan_clk4"
ENABLE_SOURCE = "port scan_en"
FIELDS = ["endpoint", "clocks", "checks", "slack", "kind", "instance", "master", "pin",
          "enable_net", "enable_driver", "source", "cells", "inversions"]
FIGURES = {"paths_max", "paths_min", "endpoints"}

# Plain flip-flop of each scan master, for the bad netlist of the self-test
PLAIN = {
    "sg13g2_sdfrbp_1":  "sg13g2_dfrbp_1",
    "sg13g2_sdfrbp_2":  "sg13g2_dfrbp_2",
    "sg13g2_sdfrbpq_1": "sg13g2_dfrbpq_1",
    "sg13g2_sdfrbpq_2": "sg13g2_dfrbpq_2",
}


def query(netlist, out):
    log = out / "query.log"
    output = lib.run(lib.tool("PNR") + [HERE / "shift_mcp.tcl"], log, timeout=1800,
                     env={"TOP_LAYOUT": str(lib.LAYOUT["dvc_top"]),
                          "BRANCH_VIEWS": str(lib.VIEWS["dvc_branch"]),
                          "SHIFT_NETLIST": str(lib.require(netlist))})
    endpoints, masters, figures = [], set(), {}
    finished = False
    for line in output.splitlines():
        if line.startswith("ENDPOINT\t"):
            values = line.split("\t")[1:]
            if len(values) != len(FIELDS):
                lib.fail(f"{log}: line not understood: {line}")
            endpoints.append(dict(zip(FIELDS, values)))
        elif line.startswith("SCAN_MASTERS "):
            masters = set(line.split()[1:])
        elif line.startswith("RESULT "):
            fields = line.split()
            if fields == ["RESULT", "done"]:
                finished = True
            elif len(fields) == 3 and fields[2].isdigit():
                figures[fields[1]] = int(fields[2])
            else:
                lib.fail(f"{log}: line not understood: {line}")
    if not finished or not masters or set(figures) != FIGURES \
            or figures["endpoints"] != len(endpoints):
        lib.fail(f"{log} is incomplete")

    for endpoint in endpoints:
        for pair in endpoint["clocks"].split(","):
            launch, _, capture = pair.partition(">")
            if launch not in LAUNCH or capture != CAPTURE:
                lib.fail(f"{log}: {endpoint['endpoint']} is timed from {launch} to {capture}, "
                         f"outside the multicycle")
    return endpoints, masters, figures


def fault(endpoint, masters):
    if endpoint["kind"] == "port":
        return "output port, not a flip-flop"
    if endpoint["master"] not in masters:
        return f"{endpoint['master']} is not a scan flip-flop"

    # SCE deselects only D, so a path into any other pin is not made safe
    # by the scan enable.
    if endpoint["pin"] != "D":
        return f"ends at {endpoint['pin']}, not at D"
    if endpoint["source"] != ENABLE_SOURCE or int(endpoint["inversions"]) % 2:
        return f"SCE from {endpoint['source']}, {endpoint['inversions']} inversions"
    return ""


def write_report(path, netlist, endpoints, faults):
    header = ["endpoint", "master", "launch", "checks", "setup slack", "SCE net",
              "SCE net driver", "SCE source", "cells", "result"]
    rows = []
    for endpoint in endpoints:
        launch = ",".join(pair.partition(">")[0] for pair in endpoint["clocks"].split(","))
        rows.append([endpoint["endpoint"], endpoint["master"], launch, endpoint["checks"],
                     endpoint["slack"], endpoint["enable_net"], endpoint["enable_driver"],
                     endpoint["source"], endpoint["cells"],
                     faults.get(endpoint["endpoint"]) or "pass"])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    with path.open("w") as stream:
        stream.write(f"# Endpoints of the shift multicycle from scan_clk0..3 into {CAPTURE}\n")
        stream.write(f"# netlist {netlist}\n")
        stream.write(f"# constraints constraints/dvc_top/shift.sdc, branch views "
                     f"{lib.VIEWS['dvc_branch']}, slow corner\n")
        for row in [header] + rows:
            stream.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
            stream.write("\n")


def check_netlist(netlist, out):
    out.mkdir(parents=True, exist_ok=True)
    endpoints, masters, figures = query(netlist, out)
    faults = {endpoint["endpoint"]: fault(endpoint, masters) for endpoint in endpoints}
    faults = {name: text for name, text in faults.items() if text}
    report = out / "endpoints.txt"
    write_report(report, netlist, endpoints, faults)

    on_flops = [endpoint for endpoint in endpoints
                if endpoint["master"] in masters and endpoint["pin"] == "D"]
    enabled = [endpoint for endpoint in on_flops if endpoint["endpoint"] not in faults]
    kinds = Counter("output port" if endpoint["kind"] == "port" else endpoint["master"]
                    for endpoint in endpoints)

    rows = [
        ("endpoints of the multicycle", bool(endpoints),
         f"{len(endpoints)} ({figures['paths_max']} setup, {figures['paths_min']} hold)", "> 0"),
        ("on scan flip-flop D pins", bool(endpoints) and len(on_flops) == len(endpoints),
         f"{len(on_flops)} of {len(endpoints)}", "all"),
        ("SCE on the scan_en tree", bool(on_flops) and len(enabled) == len(on_flops),
         f"{len(enabled)} of {len(on_flops)}", "all, even inversions"),
    ]

    print(f"shift multicycle of dvc_top into {CAPTURE}, netlist {netlist}")
    print("  kinds: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for name, text in list(faults.items())[:10]:
        print(f"  endpoint {name}: {text}")
    if len(faults) > 10:
        print(f"  and {len(faults) - 10} more in {report}")
    print(f"  {'item':<32}{'result':<7}{'figure':<30}target")
    for name, passed, figure, target in rows:
        print(f"  {name:<32}{'pass' if passed else 'FAIL':<7}{figure:<30}{target}")
    failed = sum(not passed for _, passed, _, _ in rows)
    print(f"shift_mcp: {len(rows) - failed} passed, {failed} failed (report {report})")
    return endpoints, faults, failed == 0


def plain_netlist(netlist, instance, master, bad):
    """Writes a copy of the netlist with one scan flip-flop made a plain one,
    without its SCD and SCE connections."""
    text = lib.require(netlist).read_text()
    name = re.escape(instance)
    statement = re.compile(rf"^(\s*){master}\s+(\\{name}\s|{name}\s)\s*\((.*?)\);", re.M | re.S)
    found = list(statement.finditer(text))
    if len(found) != 1:
        lib.fail(f"{netlist}: {len(found)} instances of {master} named {instance}")
    indent, token, body = found[0].groups()
    pins = re.findall(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", body, re.S)
    if {pin for pin, _ in pins} != {"CLK", "D", "RESET_B", "SCD", "SCE", "Q"} | \
            ({"Q_N"} if "Q_N" in body else set()):
        lib.fail(f"{netlist}: pins of {instance} not understood: {body}")
    kept = ", ".join(f".{pin}({net})" for pin, net in pins if pin not in ("SCD", "SCE"))
    replacement = f"{indent}{PLAIN[master]} {token.rstrip()} ({kept});"
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text(text[:found[0].start()] + replacement + text[found[0].end():])


def selftest(netlist, out):
    print("self-test, part 1: the netlist as given")
    endpoints, faults, _ = check_netlist(netlist, out / "given")
    candidates = [endpoint for endpoint in endpoints
                  if endpoint["master"] in PLAIN and endpoint["endpoint"] not in faults]
    if not candidates:
        lib.fail("no passing scan flip-flop among the endpoints to swap")
    target = min(candidates, key=lambda endpoint: endpoint["instance"])
    bad = out / "bad" / "final.v"
    plain_netlist(netlist, target["instance"], target["master"], bad)

    print(f"\nself-test, part 2: {target['instance']} made {PLAIN[target['master']]}")
    bad_endpoints, bad_faults, bad_passed = check_netlist(bad, out / "bad")
    expected = set(faults) | {target["endpoint"]}
    rejected = not bad_passed and set(bad_faults) == expected \
        and "not a scan flip-flop" in bad_faults.get(target["endpoint"], "") \
        and len(bad_endpoints) == len(endpoints)
    print(f"shift_mcp self-test: the bad netlist was {'rejected' if rejected else 'NOT rejected'} "
          f"on {target['instance']} alone ({len(bad_faults)} failing endpoints against "
          f"{len(faults)})")
    return rejected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(lib.LAYOUT["dvc_top"] / "final.v"))
    parser.add_argument("--out", default=str(lib.BUILD / "checks" / "shift_mcp"))
    parser.add_argument("--selftest", action="store_true",
                        help="also run on a copy with one endpoint flip-flop made plain, "
                             "which must fail on that flip-flop alone")
    args = parser.parse_args()
    out = Path(args.out)
    if args.selftest:
        lib.main("shift_mcp", lambda: selftest(Path(args.netlist), out / "selftest"))
    else:
        lib.main("shift_mcp", lambda: check_netlist(Path(args.netlist), out)[2])


if __name__ == "__main__":
    main()
