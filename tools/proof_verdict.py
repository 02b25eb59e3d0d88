#!/usr/bin/env python3
# ============================================================================
# proof_verdict.py : judge an eqcheck report, every point decided
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

# Only a proof whose certificate the Lean checker accepted covers every
# compare point; any other claim rests on less
PROVED = "the Lean checker accepted the certificate"


def main():
    parser = argparse.ArgumentParser(description="Pass only a proof in which every compare point is decided.")
    parser.add_argument("folder", help="proof folder of tools/eqcheck.sh (FLOW_DIR)")
    args = parser.parse_args()
    work = Path(args.folder) / "eqcheck"

    netlist_log = work / "netlist.log"
    if netlist_log.is_file():
        for line in netlist_log.read_text().splitlines():
            if line.startswith("proof_netlist: set aside") or line.startswith("proof_netlist: kept"):
                print(line)
            elif line.endswith("cells in the netlist that nothing reads"):
                print(f"{line} (listed in {netlist_log})")

    report_path = work / "report.json"
    if not report_path.is_file():
        print(f"proof: FAIL, no report {report_path}")
        return 1
    report = json.loads(report_path.read_text())
    comparison = report.get("comparison") or {}
    counted = report.get("counted") or {}
    resources = report.get("resources") or {}
    comparable = comparison.get("compare_points_comparable", 0)
    compared = comparison.get("compare_points_compared", 0)

    faults = []
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
        faults.append(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}, end {report.get('end')}")
    if not str(report.get("claim", "")).startswith(PROVED):
        faults.append(f"claim is not a checked certificate: {report.get('claim')}")
    if comparable == 0 or compared != comparable:
        faults.append(f"{compared} of {comparable} compare points decided")
    if comparison.get("sat_result") != "UNSAT" or comparison.get("differences_found", 1) != 0:
        faults.append(f"SAT result {comparison.get('sat_result')}, "
                      f"{comparison.get('differences_found')} differences")
    for design in report.get("designs", []):
        points = design.get("compare_points") or {}
        left = {key: points.get(key, 0) for key in ("one_sided", "agreed_open", "open", "broken")}
        left.update({f"skipped {key}": value for key, value in (points.get("skipped") or {}).items()})
        for key, value in left.items():
            if value:
                faults.append(f"{design.get('role')}: {value} compare points {key}")
    if report.get("reasons"):
        faults.append(f"reasons: {report.get('reasons')}")

    print(f"proof: verdict {report.get('verdict')} (exit {report.get('exit_code')}), "
          f"{compared} of {comparable} compare points compared "
          f"({counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} macro pins, "
          f"the rest register inputs), SAT {comparison.get('sat_result')}")
    stores = counted.get("stores") or ["?", "?"]
    print(f"proof: registers {stores[0]} in the RTL, {stores[1]} in the netlist; "
          f"{resources.get('wall_s', 0):.1f} s wall, {resources.get('cpu_s', 0):.1f} s CPU, "
          f"{resources.get('peak_rss_mb')} MB")
    for assumption in report.get("assumes", []):
        print(f"proof: assumes {assumption}")
    print(f"proof: guides: {report.get('hints')}")

    if faults:
        for fault in faults:
            print(f"proof: FAIL, {fault}")
        return 1
    print("proof: PASS, every compare point proved by a checked certificate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
