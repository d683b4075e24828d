# Power and IR-drop reports of sign-off's run, copied for the chip
import hashlib
import json
import os
import shutil
import sys

build = os.environ["BUILD"]
run = os.path.join(build, "signoff", "komarom_bank")
reports = os.path.join(os.environ["HANDOFF"], "reports")

with open(os.path.join(run, "report.json")) as source:
    report = json.load(source)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


# The run must have read this very database and GDS.
for name in ("final.odb", "final.gds"):
    recorded = [digest for path, digest in report["inputs"].items() if os.path.basename(path) == name]
    if len(recorded) != 1:
        sys.exit(f"sign-off's report.json records no input {name}")
    if recorded[0] != sha256(os.path.join(build, name)):
        sys.exit(f"sign-off's run read another {name} than {build}/{name}; run sign-off again first")

# power and drop figures
os.makedirs(reports, exist_ok=True)
header = f"Sign-off run {run}, verdict {report['verdict']}, on the final database and GDS of this hand-off\n"
for check in ("power", "ir"):
    if check not in report["checks"]:
        sys.exit(f"sign-off's report.json has no {check} check")
    entry = report["checks"][check]
    with open(os.path.join(reports, f"{check}.rpt"), "w") as target:
        target.write(header)
        target.write(f"\ncheck {check}: {entry['status']}\n")
        for item in entry["items"]:
            target.write(f"  {item['status']:5} {item['name']}: {item['text']}\n")
        target.write("\nfigures\n")
        for name, figure in entry.get("figures", {}).items():
            target.write(f"  {name} = {figure['value']:.6g}\n")
        target.write("\nnotes\n")
        for note in entry.get("notes", []):
            target.write(f"  {note}\n")

# drop analysis of each rail, and its drop map (the voltage at every supply pin)
for net in ("VDD", "VSS"):
    shutil.copyfile(os.path.join(run, "ir", f"{net}.log"), os.path.join(reports, f"ir_{net}.log"))
    shutil.copyfile(os.path.join(run, "ir", f"{net}.voltage.csv"), os.path.join(reports, f"ir_{net}_voltage.csv"))
