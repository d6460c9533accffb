import json
import re
import sys
from pathlib import Path

logs, reports = Path(sys.argv[1]), Path(sys.argv[2])


def metrics(stage):
    path = logs / f"{stage}.json"
    return json.loads(path.read_text()) if path.exists() else {}


# stage reached
stages = [
    ("6_report", "final"),
    ("5_2_route", "detailed route"),
    ("5_1_grt", "global route"),
    ("4_1_cts", "clock tree"),
    ("3_5_place_dp", "placement"),
]
reached = next((name for stage, name in stages if (logs / f"{stage}.json").exists()), "none")

# slack at the latest stage with a report of both corners
slack = {}
for report in ["6_final_checks.rpt", "5_1_grt_timing.rpt", "4_cts_tree.rpt"]:
    path = reports / report
    if not path.exists():
        continue
    text = path.read_text()
    if "repair and legalization" in text:
        text = text[text.index("repair and legalization"):]
    for corner, check, value in re.findall(r"(slow|fast) corner, worst (setup|hold) slack (-?[\d.]+) ps", text):
        slack.setdefault((corner, check), float(value))
    tns = re.search(r"^tns max (-?[\d.]+)", text, re.M)
    if tns:
        slack.setdefault("tns", float(tns.group(1)))
    break

# overflow of global routing over the derated and the whole capacity
overflow = "-"
grt_log = logs / "5_1_grt.log"
if grt_log.exists():
    text = grt_log.read_text()
    derated = re.findall(r"exceed the adjusted capacity by (\d+) tracks", text)
    if derated:
        overflow = f"0 ({derated[-1]} over derated)"
    elif "Final congestion report" in text:
        overflow = "0"

drc = metrics("5_2_route").get("detailedroute__route__drc_errors", "-")
last = next((metrics(stage) for stage, _ in stages if metrics(stage)), {})
area = next((value for key, value in last.items() if key.endswith("__design__instance__area__stdcell")), None)

runtime = 0.0
for log in logs.glob("*.log"):
    for elapsed in re.findall(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)", log.read_text()):
        hours, minutes, seconds = elapsed
        runtime += int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)


def ps(value):
    return "-" if value is None else f"{value:.1f}"


print("stage reached | setup WNS slow (ps) | TNS (ps) | hold WNS fast (ps) | overflow | router DRC | cell area (um2) | runtime (s)")
print(" | ".join([
    reached,
    ps(slack.get(("slow", "setup"))),
    ps(slack.get("tns")),
    ps(slack.get(("fast", "hold"))),
    overflow,
    str(drc),
    "-" if area is None else f"{area:.0f}",
    f"{runtime:.0f}",
]))
